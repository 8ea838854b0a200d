==============================
r12: base layout with spares
==============================

r12 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c74a514 with ``build/``
empty. Its RTL is that of 5c25a64, release 1.0's function with ID[7:0] taken from eight tie
cells (the metal revision, 0x00), and its layout adds 17 clusters of spare cells after global
placement (specification, Floorplan, Spare cells). This is the base on which release 1.1 is made
in metal only, and ``make`` rebuilds it in ``build/base`` from the same RTL, checked against
``flow/base_rtl.sha256``. The flow repeats: the first attempt's base, built again in
``build/base``, gave a byte-identical final DEF. The run took 35 minutes on 8 threads::

   signoff: final passed
   signoff: gds passed
   signoff: handoff passed
   signoff: check passed
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: checks_selftest passed
   SIGNOFF PASS sumbawa_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: every part passed and SIGNOFF PASS

The own checks gave::

   verdict: PASS (200 changes, 200 switches, 32 frames completed, 73 aborted, 0 problems)
   SCAN PASS 10 chains, 1464 shift cycles
   verdict: PASS (unknown after reset from X: none; with the clock mux started in 4 known states: none)
   func_a  cal_clk   2.46 to  2.97      0.51     3.50 / 0.60   pass
   func_b  cal_clk   2.44 to  2.95      0.51     3.50 / 0.60   pass
   func_a  rc_clk    1.58 to  1.93      0.35     3.00 / 0.50   pass

.. image:: img/r12_spares.png
   :width: 720

The picture shows the macros and the 459 spare cells (green), without wires. The floorplan check
found every cluster complete and every register within 307 um of one, against the plan's 330 um.

Two failed attempts came first
==============================

The first clean run of the base (commit 4fb72b0, with the spares but before the two fixes below)
built the layout and then failed in three places:

* ``scan_shift`` and ``checks_selftest``: ``FAIL chain 8: net net31630 comes from
  sky130_fd_sc_hd__bufinv_8 rebuffer33922.Y``. Repair had put a pair of bufinv_8 on the scan input
  of chain 8, and the chain trace knew no bufinv cell. It now takes bufinv as an inverter (ec28fed),
  and chain 8 traces as 1,207 flops, non-inverting.
* ``electrical``: ``fail slew/func_a/ss_100C_1v60: 3 pins over; worst load_slew35924/A 0.6147 ns
  (at most 0.5)``. Three write-data nets of state SRAM 0 run from their registers in gap 1 over
  the state row to repeaters in gap 0, 470 um of met3 behind a buf_16. The ECO's slew rounds left
  them at 3 violations in each round, since repair does not cut a routed net for length and the
  driver was already the largest size, and the layout tool's own timing on the final database read
  0.67 ns. The ECO now puts a buf_8 halfway along such a net (c76026f). The first halfway point fell
  on state SRAM 1, and the legalizer put the buffers beside their drivers, which made the pins
  worse (0.87 ns); a halfway point on a macro now moves off its edge toward the band (c74a514). On
  this run no pin is over the limit.

Before and after
================

=================================  =====================  =====================
Figure (sign-off)                  r11 (release 1.0)      r12 (base)
=================================  =====================  =====================
Logic cells (sign-off's count)     49,531                 49,526
Placed cells, spares included      76,982                 72,933
Placed cell area                   850,456 um2            823,526 um2
Power (workload)                   136.5 mW               134.5 mW
Global-route overflow              1,441 tracks           314 tracks
cal_clk insertion / skew, func_a   2.50-3.09 / 0.58 ns    2.46-2.97 / 0.51 ns
Worst setup slack, all modes       +0.104 ns              +0.496 ns
Worst hold slack (ff)              +0.044 ns              +0.075 ns
Static IR drop, worst rail         1.01%                  1.01% (18.2 mV)
=================================  =====================  =====================

The spares added 459 cells and 3,800 um2, and yet the layout has 4,000 fewer placed cells and
27,000 um2 less area than r11, most of it repair and hold buffers. The worst setup path of r11 was
the scan input ``scan_in[9]`` at +0.104 ns; in r12 the worst path is an rc_out port path at
+0.432 ns in ``make worst_paths`` (+0.496 ns in the sign-off's timing), and the worst path inside
the core is +0.961 ns. We read this as the placement landing differently once the spares were
added after global placement, not as a gain that the spares made. Global routing overflow fell
from 1,441 to 314 tracks, and it still varies by hundreds of tracks between near-identical
layouts (record r07), so this is not counted as a fix of that open item. Its map:

.. image:: img/r12_congestion.png
   :width: 720

Not checked
===========

The same items as in r11: scan capture is not constrained and no patterns were made, the SRAM
figures rest on typical-only views and are estimates, mutant survivor 9 stands without a proof,
and the block's 1.5% share of the static drop is compared by hand.
