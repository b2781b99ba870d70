# Hand-off SDC of one mode and corner

source $::env(FLOW_SETUP)
source scripts/port_timing.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set block_sdc $::env(HANDOFF_BLOCK_SDC)
set helper /opt/signoff/sdc.tcl

# Time the routed block with its own constraints
set scratch $::env(HANDOFF_TABLE).scratch
port_timing_open $corner $::env(HANDOFF_LAYOUT) $::env(HANDOFF_SPEF) $block_sdc $scratch

# Record its port timing for the check
set table [open $::env(HANDOFF_TABLE) w]
foreach row [port_timing_table $scratch] {
  puts $table $row
}
close $table
puts "handoff: $mode $corner port timing of the block's own constraints in $::env(HANDOFF_TABLE)"

# Read the block's constraints as text
set file [open $block_sdc]
set source_lines [split [string trimright [read $file]] "\n"]
close $file
set title [lindex $source_lines 0]
if {![string match "# *" $title]} {
  error "handoff: $block_sdc does not begin with a title"
}

# Find the clocks whose budgets follow the tree
# Each is named once, as 'set NAME [at_mean_arrival CLOCK]', and that
# variable still holds the reference pin that the budgets used.
set references {}
foreach line $source_lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    continue
  }
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {[lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock || $at < 0} {
    error "handoff: $clock has no reference pin in $variable ($words), so its tree is not built"
  }
  set pin [lindex $words [expr {$at + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $clock]
  dict set references $variable [list $clock [get_full_name $pin] $early $late $mean]
  puts [format "handoff: %s %s %s mean arrival %.3f ps, reference %s early %.3f late %.3f ps" \
    $mode $corner $clock $mean [get_full_name $pin] $early $late]
}
if {![dict size $references]} {
  error "handoff: $block_sdc places no budget at the mean clock arrival"
}

# Write the budgets as plain delays from the clock's edge
# An input delay moves later by the reference arrival, and an output delay
# earlier by it. The late arrival serves -max and the early one -min,
# which is how the timer reads a reference pin.
set lines {}
foreach line [lrange $source_lines 1 end] {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
    if {$path ne $helper} {
      error "handoff: $block_sdc sources $path, which the hand-off cannot carry"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+} $line]} {
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line \
        -> indent command variable side budget rest]} {
    if {![dict exists $references $variable] || ![string is double -strict $budget]} {
      error "handoff: cannot convert: $line"
    }
    lassign [dict get $references $variable] clock pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    set line [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $rest]
    puts "handoff: $mode $corner $command $clock -$side $budget becomes [format %.3f $delay]"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
    error "handoff: cannot convert: $line"
  }
  if {$line eq "" && [llength $lines] && [lindex $lines end] eq ""} {
    continue
  }
  lappend lines $line
}

# Resolve the tree switch, since the figures hold on the built tree only
# The block's test of clock_tree_built and the comment above it go, and the
# commands that the built tree selects stay, so the file is plain SDC.
set plain {}
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {[regexp {^if \{!\[info exists ::clock_tree_built\]\} \{$} $line]} {
    while {[llength $plain] && [string match "#*" [lindex $plain end]]} {
      set plain [lrange $plain 0 end-1]
    }
    incr index 3
    if {[lindex $lines [expr {$index - 1}]] ne "\}"} {
      error "handoff: unexpected test of clock_tree_built in $block_sdc"
    }
    continue
  }
  if {$line eq "if \{\$::clock_tree_built\} \{"} {
    incr index
    while {[lindex $lines $index] ne "\}"} {
      if {$index >= [llength $lines]} {
        error "handoff: unclosed test of clock_tree_built in $block_sdc"
      }
      lappend plain [string trimleft [lindex $lines $index]]
      incr index
    }
    incr index
    continue
  }
  if {[string match "*clock_tree_built*" $line] && ![string match "#*" $line]} {
    error "handoff: cannot resolve: $line"
  }
  if {$line eq "" && [llength $plain] && [lindex $plain end] eq ""} {
    incr index
    continue
  }
  lappend plain $line
  incr index
}
set lines $plain

# Write the hand-off file
set out [open $::env(HANDOFF_OUT) w]
puts $out "$title, hand-off at the $corner corner"
puts $out ""
puts $out "# Time the routed block on its clock tree"
puts $out "# Each port delay below counts from the edge of its clock at the clock"
puts $out "# port, and already holds the tree's arrival at a register near the mean"
puts $out "# of that clock's registers at this corner (late for -max, early for"
puts $out "# -min). It holds only for this layout, with propagated clocks."
puts $out ""
puts $out "# Reference registers at this corner, in ps"
dict for {variable reference} $references {
  lassign $reference clock pin early late mean
  puts $out [format "#   %s mean %.3f, %s early %.3f late %.3f" $clock $mean $pin $early $late]
}
puts $out [join $lines "\n"]
close $out
puts "handoff: $mode $corner wrote $::env(HANDOFF_OUT)"
