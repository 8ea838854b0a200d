===============================
r14: release 1.1, signed off
===============================

r14 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0c8009f with ``build/``
empty. It built the base layout with spare buffer points from the RTL of 5c25a64 (its final DEF
matched ``flow/base_layout.sha256``), checked its placement, ran the sign-off's layout checks on
the base alone, made release 1.1's change on the base's spares in metal only, proved the changed
netlist equal to the new RTL, built and checked the hand-off views, ran the own checks and the
whole sign-off with the frozen check judged. It took 84 minutes on 8 threads::

   signoff: base passed
   signoff: base_check passed
   signoff: base_signoff passed
   signoff: final passed
   signoff: gds passed
   signoff: metal_equiv passed
   signoff: handoff passed
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: checks_selftest passed
   PASS  electrical   28 of 28 items passed, 225 s
   PASS  frozen       7 of 7 items passed, 512 s
   SIGNOFF PASS sumbawa_cal: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every part passed and SIGNOFF PASS

The release run, ``signoff run signoff/sumbawa_cal.toml --release --out build/release`` on the
same build, with the figures that r14 recorded in runs/signoff.csv, gave::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_cal: 31 passed; not applicable: rebuilt, levels, faults

It took 32 minutes.

Release 1.1 is named by its commits: 0c8009f holds the layout inputs that these runs built, and
b485d1c, which adds this record, the documents and a picture option (``IMAGE_AREA``), is the
release commit. The repository holds no tag for it.

``signoff/pending`` is empty in 0c8009f: the electrical row of r13 left it with the change that
this run signed off.

Why a new base
==============

r13 put the change on r12's spares and failed on slew: wires of 300 to 500 um between clusters 4
(band) and 14 (gap 1) behind drive-2 spares, and drive-1 base registers extended to far spares.
Two further attempts on r12's base, with the metal stage then in development, did not pass our
own extraction either:

* All gates in cluster 4, taps on the nearest copies: 9 of 28 changed nets over the limit, among
  them the taps of ``_041916_/Y`` (inv_1, 168 um added, 0.638 ns) and ``_077525_/Y`` (nand2_1,
  187 um, 0.910 ns). No buffer stood near either driver.
* Gates over clusters 3, 4 and 14 with the cluster buf_8 spares on the long nets: 13 and then 11
  of 33 nets over after passing over the failing spares, with ``u_intake.request_seen`` at
  1.856 ns and ``_041918_/X`` at 0.790 ns. Each cluster has one buf_8, and the weak base drivers
  were far from all of them.

The base was therefore laid out again with 147 spare buffer points (two buf_4 and a tie each), so
that every register lies within 110 um of one (plan, Spare cells). Its masks differ from r12's in
every layer, and it is no release of its own. The sign-off's layout checks on it alone
(``make base_signoff``) gave::

   PASS  placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack,
         clocks, electrical, sdc, constrained, exceptions (15 checks)
   setup_slack_ns=0.39408 hold_slack_ns=0.067561 cell_area_um2=8.3144e+05
   SIGNOFF PARTIAL sumbawa_cal (not signed off): 15 passed; not run: lock, design, bench, ...

Function, bench, equivalence and the frozen check belong to the release and ran there. Power and
drop run the present testbench's workload, which reads the new ID, so they are judged on the
release's layout, whose grid and cells are the base's.

The change
==========

The equivalence tool listed the same four registers as in r13 (two new abort-cause flops,
``stat_data[7:6]`` changed). The patch is now local. The next state of each ``stat_data`` bit is
its present D ORed with a term of base nets, proved equal, and the abort-cause flops read the
three abort conditions and their priority. No base net with wires on met4 or above is tapped, nor
one whose driver a further 60 um of wire would take over the slew target::

   frozen: 28634 base pins on nets with wires on via3 met4 via4 met5, never tapped
   weak: 49003 base pins on nets that a further 60 um of wire takes over the slew target, never tapped
   difference of u_frame.stat_data[7]$_DFFE_PP_: & of rebuffer8440/Y, rebuffer26867/Y,
     u_frame.abort_cause[1]$_DFFE_PP0P_, ORed with the present D
   patch: 16 gates, 2 registers (a21oi_2 1, dfrtp_1 2, inv_2 5, nand2_2 4, nor2_2 2, o21ai_2 4),
     2 sinks, 1 ties flipped

