# macro clock pins onto the nearest leaf of the ungated register tree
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
      lappend leaves [list $x $y $net]
    }
  }
}
if {[llength $::macro_clock_pins] && ![llength $leaves]} {
  utl::error FLW 942 "no ungated leaf of the register tree found"
}

foreach entry $::macro_clock_pins {
  lassign $entry iterm original
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  if {![llength [$original getITerms]] && ![llength [$original getBTerms]]} {
    odb::dbNet_destroy $original
  }
}

# port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(PROJECT_ROOT)/flow/common/report.tcl
