# Chains are stitched by location after the first global placement. The
# registers of each clock are cut into vertical stripes of equal count, one
# chain a stripe. A chain runs down the west half of its stripe and back up
# the east half, so both of its ends lie near the pin edge in the north.
set block [ord::get_db_block]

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

set enable_net [[scan_bterm $block $::env(SCAN_ENABLE_PORT)] getNet]
set chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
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

  # balanced stripes
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $stripe $half end]]]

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
    utl::info FLW 913 "scan chain $chain on $clock: [llength $names] registers"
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
