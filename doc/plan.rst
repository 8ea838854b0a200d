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
which the glitch-free clock mux takes from ``clk_sa`` (90 MHz from release 1.3, 75 MHz before, wideband
profile) or ``clk_sb`` (50 MHz, long-range profile), and is closed in three modes (``func_a``, ``func_b`` and ``shift``)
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

What is seen at the ports and in the registers is collected in the Sumbawa-CAL interface, which
is the reference for verification.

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
Scan chain ends     scan\_*     cal_clk   50% of period    50% of period    scan_clk in shift
==================  ==========  ========  ===============  ===============  ====================

The pass-through ranks sit together at the middle of the band, so each port path is a wire of
about 1.2 mm, well inside 4.7 ns. The sample and gain/delay budgets count from the ``dec_clk`` and
``gd_clk`` pins, which carry cal_clk to the decimators and the gain/delay receiver, so they are
timed against generated clocks on those output ports. The other port delays count from the mean
arrival of their clock at the registers. ``gd_ready`` is valid by half the period after the
``gd_clk`` edge. ``cal_clk_sel`` and ``cal_rst_n`` meet synchronizers first and are bounded to one
clk_sa period from the pin, without a hold check. In shift every data port is timed at half the
``scan_clk`` period on each side.

Speed grade
===========

Release 1.3 is a speed grade of ``func_a``: the wideband profile's decimators run at 90 MHz, so
``clk_sa``, and ``cal_clk`` in func_a, have a period of 11.111 ns. ``clk_sb`` and cal_clk in func_b
stay at 50 MHz, ``hclk`` at 50 MHz, ``rc_clk`` at 100 MHz and ``scan_clk`` at 25 MHz. 50 MHz is still
no whole fraction of 90 MHz, so the clock mux is unchanged in function. A part closed at 90 MHz also
runs at 75 MHz, and function, ports, registers and ID are those of release 1.2.

The port budgets stay in nanoseconds as stated above, so the time left inside the block in func_a
shrinks by the 2.222 ns that the period loses. The setup uncertainty of clk_sa and cal_clk stays at
0.40 ns, which is 3.6% of the new period.

=================  ==========  ========  ===============  ===============  ===============
Interface          Ports       Clock     Outside          Inside, 75 MHz   Inside, 90 MHz
=================  ==========  ========  ===============  ===============  ===============
Samples            dec\_*      dec_clk   0.5 to 6.0 ns    6.93 ns          4.71 ns
Gain and delay     gd\_*       gd_clk    6.5 / -0.3 ns    6.43 ns          4.21 ns
gd_ready           gd_ready    gd_clk    half the period  6.27 ns          5.16 ns
Scan chain ends    scan\_*     cal_clk   half the period  6.27 ns          5.16 ns
=================  ==========  ========  ===============  ===============  ===============

The bounds on ``cal_clk_sel``, ``cal_rst_n`` and the clock mux's crossings into clk_sa follow the
clk_sa period (11.111 ns). The locked testbench keeps running clk_sa at 13.333 ns, and its
workload run gives the activity for power at 11.111 ns. What it checks in cal_clk cycles holds at
both rates. Two things counted in hclk cycles do not: the ENABLE-fall refusal and the AHB wait
states are shorter at 90 MHz (the interface gives both), and no committed test checks their 90 MHz
figures. The project's clock switch test runs once more at 90 MHz against 50 MHz, through the
locked clock monitor.

Path classes at 90 MHz
----------------------

Release 1.2's routed database, timed at 11.111 ns in func_a at ss with its own extraction
(``make grade_paths``, run r18), fails setup at 958 endpoints, by 1.90 ns at worst.

================================  =========  ========  =====  ==================================
Class                             Endpoints  Worst ns  Cells  Cause
================================  =========  ========  =====  ==================================
Register to register, u_pub       168        -1.90     41     CORDIC fold
Register to register, u_rls       281        -1.87     31     lane multipliers
Register to register, u_nco       9          -1.58     23     phase adders
Register to register, u_corr      172        -1.44     27     tone products
Register to register, u_desp      166        -1.36     49     chirp sums
Register to register, u_frame     26         -0.85     26     cycle counters
Configuration into cal_clk        135        -1.70     45     static crossing, one-period bound
scan_out port                     1          -0.17     10     CORDIC register at half the period
SRAM read data, falling edge      0          +0.49     10     half a period, duty cycle
Clock-gate enables                0          +2.60     15
Input ports                       0          +1.48     9
SRAM inputs                       0          over 3
================================  =========  ========  =====  ==================================

The wires' own delay is under 2% of every failing class, but their load sits in the delays of
the cells that drive them. Timed with no wire load, the same layout fails at 49 endpoints only, by
0.62 ns at worst (phase adders, lane multipliers and CORDIC). Most of the loss is therefore wire
load on cells that release 1.2 sized for 13.333 ns, and the logic alone misses by a few gates.
Synthesis at the new period and the layout's repair, which sizes and buffers against the load,
are the fix, and a trial layout met 11.111 ns with them (+0.85 ns at global route). No RTL
pipelining is needed, so no latency is added and every port keeps its cycle timing. A stage in an
RLS lane would not fit anyway: the lane holds its late registers from step 12 to step 28 of one
update, exactly until the next update of the lane reaches step 12.

The SRAMs give their read data after the falling edge of their clock, so that path has half a
period, 5.556 ns at 90 MHz. In release 1.2 the falling edge reached the SRAM clock pins 0.42 to
0.51 ns later than the rising edge did, which takes that much from the half cycle. Most of it came
from the or3 gate that joins the gated sources in the clock mux (0.83 ns falling against 0.24 ns
rising at ss). Release 1.3 joins clk_sa and clk_sb in a NOR and that with the inverted scan
clock in a NAND2. From a source gate's clock pin to the root net (170 fF) at ss this takes 0.96 to
0.98 ns rising and 1.06 to 1.10 ns falling from either source, against 1.01 and 1.45 ns through
the or3. A NAND3
of the three inverted clocks, tried first in a trial layout, was 35 ps slower from clk_sb than
from clk_sa. The tree counts each SRAM clock pin and each lockup latch by the later of its two
edges, so that the falling edge also keeps within the cal_clk insertion and skew limits.

In shift, scan_en selects SCD at every scan flop, and the cells' hold check on D has no condition on
SCE. Release 1.2 met those checks with hold buffers on functional paths. From release 1.3 hold to D
and DE of the scan flops is not checked in shift, since the scan shift simulation asserts that
scan_en, scan_mode and the SCE pin of every scan flop are high at every shift edge.

Floorplan
=========

The outline is a 2:1 die, long axis west to east, fixed at RTL freeze so that standard cells (with
scan flops, without taps and fill) fill 46% of the core area outside the macros. The core is inset
from the die by whole sites and rows of at least 15 um, 15.18 um (33 sites) on the west and east
and 16.32 um (6 rows) on the north and south, and the ties of the SRAMs' port 1 run in that margin.
With the die height H, the die width 2H and the margins m_x and m_y, the core area is

.. math::

   (2H - 2 m_x)(H - 2 m_y) = A_{macros} + A_{cells} / 0.46
   = 1{,}807{,}178 + 657{,}785 / 0.46 = 3{,}237{,}146\ \mathrm{um^2}

where the macros are three 683.1 x 416.54 um and five 479.78 x 397.5 um SRAMs, and A_cells is the
standard-cell area with scan flops measured at the floorplan of r03 (48,250 cells at ``LANES`` =
3). That gives H = 1,296.2 um. Rounding the core down to whole rows and sites gives the outline
below, with the die width 0.10 um short of twice its height, inside one site. One row more would
take the die to 3,366,654 um2, over the frozen limit of 3,362,000 um2.

=====================  ======================  ========================  =============
Outline                Size um                 Made of                   Area um2
=====================  ======================  ========================  =============
Die                    2,589.34 x 1,294.72     5,629 sites x 476 rows    3,352,470
Core                   2,558.98 x 1,262.08     5,563 sites x 464 rows    3,229,637
=====================  ======================  ========================  =============

The starting utilization is then 46.2%. The layout of r06 was built on an earlier outline that
applied the 2:1 rule to the core (2,544.26 x 1,272.96 um, at 45.9%), whose die of 2,574.62 x
1,305.60 um is 1.97:1. The flow takes the core from ``core_width`` and ``core_height`` in its
settings, and the run records give the outline of each layout.

The planned 40,000 cells of about 12.5 um2 would have needed a core near 2,406 x 1,203 um, and the
first placement at that size started at 66% (r02), which is why the outline follows the measured
area.

::

              north: dec_clk, clk_sb, clk_sa, cal_clk_sel, dec_* in the pocket
     +--------------------------------------------------------------------------+
     | [S0 512x32] [S1 512x32]  clock mux, intake,   [S2 512x32]  port 0 faces  |
     |                          NCO, correlator                   south         |
   W |   despreader      RLS lanes      pass-through ranks      publish         | E
     |   frame control       state wrapper flops and AHB slave in the gaps      |
     | [R0]   [R1]   [R2]   [R3]   [R4]   256x32 turned, address face up        |
     +--------------------------------------------------------------------------+
              south: scan (gap 0), AHB and hclk (gap 1), rc_clk, scan controls
              and cal_rst_n (gap 2), gd_* and gd_clk (gap 3)

The store row stands on the north edge and the state row on the south edge, each macro flush with
its edges. S0 and S1 sit together at the west end with a 20 um channel between them for their
address pins (S0 is mirrored so that both address faces look into it), and S2 sits at the east
end. Unturned, the five state macros would fill 2,399 um of the row and leave gaps of about 40 um,
so they are turned to 397.5 x 479.78 um with their address faces up, and four equal gaps between
them take their data pins, their wrapper flops, the AHB slave's port flops and the south pins.
With the core width W and height H_c:

