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
  set srams [flow_instances_of $macro_master]
  foreach inst $srams {
    [$inst findITerm clk] disconnect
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
  foreach inst [$block_db getInsts] {
    if {![string match clkbuf_*_$tree_root [$inst getName]]} {
      continue
    }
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
    set buffer [odb::dbInst_create $block_db $master clock_sram_$index]
    set output [odb::dbNet_create $block_db clock_sram_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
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

    # Time the bank on each and keep the nearest to the registers
    set chosen ""
    foreach feed $feeds {
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      if {$chosen eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set chosen $feed
        set best_arrival $arrival
      }
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $chosen
    puts [format "cts: %s clocked by %s from %s at %.1f ps" [$inst getName] [$buffer getName] [$chosen getName] $best_arrival]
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
