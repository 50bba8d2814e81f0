# Flat timing of one mode at one corner in sta. With FLAT_LEVEL sbe_engine it
# reads the top's and the partition's final netlists and the partition's
# parasitics once for each copy, and with sbe_partition the partition alone.
# A missing or unreadable input exits 2, a negative slack exits 1, and a run
# with a SPEF named none exits 3, because its figures are no result.
set paths_shown 5

proc fail_input {message} {
  puts "flat_timing: ERROR $message"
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

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# what to time
set level [setting FLAT_LEVEL sbe_engine]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$level ni {sbe_engine sbe_partition}} {
  fail_input "FLAT_LEVEL is $level, neither sbe_engine nor sbe_partition"
}
if {$mode ni {func shift}} {
  fail_input "FLAT_MODE is $mode, neither func nor shift"
}
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  fail_input "FLAT_CORNER is $corner, not one of slow, typical or fast"
}
set sdc constraints/$level.$mode.sdc

# libraries of the corner, in the three threshold voltages the flow maps to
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
# The SRAM views are typical only, and the SDC derates them.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

# netlists and parasitics
set netlists [list [setting FLAT_PARTITION_NETLIST]]
set spefs [list [setting FLAT_PARTITION_SPEF]]
if {$level eq "sbe_engine"} {
  lappend netlists [setting FLAT_TOP_NETLIST]
  lappend spefs [setting FLAT_TOP_SPEF]
}
set dry_run [expr {"none" in $spefs}]
foreach file [concat $libraries $netlists [lsearch -all -inline -not $spefs none] $sdc] {
  if {![file readable $file]} {
    fail_input "cannot read $file"
  }
}
puts "flat timing of $level, mode $mode, $corner corner"
puts "netlists: [join $netlists {, }]"
puts "parasitics: [join $spefs {, }]"
puts "constraints: $sdc"
if {$dry_run} {
  puts "DRY RUN: parasitics are missing, so every figure below is only a test of the script"
}

# design
# Messages of every run: clocks without a common period (the two clocks are
# asynchronous) and the kit's timing groups on output pins.
suppress_msg 1010 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail_input "cannot read $library: $message"
  }
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail_input "cannot read $netlist: $message"
  }
}
if {![link_design -no_black_boxes $level]} {
  fail_input "$level does not link: cells or modules without a definition, see the warnings above"
}

set copies {}
if {$level eq "sbe_engine"} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "sbe_partition"} {
      lappend copies [get_full_name $instance]
    }
  }
  if {[llength $copies] != 4} {
    fail_input "the top holds [llength $copies] partitions, not four: $copies"
  }
  puts "partitions: [join [lsort $copies] {, }]"
}
puts "instances: [llength [get_cells -hierarchical *]]"

# parasitics
# Each copy of the partition gets its own annotation from the partition's
# SPEF. A dry run reads whatever SPEF it is given and only reports what is
# left without parasitics.
lassign $spefs partition_spef top_spef
set reads {}
if {$level eq "sbe_engine"} {
  if {$top_spef ne "none"} {
    lappend reads [list read_spef $top_spef]
  }
  if {$partition_spef ne "none"} {
    foreach copy $copies {
      lappend reads [list read_spef -path $copy $partition_spef]
    }
  }
} elseif {$partition_spef ne "none"} {
  lappend reads [list read_spef $partition_spef]
}
foreach command $reads {
  if {[catch $command message]} {
    fail_input "$command: $message"
  }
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
set scopes [dict create]
set missing {}
set idle 0
set section unannotated
set listed 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially*" $line]} {
    set section partial
  } elseif {[string match "Found *" $line]} {
    set section unannotated
  } elseif {[regexp {^ (\S+)\s*$} $line -> name]} {
    incr listed
    if {$section eq "unannotated" && ![driver_has_loads $name]} {
      incr idle
      continue
    }
    set scope $level
    if {[regexp {^(u_part\d+)/} $name -> copy] && $copy in $copies} {
      set scope $copy
    }
    dict incr scopes $scope
    lappend missing $name
  }
}
if {$listed != $unannotated + $partial} {
  puts $annotation
  fail_input "cannot read the list of drivers without parasitics"
}
set unannotated [expr {$unannotated + $partial - $idle}]
puts "parasitics: $unannotated drivers with loads are not annotated in full ($idle drivers without loads left out)"
dict for {scope count} $scopes {
  puts "  $scope: $count drivers"
}
if {[llength $missing]} {
  puts "  first of them: [join [lrange $missing 0 9] {, }]"
}
if {!$dry_run && $unannotated} {
  fail_input "$unannotated drivers with loads are not annotated in full"
}

# clock gates and the mean arrival
# ASAP7's ICG passes no rising edge in OpenSTA once ENA or SE is held at 1,
# because the true condition of its conditional arcs switches off the
# default arc, and its registers go untimed. Such pins are cut from their
# nets, which leaves the cell passing the clock as an open gate does. The cut
# is made once the SDC has set its case analysis and before sdc.tcl measures
# the tree. A case value set and removed on a cut pin makes OpenSTA
# propagate the constants again, which the cut alone does not.
proc held_gate_pins {} {
  set held {}
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  return $held
}

