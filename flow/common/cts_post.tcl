# macro clock pins beside the nearest leaf of the ungated register tree
# An SRAM clock pin loads 25 fF, as much as fifty registers, and hung on a
# leaf it made that leaf's registers up to 50 ps late. Each pin gets a leaf
# buffer of its own instead, a copy of the nearest leaf buffer beside it and
# on the same parent net, so the SRAM is clocked with the registers.
set block [ord::get_db_block]

proc ungated_leaf {net} {
  # a leaf net reaches its root port through clock buffers only
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  while {$driver ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set upstream ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    if {$upstream eq "" || [llength [$upstream getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set drives_registers 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers && [ungated_leaf $net]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $inst]
    }
  }
}
if {[llength $::macro_clock_pins] + [llength $::macro_clock_gates] && ![llength $leaves]} {
  utl::error FLW 942 "no ungated leaf of the register tree found"
}

set macro_buffers 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm original
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y inst
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }

  set parent ""
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_[incr macro_buffers]"]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $leaf setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $leaf
    }
  }
  $iterm connect $leaf
  if {![llength [$original getITerms]] && ![llength [$original getBTerms]]} {
    odb::dbNet_destroy $original
  }
}

# A macro clock gate hangs on the parent net of the nearest leaf, so that
# the gate takes the place of a leaf buffer and the macro is clocked with
# the registers. The gate is sized up to drive the macro's clock pin.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate $::macro_clock_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y inst
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  foreach input [$best getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$gate findITerm CLK] connect [$input getNet]
    }
  }
  $gate swapMaster $gate_master
  utl::info FLW 943 "[$gate getName] on [[[$gate findITerm CLK] getNet] getName] beside [$best getName]"
}

global_connect

source $::env(PROJECT_ROOT)/flow/common/clock_leaf.tcl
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
repair_timing_by_need cts
repair_leaf_hops $::env(LEAF_HOP_HOLD_MARGIN) cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(PROJECT_ROOT)/flow/common/report.tcl
