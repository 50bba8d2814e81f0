set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc rise_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# nets below a net, through buffers only
proc buffer_tree {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst getFirstOutput] getNet] ne "NULL" &&
          [leads_to $iterm] ne "partition"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $nets
}

proc register_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc gated_pins {gate} {
  return [register_pins [buffer_tree [[$gate findITerm GCLK] getNet]]]
}

# the register tree of a clock, which buffer_tree leaves at the partition feed
proc register_tree {block port} {
  return [buffer_tree [[$block findBTerm $port] getNet]]
}

# what a load of a clock net leads to: partition, top or both
proc leads_to {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sbe_partition"} {
    return partition
  }
  if {![is_buffer $inst] || [[$inst getFirstOutput] getNet] eq "NULL"} {
    return top
  }
  set kinds {}
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set kind [leads_to $load]
      if {$kind ni $kinds} {
        lappend kinds $kind
      }
    }
  }
  if {[llength $kinds] == 1} {
    return [lindex $kinds 0]
  }
  return both
}

# Names of new cells and nets keep no backslash, because an escaped
# underscore stops the SPEF reader (STA-1670).
proc plain_name {name} {
  return [regsub -all {[][/.\\]+} $name _]
}

proc nearest_net {candidates x y} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc leaf_nets {block port} {
  set leaves {}
  foreach net [register_tree $block $port] {
    if {[driver_iterm $net] ne "" && [llength [register_pins [list $net]]]} {
      lassign [[[driver_iterm $net] getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# a chain of buffers in front of some loads of one net
proc insert_delay {block master loads count name} {
  set net [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block "[regsub {^clkbuf} $name clknet]_$index"]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# A tap fed from the root stands beside its gate, at the end of a line of
# repeaters that starts beside the root. Driven across the spine by the tap
# alone, the wire took 100 to 160 ps at FF and grew by 30 ps or more from
# the placement estimate to global routing, which left the east port
# registers late and their hold broken. The first repeater stands at the
# root, because with the first one 50 um out the root net had twenty long
# branches, and after routing each took 74 ps at FF.
proc feed_from_root {block master root tap gate spacing} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [$root getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil(double($length) / $dbu / $spacing)))}]
  set input [[$root findITerm Y] getNet]
  set tap_input [$tap findITerm A]
  $tap_input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set step [expr {double($index) * $length / $count}]
    if {$step <= abs($dx)} {
      set x [expr {round($x0 + ($dx < 0 ? -$step : $step))}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($dy < 0 ? -1 : 1) * ($step - abs($dx)))}]
    }
    set repeater [odb::dbInst_create $block $master "[$tap getName]_feed_$index"]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $input
    set input [odb::dbNet_create $block "[regsub {^clkbuf} [$tap getName] clknet]_feed_$index"]
    $input setSigType CLOCK
    [$repeater findITerm Y] connect $input
  }
  $tap_input connect $input
  $tap setLocation $x1 $y1
  return $count
}

# Insertion delay of the partition's slow view, the middle of its shortest
# and longest clock path, each the mean of rise and fall. The partition's
# port budgets count from the mean arrival at its registers, which the
# middle stands for.
proc partition_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set delays {}
  foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path" $text]
    if {$at < 0 || ![regexp {cell_rise[^"]*"([0-9.]+)"[^"]*cell_fall[^"]*"([0-9.]+)"} \
        [string range $text $at [expr {$at + 400}]] -> rise fall]} {
      utl::error FLW 946 "no ${kind}_clock_tree_path in $lib_file"
    }
    lappend delays [expr {($rise + $fall) / 2.0}]
  }
  return [mean $delays]
}

# A root buffer on each clock port takes the tree that the builder grew.
# Delay for the whole tree goes in front of it, and delay for the ungated
# registers alone behind it.
foreach port {core_clk fab_clk} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set root [odb::dbInst_create $block $delay_master clkbuf_root_$port]
  $root setLocation [$box xMax] [$box yMin]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $net
  set root_net [odb::dbNet_create $block clknet_root_$port]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
}

# gated subtrees and the partition feed
# Each gate first joins the nearest leaf of its clock's register tree, and
# the builder grows a tree below it. Each partition gets a buffer beside
# its clock pin, just outside its halo, because the slew at the pin is not
# in the view's insertion delay. The builder joins the four buffers to one
# on the clock port. Their insertion delay is left out of that tree, since
# it would only lengthen all four branches alike.
set gates {}
set grown_nets {}
foreach entry $::gate_clock_pins {
  lassign $entry name port
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y
  [$gate findITerm CLK] connect [nearest_net [leaf_nets $block $port] $x $y]
  lappend gates [list $gate $port]
  lappend grown_nets [[[$gate findITerm GCLK] getNet] getName]
}

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set feed [odb::dbInst_create $block $delay_master clkbuf_partitions]
$feed setLocation [$port_box xMax] [$port_box yMin]
$feed setPlacementStatus PLACED
[$feed findITerm A] connect $port_net
set feed_net [odb::dbNet_create $block core_clk_partitions]
$feed_net setSigType CLOCK
[$feed findITerm Y] connect $feed_net
set clearance [expr {round($::env(PARTITION_CLOCK_CLEARANCE) * $dbu)}]
set cell_height [$delay_master getHeight]
foreach entry $::partition_clock_pins {
  lassign $entry name mterm
  set partition [$block findInst $name]
  set pin [$partition findITerm $mterm]
  set pin_box [$pin getBBox]
  set part_box [$partition getBBox]
  if {[$pin_box yMax] == [$part_box yMax]} {
    set y [expr {[$part_box yMax] + $clearance}]
  } else {
    set y [expr {[$part_box yMin] - $clearance - $cell_height}]
  }
  set driver [odb::dbInst_create $block $delay_master clkbuf_partition_$name]
  $driver setLocation [$pin_box xMin] $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $feed_net
  set pin_net [odb::dbNet_create $block ${name}_core_clk]
  $pin_net setSigType CLOCK
  [$driver findITerm Y] connect $pin_net
  $pin connect $pin_net
}
lappend grown_nets [$feed_net getName]

# The builder fails to characterise a second time in one session unless
# its settings are reset, and its dummy loads would take names in use.
reset_cts_config
clock_tree_synthesis -clk_nets [join $grown_nets " "] -sink_clustering_enable -repair_clock_nets \
  -no_insertion_delay -dont_use_dummy_load -no_obstruction_aware \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST)
estimate_parasitics -placement

# gates onto the register tree
# Each gate takes its clock from a tap buffer beside the driver of a
# register-tree net, so that its wire does not load the tree. The net is
# the one whose arrival, with the tap, the wire, the gate and its subtree,
# brings the gate's registers nearest to the mean arrival of the ungated
# registers. The tap's delay follows its distance to the gate, fitted on
# every round. A gate moves only for a gain of 8 ps, or the rounds chase
# the small shifts that each move causes.
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $gates {
  lassign $entry gate port
  set clock_pin [$gate findITerm CLK]
  set tree_net [$clock_pin getNet]
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_[plain_name [$gate getName]]]
  $tap setLocation {*}[[[driver_iterm $tree_net] getInst] getLocation]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clknet_tap_[plain_name [$gate getName]]]
  $tap_net setSigType CLOCK
  $clock_pin disconnect
  [$tap findITerm A] connect $tree_net
  [$tap findITerm Y] connect $tap_net
  $clock_pin connect $tap_net
}
estimate_parasitics -placement

proc gate_offset {gate target} {
  set registers [lmap iterm [gated_pins $gate] {rise_arrival $iterm}]
  return [expr {[mean $registers] - $target}]
}

