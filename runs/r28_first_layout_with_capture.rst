=======================================
r28: first layout with the capture mode
=======================================

r28 is ``make final`` on a clean clone of commit 5104abb, the first layout whose clock tree,
routing and ECO stages time capture beside func_a, func_b and shift. The RTL is release 1.3's.
Its clock tree stage repaired ``scan_en`` to time in capture: at the tree the capture scenes
read +8.41 ns of setup at ss, against the 1.058 ns miss on r25's tree (r26).

First pass
==========

The sign-off's timing, crossings, antenna and routing checks (``signoff run --only``) passed
everything but the antenna check::

   FAIL  antenna      0 of 1 items passed
     fail nets: 2 nets break an antenna rule: net1848 on met5 at u_pass.rank1[120]$_DFF_P_/D
       (ratio 10426.72, at most 3669.20), net1873 on met5 at u_pass.rank1[125]$_DFF_P_/D
       (ratio 10371.02, at most 3843.08)
   PASS  slack        96 of 96 items passed

Both nets are ``rc_in`` bits of the pass-through: an ``inv_12`` that the timing repair had put far
from its register drove it alone over met5. The router's repair gave each one a diode and then
reported it could not repair them (GRT-0243), already in the routing stage. ``make handoff``
failed too, on one comparison of the capture model with the flat timing: ``select_reset`` setup at
ss read 0.314 ns easier in the model, the same difference, with the same cause, that the view
checks list for the other modes.

Fixes
=====

* 371e5c0: the ECO checks antennas on its routed database and gives each gate that still breaks a
  rule a ``buf_8`` beside it. The long wire then ends on a gate 4.7 times the scan flop's D pin
  and keeps its diode.
* d5cec7e: the view checks list capture with shift's bounds for ``select_reset``.

Second pass
===========

The ECO and final stages were run again on the same routed database, with six threads since r29
ran beside it. The antenna step buffered the two gates, and every later check found no antenna
violation::

   eco: 2 gates on nets that break an antenna rule, each given a buffer
   finish: 0 router DRC markers, 0 wiring faults, 0 antenna violations

Then ``signoff run --only timing,antenna,routing`` passed all ten checks, and ``make gds handoff
capture_report scan_capture`` passed, the view checks included::

   SCAN CAPTURE PASS: zero_delay ss_early ss_late ff_early ff_late

==============================  ============  ============  ======================
Figure (sign-off)               r25           r28           Note
==============================  ============  ============  ======================
Setup, func_a, ss               +0.318 ns     +0.354 ns
Setup, func_b, ss               +0.577 ns     +0.354 ns     a path that both share
Setup, shift and capture, ss    +8.941 ns     +8.257 ns     capture not timed in r25
Hold, func_a and func_b, ff     +0.067 ns     +0.038 ns
Hold, shift and capture, ff     +0.100 ns     +0.022 ns
Clock slew at tt                129.87 ps     138.71 ps     goal 140 ps
clock_skew_ns (no limit)        0.614 ns      0.531 ns
==============================  ============  ============  ======================

In capture, on the flow's extraction, every ``scan_en`` endpoint now meets setup with at least
11.55 ns to spare (SCE of the ungated ``cal_clk`` flops) and the trees lie where r26 found them::

   Capture at ss: clock insertion by tree, ns
     tree              sinks  earliest  mean late   latest
     cal_clk            3293     3.846      4.351    4.435
     cal_clk.gated      8485     3.781      4.327    4.455
     hclk                154     3.896      4.328    4.388
     rc_clk              288     4.128      4.596    4.630
   Capture setup at ss: 39152 endpoints listed, 0 failing, worst 8.290 ns
   Capture hold at ff: 39142 endpoints listed, 0 failing, worst 0.038 ns

The hold margins are smaller than r25's, and the clock slew is 8.8 ps higher, near its goal. r29,
the clean run of the same flow, gives the figures of the release, and its record takes these
differences up. Not run on r28: the sign-off's function, logic, power, IR, DRC and LVS checks.
