set design_top cavally_egr
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# libraries
set vt_flavours {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { set _ $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_32x46 fakeregfile_64x64}
set macro_lefs [lmap m $macro_masters { set _ $platform_dir/lef/$m.lef }]
set slow_libs {}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set macro_libs [lmap m $macro_masters { set _ $platform_dir/lib/NLDM/$m.lib }]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

# floorplan
# The outline was derived from 54% starting utilization at RTL freeze and is held fixed since, so
# that a netlist change in layout moves no edge.
set site_name asap7sc7p5t
set outline_width 198.18
set outline_height 99.09
set aspect_ratio 2.0
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_y_step 0.048
set pin_access_layer M5
set pin_track_offset 0.018
set macro_halo 2.0
set min_vertical_channel 14.0
set row_buffer_channel 18.0
set accumulator_channel 24.0
set macro_row_gap 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_layers_pooled {M5 M7}
set west_port_patterns {ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_* test_mode}
set pin_view ""

# scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4 SDFLx4
}
set scan_inverter INVx3_ASAP7_75t_R
set scan_out_buffer BUFx4_ASAP7_75t_R
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk fabric_clk}
set scan_balance_limit 0.01
set sync_first_stage_patterns {*sync*stage1*}

# power grid
set bump_view [expr {[info exists ::env(FLOW_BUMPS)] ? $::env(FLOW_BUMPS) : "$::env(FLOW_ROOT)/flow/bumps/cavally_egr.bumps"}]
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 5.4 offset 1.5}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0}
set m9_strap {width 4.0 spacing 1.0 pitch 10.0}
set narrow_macro_cells {fakeregfile_128x64 fakeram_32x46 fakeregfile_64x64}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set macro_m7_strap {width 0.288 spacing 0.256 pitch 2.16 offset 0.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set bump_pad_size 16.0
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set ir_supply_voltage 0.63

# placement
set place_density 0.62
set place_pad_left 0
set place_pad_right 0
set slew_margin 10
set cap_margin 10
set place_setup_margin 20
set scan_enable_fanout 32

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40
set macro_clock_pins {clk rclk wclk}
set extra_cts_args {}
set macro_clock_branch_length 0
set macro_clock_buffer ""
set macro_clock_tap_levels {}
set tree_setup_margin 15
set tree_hold_margin 10

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_only_layers {M8 M9}
set global_route_adjustment 0.3
set route_setup_margin 15
set route_hold_margin 10
set reroute_rounds 2
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# post-route timing repair
set eco_setup_margin 18
set eco_hold_margin 10
set clock_slew_target 0

# fill
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
