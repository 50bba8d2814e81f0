# Abstract views of the routed level, one a session. VIEW is lef or the
# corner whose timing model is written, and CORNERS names that corner alone.
# With several corners loaded, every model would get the slow corner's
# clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl

set name $::env(DESIGN_NAME)
set view $::env(VIEW)
file mkdir $::env(VIEWS_DIR)

if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
  exit
}

if {$::env(CORNERS) ne $view} {
  utl::error FLW 971 "the $view model needs CORNERS=$view, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The final constraints less the input drivers, because write_timing_model
# adds the clock driver's delay to every arc and the top drives the ports
# itself. The derates stay in the model.
set final [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [open $::env(OBJECTS_DIR)/views_$view.sdc w]
set dropped 0
foreach line [split [read $final] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $constraints $line
}
close $final
close $constraints
if {!$dropped} {
  utl::error FLW 972 "no input driver found in 6_final.sdc"
}
read_sdc $::env(OBJECTS_DIR)/views_$view.sdc

write_timing_model -library_name ${name}_$view $::env(VIEWS_DIR)/${name}_$view.lib
