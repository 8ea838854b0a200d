=====================================================
r25: release 1.3 at 90 MHz, SIGNOFF PASS
=====================================================

r25 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit f45f37c with ``build/``
empty, an empty ``HOME`` and the locked files beside the clone. It is r22's design and flow with
three changes to the ECO's clock steps (commit a1bd197, below). It took 70 minutes on 8 threads.
Every part of the make target passed, the project's clock report among them::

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
   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 290 s
   PASS  slack        72 of 72 items passed, 311 s
   PASS  clocks       27 of 27 items passed, 529 s
   PASS  power        7 of 7 items passed, 574 s
   PASS  ir           2 of 2 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS sumbawa_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every part passed and SIGNOFF PASS

The lines left out are the other 21 checks, each PASS. The goals are 1.3's: period_ns at most
11.111 (11.111), power_mw at most 118 (112.29) and clock_slew_ps at most 140 (129.87), beside
the update budget and the die. ``runs/signoff.csv`` holds r25's figures, which ``--record``
wrote. The release run and the check of ``make base`` follow below.

.. image:: img/r25_routed.png
   :width: 900

What changed against r22
========================

r22 failed sign-off's slew limit at the inputs of five trunk drivers (0.535 ns at ss) and the
clock report's cal_clk skew (0.62 ns). The ECO's clock steps now differ in three ways
(``flow/eco.tcl``, ``flow/clock_balance.tcl``):

* The balance of the trunk drivers on the routed wires keeps the slews at their inputs and loads
  to 0.38 ns (``eco_balance_slew_limit``), so that no size is chosen that the later routing
  rounds take over 0.5 ns. r22's 0.45 ns chose a clkbuf_2 whose wire reached 0.52 ns on the
  flow's extraction.
* Leaves whose latest sink stays more than 60 ps before the trim's target take a clkbuf_8 or
  clkbuf_4 leaf buffer in place of the clkbuf_16, with the output slew held to 0.22 ns at ss. In
  r22 a dozen leaves, mostly drive-1 gate copies with 7 or 8 sinks and no pad, lay 0.13 to 0.18
  ns early, since the fastest pad passed the target: they set the skew's early end.
* The leaves are corrected once more after the ECO's timing repair, whose routing left one leaf
  0.07 ns late in r22 (3.479 ns against 3.405 ns before it).

From the ECO's log::

   eco: leaf trim target 3.334 ns, the latest of the leaves' fastest arrivals
   cal_clk sinks after leaf trim 1 (1024 leaves changed, 563 pads): 3.166 to 3.374 ns, mean 3.298
   cal_clk sinks after 45 early leaves took weaker leaf buffers: 3.166 to 3.374 ns, mean 3.299
   cal_clk sinks on the routed pads: 3.164 to 3.475 ns, mean 3.308
   cal_clk sinks after 265 late leaves were changed: 3.164 to 3.395 ns, mean 3.298
   cal_clk sinks after the timing repair: 3.164 to 3.414 ns, mean 3.300
   cal_clk sinks after 87 late leaves were changed: 3.164 to 3.385 ns, mean 3.299

The earliest sink, 3.164 ns, is a leaf that already has the clkbuf_4 and no pad; the slew bound
keeps it there.

Trial r25a
----------

Before r25 the three changes were tried by hand (the commit messages of a1bd197 and f45f37c call
the trial t1) on a copy of r22's routed database (the ECO,
finish and clock report stages only, build not kept), with the weaker leaf buffers bound only by
the worst slew among the leaves. Its clock report read 0.55 ns of skew, and
``signoff run --only slack,clocks,electrical,power,goals`` passed slack, clocks, power and the
slew limit, but the goal on clock slew failed at 141.82 ps at tt: 113 leaves had taken weaker
buffers, whose slews at ss rose to 0.251 ns. The 0.22 ns bound of r25 came from that.

Figures
=======

Against release 1.2 (r17, 13.333 ns) and r22, the best clean run at 90 MHz before:

==================================  ==============  ==============  ==============
Figure                              r17 (1.2)       r22             r25 (1.3)
==================================  ==============  ==============  ==============
clk_sa and cal_clk period, func_a   13.333 ns       11.111 ns       11.111 ns
Setup, func_a, ss                   +0.324 ns       +0.308 ns       +0.318 ns
Setup, func_b, ss                   not recorded    not recorded    +0.577 ns
Setup, shift, ss                    not recorded    not recorded    +8.941 ns
Hold, func_a and func_b, ff         +0.066 ns       +0.067 ns       +0.067 ns
Hold, shift, ff                     +0.066 ns       not recorded    +0.100 ns
Workload power (sign-off, tt)       99.53 mW        112.33 mW       112.29 mW
Clock slew at tt, worst             149.77 ps       121.9 ps        129.87 ps
cal_clk insertion / skew (report)   3.42 / 0.53 ns  3.48 / 0.62 ns  3.41 / 0.55 ns
rc_clk insertion / skew (report)    2.04 / 0.38 ns  2.14 / 0.36 ns  2.14 / 0.36 ns
Static IR drop, worst rail          0.82%           0.89%           0.89% (16 mV)
Cell area                           815,004 um2     811,270 um2     810,903 um2
Global-route overflow, first route  1,917 tracks    955 tracks      955 tracks
Hold cells                          768             780             778
==================================  ==============  ==============  ==============

