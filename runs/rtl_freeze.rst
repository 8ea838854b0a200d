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
