Clocks and modes
================

Every core register and all eight SRAMs run on ``cal_clk``, which the clock mux takes from
``clk_sa`` or ``clk_sb``, and from ``scan_clk`` in scan shift. The AHB slave runs on ``hclk`` and the
pass-through on ``rc_clk``. Apart from ``clk_sa`` and ``clk_sb``, which meet only inside the mux, the
clocks are asynchronous to each other.

==========  ===========  =====================  =================================================
Clock       Source       Period                 Sinks
==========  ===========  =====================  =================================================
clk_sa      port         13.333 ns (75 MHz)     cal_clk in ``func_a``, the mux's own flops
                         or 11.111 ns (90 MHz)
clk_sb      port         20 ns                  cal_clk in ``func_b``, the mux's own flops
cal_clk     mux output   as source              core registers, SRAMs, cal half of the AHB slave,
                                                dec_clk, gd_clk
hclk        port         20 ns                  AHB slave and configuration registers
rc_clk      port         10 ns                  the two pass-through ranks
scan_clk    port         40 ns                  every scanned flop, in shift only
==========  ===========  =====================  =================================================

==========  =========  =======  ==========================================================
Mode        scan_mode  scan_en  cal_clk
==========  =========  =======  ==========================================================
func_a      0          0        clk_sa (cal_clk_sel held at 0)
func_b      0          0        clk_sb (cal_clk_sel held at 1)
shift       1          1        scan_clk, and scan_clk also reaches the hclk and rc_clk roots
==========  =========  =======  ==========================================================

The clock mux
-------------

Each source goes through its own integrated clock gate (``clock_gate``, the kit's
``sdlclkp``), and one OR3 cell (``u_clock_or``) joins the three gated clocks into ``cal_clk``. The
gate's latch is open while its clock is low, so an enable that changes after a rising edge only
takes effect at the next rising edge, and every pulse that leaves a gate is a whole high phase of
its source. The mux is two cells deep, which keeps the cal_clk insertion delay down.

The enables are flops in their own source's domain and are cross-coupled through two-flop
synchronizers:

.. code-block:: text

   en_a <= ~req & ~en_b_seen_in_a          (clk_sa)
   en_b <=  req_seen_in_b & ~en_a_seen_in_b (clk_sb)

so one enable rises only after the other has been seen low. ``cal_clk_sel`` is synchronized into
clk_sa and then goes into the request register ``req``, which takes a new value only when the last
switch has settled on both sides. With ``req`` = 0 that means ``en_a`` = 1 and ``en_b`` seen low,
and with ``req`` = 1 it means ``en_a`` = 0 and ``en_b`` seen high. Without this rule a select pulse of 20 to
40 ns could reverse the request after ``en_a`` fell and before ``en_b`` rose, so that both enables
rose together and ``cal_clk`` got a runt pulse. The synchronizers have no reset. The reset acts
on ``en_b``, ``en_a`` and ``req`` as described under Core reset. ``clk_req_b`` is ``req`` itself (1 means
clk_sb is requested). It is a clk_sa flop that changes only once per switch, and the core
synchronizes it to abort a frame in flight.

A switch runs as follows. The new select reaches ``req`` two to three clk_sa cycles after it
changes. The old side's enable falls at its next edge, and the pulse that starts at that edge is
the last one of the old source. Three synchronizer and enable edges later in the new domain, the
new source's gate opens. Between the rising edge of the last old pulse and the rising edge of the
first new pulse there are 3 to 4 periods of the new source, and ``cal_clk`` stays low meanwhile:

=================  ========  ================================  ===================  ============================
Switch             clk_sa    Last old rise to first new rise   cal_clk low          Select change to first pulse
=================  ========  ================================  ===================  ============================
clk_sa to clk_sb   75 MHz    3 to 4 clk_sb periods             53.3 to 73.3 ns      100 to 133 ns
clk_sa to clk_sb   90 MHz    3 to 4 clk_sb periods             54.4 to 74.4 ns      93.3 to 124.4 ns
clk_sb to clk_sa   75 MHz    3 to 4 clk_sa periods             30.0 to 43.3 ns      107 to 153 ns
clk_sb to clk_sa   90 MHz    3 to 4 clk_sa periods             23.3 to 34.4 ns      95.6 to 137.8 ns
=================  ========  ================================  ===================  ============================

