=====================================
r03: trial placement and trial tree
=====================================

Commit dd685eb, ``LANES`` = 3, 48,250 cells with scan flops. The outline is a 2:1 core from the
measured cell area with scan flops (657,785 um2) at 46% of the core outside the macros:

.. math::

   A_{core} = 1{,}807{,}178 + 657{,}785 / 0.46 = 3{,}237{,}145\ \mathrm{um^2}

which gives a core of 5,531 sites by 468 rows, 2,544.3 x 1,273.0 um, and a die 15 um larger on
each side. The state gaps widen to 139 um and the logic band to 369 um.

.. image:: img/r03_place.png
   :width: 600

================================  =========================  ==================
Figure                            Measured                   Target
================================  =========================  ==================
Starting utilization              45.9%                      46%
Placed utilization                54.4%
Band density at placement         55.9%                      about 58%
WNS func_a ss (ideal clocks)      +0.085 ns                  within 5% of 13.333
TNS                               0.000 ns
Hold before repair                -0.334 ns
Scan chains                       10, 1,206 to 1,207 flops   equal within one
cal_clk insertion, func_a         3.21 to 3.70 ns            3.5 ns
cal_clk skew, func_a              0.49 ns                    0.6 ns
cal_clk insertion, func_b         3.27 to 3.77 ns            3.5 ns
rc_clk insertion, func_a          1.27 to 1.59 ns            3.0 ns
rc_clk skew                       0.33 ns                    0.5 ns
================================  =========================  ==================

The tree figures are with the 5% derates (early on the first sink, late on the last). Without
derates cal_clk reaches 3.38 to 3.52 ns in func_a and 3.44 to 3.59 ns in func_b with a skew of
0.14 ns, so the trial tree is over the 3.5 ns insertion limit by up to 0.27 ns.

From the placed timing report (func_a, ss, ideal clocks)::

   max_delay/setup group cal_clk
   Endpoint                                         Required  Actual  Slack
   u_nco.tone2_phase[15]$_DFFE_PP_/D                   11.99   11.91   0.09 (MET)
   u_rls.gen_lane[0].u_lane.variance[17]$_DFFE_PP_/D   11.99   11.87   0.12 (MET)
   u_rls.gen_lane[2].u_lane.flags[0]$_DFFE_PP_/D       12.00   11.83   0.18 (MET)

Synthesis spends spare time on area, so the NCO's 16-bit phase add is a ripple of full adders
that uses almost the whole period. Every path meets, but with little margin for the tree.

Diagnosis of the tree: about 1.3 to 1.7 ns is spent before the tree, in the clock pin buffer,
about 1 mm of wire from the north pins to the clock mux at the die centre, and the gate and OR
cells; five buffer levels follow. The real tree needs a shorter root path and a trunk on met5 and
met4. Not run here: hold repair, routing, and sign-off.
