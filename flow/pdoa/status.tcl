# pdoa status ECO

source flow/lib/corners.tcl
set dir $::env(FLOW_DIR)
file mkdir $dir
set block_db [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}

# Time the released layout on its extracted wires
flow_read_corners
proc status_extract {name} {
  global platform_dir dir block
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/$name.spef
  read_spef $dir/$name.spef
}
status_extract released
flow_report_corners "$flow_step before"

proc status_worst {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
  expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

# Set the floor of every scene and side
# No path may end below the margin, or below the released layout's worst
# slack where that is lower already, as in the leakage ECO.
set setup_margin 10.0
set hold_margin 10.0
set floors {}
foreach scene $scenes {
  dict set floors $scene max [expr {min($setup_margin, [status_worst $scene max])}]
  dict set floors $scene min [expr {min($hold_margin, [status_worst $scene min])}]
  puts [format "flow: %s %s floor setup %.1f hold %.1f" $flow_step $scene \
    [dict get $floors $scene max] [dict get $floors $scene min]]
}

# Note the worst slack at each clock leaf's flops
# A new sink delays its leaf a little, which takes hold slack from the
# paths that end at the leaf's flops and setup slack from those that start
# there.
set leaf_slack {}
foreach cell [get_cells * -filter "ref_name=~SDFH*"] {
  set hold 1e30
  set setup 1e30
  set leaf ""
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [lindex [split [get_full_name $pin] /] end]
    if {$pin_name in {D SI}} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set hold [expr {min($hold, $slack)}]
      }
    } elseif {$pin_name eq "QN"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set setup [expr {min($setup, $slack)}]
      }
    } elseif {$pin_name eq "CLK"} {
      set leaf [get_full_name [get_nets -of_objects $pin]]
    }
  }
  if {$leaf ne ""} {
    lassign [expr {[dict exists $leaf_slack $leaf] ? [dict get $leaf_slack $leaf] : {1e30 1e30}}] worst_hold worst_setup
    dict set leaf_slack $leaf [list [expr {min($worst_hold, $hold)}] [expr {min($worst_setup, $setup)}]]
  }
}

# Write the patch from both synthesized netlists
# Nets with less setup slack than the least given (50 ps) in any scene
# take no new load.
set file [open $dir/slack.txt w]
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack]} {
    puts $file "[get_full_name $pin] [format %.1f $slack]"
  }
}
close $file
exec python3 scripts/eco_cones.py --released $::env(STATUS_RELEASED) --patched $::env(STATUS_NETLIST) \
  --layout $::env(STATUS_LAYOUT) --liberty {*}$::env(STATUS_LIBERTY) --macro $macro_master \
  --answers {*}$::env(STATUS_ANSWERS) --slack $dir/slack.txt --reuse-slack $::env(STATUS_REUSE_SLACK) --out $dir/patch.tcl \
  > $dir/cones.log 2>@1
puts [exec grep -E "^eco-cones: (answer|  |\[0-9\]+ )" $dir/cones.log]
source $dir/patch.tcl
puts "flow: $flow_step patch of [llength $eco_gates] gates and [llength $eco_registers] registers, [llength $eco_changed] changed pins"

