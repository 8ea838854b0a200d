=============================
Sumbawa-CAL integration notes
=============================

Sumbawa-CAL is one flat hard block on sky130hd with eight SRAMs. It sits between the decimators to
the north and channel correction and the AHB fabric to the south, and the DSP's radar-cube write
bus enters it on the west and leaves on the east for the far neighbour. What is seen at the ports
and in the registers is specified in the Sumbawa-CAL interface.

Release 1.5 is the current hand-off: release 1.4 with resets taken at clock edges, signed off in
run r36 (layout commit 136004c); the section Release 1.5 says what it changes for the chip.
Release 1.4, release 1.3 with scan capture closed for the chip's test flow, was signed off in run
r29 (layout commit d5cec7e); the section Release 1.4 says what it changes. Release 1.3, the 90 MHz speed grade of 1.2, was signed off in run r25 (layout
commit f45f37c); the section Release 1.3 says what it changes. Release 1.2, a full
mask set with 1.1's function, ports, outline, budgets and ID that draws over a quarter less power
in the workload, because its register banks take the clock only in the cycles that load them, was
signed off in run r17 (commit 8afb7e6) and stays the part for a chip that keeps 75 MHz and 1.2's
masks. The section Release 1.2 says
what 1.2 changes against 1.1. Figures below are from run r14 (release 1.1) unless a line names
another run; 1.2's timing, tree and drop figures are in the section Release 1.2 and in the
README's targets.
Figures of the floorplan, pins and trees marked r11 are those of release 1.0 (commit 380c58a);
r12 to r15 share that outline, the pins and their spans. Outline sizes follow the floorplan
settings of the flow (``core_width``, ``core_height`` and ``core_margin`` in
``flow/settings.tcl``), so they change with those settings.

Release 1.5
===========

Release 1.5 was signed off in run r36 (see the README). Its function, register map, ID
(0x5CA1_0101), port list, outline, port budgets and 90 MHz grade of func_a are release 1.4's. Its
RTL changes how the resets act, so it is a new layout, and a chip takes it as a full mask set and
wires to 1.5's LEF abstract.

What changes for the chip:

* Resets. A reset that falls just before a clock edge no longer splits what the registers take at
  that edge. The AHB slave takes ``hresetn`` at hclk edges only, so a configuration write whose
  data phase ends at an edge that sees ``hresetn`` low is not taken, and a bus reset during a core
  read leaves the slave able to take the next core access. The state store, publish and the RLS
  engine take ``cal_rst_n`` one or two ``cal_clk`` edges late, with the state SRAMs deselected
  while it is low, so a state write presented in the cycle in which the reset starts is made whole
  or not at all. The Sumbawa-CAL interface, section Resets, gives each outcome. The reset lengths,
  the bring-up and the fabric's release of ``hresetn`` synchronously to hclk are unchanged.
* Scan. The core reset synchronizer has a third register (``u_core_reset.seen``), which is on a
  chain and captures the synchronizer's second register. That register is on no chain, so
  pattern generation must mask the third register's captured bit, as the capture simulation does
  (r36).
* In r36 sign-off's worst setup slack is +0.310 ns in func_a, +0.684 ns in func_b and +7.530 ns
  in shift and capture, and its worst hold slack +0.029 ns at ff, on the ``dec_i`` input budget in
  shift and capture (+0.061 ns in func_a and func_b). ``cal_clk`` arrives at 2.91 to 3.43 ns at
  ss in func_a (2.92 to 3.44 ns in func_b), a skew of 0.52 ns over both edges. Power in the
  workload is 112.15 mW, the clock slew at tt 131.62 ps and the worst static drop 0.94% per rail.

Release 1.4
===========

Release 1.4 was signed off in run r29 (see the README). Its RTL, function, register map, ID
(0x5CA1_0101), ports, pin layers, outline and port budgets are release 1.3's, and so is the
90 MHz grade of func_a. It is a new layout of the same RTL, so a chip takes it as a full mask set.

What changes for the chip:

* Scan capture is a signed-off mode. The hand-off gains its SDC (``sumbawa_cal_capture.sdc``) and
  its timing models at ss and ff, beside those of func_a, func_b and shift. In capture
  ``scan_en`` is an input of ``scan_clk`` with the same budgets as the other inputs, and every
  path between the ``cal_clk``, hclk and ``rc_clk`` trees is timed.
* The section Scan gives the test procedure: tester timing, entry by a functional reset, load,
  capture, unload and exit, and the one load rule (``read_pending`` at 0). With that procedure a
  capture loads no unknown value.
* In r29 sign-off's worst hold slack is +0.022 ns at ff, on the ``dec_q`` input budget in shift
  and capture (+0.100 ns in r25), and +0.038 ns in func_a and func_b. The budgets are unchanged.
* Power in the workload is 112.77 mW (112.29 mW in r25), and the clock slew at tt 138.71 ps.

Release 1.3
===========

Release 1.3 was signed off in run r25 (see the README). It is a speed grade: ``clk_sa``, and
``cal_clk`` in func_a, run at 90 MHz (11.111 ns).
Nothing else changes for the chip's software. The ports, pin layers, outline, port budgets in
nanoseconds, register map, function and ID (0x5CA1_0101) are 1.2's, and a part closed at 90 MHz
also runs at 75 MHz. The figures that follow the clk_sa period (shortest pulse, switch pauses,
``gd_ready``, the ENABLE-fall refusal, resets) are given at both rates in the interface and above.
What changes for the chip:

* Clocks. The chip's PLL divider may give clk_sa at 90 MHz. clk_sb, hclk, rc_clk and scan_clk
  are unchanged, and so is the clock mux's rule. With the budgets in nanoseconds the decimators
  have 4.71 ns inside the block after their 6.0 ns, and the gain/delay receiver's 6.5 ns leave
  4.21 ns, at 90 MHz.
