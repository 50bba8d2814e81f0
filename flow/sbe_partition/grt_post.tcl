# The class margins of grt_pre.tcl end with the repair.
class_margins_off

# the leaf hops' own repair
global_route -start_incremental
repair_leaf_hops $::env(LEAF_HOP_HOLD_MARGIN) grt
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hops.rpt
estimate_parasitics -global_routing

set ::report_stage 5_1_grt
source $::env(PROJECT_ROOT)/flow/common/report.tcl
