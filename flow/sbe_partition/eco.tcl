source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/sbe_partition/eco_procs.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Each route round is a session of its own that reads the edited database,
# so that a round that stops leaves nothing behind for the next.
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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_chains [scan_chains $block]
set start_insts [inst_snapshot $block]
set start_nets [net_snapshot $block]

remove_fillers
global_route -start_incremental

# cone of the patched netlist
set cone [read_cone $::env(OBJECTS_DIR)/eco_cone.blif]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

# drivers of the cone's nets
set drivers [dict create]
foreach port [dict get $cone inputs] {
  dict set drivers [cone_net $cone $port] [list port $port]
}
foreach cell [dict get $cone cells] {
  lassign $cell type name pins
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    utl::error FLW 951 "eco: no master $type for $name"
  }
  foreach {pin net} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 952 "eco: $type has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set drivers [cone_net $cone $net] [list cell $name $pin]
    }
  }
}

# Every register of the cone is looked up by its name less the type suffix,
# because a register's reset style, and so its suffix, may differ from the
# base netlist's.
proc is_changed {name} {
  foreach pattern $::env(ECO_REGISTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set created {}
set db_nets [dict create]
set new_flops {}
set changed_flops {}
foreach cell [dict get $cone cells] {
  lassign $cell type name pins
  if {![string match DFFHQN* $type]} {
    continue
  }
  set key [register_key $name]
  if {[dict exists $registers $key]} {
    set inst [dict get $registers $key]
    if {[is_changed $name]} {
      lappend changed_flops [list $inst $pins]
    }
  } elseif {[is_changed $name]} {
    regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $type -> drive vt
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [escape_name $name]]
    lappend created $inst
    lappend new_flops $inst
    lappend changed_flops [list $inst $pins]
  } else {
    utl::error FLW 953 "eco: register $name of the cone is not in the base database"
  }
  foreach {pin net} $pins {
    if {$pin eq "QN"} {
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_q"]
      }
      dict set db_nets [cone_net $cone $net] [$qn getNet]
    }
  }
}

# nets of the cone in the database
foreach {net driver} $drivers {
  if {[dict exists $db_nets $net]} {
    continue
  }
  if {[lindex $driver 0] eq "port"} {
    set bterm [$block findBTerm [lindex $driver 1]]
    if {$bterm eq "NULL"} {
      utl::error FLW 954 "eco: no port [lindex $driver 1]"
    }
    if {[$bterm getNet] eq "NULL"} {
      $bterm connect [odb::dbNet_create $block [$bterm getName]]
    }
    dict set db_nets $net [$bterm getNet]
  }
}
set serial 0
proc db_net {net} {
  global block cone drivers db_nets serial
  set net [cone_net $cone $net]
  if {![dict exists $db_nets $net]} {
    if {![dict exists $drivers $net]} {
      utl::error FLW 955 "eco: net $net of the cone has no driver"
    }
    dict set db_nets $net [odb::dbNet_create $block "u_update/wall_select_net_[incr serial]"]
  }
  return [dict get $db_nets $net]
}

# logic of the cone
set logic {}
foreach cell [dict get $cone cells] {
  lassign $cell type name pins
  if {[string match DFFHQN* $type]} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $type] "u_update/wall_select_[incr serial]"]
  lappend created $inst
  lappend logic $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [db_net $net]
  }
}

# changed registers take their new inputs
set old_inputs {}
foreach entry $changed_flops {
  lassign $entry inst pins
  set d [$inst findITerm D]
  if {[$d getNet] ne "NULL"} {
    lappend old_inputs [[$d getNet] getName]
    $d disconnect
  }
  $d connect [db_net [dict get $pins D]]
}

# logic left without loads
set removed 0
foreach net [lsort -unique $old_inputs] {
  incr removed [remove_dead_logic $net]
}
utl::info FLW 956 "eco: [llength $created] instances created, $removed removed"

# first places, the logic ahead of the registers that it loads
place_near $block $logic
place_near $block $new_flops

# The new registers join the nearest leaf of the free-running tree and the
# scan chain of a register on that leaf, ahead of it.
set flop [lindex $new_flops 0]
lassign [$flop getLocation] x y
set leaf [nearest_free_leaf $block $x $y]
set next [nearest_sink $leaf $x $y $new_flops]
set enable_net [[$next findITerm SE] getNet]
set scan_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
foreach inst $new_flops {
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect $scan_net
  set scan_net [[$inst findITerm QN] getNet]
}
[$next findITerm SI] connect $scan_net
utl::info FLW 957 "eco: [llength $new_flops] registers on [$leaf getName], scan ahead of [$next getName]"

# legalize the new cells alone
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

