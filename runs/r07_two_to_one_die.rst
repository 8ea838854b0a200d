==============================================
r07: the 2:1 die and its global-route overflow
==============================================

r04 to r06 made the core 2:1, so their die was 1.97:1. r07 is the series of layouts that moved
to the frozen 2:1 die (2,589.34 x 1,294.72 um, commit 8e54300) and looked for the cause of the
global router's overflow on it. Each layout ran from synthesis through the clock tree to global
routing, and the last one (commit 59bbe5a) went on to GDS. Overflow here is the total of the
first global route's congestion report, against the capacity that the layer adjustments leave.

Data faces of the state macros
==============================

On the 2:1 die alone the overflow rose from r06's 119 to 192 tracks, and the route step stopped
because the router judged it unlikely to close::

   [INFO GRT-9011] Tightest area (386.4, 386.4) (414.0, 414.0) um: 196% of what detailed routing
   can fill; 4.0% of the die is above 100%.

The congestion report puts 57 of the overflowing gcell edges in the one column from x = 407.1 to
414.0 um, where the data face of R0 ends at 412.68 um, and 59 in the two columns at R3's face. Both
faces end 5.6 to 6 um inside a gcell (the gcells are 6.9 um squares from the die origin), which
leaves that gcell a track or two beside the 76 data, mask and address pins of the face. The faces
of R1, R2 and R4, which enter their gcells by 2.8 to 3.7 um, had no overflow, and neither had R1
in r06 at 0.46 um. The floorplan now moves each state macro by whole sites until its face enters
its gcell by 0.4 to 1.4 um (commit 85a6524), and the next layout had no overflow at any data face.

.. figure:: img/r06_congestion.png

   Overflowing gcell edges of r06 (yellow one track, orange two, red three or more), over the
   macros. Made by flow/congestion_map.py from the run's congestion report.

.. figure:: img/r07a_congestion.png

   The same on the 2:1 die before the faces moved: the columns at R0's and R3's data faces.

.. figure:: img/r07_congestion.png

   The last layout of the series, with the faces on the gcell grid: the faces are clear, and
   the overflow lies in the band around the pass-through strip.

The band
========

With the faces clear, what was left lay in the logic band. The pass-through ranks stand in a
region that the placer keeps other cells out of. A strip over the band's whole height walled
its two halves apart, and overflow followed it (229 tracks). At placement the router's
routability estimate of the tracks over 115% was 197 for that strip, 17 for a 160 x 300 um strip,
6 for 100 x 300 um and 367 for 60 um across the whole band, so the strip was made 100 x 300 um,
rising from the state row.

The estimate at placement did not carry over to global routing after the tree and the repairs:

=====================================================  ==========  ===============
Layout (all on the 2:1 die with the faces moved)       Overflow    Setup after CTS
=====================================================  ==========  ===============
strip over the whole band                              229         +0.158 ns
the same with the synthesis margin                     329         +1.021 ns
the same with the fix of finding F3                    476         +0.608 ns
strip 100 x 300 um, margin and F3 (commit 59bbe5a)     393         +0.765 ns
strip 160 x 300 um                                     438         +0.762 ns
strip 100 x 300 um, target density 0.52                576         +0.521 ns
strip 100 x 300 um, placer aimed at 90% of capacity    522         +0.376 ns
strip 100 x 300 um, placer aimed at 80% of capacity    287         -0.350 ns
=====================================================  ==========  ===============

Two layouts that differ only by the 8 registers of F3 gave 329 and 476 tracks, so one layout
of each kind cannot tell apart changes of about 150 tracks. None of these changes removed the
overflow. The cells fill the whole core evenly, near 60% and at 55 to 66% in most 100 x 60 um bins
of the band outside the strip, so there is no denser place to relieve. By their drivers, the overflowing
nets around the strip are the RLS lanes (27%), the state macros' data (16%) and the radar-cube bus
(14%). A partial placement blockage over the centre of the band stopped placement, because the
taps under it failed the placement check. The last layout routed with no violation in detailed
routing, and global routing of the hand-off run ends with overflow (record r08).

Worst setup path
================

The worst setup path of r06 was ``u_nco.tone1_phase[0]`` to ``tone1_phase[15]``, 11.5 ns of
cells, 0.02 ns of wire and 0.28 ns of skew against it (launch at 2.88 ns, capture at 2.61 ns).
Its 16-bit accumulator was a ripple of 13 full adders, each 0.75 ns at ss. Synthesis spends every
path's spare time on area, and it sees neither the scan flops (on this path a sedfxtp took
1.01 ns from clock to output and 0.87 ns of setup) nor the tree nor the derates. The synthesis target now has 1 ns more
setup uncertainty on ``cal_clk`` (commit 395a587), for 0.4% more cell area at placement. Setup
after the tree rose from +0.158 to +1.021 ns on the same floorplan. The ten worst paths of the
hand-off run, before and after, are in r08.

Not checked
===========

The layouts of this series were not signed off. Their overflow figures come from one placement
each, and the strip sizes were chosen on the estimate at placement.
