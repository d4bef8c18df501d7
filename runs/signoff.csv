name,figure,value
fae_bank,bench_repeat_records_per_cycle,1
fae_bank,bench_uniform_records_per_cycle,0.9242
fae_bank,cell_area_um2,5215.18
fae_bank,core_area_um2,20831.4
fae_bank,die_area_um2,21465
fae_bank,excepted_endpoints,0
fae_bank,exceptions,2
fae_bank,hold_slack_ns,0.005186
fae_bank,period_ns,1
fae_bank,power_mw,29.0825
fae_bank,setup_slack_ns,0.008165
fae_bank,synth_cells,25311
fae_bank,timed_endpoints,26550
fae_bank,wire_length_um,266508
fae_bank-eco,bench_repeat_records_per_cycle,1
fae_bank-eco,bench_uniform_records_per_cycle,0.9242
fae_bank-eco,cell_area_um2,5243.51
fae_bank-eco,core_area_um2,20831.4
fae_bank-eco,die_area_um2,21465
fae_bank-eco,excepted_endpoints,0
fae_bank-eco,exceptions,2
fae_bank-eco,hold_slack_ns,0.005001
fae_bank-eco,period_ns,1
fae_bank-eco,power_mw,29.1097
fae_bank-eco,setup_slack_ns,0.018595
fae_bank-eco,synth_cells,25311
fae_bank-eco,timed_endpoints,26550
fae_bank-eco,wire_length_um,266789
fae_top,bench_repeat_records_per_cycle,1
fae_top,bench_uniform_records_per_cycle,0.9242
fae_top,cell_area_um2,6210.04
fae_top,core_area_um2,231582
fae_top,die_area_um2,233928
fae_top,excepted_endpoints,176
fae_top,exceptions,18
fae_top,hold_slack_ns,0.006073
fae_top,max_delays_ns,1
fae_top,period_ns,1
fae_top,power_mw,247.774
fae_top,setup_slack_ns,0.015348
fae_top,synth_cells,23542
fae_top,timed_endpoints,38656
fae_top,wire_length_um,617454
fae_top-eco,bench_repeat_records_per_cycle,1
fae_top-eco,bench_uniform_records_per_cycle,0.9242
fae_top-eco,cell_area_um2,6252.3
fae_top-eco,core_area_um2,231582
fae_top-eco,die_area_um2,233928
fae_top-eco,excepted_endpoints,176
fae_top-eco,exceptions,18
fae_top-eco,hold_slack_ns,0.005232
fae_top-eco,max_delays_ns,1
fae_top-eco,period_ns,1
fae_top-eco,power_mw,248.032
fae_top-eco,setup_slack_ns,0.017033
fae_top-eco,synth_cells,23542
fae_top-eco,timed_endpoints,38656
fae_top-eco,wire_length_um,617185
