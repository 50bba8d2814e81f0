# Timing, area and a layout picture of the stage that sources this file,
# 3_place unless ::report_stage says otherwise.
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
foreach {scene side} {slow max fast min} {
  set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
  set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
  puts $summary "worst $side slack at $scene: $slack ps"
}
puts $summary "setup tns: [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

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
  if {[regexp {^FILLER|^DECAP} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts $summary [format "\ncore %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "instances without taps or fill: $cells"
dict for {flavour count} $flavours {
  puts $summary [format "  %-2s %6d %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $prefix.summary.rpt]

# layout picture
if {[ord::openroad_gui_compiled]} {
  gui::show "gui::fit; gui::set_display_controls {Nets/*} visible false; save_image -width 1600 $prefix.png" false
}