The low time is the gap between the two rises less the high phase of the old clock, so a switch
to clk_sa at 90 MHz leaves ``cal_clk`` low for at least 3 x 11.111 - 10 = 23.3 ns. The switch test
of the mux (200 select changes at random phase, half of them pulses of one clk_sa period to 40 ns)
measured 53.3 to 73.3 ns and 30.0 to 43.3 ns over five seeds at 75 MHz.

These are the rules that verification holds the mux to:

* Every high phase of ``cal_clk`` is a whole high phase of one source, and every low phase is at
  least a half period of a source. No ``cal_clk`` pulse, high or low, is shorter than half a clk_sa
  period (6.667 ns at 75 MHz, 5.556 ns at 90 MHz).
* A select level that is held for 300 ns or more is always followed. A shorter pulse may cause a
  switch or not, and both outcomes are glitch-free. A pulse shorter than a clk_sa period can be
  missed altogether.
* ``clk_req_b`` changes exactly once for every switch that is made.
* With ``scan_mode`` = 1 both source gates are forced off (their enables are ANDed with
  ``~scan_mode``, and their test enables are tied low), and the scan_clk gate is enabled, so
  clk_sa and clk_sb never reach ``cal_clk`` in shift. ``scan_en`` is not a test enable of these
  gates. Entering and leaving scan mode are static changes and need not be glitch-free.

The mux flops run on clk_sa and clk_sb in every mode, so both clocks are defined in shift too. They
and every reset synchronizer stay out of the scan chains.

Forwarded clocks
----------------

``dec_clk`` (north) and ``gd_clk`` (south) are ``cal_clk`` taken from the clock tree and sent to the
decimators and to the gain and delay receiver. The decimators launch their samples on ``dec_clk``
and the receiver samples ``gd_valid`` and ``gd_data`` on ``gd_clk``, so both neighbours see exactly
the edges that the core sees. During the pause of a switch neither of them gets an edge, so no
sample is taken twice and no gain word is lost. Port budgets are stated against these pins.

Other clock roots
-----------------

