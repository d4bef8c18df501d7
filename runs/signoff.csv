name,figure,value
fae_bank,bench_repeat_records_per_cycle,1
fae_bank,bench_uniform_records_per_cycle,0.9242
fae_bank,cell_area_um2,5292.48
fae_bank,core_area_um2,20831.4
fae_bank,die_area_um2,21465
fae_bank,excepted_endpoints,0
fae_bank,exceptions,2
fae_bank,hold_slack_ns,0.002304
fae_bank,period_ns,1
fae_bank,power_mw,28.662
fae_bank,setup_slack_ns,0.003411
fae_bank,synth_cells,25167
fae_bank,timed_endpoints,26550
fae_bank,wire_length_um,277030
fae_top,bench_repeat_records_per_cycle,1
fae_top,bench_uniform_records_per_cycle,0.9242
fae_top,cell_area_um2,6316.89
fae_top,core_area_um2,231582
fae_top,die_area_um2,233928
fae_top,excepted_endpoints,176
fae_top,exceptions,18
fae_top,hold_slack_ns,0.007236
fae_top,max_delays_ns,1
fae_top,period_ns,1
fae_top,power_mw,243.971
fae_top,setup_slack_ns,0.022918
fae_top,synth_cells,23596
fae_top,timed_endpoints,38656
fae_top,wire_length_um,615158