* Power. The workload draws 112.3 mW at 90 MHz (sign-off, tt, with the specification's 4 mW for
  each SRAM), against 99.5 mW at 75 MHz in 1.2 (r17). The worst static drop is 0.89% per rail
  (r25).
* Timing. cal_clk arrives at 2.86 to 3.41 ns at ss in func_a (2.83 to 3.38 ns in func_b), a skew
  of 0.55 ns over both edges; the Liberty models of 1.3 carry the new arrivals. The worst setup
  slack is +0.318 ns in func_a, +0.577 ns in func_b and +8.941 ns in shift, and the worst hold
  slack +0.067 ns (r25).
* Clock mux. The gated sources meet in a NOR and a NAND2 instead of an or3, so the falling edge of
  cal_clk, dec_clk and gd_clk no longer trails the rising one by 0.4 ns; the duty cycle at the
  pins is within 0.12 ns of the source's at the SRAMs.
* Pins. They stay on their edges and in their regions, and the pin placer set the north pins and
  those of the gaps anew from 1.3's netlist (north x 1,406 to 1,656 um in r25, against 1,432 to
  1,657 um in 1.2). The chip's wiring must follow 1.3's LEF
  abstract.
* Shift. Hold from registers to the functional inputs of the scan flops is not checked in shift,
  where scan_en selects SCD, so their hold buffers are gone. Capture is still not constrained.
* Spares. 1.3's layout is the base for the next change in metal only (``make base``).

Release 1.3 cannot be made from 1.2's masks. A chip takes it as a full mask set.

Release 1.2
===========

Nothing changes for the chip's software. The ports, pin shapes and layers, outline, port budgets,
register map and ID (0x5CA1_0101) are 1.1's, and so is every function at the ports. The pins stay
on their edges and in their regions, but the pin placer set the north pins and those of gaps 2
and 3 anew from 1.2's netlist: north x 1,432 to 1,657 um (1,406 to 1,458 in 1.1), gap 2 x 1,496
to 1,551 um and gap 3 x 2,037 to 2,124 um (r15 to r17). The radar-cube pins and gaps 0 and 1 keep their
spans. The chip's wiring must therefore follow 1.2's LEF abstract. What changes inside:

* Power. The workload's power (sign-off, tt, at the func_a period, with the specification's 4 mW
  for each SRAM) falls from 135.7 mW in release 1.1 (r14) to 99.5 mW in 1.2 (r17), and the worst
  static drop from 1.02% to 0.82% per rail. The chip's supply and IR budgets can count on the
  lower current, which sign-off measured on the same workload.
* Timing. The cal_clk tree is later: 2.89 to 3.42 ns at ss in 1.2 (r17) against up to 2.96 ns in
  1.1, with a skew of 0.53 ns. The port budgets count from the mean register arrival, so they
  stand as they are, and the Liberty models of 1.2 carry the new clock arrivals. The worst setup
  slack is +0.324 ns and the worst hold slack +0.066 ns (r17).
* Clock gating. 103 clock gates of the RTL hold the correlator's sums, the despreader's rows and
  sums, the RLS lanes and write record, the state snapshot, the SRAM read data and the publish
  entries, and the tree drives each bank's registers through copies of its gate at the leaves.
  The gates' test enable is ``scan_en``, so shift clocks every flop, and the ten chains stay
  balanced.
* Scan. The two abort-cause flops of 1.1, which sat on spare flops outside the chains, are
  ordinary scan flops in 1.2, and the spare flops of 1.2's base are scan flops in the chains.
* Spares. 1.2's layout is the base for the next change in metal only, with 17 clusters of spares
  and 492 points of two spare buffers, each register within its own reach of a point.

Release 1.2 cannot be made from 1.1's masks. A chip takes it as a full mask set.

Release 1.1
===========

Only two things change for the chip's software and none for its wiring:

* ID reads 0x5CA1_0101, where the base layout reads 0x5CA1_0100. Bits 7:0 are the metal revision,
  each bit the HI or LO output of a tie cell of its own.
* STATUS[7:6] gives the cause of the last aborted frame: 0 none since the core reset, 1 an early
  ``dec_sof``, 2 ENABLE low, 3 a clock switch. A clock switch wins over ENABLE low, which wins over
  an early ``dec_sof``, and only the core reset clears the field. The Sumbawa-CAL interface gives
  the full rule.

The ports, pin shapes, outline and LEF abstract are those of the base layout, and the hand-off
views in ``build/views/`` are 1.1's. Against its base layout, release 1.1 changed the masks mcon,
met1, via, met2, via2 and met3 and no other: the frozen check of sign-off found no cell added,
removed, moved or resized, 38 nets rerouted, and met4, via4 and met5 unchanged. The base is not
r12's layout. The spare buffer points were added to it after release 1.1 failed on r12's spares
(r13), so its cells and every mask differ from r12's, and no chip has its masks yet. A chip
therefore takes release 1.1 as a full mask set, and a later change in metal only can be made on
its base. Release 1.0 (r11) has no spare cells, so 1.1 cannot be made on 1.0's masks either.

In release 1.1 the two abort-cause flops sit on spare flops, which are not scan flops and are in
no scan chain, so scan test neither sets nor observes them or the 16 gates between them and
STATUS[7:6]. The ten chains and their 12,072 flops are those of its base.

Placement
=========

The block is placed unrotated (orientation N), long axis west to east, so that its pins face the
neighbours in the order of the data flow. A mirrored or rotated placement would put the radar-cube
pins on the wrong sides and has not been checked. The core is ``core_width`` x ``core_height``
rounded down to whole sites (0.46 um) and rows (2.72 um), and the margin ``core_margin`` is rounded
up to whole sites and rows on each side.

