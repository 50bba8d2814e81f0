# Setup is repaired once on the placed netlist, ahead of legalization. Hold
# waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# Buffers from timing-driven placement and from this repair join no supply
# net until the stored connection rules are applied again.
global_connect
