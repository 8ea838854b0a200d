=================================================
r19: first layout at 90 MHz, insertion missed
=================================================

r19 is the first whole layout at 11.111 ns (``make final clock_report`` on commit 73687df, build
kept apart): synthesis at the new period, the NAND3 clock join of the Speed grade section, the
tree counting SRAM clock pins and lockup latches by their later edge, hclk and rc_clk leaves of 30
sinks, and the shift-mode hold exception on scan-flop D and DE. No RTL stage was added.

Timing, as the flow reads it at ss in func_a::

   stage                        wns_ns    hold_ns (ff)
   tree, after repair           +0.128    +0.060
   global route, after repair   +0.447    +0.075
   routed, before the ECO       -0.369    +0.029     (after the ECO's slew rounds)

The routed design met setup (+0.195 ns) once the ECO had trimmed the leaves, and then lost it in
the slew rounds that follow. Those rounds buffered a long net behind ``u_rls.gen_lane[1].
u_lane.step[21]`` with a chain of seven load_slew buffers (2.1 ns), and nothing timed it again::

   u_rls.gen_lane[1].u_lane.step[21] -> u_rls.gen_lane[1].u_lane.covariance[15]   -0.369 ns
   launch clock 3.442 ns, capture clock 3.104 ns, data 10.32 ns, 40 cells

The clock report failed on insertion in both modes, and passed on skew::

   func_a  cal_clk   2.97 to  3.52      0.56     3.50 / 0.60   MISS
   func_b  cal_clk   3.01 to  3.57      0.56     3.50 / 0.60   MISS
   func_a  rc_clk    1.83 to  2.12      0.29     3.00 / 0.50   pass

The latest register (``u_corr.slot_gate[3].sum[65]``, 3.522 ns) hangs on a leaf that the trim had
padded to the target of 3.446 ns, and the routing rounds after the trim's correction moved it
0.07 ns later. func_b came 0.05 ns after func_a at every sink: through the NAND3, clk_sb's path
enters at input B, 28 ps slower than A, and its gate drives the inverter's larger input.

On both edges the new join did what it was for. The falling edge now reaches the SRAM clock
pins 0.09 to 0.22 ns before the rising one, where r17 had it 0.42 to 0.51 ns after::

   func_a  cal_clk   3.12 to  3.45       2.97 to  3.28      -0.17     u_state.gen_macro[0].u_sram.u_macro/clk0
   func_a  cal_clk   3.08 to  3.40       2.90 to  3.20      -0.20     u_store.word_slice[2].u_sram.u_macro/clk0

Sign-off's power check on this layout, with the workload run at 11.111 ns, passed its 7 items at
111.5 mW, under the 118 mW goal.

Fixes for the next run
======================

* The clock join became a NOR of the two sources and a NAND2 with the inverted scan clock, the
  same delay from either source (commit 97a3e76).
* The ECO corrects late leaves once more after the slew rounds, by pad or by head size, and runs
  its timing repair last (commit 00d77dd).

Global routing ended with 2,074 tracks of overflow in its first report. Not run: GDS and the
sign-off beyond power.
