============================================================
r27: r25's extraction against sign-off's, and clock_skew_ns
============================================================

Two findings of the review of release 1.3 are read off r25's layout here, without a new layout:
why the flow's own extraction gives func_a 0.26 ns less setup slack than sign-off's, and which
pins set sign-off's ``clock_skew_ns`` of 0.614 ns against the specification's 0.6 ns skew target
for ``cal_clk``. Both are static timing of r25's final database (layout f45f37c) in probe sessions.

Why the flow reads 0.26 ns less setup slack than sign-off
----------------------------------------------------------

The flow times the final layout of r25 at +0.053 ns in func_a at ss, and sign-off times the same
layout at +0.318 ns. Both read the same constraints, the same slow Liberty, the same 5% derates
(10% on the SRAMs) with OCV and CRPR, and the same port drivers and loads. The whole difference
comes from the parasitics. The layout tool's own extractor and OpenRCX read the kit's
``rules.openrcx.sky130A.max.calibre`` differently, and the layout tool's version puts more
capacitance on nearly every net.

We checked this by timing one mode at a time in OpenROAD, as sign-off does, on each set of
parasitics in turn:

==============================================================  ==============
Session (func_a, ss)                                             Worst setup
==============================================================  ==============
Sign-off's SPEF (OpenRCX, sign-off's via resistances)            +0.318 ns
Flow's SPEF (``build/final``, layout tool's extractor)           +0.054 ns
Flow's own six-scene session on the flow's SPEF                  +0.053 ns
Layout tool's extractor with sign-off's via resistances set      +0.056 ns
OpenRCX without via resistances                                  +0.317 ns
Routed database before the ECO, layout tool's extractor          +0.042 ns
Same database, OpenRCX with sign-off's via resistances           +0.345 ns
==============================================================  ==============

Some 0.001 ns of the gap comes from the session: the flow loads three modes and two corners
together, and the tool differs too. The via resistances are worth a few picoseconds at most.
Sign-off gives each cut its resistance (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm),
but the technology LEF has none, so the flow's extraction books none. That slows sign-off's
clock trunk wires by about 15 ps, on the launch and the capture side alike, so the effect
cancels on a path. The derates, the libraries (the SRAM views differ only by the removed 0.04 ns
``max_transition``), ``set_load`` and ``set_driving_cell`` are the same in both sessions.
Coupling is handled alike too, because both timers count every coupling capacitor as grounded
at full value. The split between coupling and ground differs, but only the total reaches the
timing.

What is left is capacitance. Over the 79,927 nets that both files hold, the flow's SPEF has
945.6 pF against sign-off's 888.8 pF (+6.4%). Its grounded share is 20% higher and its coupling
share 11% lower. The excess works like an offset per net, not a share of length:

================================  =======  ==============  ============
Net capacitance (sign-off)        Nets     Flow excess     Share
================================  =======  ==============  ============
under 2 fF                        34,898   +0.31 fF        +31%
2 to 5 fF                         15,871   +0.58 fF        +19%
5 to 10 fF                         8,150   +0.94 fF        +13%
10 to 20 fF                        8,742   +1.15 fF        +8%
20 to 100 fF                      11,263   +1.4 fF         +2 to 5%
over 100 fF                        1,003   +3.0 fF         +2%
================================  =======  ==============  ============

Resistance per net is about 3.5% lower in the flow's SPEF (median), mostly because it has no via
resistance. The extractor's ``-context_depth`` and ``-cc_model`` options did not bring its
capacitance near OpenRCX's. We did not find out what inside the layout tool's extractor adds the
offset.

The stage-by-stage comparison of the five worst func_a paths shows where the slack goes (slack
change, flow against sign-off, in ns):

=======================================  ========  ======  ==========  ==========  =========
Endpoint (startpoint)                    Sign-off  Flow    Data cells  Data wires  Clock and
                                                                                   setup
=======================================  ========  ======  ==========  ==========  =========
u_rls lane 2 partial_low[32] (b_q[1])    +0.318    +0.079  -0.205      0.000       -0.035
u_rls lane 1 flags[0] (row_i_early[1])   +0.344    +0.054  -0.262      +0.003      -0.031
u_pub fold_y[22] (issue_index[2])        +0.348    +0.115  -0.237      +0.001      +0.003
u_pub fold_y[10] (issue_index[2])        +0.461    +0.157  -0.295      +0.001      -0.009
u_corr tone2_qs[20] (operand_q[1])       +0.392    +0.211  -0.198      +0.001      +0.016
=======================================  ========  ======  ==========  ==========  =========

