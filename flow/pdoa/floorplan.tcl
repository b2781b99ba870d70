# pdoa floorplan

set block_db [ord::get_db_block]
set halo 1.5

# Size the core from the synthesized area
# Each scan flop adds the area its twin has over the plain flop, repairs
# grow the cells by a measured share, and the taps take a measured share
# of the core. The core then holds cells, taps and macros at the target.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [flow_um [expr {[$twin getWidth] - [$master getWidth]}]] * [flow_um [$master getHeight]]}]
    incr flops
  }
}
set site_box [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [flow_um [$site_box getWidth]]
set row_height [flow_um [$site_box getHeight]]
set placed_area [expr {($cell_area + $scan_area) * $placement_growth}]
set core_area [expr {($placed_area + $macro_area) / ($target_utilization - $tap_share)}]
set sized_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
set sized_height [expr {$row_height * round($sized_width * $core_aspect / $row_height)}]
puts [format "floorplan: cells %.1f um2, %d flops (+%.1f um2 scan), placed %.1f um2, macros %.1f um2" \
  $cell_area $flops $scan_area $placed_area $macro_area]
puts [format "floorplan: this netlist asks for a core of %.2f x %.2f um for %.0f%% utilization" \
  $sized_width $sized_height [expr {100 * $target_utilization}]]

# Keep the outline of the RTL freeze
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "floorplan: core %.2f x %.2f um, fixed at RTL freeze" $core_width $core_height]

# Make the die and the rows
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
flow_routing_layers

# Find the banks of each chain by their place in the hierarchy
set banks [dict create]
foreach inst [flow_instances_of $macro_master] {
  if {![regexp {accumulator_([ab])\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> chain bank]} {
    error "floorplan: [$inst getName] is no bank of a chain"
  }
  dict set banks $chain $bank $inst
}
set macro_width [flow_um [[$inst getMaster] getWidth]]
set macro_height [flow_um [[$inst getMaster] getHeight]]

# Place chain A along the north edge and chain B mirrored along the south
# Banks 0 and 1 face each other across one pin channel, banks 2 and 3
# across the next, and banks 1 and 2 stand back to back. The two channels
# share what the west 60% of the core leaves, and no less than 10 um,
# which holds the vertical tracks of two facing banks' 139 pins each.
set bank_share 0.60
set channel [expr {max(10.0, ($bank_share * $core_width - 4 * $macro_width - 2 * $halo) / 2)}]
set channel [expr {$site_width * floor($channel / $site_width)}]
set orient_a {0 MY 1 R0 2 MY 3 R0}
set orient_b {0 R180 1 MX 2 R180 3 MX}
set x $core_left
set bank_left {}
foreach bank {0 1 2 3} {
  dict set bank_left $bank $x
  set x [expr {$x + $macro_width + ($bank == 1 ? 2 * $halo : $channel)}]
}

# Put each row's pins on the M4 tracks
# The banks' pins lie at one end of their edge, so a row flush with the
# core's edge can leave them half a track off the tracks, where the router
# finds no access. Each row moves inward by less than a track pitch.
set tracks [$block_db findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
set pin_box [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set height_dbu [[$inst getMaster] getHeight]
set top_dbu [expr {[flow_dbu $core_top] - $height_dbu}]
set bottom_dbu [flow_dbu $core_bottom]
set row_a_bottom [flow_um [expr {$top_dbu - ($top_dbu + $pin_offset - $track_origin) % $track_pitch}]]
set row_b_bottom [flow_um [expr {$bottom_dbu + ($track_origin - $bottom_dbu - $height_dbu + $pin_offset) % $track_pitch}]]
set row_b_top [expr {$row_b_bottom + $macro_height}]
puts [format "floorplan: bank rows at %.3f and %.3f um, %.3f and %.3f um inside the core" \
  $row_a_bottom $row_b_bottom [expr {$core_top - $macro_height - $row_a_bottom}] [expr {$row_b_bottom - $core_bottom}]]

foreach bank {0 1 2 3} {
  set left [dict get $bank_left $bank]
  place_macro -macro_name [[dict get $banks a $bank] getName] \
    -location [list $left $row_a_bottom] -orientation [dict get $orient_a $bank] -exact
  place_macro -macro_name [[dict get $banks b $bank] getName] \
    -location [list $left $row_b_bottom] -orientation [dict get $orient_b $bank] -exact
}
set macro_right [expr {[dict get $bank_left 3] + $macro_width}]
puts [format "floorplan: banks span %.2f um, %.1f%% of the core width, with channels of %.2f um" \
  [expr {$macro_right - $core_left}] [expr {100 * ($macro_right - $core_left) / $core_width}] $channel]

# Fix the banks and give each its halo
foreach chain {a b} {
  foreach bank {0 1 2 3} {
    set inst [dict get $banks $chain $bank]
    $inst setPlacementStatus FIRM
    $inst setHalo [flow_dbu $halo] [flow_dbu $halo] [flow_dbu $halo] [flow_dbu $halo]
  }
}

# Keep the pin channels for the banks' wires
# Soft blockages hold placement out of each channel but for its mouth,
# where the pair's adders belong. Repair and legalization may still use
# them.
set mouth 8.0
foreach first {0 2} {
  set left [expr {[dict get $bank_left $first] + $macro_width + $halo}]
  set right [expr {[dict get $bank_left [expr {$first + 1}]] - $halo}]
  create_blockage -soft -region [list $left [expr {$row_a_bottom + $mouth}] $right $core_top]
  create_blockage -soft -region [list $left $core_bottom $right [expr {$row_b_top - $mouth}]]
}

# Put the sample pins on the west edge beside the middle band
# Chain A's samples enter in the north half and chain B's in the south
# half, below and above the bank rows, whose obstructions cover M4.
set middle [expr {($core_bottom + $core_top) / 2}]
set west_a_top [expr {$row_a_bottom - $halo}]
set west_b_bottom [expr {$row_b_top + $halo}]
set_io_pin_constraint -pin_names {rxa_i[*] rxa_q[*]} -region left:[expr {$middle + 2}]-$west_a_top
set_io_pin_constraint -pin_names {rxb_i[*] rxb_q[*]} -region left:$west_b_bottom-[expr {$middle - 2}]
set_io_pin_constraint -pin_names {rx_valid} -region left:[expr {$middle - 1}]-[expr {$middle + 1}]

# Put the result pins on the east edge
set_io_pin_constraint -pin_names {res_valid res_ready res_data[*]} -region right:*

# Put the host pins on the north edge east of the banks, and the core
# clock and reset at the north-east corner
set north_start [expr {$macro_right + $channel}]
set corner_start [expr {$die_right - 8}]
set_io_pin_constraint -pin_names {ahb_* fab_clk fab_rst_n} -region top:$north_start-[expr {$corner_start - 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region top:$corner_start-[expr {$die_right - 2}]

# Put the scan pins on the south edge east of the banks
set_io_pin_constraint -pin_names {scan_en scan_in[*] scan_out[*]} -region bottom:$north_start-[expr {$die_right - 2}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Place the taps, with the rows cut around each bank and its halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo
