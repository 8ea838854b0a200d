=====================
Sumbawa-CAL interface
=====================

Sumbawa-CAL takes the loopback samples of 16 receivers from the decimators, one sample a cycle, and
for every frame of 16 chirps it delivers 192 gain and delay words, one per transmitter-receiver
pair, on a valid/ready port. Software configures it, starts it, restarts its filters and reads its
status and filter state through an AHB-Lite slave. A 144-bit radar-cube bus crosses the block
unchanged in two ``rc_clk`` cycles. This document is what a testbench checks against: the ports,
the registers, the word formats, and the outcome wherever two requests meet. The arithmetic behind
the words is in the Sumbawa-CAL specification.

Release 1.3 is the 90 MHz speed grade. It runs clk_sa, and ``cal_clk`` in func_a, at 11.111 ns
instead of 13.333 ns, and keeps the function, ports, registers and ID of the 75 MHz part. Where a
figure follows the clk_sa period, both values are given. The top-level testbench runs clk_sa at
75 MHz.

Ports
=====

Budgets are given in the receiver's terms. An input's figures say when the neighbour's data is
valid after the clock edge, and an output's figures are the setup and hold that the receiver needs,
its route included. Every input is driven by a sky130_fd_sc_hd__buf_4 and every output drives
10 fF. In scan shift every data port is timed at half the ``scan_clk`` period on each side instead.

.. list-table::
   :header-rows: 1
   :widths: 20 5 5 11 7 30 22

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
     - Budget
   * - clk_sa
     - in
     - 1
     - 13.333 ns (75 MHz) or 11.111 ns (90 MHz)
     - north
     - Source of ``cal_clk`` in func_a. The clock mux's own flops run on it in every mode.
     -
   * - clk_sb
     - in
     - 1
     - 20 ns
     - north
     - Source of ``cal_clk`` in func_b. The clock mux's own flops run on it in every mode.
     -
   * - cal_clk_sel
     - in
     - 1
     - asynchronous
     - north
     - Clock select: 0 for clk_sa, 1 for clk_sb.
     - synchronized in clk_sa
   * - dec_clk
     - out
     - 1
     - cal_clk
     - north
     - ``cal_clk`` for the decimators, which launch the samples on it.
     -
   * - dec_valid
     - in
     - 1
     - dec_clk
     - north
     - A sample is on dec_i and dec_q.
     - valid 0.5 to 6.0 ns after the edge
   * - dec_sof
     - in
     - 1
     - dec_clk
     - north
     - With dec_valid: receiver 0 of the first instant of a frame.
     - as dec_valid
   * - dec_i, dec_q
     - in
     - 12, 12
     - dec_clk
     - north
     - Sample, signed two's complement.
     - as dec_valid
   * - rc_in
     - in
     - 144
     - rc_clk
     - west
     - Radar-cube write bus from the DSP.
     - valid 0.8 to 5.0 ns after the edge
   * - rc_out
     - out
     - 144
     - rc_clk
     - east
     - rc_in delayed by exactly two rc_clk cycles.
     - setup 4.5 ns, hold 0.2 ns
   * - rc_clk
     - in
     - 1
     - 10 ns
     - south
     - Clock of the two pass-through ranks.
     -
   * - gd_clk
     - out
     - 1
     - cal_clk
     - south
     - ``cal_clk`` for the gain and delay receiver, which samples gd_valid and gd_data on it.
     -
   * - gd_valid
     - out
     - 1
     - gd_clk
     - south
     - gd_data holds a word.
     - setup 6.5 ns, hold 0.3 ns
   * - gd_data
     - out
     - 64
     - gd_clk
     - south
     - Gain and delay word of one pair.
     - setup 6.5 ns, hold 0.3 ns
   * - gd_ready
     - in
     - 1
     - gd_clk
     - south
     - The receiver takes the word.
     - valid by half the period, hold 0
   * - hclk
     - in
     - 1
     - 20 ns
     - south
     - AHB-Lite slave and configuration registers.
     -
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - Bus reset, active low, released synchronously to hclk.
     - valid by half the period
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0],
       hwdata[31:0], hready
     - in
     - 63
     - hclk
     - south
     - AHB-Lite slave inputs. hburst, hprot, htrans[0] and hwdata[31:16] are not used.
     - valid 0 to 9.0 ns after the edge
   * - hrdata[31:0], hreadyout, hresp
     - out
     - 34
     - hclk
     - south
     - AHB-Lite slave outputs.
     - setup 10.0 ns, hold 0.3 ns
   * - cal_rst_n
     - in
     - 1
     - asynchronous
     - south
     - Core reset, active low.
     -
   * - scan_clk
     - in
     - 1
     - 40 ns
     - south
     - Shift clock. Held low outside scan test.
     -
   * - scan_mode
     - in
     - 1
     - static
     - south
     - 1 during scan test.
     -
   * - scan_en
     - in
     - 1
     - static
     - south
     - 1 shifts the chains.
     -
   * - scan_in[9:0]
     - in
     - 10
     - scan_clk
     - south
     - Chain inputs.
     - half the period
   * - scan_out[9:0]
     - out
     - 10
     - scan_clk
     - south
     - Chain outputs. They are 0 in the RTL and carry the chains once these are stitched in
       the layout.
     - half the period

