# The repair after global routing works to 25 % under the slew limit.
# Detailed routing raised the slew at pins above 220 ps by up to 27 % over
# the global-route estimate, so pins that the repair left at 274 to 302 ps
# at SS ended at 320 to 348 ps. The placement repair keeps no margin,
# because there the worst of those nets read 105 ps against 342 routed.
set ::env(SLEW_MARGIN) 25

# The partition's views give its inputs no slew limit, so the repair left
# the broadcast nets along the spine unbuffered, with up to 770 ps at the
# partition pins, and never mended their drivers' own pins (270 ps at
# global route, 328 ps routed). The cells' limit is set on the whole design
# for the repair to see those nets.
set_max_transition 320 [current_design]

# Hold margin of the registers that capture partition outputs. Their launch
# clock runs through the top's register tree into the partition, and global
# route over-estimates that tree's net capacitance by 10 to 35 %, so the
# launch came 23 to 29 ps earlier once routed than in the repair's estimate.
# Near the limit the drop to sign-off reached 21.8 ps in the release 1.1
# layout (runs/recovery_r12.rst), and flat timing reads these paths about
# 11 ps worse than sign-off's timing through the partition's views
# (top-clean2: +10.4 ps signed off, -0.7 ps flat). The stage on the routed
# top wants 3 ps over 27 ps more hold uncertainty there; with the tree
# repairing to 8 ps only, a margin of 15 ps here left 684 endpoints short of
# it (clean run 7). The capture pins keep 34 ps more hold uncertainty than
# the clock's 8 ps, the 30 ps that the routed stage wants plus the 22 ps
# that routing takes, less this stage's 18 ps. grt_post.tcl takes it off
# again, so that no later stage and no written constraint carries it.
set ::partition_edge_margin 34.0
set ::partition_edge_clocks {}
set edge_sources [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
foreach pin [get_fanout -from $edge_sources -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin]} {
    lappend ::partition_edge_clocks [get_full_name $clock_pin]
  }
}
set ::partition_edge_clocks [lsort -unique $::partition_edge_clocks]
if {[llength $::partition_edge_clocks] < 100} {
  utl::error FLW 990 "partition edge: only [llength $::partition_edge_clocks] capture registers found"
}
set_clock_uncertainty -hold [expr {8.0 + $::partition_edge_margin}] [get_pins $::partition_edge_clocks]
utl::info FLW 991 "partition edge: [llength $::partition_edge_clocks] capture registers repaired with\
  $::partition_edge_margin ps more hold margin"

# Scan hops between leaves lost up to 25.3 ps near the limit, since the
# capture leaf's buffer is slower once its net is routed, and are repaired
# with 8 ps more. Scan hops within a leaf have a margin of their own.
source $::env(PROJECT_ROOT)/flow/common/hold_hops.tcl
class_margins_on 8.0 0.0
leaf_hops_aside
hold_by_need_at_grt