# Timing repair runs on the start's extracted parasitics for the nets that
# the edit left alone and on placement estimates for the touched nets.
# Estimates from the incremental global route left most nets without wire
# load here, 50 ps off at FF. The start's worst setup slack was +21.3 ps, so
# a setup margin below it repairs only the paths that the change made or
# touched. The start's hold reaches down to a few ps, since each class is
# repaired only to the margin that its routing needs, so hold is repaired at
# the touched endpoints alone.
set touched [touched_nets $block $start_insts $start_nets]
estimate_parasitics -placement -spef_file $::env(OBJECTS_DIR)/eco_estimate.spef
read_start_parasitics $::env(ECO_START)/6_final.spef $::env(OBJECTS_DIR)/eco_estimate.spef \
  $::env(OBJECTS_DIR)/eco_start.spef $touched
set endpoints [touched_endpoints $touched]
report_touched $endpoints eco_placed

# The estimates above read optimistic on the changed registers' paths. On the
# clean run's base, sign-off found the new select of bit 14 29 ps slower at
# SS than the repair's estimate (+12.1 ps estimated, -15.7 ps signed off),
# and the hold of wall_code_q[0], which captures cfg_word[14] straight from
# its port, 29 ps worse at FF (at least +15.3 ps estimated, -13.4 ps signed
# off). The changed registers are therefore repaired with ECO_SETUP_EXTRA ps
# more setup uncertainty, and those among them that capture a data port with
# ECO_HOLD_EXTRA ps more hold uncertainty. Both are taken off again after the
# repair, so that no written constraint carries them.
set changed_clocks {}
set port_capture_clocks {}
foreach entry $changed_flops {
  set name [[lindex $entry 0] getName]
  set clock_pin [get_pins $name/CLK]
  lappend changed_clocks $clock_pin
  foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[llength [get_ports -quiet $start_name]] && $start_name ni {core_rst_n scan_en scan_mode}} {
      lappend port_capture_clocks $clock_pin
      break
    }
  }
}
if {[llength $changed_clocks] != $::env(ECO_REGISTER_COUNT)} {
  utl::error FLW 959 "eco: [llength $changed_clocks] changed registers, not $::env(ECO_REGISTER_COUNT)"
}
# Registers behind touched nets keep ECO_TOUCHED_SETUP_EXTRA ps more setup
# uncertainty. In clean run 7 the repair left five of the update unit's lane
# paths from issue_select at its 10 ps margin on these estimates, and
# sign-off read them at -0.8 ps.
set touched_clocks {}
foreach pin $endpoints {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {[llength $clock_pin] && [lsearch -exact [lmap c $changed_clocks {get_full_name $c}] [get_full_name $clock_pin]] < 0} {
    lappend touched_clocks [get_full_name $clock_pin]
  }
}
set touched_clocks [lsort -unique $touched_clocks]
if {[llength $touched_clocks]} {
  set_clock_uncertainty -setup [expr {25.0 + $::env(ECO_TOUCHED_SETUP_EXTRA)}] [get_pins $touched_clocks]
}
set_clock_uncertainty -setup [expr {25.0 + $::env(ECO_SETUP_EXTRA)}] $changed_clocks
if {[llength $port_capture_clocks]} {
  set_clock_uncertainty -hold [expr {8.0 + $::env(ECO_HOLD_EXTRA)}] $port_capture_clocks
}
utl::info FLW 960 "eco: [llength $changed_clocks] changed registers repaired with $::env(ECO_SETUP_EXTRA) ps\
  more setup margin, [llength $port_capture_clocks] of them capturing ports with $::env(ECO_HOLD_EXTRA) ps more hold\
  margin; [llength $touched_clocks] registers behind touched nets with $::env(ECO_TOUCHED_SETUP_EXTRA) ps more setup margin"

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_vt_swap -skip_crit_vt_swap -verbose
repair_hold_by_buffers $endpoints $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_BUFFER_TARGET) $::env(ECO_HOLD_BUFFER) 16
unset_clock_uncertainty -setup $changed_clocks
if {[llength $touched_clocks]} {
  unset_clock_uncertainty -setup [get_pins $touched_clocks]
}
if {[llength $port_capture_clocks]} {
  unset_clock_uncertainty -hold $port_capture_clocks
}
report_touched $endpoints eco_repaired
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts $name]
      && [lindex [dict get $start_insts $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt

# Only the touched nets lose their wires. The guides of the incremental
# global route stay in the database for the route rounds.
set touched [touched_nets $block $start_insts $start_nets]
set destroyed [destroy_wires $touched]
set file [open $::env(REPORTS_DIR)/eco_touched_nets.txt w]
puts $file [join [lsort [lmap net $touched {$net getName}]] \n]
close $file
utl::info FLW 958 "eco: [llength $touched] nets touched, $destroyed wires destroyed"

# the register list of every chain, against the start's
set chains [scan_chains $block]
write_chains $chains $::env(REPORTS_DIR)/scan_chains.rpt
compare_chains $start_chains $chains [lmap inst $new_flops {$inst getName}]

report_changes $block $start_insts $::env(REPORTS_DIR)/eco_changes.rpt
write_db $::env(OBJECTS_DIR)/eco_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
