=====================================
r08: the first clean ``make signoff``
=====================================

r08 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit af098c1 with ``build/``
empty: the 2:1 die, the state macros' faces on the gcell grid, the 100 x 300 um pass-through
strip, the synthesis margin, and the RTL with the fixes of F3 and of the publish unit's reads. The
whole run took 35 minutes on 8 threads. The layout, the hand-off views and their checks, the
floorplan and placement checks, the four-state reset check, the scan shift of the final netlist
and the checks' self-tests all passed. The sign-off failed on one check::

   FAIL  electrical   19 of 28 items passed, 255 s
           fail slew/func_a/ss_100C_1v60: 15 pins over; worst ANTENNA_180/DIODE 2.18 ns (at most
           0.5), load_slew34314/A 2.18 ns (at most 0.5)
   SIGNOFF FAIL sumbawa_cal (not signed off): 28 passed; failed: electrical; not applicable:
   frozen, rebuilt, levels, faults, record

The net is the output of a buf_2 from placement's slew repair, with one load and three antenna
diodes. Its detailed route runs far round the crowded centre of the band, and the ECO's last
detailed routing came after its slew repair, so nothing looked at the net again. The next
layout showed a second cause in the flow's own timing: the ECO's clock balance had chosen a
clkbuf_2 for a long trunk branch, 0.8 ns of slew at its loads. The balance now keeps a smaller
size only where its slews stay under 0.45 ns, and the ECO repairs slew and load after its last
routing (commit a2e80e5).

Figures
=======

=================================  =====================  =====================
Figure (sign-off)                  r06                    r08
=================================  =====================  =====================
Worst setup slack, all modes       +0.358 ns              +0.663 ns
Worst hold slack (shift, ff)       +0.033 ns              +0.040 ns
Static IR drop, VDD                1.05%                  1.00%
cal_clk insertion, skew (func_a)   up to 3.01, 0.50 ns    2.45 to 3.04, 0.59 ns
Global-route overflow              119 tracks             1,357 tracks
Placed cell area                   838,060 um2            841,037 um2
=================================  =====================  =====================

Global routing ended with 1,357 tracks over the adjusted capacity (met3 513, met2 347, met1
208, met4 215, met5 74), all in the band around the pass-through strip, and detailed routing
ended with no violation. The cal_clk skew of 0.59 ns is 10 ps inside the specification's 0.6 ns.

Worst setup paths
=================

The ten worst setup paths of func_a at ss on the sign-off's extraction (``make worst_paths``),
with the data path's cell and wire delays and the clock arrivals at launch and capture::

     slack    cell   wire  launch capture  group, startpoint -> endpoint
     0.662  11.202  0.005   2.998   2.672  cal_clk, u_rls.gen_lane[1].u_lane.g_i_early[1] -> flags[0]
     0.678  10.963  0.005   2.984   2.553  cal_clk, u_rls.gen_lane[0].u_lane.p12_early[0] -> w_late[16]
     0.688  11.111  0.039   2.984   2.714  cal_clk, u_rls.gen_lane[1].u_lane.tone_early -> u_late[15]
     0.689  10.971  0.005   2.984   2.553  cal_clk, u_rls.gen_lane[0].u_lane.p12_early[0] -> w_late[15]
     0.708  11.702  0.001   2.962   2.733  cal_clk, u_desp.square_cross[0] -> u_desp.square[33]
     0.769  11.336  0.069   3.065   2.633  cal_clk, u_pub.issue_index[3] -> u_pub.fold_y[21]
     0.779  11.109  0.012   2.973   2.645  cal_clk, u_rls.gen_lane[2].u_lane.row_q_early[0] -> flags[0]
     0.809  11.582  0.001   2.962   2.733  cal_clk, u_desp.square_cross[0] -> u_desp.square[32]
     0.898  10.812  0.070   3.070   2.712  cal_clk, u_rls.gen_lane[1].u_lane.u_multiplier.product[17] -> flags[1]
     0.900  10.890  0.039   2.984   2.714  cal_clk, u_rls.gen_lane[1].u_lane.tone_early -> u_late[16]

In r06 the same list began with the phase accumulators (``u_nco.tone1_phase[0]`` to
``tone1_phase[15]`` at +0.358 ns, ``tone2_phase`` at +0.449 ns), ahead of a multiplier and three
CORDIC stages at +0.49 to +0.58 ns. The accumulator's path now has +1.532 ns, with 10.40 ns of
cells (11.51 ns in r06), and no longer appears in the list. Every path in it is cell delay with
wires of under 0.1 ns, and the clock arrives 0.2 to 0.45 ns earlier at capture than at launch.
The RLS lanes' flag and weight paths, which synthesis already rated its latest, now lead. In
func_b the ten worst paths are the AHB address to ``hrdata`` at +0.95 to +1.38 ns.

Not checked
===========

Hold and slew of this layout were not repaired further, since its layout was replaced by r09.
