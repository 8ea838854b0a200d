===============================================
r05: clock root buffer and tie-cell padding
===============================================

Commits 81b9c2a and 8cc9a3f (the latter takes back untried floorplan and ECO changes), RTL
76fcad2. Two fixes for r04's misses were tried together: a clkbuf_16 between the clock mux's OR
gate and the two trunk buffers, against the 0.513 ns slew at the trunk inputs, and the tie
cells' padding in the legalizations of the clock-tree and ECO stages, against npc.2. The layout
was judged by the whole sign-off with ``-D layout=build/pass2``, and rebuilt from the committed
files with the same DEF content.

==========================  ==================  ==================
Figure                      r04                 r05
==========================  ==================  ==================
Setup slack, worst          +0.232 ns           +0.316 ns
Hold slack, worst           +0.053 ns           +0.072 ns
cal_clk insertion / skew    3.15 / 0.53 ns      3.28 / 0.56 ns
Antenna                     3 nets              3 nets
DRC npc.2 markers           10                  20
Slew over 0.5 ns            4 pins (trunk)      17 pins (rc_out buffers)
Capacitance over limit      none                1 SRAM dout0 pin (32 fF, 27.6)
==========================  ==================  ==================

From the report::

   FAIL  electrical slew/func_a/ss_100C_1v60: 17 pins over; worst output28183/A 0.6272 ns
         (at most 0.5), output28156/A 0.6116 ns (at most 0.5)
   FAIL  electrical capacitance/func_a/ss_100C_1v60: 1 pins over; worst
         u_state.gen_macro[0].u_sram.u_macro/dout0[0] 32 fF (at most 27.56)
   FAIL  drc       rule/npc.2: 20 of 'npc.2 : min. npc spacing' at (1886.84, 553.32) ...

Diagnosis: the root buffer removed the trunk slew, but the clock tree's new latency moved the
repair after the tree, and the output buffers of rc_out[69] and rc_out[44] (and 15 more) were
left at the east edge with 1.2 mm of wire from rank 2 at the centre. The npc.2 markers doubled,
so the tie cells' padding is not their only cause; the markers were not yet traced to the cells
beside them. The r05 layout is worse than r04 on two checks, so both changes were taken back
and the flow again builds r04's layout. Not done: a buffer on the long rc_out wires ahead of
repair, and a trace of each npc.2 marker to its cells.
