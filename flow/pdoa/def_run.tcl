# Flow step from a DEF

# Take the step, its script, its part and its layout from make
set flow_step $::env(FLOW_STEP)
set flow_part $::env(FLOW_PART)
puts "flow: step $flow_step from $::env(FLOW_INPUT)"
set flow_start [clock seconds]

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source $::env(FLOW_SETUP)

# Open the layout that a step outside the database wrote
flow_read_views
read_def $::env(FLOW_INPUT)
flow_read_constraints
source $::env(FLOW_SCRIPT)

global_connect
if {$::env(FLOW_CHECK) > 0} {
  flow_check_placed $flow_step [expr {$::env(FLOW_CHECK) > 1}]
}

flow_save $flow_step
puts "flow: step $flow_step done in [expr {[clock seconds] - $flow_start}] s"
