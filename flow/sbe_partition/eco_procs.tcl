# names
proc escape_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# a register's name less its type suffix, as in u_update/state_write_data[47]
proc register_key {name} {
  return [regsub {\$.*$} [string map {\\ ""} $name] ""]
}

# The cone from eco_cone.tcl, in BLIF with cell names and net aliases:
# inputs (top ports), cells {type name {pin net ...}} and aliases.
proc read_cone {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file

  set inputs {}
  set cells {}
  set parent [dict create]
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      .inputs {
        lappend inputs {*}[lrange $words 1 end]
      }
      .subckt {
        set pins {}
        foreach connection [lrange $words 2 end] {
          lappend pins {*}[split $connection =]
        }
        lappend cells [list [lindex $words 1] "" $pins]
      }
      .cname {
        lset cells end 1 [lindex $words 1]
      }
      .conn {
        set a [alias_root $parent [lindex $words 1]]
        set b [alias_root $parent [lindex $words 2]]
        if {$a ne $b} {
          dict set parent $a $b
        }
      }
    }
  }
  if {![llength $cells]} {
    utl::error FLW 960 "eco: no cells in $path"
  }

  set roots [dict create]
  foreach name [dict keys $parent] {
    dict set roots $name [alias_root $parent $name]
  }
  set cone [dict create inputs $inputs cells $cells roots $roots buffers {}]

  # Buffers of the cone are left out and the resizer buffers its nets
  # again, because abc's buffer chains sized for the netlist cost up to
  # 260 ps of setup once placed.
  set kept {}
  foreach cell $cells {
    lassign $cell type name pins
    if {[string match BUFx* $type]} {
      dict set cone buffers [cone_net $cone [dict get $pins Y]] [cone_net $cone [dict get $pins A]]
    } else {
      lappend kept $cell
    }
  }
  dict set cone cells $kept
  return $cone
}

proc alias_root {parent name} {
  while {[dict exists $parent $name]} {
    set name [dict get $parent $name]
  }
  return $name
}

proc cone_net {cone net} {
  while {1} {
    if {[dict exists $cone roots $net]} {
      set net [dict get $cone roots $net]
    }
    if {![dict exists $cone buffers $net]} {
      return $net
    }
    set net [dict get $cone buffers $net]
  }
}

# snapshots of the start, to find what the edit changed
proc inst_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $insts
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

proc is_physical {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# nets that are new, whose pins changed, or whose cells are new or moved
proc touched_nets {block start_insts start_nets} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set start [dict get $start_insts [$inst getName]]
      if {[lrange $start 0 1] ne [$inst getLocation] || [lindex $start 2] ne [[$inst getMaster] getName]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

# timing endpoints downstream of the touched signal nets
proc touched_endpoints {nets} {
  set pins {}
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set pins [lsort -unique [lsearch -all -inline -not $pins {}]]
  return [get_fanout -from $pins -endpoints_only -flat]
}

proc worst_path {endpoints side scene} {
  return [lindex [find_timing_paths -to $endpoints -path_delay $side -scenes $scene -group_path_count 1] 0]
}

proc report_touched {endpoints stage} {
  set report $::env(REPORTS_DIR)/$stage.rpt
  set file [open $report w]
  foreach {side scene} {max slow min fast} {
    set path [worst_path $endpoints $side $scene]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts $file "worst $side slack at $scene over [llength $endpoints] touched endpoints: $slack ps"
  }
  close $file
  report_checks -to $endpoints -path_delay max -scenes slow -digits 1 >> $report
  report_checks -to $endpoints -path_delay min -scenes fast -digits 1 >> $report
  puts [exec head -2 $report]
}

# centre of the placed cells that drive or load a new cell, or of its ports
# when it has no placed neighbour
proc place_near {block insts} {
  set pending $insts
  for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
      set xs {}
      set ys {}
      set ports {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
            continue
          }
          if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
          }
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend ports {*}[$net getBTerms]
      }
      if {![llength $xs]} {
        foreach bterm $ports {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {![llength $xs]} {
        lappend waiting $inst
        continue
      }
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
    set pending $waiting
  }
  if {[llength $pending]} {
    utl::error FLW 963 "eco: no placed neighbour for [[lindex $pending 0] getName]"
  }
}

# clock nets
# A leaf of the free-running tree traces back to the clock port through
# buffers and inverters only, with no clock gate on the way.
proc is_free_running {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::env(ECO_CLOCK_PORT)} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc nearest_free_leaf {block x y} {
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [register_sinks $net]
    if {![llength $sinks] || ![is_free_running $net]} {
      continue
    }
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign [$sink getLocation] ix iy
      incr sx $ix
      incr sy $iy
    }
    set far [expr {abs($sx / [llength $sinks] - $x) + abs($sy / [llength $sinks] - $y)}]
    if {$best eq "" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "eco: no leaf of the free-running clock found"
  }
  return $best
}

