name,figure,value
hpe,bench_chain_latency_cycles,5
hpe,bench_lines_per_cycle,3.969
hpe,bench_random_lines_per_cycle,2.525
hpe,bench_workload_end_ns,3387.4
hpe,bench_workload_start_ns,1871.9
hpe,cell_area_um2,18448.7
hpe,core_area_um2,51464.6
hpe,die_area_um2,53484.1
hpe,excepted_endpoints,25032
hpe,exceptions,21
hpe,hold_slack_ns,0.007485
hpe,max_delays_ns,4.7407
hpe,period_ns,0.7407
hpe,power_mw,265.642
hpe,setup_slack_ns,0.026101
hpe,synth_cells,92159
hpe,timed_endpoints,249964
hpe,wire_length_um,993447
