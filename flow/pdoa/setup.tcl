# pdoa block settings

set block pdoa
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavors
# All three are offered, and synthesis and repair take SLVT only where a
# path needs it. The Vt report holds SLVT to its share at every stage.
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}

# Cell libraries by corner
set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
  set liberty($corner) {}
  foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend liberty($corner) \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz
  }
}

# SRAM macro, a typical view for every corner
set macro_master fakeram_256x64
set macro_liberty $lib_dir/$macro_master.lib

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/$macro_master.lef]

# Cells kept out of synthesis
# Scan flops and lockup latches are placed by the flow. DFFHQx4 has no scan
# twin, and the smallest sizes crowd the M1 pins.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DHL* DLL* DFFL*}

# Cells kept out of placement and repair
set pnr_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DHL* DFFL*}

# Sites, taps and rows
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Outline
# From the scan netlist to the routed design, repairs, the clock tree and
# the hold buffers grew the cells by 5.5% on the trial run, and the taps
# took 0.44% of the core.
set core_aspect 0.8
set core_margin 2.16
set target_utilization 0.52
set placement_growth 1.055
set tap_share 0.0044

# Core fixed at RTL freeze from the sizing above on that netlist
set frozen_core_width 162.972
set frozen_core_height 130.41

# Placement
set placement_density 0.60

# Scan
set scan_chains 12
set lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx4_ASAP7_75t_L
