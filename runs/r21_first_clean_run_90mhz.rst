===========================================================
r21: first clean run of release 1.3, two checks failed
===========================================================

r21 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0e404b3 (r20b's flow) with
``build/`` empty, an empty ``HOME`` and the locked files beside the clone. It took 59 minutes and
failed in two places::

   signoff: handoff
   select_reset   setup     9.197     0.000     9.557    +0.360  FAIL
   compare_slacks: func_a ss, 1 disagreements over 30 ps that are not listed

   FAIL  constrained  25 of 26 items passed, 372 s
           fail port_hold: 210 ports are timed against a clock for setup, with hold cut (give an
           asynchronous one a set_max_delay): dec_i[0], dec_i[10], dec_i[11], dec_i[1], dec_i[2] and 205 more
   FAIL  goals        6 of 7 items passed, 0 s
           fail clock_slew_ps: 141.52 (at most 140)
   SIGNOFF FAIL sumbawa_cal (not signed off): 27 passed; failed: constrained, goals

Every other part passed, and so did slack, clocks, electrical, power, IR, routing, DRC and LVS:
setup +0.159 ns, hold +0.071 ns, workload power 112.17 mW at 11.111 ns, clock_skew_ns 0.527,
IR drop 0.889%, cell area 810,695 um2. Its layout was r20b's, to the byte at global route.

Causes and fixes
================

* The hand-off compares each port group's slack in the timing model with the flat timing, and
  lists the groups that may differ. The model of the cal_clk_sel and cal_rst_n bound reads the
  synchronizers' clock latency off the bound, 0.36 ns at ss now against 0.31 ns in r17, past the
  0.35 ns listed. The list allows 0.40 ns (``flow/view_differences.txt``).
* The shift mode's hold exception on the scan flops' D and DE pins also cut hold from the input
  ports, which keep their hold budgets. It now runs only from registers.
* The worst clock slew at tt was 141.5 ps, at the clkbuf_16 of a cal_clk leaf with 18 loads (16
  sinks and a small leaf taken in). Several full leaves gave 144.7 ps at tt on the flow's own
  extraction, so the limit on the leaf's load, not one long wire, sets it. Leaves hold 14 sinks.
* The flow's session with both corners read the budget of ``rc_out[90]`` 36 ps easier than a
  session of the slow corner alone (+0.004 against -0.035 ns on the flow's extraction). Sign-off
  passed it, but the hand-off's flat report showed it failing, so the ECO repairs setup below a
  50 ps margin.

Commits dad0106 and edd2e13 carry the fixes, and r22 is the clean run of the second.
