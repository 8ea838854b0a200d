==========================================================
r30: trial layout of the reset mend, and the reset race
==========================================================

r30 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c605c82, with ``build/``
empty, an empty HOME and the locked files beside the clone. Its RTL is the reset mend (commit
76acbf4): the AHB slave takes ``hresetn`` at each hclk edge in one register, its configuration,
ENABLE and stop handshake share a clock gate on hclk that is shut while ``hresetn`` is low, the
cal half takes no bus reset, and the state store, publish and the RLS engine's request flags
take the core reset just after a ``cal_clk`` edge, with each state SRAM deselected while it is
low (design review, Resets at clock edges, U1 to U5). The flow and the constraints are release
1.4's but for the removed ``hresetn`` crossing.

Its record line in ``runs/signoff.csv`` was not kept: the release run compares r31's.

Parts
=====

::

   signoff: check passed
   signoff: final passed
   signoff: gds passed
   signoff: handoff          failed: clock_report.tcl, no cal_clk arrival at u_ahb.cfg_chirp_len[0]$_DFFE_PP_/CLK
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: scan_capture passed
   signoff: reset_race       failed: tests/checks.mk:328: unterminated call to function 'foreach'
   signoff: checks_selftest passed
   signoff: gate_duty passed
   signoff: power_selftest passed
   signoff: hold_buffers_selftest passed
   signoff: release_equiv passed

* The clock report took every clock gate outside the clock mux for a ``cal_clk`` bank gate. The
  configuration registers now sit behind a gate on hclk, so it stopped. From f9ffc65 it counts
  only ``cal_clk`` registers behind the gates, and names the pins behind other clocks' gates
  (91 here). Run by hand on r30's database it passed, with the figures of the table below.
* The reset race target wrote its three cases with a ``foreach`` over several lines, which make
  does not parse. From 2f6136e they are written out, and its sweep starts at -7 ns (see below).

Sign-off
========

``signoff run`` gave SIGNOFF FAIL, 26 checks passed and three failed::

   FAIL  electrical   21 of 37 items passed
         fail slew/func_a/ss_100C_1v60: 90 pins over; worst scan_lockup_2/GATE_N 2.236 ns (at most 0.5), u_ahb.cfg_forget_shift[3]$_DFFE_PP_/CLK 2.236 ns (at most 0.5)
         fail capacitance/func_a/ss_100C_1v60: 1 pins over; worst u_ahb.u_config_gate.u_cell/GCLK 489.2 fF (at most 334.2)
   FAIL  clocks       28 of 32 items passed
         fail slew/func_a/tt_025C_1v80: 1365.2 ps (at most 150), scan_lockup_2/GATE_N; 88 of 12244 pins over
   FAIL  goals        6 of 7 items passed
         fail clock_slew_ps: 1365.2 (at most 140)
   SIGNOFF FAIL sumbawa_cal (not signed off): 26 passed; failed: clocks, electrical, goals

The same pins fail in every mode and corner. The configuration gate's output drove its 90 pins
(89 registers and the hclk lockup latch) with no tree: the flow's tree stage hands the tree
builder the root nets of hclk and rc_clk only, and the builder builds only the nets it is given.
From 9db5220 the tree stage also lists the output net of any clock gate on those trees.

Every other check passed, among them crossings (17 of 17), equiv, rtl, gatesim, slack (90 of 90),
corners, power, lvs and drc. Sign-off's figures: setup +0.279 ns, hold +0.013 ns, 53,912 cells
from synthesis, 820,480 um2 of cells, 112.45 mW. The global router's first report ended 2,265
tracks over the adjusted capacity (567 in r29); detailed routing ended with no violation.

