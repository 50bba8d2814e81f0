# Coupling SRAMs in two rows of four below the control band. SRAM k sits in
# column and row of its plan entry, west to east and south to north. The
# left SRAM of each pair is mirrored so that its pins, on the left edge of
# the master, face the MAC channel between the pair.
source $::env(LEVEL_DIR)/macro_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# The SRAM pins are on M4 at multiples of its track pitch from the master's
# origin, so each origin sits on that pitch to put the pins on track.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_step [expr {double([lindex [$track_grid getGridPatternY 0] 2]) / $dbu}]

proc macro_insts {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# SRAM number from the instance path (g_slice[k].u_sram/u_ram)
set couplings [macro_insts $block $coupling_master]
if {[llength $couplings] != [dict size $coupling_plan]} {
  utl::error FLW 931 "[llength $couplings] $coupling_master found, [dict size $coupling_plan] planned"
}
set coupling_master_db [[lindex $couplings 0] getMaster]
set sram_width [expr {double([$coupling_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$coupling_master_db getHeight]) / $dbu}]

# two channels share the width left by the four columns
set channel [expr {($core_width - 4 * $sram_width) / 2}]
set column_x [lmap offset [list 0.0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] [expr {$core_width - $sram_width}]] {
  expr {$core_x + $offset}
}]
set base_y [expr {ceil($core_y / $track_step - 1e-6) * $track_step}]

foreach inst $couplings {
  if {![regexp $coupling_index_pattern [$inst getName] -> index]} {
    utl::error FLW 932 "no SRAM number in [$inst getName]"
  }
  lassign [dict get $coupling_plan $index] column row orientation
  set x [lindex $column_x $column]
  set y [expr {$base_y + $row * ($sram_height + $stack_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# state SRAM at the east end of the control band, on top of the SRAM in the
# north-east corner, its pins facing west toward the update unit
set states [macro_insts $block $state_master]
if {[llength $states] != 1} {
  utl::error FLW 933 "[llength $states] $state_master found, one planned"
}
set state [lindex $states 0]
set state_width [expr {double([[$state getMaster] getWidth]) / $dbu}]
place_macro -macro_name [$state getName] -location [list [expr {$core_x + $core_width - $state_width}] [expr {$base_y + 2 * ($sram_height + $stack_gap)}]] \
  -orientation $state_orientation

foreach inst [concat $couplings $states] {
  $inst setPlacementStatus FIRM
}
utl::info FLW 934 "macros placed, MAC channels [format %.2f $channel] um wide"
