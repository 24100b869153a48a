name,figure,value
zrop,bench_cycles_per_tile,16
zrop,bench_s8_cycles_per_tile,8
zrop,cell_area_um2,9721.32
zrop,core_area_um2,25392.3
zrop,die_area_um2,78408
zrop,excepted_endpoints,3024
zrop,exceptions,10
zrop,hold_slack_ns,0.008765
zrop,max_delays_ns,0.909
zrop,period_ns,0.909
zrop,power_mw,173.514
zrop,setup_slack_ns,0.001562
zrop,synth_cells,40325
zrop,timed_endpoints,61256
zrop,wire_length_um,473381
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