The figures for gd_ready come to 6.67 ns in func_a at 75 MHz, 5.56 ns at 90 MHz and 10 ns in func_b.
Budgets on ``rc_*`` and the AHB ports count from the clock edge as our registers see it, at the
clock tree's mean insertion delay. Budgets on ``dec_*`` and ``gd_*`` count from the edge at the
``dec_clk`` and ``gd_clk`` pins.

Clocks seen at the ports
========================

``cal_clk`` runs every core register and SRAM, and ``dec_clk`` and ``gd_clk`` are ``cal_clk``
itself, so the decimators and the gain and delay receiver see exactly the edges that the core sees.
The glitch-free clock mux takes ``cal_clk`` from clk_sa or clk_sb, as ``cal_clk_sel`` asks, and
verification holds it to these rules:

* Every high phase of ``cal_clk`` is a whole high phase of one source, and every low phase lasts
  at least half a period of a source. No pulse, high or low, is shorter than half a clk_sa
  period, which is 6.667 ns at 75 MHz and 5.556 ns at 90 MHz.
* A select level held for 300 ns or more is always followed. A shorter pulse may cause a switch or
  not, and either way without a glitch. A pulse shorter than a clk_sa period can be missed.
* During a switch ``cal_clk``, ``dec_clk`` and ``gd_clk`` stay low, as the table gives.

=================  ========  ================================  ===================  ============================
Switch             clk_sa    Last old rise to first new rise   cal_clk low          Select change to first pulse
=================  ========  ================================  ===================  ============================
clk_sa to clk_sb   75 MHz    3 to 4 clk_sb periods             53.3 to 73.3 ns      100 to 133 ns
clk_sa to clk_sb   90 MHz    3 to 4 clk_sb periods             54.4 to 74.4 ns      93.3 to 124.4 ns
clk_sb to clk_sa   75 MHz    3 to 4 clk_sa periods             30.0 to 43.3 ns      107 to 153 ns
clk_sb to clk_sa   90 MHz    3 to 4 clk_sa periods             23.3 to 34.4 ns      95.6 to 137.8 ns
=================  ========  ================================  ===================  ============================

The low time is the gap between the two rises less the high phase of the old clock. From the
select change, the synchronizers and enables take 3 to 4 periods of each clock to reach the first
clk_sb pulse, and 5 to 7 clk_sa periods plus 2 to 3 clk_sb periods to reach the first clk_sa
pulse. For example, a switch to clk_sa at 90 MHz leaves ``cal_clk`` low for at least
3 x 11.111 - 10 = 23.3 ns.

The top-level testbench checks these rules at 75 MHz. The clock switch test runs both at 75 MHz
and at 90 MHz against clk_sb at 50 MHz, and at 90 MHz it holds every pulse to half the clk_sa
period and every pause to the cal_clk low times of the 90 MHz rows. At its resolution of 1 ps the
half period of 11.111 ns is rounded down to 5.555 ns, which is the limit it applies.

STATUS[5] shows which clock the core has seen requested. ``cal_clk`` keeps running through
``cal_rst_n`` and ends on clk_sa (see Resets).

Samples
=======

The decimators deliver one sample per ``dec_clk`` cycle with ``dec_valid`` high, receivers 0 to 15
in turn, so the 16 samples of one sample instant are consecutive. A cycle with ``dec_valid`` low
carries no sample and pauses the count. ``dec_sof`` is looked at only together with ``dec_valid``,
and it marks receiver 0 of the first instant of a frame. From there the block counts receiver 0 to
15, then instant 0 to L - 1, then chirp 0 to 15, where L is CHIRP_LEN. A frame is 256 L samples,
and the sample for receiver r, instant n and chirp c is the one numbered 16 (c L + n) + r after
``dec_sof``. With the reset value L = 64, a frame is 16,384 samples, 218 us at 75 MHz and 182 us
at 90 MHz.

A frame starts at a ``dec_sof`` that the core sees while ENABLE is 1. It is *accepted* if the
correlation bank that it would write is free, and *dropped* otherwise. An accepted frame is
*complete* at its last sample (receiver 15, instant L - 1, chirp 15) and is then processed, or it
is *aborted* before that. Samples that belong to no accepted frame are ignored: samples before the
first ``dec_sof``, samples after chirp 15, and the rest of an aborted or dropped frame.

