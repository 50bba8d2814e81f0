source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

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

# routed parasitics of the start, every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START)/6_final.spef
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
  utl::error FLW 987 "top eco: $broken checks miss timing with the eco partition views; the top needs a repair"
}
utl::info FLW 988 "top eco: no cell changed, every path meets timing with the eco partition views"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
