Front end
=========

The front end turns the decimator samples into the pair measurements that the RLS engine consumes.
The sample intake numbers every sample by receiver, instant and chirp and decides which frame it
belongs to. The tone oscillators give one phasor per tone and instant, and the correlator
multiplies every sample by both and adds the products per receiver over the chirp. At the end of a
chirp the 16 sums go into the correlation store, one 96-bit word a cycle. When the frame's 16 chirps
are in, the despreader reads the bank back one receiver at a time, undoes the Hadamard code and
hands the receiver's 12 pair values per tone and its noise weight to the RLS engine. Frame control
decides which bank a frame writes, when a finished bank is despread and when a restart may clear
the RLS state, and it keeps the status counters.

Everything here runs on ``cal_clk`` and is cleared by ``core_rst_n``. Configuration comes from the
AHB slave's registers as static values (CHIRP_LEN, TONE1_STEP, TONE2_STEP, the noise shift of
RLS_CFG and R_MIN), and ENABLE comes through a synchronizer.

Samples and frames
------------------

The decimators deliver one sample per cycle, receivers 0 to 15 in turn, with ``dec_valid`` high.
A cycle with ``dec_valid`` low carries no sample and simply pauses the count. ``dec_sof`` with
``dec_valid`` marks receiver 0 of the first instant of a frame. The intake registers the four
inputs at the port and counts from there: receiver 0 to 15, then instant 0 to L - 1, then chirp 0
to 15, where L is CHIRP_LEN. A frame is therefore 256 L samples. Its sample for receiver r, instant
n and chirp c is the one numbered (c L + n) 16 + r after the frame's ``dec_sof``.

A frame is accepted if ENABLE is 1 at its ``dec_sof`` and the bank it would write is free (see
Frame control). The samples of an accepted frame are correlated and written to the store until the
frame's last sample (receiver 15, instant L - 1, chirp 15). Samples that belong to no accepted frame
are ignored: samples before the first ``dec_sof``, samples after a frame's 16th chirp, and the rest
of an aborted or dropped frame. Each of the following ends a frame early or keeps it out:

================================  ============================================  ===============
Event                             Outcome                                       Counted in
================================  ============================================  ===============
Last sample of chirp 15           Frame complete, bank handed to despreading    FRAME_COUNT
``dec_sof`` before that           Frame in flight aborted, new frame starts     ABORT_COUNT
ENABLE seen at 0                  Frame in flight aborted                       ABORT_COUNT
Clock request changes             Frame in flight aborted                       ABORT_COUNT
``dec_sof`` with its bank full    New frame dropped, its samples ignored        OVERRUN_COUNT
``dec_sof`` with ENABLE at 0      Ignored, nothing starts                       none
================================  ============================================  ===============

In a cycle where an abort by ENABLE or by the clock request meets a sample, the abort comes first:
the sample is not taken for the old frame, and if it carries ``dec_sof`` it starts the next frame
(counted once, as one abort). A ``dec_sof`` that aborts a short frame is counted once too. The
intake gives each abort a cause code with ``frame_abort``, and frame control keeps the last one for
STATUS[7:6] (see Status). The code follows the same order: where causes meet in one cycle, a clock
request change wins over ENABLE at 0, and ENABLE at 0 wins over an early ``dec_sof``. An aborted
frame leaves the bank it was writing as it was, and the next accepted frame writes the same bank
again, so its partial words are overwritten before they are read. Frames that were already complete
when ENABLE falls are despread and updated as usual. Only new frames wait for ENABLE.

Chirp length
~~~~~~~~~~~~

CHIRP_LEN holds 16 to 1,024 instants (the register clamps written values). The upper limit keeps the
correlator's sums inside 24 bits (see Correlator). The lower limit comes from the frame's
processing. A frame's 384 updates end within P = 600 + 8,400 / ``LANES`` cycles of its last sample
(3,400, 2,700 and 2,000 cycles on three, four and six lanes) while ``gd_ready`` stays high and no
restart is pending or being cleared after that sample, and its bank stays full until then.
Frames alternate between the two banks, so frame n + 2 writes the bank of frame n. With frames back
to back, frame n + 2's ``dec_sof`` comes 256 L cycles after frame n's last sample, and the bank must
be free by then:

.. math::

   256 \, L > P = 600 + 8400 / \mathrm{LANES}

which needs L of at least 14 on three lanes, 11 on four and 8 on six. The minimum of 16 holds for
every accepted lane count. At L = 16 a frame lasts 4,096 cycles, which leaves 696 cycles to spare on
three lanes and 1,396 on four. A frame that waits for ``gd_ready`` or for a restart clear can take
longer than that, and then the frame after next finds its bank full and is dropped.

Clock switch
~~~~~~~~~~~~

