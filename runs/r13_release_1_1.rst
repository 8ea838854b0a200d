===========================================
r13: release 1.1, not signed off
===========================================

r13 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c64b4d9 with ``build/``
empty. It built the base layout of r12 again from the RTL of 5c25a64 (its final DEF is
byte-identical to r12's), checked the base's placement, made release 1.1's change on the base's
spare cells in metal only, proved the changed netlist equal to the new RTL, built and checked the
hand-off views and ran the own checks and the whole sign-off, this time with the frozen check
judged. It took 39 minutes on 8 threads. Every part of the project passed, and the sign-off
failed on one check, electrical::

   signoff: base passed
   signoff: base_check passed
   signoff: final passed
   signoff: gds passed
   signoff: metal_equiv passed
   signoff: handoff passed
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: checks_selftest passed
   FAIL  electrical   16 of 28 items passed, 152 s
           fail slew/func_a/ss_100C_1v60: 75 pins over; worst spare_14_inv_2_3/A 2.177 ns (at most 0.5),
                spare_04_a21oi_2_1/Y 2.175 ns (at most 0.5)
           fail capacitance/func_a/ss_100C_1v60: 4 pins over; worst spare_04_a21oi_2_1/Y 115.1 fF
                (at most 77.83), u_intake.request_seen$_DFF_PP0_/Q 134.3 fF (at most 115.4)
           (the same at func_b, and 38 and 18 pins over the slew limit at tt and ff)
   PASS  frozen       7 of 7 items passed, 316 s
   SIGNOFF FAIL sumbawa_cal (not signed off): 29 passed; failed: electrical; not applicable:
           rebuilt, levels, faults, record
   make signoff: failed: signoff_run

The release run was not made, since the sign-off failed. Electrical now stands in ``signoff/pending``
with these figures, and release 1.1 is not signed off. No run was made with that row in place.

Why the slews fail
==================

The patch reads registers in two places: the AHB slave's read address low in gap 1, and the
sample intake and frame control in the band above it, 400 um away. Its gates went to the
nearest spares of each type, clusters 4 in the band and 14 in gap 1, since neither cluster alone
holds the 5 nand2, 5 nor2 and 2 xor2 that the patch needs. Wires of 300 to 500 um then run between
them, each behind a spare of drive 2, and five base registers of drive 1
(``u_intake.request_seen``, ``u_request_sync.q``, ``frame_active``, ``port_valid`` and
``u_ahb.u_sync_enable.q``) now also drive a wire to a far spare. The setup paths still meet at ss
by 3.39 ns and more, since the period is long, but the slews at the far ends reach 2.2 ns. The
router's session judged DRC and antennas only, not slew, so the metal stage passed it. The fix we
intend is to put each new wire over about 150 um behind a cluster's buf_8 spare, to tap a base
register's buffered copy nearest the spare instead of its output, and to pass over an assignment
whose extracted slews fail, as the stage now passes over spares by a DRC violation.

The change
==========

STATUS[7:6] now gives the cause of the last aborted frame, and ID[7:0] reads 0x01 (RTL at
95a4c74). The logic patch compares the next state of every register of the base's netlist with
that of the new RTL's synthesis and found four registers to change::

   register u_frame.abort_cause[0]$_DFFE_PP0P_: new
   register u_frame.abort_cause[1]$_DFFE_PP0P_: new
   register u_frame.stat_data[6]$_DFFE_PP_: next state changed
   register u_frame.stat_data[7]$_DFFE_PP_: next state changed
   patch: 22 gates, 2 registers (a21oi_2 2, dfrtp_2 2, inv_2 4, nand2_2 5, nand3_2 1, nor2_2 5,
          o21ai_2 3, xor2_2 2), 2 sinks, 1 ties flipped

ID's bit 0 needs no gate: its tie cell's net moves from LO to HI. The patch went onto spares of
clusters 4 (the band beside frame control) and 14 (state gap 1, beside the AHB slave) and two of
cluster 3, and the two new flops onto the spare flops of cluster 14, which were already on the
cal_clk tree and the core reset. The router then routed the 42 changed nets on met1 to met3 with
every other net held as special wiring. The first three tries passed over spares whose pins the
held wires shut in or that stood by a short between new nets, all in cluster 4, and the fourth
routed clean::

   metal: try 1 left violations or shut-in pins at spare_04_a21oi_2_0
   metal: try 2 left violations or shut-in pins at spare_04_nand2_2_0 spare_04_nor2_2_2 spare_04_o21ai_2_0
   metal: try 3 left violations or shut-in pins at spare_04_inv_2_0 spare_04_nand2_2_1 spare_04_nor2_2_3 spare_04_o21ai_2_1
   metal: 24 gates on spares, 2 register inputs, 1 revision bits, 42 nets to route
   metal: routed clean in try 4
   changed nets: 42, 18 with wiring in the base
   removed on: mcon, met1, via, met2, via2, met3
   added on: mcon, met1, via, met2, via2, met3

The masks that changed are therefore mcon, met1, via, met2, via2 and met3. The frozen check of
sign-off, with the base's final DEF as start, kept base layers (the same cells in the same places,
fill included), pins, outline and ports, and found met4, via4 and met5 unchanged:

