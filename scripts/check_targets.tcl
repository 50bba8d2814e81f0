# Targets that sign-off does not measure, on one level's placed or routed
# database, named by CHECK_DB. The level follows from the top module. A
# violation exits 1, and a database that cannot be read exits 2.
set slvt_limit_pct 32.0
# The outline is sized for 56 % at synthesis. Scan, taps, repair and the
# tree add to that, so a placed or routed partition may reach 66 %, and one
# under 54 % was sized too large.
set partition_utilization_range {54.0 66.0}
set partition_aspect_range {1.0 1.3}
set channel_limit_um 10.0
set partition_plan {0 {west south R0} 1 {east south R0} 2 {west north MX} 3 {east north MX}}

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# database
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  puts "ERROR: CHECK_DB names no database"
  exit 2
}
if {![file readable $::env(CHECK_DB)]} {
  puts "ERROR: cannot read $::env(CHECK_DB)"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: $::env(CHECK_DB) holds no design"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {sbe_engine sbe_partition}} {
  puts "ERROR: $::env(CHECK_DB) holds $level, neither sbe_engine nor sbe_partition"
  exit 2
}
puts "checking $level in $::env(CHECK_DB)"

# placement
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] instances are not placed: [some $unplaced]"
}

# threshold voltage mix, both levels
# Taps, fill and decap are not logic and are left out, as are macros.
set cells 0
set flavours [dict create L 0 R 0 SL 0]
set unknown {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  fail "no threshold voltage in the names of [llength $unknown] cells: [some [lsort -unique $unknown]]"
}
if {$cells == 0} {
  fail "no standard cells in the database"
} else {
  set slvt_pct [expr {100.0 * [dict get $flavours SL] / $cells}]
  set mix [format "LVT %.1f %%, RVT %.1f %%, SLVT %.1f %% of %d cells" \
    [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] $slvt_pct $cells]
  if {$slvt_pct > $slvt_limit_pct} {
    fail "$mix, over the $slvt_limit_pct % limit"
  } else {
    pass $mix
  }
}

# partition outline
if {$level eq "sbe_partition"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set text [format "utilization %.1f %% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    $utilization $cell_area $macro_area $core_area]
  lassign $partition_utilization_range lowest highest
  if {$utilization < $lowest || $utilization > $highest} {
    fail "$text, outside $lowest to $highest %"
  } else {
    pass $text
  }

  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $partition_aspect_range lowest highest
  set text [format "outline %.3f x %.3f um, width to height %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
  if {$aspect < $lowest || $aspect > $highest} {
    fail "$text, outside $lowest to $highest"
  } else {
    pass $text
  }
}

# top floorplan
if {$level eq "sbe_engine"} {
  set die [$block getDieArea]
  pass [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]

  set partitions [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sbe_partition"} {
      continue
    }
    if {![regexp {u_part([0-3])$} [$inst getName] -> index] || [dict exists $partitions $index]} {
      fail "partition instance [$inst getName] is not one of u_part0 to u_part3"
      continue
    }
    dict set partitions $index $inst
  }
  if {[dict size $partitions] != 4} {
    fail "[dict size $partitions] of the four partitions found"
    puts "FAIL: the floorplan checks need all four partitions"
    exit 1
  }

  # orientation and corners
  foreach {index plan} $partition_plan {
    lassign $plan column row orientation
    set inst [dict get $partitions $index]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "u_part$index is placed [$inst getOrient], planned $orientation"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "u_part$index at [box_text $box] is not inside the die"
    }
    set left [expr {([$box xMin] + [$box xMax]) < ([$die xMin] + [$die xMax])}]
    set low [expr {([$box yMin] + [$box yMax]) < ([$die yMin] + [$die yMax])}]
    if {$left != ($column eq "west") || $low != ($row eq "south")} {
      fail "u_part$index at [box_text $box] is not in the $row-$column corner"
    }
  }
  set boxes [dict map {index inst} $partitions {$inst getBBox}]
  set box0 [dict get $boxes 0]
  set box1 [dict get $boxes 1]
  set box2 [dict get $boxes 2]
  set box3 [dict get $boxes 3]
  if {[$box0 xMin] != [$box2 xMin] || [$box1 xMin] != [$box3 xMin] || [$box0 yMin] != [$box1 yMin] || [$box2 yMin] != [$box3 yMin]} {
    fail "the partitions are not on one grid: [dict values [dict map {index box} $boxes {box_text $box}]]"
  }

  # channels between neighbours
  foreach {west east} {0 1 2 3} {
    set channel [microns [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
    set text [format "channel between u_part%d and u_part%d %.3f um" $west $east $channel]
    if {$channel < 0} {
      fail "$text, the partitions overlap"
    } elseif {$channel > $channel_limit_um} {
      fail "$text, over $channel_limit_um um"
    } else {
      pass $text
    }
  }

  # spine
  set spine_low [expr {max([$box0 yMax], [$box1 yMax])}]
  set spine_high [expr {min([$box2 yMin], [$box3 yMin])}]
  set text [format "spine from %.3f to %.3f um, %.3f um high" [microns $spine_low] [microns $spine_high] \
    [microns [expr {$spine_high - $spine_low}]]]
  if {$spine_high <= $spine_low} {
    fail "$text, the upper and lower partitions meet"
  } else {
    pass $text
  }

  # partition pins on the spine edge
  foreach index {0 1 2 3} {
    set inst [dict get $partitions $index]
    set box [dict get $boxes $index]
    set edge [expr {$index < 2 ? [$box yMax] : [$box yMin]}]
    set count 0
    set astray {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      incr count
      set pin [$iterm getBBox]
      set touches [expr {$index < 2 ? [$pin yMax] == $edge : [$pin yMin] == $edge}]
      if {!$touches} {
        lappend astray "[[$iterm getMTerm] getName] at [box_text $pin]"
      }
    }
    if {$count == 0} {
      fail "u_part$index has no signal pins"
    } elseif {[llength $astray]} {
      fail "[llength $astray] of $count pins of u_part$index are off its spine edge: [some $astray]"
    } else {
      pass "all $count pins of u_part$index on its spine edge"
    }
  }

  # host pins on the west edge, within the spine
  set count 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr count
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend astray "[$bterm getName] (no pin shape)"
      continue
    }
    foreach bpin $bpins {
      foreach shape [$bpin getBoxes] {
        if {[$shape xMin] != [$die xMin] || [$shape yMin] < $spine_low || [$shape yMax] > $spine_high} {
          lappend astray "[$bterm getName] at [box_text $shape]"
        }
      }
    }
  }
  if {$count == 0} {
    fail "the top has no signal pins"
  } elseif {[llength $astray]} {
    fail "[llength $astray] of $count host pins are off the west edge of the spine: [some $astray]"
  } else {
    pass "all $count host pins on the west edge of the spine"
  }
}

if {[llength $failures]} {
  puts "check_targets: $level FAILED, [llength $failures] violations"
  exit 1
}
puts "check_targets: $level passed"
