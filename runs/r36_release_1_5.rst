=========================================================
r36: release 1.5, resets taken at clock edges, signed off
=========================================================

r36 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 136004c, with ``build/``
empty, an empty HOME and the locked files beside the clone. Its RTL is the reset mend of r30 to
r33, and its flow is r35's: the first trunk wires routed with a length bound, and the ECO's
late-leaf correction in rounds over head sizes. It took about two hours, with eight threads a layout
step (stages: synthesis 12 s, floorplan 5 s, placement 18 s, tree 659 s, routing 411 s, ECO
2,445 s, final 77 s; the sign-off run 45 minutes), and ended::

   signoff: check passed
   signoff: final passed
   signoff: gds passed
   signoff: handoff passed
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: scan_capture passed
   signoff: reset_race passed
   signoff: checks_selftest passed
   signoff: gate_duty passed
   signoff: power_selftest passed
   signoff: hold_buffers_selftest passed
   signoff: release_equiv passed
   SIGNOFF PASS sumbawa_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every part passed and SIGNOFF PASS

Its layout equals r35's trial B in the main clone's build (the final DEFs have the same hash,
64239de6...), and its ECO log gives the same figures to the line. The picture below was made from
r36's clone (``make build/report/sumbawa_cal_final.png IMAGE_WIDTH=900``) and is the same file as
r35's, byte for byte. The release run on the
same clone is below.

Sign-off
========

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        19 of 19 items passed, 69 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  placement    4 of 4 items passed, 201 s
   PASS  antenna      1 of 1 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  macros       11 of 11 items passed, 300 s
   PASS  coverage     7 of 7 items passed, 308 s
   PASS  crossings    17 of 17 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   37 of 37 items passed, 475 s
   PASS  slack        90 of 90 items passed, 484 s
   PASS  corners      18 of 18 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  routing      6 of 6 items passed, 901 s
   PASS  power        7 of 7 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 953 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  exceptions   3 of 3 items passed, 1142 s
   PASS  constrained  33 of 33 items passed, 1144 s
   PASS  clocks       32 of 32 items passed, 1144 s
   PASS  sdc          42 of 42 items passed, 1145 s
   PASS  rtl          7 of 7 items passed, 1382 s
   PASS  lvs          11 of 11 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 2691 s
   PASS  goals        7 of 7 items passed, 0 s

Excerpts of ``build/signoff/sumbawa_cal/report.json``::

   setup/func_a/ss_100C_1v60: 0.31032 ns (at least 0), u_rls.gen_lane[1].u_lane.u_multiplier.b_q[7]$_DFF_P_/Q to u_rls.gen_lane[1].u_lane.u_multiplier.partial_low[26]$_DFF_P_/D
   setup/func_b/ss_100C_1v60: 0.68418 ns (at least 0), haddr[2] to u_ahb.hrdata[31]$_DFFE_PP_/D
   setup/shift/ss_100C_1v60: 7.5299 ns (at least 0), cal_rst_n to u_clock_mux.u_sync_reset_a1.meta$_DFF_P_/D
   hold/func_a/ff_n40C_1v95: 0.060783 ns (at least 0), u_core_reset.meta$_DFF_PN0_/Q to u_core_reset.held$_DFF_PN0_/D
   hold/shift/ff_n40C_1v95: 0.02886 ns (at least 0), dec_i[7] to u_intake.port_i[7]$_DFF_P_/D
   port_skew/func_a/ss_100C_1v60/hclk: 0.31608 ns (at most 0.6), u_ahb.stop_again$_DFFE_PP_/CLK at 2.598, mean 2.914; 0 of 146 port registers over
   port_skew/shift/ss_100C_1v60/scan_clk: 0.77361 ns (at most 1.2), u_ahb.enable_after$_DFFE_PP_/CLK at 4.936, mean 4.162; 0 of 570 port registers over
   slew/func_a/tt_025C_1v80: 131.62 ps (at most 150), u_pub.record_gate[6].s_q_held[17]$_DFF_P_/CLK; 0 of 12244 pins over
   slew/func_a/ss_100C_1v60: 0 pins over; worst u_store.word_slice[2].u_sram.u_macro/addr0[2] 0.3532 ns (at most 0.5)
   drop/VDD: 0.94472 % (at most 3), 17 mV at _044571_ (1628.63, 133.28)
   power total: 112.1 mW on the run test=workload +period_ns=11.111, mode func_a, corner tt_025C_1v80
   cells: 53289 cells (at most 1.2e+05), buffers and ties aside; 80000 planned
   mutants all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)

Results against r29
===================

Sign-off's figures, at ss with 5% on-chip variation for setup, and at ss, tt and ff for hold:

==================================  ==============  ==============  ==================================
Figure                              r29 (1.4)       r36 (1.5)       Note
==================================  ==============  ==============  ==================================
Setup, func_a                       +0.354 ns       +0.310 ns       an RLS multiplier path (r29: the
                                                                    rc_out[37] port budget)
Setup, func_b                       +0.354 ns       +0.684 ns       haddr[2] to hrdata[31]
Setup, shift and capture            +8.257 ns       +7.530 ns       cal_rst_n into the clock mux
Hold, func_a and func_b             +0.038 ns (ff)  +0.061 ns (ff)  the core reset synchronizer's
                                                                    two registers
