=================================
r04: first full pass and sign-off
=================================

Commit e88685a (RTL as of 76fcad2), ``LANES`` = 3. The flow ran from synthesis to GDS in about
six minutes on 8 threads (synthesis 6 s, floorplan 3 s, placement 8 s, clock trees and repair
109 s, routing 116 s, ECO 40 s, final views 27 s). The routed database was copied to
``build/pass1`` and the whole sign-off ran on it with ``-D layout=build/pass1`` in 20 minutes.

.. image:: img/r04_routed.png
   :width: 600

Clock trees
===========

The trial tree of r03 missed 3.5 ns because about 1.5 ns went before the tree, on 1 mm of wire
from the north clock pins to the clock mux at the die centre. The clock mux now stands right under
the clk_sa and clk_sb pins, and two trunk buffers beside its OR gate drive one half of the die
each on met3 and met4. The project's clock report on the routed database (extracted, ss, with
the 5% derates):

=======  =======  ===============  =========  ============  =======
Mode     Clock    Insertion ns     Skew ns    Limits ns     Verdict
=======  =======  ===============  =========  ============  =======
func_a   cal_clk  2.62 to 3.15     0.53       3.50 / 0.60   pass
func_b   cal_clk  2.62 to 3.15     0.53       3.50 / 0.60   pass
func_a   rc_clk   1.70 to 2.01     0.32       3.00 / 0.50   pass
=======  =======  ===============  =========  ============  =======

dec_clk reaches its pin at 3.03 ns and gd_clk at 3.09 ns, against the registers' mean of 3.05 ns.

Sign-off
========

``signoff run`` gave SIGNOFF FAIL: 26 checks passed, and antenna, drc, electrical and record
failed. The function checks (bench, coverage, mutants, gate simulation from three random starts
and all ones on both netlists), equivalence and the RTL check, structure, crossings, placement,
grid, macros, routing, LVS, power, IR drop, clocks, constraints and slack all passed.

Worst slack of each mode and corner (sign-off's extraction)::

   setup/func_a/ss_100C_1v60   0.232 ns  u_nco.tone1_phase[0] to u_nco.tone1_phase[15]
   hold/func_a/ss_100C_1v60    0.445 ns  u_state.gen_macro[2].u_sram.wdata_q[30] to u_macro/din0[30]
   setup/func_a/ff_n40C_1v95   3.651 ns  rc_in[14] to u_pass.rank1[14]
   hold/func_a/ff_n40C_1v95    0.074 ns  haddr[12] to u_ahb.addr_h[12]
   setup/func_b/ss_100C_1v60   1.628 ns  rc_in[14] to u_pass.rank1[14]
   hold/func_b/ff_n40C_1v95    0.074 ns  haddr[12] to u_ahb.addr_h[12]
   setup/shift/ss_100C_1v60   10.474 ns  haddr[9] to u_ahb.hrdata[3]
   hold/shift/ff_n40C_1v95     0.053 ns  haddr[12] to u_ahb.addr_h[12]

The failing lines::

   FAIL  antenna   3 nets break an antenna rule: net23223 on met4 at
         u_state.gen_macro[3].u_sram.u_macro/din0[21] (ratio 956.00, at most 400.00), ...
   FAIL  electrical slew/func_a/ss_100C_1v60: 4 pins over; worst cal_clk_trunk_001/A 0.5128 ns
         (at most 0.5), cal_clk_trunk_000/A 0.5128 ns (at most 0.5)
   FAIL  drc       rule/npc.2: 10 of 'npc.2 : min. npc spacing' at (1463.18, 879.68) ...
   ERROR record    runs/signoff.csv has no row for sumbawa_cal

Other figures: 48,530 synthesized cells, cell area 836,480 um2, utilization 82.3% of the core
with the macros, power 134.3 mW on the workload (45.5 mW of it the SRAMs' assumed 4 mW each and
their own switching), static IR drop 1.05% (18.8 mV) against 3%, clock slew 120 ps, wire length
3.89 m. Timing figures that touch the SRAMs rest on their typical-only views with a 10% derate
and are estimates.

Diagnosis and what followed
===========================

* Antenna: the three nets end on met4 data pins of a state macro whose LEF gives a gate area of
  0.06 um2. Sign-off's check applies the side-area rule of met4, which the layout tool's own
  antenna check and repair do not report, so no diode was placed.
* Slew: the OR gate of the clock mux drove both trunk buffers directly. A clock buffer now
  stands between them (r05).
* npc.2: the tie cells kept their padding in placement and routing but not in the legalizations
  of the clock-tree and ECO stages, which now set it too (r05).
* record: the first full run writes ``runs/signoff.csv`` with ``--record``.

The project's own checks on this layout: the scan-shift simulation of the final netlist shifted
1,463 cycles through all ten chains (1,206 or 1,207 flops, three lockup latches in chain 5)
with every clock running and found every scan_out right; the switch test (RTL, seed 1) made 200
select changes, 67 of them pulses of 13.7 to 39.4 ns, with the shortest cal_clk pulse 6.667 ns
high and 6.666 ns low at dec_clk and gd_clk, 32 frames completed and 73 aborted, each with a
switch in flight, and all 6,144 published words equal to the model's. From its log::

   clk_sa to clk_sb  cal_clk gap 60.605 to 79.756 ns, last old rise to first new rise
   clk_sb to clk_sa  cal_clk gap 40.469 to 53.324 ns, last old rise to first new rise
   verdict: PASS (200 changes, 200 switches, 32 frames completed, 73 aborted, 0 problems)

Surviving mutants in this run's draw: a stuck bit of the CORDIC's y word that feeds only a sign
test, ``ack_c`` inverted in a state where it is always 0, and the first flop of clk_sb's reset
synchronizer in the clock mux without its reset (the B side then leaves reset one clk_sb edge
early, which no port shows). The first two look equivalent but were not proved; all three stand
as known gaps of the bench. The bars (85% and 70%) are met at 90% and 100%.
