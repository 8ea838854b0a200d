=====================================
r29: release 1.4, scan capture closed
=====================================

r29 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d5cec7e, with ``build/``
empty, an empty HOME and the locked files beside the clone. The RTL is release 1.3's (no file under
``rtl/`` differs from 5482fb0), and the flow times capture beside func_a, func_b and shift from the
clock tree stage on. It took 94 minutes and ended::

   signoff: scan_capture passed
   signoff: checks_selftest passed
   signoff: release_equiv passed
   SIGNOFF PASS sumbawa_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every part passed and SIGNOFF PASS

Its layout equals r28's second pass (the final DEFs have the same hash), so r28's picture and
reports hold for it. The release run on the same clone is below.

Results against r25
===================

Sign-off's figures, at ss with 5% on-chip variation for setup, and at ss, tt and ff for hold:

==================================  ==============  ==============  ==================================
Figure                              r25 (1.3)       r29 (1.4)       Note
==================================  ==============  ==============  ==================================
Setup, func_a                       +0.318 ns       +0.354 ns       rc_out[37] port budget; the core's
                                                                    worst is +0.595 ns (RLS multiplier)
Setup, func_b                       +0.577 ns       +0.354 ns       the same rc_clk port path
Setup, shift                        +8.941 ns       +8.257 ns       cal_rst_n into the clock mux
Setup, capture                      not timed       +8.257 ns       scan_en to an SCE pin: +11.651 ns
Hold, func_a and func_b             +0.067 ns (ff)  +0.038 ns (ff)  removal at u_ahb from the bus reset
Hold, shift and capture             +0.100 ns (ff)  +0.022 ns (ff)  dec_q[6] port budget
Workload power                      112.29 mW       112.77 mW       goal 118 mW
Clock slew at tt                    129.87 ps       138.71 ps       goal 140 ps
Static IR drop                      0.89%           0.90%
Cell area                           810,903 um2     826,071 um2
clock_skew_ns (no limit)            0.614 ns        0.531 ns        see below
Hold cells                          778             587
==================================  ==============  ==============  ==================================

The clock report (``build/final/clock_report.txt``, ss, flow's extraction, both edges where a pin
uses the falling one)::

   func_a  cal_clk   2.85 to  3.42      0.58     3.50 / 0.60   pass   registers and the pins above, both edges
   func_b  cal_clk   2.81 to  3.39      0.57     3.50 / 0.60   pass   registers and the pins above, both edges
   func_a  rc_clk    1.78 to  2.14      0.36     3.00 / 0.50   pass

The falling edge reaches the SRAM clock pins at most 0.01 ns after the rising one, and the lockup
latches' falling edges lie inside the registers' spread.

Capture
=======

