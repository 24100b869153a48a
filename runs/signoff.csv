name,figure,value
zrop_bank,bench_cycles_per_tile,16
zrop_bank,bench_s8_cycles_per_tile,8
zrop_bank,cell_area_um2,3099.91
zrop_bank,core_area_um2,11643.9
zrop_bank,die_area_um2,11643.9
zrop_bank,excepted_endpoints,0
zrop_bank,exceptions,2
zrop_bank,hold_slack_ns,0.009835
zrop_bank,period_ns,0.909
zrop_bank,power_mw,38.9888
zrop_bank,setup_slack_ns,0.024055
zrop_bank,synth_cells,17757
zrop_bank,timed_endpoints,13288
zrop_bank,wire_length_um,185824
