=================================================
r17: release 1.2, leaf trim, SIGNOFF PASS
=================================================

r17 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 8afb7e6 with ``build/``
empty and an empty ``HOME``: r16's design with the ECO's new leaf trim. It took 52 minutes on 8
threads. Every part of the make target passed, the project's clock report among them::

   signoff: check passed
   signoff: final passed
   signoff: gds passed
   signoff: handoff passed
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: checks_selftest passed
   signoff: gate_duty passed
   signoff: power_selftest passed
   signoff: hold_buffers_selftest passed
   signoff: release_equiv passed
   PASS  clocks       27 of 27 items passed, 431 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sumbawa_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff: every part passed and SIGNOFF PASS

The clone had no copy of the locked files beside it, so the lock check of this run had nothing to
compare ("there is no ../shared/lock, so nothing was compared") and stands as not applicable. The
release run below was made in the same clone once the locked files stood beside it, and its lock
check compared them. runs/signoff.csv holds r17's figures, which ``--record`` wrote.

Release run
===========

``signoff run signoff/sumbawa_cal.toml --release --out build/release`` in the same clone, on
r17's build, with the locked files beside the clone and an empty ``HOME``, took 21 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       27 of 27 items passed, 449 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r17's (power_mw=99.533, setup_slack_ns=0.32376, hold_slack_ns=0.066487).

Figures
=======

==================================  ==============  ==============  ==============
Figure                              r14 (1.1)       r16             r17 (1.2)
==================================  ==============  ==============  ==============
Workload power (sign-off)           135.73 mW       98.86 mW        99.53 mW
Setup, worst, all modes at ss       +0.394 ns       +0.280 ns       +0.324 ns
Hold, worst                         +0.067 ns       +0.066 ns       +0.066 ns
Clock slew at tt, worst             within 150 ps   149.96 ps       149.77 ps
cal_clk insertion / skew (report)   2.96 / 0.51 ns  3.42 / 0.61 ns  3.42 / 0.53 ns
rc_clk insertion / skew (report)    1.91 / 0.35 ns  2.03 / 0.38 ns  2.04 / 0.38 ns
Static IR drop, worst rail          1.02%           0.81%           0.82%
Cell area                           831,439 um2     810,839 um2     815,004 um2
Global-route overflow, final report 621 tracks      1,917 tracks    1,917 tracks
==================================  ==============  ==============  ==============

The worst setup path is now inside the core, ``u_pub.issue_index[0]`` to ``u_pub.fold_y[25]``
at +0.323 ns in func_a (``make worst_paths``); the rc_out port path that was worst in r16 gained
with the later cal_clk tree. Worst hold is at ff in shift and in func_a, +0.066 ns. The slew at
tt is worst at ``u_pass.rank1[142]``, an rc_clk register on a leaf of 40 flops, which the leaf
trim does not touch (r16: the same pin). Global routing is r16's, since the stages up to routing
are unchanged; detailed routing ended with no violation.

Clock report
============

``build/final/clock_report.txt``, at ss on the final extraction, from each pin's own early and
late arrival with the constraints' derates, without credit for the shared part of the tree::

   mode    clock    insertion ns        skew ns   limits ns     verdict
   func_a  cal_clk   2.89 to  3.42      0.53     3.50 / 0.60   pass
   func_b  cal_clk   2.89 to  3.41      0.52     3.50 / 0.60   pass
   func_a  rc_clk    1.66 to  2.04      0.38     3.00 / 0.50   pass
   func_a  cal_clk   2.89 to  3.42      0.52     3.50 / 0.60   pass   behind gates, 8485 pins
   func_a  cal_clk   2.89 to  3.42      0.52     3.50 / 0.60   pass   all registers, 11770 pins

The sign-off's own figure clock_skew_ns reads 0.624 ns (0.498 in r16). It spans the cal_clk
sinks of its timing table at ss in func_a, and its latest sink is the scan lockup latch
``scan_lockup_0``, whose GATE_N pin the table gives at 3.653 ns: the falling edge, which opens
the latch. The latch closes, and holds its data, on the rising edge, which reaches it at 3.38 ns
late, within the registers' span. The edge-triggered sinks of the same table span 3.029 to
3.269 ns. The specification's skew is read here on the capturing edge, as the clock report does;
the figure is not one of sign-off's limits, and all 27 items of its clocks check passed.

What changed against r16
========================