# Find instances by their netlist names, without escapes
set instances [dict create]
foreach inst [$block_db getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc status_inst {name} {
  global instances
  if {![dict exists $instances $name]} {
    error "flow: no instance $name in the layout"
  }
  dict get $instances $name
}

# Keep the places of the released cells, to check that none moves
set released {}
foreach inst [$block_db getInsts] {
  dict set released [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Start the incremental route before any edit
global_route -start_incremental

# Resolve a net of the patch
set new_nets [dict create]
set touched [dict create]
proc status_net {spec} {
  global new_nets block_db
  lassign $spec kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block_db $name]
      }
      return [dict get $new_nets $name]
    }
    layout {
      set net [[[status_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "flow: $name/$pin has no net"
      }
      return $net
    }
    port {
      # Tap an input behind its port buffer
      set net [[$block_db findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    default {
      error "flow: the patch asks for a $kind net ($spec), which this step does not connect"
    }
  }
}

proc status_connect {inst pin spec} {
  global touched
  set net [status_net $spec]
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

# Add the gates, each as the RVT cell of its function and size
set added {}
foreach gate $eco_gates {
  lassign $gate name master pins source
  regsub {_(R|L|SL)$} $master _R master
  set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
  dict set instances $name $inst
  dict for {pin spec} $pins {
    status_connect $inst $pin $spec
  }
  lappend added $inst
}

# Add the registers as scan flops, clocked later
set flops {}
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} $master -> size]} {
    error "flow: register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_R] $name]
  dict set instances $name $inst
  dict for {pin spec} $pins {
    if {$pin ne "CLK"} {
      status_connect $inst $pin $spec
    }
  }
  lappend added $inst
  lappend flops $inst
}

# Move the changed pins of released registers onto their new logic
set old_nets {}
foreach change $eco_changed {
  lassign $change kind name pin spec
  if {$kind ne "pin"} {
    error "flow: the patch changes an output port, which this step does not handle"
  }
  set iterm [[status_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  dict set touched [$old getName] $old
  lappend old_nets $old
  status_connect [status_inst $name] $pin $spec
}

# Remove the gates that no longer drive anything
set removed {}
proc status_sweep {net} {
  global removed touched
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TIE)} [$master getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    status_sweep $input
  }
}
foreach net $old_nets {
  status_sweep $net
}
puts "flow: $flow_step [llength $added] cells added, [llength $removed] removed"

# Aim each new cell at the mean of the cells that it connects to
# A flop goes by the logic that feeds it. A few rounds let chains of new
# gates settle between their ends.
proc status_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set targets {}
foreach round {1 2 3 4 5} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($inst in $flops && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || (![$cell isPlaced] && ![dict exists $targets [$cell getName]])} {
          continue
        }
        lassign [expr {[dict exists $targets [$cell getName]] ? [dict get $targets [$cell getName]] : [status_center $cell]}] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Place each new cell on the free sites nearest its aim
# Every free site holds fill or decap, so a cell takes the nearest run of
# these in the rows around its aim that is wide enough, and only the fill
# and decap under it are removed. No released cell moves.
set rows {}
foreach row [$block_db getRows] {
  dict set rows [[$row getBBox] yMin] [list $row {}]
}
foreach inst [$block_db getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lassign [dict get $rows [$box yMin]] row fill
    lappend fill [list [$box xMin] [$box xMax] $inst]
    dict set rows [$box yMin] [list $row $fill]
  }
}
set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]
set freed {}
proc status_place {inst x y} {
  global rows site_width freed
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row_y entry} $rows {
    lassign $entry row fill
    set row_cost [expr {abs($row_y + [[$row getSite] getHeight] / 2 - $y)}]
    if {$best ne "" && $row_cost >= [lindex $best 0]} {
      continue
    }
    set fill [lsort -integer -index 0 $fill]
    set start ""
    set end ""
    foreach piece [concat $fill [list {-1 -1 {}}]] {
      lassign $piece low high
      if {$start ne "" && $low == $end} {
        set end $high
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set origin [[$row getBBox] xMin]
        set left [expr {$x - $width / 2}]
        set left [expr {$origin + round(double($left - $origin) / $site_width) * $site_width}]
        set left [expr {max($start, min($end - $width, $left))}]
        set cost [expr {$row_cost + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $left]
        }
      }
      set start $low
      set end $high
    }
  }
  if {$best eq ""} {
    error "flow: no free sites for [$inst getName]"
  }
  lassign $best cost row_y left
  lassign [dict get $rows $row_y] row fill
  set kept {}
  foreach piece $fill {
    lassign $piece low high other
    if {$high > $left && $low < $left + $width} {
      lappend freed "[$other getName] [[$other getMaster] getName]"
      odb::dbInst_destroy $other
    } else {
      lappend kept $piece
    }
  }
  dict set rows $row_y [list $row $kept]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $cost
}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  set cost [status_place $inst $x $y]
}
puts "flow: $flow_step [llength $added] new cells placed, [llength $freed] fill and decap cells freed under them"

