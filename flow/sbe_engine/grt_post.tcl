set ::report_stage 5_1_grt
source $::env(LEVEL_DIR)/report.tcl
