set ::clock_tree_built 1
set ::report_stage 5_1_grt
source $::env(LEVEL_DIR)/report.tcl