=====================  ======================  ================================
Outline (r11)          Size um                 Made of
=====================  ======================  ================================
Die                    2,589.34 x 1,294.72     5,629 sites x 476 rows
Core                   2,558.98 x 1,262.08     5,563 sites x 464 rows
Margin                 15.18 west and east,    33 sites, 6 rows
                       16.32 north and south
=====================  ======================  ================================

The three correlation SRAMs stand along the north edge of the core and the five state SRAMs along
the south edge, and the logic runs in the band between them. The block's signals use met1 to
met5 and its grid uses met4 and met5, so the chip must not route over it. The LEF abstract carries
the obstructions. To keep the block's met2 and met3 pins on the chip's routing tracks, put its
origin on a multiple of 0.46 um in x and 2.72 um in y.

Pins
====

Signal pins sit on met2 on the north and south edges and on met3 on the west and east edges. The
north pins are in the pocket between the second and third correlation SRAMs, and the south pins in
the four gaps between the state SRAMs (gap 0 lies between state SRAMs 0 and 1, counted from the
west). The LEF abstract gives the exact position of each pin, and the spans below are r11's, in die
coordinates.

=======  =====  ==================================================  =================
Edge     Layer  Pins                                                Span (r11) um
=======  =====  ==================================================  =================
North    met2   cal_clk_sel, clk_sa, clk_sb, dec_clk, dec_i,        x 1,406 to 1,458
                dec_q, dec_sof, dec_valid, in this order from the
                west
West     met3   rc_in[0] (bottom) to rc_in[143] (top)               y 500.8 to 857.1
East     met3   rc_out[0] to rc_out[143], level with rc_in          y 500.8 to 857.1
South    met2   scan_in, scan_out (gap 0)                           x 419 to 553
South    met2   hclk, hresetn and the AHB-Lite ports (gap 1)        x 960 to 1,090
South    met2   rc_clk, scan_clk, scan_en, cal_rst_n, scan_mode     x 1,496 to 1,630
                (gap 2)
South    met2   gd_data, gd_ready, gd_valid, gd_clk (gap 3)         x 2,037 to 2,101
West,    met5   VDD and VSS, at both ends of every met5 strap       see Power
east
=======  =====  ==================================================  =================

The 144 bits of the radar-cube bus are spread over the height of the logic band, 2.04 to 2.72 um
apart. Both pass-through ranks sit at the centre of the band, so each bit runs more than a
millimetre inside the block on its way in and again on its way out.

Power
=====

The block has one supply, VDD and VSS at 1.8 V nominal, and no other supply pin. The grid has met1
rails under the standard-cell rows, vertical met4 straps (1.6 um wide, 54.4 um pitch) and
horizontal met5 straps (1.6 um wide, 27.2 um pitch per net, VDD and VSS 13.6 um apart). Over the
state row, where the SRAMs' own met4 rings run west to east, met5 has only two pairs of straps, one
over the bottom bars of those rings and one over the top bars. In r11 that gives 30 straps of VDD,
from y = 22.0 um to y = 1,256.3 um, and 31 of VSS, from y = 18.6 um to y = 1,269.9 um (strap
centres).

Every met5 strap ends at the west and east die edges in a 1.6 x 1.6 um pin, so VDD has 60 pin
shapes and VSS 62, and the north and south edges have none. The chip's grid must meet all of them,
for example with chip met5 straps that run up to each pin on both sides, or with a met4 column along
each edge of the block that takes a short met5 stub to each pin. The block's IR figures were made
with all pins of a net fed at one voltage, so a chip grid that feeds one side more weakly than
the other moves the block's worst point toward that side and deepens it.

Static IR drop
--------------

The specification allows 3% per rail from the chip's supply to any cell of the block. The drop of
the chip's grid and the drop inside the block add, so the block gets 1.5% (27 mV) per rail from its
strap pins and the chip's grid the other 1.5% (Sumbawa-CAL specification, Power grid). Sign-off
measured the block's part at the typical corner (tt_025C_1v80), with the activity of the
testbench's sustained workload (136.5 mW in all) and 4 mW assumed for each SRAM. The worst point
of both rails is at state SRAM 2, in the middle of the south row, the place farthest from both pin
edges.

=====  ================  ================  ==========================
Rail   Block's share     Block (r11)       Left for the chip's grid
=====  ================  ================  ==========================
VDD    1.5% (27.0 mV)    1.01% (18.1 mV)   1.5% (27.0 mV)
VSS    1.5% (27.0 mV)    1.01% (18.1 mV)   1.5% (27.0 mV)
=====  ================  ================  ==========================

The block stays 8.9 mV under its share on each rail. The chip's grid must hold its own drop, from
its supply to the block's pins, to 27 mV on each rail, with the block drawing about 76 mA (136.5 mW
at 1.8 V) spread over its pins. Sign-off holds the block to the whole 3%, which it passes, so the
comparison with the 1.5% share is made here and not by sign-off. The SRAM figure is assumed and not
taken from a power model, so the block's part is an estimate.

Clocks
======

The chip provides five clocks and one asynchronous select. The constraints take each clock with a
50% duty cycle. The block was closed with a setup uncertainty of 3% of each period and 50 ps for
hold, so source jitter beyond that comes out of the port budgets. On clk_sa, and on ``cal_clk`` in
func_a, the setup uncertainty stays at 0.40 ns in the 90 MHz grade, which is 3.6% of the period.

===========  =================================  =====================  ===============================
Pin          Source                             Period                 Rule
===========  =================================  =====================  ===============================
clk_sa       PLL divider, wideband profile      13.333 ns (75 MHz)     Runs at all times
                                                or 11.111 ns (90 MHz)
