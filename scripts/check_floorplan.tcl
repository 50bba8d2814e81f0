# Holds a placed partition to its floorplan and scan plan. Run through the
# flow's make target, which exports the level's settings. CHECK_DB names
# another database or a DEF; the default is the result of global placement.
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  flow setting $name is missing"
    exit 1
  }
  return $::env($name)
}

# database
set design [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "[setting RESULTS_DIR]/3_3_place_gp.odb"}]
if {![file exists $design]} {
  puts "FAIL  $design does not exist"
  exit 1
}
if {[file extension $design] eq ".def"} {
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
puts "checking $design"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set planned [lmap value [setting DIE_AREA] {expr {round($value * $dbu)}}]
set actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
verdict [expr {$planned eq $actual}] "die area $actual equals DIE_AREA"
lassign [setting FLOORPLAN_ASPECT_RATIO] ratio_min ratio_max
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$ratio >= $ratio_min && $ratio <= $ratio_max}] [format "width to height %.3f within %s to %s" $ratio $ratio_min $ratio_max]

# utilization: the outline holds the synthesized cells and the macros at the
# planned utilization, and placement has not grown past the limit
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set target [setting FLOORPLAN_UTILIZATION]
set synthesized [setting RESULTS_DIR]/1_synth.odb
if {[file exists $synthesized]} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synthesized
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set sized [expr {100 * $synth_area / $core_area}]
  verdict [expr {abs($sized - $target) <= 2}] [format "synthesized cells and macros %.1f %% of the core, planned %s %% within 2 points" $sized $target]
} else {
  verdict 0 "$synthesized does not exist"
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed [expr {100 * $placed_area / $core_area}]
set limit [setting FLOORPLAN_UTILIZATION_MAX]
verdict [expr {$placed <= $limit}] [format "placed utilization %.1f %% at most %s %%" $placed $limit]

# macros: orientation and place of each, as planned
source [setting LEVEL_DIR]/macro_plan.tcl
set sram_width 0
set sram_height 0
set couplings {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$master getName] eq $coupling_master} {
    lappend couplings $inst
    set sram_width [$master getWidth]
    set sram_height [$master getHeight]
  }
}
verdict [expr {[llength $couplings] == [dict size $coupling_plan]}] "[llength $couplings] of [dict size $coupling_plan] $coupling_master"
set channel [expr {([$core dx] - 4 * $sram_width) / 2}]
set column_x [list 0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] [expr {[$core dx] - $sram_width}]]
set grid [expr {round(0.1 * $dbu)}]
foreach inst $couplings {
  if {![regexp $coupling_index_pattern [$inst getName] -> index]} {
    verdict 0 "no SRAM number in [$inst getName]"
    continue
  }
  lassign [dict get $coupling_plan $index] column row orientation
  set box [$inst getBBox]
  set x_error [expr {abs([$box xMin] - [$core xMin] - [lindex $column_x $column])}]
  set y_error [expr {abs([$box yMin] - [$core yMin] - $row * ($sram_height + round($stack_gap * $dbu)))}]
  verdict [expr {[$inst getOrient] eq $orientation && $x_error <= $grid && $y_error <= $grid}] \
    "SRAM $index [$inst getOrient] at column $column row $row, planned $orientation"
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $state_master} {
    verdict [expr {[$inst getOrient] eq $state_orientation}] "state SRAM [$inst getOrient], planned $state_orientation"
  }
}

# halos, and no row inside any of them
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict 0 "[$inst getName] has no halo"
    continue
  }
  set sized [expr {[$halo xMin] >= $halo_x && [$halo yMin] >= $halo_y && [$halo xMax] >= $halo_x && [$halo yMax] >= $halo_y}]
  set box [$inst getBBox]
  set keep_x1 [expr {[$box xMin] - $halo_x}]
  set keep_x2 [expr {[$box xMax] + $halo_x}]
  set keep_y1 [expr {[$box yMin] - $halo_y}]
  set keep_y2 [expr {[$box yMax] + $halo_y}]
  set crossed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_x2 && [$row_box xMax] > $keep_x1 && [$row_box yMin] < $keep_y2 && [$row_box yMax] > $keep_y1} {
      incr crossed
    }
  }
  verdict [expr {$sized && $crossed == 0}] "[$inst getName] halo of $halo_x by $halo_y dbu, $crossed rows inside"
}

# pins: every signal pin on the north edge, on the vertical pin layer
set pin_layer [setting IO_PLACER_V]
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set on_edge 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq $pin_layer && [$bpin getPlacementStatus] ne "NONE"} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend stray [$bterm getName]
  }
}
verdict [expr {![llength $stray]}] "every signal pin on the north edge in $pin_layer[expr {[llength $stray] ? ", not [lrange $stray 0 7]" : ""}]"

# scan chains, traced through buffers and inverters from scan_in to scan_out
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the scan inputs and scan outputs that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[scan_loads [repeater_output $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  return $found
}

# the port that drives a net through repeaters
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set upstream [$input getNet]
          }
        }
      }
    }
    set net $upstream
  }
  return ""
}

set scan_flops 0
set enable_port [setting SCAN_ENABLE_PORT]
set badly_enabled 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[driving_port [[$inst findITerm SE] getNet]] ne $enable_port} {
      incr badly_enabled
    }
  }
}
verdict [expr {$badly_enabled == 0}] "SE of all $scan_flops scan registers on $enable_port ($badly_enabled not)"

set chain_count 0
foreach entry [setting SCAN_CHAINS] {
  incr chain_count [lindex [split $entry :] 1]
}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "[setting SCAN_IN_PORT]\[$chain\]"]
  set out_name "[setting SCAN_OUT_PORT]\[$chain\]"
  if {$in_port eq "NULL"} {
    verdict 0 "chain $chain: no scan input port"
    continue
  }
  set loads [scan_loads [$in_port getNet]]
  set length 0
  set ended ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set inst [lindex $loads 0 1]
    if {[dict exists $visited [$inst getName]]} {
      set ended "a loop at [$inst getName]"
      break
    }
    dict set visited [$inst getName] $chain
    incr length
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {$ended eq ""} {
    set ended [expr {$loads eq [list [list port $out_name]] ? "" : "[llength $loads] loads where one scan_out or SI was due"}]
  }
  verdict [expr {$ended eq "" && $length > 0}] "chain $chain: $length registers from scan_in to $out_name[expr {$ended ne "" ? ", broken by $ended" : ""}]"
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest - $shortest <= 1}] "chains balanced, $shortest to $longest registers"
verdict [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan registers in a chain"

# routing layers: signals and supply up to the level's top layer
set top_layer [setting MAX_ROUTING_LAYER]
verdict [expr {$top_layer eq "M6" && [setting MIN_ROUTING_LAYER] in {M1 M2}}] "routing layers [setting MIN_ROUTING_LAYER] to $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $above]}] "no supply wire or pin above $top_layer[expr {[llength $above] ? ", not [lsort -unique $above]" : ""}]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
