# Port timing of the routed block

# Read the routed block at one corner, then one SDC
# The parasitics go in ahead of the constraints, as in sign-off, so that
# the budgets that follow the tree are placed on the routed clock arrival.
proc port_timing_open {corner layout spef sdc scratch} {
  global tech_lef cell_lefs macro_lefs liberty macro_liberty
  suppress_message STA 1212
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }

  # Drop the condition of the clock gates' falling arc
  # With scan_en held at 1 the condition is always true, and the timer
  # then turns off the gate's other arc, so no rising edge reaches the
  # chains in shift. Sign-off reads a copy mended alike.
  file mkdir $scratch.lib
  foreach file $liberty($corner) {
    if {[file extension $file] eq ".lib"} {
      set input [open $file]
      set text [read $input]
      close $input
      if {[regsub -all {(combinational_fall;\s*)when : "[^"]*";} $text {\1} text]} {
        set file $scratch.lib/[file tail $file]
        set output [open $file w]
        puts -nonewline $output $text
        close $output
      }
    }
    read_liberty $file
  }
  file delete -force $scratch.lib
  read_liberty $macro_liberty
  read_def $layout
  read_spef $spef
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Collect the port delays that the timer holds
# write_sdc gives them one port, clock and side a line, whatever form the
# SDC had. The result maps port and direction to its clock/side words.
proc port_timing_budgets {scratch} {
  write_sdc -digits 6 $scratch.sdc
  set budgets {}
  set file [open $scratch.sdc]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp { -(max|min) } $line -> side]
        || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
      close $file
      error "port_timing: unread line in $scratch.sdc: $line"
    }
    dict lappend budgets [list $port $direction] $clock/$side
  }
  close $file
  file delete $scratch.sdc
  return $budgets
}

# Find the worst slack of the paths that start or end at a port
# A port that reaches nothing still has a slack property, which belongs to
# no path, so only the paths themselves count. A port without any reads INF.
proc port_timing_slack {direction port side} {
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst INF
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Tabulate every data port: its budgets and its setup and hold slack
proc port_timing_table {scratch} {
  set budgets [port_timing_budgets $scratch]
  set rows {}
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      set key [list $name $direction]
      set words [expr {[dict exists $budgets $key] ? [lsort -unique [dict get $budgets $key]] : {}}]
      lappend rows [list $name $direction $words \
        [port_timing_slack $direction $port max] [port_timing_slack $direction $port min]]
    }
  }
  return $rows
}