===============================  ===========================================  =============  ===========
Event                            Outcome                                      Counted in     STATUS[7:6]
===============================  ===========================================  =============  ===========
Last sample of chirp 15          Frame complete and queued for processing     FRAME_COUNT
``dec_sof`` before that          Frame in flight aborted, a new frame starts  ABORT_COUNT    1
ENABLE seen at 0 during a frame  Frame in flight aborted                      ABORT_COUNT    2
Clock switch during a frame      Frame in flight aborted                      ABORT_COUNT    3
``dec_sof`` with its bank full   New frame dropped, its samples ignored       OVERRUN_COUNT
``dec_sof`` with ENABLE at 0     Ignored                                      none
===============================  ===========================================  =============  ===========

Every abort writes its cause into STATUS[7:6], so software can tell what ended the last aborted
frame (see STATUS). Completed frames alternate between the two banks, and a bank stays full until
the last state write of its frame. Aborted and dropped frames leave the bank choice where it was.
The processing of a complete frame is not affected by ENABLE, by aborts of later frames or by a
clock switch, which only pauses it.

Gain and delay port
===================

A word is transferred at a ``gd_clk`` edge at which ``gd_valid`` and ``gd_ready`` are both high.
``gd_valid`` does not wait for ``gd_ready``, and once it is high ``gd_valid`` and ``gd_data`` hold
until the transfer. With ``gd_ready`` high the port carries up to one word per cycle.

Every processed frame gives 192 words, one per pair, receiver by receiver (0 to 15), and within a
receiver transmitter by transmitter (0 to 11). The pair index is tx x 16 + rx, so a frame's words
carry the pairs 0, 16, 32 ... 176, then 1, 17 ... 177, and so on up to 191. A frame's last state
write comes within 600 + 8,400 / LANES cycles of its last sample while ``gd_ready`` stays high and
no restart is pending or being cleared after that sample (3,400 cycles at the three lanes of this
build), and the pair's word is on the port 22 cycles after its state write.

=========  ======  ================================================================================
gd_data    Bits    Content
=========  ======  ================================================================================
[63:56]    8       Pair index, tx x 16 + rx (0 to 191)
[55:38]    18      Gain I: g_I / 64 rounded half up, signed, saturated at 131,071
[37:20]    18      Gain Q: g_Q / 64 rounded half up, signed, saturated at 131,071
[19:4]     16      Delay: angle of (g + s)(g - s)*, 2^16 per turn
[3:0]      4       Flags of the pair's tone-2 update (below)
=========  ======  ================================================================================

======  ======================================================================
Flag    Set when
======  ======================================================================
0       The innovation was saturated in either part
1       The new g or s was saturated in any part
2       The new p11 or p22 was held at its floor of 2^k (it was below)
3       The new p12 was bounded (it was outside plus or minus min(p11, p22))
======  ======================================================================

A pair with g = s = 0 gives delay 0. When ``gd_ready`` is low the words wait in the 12-entry
buffer of the receiver in hand, and the filters stop between receivers until the buffer has
emptied. Back-pressure therefore delays a frame and never loses or repeats a word. Its delay counts
in UPDATE_CYCLES, and if it lasts long enough, a frame after next finds its bank still full and is
dropped.

Radar-cube bus
==============

A word on ``rc_in`` at ``rc_clk`` edge n appears on ``rc_out`` after edge n + 2, exactly two
cycles pin to pin. The two ranks have no reset and no other function: the bus carries its own
valid, and no reset of ours changes ``rc_out``. In scan shift the ranks are part of the chains, so
``rc_out`` then carries shift data.

Register port
=============

The slave is AHB-Lite with 32-bit data and 16-bit byte addresses. It takes a transfer when
``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get a zero-wait
OKAY. Beats of a burst are taken as single transfers, and ``hburst`` and ``hprot`` are not looked
at. Only word transfers are served. The slave answers its own registers (ID, CAPABILITY, CTRL and
the configuration) at once and passes the rest to the core across the clock boundary, with wait
states.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Transfer
     - Wait states, func_a at 75 MHz
     - func_a at 90 MHz
     - func_b
     - Response
   * - Read of ID, CAPABILITY, CTRL or a configuration register
     - 0
     - 0
     - 0
     - OKAY
   * - The same, directly after a configuration write that ends with OKAY
     - 1
     - 1
     - 1
     - OKAY
   * - Write of a configuration register
     - 0
     - 0
     - 0
     - OKAY
   * - Write of CTRL with RESTART = 0
     - 1
     - 1
     - 1
     - OKAY
   * - Write of CTRL with RESTART = 1
     - until the core has taken the restart
     - as at 75 MHz
     - as at 75 MHz
     - OKAY
   * - Read of STATUS or a counter, or of STATE word 1 to 4 of the held pair
     - 6 to 7
     - 6
     - 8
     - OKAY
   * - Read of STATE word 0, or of another pair, with the state port free
     - 9
     - 8
     - 12 to 13
     - OKAY
   * - Any refused transfer
     - 1
     - 1
     - 1
     - ERROR

