================
r11: release 1.0
================

r11 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 380c58a with ``build/``
empty, which added to r10 the ECO's sizing of drivers over 0.45 ns of slew. It took 32 minutes
on 8 threads, and every part passed::

   signoff: final passed
   signoff: gds passed
   signoff: handoff passed
   signoff: check passed
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: checks_selftest passed
   SIGNOFF PASS sumbawa_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every part passed and SIGNOFF PASS

The hand-off part built the GDS, the LEF, a Liberty model of each mode at ss and ff, the netlists,
SPEF at both extraction corners, the SDC of each mode and the timing reports, and its checks of the
views passed. The project's own checks gave::

   verdict: PASS (200 changes, 200 switches, 32 frames completed, 73 aborted, 0 problems)
   SCAN PASS 10 chains, 1464 shift cycles
   verdict: PASS (unknown after reset from X: none; with the clock mux started in 4 known states: none)
   func_a  cal_clk   2.50 to  3.09      0.58     3.50 / 0.60   pass
   func_b  cal_clk   2.50 to  3.08      0.58     3.50 / 0.60   pass
   func_a  rc_clk    1.84 to  2.17      0.33     3.00 / 0.50   pass

The release run, ``signoff run signoff/sumbawa_cal.toml --release`` on the same build, with the
figures that r11 recorded in runs/signoff.csv, gave::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sumbawa_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is named by its commits: 380c58a holds the layout inputs that these runs built, and
11f8f5f, which adds only this record and the README, is the release commit. The repository holds
no tag for it.

Figures
=======

=================================  =====================  =====================
Figure (sign-off)                  r06                    r11
=================================  =====================  =====================
Die                                2,574.62 x 1,305.60    2,589.34 x 1,294.72
Worst setup slack, all modes       +0.358 ns              +0.104 ns
Worst hold slack (shift, ff)       +0.033 ns              +0.044 ns
Static IR drop, worst rail         1.05%                  1.01%
cal_clk skew, func_a               0.50 ns                0.58 ns
Scan ports' skew, shift, ss        n/a                    0.639 ns
Power (workload)                   134.6 mW               136.5 mW
Placed cell area                   838,060 um2            850,456 um2
Global-route overflow              119 tracks             1,441 tracks
Mutants caught                     27 of 30               28 of 30
=================================  =====================  =====================

Three figures got worse. The worst setup slack is now a scan chain's input, ``scan_in[9]`` to the
first flop of its chain, which the functional modes time against ``cal_clk`` at half its period
(+0.044 ns in the list below, +0.104 ns in the sign-off's timing). The worst path inside the logic
is +0.519 ns, against +0.358 ns in r06. The cal_clk skew rose by 80 ps on the 2:1 die, 20 ps
inside the specification's 0.6 ns. Global routing ends far over the adjusted capacity in the band
around the pass-through strip and along the top of the state row, while detailed routing ends with
no violation (record r07 gives the cause and what was tried).

The ten worst setup paths of func_a at ss on the sign-off's extraction (``make worst_paths``)::

     slack    cell   wire  launch capture  group, startpoint -> endpoint
     0.044   5.175  0.104     n/a   2.534  cal_clk, scan_in[9] -> u_corr.sums[3][70]
     0.331   5.684  0.199   2.802     n/a  cal_clk, u_corr.sums[4][71] -> scan_out[8]
     0.491   3.434  0.108     n/a   1.963  rc_clk, rc_in[22] -> u_pass.rank1[22]
     0.519  11.192  0.056   3.042   2.656  cal_clk, u_rls.gen_lane[1].u_lane.u_multiplier.product[28] -> flags[1]
     0.687   3.296  0.053     n/a   1.961  rc_clk, rc_in[33] -> u_pass.rank1[33]
     0.739   3.208  0.088     n/a   1.963  rc_clk, rc_in[16] -> u_pass.rank1[16]
     0.757  10.633  0.193   3.085   2.602  cal_clk, u_rls.rd_tx[1] -> u_rls.gen_lane[0].u_lane.row_i_early[2]
     0.760  10.633  0.193   3.085   2.605  cal_clk, u_rls.rd_tx[1] -> u_rls.gen_lane[2].u_lane.row_i_early[2]
     0.763   3.210  0.036     n/a   1.961  rc_clk, rc_in[39] -> u_pass.rank1[39]
     0.783   3.187  0.068     n/a   1.963  rc_clk, rc_in[23] -> u_pass.rank1[23]

The phase accumulator ``u_nco.tone1_phase[0]`` to ``tone1_phase[15]``, the worst path of r04 and
r06 at +0.358 ns, is not in the list. Its cause and fix are in record r07, and r08 gives it at
+1.532 ns. The rc_in paths carry hold buffers of about 1.5 ns for the input's 0.8 ns minimum
delay, and the scan port paths run from pins in gap 0 to chain ends in the band.

Not checked
===========

Only shift is a signed-off test mode: scan capture is not constrained and no patterns were made.
The SRAM figures rest on typical-only views and are estimates. Mutant survivor 9 stands with a
directed test and no proof, and the CORDIC survivor has a proof by the equivalence tool that
sign-off does not read (runs/mutant_survivors.rst). The block's 1.5% share of the static drop is
compared by hand, since the limits hold the whole 3%.
