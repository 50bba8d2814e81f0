name,figure,value
sbe_engine-base,bench_rows_per_cycle,8
sbe_engine-base,bench_steady_end_ns,76814.8
sbe_engine-base,bench_steady_start_ns,25142.8
sbe_engine-base,bench_step_cycles,541.99
sbe_engine-base,cell_area_um2,3439.35
sbe_engine-base,core_area_um2,92490.9
sbe_engine-base,die_area_um2,92490.9
sbe_engine-base,excepted_endpoints,1012
sbe_engine-base,exceptions,10
sbe_engine-base,hold_slack_ns,0.0038
sbe_engine-base,max_delays_ns,0.943
sbe_engine-base,period_ns,0.943
sbe_engine-base,power_mw,269.098
sbe_engine-base,setup_slack_ns,0.013611
sbe_engine-base,step_turnaround_cycles,29.99
sbe_engine-base,synth_cells,19099
sbe_engine-base,timed_endpoints,21146
sbe_engine-base,wire_length_um,275167
sbe_engine-eco,bench_rows_per_cycle,8
sbe_engine-eco,bench_steady_end_ns,76814.8
sbe_engine-eco,bench_steady_start_ns,25142.8
sbe_engine-eco,bench_step_cycles,541.99
sbe_engine-eco,cell_area_um2,3443.75
sbe_engine-eco,core_area_um2,92490.9
sbe_engine-eco,die_area_um2,92490.9
sbe_engine-eco,excepted_endpoints,1012
sbe_engine-eco,exceptions,10
sbe_engine-eco,hold_slack_ns,0.003391
sbe_engine-eco,max_delays_ns,0.943
sbe_engine-eco,period_ns,0.943
sbe_engine-eco,power_mw,269.175
sbe_engine-eco,setup_slack_ns,0.014484
sbe_engine-eco,step_turnaround_cycles,29.99
sbe_engine-eco,synth_cells,19114
sbe_engine-eco,timed_endpoints,21162
sbe_engine-eco,wire_length_um,276281
sbe_partition-base,bench_rows_per_cycle,8
sbe_partition-base,bench_steady_end_ns,76814.8
sbe_partition-base,bench_steady_start_ns,25142.8
sbe_partition-base,bench_step_cycles,541.99
sbe_partition-base,cell_area_um2,5320.01
sbe_partition-base,core_area_um2,18398.8
sbe_partition-base,die_area_um2,18531.8
sbe_partition-base,excepted_endpoints,0
sbe_partition-base,exceptions,2
sbe_partition-base,hold_slack_ns,0.005136
sbe_partition-base,period_ns,0.943
sbe_partition-base,power_mw,60.6571
sbe_partition-base,setup_slack_ns,0.013816
sbe_partition-base,synth_cells,32630
sbe_partition-base,timed_endpoints,22752
sbe_partition-base,wire_length_um,218302
sbe_partition-eco,bench_rows_per_cycle,8
sbe_partition-eco,bench_steady_end_ns,76814.8
sbe_partition-eco,bench_steady_start_ns,25142.8
sbe_partition-eco,bench_step_cycles,541.99
sbe_partition-eco,cell_area_um2,5336.31
sbe_partition-eco,core_area_um2,18398.8
sbe_partition-eco,die_area_um2,18531.8
sbe_partition-eco,eco_instances,228
sbe_partition-eco,excepted_endpoints,0
sbe_partition-eco,exceptions,2
sbe_partition-eco,hold_slack_ns,0.004648
sbe_partition-eco,period_ns,0.943
sbe_partition-eco,power_mw,60.6756
sbe_partition-eco,setup_slack_ns,0.01091
sbe_partition-eco,synth_cells,32729
sbe_partition-eco,timed_endpoints,22760
sbe_partition-eco,wire_length_um,220002
