# Scan insertion by odb

# Connect a pin to a net, or to a new net of the given name
proc scan_connect {iterm net {name ""}} {
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  $iterm connect $net
  return $net
}

# Replace each plain flop with its scan twin, keeping name, place and nets
proc scan_swap_flops {pattern twin_format scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $pattern $master_name -> size vt]} {
      continue
    }
    set twin [$db findMaster [format $twin_format $size $vt]]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master_name"
    }

    # Note the connections, then rebuild the instance on the twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$placed} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin in {A CLK}} {
          set source $input
        }
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Order points along a snake of horizontal strips
proc scan_snake {points strip} {
  set ordered {}
  set rows [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend rows [expr {int(floor($y / $strip))}] $point
  }
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Split points into clusters of at most size, by halving the longer side
proc scan_clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_clusters [lrange $sorted $half end] $size]]
}

# Collect the pins behind a net's buffers and inverters, removing these
proc scan_unbuffer {net sinks_name inverted} {
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        scan_unbuffer $output sinks [expr {$inverted ^ [string match INV* $master]}]
        odb::dbNet_destroy $output
      }
    } else {
      if {$inverted} {
        error "scan: [$inst getName] sees the inverted scan enable"
      }
      $iterm disconnect
      lappend sinks $iterm
    }
  }
}

# Drive every load of a port's net through a tree of buffers by place
# Buffers that placement put on the net are taken out first, so the tree
# is the same whatever the placer did.
proc scan_buffer_tree {port master fanout} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $master]
  set root [[$block findBTerm $port] getNet]

  set pins {}
  scan_unbuffer $root pins 0
  set sinks {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  puts "scan: $port drives [llength $sinks] pins"

  set level 0
  set count 0
  while {[llength $sinks] > $fanout} {
    set inputs {}
    foreach cluster [scan_clusters $sinks $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster])}]
      set inst [odb::dbInst_create $block $buffer ${port}_tree_${level}_$count]
      set net [odb::dbNet_create $block ${port}_tree_net_${level}_$count]
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend inputs [list $x $y [$inst findITerm A]]
      incr count
    }
    set sinks $inputs
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 2] connect $root
  }
  puts "scan: $port tree of $count buffers in $level levels"
}

# Remove a net that nothing reads, and the cells that only drove it
proc scan_remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    scan_remove_unread $input
  }
}

# Stitch the scan flops into chains of equal length by place
proc scan_stitch {chains domains strip not_last lockup_master report} {
  set block [ord::get_db_block]
  set lockup [[ord::get_db] findMaster $lockup_master]

  # Collect the scan flops by clock domain
  set by_domain [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set domain [scan_clock_port [$inst findITerm CLK]]
    if {$domain ni $domains} {
      error "scan: [$inst getName] is clocked from '$domain'"
    }
    set box [$inst getBBox]
    dict lappend by_domain $domain [list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]] $inst $domain]
  }

  # Order each domain along a snake of its own
  set main [lindex $domains 0]
  set other {}
  foreach domain $domains {
    set flops [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : {}}]
    puts "scan: [llength $flops] flops on $domain"
    if {$domain eq $main} {
      set order [scan_snake $flops $strip]
    } else {
      lappend other {*}[scan_snake $flops $strip]
    }
  }

  # Lengths that differ by at most one flop
  set total [expr {[llength $order] + [llength $other]}]
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
  }

  # Host the other domains' flops in the middle of the last chains
  # Each chain then starts and ends in the main domain, so the scan ports
  # stay on one clock, and every change of domain gets a lockup latch.
  set hosts 0
  set room 0
  while {$room < [llength $other] && $hosts < $chains} {
    incr hosts
    incr room [expr {[lindex $lengths end-[expr {$hosts - 1}]] - 2}]
  }
  set guests [lrepeat $chains 0]
  set left [llength $other]
  for {set host 0} {$host < $hosts} {incr host} {
    set chain [expr {$chains - $hosts + $host}]
    set share [expr {($left + $hosts - $host - 1) / ($hosts - $host)}]
    lset guests $chain $share
    incr left -$share
  }

  # Cut the snakes into chains
  set cut {}
  set next_main 0
  set next_other 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [lindex $lengths $chain]
    set guest [lindex $guests $chain]
    set head [expr {($length - $guest) / 2}]
    set tail [expr {$length - $guest - $head}]
    set members [lrange $order $next_main [expr {$next_main + $head - 1}]]
    lappend members {*}[lrange $other $next_other [expr {$next_other + $guest - 1}]]
    lappend members {*}[lrange $order [expr {$next_main + $head}] [expr {$next_main + $head + $tail - 1}]]
    incr next_main [expr {$head + $tail}]
    incr next_other $guest

    # Keep a synchronizer's first stage off the end of a chain
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [regexp $not_last [[lindex $members $last 2] getName]]} {
      set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
      incr last -1
    }
    lappend cut $members
  }

  # Connect each chain from its scan input to its scan output
  set file [open $report w]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $net
    }
    set previous ""
    set position 0
    foreach member [lindex $cut $chain] {
      lassign $member x y inst domain

      # Insert a lockup latch where the chain changes clock domain
      if {$previous ne "" && $domain ne [lindex $previous 3]} {
        lassign $previous px py pinst pdomain
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$position"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$pinst findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$position"]
        [$latch findITerm Q] connect $net
        $latch setLocation [flow_dbu [expr {($x + $px) / 2}]] [flow_dbu [expr {($y + $py) / 2}]]
        $latch setPlacementStatus PLACED
        puts $file "chain $chain position $position lockup [$latch getName] $pdomain $domain"
        incr lockups
        incr position
      }

      [$inst findITerm SI] connect $net
      set net [scan_connect [$inst findITerm QN] [[$inst findITerm QN] getNet] "scan_q_[$inst getName]"]
      puts $file "chain $chain position $position flop [$inst getName] $domain inverting"
      set previous $member
      incr position
    }

    # Take the scan output off its tie cell and onto the last flop
    set tied [$output getNet]
    if {$tied ne "NULL"} {
      $output disconnect
      scan_remove_unread $tied
    }
    $output connect $net
    puts "scan: chain $chain has [llength [lindex $cut $chain]] flops"
  }
  close $file
  puts "scan: $total flops in $chains chains, $lockups lockup latches"
}
