include = "signoff/fae_top.limits.toml"
design = "designs/fae_top.json"
patience = 4

[files]
synth = "build/fae_top/1_synth.v"
odb = "build/fae_top/6_final.odb"
gds = "build/fae_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fae_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fae_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Asynchronous resets are bounded by set_max_delay from the pin.
[[timing.port]]
name = ["rst_n", "ts_rst_n"]
input_ns = [0.0, 0.0]

# Time-sync inputs take half the time-sync period outside.
[[timing.port]]
name = ["ts_tick", "ts_interval_id*"]
modes = ["func"]
input_ns = [0.0, 3.2]

# Scan data moves only in the shift mode; in func mode the ports keep a short bound.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fae_bank"
lef = "build/fae_bank/views/fae_bank.lef"
gds = "build/fae_bank/6_final.gds"
lib = { slow = "build/fae_bank/views/fae_bank_slow.lib", fast = "build/fae_bank/views/fae_bank_fast.lib", typical = "build/fae_bank/views/fae_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "rec_data[72]", "rec_data[73]", "rec_data[74]", "rec_data[75]", "rec_data[76]",
  "rec_data[77]", "rec_data[78]", "rec_data[79]", "rec_data[80]", "rec_data[81]",
  "rec_data[82]", "rec_data[83]", "rec_data[84]", "rec_data[85]", "rec_data[86]",
  "rec_data[87]", "rec_data[168]", "rec_data[169]", "rec_data[170]", "rec_data[171]",
  "rec_data[172]", "rec_data[173]", "rec_data[174]", "rec_data[175]", "rec_data[176]",
  "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]", "rec_data[181]",
  "rec_data[182]", "rec_data[183]", "rec_data[184]", "rec_data[185]", "rec_data[186]",
  "rec_data[187]", "rec_data[188]", "rec_data[189]", "rec_data[190]", "rec_data[191]",
  "rec_data[192]", "rec_data[193]", "rec_data[194]", "rec_data[195]", "rec_data[196]",
  "rec_data[197]", "rec_data[198]", "rec_data[199]", "rec_data[200]", "rec_data[201]",
  "rec_data[202]", "rec_data[203]", "rec_data[204]", "rec_data[205]", "rec_data[206]",
  "rec_data[207]", "rec_data[208]", "rec_data[209]", "rec_data[210]", "rec_data[211]",
  "rec_data[212]", "rec_data[213]", "rec_data[214]", "rec_data[215]", "rec_data[216]",
  "rec_data[217]", "rec_data[218]", "rec_data[219]", "rec_data[220]", "rec_data[221]",
  "rec_data[222]", "rec_data[223]", "rec_data[240]", "rec_data[241]", "rec_data[242]",
  "rec_data[243]", "rec_data[244]", "rec_data[245]", "rec_data[246]", "rec_data[247]",
  "rec_data[248]", "rec_data[249]", "rec_data[250]", "rec_data[251]"
]
reason = "reserved record bits, and the source port, which no key uses"

[[allow]]
what = "constant_output"
names = [
  "exp_data[184]", "exp_data[185]", "exp_data[186]", "exp_data[187]", "exp_data[188]",
  "exp_data[189]", "exp_data[190]", "exp_data[191]", "exp_data[192]", "exp_data[193]",
  "exp_data[194]", "exp_data[195]", "exp_data[196]", "exp_data[197]", "exp_data[198]",
  "exp_data[199]", "exp_data[200]", "exp_data[201]", "exp_data[202]", "exp_data[203]",
  "exp_data[204]", "exp_data[205]", "exp_data[206]", "exp_data[207]", "exp_data[208]",
  "exp_data[209]", "exp_data[210]", "exp_data[211]", "exp_data[212]", "exp_data[213]",
  "exp_data[214]", "exp_data[215]", "exp_data[216]", "exp_data[217]", "exp_data[218]",
  "exp_data[219]", "exp_data[220]", "exp_data[221]", "exp_data[222]", "exp_data[223]",
  "exp_data[224]", "exp_data[225]", "exp_data[226]", "exp_data[227]", "exp_data[228]",
  "exp_data[229]", "exp_data[230]", "exp_data[231]", "exp_data[232]", "exp_data[233]",
  "exp_data[234]", "exp_data[235]", "exp_data[236]", "exp_data[237]", "exp_data[238]",
  "exp_data[239]", "exp_data[240]", "exp_data[241]", "exp_data[242]", "exp_data[243]",
  "exp_data[244]", "exp_data[245]", "exp_data[246]", "exp_data[247]", "exp_data[248]",
  "exp_data[249]", "exp_data[250]", "exp_data[251]", "exp_data[252]", "exp_data[253]",
  "exp_data[254]", "exp_data[255]"
]
reason = "bits 255 to 184 of an export beat are zero by the interface specification"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is synchronized in both edges before it reaches any flop"

[[crossing]]
scheme = "reset"
from = ["ts_rst_n"]
to = ["u_ts_interface.u_ts_reset_sync.stage"]
modes = ["func"]
reason = "the time-sync reset is synchronized in both edges in the ts_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ts_interface.acknowledge_q", "u_ts_interface.request_q"]
reason = "four-phase handshake; request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ts_interface.request_id_q", "u_ts_interface.request_merges_q"]
reason = "the interval ID and merged count are held while the request is up and are taken only after the synchronized request"
