# Scan hops within one clock leaf: launch and capture share the leaf net, so
# routing moves their hold by the data wire alone. They are repaired apart
# from the other endpoints, to a margin of their own and with the kit's
# hold buffers (HB*xp67), which the platform bars from every other repair.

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

# The leaf hops' own repair, once the other endpoints are repaired. A hop
# gets a HB1xp67 (about 12 ps at FF, the smallest cell) where that is
# enough and HB4xp67 (about 34 ps, the most delay for its area) otherwise.
proc repair_leaf_hops {margin stage} {
  unset_path_exceptions -hold -to $::leaf_hop_pins
  set small HB1xp67_ASAP7_75t_R
  set large HB4xp67_ASAP7_75t_R
  set small_delay 11.0
  # paths go stale once a buffer is in, so their pins and slacks are kept
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes fast -to $::leaf_hop_pins \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
  }
  set added [dict create small 0 large 0]
  set left 0
  foreach miss $misses {
    lassign $miss pin slack
    for {set count 0} {$count < 4 && $slack < $margin} {incr count} {
      set kind [expr {$margin - $slack <= $small_delay ? "small" : "large"}]
      set number [incr ::leaf_hop_buffers]
      insert_buffer -buffer_cell [set $kind] -load_pins $pin \
        -buffer_name ${stage}_hop_$number -net_name ${stage}_hop_net_$number
      dict incr added $kind
      set slack [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
    }
    if {$slack < $margin} {
      incr left
    }
  }
  utl::info FLW 927 "leaf hops: [llength $misses] under $margin ps, [dict get $added small] HB1xp67\
    and [dict get $added large] HB4xp67 added, $left still under"
}
