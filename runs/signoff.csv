name,figure,value
ebcot,bench_cycles,180416
ebcot,bench_mq_decisions_per_cycle,0.8212
ebcot,bench_paced_mq_decisions_per_cycle,0.4642
ebcot,bench_paced_samples_per_us,18.592
ebcot,bench_planes13_mq_decisions_per_cycle,0.8216
ebcot,bench_planes13_samples_per_us,24.009
ebcot,bench_workload_end_ns,1.57071e+06
ebcot,bench_workload_samples_per_us,31.333
ebcot,bench_workload_start_ns,1994.9
ebcot,cell_area_um2,1.7048e+06
ebcot,core_area_um2,4.53117e+06
ebcot,die_area_um2,4.62579e+06
ebcot,excepted_endpoints,21842
ebcot,exceptions,20
ebcot,hold_slack_ns,0.081357
ebcot,max_delays_ns,8.695
ebcot,period_ns,8.695
ebcot,power_mw,107.421
ebcot,setup_slack_ns,0.377796
ebcot,synth_cells,78288
ebcot,timed_endpoints,79572
ebcot,wire_length_um,4.85814e+06
ebcot_a1,bench_cycles,180416
ebcot_a1,bench_mq_decisions_per_cycle,0.8212
ebcot_a1,bench_paced_mq_decisions_per_cycle,0.4642
ebcot_a1,bench_paced_samples_per_us,18.592
ebcot_a1,bench_planes13_mq_decisions_per_cycle,0.8216
ebcot_a1,bench_planes13_samples_per_us,24.009
ebcot_a1,bench_workload_end_ns,1.57071e+06
ebcot_a1,bench_workload_samples_per_us,31.333
ebcot_a1,bench_workload_start_ns,1994.9
ebcot_a1,cell_area_um2,1.70901e+06
ebcot_a1,core_area_um2,4.53117e+06
ebcot_a1,die_area_um2,4.62579e+06
ebcot_a1,excepted_endpoints,21852
ebcot_a1,exceptions,20
ebcot_a1,hold_slack_ns,0.080745
ebcot_a1,max_delays_ns,8.695
ebcot_a1,period_ns,8.695
ebcot_a1,power_mw,107.495
ebcot_a1,setup_slack_ns,0.338024
ebcot_a1,synth_cells,77908
ebcot_a1,timed_endpoints,79586
ebcot_a1,wire_length_um,4.97378e+06
ebcot_eco,bench_cycles,180416
ebcot_eco,bench_mq_decisions_per_cycle,0.8212
ebcot_eco,bench_paced_mq_decisions_per_cycle,0.4642
ebcot_eco,bench_paced_samples_per_us,18.592
ebcot_eco,bench_planes13_mq_decisions_per_cycle,0.8216
ebcot_eco,bench_planes13_samples_per_us,24.009
ebcot_eco,bench_workload_end_ns,1.57071e+06
ebcot_eco,bench_workload_samples_per_us,31.333
ebcot_eco,bench_workload_start_ns,1994.9
ebcot_eco,cell_area_um2,1.70901e+06
ebcot_eco,core_area_um2,4.53117e+06
ebcot_eco,die_area_um2,4.62579e+06
ebcot_eco,excepted_endpoints,21842
ebcot_eco,exceptions,20
ebcot_eco,hold_slack_ns,0.080524
ebcot_eco,max_delays_ns,8.695
ebcot_eco,period_ns,8.695
ebcot_eco,power_mw,107.493
ebcot_eco,setup_slack_ns,0.338065
ebcot_eco,synth_cells,78288
ebcot_eco,timed_endpoints,79572
ebcot_eco,wire_length_um,4.96996e+06
