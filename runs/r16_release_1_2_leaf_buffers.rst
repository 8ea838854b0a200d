===========================================================
r16: release 1.2 with leaf buffers, SIGNOFF PASS, skew open
===========================================================

r16 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 5be4163 with ``build/``
empty: r15's design with a clkbuf_16 leaf buffer behind every gate copy and head buffer, heads
sized on the routed wires toward the latest sink, and delay pads that pass their target by 20 ps
at most (r15 record, After r15). It took 38 minutes on 8 threads. The sign-off passed, and the
make target failed on one part, the project's clock report::

   signoff: check passed
   signoff: final passed
   signoff: gds passed
   signoff: handoff
   func_a  cal_clk   2.81 to  3.42      0.61     3.50 / 0.60   MISS   all registers, 11770 pins
   clock_report: 6 figures miss their limits
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: checks_selftest passed
   signoff: gate_duty passed
   signoff: power_selftest passed
   signoff: hold_buffers_selftest passed
   signoff: release_equiv passed
   PASS  electrical   28 of 28 items passed, 205 s
   PASS  clocks       27 of 27 items passed, 389 s
   SIGNOFF PASS sumbawa_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: failed: handoff

The hand-off views were built and checked before the clock report stopped the part. The release
run was not made, because release 1.2 misses the specification's cal_clk skew. runs/signoff.csv
holds r16's figures, which ``--record`` wrote.

==================================  ==============  ==============  ==============
Figure                              r14 (1.1)       r15             r16
==================================  ==============  ==============  ==============
Workload power (sign-off)           135.73 mW       97.70 mW        98.86 mW
Setup, worst, all modes at ss       +0.394 ns       +0.306 ns       +0.280 ns
Hold, worst                         +0.067 ns       +0.062 ns       +0.066 ns
Clock slew at tt, worst             within 150 ps   340.8 ps        149.96 ps
cal_clk insertion / skew (report)   2.96 / 0.51 ns  3.33 / 0.60 ns  3.42 / 0.61 ns
Static IR drop, worst rail          1.02%           0.80%           0.81%
Cell area                           831,439 um2     778,200 um2     810,839 um2
Global-route overflow, final report 621 tracks      1,030 tracks    1,917 tracks
==================================  ==============  ==============  ==============

The leaf buffers cost 1.2 mW and 32,600 um2 against r15, and raised the global-route overflow,
since every leaf is now two cells; detailed routing ended with no violation. Setup lost 26 ps on
the rc_out port path. The power goal holds with 9.6 mW to spare.

What stays open is the cal_clk skew, 0.61 ns against 0.6 ns, and the clock slew at the limit.
The record of r15 gives the cause and the fixes not yet tried.