``hclk`` and ``rc_clk`` pass through a ``clock_mux2`` (the kit's ``mux2``) each, which selects
``scan_clk`` while ``scan_mode`` is 1. These selects are static, so a plain mux serves.

Resets
======

There are two reset inputs, both active low. Every reset synchronizer (``reset_sync``) asserts its
output at once and releases it after two edges of its clock, and forces it inactive while
``scan_mode`` is 1. Its second output, ``edge_rst_n``, is the same reset taken through one more
flop on assertion, so it falls only just after a clock edge, and released with the first.

==================  =======  ========================  ================================================
Signal              Clock    Source                    Clears
==================  =======  ========================  ================================================
cal_rst_n           none     port                      the reset synchronizers below, at once
mux reset, clk_sb   clk_sb   reset_sync of cal_rst_n   ``en_b``, synchronously
mux reset, clk_sa   clk_sa   four-flop synchronizer    ``req`` and the rule of ``en_a``, synchronously
core_rst_n          cal_clk  reset_sync of cal_rst_n   the rest of the core, asynchronously, and the
                                                       cal half of the AHB handshakes
core_edge_rst_n     cal_clk  its ``edge_rst_n``        the state store, publish and the engine's
                                                       requests to them, just after an edge, and the
                                                       state SRAMs' selects
core reset in hclk  hclk     sync_2ff of core_rst_n    configuration and ENABLE, synchronously
hresetn             hclk     port                      the AHB slave's hclk half, through one register
                                                       at each edge, and its bus outputs
==================  =======  ========================  ================================================

Core reset
----------

When ``cal_rst_n`` falls, ``core_rst_n`` falls at once and clears the core. A reset that falls
between edges is safe wherever every register that takes a cleared output at the next edge is
cleared too. It is not where that register keeps its value through the reset: the SRAM wrappers of
the state store, whose memories keep the filter records, and the gd port, whose word can still be
taken. Those registers could take some of their sources cleared and some not. The units that feed
them (the state store, publish, and the engine's flags that request the store and publish) are
therefore cleared by ``core_edge_rst_n``, just after the first or second ``cal_clk`` edge of the
reset, and their registers change together. A state write presented in the cycle in which the
reset starts comes from registers that hold still until the next edge, so all five wrappers take
the same request. A request formed at that edge or later can mix cleared and uncleared sources, so
each wrapper deselects its macro while ``core_edge_rst_n`` is low. A macro takes its request one
edge after its wrapper, so the write presented before the reset is made in all five memories or in
none, and no later request reaches them. Flops that drive a top output (``gd_valid``,
``gd_data``) are cleared synchronously, so that no output changes between edges, one edge after
the rest of publish, so that all 65 clear at the same edge, the third after the reset starts or the
fourth. In the mux, ``en_b`` is cleared at the next clk_sb edge, which
ends a whole clk_sb pulse. The clk_sa side enters reset four clk_sa edges after ``cal_rst_n`` falls,
through a chain of four flops: ``req`` is then held at 0 and ``en_a`` follows ``en_b`` as seen in
clk_sa alone (``en_a <= ~en_b_seen_in_a``). Four edges are enough for any rise of ``en_b`` just
before the clk_sb side entered reset to be seen in clk_sa first, so the two gates are never open
together. A reset therefore switches ``cal_clk`` to clk_sa, or leaves it there, and ``cal_clk``
keeps running through the reset apart from the pause of that switch. Every mux flop reaches a
known value during the reset from any start state, so a four-state simulation from unknown values
also settles. A core synchronizer fed from a stopped
clock would never release, and an output cleared only synchronously would keep its value.

On release, the mux's request follows ``cal_clk_sel`` again four clk_sa edges later, and the core
leaves reset two ``cal_clk`` edges after ``cal_rst_n`` rises. If ``cal_clk_sel`` is 1 at release,
a switch to clk_sb follows, and the core treats it as any switch.

The configuration registers and ENABLE belong to the core. They are hclk flops that are cleared
synchronously while the core reset, seen in hclk through a ``sync_2ff``, is active. The same
synchronized signal makes the AHB slave refuse accesses that need the core. It reaches hclk two or
three hclk edges after ``cal_rst_n`` falls, so a write taken in those cycles is taken while the
configuration is not yet in reset, and the reset then clears it with the rest.

Bus reset
---------

``hresetn`` is released synchronously to hclk by the fabric, as AHB-Lite assumes, but it can fall at
any time. The slave takes it at each hclk edge in one register (``bus_reset``) and reads its
transfer state as idle while that register is set, so its control registers change only at edges.
The release is timed as an input of hclk, so the slave takes a transfer in the first cycle after
it. The two bus outputs are set at the first edge that sees ``hresetn`` low (HREADYOUT = 1, HRESP =
OKAY). The configuration, ENABLE and the stop handshake are clocked through one clock gate that is
shut while ``hresetn`` is low, unless the core is in reset, so a fall close to an edge lets a write
through to all of them or to none. A bus reset does not touch the cal half of the AHB handshakes,
the configuration, ENABLE or the core, so a calibration in progress goes on undisturbed.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Core and clocks
     - AHB slave and configuration
     - Transfer in flight
   * - cal_rst_n alone
     - The core is cleared at once, the state store and publish at the first or second
       ``cal_clk`` edge, and ``gd_valid`` and ``gd_data`` at the third or fourth. ``cal_clk``
       keeps running and ends on clk_sa. The frame in flight and the frames in the store are
       lost, and the filter records are kept. The pass-through is not affected.
     - The slave keeps answering. From at most three hclk cycles after the reset starts until at
       most three hclk cycles after ``core_rst_n`` is released, every write and every read of a
       core register or of the state window ends with ERROR, and the configuration and ENABLE are
       held at their reset values. ID, CAPABILITY, CTRL and the configuration registers can be
       read. After a reset of the minimum length ``cal_clk`` runs from clk_sa at release, so the
       core leaves reset within 26.7 ns (22.2 ns at 90 MHz) and the slave takes core accesses
       again within 90 ns of the release at either rate.
     - A core read or a restart in flight ends with ERROR, unless its answer has already reached
       the hclk side, in which case it ends with OKAY and its data.
   * - hresetn alone
     - Not affected. Frames, updates and the gd port go on.
     - The slave returns to idle, and its outputs are cleared at the next hclk edge. Configuration
       and ENABLE keep their values.
     - The transfer is abandoned (the master is in reset as well). A read or restart already
       requested is completed in the core, and its answer is dropped, so the next core access
       waits for it.
   * - both
     - As for cal_rst_n.
     - As for both above, and the first transfer after ``hresetn`` is released is taken.
     - Abandoned.

The one case left open is a bus reset that starts in the hclk cycle before the slave raises a
request. The request may or may not be raised, and either outcome is consistent, because the
transfer that asked for it is abandoned.

Minimum reset lengths
---------------------

``cal_rst_n`` must stay low for at least 240 ns at either rate (18 clk_sa periods at 75 MHz,
12 hclk periods), with clk_sa, clk_sb and hclk running. The longest job that it must finish is
the return of ``cal_clk`` to clk_sa. ``en_b`` falls within one clk_sb period of the reset's start,
and the clk_sa side enters reset within five clk_sa periods. ``en_b`` is seen low in clk_sa two
clk_sa edges after it falls, and ``en_a`` rises at the next edge, so ``cal_clk`` runs from clk_sa
again within

.. math::

   T_{sb} + 5 \, T_{sa} + 3 \, T_{sa} = 20 + 106.7 = 126.7\ \mathrm{ns} \quad \mathrm{at\ 75\ MHz}

   T_{sb} + 5 \, T_{sa} + 3 \, T_{sa} = 20 + 88.9 = 108.9\ \mathrm{ns} \quad \mathrm{at\ 90\ MHz}

of the reset's start. The mux's unit bench measured at most 80 ns over 40 resets at 75 MHz, one
started in each phase of a switch, on four seeds. The figure of 240 ns keeps a margin of about
110 ns over that bound at 75 MHz and about 130 ns at 90 MHz, which also covers the two ``cal_clk``
edges that clear the output flops.

The other jobs are shorter. Every core register is cleared asynchronously, and the output flops at
the first rising ``cal_clk`` edge, which comes at most 80 ns (four clk_sb periods, during a switch)
after the reset starts. The hclk side of the AHB slave sees the core reset within three hclk periods
(60 ns), withdraws a request in flight and clears the configuration and ENABLE at the next hclk
edge (80 ns). The withdrawal must happen before the cal half leaves reset, which is at least two
``cal_clk`` edges after ``cal_rst_n`` rises.

At power-up the same length applies, counted from the moment all three clocks run. The mux flops
start in an unknown state then, and ``cal_clk`` may carry short pulses until ``en_b`` has been
cleared and seen in clk_sa. The four-state reset check of the synthesized netlist starts every
register unknown and finds every control output known after the resets.

``hresetn`` must stay low for at least one hclk period (20 ns), so that the bus outputs see one
edge. Every other flop that it clears, on either side, is cleared asynchronously, and a bus reset
has no clock switch or core pipeline to wait for.

No port accepts a transfer while the logic behind it is in reset: the decimator samples are not
taken while the core is in reset, ``gd_valid`` is 0 from the fourth ``cal_clk`` edge of a core
reset, and the AHB slave refuses every access that
needs the core.

Register port
=============

The AHB-Lite slave answers accesses to its own registers at once and passes the rest to the core
through a four-phase request and acknowledge. Only word transfers are accepted. ``hburst`` and
``hprot`` are ignored, and ``htrans`` BUSY and IDLE get a zero-wait OKAY.

=====================================================  ==============================================
Transfer                                               Response
=====================================================  ==============================================
Read of ID, CAPABILITY, CTRL or a configuration        OKAY, no wait state (one wait state if it
register                                               directly follows a configuration write
                                                       that ended with OKAY)
Write of a configuration register                      OKAY, no wait state
Write of CTRL without RESTART                          OKAY after one wait state
Write of CTRL with RESTART = 1                         OKAY once the core has taken the restart
Read of STATUS, a counter or the state window          OKAY with its data, after the request has
                                                       crossed to cal_clk and back
Any refused transfer                                   ERROR: one cycle with HREADYOUT = 0, then one
                                                       with HREADYOUT = 1, both with HRESP = 1
=====================================================  ==============================================

A transfer is refused with ERROR if any of these holds:

* ``hsize`` is not a word, or ``haddr[1:0]`` is not 0;
* the address is not in the register map, or it is in the state window with a pair of 192 or more
  or a word above 4;
* it writes a read-only register (ID, CAPABILITY, STATUS, a counter or the state window);
* it writes a configuration register (CHIRP_LEN to R_MIN) while ENABLE is 1 or the core is busy;
* it writes any register, or reads a core register or the state window, while the core is in
  reset as seen from hclk;
* the core enters reset while it waits for the core (see the table above).

A configuration write takes effect for a read that follows it. Written values clamp into range as
the register map states, and a zero written to RLS_P0 or R_MIN is stored as 1.

ID reads 0x5CA1_01 in bits 31:8 and the metal revision in bits 7:0. Each revision bit is the HI or
LO output of a tie cell of its own (``metal_revision``), which synthesis and layout keep, so that a
release made in metal alone moves a bit with a change in met1 and its vias. The revision is 0x00
in the base layout and 0x01 in release 1.1.

The handshake
-------------

The hclk side places the address (or a restart) in static flops and then raises a request. The cal
side synchronizes the request, passes the read to the core as a one-cycle ``rd_req`` with
``rd_addr``, waits for the core's ``rd_ack``, holds the data in flops and raises its acknowledge.
The hclk side synchronizes the acknowledge, takes the data, and drops its request, and the cal side
then drops the acknowledge. A new request waits until the last acknowledge has fallen. The address
and the data are static while they cross, so only the request and the acknowledge need
synchronizers. A read takes about four hclk and four ``cal_clk`` cycles plus the core's own answer
time, and the slave inserts wait states until it is done. There is no fixed limit, because a state
window read waits for a free slot of the state store.

The cal half is cleared by the core reset alone. A bus reset lets the request in flight finish its
handshake: the core answers it, and the hclk half drops the answer, because only the transfer that
raised a request takes its answer (``req_own``). The request's address and restart flag are copied
when the request rises, so they are held for the whole handshake. The core answers every
``rd_req`` exactly once, unless it is reset first.

For a restart the cal half sends a one-cycle ``cal_restart`` pulse and acknowledges only once the
core shows busy, so that a configuration write behind the restart is refused. The core must
therefore raise ``core_busy`` after ``cal_restart`` and hold it until the restart has been carried
out.

Configuration as static values
------------------------------

The configuration registers (CHIRP_LEN, TONE1_STEP, TONE2_STEP, RLS_CFG, RLS_P0, R_MIN) are hclk
flops that the core reads directly, without synchronizers. They change only while ENABLE is 0 and
the core is idle or in reset, and the core reads them only while it is busy, so every bit is
stable for many cycles around each use. ENABLE reaches the core through a ``sync_2ff``.
``core_busy`` and the core reset reach hclk through a ``sync_2ff`` each.

Clock-domain crossings
======================

================================  =============  =============  ==========================================
Signal                            From           To             Scheme
================================  =============  =============  ==========================================
cal_clk_sel                       port           clk_sa         ``sync_2ff``, then the request register
req                               clk_sa         clk_sb         ``sync_2ff``
en_a                              clk_sa         clk_sb         ``sync_2ff``
en_b                              clk_sb         clk_sa         ``sync_2ff``
clk_req_b                         clk_sa         cal_clk        ``sync_2ff`` in the sample intake
cal_rst_n                         port           clk_sa         four-flop synchronizer
cal_rst_n                         port           clk_sb, cal    ``reset_sync``
core_rst_n                        cal_clk        hclk           ``sync_2ff``
core_busy                         cal_clk        hclk           ``sync_2ff``
ENABLE                            hclk           cal_clk        ``sync_2ff``
configuration                     hclk           cal_clk        static while used
AHB request, address, restart     hclk           cal_clk        four-phase request, ``sync_2ff``
AHB acknowledge, data             cal_clk        hclk           four-phase acknowledge, ``sync_2ff``
================================  =============  =============  ==========================================

Pass-through
============

The radar-cube bus crosses the block from ``rc_in`` (west) to ``rc_out`` (east) through two ranks
of 144 flops on ``rc_clk``. A word launched by the DSP after edge n is taken by the first rank at
edge n + 1 and leaves the second rank after edge n + 2, exactly two ``rc_clk`` cycles pin to pin,
which the far neighbour counts on. The ranks have no reset. The bus carries its own valid, which
the DSP resets, and a reset of ours that cleared ``rc_out`` between edges could write a half-cleared
word at the far end. Both ranks sit together at the middle of the band, so that the ``rc_clk`` tree
is one compact cluster. In shift ``rc_clk`` is replaced by ``scan_clk`` and the ranks are scanned
like any other flop.
