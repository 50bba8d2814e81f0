# clock leaves far from their registers
# The tree builder can leave a leaf buffer of a gated subtree at the branch
# point of its H-tree level, 40 um from the registers that it drives. The
# slew at those clock pins then passed 60 ps at TT. Each such buffer moves
# to the middle of its registers, ahead of the timing repair and the
# legalization that follow the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the diameter of the partition's tree clusters
set leaf_reach [expr {20 * $dbu}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set moves {}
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
  set xs {}
  set ys {}
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isCore] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    } elseif {[string match clkload* [$inst getName]]} {
      lappend loads $inst
    } else {
      set leaf 0
    }
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }

  # the buffer far from the middle of its registers
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  set centre_x [expr {($west + $east) / 2}]
  set centre_y [expr {($south + $north) / 2}]
  lassign [$buffer getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= $leaf_reach} {
    continue
  }
  lappend moves [list $buffer $loads $centre_x $centre_y]
}

if {![llength $moves]} {
  utl::info FLW 960 "no clock leaf stands farther than 20 um from its registers"
  return
}

set moved 0
foreach move $moves {
  lassign $move buffer loads centre_x centre_y
  lassign [$buffer getLocation] x y
  utl::info FLW 961 [format "%s moved from (%.2f, %.2f) to (%.2f, %.2f)" [$buffer getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
  # dummy loads that balance the leaf go with it
  foreach inst [concat [list $buffer] $loads] {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 962 "$moved clock leaves moved"
