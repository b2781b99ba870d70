# pdoa placement

# Spread the cells with timing weights
if {$flow_part eq "global"} {
  global_placement -timing_driven -density $placement_density
}

# Buffer the ports, then repair slew, load and setup on the placement
if {$flow_part eq "repair"} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs
  repair_design
  estimate_parasitics -placement
  repair_timing -setup
}

# Legalize and refine
if {$flow_part eq "detail"} {
  detailed_placement
  improve_placement
  check_placement
  estimate_parasitics -placement
  write_verilog -remove_cells [list $tap_master] $::env(FLOW_DIR)/$block.v
}