Sign-off's worst path is partial_low[32], and the flow's is flags[0]. About 90% of the loss
is in the cell delays of the data path. Every stage is 5 to 19 ps slower (7 ps on average over
27 to 37 stages) because it drives 0.2 to 3.7 fF more. On partial_low[32], for example,
``b_q[1]/Q`` drives 18.5 fF in the flow's SPEF against 14.8 fF, and ``remap40254/Y`` drives
8.1 fF against 6.6 fF, which costs it 19 ps. Wire delays barely move, because the nets are
short. The clock side adds -0.035 to +0.016 ns: its leaf nets carry more capacitance (the
``cal_clk_leaf_0101000_4`` net 22.0 against 17.1 fF), and launch and capture mostly cancel. Over
the 182 endpoints with sign-off slack under 1 ns, the flow reads a median of 0.20 ns less (5% to
95%: 0.31 to 0.13 ns). It counts 68 endpoints under 0.5 ns, where sign-off counts 9.

In short, of the 0.265 ns, about 0.26 ns is the layout tool's extra net capacitance (about 0.24
in data-path cell delay and 0.02 to 0.03 in the clock tree). The via resistance is worth 0.005 ns
at most, the session 0.001 ns, and everything else nothing.

What the pessimism costs
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the ECO decides on the flow's extraction. The route stage repairs on global-route estimates
from ``setRC.tcl`` (the tool says so in EST-0322), and its setup repair started at +0.117 ns,
above its 0.05 ns margin. Its 523 buffers and 5,893 resizes were the tool's sizing of paths that
met, so none of them can be put down to the extraction.

In the ECO, clock balancing took func_a from +0.040 to -0.148 ns on flags[0], as the flow reads
it. That miss alone called ``repair_routed_timing``, since hold was above zero in every scene.
With sign-off's extraction the endpoint would have stood near +0.14 ns (the pre-ECO database
reads +0.345 ns on OpenRCX against +0.042 ns, and the ECO took about 0.19 ns from it), above the
0.05 ns margin. In that case the repair would not have run. The table gives what that round
added (an estimate, from the ECO log and a comparison of the route and ECO databases):

==========================================  =========  =======  ==============
Change                                      Cells      Area     Workload power
==========================================  =========  =======  ==============
Setup resizes (remap29379, _063111_, two    4          +5 um2   under 1 uW
more not traced)
Hold buffers of the same call (clkbuf_1)    85         324 um2  5.6 uW
Guard buffers and resizes of that round     8 + 8      small    small
Leaf correction after the repair            87 leaves  none     none
==========================================  =========  =======  ==============

In total that is about 100 cells and 0.04% of the cell area, with well under 0.01 mW of the
112.3 mW, plus one more routing round. The hold buffers went on reset paths (u_ahb RESET_B) that
the round's own extraction read at +0.008 ns. We did not check whether sign-off would have
passed hold without them. The cost in cells is negligible. The real cost is that the flow's
figures (+0.053 ns, and the slack column of the run table where it comes from the flow) show a
layout at its limit when it has about 0.3 ns to spare.

No change to the flow is justified by the cost. The pessimism is on the safe side, and the
flow's slew margins were set against sign-off reading long wires somewhat slower. If the flow's
figure should match sign-off's, the ECO's repair trigger and the final report would have to time
on an OpenRCX extraction with sign-off's via resistances. ``flow/worst_paths.tcl`` already reads
sign-off's own SPEF for its report. Lowering ``eco_setup_margin`` to absorb the offset is not
advised, because the offset varies from 0.13 to 0.31 ns between endpoints. Setting the via
resistances in ``extract_corners`` alone changes the worst slack by about 1 ps and is not worth it.

Clock skew: 0.614, 0.55 and 3.015 to 3.267 ns
---------------------------------------------

Sign-off's ``clock_skew_ns`` is the largest span of sink latency over every mode, corner and
clock. It takes each register's active edge (rising for flops, the falling edge that opens a
``dlxtn`` lockup latch) midway between the early and late arrival, leaves out the SRAM clock pins
and clock gates, and counts neither CRPR nor uncertainty. We reran its query with the same
OpenROAD, database, SPEF and constraints, and it gives exactly 0.6138 ns. In r25 it is set in
scan shift at ss by scan_clk:

