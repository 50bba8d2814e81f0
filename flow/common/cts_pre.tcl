# Clock wires are estimated on M5, where the tree runs, not at the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here and
# join the nearest leaf of the register tree after the tree is built.
set ::macro_clock_pins {}
# A macro behind its own clock gate stays on the gate, and the gate leaves
# the tree instead.
set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set gate [$load getInst]
      }
    }
    if {$gate eq ""} {
      lappend ::macro_clock_pins [list $iterm $net]
      $iterm disconnect
    } elseif {[lsearch -exact $::macro_clock_gates $gate] < 0} {
      lappend ::macro_clock_gates $gate
      [$gate findITerm CLK] disconnect
    }
  }
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins and [llength $::macro_clock_gates]\
  macro clock gates taken off the tree"
