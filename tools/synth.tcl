# Synthesis with gatesyn

# Take the settings from the block's setup file and the make include
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT)
source $::env(FLOW_SETUP)

set_thread_count $::env(THREADS)

# Read the slow libraries, the SRAM last since the first sets the units
foreach file $liberty(slow) {
  read_liberty $file
}
read_liberty $macro_liberty
set_dont_use $synth_dont_use

# Read the physical views for wire estimates
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
flow_source $platform_dir/setRC.tcl

# Keep every register of the RTL under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$sources

# Keep the instantiated clock gates, also those held open
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
puts "synthesis: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

# Build for the constraints
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_results
