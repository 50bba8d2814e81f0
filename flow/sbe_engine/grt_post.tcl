# The partition-edge and class hold margins of grt_pre.tcl end with the repair.
set_clock_uncertainty -hold 8.0 [get_pins $::partition_edge_clocks]
class_margins_off

# the leaf hops' own repair
global_route -start_incremental
repair_leaf_hops $::env(LEAF_HOP_HOLD_MARGIN) grt
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hops.rpt
estimate_parasitics -global_routing

set ::clock_tree_built 1
set ::report_stage 5_1_grt
source $::env(LEVEL_DIR)/report.tcl
