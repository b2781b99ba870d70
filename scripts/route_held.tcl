# Route nets among held wiring

source flow/lib/flow.tcl
source $::env(FLOW_SETUP)
set held_start [clock milliseconds]
if {[info exists ::env(HELD_THREADS)]} {
  set_thread_count $::env(HELD_THREADS)
}
proc held_seconds {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Read the views and the scratch layout
set held_def $::env(HELD_DEF)
set held_out $::env(HELD_OUT)
set held_layers [expr {[info exists ::env(HELD_LAYERS)] ? $::env(HELD_LAYERS) : "M2-M4"}]
set held_report [file rootname $held_out].drc.rpt
flow_read_views
read_def $held_def
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed_nets $net
  }
}
puts "route-held: [llength $routed_nets] nets to route in $held_def, read in [held_seconds $held_start] s"
if {![llength $routed_nets]} {
  error "route-held: $held_def has no regular net to route"
}

# Keep the new wire within the layers
# A clock branch may take layers of its own, the tree's, where a long
# branch on the lower metals would slow the leaf's edge too much.
set signal_layers $held_layers
set clock_layers [expr {[info exists ::env(HELD_CLOCK_LAYERS)] ? $::env(HELD_CLOCK_LAYERS) : $held_layers}]
flow_routing_layers
lassign [split $held_layers -] bottom_layer top_layer

# Route globally, then in detail
set step_start [clock milliseconds]
global_route -verbose
puts "route-held: global route in [held_seconds $step_start] s"
set step_start [clock milliseconds]
detailed_route -output_drc $held_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "route-held: detailed route in [held_seconds $step_start] s"

# Sort what is left by the nets that it touches
# Marks between held wiring and blockages, pins or other held wiring were
# not made by this route. Marks between a branch and the held wire of its
# own net lie within one net in the layout, and the check of the spliced
# layout judges them.
set routed_names {}
foreach net $routed_nets {
  dict set routed_names [$net getName] 1
}
set violations 0
set held_only 0
set split_marks 0
set file [open $held_report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set nets {}
  set routed 0
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend nets $name
      incr routed [dict exists $routed_names $name]
    }
  }
  set bases [lsort -unique [lmap name $nets {regsub {__branch$} $name {}}]]
  if {!$routed} {
    incr held_only
  } elseif {[llength $bases] == 1 && [llength [lsort -unique $nets]] == 2} {
    incr split_marks
  } else {
    incr violations
  }
}
close $file
set antennas 0
foreach net $routed_nets {
  incr antennas [check_antennas -net [$net getName]]
}
puts "route-held: $violations violations of the new wire, $antennas antenna violations"
puts "route-held: not counted: $held_only marks on held wiring alone, $split_marks between a branch and its own held wire"

write_def $held_out
puts "route-held: wrote $held_out in [held_seconds $held_start] s"
if {$violations || $antennas} {
  error "route-held: the route is not clean"
}
