yosys -import
source flow/asap7.tcl
source flow/$::env(LEVEL).tcl

set build $::env(BUILD)
set top $::env(TOP)
file mkdir $build/lib $build/reports

# LIBERTY
# ABC reads no compressed Liberty, so the slow corner is unpacked into the build.
set libs {}
foreach lib [cell_libraries slow $synth_vts] {
  set plain $build/lib/[file tail [regsub {\.gz$} $lib {}]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend libs $plain
}
set flop_lib [lsearch -inline -glob $libs *SEQ_[dict get {L LVT R RVT SL SLVT} $flop_vt]_*]

foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

# READ
set parameters {}
if {$::env(CAM_DEPTH) ne ""} {
  lappend parameters -G CAM_DEPTH=$::env(CAM_DEPTH)
}
set blackboxes {}
foreach module $blackbox_modules {
  lappend blackboxes --blackboxed-module $module
}
read_slang --top $top --no-implicit-memories --ignore-assertions {*}$parameters {*}$blackboxes -j $::env(NUM_THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/$prefix_adder.v
opt -fast
opt_clean -purge

# FLOP NAMES
# Flops are named after the register they hold, which keeps equivalence quick.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ABC buffers against a small driver and four times a small buffer's input.
set constraints $build/lib/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $port_buffer 0]"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# CLEAN-UP
setundef -zero
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
insbuf -buf {*}$port_buffer
opt_clean -purge

# CHECKS
# Every flop must be a DFFHQN, the only kind with a scan twin, and no latch may remain.
select -assert-none t:*DFF* t:DFFHQN* %d
select -assert-none t:*DHL* t:*DLL* {t:$*}
check -assert

# SYNCHRONIZERS
# The stages of every synchronizer are listed for the scan swap, which keeps them off
# the chains.
tee -q -o $build/1_synth.synchronizers select -list {t:DFFHQN*} "a:src=*$synchronizer_source*" %i
select -clear

# HARDENED PARTITIONS
# The timers read no parameters on an instance, and a partition is hardened with its
# own settings, so the parameters of its instances are dropped.
foreach module $blackbox_modules {
  tee -q -o $build/lib/$module.il dump t:$module
  set channel [open $build/lib/$module.il]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# OUTPUT
tee -o $build/reports/1_synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
