# kit
set platform_dir /opt/orfs/flow/platforms/asap7
set liberty_dir build/synth_lib
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set site asap7sc7p5t
set rc_tcl $platform_dir/setRC.tcl

# libraries by corner
# The register file comes last because the first file sets the units (ps and fF), and it is typical only.
set vt_flavours {RVT LVT SLVT}
foreach corner {SS TT FF} {
  set liberty($corner) {}
  foreach vt $vt_flavours {
    lappend liberty($corner) \
      $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib \
      $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib \
      $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib \
      $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib \
      $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend liberty($corner) $liberty_dir/fakeregfile_64x64.lib
}
set slow_libs $liberty(SS)

# netlists and views between the levels
set netlist(wrb_part) build/synth_part/wrb_part.v
set netlist(wrb_top) build/synth_top/wrb_top.v

# synthesis and repair
# Flops without a scan twin are barred, so every register maps to DFFHQN and can become an SDFH.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}

# partition floorplan
set core_margin 1.08
set utilization 0.53
# The clock tree, repair and hold buffers grew the standard-cell area 1.19 times from the scan netlist to the
# routed partition (4,236 to 5,036 um2), so the core is sized for 53% after that growth. The core height stays
# at 123 row pairs and the width takes the growth, which leaves the top's 3:1 outline a taller spine.
set area_growth 1.19
set core_height 66.42
set macro_halo 1.0
set macro_channel 10.0
set pin_layers {M3 M5}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# partition power grid: rails on M1 and M2, straps on M5 and M6, whose M6 straps are the pins that the top reaches
set rail_width 0.018
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
}
set strap_guard 0.1

# Partition supply pins are squares on the M6 straps where the top's M7 stubs cross them, every 10 um. Pins along the
# whole strap would take the partition's current in at one point of each strap, in the middle of the partition.
set supply_pin_pitch 10.0
set supply_pin_offsets {VDD 7.5 VSS 2.5}
set supply_pin_width 0.544

# Each macro draws several milliwatts through its M4 pins, so it takes M5 straps of its own at a fifth of the core's
# pitch. With one pair of the core's straps across each macro, the static drop there was 1.7%.
set macro_straps {width 0.12 spacing 0.072 pitch 1.08 offset 0.54}

# scan
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_chain_limit 500

# partition placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62

# partition clock tree
# Buffers and clock gates are low threshold cells, because the partition's share of the insertion delay is 150 ps at
# the slow corner and every stage of the tree costs 20 to 40 ps there.
set clock_buffers {
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set clock_gate_flavour SL
set clock_max_skew 15
set clock_max_slew 60
set clock_cluster_size 24
set clock_wire_layers {M4 M5}

# repair after the tree, at the slow and the fast corner in both modes
set hold_margin 10

# Hold repair keeps this much setup slack. The lane valid inputs arrive 0.7 ns into the period and need delay cells
# for the zero minimum of the shift mode, so their paths cannot have both margins in full.
set hold_setup_margin 10

# The delay cells are barred with the other small cells for synthesis, and freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing and finish
# Each threshold flavour has its own implant, so the rows take fill of the flavour beside them.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules
