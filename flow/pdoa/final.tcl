# pdoa final views

set dir $::env(FLOW_DIR)
set ::clock_tree_built 1

# Extract the routed wires and time both modes at both corners on them
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$flow_part eq "views"} {
  source flow/lib/corners.tcl
  flow_read_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/$block.spef
  read_spef $dir/$block.spef
  flow_report_corners $flow_step
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -sort_by_slack -group_path_count 10 \
      -fields {fanout slew capacitance} -digits 1 > $dir/$flow_step.$scene.paths.rpt
  }
  report_clock_latency > $dir/$flow_step.latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$flow_step.electrical.rpt

  # Write the netlist without fill and taps, and the abstract
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $dir/$block.v
  write_abstract_lef -bloat_occupied_layers $dir/$block.lef
}

# Write the timing view of one corner
# The session times that corner alone, from constraints without driving
# cells, so the view carries neither another corner's delays nor the
# clock port's driver.
if {$flow_part eq "model"} {
  set corner $::env(FLOW_CORNER)
  if {$corner ne "slow"} {
    foreach file $liberty($corner) {
      read_liberty $file
    }
  }
  define_scene $corner -liberty [concat $liberty($corner) [list $macro_liberty]]
  read_sdc $::env(FLOW_SDC)
  read_spef $dir/$block.spef
  write_timing_model -scene $corner -library_name ${block}_$corner $dir/${block}_$corner.lib
  puts "final: timing view $dir/${block}_$corner.lib"

  # Report leakage at the typical corner
  if {$corner eq "typical"} {
    report_power > $dir/power_typical.rpt
  }
}
