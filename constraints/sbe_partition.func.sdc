# Times in ps and loads in fF, the units of the ASAP7 libraries. Sign-off
# sets SIGNOFF_MODE to func or shift. Implementation runs leave it unset and
# get the functional clock with scan_en free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}

set period 943.0
if {$sdc_mode eq "shift"} {
  set period 10000.0
}

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# scan controls
# scan_mode is not read inside the partition, so only scan_en is held.
if {$sdc_mode eq "func"} {
  # functional mode: the top holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # scan shift: scan_en high selects SI on every scan flop and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Implementation leaves scan_en free only for the hold repair of shift
  # paths. Its own setup is not timed, because both sign-off modes hold it.
  set_false_path -setup -from [get_ports scan_en]
}

# boundary electrical conditions
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their own delays get twice the derate.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets
# Every port is registered on both sides of the boundary. The top's side of
# each port path gets 60 % of the period and the partition keeps the rest,
# less the setup uncertainty. Budgets count from the mean clock arrival at
# the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [expr {round(0.6 * $period)}]

set_input_delay {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

unset sdc_mode
