# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# weak hold cells on long wires
# A delay cell drives little. In top-r12h one at u_part0/scan_in[5] read
# 347.9 ps of slew at SS in sign-off (limit 320). Each delay cell whose
# output reads over 290 ps on the routed wires takes its low-threshold twin,
# whose footprint and pins are the same, so no wire changes. The parasitics
# come from a session of their own, because extraction reorders the wires of
# the database it runs in.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set extract $::env(OBJECTS_DIR)/final_pre_extract.tcl
set file [open $extract w]
puts $file "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $::env(OBJECTS_DIR)/final_pre.spef"
close $file
exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $extract >@ stdout 2>@ stderr
read_spef $::env(OBJECTS_DIR)/final_pre.spef
set_propagated_clock [all_clocks]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(HB[1-4]xp67_ASAP7_75t)_R$} $master -> stem]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/Y]
  if {![llength $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 290.0} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_L]
    utl::info FLW 995 "final: [$inst getName] $master to ${stem}_L, slew [format %.1f $slew] ps"
    incr swapped
  }
}
utl::info FLW 996 "final: $swapped delay cells swapped to low threshold"

# hold short at either corner
# The routed stage mends hold at FF alone. In top-r12i sign-off then read
# -0.06 ps of hold at SS from the input port cpl_data[156] through its port
# buffer (BUFx2, LVT) into u_load_stream/pin_data[156], and 4.8 ps on
# cpl_data[168], where this stage read +18.2 and +23.0 ps. A port's budget
# counts from the register whose clock arrival is nearest the mean
# (at_mean_arrival in the constraints). The flow's constraints keep the
# register chosen when the tree was built, whose arrival stands 18 ps
# after the routed mean at SS here; sign-off chooses it again on the final
# layout. So a port's hold is judged here less the distance of that
# register from the mean at each corner. On every path under 5 ps at SS or
# 3 ps at FF, the cell nearest the endpoint that is no register and has a
# twin of the next higher threshold (SLVT to LVT, LVT to RVT) takes it, as
# long as the worst setup path through it keeps 20 ps at SS. The twin has
# the same footprint and pins, so no wire changes.
source /opt/signoff/sdc.tcl
set sdc_file [open $::env(RESULTS_DIR)/6_1_fill.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
# {clock {corner ps}}: the reference register's arrival less the mean
set reference_offset {}
foreach clock {core_clk fab_clk} {
  if {![regexp "set_input_delay \\S+ -clock \\\[get_clocks \\{$clock\\}\\\] \\S+ \\S+ -reference_pin \\\[get_pins \\{(\\S+)\\}\\\]" \
          $sdc_text -> reference]} {
    utl::error FLW 940 "final: no reference pin of $clock in 6_1_fill.sdc"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise 1] $clock]
  dict for {corner mean} $means {
    dict set reference_offset $clock $corner [expr {([dict get $arrivals $corner] - $mean) * 1e12}]
  }
  utl::info FLW 929 [format "final: %s budgets from %s, %s ps from the mean arrival" $clock $reference \
    [join [lmap {corner offset} [dict get $reference_offset $clock] {format "%s %+.1f" $corner $offset}] ", "]]
}

proc setup_slack_through {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
# The paths are read first: a new path search frees the paths of the one
# before.
set short {}
foreach {scene margin} {slow 5.0 fast 3.0} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max [expr {$margin + 40.0}]] {
    set slack [get_property $path slack]
    if {[get_property [get_property $path startpoint] is_port]} {
      set clock [get_name [get_property $path endpoint_clock]]
      set slack [expr {$slack - [dict get $reference_offset $clock $scene]}]
    }
    if {$slack >= $margin} {
      continue
    }
    set drivers {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    lappend short [list $scene $slack [get_full_name [get_property $path endpoint]] $drivers]
  }
}
set raised {}
foreach entry $short {
  lassign $entry scene slack endpoint drivers
  set choice ""
  foreach pin $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || ![regexp {^(.+_ASAP7_75t)_(SL|L)$} $master -> stem flavour]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}_[expr {$flavour eq "SL" ? "L" : "R"}]]
    if {$twin eq "NULL" || [setup_slack_through $pin] < 20.0} {
      continue
    }
    set choice [list $inst $master $twin]
    break
  }
  if {$choice eq ""} {
    utl::warn FLW 999 [format "final: no cell to slow on the hold path into %s (%.1f ps at %s)" \
      $endpoint $slack $scene]
    continue
  }
  lassign $choice inst master twin
  if {[$inst getName] in $raised} {
    continue
  }
  $inst swapMaster $twin
  lappend raised [$inst getName]
  utl::info FLW 979 [format "final: %s %s to %s, hold %.1f ps at %s into %s" \
    [$inst getName] $master [$twin getName] $slack $scene $endpoint]
}
utl::info FLW 950 "final: [llength $raised] cells on short hold paths swapped to a higher threshold"

# setup of paths that leave a partition
# In top-r12i sign-off read +14.3 ps of setup at SS from u_part3's
# scan_out[1] to the port scan_out[1] through the partition's timing view,
# and flat timing of both netlists -2.2 ps on the same path, whose
# partition output buffer drives 31.6 fF of the top's wire at 214 ps of
# slew. On every path from a partition output under 25 ps at SS (a port
# judged against the mean clock arrival, as above), each of the
# top's cells after the partition takes the twin of the next lower
# threshold (RVT to LVT, LVT to SLVT), as long as hold through it keeps
# 5 ps at FF. As above, the paths are read first.
proc hold_slack_through {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
set leaving {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 65.0] {
  set slack [get_property $path slack]
  if {[get_property [get_property $path endpoint] is_port]} {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [expr {$slack - [dict get $reference_offset $clock slow]}]
  }
  if {$slack >= 25.0} {
    continue
  }
  set after_partition 0
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} {
      set after_partition [expr {[$master getName] eq "sbe_partition"}]
      set drivers {}
    } elseif {$after_partition} {
      lappend drivers $pin
    }
  }
  if {$after_partition && [llength $drivers]} {
    lappend leaving [list $slack [get_full_name [get_property $path endpoint]] $drivers]
  }
}
set quickened {}
foreach entry $leaving {
  lassign $entry slack endpoint drivers
  foreach pin $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $quickened || [[$inst getMaster] isSequential]
        || ![regexp {^(.+_ASAP7_75t)_(R|L)$} $master -> stem flavour]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}_[expr {$flavour eq "R" ? "L" : "SL"}]]
    if {$twin eq "NULL" || [hold_slack_through $pin] < 5.0} {
      continue
    }
    $inst swapMaster $twin
    lappend quickened [$inst getName]
    utl::info FLW 930 [format "final: %s %s to %s, setup %.1f ps at slow into %s" \
      [$inst getName] $master [$twin getName] $slack $endpoint]
  }
}
utl::info FLW 917 "final: [llength $quickened] cells after a partition output swapped to a lower threshold"