A clock switch breaks the chirp timing, so the frame in flight is aborted. ``clk_req_b`` from the
clock mux (1 = clk_sb requested) passes a ``sync_2ff`` into ``cal_clk``, and the intake aborts the
frame in flight in the cycle after the synchronized value changes. The request changes once per
switch, a few source cycles before the pause in ``cal_clk``. From clk_sb to clk_sa the change is
seen in ``cal_clk`` before the pause, because the mux needs three clk_sb edges after the change
before its gate closes. From clk_sa to clk_sb the gate closes one clk_sa edge after the change, so
the change is seen at the latest in the cycle that handles the first sample after the pause. By
the rule above that sample belongs to the new clock. A frame whose ``dec_sof`` comes after the pause
is therefore not aborted by the switch, and no sample outside the frame in flight is lost or taken twice.
A frame whose ``dec_sof`` is the last sample before the pause may be aborted, because the pause
falls inside it.

Tone oscillators
----------------

Each tone has a 16-bit phase accumulator. The phase is 0 at the first instant of every chirp and
grows by the tone's step (TONE1_STEP, TONE2_STEP) once per instant, so instant n of a chirp has the
phase n x step modulo 2^16. The phasor of a phase is looked up from ``a`` = phase[15:8] in a
quarter-wave table of 64 entries

.. math::

   T[j] = \mathrm{round}\left(2047 \sin\frac{2 \pi (j + 0.5)}{256}\right), \quad j = 0 \ldots 63

(T[0] = 25, T[63] = 2047), which gives every phasor the angle 2 pi (a + 0.5) / 256. With
j = a[5:0]:

=========  ==========  ==========
a[7:6]     cos         sin
=========  ==========  ==========
0          T[63 - j]   T[j]
1          -T[j]       T[63 - j]
2          -T[63 - j]  -T[j]
3          T[j]        -T[63 - j]
=========  ==========  ==========

Both parts are 12-bit signed and never reach -2048. The oscillator keeps the phase of the next
instant and looks its phasor up a cycle ahead, so the phasor changes in one step when receiver 0
of an instant reaches the multipliers. The first instant of a chirp takes the constant phasor of
phase 0, (2047, 25).

Correlator
----------

The correlator multiplies each sample x = i + jq by the conjugate of each tone's phasor
w = c + js and rounds the product:

.. math::

   p = \left\lfloor \frac{v + 2^{10}}{2^{11}} \right\rfloor, \quad
   v = ic + qs \ \text{(real part)}, \quad v = qc - is \ \text{(imaginary part)}

Each of the eight real products fits 23 bits, because no phasor part reaches -2048, and each sum v
fits 24 bits. The largest rounded product over all samples and table entries is 2,895 in
magnitude, so p is kept in 13 bits. The four rounded products of a sample (tone 1 I and Q, tone 2 I
and Q) are added into the receiver's running sums, which start from 0 at the chirp's first instant.
The sums are 24-bit two's complement. Over the longest chirp they reach at most

.. math::

   1024 \times 2895 = 2\,964\,480 < 2^{22}

in magnitude, so the 24-bit accumulator can never overflow, with a factor of 2.8 to spare. The
same bound holds for every despread value, which is an average of such sums.

The 16 receivers' sums of a part sit in a 16-deep shift register that advances on every valid
sample, so the sum of receiver r is at the head when r's next sample arrives. On the last instant
of a chirp every new sum is also written to the store, one receiver a cycle, at address
{bank, chirp, receiver}. The write is presented five cycles after the port register takes the
sample (tagging, operands, products, rounding, sums). A store word holds [23:0] tone 1 I, [47:24]
tone 1 Q, [71:48] tone 2 I and [95:72] tone 2 Q, and macro m of the store holds word bits
[32m + 31 : 32m].

A tone of complex amplitude a (in LSB) at a receiver gives a chirp sum of about
a L 2047 / 2048 at its own tone and far less at the other.

Correlation store
-----------------

The store has two banks of 256 words in three 512 x 32 SRAMs, and only port 0 is used. Correlator
writes always take the port. A despreader read is presented until it is granted, and it is granted
in any cycle without a write. Its data comes back three cycles after the grant with ``rd_valid``.

========================================  =====================================================
Requests in one cycle                     Outcome
========================================  =====================================================
Write only                                The word is written
Read only                                 Granted, data three cycles later
Write and read                            The write goes ahead, the read waits a cycle
Write and read of the same address        As above. The read is granted later and returns the
                                          new word, because a write counts for every read
                                          presented in a later cycle
========================================  =====================================================

In operation a read and a write never meet on one address, because the despreader reads only a
full bank and the correlator writes only the other one. A chirp's 16 writes keep the reads waiting
for at most 16 cycles once per chirp, that is once every 256 L cycles or more.

Despreader
----------