clk_sb       PLL divider, long-range profile    20 ns                  Runs at all times, from its
                                                                       own divider
hclk         AHB fabric                         20 ns                  Runs in operation and
                                                                       whenever ``cal_rst_n`` is low
rc_clk       DSP bus                            10 ns                  Clocks the pass-through only
scan_clk     tester                             40 ns                  Held low outside scan test
cal_clk_sel  chirp profile select               async                  0 for clk_sa, 1 for clk_sb
===========  =================================  =====================  ===============================

clk_sa and clk_sb meet only inside the glitch-free clock mux, which makes ``cal_clk`` for the core
and all eight SRAMs. Both must run whichever is selected, because the mux hands over between them
through flops in both domains and a reset moves ``cal_clk`` back to clk_sa by the same handshake. A
stopped source stalls a switch or a reset and stops ``cal_clk`` with it. 50 MHz is not a whole
fraction of 75 MHz or of 90 MHz, so clk_sb cannot be made from clk_sa by an enable. hclk must run
during a ``cal_rst_n`` because the configuration registers are hclk flops that the core reset
clears synchronously.

``cal_clk_sel`` may change at any time. A level held for 300 ns or more is always followed, and a
shorter pulse either switches the clock or does not, without a glitch in either case. A switch
aborts the frame being captured and stops ``cal_clk`` for a few periods of the new clock
(Sumbawa-CAL interface, Clocks seen at the ports).

Forwarded clocks
----------------

``dec_clk`` (north) and ``gd_clk`` (south) are ``cal_clk`` taken from the block's tree. The
decimators must launch their samples on ``dec_clk``, and the gain and delay receiver must take
``gd_valid`` and ``gd_data`` and launch ``gd_ready`` on ``gd_clk``. Neither neighbour may use its
own copy of clk_sa or clk_sb for these ports, because only the forwarded clocks pause with the
core during a switch. Route each forwarded clock with its data bus. The neighbours must expect the
following:

* both clocks stay low during a switch, for the times in the table below, and then run at the new
  rate;
* both carry ``scan_clk`` in scan test;
* a ``cal_rst_n`` alone moves both to clk_sa, whatever ``cal_clk_sel`` is, and after the release
  they return to clk_sb when it is selected, so in the long range profile the decimators run at
  the clk_sa rate from the start of the reset until clk_sb returns, with a pause at each end (the
  core takes no sample then);
* at power-up, before the first ``cal_rst_n`` has settled the mux, both can carry short pulses, so
  the neighbours must stay in reset until ``cal_rst_n`` has been released.

===========================================  ===============  ===============
``dec_clk`` and ``gd_clk``                   clk_sa 75 MHz    clk_sa 90 MHz
===========================================  ===============  ===============
Shortest high or low phase                   6.667 ns         5.556 ns
Low in a switch from clk_sa to clk_sb        53.3 to 73.3 ns  54.4 to 74.4 ns
Low in a switch from clk_sb to clk_sa        30.0 to 43.3 ns  23.3 to 34.4 ns
On clk_sa after ``cal_rst_n`` falls          within 126.7 ns  within 108.9 ns
Back on clk_sb after ``cal_rst_n`` rises     within 160 ns    within 147 ns
===========================================  ===============  ===============

The last row applies when ``cal_clk_sel`` is 1 at the release, and Bring-up below gives its
parts.

At the chip level ``dec_clk`` and ``gd_clk`` are generated clocks of clk_sa in func_a and of clk_sb
in func_b, and the neighbours' ports are timed against them. For example, in func_a with the block
instance ``u_cal``:

.. code-block:: tcl

   create_generated_clock -name dec_clk -source [get_pins u_cal/clk_sa] -divide_by 1 \
       [get_pins u_cal/dec_clk]
   create_generated_clock -name gd_clk -source [get_pins u_cal/clk_sa] -divide_by 1 \
       [get_pins u_cal/gd_clk]

Insertion delay
---------------

The ``cal_clk`` tree, mux included, is built to an insertion delay of at most 3.5 ns and a skew of
at most 0.6 ns in both functional modes, and the ``rc_clk`` tree to 3.0 ns and 0.5 ns. The chip's
tree must balance the block's ``rc_clk`` and hclk pins against the DSP's and the fabric's
registers with the block's insertion delay, because the budgets of those ports count from the
clock at the block's port registers. The block's Liberty views count from its clock pins and so
include these latencies.

=================================================  ======  ======  ======
Mean insertion, clock pin to port registers (r11)  ss ns   tt ns   ff ns
=================================================  ======  ======  ======
rc_clk                                             2.07    1.14    0.75
hclk                                               1.52    0.83    0.54
cal_clk from clk_sa                                2.83    1.55    1.02
=================================================  ======  ======  ======

Over all its registers the ``cal_clk`` tree gives 2.50 to 3.09 ns at ss from clk_sa (2.50 to
3.08 ns from clk_sb), a skew of 0.58 ns in both modes, and ``rc_clk`` 1.84 to 2.17 ns (skew
0.33 ns), with the 5% derates. The forwarded clocks reach their pins at 2.87 ns (``dec_clk``) and
2.86 ns (``gd_clk``) from clk_sa at ss, against a mean of 2.94 ns at the core's registers. These
figures are the flow's clock report of the final database.

Timing modes
------------

The block is closed in four modes from one routed database, and the hand-off includes each mode's
SDC. Capture is the project's own test mode beside the specification's three. The timer cannot
see through the latch of a clock gate, so each mode also holds the output of the idle source's
gate at 0.

