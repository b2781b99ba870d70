# Check of a hand-off SDC

source $::env(FLOW_SETUP)
source scripts/port_timing.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set tolerance $::env(HANDOFF_TOLERANCE)
set label "check-handoff: $mode $corner"

# Time the routed block with the hand-off file alone
set scratch $sdc.scratch
port_timing_open $corner $::env(HANDOFF_LAYOUT) $::env(HANDOFF_SPEF) $sdc $scratch
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  puts "$label FAIL: $sdc brought in the sign-off's helper procs"
  exit 1
}
set handoff {}
foreach row [port_timing_table $scratch] {
  dict set handoff [lrange $row 0 1] [lrange $row 2 end]
}

# Read the block's own port timing
set block {}
set file [open $::env(HANDOFF_TABLE)]
foreach line [split [string trim [read $file]] "\n"] {
  dict set block [lrange $line 0 1] [lrange $line 2 end]
}
close $file

# Compare budgets and slack port by port
set failures {}
set budgeted 0
foreach side {setup hold} {
  set compared($side) 0
  set worst($side) 0.0
  set worst_port($side) none
}
dict for {key figures} $block {
  lassign $key port direction
  if {![dict exists $handoff $key]} {
    lappend failures "$direction $port is missing from the hand-off session"
    continue
  }
  lassign $figures block_budgets block_setup block_hold
  lassign [dict get $handoff $key] handoff_budgets handoff_setup handoff_hold
  if {[llength $block_budgets]} {
    incr budgeted
  }
  foreach budget $block_budgets {
    if {$budget ni $handoff_budgets} {
      lappend failures "$direction $port has no $budget budget in the hand-off"
    }
  }
  foreach budget $handoff_budgets {
    if {$budget ni $block_budgets} {
      lappend failures "$direction $port has a $budget budget that the block lacks"
    }
  }
  # An untimed port reads INF, which Tcl takes for a number
  foreach side {setup hold} block_slack [list $block_setup $block_hold] handoff_slack [list $handoff_setup $handoff_hold] {
    set block_timed [expr {[string is double -strict $block_slack] && abs($block_slack) < 1e20}]
    set handoff_timed [expr {[string is double -strict $handoff_slack] && abs($handoff_slack) < 1e20}]
    if {!$block_timed && !$handoff_timed} {
      continue
    }
    if {$block_timed != $handoff_timed} {
      lappend failures "$direction $port $side slack $handoff_slack in the hand-off, $block_slack in the block"
      continue
    }
    incr compared($side)
    set difference [expr {$handoff_slack - $block_slack}]
    if {$worst_port($side) eq "none" || abs($difference) > abs($worst($side))} {
      set worst($side) $difference
      set worst_port($side) $port
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s %s slack %.3f ps in the hand-off, %.3f ps in the block" \
        $direction $port $side $handoff_slack $block_slack]
    }
  }
}

# Report and judge
puts "$label $budgeted ports with budgets in the block's own run"
foreach side {setup hold} {
  puts [format "%s %s slack compared at %d ports, worst difference %+.4f ps (%s)" \
    $label $side $compared($side) $worst($side) $worst_port($side)]
}
if {!$budgeted || !$compared(setup) || !$compared(hold)} {
  lappend failures "nothing to compare"
}
foreach failure [lrange $failures 0 19] {
  puts "$label $failure"
}
if {[llength $failures] > 20} {
  puts "$label and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  puts "$label FAIL with [llength $failures] faults at a tolerance of $tolerance ps"
  exit 1
}
puts "$label PASS within $tolerance ps"
