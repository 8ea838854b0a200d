=====================================
r10: the third clean ``make signoff``
=====================================

r10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit f49f689, which added to
r09 the ECO's slew check at 0.47 ns and its re-timing of the scan_clk line. The ECO's slew rounds
left 42, then 22, then no pin over 0.47 ns, and it took one stage out of the scan_clk line, which
moved the registers behind the clock_mux2 cells from 1.39 ns behind the cal_clk tree to 0.50 ns.
Every part passed but the sign-off, which failed on one net::

   FAIL  electrical   25 of 28 items passed, 220 s
           fail slew/func_a/ss_100C_1v60: 2 pins over; worst rebuffer1994/A 0.5345 ns (at most
           0.5), rebuffer1998/Y 0.5343 ns (at most 0.5)
   SIGNOFF FAIL sumbawa_cal (not signed off): 28 passed; failed: electrical; not applicable:
   frozen, rebuilt, levels, faults, record

The scan ports' skew in shift passed at 0.639 ns (r09: 1.454 ns). The failing net is an rc_in
repeater, an inv_6 that drives 512 um of wire to a clkinv_4. The layout tool's extraction reads
its slew at 0.453 ns, and the sign-off's at 0.5345 ns, 18% more, so the 0.47 ns of the slew
rounds did not reach it. Pins over 0.45 ns in the layout tool's view were exactly these two, and
over 0.44 ns there were 223, the nets that the repairs had brought to their 0.45 ns target. After
the slew rounds the ECO now gives each driver whose loads see more than 0.45 ns the next size of
its cell (commit 380c58a). On r10's routed database that sized up this one inv_6 to an inv_8,
whose net then read 0.35 ns, with no routing violation.

Figures
=======

=================================  =====================  =====================
Figure (sign-off)                  r09                    r10
=================================  =====================  =====================
Worst setup slack, all modes       +0.104 ns              +0.104 ns
Worst hold slack (shift, ff)       +0.055 ns              +0.044 ns
Scan ports' skew, shift, ss        1.454 ns               0.639 ns
Static IR drop, VDD                1.01%                  1.01%
Global-route overflow              1,441 tracks           1,441 tracks
Placed cell area                   850,464 um2            850,453 um2
=================================  =====================  =====================

r10 repeats r09's stages up to routing, so its overflow map is r09's (img/r09_congestion.png).
