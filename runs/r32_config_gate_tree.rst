==============================================================
r32: the configuration gate's clock leaves, judged at routing
==============================================================

r32 builds commit 26b14a4 in a clean clone with ``build/`` empty, to the routed database, and
judges it by part of the sign-off: ``signoff run signoff/sumbawa_cal.toml -D layout=build/route
--only clocks`` on the routed database (19 minutes on four cores beside other runs), and, once
the ECO and final stages had run, ``--only clocks,electrical`` on the final database (12 minutes
on 14 cores). Such runs are no sign-off, and no full sign-off belongs to r32.

The change
==========

In r31 the configuration gate hung on a leaf of the hclk tree, and the tree builder built its own
tree of four levels below it, so that its registers came 2.1 ns after the slave's other hclk
registers. In 26b14a4 the gate stays a sink of the hclk tree for the tree builder, its clock pin
is then moved to the output of the tree's root buffer, and its 88 registers hang on 12 clkbuf_16
leaf buffers (the tree stage's log: ``clock gate u_ahb.u_config_gate.u_cell: clock from
clkbuf_0__000513_, 88 sinks on 12 leaf buffers``). The tree stage then read hclk at 2.58 to 3.01 ns
at ss, a skew of 0.44 ns, against 1.70 to 3.77 ns in r31.

Result on the routed database
=============================

::

   FAIL  clocks       30 of 32 items passed
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3643 ns (at most 1.2), u_ahb.cfg_forget_shift[0]$_DFFE_PP_/CLK at 5.404, mean 4.04; 87 of 570 port registers over
         fail port_skew/capture/ss_100C_1v60/scan_clk: 1.3643 ns (at most 1.2), u_ahb.cfg_forget_shift[0]$_DFFE_PP_/CLK at 5.404, mean 4.04; 87 of 12222 port registers over

The hclk port skew in func_a and func_b, which failed in r31, passes on the routed database. The
``scan_clk`` port skew in shift and capture still fails, by 0.16 ns: the gated registers come
1.36 ns after the mean of the 570 port registers (1.36 ns in r31 too, at 5.556 against 4.199).

A probe on the routed database with placement parasitics, in shift at ss, puts the gated register
before an ungated one, so the lateness that sign-off reads lies in the routed wires, most likely
the new wire from the root buffer to the gate, which the probe does not see::

   scan_clk delay line, u_hclk_mux, clkbuf_0__000513_       23.117
   u_ahb.u_config_gate.u_cell/GCLK                          23.856
   u_ahb_u_config_gate_u_cell_leaf_1124811/X                24.383
   u_ahb.cfg_forget_shift[0]$_DFFE_PP_/CLK                  24.385   (4.385 ns after the edge)

   clkbuf_0__000513_ ... five levels ... clkbuf_leaf_7__000513_/X  24.952
   u_ahb.hrdata[8]$_DFFE_PP_/CLK                            24.952   (4.952 ns after the edge)

In the routed DEF the root buffer stands at (1,621.5, 32.6) um, beside the hclk mux at the south
edge, and the gate at (977.0, 68.0) um, so the gate's clock runs about 680 um from the root
buffer, and its leaf buffers stand up to about 500 um from the gate (one at (1,419.6, 522.2) um):
two long clock wires that the placement estimate prices low. Not traced further, and not yet
tried: timing the gated registers on the routed wires per mode,
placing the gate next to the hclk root buffer, or feeding it from a level of the tree whose
arrival matches the leaves'. The scan_clk delay line is sized from placement estimates of all
hclk and rc_clk registers and does not look at the port registers' spread.

The global router's first report ended 719 tracks over the adjusted capacity (2,285 in r31), and
detailed routing ended with no violation.

Result on the final database
============================

The flow's final timing (ss, its own extraction): setup +0.381 ns in func_a, hold +0.019 ns at ff
in shift and capture. Sign-off::

   FAIL  electrical   21 of 37 items passed
         fail slew/func_a/ss_100C_1v60: 17 pins over; worst u_ahb_u_config_gate_u_cell_leaf_1124811/A 1.83 ns (at most 0.5), u_ahb_u_config_gate_u_cell_leaf_924809/A 1.829 ns (at most 0.5)
         fail capacitance/func_a/ss_100C_1v60: 1 pins over; worst u_ahb.u_config_gate.u_cell/GCLK 413.2 fF (at most 334.2)
   FAIL  clocks       30 of 32 items passed
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2183 ns (at most 1.2), u_ahb.cfg_forget_shift[0]$_DFFE_PP_/CLK at 5.407, mean 4.188; 15 of 570 port registers over

The gate drives its twelve leaf buffers over one net that spans about 500 um: 413 fF on GCLK,
and 1.83 ns of slew at the leaves' inputs at ss, which the flow's repair, which leaves clock nets
alone, did not mend. That slow net also keeps the gated registers late in shift, 0.018 ns over
the port skew limit. The three slews of r31's ECO net did not come back. The next try needs a
driven level between the gate and its leaves (or the gate at their middle with fewer, nearer
leaves), and a check of the gate's net at the tree stage.
