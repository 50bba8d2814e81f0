# Clock wires are estimated on M5, where the tree runs, not at the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here and
# join the nearest leaf of the register tree after the tree is built. The
# partitions stay on the macro tree, which the builder balances against the
# insertion delay that their views give.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sbe_partition"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::macro_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins taken off the tree"
