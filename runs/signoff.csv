name,figure,value
zrop,bench_cycles_per_tile,16
zrop,bench_partial_cycles_per_tile,41
zrop,bench_partial_s8_cycles_per_tile,16
zrop,bench_raw_cycles_per_tile,32
zrop,bench_s8_cycles_per_tile,8
zrop,cell_area_um2,9989.12
zrop,core_area_um2,33491.4
zrop,die_area_um2,78408
zrop,excepted_endpoints,2936
zrop,exceptions,9
zrop,hold_slack_ns,0.010168
zrop,max_delays_ns,0.909
zrop,period_ns,0.909
zrop,power_mw,144.891
zrop,setup_slack_ns,0.067279
zrop,synth_cells,39087
zrop,timed_endpoints,79359
zrop,wire_length_um,530557
zrop_1200,bench_cycles_per_tile,16
zrop_1200,bench_partial_cycles_per_tile,41
zrop_1200,bench_partial_s8_cycles_per_tile,16
zrop_1200,bench_raw_cycles_per_tile,32
zrop_1200,bench_s8_cycles_per_tile,8
zrop_1200,cell_area_um2,9989.12
zrop_1200,core_area_um2,33491.4
zrop_1200,die_area_um2,78408
zrop_1200,excepted_endpoints,2936
zrop_1200,exceptions,9
zrop_1200,hold_slack_ns,0.010168
zrop_1200,max_delays_ns,0.833
zrop_1200,period_ns,0.833
zrop_1200,power_mw,157.494
zrop_1200,setup_slack_ns,0.029321
zrop_1200,synth_cells,39087
zrop_1200,timed_endpoints,79359
zrop_1200,wire_length_um,530557
zrop_bank,cell_area_um2,1836.91
zrop_bank,core_area_um2,9749.66
zrop_bank,die_area_um2,9749.66
zrop_bank,excepted_endpoints,0
zrop_bank,exceptions,1
zrop_bank,hold_slack_ns,0.012733
zrop_bank,period_ns,0.909
zrop_bank,power_mw,32.1199
zrop_bank,setup_slack_ns,0.075021
zrop_bank,synth_cells,10927
zrop_bank,timed_endpoints,11450
zrop_bank,wire_length_um,117525
zrop_bank_1200,cell_area_um2,1836.91
zrop_bank_1200,core_area_um2,9749.66
zrop_bank_1200,die_area_um2,9749.66
zrop_bank_1200,excepted_endpoints,0
zrop_bank_1200,exceptions,1
zrop_bank_1200,hold_slack_ns,0.012733
zrop_bank_1200,period_ns,0.833
zrop_bank_1200,power_mw,35.0154
zrop_bank_1200,setup_slack_ns,0.059515
zrop_bank_1200,synth_cells,10927
zrop_bank_1200,timed_endpoints,11450
zrop_bank_1200,wire_length_um,117525