The wait states of a core access are those of an idle bus and core. A synchronizer that resolves
late adds one cycle on its side, a core access directly behind another waits up to two more cycles
(three in func_b) for the last acknowledge to fall, a restart takes one or two cycles more than a
STATUS read, and a clock switch adds its pause. A state read also waits for engine accesses (fewer
than 2 x LANES cycles in a row) and for a restart clear (192 ``cal_clk`` cycles). Allowing for one
clear, the handshake and a switch, a bus time-out must be at least 160 hclk cycles in func_a and 230
where ``cal_clk`` runs from clk_sb during any part of the access. The func_a figure holds at both
rates, because at 90 MHz the clear and the handshake are shorter. A testbench checks the count of
the slave's own registers exactly, and a core access against this bound.

An ERROR response is one cycle with HREADYOUT = 0 and then one with HREADYOUT = 1, both with
HRESP = 1. HRDATA is valid only in the last cycle of an OKAY read. A transfer is refused with ERROR
if any of these holds:

* ``hsize`` is not a word (0b010), or ``haddr[1:0]`` is not 0;
* the address is not in the map below, or it lies in the state window with a pair of 192 or more
  or a word above 4;
* it writes a read-only register (ID, CAPABILITY, STATUS, a counter, the state window);
* it writes a configuration register (CHIRP_LEN to R_MIN) while ENABLE is 1 or STATUS.busy, as
  seen in hclk, is 1, or before the core has returned the last fall of ENABLE (see CTRL);
* it writes any register, or reads STATUS, a counter or the state window, while the core is in
  reset as seen in hclk;
* the core enters reset while the transfer waits for it, before the answer has reached hclk.

Register map
------------

The configuration registers, ENABLE and every core register take their reset values from
``cal_rst_n``. ``hresetn`` leaves them all as they are. Bits not listed read 0 and are ignored on
a write. No read has a side effect, except that a STATE read that takes a new snapshot replaces
the old one.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 36 12 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - Notes
   * - 0x0000
     - ID
     - RO
     - [31:8] 0x5CA1_01, [7:0] metal revision
     - 0x5CA1_0101
     - See ID
   * - 0x0004
     - CAPABILITY
     - RO
     - [3:0] LANES, [15:8] pairs (192), [23:16] receivers (16), [27:24] transmitters (12)
     - 0x0C10_C003
     - LANES is 3 in this build
   * - 0x0008
     - CTRL
     - RW
     - [0] ENABLE; [1] RESTART (write 1 to restart all filters, reads 0)
     - 0
     - See CTRL
   * - 0x000C
     - STATUS
     - RO, core
     - [0] busy, [1] clearing, [2] restart pending, [3] bank 0 full, [4] bank 1 full,
       [5] clk_sb selected, [7:6] abort cause
     - 0
     - See STATUS
   * - 0x0010
     - CHIRP_LEN
     - RW, config
     - [10:0] sample instants per chirp, 16 to 1,024
     - 64
     - The field clamps into range
   * - 0x0014
     - TONE1_STEP
     - RW, config
     - [15:0] tone 1 phase step per instant, 2^16 per turn
     - 0x0800
     -
   * - 0x0018
     - TONE2_STEP
     - RW, config
     - [15:0] tone 2 phase step per instant, 2^16 per turn
     - 0x1800
     -
   * - 0x001C
     - RLS_CFG
     - RW, config
     - [3:0] forgetting shift k, 2 to 15; [12:8] noise shift, 0 to 31
     - 0x0406
     - k below 2 is stored as 2
   * - 0x0020
     - RLS_P0
     - RW, config
     - [15:0] covariance P0 written by a restart
     - 0x4000
     - 0 is stored as 1
   * - 0x0024
     - R_MIN
     - RW, config
     - [15:0] least noise weight
     - 64
     - 0 is stored as 1
   * - 0x0028
     - FRAME_COUNT
     - RO, core
     - [31:0] frames completed
     - 0
     - Wraps
   * - 0x002C
     - ABORT_COUNT
     - RO, core
     - [31:0] frames aborted (early ``dec_sof``, ENABLE at 0, clock switch)
     - 0
     - Wraps
   * - 0x0030
     - OVERRUN_COUNT
     - RO, core
     - [31:0] frames dropped because their bank was full
     - 0
     - Wraps
   * - 0x0034
     - UPDATE_CYCLES
     - RO, core
     - [23:0] update time of the last processed frame, in ``cal_clk`` cycles
     - 0
     - Stops at 2^24 - 1
   * - 0x0038
     - UPDATE_CYCLES_MAX
     - RO, core
     - [23:0] largest UPDATE_CYCLES since reset
     - 0
     - Stops at 2^24 - 1
   * - 0x003C
     - PUBLISH_COUNT
     - RO, core
     - [31:0] words delivered on the gd port
     - 0
     - Wraps
   * - 0x2000 to 0x3FFF
     - STATE
     - RO, core
     - Word w of the record of pair p at 0x2000 + 32 p + 4 w, p 0 to 191, w 0 to 4
     - none
     - See State window

