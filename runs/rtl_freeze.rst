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
floorplan of r03 (48,250 cells), at 46% of the core area outside the macros (1,807,178 um2), on a
2:1 core rounded to whole sites (0.46 um) and rows (2.72 um):

=====================  ===========  ===========  ===============
Outline                Width um     Height um    Area um2
=====================  ===========  ===========  ===============
Core                   2,544.26     1,272.96     3,238,741
Die                    2,574.62     1,305.60     3,361,400
=====================  ===========  ===========  ===============

The die adds a margin of 15.18 um on the west and east and 16.32 um on the north and south,
whole sites and rows of at least 15 um. The starting utilization at the floorplan is 45.9%.
