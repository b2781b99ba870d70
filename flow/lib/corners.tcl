# Timing modes and corners

# Time both modes at both corners on the built tree
# The step has read the slow libraries and the functional constraints
# already. Reading them again as mode func replaces that first reading.
# Scan shift is timed as well, so that hold repair sees its paths, which
# share one tester clock across both trees. The SRAM has one typical view,
# which serves both corners.
proc flow_read_corners {} {
  global liberty macro_liberty
  set ::clock_tree_built 1
  foreach file $liberty(fast) {
    read_liberty $file
  }
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $liberty(slow) [list $macro_liberty]]
    define_scene ${mode}_fast -mode $mode -liberty [concat $liberty(fast) [list $macro_liberty]]
  }
  set_mode func
}

# Print the worst setup and hold slack of each scene
proc flow_report_corners {step} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set figures {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
      lappend figures [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts "flow: $step $scene setup slack [lindex $figures 0] hold slack [lindex $figures 1]"
  }
}