=======  =========  =======  ========  =====================  =================================
Mode     scan_mode  scan_en  scan_clk  Gate held at 0         Clocks
=======  =========  =======  ========  =====================  =================================
func_a   0          0        0         clk_sb                 clk_sa, clk_sb, hclk, rc_clk,
                                                              cal_clk from clk_sa, dec_clk,
                                                              gd_clk
func_b   0          0        0         clk_sa                 clk_sa, clk_sb, hclk, rc_clk,
                                                              cal_clk from clk_sb, dec_clk,
                                                              gd_clk
shift    1          1        clock     clk_sa and clk_sb      scan_clk at the cal_clk, hclk and
                                                              rc_clk roots, clk_sa and clk_sb
                                                              for the mux flops
capture  1          timed    clock     clk_sa and clk_sb      as in shift, with scan_en an input
                                                              of scan_clk
=======  =========  =======  ========  =====================  =================================

Setup is signed off at ss_100C_1v60 with 5% on-chip variation, and hold at ss_100C_1v60 and
ff_n40C_1v95.

Port budgets
============

Budgets are stated in the receiver's terms. For an input, the figures say when the neighbour's data
is valid after the clock edge, and for an output they are the setup and hold that the neighbour
needs, its wire and clock tree included. An output's hold is therefore a negative minimum output
delay in the SDC. The block was timed with a sky130_fd_sc_hd__buf_4 driving each input and 10 fF
on each output, so the chip should place a buffer close to each pin or time the real load with the
block's Liberty view.

================================  =====  =================  =======================================
Ports                             Edge   Clock reference    Budget
================================  =====  =================  =======================================
rc_in[143:0]                      west   rc_clk at the      valid 0.8 to 5.0 ns after the edge
                                         port registers
rc_out[143:0]                     east   rc_clk at the      neighbour setup 4.5 ns, hold 0.2 ns
                                         port registers
dec_valid, dec_sof, dec_i, dec_q  north  dec_clk pin        valid 0.5 to 6.0 ns after the edge
gd_valid, gd_data[63:0]           south  gd_clk pin         neighbour setup 6.5 ns, hold 0.3 ns
gd_ready                          south  gd_clk pin         valid by half the period (6.67 ns in
                                                            func_a at 75 MHz, 5.56 ns at 90 MHz,
                                                            10 ns in func_b), hold 0
AHB-Lite inputs                   south  hclk at the        valid 0 to 9.0 ns after the edge
                                         port registers
hrdata, hreadyout, hresp          south  hclk at the        neighbour setup 10.0 ns, hold 0.3 ns
                                         port registers
hresetn                           south  hclk at the        valid by 10.0 ns, hold 0
                                         port registers
cal_clk_sel, cal_rst_n            N, S   asynchronous       reach their synchronizers within one
                                                            clk_sa period of the pin (13.333 ns,
                                                            or 11.111 ns at 90 MHz)
scan_in, scan_out                 south  cal_clk, or        half the period each side
                                         scan_clk in shift
================================  =====  =================  =======================================

In shift every data port is timed at half the ``scan_clk`` period (20 ns) on each side of the
``scan_clk`` edge. The rc bus passes through in exactly two ``rc_clk`` cycles, pin to pin, and the
far neighbour may count on that latency.

Two examples show how the neighbours' delays fit. A decimator whose flops see ``dec_clk``
1.0 ns after the block's pin, with a clock-to-output of 0.4 to 0.6 ns and a wire of 0.5 to 1.2 ns
back to the block, delivers its samples 1.9 to 2.8 ns after the edge at the pin, inside 0.5 to
6.0 ns. A gain and delay receiver whose flops see ``gd_clk`` 1.0 ns after the block's pin, with a
data wire of 0.8 ns and flops of 0.1 ns setup and 0.05 ns hold, needs 0.8 - 1.0 + 0.1 = -0.1 ns
of setup at the pin, well inside 6.5 ns, and 1.0 - 0.8 + 0.05 = 0.25 ns of hold, just inside
0.3 ns. The receiver's clock tree from ``gd_clk`` must therefore not lag its data wire by more
than 0.3 ns less its flop hold.

The hand-off timing reports of r11 give these margins on the tightest ports:

=========================  ======  ==============  ==========
Port (r11)                 Check   Mode, corner    Slack ns
=========================  ======  ==============  ==========
``scan_in[9]``             setup   func_a, ss      +0.043
``scan_out[8]``            setup   func_a, ss      +0.116
``rc_in[22]``              setup   func_a, ss      +0.420
``rc_out[95]``             setup   func_a, ss      +0.966
``hrdata[16]``             hold    func_a, ff      +0.175
``gd_data[53]``            hold    func_a, ff      +0.187
=========================  ======  ==============  ==========

The chain ends are timed in the functional modes too, against ``cal_clk`` at half its period, and
in func_a they are the tightest ports. In func_b the hold figures are the same, and so are the
setup figures of the ``rc_clk`` and hclk ports.

Resets
======

Both resets are active low.

==============  ====================  ==============  ===========================================
Reset           Release               Minimum length  Clears
==============  ====================  ==============  ===========================================
``cal_rst_n``   asynchronous          240 ns          The core, the configuration and ENABLE, and
                                                      the clock mux's request. ``cal_clk`` keeps
                                                      running and ends on clk_sa. The filter
                                                      records in the SRAMs are kept.
``hresetn``     synchronous to hclk   20 ns           The AHB slave only. A calibration in
                                                      progress goes on.
==============  ====================  ==============  ===========================================

``cal_rst_n`` counts its length with clk_sa, clk_sb and hclk running, and at power-up from the time
that all three run. The 240 ns apply at either rate (18 clk_sa periods at 75 MHz). They cover the
longest job of the reset, which is to bring ``cal_clk`` back to clk_sa from any phase of a switch,
with a margin over the bound of 126.7 ns (108.9 ns at 90 MHz) that the specification derives.
``hresetn`` needs one hclk period, so that an hclk edge sees it low. The slave takes it at hclk
edges and takes a transfer in the first hclk cycle after release, so the fabric must release it
synchronously to hclk. The pass-through has no reset, and no reset of the block
changes ``rc_out``.

