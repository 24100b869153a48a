name,figure,value
zrop,bench_cycles_per_tile,16
zrop,bench_partial_cycles_per_tile,41
zrop,bench_partial_s8_cycles_per_tile,16
zrop,bench_raw_cycles_per_tile,32
zrop,bench_s8_cycles_per_tile,8
zrop,cell_area_um2,9621.4
zrop,core_area_um2,33491.4
zrop,die_area_um2,78408
zrop,excepted_endpoints,3030
zrop,exceptions,9
zrop,hold_slack_ns,0.01187
zrop,max_delays_ns,0.909
zrop,period_ns,0.909
zrop,power_mw,175.649
zrop,setup_slack_ns,0.032603
zrop,synth_cells,40162
zrop,timed_endpoints,76535
zrop,wire_length_um,517651
zrop_bank,cell_area_um2,1858.86
zrop_bank,core_area_um2,9749.66
zrop_bank,die_area_um2,9749.66
zrop_bank,excepted_endpoints,0
zrop_bank,exceptions,1
zrop_bank,hold_slack_ns,0.011081
zrop_bank,period_ns,0.909
zrop_bank,power_mw,39.4033
zrop_bank,setup_slack_ns,0.039854
zrop_bank,synth_cells,10864
zrop_bank,timed_endpoints,11424
zrop_bank,wire_length_um,121667
zrop_irq_stretch,bench_cycles_per_tile,16
zrop_irq_stretch,bench_partial_cycles_per_tile,41
zrop_irq_stretch,bench_partial_s8_cycles_per_tile,16
zrop_irq_stretch,bench_raw_cycles_per_tile,32
zrop_irq_stretch,bench_s8_cycles_per_tile,8
zrop_irq_stretch,cell_area_um2,9621.4
zrop_irq_stretch,core_area_um2,33491.4
zrop_irq_stretch,die_area_um2,78408
zrop_irq_stretch,excepted_endpoints,3040
zrop_irq_stretch,exceptions,9
zrop_irq_stretch,hold_slack_ns,0.012464
zrop_irq_stretch,max_delays_ns,0.909
zrop_irq_stretch,period_ns,0.909
zrop_irq_stretch,power_mw,175.65
zrop_irq_stretch,setup_slack_ns,0.023236
zrop_irq_stretch,synth_cells,40310
zrop_irq_stretch,timed_endpoints,76543
zrop_irq_stretch,wire_length_um,517927
