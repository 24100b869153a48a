name,figure,value
zrop,bench_cycles_per_tile,16
zrop,bench_partial_cycles_per_tile,63
zrop,bench_partial_s8_cycles_per_tile,16
zrop,bench_raw_cycles_per_tile,32
zrop,bench_s8_cycles_per_tile,8
zrop,cell_area_um2,9256.56
zrop,core_area_um2,25392.3
zrop,die_area_um2,78408
zrop,excepted_endpoints,3038
zrop,exceptions,10
zrop,hold_slack_ns,0.01133
zrop,max_delays_ns,0.909
zrop,period_ns,0.909
zrop,power_mw,178.283
zrop,setup_slack_ns,0.031663
zrop,synth_cells,40292
zrop,timed_endpoints,61284
zrop,wire_length_um,489383
zrop_bank,cell_area_um2,2975.84
zrop_bank,core_area_um2,11643.9
zrop_bank,die_area_um2,11643.9
zrop_bank,excepted_endpoints,0
zrop_bank,exceptions,2
zrop_bank,hold_slack_ns,0.011997
zrop_bank,period_ns,0.909
zrop_bank,power_mw,40.3092
zrop_bank,setup_slack_ns,0.034787
zrop_bank,synth_cells,17757
zrop_bank,timed_endpoints,13288
zrop_bank,wire_length_um,184404
