# Layout settings of sumbawa_cal, by stage

set top sumbawa_cal
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$build_dir/kit"}]
set sdc_func_a [expr {[info exists ::env(SDC_FUNC_A)] ? $::env(SDC_FUNC_A) : "constraints/func_a.sdc"}]
set sdc_func_b [expr {[info exists ::env(SDC_FUNC_B)] ? $::env(SDC_FUNC_B) : "constraints/func_b.sdc"}]
set thread_count 8

# Modes timed from the clock tree on, each at ss and ff
set timing_modes {func_a func_b shift capture}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set store_master sky130_sram_2kbyte_1rw1r_32x512_8
set state_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $store_master $state_master]
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
# and2_0 beside a buf_1 or an o21ai_1 breaks npc.2 (ten markers in the first routed layout);
# and2_1 has the same footprint and takes its place.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}
set npc_replacements {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
set min_routing_layer met1
set max_routing_layer met5

# Floorplan
# The die is a 2:1 rectangle, long axis west to east, whose core holds the macros and the
# standard cells at 46% of the area left over. 464 rows and 5,563 sites give a die of
# 2,589.34 x 1,294.72 um with the margins, which carry the ties of the SRAMs' second port.
set core_width 2558.98
set core_height 1262.08
set core_margin 15.0
set die_aspect_tolerance 0.46
set die_area_limit 3362000
set store_channel 20.0
set macro_halo 4.0
# The global router's gcells are 6.9 um squares from the die origin. A state macro's data face
# enters its gcell by this much at most.
set gcell_size 6.9
set face_overlap {0.4 1.4}
set tap_distance 14
set clock_mux_box {48.0 21.76}
set clock_mux_gap 20.0
set pass_through_box {100.0 300.0}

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

# Spare cells
# Clusters for functional changes in metal only, about 1% of the cells. Each cluster holds gates
# for small next-state and read-mux logic, scan flops with the core's reset, a strong buffer and
# the tie cell that holds all their inputs. The flops join the scan chains, so a register that a
# change puts on one is scanned. Centres are in um from the die origin, in every region that
# holds logic: the band (x from 15 to 2,574 um, y from 496 to 862 um), the north pocket and the
# four state gaps. None stands in the pass-through strip or in the boxes where global routing
# overflowed in r11, and any point of those regions lies within spare_reach of a centre.
set spare_clusters {
    {120 620} {330 780} {650 620} {900 780} {1060 620} {1365 830}
    {1720 780} {1900 620} {2100 780} {2300 620} {2480 780}
    {1560 1000} {1760 1160}
    {486 200} {1024 200} {1563 290} {2102 200}
}
set spare_cells {
    nand2_2 4 nor2_2 4 inv_2 4 a21oi_2 2 o21ai_2 2 a22oi_2 2 mux2_2 2
    xor2_2 1 nand3_2 1 nor3_2 1 sdfrtp_2 2 buf_8 1
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_reach 330.0
set spare_row_width 24.0
# Global-route overflow of r11 as boxes in um (x0 y0 x1 y1), kept clear of spares by spare_clear
set overflow_boxes {
    {400 407 550 539} {750 462 800 849} {1100 490 1300 856} {1450 331 1650 849}
}
set spare_clear 10.0
# Spare buffers at points so that every register lies within its own reach of one (Manhattan).
# A register's reach is the distance over which its Q can still drive a wire to a point's buf_4
# within 0.45 ns at ss, the metal stage's slew target. Its drive load is the largest load at which
# the Q slew stays within the target at a clock slew of 0.3 ns, the load_fF column of
#   flow/spare_reach.py --liberty $slow_lib --slew 0.45 --input-slew 0.3 --wire-cap 0.2 --load-cap 0
# From that load come the Liberty capacitance of its load pins, 10 fF for an output port (as the
# constraints load them), 0.2 fF a um of its net's half perimeter and the buf_4's input, and the
# rest is wire at 1.2 times the distance, as the metal stage routes it. A sedfxtp_1 with two loads
# of 2.5 fF and 40 um of net reaches (29.9 - 5 - 8 - 2.4) / (0.2 x 1.2) = 60 um. The metal stage
# taps no base net that cannot take 60 um more wire, which is 50 um of distance, so no reach is
# taken below that. Release 1.1 needed two weak nets buffered beside one point, so each point
# holds two buffers. Being three cells, they may stand in the overflow boxes.
set spare_drive_loads {
    dfrtp_1 31.9 dfrtp_2 58.0 dfrtp_4 94.1
    dfxtp_1 29.8 dfxtp_2 55.8 dfxtp_4 98.7
    sdfrtp_1 33.2 sdfrtp_2 58.9 sdfrtp_4 98.7
    sdfxtp_1 29.6 sdfxtp_2 56.3 sdfxtp_4 98.3
    sedfxtp_1 29.9 sedfxtp_2 54.4 sedfxtp_4 88.0
}
set spare_slew_target 0.45
set spare_clock_slew 0.3
set spare_wire_cap 0.2
set spare_wire_detour 1.2
set spare_port_load 10.0
set spare_reach_floor 50.0
set spare_point_buffer sky130_fd_sc_hd__buf_4
set spare_point_buffers 2

# Trial clock tree
set cts_trunk_layers {met5 met4}
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_port_buffer sky130_fd_sc_hd__clkbuf_8
set cts_cluster_size 40
set cts_cluster_diameter 150
# The hclk and rc_clk trees cluster fewer sinks. An rc_clk leaf of 40 registers gave 149.8 ps of
# clock slew at tt (run r17) against the 150 ps limit, so 30 keep the leaves well under it.
set cts_port_cluster_size 30
set cts_buffer_distance 1000
set cal_clk_insertion_limit 3.5
set cal_clk_skew_limit 0.6
set rc_clk_insertion_limit 3.0
set rc_clk_skew_limit 0.5

# Checks of the placed design
# Standard cells start at 46% of the core outside the macros. The outline was fixed from the
# frozen area at 46.2%, and the synthesis margin and the changes after the freeze start the
# cells at 46.8%, so the check allows a point. Placement repair adds buffers, about eight
# points, and the tree and hold repair add more before routing.
set start_utilization 0.46
set check_start_tolerance 0.01
# The second legalization, which makes room for the spare buffer points after the cover is laid,
# moved a pass-through flop 23 um beyond its reach in r15, and by at most 12 um on 1.1's netlist.
set check_point_legalization 25.0
set check_utilization_max 0.60
set check_band_density_max 0.62

# Slew and load repair
# Signoff's extraction reads some long wires a few percent slower than the layout tool's, so
# the repairs keep a tenth of each limit in hand.
set repair_slew_margin 10
set repair_cap_margin 10

# Clock trees
# cal_clk: about 11,800 sinks split in halves by location, seven times over, give 128 nodes that
# the trunk buffers reach. The sinks of each clock gate's bank, and the ungated ones, are split
# by location into as few leaves of nearly one size as hold them at 14 sinks, each within 200 um,
# width and height together. A leaf of fewer than four sinks joins the nearest leaf of its bank,
# and each leaf hangs on the nearest node. A leaf of a bank is headed by a copy of its clock gate
# and a leaf of ungated sinks by a buffer, and a leaf buffer behind the head drives the sinks. Trunk
# buffers stand at the halving depths below and drive the wire from their parent's branch point
# to their own, where their children stand.
set cts_buffer sky130_fd_sc_hd__clkbuf_16
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set cts_head_buffer sky130_fd_sc_hd__clkbuf_2
set cts_trunk_depths {1 3 5 7}
# The leaf buffer drives at most 14 sinks. Before the leaf buffers, the gate copy drove them, and
# sdlclkp_4, the strongest, grows about 20 ps a sink at ss, so leaves held 12. With 16, full leaves
# and those that took in a small one (up to 18 loads) gave the clkbuf_16 an output slew of 145 ps
# at tt in a clean run at 90 MHz, over the 140 ps goal. Smaller leaves take weaker heads.
set cts_leaf_sinks 14
set cts_leaf_span 200.0
# A clock gate on the hclk tree drives one buffer beside it, which drives a branch buffer at the
# middle of each group of up to four of the gate's leaf buffers. The groups are split by count
# and location alone: the tree stage checks the slew at every pin of the branch.
set cts_gate_driver sky130_fd_sc_hd__clkbuf_16
set cts_gate_branch_leaves 4
set cts_gate_branch_span 100000.0
set cts_leaf_least 4
# The strongest size comes last. The placement's estimate of a leaf net read a clkbuf_1's slew
# under a third of the 1.3 ns that its routed wire gave, so the tree stage keeps leaf slews to
# 0.25 ns, and the ECO sizes the leaves again on the routed wires, to 0.45 ns.
set cts_leaf_sizes {
    buffer {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    gate {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}
set cts_leaf_slew_limit 0.25
# At the tree stage a leaf more than 60 ps ahead of the latest sink less 50 ps gets a delay pad
# in front of its head, once the trunk drivers are sized.
set cts_pad_margin 0.05
set cts_pad_least 0.06
# On the routed wires the ECO trims each leaf by its head's size and a pad between the head and
# the leaf buffer, to within the tolerance of the target and never more than the overshoot past
# it. In r16 the ECO's pads in front of the heads, chosen from one table of delays, passed their
# target by up to 0.12 ns and left the latest sinks 0.61 ns from the earliest. The trim's pads of
# drive 1 came out up to 0.1 ns later on their routed wires than timed on the estimate, so the
# pads are of drive 2 and more, and leaves whose routed pads still pass the target take faster ones.
set eco_trim_pads {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2
}
set eco_trim_tolerance 0.015
set eco_trim_overshoot 0.01
set eco_trim_passes 1
# A leaf whose latest sink stays more than 60 ps before the target after the trim takes a weaker
# leaf buffer, whose steps are finer than a pad's. In run r22 a dozen leaves lay 0.13 to 0.18 ns
# early and set the early end of the cal_clk skew.
set eco_lift_margin 0.06
set eco_leaf_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
# A weaker leaf buffer keeps its output slew at ss to 0.22 ns. In a trial that let the leaves
# reach the worst slew among them, clkbuf_4 leaves of up to 0.25 ns at ss gave 141.8 ps at tt,
# over the 140 ps goal on the clock slew.
set eco_lift_slew_limit 0.22
set cts_pad_cells {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set cts_clock_layers met4-met5
set cts_first_layers met3-met4
# The halves of the die branch this share of the way from their centres toward the clock mux.
set cts_half_pull 0.3
set cts_source_buffer sky130_fd_sc_hd__clkbuf_4
# The leaf drivers are sized first, then the drivers at depth 5 and 7 even out the tree, among
# cells whose steps of delay are about 50 to 150 ps at the slow corner. On the routed wires the
# ECO sizes the trunk drivers again.
set cts_balance_steps {
    5 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
    7 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
}
set eco_balance_steps {
    5 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
    7 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
}
set cts_balance_rounds 2
set cts_port_sizes {
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
}
set cts_balance_tolerance 0.02
# A smaller size is taken only if the slews at its input and loads stay under the SDC's 0.5 ns
# less the repair margin. A clkbuf_2 chosen for balance on a long trunk branch gave 0.8 ns.
set cts_balance_slew_limit 0.45
# On the routed wires the ECO's balance keeps more room: the routing rounds after it took a
# trunk wire that it had sized for 0.45 ns to 0.52 ns, and sign-off read 0.535 ns (run r22).
set eco_balance_slew_limit 0.38
# scan_clk: a buffer for its way north, and a line of delay cells for its way to the hclk and
# rc_clk roots, each stage about 1.6 ns at the slow corner.
set cts_scan_buffer sky130_fd_sc_hd__clkbuf_8
set cts_scan_delay sky130_fd_sc_hd__clkdlybuf4s50_2
set cts_scan_step 1.6
set cts_scan_route_lag 0.8
set cts_scan_stages 6
set cts_setup_margin 0.1
set cts_hold_margin 0.05

# Routing
# The horizontal layers lose less capacity to the global router's margin than the stock 0.2:
# 0.15 on met1 and 0.1 on met3 and met5. With 0.2 about 450 gcell edges in the band ended one
# track over, which the detailed router then closed with no violation.
set grt_layer_adjustments {met1 0.15 met2 0.2 met3 0.1 met4 0.2 met5 0.1}
set grt_setup_margin 0.05
set grt_hold_margin 0.03
# Share of the paths with setup slack to spare whose cells the recovery step may size down
set grt_recover_power 100
set antenna_diode sky130_fd_sc_hd__diode_2
set sram_input_layers met1-met3
set antenna_ratio_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ECO
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set eco_slew_limit 0.47
set eco_size_slew_limit 0.45
set eco_size_steps {1 2 4 6 8 12 16}
set eco_long_wire_buffer sky130_fd_sc_hd__buf_8

# Metal-only change
# Changed nets route on met1 to met3, so met4, via4 and met5 keep the base layout's masks.
set metal_top_layer met3
# Spare pins of one cluster stand close under the held wires, so a cluster gives a change at
# most this many gates: 22 gates in one cluster left eight shorts between the new nets, and eight
# spread a chain of the patch over four clusters 400 um apart (3.5 ns late).
set metal_cluster_gates 14
# The changed nets are judged on our own extraction at this share of each slew and load limit.
# The sign-off's extraction read nets of the base up to 7% slower than ours, and one long rc_in
# wire 18%. On the changed nets of r13 it read at most 3% slower.
set metal_slew_margin 0.9
set metal_cap_margin 0.9

# Hand-off views
set view_libs [dict create \
    ss $slow_lib \
    tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $fast_lib]
