# Spare and metal ECO procedures

# Extract the layout's wires and time on them
proc spare_extract {name} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/$name.spef
  read_spef $::env(FLOW_DIR)/$name.spef
}

proc spare_worst {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
  expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

# Find instances by their netlist names, without escapes
proc spare_index {} {
  global instances
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
}

proc spare_inst {name} {
  global instances
  if {![dict exists $instances $name]} {
    error "flow: no instance $name in the layout"
  }
  dict get $instances $name
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Note the worst hold slack at the data pins and setup slack at the
# outputs of each clock leaf's scan flops
proc spare_leaf_slack {} {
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
  return $leaf_slack
}

# Collect the fill and decap of each row, the free sites of the layout
proc spare_free_sites {} {
  global rows site_width
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [list $row {}]
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lassign [dict get $rows [$box yMin]] row fill
      lappend fill [list [$box xMin] [$box xMax] $inst]
      dict set rows [$box yMin] [list $row $fill]
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
}

# Place a cell on the run of free sites nearest a point
# Only the fill and decap under it are removed, and no other cell moves.
# Sites under a soft blockage (the pin channels) are passed over.
proc spare_place {inst x y} {
  global rows site_width freed blockages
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
        set blocked 0
        foreach box $blockages {
          lassign $box bx0 by0 bx1 by1
          if {$left < $bx1 && $left + $width > $bx0 && $row_y < $by1 && $row_y + [[$row getSite] getHeight] > $by0} {
            set blocked 1
          }
        }
        if {!$blocked && ($best eq "" || $cost < [lindex $best 0])} {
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

# Tell whether a clock pin is reached from a clock port through repeaters alone
proc spare_ungated {iterm port} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq $port}]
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

# Read a scan chain description into a dict of chains
proc spare_read_chains {path} {
  set chains {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+(\d+)\s+(\d+)\s+(\w+)\s+(\S+)\s+\S+\s+(\S+)} $line -> chain position kind cell clock]} {
      dict lappend chains $chain [list $kind $cell $clock]
    }
  }
  close $file
  return $chains
}

proc spare_chain_length {members} {
  llength [lsearch -all -index 0 $members flop]
}

# Write the worst slack of every scene and side, the floors of a later step
proc spare_write_floors {path setup_margin hold_margin} {
  set file [open $path w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [expr {min($setup_margin, [spare_worst $scene max])}]
    set hold [expr {min($hold_margin, [spare_worst $scene min])}]
    puts $file [format "%s %.2f %.2f" $scene $setup $hold]
    puts [format "flow: %s floor setup %.1f hold %.1f" $scene $setup $hold]
  }
  close $file
}

# Hold every scene to the floors written before the edit
proc spare_check_floors {path} {
  set failed 0
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line scene setup hold
    foreach side {max min} floor [list $setup $hold] {
      set worst [spare_worst $scene $side]
      if {$worst < $floor - 0.01} {
        puts [format "flow: %s %s slack %.1f below its floor %.1f" $scene $side $worst $floor]
        incr failed
      }
    }
  }
  close $file
  return $failed
}