Either reset can be asserted alone or with the other at any time. A ``cal_rst_n`` alone loses the
frames in flight and in the store, and the slave answers core accesses with ERROR until the core
has left reset. An ``hresetn`` alone returns the slave to idle and leaves the core, the
configuration and the gd port running. The full outcome, including transfers in flight, is in the
Sumbawa-CAL interface, section Resets.

Bring-up
--------

1. Start clk_sa, clk_sb and hclk with ``cal_rst_n`` and ``hresetn`` low, ``scan_mode``,
   ``scan_en`` and ``scan_clk`` low, and ``cal_clk_sel`` at the profile wanted. Hold the
   decimators and the gain and delay receiver in reset.
2. Release ``hresetn`` and ``cal_rst_n`` after their minimum lengths. ``cal_clk`` runs from
   clk_sa, and the core leaves reset two ``cal_clk`` edges later (26.7 ns, or 22.2 ns at 90 MHz).
   If ``cal_clk_sel`` is 1, ``cal_clk`` moves to clk_sb about 140 to 160 ns after the release
   (127 to 147 ns at 90 MHz), which is four clk_sa edges for the mux to leave reset, two more to
   close the clk_sa gate, then three to four clk_sb periods. Release the neighbours.
3. Read ID (0x5CA1_0100 in the base layout, 0x5CA1_0101 from release 1.1) and CAPABILITY, which
   gives the number of filter lanes. Until the core has left reset, a read of STATUS ends with
   ERROR, so software polls it until it answers OKAY.
4. Write the configuration (CHIRP_LEN, TONE1_STEP, TONE2_STEP, RLS_CFG, RLS_P0, R_MIN).
5. Write CTRL with RESTART = 1. This writes every filter record to its start values. It must come
   before the first ENABLE, because the state SRAMs hold unknown values after power-up. Wait until
   STATUS.busy reads 0 (the clear takes 192 ``cal_clk`` cycles).
6. Write CTRL with ENABLE = 1. The next ``dec_sof`` starts a frame, and 192 gain and delay words
   follow on the gd port after each frame.

To change the configuration, write ENABLE = 0, wait until STATUS.busy reads 0, write the registers
and set ENABLE again. Configuration writes while the core is enabled or busy end with ERROR. If
ENABLE was set and cleared again before the core had returned the first fall, as happens while the
core is busy, a configuration write can still end with ERROR for up to 6 hclk cycles after
STATUS.busy reads 0 in func_b (5 in func_a at 75 MHz and 4 at 90 MHz), and is then repeated. The
count runs from the hclk edge that ends the STATUS read to the end of the ERROR response. After a
``cal_rst_n`` alone, the configuration and ENABLE are back at their reset values and must be written
again. The filter records survive that reset, but a restart is needed if the reset came during a
clear.

Scan
====

The block has ten scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location after
placement. Lockup latches join the segments of a chain that run on different clock trees. The clock
mux's flops and the reset synchronizers are on no chain. The plan's Scan test section gives the
reasons for the rules below.

===============  ===========  ==============
Chains (r25)     Flops each   Lockup latches
===============  ===========  ==============
0 to 4, 6, 7     1,221        0
5                1,221        3
8 and 9          1,220        0
===============  ===========  ==============

The chains hold 12,208 flops in all. Their order is the chain list that placement writes, and the
final netlist gives each flop under the same name. Shift and capture are both signed-off modes, at
ss with 5% on-chip variation for setup and at ss and ff for hold.

============  ==========================  ========================================================
Pin           Load and unload (shift)     Capture cycle
============  ==========================  ========================================================
scan_mode     1                           1
scan_en       1                           0, falling after the last load edge and rising after
                                          the capture edge
scan_clk      40 ns                       one rising edge
hresetn       1, because it resets the    1
              AHB slave
cal_rst_n     1                           1
cal_clk_sel   0                           0
clk_sa,       running, or stopped low     running, or stopped low
clk_sb
hclk, rc_clk  low                         low
other inputs  held                        held at the pattern's values
============  ==========================  ========================================================

Every input, ``scan_en`` included, changes between 5 and 20 ns after the rising edge of
``scan_clk`` at its pin, and ``scan_out`` and the other outputs are strobed in the 20 ns before
the next edge. The constraints count the same budgets from the edge at the block's registers, 0 to
20 ns after it (see Port budgets). A source that the tester stops must be stopped low, after at
least one low phase with ``scan_mode`` high, because a source stopped high keeps ``cal_clk`` high.
hclk and ``rc_clk`` are stopped low before ``scan_mode`` rises and stay low until after it falls,
since their clock muxes are plain muxes.

A test session runs as follows.

1. With ``scan_mode`` low, clk_sa and clk_sb running and ``cal_clk_sel`` at 0, pulse
   ``cal_rst_n`` as in Bring-up. Stop hclk and ``rc_clk`` low, and raise ``scan_mode`` at least
   160 ns after the release, with ``hresetn`` and ``cal_rst_n`` high. The clock mux then rests on clk_sa with its request low.
2. With ``scan_en`` at 1, shift the first pattern in: 1,221 ``scan_clk`` edges.
3. Drop ``scan_en``, give one capture edge, and raise ``scan_en``.
4. Shift 1,221 edges, comparing ``scan_out`` with the expected unload while the next pattern goes
   in, and go back to step 3 for each pattern.
