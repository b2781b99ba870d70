# pdoa routing

# Time both modes at both corners
source flow/lib/corners.tcl
flow_read_corners
set_wire_rc -clock -layer M5
set dir $::env(FLOW_DIR)

# Leave a quarter of each routing layer to the detailed router
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally, then repair on the routes' parasitics
# Setup repair aims past zero by what extraction usually adds, and hold
# keeps a margin for the fast corner's extracted wires.
if {$flow_part eq "global"} {
  global_route -verbose -congestion_report_file $dir/congestion.rpt
  estimate_parasitics -global_routing
  flow_report_corners $flow_step

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 10
  # Where the settings give the macros' clock pins a hold uncertainty of
  # their own, the paths into the macros are repaired against it, and the
  # constraints' own uncertainty holds again afterwards
  if {[info exists macro_hold_uncertainty]} {
    set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name==$macro_master"] -filter "name==clk"]
    set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
  }
  repair_timing -hold -hold_margin 15
  if {[info exists macro_hold_uncertainty]} {
    unset_clock_uncertainty -hold $macro_clock_pins
  }
  detailed_placement
  global_route -end_incremental -verbose -congestion_report_file $dir/congestion_repaired.rpt

  estimate_parasitics -global_routing
  flow_report_corners $flow_step
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout slew capacitance} -digits 1 \
    > $dir/$flow_step.routed_paths.rpt
}

# Fill the rows and route in detail
# Every row is filled, as the kit's rules ask, each gap with cells of its
# neighbours' threshold implant. Decap cells come first, so the gaps near
# busy cells also hold charge for the rails.
if {$flow_part eq "detail"} {
  set fill_cells {}
  foreach vt $vt_tags {
    foreach size {10 6 4 2 1} {
      lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  global_connect
  check_placement

  detailed_route -output_drc $dir/$flow_step.drc.rpt -droute_end_iter 64 -verbose 1
  set file [open $dir/$flow_step.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "route: $violations violations after detailed routing"
}