=====================================  ============================  ==========  ==========
Space                                  Rule                          Outline     r06
=====================================  ============================  ==========  ==========
Logic band height                      H_c - 416.54 - 479.78         365.8 um    376.6 um
North pocket, between S1 and S2        W - 2,069.08, 416.54 high     489.9 um    475.2 um
State gap, each of four                (W - 5 x 397.5) / 4           142.9 um    139.2 um
=====================================  ============================  ==========  ==========

The band alone would sit at about 70% density if every unit went there, and a final density near
74% did not route on sky130hd, so units go into the pocket and the gaps nearest their pins and
macros, and the band is held near 58% at placement (55.9% in r03). The clock mux stands in the
pocket right under the clk_sa and clk_sb pins, so the sources reach its gates without a tree of
their own. Both pass-through ranks stand in a strip 100 um wide and 300 um high just east of the
centre of the band, rising from the state row. The placer keeps other cells out of the strip, so
it stops short of the store row and leaves the two halves of the band a passage above it.

Each state macro then moves by whole sites, by less than a gcell, so that its data face enters the
global router's gcell (6.9 um squares from the die origin) by 0.4 to 1.4 um only. A face that ends
5 to 6 um into a gcell leaves that gcell a track or two beside 76 pins, and global routing
overflowed there (R0 in r06, R0 and R3 on the first 2:1 floorplan). The radar-cube pins sit on met3 at the west and east ends of the band,
``rc_in[b]`` level with ``rc_out[b]``. An earlier plan put them on met5 over the macro rows, but a
pin there reaches the logic only down the 15 um margin, and the outside driver cannot take a met5
wire across a macro row within the 0.5 ns slew limit (r06). Signals use met1 to met5.

Spare cells
-----------

A change of function after the base masks are made goes onto spare cells, wired in met1 to met3.
The placement stage adds 17 clusters of spares after global placement, so that the placer's
density map is not disturbed, and the legalizer fits them in next to the logic. Each cluster
holds 27 cells:

==========================  ======  ===========================================================
Cell (sky130_fd_sc_hd)      Count   Use
==========================  ======  ===========================================================
nand2_2, nor2_2, inv_2      4 each  next-state and decode logic
a21oi_2, o21ai_2            2 each  and-or terms, enables
a22oi_2, mux2_2             2 each  read multiplexers
xor2_2, nand3_2, nor3_2     1 each  compares and wider decodes
sdfrtp_2                    2       scan flops with the core's asynchronous reset
buf_8                       1       a long ECO net, or a repeater
conb_1                      1       holds every input of the cluster low
==========================  ======  ===========================================================

That is 459 cells, 0.9% of the 49,500 logic cells. The largest change we plan for, a status field
of a few bits with its read-back, takes about 20 gates and two flops, so the nearest two clusters
hold it, and the 17 clusters hold some 16 such changes. A spare flop's clock pin is on the cal_clk
tree from the start and its reset pin on the net of the core reset nearest the cluster, so the
tree builder balances it like any other sink and a change needs no new clock or reset wire. Its D
input is tied low, so it holds 0. From release 1.2 the spare flops are scan flops stitched into
the chains like any other register, so a register that a change adds is scanned, and the change
keeps the flop's output net, which also feeds the next flop of its chain. No chain ends on a spare
flop. The gates and the tie cell are dont_touch for the repairs.

The clusters stand at these centres (um from the die origin): six in the west half of the band
(120, 620), (330, 780), (650, 620), (900, 780), (1,060, 620) and (1,365, 830) above the
pass-through strip, five in the east half (1,720, 780) to (2,480, 780), two in the north pocket
(1,560, 1,000) and (1,760, 1,160), and one low in each state gap at y = 200 um (290 um in gap 2).
Every point of the band, the pocket and the gaps is within 320 um of a centre, and the floorplan
check holds every register within 330 um of a complete cluster. No cluster stands in the
pass-through strip or within 10 um of the boxes where global routing overflowed in r11: x from
400 to 550 um low in the band, 750 to 800, 1,100 to 1,300 and 1,450 to 1,650 um across the band.

A cluster is far from most of the registers that a change reads, and the wire to it must stay
within the 0.5 ns slew limit. We judge a changed net at 0.45 ns, 0.9 of the limit, because the
sign-off's extraction read nets up to 7% slower than ours. From the slow Liberty (ss, 100 C,
1.60 V), with an input slew of 0.3 ns, 0.2 fF of routed wire a micron and 10 fF of loads, each
spare drives this much wire:

