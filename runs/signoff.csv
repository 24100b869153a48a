name,figure,value
zrop,bench_cycles_per_tile,16
zrop,bench_partial_cycles_per_tile,41
zrop,bench_partial_s8_cycles_per_tile,16
zrop,bench_raw_cycles_per_tile,32
zrop,bench_s8_cycles_per_tile,8
zrop,cell_area_um2,9281.56
zrop,core_area_um2,25434.8
zrop,die_area_um2,78408
zrop,excepted_endpoints,3022
zrop,exceptions,9
zrop,hold_slack_ns,0.016751
zrop,max_delays_ns,0.909
zrop,period_ns,0.909
zrop,power_mw,178.501
zrop,setup_slack_ns,0.006285
zrop,synth_cells,38766
zrop,timed_endpoints,76079
zrop,wire_length_um,485023
zrop_bank,cell_area_um2,2930.17
zrop_bank,core_area_um2,11634
zrop_bank,die_area_um2,11634
zrop_bank,excepted_endpoints,0
zrop_bank,exceptions,1
zrop_bank,hold_slack_ns,0.012386
zrop_bank,period_ns,0.909
zrop_bank,power_mw,40.2997
zrop_bank,setup_slack_ns,0.045804
zrop_bank,synth_cells,17289
zrop_bank,timed_endpoints,16347
zrop_bank,wire_length_um,182249
