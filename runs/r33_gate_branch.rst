=======================================================================================
r33: the configuration gate's branch buffers; an ECO net's detour and a trunk wire fail
=======================================================================================

r33 builds commit 1ef9dde in the main clone's ``build/`` (the folder was not emptied: synthesis
was kept, since its inputs' content had not changed, and the floorplan, placement, tree, routing,
ECO and final stages ran anew). It judges the routed database by part of the sign-off (``signoff
run signoff/sumbawa_cal.toml -D layout=build/route --only clocks``, 19 minutes on four cores
beside the ECO), then the final database with ``--only electrical,slack`` (7 minutes on six
cores), and runs ``make signoff SIGNOFF_ARGS=--record`` on that layout. It is no clean run, and
no release.

Stage times on eight threads: placement 17 s, tree 640 s, routing 399 s, ECO 2,239 s, final 76 s.

The change
==========

In r32 the configuration gate (``u_ahb.u_config_gate.u_cell``, an sdlclkp_4) drove its twelve
leaf buffers over one net of about 500 um, and failed sign-off's slew (1.83 ns) and load (413 fF
against 334) limits. A probe of r33's placed tree, with placement parasitics at ss, tried these
branches (worst slew at any input of the branch, on the estimate):

=======================================================  ========  ==========================
Branch                                                   Slew      Gated registers, func_a ss
=======================================================  ========  ==========================
gate, one clkbuf_16 at the registers' middle, 12 leaves  0.346 ns  2.69 ns, all hclk 2.75 ns
the same, gate moved beside that buffer                  0.346 ns  2.47 ns
gate feeds two clkbuf_16 at the halves' middles          0.334 ns  2.60 ns
gate feeds three clkbuf_16 at the thirds' middles        0.464 ns  2.63 ns
gate, one clkbuf_16 beside it, three branch clkbuf_16    0.190 ns  2.51 ns, all hclk 2.66 ns
=======================================================  ========  ==========================

The gate is as weak as a buf_4 and cannot drive a long wire; the last row is what 1ef9dde builds:
the gate drives one clkbuf_16 beside it, which drives a clkbuf_16 branch buffer at the middle of
each group of up to four leaves. The tree stage's log::

   clock gate u_ahb.u_config_gate.u_cell: clock from clkbuf_0__000513_, 88 sinks on 12 leaf buffers, 3 branch buffers and one driver
   clock gate branch u_ahb.u_config_gate.u_cell: slew 0.090 ns at its loads (at most 0.250), load 0.0097 pF (at most 0.3342)
   clock gate branch u_ahb_u_config_gate_u_cell_driver24815: slew 0.191 ns at its loads (at most 0.250), load 0.1096 pF (at most 1.0172)
   clock gate branch u_ahb_u_config_gate_u_cell_branch_224814: slew 0.185 ns at its loads (at most 0.250), load 0.1059 pF (at most 1.0172)
   clock gate branch: 17 drivers checked

and hclk at 2.24 to 3.01 ns in func_a at ss (the earliest a gated register). The new check,
``check_gate_branch``, stops the tree stage if a driver of the branch misses the slew or load
limit or a figure can't be read. Run on r32's placed tree, it fails as it must::

   clock gate branch u_ahb.u_config_gate.u_cell: slew 1.068 ns at its loads (at most 0.250), load 0.2378 pF (at most 0.3342)
   CHECK FAILED: check_gate_branch: slew or load over the limit at u_ahb.u_config_gate.u_cell

Its first version overwrote the tree stage's list of ``cal_clk`` leaves, so the ``scan_clk``
delay line was sized on the wrong registers (0 stages); that run was stopped at routing and the
variable renamed before the commit.

Routed database
===============

The global router's first report ended 602 tracks over the adjusted capacity (719 in r32, 2,285
in r31), and detailed routing ended with no violation. Sign-off, ``--only clocks``::

   PASS  clocks       32 of 32 items passed, 1149 s

   port_skew/func_a/ss_100C_1v60/hclk: 0.31629 ns (at most 0.6), u_ahb.stop_again$_DFFE_PP_/CLK at 2.599, mean 2.915; 0 of 146 port registers over
   port_skew/shift/ss_100C_1v60/scan_clk: 0.8965 ns (at most 1.2), u_ahb.enable_after$_DFFE_PP_/CLK at 4.936, mean 4.04; 0 of 570 port registers over

against 1.3643 ns on the ``scan_clk`` port skew in r32's routed database.

Final database
==============

The flow's final timing (ss, its own extraction): setup +0.095 ns in func_a, +0.405 ns in func_b,
hold +0.037 ns at ff in shift and capture. Sign-off, ``--only electrical,slack``::

   FAIL  electrical   29 of 37 items passed, 393 s
         fail slew/func_a/ss_100C_1v60: 4 pins over; worst antbuf43171/A 0.9129 ns (at most 0.5), eco_long_wire43203/X 0.8373 ns (at most 0.5)
         fail slew/func_a/tt_025C_1v80: 1 pins over; worst antbuf43171/A 0.5417 ns (at most 0.5)
   PASS  slack        90 of 90 items passed, 394 s
   figures: period_ns=11.111 setup_slack_ns=0.28941 hold_slack_ns=0.026427

The gate's branch is not among the slews over the limit.

An ECO net round a detour
-------------------------