==========  =========  ==========  =====================================================
Cell        Load (fF)  Reach (um)  Use in a change
==========  =========  ==========  =====================================================
buf_8       180        849         a long net from a cluster
buf_4       102        460         a long net from a point (below)
inv_2       61         256         
mux2_2      54         217         
nand2_2     53         214         
dfrtp_2     58         240         the spare flop before the tree builder sized it
nand3_2     32         111         
dfrtp_1     32         110         the spare flop as laid out
sdfxtp_1    30         98          most of the base's registers, with no other load
nor2_2      24         67          
a21oi_2     21         55          
o21ai_2     21         55          
xor2_2      21         53          
a22oi_2     18         38          
nor3_2      13         16          
==========  =========  ==========  =====================================================

A change whose loads lie in two regions, such as release 1.1 (the AHB read data in gap 1 and
frame control in the band, 420 um apart), needs wires that most spares cannot drive, and the
base's own drive-1 registers reach only about 100 um more. The first layout of 1.1 drove such
wires from drive-2 spares and left 75 pins over the limit (r13), and two further attempts on the
r12 base still left 9 and 11 nets over, because no buffer stood near the weak drivers. The base
was therefore laid out again with spare buffer points: the placement stage covers the register
places greedily (the register farthest from every point so far becomes the next point) until
each register lies within reach of one. In release 1.1 one reach of 110 um served all registers,
which is short for a drive-1 register that already drives a long net. From release 1.2 each
register has its own reach: the wire that its drive can still take within the slew budget, from
the ss Liberty, after the pin loads and the estimated wire of its present net and a buf_4 input,
at 0.2 fF a micron with a detour of 1.2, and never below 50 um. The placed 1.2 netlist gave
reaches of 50 to 332 um, with 5,701 of its 12,195 registers at the floor, and 492 points of two
buf_4 and a tie. The floorplan check recomputes every reach from the placed design.
A long net of a change then starts at a point's buf_4 or a cluster's buf_8 next to its driver,
and a net longer than one buffer reaches gets two in a row.

The patch is placed by wire length. Every gate goes onto a spare of its own type, or of a wider
type with the extra input tied (an a21oi_2 onto an a22oi_2, an inv_2 onto a nand2_2). A change
uses at most 14 spares of one cluster, since spare pins that stand close under the held wires left
shorts between the new nets when 22 gates went into one cluster. A spare whose pin the other wires
shut in, that stands by a violation, or that drives a net over the antenna ratio is passed over in
the next try, and the changed nets are extracted and judged for slew, load and fanout at ss, tt
and ff before the change is taken. The patch never taps a base net that has wires on met4 or
above, since that net would be routed anew on the lower metals and the upper masks would change.

Clock trees
-----------

