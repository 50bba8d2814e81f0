# sbe_partition: one of the four hardened partitions of the engine (128 spins,
# eight coupling SRAMs and one state SRAM). Port budgets of the partition are
# the implementation's own and are not part of this file.
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the estimate of 24,000 instances

[limits]
ir_drop_pct = 0.75             # the partition share of the 3 % static drop, fed over its M6 pins

[routing]
top_layer = "M6"               # signals on M1 to M6
top_supply_layer = "M6"        # supply pins on M6; M7 to M9 belong to the top

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze: 142.992 x 129.6 um from 56 % utilization of the
# frozen netlist, width to height 1.10
[[goal]]
figure = "die_area_um2"
max = 18532

# power and area recovery: at least 3.5 % less standard-cell area and 2 % less
# power on the workload at TT than release 1.1 (5,604.7 um2 and 65.86 mW in the
# base revision, 5,620.9 um2 and 65.87 mW in the eco revision)
[[goal]]
figure = "cell_area_um2"
max = 5400

[[goal]]
figure = "power_mw"
max = 64.5