The placer put the cause flops and the priority logic in cluster 14 beside the AHB slave, which
holds the ENABLE synchronizer, and the read-data terms in cluster 4 beside ``stat_data``. The
nets that cross the band's lower edge are the two cause bits, one buffered copy of
``frame_active`` and two short taps. The long ones start at a buffer next to their driver::

   b0     buf_8      spare_14_buf_8_0             buffer of new:g0 (cause bit 1)
   b1     buf_4      spare_p068_buf_4_1           buffer of new:g4 (cause bit 0)
   b2     buf_4      spare_p057_buf_4_1           buffer of pin:_041916_/Y
   b3     buf_4      spare_p057_buf_4_0           buffer of pin:rebuffer7966/Y
   b4_0   buf_4      spare_p072_buf_4_0           buffer of pin:u_intake.frame_active$_DFF_PP0_/Q
   b4     buf_8      spare_04_buf_8_0             buffer of pin:u_intake.frame_active$_DFF_PP0_/Q

===================================  ========================  ==========================
Figure                               r13 (r12's spares)        r14 (new base)
===================================  ========================  ==========================
Gates on spares                      22                        16
Spare flops                          2                         2
Spare buffers                        0                         6
Spare clusters used                  3, 4 and 14               4 and 14, and 3 points
Changed nets                         42                        38
Nets across the band's lower edge    not counted               5
Longest new net (routed)             about 500 um              564 um, from a buf_8
Worst slew of a changed net, ss      2.177 ns (sign-off)       0.420 ns (own), sign-off
                                                               0.375 ns or less
===================================  ========================  ==========================

The first try routed clean and left one changed net over the judge's 0.45 ns, a base net that
the change tapped; the second buffered that tap and passed::

   metal: electrical 1 of 35 changed nets over a limit
   net7966   rebuffer7966/Y   9   395.6 um   0.459 ns   func_a_ss   0.500   107.5 fF   over slew
   metal: try 1 left violations, shut-in pins or nets over a limit at buffer for rebuffer7966/Y
   metal: electrical 0 of 38 changed nets over a limit
   metal: routed clean and within the limits in try 2

The judge extracts the changed layout at ss, tt and ff and reads every changed net in the three
modes at 0.9 of the slew and load limits. On r13's change, run once in development on that
layout, it failed 24 of 42 nets (worst ``spare_14_inv_2_3/A`` 2.221 ns, against sign-off's
2.177 ns). On r14 the worst changed nets were:

==========================  ==========================  =======  =======  ========  =========
Net                         Driver                      Wire     Slew ss  Load      Load limit
==========================  ==========================  =======  =======  ========  =========
``metal_g10``               spare_14_o21ai_2_0/Y        24 um    0.420    20.1 fF   82.4 fF
``u_ahb.u_sync_enable.q``   register Q (sdfrtp_2)       179 um   0.414    54.0 fF   206.9 fF
``metal_b4``                spare_04_buf_8_0/X          564 um   0.355    131.8 fF  5000 fF
==========================  ==========================  =======  =======  ========  =========

The slew limit is 0.5 ns. The largest share of a load limit is 26% (``u_sync_enable.q``).
Sign-off's electrical check, over every pin of the block, found no pin over a limit, and its worst
slew was 0.3747 ns at an SRAM address pin, so each changed net reads below that in sign-off. Our
judge reads the change 12% or more slower than sign-off, which is on the safe side.

The masks that changed, and the frozen check against the base's final DEF::

   changed nets: 38, 14 with wiring in the base
   removed on: mcon, met1, via, met2, via2, met3
   added on: mcon, met1, via, met2, via2, met3
   PASS  frozen       7 of 7 items passed, 512 s
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 38

The equivalence job proved the changed netlist equal to the new RTL, with a decided proof and
exit 0, and refused the patch with two pins of one gate swapped::

   metal_equiv: the patch with swapped pins fails as it must

.. image:: img/r14_change_zoom.png
   :width: 420

The picture shows the changed nets (yellow) and the 24 used spares (green), from cluster 4 in the
band at the top to cluster 14 low in gap 1, with the three buffer points between. It was drawn
from r14's final DEF with ``flow/image.tcl`` of 0bfc34b, ``IMAGE_AREA="880 120 1240 720"``,
``IMAGE_MARK_CELLS`` set to the used spares and ``IMAGE_MARK_NETS`` to the changed nets.

Paths through the new logic
===========================

``make metal_paths``, run by ``make signoff`` on its extraction::

   func_a at ss (setup)
     slack    cell   wire  launch capture  group, startpoint -> endpoint
     5.787   6.767  0.021   2.865   2.621  cal_clk, u_ahb.rd_addr[13]$_DFFE_PP_ -> u_frame.stat_data[7]$_DFFE_PP_
     5.872   6.626  0.020   2.865   2.617  cal_clk, u_ahb.rd_addr[13]$_DFFE_PP_ -> u_frame.stat_data[6]$_DFFE_PP_
     8.624   3.913  0.043   2.853   2.569  cal_clk, u_intake.port_valid$_DFF_PP0_ -> spare_14_dfrtp_2_1
   func_a at ff (hold)
     0.275   0.306  0.000   0.946   1.046  cal_clk, spare_14_dfrtp_2_0 -> spare_14_dfrtp_2_0
     0.412   0.458  0.022   0.934   1.047  cal_clk, spare_14_dfrtp_2_1 -> u_frame.stat_data[7]$_DFFE_PP_
     0.415   0.460  0.003   0.946   1.029  cal_clk, u_ahb.u_sync_enable.q$_DFF_PP0_ -> spare_14_dfrtp_2_1

Setup through the change is 2.4 ns better than in r13 (3.39 ns), since no path crosses a slow
wire now.

Margins against r12
===================

=================================  =====================  =====================
Figure (sign-off)                  r12 (base of r13)      r14 (release 1.1)
=================================  =====================  =====================
Logic cells (sign-off's count)     49,526                 49,605
Placed cell area                   823,526 um2            831,439 um2
Power (workload)                   134.5 mW               135.7 mW
Global-route overflow (base)       314 tracks             242 tracks
cal_clk insertion / skew, func_a   2.46-2.97 / 0.51 ns    2.45-2.96 / 0.51 ns
rc_clk insertion / skew            1.58-1.93 / 0.35 ns    1.56-1.91 / 0.35 ns
Worst setup slack, all modes       +0.496 ns              +0.394 ns
Worst setup slack inside the core  +0.961 ns              +0.912 ns
Worst hold slack (ff)              +0.075 ns              +0.067 ns
Static IR drop, worst rail         1.01% (18.2 mV)        1.02% (18.3 mV)
=================================  =====================  =====================

Every figure moved because the base was placed and routed again with the 441 cells of the points,
not because of the change, which sits on spares that were already placed. The worst setup path is
the same kind in both, the rc_out port path (``rc_out[95]`` now), and the 0.10 ns it lost is the
new placement of that output register and its wire, where the clock-to-output and wire of 4.78 ns
leave little room for a different placement. The worst hold is now in shift, from ``haddr[4]``
into the AHB address register at ff, 8 ps lower than r12's. Area and power grew with the points and
with the new repairs. Global-route overflow fell to 242 tracks, which, as in r12,
is not counted as a fix: it varies by hundreds of tracks between near-identical layouts. The
logic-cell count equals r13's, whose record gives the reason for its rise over r12's.

Not checked
===========

The abort-cause flops are on spare flops, which are in no scan chain, so scan test reaches neither
them nor the 16 gates between them and STATUS[7:6]. Scan capture is not constrained and no
patterns were made. The SRAM figures rest on typical-only views and are estimates. Mutant survivor
9 stands without a proof. The block's 1.5% share of the static drop is compared by hand. The base
was not run through the sign-off's function, power and drop checks on its own, for the reasons
above. Our electrical judge of the metal stage has no test of its own beyond the r13 run above.
