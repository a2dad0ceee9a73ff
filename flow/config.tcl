set design_top kittiwake_chip
set thread_count 8

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
# the kit's bond pad view ships with the flow's platform for this kit, not with the PDK
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set sram_masters {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lef/$master.lef }]

# corners: the SRAMs are characterized at -55 C for the fast corner, the nearest to -40 C
set corners {slow fast}
set corner_lib(slow) [concat \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
set corner_lib(fast) [concat \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]

# the kit's extraction rules are nominal; the slow and fast corners scale its capacitance by these factors
set extraction_scale(slow) 1.12
set extraction_scale(typical) 1.0
set extraction_scale(fast) 0.88

# synthesis
set synth_lib [lindex $corner_lib(slow) 0]
set synth_blackbox_libs [lrange $corner_lib(slow) 1 end]
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}
# abc sees neither wires nor real loads, so it maps against about a third of the cycle, after balancing the graph for depth
set abc_delay_ps 3500
set abc_script "+strash;&get -n;&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;topo;upsize -c {D};dnsize -c {D};stime -c"
set abc_driver sg13g2_buf_4
set abc_load 0.006
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set site CoreSite
set row_height 3.78
set utilization 0.52
# outline frozen with the RTL: the core held 52% of the cells at freeze, and the die is the core with its
# margin and the pad ring round it
set die 2530.0
set core_size_x 1681.44
set core_size_y 1682.10
set scan_flop_master sg13g2_sdfrbp_1
set macro_halo 20.0
# a gap between two macros of one row up to this wide is a routing channel, not a place for logic
set routing_gap_limit 300.0
# the end of a channel between two macros at the core edge is left to legalizing, this far in
set channel_end_reserve 100.0
set core_margin 100.0
set io_length 180.0
set pad_width 80.0
set seal_ring_offset 70.0
set pad_gap 3.5
set bondpad_size 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# pads by side, north and south from west to east, east and west from south to north
set link_pads_in {in_data_0 in_data_1 in_data_2 in_data_3 in_ctl in_credit}
set link_pads_out {out_data_0 out_data_1 out_data_2 out_data_3 out_ctl out_credit}
proc link_group {side} {
  set names {}
  foreach pin [concat $::link_pads_in $::link_pads_out] { lappend names u_pad_link_${side}_$pin }
  return $names
}
# no core supply pad at either end of a side, where its strap would cross the ring's corner
set pads(south) [concat \
  u_pad_core_clk u_pad_link_clk u_pad_rst_n \
  u_pad_vdd_s u_pad_vss_s \
  [link_group s] \
  u_pad_iovdd_s u_pad_iovss_s u_pad_iovdd_s2]
set pads(east) [concat \
  u_pad_iovss_e u_pad_vdd_e u_pad_vss_e \
  [link_group e] \
  u_pad_vss_e2 u_pad_iovdd_e \
  u_pad_scan_out_3 u_pad_scan_out_2 u_pad_scan_out_1]
set pads(north) [concat \
  u_pad_scan_in_2 u_pad_scan_in_3 u_pad_scan_out_0 \
  u_pad_vdd_n u_pad_vss_n \
  [link_group n] \
  u_pad_iovdd_n u_pad_vdd_n2 u_pad_iovss_n]
set pads(west) [concat \
  u_pad_test_mode u_pad_scan_en u_pad_scan_in_0 u_pad_scan_in_1 \
  u_pad_vdd_w u_pad_vss_w \
  [link_group w] \
  u_pad_iovdd_w u_pad_iovss_w u_pad_iovss_w2]

# macros by instance pattern, with x, y from the core's lower left and orientation, drawn for a core of plan_side;
# in a larger core the macros of the upper and right halves keep their distance to the top and right edges
set plan_side 1550.0
set macro_plan {
  {*u_thread_pipeline/u_register_file_a/u_macro    0    0 MX}
  {*u_thread_pipeline/u_register_file_b/u_macro    0  237 R0}
  {*u_channel_end_unit/u_transmit_buffer/u_macro  843    0 MX}
  {*u_channel_end_unit/u_receive_buffer/u_macro   843  237 R0}
  {*u_link_w/u_input_buffer/u_macro                0  394 MX}
  {*u_link_s/u_input_buffer/u_macro              560  394 MX}
  {*u_link_e/u_input_buffer/u_macro             1130  394 MX}
  {*u_channel_end_unit/u_destination_table/u_macro 762.5 1250 R0}
  {*u_thread_pipeline/u_bank_0/u_macro             0  778 MX}
  {*u_thread_pipeline/u_bank_1/u_macro           437  778 MX}
  {*u_thread_pipeline/u_bank_2/u_macro             0 1214 R0}
  {*u_thread_pipeline/u_bank_3/u_macro           437 1214 R0}
  {*u_link_n/u_input_buffer/u_macro             1000 1413 R0}
}

# routing
set signal_layers {Metal1 Metal5}
set clock_layers {Metal2 Metal5}

# power grid: 150 mW on VDD at 1.08 V draws 139 mA, and 1.6% leaves 17 mV per rail
set ring_width 25.0
set ring_spacing 5.0
set ring_offset 10.0
set rail_width 0.44
# a mesh of pitch p and width w acts as a sheet of R * p / w, and a square fed on all sides drops 0.074 * I * R at its centre
set strap_pitch 100.0
set topmetal1_width 6.0
set topmetal2_width 5.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# global route capacity, which the placer's routability mode also reads. At 0.65 on Metal2 and 0.5 on
# Metal3 the channels along the SRAM pin edges overflowed in about 5,000 cells and did not clear in 160
# iterations, and 0.3 on both still left 22 after 40.
set route_layer_adjustment {Metal2 0.2 Metal3 0.2 Metal4 0.15 Metal5 0.15}

# placement
set place_density 0.62
# repair holds data edges to this at every stage, well below the kit's 2.5 ns, because a small cell on a
# long wire becomes a very slow edge once global routing adds its detours; the SDCs limit only clock edges
set repair_slew_limit 1.0
set scan_chains 4
set lockup_master sg13g2_dllrq_1
set tie_separation 5.0
# um between ties that may share one cell
set tie_reach 20
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_band 60.0
# the kit's fanout limit, on clock nets too
set fanout_limit 8
set scan_enable_leaf_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_8
set pad_buffer sg13g2_buf_16
# read data of every SRAM, and the band along each SRAM's pin edge that global placement leaves to the
# buffers beside the pins (hold, repair, antenna diodes)
set sram_output_buffer sg13g2_buf_8
set sram_pin_band 7.56
set clock_mux_pattern *u_core?u_link_clock_mux?u_cell

# a revision's own settings
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) ne ""} {
  source [file join [pwd] $::env(FLOW_REVISION)]
}