# Clock each new flop from the nearest ungated leaf of the core clock
# A flop behind a clock gate would miss the edge that forms a result. A
# leaf whose flops end a path with less than 20 ps of hold slack, or start
# one with less than 30 ps of setup slack, is passed over while another
# lies within 20 um.
proc status_ungated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "core_clk"}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [$block_db getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced] && [status_ungated [$inst findITerm CLK]]} {
    lappend leaves $inst
  }
}
puts "flow: $flow_step [llength $leaves] scan flops on ungated core clock leaves"
proc status_leaf_fits {leaf} {
  global leaf_slack
  set net [[[$leaf findITerm CLK] getNet] getName]
  if {![dict exists $leaf_slack $net]} {
    return 1
  }
  lassign [dict get $leaf_slack $net] hold setup
  expr {$hold >= 20.0 && $setup >= 30.0}
}
foreach flop $flops {
  lassign [status_center $flop] x y
  set best ""
  foreach leaf $leaves {
    lassign [status_center $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {![status_leaf_fits $leaf]} {
      set distance [expr {$distance + [flow_dbu 20.0]}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign [status_center $best] lx ly
  set best_distance [expr {abs($lx - $x) + abs($ly - $y)}]
  status_connect $flop CLK [list layout [string map {\\ {}} [$best getName]] CLK]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  dict set touched [[[$best findITerm SE] getNet] getName] [[$best findITerm SE] getNet]
  puts [format "flow: %s %s clocked from the leaf %s of %s, %.1f um away" $flow_step [$flop getName] \
    [[[$best findITerm CLK] getNet] getName] [$best getName] [flow_um $best_distance]]
}

# Stitch each new flop between two core flops of a shortest chain
# Of all new flops and all links between core flops in the shortest
# chains, the pair with the least detour goes first, so the chains stay
# within one flop of each other.
set chains {}
set file [open $::env(STATUS_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\d+)\s+(\d+)\s+(\w+)\s+(\S+)\s+\S+\s+(\S+)} $line -> chain position kind cell clock]} {
    dict lappend chains $chain [list $kind $cell $clock]
  }
}
close $file
proc status_length {members} {
  llength [lsearch -all -index 0 $members flop]
}
set unstitched $flops
while {[llength $unstitched]} {
  set shortest ""
  dict for {chain members} $chains {
    if {$shortest eq "" || [status_length $members] < $shortest} {
      set shortest [status_length $members]
    }
  }
  set best ""
  foreach flop $unstitched {
    lassign [status_center $flop] x y
    dict for {chain members} $chains {
      if {[status_length $members] != $shortest} {
        continue
      }
      for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] kind_a cell_a clock_a
        lassign [lindex $members $index+1] kind_b cell_b clock_b
        if {$kind_a ne "flop" || $kind_b ne "flop" || $clock_a ne "core_clk" || $clock_b ne "core_clk"} {
          continue
        }
        lassign [status_center [status_inst $cell_a]] ax ay
        lassign [status_center [status_inst $cell_b]] bx by
        set detour [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
        if {$best eq "" || $detour < [lindex $best 3]} {
          set best [list $flop $chain $index $detour]
        }
      }
    }
  }
  lassign $best flop chain index detour
  set next [status_inst [lindex [dict get $chains $chain] $index+1 1]]
  set si_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $si_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set touched [$si_net getName] $si_net
  dict set chains $chain [linsert [dict get $chains $chain] $index+1 [list flop [$flop getName] core_clk]]
  set unstitched [lsearch -all -inline -not -exact $unstitched $flop]
  puts [format "flow: %s %s stitched into chain %s after %s, %.1f um of detour" $flow_step [$flop getName] \
    $chain [lindex [dict get $chains $chain] $index 1] [flow_um $detour]]
}
dict for {chain members} $chains {
  puts "flow: $flow_step chain $chain has [status_length $members] flops"
}

# Route the nets whose pins changed, and fill the freed rows again
proc status_route {} {
  global touched dir flow_step
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $dir/$flow_step.drc.rpt -droute_end_iter 64 -verbose 1
  set file [open $dir/$flow_step.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "route: $violations violations after detailed routing of [dict size $touched] nets"
}
status_route
set fill_cells {}
foreach vt $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix STATUS_FILL_ $fill_cells
global_connect
check_placement

# Time the patched layout on its own extracted wires
status_extract $block
flow_report_corners "$flow_step after"

# Check that no released cell moved or changed, apart from those removed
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

# List the cells that the patch added and removed
set file [open $dir/patch_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [flow_um $x] [flow_um $y]]
}
foreach line $removed {
  puts $file "removed $line"
}
foreach line $freed {
  puts $file "freed $line"
}
close $file

# Report the worst paths through the new cells in every scene
set new_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction==output"]
      break
    }
  }
}
foreach scene $scenes {
  report_checks -path_delay min_max -scenes $scene -through [concat {*}$new_pins] -sort_by_slack -group_path_count 5 \
    -fields {fanout slew capacitance} -digits 1 > $dir/$flow_step.$scene.new_paths.rpt
  report_checks -path_delay min_max -scenes $scene -sort_by_slack -group_path_count 10 \
    -fields {fanout slew capacitance} -digits 1 > $dir/$flow_step.$scene.paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$flow_step.electrical.rpt

# Hold every scene to its floor
set failed 0
foreach scene $scenes {
  foreach side {max min} {
    set worst [status_worst $scene $side]
    if {$worst < [dict get $floors $scene $side] - 0.01} {
      puts [format "flow: %s %s %s slack %.1f below its floor" $flow_step $scene $side $worst]
      incr failed
    }
  }
}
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
