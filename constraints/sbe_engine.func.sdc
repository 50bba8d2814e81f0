# Times in ps and loads in fF, the units of the ASAP7 libraries. Sign-off
# sets SIGNOFF_MODE to func or shift. Implementation runs leave it unset and
# get the functional clocks with scan_en and scan_mode free, so that shift
# paths are repaired for hold in the same runs.
if {![info exists sdc_mode]} {
  set sdc_mode flow
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}

set core_period 943.0
set fab_period 4000.0
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
  set fab_period 10000.0
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 100.0 [get_clocks fab_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls
if {$sdc_mode eq "func"} {
  # functional mode: scan_en and scan_mode are held low on the board
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # scan shift: scan_en high selects SI on every scan flop and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
  # scan_mode is high in both test modes
  set_case_analysis 1 [get_ports scan_mode]
}

# boundary electrical conditions
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their own delays get twice the derate.
# The coupling SRAMs are seen only where the partitions are read as RTL
# netlists (the early run); with the partition views they are inside them.
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
  }
}

# port groups
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set load_inputs [get_ports {cpl_valid cpl_data*}]

set core_scan_in {}
set core_scan_out {}
set fab_scan_in {}
set fab_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 14} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend fab_scan_in [get_ports "scan_in\[$chain\]"]
    lappend fab_scan_out [get_ports "scan_out\[$chain\]"]
  }
}

# port budgets
# Budgets count from the mean clock arrival at the top's own registers, once
# the tree is built. Scan shift gives every port 4 ns either way.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

set ahb_budget 1800.0
set load_in_budget 380.0
set ready_budget 420.0
set irq_budget 1600.0
set other_in_budget 380.0
set other_out_budget 420.0
if {$sdc_mode eq "shift"} {
  set ahb_budget 4000.0
  set load_in_budget 4000.0
  set ready_budget 4000.0
  set irq_budget 4000.0
  set other_in_budget 4000.0
  set other_out_budget 4000.0
}

# AHB-Lite slave, fabric clock
set_input_delay {*}$fab_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# interrupt, fabric clock
set_output_delay {*}$fab_outside -max $irq_budget [get_ports irq_done]
set_output_delay {*}$fab_outside -min 0.0 [get_ports irq_done]

# coupling load stream, core clock
set_input_delay {*}$core_outside -max $load_in_budget $load_inputs
set_input_delay {*}$core_outside -min 0.0 $load_inputs
set_output_delay {*}$core_outside -max $ready_budget [get_ports cpl_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cpl_ready]

# scan chains, each on the clock of its registers
set_input_delay {*}$core_outside -max $other_in_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $other_out_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay {*}$fab_outside -max $other_in_budget $fab_scan_in
set_input_delay {*}$fab_outside -min 0.0 $fab_scan_in
set_output_delay {*}$fab_outside -max $other_out_budget $fab_scan_out
set_output_delay {*}$fab_outside -min 0.0 $fab_scan_out

# scan_en and scan_mode reach registers of both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $other_in_budget $scan_controls
set_input_delay {*}$core_outside -min 0.0 $scan_controls
set_input_delay {*}$fab_outside -max $other_in_budget -add_delay $scan_controls
set_input_delay {*}$fab_outside -min 0.0 -add_delay $scan_controls

# Implementation runs only. scan_en and scan_mode change only in test, at
# the 10 ns shift clock, so their fanout trees get the shift budget here
# rather than a core period. Sign-off holds them constant in func and
# times them at 10 ns in shift.
if {$sdc_mode eq "flow"} {
  set_max_delay 6000.0 -from $scan_controls ;# shift period less the 4 ns shift input budget
}

# asynchronous resets and crossings
# Both resets are asynchronous at the pins and go only into the two-stage
# synchronizers of both domains. One core period bounds the wire, so that the
# two domains see a reset edge within a core cycle of each other.
set resets [get_ports {core_rst_n fab_rst_n}]
set_max_delay 943.0 -ignore_clock_latency -from $resets ;# reset pins reach only synchronizers
set_false_path -hold -from $resets ;# asynchronous reset pins have no hold relation to either clock

# Core and fabric clocks are asynchronous. Every crossing goes through
# cdc_bridge, whose request and acknowledge toggles are synchronized and whose
# address, data and flags are held until the other side has taken them. A
# bound of one core period keeps held data ahead of the synchronized toggle.
set_max_delay 943.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] ;# held data into the core synchronizers
set_max_delay 943.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] ;# held data into the fabric synchronizers
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk] ;# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk] ;# no hold relation between asynchronous clocks

unset sdc_mode