5. Shift in zeros with the last unload, so that no SRAM wrapper holds a request. Assert
   ``cal_rst_n`` and ``hresetn``, hold the neighbours in reset, drop ``scan_mode``, and bring the
   block up again from step 1 of Bring-up, restart included.

The SRAMs are deselected in scan mode and are neither read nor written. Their read data is
unknown to the tester, and each wrapper's read data register takes it at a capture only when its
loaded ``read_pending`` flop is 1, so pattern generation loads 0 into the eight ``read_pending``
flops. With the entry of step 1 and that rule, a capture loads no unknown value into a scan flop.
Without the reset of step 1, the core's synchronizer of ``clk_req_b``
(``u_intake.u_request_sync.meta``) must be masked. Scan cannot reach the asynchronous reset
network, the first two flops of each reset synchronizer, the clock mux's flops, the functional input of
``read_pending`` or the SRAM arrays, and the block has no memory BIST. No test patterns have been
made for the block, so its fault coverage is not known.

The chains pass through the output flops, so ``rc_out``, ``gd_valid``, ``gd_data`` and the AHB
outputs toggle while shifting, and the neighbours must ignore them. ``make scan_shift`` shifts every
chain of the final netlist, and ``make scan_capture`` loads, captures and unloads them against an
unload computed from the netlist's cell functions, without delays and with the layout's delays at
ss and ff.

SRAM models
===========

The SRAMs come with a typical Liberty view only (tt, 1.8 V, 25 C). We time them at ss and ff with a
10% derate on their cell delays, while the kit's standard cells are about three times as slow at ss
as at ff (3.15 times on the read path below). Every figure at ss or ff on a path through an SRAM is
therefore an estimate. The block's port paths start or end at registers near the pins and do not
pass through an SRAM, so the port budgets above do not rest on the SRAM models, but the block's
internal margins do.

``make sram_paths`` reports those margins, and ``make handoff`` runs it. It times the final
database with its extracted parasitics, one mode and corner a session like the timing reports, in
func_a, func_b and shift at ss and ff. For each of the eight SRAMs it gives the worst setup and
hold slack of the paths into port 0 (address, data, mask and control pins) and out of the read
data, each with the register at the other end. The mask pins are tied high and have no path, and
neither has ``csb0`` in shift, where ``scan_mode`` holds it. The target fails if a report is
missing, if it lacks a group or check of an SRAM that the final netlist contains, or if it holds a
line that cannot be read, and ``sram_paths_selftest`` shows it failing on a report without one
SRAM. The SRAMs are numbered from the west in both rows, as in their instance names
(``u_store.word_slice[i]`` and ``u_state.gen_macro[i]``). On r14 (commit 0c8009f, release 1.1)
the worst slacks over the three modes are these, in ns:

======================  ========  ========  =======  =======
Into the pins (r14)     Setup ss  Setup ff  Hold ss  Hold ff
======================  ========  ========  =======  =======
Correlation SRAM 0      11.101    12.272    0.482    0.162
Correlation SRAM 1      10.537    12.076    0.468    0.152
Correlation SRAM 2      9.783     11.821    0.683    0.232
State SRAM 0            6.596     10.804    0.650    0.216
State SRAM 1            9.792     11.834    0.514    0.156
State SRAM 2            11.094    12.231    0.592    0.186
State SRAM 3            11.278    12.344    0.635    0.209
State SRAM 4            10.628    12.127    0.567    0.191
======================  ========  ========  =======  =======

======================  ========  ========  =======  =======
Out of read data (r14)  Setup ss  Setup ff  Hold ss  Hold ff
======================  ========  ========  =======  =======
Correlation SRAM 0      3.948     5.252     7.645    7.142
Correlation SRAM 1      3.112     4.987     8.009    7.281
Correlation SRAM 2      1.336     4.381     8.517    7.491
State SRAM 0            3.178     5.025     8.037    7.311
State SRAM 1            3.234     5.023     8.046    7.307
State SRAM 2            3.883     5.234     7.654    7.129
State SRAM 3            4.079     5.328     7.610    7.114
State SRAM 4            3.016     4.963     7.907    7.233
======================  ========  ========  =======  =======

Every least setup slack is in func_a, the mode with the shortest ``cal_clk`` period. The most
exposed paths are the read data of correlation SRAM 2 (``dout0[31]``) into its read register, with
1.336 ns of setup slack at ss, and the write data register of correlation SRAM 1 into ``din0[0]``,
with 0.152 ns of hold slack at ff. The read data leaves the macro after the falling edge and has
half a period less than the paths into the pins, which is why its setup slack is the smaller. On
release 1.0's layout (r11) the same two columns gave 0.991 ns and 0.158 ns, and on r13 1.903 ns
and 0.102 ns. The base layout was placed and routed again for the spare buffer points, so these
margins moved with it.

The same Liberty limits slews on the SRAM address and mask pins to 0.04 ns, which no cell of the
kit meets, and these pins are held to 0.5 ns instead, the limit that the Liberty gives the SRAMs'
other inputs. The power and IR figures take an assumed 4 mW for each SRAM. The layout reads a copy
of the SRAM LEF that gives each SRAM input an antenna gate area. A chip that gets real ss and ff
views of the SRAMs should time the block again with them.

Open items
==========

* Global routing of the base ends with 242 tracks of overflow over the adjusted capacity (314 in
  r12, 1,441 in r11), in the logic band. Detailed routing ends with no violation.
* The ``cal_clk`` skew is 0.51 ns in r14 (0.58 ns in r11), inside the specification's 0.6 ns.
* The abort-cause flops of release 1.1 are in no scan chain (Release 1.1).
* A spare buffer point lies within 110 um of every register, but a drive-1 register that already
  drives a long net reaches less than that, so a later change that reads such a register far from
  a cluster may find no buffer in reach. The metal stage then stops and names the net.