"RO, core" registers live behind the clock boundary and are read with wait states. "RW, config"
registers are hclk registers that the core uses as static values, so they take writes only while
ENABLE is 0 and the core is idle. A configuration write takes effect for any read after it. A
written CHIRP_LEN field (bits [10:0]) below 16 is stored as 16 and one above 1,024 as 1,024, and
bits above the field are ignored, so writing 2,048 (0x800) stores 16.

ID
--

ID[31:8] names the design and reads 0x5CA1_01 in every release. ID[7:0] is the metal revision. Each
of its bits is taken from a tie cell of its own, so a release made in metal alone can change it with
met1 and its vias. The revision is 0x00 in the base layout and 0x01 in release 1.1, where ID reads
0x5CA1_0101.

CTRL
----

A write of CTRL with RESTART = 0 sets ENABLE to bit 0 and ends after one wait state. A write with
RESTART = 1 sends a restart to the core and ends only once the core shows busy, so that a
configuration write behind it is refused. ENABLE takes bit 0 of that write when the restart has
been taken. A restart written while one is pending (STATUS[2]) merges with it. A restart written
during a clear causes one more clear after that one.

ENABLE reaches the core through a two-flop synchronizer. While it is 1, new frames are accepted.
When it falls, the frame being captured is aborted and frames already complete are processed as
usual.

A ``dec_sof`` that arrives just before the core sees ENABLE at 0 still starts a frame, and its
busy reaches hclk only after ENABLE has fallen there. Every fall of ENABLE is therefore sent to the
core, which returns it once it has seen ENABLE at 0 for two cycles and is idle, and configuration
writes are refused until it is back. The fall takes two or three ``cal_clk`` edges into the core,
the core returns it two edges later (three when a frame started and was aborted), and the return
takes two or three hclk edges. Counting the cycle directly behind the CTRL write that clears
ENABLE as cycle 1, a configuration write gets this response when no frame was complete and no
restart was pending at the fall. Cycle 1 starts at the hclk edge at which ENABLE falls, which ends
the CTRL write's wait state: it is the write's last data-phase cycle, in which a master that
pipelines its transfers drives the next address phase. A write is in cycle n when its address
phase is:

======================  ================  ======================
Clock                   ERROR in cycles   OKAY from cycle
======================  ================  ======================
func_a at 75 MHz        1 to 4            8
func_a at 90 MHz        1 to 3            7
func_b (clk_sb)         1 to 5            10
======================  ================  ======================

Between the two, either response can occur. Counted from the hclk edge at which ENABLE falls, the
return leaves the core between 3 and 6 ``cal_clk`` periods later, and a write in cycle n is taken
only if the return was seen in hclk by the edge that starts cycle n. At 90 MHz it leaves the core
after 33.3 ns at the earliest and is seen at the second hclk edge after that (60 ns, cycle 4), and
at the latest it leaves at 66.7 ns and is seen at the third edge after that (120 ns, cycle 7).

If ENABLE rises and falls again before the core has returned the first fall, the second is sent once
the first is back, so the refusal can last up to twice as long. A write of CTRL with RESTART = 1 and
ENABLE = 0 clears ENABLE when the restart has been taken, and the clear then keeps the configuration
locked as busy.

A restart waits until no frame is being processed and the filter pipeline is empty. It then writes
every one of the 192 records with g = s = 0, p11 = p22 = RLS_P0 and p12 = 0, one record per cycle
(192 cycles), and no new processing starts until the last record is written. Frames completed
meanwhile wait in their banks and are processed after the clear, in order. The state SRAMs hold
unknown values after power-up, and a core reset leaves them as they are, so software writes RESTART
before the first ENABLE.

STATUS
------

=====  ==================  ===============================================================
Bit    Name                Set while
=====  ==================  ===============================================================
0      busy                an accepted frame is being captured, a bank is full, a restart
                           is pending or a clear is running
1      clearing            a restart clear runs, from its start until all 192 records are
                           written
2      restart pending     a restart has been taken and its clear has not yet started
3, 4   bank 0, 1 full      the bank holds a complete frame that has not had its last state
                           write
