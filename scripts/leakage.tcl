# Leakage and Vt mix at TT

source $::env(FLOW_SETUP)
set slvt_max $::env(LEAKAGE_SLVT_MAX)
set rvt_min $::env(LEAKAGE_RVT_MIN)
set flavors {R L SL}

# Read one layout with the typical libraries
proc leakage_read {def} {
  global tech_lef cell_lefs macro_lefs liberty macro_liberty
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  foreach file $liberty(typical) {
    read_liberty $file
  }
  read_liberty $macro_liberty
  read_def $def
  set ::clock_tree_built 1
  read_sdc $::env(LEAKAGE_SDC)
}

# Sum the leakage column of a power report of some cells, in uW
proc leakage_sum {cells file} {
  if {![llength $cells]} {
    return 0.0
  }
  report_power -instances $cells -digits 6 > $file
  set total 0.0
  set text [open $file]
  foreach line [split [read $text] "\n"] {
    if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+\S+$} $line -> leakage] && [string is double -strict $leakage]} {
      set total [expr {$total + $leakage}]
    }
  }
  close $text
  file delete $file
  expr {$total * 1e6}
}

puts "leakage: standard cells and SRAMs at TT (typical libraries), in uW; cells are logic cells, taps and fill aside"
puts [format "leakage: %-8s %7s %6s %6s %6s %8s %8s %8s %9s %8s" \
  layout cells "RVT %" "LVT %" "SLVT %" "RVT" "LVT" "SLVT" "all cells" SRAMs]

set results {}
foreach {label def} $::env(LEAKAGE_LAYOUTS) {
  leakage_read $def

  # Sort the logic cells by flavor, and the rest into SRAMs and fill
  foreach vt $flavors {
    set cells($vt) {}
  }
  set srams {}
  set others {}
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {$ref eq $macro_master} {
      lappend srams $cell
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $ref] && [regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
      lappend cells($vt) $cell
    } else {
      lappend others $cell
    }
  }

  # Add up the leakage of each group
  set count 0
  foreach vt $flavors {
    set leakage($vt) [leakage_sum $cells($vt) $::env(LEAKAGE_DIR)/leakage_$vt.tmp]
    incr count [llength $cells($vt)]
  }
  set standard [expr {$leakage(R) + $leakage(L) + $leakage(SL) + [leakage_sum $others $::env(LEAKAGE_DIR)/leakage_other.tmp]}]
  set sram [leakage_sum $srams $::env(LEAKAGE_DIR)/leakage_sram.tmp]

  # Add up the cells that the first layout does not have
  set names {}
  set added {}
  foreach cell [concat $cells(R) $cells(L) $cells(SL) $others] {
    set name [get_full_name $cell]
    dict set names $name 1
    if {[info exists first_names] && ![dict exists $first_names $name]} {
      lappend added $cell
    }
  }
  if {![info exists first_names]} {
    set first_names $names
  }
  set added_leakage [leakage_sum $added $::env(LEAKAGE_DIR)/leakage_added.tmp]
  foreach vt $flavors {
    set share($vt) [expr {100.0 * [llength $cells($vt)] / $count}]
  }
  puts [format "leakage: %-8s %7d %6.1f %6.1f %6.1f %8.3f %8.3f %8.3f %9.3f %8.1f" \
    $label $count $share(R) $share(L) $share(SL) $leakage(R) $leakage(L) $leakage(SL) $standard $sram]
  if {[llength $added]} {
    puts [format "leakage: %-8s %7d cells not in the first layout, %.3f uW" $label [llength $added] $added_leakage]
  }
  dict set results $label [list $standard $share(SL) $share(R) $added_leakage]
  ord::clear
}

# Compare the last layout with the first and hold it to the Vt mix
lassign [dict get $results [lindex [dict keys $results] 0]] first
lassign [dict get $results [lindex [dict keys $results] end]] last slvt rvt added
puts [format "leakage: standard-cell leakage %.3f uW from %.3f uW, %.1f%% less" $last $first [expr {100.0 * (1 - $last / $first)}]]
set failed 0
if {$slvt > $slvt_max} {
  puts [format "leakage: SLVT share %.1f%% over its limit of %s%%" $slvt $slvt_max]
  incr failed
}
if {$rvt < $rvt_min} {
  puts [format "leakage: RVT share %.1f%% under its limit of %s%%" $rvt $rvt_min]
  incr failed
}
# Added cells may add their own leakage, and no more
if {$last > $first + $added + 0.0005} {
  puts [format "leakage: standard-cell leakage rose by more than the %.3f uW of the added cells" $added]
  incr failed
}
if {$failed} {
  puts "leakage: FAIL"
  exit 1
}
puts [format "leakage: PASS with SLVT %.1f%% (at most %s%%) and RVT %.1f%% (at least %s%%)" $slvt $slvt_max $rvt $rvt_min]
