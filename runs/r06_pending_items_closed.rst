=================================================
r06: antenna, npc.2 and trunk slew of r04 cleared
=================================================

Commit cff6479, RTL 76fcad2. Fixes for r04's three misses, each from its cause:

* Antenna: the data inputs of the state macros are routed on met1 to met3 up to the pin, so no
  long met4 wire hangs on a pin with 0.06 um2 of gate area.
* npc.2: all ten markers were an ``and2_0`` beside a ``buf_1`` or ``o21ai_1``. ``and2_0`` is not
  used, and the layout swaps it for ``and2_1``, which has the same footprint.
* Trunk slew: the two longest cal_clk wires branch part of the way toward the clock mux and stay on
  met3 and met4. Clock nets are named ``cal_clk_net_*``, apart from their drivers' names, so that
  their parasitics are read in full, and the scan nets' slew repair runs with scan_mode and
  scan_en free.

The whole sign-off ran on ``build/pass6`` (``-D layout=build/pass6``, with ``--record``), the
same DEF content that ``make final`` builds from the committed files.

.. image:: img/r06_routed.png
   :width: 600

==========================  ==================  ==================
Figure                      r04                 r06
==========================  ==================  ==================
Worst setup slack           +0.232 ns           +0.358 ns
Worst hold slack            +0.053 ns           +0.033 ns (shift, ff)
cal_clk insertion / skew    3.15 / 0.53 ns      3.01 / 0.50 ns
rc_clk insertion / skew     2.01 / 0.32 ns      1.94 / 0.31 ns
Antenna                     3 nets              0
DRC npc.2 markers           10                  0
Slew over 0.5 ns            4 pins              0
==========================  ==================  ==================

The flow's own figures at its end (its own extraction)::

   scene         wns_ns    tns_ns   hold_ns
   func_a_ss      0.277     0.000     0.383
   func_a_ff      3.723     0.000     0.075
   func_b_ss      1.537     0.000     0.383
   func_b_ff      3.723     0.000     0.075
   shift_ss      10.429     0.000     0.260
   shift_ff      12.444     0.000     0.035

dec_clk reaches its pin at 2.95 ns and gd_clk at 2.91 ns, against the registers' mean of
2.91 ns. The pass-through pins are now on met3 at the west and east ends of the logic band, not
on met5 over the macro rows: a pin over a macro row reaches the logic only down the 15 um margin,
and the outside buf_4 cannot drive 1.4 mm of met5 within the 0.5 ns slew limit. That move cut the
global-route overflow from 1,345 to 434 tracks.

Sign-off's verdict was SIGNOFF FAIL only because the three pending rows of r04 no longer had
anything under them ("nothing fails under the pending row ...: remove the row"); every other
check passed, with IR drop 1.05% and power 134.6 mW. The rows were removed (commit ecbddd9),
and the whole sign-off ran again on the same layout with the empty list::

   SIGNOFF PASS sumbawa_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

The scan-shift simulation of this layout's final netlist shifted 1,463 cycles through all ten
chains with every clock running and found every scan_out right.

Worst slack by mode and corner in sign-off: setup +0.358 ns (func_a, ss), hold +0.033 ns (shift,
ff).

Still open: global routing ends with about 119 tracks of overflow (met2 64, met3 46, met1 9),
one or two tracks on an edge, mostly beside R0's data pins in gap 0; detailed routing ends with no
marker. Hold in shift at ff has 35 ps. Figures that touch the SRAMs rest on their typical-only
views and are estimates.
