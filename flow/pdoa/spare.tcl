# pdoa spare cells

source flow/lib/corners.tcl
source flow/pdoa/spare_procs.tcl
set dir $::env(FLOW_DIR)
file mkdir $dir
set block_db [ord::get_db_block]
flow_read_corners

if {$flow_part eq "cells"} {

  # Time the status ECO's layout and keep its floors
  # No path may end below 10 ps of setup slack or 5 ps of hold slack (the
  # status ECO's signed-off worst), or below the released layout's worst
  # where that is lower already. A spare flop's shift path into a gated
  # fabric leaf has no buffer to take up the leaves' difference.
  spare_extract status
  flow_report_corners "$flow_step before"
  spare_write_floors $dir/floors.txt 10.0 5.0
  set leaf_slack [spare_leaf_slack]
  spare_index

  # Keep the places of the released cells, to check that none moves
  set released {}
  foreach inst [$block_db getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # Read the cluster points
  set clusters {}
  set file [open $::env(SPARE_CLUSTERS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+)\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> index x y]} {
      lappend clusters [list $index [flow_dbu $x] [flow_dbu $y]]
    }
  }
  close $file
  puts "flow: $flow_step [llength $clusters] spare clusters"

  # Find the free sites, fill and decap, row by row
  spare_free_sites
  set freed {}

  # Find the ungated clock leaves of both domains
  set leaves {core_clk {} fab_clk {}}
  foreach inst [$block_db getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
      continue
    }
    foreach port {core_clk fab_clk} {
      if {[spare_ungated [$inst findITerm CLK] $port]} {
        dict lappend leaves $port $inst
      }
    }
  }
  puts "flow: $flow_step [llength [dict get $leaves core_clk]] core and [llength [dict get $leaves fab_clk]] fabric scan flops on ungated leaves"

  # Give the fabric clock the clusters nearest its flops
  # The AHB slave and the handshake are the only fabric logic, so the
  # clusters nearest the fabric clock's ungated flops serve it.
  set fabric_count $::env(SPARE_FABRIC)
  set ranked {}
  foreach cluster $clusters {
    lassign $cluster index x y
    set nearest 1e30
    foreach leaf [dict get $leaves fab_clk] {
      lassign [spare_center $leaf] lx ly
      set nearest [expr {min($nearest, abs($lx - $x) + abs($ly - $y))}]
    }
    lappend ranked [list $index $nearest]
  }
  set domains {}
  foreach entry [lsort -real -index 1 $ranked] {
    dict set domains [lindex $entry 0] [expr {[dict size $domains] < $fabric_count ? "fab_clk" : "core_clk"}]
  }

  # Make each cluster on the sites chosen for it
  # The sites lie on fill and decap clear of M2 wire and V1 cuts, so that
  # a fix reaches every pin without moving a wire. Every input is held by
  # the cluster's tie cell and every output is left open.
  set inputs {
    SDFHx1 {D} INVx1 {A} BUFx2 {A} NAND2x1 {A B} NOR2x1 {A B}
    AOI21x1 {A1 A2 B} OAI21x1 {A1 A2 B} AOI22x1 {A1 A2 B1 B2} XOR2x1 {A B} TIELOx1 {}
  }
  set touched {}
  set added {}
  set flops {}
  set route {}
  set tie_nets {}
  set file [open $::env(SPARE_PLACES)]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)} $line -> index kind master x y orient]} {
      continue
    }
    set prefix [format spare_%02d $index]
    if {![dict exists $tie_nets $index]} {
      set tie_net [odb::dbNet_create $block_db ${prefix}_low]
      dict set tie_nets $index $tie_net
      lappend route [list new [$tie_net getName]]
    }
    set tie_net [dict get $tie_nets $index]
    set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] ${prefix}_$kind]
    dict set instances ${prefix}_$kind $inst
    set width [[$inst getMaster] getWidth]
    lassign [dict get $rows $y] row fill
    set kept {}
    foreach piece $fill {
      lassign $piece low high other
      if {$high > $x && $low < $x + $width} {
        lappend freed "[$other getName] [[$other getMaster] getName]"
        odb::dbInst_destroy $other
      } else {
        lappend kept $piece
      }
    }
    dict set rows $y [list $row $kept]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    set type [regsub {_ASAP7_75t_R$} $master {}]
    foreach pin [dict get $inputs $type] {
      [$inst findITerm $pin] connect $tie_net
    }
    if {$type eq "TIELOx1"} {
      [$inst findITerm L] connect $tie_net
    }
    if {$type eq "SDFHx1"} {
      lappend flops [list $inst [dict get $domains $index]]
    }
  }
  close $file
  puts "flow: $flow_step [llength $added] spare cells placed, [llength $freed] fill and decap cells freed under them"

  # Clock each spare flop from the nearest ungated leaf of its domain
  # A leaf whose flops end a path with less than 20 ps of hold slack, or
  # start one with less than 30 ps of setup slack, is passed over, since
  # the branch delays the whole leaf a few ps. Each spare flop that a leaf
  # has taken already counts 10 um more, so that no leaf gathers the long
  # branches of a whole region. The flop's scan enable comes from the same flop's
  # net.
  proc spare_leaf_fits {leaf} {
    global leaf_slack
    set net [[[$leaf findITerm CLK] getNet] getName]
    if {![dict exists $leaf_slack $net]} {
      return 1
    }
    lassign [dict get $leaf_slack $net] hold setup
    expr {$hold >= 20.0 && $setup >= 30.0}
  }
  set leaf_taken {}
  foreach entry $flops {
    lassign $entry flop domain
    lassign [spare_center $flop] x y
    set best ""
    set nearest 1e30
    foreach leaf [dict get $leaves $domain] {
      lassign [spare_center $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      set nearest [expr {min($nearest, $distance)}]
      if {![spare_leaf_fits $leaf]} {
        set distance [expr {$distance + [flow_dbu 1000.0]}]
      }
      set net_name [[[$leaf findITerm CLK] getNet] getName]
      if {[dict exists $leaf_taken $net_name]} {
        set distance [expr {$distance + [dict get $leaf_taken $net_name] * [flow_dbu 10.0]}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign [spare_center $best] lx ly
    set clock_net [[$best findITerm CLK] getNet]
    set enable_net [[$best findITerm SE] getNet]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    dict incr leaf_taken [$clock_net getName]
    foreach net [list $clock_net $enable_net] mode {clock branch} {
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $mode
      }
    }
    puts [format "flow: %s %s (%s) clocked from the leaf %s of %s, %.1f um away, nearest ungated flop %.1f um" \
      $flow_step [$flop getName] $domain [$clock_net getName] [$best getName] \
      [flow_um [expr {abs($lx - $x) + abs($ly - $y)}]] [flow_um $nearest]]
  }

  # Stitch each spare flop between two flops of its domain
  # Every chain ends within one flop of the others: each may grow to the
  # longest length that the total allows, and a chain is passed over
  # while the others' shortfall needs every spare flop left. Of all spare
  # flops and all links of their domain in chains that may grow, the pair
  # with the least cost goes first. Only links whose net feeds the next
  # scan input alone are cut, so that no functional net is routed again.
  # The cost is the detour, and 30 um where the flop before lies on
  # another clock leaf than the spare's, 60 um where the flop after does,
  # since leaves differ by up to 35 ps and the shift path has no buffer
  # to take that; a later leaf after the spare costs hold on its own.
  # The fabric flops go first, since only two chains hold fabric links.
  set chains [spare_read_chains $::env(SPARE_CHAINS)]
  set total [llength $flops]
  dict for {chain members} $chains {
    incr total [spare_chain_length $members]
  }
  set longest [expr {($total + [dict size $chains] - 1) / [dict size $chains]}]
  set least [expr {$total / [dict size $chains]}]
  set unstitched [concat [lsearch -all -inline -index 1 $flops fab_clk] [lsearch -all -inline -index 1 $flops core_clk]]
  while {[llength $unstitched]} {
    set domain [lindex $unstitched 0 1]
    set shortfall 0
    dict for {chain members} $chains {
      incr shortfall [expr {max(0, $least - [spare_chain_length $members])}]
    }
    set best ""
    foreach entry [lsearch -all -inline -index 1 $unstitched $domain] {
      set flop [lindex $entry 0]
      lassign [spare_center $flop] x y
      set leaf [[$flop findITerm CLK] getNet]
      dict for {chain members} $chains {
        set length [spare_chain_length $members]
        if {$length >= $longest || ($length >= $least && $shortfall > [llength $unstitched] - 1)} {
          continue
        }
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
          lassign [lindex $members $index] kind_a cell_a clock_a
          lassign [lindex $members $index+1] kind_b cell_b clock_b
          if {$kind_a ne "flop" || $kind_b ne "flop" || $clock_a ne $domain || $clock_b ne $domain} {
            continue
          }
          lassign [spare_center [spare_inst $cell_a]] ax ay
          lassign [spare_center [spare_inst $cell_b]] bx by
          set detour [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
          set si_net [[[spare_inst $cell_b] findITerm SI] getNet]
          if {[llength [$si_net getITerms]] > 2 || [llength [$si_net getBTerms]]} {
            continue
          }
          foreach cell [list $cell_a $cell_b] penalty {30.0 60.0} {
            if {[[[spare_inst $cell] findITerm CLK] getNet] ne $leaf} {
              set detour [expr {$detour + [flow_dbu $penalty]}]
            }
          }
          if {$best eq "" || $detour < [lindex $best 3]} {
            set best [list $entry $chain $index $detour]
          }
        }
      }
    }
    if {$best eq ""} {
      error "flow: no $domain link in a chain that may grow"
    }
    lassign $best entry chain index detour
    set flop [lindex $entry 0]
    set next [spare_inst [lindex [dict get $chains $chain] $index+1 1]]
    set si_net [[$next findITerm SI] getNet]
    set scan_net [odb::dbNet_create $block_db "[$flop getName]_scan"]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $si_net
    [$flop findITerm QN] connect $scan_net
    [$next findITerm SI] connect $scan_net
    dict set touched [$si_net getName] destroy
    lappend route [list new [$scan_net getName]]
    dict set chains $chain [linsert [dict get $chains $chain] $index+1 [list flop [$flop getName] $domain]]
    set unstitched [lsearch -all -inline -not -exact $unstitched $entry]
    puts [format "flow: %s %s stitched into chain %s after %s, cost %.1f um" $flow_step [$flop getName] \
      $chain [lindex [dict get $chains $chain] $index 1] [flow_um $detour]]
  }
  dict for {chain members} $chains {
    puts "flow: $flow_step chain $chain has [spare_chain_length $members] flops"
  }

  # Fill the freed sites around the spares again
  set fill_cells {}
  foreach vt $vt_tags {
    foreach size {10 6 4 2 1} {
      lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement -prefix SPARE_FILL_ $fill_cells
  check_placement

  # Check that no released cell moved or changed
  set moved 0
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      lassign [dict get $released $name] x y master
      if {[list {*}[$inst getLocation]] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
        puts "flow: $flow_step released cell $name moved or changed"
        incr moved
      }
    }
  }
  if {$moved} {
    error "flow: $flow_step moved $moved released cells"
  }

  # List the nets to route and the spare cells
  set listed [lmap entry $route {lindex $entry 1}]
  dict for {name mode} $touched {
    if {$name ni $listed} {
      lappend route [list $mode $name]
    }
  }
  set file [open $dir/route_nets.txt w]
  foreach entry $route {
    puts $file [join $entry " "]
  }
  close $file
  set file [open $dir/spare_cells.txt w]
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [flow_um $x] [flow_um $y]]
  }
  close $file
  puts "flow: $flow_step [llength $route] nets to route, [llength [lsearch -all -index 0 $route new]] of them new"
}

if {$flow_part eq "finish"} {

  # Time the spare base on its own extracted wires
  spare_extract $block
  flow_report_corners "$flow_step after"
  set failed [spare_check_floors $::env(SPARE_FLOORS)]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -sort_by_slack -group_path_count 10 \
      -fields {fanout slew capacitance} -digits 1 > $dir/$flow_step.$scene.paths.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$flow_step.electrical.rpt

  # Keep the worst slack as the floors of a later patch
  spare_write_floors $dir/$flow_step.floors.txt 10.0 5.0

  # Note each output pin's setup slack, for a later patch
  set file [open $dir/slack.txt w]
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      puts $file "[get_full_name $pin] [format %.1f $slack]"
    }
  }
  close $file
  if {$failed} {
    error "flow: $flow_step failed $failed timing checks"
  }

  # Write the netlist without fill and taps, and the abstract
  set physical {}
  foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $dir/$block.v
  write_abstract_lef -bloat_occupied_layers $dir/$block.lef
}
