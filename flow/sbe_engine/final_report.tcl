# The stock report annotates the extracted parasitics for one corner only,
# which leaves hold at the fast corner a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
set ::report_stage 6_final
source $::env(LEVEL_DIR)/report.tcl
