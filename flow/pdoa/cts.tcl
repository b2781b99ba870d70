# pdoa clock tree

source flow/lib/corners.tcl
set block_db [ord::get_db_block]

if {$flow_part eq "tree"} {

  # Price clock wires as M5
  # The platform's clock estimate is close to M2's resistance, and the tree
  # runs on M4 to M7.
  set_wire_rc -clock -layer M5

  # Take the SRAM clock pins off the clock
  # The tree builder would put the eight banks on a macro tree of their own,
  # clocked well before the registers. They are hung on the register tree
  # once it stands.
  # Where each macro has a clock gate of its own (macro_gate_master in the
  # settings), the gate's clock input comes off instead, and the gate keeps
  # driving its macro's pin.
  set srams [flow_instances_of $macro_master]
  set macro_gates {}
  foreach inst $srams {
    if {[info exists macro_gate_master]} {
      set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      if {[[$gate getMaster] getName] ne $macro_gate_master} {
        error "cts: [$inst getName] is clocked by [$gate getName], not by a $macro_gate_master"
      }
      [$gate findITerm CLK] disconnect
      dict set macro_gates $inst $gate
    } else {
      [$inst findITerm clk] disconnect
    }
  }

  # Build the trunk of core_clk
  # One buffer sits at the pin in the north-east corner, and one wire runs
  # from it to the centre line and west along it to the east end of the
  # bank rows, where the second buffer roots the tree. The branches from
  # there reach the bank rows to the west and the logic to the east.
  set pin_box [[lindex [[$block_db findBTerm core_clk] getBPins] 0] getBBox]
  set core [$block_db getCoreArea]
  set trunk_top [expr {[flow_um [$pin_box yMin]] - 6.0}]
  set trunk_east [expr {[flow_um [$pin_box xMin]] - 2.0}]
  set centre [expr {[flow_um [expr {([$core yMin] + [$core yMax]) / 2}]]}]
  set bank_east 0.0
  foreach inst $srams {
    set bank_east [expr {max($bank_east, [flow_um [[$inst getBBox] xMax]])}]
  }
  set trunk_points [list [list $trunk_east $trunk_top] [list [expr {$bank_east + 2.0}] $centre]]

  set trunk_cell BUFx16f_ASAP7_75t_L
  set clock_net [$block_db findNet core_clk]
  set loads [$clock_net getITerms]
  set master [[ord::get_db] findMaster $trunk_cell]
  set net $clock_net
  set trunk {}
  foreach point $trunk_points {
    set index [llength $trunk]
    set inst [odb::dbInst_create $block_db $master clock_trunk_$index]
    lappend trunk $inst
    set output [odb::dbNet_create $block_db clock_trunk_net_$index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lassign $point x y
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set tree_root [$net getName]
  puts [format "cts: trunk %s from the pin to %.1f %.1f" $tree_root {*}[lindex $trunk_points end]]

  # Keep the trunk as built, on wide wires
  detailed_placement
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach inst $trunk {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set input [[$inst findITerm A] getNet]
    assign_ndr -ndr clock_trunk -net [$input getName]
    set_dont_touch [get_nets [$input getName]]
  }

  # Build the trees of both clocks from LVT buffers
  # The bound on skew keeps the tree builder from spending skew on paths.
  set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  clock_tree_synthesis -buf_list $clock_cells -root_buf $trunk_cell -max_skew 30

  # Hang each SRAM clock pin on the register tree
  # A buffer beside the pin is fed from the tree net, among those above
  # the nearest register leaf, that clocks the bank closest to the mean
  # arrival at the registers. The pins lie at the far ends of the bank
  # rows, so the lowest level of the tree would clock the banks late.
  set leaves {}
  set tree_buffers {}
  foreach inst [$block_db getInsts] {
    if {![string match clkbuf_*_$tree_root [$inst getName]]} {
      continue
    }
    lappend tree_buffers $inst
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      set load [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} $load]} {
        lappend leaves $inst
        break
      }
    }
  }
  proc mean_arrival {clock} {
    estimate_parasitics -placement
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }
  set_propagated_clock [all_clocks]
  set target [mean_arrival core_clk]
  puts [format "cts: registers of core_clk clocked at %.1f ps on average" $target]

  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set gate_feeds {}
  set gate_starts {}
  set gate_reach {}
  set sum_base {}
  if {[dict size $macro_gates]} {
    # The far banks' gates hang on the tree's upper nets with long wires,
    # and one net may feed several, so the buffers of the tree's first
    # three levels take the strongest size of the tree's cells: with the
    # sizes that the tree builder chose, the search below left two far
    # banks 28 and 30 ps after their sum registers
    set upsized 0
    foreach other $tree_buffers {
      if {[regexp {^clkbuf_[012]_} [$other getName]] && [[$other getMaster] getName] ne [lindex $clock_cells end]} {
        $other swapMaster [[ord::get_db] findMaster [lindex $clock_cells end]]
        incr upsized
      }
    }
    puts "cts: $upsized buffers of the tree's first three levels take [lindex $clock_cells end]"
    estimate_parasitics -placement
    foreach inst $srams {
      set loop_pins [get_pins [regsub {\.g_bank.*$} [$inst getName] {}].sum_*/CLK]
      dict set sum_base $inst [expr {[tcl::mathop::+ {*}[lmap loop_pin $loop_pins {get_property $loop_pin arrival_max_rise}]] \
        / [llength $loop_pins]}]
    }
  }
  foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set index [lsearch $srams $inst]
    if {[dict exists $macro_gates $inst]} {
      # The macro's gate takes the buffer's place beside the pin
      set buffer [dict get $macro_gates $inst]
      set input [$buffer findITerm CLK]
      [[$buffer findITerm GCLK] getNet] setSigType CLOCK
    } else {
      set buffer [odb::dbInst_create $block_db $master clock_sram_$index]
      set input [$buffer findITerm A]
      set output [odb::dbNet_create $block_db clock_sram_net_$index]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $pin connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Collect the nets from the leaf up to, but not including, the trunk
    set feeds {}
    set driver $nearest
    while {[string match clkbuf_*_$tree_root [$driver getName]]} {
      set feed [[$driver findITerm A] getNet]
      set driver [[$feed getFirstOutput] getInst]
      if {![llength $feeds] || [string match clkbuf_* [$driver getName]]} {
        lappend feeds $feed
      }
    }

    # A macro's gate hangs on the input or output net of one of the tree's
    # buffers: those within 100 um of its pin and those above its nearest
    # leaf. It sits beside that buffer, where the net sees only a short
    # stub and the gate's strong output drives the wire to the pin, beside
    # the pin, where the tree drives the long wire, or a quarter, half or
    # three quarters of the way to the pin, where each drives a part of
    # it. It starts beside the nearest leaf buffer, on its input; the
    # passes below choose among the rest.
    if {[dict exists $macro_gates $inst]} {
      set near [list $nearest]
      foreach feed $feeds {
        set driver [[$feed getFirstOutput] getInst]
        if {[string match clkbuf_* [$driver getName]] && $driver ni $near} {
          lappend near $driver
        }
      }
      foreach other $tree_buffers {
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= [flow_dbu 100.0] && $other ni $near} {
          lappend near $other
        }
      }
      set candidates {}
      foreach other $near {
        lassign [$other getLocation] other_x other_y
        foreach terminal {A Y} {
          foreach share {0.0 0.25 0.5 0.75 1.0} {
            set spot [list [expr {round($other_x + $share * ($x - $other_x))}] [expr {round($other_y + $share * ($y - $other_y))}]]
            lappend candidates [list [[$other findITerm $terminal] getNet] $spot]
          }
        }
      }
      dict set gate_feeds $inst [lsort -unique $candidates]
      dict set gate_starts $inst [list [[$nearest findITerm A] getNet] [$nearest getLocation]]
      dict set gate_reach $inst $best
      $input connect [[$nearest findITerm A] getNet]
      $buffer setLocation {*}[$nearest getLocation]
      continue
    }
    set chosen ""
    foreach feed $feeds {
      $input connect $feed
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      if {$chosen eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set chosen $feed
        set best_arrival $arrival
      }
      $input disconnect
    }
    $input connect $chosen
    puts [format "cts: %s clocked by %s from %s at %.1f ps" [$inst getName] [$buffer getName] [$chosen getName] $best_arrival]
  }

  # Choose each macro gate's feed and place with all the others in place
  # A gate beside its pin on an upper net loads that net's buffer with a
  # long wire and slows every branch below it, other banks' gates and the
  # sum registers included: chosen one at a time, the first bank was
  # clocked 47 ps after its sum registers once the later ones had loaded
  # its feed. An assignment is judged by its lateness: a bank is late by
  # what its edge passes its mark, its sum registers' mean arrival on the
  # tree without gates less a margin for the estimate, and a chain by what
  # its sum registers' mean arrival passes that arrival. A slew at the
  # macro's pin over 50 ps at SS counts as lateness too (a gate 75 um from
  # its pin gave 66 ps at TT, over the clock slew limit of 60 ps), and so
  # does an edge more than 30 ps before the mark (one widened the skew at
  # SS to 77.5 ps, near its limit of 80). Each gate's candidates are ranked
  # alone, nearest its mark first, and a depth-first search over the best
  # six of each keeps the first assignment with no lateness, or the least
  # late within its trial limit.
  if {[dict size $gate_feeds]} {
    proc sum_arrival {inst} {
      set loop_pins [get_pins [regsub {\.g_bank.*$} [$inst getName] {}].sum_*/CLK]
      expr {[tcl::mathop::+ {*}[lmap loop_pin $loop_pins {get_property $loop_pin arrival_max_rise}]] / [llength $loop_pins]}
    }
    # Lateness of the gates named, with every chain's sum registers
    proc gate_lateness {gate_feeds marks {counted ""}} {
      estimate_parasitics -placement
      set late 0.0
      set arrivals {}
      dict for {inst feeds} $gate_feeds {
        set pin [get_pins [$inst getName]/clk]
        set arrival [get_property $pin arrival_max_rise]
        set late [expr {$late + max(0.0, [sum_arrival $inst] - [dict get $marks $inst] - $::gate_margin) / 4}]
        if {$counted eq "" || $inst in $counted} {
          set late [expr {$late + max(0.0, $arrival - [dict get $marks $inst]) \
            + max(0.0, [dict get $marks $inst] - $::gate_early - $arrival) \
            + max(0.0, [get_property $pin slew_max_rise] - $::gate_slew)}]
        }
        dict set arrivals $inst $arrival
      }
      list $late $arrivals
    }
    set ::gate_margin 5.0
    set ::gate_slew 50.0
    set ::gate_early 30.0
    set ::gate_choices 6
    set ::gate_trial_limit 3000
    set marks {}
    dict for {inst feeds} $gate_feeds {
      dict set marks $inst [expr {[dict get $sum_base $inst] - $::gate_margin}]
    }
    proc gate_apply {assignment} {
      global macro_gates
      dict for {inst candidate} $assignment {
        set gate [dict get $macro_gates $inst]
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect [lindex $candidate 0]
        $gate setLocation {*}[lindex $candidate 1]
      }
    }

    # Rank each gate's candidates alone, the others at their starts
    set start {}
    dict for {inst feeds} $gate_feeds {
      dict set start $inst [dict get $gate_starts $inst]
    }
    gate_apply $start
    set ranked {}
    dict for {inst feeds} $gate_feeds {
      set keyed {}
      foreach candidate $feeds {
        gate_apply [dict create $inst $candidate]
        lassign [gate_lateness $gate_feeds $marks [list $inst]] late arrivals
        lappend keyed [list [expr {1000.0 * $late + abs([dict get $marks $inst] - [dict get $arrivals $inst])}] $candidate]
      }
      gate_apply [dict create $inst [dict get $start $inst]]
      dict set ranked $inst [lmap entry [lrange [lsort -real -index 0 $keyed] 0 [expr {$::gate_choices - 1}]] {lindex $entry 1}]
    }

    # Search depth first over those, the bank farthest from a leaf first
    # The search assigns one gate a level, counts the lateness of the
    # gates assigned so far and of every chain, drops a branch as soon as
    # it is no better than the best whole assignment, and stops at the
    # first assignment under half a picosecond of lateness or after its
    # trial limit.
    set order [lmap pair [lsort -real -decreasing -index 1 [lmap inst [dict keys $gate_feeds] \
      {list $inst [dict get $gate_reach $inst]}]] {lindex $pair 0}]
    set ::gate_best [list 1e30 {}]
    set ::gate_trials 0
    proc gate_search {order level assignment gate_feeds marks ranked} {
      if {$::gate_trials >= $::gate_trial_limit || [lindex $::gate_best 0] < 0.5} {
        return
      }
      set inst [lindex $order $level]
      foreach candidate [dict get $ranked $inst] {
        if {$::gate_trials >= $::gate_trial_limit || [lindex $::gate_best 0] < 0.5} {
          return
        }
        gate_apply [dict create $inst $candidate]
        incr ::gate_trials
        set placed [dict merge $assignment [dict create $inst $candidate]]
        lassign [gate_lateness $gate_feeds $marks [dict keys $placed]] late arrivals
        if {$late >= [lindex $::gate_best 0] - 0.01} {
          continue
        }
        if {$level == [llength $order] - 1} {
          set ::gate_best [list $late $placed]
        } else {
          gate_search $order [expr {$level + 1}] $placed $gate_feeds $marks $ranked
        }
      }
      gate_apply [dict create $inst [dict get $::gate_start $inst]]
    }
    set ::gate_start $start
    gate_search $order 0 {} $gate_feeds $marks $ranked
    gate_apply [lindex $::gate_best 1]
    lassign [gate_lateness $gate_feeds $marks] late arrivals
    puts [format "cts: macro gates settled in %d trials, %.1f ps late in all" $::gate_trials $late]

    # A tree buffer that drives gates' wires may take a stronger size of
    # the tree's cells, where that lessens the lateness
    set feed_drivers {}
    dict for {inst feeds} $gate_feeds {
      set driver [[[[dict get $macro_gates $inst] findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] getName] ni [lmap one $feed_drivers {$one getName}]} {
        lappend feed_drivers [$driver getInst]
      }
    }
    foreach driver $feed_drivers {
      set original [[$driver getMaster] getName]
      set chosen $original
      set best_key $late
      foreach size [lrange $clock_cells [expr {[lsearch $clock_cells $original] + 1}] end] {
        $driver swapMaster [[ord::get_db] findMaster $size]
        lassign [gate_lateness $gate_feeds $marks] size_late size_arrivals
        if {$size_late < $best_key - 0.01} {
          set chosen $size
          set best_key $size_late
        }
      }
      $driver swapMaster [[ord::get_db] findMaster $chosen]
      lassign [gate_lateness $gate_feeds $marks] late arrivals
      if {$chosen ne $original} {
        puts [format "cts: %s from %s to %s, %.1f ps late in all" [$driver getName] $original $chosen $late]
      }
    }

    dict for {inst feeds} $gate_feeds {
      set gate [dict get $macro_gates $inst]
      lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
      lassign [$gate getLocation] gate_x gate_y
      puts [format "cts: %s clocked by %s %.1f um from its pin, from %s at %.1f ps, its sum registers at %.1f ps (%.1f ps without gates)" \
        [$inst getName] [$gate getName] [flow_um [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]] \
        [[[$gate findITerm CLK] getNet] getName] [dict get $arrivals $inst] [sum_arrival $inst] [dict get $sum_base $inst]]
    }
  }

  # Delay the fabric tree to the core tree's arrival
  # In scan shift one tester clock drives both ports, and every path from
  # a fabric register into the core would need hold buffers if the fabric
  # tree stayed the shorter one. Buffers at its root, beside the pin, bring
  # its mean arrival up to core_clk's.
  set pin_box [[lindex [[$block_db findBTerm fab_clk] getBPins] 0] getBBox]
  set location [list [flow_um [$pin_box xMin]] [expr {[flow_um [$pin_box yMin]] - 4.0}]]
  set delays 0
  while {[mean_arrival fab_clk] < $target - 8.0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net fab_clk -location $location \
      -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
    incr delays
  }
  puts [format "cts: %d buffers delay fab_clk to %.1f ps on average" $delays [mean_arrival fab_clk]]

  # Legalize the tree's cells and time the built tree
  detailed_placement
  flow_read_corners
  estimate_parasitics -placement
  report_clock_latency
  flow_report_corners $flow_step
}

# Time the tree in both modes at both corners and repair
# The clocks are propagated from here on, and the port budgets count from
# the registers' mean arrival. Hold is repaired with a margin that the
# wires still to come take up.
if {$flow_part eq "repair"} {
  flow_read_corners
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  flow_report_corners $flow_step

  repair_design
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 20
  detailed_placement
  estimate_parasitics -placement
  flow_report_corners $flow_step
}
