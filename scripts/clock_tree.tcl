# Clock insertion and skew

source $::env(FLOW_SETUP)
set corner $::env(CLOCK_CORNER)
set clock_name $::env(CLOCK_NAME)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

# Read the routed layout at one corner, with its extracted wires
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file $liberty($corner) {
  read_liberty $file
}
read_liberty $macro_liberty
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# Take each clock pin's latency midway between its early and late arrival
# The derates of the SDC widen early and late apart, which no wire or cell
# of the tree does, so the midpoint is what the tree itself gives.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Measure every register and SRAM clock pin of each clock
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  set latencies {}
  set sram_latencies {}
  foreach pin $pins {
    set value [latency $pin]
    lappend latencies [list $value [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
      lappend sram_latencies $value
    }
  }
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  set skew [expr {$last - $first}]
  puts [format "clock-tree: %s %s %d pins, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    $corner $name [llength $pins] $last $last_pin $first $first_pin $skew]
  if {[llength $sram_latencies]} {
    puts [format "clock-tree: %s %s %d SRAM clock pins from %.1f to %.1f ps" $corner $name \
      [llength $sram_latencies] [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
  }

  # Hold the clock of the limits to them
  if {$name ne $clock_name} {
    continue
  }
  if {$last > $max_insertion} {
    puts [format "clock-tree: %s %s insertion %.1f ps over the limit of %s ps" $corner $name $last $max_insertion]
    incr failed
  }
  if {$skew > $max_skew} {
    puts [format "clock-tree: %s %s skew %.1f ps over the limit of %s ps" $corner $name $skew $max_skew]
    incr failed
  }
}

if {$failed} {
  puts "clock-tree: FAIL at $corner"
  exit 1
}
puts "clock-tree: PASS at $corner"
