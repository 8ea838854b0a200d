====================================================================
r34: the ECO routes nets over the slew limit again; electrical check
====================================================================

r34 is r33's layout with the ECO stage of the commit that this record lands with: after the
ECO's timing repair, every net with a pin over the ECO's slew limit (0.47 ns) loses its wire
and is routed again (incremental global routing, then detailed routing), in up to three rounds
that end when none is left or a round leaves as many as the one before. The routing stage's
database is r33's (its inputs did not change), so only the ECO and final stages ran, in the main
clone's ``build/`` on eight threads (ECO 2,425 s). It is judged by part of the sign-off
(``--only electrical,clocks,slack``) and by the flow's clock report. It is no clean run, and no
release.

The ECO
=======

The ECO's steps up to its timing repair gave what they gave in r33, to the line (the same five
halfway buffers, the same leaf trim, ``cal_clk`` sinks 3.305 to 3.517 ns by the ECO's own
measure). The new rounds::

   eco: 2 nets with a slew over the limit, reroute round 1
   eco: eco_long_wire38061, 735.1 um of wire, routed again
   eco: eco_long_wire38063, 1325.5 um of wire, routed again
   eco: 0 nets with a slew over the limit, reroute round 2

Detailed routing ended with no violation, and the final stage reported 0 router DRC markers, 0
wiring faults and 0 antenna violations. The flow's final timing (ss, its own extraction): setup
+0.097 ns in func_a, hold +0.037 ns at ff in shift and capture.

Sign-off, in part
=================

``signoff run signoff/sumbawa_cal.toml --only electrical,clocks,slack --out build/so_r34 -j 12``
on the final database (11 minutes)::

   PASS  electrical   37 of 37 items passed, 321 s
   PASS  slack        90 of 90 items passed, 321 s
   PASS  clocks       32 of 32 items passed, 621 s
   figures: period_ns=11.111 setup_slack_ns=0.29044 hold_slack_ns=0.026561

   port_skew/func_a/ss_100C_1v60/hclk: 0.31612 ns (at most 0.6), u_ahb.stop_again$_DFFE_PP_/CLK at 2.598, mean 2.914; 0 of 146 port registers over
   port_skew/shift/ss_100C_1v60/scan_clk: 0.71665 ns (at most 1.2), u_ahb.enable_after$_DFFE_PP_/CLK at 4.936, mean 4.219; 0 of 570 port registers over

The electrical check that failed in r33 passes, and setup and hold are within 0.002 ns of r33's.
The other groups were not run on this layout; in r33, whose layout differs from r34's only in
the two nets above, every group but electrical passed.

The cal_clk insertion
=====================

The flow's clock report is r33's, since the rounds touch no clock net::

   func_a  cal_clk   2.99 to  3.56      0.57     3.50 / 0.60   MISS   registers and the pins above, both edges
   func_b  cal_clk   3.00 to  3.57      0.57     3.50 / 0.60   MISS   registers and the pins above, both edges

Its cause, the first trunk wire to the left half routed 128 um longer than in r31, is in r33's
record, and is still to be mended; until it is, ``make signoff`` fails its ``handoff`` part.
