# Flow step

# Take the step, its script, its part and its input from make
set flow_step $::env(FLOW_STEP)
set flow_part $::env(FLOW_PART)
puts "flow: step $flow_step from $::env(FLOW_INPUT)"
set flow_start [clock seconds]

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source $::env(FLOW_SETUP)

flow_open $::env(FLOW_INPUT)
source $::env(FLOW_SCRIPT)

# Join the supply pins of the cells that the step added
global_connect

# Check a placed step before it is saved, so that a failed step is redone
if {$::env(FLOW_CHECK) > 0} {
  flow_check_placed $flow_step [expr {$::env(FLOW_CHECK) > 1}]
}

flow_save $flow_step
puts "flow: step $flow_step done in [expr {[clock seconds] - $flow_start}] s"
