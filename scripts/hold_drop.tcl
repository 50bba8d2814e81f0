# estimate: HOLD_DB HOLD_ROOT HOLD_SDC HOLD_MAX_LAYER HOLD_OUT [HOLD_FAST_EXTRA HOLD_SLOW_EXTRA HOLD_DETAIL]
# sign-off: HOLD_DB HOLD_SIGNOFF HOLD_OUT [HOLD_MAP HOLD_DETAIL]

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} {
    puts "ERROR: cannot read $file"
    exit 2
  }
  return $file
}

set database [readable [need HOLD_DB]]
set output [file normalize [need HOLD_OUT]]
suppress_message STA 1212
suppress_message STA 1140

if {[info exists ::env(HOLD_SIGNOFF)]} {
  # sign-off session
  set session [readable $::env(HOLD_SIGNOFF)]
  set path_map [expr {[info exists ::env(HOLD_MAP)] ? $::env(HOLD_MAP) : {}}]
  namespace eval ::so {}
  set channel [open $session]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(libs|spef|sdc|vars|root|helper) } $line]} {
      eval [string map $path_map $line]
    }
  }
  close $channel

  foreach lib $::so::libs { read_liberty [readable $lib] }
  read_db $database
  proc spef {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef [readable $::so::spef]
    sta::set_path_divider /
  }
  spef

  source $::so::helper
  set ::clock_tree_built 1
  dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
  cd $::so::root
  foreach file $::so::sdc { source [readable $file] }
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # read the spef again once the constraints are in, as sign-off does
  spef
  set corner {}
} else {
  # flow estimate
  set root [need HOLD_ROOT]
  set sdc [readable [file join $root [need HOLD_SDC]]]
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner pvt extra} [list slow SS HOLD_SLOW_EXTRA fast FF HOLD_FAST_EXTRA] {
    foreach vt {LVT RVT SLVT} {
      foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_${kind}_${vt}_${pvt}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    foreach lib [expr {[info exists ::env($extra)] ? $::env($extra) : {}}] {
      read_liberty -corner $corner [readable $lib]
    }
  }
  read_db $database

  # global route as the flow runs it
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MIN_CLK_ROUTING_LAYER) M4
  set ::env(MAX_ROUTING_LAYER) [need HOLD_MAX_LAYER]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  pin_access
  global_route -congestion_report_file [file rootname $output].congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  estimate_parasitics -global_routing

  set ::clock_tree_built 1
  cd $root
  source $sdc
  set_propagated_clock [all_clocks]
  set corner {-corner fast}
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: $database holds no design"
  exit 2
}

# at the top only the u_part* pins are edge
set top [expr {[llength [get_cells -quiet u_part*]] > 0}]

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc name {object} { if {$object ni {NULL {}}} { sta::get_full_name $object } }

# register driving a net through buffers
proc source_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set instance [$driver getInst]
    if {[[$instance getMaster] isSequential]} { return $instance }
    if {![regexp {^(BUF|HB)} [[$instance getMaster] getName]]} { return "" }
    set net ""
    foreach iterm [$instance getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  return ""
}

proc clock_net {instance} {
  set iterm [$instance findITerm CLK]
  expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
}

proc classify {end_pin start_pin} {
  if {[$end_pin is_top_level_port]} { return [expr {$::top ? "other" : "edge"}] }
  set instance [sta::sta_to_db_inst [$end_pin instance]]
  if {[regexp {^fake(ram|regfile)} [[$instance getMaster] getName]]} { return sram_input }
  if {[regexp {^u_part} [$instance getName]]} { return edge }
  set start_instance [expr {[$start_pin is_top_level_port] ? "" : [sta::sta_to_db_inst [$start_pin instance]]}]
  if {[regexp {/SI$} [name $end_pin]]} {
    set from [source_register [[$instance findITerm SI] getNet]]
    if {$from ne ""} {
      return [expr {[clock_net $from] eq [clock_net $instance] ? "scan_within" : "scan_between"}]
    }
  }
  if {$start_instance eq "" ? !$::top : [regexp {^u_part} [$start_instance getName]]} { return edge }
  return other
}

proc points {path} {
  set words {}
  foreach pin [$path pins] { lappend words [name $pin] }
  return [join [lreverse $words] " "]
}

# worst path per endpoint
set slack_limit 200
set ends [sta::find_timing_paths -path_delay min {*}$corner -group_path_count 10000000 \
  -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
if {![llength $ends]} {
  puts "ERROR: no hold endpoint under $slack_limit ps"
  exit 1
}

set table [open $output w]
set detail [open $output.paths w]
puts $table "endpoint\tstartpoint\tclass\tslack\tlaunch\tcapture\tarrival\trequired"
foreach end $ends {
  set path [$end path]
  set start [$path start_path]
  set start_pin [$start pin]
  set clock_path [$end target_clk_path]
  set capture [expr {$clock_path eq "NULL" ? [$end target_clk_delay] : [$clock_path arrival]}]
  set end_name [name [$end pin]]
  puts $table [join [list $end_name [name $start_pin] [classify [$end pin] $start_pin] \
    [ps [$end slack]] [ps [$start arrival]] [ps $capture] [ps [$end data_arrival_time]] \
    [ps [$end data_required_time]]] \t]
  puts $detail "$end_name\tdata\t[points $path]"
  if {$clock_path ne "NULL"} { puts $detail "$end_name\tclock\t[points $clock_path]" }
}
close $table
close $detail
puts "hold_drop: [llength $ends] endpoints, worst hold slack [ps [[lindex $ends 0] slack]] ps, in $output"

# full reports
if {[info exists ::env(HOLD_DETAIL)]} {
  set channel [open [readable $::env(HOLD_DETAIL)]]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set report $output.detail
  file delete $report
  foreach pin $names {
    report_checks -path_delay min {*}$corner -to [concat [get_pins -quiet $pin] [get_ports -quiet $pin]] \
      -format full_clock_expanded \
      -fields {slew cap net} -digits 2 >> $report
  }
  puts "hold_drop: [llength $names] paths reported in $report"
}
