=============================
Sumbawa-CAL integration notes
=============================

Sumbawa-CAL is one flat hard block on sky130hd with eight SRAMs, placed between the decimators to
the north, channel correction and the AHB fabric to the south, and the radar-cube bus that enters
from the DSP on the west and leaves to its far neighbour on the east. These notes tell the chip team
how to place, clock, reset, power and test it, and which views it comes with. What is seen at the
ports and in the registers is specified in the Sumbawa-CAL interface.

Outline and pins
================

The die is 2,574.6 x 1,305.6 um, long axis west to east, with the core inset about 15 um on every
side. The three correlation SRAMs stand on the north edge and the five state SRAMs on the south
edge, and the logic runs in the band between them. The block uses every layer up to met5, for its
signals and for its met4 and met5 grid, so the chip routes nothing over it. The LEF abstract gives
every pin's exact position.

=======  ==================================================================  ===================
Edge     Pins                                                                Layer
=======  ==================================================================  ===================
North    clk_sa, clk_sb, dec_clk, cal_clk_sel, then dec_valid, dec_sof,      met2
         dec_i, dec_q, all in the gap between the second and third
         correlation SRAM (near the middle of the edge)
West     rc_in, on free met5 tracks over both SRAM rows                      met5
East     rc_out, bit b level with rc_in[b]                                   met5
South    scan_in, scan_out in the gap between state SRAMs 0 and 1            met2
South    hclk, hresetn and the AHB-Lite ports between state SRAMs 1 and 2    met2
South    rc_clk, scan_clk, scan_mode, scan_en, cal_rst_n between state       met2
         SRAMs 2 and 3, next to the centre
South    gd_clk, gd_valid, gd_data, gd_ready between state SRAMs 3 and 4     met2
West,    VDD and VSS, at the ends of the met5 straps                         met5
east
=======  ==================================================================  ===================

Clocks
======

==========  =============================  =========  ===================================================
Clock       Source                         Period     Use in the block
==========  =============================  =========  ===================================================
clk_sa      PLL divider, wideband profile  13.333 ns  ``cal_clk`` in func_a, and the clock mux's flops
clk_sb      PLL divider, long-range        20 ns      ``cal_clk`` in func_b, and the clock mux's flops
            profile
hclk        fabric                         20 ns      AHB-Lite slave and configuration
rc_clk      DSP bus                        10 ns      The two pass-through ranks
scan_clk    tester                         40 ns      Every scanned flop, in shift only
==========  =============================  =========  ===================================================

All of them are asynchronous to each other. clk_sa and clk_sb meet only inside the glitch-free
clock mux, which makes ``cal_clk`` for the core and all eight SRAMs. 50 MHz is not a whole fraction
of 75 MHz, so clk_sb cannot be made from clk_sa by an enable and must come from its own divider.

clk_sa and clk_sb must run at all times, whichever is selected. The mux hands over between them
through flops in both domains, and a reset clears the mux's request through the same handshake, so
a stopped source stalls a switch or a reset and stops ``cal_clk`` with it. hclk must run whenever
``cal_rst_n`` is asserted, because the configuration registers are cleared on hclk edges.

``cal_clk_sel`` is asynchronous and may change at any time. It picks the chirp profile: 0 for
clk_sa, 1 for clk_sb. The switch is glitch-free, aborts the frame being captured, and stops
``cal_clk`` for a few periods of the new clock. Its timing and rules are in the Sumbawa-CAL
interface, section Clocks seen at the ports.

``dec_clk`` (north) and ``gd_clk`` (south) are ``cal_clk`` sent to the neighbours. The decimators
must launch their samples on ``dec_clk`` and the gain and delay receiver must take ``gd_valid`` and
``gd_data`` on ``gd_clk``, so that both see exactly the core's edges, the pause of a switch
included. Route each with its data bus. The neighbours must also expect these:

* both clocks stop during a switch and run at the new rate afterwards;
* both carry ``scan_clk`` in scan test;
* before the first ``cal_rst_n`` has settled the mux, both can carry short pulses, so the neighbours must
  stay in reset until ``cal_rst_n`` has been released.

