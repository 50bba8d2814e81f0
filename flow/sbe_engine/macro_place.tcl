# Partitions in the corners, the upper pair mirrored about the x axis so
# that every pin edge faces the spine. The position SRAMs stand at the
# centre of the spine, where the broadcast is equally far from the four pin
# fields.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc macro_insts {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# partitions
set partitions [macro_insts $block sbe_partition]
if {[llength $partitions] != 4} {
  utl::error FLW 961 "[llength $partitions] sbe_partition found, four planned"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set east_x $::env(EAST_X)
set north_y $::env(NORTH_Y)
if {abs($east_x + $partition_width - $die_width) > 0.001 || abs($north_y + $partition_height - $die_height) > 0.001} {
  utl::error FLW 962 "die [format {%.3f x %.3f} $die_width $die_height] does not fit the partition's abstract; rerun the floorplan"
}

# partition number: x, y, orientation
set partition_plan [dict create \
  0 [list 0.0 0.0 R0] \
  1 [list $east_x 0.0 R0] \
  2 [list 0.0 $north_y MX] \
  3 [list $east_x $north_y MX]]

foreach inst $partitions {
  if {![regexp {u_part([0-3])$} [$inst getName] -> index]} {
    utl::error FLW 963 "no partition number in [$inst getName]"
  }
  lassign [dict get $partition_plan $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# spine
set spine_low $partition_height
set spine_high $north_y
set centre_x [expr {$die_width / 2}]
set centre_y [expr {($spine_low + $spine_high) / 2}]

# SRAMs
# A is mirrored west of the centre line and B stands east of it, so their
# pins face each other across the broadcast logic. Origins on the 0.432 um
# and 2.16 um grids keep sites, rows and M4 pin tracks in line.
set broadcast_gap 10.8

set positions [macro_insts $block fakeregfile_128x64]
set sram_a ""
set sram_b ""
foreach inst $positions {
  switch -glob [$inst getName] {
    *u_sram_a* {set sram_a $inst}
    *u_sram_b* {set sram_b $inst}
  }
}
if {[llength $positions] != 2 || $sram_a eq "" || $sram_b eq ""} {
  utl::error FLW 964 "position SRAMs A and B not found"
}
set position_width [expr {double([[$sram_a getMaster] getWidth]) / $dbu}]
set position_height [expr {double([[$sram_a getMaster] getHeight]) / $dbu}]
set position_y [snap [expr {$centre_y - $position_height / 2}] 2.16]
set a_x [snap [expr {$centre_x - $broadcast_gap / 2 - $position_width}] 0.432]
set b_x [snap [expr {$centre_x + $broadcast_gap / 2}] 0.432]
place_macro -macro_name [$sram_a getName] -location [list $a_x $position_y] -orientation MY
place_macro -macro_name [$sram_b getName] -location [list $b_x $position_y] -orientation R0

set pumps [macro_insts $block fakeram7_256x32]
if {[llength $pumps] != 1} {
  utl::error FLW 965 "[llength $pumps] fakeram7_256x32 found, one planned"
}
set pump [lindex $pumps 0]
set pump_width [expr {double([[$pump getMaster] getWidth]) / $dbu}]
set pump_height [expr {double([[$pump getMaster] getHeight]) / $dbu}]
# About a thousand nets cross the middle of the spine between the west
# partitions and the position store, and a column of SRAMs leaves them M6
# and the rows above and below it. The pump SRAM stands at the east end of
# the spine, where two hundred cross, its pins facing west.
set pump_y [snap [expr {$centre_y - $pump_height / 2}] 2.16]
set pump_x [expr {0.432 * floor(($die_width - $pump_width) / 0.432)}]
place_macro -macro_name [$pump getName] -location [list $pump_x $pump_y] -orientation R0

# rtl_macro_placer runs after this script and leaves fixed macros alone
foreach inst [concat $partitions $positions $pumps] {
  $inst setPlacementStatus FIRM
}