5      clk_sb selected     the core has seen clk_sb requested (synchronized ``cal_clk_sel``)
7:6    abort cause         code of the last abort since the core reset (below)
=====  ==================  ===============================================================

Busy is the bit that guards the configuration. It reaches hclk through a two-flop synchronizer, so
the slave sees it two or three hclk edges late.

The abort cause is written by every abort that ABORT_COUNT counts, in the same cycle, and keeps
its value until the next abort. Only the core reset clears it, and a bus reset leaves it as it is.

=====  ==============================================================
Code   Cause of the last aborted frame
=====  ==============================================================
0      none since the core reset
1      an early ``dec_sof``
2      ENABLE seen at 0
3      a clock switch
=====  ==============================================================

Where two or three causes meet in one cycle, the frame is counted once and the code is that of the
cause that ends it first: a clock switch wins over ENABLE at 0, which wins over an early
``dec_sof``. A switch or a disable ends the frame before the sample of that cycle is taken, so a
``dec_sof`` that arrives with a switch starts the next frame and leaves code 3, and one that
arrives in the first cycle of ENABLE at 0 starts nothing and leaves code 2.

Counters and update time
------------------------

UPDATE_CYCLES is d - t, where the core's sample port register takes the frame's last sample at the
edge that starts cycle t and the frame's last state write is done in cycle d. With ``gd_ready``
high, the frame's last word is on the port from cycle d + 21. UPDATE_CYCLES counts from the last
sample and not from the start of processing, so a frame that waits for the frame before it, for a
restart clear or for ``gd_ready`` has that wait in its figure. A word delivered on the gd port is
counted in PUBLISH_COUNT one cycle after its transfer, so a processed frame adds 192.

State window
------------

The state window reads back the filter record of each pair. Pair p = tx x 16 + rx lies at
0x2000 + 32 p, and its five words at offsets 0, 4, 8, 12 and 16. For example, pair 37 (tx 2,
rx 5) is at 0x24A0 to 0x24B0.

===============  ======  ===========  =====================================================
Record bits      Field   Format       Meaning
===============  ======  ===========  =====================================================
[23:0]           g_i     signed 24    Gain, real part, in LSB of the despread measurement
[47:24]          g_q     signed 24    Gain, imaginary part
[71:48]          s_i     signed 24    Gain slope, real part
[95:72]          s_q     signed 24    Gain slope, imaginary part
[111:96]         p11     unsigned 16  Covariance of g
[127:112]        p22     unsigned 16  Covariance of s
[143:128]        p12_i   signed 16    Cross covariance
[159:144]        p12_q   signed 16    Always written as 0
===============  ======  ===========  =====================================================

Word w holds record bits [32 w + 31 : 32 w]:

=====  ===========================================
Word   Content
=====  ===========================================
0      [23:0] g_i, [31:24] g_q[7:0]
1      [15:0] g_q[23:8], [31:16] s_i[15:0]
2      [7:0] s_i[23:16], [31:8] s_q
3      [15:0] p11, [31:16] p22
4      [15:0] p12_i, [31:16] p12_q
=====  ===========================================

A read of word 0 copies the whole 160-bit record into a snapshot register, in one access of the
state port, and returns word 0 from it. A read of word 1 to 4 of the pair in the snapshot is
answered from the snapshot. A read of word 1 to 4 of another pair, or before any word 0 since the
core reset, takes a new snapshot first. The snapshot is kept until the next one, through updates
and restart clears, so a record read as words 0 to 4 in order is never torn.

Where requests meet
===================

