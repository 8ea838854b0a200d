============================================================
r22: second clean run of release 1.3, three checks failed
============================================================

r22 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit edd2e13 (r21's fixes and
leaves of 14 sinks) with ``build/`` empty, an empty ``HOME`` and the locked files beside the clone.
The parts check, final, gds, xcheck, gate_duty, power_selftest, hold_buffers_selftest and
release_equiv passed. The hand-off stopped at its SRAM path report, and the scan-shift simulation
and with it the self-tests stopped at the chain trace, both on their own scripts::

   sram_paths: FAIL build/views/timing/sram_paths_shift_ss.txt line 33: no timed path for
       u_state.gen_macro[2].u_sram.u_macro read_data hold
   FAIL chain 4: net net33519 comes from sky130_fd_sc_hd__clkdlybuf4s50_1 hold36635.X

Sign-off then failed one check::

   FAIL  electrical   25 of 28 items passed, 186 s
           fail slew/func_a/ss_100C_1v60: 5 pins over; worst cal_clk_trunk_1100110/A 0.5353 ns
           (at most 0.5), cal_clk_trunk_1100100/A 0.5353 ns (at most 0.5)

Slack (72 of 72), clocks, constrained (26 of 26, the port_hold item of r21 fixed), power, IR,
routing, LVS and the function checks passed.

Causes and fixes
================

* The SRAM path report found no hold path to the read data's flops in shift. That is the shift
  mode's exception from registers to scan-flop D pins, which is true there, so the report gives
  such a line as ``excepted``, and an excepted line anywhere else fails it (with a self-test).
* The hold repair put a clkdlybuf4s50_1 on chain 4's scan path, which the chain trace did not take
  as a buffer. It does now. Both fixes were run on r22's build by hand: the SRAM report passed
  with 480 lines in 6 reports, and chain 4 traced 1,221 flops.
* The trunk driver ``cal_clk_trunk_11001``, which the ECO's balance had sized down to clkbuf_2,
  drove its wire to 0.52 ns on the flow's extraction after the later routing rounds, and the
  slew steps of the ECO skip the tree's cells. The ECO now sizes up trunk drivers whose wires pass
  the limit after routing, with the other drivers near it.

The third clean run, of commit 1dcdc82 with the first two fixes, was stopped during its ECO once
the electrical failure was known, since its layout would have been r22's. r24 is the clean run of
commit 7328655 with all three.
