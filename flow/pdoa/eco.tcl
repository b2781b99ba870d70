# pdoa leakage recovery

source flow/lib/corners.tcl
set dir $::env(FLOW_DIR)
file mkdir $dir
set scenes {func_slow func_fast shift_slow shift_fast}

# Time both modes at both corners on the extracted wires
# A change of threshold flavor keeps the footprint and the pins, so the
# routed wires and their parasitics stay those of the closed design.
flow_read_corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$block.spef
read_spef $dir/$block.spef
flow_report_corners "$flow_step before"

# Find the worst slack of one scene and side
proc eco_worst {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
  expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

# Set the floor of every scene and side
# No path may end below the margin, or below the scene's worst slack
# before the swap where that is lower already. The margins cover the few
# ps by which the flow's extraction and sign-off's have differed.
set setup_margin 15.0
set hold_margin 10.0
set floors {}
foreach scene $scenes {
  dict set floors $scene max [expr {min($setup_margin, [eco_worst $scene max])}]
  dict set floors $scene min [expr {min($hold_margin, [eco_worst $scene min])}]
  puts [format "flow: %s %s floor setup %.1f hold %.1f" $flow_step $scene \
    [dict get $floors $scene max] [dict get $floors $scene min]]
}

# Hold the macros' own paths to floors of their own where the settings
# name them: setup of the paths that leave a macro's clock pin (the read
# half of the read-modify-write loop) and hold of the paths into a
# macro's write data, each no lower than its floor or than its slack
# before the swap where that is lower already
set macro_floors {}
if {[info exists macro_setup_floor]} {
  set macros [get_cells -filter "ref_name==$macro_master"]
  set macro_from [get_pins -of_objects $macros -filter "name==clk"]
  set macro_to [get_pins -of_objects $macros -filter "name=~wd_in*"]
  proc eco_macro_worst {scene side} {
    global macro_from macro_to
    set ends [expr {$side eq "max" ? [list -from $macro_from] : [list -to $macro_to]}]
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene {*}$ends -sort_by_slack -group_path_count 1] 0]
    expr {$path eq "" ? 1e30 : [get_property $path slack]}
  }
  dict set macro_floors func_slow max [expr {min($macro_setup_floor, [eco_macro_worst func_slow max])}]
  dict set macro_floors func_fast min [expr {min($macro_hold_floor, [eco_macro_worst func_fast min])}]
  puts [format "flow: %s macro read setup floor %.1f at func_slow, write data hold floor %.1f at func_fast" $flow_step \
    [dict get $macro_floors func_slow max] [dict get $macro_floors func_fast min]]
}

# Collect the cells that may move to a higher threshold
# Every cell that drives a clock keeps its flavor: the tree's buffers, the
# fabric delay buffers, the SRAM clock buffers and the clock gates. The
# LVT tree is what keeps the farthest bank within its insertion limit.
set rank {SL 0 L 1 R 2}
set flavor {}
set clock_cells 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref] || ![regexp {_ASAP7_75t_(SL|L)$} $ref -> vt]} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {$clocked} {
    incr clock_cells
  } else {
    dict set flavor $cell $vt
  }
}
set original $flavor
puts "flow: $flow_step [dict size $flavor] LVT and SLVT cells may change, $clock_cells clock cells keep their flavor"

# Swap a cell for the flavor of the same function and size
proc eco_swap {cell vt} {
  global flavor
  set inst [sta::sta_to_db_inst $cell]
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$vt name
  $inst swapMaster [[ord::get_db] findMaster $name]
  dict set flavor $cell $vt
}

# Take the worst setup slack at any pin of a cell
proc eco_cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# List the worst path to each endpoint below its floor
proc eco_failing_paths {} {
  global floors
  set paths {}
  dict for {scene sides} $floors {
    dict for {side floor} $sides {
      lappend paths {*}[find_timing_paths -path_delay $side -scenes $scene -slack_max [expr {$floor - 0.01}] \
        -group_path_count 100000 -endpoint_path_count 1]
    }
  }
  global macro_floors macro_from macro_to
  dict for {scene sides} $macro_floors {
    dict for {side floor} $sides {
      set ends [expr {$side eq "max" ? [list -from $macro_from] : [list -to $macro_to]}]
      lappend paths {*}[find_timing_paths -path_delay $side -scenes $scene {*}$ends -slack_max [expr {$floor - 0.01}] \
        -group_path_count 100000 -endpoint_path_count 1]
    }
  }
  return $paths
}