These are the places where two requests can meet on one address or resource, with the outcome.
The correlation store and the state store are internal, and each has one SRAM port that its users
share. Their outcomes show at the ports through the gd words and the state window. Transfers that
meet a reset are under Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Correlation store port: a correlator write and a despreader read in the same cycle
     - The write goes ahead, and the read is presented again in the next cycle. The write always
       wins, so the sample stream never stalls, and a chirp's 16 writes hold the reads back at most
       16 cycles once per chirp.
   * - The same, at the same address
     - As above. The read is taken later and returns the new word, because a write counts for any
       read presented in a later cycle. In operation this never happens, because the despreader
       reads only a full bank and the correlator writes only the other one.
   * - State store port: filter engine, restart clear and AHB snapshot
     - Fixed priority. The engine is served in the cycle that it asks, a clear writes a record in
       any cycle that the engine leaves free, and a snapshot reads in a cycle that both leave free.
       In operation the engine and a clear never meet, because a clear starts only with the engine
       idle and holds it until the clear ends.
   * - Snapshot and an update of the same record
     - An update that writes before the snapshot's slot is in the snapshot. The snapshot read
       takes a slot at its own time and returns the record as last written before that slot,
       which can lie between an update's read and its write. Words 1 to 4 come from the snapshot,
       so an update after word 0 shows only at the next word 0.
   * - Snapshot asked for during a clear
     - It waits for the end of the clear and returns the restart values. A snapshot that took its
       slot before the clear's first write returns the old record.
   * - Restart while a frame is being processed
     - The restart is pending until the frame's last state write has been done and the engine is
       empty. The clear then runs, and frames completed meanwhile are processed after it, in order.
       Frames keep being captured while the restart is pending.
   * - Restart while a restart is pending, or during a clear
     - Pending: the two merge into one clear. During a clear: one more full clear follows it.
   * - gd back-pressure (``gd_ready`` low)
     - ``gd_valid`` and ``gd_data`` hold. The engine finishes the receiver in hand and starts the
       next one only when all 12 words of the last have left. Nothing is lost or repeated. The wait
       counts in UPDATE_CYCLES, and a frame that finds its bank still full is dropped.
   * - A frame that ends too early (``dec_sof`` before the last sample of chirp 15)
     - The frame in flight is aborted and counted once in ABORT_COUNT. Its bank keeps what it
       had, the next accepted frame writes the same bank, and the partial words are overwritten
       before they are read. The ``dec_sof`` that aborts starts the next frame in the same cycle.
   * - A frame whose bank is still being read or updated
     - A ``dec_sof`` that finds its bank full starts a dropped frame, counted in OVERRUN_COUNT,
       and its samples are ignored up to the next ``dec_sof``. A ``dec_sof`` in the cycle that
       frees the bank still finds it full. CHIRP_LEN of 16 or more makes a frame longer than its
       processing, so with frames back to back, ``gd_ready`` high and no restart pending or being
       cleared after a frame's last sample, no frame is dropped.
   * - Clock switch with a frame in flight
     - The frame being captured is aborted in the cycle after the core sees the changed request.
       From clk_sb to clk_sa the abort comes before the pause, from clk_sa to clk_sb at the latest
       in the cycle that handles the first sample after the pause, and that sample belongs to the
       new clock. A frame whose ``dec_sof`` comes after the pause is never aborted by the switch,
       and no sample outside the frame in flight is lost or taken twice. Processing, gd words and
       AHB accesses pause with ``cal_clk`` and go on after it.
   * - ENABLE falling mid-frame
     - The frame being captured is aborted once the core sees ENABLE at 0. Complete frames are
       processed as usual. A ``dec_sof`` is ignored until ENABLE is 1 again.
   * - ENABLE falling and a ``dec_sof`` close to it
     - A ``dec_sof`` taken at the first ``dec_clk`` edge after the hclk edge at which ENABLE
       falls, or earlier, starts a frame, which is aborted once the core sees ENABLE at 0 and is
       counted once in ABORT_COUNT. One taken at the second edge may start such a frame or be
       ignored, and one taken at the third edge or later is ignored.
   * - ENABLE rising and a ``dec_sof`` close to it
     - After a rise of ENABLE, a ``dec_sof`` taken at the first ``dec_clk`` edge after the hclk edge
       at which ENABLE rises is ignored, one taken at the second edge may start a frame or be
       ignored, and one taken at the third edge or later starts a frame.
   * - Configuration write behind a fall of ENABLE
     - ERROR in the first cycles and OKAY later, as the cycle table under CTRL gives, whether or
       not a ``dec_sof`` started a frame just before the fall. After ERROR the register keeps its
       value, and after OKAY it holds the written value, clamped. No frame ever runs with a
       value written after it started.
   * - An abort and a sample in the same cycle
     - The abort comes first. The sample is not taken for the old frame, and if it carries
       ``dec_sof`` with ENABLE at 1 it starts the next frame. The frame counts as one abort.
   * - Two or three abort causes in one cycle
     - One abort is counted, and STATUS[7:6] gives the cause that wins, as STATUS states.
   * - Configuration write while ENABLE is 1 or the core is busy
     - ERROR, and the register keeps its value. CTRL can be written at any time outside a core
       reset.
   * - AHB access while the core is in reset
     - Every write, and every read of STATUS, a counter or the state window, ends with ERROR.
       Reads of ID, CAPABILITY, CTRL and the configuration return OKAY and their reset values.
   * - A configuration register written and read in consecutive transfers
     - The read gets one wait state and returns the new value.

Resets
======

