==========================================================================
r35: the first trunk wires' length bound and the ECO's late-leaf correction
==========================================================================

r35 follows r34's one open check, the ``cal_clk`` insertion in the flow's clock report (3.56 ns
against the 3.5 ns limit). It is a set of trial layouts in the main clone's ``build/`` and one
clean ``make signoff`` of commit 6bd9d8b that was stopped after its ECO, since that ECO showed the
same miss. None of them is a release; release 1.4 (r29) stays the signed-off release. Each
figure below names the commit and build that made it. Stage times on eight threads unless a line
says otherwise.

The first trunk wire
====================

In r33 the first trunk wire to the left half (``cal_clk_net_trunk_0``, from ``cal_clk_trunk_0``
beside the clock mux to four depth-3 buffers at about (920, 800) um, kept to met3 and met4) was
routed at 1,156.6 um, for a box round its pins' centres of 1,002.1 um (r31: 1,025.9 um). Its
global route already ran below the store macros in steps down to y = 725 um, round the crowded
met3 gcells at their south faces, and the ECO's trim target rose to 3.473 ns (r31: 3.378 ns).

From 384559b the routing stage gives both first trunk nets ``set_net_routing -max_length`` at a
share over their pins' box, which routes them first and keeps them from giving way, and checks the
routed length after detailed routing (``flow/trunk_length.tcl``). The check on r33's routed
database, as it must, fails::

   trunk length: cal_clk_net_trunk_0 1156.6 um, bound 1052.2 um (pins' box 1002.1 um)
   trunk length: cal_clk_net_trunk_1 793.5 um, bound 827.4 um (pins' box 788.0 um)
   CHECK FAILED: trunk length: cal_clk_net_trunk_0: 1156.6 um over the bound of 1052.2 um

At a 5% bound (384559b, main's build) the wire came out at 1,052.1 um; at 3% (493654f, a clean
clone) it came out at 1,052.1 um again and the stage stopped on its own check. From ed90545 the
router keeps 5% and the check stops at 8% (1,082.3 um for this wire; r33's 1,156.6 um fails it).
The right half's wire stayed at 793.5 um in every run. The first global route still steps south
below the store macros; the bound takes effect in the later routing.

Trial A: the bound alone
========================

Main's build, routing of 384559b and the ECO and final stages of that commit (ECO 3,803 s beside
the clean clone's first stages). The ECO's trim target fell to 3.419 ns. The flow's clock report
(ss, the flow's extraction, registers and the pins above, both edges)::

   func_a  cal_clk   2.93 to  3.51      0.58     3.50 / 0.60   MISS   registers and the pins above, both edges
   func_b  cal_clk   2.94 to  3.52      0.58     3.50 / 0.60   MISS   registers and the pins above, both edges

Mean insertion 3.38 ns in func_a (r34: 3.43). A probe over the 1,118 leaves put two above the
limit, ``0100110_2`` at 3.5115 ns and ``1100110_8`` at 3.5091 ns, and the next at 3.4835 ns. The
ECO's last late-leaf correction had left the sinks at 3.478 ns by its own measure; the routing
after it moved those two leaves past the limit.

Repeated corrections
====================

From ed90545 the ECO repeats that correction on the new wires until a round changes no leaf, in
up to three rounds; 6bd9d8b adds a margin from the second round on (0.03 ns, then 0.06 ns) and a
log line for each changed leaf. A probe of ed90545's ECO in main's build (four threads, on trial
A's routing) and the clean run of 6bd9d8b gave the same figures to the line::

   cal_clk sinks after the slew repairs, round 1: 3.244 to 3.502 ns, mean 3.383
   cal_clk sinks after 62 late leaves were changed: 3.244 to 3.478 ns, mean 3.382
   cal_clk sinks after the slew repairs, round 2: 3.244 to 3.511 ns, mean 3.383
   cal_clk sinks after 58 late leaves were changed: 3.244 to 3.478 ns, mean 3.382
   cal_clk sinks after the slew repairs, round 3: 3.244 to 3.502 ns, mean 3.383
   cal_clk sinks after 56 late leaves were changed: 3.244 to 3.478 ns, mean 3.382
   cal_clk sinks after the leaf corrections: 3.244 to 3.509 ns, mean 3.383

The clean run's log shows why. About 20 late leaves already had the fastest pad (a clkbuf_2)
and no other pad was faster, so the correction counted them as changed and kept them as they
were::

   leaf 1100110_8: 3.509 ns, pad sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_2, timed 3.509 ns
   leaf 1011111_1: 3.483 ns, pad sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_2, timed 3.483 ns
   leaf 1111110_4: 3.482 ns, pad sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_2, timed 3.482 ns

It only swapped pads, never the head, and it kept the fastest pad over going without one whenever
the bare leaf came further under the target than the pad came over it. ``1100110_8`` is an
sdlclkp_1 gate copy, a clkbuf_2 pad and the clkbuf_16 leaf buffer behind a clkbuf_4 trunk driver
with 252 um of wire. The clean run was stopped once its ECO had ended, before the final stage.

From 8487b53 such a leaf tries every head size with every pad and without a pad, keeps the head's
output slew within the tree's 0.45 ns balance limit, and takes the latest choice under the aim,
or else the fastest.

Trial B
=======

Main's build at 8487b53: ``make final`` ran the tree stage again (its inputs include the changed
balance script; 676 s), the routing stage (410 s; the first trunk wires 1,052.1 and 793.5 um,
as before), the ECO (2,547 s) and the final stage (70 s). The ECO's corrections::

   cal_clk sinks on the routed pads: 3.244 to 3.535 ns, mean 3.402
   cal_clk sinks after 361 late leaves were changed: 3.229 to 3.443 ns, mean 3.375
   cal_clk sinks after the slew repairs, round 1: 3.219 to 3.465 ns, mean 3.380
   cal_clk sinks after 42 late leaves were changed: 3.219 to 3.430 ns, mean 3.377
   cal_clk sinks after the slew repairs, round 2: 3.219 to 3.431 ns, mean 3.373
   cal_clk sinks after 1 late leaves were changed: 3.219 to 3.429 ns, mean 3.373
   cal_clk sinks after the slew repairs, round 3: 3.219 to 3.429 ns, mean 3.373
   cal_clk sinks after 0 late leaves were changed: 3.219 to 3.429 ns, mean 3.373
   cal_clk sinks after the leaf corrections: 3.219 to 3.429 ns, mean 3.373

Over the whole ECO, 104 corrections changed a leaf's head, for example::

   leaf 0100110_2: 3.454 ns, pad sky130_fd_sc_hd__clkbuf_2 to no pad, head sky130_fd_sc_hd__clkbuf_1 to sky130_fd_sc_hd__clkbuf_1, timed 3.304 ns
   leaf 0100011_3: 3.444 ns, pad sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_4, head sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_1, timed 3.417 ns

The global router's first report ended 602 tracks over the adjusted capacity, as in r33. The
slew rounds after routing ended with 2 nets repaired in their third round, which no later
round re-checks; the ECO's later slew checks (0.45 and 0.47 ns) found none. The final stage
reported 0 router DRC markers, 0 wiring faults and 0 antenna violations. The flow's final timing
(ss, its own extraction): setup +0.126 ns in func_a, +0.405 ns in func_b; hold +0.046 ns at ff in
func_a and func_b, +0.009 ns at ff in shift and capture.

The flow's clock report passes (``make clock_report``)::

   func_a  cal_clk   2.91 to  3.43      0.52     3.50 / 0.60   pass   registers and the pins above, both edges
   func_b  cal_clk   2.92 to  3.44      0.52     3.50 / 0.60   pass   registers and the pins above, both edges
   func_a  rc_clk    1.81 to  2.17      0.36     3.00 / 0.50   pass

Sign-off, ``signoff run signoff/sumbawa_cal.toml --only electrical,clocks,slack --out
build/so_r35 -j 10`` on the final database::

   PASS  electrical   37 of 37 items passed, 280 s
   PASS  slack        90 of 90 items passed, 282 s
   PASS  clocks       32 of 32 items passed, 636 s
   figures: period_ns=11.111 setup_slack_ns=0.31032 hold_slack_ns=0.02886
   SIGNOFF PARTIAL sumbawa_cal (not signed off): 3 passed; not run: lock, design, bench, ...

   hold/shift/ff_n40C_1v95: 0.02886 ns (at least 0), dec_i[7] to u_intake.port_i[7]$_DFF_P_/D
   hold/func_a/ff_n40C_1v95: 0.060783 ns (at least 0), u_core_reset.meta$_DFF_PN0_/Q to u_core_reset.held$_DFF_PN0_/D
   port_skew/func_a/ss_100C_1v60/hclk: 0.31608 ns (at most 0.6), u_ahb.stop_again$_DFFE_PP_/CLK at 2.598, mean 2.914; 0 of 146 port registers over
   port_skew/shift/ss_100C_1v60/scan_clk: 0.77361 ns (at most 1.2), u_ahb.enable_after$_DFFE_PP_/CLK at 4.936, mean 4.162; 0 of 570 port registers over
   slew/func_a/ss_100C_1v60: 0 pins over; worst u_store.word_slice[2].u_sram.u_macro/addr0[2] 0.3532 ns (at most 0.5)

Setup is +0.310 ns and hold +0.029 ns (r34: +0.290 and +0.027 ns). The worst hold, an input
port budget in shift and capture at ff, reads +0.009 ns in the flow's own extraction.

The other groups of the sign-off, and the other parts of ``make signoff`` (reset_race,
scan_capture, xcheck, the GDS, handoff and the rest), were not run on this layout. It is no
clean run and no release: the clean ``make signoff`` of this commit, the release run and the
release's documents are still to be done.

.. image:: img/r35_routed.png
   :width: 900