r16's ECO put delay pads in front of the early leaves' heads, each chosen from one table of pad
delays measured on the first leaf, on the trunk net. A new pin on a trunk net made the timer drop
that net's extracted wires for an estimate, so the siblings moved too, and the pads passed their
target by up to 0.12 ns: the latest sinks (3.42 ns) were all padded leaves, while leaves at 3.10
ns stayed unpadded. The ECO now trims every leaf on its own (``trim_leaves`` in
``flow/clock_balance.tcl``):

* Target: the latest of the leaves' fastest arrivals, each leaf timed with its head at the
  fastest size and no pad: 3.349 ns in r17.
* Each leaf is timed at every head size without a pad, then every leaf that a pad could bring
  nearer gets one between its head and its leaf buffer, all in one edit, legalized, and timed at
  every head size with every pad (clkbuf_2, clkbuf_4, clkdlybuf4s15_2 to s50_2) by size alone.
  The trunk nets keep their pins and their extracted wires.
* Each leaf takes the choice nearest the target that passes it by 10 ps at most.
* After the first detailed route and extraction, the leaves whose pads still pass the target take
  the faster pad that comes nearest it, or none (``correct_leaves``), and are routed again.

From the ECO's log::

   eco: leaf trim target 3.349 ns, the latest of the leaves' fastest arrivals
   cal_clk sinks after leaf trim 1 (974 leaves changed, 614 pads): 3.201 to 3.398 ns, mean 3.316
   cal_clk sinks on the routed pads: 3.198 to 3.462 ns, mean 3.328
   cal_clk sinks after 273 late pads were changed: 3.198 to 3.409 ns, mean 3.315

The final netlist has 613 trim pads (240 clkbuf_2, 334 clkbuf_4, 10 clkdlybuf4s15_2, 28
clkdlybuf4s18_2, 1 clkdlybuf4s25_2) and the tree stage's 298 pads in front of heads. They cost
0.67 mW against r16 and 4,165 um2 of cell area; the power goal holds with 9.0 mW to spare.

Two trials by hand on a copy of r16's routed database came before, judged by the clock report on
their final layouts (the builds are not kept): with pads of drive 1 the
routed pads came out up to 0.1 ns later than timed, and the layout read 0.59 ns of skew and 3.51
ns of insertion; with pads of drive 2 and 4 alone, 0.57 ns and 3.46 ns, with the routed pads'
latest sinks 0.02 ns (mean) and up to 0.11 ns later than timed. The correction after routing
closed that gap. The ECO stage took 915 s (382 s in r16); the trim's timing of every choice on every leaf and
the second detailed route make the difference.

Power
=====

``make power_tables`` on r17's sign-off::

   Class                          Cells     mW
   -------------------------------------------
   Enable flops                     270   0.81
   Clock gates                      844   1.94
   Clock buffers and inverters    6,981  18.30
   Other flops                   11,962  14.94
   Logic                         44,955  11.84
   SRAMs                              8  13.53
   Buffers                       10,893   6.17
   Sum of instances             202,744  67.53
   SRAM allowance (8 x 4 mW)             32.00
   Total                                 99.53

Against r14 (135.73 mW): enable flops 34.93 to 0.81 mW, clock buffers and inverters 23.11 to
18.30 mW, logic 13.75 to 11.84 mW, and other flops 13.08 to 14.94 mW, since the gated registers
are now plain flops. The cal_clk tree's cells by level, 0 to 5: 0.12, 0.33, 0.76, 3.20, 2.76 and
2.52 mW.

Base for the next change in metal
=================================

``flow/base_layout.sha256`` now holds the hash of r17's final DEF (commit ff9f8af). ``make base``
on a clean clone of 8afb7e6 with that hash, an empty ``build/`` and an empty ``HOME`` rebuilt the
layout from the RTL of commit 46bbc4c, as the metal stage takes it, in 27 minutes, and its DEF
matched. Commit 999f48f changed comments in ``flow/settings.tcl`` after the layout commit, and no
setting.

Still open
==========

* The rc_clk leaf of 40 flops holds the clock slew at tt to 149.77 ps against 150 ps.
* The global-route overflow of 1,917 tracks, as in r16.
* The other items of the README's open list.

Pictures
========

.. image:: img/r17_routed.png
   :width: 900

.. image:: img/r17_trim.png
   :width: 900

The second picture marks the 613 trim pads. They follow the gated banks' leaves: the correlator
under the north pocket, the despreader and RLS in the band, and the publish unit and state
read-back over the south gaps.