Both resets are active low. ``cal_rst_n`` is asynchronous and resets the core, the configuration
and the clock mux's request. ``hresetn`` is released synchronously to hclk by the fabric and resets
the AHB slave alone, so a calibration in progress goes on through it. No port takes a transfer
while the logic behind it is in reset: samples are not taken, ``gd_valid`` is 0 from the fourth
``cal_clk`` edge of a core reset, and the slave refuses every access that needs the core.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Core and clocks
     - AHB slave and configuration
     - Transfer in flight
   * - ``cal_rst_n`` alone
     - Every core register is cleared at once, except in the state store, publish and the
       engine's requests to them, which are cleared at the first or second ``cal_clk`` edge
       after the reset starts. ``gd_valid`` and ``gd_data`` are cleared together at the third
       ``cal_clk`` edge after the reset starts, or the fourth, and until then a word on the port
       holds whole and can be taken. Frames in capture and in the banks are lost, and the
       counters and STATUS start again from 0. The filter records keep their values, and a clear
       in progress stops part-way. A state write presented in the ``cal_clk`` cycle in which the
       reset starts is made whole or not at all, and none presented later is made. ``cal_clk`` keeps running and ends on clk_sa. The
       pass-through is not affected.
     - The slave keeps answering. From at most three hclk cycles after the reset starts until at
       most three after the core leaves reset, writes and core reads end with ERROR, and the
       configuration and ENABLE hold their reset values.
     - A core read or a restart that is waiting when the reset starts ends within five hclk
       cycles. It ends with OKAY and its data only if its answer has reached the hclk half by the
       third hclk edge after the reset starts, and otherwise with ERROR. A restart that the core
       has taken is cancelled.
   * - ``hresetn`` alone
     - Not affected. Frames, updates and the gd port go on.
     - The slave returns to idle, with HREADYOUT = 1 and HRESP = OKAY from the next hclk edge.
       The configuration and ENABLE keep their values: a configuration write whose data phase
       ends at an hclk edge at which ``hresetn`` is low is not taken, and a CTRL write without
       RESTART is taken if ``hresetn`` is still high at the edge that ends its wait state.
     - The transfer is abandoned. A core read or restart that the slave has already requested
       still reaches the core and is carried out there, and its answer is dropped, so the next
       core access waits for it. The slave can still raise such a request at the first hclk
       edge after ``hresetn`` falls, so a bus reset that begins in the cycle before may or may
       not reach the core, and either outcome is correct. If the abandoned transfer is a CTRL
       write with RESTART = 1, ENABLE may or may not take its bit 0, and both outcomes are
       correct.
   * - Both
     - As for ``cal_rst_n``.
     - As for ``hresetn``, and the configuration and ENABLE take their reset values.
     - Abandoned.

``cal_rst_n`` must stay low for at least 240 ns at either rate (18 clk_sa periods at 75 MHz), with
clk_sa, clk_sb and hclk running. That covers its longest job, the return of ``cal_clk`` to clk_sa
from any phase of a switch. ``en_b`` falls at the next clk_sb edge, the clk_sa side of the mux
enters reset within five clk_sa periods, and ``en_a`` rises once ``en_b`` has been seen low in
clk_sa, so ``cal_clk`` runs from clk_sa again within one clk_sb and eight clk_sa periods of the
reset's start (126.7 ns at 75 MHz, 108.9 ns at 90 MHz). At power-up the same length counts from the
time all three clocks run, because the clock mux's flops start unknown and ``cal_clk`` can carry
short pulses until they have settled.

``hresetn`` can fall at any time and rises 0.5 to 10 ns after an hclk edge. It must stay low for at
least one hclk period (20 ns), so that an hclk edge sees it low. The slave takes it at hclk edges
only. The two bus outputs are set at the first edge that sees it low, and the slave is idle from
the next edge until the release. A fall within a setup time of an edge is taken at that edge or at
the next, alike by every register of the slave that holds its state, the configuration or ENABLE.

After ``cal_rst_n`` rises, the clock mux follows ``cal_clk_sel`` again four clk_sa edges later, and
the core leaves reset two ``cal_clk`` edges after the rise. After a reset of the minimum length,
``cal_clk`` runs from clk_sa at the rise, so the core takes samples again within 26.7 ns (22.2 ns at
90 MHz) and the slave takes core accesses within 90 ns at either rate. If ``cal_clk_sel`` is 1, a
switch to clk_sb follows, which is handled like any switch. After ``hresetn`` rises, the slave takes
a transfer in the first cycle.

Scan mode
=========

With ``scan_mode`` at 1, ``scan_clk`` replaces ``cal_clk``, hclk and ``rc_clk`` at their roots, and
``dec_clk`` and ``gd_clk`` carry it. Both source gates of the clock mux are closed, so clk_sa and
clk_sb reach only the mux's own flops. Every reset synchronizer output is held inactive, so
``cal_rst_n`` has no effect on the chains, but ``hresetn`` still resets the AHB slave and must be
held high. The SRAMs are deselected and keep their contents. With ``scan_en`` at 1 the ten
chains shift from ``scan_in[i]`` to ``scan_out[i]``, and the data outputs (``rc_out``, ``gd_*``
and the AHB outputs) show flop contents while they shift. The chains are equal in length within one
flop, and their order is written with the netlist.
