# Clock wires are estimated on M5, where the tree runs, not at the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# long-wire buffers that placement put on the clock nets
set removed 0
foreach port {core_clk fab_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      lappend pending $net
      break
    }
  }
}

# The gates of the RTL are ICGx1, too weak for a subtree of a thousand
# registers. They become the LVT ICGx4, which has the same pins.
set stronger [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $stronger
    incr resized
  }
}

# The tree builder would put the SRAMs, the partitions and the clock gates
# on a macro tree of their own and delay every register to balance it, by
# up to 600 ps at the slow corner. All three leave the clock net here, so
# that the builder grows plain register trees. The post-tree hook hangs
# each of them at the arrival that suits it.
set ::macro_clock_pins {}
set ::gate_clock_pins {}
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 945 "clock gate [$inst getName] is not on a clock port"
    }
    lappend ::gate_clock_pins [list [$inst getName] [[lindex [$net getBTerms] 0] getName]]
    [$inst findITerm CLK] disconnect
    continue
  }
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$master getName] eq "sbe_partition"} {
      lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    } else {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    $iterm disconnect
  }
}
utl::info FLW 941 "$removed clock net buffers removed, $resized gates resized; [llength $::gate_clock_pins] gates,\
  [llength $::partition_clock_pins] partitions and [llength $::macro_clock_pins] SRAM clock pins taken off the tree"