The figures are sign-off's, except insertion and skew (the project's clock report), overflow (the
route stage's log) and the hold cells (the netlist). r17's skew counts the rising edge only; r22's
and r25's count the SRAM clock pins and lockup latches on both edges. Sign-off's own figure
clock_skew_ns reads 0.614 ns (0.624 in r17). It is not one of sign-off's limits, its table of
cal_clk sinks at ss spans 3.015 to 3.267 ns, and which pins set the figure was not traced.

Margins against r17, with their reasons:

* Setup: 6 ps less at a period 2.222 ns shorter. Synthesis at 11.111 ns and the layout's repair
  closed every path class that r17's layout missed at that period by up to 1.899 ns (r18).
* Power: 12.76 mW more, since every cell on cal_clk switches 20% more often; the goal of 118 mW
  was set for that, and 5.7 mW of it is left.
* cal_clk skew: 0.02 ns more, now over both edges and with leaves of 14 sinks in place of 16,
  which the clock slew needed (r21: 141.5 ps with 16).
* rc_clk insertion: 0.10 ns more, since its clusters hold 30 sinks in place of 40 for the clock
  slew (149.77 ps in r17).
* IR drop: 0.07 points more, from the higher power.

The global router's first report ended 955 tracks over the adjusted capacity (947 gcell edges,
all with free tracks), against 621 in 1.1's base and 1,917 in r17; the stages up to routing are
r22's, so the figure is r22's. Detailed routing and each of the ECO's routing rounds ended with no
violation.

Worst paths by class
====================

``make grade_paths GRADE_SLACK=1.0`` on r25's final layout and the flow's extraction at ss, in
func_a (the flow's extraction reads setup lower than sign-off's: +0.053 against +0.318 ns)::

   353 endpoints listed, 0 below 0.0 ns; worst 0.053 ns
                           ends   worst depth  max   cell  wire larger wire%  worst path
   sram_in                    0  none within the listed slack
   gate                       0  none within the listed slack
   in_port                    0  none within the listed slack
   reg                        0   0.053    36   36   8.65  0.02   cell   0.2  u_rls.gen_lane[1].u_lane.row_i_early[1] -> ...flags[0]
   out_port                   0   0.459    10   10   3.53  0.27   cell   7.1  u_pass.rc_out[37] -> rc_out[37]
   crossing                   0   0.469    45   45   9.42  0.09   cell   0.9  u_ahb.cfg_forget_shift[0] -> u_rls...p22_late[12]
   sram_read                  0   0.849     9    9   2.95  0.12   cell   4.1  u_store.word_slice[2]...dout0[5] -> ...rdata[5]

   Register to register, by unit
   u_rls                      0   0.053    36   36   8.65  0.02   cell   0.2
   u_pub                      0   0.112    33   33   8.97  0.04   cell   0.4
   u_corr                     0   0.210    22   22   9.04  0.02   cell   0.3

No SRAM input, clock-gate enable or input port path lies within 1 ns of failing. Sign-off's worst
setup paths (``make worst_paths``, on its own extraction) are in the RLS multiplier, the RLS flags
and the publish unit's fold, at +0.317 to +0.345 ns in func_a; in func_b the worst is the rc_out
port budget at +0.507 ns.

Clock report
============

