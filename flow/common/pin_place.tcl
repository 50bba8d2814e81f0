# Pins go on the edges named in the level's pin order, group after group in
# the order given there, bits in ascending order. Each edge is shared evenly
# between its pins, with a few tracks more between groups.
source $::env(PIN_ORDER_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edge_margin [expr {2 * $dbu}]
set group_gap 4
set taken [dict create]

foreach {side groups} $pin_sides {
  if {$side in {top bottom}} {
    set layer_name $::env(IO_PLACER_V)
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set layer_name $::env(IO_PLACER_H)
    set low [$die yMin]
    set high [$die yMax]
  }
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {max(4 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]

  # pins of each group, matched by pattern in the order listed
  set ordered {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      set matched {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ni {SIGNAL CLOCK} || [dict exists $taken $name]} {
          continue
        }
        if {[string match $pattern $name]} {
          set bit 0
          regexp {\[([0-9]+)\]$} $name -> bit
          lappend matched [list $bit $name]
        }
      }
      foreach item [lsort -integer -index 0 $matched] {
        set name [lindex $item 1]
        dict set taken $name 1
        lappend members $name
      }
    }
    if {![llength $members]} {
      utl::error FLW 921 "pin group {$group} matches no port"
    }
    lappend ordered $members
  }

  # slots along the edge, snapped to the layer's tracks
  set count 0
  foreach members $ordered {
    incr count [llength $members]
  }
  set slots [expr {$count + $group_gap * ([llength $ordered] - 1)}]
  set pitch [expr {double($high - $low - 2 * $edge_margin) / ($slots - 1)}]
  set grid [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 0]
  set grid_step [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2]
  if {$side in {left right}} {
    set grid [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 0]
    set grid_step [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
  }
  if {$pitch < 2 * $grid_step} {
    utl::error FLW 922 "$count pins do not fit on the $side edge"
  }

  set slot 0
  set last -1
  foreach members $ordered {
    foreach name $members {
      set position [expr {$low + $edge_margin + $slot * $pitch}]
      set track [expr {$grid + round(($position - $grid) / double($grid_step)) * $grid_step}]
      if {$track <= $last} {
        set track [expr {$last + $grid_step}]
      }
      set last $track
      switch $side {
        top {set location [list $track [$die yMax]]}
        bottom {set location [list $track [$die yMin]]}
        left {set location [list [$die xMin] $track]}
        right {set location [list [$die xMax] $track]}
      }
      set micron_location [lmap value $location {expr {double($value) / $dbu}}]
      place_pin -pin_name $name -layer $layer_name -location $micron_location \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]] \
        -force_to_die_boundary
      incr slot
    }
    incr slot $group_gap
  }
  utl::info FLW 923 "$count pins placed on the $side edge in [llength $ordered] groups"
}

# any signal pin left out of the order would be placed freely by the io placer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && ![dict exists $taken [$bterm getName]]} {
    utl::error FLW 924 "pin [$bterm getName] is in no pin group"
  }
}