Hold, shift and capture             +0.022 ns (ff)  +0.029 ns (ff)  dec_i[7] port budget
Workload power                      112.77 mW       112.15 mW       goal 118 mW
Clock slew at tt                    138.71 ps       131.62 ps       goal 140 ps
Static IR drop                      0.90%           0.94%
Cell area                           826,071 um2     822,433 um2
Cells, buffers and ties aside       53,166          53,289
Exceptions                          43              42
clock_skew_ns (no limit)            0.531 ns        1.041 ns        not traced, see below
Hold cells                          587             828             not traced
==================================  ==============  ==============  ==================================

The clock report (``build/final/clock_report.txt``, ss, flow's extraction, both edges where a pin
uses the falling one)::

   func_a  cal_clk   2.91 to  3.43      0.52     3.50 / 0.60   pass
   func_b  cal_clk   2.92 to  3.44      0.52     3.50 / 0.60   pass
   func_a  rc_clk    1.81 to  2.17      0.36     3.00 / 0.50   pass

The ECO's late-leaf correction ended with the ``cal_clk`` sinks at 3.219 to 3.429 ns (its own
measure, after three rounds that changed 42, 1 and 0 leaves). The first trunk wires routed at
1,052.1 um (bound 1,082.3 um) and 793.5 um (bound 851.0 um).

Parts of ``make signoff``
=========================

``make reset_race`` (the final netlist with the layout's delays and timing checks, at ss)::

   RESET RACE PASS: bus, 241 trials
   RESET RACE PASS: config, 241 trials
   RESET RACE PASS: core, 241 trials
   RESET RACE PASS: bus config core

``make scan_capture`` compared 12,221 bits of the 12,222 scan flops in five runs (zero delay, ss
early and late, ff early and late), none wrong; the one masked bit is the core reset
synchronizer's edge register (``u_core_reset.seen``), on no chain, as in r31::

   SCAN CAPTURE PASS: zero_delay ss_early ss_late ff_early ff_late

``make release_equiv`` against release 1.4::

   release_equiv: ahb_regs     INCONCLUSIVE       18 s  exit 2, release's hrst_cal_n tied to 1'h1, listed as not provable, no difference found
   release_equiv: reset_sync   EQUIVALENT          2 s  exit 0, release's edge_rst_n copied from rst_n, 2 ticks unseen
   release_equiv: rls_engine   EQUIVALENT          7 s  exit 0, port_rst_n read as rst_n
   release_equiv: rls_state    EQUIVALENT          1 s  exit 0
   release_equiv: publish      EQUIVALENT          5 s  exit 0
   release_equiv: block        EQUIVALENT         12 s  exit 0, units as black boxes
   release_equiv: PASS

The AHB slave stays unproved against 1.4, as listed in the README.

The switch tests in the hand-off views: 200 changes and 200 switches with no problem at 75/50 MHz
and at 90/50 MHz (shortest ``cal_clk`` pulse 5.556 ns high, 5.555 ns low).

Capture
=======

``make capture_report`` was run in the main clone's build, whose final database is r36's (same
DEF hash)::

   Capture setup at ss: 39179 endpoints listed, 0 failing, worst 7.543 ns
   Capture hold at ss: 39169 endpoints listed, 0 failing, worst 0.203 ns
   Capture setup at ff: 39179 endpoints listed, 0 failing, worst 9.899 ns
   Capture hold at ff: 39169 endpoints listed, 0 failing, worst 0.028 ns

Between trees at ff, hold is +0.066 ns from ``cal_clk`` to hclk and +0.090 ns from the gated to
the ungated ``cal_clk`` registers (r29: +0.151 and +0.101 ns). Every ``scan_en`` endpoint meets
setup with 11.188 ns or more on the flow's extraction.

Hold cells
==========

``make hold_buffers`` on r36's clone, the largest rows (cells)::

   scan shift in one tree, SCD, cal_clk, both sides of a clock gate apart     174
   output port budget, gd_data                                                 87
   scan shift in one tree, SCD, cal_clk, one side                              87
   scan shift in one tree, SCD, cal_clk, shared                                76
   functional path in one tree, D, cal_clk, both sides                         70
   All hold cells                                                             828 (624 chains, 4,962.3 um2, 0.066 mW)
   All repair buffers                                                      20,898 (138,283.9 um2, 18.898 mW)

Hold cells rose by 241 against r29. Which share comes from the new reset registers, the
configuration gate's tree or the ECO's leaf changes was not traced.

Overflow
========

The global router's first report ended 602 tracks over the adjusted capacity, as in r33 and r35
(567 in r29). Detailed routing and each routing round of the ECO ended with no violation; the
final stage reported 0 router DRC markers, 0 wiring faults and 0 antenna violations.

Release run
===========

``signoff run signoff/sumbawa_cal.toml --release --out build/release`` on the same clone, with the
record that r36 wrote (``runs/signoff.csv``, committed with this record), took 48 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2835 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=112.15 period_ns=11.111 setup_slack_ns=0.31032 hold_slack_ns=0.02886 ...
   SIGNOFF PASS sumbawa_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other group passed as in the record run, and its figures equal r36's.

clock_skew_ns
=============

Sign-off's ``clock_skew_ns`` reads 1.041 ns (r33: 1.066 ns, r29: 0.531 ns). It is no sign-off
limit. The ``cal_clk`` figures that the specification's skew target covers are in the clock report
above (0.52 ns), and every port skew check passes. The pair of pins that sets it was not traced
in this run.

Not run
=======

Pattern generation; a simulation of the exit from scan mode; a capture simulation with a source
clock stopped high or with more than one pattern; the reset race at ff, and the cases U3 to U5
of the design review. ``make base`` stays release 1.3's base and was not renewed or run.

.. image:: img/r36_routed.png
   :width: 900
