# Marlstone-PDOA functional mode

# Keep the clocks ideal until the tree is built
# Sign-off, and the flow once the tree stands, set clock_tree_built to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Define the core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Define the fabric clock
create_clock -name fab_clk -period 5000 [get_ports fab_clk]
set_clock_uncertainty -setup 150 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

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

# Hold scan off
# Shift is a mode of its own, so here every scan flop and clock gate takes
# its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Budget the sample ports on the west edge
set core_io [at_mean_arrival core_clk]
set sample_ports [get_ports {rxa_i[*] rxa_q[*] rxb_i[*] rxb_q[*] rx_valid}]
set_input_delay {*}$core_io -max 400 $sample_ports
set_input_delay {*}$core_io -min 0 $sample_ports

# Budget the result port on the east edge
set_input_delay {*}$core_io -max 500 [get_ports res_ready]
set_input_delay {*}$core_io -min 0 [get_ports res_ready]
set_output_delay {*}$core_io -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {res_valid res_data[*]}]

# Budget AHB-Lite on the north edge
set fab_io [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_io -max 2250 $ahb_inputs
set_input_delay {*}$fab_io -min 0 $ahb_inputs
set_output_delay {*}$fab_io -max 2250 $ahb_outputs
set_output_delay {*}$fab_io -min 0 $ahb_outputs

# Place the scan ports on the core clock
# Every chain starts and ends on a core flop. The delays are those of the
# shift mode, and the paths are cut below.
set_input_delay {*}$core_io -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_io -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {scan_out[*]}]

# Cut the scan inputs
# scan_in reaches only the scan inputs of the first flops, which scan_en at
# 0 deselects, so no functional path starts there.
set_false_path -from [get_ports {scan_in[*]}]

# Cut the scan outputs
# scan_out carries chain data only while shifting, and nothing reads it in
# this mode.
set_false_path -to [get_ports {scan_out[*]}]

# Bound the reset inputs
# Each reset reaches only the asynchronous pins of its own two-flop
# synchronizer. Assertion has no relation to either clock, so it is bounded
# to one core period, and its hold and removal are not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Bound the crossings from fabric to core
# The enable and the request enter two-flop synchronizers, and the
# configuration and the request's data are held until a synchronized
# qualifier loads them. The bound keeps every bit within one core period,
# so held data has settled before its qualifier arrives. The clocks are
# unrelated, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Bound the crossings from core to fabric
# The enable, the reset state and the acknowledge enter two-flop
# synchronizers, and the response data is held until the acknowledge is
# seen. The same one-period bound applies, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