proc nearest_sink {net x y exclude} {
  set best ""
  foreach sink [register_sinks $net] {
    if {[lsearch -exact $exclude $sink] >= 0} {
      continue
    }
    if {$best eq "" || [distance $sink $x $y] < [distance $best $x $y]} {
      set best $sink
    }
  }
  return $best
}

# Removes the cells that drive a net without loads, and so on upstream.
# Registers, clock cells and macros stay. Nets go by name, since one net can
# be reached twice (two changed registers on one input, or one cell's two
# inputs) and a destroyed net's handle would then be used again.
proc remove_dead_logic {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} {
      return 0
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [remove_dead_logic $input]
  }
  return $removed
}

# scan chains, traced from each scan input through SI pins and buffers
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        # buffers and hold delay cells
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc scan_chains {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"] getNet]
    set names {}
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        utl::error FLW 965 "eco: scan chain $index forks or ends after [llength $names] registers ([llength $next] successors)"
      }
      if {[string match *dbBTerm* $next]} {
        if {[$next getName] ne "$::env(SCAN_OUT_PORT)\[$index\]"} {
          utl::error FLW 966 "eco: scan chain $index ends on [$next getName]"
        }
        break
      }
      lappend names [$next getName]
      if {[llength $names] > 100000} {
        utl::error FLW 967 "eco: scan chain $index does not end"
      }
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $names
  }
  if {![llength $chains]} {
    utl::error FLW 968 "eco: no scan chains"
  }
  return $chains
}

proc write_chains {chains path} {
  set file [open $path w]
  set index 0
  foreach names $chains {
    puts $file "chain $index $::env(ECO_CLOCK_PORT) [llength $names]"
    foreach name $names {
      puts $file "  $name"
    }
    incr index
  }
  close $file
}

# The chains must equal the start's, with the new registers in one chain.
proc compare_chains {start chains new} {
  if {[llength $start] != [llength $chains]} {
    utl::error FLW 969 "eco: [llength $chains] scan chains, the start has [llength $start]"
  }
  set holding 0
  foreach before $start after $chains {
    set kept {}
    foreach name $after {
      if {[lsearch -exact $new $name] < 0} {
        lappend kept $name
      }
    }
    if {$kept ne $before} {
      utl::error FLW 970 "eco: a scan chain changed its order"
    }
    if {[llength $after] != [llength $before]} {
      incr holding
    }
  }
  if {$holding != 1} {
    utl::error FLW 971 "eco: the new registers are in $holding chains"
  }
}

# instances added, removed, moved and resized against the start
proc report_changes {block start path} {
  set counts [dict create added 0 removed 0 moved 0 resized 0]
  set lines {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[is_physical [$inst getMaster]]} {
      continue
    }
    if {![dict exists $start $name]} {
      dict incr counts added
      lappend lines "added   $name [[$inst getMaster] getName]"
      continue
    }
    lassign [dict get $start $name] x y master
    if {[list $x $y] ne [$inst getLocation]} {
      dict incr counts moved
      lappend lines "moved   $name"
    }
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
      lappend lines "resized $name $master [[$inst getMaster] getName]"
    }
  }
  foreach {name entry} $start {
    if {![dict exists $present $name] && ![regexp {^(FILLER|DECAP|TAPCELL)} [lindex $entry 2]]} {
      dict incr counts removed
      lappend lines "removed $name [lindex $entry 2]"
    }
  }
  set file [open $path w]
  puts $file [join [lmap {key value} $counts {list $key $value}] \n]
  puts $file [join $lines \n]
  close $file
  utl::info FLW 972 "eco: [join [lmap {key value} $counts {concat $value $key}] {, }]"
  return $counts
}

