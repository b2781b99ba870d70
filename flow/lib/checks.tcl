# Checks of a placed step

# List the scan inputs that only a scan_in port reaches, through repeaters
proc check_scan_port_loads {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $found
}

# Fail the step on an unconstrained endpoint, an illegal macro or an
# unconnected supply. The grid's own check needs legal rows, so it comes
# with the detailed placement alone.
proc flow_check_placed {step legal} {
  set block [ord::get_db_block]
  set faults 0

  # Require a timed path at every endpoint but the first scan input of each
  # chain, which the scan_in false paths leave untimed on purpose
  set report $::env(FLOW_DIR)/$step.unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set expected [check_scan_port_loads]

  # Leave out inputs that drive nothing, which the timer lists once their
  # delays count from a register's clock pin
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend expected [$bterm getName]
    }
  }
  set unexpected {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && $pin ni $expected} {
      lappend unexpected $pin
    }
  }
  close $file
  puts "check: [llength $unexpected] unconstrained endpoints beside the [llength $expected] scan inputs and unread ports"
  if {[llength $unexpected]} {
    puts "check: unconstrained [lrange $unexpected 0 9]"
    incr faults
  }

  # Require every macro fixed, inside the core and clear of the others
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      puts "check: macro [$inst getName] is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro [$inst getName] lies outside the core"
      incr faults
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        puts "check: macro [$inst getName] overlaps another"
        incr faults
      }
    }
    lappend boxes $box
  }
  puts "check: [llength $boxes] macros placed"

  # Require every supply pin on its net, and both nets joined in one grid
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  puts "check: $open supply pins unconnected"
  if {$open} {
    incr faults
  }
  if {$legal} {
    foreach net {VDD VSS} {
      if {[check_power_grid -net $net]} {
        puts "check: $net reaches every cell"
      } else {
        puts "check: $net grid is broken"
        incr faults
      }
    }
  }

  if {$faults} {
    error "check: $step failed $faults checks"
  }
}
