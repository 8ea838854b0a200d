==========================================
r02: first floorplan at the planned outline
==========================================

The first placement used the plan's outline, a core of 2,406 x 1,203 um, with ``LANES`` = 4
(54,472 cells). It was run on the working tree of commit 9291f74, before the flow was committed.

=============================  ==============  ========
Figure                         Measured        Plan
=============================  ==============  ========
Starting utilization           66.1%           46%
Placed utilization             77.5%           about 54%
Logic band density             78.6%           about 58%
WNS, func_a, ss, ideal clocks  -0.132 ns
TNS                            -0.252 ns
Hold before repair             -0.53 ns
=============================  ==============  ========

Diagnosis: the netlist is a third larger than the planned 40,000 cells, so the planned core cannot
hold it at 46%. At a band density near 79% routing would not close (a final density near 74% did
not route on sky130hd). The trial clock tree on this placement gave cal_clk insertion of 3.09 to
3.67 ns in func_a and 3.41 to 4.03 ns in func_b with derates.

Fix that followed: ``LANES`` set to 3 by the sizing rule (r01), and the outline recomputed from the
measured cell area at 46% (r03).
