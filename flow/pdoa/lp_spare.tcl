# pdoa-lp spare cells

set block_db [ord::get_db_block]
set dir $::env(FLOW_DIR)

# Spare clusters on the first placement
# Each cluster of the spare base's recipe goes to its grid point, before
# the chains are stitched, so that the spare flops are stitched by place
# with the rest and the clock tree takes them as ordinary sinks of an
# ungated leaf. Legalization moves them to free sites nearby. Every input
# is held by the cluster's tie cell and every output is left open.
if {$flow_part eq "cells"} {
  set recipe {
    flop SDFHx1 xor2 XOR2x1 aoi22 AOI22x1 aoi21 AOI21x1 oai21 OAI21x1 nand2_0 NAND2x1 nand2_1 NAND2x1
    nor2_0 NOR2x1 nor2_1 NOR2x1 buf BUFx2 inv_0 INVx1 inv_1 INVx1 tie TIELOx1
  }
  set inputs {
    SDFHx1 {D} INVx1 {A} BUFx2 {A} NAND2x1 {A B} NOR2x1 {A B}
    AOI21x1 {A1 A2 B} OAI21x1 {A1 A2 B} AOI22x1 {A1 A2 B1 B2} XOR2x1 {A B} TIELOx1 {}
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
  if {![llength $clusters]} {
    error "flow: $flow_step no spare clusters in $::env(SPARE_CLUSTERS)"
  }

  # Find the scan flops of each clock domain
  set domain_flops {core_clk {} fab_clk {}}
  foreach inst [$block_db getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {[dict exists $domain_flops $port]} {
      dict lappend domain_flops $port $inst
    }
  }

  # Give the fabric clock the clusters nearest its flops
  # The AHB slave and the handshake are the only fabric logic.
  set ranked {}
  foreach cluster $clusters {
    lassign $cluster index x y
    set nearest 1e30
    foreach flop [dict get $domain_flops fab_clk] {
      lassign [$flop getLocation] fx fy
      set nearest [expr {min($nearest, abs($fx - $x) + abs($fy - $y))}]
    }
    lappend ranked [list $index $nearest]
  }
  set domains {}
  foreach entry [lsort -real -index 1 $ranked] {
    dict set domains [lindex $entry 0] [expr {[dict size $domains] < $::env(SPARE_FABRIC) ? "fab_clk" : "core_clk"}]
  }

  # The spare flops hang on the clock port's own net, which feeds the
  # ungated flops, and on the scan enable
  foreach port {core_clk fab_clk} {
    set clock_net($port) [[$block_db findBTerm $port] getNet]
    set ungated 0
    foreach iterm [$clock_net($port) getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] in [dict get $domain_flops $port]} {
        incr ungated
      }
    }
    if {!$ungated} {
      error "flow: $flow_step no ungated flop on the net of $port"
    }
    puts "flow: $flow_step $ungated ungated scan flops on the net of $port"
  }
  set enable_net [[$block_db findBTerm scan_en] getNet]

  # Make each cluster in a row of cells centred on its point
  set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
  set core [$block_db getCoreArea]
  set added {}
  set fabric 0
  foreach cluster $clusters {
    lassign $cluster index x y
    set prefix [format spare_%02d $index]
    set tie_net [odb::dbNet_create $block_db ${prefix}_low]
    set cells {}
    set width 0
    foreach {kind cell} $recipe {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block_db $master ${prefix}_$kind]
      lappend cells $inst
      incr width [$master getWidth]
      foreach pin [dict get $inputs $cell] {
        [$inst findITerm $pin] connect $tie_net
      }
      if {$cell eq "TIELOx1"} {
        [$inst findITerm L] connect $tie_net
      }
      if {$cell eq "SDFHx1"} {
        set domain [dict get $domains $index]
        [$inst findITerm CLK] connect $clock_net($domain)
        [$inst findITerm SE] connect $enable_net
        if {$domain eq "fab_clk"} {
          incr fabric
        }
      }
    }
    # Repair would give each input a tie cell of its own (576 more in all):
    # the cluster keeps its one tie cell, as the recipe has it
    $tie_net setDoNotTouch 1
    set left [expr {max([$core xMin], $x - $width / 2)}]
    set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    foreach inst $cells {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      lappend added $inst
    }
  }
  puts "flow: $flow_step [llength $clusters] spare clusters, [llength $added] spare cells, $fabric spare flops on fab_clk"

  # List the spare cells
  set file [open $dir/spare_cells.txt w]
  foreach inst $added {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
  close $file
}
