# Placement halos keep cells off the partitions' pin edges and give each
# SRAM pin room for its hold buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isFixed]} {
    utl::error FLW 967 "macro [$inst getName] is not fixed in place"
  }
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  if {[[$inst getMaster] getName] eq "sbe_partition"} {
    lappend partitions $inst
  }
}

# outline figures for the log
set die [$block getDieArea]
set boxes [lmap inst $partitions {$inst getBBox}]
set spine_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
set spine_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
utl::info FLW 966 [format "die %.3f x %.3f um, spine %.2f um high, channel %.2f um wide" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double($spine_high - $spine_low) / $dbu}] [expr {double($east_edge - $west_edge) / $dbu}]]