# Pick the cells of this round that a failing path should give back
# Half of the round's cells on the path go back, those with the longest
# delay first, so that a path that fails by little keeps most of its
# swaps. Where none lies on the path, the round's cells that load the
# path's nets go back, since their input capacitance slowed its drivers.
proc eco_culprits {path round} {
  set on_path {}
  set loads {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![catch {get_cells -of_objects $pin} cell] && [dict exists $round $cell]} {
      set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      if {![dict exists $on_path $cell] || [dict get $on_path $cell] < $delay} {
        dict set on_path $cell $delay
      }
    }
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $round $cell]} {
          dict set loads $cell 1
        }
      }
    }
    set previous $arrival
  }
  if {![dict size $on_path]} {
    return [dict keys $loads]
  }
  set ordered [lsort -real -decreasing -stride 2 -index 1 $on_path]
  set count [expr {([dict size $on_path] + 1) / 2}]
  return [lmap {cell delay} [lrange $ordered 0 [expr {2 * $count - 1}]] {set cell}]
}

# Count slew, load and fanout violations
proc eco_electrical {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
set electrical_before [eco_electrical]

# Find the round's cells that drive a pin over its slew or load limit
proc eco_electrical_culprits {round} {
  global dir
  set driven {}
  dict for {cell vt} $round {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      dict set driven [get_full_name $pin] $cell
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
        dict set driven [get_full_name $load] $cell
      }
    }
  }
  report_check_types -max_slew -max_capacitance -violators > $dir/electrical.tmp
  set file [open $dir/electrical.tmp]
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && [dict exists $driven $name]} {
      dict set found [dict get $driven $name] 1
    }
  }
  close $file
  file delete $dir/electrical.tmp
  return [dict keys $found]
}

# Swap every cell above the threshold, then give back cells until every
# path is above its floor again
# A cell given back is not offered the same flavor again, since lower
# thresholds would only fail it once more.
set refused {}
proc eco_round {target threshold} {
  global flavor rank refused flow_step electrical_before
  set round {}
  dict for {cell vt} $flavor {
    if {[dict get $rank $vt] >= [dict get $rank $target] || [dict exists $refused $cell $target]} {
      continue
    }
    if {[eco_cell_slack $cell] > $threshold} {
      dict set round $cell $vt
    }
  }
  dict for {cell vt} $round {
    eco_swap $cell $target
  }
  set offered [dict size $round]

  set given_back 0
  while {1} {
    set culprits {}
    foreach path [eco_failing_paths] {
      foreach cell [eco_culprits $path $round] {
        dict set culprits $cell 1
      }
    }

    # Give back the drivers of new slew or load violations as well
    if {[eco_electrical] > $electrical_before} {
      foreach cell [eco_electrical_culprits $round] {
        dict set culprits $cell 1
      }
    }
    if {![dict size $culprits]} {
      break
    }
    foreach cell [dict keys $culprits] {
      eco_swap $cell [dict get $round $cell]
      dict unset round $cell
      dict set refused $cell $target 1
      incr given_back
    }
  }
  puts [format "flow: %s to %s above %s ps: %d offered, %d kept, %d given back" \
    $flow_step $target $threshold $offered [dict size $round] $given_back]
}

# Move cells to RVT in rounds of falling slack, then the SLVT cells that
# are left to LVT
set thresholds {250 150 100 70 50 35 25 20}
foreach threshold $thresholds {
  eco_round R $threshold
}
foreach threshold $thresholds {
  eco_round L $threshold
}

# List the swaps
set moves {}
set file [open $dir/swaps.txt w]
dict for {cell vt} $flavor {
  set was [dict get $original $cell]
  if {$vt ne $was} {
    dict incr moves "$was to $vt"
    set master [get_property $cell ref_name]
    puts $file "[get_full_name $cell] [regsub {_(R|L)$} $master _$was] $master"
  }
}
close $file
dict for {move count} $moves {
  puts "flow: $flow_step $count cells from $move"
}

# Time the result and hold every scene to its floor
flow_report_corners "$flow_step after"
foreach scene $scenes {
  report_checks -path_delay min_max -scenes $scene -sort_by_slack -group_path_count 10 \
    -fields {fanout slew capacitance} -digits 1 > $dir/$flow_step.$scene.paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$flow_step.electrical.rpt
set failed 0
foreach scene $scenes {
  foreach side {max min} {
    set worst [eco_worst $scene $side]
    if {$worst < [dict get $floors $scene $side] - 0.01} {
      puts [format "flow: %s %s %s slack %.1f below its floor" $flow_step $scene $side $worst]
      incr failed
    }
  }
}
dict for {scene sides} $macro_floors {
  dict for {side floor} $sides {
    set worst [eco_macro_worst $scene $side]
    puts [format "flow: %s macro %s %s slack %.1f, floor %.1f" $flow_step $scene $side $worst $floor]
    if {$worst < $floor - 0.01} {
      puts [format "flow: %s macro %s %s slack %.1f below its floor" $flow_step $scene $side $worst]
      incr failed
    }
  }
}
if {[eco_electrical] > $electrical_before} {
  puts "flow: $flow_step slew, load or fanout violations rose from $electrical_before to [eco_electrical]"
  incr failed
}
if {$failed} {
  error "flow: $flow_step failed $failed timing checks"
}

# Write the netlist without fill and taps, and the abstract
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $dir/$block.v
write_abstract_lef -bloat_occupied_layers $dir/$block.lef
