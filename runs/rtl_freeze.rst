==========
RTL freeze
==========

The RTL is frozen at commit 76fcad2, after the first full pass (r04) asked for no further RTL
change. Later RTL changes need a reason from a report, a review or a failing test.

The last RTL changes before the freeze came from that pass and its checks: the clock mux's reset
(c37fb50, from the four-state check) and the reads of publish and the RLS lane that left x in the
RTL (76fcad2, from the equivalence check).

Outline
=======

The outline follows from the measured standard-cell area with scan flops, 657,785 um2 at the
floorplan of r03 (48,250 cells), at 46% of the core area left beside the macros, whose footprint is
1,807,178 um2. The requirements ask for a 2:1 rectangle, and the frozen outline holds that ratio on
the die, the boundary that the LEF hands to chip integration, with the core rounded down to whole
sites (0.46 um) and rows (2.72 um):

=====================  ===========  ===========  ===============  ================
Outline                Width um     Height um    Area um2         Made of
=====================  ===========  ===========  ===============  ================
Die                    2,589.34     1,294.72     3,352,470        5,629 x 476
Core                   2,558.98     1,262.08     3,229,637        5,563 x 464
=====================  ===========  ===========  ===============  ================

The die adds a margin of 15.18 um on the west and east and 16.32 um on the north and south, whole
sites and rows of at least 15 um. Its width is 0.10 um short of twice its height, and its area is
under the specification's 3,362,000 um2, which one more row would pass (3,366,654 um2). The
starting utilization of the frozen area is 657,785 / (3,229,637 - 1,807,178) = 46.2%.

Runs r04 to r06 were laid out on an earlier outline that made the core 2:1 (2,544.26 x 1,272.96
um), so that their die of 2,574.62 x 1,305.60 um was 1.97:1. The floorplan check now holds the
die's ratio within one site and its area, and fails on that earlier outline.

Changes after the freeze
========================

The review table's finding F3 changed the AHB slave in 89fe36d. ENABLE falls in hclk first, and
a ``dec_sof`` in the two or three ``cal_clk`` cycles before the synchronized ENABLE falls still
starts a frame. That frame's busy reaches hclk up to about 60 ns later, so a configuration write
in between was accepted while the frame ran, and the configuration was not static for the core as
the crossing list states. Every fall of ENABLE now sends a toggle to ``cal_clk``, the core returns
it once it is idle with ENABLE low, and configuration writes are refused until it is back.

Synthesis maps the change with 8 more registers. The cell totals are the synthesis log's
summary line for the RTL before and after the change:

=================  ==========  ==========  ============
Synthesis          Cells       Registers   Area um2
=================  ==========  ==========  ============
Before (c12b238)   48,538      12,083      2,389,869.5
After (89fe36d)    48,320      12,091      2,389,565.4
=================  ==========  ==========  ============

The 218 fewer cells come from a mapping that differs over many cell types across the whole
design, and the area changed by 0.01%, so the outline stays as frozen.

The equivalence check changed the publish unit next. Its output register read the entry arrays at
``out_index``, which stays below 12 after a reset, but the strict check starts from any state and
found x in 56 bits of ``gd_data`` for indexes 12 to 15. The reads now use a slot that is held in
range, as the reads at ``issue_index`` already did, and the strict job proves the placed netlist.
With both changes and the synthesis target of 1 ns setup margin on ``cal_clk`` (constraints,
synthesis target), synthesis gives 49,469 cells, 12,091 of them registers, and 2,394,096 um2 with
the macros.

The review of the floorplan and clocking changes (design review, S1) changed the publish unit
again. The core reset falls at any time, and the output register cleared from it directly, so a
reset inside the setup window of one edge could clear part of a pending word at that edge and
``gd_valid`` at the next. The output register now clears from a copy of the reset taken through
two ``cal_clk`` flops, so that all 65 bits clear at the same edge, the third or fourth of the
reset. Synthesis then gives 50,092 cells, 12,093 of them registers, and 2,397,596 um2 with the
macros, which starts the cells at 46.8% of the frozen core.

Release 1.1: abort cause and metal revision
-------------------------------------------

ABORT_COUNT counts the frames aborted by an early ``dec_sof``, by ENABLE at 0 and by a clock
switch, but software could not tell which of the three ended a frame. Release 1.1 adds the cause of
the last abort as STATUS[7:6] (1, 2 and 3 in that order, 0 until the first abort after a core
reset) and sets the metal revision in ID[7:0] to 0x01. The release is made in metal alone on spare
cells, so the RTL change is the smallest that carries the function, and no other register changes:

==============  ==========================================================================
Module          Change
==============  ==========================================================================
sample_intake   New output ``frame_cause``, formed beside ``frame_abort`` from ``switched`` and
                ``cal_enable``, so that a switch wins over ENABLE and ENABLE over a ``dec_sof``
frame_ctrl      Two flops ``abort_cause``, cleared by the core reset like ABORT_COUNT and loaded
                at every ``frame_abort``, read as STATUS[7:6]
ahb_regs        VALUE of ``u_revision`` set from 8'h00 to 8'h01, which takes bit 0 from the HI
                output of its tie cell instead of LO, a change in met1 and its vias
==============  ==========================================================================

Synthesis places ``u_frame.abort_cause[1:0]`` on two sky130_fd_sc_hd__dfrtp_1, forms their next
state in three gates (o32a_1, a21oi_1 and nor2_1), and adds one term each to the read multiplexer
of ``stat_data`` bits 6 and 7 (two a22o_1). That is the logic the spare cells must carry. The
totals of the synthesis log's summary line move by more, from a mapping that differs over many
cell types across the design:

==================  ==========  ==========  ============
Synthesis           Cells       Registers   Area um2
==================  ==========  ==========  ============
Before (151723e)    50,030      12,093      2,396,375.7
Release 1.1         50,256      12,095      2,398,241.3
==================  ==========  ==========  ============

The testbench run ``test=frames`` now raises each cause alone on clk_sa and on clk_sb, sweeps a
``dec_sof`` across the first cycle of ENABLE at 0 and across the cycle in which the core sees a
switch, sweeps a fall of ENABLE across that switch cycle, and checks that a bus reset keeps the
code and a core reset clears it. Every expected code comes from the reference model's table in
``tests/cases``. On the RTL with STATUS[7:6] held at 0 the run fails at its first check::

   BENCH FAIL frames: short frame: STATUS[7:6] reads 0, the model gives 1

The metal change itself, its netlist and its layout have not been made or checked here.
