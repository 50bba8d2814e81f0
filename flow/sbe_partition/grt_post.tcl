# The class margins of grt_pre.tcl end with the repair.
class_margins_off

# Power recovery on paths with setup slack, then the leaf hops. The
# recovery keeps setup slack only above zero and does not look at slew (a
# partition run had 716 pins over the limit at SS, up to 494 ps), so slew
# and setup are repaired to the flow's margins again after it.
global_route -start_incremental
repair_timing -recover_power 100 -verbose
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_leaf_hops $::env(LEAF_HOP_HOLD_MARGIN) grt
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hops.rpt
estimate_parasitics -global_routing

set ::report_stage 5_1_grt
source $::env(PROJECT_ROOT)/flow/common/report.tcl