# SPEF units as scale factors to seconds, farads and ohms
proc spef_units {path} {
  set scale {S 1 NS 1e-9 PS 1e-12 F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3}
  set units [dict create]
  set file [open $path]
  while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET *} $line]} {
    if {[regexp {^\*([TCR])_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      dict set units $kind [expr {$value * [dict get $scale [string toupper $unit]]}]
    }
  }
  close $file
  foreach kind {T C R} {
    if {![dict exists $units $kind]} {
      utl::error FLW 975 "eco: no *${kind}_UNIT in $path"
    }
  }
  return $units
}

proc spef_key {name} {
  return [string map {\\ ""} $name]
}

# The start's extracted parasitics for every net that the edit left alone,
# and placement estimates for the touched nets. read_spef replaces every
# estimate of a corner, so the touched nets' sections from the estimate's
# SPEF are rescaled to the start's units and written into the same file.
proc read_start_parasitics {start estimate target touched} {
  set skip [dict create]
  foreach net $touched {
    dict set skip [spef_key [$net getName]] 1
  }
  set to [spef_units $start]

  foreach corner $::env(CORNERS) {
    set source [file rootname $estimate]_$corner.spef
    if {![file exists $source]} {
      set source $estimate
    }
    set from [spef_units $source]
    set c_scale [expr {[dict get $from C] / [dict get $to C]}]
    set r_scale [expr {[dict get $from R] / [dict get $to R]}]

    set path [file rootname $target]_$corner.spef
    set out [open $path w]
    set in [open $start]
    set names [dict create]
    set drop 0
    set kept 0
    while {[gets $in line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set name [lindex [split $line] 1]
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        set drop [dict exists $skip [spef_key $name]]
        incr kept [expr {!$drop}]
      } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index $name
      }
      if {!$drop} {
        puts $out $line
      }
      if {$drop && [string match {\*END*} $line]} {
        set drop 0
      }
    }
    close $in

    set in [open $source]
    set copy 0
    set section ""
    set copied 0
    while {[gets $in line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        lassign [split $line] -> name total
        set copy [dict exists $skip [spef_key $name]]
        if {$copy} {
          incr copied
          set line "*D_NET $name [expr {$total * $c_scale}]"
        }
        set section ""
      } elseif {!$copy} {
        continue
      } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      } elseif {$section eq "CAP" && [regexp {^(\S+)\s+(.+)\s+(\S+)$} $line -> index nodes value]} {
        set line "$index $nodes [expr {$value * $c_scale}]"
      } elseif {$section eq "RES" && [regexp {^(\S+)\s+(.+)\s+(\S+)$} $line -> index nodes value]} {
        set line "$index $nodes [expr {$value * $r_scale}]"
      }
      if {$copy} {
        puts $out $line
      }
      if {[string match {\*END*} $line]} {
        set copy 0
      }
    }
    close $in
    close $out

    if {!$copied} {
      utl::error FLW 976 "eco: no touched net in $source"
    }
    utl::info FLW 977 "eco: $corner parasitics, $kept nets from the start and $copied estimated touched nets\
      (C x$c_scale, R x$r_scale)"
    read_spef -corner $corner $path
  }
}

