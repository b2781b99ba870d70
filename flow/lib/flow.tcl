# Flow library

# Read the technology, the cells and the slow libraries
proc flow_read_views {} {
  global tech_lef cell_lefs macro_lefs liberty macro_liberty
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  foreach file $liberty(slow) {
    read_liberty $file
  }
  read_liberty $macro_liberty
}

# Read the constraints and the settings that timing and repair need
proc flow_read_constraints {} {
  global platform_dir pnr_dont_use
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl

  # Give M8 and M9 the resistance that the platform lacks and drop analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $pnr_dont_use
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    flow_routing_layers
  }
}

# Set the routing layers, which need the tracks of the floorplan
proc flow_routing_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the design of the step before
proc flow_open {input} {
  flow_read_views
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $::block
  }
  flow_read_constraints
}

# Print one line of figures for the step
proc flow_report {step} {
  set block [ord::get_db_block]
  if {[flow_is_placed]} {
    estimate_parasitics -placement
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "flow: %s cells %d area %.1f taps %d macros %.1f core %.1f utilization %.1f%% worst slack %.1f tns %.1f" \
    $step $cells $cell_area $taps $macro_area $core_area $utilization \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Save the database and its DEF, and the reports of the step
proc flow_save {step} {
  set dir $::env(FLOW_DIR)
  file mkdir $dir
  write_db $dir/$step.odb
  write_def $dir/$step.def
  flow_report $step
  report_worst_slack -max > $dir/$step.slack.rpt
  report_tns >> $dir/$step.slack.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout slew capacitance} -digits 1 > $dir/$step.paths.rpt
  report_design_area > $dir/$step.area.rpt
  report_cell_usage -verbose > $dir/$step.cells.rpt
}

# Tell whether the standard cells have places yet
proc flow_is_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      return [$inst isPlaced]
    }
  }
  return 0
}

# Find the instances of a master, such as the SRAMs
proc flow_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Convert between microns and database units
proc flow_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc flow_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
