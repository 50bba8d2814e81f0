name,figure,value
sbe_partition-base,bench_rows_per_cycle,8
sbe_partition-base,bench_steady_end_ns,76346.8
sbe_partition-base,bench_steady_start_ns,25054.8
sbe_partition-base,bench_step_cycles,538.01
sbe_partition-base,cell_area_um2,5515.56
sbe_partition-base,core_area_um2,18398.8
sbe_partition-base,die_area_um2,18531.8
sbe_partition-base,excepted_endpoints,0
sbe_partition-base,exceptions,2
sbe_partition-base,hold_slack_ns,0.010753
sbe_partition-base,period_ns,0.943
sbe_partition-base,power_mw,64.8629
sbe_partition-base,setup_slack_ns,0.011514
sbe_partition-base,synth_cells,31763
sbe_partition-base,timed_endpoints,22328
sbe_partition-base,wire_length_um,219257