The despreader works on one receiver at a time, in order 0 to 15. It reads the receiver's 16 chirp
words twice (32 reads) and adds them up with the signs of the Hadamard code, rows 0 to 7 on the
first pass and rows 8 to 15 on the second, in 32 sums of 28 bits (8 rows times 4 parts). Row k,
part m of receiver r is

.. math::

   y_{k} = \left\lfloor \frac{8 + \sum_{c=0}^{15} (-1)^{\mathrm{popcount}(k \wedge c)} \, x_c}{16}
   \right\rfloor

where x_c is part m of the store word at {bank, c, r}. That is the sum divided by 16 with rounding
half up, and it fits 24 bits, since the correlator's bound keeps it below 2^22 in magnitude. Each
sum starts from 8, so the division is a choice of bits. Row k = 0 to 11 is the measurement of
pair tx = k with this receiver, and rows 12 to 15 carry no transmitter and give the noise. A
transmitter k that reaches the receiver with amplitude a at a tone thus gives y_k of about
a L 2047 / 2048.

The receiver's noise sum and weight are

.. math::

   N = \sum_{k=12}^{15} \sum_{m=0}^{3} y_{k,m}^2, \qquad
   R = \max\left(R_{min}', \min\left(65535, \lfloor N / 2^{s} \rfloor\right)\right)

with s the noise shift of RLS_CFG (0 to 31) and R_min' = R_MIN, or 1 where R_MIN is 0, so R is
never 0. N is below 2^47. If each part of a despread value carries noise of variance sigma^2, N
averages 16 sigma^2, and the reset shift of 4 gives R close to sigma^2. For example, sample noise of
20 LSB rms per part at L = 64 gives despread noise of about 20^2 x 64 / 16 = 1,600 per part, and R
near 1,600.

Rows 0 to 11 of the receiver being prepared collect in a prepare buffer. The 16 noise parts are
squared one a cycle (the squarer is split at bit 11 into three 11 x 11 products) and summed into N,
and R is formed from it. The prepared receiver then moves into the held buffer, which the RLS
engine reads, as soon as that buffer is free. Preparing a receiver takes 58 cycles when no read
waits, and one cycle more for every cycle that a read waits for a write. ``rx_valid`` for a frame's
receiver 0 rises 60 cycles after the despread start, which is 67 cycles after the frame's last
sample when nothing else waits.

Handshake to the RLS engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ==========  ===========================================================
Signal            Bits   Direction   Meaning
================  =====  ==========  ===========================================================
rx_valid          1      to engine   A receiver is in the held buffer
rx_index          4      to engine   Its receiver number
rx_noise          16     to engine   Its weight R
rd_data           48     to engine   {Q, I} of row ``rd_tx``, tone ``rd_tone``, combinational
rd_tone           1      to desp.    0 = tone 1 (word bits [47:0]), 1 = tone 2 (bits [95:48])
rd_tx             4      to desp.    Row 0 to 11. Rows 12 to 15 read as 0
rx_release        1      to desp.    One-cycle pulse: the engine is done with the held buffer
================  =====  ==========  ===========================================================

``rx_valid`` rises in the cycle after a receiver moves in, and ``rx_index``, ``rx_noise`` and every
row stay fixed until the engine releases the buffer. In the cycle of ``rx_release`` the next
receiver moves in if it is prepared, and then ``rx_valid`` stays high in the next cycle with the
new ``rx_index``. Otherwise ``rx_valid`` falls and rises again when the next receiver is ready. A
release while ``rx_valid`` is low does nothing. Receivers come in the order 0 to 15 and frames in
the order they were completed, so the engine finds a frame's start at ``rx_index`` = 0. The next
receiver is prepared while the engine works on the held one, so the engine waits only if it
spends fewer than 58 cycles (74 with a chirp's writes in the way) on a receiver.

Frame control
-------------

Frame control keeps two flags per bank. A bank is *full* from the last sample of the frame that
filled it until that frame's ``frame_done`` from the RLS engine, and *ready* from the frame's last
store write until its despreading starts.

* The write bank is the bank the next frame writes, 0 after reset. It moves to the other bank in
  the cycle after a frame's last sample, and aborted and dropped frames leave it where it is, so
  completed frames alternate between the banks.
* A ``dec_sof`` that finds its write bank full starts a dropped frame (OVERRUN_COUNT). A
  ``dec_sof`` handled in the cycle of the ``frame_done`` that frees the bank still finds it full.
* A ready bank is despread when no other frame is being updated (from a despread start to its
  ``frame_done``), no restart is pending and no clear is running. Banks are despread in the
  order they were filled. The despread start comes seven cycles after the frame's last sample when
  nothing else waits.

Restart
~~~~~~~

A write of CTRL.RESTART reaches the core as ``cal_restart`` and sets *restart pending*. No new
despreading starts while it is set. The clear of the RLS state starts (``clear_start``) when no
frame is being updated and the engine reports ``busy`` low, that is when the frame in progress has
had its last state write and the update pipeline is empty. The state store then writes all 192
records and holds ``clearing`` high. From ``clear_start`` until ``clearing`` has fallen, ``hold`` is
high and no despreading starts, so new updates wait until all records are written. Frames
completed meanwhile wait in their banks and are despread after the clear, in order. A restart
written during a clear causes one more clear after it.

Status
~~~~~~

The counters and the update time are kept in the core and read over the register port, which
answers one cycle after ``stat_req``. Reset clears them all. Counts are 32 bits and wrap around.

===========  ====================  ===========================================================
Address      Register              Content
===========  ====================  ===========================================================
0x000C       STATUS                [0] busy, [1] clearing, [2] restart pending, [3] bank 0 full,
                                   [4] bank 1 full, [5] clk_sb selected (synchronized request),
                                   [7:6] abort cause
0x0028       FRAME_COUNT           Frames completed
0x002C       ABORT_COUNT           Frames aborted: short frame, ENABLE at 0, clock switch
0x0030       OVERRUN_COUNT         Frames dropped because their bank was full
0x0034       UPDATE_CYCLES         Update time of the last frame that had its ``frame_done``
0x0038       UPDATE_CYCLES_MAX     Largest UPDATE_CYCLES since reset
0x003C       PUBLISH_COUNT         Words delivered on the gd port (``gd_valid`` and ``gd_ready``)
===========  ====================  ===========================================================

*busy* is high while an accepted frame is being captured, a bank is full, a restart is pending
or a clear is running, and it is registered once more before it goes to the AHB slave. *clearing*
is high from ``clear_start`` until the state store's ``clearing`` has fallen.

The *abort cause* lets software tell why the last frame was aborted, which ABORT_COUNT alone does
not. It is two flops, ``abort_cause``, which take the intake's ``frame_cause`` in every cycle with
``frame_abort`` and are cleared by the core reset alone, like ABORT_COUNT:

=====  ==================================================
Code   Last abort since the core reset
=====  ==================================================
0      none
1      early ``dec_sof`` (short frame)
2      ENABLE seen at 0
3      clock request changed (clock switch)
=====  ==================================================

For example, a ``dec_sof`` in the cycle in which the core first sees a new clock request aborts
the frame in flight once, starts the next frame and leaves code 3. With the metal revision in ID,
the two flops and their read are the change of release 1.1, which is made on spare cells in metal
alone.

UPDATE_CYCLES is d - t, where the port register takes the frame's last sample at the edge that
starts cycle t and the engine's ``frame_done`` pulse is in cycle d. Counting starts at the last
sample and not at the despread start, so a frame that waits for the one before it, or for a
clear, has the wait in its figure. Both registers are 24 bits wide and a count stops at
2^24 - 1. A delivered gd word is counted one cycle after its transfer.

Signals between the units
-------------------------

==================  =====  ======================  ==============================================
Signal              Bits   From, to                Meaning
==================  =====  ======================  ==============================================
frame_drop          1      intake, frame control   ``dec_sof`` taken with the write bank full
frame_abort         1      intake, frame control   The frame in flight ends early
frame_cause         2      intake, frame control   Cause of ``frame_abort``: 1 ``dec_sof``, 2 ENABLE
                                                   at 0, 3 clock request changed
frame_last          1      intake, frame control   The port register holds a frame's last sample
frame_active        1      intake, frame control   An accepted frame is being captured
clk_sb_selected     1      intake, frame control   Synchronized ``clk_req_b``, for STATUS[5]
write_bank          1      frame control, intake   Bank of the next frame
bank_free           1      frame control, intake   The write bank is not full
sample_*, sum_*     1-12   intake, correlator      Tagged sample: data, first instant, store
                                                   address, write and frame-end flags
instant_start       1      intake, oscillators     Receiver 0 of an instant
chirp_first         1      intake, oscillators     The instant is the chirp's first
wr_en, wr_addr      1, 9   correlator, store       Store write
wr_data             96     correlator, store       Store word
frame_written       1      correlator, frame ctl.  The frame's last store write is presented
rd_req, rd_addr     1, 9   despreader, store       Read request, held until granted
rd_grant            1      store, despreader       The read is taken this cycle
rd_valid, rd_data   1, 96  store, despreader       Read data, three cycles after the grant
desp_start          1      frame control, desp.    One-cycle pulse: despread bank ``desp_bank``
==================  =====  ======================  ==============================================

The event outputs of the intake (``frame_drop``, ``frame_abort``, ``frame_cause``, ``frame_last``)
are decoded from the port register in the same cycle, so that the write bank has moved before a
``dec_sof`` in the next cycle is handled. Frame control registers everything it takes from them.