::

   PASS  frozen       7 of 7 items passed, 316 s
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 42

The equivalence check proved the changed netlist equal to the new RTL, and refused the patch with
two pins of one gate swapped::

   metal_equiv: the patch with swapped pins fails as it must

The equivalence tool's verdict lines are kept with the tool notes, in
``tools/logs/equivalence_excerpts.rst``.

.. image:: img/r13_change.png
   :width: 720

The picture shows the changed nets (yellow) and the 24 spares they use, from the registers of
frame control in the band down to the AHB slave in gap 1. It was drawn from r13's final DEF with
``flow/image.tcl`` of eb02890, which reads the marked nets' escaped names.

Two tries failed before this run. With every gate in the nearest cluster (22 of 24 in cluster 4),
the route left eight shorts between new nets over the crowded spare pins. With at most eight gates
a cluster, the patch spread over four clusters 400 um apart, and the stat_data paths missed setup
at ss by 3.47 ns (slews of 2 to 3 ns on 500 um wires behind x2 gates). Fourteen gates a cluster,
with spares near a violation passed over, gave this layout, whose setup at ss is that of the base.

Paths through the new logic
===========================

The worst paths through the used spares (``make metal_paths``, run after the sign-off on this
build, on its extraction)::

   func_a at ss (setup)
     slack    cell   wire  launch capture  group, startpoint -> endpoint
     3.391   9.045  0.132   2.831   2.600  cal_clk, u_intake.request_seen$_DFF_PP0_ -> spare_14_dfrtp_2_0
     3.566   8.955  0.134   2.831   2.576  cal_clk, u_intake.request_seen$_DFF_PP0_ -> spare_14_dfrtp_2_1
     4.312   7.876  0.071   2.869   2.637  cal_clk, u_ahb.rd_addr[13]$_DFFE_PP_ -> u_frame.stat_data[7]$_DFFE_PP_
     5.564   6.888  0.025   2.869   2.636  cal_clk, u_ahb.rd_addr[13]$_DFFE_PP_ -> u_frame.stat_data[6]$_DFFE_PP_
   func_a at ff (hold)
     0.381   0.455  0.016   0.930   1.044  cal_clk, u_intake.frame_active$_DFF_PP0_ -> spare_14_dfrtp_2_0
     0.441   0.468  0.001   0.935   1.033  cal_clk, spare_14_dfrtp_2_1 -> spare_14_dfrtp_2_1
     0.599   0.569  0.003   0.949   1.052  cal_clk, u_frame.overrun_count[6]$_DFFE_PP0P_ -> u_frame.stat_data[6]$_DFFE_PP_
     0.868   0.816  0.049   0.935   1.052  cal_clk, spare_14_dfrtp_2_1 -> u_frame.stat_data[7]$_DFFE_PP_

The cell delays of 7 to 9 ns on these paths are mostly the slow edges of the long wires.

Before and after
================

=================================  =====================  =====================
Figure (sign-off)                  r12 (base)             r13 (release 1.1)
=================================  =====================  =====================
Logic cells (sign-off's count)     49,526                 49,605
Placed cells                       72,933                 72,933
Placed cell area                   823,526 um2            823,526 um2
Power (workload)                   134.5 mW               134.5 mW
Global-route overflow (base)       314 tracks             314 tracks (not routed again)
cal_clk insertion / skew, func_a   2.46-2.97 / 0.51 ns    2.46-2.97 / 0.51 ns
Worst setup slack, all modes       +0.496 ns              +0.496 ns
Worst hold slack (ff)              +0.075 ns              +0.076 ns
Static IR drop, worst rail         1.01% (18.2 mV)        1.01% (18.2 mV)
Slew and capacitance               pass                   fail (75 and 4 pins)
=================================  =====================  =====================

The cells, their places and the area are those of the base, as the frozen check requires; the
sign-off counts 79 more logic cells because the used spares now drive loads. The worst setup and
hold paths are the base's, away from the change, and the paths through the change keep 3.39 ns of
setup and 0.38 ns of hold. Only the slews moved, for the reason above.

Not checked
===========

The used spare flops are not scan flops, so the two abort-cause bits are outside the scan chains.
Scan capture is not constrained and no patterns were made. The SRAM figures rest on typical-only
views and are estimates. Mutant survivor 9 stands without a proof. The block's 1.5% share of the
static drop is compared by hand. The test of the change (test=frames) ran on the RTL in the bench,
and on the synthesized and the final netlist in the sign-off's gatesim check.
