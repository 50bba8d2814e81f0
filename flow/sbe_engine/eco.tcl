source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/sbe_partition/eco_procs.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Each route round is a session of its own that reads the edited database,
# as in the partition's stage.
if {$::env(ECO_STEP) eq "route"} {
  route_round $::env(OBJECTS_DIR)/eco_edit.odb $::env(ECO_ROUND)
  exit
}

read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The top keeps its layout, so the eco partition must present the abstract
# that the routed base top was built on: same size and the same pin shapes.
# Both abstracts are compared as text (the size and every pin's layer and
# rectangles), the base's being the one that the base top's build read.
proc lef_shapes {path} {
  if {![file readable $path]} {
    utl::error FLW 981 "top eco: cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set shapes {}
  set pin ""
  set layer ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} [string map {; ""} $line]]
    switch -- [lindex $words 0] {
      SIZE {
        lappend shapes [list SIZE [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
      }
      OBS {
        set pin ""
      }
      END {
        if {[llength $words] > 1 && [lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          lappend shapes [list $pin $layer {*}[lrange $words 1 4]]
        }
      }
    }
  }
  return [lsort $shapes]
}

set base_shapes [lef_shapes $::env(BASE_PARTITION_LEF)]
set eco_shapes [lef_shapes $::env(PARTITION_LEF)]
if {[llength $base_shapes] < 100} {
  utl::error FLW 982 "top eco: only [llength $base_shapes] shapes in $::env(BASE_PARTITION_LEF)"
}
if {$base_shapes ne $eco_shapes} {
  utl::error FLW 983 "top eco: the eco partition's abstract differs from the base's in size or pin shapes"
}
utl::info FLW 984 "top eco: the eco partition's abstract matches the base's ([llength $base_shapes] shapes)"

set start_insts [inst_snapshot $block]
set start_nets [net_snapshot $block]
set db [ord::get_db]

remove_fillers
global_route -start_incremental

# the patch of eco_match.py: cells, then the changed registers' inputs
set new_nets [dict create]
proc patch_net {reference} {
  global block new_nets
  lassign $reference side name
  if {$side eq "base"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [escape_name $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 990 "top eco: no net $name in the routed top"
    }
    return $net
  }
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

set file [open $::env(ECO_PATCH)]
set lines [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set created {}
set old_inputs {}
set drives 0
foreach line $lines {
  switch -- [lindex $line 0] {
    cell {
      lassign $line -> name type pins
      set master [$db findMaster $type]
      if {$master eq "NULL"} {
        utl::error FLW 991 "top eco: no master $type"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend created $inst
      foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          utl::error FLW 992 "top eco: $type has no pin $pin"
        }
        $iterm connect [patch_net $reference]
      }
    }
    drive {
      lassign $line -> name reference
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [escape_name $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 993 "top eco: no register $name in the routed top"
      }
      set d [$inst findITerm D]
      lappend old_inputs [[$d getNet] getName]
      $d disconnect
      $d connect [patch_net $reference]
      incr drives
    }
    default {
      utl::error FLW 994 "top eco: unread patch line: $line"
    }
  }
}
if {!$drives} {
  utl::error FLW 995 "top eco: the patch changes no register"
}
set removed 0
foreach net [lsort -unique $old_inputs] {
  incr removed [remove_dead_logic $net]
}
utl::info FLW 996 "top eco: [llength $created] instances created, $removed removed, $drives registers rewired"

# first places, then the new cells alone are legalized
place_near $block $created
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The start's extracted parasitics time the nets that the edit left alone,
# and placement estimates the touched ones.
set touched [touched_nets $block $start_insts $start_nets]
estimate_parasitics -placement -spef_file $::env(OBJECTS_DIR)/eco_estimate.spef
read_start_parasitics $::env(ECO_START)/6_final.spef $::env(OBJECTS_DIR)/eco_estimate.spef \
  $::env(OBJECTS_DIR)/eco_start.spef $touched
set endpoints [touched_endpoints $touched]
report_touched $endpoints eco_placed

# A hold miss on a touched endpoint gets delay buffers ahead of it. The
# rest of the top is left as signed off, so no general repair runs.
global_route -start_incremental
set hold_buffers [repair_hold_by_buffers $endpoints $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) \
  BUFx2_ASAP7_75t_R 8]
if {$hold_buffers} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
report_touched $endpoints eco_repaired
foreach {side scene} {max slow min fast} {
  set path [worst_path $endpoints $side $scene]
  if {$path ne "" && [get_property $path slack] < 0} {
    utl::error FLW 997 "top eco: a touched endpoint misses $side timing at $scene after the edit"
  }
}

# The only new loads are the wall code pins of the four partitions. The
# paths into them, and every other path, are timed with the eco views.
set wall_pins {}
foreach pin [get_pins -of_objects [get_cells u_part*]] {
  if {[string match {*/cfg_word\[1[45]\]} [get_full_name $pin]]} {
    lappend wall_pins $pin
  }
}
if {[llength $wall_pins] != 8} {
  utl::error FLW 985 "top eco: found [llength $wall_pins] wall code pins, not 8"
}

# Every other path that the partition views time starts or ends at a
# partition pin. Paths between the top's own cells don't read the views, so
# their worst slack is printed but decides nothing here.
set partition_inputs {}
set partition_outputs {}
foreach pin [get_pins -of_objects [get_cells u_part*]] {
  if {[get_property $pin direction] eq "input"} {
    lappend partition_inputs $pin
  } else {
    lappend partition_outputs $pin
  }
}

set broken 0
foreach {side scene} {max slow min fast} {
  foreach pin $wall_pins {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      utl::error FLW 986 "top eco: no $side path to [get_full_name $pin]"
    }
    set slack [get_property $path slack]
    puts [format "top eco: %s %s slack %.1f ps at %s" $side [get_full_name $pin] $slack $scene]
    if {$slack < 0} {
      incr broken
    }
  }
  foreach {direction pins} [list -to $partition_inputs -through $partition_outputs] {
    set path [lindex [find_timing_paths $direction $pins -path_delay $side -scenes $scene \
      -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      utl::error FLW 989 "top eco: no $side path $direction the partition pins"
    }
    set slack [get_property $path slack]
    puts [format "top eco: worst %s slack %.1f ps at %s %s the partition pins, %s to %s" $side $slack $scene \
      [string trimleft $direction -] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr broken
    }
  }
  set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  puts [format "top eco: worst %s slack %.1f ps at %s over the whole top, to %s" $side \
    [get_property $worst slack] $scene [get_full_name [get_property $worst endpoint]]]
}


# A repair would move cells of the frozen top, so a miss stops the stage
# rather than edit the layout unseen.
if {$broken} {
  utl::error FLW 987 "top eco: $broken checks miss timing with the eco partition views"
}

# Only the touched nets lose their wires. The guides of the incremental
# global route stay in the database for the route rounds.
set touched [touched_nets $block $start_insts $start_nets]
set destroyed [destroy_wires $touched]
set file [open $::env(REPORTS_DIR)/eco_touched_nets.txt w]
puts $file [join [lsort [lmap net $touched {$net getName}]] \n]
close $file
utl::info FLW 998 "top eco: [llength $touched] nets touched, $destroyed wires destroyed"

report_changes $block $start_insts $::env(REPORTS_DIR)/eco_changes.rpt
write_db $::env(OBJECTS_DIR)/eco_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
