# clock leaves split at the macros
# The tree builder clusters registers without regard to the macros, so a
# leaf can hold registers on both sides of an SRAM. Its wire then crosses
# or goes round the macro: on top-r12h a leaf of the best vector, 11
# registers west of position SRAM A and one in the rows east of it, read
# 68.8 ps at TT against the 60 ps limit, though its registers spread over
# only 55 um. Here the registers of each leaf are grouped so that a straight
# line from one to another of a group crosses no macro, and each group
# past the largest gets a copy of the leaf buffer in its middle, on the
# same parent net. Runs after clock_leaf.tcl, whose sink_box and
# net_driver it uses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# whether the segment from (x0, y0) to (x1, y1) passes through the inside
# of a box {x_min y_min x_max y_max} (Liang-Barsky clipping)
proc segment_crosses {x0 y0 x1 y1 box} {
  lassign $box x_min y_min x_max y_max
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  set enter 0.0
  set leave 1.0
  foreach p [list [expr {-$dx}] $dx [expr {-$dy}] $dy] \
          q [list [expr {$x0 - $x_min}] [expr {$x_max - $x0}] [expr {$y0 - $y_min}] [expr {$y_max - $y0}]] {
    if {$p == 0} {
      if {$q <= 0} {
        return 0
      }
      continue
    }
    set t [expr {$q / $p}]
    if {$p < 0} {
      set enter [expr {max($enter, $t)}]
    } else {
      set leave [expr {min($leave, $t)}]
    }
  }
  return [expr {$enter < $leave}]
}

proc crosses_macro {a b boxes} {
  lassign $a a_iterm x0 y0
  lassign $b b_iterm x1 y1
  foreach box $boxes {
    if {[segment_crosses $x0 $y0 $x1 $y1 $box]} {
      return 1
    }
  }
  return 0
}

# the first member of index's group, in the caller's list group_of
proc root_of {index} {
  upvar 1 group_of group_of
  while {[lindex $group_of $index] != $index} {
    set index [lindex $group_of $index]
  }
  return $index
}

# groups of sinks {iterm x y}, joined where a straight line crosses no macro
proc macro_groups {sinks boxes} {
  set count [llength $sinks]
  set group_of {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group_of $index
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set root_i [root_of $i]
      set root_j [root_of $j]
      if {$root_i == $root_j || [crosses_macro [lindex $sinks $i] [lindex $sinks $j] $boxes]} {
        continue
      }
      lset group_of $root_j $root_i
    }
  }
  set groups [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict lappend groups [root_of $index] [lindex $sinks $index]
  }
  # largest first
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}

set cut {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  # a leaf drives registers and perhaps the tree's dummy loads, nothing else
  set sinks {}
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isCore] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks [list $iterm {*}[$inst getLocation]]
    } elseif {[string match clkload* [$inst getName]]} {
      lappend loads $inst
    } else {
      set leaf 0
    }
  }
  if {!$leaf || [llength $sinks] < 2} {
    continue
  }
  set groups [macro_groups $sinks $macro_boxes]
  if {[llength $groups] > 1} {
    lappend cut [list $buffer $net $loads $groups]
  }
}

set added 0
foreach entry $cut {
  lassign $entry buffer net loads groups
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  set buffer_name [regsub -all {[][/.\\]+} [$buffer getName] _]
  set net_name [regsub -all {[][/.\\]+} [$net getName] _]
  set index 0
  foreach group $groups {
    lassign [sink_box $group] group_spread centre_x centre_y
    if {$index == 0} {
      foreach inst [concat [list $buffer] $loads] {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
      }
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] ${buffer_name}_side_$index]
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${net_name}_side_$index]
    $group_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $parent
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $group_net
      }
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr index
    incr added
  }
  utl::info FLW 938 [format "%s split at a macro into leaves of %s registers" \
    [$buffer getName] [join [lmap group $groups {llength $group}] ", "]]
}
utl::info FLW 939 "[llength $cut] clock leaves split at macros, $added leaf buffers added"
