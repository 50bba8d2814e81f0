name,figure,value
sbe_engine-base,bench_rows_per_cycle,8
sbe_engine-base,bench_steady_end_ns,76346.8
sbe_engine-base,bench_steady_start_ns,25054.8
sbe_engine-base,bench_step_cycles,538.01
sbe_engine-base,cell_area_um2,3779.75
sbe_engine-base,core_area_um2,92490.9
sbe_engine-base,die_area_um2,92490.9
sbe_engine-base,excepted_endpoints,1008
sbe_engine-base,exceptions,10
sbe_engine-base,hold_slack_ns,0.001289
sbe_engine-base,max_delays_ns,0.943
sbe_engine-base,period_ns,0.943
sbe_engine-base,power_mw,26.9063
sbe_engine-base,setup_slack_ns,0.041759
sbe_engine-base,step_turnaround_cycles,26.01
sbe_engine-base,synth_cells,19239
sbe_engine-base,timed_endpoints,21118
sbe_engine-base,wire_length_um,281346
sbe_partition-base,bench_rows_per_cycle,8
sbe_partition-base,bench_steady_end_ns,76346.8
sbe_partition-base,bench_steady_start_ns,25054.8
sbe_partition-base,bench_step_cycles,538.01
sbe_partition-base,cell_area_um2,5520.95
sbe_partition-base,core_area_um2,18398.8
sbe_partition-base,die_area_um2,18531.8
sbe_partition-base,excepted_endpoints,0
sbe_partition-base,exceptions,2
sbe_partition-base,hold_slack_ns,0.011497
sbe_partition-base,period_ns,0.943
sbe_partition-base,power_mw,64.8671
sbe_partition-base,setup_slack_ns,0.021338
sbe_partition-base,synth_cells,31763
sbe_partition-base,timed_endpoints,22328
sbe_partition-base,wire_length_um,219564
