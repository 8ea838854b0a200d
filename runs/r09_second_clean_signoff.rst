======================================
r09: the second clean ``make signoff``
======================================

r09 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit a2e80e5, which added to
r08 the publish unit's reset copy for the gd port (design review, S1), the clock balance held to
the slew limit and the ECO's slew rounds after its last routing. Every part of the run passed but
the sign-off, which failed on two checks::

   FAIL  electrical   25 of 28 items passed, 187 s
           fail slew/func_a/ss_100C_1v60: 2 pins over; worst rebuffer1994/A 0.5345 ns (at most
           0.5), rebuffer1998/Y 0.5343 ns (at most 0.5)
   FAIL  clocks       26 of 27 items passed, 410 s
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.4541 ns (at most 1.2),
           u_pass.rc_out[119]$_DFF_P_/CLK at 5.381, mean 3.927; 288 of 574 port registers over
   SIGNOFF FAIL sumbawa_cal (not signed off): 27 passed; failed: clocks, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

The ECO's slew rounds worked as meant in the layout tool's view (30, then 14, then 0
violations), but they stopped at its 0.5 ns limit, and the sign-off's extraction read the two
pins of one rc_in repeater 7% slower. In shift the 288 port registers of the pass-through came
1.45 ns after the mean of the scan ports' registers, against 0.54 ns in r08. The scan_clk line to
the clock_mux2 cells had one delay stage, chosen at the tree stage when the registers behind the
muxes were 0.02 ns ahead of the cal_clk tree. Placement's and routing's repairs then put five
buffers on its long wires (r08 had two), which made them late. The ECO now checks slew against
0.47 ns, and then measures the line against the shift tree on the extracted wires and takes a
stage out while the registers behind the muxes are later than the cal_clk tree's by more than
half a stage (commit f49f689). Rerun on r09's routed database, the ECO left no slew over 0.47 ns
and no routing violation, and took out one stage, which moved the lead from -1.39 to -0.50 ns. A
check of the slews at 0.45 ns was tried first: its rounds touched so many nets that detailed
routing ended with three violations.

Figures
=======

=================================  =====================  =====================
Figure (sign-off)                  r08                    r09
=================================  =====================  =====================
Worst setup slack, all modes       +0.663 ns              +0.104 ns
Worst hold slack (shift, ff)       +0.040 ns              +0.055 ns
cal_clk insertion, skew (func_a)   2.45 to 3.04, 0.59 ns  2.50 to 3.09, 0.58 ns
Global-route overflow              1,357 tracks           1,441 tracks
Placed cell area                   841,037 um2            850,464 um2
=================================  =====================  =====================

Not checked
===========

The fixed ECO was run on r09's routed database only, outside a clean run; the release run r10
runs it from a clean clone.
