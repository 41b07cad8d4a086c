name,figure,value
hpe,bench_chain_latency_cycles,5
hpe,bench_lines_per_cycle,3.969
hpe,bench_random_lines_per_cycle,2.525
hpe,bench_workload_end_ns,3387.4
hpe,bench_workload_start_ns,1871.9
hpe,cell_area_um2,18475.6
hpe,core_area_um2,51464.6
hpe,die_area_um2,53484.1
hpe,excepted_endpoints,25032
hpe,exceptions,21
hpe,hold_slack_ns,0.007657
hpe,max_delays_ns,4.7407
hpe,period_ns,0.7407
hpe,power_mw,266.44
hpe,setup_slack_ns,0.035812
hpe,synth_cells,93196
hpe,timed_endpoints,249964
hpe,wire_length_um,1.00491e+06
hpe_rehearsal,bench_chain_latency_cycles,5
hpe_rehearsal,bench_lines_per_cycle,3.969
hpe_rehearsal,bench_random_lines_per_cycle,2.525
hpe_rehearsal,bench_workload_end_ns,3387.4
hpe_rehearsal,bench_workload_start_ns,1871.9
hpe_rehearsal,cell_area_um2,18448.7
hpe_rehearsal,core_area_um2,51464.6
hpe_rehearsal,die_area_um2,53484.1
hpe_rehearsal,excepted_endpoints,25032
hpe_rehearsal,exceptions,21
hpe_rehearsal,hold_slack_ns,0.007485
hpe_rehearsal,max_delays_ns,4.7407
hpe_rehearsal,period_ns,0.7407
hpe_rehearsal,power_mw,265.642
hpe_rehearsal,setup_slack_ns,0.025991
hpe_rehearsal,synth_cells,92854
hpe_rehearsal,timed_endpoints,249964
hpe_rehearsal,wire_length_um,993479
