======================================================================
r31: clean run of the reset mend, failed on hclk port skew and 3 slews
======================================================================

r31 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 9db5220, with
``build/`` empty, an empty HOME and the locked files beside the clone. It has r30's RTL and the
three fixes that r30 called for: the reset race target written out, the clock report counting
only ``cal_clk`` registers behind the gates, and a tree below the hclk configuration gate, which
the tree stage listed with the hclk root for the tree builder. It took 115 minutes. Its
``runs/signoff.csv`` line is not kept, since it did not pass.

Two earlier starts gave no result: one of 2f6136e, stopped early when the clock report's fault
was found in r30, and one of f9ffc65, whose ECO stage was stopped by mistake while a probe's
processes were being ended; the tree below the gate was then added.

Parts
=====

Every part of the target passed::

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
   make signoff: failed: signoff_run

``make reset_race``::

   RESET RACE PASS: bus, 241 trials
   RESET RACE PASS: config, 241 trials
   RESET RACE PASS: core, 241 trials
   RESET RACE PASS: bus config core

``make scan_capture`` compared 12,221 bits of the 12,222 scan flops in five runs, none wrong. The
one masked bit is the new edge register of the core reset synchronizer
(``u_core_reset.seen``), which takes the synchronizer's second register, a register on no chain
whose state the capture reference does not know. ``make release_equiv`` proved rls_engine,
rls_state, publish and the block equal to release 1.4's with both resets held, and left the AHB
slave unproved as listed.

Sign-off
========

::

   FAIL  electrical   33 of 37 items passed
         fail slew/func_a/ss_100C_1v60: 3 pins over; worst eco_long_wire42910/A 0.7646 ns (at most 0.5), eco_long_wire42909/A 0.7641 ns (at most 0.5)
   FAIL  clocks       28 of 32 items passed
         fail port_skew/func_a/ss_100C_1v60/hclk: 0.92642 ns (at most 0.6), u_ahb.hrdata[8]$_DFFE_PP_/CLK at 2.011, mean 2.937; 146 of 146 port registers over
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3566 ns (at most 1.2), u_ahb.cfg_forget_shift[0]$_DFFE_PP_/CLK at 5.556, mean 4.199; 87 of 570 port registers over
   PASS  goals        7 of 7 items passed
   SIGNOFF FAIL sumbawa_cal (not signed off): 27 passed; failed: clocks, electrical

The slew and the port skew fail alike in func_a, func_b, shift and capture at ss. Every other
check passed, the goals among them. Sign-off's figures: setup +0.435 ns, hold +0.033 ns,
825,450 um2 of cells, 112.64 mW.

Port skew. The tree builder built a tree of four levels below the configuration gate, which
itself hung on a leaf of the hclk tree. A probe on the final database (ss, flow's extraction)
gave the gated registers' clock 3.77 ns after the hclk pin against 1.70 to 2.01 ns for the
slave's other registers::

   hclk (in)                                 0.000
   u_hclk_mux.u_cell/X                       0.752
   clkbuf_0__000513_/X                       1.101
   clkbuf_1_0__f__000513_/X                  1.577
   clkbuf_leaf_4__000513_/X                  1.980
   u_ahb.u_config_gate.u_cell/GCLK           2.344
   clkbuf_0__000514_/X                       2.675
   clkbuf_1_0_0__000514_/X                   3.081
   clkbuf_2_2__f__000514_/X                  3.452
   clkbuf_leaf_6__000514_/X                  3.759
   u_ahb.cfg_forget_shift[0]$_DFFE_PP_/CLK   3.765

Both groups hold port registers, so none lay within 0.6 ns of their mean. From 26b14a4 the
gate takes its clock from the root buffer's output and drives one level of leaf buffers (run
r32).

Slew. The three pins lie on one data net that the ECO's slew repair built: a clkbuf_1
(``load_slew42871``) drives a buf_8 (``load_slew42894``), whose net runs about 86 um to two
long-wire buf_8 cells; sign-off read 0.76 ns at their inputs. The flow's own checks at the ECO
and final stages did not report it. Its cause was not traced.

Clock report (flow's extraction, ss)::

   func_a  cal_clk   2.92 to  3.46      0.54     3.50 / 0.60   pass
   func_b  cal_clk   2.93 to  3.47      0.55     3.50 / 0.60   pass
   func_a  rc_clk    1.82 to  2.20      0.38     3.00 / 0.50   pass

The global router's first report ended 2,285 tracks over the adjusted capacity; detailed routing
ended with no violation.

.. image:: img/r31_routed.png
   :width: 900