At the chip level, ``dec_clk`` and ``gd_clk`` are generated clocks (divide by 1) of clk_sa in func_a
and of clk_sb in func_b, and the neighbours' ports are timed against them. Our own constraints do
the same at the pins. Budgets on ``dec_*`` and ``gd_*`` count from the edges at these pins, and the
budgets of the radar-cube bus and the AHB ports count from the clock at our registers. The
``cal_clk`` tree, mux included, is built to an insertion delay of at most 3.5 ns and a skew of at
most 0.6 ns in both functional modes, and the ``rc_clk`` tree to 3.0 ns and 0.5 ns. The README's
table gives the measured figures.

Resets
======

==============  ==============  ==============  =======================================================
Reset           Release         Minimum length  Clears
==============  ==============  ==============  =======================================================
``cal_rst_n``   asynchronous    240 ns          The core, the configuration and ENABLE, and the clock
                                                mux's request. ``cal_clk`` keeps running and ends on
                                                clk_sa. The filter records in the SRAMs are kept.
``hresetn``     synchronous to  20 ns           The AHB slave only. A calibration in progress goes on.
                hclk
==============  ==============  ==============  =======================================================

``cal_rst_n`` counts its length with clk_sa, clk_sb and hclk running, and at power-up from the
time that all three run. The 240 ns cover a clock switch that has just begun when the reset
arrives, which must settle and switch back to clk_sa before the core can be released. ``hresetn``
is used directly by the slave, which takes a transfer in the first cycle after release, so the
fabric must release it synchronously to hclk. Either reset can be asserted alone or with the other
at any time. The pass-through has no reset.

Bring-up
========

1. Start clk_sa, clk_sb and hclk with ``cal_rst_n`` and ``hresetn`` low, ``scan_mode``,
   ``scan_en`` and ``scan_clk`` low, and ``cal_clk_sel`` at the profile wanted. Hold the
   decimators and the gain and delay receiver in reset.
2. Release ``hresetn`` and ``cal_rst_n`` after their minimum lengths. ``cal_clk`` runs from clk_sa,
   and if ``cal_clk_sel`` is 1 it moves to clk_sb within 160 ns. Release the neighbours.
3. Read ID (0x5CA1_0100) and CAPABILITY, which gives the number of filter lanes. Until the core
   has left reset, a read of STATUS ends with ERROR, so software polls it until it answers OKAY.
4. Write the configuration (CHIRP_LEN, TONE1_STEP, TONE2_STEP, RLS_CFG, RLS_P0, R_MIN).
5. Write CTRL with RESTART = 1. This writes every filter record to its start values. It must come
   before the first ENABLE, because the state SRAMs hold unknown values after power-up. Wait
   until STATUS.busy reads 0 (the clear takes 192 ``cal_clk`` cycles).
6. Write CTRL with ENABLE = 1. The next ``dec_sof`` starts a frame, and gain and delay words
   follow on the gd port after every frame.

To change the configuration, write ENABLE = 0, wait until STATUS.busy reads 0, write the
registers, and set ENABLE again. Configuration writes while the core is enabled or busy end with
ERROR. After a ``cal_rst_n`` alone the configuration and ENABLE are back at their reset values and
must be written again. The filter records survive that reset, but a restart is needed if the reset
came during a clear.

Power
=====

The block has one supply, VDD and VSS at 1.8 V nominal. The met1 rails are strapped on met4, and
met5 straps run west to east across the block, including a pair over the ring of every state SRAM.
Each met5 strap ends at the west and east die edges in a pin, and these pins are where the chip's
ring connects. All of them must be connected, because the IR analysis feeds the grid at exactly
those points.

Static IR drop inside the block is held to 3% of the supply per rail (54 mV at the typical corner),
from the supply pins to every cell, with the activity of the testbench's sustained workload and
4 mW assumed for each SRAM. That is the block's share of the chip's budget. The chip's ring and grid
up to our pins add their own drop to it, so they must stay within the rest: a chip budget of 5%,
for example, leaves 2% for the chip's grid. The block's power for the chip's analysis is in the
sign-off power report.

Modes
=====

