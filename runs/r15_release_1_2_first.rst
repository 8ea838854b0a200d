====================================================
r15: release 1.2, first clean sign-off, clock slew
====================================================

r15 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 40de75a with ``build/``
empty, the first whole run of release 1.2: the register banks behind 103 clock gates of the RTL,
the cal_clk tree built through copies of the gates at the leaves, scan spare flops in the chains
and the spare buffer cover sized per register. It took 50 minutes on 8 threads. The power goal
was met by far, every own check but one passed, and the sign-off failed on the clock slew at the
leaves::

   signoff: check passed
   signoff: final passed
   signoff: gds passed
   signoff: handoff
   hresetn        setup     5.374     0.000     5.534    +0.160  FAIL
   compare_slacks: func_a ss, 1 disagreements over 30 ps that are not listed
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: checks_selftest passed
   signoff: gate_duty passed
   signoff: power_selftest passed
   signoff: hold_buffers_selftest passed
   signoff: release_equiv passed
   FAIL  electrical   25 of 28 items passed, 292 s
         fail slew/func_a/ss_100C_1v60: 8 pins over; worst u_state.gen_macro[4].u_sram.rdata[18]$_DFF_P_/CLK 0.5755 ns (at most 0.5)
   FAIL  clocks       24 of 27 items passed, 522 s
         fail slew/func_a/tt_025C_1v80: 340.8 ps (at most 150), u_state.gen_macro[4].u_sram.rdata[18]$_DFF_P_/CLK; 6092 of 12232 pins over
   PASS  power        7 of 7 items passed, 586 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL sumbawa_cal (not signed off): 27 passed; failed: clocks, electrical
   make signoff: failed: handoff signoff_run

The release run was not made.

Power
=====

