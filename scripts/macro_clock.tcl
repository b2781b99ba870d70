# Clock edges and loop margins at the macros

source $::env(FLOW_SETUP)
set corner $::env(MACRO_CORNER)

# Limits, each judged where it binds: setup and the macro's edge against
# its sum registers at the slow corner, hold at the fast one
set checked [expr {[info exists ::env(MACRO_CHECK)] && $::env(MACRO_CHECK)}]
set min_setup $::env(MACRO_MIN_SETUP)
set min_hold $::env(MACRO_MIN_HOLD)

# Read a routed layout at one corner, with its extracted wires
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file $liberty($corner) {
  read_liberty $file
}
read_liberty $macro_liberty
read_def $::env(MACRO_DEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
read_spef $::env(MACRO_SPEF)

# Take each clock pin's latency midway between its early and late
# arrival, as the clock-tree check does
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Worst path of one side through a list of pins, as slack and endpoint
proc worst {side ends} {
  set path [lindex [find_timing_paths -path_delay $side {*}$ends -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "macro-clock: no $side path [lindex $ends 0] [get_full_name [lindex $ends 1 0]]"
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Each macro: the latency of the rising edge and its slew at the clock
# pin, the cell that drives the pin, the mean latency of its chain's sum
# registers, the worst setup of the paths that leave the pin (the read
# half of the read-modify-write loop) and the worst hold of the paths
# into its write data
set macros [lsort [lmap cell [get_cells -filter "ref_name==$macro_master"] {get_full_name $cell}]]
if {[llength $macros] != 8} {
  error "macro-clock: [llength $macros] macros of $macro_master, not 8"
}
set failed 0
set worst_setup 1e30
set worst_hold 1e30
foreach name $macros {
  set cell [get_cells $name]
  set pin [get_pins -of_objects $cell -filter "name==clk"]
  set arrival [latency $pin]
  set slew [get_property $pin slew_max_rise]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set driver_cell [get_cells -of_objects $driver]
  set sums [get_pins -quiet [regsub {\.g_bank.*$} $name {}].sum_*/CLK]
  if {![llength $sums]} {
    error "macro-clock: no sum register found for $name"
  }
  set sum_mean [expr {[tcl::mathop::+ {*}[lmap sum $sums {latency $sum}]] / [llength $sums]}]
  lassign [worst max [list -from $pin]] setup setup_end
  lassign [worst min [list -to [get_pins -of_objects $cell -filter "name=~wd_in*"]]] hold hold_end
  set enable ""
  if {[string match ICG* [get_property $driver_cell ref_name]]} {
    lassign [worst max [list -to [get_pins -of_objects $driver_cell -filter "name==ENA"]]] enable_setup
    set enable [format ", gate enable setup %.1f ps" $enable_setup]
  }
  puts [format "macro-clock: %s %s clock %.1f ps slew %.1f ps from %s (%s), sum registers %.1f ps, read setup %.1f ps to %s, write data hold %.1f ps at %s%s" \
    $corner $name $arrival $slew [get_full_name $driver_cell] [get_property $driver_cell ref_name] $sum_mean \
    $setup $setup_end $hold $hold_end $enable]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  if {$checked && $corner eq "slow" && $arrival > $sum_mean} {
    puts [format "macro-clock: FAIL %s clocked %.1f ps after its sum registers" $name [expr {$arrival - $sum_mean}]]
    incr failed
  }
}
puts [format "macro-clock: %s worst read setup %.1f ps, worst write data hold %.1f ps" $corner $worst_setup $worst_hold]
if {$checked && $corner eq "slow" && $worst_setup < $min_setup} {
  puts [format "macro-clock: FAIL read setup %.1f ps below %.1f ps" $worst_setup $min_setup]
  incr failed
}
if {$checked && $corner eq "fast" && $worst_hold < $min_hold} {
  puts [format "macro-clock: FAIL write data hold %.1f ps below %.1f ps" $worst_hold $min_hold]
  incr failed
}
if {$failed} {
  error "macro-clock: $corner $failed checks failed"
}
if {$checked} {
  puts "macro-clock: $corner PASS"
}
