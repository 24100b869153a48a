name,figure,value
zrop,bench_cycles_per_tile,16
zrop,bench_partial_cycles_per_tile,41
zrop,bench_partial_s8_cycles_per_tile,16
zrop,bench_raw_cycles_per_tile,32
zrop,bench_s8_cycles_per_tile,8
zrop,cell_area_um2,9512.49
zrop,core_area_um2,33491.4
zrop,die_area_um2,78408
zrop,excepted_endpoints,3022
zrop,exceptions,9
zrop,hold_slack_ns,0.006555
zrop,max_delays_ns,0.909
zrop,period_ns,0.909
zrop,power_mw,175.27
zrop,setup_slack_ns,0.036421
zrop,synth_cells,40111
zrop,timed_endpoints,76079
zrop,wire_length_um,514372
zrop_bank,cell_area_um2,1837.93
zrop_bank,core_area_um2,9749.66
zrop_bank,die_area_um2,9749.66
zrop_bank,excepted_endpoints,0
zrop_bank,exceptions,1
zrop_bank,hold_slack_ns,0.014398
zrop_bank,period_ns,0.909
zrop_bank,power_mw,39.4608
zrop_bank,setup_slack_ns,0.054281
zrop_bank,synth_cells,10864
zrop_bank,timed_endpoints,11334
zrop_bank,wire_length_um,121063
zrop_error_irq,bench_cycles_per_tile,16
zrop_error_irq,bench_partial_cycles_per_tile,41
zrop_error_irq,bench_partial_s8_cycles_per_tile,16
zrop_error_irq,bench_raw_cycles_per_tile,32
zrop_error_irq,bench_s8_cycles_per_tile,8
zrop_error_irq,cell_area_um2,9514.32
zrop_error_irq,core_area_um2,33491.4
zrop_error_irq,die_area_um2,78408
zrop_error_irq,excepted_endpoints,3030
zrop_error_irq,exceptions,9
zrop_error_irq,hold_slack_ns,0.006538
zrop_error_irq,max_delays_ns,0.909
zrop_error_irq,period_ns,0.909
zrop_error_irq,power_mw,175.273
zrop_error_irq,setup_slack_ns,0.036193
zrop_error_irq,synth_cells,40258
zrop_error_irq,timed_endpoints,76094
zrop_error_irq,wire_length_um,514460
