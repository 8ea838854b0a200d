# Layout settings of sumbawa_cal, by stage

set top sumbawa_cal
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$build_dir/kit"}]
set sdc_func_a [expr {[info exists ::env(SDC_FUNC_A)] ? $::env(SDC_FUNC_A) : "constraints/func_a.sdc"}]
set sdc_func_b [expr {[info exists ::env(SDC_FUNC_B)] ? $::env(SDC_FUNC_B) : "constraints/func_b.sdc"}]
set thread_count 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set store_master sky130_sram_2kbyte_1rw1r_32x512_8
set state_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $store_master $state_master]
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}
set min_routing_layer met1
set max_routing_layer met5

# Floorplan
# The core is a 2:1 rectangle that holds the macros and the standard cells at 46% of the area
# left over. The margin carries the ties of the SRAMs' second port.
set core_width 2544.3
set core_height 1273.0
set core_margin 15.0
set store_channel 20.0
set macro_halo 4.0
set tap_distance 14
set clock_mux_box {20.0 10.88}
set clock_mux_gap 20.0
set pass_through_box {120.0 130.56}

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_edge_clearance 4.0
set pocket_clock_span 30.0

# Power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 54.4
set met4_offset 13.6
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# Scan
set scan_chain_count 10
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_out_buffer sky130_fd_sc_hd__buf_2
set scan_column_width 120.0

# Placement
# The target density spreads the logic band to about 58% and lets the rest flow into the
# pocket and the gaps between the state macros.
set place_density 0.58
set place_pad_sites 1

# Trial clock tree
set cts_trunk_layers {met5 met4}
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_port_buffer sky130_fd_sc_hd__clkbuf_8
set cts_cluster_size 40
set cts_cluster_diameter 150
set cts_buffer_distance 1000
set cal_clk_insertion_limit 3.5
set cal_clk_skew_limit 0.6
set rc_clk_insertion_limit 3.0
set rc_clk_skew_limit 0.5

# Checks of the placed design
# Standard cells start at 46% of the core outside the macros. Placement repair adds buffers,
# about eight points, and the tree and hold repair add more before routing.
set start_utilization 0.46
set check_start_tolerance 0.01
set check_utilization_max 0.60
set check_band_density_max 0.62
