source [file join [file dirname [info script]] handoff_gates.tcl]

if {[catch {
  set inputs [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]
  foreach file $inputs {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }

  # timing groups on output pins, throughout the kit
  suppress_msg 1212
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_LEVEL)
  read_spef $::env(HANDOFF_SPEF)

  # Any message while the constraints are read fails the check, because
  # OpenSTA only warns about a name that matches nothing and drops the
  # constraint.
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(HANDOFF_SDC)} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error "reading $::env(HANDOFF_SDC): $message"
  }
  if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
    error "reading $::env(HANDOFF_SDC): $line"
  }

  # clock gates and clocks
  open_clock_gates
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      puts "handoff_check: [get_name $clock] is ideal in the SDC, propagated here"
      set_propagated_clock $clock
    }
  }

  # worst slacks
  set_cmd_units -time ns
  set rows [open $::env(HANDOFF_ROWS) w]
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e3} {
      error "no $check slack, the design has no constrained $check path"
    }
    puts $rows [join [list $::env(HANDOFF_LEVEL) $::env(HANDOFF_REVISION) $::env(HANDOFF_MODE) \
      $::env(HANDOFF_CORNER) $check [format %.6f $slack]] ,]
    report_checks -path_delay $side -digits 4
  }
  close $rows
} message]} {
  puts "handoff_check: $message"
  exit 1
}
puts "handoff_check: $::env(HANDOFF_SDC) read"
