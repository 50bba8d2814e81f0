# Hold repair by need. The resizer's hold repair strings one buffer type,
# BUFx2 here, since the platform bars the kit's delay cells (HB*xp67). Each
# endpoint instead gets the smallest delay cell that covers what it still
# needs, then another while it stays short. Scan hops within one clock leaf,
# whose launch and capture share the leaf net, are repaired apart from the
# other endpoints, to a margin of their own.

proc hop_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc hop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SI pins of scan hops, within a clock leaf or between leaves, by the clock
# net of the register at the chain's source, through buffers and inverters
proc scan_hop_pins {} {
  set hops [dict create within {} between {}]
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    set si [sta::sta_to_db_pin $pin]
    set inst [$si getInst]
    set clock [[$inst findITerm CLK] getNet]
    if {[$si getNet] eq "NULL" || $clock eq "NULL"} {
      continue
    }
    set driver [hop_driver [$si getNet]]
    while {$driver ne ""} {
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[string match SDFH* $master]} {
        dict lappend hops [expr {[[$source findITerm CLK] getNet] eq $clock ? "within" : "between"}] $pin
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set input [hop_single_input $source]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [hop_driver [$input getNet]]
    }
  }
  return $hops
}

# Hold margins by class over the flow's HOLD_SLACK_MARGIN, given as more hold
# uncertainty on the capture clock pins: the registers at the end of a scan
# hop between leaves, and the SRAMs. They are taken off again after the
# repair, so that no later stage and no written constraint carries them.
proc class_margins_on {between sram} {
  set ::class_margin_pins {}
  if {$between > 0} {
    foreach pin [dict get [scan_hop_pins] between] {
      lappend ::class_margin_pins [list [get_pins -of_objects [get_cells -of_objects $pin] \
        -filter "lib_pin_name == CLK"] $between]
    }
  }
  if {$sram > 0} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match fake* [[$inst getMaster] getName]]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
          lappend ::class_margin_pins [list $pin $sram]
        }
      }
    }
  }
  foreach entry $::class_margin_pins {
    lassign $entry pin extra
    set_clock_uncertainty -hold [expr {8.0 + $extra}] $pin
  }
  utl::info FLW 974 "class margins: [llength $::class_margin_pins] clock pins with more hold uncertainty"
}

proc class_margins_off {} {
  foreach entry $::class_margin_pins {
    unset_clock_uncertainty -hold [lindex $entry 0]
  }
}

proc leaf_hops_aside {} {
  set ::leaf_hop_pins [dict get [scan_hop_pins] within]
  if {[llength $::leaf_hop_pins] < 1000} {
    utl::error FLW 925 "leaf hops: only [llength $::leaf_hop_pins] found"
  }
  set_false_path -hold -to $::leaf_hop_pins
  utl::info FLW 926 "leaf hops: [llength $::leaf_hop_pins] SI pins left out of the first hold repair"
}

# delay cells, the hold delay at FF that each adds ahead of a register pin
# and the delay that it costs setup at SS, from the partition's leaf hops
# and global-route paths and the Liberty tables in between
set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ::hold_cell_delays {11.0 19.0 27.0 34.0}
set ::hold_cell_setup_costs {40.0 55.0 77.0 104.0}
# A delay cell costs setup about three times the hold it gives, a buffer
# less than twice. An endpoint whose setup slack over the floor is less than
# this many times its hold need is left to the resizer's buffers: the input
# port st_valid's paths got delay cells by need at the tree and read +1.0 ps
# of setup at global route, against +15.5 ps or more with buffers.
set ::hold_cell_setup_reserve 4.0

proc hold_slack {pin side scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

# Endpoints under margin at FF, all or those in $to, get delay cells by need
# while setup at SS stays at setup_floor or more. Ports and endpoints that
# setup bounds are left to the resizer's repair. Cells are named
# ${stage}_${kind}_<N>.
proc repair_hold_by_need {margin stage kind setup_floor {to {}} {limit 4}} {
  set options [list -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $to]} {
    lappend options -to $to
  }
  # paths go stale once a cell is in, so names and slacks are kept
  set misses {}
  foreach path [find_timing_paths {*}$options] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set added [dict create]
  foreach cell $::hold_cells {
    dict set added $cell 0
  }
  set ports 0
  set bound 0
  set left 0
  foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      incr ports
      continue
    }
    if {[hold_slack $pin max slow] - $setup_floor < $::hold_cell_setup_reserve * ($margin - $slack)} {
      incr bound
      incr left
      continue
    }
    for {set count 0} {$count < $limit && $slack < $margin} {incr count} {
      set setup [hold_slack $pin max slow]
      set choice 0
      while {$choice < [llength $::hold_cells] - 1 && [lindex $::hold_cell_delays $choice] < $margin - $slack} {
        incr choice
      }
      while {$choice >= 0 && [lindex $::hold_cell_setup_costs $choice] > $setup - $setup_floor} {
        incr choice -1
      }
      if {$choice < 0} {
        break
      }
      set cell [lindex $::hold_cells $choice]
      # insert_buffer appends a number of its own to the name
      set number [incr ::hold_need_cells]
      set inst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${stage}_${kind}_$number -net_name ${stage}_${kind}_net_$number]]
      if {[hold_slack $pin max slow] < $setup_floor} {
        # remove_buffers with no match strips every buffer of the design
        if {[llength [get_cells -quiet $inst]] != 1} {
          utl::error FLW 928 "hold by need: no single cell $inst to take out"
        }
        remove_buffers $inst
        break
      }
      dict incr added $cell
      set slack [hold_slack $pin min fast]
    }
    if {$slack < $margin} {
      incr left
      if {$count < $limit} {
        incr bound
      }
    }
  }
  set counts [join [lmap cell $::hold_cells {format "%d %s" [dict get $added $cell] [lindex [split $cell _] 0]}] ", "]
  utl::info FLW 927 "hold by need ($stage $kind): [llength $misses] endpoints under $margin ps; $counts added;\
    $left still under, $bound of them bound by setup, $ports ports left to the resizer"
  return [tcl::mathop::+ {*}[dict values $added]]
}

# The leaf hops' own repair, once the other endpoints are repaired.
proc repair_leaf_hops {margin stage} {
  unset_path_exceptions -hold -to $::leaf_hop_pins
  repair_hold_by_need $margin $stage hop -1000.0 $::leaf_hop_pins
}

# A flow stage's timing repair: setup by the resizer, hold by need, then
# the resizer's hold repair for what is left (ports, and endpoints whose
# setup bounds a delay cell).
proc repair_timing_by_need {stage args} {
  set helper [expr {[llength [info commands ::stock_repair_timing_helper]] ? \
    "::stock_repair_timing_helper" : "::repair_timing_helper"}]
  $helper -setup {*}$args
  # The delay cells keep 10 ps over the setup margin: st_valid's paths into
  # u_seq read +5.7 ps at global route with cells that had left them at the
  # 20 ps margin in the repair.
  repair_hold_by_need $::env(HOLD_SLACK_MARGIN) $stage hold [expr {$::env(SETUP_SLACK_MARGIN) + 10.0}]
  $helper -hold {*}$args
}

# The global-route stage of the flow calls repair_timing_helper itself.
proc hold_by_need_at_grt {} {
  if {![llength [info commands ::stock_repair_timing_helper]]} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
  }
  proc ::repair_timing_helper {args} {
    repair_timing_by_need grt {*}$args
  }
}
