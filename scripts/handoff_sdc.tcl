source [file join [file dirname [info script]] handoff_gates.tcl]

# timing groups on output pins, throughout the kit
suppress_message STA 1212

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# committed constraints of the mode, on the built tree
# The held clock gates are opened as each sourced file ends, so that they
# are open once the case analysis is set and before the port budgets measure
# the tree.
set level [[ord::get_db_block] getName]
set mode $::env(HANDOFF_MODE)
set clock_tree_built 1
set sdc_mode $mode
cd $::env(HANDOFF_ROOT)
trace add execution source leave open_clock_gates
source constraints/$level.$mode.sdc
trace remove execution source leave open_clock_gates
set_propagated_clock [all_clocks]

# latencies as numbers
# write_sdc counts each port delay from the clock pin of the register that
# the budgets name (-reference_pin). That pin's clock arrival at this corner
# is added to each input delay and taken off each output delay, the late
# arrival for -max and the early one for -min as OpenSTA takes the
# reference pin, so that the file names no register of the tree.
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] \n]
close $file
file delete $written

set_cmd_units -time ps
set out [open $::env(HANDOFF_SDC) w]
set resolved 0
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line \
         -> command kind value before pin after]} {
    set side [expr {[string match "* -max*" " $before $after"] ? "max" : "min"}]
    if {![string match "* -$side*" " $before $after"]} {
      error "handoff_sdc: no -min or -max in: $line"
    }
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival] || $arrival <= 0} {
      error "handoff_sdc: no clock arrival at $pin"
    }
    set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    set line [format "%s %.4f %s%s" $command $value $before $after]
    incr resolved
  } elseif {[string match "*-reference_pin*" $line]} {
    error "handoff_sdc: unread reference pin in: $line"
  }
  puts $out $line
}
close $out
puts "handoff_sdc: $resolved port delays resolved against the clock arrival"
