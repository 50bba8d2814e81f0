# An ASAP7 ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because the true condition of its conditional fall arc switches off the
# unconditional arc, and its registers go untimed. Such pins are cut from
# their nets, which leaves the gate passing the clock as it does on silicon.
# A case value set and removed on a cut pin makes OpenSTA propagate the
# constants again, which the cut alone does not.
proc open_clock_gates {args} {
  set held {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  foreach pin $held {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  if {[llength $held]} {
    set_case_analysis 0 [lindex $held end]
    unset_case_analysis [lindex $held end]
    puts "clock gate pins held at 1 and cut: [llength $held]"
  }
}
