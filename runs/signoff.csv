name,figure,value
ebcot,bench_cycles,179183
ebcot,bench_mq_decisions_per_cycle,0.8212
ebcot,bench_paced_mq_decisions_per_cycle,0.4642
ebcot,bench_paced_samples_per_us,18.725
ebcot,bench_planes13_mq_decisions_per_cycle,0.8216
ebcot,bench_planes13_samples_per_us,24.458
ebcot,bench_workload_end_ns,1.55999e+06
ebcot,bench_workload_samples_per_us,31.548
ebcot,bench_workload_start_ns,1994.9
ebcot,cell_area_um2,1.7054e+06
ebcot,core_area_um2,4.53117e+06
ebcot,die_area_um2,4.62579e+06
ebcot,excepted_endpoints,21802
ebcot,exceptions,20
ebcot,hold_slack_ns,0.074826
ebcot,max_delays_ns,8.695
ebcot,period_ns,8.695
ebcot,power_mw,108.524
ebcot,setup_slack_ns,0.366926
ebcot,synth_cells,76811
ebcot,timed_endpoints,79348
ebcot,wire_length_um,4.77064e+06
ebcot_a1,bench_cycles,179183
ebcot_a1,bench_mq_decisions_per_cycle,0.8212
ebcot_a1,bench_paced_mq_decisions_per_cycle,0.4642
ebcot_a1,bench_paced_samples_per_us,18.725
ebcot_a1,bench_planes13_mq_decisions_per_cycle,0.8216
ebcot_a1,bench_planes13_samples_per_us,24.458
ebcot_a1,bench_workload_end_ns,1.55999e+06
ebcot_a1,bench_workload_samples_per_us,31.548
ebcot_a1,bench_workload_start_ns,1994.9
ebcot_a1,cell_area_um2,1.70962e+06
ebcot_a1,core_area_um2,4.53117e+06
ebcot_a1,die_area_um2,4.62579e+06
ebcot_a1,excepted_endpoints,21812
ebcot_a1,exceptions,20
ebcot_a1,hold_slack_ns,0.074825
ebcot_a1,max_delays_ns,8.695
ebcot_a1,period_ns,8.695
ebcot_a1,power_mw,108.6
ebcot_a1,setup_slack_ns,0.366928
ebcot_a1,synth_cells,77143
ebcot_a1,timed_endpoints,79362
ebcot_a1,wire_length_um,4.88692e+06
ebcot_eco,bench_cycles,179183
ebcot_eco,bench_mq_decisions_per_cycle,0.8212
ebcot_eco,bench_paced_mq_decisions_per_cycle,0.4642
ebcot_eco,bench_paced_samples_per_us,18.725
ebcot_eco,bench_planes13_mq_decisions_per_cycle,0.8216
ebcot_eco,bench_planes13_samples_per_us,24.458
ebcot_eco,bench_workload_end_ns,1.55999e+06
ebcot_eco,bench_workload_samples_per_us,31.548
ebcot_eco,bench_workload_start_ns,1994.9
ebcot_eco,cell_area_um2,1.70962e+06
ebcot_eco,core_area_um2,4.53117e+06
ebcot_eco,die_area_um2,4.62579e+06
ebcot_eco,excepted_endpoints,21802
ebcot_eco,exceptions,20
ebcot_eco,hold_slack_ns,0.074825
ebcot_eco,max_delays_ns,8.695
ebcot_eco,period_ns,8.695
ebcot_eco,power_mw,108.598
ebcot_eco,setup_slack_ns,0.366928
ebcot_eco,synth_cells,76811
ebcot_eco,timed_endpoints,79348
ebcot_eco,wire_length_um,4.88259e+06
