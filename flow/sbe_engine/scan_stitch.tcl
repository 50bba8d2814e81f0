# The scan pins are on the west edge, so each stripe is walked in an even
# number of horizontal bands, east and back west, and both ends of its chain
# face them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "scan port $name not found"
  }
  return $bterm
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# a tie or buffer left without loads once its port is taken over
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# Synchronizer stages must not drive a scan port, or the crossing check
# finds a second load on the stage.
proc is_sync_stage {name} {
  return [regexp {/stage[12]\$} $name]
}

set enable_net [[scan_bterm $block $::env(SCAN_ENABLE_PORT)] getNet]
set chain $::env(SCAN_FIRST_CHAIN)
set stitched 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count

  # registers of the clock, by location
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      utl::error FLW 912 "[$inst getName] on $clock is not a scan register"
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # bands about as tall as the mean step along them
    set xs [lmap flop $stripe {lindex $flop 0}]
    set ys [lmap flop $stripe {lindex $flop 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, $dbu)}]
    set bands [expr {max(2, 2 * round(sqrt(double($size) * $height / $width / 8.0)))}]
    set band_height [expr {double($height) / $bands + 1}]
    set rows [dict create]
    foreach flop $stripe {
      dict lappend rows [expr {int(([lindex $flop 1] - $bottom) / $band_height)}] $flop
    }
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      if {![dict exists $rows $band]} {
        continue
      }
      set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $band]]
    }

    # the last register must not be a synchronizer stage
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && [is_sync_stage [[lindex $order $swap 2] getName]]} {
      incr swap -1
    }
    if {$swap != $last} {
      set moved [lindex $order $swap]
      set order [lreplace $order $swap $swap]
      lappend order $moved
    }

    # scan_in, SI to QN along the order, scan_out
    set previous [[scan_bterm $block "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
    set names {}
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst]
      lappend names [$inst getName]
    }
    set out_port [scan_bterm $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    remove_dead_driver $tie_net

    puts $report "chain $chain $clock [llength $names]"
    foreach name $names {
      puts $report "  $name"
    }
    utl::info FLW 913 "scan chain $chain on $clock: [llength $names] registers in $bands bands, last [lindex $names end]"
    incr stitched [llength $names]
    incr chain
  }
}
close $report

# every scan register in exactly one chain, every SE on the enable
set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_registers
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      utl::error FLW 914 "SE of [$inst getName] is not on $::env(SCAN_ENABLE_PORT)"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      utl::error FLW 915 "[$inst getName] is in no chain"
    }
  }
}
if {$scan_registers != $stitched} {
  utl::error FLW 916 "$stitched registers stitched of $scan_registers"
}