The workload's power fell from 135.73 mW (r14) to 97.70 mW, 28% lower, against the goal of
108.5 mW. By cell class (``make power_tables``, sign-off's power table at tt, with the
specification's 8 x 4 mW for the SRAMs):

===============================  ======  =======  =========  ========
Class                            Cells   mW       Cells r14  mW r14
===============================  ======  =======  =========  ========
Enable flops                     270     0.81     8,544      34.93
Clock gates (copies)             906     2.51     3          0.01
Clock buffers and inverters      5,417   14.83    4,168      23.11
Other flops                      11,962  14.93    3,586      13.08
Logic                            45,067  12.72    45,188     13.75
SRAMs (their Liberty)            8       13.53    8          13.53
Buffers                          10,996  6.38     9,989      5.32
Instances in all                         65.70               103.73
SRAM allowance                           32.00               32.00
Total                                    97.70               135.73
===============================  ======  =======  =========  ========

By register bank, registers and their gate copies:

==========================  =========  ===========  ==========  ===============
Bank                        Registers  mW           Gate mW     Registers mW r14
==========================  =========  ===========  ==========  ===============
Correlator sums             1,632      0.99         0.76        8.57
RLS lanes                   2,208      2.28         0.46        8.19
Despreader rows and sums    3,200      0.47         0.70        12.02
Publish results             1,392      0.04         0.40        5.20
SRAM data words             923        1.44         0.18        3.50
Other registers             2,877      10.53        0.01        10.53
==========================  =========  ===========  ==========  ===============

The clock tree of cal_clk drew 13.40 mW in 2,158 cells, of which the leaf level and the level
behind the gate copies 8.12 mW. The SRAMs' Liberty gives their clock pin the same energy selected
or not, so selecting a port only on an access, as every release does, saves nothing by it.

The layout tool's power recovery at global routing removed 327 buffers and 3,887 um2 of cells
(14,801 buffers and 777,227 um2 before, 14,474 and 773,340 um2 after). Hold cells rose from 467
(r14) to 684: 333 guard scan shift between leaves of different gate copies, where the capturing
leaf's clock comes later than the launching one, and 84 guard the rc_in port budget in shift
(``make hold_buffers`` on r15 against r14).

Timing and the tree
===================

=====================================  ==============  ==============
Figure                                 r14             r15
=====================================  ==============  ==============
Setup, worst, all modes at ss          +0.394 ns       +0.306 ns
Hold, worst (shift at ff)              +0.067 ns       +0.062 ns
cal_clk insertion / skew (clock        2.96 / 0.51 ns  3.33 / 0.59 ns
report, func_a)
Static IR drop, worst rail             1.02%           0.80% (14.3 mV)
Cell area                              831,439 um2     778,200 um2
Global-route overflow, final report    621 tracks      1,030 tracks
=====================================  ==============  ==============

Setup lost 88 ps on the rc_out port path (``rc_out[57]``), whose launch register is on rc_clk and
whose budget is fixed, as placement changed. The cal_clk insertion grew by 0.37 ns with the gate
copies and the delay pads in front of early leaves, and the skew by 80 ps. The 0.59 ns over the
registers behind the gates and 0.60 ns over every register pin (the project's clock report)
meet the 0.6 ns limit with no margin. Overflow grew with the gates' enable nets, which now reach
903 copies; detailed routing ended with no violation.

Causes
======

* Clock slew. The leaves were driven by the gate copies themselves, sized from sdlclkp_1 to
  sdlclkp_4, and by buffers as small as clkbuf_1, so that their delays balanced. sdlclkp_4 is the
  kit's strongest gate, and on a leaf of 6 to 16 registers within 200 um its edges at tt reached
  214 to 328 ps, against the 150 ps that sign-off asks at every register (r14's clkbuf_16 leaves
  met it). Balancing by the leaf driver's size spends exactly the edge rate that the limit
  holds. The fix (r16) puts a clkbuf_16 leaf buffer behind every copy and every small head
  buffer, and balances by the head's size and the delay pads alone.
* The timing model of hresetn. The port's worst path at ss is its maximum-delay bound into the
  core's reset synchronizer, which ignores clock latency, and the Liberty model reads it 0.16 ns
  easier than the flat timing. It is listed in ``flow/view_differences.txt`` with that reason; ff
  and the other groups agree within 30 ps.

Pictures
========

.. image:: img/r15_routed.png
   :width: 900

.. image:: img/r15_gates.png
   :width: 900

The second picture marks the 903 gate copies. They follow the banks: the despreader and RLS in
the west band, the correlator under the north pocket, and the publish unit and the state
read-back over the south gaps.

After r15: leaf buffers
=======================

Two layouts of the fixed tree were built in the working build folder after r15, each from
placement to the final database, and judged by the project's clock report and by sign-off's
clocks, electrical and slack checks (``signoff run --only``). Neither is a clean ``make signoff``:

=====================================  ==================  ==================
Figure                                 408e794             5be4163
=====================================  ==================  ==================
cal_clk insertion, func_a (report)     2.90 to 3.50 ns     2.81 to 3.42 ns
cal_clk skew over every register pin   0.60 ns (MISS)      0.61 ns (MISS)
Sign-off clocks, electrical, slack     not run             PASS, PASS, PASS
Worst clock slew at tt (sign-off)      not run             149.96 ps (150)
Setup / hold, worst (sign-off)         not run             +0.280 / +0.066 ns
=====================================  ==================  ==================

The leaf buffers cleared both of r15's sign-off failures, with the clock slew at the limit. The
extra cell per leaf added about 0.17 ns of insertion, and the skew over every register pin, which
the project's clock report takes as the latest late arrival less the earliest early one with the
5% derates, stays at 0.60 to 0.61 ns against the specification's 0.6 ns. The leaves after the
ECO's pads still spread over about 0.3 ns on the routed wires, and the derates of a 3.4 ns tree
add about 0.3 ns to that. Closing it needs a shorter tree (one trunk level fewer, with the leaf
buffers as the last level) or pads with finer steps than the 0.14 ns of the smallest clock
buffer, which were not tried.