* Mutant survivor 9 (``u_clock_mux.u_reset_b.meta`` without its reset) is covered by a directed
  test in ``test=reset_cal``, but no proof shows that no legal input can reveal it.
* The CORDIC mutant (``rtl/publish_cordic.sv`` line 96, survivor 2 of the earlier draw and 1 in
  r11's) is proved equivalent by the equivalence check on its module, but sign-off does not read
  that proof and still lists it as a survivor.
* Every figure that touches the SRAMs rests on their typical-only models and is an estimate
  (SRAM models).
* No pattern generation has been run on the block, so its fault coverage is not known. The exit
  from scan mode is not simulated.

Hand-off views
==============

``make handoff`` builds every view from the final database, reads each one back the way the chip
will, and fails if any check fails. ``make signoff`` builds the same views. Everything lands in
``build/views/``, and nothing there is committed.

=========================  ===================  ==================================================
View                       Make target          File in ``build/views/``
=========================  ===================  ==================================================
Routed GDS                 ``gds``              ``sumbawa_cal.gds``
LEF abstract               ``views``            ``sumbawa_cal.lef``
Netlist with scan          ``views``            ``sumbawa_cal.v``
Netlist with supplies      ``views``            ``sumbawa_cal_power.v``
SPEF, max, nom, min RC     ``views``            ``sumbawa_cal_ss.spef``, ``_tt.spef``, ``_ff.spef``
SDC as timed in the block  ``views``            ``sumbawa_cal_MODE.sdc``
SDC at the boundary        ``views``            ``sumbawa_cal_MODE_CORNER.sdc``
Liberty model              ``views``            ``sumbawa_cal_MODE_CORNER.lib``
Timing reports             ``timing_reports``   ``timing/setup_MODE_ss.rpt``, ``timing/hold_MODE_CORNER.rpt``,
                                                ``timing/summary.txt``
SRAM path reports          ``sram_paths``       ``timing/sram_paths.txt``,
                                                ``timing/sram_paths_MODE_CORNER.txt``
Clock report               ``clock_report``     ``clock_report.txt``
Switch-test log            ``switch_test``      ``switch_test.log``
Checks of the views        ``check_views``      ``check/``
=========================  ===================  ==================================================

MODE is func_a, func_b or shift and CORNER is ss (ss_100C_1v60 with max RC) or ff (ff_n40C_1v95
with min RC). The LEF obstructs every layer from li1 to met5 over the whole die, and its supply
pins are the last 1.6 um of each met5 strap at the west and east edges. The netlist with supplies
holds the tap and decap cells for the chip's LVS and leaves out the fill cells, which contain no
devices.

Each Liberty model was written from one mode at one corner, in a session of its own, so a fast
model never carries slow clock-to-output delays. Read a model with the boundary SDC of the same
name. That file names only ports. Where a budget of ours counts from the clock at our registers
(radar-cube bus, AHB, scan), the SDC counts it from the clock port instead and adds that corner's
clock arrival at the reference register, so the ss and ff files differ in those delays. Keep the
5% derates that the file sets. The models' delay arcs are nominal, and without the derates the
output slacks come out up to 0.4 ns too good.

A model cannot give credit for the clock tree that a launching register shares with our reference
register or with ``dec_clk`` and ``gd_clk``. At the chip level the model is therefore pessimistic
against our flat timing by that credit. On the r11 layout it is largest at ss on the ``gd_*``
outputs (0.20 ns of hold) and on ``dec_*`` and the AHB outputs (0.15 ns of setup), and at ff on the
``gd_*`` outputs (0.07 ns of hold). The bound on ``cal_clk_sel`` and ``cal_rst_n`` goes the other
way. It ignores clock latency, but the model's setup arcs have already taken off the latency of the
synchronizers' clock, so the model is optimistic there by 0.31 ns at ss and 0.12 ns at ff, against
10.9 ns of slack at ss.

``check_views`` makes three checks, each shown to fail on a bad input by ``views_selftest``:

* The LEF against the GDS: the outline, every pin on a pin shape of its layer with its label, every
  GDS pin in the LEF, a supply pin on every met5 strap end, and the drawn metal under the
  obstructions. A LEF with one pin moved by 2 um fails it.
* Each model in a chip-level wrapper that passes every port through, read with its boundary SDC.
  The worst setup and hold slack of every port group must match the flat timing of that mode and
  corner within 30 ps, once the flat timing takes no reconvergence credit. Only the two differences
  above on ``cal_clk_sel`` and ``cal_rst_n`` are accepted, as listed in ``flow/view_differences.txt``.
  The ff model compared at ss fails it.
* Each SPEF read onto the netlist with scan, where every net with a load must carry parasitics. A
  SPEF with one net removed fails it.

On r11 the LEF check found 509 signal pins and 122 supply strap ends on their GDS shapes with no
fault. Each of the six models agreed with the flat timing within 30 ps on every port group but the
listed ``select_reset`` setup, and the three SPEF files left no net with a load without
parasitics (79,341 nets). Each self-test failed on its bad input, as it must.

The timing reports come from the final database and its extracted parasitics, one mode and corner
at a time: setup at ss, hold at ss and ff, and the three worst paths of every clock group and of
the port groups ``rc_in``, ``rc_out``, ``dec_in``, ``gd_out``, ``gd_ready``, ``ahb_in``,
``ahb_out``, ``hresetn``, ``scan_in``, ``scan_out`` and ``select_reset``. The sign-off command
extracts and times the layout again on its own, so its figures differ from these. On the r11
layout its worst setup slack in func_a is 0.104 ns against 0.043 ns here, and its worst hold
slack in shift at ff is 0.044 ns against 0.051 ns here.
