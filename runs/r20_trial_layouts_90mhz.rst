==============================================================
r20: trial layouts at 90 MHz with the fixes of r19
==============================================================

Two more layouts at 11.111 ns were built apart from the working build (``make final
clock_report``), each judged by the clock report and the flow's timing, and the first also by
``signoff run --only slack,clocks,electrical,power,goals``:

* r20a, commit 00d77dd: r19 with the NOR and NAND2 clock join and the ECO's second correction of
  late leaves, with the timing repair last.
* r20b, commit ffaa193: r20a with the gate copies' test enables taken from their own leaf.

==================================  ==============  ==============  ==============
Figure                              r19             r20a            r20b
==================================  ==============  ==============  ==============
Setup at ss, flow, before the ECO   +0.195 ns       +0.198 ns       +0.601 ns
Setup at ss, flow, final            -0.369 ns       +0.053 ns       +0.021 ns
Hold at ff, flow, final             +0.029 ns       +0.073 ns       +0.073 ns
Leaf trim target                    3.446 ns        3.312 ns        3.335 ns
cal_clk func_a, both edges          2.90 to 3.52    2.86 to 3.38    2.87 to 3.41
cal_clk func_b, both edges          2.92 to 3.57    2.82 to 3.34    2.83 to 3.36
rc_clk                              1.83 to 2.12    1.80 to 2.15    1.79 to 2.14
Global-route overflow, first route  2,074           985             957
Congested gcell edges after repair  1,353           978             780
Hold cells (make hold_buffers)      not counted     522             562
==================================  ==============  ==============  ==============

Sign-off's checks on r20a passed: slack 72 of 72 (setup +0.271 ns at ss, hold +0.070 ns at ff),
clocks 27 of 27 (clock_slew_ps 131.2, under the 140 ps goal; clock_skew_ns 0.524), electrical
28 of 28, power 7 of 7 at 112.7 mW with the workload at 11.111 ns. The goals check failed only on
figures that the partial run does not measure.

Clock
=====

With the NOR and NAND2 join the rising edge from either source takes the same time, so func_b no
longer trails func_a, and the second correction after the slew rounds kept the latest register
under the target. The falling edge reaches the SRAM clock pins within 0.08 ns of the rising one in
both modes, so the tree's rule for falling-edge sinks decided nothing in these layouts.

Overflow
========

The global router's figure swings by hundreds of tracks between layouts that differ in little, so
the cause was read on release 1.2's database (r17) with each kind of net taken out in turn and
the rest routed again. The steady level of overflow over the router's middle rounds, which holds
between runs, was 2,196 for r17 against 884 for release 1.1's base. Without the gate copies' test
enables it fell by about 330, without their enables by about 370, and without every leaf-level
clock net by about 860. Each copy of a bank's gate took its test enable from the RTL gate's own
branch of the scan_en tree, so 110 branches ran up to 1.6 mm across the band and filled the met5
rows over the state macros. r20b takes each copy's test enable from the nearest scan flop of its
own leaf (814 of 822 copies). The remaining excess over 1.1 is the copies' enables and the leaves
of one bank each, which overlap.

Every overflowing edge had free tracks left, and detailed routing ended with no violation in
each run. The route stage now keeps the first global route's report as
``route/congestion_first.rpt``, since the incremental routes write ``congestion.rpt`` again, which
``make congestion_map`` draws.

Not run on these trials: GDS, DRC, LVS and the sign-off's function and layout checks, which the
clean run of r20b's commit made (r21).
