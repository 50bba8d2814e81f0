# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = core_clk:8

# pins
export PIN_ORDER_TCL = $(LEVEL_DIR)/pins.tcl

# placement
export PLACE_DENSITY = 0.62

# reports
export WATCHED_MACRO_INPUTS = fakeregfile_128x64:wdata_in*
export WATCHED_SLACK = 200