The ``cal_clk`` tree starts at the NAND2 of the clock mux, in the pocket, and splits the sinks in
halves by location seven times over, into 128 nodes. Trunk buffers stand at the first, third, fifth
and seventh halving and run on met4 and met5, with the first levels on met3 and met4, and each half
of the die branches part of the way toward the mux. The two first trunk wires are routed first,
under a length bound 5% over the box round their pins, and the routing stage stops if one comes
out more than 8% over it (from r35; in r33 the wire to the left half gave way to other nets
below the store macros, 15% over, and every sink of that half came later). The sinks are the
registers themselves, also those behind a clock gate of the RTL. Each gated bank, and the set of ungated registers, is split
by location into as few leaves of nearly one size as hold it at 14 sinks within 200 um, a leaf of
fewer than four sinks joins the nearest leaf of its bank, and each leaf hangs on the node whose
sinks lie nearest its own. A leaf of a bank is headed by a copy of the bank's clock gate, with the
gate's enable, and a leaf of ungated registers by a clock buffer. A gate copy takes its test
enable from the scan_en net of the nearest scan flop in its leaf (from r20b), not from the RTL
gate's branch, which would run to every copy across the die. Behind each head
a clkbuf_16 leaf buffer drives the registers, so that the leaf nets meet the clock slew limit at
tt (from r16), and a closed gate stops its leaf net too. At the tree stage the heads are sized
toward the mean leaf arrival (sdlclkp_1 to sdlclkp_4 for a gate copy, clkbuf_1 to clkbuf_8 for
the others), the trunk drivers at the fifth and seventh halving are sized to even out the nodes,
and a leaf that still comes more than 60 ps early gets a delay cell in front of its head. On the
routed wires the ECO sizes the trunk drivers again, keeping their slews to 0.38 ns so that the
later routing rounds leave room under the 0.5 ns limit (from r25; at 0.45 ns one trunk wire
reached 0.535 ns at sign-off in r22), and then trims every leaf (from r17): among
the head's sizes, with or without a delay cell between the head and the leaf buffer (clkbuf_2,
clkbuf_4 or a clkdlybuf4s*_2), it takes the one that brings the leaf's latest sink nearest the
target without passing it by more than 10 ps, each choice timed on the leaf itself. The target is
the latest of the leaves' fastest arrivals. Once routed and extracted, the leaves whose new cells
still pass the target take faster ones, or faster heads, and are routed again, once after the
trim and after the ECO's slew repairs (from r20a) in up to three rounds, until a round changes no
leaf, the second and third choosing 0.03 and 0.06 ns under the target; a late leaf that no pad
brings under the target tries every head size with every pad and without one (from r35, where
pads alone left about 20 leaves up to 0.09 ns late in every round), and again after its timing
repair, whose routing left one leaf 0.07 ns late in r22 (from r25). A leaf that no head and delay cell
bring within 60 ps of the target, since the fastest delay cell passes it, takes a clkbuf_8 or
clkbuf_4 leaf buffer instead of the clkbuf_16, whose steps are finer, with its output slew held
to 0.22 ns at ss (from r25; in r22 a dozen such leaves lay 0.13 to 0.18 ns early and set the
skew's early end). An SRAM clock pin and a lockup latch
count by the later of their two edges. A leaf holds at most 14 sinks (16 in r16 to r21, whose
full leaves reached 145 ps of clock slew at tt in r21); in r15, before the leaf buffers, it held
12, because the gate copy drove them and sdlclkp_4, the kit's strongest gate, adds about 20 ps a
sink at ss. ``dec_clk`` and
``gd_clk`` each get a driver fed from the trunk nearest their pin, sized so that the pin's arrival
comes nearest the mean of the core's registers (2.87 and 2.86 ns against 2.94 ns at ss in r11).
The ``rc_clk`` tree is one compact cluster over the pass-through strip, fed from the pin in gap 2.
The hclk and ``rc_clk`` trees are the layout tool's own, built from the scan mux of each pin. The
AHB slave's configuration clock gate on hclk is a sink of that tree whose clock pin is then moved
to the output of the tree's root buffer. The gate drives one clkbuf_16 beside it, which drives a
clkbuf_16 branch buffer at the middle of each group of up to four leaves, and each clkbuf_16 leaf
buffer drives up to 14 of the gate's registers (from r33). Left to the tree builder, the branch
below the gate was four levels deep and brought its registers 2.1 ns after the slave's others
(r31); the gate, as weak as a buf_4, could not drive its twelve leaves' net of about 500 um on its
own (413 fF and 1.83 ns of slew at ss in r32). The tree stage stops if any driver of the branch
misses 0.25 ns of slew at its loads, or its cell's load limit, on the placement estimate.

==========  ==================================  ===============  ========================  ========================  ========================
Clock       Path at ss                          Limit            r06                       r17 (release 1.2)         r25 (release 1.3)
==========  ==================================  ===============  ========================  ========================  ========================
cal_clk     pin, mux gate and join (or3 to      3.5 ns, skew     2.51 to 3.01 ns, skew     2.89 to 3.42 ns, skew     2.86 to 3.41 ns, skew
            1.2, NOR and NAND2 from 1.3),       0.6 ns           0.50 ns                   0.53 ns                   0.55 ns (r25)
            trunk, leaves
rc_clk      pin in gap 2, cluster of 288 flops  3.0 ns, skew     1.63 to 1.94 ns, skew     1.66 to 2.04 ns, skew     1.78 to 2.14 ns, skew
                                                0.5 ns           0.31 ns                   0.38 ns                   0.36 ns (r25)
==========  ==================================  ===============  ========================  ========================  ========================

In r15 the tree had 903 copies of the 103 gates, 293 leaf buffers and 791 delay cells in front of
early leaves, and a cal_clk skew of 0.60 ns; its leaves failed the clock slew. In r16, with a leaf
buffer behind every head, the skew was 0.61 ns, because the ECO's pads passed their target. In r17
the tree has 298 delay cells in front of heads from the tree stage and 613 trim cells between
heads and leaf buffers from the ECO. Over every register pin, from each pin's own early and late
arrival, the cal_clk skew is 0.53 ns, and 0.52 ns over the 8,485 registers behind the gates. In
r25 (release 1.3) it has 108 delay cells in front of heads, 561 trim cells and 74 weaker leaf
buffers (45 clkbuf_4, 29 clkbuf_8) among 1,131 leaves, and the cal_clk skew is 0.55 ns on both
edges, from 2.86 to 3.41 ns.

Power grid
----------

The grid is met1 rails (0.48 um), vertical met4 straps (1.6 um at 54.4 um pitch) and horizontal
met5 straps (1.6 um at 27.2 um pitch per net, VDD and VSS 13.6 um apart). The store macros stand
upright, so the met5 straps cross their met4 rings. The turned state macros have their met4 ring
bars running west to east, parallel to met5, so a pair of met5 straps is laid over each pair of
bars and the regular met5 pattern starts above the state row. Every met5 strap ends in a pin at the
west and east die edges, where the chip's grid meets it, and sign-off feeds the grid at those pins
alone (60 for VDD and 62 for VSS in r11).

Static drop is at most 3% per rail from the chip's supply to any cell of the block. The drops of the
chip's grid and of the block add, so the block keeps to half of it, 1.5% (27 mV) per rail from its
strap pins, and the chip's grid has the other 1.5% to reach them. A met5 strap of 2,575 um and 1.6 um is
1,609 squares at 0.0285 ohm, or 46 ohm. At the workload's 134.6 mW (75 mA per rail at 1.8 V) each of
the 31 straps of a net carries about 2.4 mA, fed from both ends, which drops I R / 8 = 14 mV at its
middle. The met4 straps and the rails add to that where they carry the state row's current up to
the nearest met5 strap. Sign-off measured 18.1 mV (1.01%) on each rail in r11, worst at state
SRAM 2, 8.9 mV inside the block's share. The 4 mW assumed for each SRAM makes these figures
estimates.

Power
=====

The workload run of the testbench (five frames at the func_a period) draws 135.7 mW in release 1.1
(r14): 103.7 mW in the cells and SRAM views, and the 32 mW that the specification assumes for the
eight SRAMs. Most of it goes to clocking registers that keep their value. Release 1.1 has no
functional clock gating, so 8,544 of its 12,095 registers are enable flops that take the clock in
every cycle and feed their own output back.

Release 1.2 gates the register banks below, each with the kit's integrated clock gate (sdlclkp)
behind the ``clock_gate`` wrapper. A gate opens only in the cycles in which its bank loads, so the
gated registers become plain flops. The gate's test enable is ``scan_en``, so in shift every flop
takes every clock. The share of cycles with the enable high was counted in the workload run of
the RTL (``make gate_duty``, 23,703 cal_clk cycles), and the r14 figures are the power of each
bank's registers in r14's sign-off power table (``make power_tables``). The workload runs chirps
of 16 instants, the shortest allowed. The correlator's duties are per sample and stay as they are
at any chirp length, while those of the despreader, the RLS and the publish unit are per frame
and scale as 16 over the chirp length, so the workload is the busiest case.

=================================  =====  ==================================  ======  ==============
Bank (instances)                   Bits   Enable                              Duty    r14 (mW)
=================================  =====  ==================================  ======  ==============
u_corr slot 0 to 15                1,536  sample of the slot's receiver       5.4%    8.6
u_corr newest sum                  96     any sample                          86.4%
u_desp sums                        896    read data from the store            10.8%   12.0
u_desp first and second rows,      2,324  end of a pass, hand-over            0.3%
held rows, index and weight
u_rls lanes (16 banks per lane)    1,629  the lane's schedule step            2.7 to  6.2
                                                                              8.1%
u_rls write record, u_state        560    a state write, a snapshot, an       8.1 to  2.2
snapshot, SRAM read data                  SRAM read                           10.8%
u_pub records and delays           1,392  a write to the entry                0.3%    5.2
=================================  =====  ==================================  ======  ==============

By their duty these banks should give back about 30 mW of the 34 mW that their registers draw.
The gates themselves and the clock tree's leaves cost some of it back, and the leaf nets behind a
closed gate stop switching, which saves some of the tree's 23 mW.

The correlator's sums were a 16-deep shift register that advanced on every sample, so a gate
on it would be open 86% of the time. They are 16 slots written in turn instead, selected by a
slot counter, and each slot takes one sample in 16. Only the newest sum, which the store writes
at the end of a chirp, is clocked on every sample.

Left ungated:

- The pipeline registers of the correlator, the despreader's squarer, the CORDIC and the sample
  intake load on nearly every cycle of a frame.
- The pass-through ranks load on every rc_clk cycle by design, and the east pins show their
  outputs in every cycle, so a gate would change what ``rc_out`` shows in an idle cycle.
- The gd port register clears from its own reset copy, and the AHB registers run on hclk.
- Registers of fewer than 16 bits. By the Liberty a gate pays for itself from about one bit, but
  each gate adds leaves to the clock tree, and a leaf of few registers comes early and costs skew.
  270 enable flops remain (about 1.2 mW), among them the lanes' ``p12_late``, whose clamp
  synthesis reads as an enable.
- The request flops of the SRAM wrappers (address, data and controls, 323 in all) load in every
  cycle while a port is used in 17% of them. Gating them with the request would save about 1.1 mW.
- The newest correlator sum is clocked on every sample, although the store takes it only at the
  end of a chirp, which costs about 1.2 to 1.6 mW in the clock and on the store's write bus.

The SRAM ports are selected only on an access, as in every release (csb0 follows the request, and
port 1 is deselected). Their Liberty gives the clock pin the same energy whether the port is
selected or not (27.6 pJ a cycle for the 512x32 macro, 19.2 pJ for the 256x32), so the sign-off's
power counts no saving for it: by the Liberty, selecting on access saves 0% against a port
selected in every cycle. The 4 mW allowed for each SRAM stays as the specification gives it.

Release 1.2's target is a workload power of at most 108.5 mW, 20% below r14, with the SRAM
allowance unchanged. The sign-off configuration carries it as a goal on ``power_mw``.
Release 1.2 as signed off in run r17 draws 99.53 mW.

Release 1.3 runs func_a at 90 MHz, which raises the power of every cell clocked by cal_clk in
proportion. Its goal is 118 mW: r17's 67.5 mW of cells scaled to 90 MHz (81.0 mW), the 32 mW of
the SRAMs and 5 mW for the sizes that the grade adds. The workload of the sign-off runs clk_sa at
11.111 ns for it, and release 1.3 as signed off in run r25 draws 112.29 mW.

Sizing
======

``LANES`` of rls_engine is the sizing parameter, with 4 planned and 3 to 6 accepted. Cells are
counted at the first synthesis and ``LANES`` is set to come nearest 40,000, which gave 3 (48,258
cells, r01). A frame's 384 updates must end within 600 + 8,400 / ``LANES`` cycles of the frame's last
sample (3,400 on three lanes, 2,700 on four and 2,000 on six) while ``gd_ready`` stays high and no
restart is pending or being cleared after that sample. The CAPABILITY register reports ``LANES``.

Scan
====

The flops are swapped to scan flops after the floorplan and stitched by location after global
placement into ten chains of equal length within one flop, from ``scan_in[i]`` to ``scan_out[i]``.
A lockup latch joins two segments on different clock trees. The clock mux's flops and the reset
synchronizers stay out of the chains, and no chain ends on a synchronizer's first stage.
``scan_en`` reaches the scan flops through a buffer tree. In r25 the chains hold 1,220 or 1,221
flops each (12,208 in all), and chain 5 has the three lockup latches.

Scan test
=========

A chip's test flow loads every chain, pulses one capture edge of ``scan_clk`` with ``scan_en``
low, and unloads the chains while it loads the next pattern. Shift and capture run from the same
routed layout, and capture is the project's fourth timing mode beside func_a, func_b and shift.

What the tester drives
----------------------

``scan_clk`` has a 40 ns period in shift and capture. Every other input uses one timing set, and
the budgets are half the period on each side, as in shift, so that the tester's pins need a single
timing set. As for every port budget of the block, the constraints count the window from the
``scan_clk`` edge at the block's registers (their mean arrival): an input changes between 0 and
20 ns after it, and an output is valid from 20 ns before the next edge there until that edge. The
registers see the edge 3.8 to 4.4 ns after the pin at ss and 1.3 to 1.7 ns after it at ff, so at
the pins a tester meets the window when it changes the inputs between 5 and 20 ns after the
rising edge of ``scan_clk``. The port paths use at most 6.6 ns of their 20 ns at ss (``haddr`` to
the read data register), and ``scan_en`` is the subject of its own section below.

==============  ==========================  ========================================================
Pin             Load and unload             Capture cycle
==============  ==========================  ========================================================
scan_mode       1                           1, from before the first load to after the last unload
scan_en         1                           falls after the last load edge and rises after the
                                            capture edge, each time inside the input window
scan_clk        40 ns                       one rising edge
scan_in         chain data                  held
hresetn         1                           1, because it resets the AHB slave
cal_rst_n       1                           1
cal_clk_sel     0                           0
clk_sa, clk_sb  running, or stopped low     running, or stopped low
hclk, rc_clk    low                         low
other inputs    held                        held at the pattern's values, inside the input window
outputs         ``scan_out`` strobed        ``rc_out``, ``gd_*`` and the AHB outputs may be strobed
==============  ==========================  ========================================================

clk_sa and clk_sb clock only the clock mux's own flops in scan mode, and ``scan_mode`` closes both
source gates. A gate closes only while its clock is low, so a source that the tester stops must be
stopped low, after at least one low phase with ``scan_mode`` high. A source stopped high with its
gate open would hold ``cal_clk`` high, and no ``scan_clk`` edge would reach the core. hclk and
``rc_clk`` are stopped low before ``scan_mode`` rises and stay low until after it falls, because
their ``clock_mux2`` cells are plain muxes that may switch only between still inputs.

Entry and exit
--------------

Scan test starts from a functional reset: with ``scan_mode`` low, clk_sa and clk_sb running and
``cal_clk_sel`` at 0, ``cal_rst_n`` is pulsed as in Bring-up, and ``scan_mode`` rises at least
160 ns after the release. The clock mux then rests on clk_sa with its request low, so the core's
synchronizer of ``clk_req_b`` captures 0. Without that reset the mux's flops, which have no reset
of their own, are unknown, and that synchronizer must be masked.

The last unload shifts in zeros. The SRAM wrappers' request flops have no reset and are on the
chains, so a one left in a wrapper's enable and write flops would write a word when ``cal_clk``
resumes. With zeros there, ``cal_rst_n`` and ``hresetn`` are asserted, the neighbours are held
in reset, ``scan_mode`` falls, and the block is brought up again from step 1 of Bring-up,
restart included.

Hold between clock trees
------------------------

In scan mode ``scan_clk`` reaches the ``cal_clk`` tree through the clock mux, and the hclk and
``rc_clk`` trees through their ``clock_mux2`` cells. The ``cal_clk`` tree is far larger, so without
help its registers would see the edge 2.0 to 2.3 ns at ss after those of hclk and ``rc_clk``, and
every path from a small tree into ``cal_clk`` would need that much hold delay. The clock tree stage
puts a delay line of ``clkdlybuf4s50_2`` cells on the ``scan_clk`` leg of the two
``clock_mux2`` cells, adding stages until the small trees no longer lead the ``cal_clk`` registers
(two stages in r25, and the routing repair added two buffers to the line's net). The line carries
no clock outside scan mode, and the functional leg of each ``clock_mux2`` cell has nothing added,
so it changes neither the functional insertion nor a port budget. It costs four cells.

Capture times every path between trees with the same hold check as any other path. No exception
covers them. In run r26 (r25's layout in capture, the flow's extraction) the trees reach their
registers as follows, and hold in capture is met at ss and ff with 54 ps to spare at the tightest
pins, the AHB slave's synchronizers of core signals (``cal_clk`` to hclk). The sign-off's own
extraction of the same layout gives 67 ps. In release 1.4 (r29), whose repair covers capture, the
tightest hold between trees is 0.10 ns at ff, and the trees lie within 0.06 ns of r26's.

=============================  =============  =============
Tree in scan mode (r26)        ss, ns         ff, ns
=============================  =============  =============
``cal_clk``, ungated           3.81 to 4.38   1.35 to 1.57
``cal_clk``, behind gates      3.76 to 4.41   1.34 to 1.56
hclk                           3.90 to 4.39   1.38 to 1.55
``rc_clk``                     4.13 to 4.64   1.49 to 1.66
=============================  =============  =============

Scan enable
-----------

``scan_en`` is timed in capture as an input of ``scan_clk`` from its pin to the SCE pin of every
scan flop and clock gate, rising and falling. A change late in the input window must reach every
SCE pin before the next edge, less the 1.2 ns setup uncertainty and the pin's setup time, and a
change early in the window must not reach one before the same edge has passed it. The tree feeds
12,208 scan flops and 862 clock gates, and the layout builds and repairs it like a data net with
the capture mode loaded. In r26, whose tree had been built with ``scan_en`` held constant in
every mode, one branch ran through 44 buffers and inverters and took 18.3 ns, and setup failed
by up to 1.06 ns at 39 SCE pins (0.74 ns at 6 pins in the sign-off's extraction). In release 1.4
(r29) the tree is built in capture and meets setup with 11.65 ns to spare and hold with 0.69 ns
at ss and 0.15 ns at ff.

Chains and lockup latches
-------------------------

The ten chains hold 1,220 or 1,221 flops each (12,208 in all, r25). Each begins and ends on a
``cal_clk`` flop. Where a chain passes from one tree to another it goes through a ``dlxtn_1``
lockup latch, which is open while the launching tree's clock is low and holds the bit through the
next rising edge, so that shift does not depend on the trees' skew. In r25 chain 5 holds all three,
from ``cal_clk`` to ``rc_clk``, to hclk and back to ``cal_clk``. At the capture edge the flop after
a latch takes D. The latch then opens in the low phase and passes on the bit that the last flop of
its segment captured, which the first unload edge moves into the next segment.

Resets, clock mux and SRAMs
---------------------------

``scan_mode`` holds the outputs of both reset synchronizers (the core's and the clock mux's clk_sb
side) inactive, so no flop on a chain is cleared through ``cal_rst_n`` in test. The AHB slave takes
``hresetn`` at hclk edges, and the tester holds it high. The clock mux's flops and the first two
flops of each reset synchronizer are on no chain and are neither loaded nor observed.

The SRAMs are deselected in scan mode (``csb0`` held high), so load, capture and unload neither
read nor write them. Their read data stays at whatever the last functional read left. A
wrapper's read data register takes it only when the loaded ``read_pending`` flop is 1, so pattern
generation must load 0 there, or mask the 32 bits of that register at unload. ``read_pending``'s
own input is forced to 0 in scan mode.

Scan cannot reach the asynchronous reset network, the reset synchronizers, the clock mux's flops
and the functional input of ``read_pending``. The SRAMs are tested by the functional testbench
only, and the block has no memory BIST.

What the hand-off gives
-----------------------

The hand-off gives the ten chains with their order, length and lockup latches in the chain list
written at placement, the capture and shift SDC, and the procedure in the integration notes. The
scan capture simulation loads every chain of the final netlist, captures once and unloads, and
compares with an unload computed separately (``make scan_capture``). No test patterns are made
here: the block has no ATPG run, and its fault coverage is not known.
