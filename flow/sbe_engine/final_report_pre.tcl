# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# weak hold cells on long wires
# A delay cell drives little. In top-r12h one at u_part0/scan_in[5] read
# 347.9 ps of slew at SS in sign-off (limit 320). Each delay cell whose
# output reads over 290 ps on the routed wires takes its low-threshold twin,
# whose footprint and pins are the same, so no wire changes. The parasitics
# come from a session of their own, because extraction reorders the wires of
# the database it runs in.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set extract $::env(OBJECTS_DIR)/final_pre_extract.tcl
set file [open $extract w]
puts $file "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $::env(OBJECTS_DIR)/final_pre.spef"
close $file
exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $extract >@ stdout 2>@ stderr
read_spef $::env(OBJECTS_DIR)/final_pre.spef
set_propagated_clock [all_clocks]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(HB[1-4]xp67_ASAP7_75t)_R$} $master -> stem]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/Y]
  if {![llength $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 290.0} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_L]
    utl::info FLW 995 "final: [$inst getName] $master to ${stem}_L, slew [format %.1f $slew] ps"
    incr swapped
  }
}
utl::info FLW 996 "final: $swapped delay cells swapped to low threshold"
