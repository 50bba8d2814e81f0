# sbe_engine: the top of one 512-spin engine, with four sbe_partition instances
# below and above a horizontal spine.
kind = "block"
kit = "asap7"
cells = 24000                  # the top's own logic: twice the estimate of 12,000

[limits]
ir_drop_pct = 2.25             # the top share of the 3 % static drop, fed at the bumps

[routing]
top_layer = "M7"               # signals up to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_256x32 = 1.5 }

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# ports in functional mode
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]          # the fabric crossbar is across the die
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.38]         # load stream: 380 ps in
output_ns = [0.0, 0.42]        # 420 ps out on ready
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["irq_*"]
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: a pass is 4096 / rows_per_cycle cycles of coupling reads plus the turnaround
[[goal]]
figure = "step_turnaround_cycles"
value = "bench_step_cycles - 4096 / bench_rows_per_cycle"
max = 32

# power and area recovery: at least 7 % less standard-cell area of the top's own
# logic and 2 % less power of the engine on the workload at TT than release 1.1
# (3,882.7 um2 and 292.56 mW in the base revision, 3,885.1 um2 and 292.62 mW in
# the eco revision)
[[goal]]
figure = "cell_area_um2"
max = 3600

[[goal]]
figure = "power_mw"
max = 286.5