# Path objects lapse at the next search, so the slack is read at once.
proc path_slack {pin side scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

# Hold misses that repair_timing leaves, such as an unbuffered input port
# into a register, get delay buffers ahead of the endpoint one at a time
# until the estimate reaches the target, while setup stays above twice the
# margin. The target lies above the margin because sign-off read such an
# input 18 ps below the estimate after routing.
proc repair_hold_by_buffers {endpoints margin target cell limit} {
  set added 0
  set names {}
  foreach path [find_timing_paths -to $endpoints -path_delay min -scenes fast \
                  -group_path_count [llength $endpoints] -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set pin [get_pins $name]
    for {set count 0} {$count < $limit} {incr count} {
      set hold [path_slack $pin min fast]
      set setup [path_slack $pin max slow]
      if {$hold >= $target || $setup < 2 * $margin} {
        break
      }
      incr added
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name wall_hold_$added -net_name wall_hold_net_$added
    }
    utl::info FLW 973 "eco: $count hold buffers at $name, slack [format %.1f [path_slack $pin min fast]] ps"
  }
  return $added
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# nets of the pins that earlier route rounds named in DRT-1231
proc access_failures {block logs} {
  set nets {}
  foreach log $logs {
    set file [open $log]
    set text [read $file]
    close $file
    foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {[string match PIN/* $pin]} {
        set term [$block findBTerm [string range $pin 4 end]]
      } else {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 980 "eco: pin $pin of $log is not in the database"
      }
      lappend nets [$term getNet]
    }
  }
  return [lsort -unique $nets]
}

# One detailed route of the edited database. The touched nets have no
# wires. The nets of pins that earlier rounds stopped on lose theirs too,
# and the route's log is left for the next round if this one stops again.
proc route_round {edited round} {
  read_db $edited
  set block [ord::get_db_block]

  set file [open $::env(REPORTS_DIR)/eco_touched_nets.txt]
  set touched [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  set logs {}
  for {set previous 1} {$previous < $round} {incr previous} {
    lappend logs $::env(LOG_DIR)/eco_route_$previous.log
  }
  set known [dict create]
  foreach name $touched {
    dict set known $name 1
  }
  # Nets whose wires join a pin's upper shape in another global-routing cell
  # than the pin's access point would stop the router with DRT-1231
  # (flow/sbe_partition/eco_access_risk.py); their wires go too.
  set risk_file $::env(OBJECTS_DIR)/eco_access_risk_$round.txt
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -python -no_splash $::env(PROJECT_ROOT)/flow/sbe_partition/eco_access_risk.py \
    $edited $risk_file >@ stdout 2>@ stderr
  set file [open $risk_file]
  set risky {}
  foreach name [lsearch -all -inline -not [split [read $file] \n] {}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 984 "eco: no net $name in the edited database"
    }
    if {![dict exists $known $name]} {
      dict set known $name 1
      lappend risky $net
    }
  }
  close $file

  set named {}
  foreach net [access_failures $block $logs] {
    if {![dict exists $known [$net getName]]} {
      dict set known [$net getName] 1
      lappend named $net
    }
  }
  set rerouted [expr {[llength $touched] + [llength $risky] + [llength $named]}]

  # fallback, for a run whose rounds all stop: every signal net
  set destroy [concat $risky $named]
  if {$::env(ECO_REROUTE_ALL)} {
    set destroy {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL"} {
        lappend destroy $net
      }
    }
    set rerouted [llength $destroy]
  }
  utl::info FLW 981 "eco: route round $round, [destroy_wires $destroy] more wires destroyed, $rerouted nets to route"

  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$arguments
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr iterations
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 982 "eco: nets left unrouted"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set file [open $::env(REPORTS_DIR)/eco_route.rpt w]
  puts $file "rounds $round"
  puts $file "fallback_reroute_all $::env(ECO_REROUTE_ALL)"
  puts $file "nets_rerouted $rerouted"
  puts $file "nets_touched [llength $touched]"
  puts $file "nets_access_risk [llength $risky]"
  puts $file "antenna_rounds $iterations"
  foreach net $named {
    puts $file "named [$net getName]"
  }
  close $file
  utl::info FLW 983 "eco: nets_rerouted $rerouted in $round rounds ([llength $touched] touched)"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