foreach port {core_clk fab_clk} {
  set root_net [$block findNet clknet_root_$port]
  set nets {}
  foreach net [buffer_tree $root_net] {
    if {![string match clknet_tap_* [$net getName]]} {
      lappend nets $net
    }
  }
  set ungated [register_pins $nets]
  set port_gates {}
  foreach entry $gates {
    if {[lindex $entry 1] eq $port} {
      lappend port_gates [lindex $entry 0]
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    set target [mean [lmap iterm $ungated {rise_arrival $iterm}]]
    set candidates {}
    foreach net $nets {
      set driver [driver_iterm $net]
      lassign [[$driver getInst] getLocation] x y
      lappend candidates [list $net [rise_arrival $driver] $x $y]
    }

    # tap delay against distance, a straight line through the gates
    set samples {}
    foreach gate $port_gates {
      set tap [$block findInst clkbuf_tap_[plain_name [$gate getName]]]
      lassign [$tap getLocation] tap_x tap_y
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {double(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $dbu}]
      lappend samples [list $distance [expr {[rise_arrival [$gate findITerm CLK]] - [rise_arrival [$tap findITerm A]]}]]
    }
    set slope 0.0
    set mean_distance [mean [lmap sample $samples {lindex $sample 0}]]
    set mean_delay [mean [lmap sample $samples {lindex $sample 1}]]
    set spread [tcl::mathop::+ 0.0 {*}[lmap sample $samples {expr {([lindex $sample 0] - $mean_distance) ** 2}}]]
    if {[llength $samples] > 1 && $spread > 0} {
      set slope [expr {[tcl::mathop::+ 0.0 {*}[lmap sample $samples {
        expr {([lindex $sample 0] - $mean_distance) * ([lindex $sample 1] - $mean_delay)}}]] / $spread}]
    }
    set intercept [expr {$mean_delay - $slope * $mean_distance}]

    set offsets {}
    set moved 0
    foreach gate $port_gates {
      set tap [$block findInst clkbuf_tap_[plain_name [$gate getName]]]
      set tap_input [$tap findITerm A]
      set clock_pin [$gate findITerm CLK]
      set offset [gate_offset $gate $target]
      lappend offsets $offset
      lassign [$gate getLocation] gate_x gate_y
      lassign [$tap getLocation] tap_x tap_y
      set distance [expr {double(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $dbu}]
      set tap_delay [expr {[rise_arrival $clock_pin] - [rise_arrival $tap_input]}]
      set residual [expr {$tap_delay - $intercept - $slope * $distance}]
      set behind [expr {$offset + $target - [rise_arrival $clock_pin]}]
      set best ""
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        set error [expr {abs($arrival + $intercept + $slope * $distance + $residual + $behind - $target)}]
        set cost [expr {$error + 0.05 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_error $error
          set best_place [list $x $y]
        }
      }
      if {[$tap_input getNet] ne $best && abs($offset) - $best_error > 8.0} {
        $tap_input disconnect
        $tap_input connect $best
        $tap setLocation {*}$best_place
        incr moved
      }
    }
    utl::info FLW 944 [format "%s: gated registers %.1f to %.1f ps from the ungated mean of %.1f ps, tap %.1f ps + %.2f ps/um, %d gates moved" \
      $port [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target $intercept $slope $moved]
    estimate_parasitics -placement
    if {!$moved} {
      break
    }
  }

  # A gate still late is fed from the root. One late even there holds the
  # ungated registers back, and a gate early gets buffers behind its tap,
  # BUFx12f at about 17 ps each.
  set root [$block findInst clkbuf_root_$port]
  set root_fed {}
  set repeater_spacing 50.0
  for {set round 0} {$round < 5} {incr round} {
    set target [mean [lmap iterm $ungated {rise_arrival $iterm}]]
    set offsets [lmap gate $port_gates {gate_offset $gate $target}]
    set changed 0
    set late 0.0
    foreach gate $port_gates offset $offsets {
      set tap [$block findInst clkbuf_tap_[plain_name [$gate getName]]]
      if {$offset > 8.5 && $gate ni $root_fed} {
        set repeaters [feed_from_root $block $delay_master $root $tap $gate $repeater_spacing]
        utl::info FLW 949 [format "%s fed from the root through %d repeaters, %.1f ps late" [$gate getName] $repeaters $offset]
        lappend root_fed $gate
        incr changed
      } elseif {$offset > 8.5} {
        set late [expr {max($late, $offset)}]
      } elseif {$offset < -8.5} {
        insert_delay $block $delay_master [list [$gate findITerm CLK]] [expr {int(round(-$offset / 17.0))}] \
          clkbuf_trim_[plain_name [$gate getName]]_$round
        incr changed
      }
    }
    if {$late > 8.5} {
      set loads {}
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_tap_* [[$iterm getInst] getName]]} {
          lappend loads $iterm
        }
      }
      insert_delay $block $delay_master $loads [expr {int(round($late / 17.0))}] clkbuf_${port}_ungated_$round
      incr changed
    }
    estimate_parasitics -placement
    set target [mean [lmap iterm $ungated {rise_arrival $iterm}]]
    set offsets [lmap gate $port_gates {gate_offset $gate $target}]
    utl::info FLW 948 [format "%s: gated registers %.1f to %.1f ps from the ungated mean of %.1f ps after %d changes" \
      $port [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target $changed]
    if {!$changed} {
      break
    }
  }
}

# partitions against the registers
# Whichever arrives first, the top's registers or a partition's, gets
# buffers in front of it, BUFx12f at about 17 ps each, until all meet.
set insertion [partition_insertion $::env(PARTITION_SLOW_LIB)]
for {set round 0} {$round < 6} {incr round} {
  set registers [mean [lmap iterm [register_pins [register_tree $block core_clk]] {rise_arrival $iterm}]]
  set arrivals {}
  foreach entry $::partition_clock_pins {
    lassign $entry name mterm
    lappend arrivals [expr {[rise_arrival [[$block findInst $name] findITerm $mterm]] + $insertion}]
  }
  set latest [tcl::mathfunc::max $registers {*}$arrivals]
  utl::info FLW 947 [format "top registers %.1f ps, partition registers %s ps (insertion %.1f ps)" \
    $registers [join [lmap arrival $arrivals {format %.1f $arrival}] ", "] $insertion]
  set changed 0
  set count [expr {int(round(($latest - $registers) / 17.0))}]
  if {$count > 0} {
    insert_delay $block $delay_master [list [[$block findInst clkbuf_root_core_clk] findITerm A]] $count clkbuf_core_clk_top_$round
    set changed 1
  }
  foreach entry $::partition_clock_pins arrival $arrivals {
    set count [expr {int(round(($latest - $arrival) / 17.0))}]
    if {$count > 0} {
      set name [lindex $entry 0]
      set driver [$block findInst clkbuf_partition_$name]
      insert_delay $block $delay_master [list [$driver findITerm A]] $count clkbuf_partition_${name}_delay_$round
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# SRAM clock pins
# An SRAM clock pin loads as much as fifty registers, and hung on a leaf it
# made that leaf's registers 40 to 80 ps late. Each pin gets a leaf buffer
# of its own instead, a copy of the nearest leaf buffer on the same parent
# net. The copy stands at the pin, because the pump SRAM is 90 um from the
# nearest leaf and its clock came 70 ps late over that wire.
set leaves [leaf_nets $block core_clk]
set sram_buffers 0
foreach entry $::macro_clock_pins {
  lassign $entry name mterm
  set iterm [[$block findInst $name] findITerm $mterm]
  set box [$iterm getBBox]
  set leaf [[driver_iterm [nearest_net $leaves [$box xCenter] [$box yCenter]]] getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_[incr sram_buffers]]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
}

source $::env(PROJECT_ROOT)/flow/common/clock_leaf.tcl
source $::env(LEVEL_DIR)/clock_leaf_macros.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_branch.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_restitch.tcl

# port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/common/hold_hops.tcl
leaf_hops_aside
# Hold is repaired here only to a small margin, on placement estimates, and
# to each class's own margin once the nets are routed globally.
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_by_need cts -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
repair_leaf_hops $::env(LEAF_HOP_HOLD_MARGIN) cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(LEVEL_DIR)/report.tcl
