set stage 3_place
if {[info exists ::report_stage]} {
  set stage $::report_stage
}
set prefix $::env(REPORTS_DIR)/$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $prefix.summary.rpt w]

# slack
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $prefix.hold.rpt
# One path a group comes back, group by group, so the worst is taken over
# all of them. TNS adds the negative slack of each endpoint, in ps.
foreach {scene side} {slow max fast min} {
  set worst ""
  set tns 0.0
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  puts $summary "worst $side slack at $scene: $worst ps, tns [format %.1f $tns] ps"
}

# worst paths with their logic depth
proc path_depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lindex $cells end] ne $cell} {
        lappend cells $cell
      }
    }
  }
  return [expr {max(0, [llength $cells] - 2)}]
}

puts $summary "\nworst setup paths at slow (slack ps, logic depth, start, end)"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [format "%8.1f %3d  %s -> %s" [get_property $path_end slack] [path_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# registers feeding the watched macro pins, and their setup slack
if {[info exists ::env(WATCHED_MACRO_INPUTS)]} {
  lassign [split $::env(WATCHED_MACRO_INPUTS) :] master pattern
  set data_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach start [get_fanin -to [get_pins [$inst getName]/$pattern] -startpoints_only -flat] {
      if {![get_property $start is_port]} {
        lappend data_pins {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input && name == D"]
      }
    }
  }
  set watched [lindex [find_timing_paths -to $data_pins -path_delay max -scenes slow -group_path_count 1] 0]
  if {$watched ne ""} {
    set slack [get_property $watched slack]
    set verdict [expr {$slack >= $::env(WATCHED_SLACK) ? "meets" : "misses"}]
    puts $summary [format "\nregisters into %s/%s: %d, worst setup slack %.1f ps, %s the %s ps reserve" \
      $master $pattern [llength $data_pins] $slack $verdict $::env(WATCHED_SLACK)]
    report_checks -to $data_pins -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 > $prefix.watched.rpt
  }
}

# clock arrival at the registers, slowest corner, once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  puts $summary "\nclock arrival at register clock pins (ps: min, mean, max)"
  foreach clock {core_clk fab_clk} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_clock && direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals]} {
      puts $summary [format "  %-8s %6.1f %6.1f %6.1f  (%d registers)" $clock [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sbe_partition" *] -filter "name == core_clk"] {
    puts $summary [format "  %-8s pin %6.1f" [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]]
  }
}

# area and threshold voltage mix
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL|^FILLER|^DECAP} [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts $summary [format "\ncore %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "instances without taps: $cells"
dict for {flavour count} $flavours {
  puts $summary [format "  %-2s %6d %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $prefix.summary.rpt]

# layout picture
if {[ord::openroad_gui_compiled]} {
  gui::show "gui::fit; gui::set_display_controls {Nets/*} visible false; save_image -width 1600 $prefix.png" false
}
