===========================================================
r24: fourth clean run at 90 MHz, trunk size-up broke skew
===========================================================

r24 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 7328655: r22's fixes of
the two report scripts, and the ECO sizing up the cal_clk trunk drivers whose wires passed the
slew limit after routing. The ECO sized up one driver, and its node's registers came 0.3 ns
earlier. The project's clock report then failed::

   func_a  cal_clk   2.71 to  3.48      0.77     3.50 / 0.60   MISS
   func_b  cal_clk   2.68 to  3.44      0.77     3.50 / 0.60   MISS

Every other part of the make target that ran passed, the SRAM path report with its new self-test
and the scan-shift simulation among them (``views_selftest: sram_paths_excepted fails as it
must``). The sign-off's own run had not ended when this record was written, and its verdict is not
part of it.

The size-up was taken back (commit 460ade2), so the flow builds r22's layout again, whose two
misses (trunk slew 0.535 ns at ss, cal_clk skew 0.62 ns) stand in ``signoff/pending``. The leaf
correction of the ECO only makes late leaves earlier, and an early node needs pads in front of
its leaves, so a size-up after the trim cannot be balanced there. The fix to try next is a slew
limit in the ECO's balance with room for the drift of the later routing rounds (0.45 ns was
chosen and 0.52 ns came out), so that no trunk driver is sized that small, and the trim then
balances the node.

r23, a clean run of commit 1dcdc82, was stopped during its ECO (r22 record).
