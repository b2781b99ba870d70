# Marlstone-PDOA scan shift mode

# Keep the clocks ideal until the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Define the tester clock on both clock ports
# One 100 MHz tester clock drives both ports in phase, so it is one clock
# here and the chains are timed across the two trees. Lockup latches give
# the hold where a chain passes from one tree to the other.
create_clock -name scan_clk -period 10000 [get_ports {core_clk fab_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM twice as much
# Its Liberty is a typical view only, for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Hold scan on
# This mode times the shift alone, so every scan flop and clock gate takes
# its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Budget every port against the tester
set tester_io [at_mean_arrival scan_clk]
set_input_delay {*}$tester_io -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$tester_io -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester_io -max 3000 [all_outputs]
set_output_delay {*}$tester_io -min 0 [all_outputs]
