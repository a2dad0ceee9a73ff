name,figure,value
kittiwake,bench_cycles,11029
kittiwake,bench_link_token_cycles,4
kittiwake,bench_wake_latency_cycles,7
kittiwake,bench_workload_end_ns,55707.5
kittiwake,bench_workload_start_ns,36380
kittiwake,cell_area_um2,833187
kittiwake,core_area_um2,2.82835e+06
kittiwake,die_area_um2,6.4009e+06
kittiwake,excepted_endpoints,334
kittiwake,exceptions,12
kittiwake,hold_slack_ns,0.038581
kittiwake,max_delays_ns,10
kittiwake,period_ns,10
kittiwake,power_mw,46.9134
kittiwake,setup_slack_ns,0.393538
kittiwake,synth_cells,29224
kittiwake,timed_endpoints,39229
kittiwake,wire_length_um,3.25281e+06
kittiwake_b,bench_cycles,11029
kittiwake_b,bench_link_token_cycles,4
kittiwake_b,bench_wake_latency_cycles,7
kittiwake_b,bench_workload_end_ns,55707.5
kittiwake_b,bench_workload_start_ns,36380
kittiwake_b,cell_area_um2,884475
kittiwake_b,core_area_um2,2.82835e+06
kittiwake_b,die_area_um2,6.4009e+06
kittiwake_b,excepted_endpoints,350
kittiwake_b,exceptions,12
kittiwake_b,hold_slack_ns,0.068686
kittiwake_b,max_delays_ns,10
kittiwake_b,period_ns,10
kittiwake_b,power_mw,48.4354
kittiwake_b,setup_slack_ns,0.354877
kittiwake_b,synth_cells,29156
kittiwake_b,timed_endpoints,39709
kittiwake_b,wire_length_um,3.44604e+06
kittiwake_eco1,bench_cycles,11029
kittiwake_eco1,bench_link_token_cycles,4
kittiwake_eco1,bench_wake_latency_cycles,7
kittiwake_eco1,bench_workload_end_ns,55707.5
kittiwake_eco1,bench_workload_start_ns,36380
kittiwake_eco1,cell_area_um2,837828
kittiwake_eco1,core_area_um2,2.82835e+06
kittiwake_eco1,die_area_um2,6.4009e+06
kittiwake_eco1,excepted_endpoints,350
kittiwake_eco1,exceptions,12
kittiwake_eco1,hold_slack_ns,0.042489
kittiwake_eco1,max_delays_ns,10
kittiwake_eco1,period_ns,10
kittiwake_eco1,power_mw,47.0972
kittiwake_eco1,setup_slack_ns,0.281628
kittiwake_eco1,synth_cells,29382
kittiwake_eco1,timed_endpoints,39453
kittiwake_eco1,wire_length_um,3.29182e+06
kittiwake_eco2,bench_cycles,11029
kittiwake_eco2,bench_link_token_cycles,4
kittiwake_eco2,bench_wake_latency_cycles,7
kittiwake_eco2,bench_workload_end_ns,55707.5
kittiwake_eco2,bench_workload_start_ns,36380
kittiwake_eco2,cell_area_um2,840065
kittiwake_eco2,core_area_um2,2.82835e+06
kittiwake_eco2,die_area_um2,6.4009e+06
kittiwake_eco2,excepted_endpoints,350
kittiwake_eco2,exceptions,12
kittiwake_eco2,hold_slack_ns,0.04438
kittiwake_eco2,max_delays_ns,10
kittiwake_eco2,period_ns,10
kittiwake_eco2,power_mw,47.1579
kittiwake_eco2,setup_slack_ns,0.307845
kittiwake_eco2,synth_cells,28936
kittiwake_eco2,timed_endpoints,39481
kittiwake_eco2,wire_length_um,3.33416e+06