The block is closed in three modes from one routed database, and the hand-off includes each mode's
SDC. The timer cannot see through the latch of a clock gate, so each mode also holds the output of
the idle source's gate at 0.

==========  =========  =======  ========  =================================  =================================
Mode        scan_mode  scan_en  scan_clk  Gate outputs held at 0             Clocks
==========  =========  =======  ========  =================================  =================================
func_a      0          0        0         clk_sb gate                        clk_sa, clk_sb, hclk, rc_clk,
                                                                             cal_clk from clk_sa, dec_clk,
                                                                             gd_clk
func_b      0          0        0         clk_sa gate                        clk_sa, clk_sb, hclk, rc_clk,
                                                                             cal_clk from clk_sb, dec_clk,
                                                                             gd_clk
shift       1          1        clock     clk_sa and clk_sb gates            scan_clk at the cal_clk, hclk
                                                                             and rc_clk roots, clk_sa and
                                                                             clk_sb for the mux flops
==========  =========  =======  ========  =================================  =================================

Setup is signed off at ss_100C_1v60 with 5% on-chip variation, and hold at ss_100C_1v60 and
ff_n40C_1v95. The setup uncertainty is 3% of each period and the hold uncertainty 50 ps.
``cal_clk_sel`` and ``cal_rst_n`` enter through synchronizers and are bounded to one clk_sa period
from the pin, without a hold check.

Scan
====

The block has ten scan chains of equal length within one flop, from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after placement. Lockup latches join the segments of a chain
that run on different clock trees. ``scan_mode`` = 1 puts ``scan_clk`` at the roots of ``cal_clk``,
hclk and ``rc_clk``, closes both source gates of the clock mux, holds every reset synchronizer
inactive and deselects the SRAMs. ``scan_en`` = 1 shifts the chains. The clock mux's flops and
the reset synchronizers are on no chain, and clk_sa and clk_sb may keep running for them during
shift.

During scan test ``hresetn`` must be held high, because it clears the AHB slave's flops directly,
and ``cal_clk_sel`` should be held still. The chains pass through the output flops, so ``rc_out``,
``gd_valid``, ``gd_data`` and the AHB outputs toggle while shifting, and the neighbours must ignore
them. Only shift is a signed-off mode. Capture cycles (``scan_mode`` = 1, ``scan_en`` = 0) are not
constrained, and paths between the functional clock domains all run on ``scan_clk`` then, so
pattern generation must mask their captures.

Hand-off views
==============

The Makefile builds the views from the routed database: ``make gds`` the GDS and ``make views`` the
rest.

==================  ========================================================================
View                Content
==================  ========================================================================
GDS                 The routed block merged with the kit's cell GDS and the SRAM GDS, with
                    every pin shape copied to the drawing datatype of its layer
LEF                 Abstract with pins and obstructions
Liberty             Timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Netlist             Verilog of the routed block, scan chains included
SPEF                Parasitics of the routed block, one file per corner
SDC                 func_a, func_b and shift, as the block was signed off with them
==================  ========================================================================

The timing reports at both corners and the log of the clock switch test (200 select changes at
random phase) go with them.

What is estimated
=================

The SRAMs come with a typical Liberty view only (tt, 1.8 V, 25 C). We time them at ss and ff with a
10% derate on their cell delays, so every timing figure at ss or ff on a path through an SRAM,
including the arcs of the block's own Liberty views that reach one, is an estimate. The same
Liberty limits slews on the SRAM address and mask pins to 0.04 ns, which no cell of the kit meets.
These pins are held to 0.5 ns instead, the limit that the Liberty gives the SRAMs' other inputs.
The IR analysis takes an assumed 4 mW for each SRAM in place of a figure from a power model, and
the layout reads a copy of the SRAM LEF that gives every SRAM input an antenna gate area.

Hand-off views
==============

``make handoff`` builds every view from the final database, reads each one back the way the chip
will, and fails if any check fails. ``make signoff`` builds the same views. Everything lands in
``build/views/``, and nothing there is committed.

