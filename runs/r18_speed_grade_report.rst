===============================================
r18: release 1.2's layout timed at 90 MHz
===============================================

Before any change for the speed grade we timed release 1.2's routed database (r17, layout
8afb7e6) at the new clk_sa period of 11.111 ns. It is static timing only, in func_a at ss with
the sign-off's own extraction of r17, 5% derates and the 0.40 ns setup uncertainty::

   make grade_paths BUILD=build/grade GRADE_LAYOUT=<r17 build>/final \
       GRADE_SPEF=<r17 build>/signoff/sumbawa_cal/parasitics/ss_100C_1v60.spef GRADE_SLACK=3.0

``flow/grade_paths.tcl`` lists every endpoint within 3 ns of failing with its class, unit, logic
depth and the cell and wire delay of its worst path, and ``flow/grade_table.py`` sums them. The
constraints were the committed ones at 11.111 ns. The worst slack is r17's +0.324 ns less the
2.222 ns that the period loses. An endpoint is counted once, on its worst path.

Result
======

958 endpoints fail, by 1.899 ns at worst. 822 are register to register inside cal_clk, and 135
start at a configuration register of the AHB slave on hclk, under the bound of one cal_clk period
that the constraints give those static crossings::

   By class
                           ends   worst depth  max   cell  wire larger wire%  worst path
   sram_in                    0  none within the listed slack
   reg                      822  -1.899    41   49  11.07  0.07   cell   0.4  u_pub.issue_index[0] -> u_pub.fold_y[25]
   crossing                 135  -1.696    45   46  11.46  0.14   cell   1.2  u_ahb.cfg_forget_shift[2] -> u_rls...p11_late[2]
   out_port                   1  -0.171    10   10   3.96  0.30   cell   7.0  u_pub.u_cordic.y[14][11] -> scan_out[9]
   sram_read                  0   0.491    10   10   2.87  0.09   cell   3.0  u_store.word_slice[2]...dout0[0] -> ...rdata[0]
   in_port                    0   1.476     9    9   2.53  0.08   cell   3.1  rc_in[42] -> u_pass.rank1[42]
   gate                       0   2.602    15   15   5.60  0.15   cell   2.7  u_rls.st_addr[5] -> cal_clk_gate_1001100_12/GATE

   Register to register, by unit
                           ends   worst depth  max   cell  wire larger wire%
   u_pub                    168  -1.899    41   43  11.07  0.07   cell   0.3
   u_rls                    281  -1.869    31   47  10.85  0.04   cell   0.4
   u_nco                      9  -1.576    23   26   9.83  0.06   cell   0.6
   u_corr                   172  -1.439    27   35  10.60  0.01   cell   0.3
   u_desp                   166  -1.364    49   49  10.43  0.12   cell   0.6
   u_frame                   26  -0.847    26   29   9.60  0.11   cell   1.2

(Register names are shortened here; the report gives each pin.) The wire delay from pin to pin is
under 2% of every failing class, but the wires' load sits in the cell delays that drive them. The
same layout timed with no wire load at all (``GRADE_SPEF=none``) fails at 49 endpoints only, by
0.615 ns at worst::

   reg                       49  -0.615    23   39   9.14  0.00   cell   0.0  u_nco.tone2_phase[0] -> u_nco.tone2_phase[15]
   crossing                   0   0.589    36   36   9.37  0.00   cell   0.0  u_ahb.cfg_forget_shift[2] -> u_rls...p22_late[6]
   u_nco                      5  -0.615    23   25
   u_rls                     16  -0.584    36   36
   u_pub                     23  -0.469    17   39

So most of the loss is wire load on cells sized for 13.333 ns, and the logic alone misses by up to
0.62 ns in the phase adders, the lane multipliers and the CORDIC. Only one port path fails
(scan_out[9] at half the period, -0.171 ns). The SRAM read data, which has half a period after the
falling edge, keeps +0.491 ns (an estimate, on the SRAMs' typical-only view), and the SRAM inputs,
the clock-gate enables and the input ports keep over 1.4 ns.

Decision
========

The first fix is synthesis at the new period, which sizes the logic for it, and the layout's
repair, which sizes and buffers against the wire load, with no RTL change. A trial of the present
RTL at 11.111 ns (synthesis, placement, tree and global route) reached +1.001 ns at the tree stage
and +0.853 ns after repair at global route in func_a at ss, so no path class needs pipelining,
and no latency is added. A stage in the RLS lanes would also not fit their schedule, which holds
the late registers from step 12 to step 28 of one update exactly until the next update of the lane
reaches step 12.

The SRAM clock pins were then read on both edges in r17 (``flow/clock_report.tcl``): the falling
edge arrives 0.42 to 0.51 ns after the rising one, from the or3 gate of the clock mux (0.833 ns
falling against 0.235 ns rising). That shortens the half-cycle read path and puts the falling edge
at 3.89 ns, over the 3.5 ns insertion limit. The clock mux now joins the gated clocks in a NOR and
a NAND2 (the plan, Speed grade).

Not run here: hold, func_b and shift at 11.111 ns on r17 (the period changes only func_a's setup
and the half-cycle paths, which are listed above).
