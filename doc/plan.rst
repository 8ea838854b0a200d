=========================
Sumbawa-CAL specification
=========================

Sumbawa-CAL calibrates the 12 transmit and 16 receive channels of the radar through the on-chip
loopback. Every chirp, each transmitter sends its row of a 16-chirp Hadamard code and every receiver
sees the sum of all twelve. We correlate each receiver's samples against two tones, keep one complex
sum per tone, receiver and chirp, and at frame end undo the code with a 16-point Walsh-Hadamard
transform. That gives 192 transmitter-receiver pair responses at two tones. A recursive
least-squares (RLS) filter per pair turns them into a complex gain and a gain slope, and the publish
unit sends gain and delay to channel correction. A 144-bit radar-cube write bus from the DSP also
crosses the block from west to east, through two flop ranks of ours.

The block is one flat level, ``sumbawa_cal``, on sky130hd. It runs on one core clock, ``cal_clk``,
which the glitch-free clock mux takes from ``clk_sa`` (75 MHz, wideband profile) or ``clk_sb``
(50 MHz, long-range profile), and is closed in three modes (``func_a``, ``func_b`` and ``shift``)
from one routed database.

Units and data flow
===================

===========  ===============  ===============  ====================================================
Instance     Module           Clock            Function
===========  ===============  ===============  ====================================================
u_clock_mux  cal_clock_mux    clk_sa, clk_sb   Glitch-free mux of clk_sa, clk_sb and scan_clk
u_pass       pass_through     rc_clk           Two ranks of 144 flops, rc_in to rc_out
u_intake     sample_intake    cal_clk          Sample port flops, receiver, instant and chirp count
u_nco        tone_nco         cal_clk          Two tone oscillators, one phase step per instant
u_corr       correlator       cal_clk          Two complex multiplies, 16-receiver accumulators
u_store      corr_store       cal_clk          Three 512x32 SRAMs, two banks of 256 words
u_desp       despreader       cal_clk          16-point WHT per receiver, noise weight
u_rls        rls_engine       cal_clk          RLS updates on ``LANES`` multiplier lanes
u_state      rls_state        cal_clk          Five 256x32 SRAMs, 192 records of 160 bits
u_pub        publish          cal_clk          Delay by CORDIC, 12-entry FIFO, valid/ready output
u_frame      frame_ctrl       cal_clk          Banks, despread start, restart, counters
u_ahb        ahb_regs         hclk             AHB-Lite slave, configuration, status, read-back
===========  ===============  ===============  ====================================================

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``sram_512x32``,
``sram_256x32``, ``clock_gate``, ``clock_mux2``, ``sync_2ff`` and ``reset_sync``.

The sample path never stalls. The decimators deliver one sample per cycle, receivers 0 to 15 in turn,
so the 16 samples of one instant share one tone phase. A chirp's sums are complete on its last
instant and are written to the correlation store one receiver a cycle, at the rate the samples
arrive. At frame end the despreader reads the finished bank, and the RLS updates every pair twice,
once per tone. After its second update a pair goes to the publish unit.

The sections below give the rules of each part. What is seen at the ports and in the registers is
collected in the interface specification (Sumbawa-CAL interface), which is the reference for
verification.

.. include:: plan/front.rst

.. include:: plan/rls.rst

.. include:: plan/clocks.rst

Memories
========

============================  ==================================  =====  ==============================
Store                         Macro                               Count  Organisation
============================  ==================================  =====  ==============================
Correlation store             sky130_sram_2kbyte_1rw1r_32x512_8   3      512 x 96 bits, 2 banks
RLS state                     sky130_sram_1kbyte_1rw1r_32x256_8   5      256 x 160 bits, 192 used
============================  ==================================  =====  ==============================

A correlation word holds two tones times I and Q at 24 bits (96 bits), and a bank holds 16 chirps
times 16 receivers (256 words), so two banks fill the 512 words of three macros side by side. A state
record holds g and s (four 24-bit parts) and P (four 16-bit parts), 160 bits, so five 256-word macros
side by side hold the 192 records.

Only port 0 is used. Port 1 is tied off (csb1 high, clk1 and addr1 low). The macros give read data
after the falling edge, so every wrapper registers address, data and control on the way in and read
data on the way out, and each SRAM-to-logic wire gets a whole cycle. A read presented in cycle c
returns its data in cycle c + 3. In scan mode csb0 is held high. Timing figures of the SRAMs rest on
their typical-only Liberty with a 10% derate, so every figure at ss and ff that involves them is an
estimate.

