# scan
# Chains 8 to 13 hold the core clock's registers and 14 and 15 the fabric
# clock's. Chains 0 to 7 run through the partitions and are wired in the RTL.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_FIRST_CHAIN = 8
export SCAN_CHAINS = core_clk:6 fab_clk:2

# pins
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude right:* -min_distance 2 -min_distance_in_tracks
export PIN_EDGE_MARGIN = 2.16

# placement
export PLACE_DENSITY = 0.55
