# Last timing fixes on the routed top, ahead of the filler cells. The
# repairs of the flow work on estimates; this stage times the routed wires
# and mends what sign-off would still find. Only new cells move.
source $::env(PROJECT_ROOT)/flow/sbe_partition/eco_procs.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_hops.tcl
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_insts [inst_snapshot $block]
set start_nets [net_snapshot $block]
global_route -start_incremental

# Routed parasitics come from a session of their own: extraction reorders
# the wires in the database, and the router then read 815,003 violations in
# its first iteration here.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set extract $::env(OBJECTS_DIR)/route_eco_extract.tcl
set file [open $extract w]
puts $file "read_db $::env(RESULTS_DIR)/5_2_route.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $::env(OBJECTS_DIR)/route_eco.spef"
close $file
exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $extract >@ stdout 2>@ stderr
read_spef $::env(OBJECTS_DIR)/route_eco.spef

# clock leaves split in two (ROUTE_ECO_SPLIT_LEAVES)
set clock_buffer BUFx12f_ASAP7_75t_L
foreach name $::env(ROUTE_ECO_SPLIT_LEAVES) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "route eco: no clock net $name"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  lassign [$driver getLocation] x y
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sx sy
    lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set pins [lmap entry $far {
    set iterm [lindex $entry 1]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name ${name}_far -net_name ${name}_far
  utl::info FLW 962 "route eco: $name split, [llength $pins] of [llength $sinks] sinks on ${name}_far"
}

# Hold of every endpoint to 3 ps at FF, and of the registers that capture
# partition outputs to ROUTE_ECO_EDGE_MARGIN more (top only). This session
# times the partition through its model with both corners loaded, and read
# +24.8 ps at FF on u_part3/up_data[38] into g_port[3].data_held[38], where
# sign-off read +10.4 ps and flat timing of both netlists -0.7 ps
# (top-clean2, top-fix1).
set hold_margin 3.0
set max_buffers $::env(ROUTE_ECO_MAX_ENDPOINTS)
set edge_clocks {}
if {$::env(ROUTE_ECO_EDGE_MARGIN) > 0} {
  set edge_sources [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
  foreach pin [get_fanout -from $edge_sources -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
      lappend edge_clocks [get_full_name $clock_pin]
    }
  }
  set edge_clocks [lsort -unique $edge_clocks]
  if {[llength $edge_clocks] < 100} {
    utl::error FLW 963 "route eco: only [llength $edge_clocks] partition-edge capture registers found"
  }
  set_clock_uncertainty -hold [expr {8.0 + $::env(ROUTE_ECO_EDGE_MARGIN)}] [get_pins $edge_clocks]
}
set misses [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin]
set edge_misses 0
foreach path $misses {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]/CLK]
  if {[llength $clock_pin] && [get_full_name $clock_pin] in $edge_clocks} {
    incr edge_misses
  }
}
utl::info FLW 964 "route eco: [llength $misses] endpoints under $hold_margin ps of hold at FF,\
  $edge_misses of them partition-edge captures"
if {[llength $misses] > $max_buffers} {
  utl::error FLW 965 "route eco: [llength $misses] hold endpoints, more than $max_buffers"
}
set added [repair_hold_by_need $hold_margin route hold 20.0 \
  [lmap path $misses {get_property $path endpoint}]]
if {[llength $edge_clocks]} {
  unset_clock_uncertainty -hold [get_pins $edge_clocks]
}
utl::info FLW 966 "route eco: $added hold buffers"

# A stage that changed no cell keeps the routing as it is.
if {$added == 0 && ![llength $::env(ROUTE_ECO_SPLIT_LEAVES)]} {
  global_route -end_incremental
  report_changes $block $start_insts $::env(REPORTS_DIR)/route_eco_changes.rpt
  utl::info FLW 978 "route eco: no cell changed, routing kept"
  return
}

# new cells placed among the locked others
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets, and nets joined away from their pins' access points, routed again
set touched [touched_nets $block $start_insts $start_nets]
global_route -end_incremental
destroy_wires $touched
write_db $::env(OBJECTS_DIR)/route_eco_placed.odb
set risk_file $::env(OBJECTS_DIR)/route_eco_access_risk.txt
exec $openroad -python -no_splash $::env(PROJECT_ROOT)/flow/sbe_partition/eco_access_risk.py \
  $::env(OBJECTS_DIR)/route_eco_placed.odb $risk_file >@ stdout 2>@ stderr
set file [open $risk_file]
set risky [lmap name [lsearch -all -inline -not [split [read $file] \n] {}] {$block findNet $name}]
close $file
destroy_wires $risky
utl::info FLW 967 "route eco: [llength $touched] touched and [llength $risky] more nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 968 "route eco: nets left unrouted"
}
report_changes $block $start_insts $::env(REPORTS_DIR)/route_eco_changes.rpt
