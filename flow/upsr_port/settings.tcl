# design
set design upsr_port
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/upsr_port"}]
set netlist $build_dir/synth.v
set sdc_file constraints/upsr_port.func.sdc
set ram_master RM_IHPSG13_2P_256x16_c2_bm_bist
set threads [expr {[info exists ::env(PORT_LAYOUT_THREADS)] ? $::env(PORT_LAYOUT_THREADS) : 8}]

# kit: the cells' views as the flow platform and sign-off read them, the RAM's from the kit itself
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set ram_lef $kit/sg13g2_sram/lef/$ram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${ram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${ram_master}_fast_1p32V_m55C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${ram_master}_typ_1p20V_25C.lib]
set site CoreSite

# floorplan
# The outline is the one frozen at RTL freeze, and the cells must fit it at the target utilization.
set die_width 1600.32
set die_height 1013.04
set target_utilization 0.52
set aspect_ratio 1.6
set core_margin 10.0
set macro_halo 40.0
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# pins
set west_pins {rx_clk rx_rst_n rx_data* rx_fs}
set mid_height_pins {sys_clk sys_rst_n}
set pin_layers {Metal3 Metal5}
set pin_spacing_tracks 2

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_clocks {rx_clk sys_clk}
set clock_gate_cells {sg13g2_slgcp_1}

# placement
set place_density 0.60
set reset_ports {sys_rst_n rx_rst_n}
set spare_pitch 180.0
set dont_use_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# power grid (widths and pitches in um)
set rail_width 0.44
set strap_rows 16
set strap_width 1.6
set top_strap_width 3.0
set top_strap_pitch 60.0
set ram_strap_width 2.0
set ram_strap_pitch 15.0

# clock tree and repair
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.3
set ram_clock_buffer sg13g2_buf_1
set hold_margin 0.1

# routing
set grt_adjust_metal2 0.65
set grt_adjust_metal3 0.5
set grt_adjust_upper 0.15
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# reports
set input_activity 0.1
set image_resolution 3.5
