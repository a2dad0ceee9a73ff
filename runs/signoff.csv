name,figure,value
kittiwake,bench_cycles,10344
kittiwake,bench_link_token_cycles,4
kittiwake,bench_wake_latency_cycles,7
kittiwake,bench_workload_end_ns,44500
kittiwake,bench_workload_start_ns,38480
kittiwake,cell_area_um2,940004
kittiwake,core_area_um2,2.82835e+06
kittiwake,die_area_um2,6.4009e+06
kittiwake,excepted_endpoints,336
kittiwake,exceptions,12
kittiwake,hold_slack_ns,0.105066
kittiwake,max_delays_ns,10
kittiwake,period_ns,10
kittiwake,power_mw,44.7787
kittiwake,setup_slack_ns,0.252364
kittiwake,synth_cells,29283
kittiwake,timed_endpoints,38735
kittiwake,wire_length_um,3.9029e+06