=====================================  ====  =========  ==========================================
Pin                                    Edge  Latency    Path
=====================================  ====  =========  ==========================================
``scan_lockup_0/GATE_N``               fall  3.823 ns   scan_clk, clkbuf_8 north, scan gate,
                                                        clkinv, the mux NAND, cal_clk trunk_1,
                                                        leaf_1100000_2 (3.630 early, 4.016 late)
``u_pass.rc_out[49]$_DFF_P_/CLK``      rise  4.437 ns   scan_clk, two clkdlybuf4s50 stages,
                                                        u_rc_clk_mux, rc_clk tree
                                                        (4.213 early, 4.660 late)
=====================================  ====  =========  ==========================================

The lockup latch hangs on a cal_clk leaf. In shift its falling edge reaches GATE_N 0.29 ns
ahead of the rising edge at the same pin (3.82 against 4.11 ns), and 0.21 ns ahead of the
earliest rising-edge register on the tree (4.029 ns). The rc_clk tree's registers, clocked
through the scan_clk delay line and u_rc_clk_mux, end 0.16 ns after the latest cal_clk-tree
register (4.281 ns). Both ends are scan_clk sinks in shift, on two different trees, and one is
on the falling edge. The specification's cal_clk target (0.6 ns through the mux, in func_a and
func_b) covers neither that mode nor that pair, and rc_out[49] is an rc_clk register with its own
0.5 ns target. The figure is not one of sign-off's limits. Note that r17's 0.624 ns had another
source (func_a at ss, the same latch's falling edge as the latest cal_clk sink), so r17's
explanation does not carry over to r25.

The three figures measure these things:

===================  ==================  ======  ========  ==========  =====================  ====================
Figure               Clock and mode      Corner  SPEF      Edges       Sinks                  Arrival
===================  ==================  ======  ========  ==========  =====================  ====================
0.614 ns             scan_clk, shift     ss      sign-off  active      registers and latches  midway early/late,
                                                           edge        of three trees, no     no CRPR, no
                                                                       SRAMs                  uncertainty
0.55 ns              cal_clk, func_a/b   ss      flow's    rise, and   11,770 registers,      latest late less
                                                           both for    8 SRAM clk0, lockup    earliest early, 5%
                                                           SRAMs and   latches                derates, no CRPR,
                                                           latches                            no uncertainty
3.015 to 3.267 ns    cal_clk, func_a     ss      sign-off  active      11,771 register and    midway early/late
                                                           edge        latch pins, no SRAMs
===================  ==================  ======  ========  ==========  =====================  ====================

The first figure is sign-off's ``clock_skew_ns``, the second the flow's clock report and the third
sign-off's sink table. The sink table's span is 0.252 ns in func_a and func_b at ss (0.144 at tt,
0.092 at ff), from ``u_pub.record_gate[1].s_q_held[2]`` to
``u_rls.gen_lane[0].u_lane.u_multiplier.partial_low[5]``. scan_lockup_0 sits inside it at 3.081 ns.
The flow's 0.55 ns is that spread plus the 5% derate on each end, since it pairs the earliest early
arrival (2.86 ns) with the latest late one (3.41 ns). The flow's method on sign-off's SPEF gives
0.575 ns for the rising-edge registers alone (2.860 to 3.435 ns), which is still inside the 0.6 ns
target.

What was run
------------

Every session used OpenROAD or the layout tool with four threads, on r25's build folder and
sign-off run folder. The probe scripts were ``one_mode.tcl`` (one mode at ss on a chosen
SPEF: endpoint slacks and the five named paths), ``extract.tcl`` (the slow-corner extraction with
or without sign-off's via resistances, in either tool), ``skew_query.tcl`` and ``skew_paths.tcl``
(sign-off's sink-latency query and the clock paths of the two pins), ``spef_nets.py`` and
``compare_nets.py`` (per-net capacitance and resistance of two SPEFs), ``compare_paths.py`` (the
stage-by-stage slack split), and ``dump_cells.tcl`` (cells and masters of a stage, for the ECO
count). None is proposed for the repository. Hold was not compared, nor func_b setup beyond its
worst-slack figures. Neither was the ff corner. The probe scripts are not kept in the repository,
so these figures do not rebuild from it. The flow's extraction is unchanged.