``make capture_report`` on the final database (flow's extraction)::

   Capture at ss: clock insertion by tree, ns
     tree              sinks  earliest  mean late   latest
     cal_clk            3293     3.846      4.351    4.435
     cal_clk.gated      8485     3.781      4.327    4.455
     hclk                154     3.896      4.328    4.388
     rc_clk              288     4.128      4.596    4.630
   Capture setup at ss: 39152 endpoints listed, 0 failing, worst 8.290 ns
   Capture hold at ss: 39142 endpoints listed, 0 failing, worst 0.283 ns
   Capture setup at ff: 39152 endpoints listed, 0 failing, worst 10.138 ns
   Capture hold at ff: 39142 endpoints listed, 0 failing, worst 0.038 ns

Between trees at ff, hold is +0.101 ns from the gated to the ungated ``cal_clk`` registers,
+0.151 ns from ``cal_clk`` to hclk and +0.261 ns from hclk to ``cal_clk``. Every ``scan_en``
endpoint meets setup with 11.55 ns or more on the flow's extraction (11.651 ns in sign-off), and
hold with 0.686 ns or more at ss and 0.147 ns at ff, since the faster tree now reaches the SCE
pins sooner after the edge.

``make scan_capture`` on the final netlist, five runs, every bit compared and none masked::

   zero_delay: 12,208 bits compared, 0 wrong (changes 5 ns after the edge, sources running)
   ss_early, ss_late: 0 wrong, 0 timing check violations from the load to the unload
   ff_early, ff_late: 0 wrong, 0 timing check violations from the load to the unload
   scan_out follows the rising scan_clk edge by 5.549 to 8.156 ns at ss, 1.937 to 2.807 ns at ff
   SCAN CAPTURE PASS: zero_delay ss_early ss_late ff_early ff_late

The timed runs change every input and ``scan_en`` 5 ns (early) or 20 ns (late) after the
``scan_clk`` edge at the pin, with clk_sa and clk_sb stopped low, after the entry reset of the
plan's Scan test section. Violations before the load (2 at ss, 23 at ff) come from the start in X
and are only counted.

Margins given away
==================

* Hold, 0.045 to 0.078 ns less. The hold repair stops at the flow's 0.03 ns margin on its own
  extraction, which puts more capacitance on every net than the sign-off's (r27), so the
  sign-off reads a little less. In r25 the last repair round left more than that by chance. The
  worst hold paths are an input port budget (``dec_q[6]`` in shift and capture) and a removal
  check from the bus reset synchronizer, both met.
* Cell area, +15,168 um2 (1.9%), and power, +0.47 mW. The repair buffers grew by 1,278
  ``rebuffer`` cells (+12,132 um2, +0.56 mW), while hold cells fell from 778 to 587
  (-961 um2). The ``scan_en`` tree, now built to time in capture, is 13,937 um2 against r25's
  11,245 (1,677 cells against 1,929, 27 levels at most against 47). It does not switch in the
  workload, so it adds leakage only. Where the other rebuffers went, between the four-mode
  repair and the run-to-run spread of repair, was not traced. Power stays 5.2 mW under its goal.
* Clock slew at tt, +8.8 ps, 1.3 ps under the 140 ps goal. Not traced.
* func_b setup, -0.223 ns: func_b's worst is now the ``rc_out`` port path that also sets func_a's,
  +0.354 ns, whose budget does not depend on the ``cal_clk`` period.

Hold cells by cause
===================

``make hold_buffers``, the largest rows (cells)::

   scan shift in one tree, SCD, both sides of a clock gate apart      202
   output port budget, gd_data                                         73
   functional path in one tree, D, both sides                          53
   scan shift in one tree, SCD, shared                                 50
   scan_clk through different trees (capture), into cal_clk and hclk   50
   scan shift in one tree, SCD, one side                               26
   input port budgets (haddr, scan_in, rc_in, hwdata, dec_*, ...)      62
   All hold cells                                                     587 (438 chains, 2,807.7 um2, 0.048 mW)

The 50 cells between trees are capture's own, on paths between the hclk and ``cal_clk`` trees
that r25 left untimed.

Overflow
========

The global router's first report ended 567 tracks over the adjusted capacity (955 in r25).
Detailed routing and each routing round of the ECO ended with no violation.

Release run
===========

``signoff run signoff/sumbawa_cal.toml --release --out build/release`` on the same clone, with the
record that r29 wrote (``runs/signoff.csv``, committed with this record), took 24 minutes::

   PASS  lock         3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sumbawa_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r29's.

clock_skew_ns
=============

Sign-off's ``clock_skew_ns`` reads 0.531 ns in r29. As in r27, it was traced by re-running the
sign-off's sink-latency query on its own parasitics and database in a probe session, one mode at
a time at ss. It is set by ``scan_clk`` in shift and equally in capture, which share the clocks
and the trees, at ss, between the falling edge at ``scan_lockup_0/GATE_N`` (3.894 ns, a lockup
latch on a ``cal_clk`` leaf) and the rising edge at ``u_pass.rc_out[49]$_DFF_P_/CLK`` (4.425 ns,
an ``rc_clk`` register behind the ``scan_clk`` delay line). It is the pair that set 0.614 ns in
r25. It joins two trees in a scan mode, one pin on the falling edge, so the specification's
``cal_clk`` skew target (0.6 ns through the mux in func_a and func_b) does not cover it, and it is
no sign-off limit. The ``cal_clk`` figures that the target covers are in the clock report above
(0.58 ns in func_a, 0.57 ns in func_b). The probe script is not kept in the repository.

Not run
=======

Pattern generation; a simulation of the exit from scan mode; a capture simulation with a source
clock stopped high or with more than one pattern. ``make base`` stays release 1.3's base and was
not renewed or run.
