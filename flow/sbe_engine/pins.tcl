# Every host pin is on the west edge, within the spine. The edge beside the
# partitions leads nowhere below M7, so the range stops short of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spine_low ""
set spine_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbe_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    set spine_low [expr {$spine_low eq "" ? [$box yMax] : max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {$spine_high eq "" ? [$box yMin] : min($spine_high, [$box yMin])}]
  }
}
if {$spine_low eq "" || $spine_high eq ""} {
  utl::error FLW 971 "partitions on both sides of the spine not found"
}

set low [expr {double($spine_low) / $dbu + $::env(PIN_EDGE_MARGIN)}]
set high [expr {double($spine_high) / $dbu - $::env(PIN_EDGE_MARGIN)}]
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -region left:$low-$high -pin_names $names
utl::info FLW 972 [format "%d host pins on the west edge from %.2f to %.2f um" [llength $names] $low $high]