``build/final/clock_report.txt``, at ss on the final extraction, from each pin's own early and
late arrival with the constraints' derates, without credit for the shared part of the tree::

   mode    clock    insertion ns        skew ns   limits ns     verdict
   func_a  cal_clk   2.86 to  3.41      0.55     3.50 / 0.60   pass
   func_b  cal_clk   2.83 to  3.38      0.55     3.50 / 0.60   pass
   func_a  rc_clk    1.78 to  2.14      0.36     3.00 / 0.50   pass

   mode    clock    rise ns             fall ns             fall-rise pin
   func_a  cal_clk   3.00 to  3.32       2.91 to  3.21      -0.11     u_state.gen_macro[0].u_sram.u_macro/clk0
   func_a  cal_clk   2.99 to  3.31       3.01 to  3.33      +0.02     u_state.gen_macro[1].u_sram.u_macro/clk0
   func_a  cal_clk   2.99 to  3.30       2.90 to  3.20      -0.10     u_state.gen_macro[2].u_sram.u_macro/clk0
   func_a  cal_clk   3.00 to  3.32       2.99 to  3.31      -0.01     u_state.gen_macro[3].u_sram.u_macro/clk0
   func_a  cal_clk   2.98 to  3.30       2.90 to  3.20      -0.09     u_state.gen_macro[4].u_sram.u_macro/clk0
   func_a  cal_clk   2.95 to  3.26       2.89 to  3.19      -0.07     u_store.word_slice[0].u_sram.u_macro/clk0
   func_a  cal_clk   2.93 to  3.24       2.88 to  3.18      -0.06     u_store.word_slice[1].u_sram.u_macro/clk0
   func_a  cal_clk   3.01 to  3.33       3.00 to  3.32      -0.01     u_store.word_slice[2].u_sram.u_macro/clk0
   func_a  cal_clk   2.95 to  3.26       2.94 to  3.25      -0.02     scan_lockup_0/GATE_N
   func_a  rc_clk    1.78 to  1.97       1.90 to  2.10      +0.13     scan_lockup_1/GATE_N
   func_a  hclk      1.69 to  1.86       1.73 to  1.91      +0.05     scan_lockup_2/GATE_N

   func_a  cal_clk   2.86 to  3.41      0.55     3.50 / 0.60   pass   registers and the pins above, both edges
   func_b  cal_clk   2.83 to  3.38      0.55     3.50 / 0.60   pass   registers and the pins above, both edges

   forwarded clocks, func_a late: registers' mean 3.30 ns, dec_clk 3.08 ns, gd_clk 3.17 ns

func_b's rows of the falling-edge table lie 0.03 to 0.06 ns before func_a's. The falling edge
reaches the SRAM clock pins at most 0.02 ns after the rising one (u_state.gen_macro[1]), so the
SRAMs' half-cycle read path keeps its half period (sign-off's worst SRAM read path: +0.92 ns at ss
in func_a).

The tree has 108 delay cells in front of heads from the tree stage, 561 trim cells between heads
and leaf buffers (276 clkbuf_2, 248 clkbuf_4, 7 clkdlybuf4s15_2, 30 clkdlybuf4s18_2) and 74
weaker leaf buffers (45 clkbuf_4, 29 clkbuf_8) among 1,131 leaves.

Hold cells by cause
===================

``make hold_buffers`` on r25's netlist, the largest rows (cells)::

   scan shift in one tree, SCD, both sides of a clock gate apart      285
   functional path in one tree, D, both sides                          95
   output port budget, gd_data                                         65
   scan shift in one tree, SCD, one side                               56
   scan shift in one tree, SCD, shared                                 53
   SRAM input, din0                                                    45
   functional path in one tree, D, from logic                          44
   input port budgets, 14 rows (haddr, scan_in, scan_mode, rc_in, ...) 73
   All hold cells                                                     778 (583 chains, 3,768.6 um2, 0.068 mW)

By stage: 49 in the tree stage, 644 in the route stage's repair and 84 in the ECO's last timing
repair. The shift mode no longer checks hold to the scan flops' D and DE pins (from r19), which
took the count to 522 in r20a; the input ports' hold checks in shift came back in r21, and the
count is r22's (780) within two. Which of the other causes grew between r20a and r22 was not
traced.

Power
=====

``make power_tables`` on r25's sign-off::

   Class                          Cells      mW
   Enable flops                     270    0.95
   Clock gates                      865    2.37
   Clock buffers and inverters    6,068   20.67
   Other flops                   11,962   17.57
   Logic                         48,781   15.36
   SRAMs                              8   16.21
   Buffers                       10,776    7.16
   Sum of instances             205,759   80.29
   SRAM allowance (8 x 4 mW)              32.00
   Total                                 112.29

Release run
===========

``signoff run signoff/sumbawa_cal.toml --release --out build/release`` in the same clone, on
r25's build, with the locked files beside the clone and an empty ``HOME``, took 25 minutes (a
``make base`` ran beside it)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       27 of 27 items passed, 603 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r25's (power_mw=112.29, setup_slack_ns=0.31789, hold_slack_ns=0.066561).

Base
====

Commit 5482fb0 renews the base of the next change in metal: ``BASE_COMMIT`` is 97a3e76, the
last commit that changed the RTL, ``flow/base_rtl.sha256`` holds its RTL, and
``flow/base_layout.sha256`` holds r25's final DEF (f2e50b09...). ``make base`` on a clean clone of
5482fb0, with ``build/`` empty and an empty ``HOME``, rebuilt the layout from that RTL in 50
minutes and matched the hash. ``make base_check base_signoff`` were not run on it; r25's sign-off
judged the same DEF.

Not run
=======

The locked testbench runs clk_sa at 13.333 ns, so the 90 MHz ENABLE-fall refusal and AHB wait
states are not checked by a committed test (README, open items). ``make switch_test_90`` passed
in this run's hand-off (200 switches, shortest pulse 5.556 ns high and 5.555 ns low, no word
differing from the model). No test patterns were made; scan capture is not constrained.