set opened {}
proc open_clock_gates {} {
  global opened
  foreach pin [held_gate_pins] {
    disconnect_pin [get_nets -of_objects $pin] $pin
    lappend opened $pin
  }
  if {[llength $opened]} {
    set_case_analysis 0 [lindex $opened end]
    unset_case_analysis [lindex $opened end]
  }
}

# Flat, the partitions' registers and every SRAM would join the mean
# arrival from which sdc.tcl counts the top's port budgets. The top's own
# run reads partitions and SRAMs as macros and leaves them out, so the
# register list is cut to the level's own standard-cell registers.
proc own_register {pin} {
  global copies
  if {![string match *_ASAP7_75t_* [[[$pin instance] cell] name]]} {
    return 0
  }
  set name [sta::get_full_name $pin]
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      return 0
    }
  }
  return 1
}

set helpers_read 0
proc after_source {command code result operation} {
  global helpers_read
  if {[file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl"} {
    return
  }
  incr helpers_read
  open_clock_gates
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set own {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[own_register $pin]} {
          dict set own $clock $pin $corners
        }
      }
    }
    return $own
  }
}

# constraints, with the tree built
set ::env(SIGNOFF_MODE) $mode
set sdc_mode $mode
set ::clock_tree_built 1
trace add execution source leave after_source
read_sdc $sdc
trace remove execution source leave after_source
if {!$helpers_read} {
  puts "note: $sdc does not source /opt/signoff/sdc.tcl, so no budget counts from the mean arrival"
  open_clock_gates
}
set_propagated_clock [all_clocks]

set held [held_gate_pins]
if {[llength $held]} {
  fail_input "[llength $held] clock gate pins are held at 1 after the SDC, so their registers are untimed: [get_full_name [lindex $held 0]]"
}
puts "clock gate pins held at 1 and cut: [llength $opened]"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "budgets of $clock count from $pin"
  }
} elseif {$helpers_read} {
  fail_input "the SDC chose no register at the mean arrival, so its budgets count from the ideal edge"
}

# endpoints
# The cut clock gate pins have checks but no arrival, and are not counted.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set listed 0
set names {}
foreach line [split $unconstrained_text \n] {
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> listed]
      && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend names $name
  }
}
if {[llength $names] != $listed} {
  puts $unconstrained_text
  fail_input "cannot read the list of $listed unconstrained endpoints"
}
set cut [lmap pin $opened {get_full_name $pin}]
set unconstrained [lmap name $names {expr {$name in $cut ? [continue] : $name}}]
set unconstrained_count [llength $unconstrained]
puts "unconstrained endpoints: $unconstrained_count [join [lrange $unconstrained 0 9] {, }]"

# worst paths
foreach {check side} {setup max hold min} {
  puts "\n== $check, worst paths of each group"
  report_checks -path_delay $side -group_path_count $paths_shown -format end
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# paths across the partitions' edges
# The clock pin is left out: paths through it are every path of the copy.
set crossings {}
foreach copy $copies {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $copy/*] {
      if {![sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        dict set crossings $copy $direction $check [ps [[lindex $ends 0] slack]]
        puts "\n== $check across the $direction pins of $copy"
        report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
      } else {
        dict set crossings $copy $direction $check "-"
      }
    }
  }
}
if {[llength $copies]} {
  puts "\n== worst slack across the partitions' edges (ps)"
  puts [format "%-9s %-7s %9s %9s" partition pins setup hold]
  dict for {copy directions} $crossings {
    dict for {direction checks} $directions {
      puts [format "%-9s %-7s %9s %9s" $copy $direction [dict get $checks setup] [dict get $checks hold]]
    }
  }
}

# figures
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set figures "setup WNS $setup_wns ps TNS $setup_tns ps ([sta::endpoint_violation_count max] endpoints),\
 hold WNS $hold_wns ps TNS $hold_tns ps ([sta::endpoint_violation_count min] endpoints), $unconstrained_count unconstrained endpoints"
if {[llength $copies]} {
  foreach check {setup hold} {
    set values {}
    dict for {copy directions} $crossings {
      dict for {direction checks} $directions {
        if {[dict get $checks $check] ne "-"} {
          lappend values [dict get $checks $check]
        }
      }
    }
    append figures ", $check across partition edges [expr {[llength $values] ? "[tcl::mathfunc::min {*}$values] ps" : "none"}]"
  }
}
set run "$level $mode $corner"
if {$dry_run} {
  puts "flat_timing: $run: $figures: DRY RUN with parasitics missing, no result"
  exit 3
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat_timing: $run: $figures: FAIL"
  exit 1
}
puts "flat_timing: $run: $figures: PASS"
