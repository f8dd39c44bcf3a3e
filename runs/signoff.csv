name,figure,value
smolyan_mps,bench_commands_per_kcycle_mixed_kinds,1000
smolyan_mps,bench_fill_latency_cycles,6
smolyan_mps,bench_fill_latency_port_ns,17.42
smolyan_mps,bench_idle_end_ns,8586.88
smolyan_mps,bench_idle_start_ns,7336.88
smolyan_mps,bench_load_end_ns,3720.62
smolyan_mps,bench_load_start_ns,720.625
smolyan_mps,bench_ops_per_kcycle,1000
smolyan_mps,bench_ops_per_kcycle_half,1000
smolyan_mps,bench_ops_per_kcycle_mixed,1000
smolyan_mps,bench_ops_per_kcycle_one_channel_held,1000
smolyan_mps,cell_area_um2,15892.1
smolyan_mps,cell_power_mw,7.74824
smolyan_mps,core_area_um2,36113.8
smolyan_mps,die_area_um2,37788.3
smolyan_mps,excepted_endpoints,5888
smolyan_mps,exceptions,21
smolyan_mps,hold_slack_ns,0.002616
smolyan_mps,max_delays_ns,1.25
smolyan_mps,period_ns,1.25
smolyan_mps,power_mw,37.5455
smolyan_mps,setup_slack_ns,0.06344
smolyan_mps,synth_cells,79024
smolyan_mps,timed_endpoints,124387
smolyan_mps,wire_length_um,794121
smolyan_mps-900,bench_commands_per_kcycle_mixed_kinds,1000
smolyan_mps-900,bench_fill_latency_cycles,6
smolyan_mps-900,bench_fill_latency_port_ns,15.563
smolyan_mps-900,bench_idle_end_ns,7607.75
smolyan_mps-900,bench_idle_start_ns,6495.75
smolyan_mps-900,bench_load_end_ns,3309.87
smolyan_mps-900,bench_load_start_ns,641.068
smolyan_mps-900,bench_ops_per_kcycle,1000
smolyan_mps-900,bench_ops_per_kcycle_half,1000
smolyan_mps-900,bench_ops_per_kcycle_mixed,1000
smolyan_mps-900,bench_ops_per_kcycle_one_channel_held,1000
smolyan_mps-900,cell_area_um2,17268.9
smolyan_mps-900,cell_power_mw,8.71406
smolyan_mps-900,core_area_um2,36113.8
smolyan_mps-900,die_area_um2,37788.3
smolyan_mps-900,excepted_endpoints,6916
smolyan_mps-900,exceptions,21
smolyan_mps-900,hold_slack_ns,0.005121
smolyan_mps-900,max_delays_ns,1.111
smolyan_mps-900,period_ns,1.111
smolyan_mps-900,power_mw,42.1071
smolyan_mps-900,setup_slack_ns,0.038311
smolyan_mps-900,synth_cells,80780
smolyan_mps-900,timed_endpoints,137685
smolyan_mps-900,wire_length_um,861677
smolyan_mps-eco2,bench_commands_per_kcycle_mixed_kinds,1000
smolyan_mps-eco2,bench_fill_latency_cycles,6
smolyan_mps-eco2,bench_fill_latency_port_ns,17.42
smolyan_mps-eco2,bench_idle_end_ns,8586.88
smolyan_mps-eco2,bench_idle_start_ns,7336.88
smolyan_mps-eco2,bench_load_end_ns,3720.62
smolyan_mps-eco2,bench_load_start_ns,720.625
smolyan_mps-eco2,bench_ops_per_kcycle,1000
smolyan_mps-eco2,bench_ops_per_kcycle_half,1000
smolyan_mps-eco2,bench_ops_per_kcycle_mixed,1000
smolyan_mps-eco2,bench_ops_per_kcycle_one_channel_held,1000
smolyan_mps-eco2,cell_area_um2,15892.1
smolyan_mps-eco2,cell_power_mw,7.75408
smolyan_mps-eco2,core_area_um2,36113.8
smolyan_mps-eco2,die_area_um2,37788.3
smolyan_mps-eco2,excepted_endpoints,5888
smolyan_mps-eco2,exceptions,21
smolyan_mps-eco2,hold_slack_ns,0.001528
smolyan_mps-eco2,max_delays_ns,1.25
smolyan_mps-eco2,period_ns,1.25
smolyan_mps-eco2,power_mw,37.5514
smolyan_mps-eco2,setup_slack_ns,0.059997
smolyan_mps-eco2,synth_cells,78856
smolyan_mps-eco2,timed_endpoints,124392
smolyan_mps-eco2,wire_length_um,794801
