# Clock arrival at the port registers of one level at one corner, from the
# final database and its parasitics. A missing input or a level without port
# registers exits 2, and a run with a SPEF named none exits 3, because its
# figures are no result. The spread is measured, not judged here: the port
# budgets count from the mean arrival, so the slack of every port path
# already carries each register's offset, and sign-off's clocks check holds
# the port registers near the mean.

proc fail_input {message} {
  puts "clock_ports: ERROR $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_input "$name is not set"
  }
  return $default
}

# whether a pin or port, named as the annotation report names it, drives a
# load (sta and openroad differ in which brackets a name must escape)
proc driver_has_loads {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set pin [sta::get_port_pin $port]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    }
  }
  if {[llength $pin] != 1} {
    fail_input "cannot find the driver $name of the annotation report"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# midway between the early and the late rising arrival, in ps
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# middle of the view's shortest and longest clock path, each the mean of
# rise and fall, as the top's tree balances the partitions
proc view_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set delays {}
  foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path" $text]
    if {$at < 0 || ![regexp {cell_rise[^"]*"([0-9.]+)"[^"]*cell_fall[^"]*"([0-9.]+)"} \
        [string range $text $at [expr {$at + 400}]] -> rise fall]} {
      fail_input "no ${kind}_clock_tree_path in $lib_file"
    }
    lappend delays [expr {($rise + $fall) / 2.0}]
  }
  return $delays
}

proc row {name values} {
  return [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# inputs
set database [setting CLOCK_DB]
set spef [setting CLOCK_SPEF]
set corner [setting CLOCK_CORNER]
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  fail_input "CLOCK_CORNER is $corner, not one of slow, typical or fast"
}
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $processes $corner]_nldm_$release.lib*]
    if {[llength $found] != 1} {
      fail_input "found [llength $found] $group $vt libraries for the $corner corner in $platform"
    }
    lappend libraries {*}$found
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
set view ""
if {[info exists ::env(CLOCK_VIEWS)] && $::env(CLOCK_VIEWS) ne ""} {
  set view $::env(CLOCK_VIEWS)/sbe_partition_$corner.lib
  lappend libraries $view
}
set dry_run [expr {$spef eq "none"}]
foreach file [concat $libraries $database [expr {$dry_run ? {} : $spef}]] {
  if {![file readable $file]} {
    fail_input "cannot read $file"
  }
}

# design
suppress_message STA 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail_input "cannot read $library: $message"
  }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_input "$database holds no design"
}
set level [$block getName]
if {$level ni {sbe_engine sbe_partition}} {
  fail_input "$database holds $level, neither sbe_engine nor sbe_partition"
}
if {$level eq "sbe_engine" && $view eq ""} {
  fail_input "the top needs the partition's views, named by CLOCK_VIEWS"
}
set sdc constraints/$level.func.sdc
if {![file readable $sdc]} {
  fail_input "cannot read $sdc"
}
puts "clock arrival at the port registers of $level, $corner corner"
puts "database: $database"
puts "parasitics: $spef"
if {$view ne ""} {
  puts "partition view: $view"
}

# parasitics
if {$dry_run} {
  puts "DRY RUN: parasitics are estimated from placement, so every figure below is only a test of the script"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  if {[catch {read_spef $spef} message]} {
    fail_input "cannot read $spef: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    fail_input "cannot read the parasitic annotation report"
  }
  # The report lists each driver with one leading space and, for a partly
  # annotated one, its loads below with two. Drivers without loads (unread
  # inputs, the tree's dummy loads) need no parasitics.
  set listed 0
  set missing {}
  set section unannotated
  foreach line [split $annotation \n] {
    if {[string match "Found * partially*" $line]} {
      set section partial
    } elseif {[string match "Found *" $line]} {
      set section unannotated
    } elseif {[regexp {^ (\S+)\s*$} $line -> name]} {
      incr listed
      if {$section eq "partial" || [driver_has_loads $name]} {
        lappend missing $name
      }
    }
  }
  if {$listed != $unannotated + $partial} {
    puts $annotation
    fail_input "cannot read the list of drivers without parasitics"
  }
  puts "parasitics: [llength $missing] drivers with loads are not annotated in full ([expr {$listed - [llength $missing]}] drivers without loads left out)"
  if {[llength $missing]} {
    fail_input "[llength $missing] drivers with loads are not annotated in full in $spef, first [join [lrange $missing 0 4] {, }]"
  }
}

# functional constraints, with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  fail_input "$sdc does not source /opt/signoff/sdc.tcl, whose mean arrival the budgets count from"
}
# An ASAP7 ICG with ENA or SE held at 1 passes no rising edge in OpenSTA, so
# its registers would have no arrival.
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      fail_input "clock gate pin [get_full_name $pin] is held at 1, so its registers have no arrival"
    }
  }
}

