set ::report_stage 5_1_grt
source $::env(PROJECT_ROOT)/flow/common/report.tcl