=========================  ===================  ==================================================
View                       Make target          File in ``build/views/``
=========================  ===================  ==================================================
Routed GDS                 ``gds``              ``sumbawa_cal.gds``
LEF abstract               ``views``            ``sumbawa_cal.lef``
Netlist with scan          ``views``            ``sumbawa_cal.v``
Netlist with supplies      ``views``            ``sumbawa_cal_power.v``
SPEF, max, nom, min RC     ``views``            ``sumbawa_cal_ss.spef``, ``_tt.spef``, ``_ff.spef``
SDC as timed in the block  ``views``            ``sumbawa_cal_MODE.sdc``
SDC at the boundary        ``views``            ``sumbawa_cal_MODE_CORNER.sdc``
Liberty model              ``views``            ``sumbawa_cal_MODE_CORNER.lib``
Timing reports             ``timing_reports``   ``timing/setup_MODE_ss.rpt``, ``timing/hold_MODE_CORNER.rpt``,
                                                ``timing/summary.txt``
Clock report               ``clock_report``     ``clock_report.txt``
Switch-test log            ``switch_test``      ``switch_test.log``
Checks of the views        ``check_views``      ``check/``
=========================  ===================  ==================================================

MODE is func_a, func_b or shift and CORNER is ss (ss_100C_1v60 with max RC) or ff (ff_n40C_1v95
with min RC). The LEF obstructs every layer from li1 to met5 over the whole die, and its supply
pins are the last 1.6 um of each met5 strap at the west and east edges. The netlist with supplies
holds the tap and decap cells for the chip's LVS and leaves out the fill cells, which contain no
devices.

Each Liberty model was written from one mode at one corner, in a session of its own, so a fast
model never carries slow clock-to-output delays. Read a model with the boundary SDC of the same
name. That file names only ports. Where a budget of ours counts from the clock at our registers
(radar-cube bus, AHB, scan), the SDC counts it from the clock port instead and adds that corner's
clock arrival at the reference register, so the ss and ff files differ in those delays. Keep the
5% derates that the file sets. The models' delay arcs are nominal, and without the derates the
output slacks come out up to 0.4 ns too good.

A model cannot give credit for the clock tree that a launching register shares with our reference
register or with ``dec_clk`` and ``gd_clk``. At the chip level the model is therefore pessimistic
against our flat timing by that credit. On the r06 layout it is largest at ss on ``gd_ready``
(0.25 ns of setup) and ``dec_*`` (0.23 ns), and on ``gd_*`` outputs at ff it is 0.07 ns of hold.
The bound on ``cal_clk_sel`` and ``cal_rst_n`` goes the other way. It ignores clock latency, but the
model's setup arcs have already taken off the latency of the synchronizers' clock, so the model is
optimistic there by 0.31 ns at ss and 0.12 ns at ff, against 11.4 ns of slack.

``check_views`` makes three checks, each shown to fail on a bad input by ``views_selftest``:

* The LEF against the GDS: the outline, every pin on a pin shape of its layer with its label, every
  GDS pin in the LEF, a supply pin on every met5 strap end, and the drawn metal under the
  obstructions. A LEF with one pin moved by 2 um fails it.
* Each model in a chip-level wrapper that passes every port through, read with its boundary SDC.
  The worst setup and hold slack of every port group must match the flat timing of that mode and
  corner within 30 ps, once the flat timing takes no reconvergence credit. Only the two differences
  above on ``cal_clk_sel`` and ``cal_rst_n`` are accepted, as listed in ``flow/view_differences.txt``.
  The ff model compared at ss fails it.
* Each SPEF read onto the netlist with scan, where every net with a load must carry parasitics. A
  SPEF with one net removed fails it.

The timing reports come from the final database and its extracted parasitics, one mode and corner
at a time: setup at ss, hold at ss and ff, and the three worst paths of every clock group and of
the port groups ``rc_in``, ``rc_out``, ``dec_in``, ``gd_out``, ``gd_ready``, ``ahb_in``,
``ahb_out``, ``hresetn``, ``scan_in``, ``scan_out`` and ``select_reset``. The sign-off command
extracts and times the layout again on its own, so its figures differ from these. On the r06
layout its worst setup slack in func_a is 0.36 ns against 0.28 ns here, and its worst hold slack
in shift at ff is 0.033 ns in both.