The clock report on r30's database (flow's extraction, ss)::

   func_a  cal_clk   2.92 to  3.48      0.56     3.50 / 0.60   pass
   func_b  cal_clk   2.94 to  3.50      0.56     3.50 / 0.60   pass
   func_a  rc_clk    1.81 to  2.18      0.37     3.00 / 0.50   pass
   func_a  cal_clk   2.92 to  3.48      0.56     3.50 / 0.60   pass   registers and the pins above, both edges
   func_b  cal_clk   2.90 to  3.49      0.60     3.50 / 0.60   pass   registers and the pins above, both edges

Resets at a clock edge, before and after the mend
=================================================

``make reset_race`` sweeps a reset's fall across a clock edge on the final netlist with the
layout's delays at ss. It was run from commit 2f6136e on two layouts:

* before the mend: a layout of commit dea53ab, whose layout inputs equal release 1.4's (d5cec7e;
  only documents and run records differ), built with the same flow in a folder of its own, and
* after the mend: r30's layout.

The bench and the target exist only from the mend on, so the first run used
``make reset_race BUILD=<that folder>`` from the newer checkout. Offsets run from -7 ns to +5 ns
in 50 ps steps from the edge at the pin, 241 trials a case::

   before the mend (release 1.4's layout)
   RESET RACE PASS: bus, 241 trials
   RESET RACE FAIL: config, 23 of 241 trials
   RESET RACE FAIL: core, 38 of 241 trials

   after the mend (r30)
   RESET RACE PASS: bus, 241 trials
   RESET RACE PASS: config, 241 trials
   RESET RACE PASS: core, 241 trials
   RESET RACE PASS: bus config core

Before the mend, a bus reset 3.9 to 2.8 ns before the hclk edge that ends a write of 0x2AA over
0x155 left CHIRP_LEN with bits of both, for example::

   trial 62 offset -3900 ps: FAIL, write torn; CHIRP_LEN reads 00000157 after the bus reset, error 0
   trial 73 offset -3350 ps: FAIL, write torn; CHIRP_LEN reads 000001ff after the bus reset, error 0
   trial 84 offset -2800 ps: FAIL, write torn; CHIRP_LEN reads 000002ea after the bus reset, error 0

and a core reset 4.8 to 2.95 ns before a ``cal_clk`` edge of a restart's clear left the five state
SRAMs disagreeing on select, write or address at that edge in all 38 failing trials, and a torn
record in 17 of them, for example::

   trial 45 offset -4750 ps: FAIL, 60 records cleared before the reset, 0 torn, 1 edges with the macros split;
      first split at 63774684 ps selects 00011 writes 11111 addresses X x X X 0
   trial 81 offset -2950 ps: FAIL, 30 records cleared before the reset, 1 torn, 1 edges with the macros split;
      pair 30 is 00000000105110518be3f7c49a45949c00000000, was c1daddaa7f0011cf8be3f7c49a45949c1f59e2e9;
      first split at 117618590 ps selects 00000 writes 00000 addresses 30 12 28 30 30

A first sweep from -3 ns caught only the end of these windows (5 and 3 failing trials), so the
committed sweep starts at -7 ns, the earliest offset after the read is passed on.

The bus case (design review U1 and U2) passed on release 1.4's layout too, also in 10 ps steps
(1,201 trials from -7 to +5 ns). In this simulation the receivers of the passed-on read never
took different values, so the lock-up that the reading of the RTL found was not reproduced; U1
and U2 rest on that reading, and the bus case shows only that the mended slave ends every later
read.

Timing check violations are listed, not turned to X. On r30's layout the runs listed 2,946,
2,923 and 2,084. Of these, 2,892, 2,892 and 1,928 are setup checks at ``u_ahb.write_word``: the
bench drives ``hwdata`` 1 ns after the hclk edge at the pin, which reaches D a few ps before the
edge reaches the register, earlier than the interface's minimum input delay allows; these
registers take ``hwdata`` only at the end of a data phase, and every write read back as written.
The rest fall on the reset synchronizers, the clock mux's synchronizers, the bus-reset register,
the configuration gate and, in the core case, the state SRAM wrappers' write data while the
macros are deselected.