Port budgets
============

Budgets are stated in the receiver's terms, so an output's hold is a negative minimum output delay.
Every input is driven by sky130_fd_sc_hd__buf_4 and every output loads 10 fF. The time left inside
the block is the period less the outside delay and the setup uncertainty (3% of the period).

==================  ==========  ========  ===============  ===============  ====================
Interface           Ports       Clock     Outside          Inside (setup)   Note
==================  ==========  ========  ===============  ===============  ====================
Radar-cube in       rc_in       rc_clk    0.8 to 5.0 ns    4.70 ns          pin to rank 1
Radar-cube out      rc_out      rc_clk    4.5 / -0.2 ns    5.20 ns          rank 2 to pin
Samples             dec\_*      dec_clk   0.5 to 6.0 ns    6.93 ns          13.40 ns in func_b
Gain and delay      gd\_*       gd_clk    6.5 / -0.3 ns    6.43 ns          12.90 ns in func_b
AHB-Lite inputs     h*          hclk      0 to 9.0 ns      10.40 ns
AHB-Lite outputs    h*          hclk      10.0 / -0.3 ns   9.40 ns
Other ports         scan, sel   own       50% of period    50% of period
==================  ==========  ========  ===============  ===============  ====================

The pass-through ranks sit together at the middle of the band, so each port path is a wire of
about 1.2 mm, well inside 4.7 ns. The sample and gain/delay budgets count from the ``dec_clk`` and
``gd_clk`` pins, which carry cal_clk to the decimators and the gain/delay receiver, so they are
timed against generated clocks on those output ports. The other port delays count from the mean
arrival of their clock at the registers.

Floorplan
=========

The outline is a 2:1 rectangle, long axis west to east, fixed at RTL freeze so that standard cells
(with scan flops, without taps and fill) fill 46% of the core area outside the macros. With the
planned 40,000 cells of about 12.5 um2 each, the core is

.. math::

   A_{core} = A_{macros} + A_{cells} / 0.46 = 1.807 + 0.500 / 0.46 = 2.894\ \mathrm{mm^2}

so the core is near 2,406 x 1,203 um and the SRAMs take 62% of it. The die is the core plus a 15 um
margin on every side, in which the ties of port 1 run. The figures of the frozen outline, from the
measured cell area, are in the run records.

::

              north: dec_*, dec_clk, clk_sa, clk_sb, cal_clk_sel between S1 and S2
     +--------------------------------------------------------------------------+
     | [S0 512x32] [S1 512x32]   intake, NCO,     [S2 512x32]   port 0 faces south|
     |                           correlator                                      |
   W |   despreader     RLS lanes     clock mux   pass-through ranks   publish    | E
     |   frame control        state wrapper flops and AHB slave in the gaps      |
     | [R0]   [R1]   [R2]   [R3]   [R4]   256x32 turned, address face up         |
     +--------------------------------------------------------------------------+
              south: gd_*, gd_clk, AHB and hclk, rc_clk near the centre, scan, resets

The store row stands on the north edge and the state row on the south edge, each macro flush with
its edges, and a logic band of about 306 um runs between them. S0 and S1 sit together at the west
end and S2 at the east end, which leaves a pocket of about 357 x 417 um near the middle of the north
row for the intake, NCO and correlator, right under their pins. Five state macros do not fit side by
side unturned (5 x 480 um), so they are turned to 397.5 x 480 um, with four gaps of about 104 um for
their data pins, their wrapper flops, the AHB slave's port flops and the south pins. The band alone
would sit at about 66% density if every unit went there, and a final density near 74% did not route
on sky130hd, so units go into the pockets nearest their pins and macros and the band is held near
58% at placement. Signals use met1 to met5, and the grid uses met4 and met5 straps over met1 rails.

Sizing
======

``LANES`` of rls_engine is the sizing parameter: 4 planned, 3 to 6 accepted. Cells are counted at the
first synthesis and ``LANES`` is set to come nearest 40,000. A frame's 384 updates must end within
600 + 8,400 / ``LANES`` cycles of the frame's last sample: 3,400 on three lanes, 2,700 on four and
2,000 on six. The CAPABILITY register reports ``LANES``.

Scan
====

Ten chains of equal length within one flop, stitched by location after global placement, with flops
swapped to scan flops after the floorplan. A lockup latch joins two segments on different clock
trees. The clock mux's flops and the reset synchronizers stay out of the chains, and no chain ends
on a synchronizer's first stage. scan_en reaches the scan flops through a buffer tree.