# arrival at every register, as sdc.tcl measures it for the budgets
set arrival [dict create]
set clock_of [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    dict set arrival $instance [sta::time_sta_ui [lindex [dict values $corners] 0]]
    dict set clock_of $instance $clock
  }
}
if {![dict size $arrival]} {
  fail_input "no register has a clock arrival"
}

# port registers
# Inputs held by case analysis lead nowhere, since the fanout does not pass
# constants.
set registers {}
foreach cell [all_registers -cells] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend registers [get_full_name $cell]
  }
}
set sides [dict create]
dict set sides capture [get_fanout -from [all_inputs -no_clocks] -flat -only_cells -endpoints_only]
dict set sides launch [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only]
set port_registers {}
set unclocked {}
dict for {side cells} $sides {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $arrival $name]} {
      lappend names $name
    } elseif {$name in $registers} {
      lappend unclocked $name
    }
  }
  dict set sides $side [lsort -unique $names]
  lappend port_registers {*}$names
}
set port_registers [lsort -unique $port_registers]
if {[llength $unclocked]} {
  fail_input "[llength $unclocked] port registers have no clock arrival: [join [lrange $unclocked 0 4] {, }]"
}
if {![llength $port_registers]} {
  fail_input "no register captures an input or drives an output of $level"
}

# figures for each clock
proc arrivals_of {names clock} {
  global arrival clock_of
  set values {}
  foreach name $names {
    if {[dict get $clock_of $name] eq $clock} {
      lappend values [dict get $arrival $name]
    }
  }
  return $values
}

set skews [dict create]
puts "\n[format "%-34s %6s %8s %8s %8s %8s" "clock and registers (ps)" count min max mean skew]"
foreach clock [lsort -unique [dict values $clock_of]] {
  puts [row "$clock, all registers" [arrivals_of [dict keys $arrival] $clock]]
  foreach side {capture launch} {
    set values [arrivals_of [dict get $sides $side] $clock]
    if {[llength $values]} {
      puts [row "$clock, $side at ports" $values]
    }
  }
  set values [arrivals_of $port_registers $clock]
  if {![llength $values]} {
    continue
  }
  puts [row "$clock, port registers" $values]
  set ranked [lsort -real -index 1 [lmap name $port_registers {
    expr {[dict get $clock_of $name] eq $clock ? [list $name [dict get $arrival $name]] : [continue]}}]]
  foreach {label entries} [list earliest [lrange $ranked 0 2] latest [lrange $ranked end-2 end]] {
    foreach entry $entries {
      puts [format "  %-8s %8.1f  %s" $label [lindex $entry 1] [lindex $entry 0]]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  dict set skews $clock $skew
}

# partitions at the top
if {$level eq "sbe_engine"} {
  lassign [view_insertion $view] shortest longest
  set insertion [expr {($shortest + $longest) / 2.0}]
  set top_mean [mean [arrivals_of [dict keys $arrival] core_clk]]
  puts [format "\npartition view insertion: shortest %.1f ps, longest %.1f ps, middle %.1f ps" $shortest $longest $insertion]
  puts [format "%-10s %12s %14s %12s" partition "pin (ps)" "registers (ps)" "offset (ps)"]
  set boundary [list $top_mean]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sbe_partition"} {
      continue
    }
    set name [$inst getName]
    set at_pin [pin_arrival [get_pins $name/core_clk]]
    if {$at_pin eq ""} {
      fail_input "no clock arrival at $name/core_clk"
    }
    set inside [expr {$at_pin + $insertion}]
    lappend boundary $inside
    puts [format "%-10s %12.1f %14.1f %12.1f" $name $at_pin $inside [expr {$inside - $top_mean}]]
  }
  if {[llength $boundary] != 5} {
    fail_input "the top holds [expr {[llength $boundary] - 1}] partitions, not four"
  }
  set spread [expr {[tcl::mathfunc::max {*}$boundary] - [tcl::mathfunc::min {*}$boundary]}]
  puts [format "top's core_clk registers %.1f ps, spread with the partitions %.1f ps" $top_mean $spread]
}

# verdict
set figures [join [lmap {clock skew} $skews {format "%s skew %.1f ps" $clock $skew}] ", "]
if {$level eq "sbe_engine"} {
  append figures [format ", partition spread %.1f ps" $spread]
}
set run "$level $corner: $figures"
if {$dry_run} {
  puts "clock_ports: $run: DRY RUN without parasitics, no result"
  exit 3
}
puts "clock_ports: $run: measured"