The four pins over lie on one net, ``eco_long_wire38063``, from ``eco_long_wire43203/X`` (a buf_8
at (1,410.5, 836.5) um) to ``antbuf43171/A`` (a buf_6 at (1,371.5, 855.3) um): pins about 40 um
apart, joined by 1,325.5 um of routed wire. The chain around it is all repair buffers within
about 75 um (``wire43199``, a clkbuf_16, then ``eco_long_wire43203``, then ``antbuf43171`` and
``load_slew43112``). The ECO's last slew step buffers each load halfway along a wire that is too
long for its driver, and routes again, but checks nothing after that routing: here the new
buffer's own net was led round the crowded gcells at the north edge of the band. In r31 the
three slews over the limit were on the same kind of chain (``load_slew42871`` to
``eco_long_wire42909``).

The cal_clk insertion
=====================

The ``handoff`` part of ``make signoff`` failed in the flow's clock report (ss, the flow's
extraction, registers and the pins above, both edges)::

   func_a  cal_clk   2.99 to  3.56      0.57     3.50 / 0.60   MISS   registers and the pins above, both edges
   func_b  cal_clk   3.00 to  3.57      0.57     3.50 / 0.60   MISS   registers and the pins above, both edges
   func_a  rc_clk    1.81 to  2.17      0.36     3.00 / 0.50   pass

The ECO's leaf trim aimed at 3.473 ns, the latest of the leaves' fastest arrivals (3.413 ns in
r32, 3.378 ns in r31). The arrival at each trunk buffer's output on the final databases, func_a at
ss with each layout's own parasitics, against r31 (same commit of the tree stage's ``cal_clk``
part, so the same buffers at nearly the same places)::

   depth  buffers  mean later than r31   latest, r31   latest, r33
   1      2        0.017 ns              1.097 ns      1.133 ns
   3      8        0.035 ns              1.700 ns      1.771 ns
   5      32       0.049 ns              2.192 ns      2.270 ns
   7      125      0.059 ns              2.673 ns      2.757 ns

The lag starts at the first trunk buffer of the left half, ``cal_clk_trunk_0`` (at (1,447.2,
1,267.5) um, beside the clock mux), whose output wire to the four depth-3 buffers at about
(920, 800) um is routed on met3 and met4: 1,156.6 um in r33 against 1,025.9 um in r31 and
1,030.3 um in r32, at the end of the routing stage already. Its own output comes 0.036 ns later
and its loads about 0.07 ns later; the right half's first wire is 793.6 um, as before. The
balance and trim after routing bring every leaf to the slow half's arrival, so the whole tree
ends about 0.06 ns later than in r31, past the 3.5 ns limit. Why the router took the longer way
this time was not traced.

make signoff
============

``make signoff SIGNOFF_ARGS=--record`` on this layout::

   signoff: check passed
   signoff: final passed
   signoff: gds passed
   signoff: handoff                 (failed: clock_report, 8 figures miss their limits)
   signoff: xcheck passed
   signoff: scan_shift passed
   signoff: scan_capture passed     (12,221 bits compared, 1 masked, 0 wrong)
   signoff: reset_race passed       (bus, config, core: 241 trials each)
   signoff: checks_selftest passed
   signoff: gate_duty passed
   signoff: power_selftest passed
   signoff: hold_buffers_selftest passed
   signoff: release_equiv passed

and then the whole sign-off (40 minutes)::

   FAIL  electrical   29 of 37 items passed, 423 s
   PASS  clocks       32 of 32 items passed, 852 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL sumbawa_cal (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: failed: handoff signoff_run

Every other group passed (lock, design, size, bench, grid, structure, antenna, placement,
coverage, macros, equiv, crossings, parasitics, slack, corners, routing, mutants, gatesim, power,
constrained, exceptions, sdc, ir, rtl, lvs). Sign-off's figures, against r31 and release 1.4's
r29: setup +0.289 ns (r31 +0.435, r29 +0.354), hold +0.026 ns (+0.033, +0.022), workload power
112.42 mW (112.64, 112.77), cell area 823,367 um2 (825,450, 826,071), clock slew at tt 133.68 ps
(goal 140), static IR drop 0.95%. ``clock_skew_ns``, no limit, reads 1.066 ns (0.531 ns in r29);
it was not traced. The run's ``--record`` rewrote ``runs/signoff.csv``, which was put back to
release 1.4's record, since this layout is not signed off.

Two probes on this run's databases
==================================

Both were scripts of a session of their own, not kept in the repository, and changed no file of
the build.

* The ECO's database, its slews extracted as the ECO does: five pins over the ECO's 0.47 ns on
  two nets, ``eco_long_wire38063`` (1,325.5 um of wire) and ``eco_long_wire38061`` (735.1 um).
  With both wires destroyed and routed again (``global_route -start_incremental``,
  ``-end_incremental``, ``detailed_route``, 6 minutes on four threads), they came out 62.4 and
  117.6 um long, the router ended with no violation, and no pin was left over 0.47 ns.
* The routing stage's database: ``cal_clk_trunk_0``'s output wire destroyed and routed again in
  the same way came out 1,469.2 um long, against 1,156.6 um before and 1,025.9 um in r31, so
  routing that one wire again does not bring it back.

Next
====

* Keep the two first trunk wires from detouring, for example by routing them before the rest of
  the design or along guides on the straight path, and check their routed length at the routing
  stage. Routing the one wire again on the routed design made it longer (above).
* After the ECO's last slew step, extract and check again, and route a net that is still over the
  limit anew with its wire destroyed, as in the first probe, until none is left; a round that
  leaves one stops the stage.
* Then a clean ``make signoff``, the release run, and 1.5's row and figures in the README.
