RLS filters and publish
=======================

Every transmitter-receiver pair has a small recursive least-squares filter. Its state is the complex
gain g, the complex gain slope s and a 2 x 2 Hermitian covariance P, 160 bits kept in the RLS state
store. Each frame updates every pair twice, once with its tone-1 value and once with its tone-2
value from the despreader, and after the second update the publish unit sends the pair's gain and
delay to channel correction. The RLS engine does the arithmetic on ``LANES`` lanes of one multiplier
each. Everything here runs on ``cal_clk`` and is reset by ``core_rst_n``.

The filter
----------

The two tones see the pair's response at two frequencies, and we model them as a gain and a
straight-line slope across the pair of tones:

.. math::

   y_1 = g - s + n_1, \qquad y_2 = g + s + n_2

so an update has the regressor h = [1, d] with d = -1 for tone 1 and d = +1 for tone 2. Both
measurements carry noise of the weight R that the despreader gives with the receiver. The engine
uses R' = max(R, 1). P and R are in the same units, and only their ratio matters. With the
parameter vector theta = [g, s] one update is

.. math::

   u = p_{11} + d\,p_{12}, \quad w = p_{22} + d\,p_{12}, \quad S = u + w + R'

   k_1 = u / S, \quad k_2 = w / S, \quad e = y - g - d\,s

   g \leftarrow g + k_1 e, \quad s \leftarrow s + d\,k_2 e

   p_{11} \leftarrow p_{11} - u k_1, \quad p_{22} \leftarrow p_{22} - w k_2, \quad
   p_{12} \leftarrow p_{12} - d\,u k_2

which is the textbook update with the gain vector P h / S = [k1, d k2]. The regressor is real, so P
stays real. p12 has no imaginary part, and the record's p12_q is always written as 0. Only g, s and
e are complex, and the same real gains act on both parts.

Forgetting follows each update. Multiplying P by 1/lambda is applied as P + (P >> k), with k the
forgetting shift of RLS_CFG, so every part of P grows by the factor 1 + 2^-k. The memory of the
filter is then about 2^k updates, that is 2^(k-1) frames (32 frames at the reset value k = 6).

Keeping P alive
~~~~~~~~~~~~~~~

A filter whose P reaches zero never moves again, and two things could take it there: a small R,
which lets one update remove nearly all of P, and the shift in P >> k, which is zero once P is below
2^k. A silent receiver shows both. After a restart it gives y = 0 and R = R_MIN, and with P0 = 0x4000
and R = 1 its two updates of the frame leave p11 = p22 = 0.5 and p12 = 0 in exact arithmetic, where
forgetting can no longer grow them. Three rules prevent this.

* R' is at least 1, so S is at least 1 and the gains stay below 1.
* After forgetting, p11 and p22 are held at 2^k or more. The shift then always adds at least 1 LSB.
* p12 is bounded to the range of plus and minus min(p11, p22). Then u and w are never negative, S is at
  least R', and P stays positive semi-definite.

With these rules the silent receiver ends its frame with p11 = p22 = 64 (at k = 6), and a step from
that silent state to any gain of 1,000 LSB or more is followed within 1% in four frames at R = 64.
A smaller gain is followed within a few LSB, which can be more than 1% of it. The model's self-test
checks a step to a gain of about 250,000 LSB and holds it to 1% within 20 frames.

A restart writes every record with g = s = 0, p11 = p22 = P0 (RLS_P0, where 0 is taken as 1) and
p12 = 0. The store's contents are undefined after power-up and a core reset leaves them as they
are, so software writes CTRL.RESTART before the first ENABLE. A record that breaks the bound on p12
(such as power-up contents) gives wrong values for one update and is brought back inside the bounds
by that update's write.

Fixed-point arithmetic
----------------------

All values are two's complement integers, shifts to the right are arithmetic (toward minus
infinity) and "rounded" means half up: round(v / 2^n) = (v + 2^(n-1)) >> n for n >= 1.

==============  ========  =====================  ==============================================
Quantity        Bits      Format                 Rule
==============  ========  =====================  ==============================================
y, g, s         24        signed, LSB of y       from the despreader, state record
p11, p22        16        unsigned               held at 2^k or more
p12             16        signed                 bounded by min(p11, p22)
R'              16        unsigned               max(R, 1)
u, w            17        unsigned               p11 + d p12, p22 + d p12
S               18        unsigned, 1 to 2^18-1  u + w + R'
e               24        signed                 y - g - d s, saturated to 24 bits
x1              17        Q0.17                  1 / S as x1 2^-(17+n), see below
k1, k2          17        Q0.17 unsigned         u x1 or w x1, rounded by n bits, at most 2^17 - 1
==============  ========  =====================  ==============================================

Reciprocal of the innovation variance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S is normalized to a mantissa m = S << (17 - n) in [2^17, 2^18), with n the position of its leading
one (0 to 17). A table of 128 seeds, indexed by m[16:10], gives x0, the reciprocal at the middle of
each interval:

.. math::

   x_0 = \mathrm{round}\left(2^{34} / (2^{17} + 2^{10} i + 2^9)\right), \qquad i = m[16:10]

which is within 2^-8 of 1/m. One Newton step squares that error:

.. math::

   \epsilon = \mathrm{round}\left((2^{34} - m x_0) / 2^4\right), \qquad
   x_1 = \min\left(x_0 + \mathrm{round}(x_0 \epsilon / 2^{30}),\ 2^{17} - 1\right)

epsilon fits in 24 bits. Then 1/S = x1 2^-(17+n), with a relative error below 2^-15.7 over the
whole range of S, and the gains are

.. math::

   k_1 = \min\left(\mathrm{round}(u x_1 / 2^n),\ 2^{17} - 1\right), \qquad
   k_2 = \min\left(\mathrm{round}(w x_1 / 2^n),\ 2^{17} - 1\right)

with round(v / 2^0) = v. The limit matters only where u or w is nearly all of S.

State and covariance
~~~~~~~~~~~~~~~~~~~~

Each product with a gain is rounded by 17 bits, written c(v) = round(v / 2^17):

.. math::

   g' = \mathrm{sat}_{24}(g + c(e\,k_1)), \qquad s' = \mathrm{sat}_{24}(s + d\,c(e\,k_2))

for the real and the imaginary part alike. For P, with f(v) = v + (v >> k):

.. math::

   p_{11}' = \max\left(\mathrm{clip}_{0}^{65535}\, f(p_{11} - c(u k_1)),\ 2^k\right), \qquad
   p_{22}' = \max\left(\mathrm{clip}_{0}^{65535}\, f(p_{22} - c(w k_2)),\ 2^k\right)

   p_{12}' = \mathrm{clip}_{-b}^{+b}\ \mathrm{sat}_{16}\, f(p_{12} - d\,c(u k_2)), \qquad
   b = \min(p_{11}', p_{22}')

Note that the bound uses the new p11 and p22. The update of a record is fully defined by these
formulas, and the reference model (``model/rls.py``) computes them in exactly this order.

Flags
~~~~~

Each update gives four flags, and the word published after the tone-2 update carries that update's
flags.

===  ======================================================================
Bit  Set when
===  ======================================================================
0    e was saturated (innovation clipped) in either part
1    g' or s' was saturated in any part
2    p11' or p22' was held at its floor of 2^k (it was below)
3    p12' was bounded (it was outside plus or minus b)
===  ======================================================================

Bit 1 guards against a wrap of the state and is not expected in operation, because the estimates
of both tones stay inside the range of the measurements. Bit 2 is normal once the filter has
settled at low noise.

Update schedule
---------------

A frame's receivers come from the despreader in the order 0 to 15. For each receiver the engine
makes 24 updates, numbered j = 0 to 23: tone 1 on transmitters 0 to 11, then tone 2 on the same
12. The pair of update j is tx = j mod 12 with the receiver's rx, at state address tx x 16 + rx.

Lanes and rounds
~~~~~~~~~~~~~~~~

The updates are dealt round robin: in round q, lane l takes update j = q ``LANES`` + l if j < 24.
A round is 16 cycles, and lane l starts its update at tick 2l of the round. A receiver takes
Q = ceil(24 / ``LANES``) rounds, the last one only partly filled where ``LANES`` does not divide 24.

Each lane works through one update on a fixed schedule of steps, counted from the cycle in which
its state read is presented on the port (step 0). A new update enters a lane every 16 cycles, so
two updates overlap in a lane. Values that are still needed after step 12 move at step 12 into a
second register bank, where the new record is then built in place.

=====  ==============================================================================
Step   Action
=====  ==============================================================================
0      State read presented (the engine's port register)
3      Record from the store, pair value y from the despreader
4      S
5      n and m
6      seed x0
7      product m x0
10     product x0 epsilon
12     u, w, e and the record move to the late bank
13     product u x1
14     product w x1
16     k1
17     k2, product u k1
18     product w k2
19     product u k2
20     product e_I k1, p11 - c(u k1)
21     product e_Q k1, p11' (forgetting, floor), p22 - c(w k2)
22     product e_I k2, p22', p12 - d c(u k2)
23     g_I', p12 forgetting
24     product e_Q k2, g_Q', p12 bound
25     s_I'
27     s_Q'
28     the engine takes the new record into its port register
29     State write presented
=====  ==============================================================================

The multiplier takes a signed 24-bit and an unsigned 17-bit operand. It registers both, forms two
partial products of the 17-bit operand's low 9 and high 8 bits in the first stage and adds them in
the second, so a product is ready three cycles after its operands are presented. The eleven
products of an update are presented at steps 7, 10, 13, 14, 17, 18, 19, 20, 21, 22 and 24, which
fall on eleven different ticks of the round, and so do the steps that read a product. The two
overlapping updates of a lane therefore never meet on the multiplier or on a register.

The engine presents a lane's read at tick 2l + 1 (an odd tick) and its write 29 cycles later, at
tick 2l + 14 modulo 16 (an even tick), so no two requests meet on the port. The despreader address
(``rd_tone``, ``rd_tx``) is presented at step 3 of each update, at tick 2l + 4, also one lane at a
time. Per round the engine uses 2 ``LANES`` of 16 port cycles, and the rest are free for the AHB
snapshot.

Two updates of one pair
~~~~~~~~~~~~~~~~~~~~~~~

Updates j and j + 12 belong to the same pair, and the second must read the record after the first
has written it. A write takes effect for any read presented in a later cycle. Where ``LANES``
divides 12, update j + 12 runs in the same lane 12 / ``LANES`` rounds later, so its read comes
16 x 12 / ``LANES`` - 29 cycles after the write of update j. With five lanes it runs two or three
rounds later in another lane.

======  =====================================
LANES   Read of j + 12 after write of j
======  =====================================
3       35 cycles
4       19 cycles
5       7 cycles at least (lanes 0 to 2)
6       3 cycles
======  =====================================

Updates of different pairs never share a record, and receivers do not overlap, so no bypass is
needed.

Receivers, back-pressure and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine starts a receiver when ``rx_valid`` is high, ``hold`` is low, publish is empty
(``pub_empty``) and the last receiver's final write has been presented. It takes ``rx_index`` and
R at that edge. The first lane starts in the next cycle. ``rx_release`` is high in the cycle in
which the last update of the receiver reads its pair value (step 3), and the despreader may present
the next receiver from the cycle after it.

Publish empties one receiver at a time, so waiting for it at the start of each receiver means that
its 12 entries always have room. A low ``gd_ready`` therefore stalls the engine only between
receivers and loses nothing. ``hold`` (from frame control, during a clear) acts at the same
point. ``busy`` is high from a receiver's start until the cycle after its last write, and
``frame_done`` is a one-cycle pulse in that cycle for the receiver with ``rx_index`` = 15.

Cycle budget
~~~~~~~~~~~~

Take X = 16 (Q - 1) + 2 l_last, where l_last is the lane of update 23, as the span from a
receiver's first to its last update start. From the start decision, the last write is presented
X + 31 cycles later, and publish is empty 22 cycles after that (one cycle into the store, two
CORDIC entries, 18 cycles of CORDIC and one into the output register). The next receiver starts in
that cycle, so a receiver occupies X + 53 cycles and a frame, from receiver 0's ``rx_valid`` to
its last write, 15 (X + 53) + X + 31 = 16 X + 826 cycles when ``gd_ready`` stays high.

The despreader adds 67 cycles from the frame's last sample to receiver 0's ``rx_valid``, and
``frame_done`` comes one cycle after the last write, so the update time is 16 X + 894 cycles.
The despreader prepares the next receiver in 58 cycles, well inside X + 53, so it never makes the
engine wait.

======  ======  =========  ============================  =================  ==========
LANES   Q       X          Measured, rx_valid to write   Update time        Budget
======  ======  =========  ============================  =================  ==========
3       8       116        2,682                         2,750              3,400
4       6       86         2,202                         2,270              2,700
5       5       70         1,946                         2,014              2,280
6       4       58         1,754                         1,822              2,000
======  ======  =========  ============================  =================  ==========

The measured column comes from the unit testbench with ``gd_ready`` high, and it equals the
formula. The update time adds the despreader's 67 cycles and the frame_done cycle.

RLS state store
---------------

The store holds the 192 records in five 256 x 32 SRAMs, record p at address p, and macro m holds
record bits [32m + 31:32m]. Only port 0 is used. Three users share it, in this order of priority.

1. The engine. Its request is always served in the cycle in which it is presented, and read data
   comes back three cycles later on ``st_rdata`` (bits [143:0], because p12_q is not read).
2. The restart clear. ``clear_start`` sets ``clearing`` and starts at record 0. Each cycle without
   an engine request writes one record with the restart values, and ``clearing`` falls after
   record 191 is written. Frame control starts a clear only while the engine is idle and holds the
   engine (``hold``) until ``clearing`` falls, so the clear normally runs in 192 cycles. A
   ``clear_start`` during a clear starts again at record 0.
3. The AHB snapshot, in any cycle that the engine and the clear leave free.

An AHB read of word 0 of pair p (``snap_addr`` = address bits [12:2]) waits for a free cycle and
reads all five macros in it. The 160-bit record goes into the snapshot register and word 0 is
answered (``snap_ack`` with ``snap_data``) four cycles after that free cycle. A read of word 1 to
4 of the pair whose record is in the snapshot is answered from it in the next cycle. A read of
word 1 to 4 of another pair, or before any word 0 since the core reset, takes a new snapshot
first. The snapshot stays until the next one, through engine writes and restart clears, so the
five words of a record read in order always belong to one record.

=============================================  ==========================================================
Requests that meet                             Outcome
=============================================  ==========================================================
Engine write and snapshot read, same record    The engine writes first, and the snapshot reads in a later
                                               free cycle, so it returns the new record
Engine read and snapshot read, same cycle      The engine reads, the snapshot waits for a free cycle
Snapshot read requested during a clear         It waits for the end of the clear and returns the
                                               restart values
Engine write between word 0 and word 4         Words 1 to 4 come from the snapshot (the older record)
=============================================  ==========================================================

During updates the longest run of busy port cycles is shorter than 2 ``LANES``, so a snapshot
waits at most that long, and during a clear it waits for the clear to end.

Publish
-------

After the tone-2 update of a pair the engine hands the new g, s and flags to publish, in the cycle
in which it presents the write. Publish keeps them in one of 12 entries, indexed by the
transmitter. The entries fill in the order tx = 0 to 11 and are sent in the same order.

Delay
~~~~~

The delay is the phase of tone 2 relative to tone 1 as seen through the filter, the angle of

.. math::

   z = (g + s)\,\overline{(g - s)}

in units of 2^-16 turn. Its angle is the angle of g + s less the angle of g - s, and publish takes
it that way. One CORDIC gives both angles, and no multiplier or scaling of z is needed. If the two
tones are delta_f apart (in cycles per sample instant), the pair's group delay is
delay / 2^16 / delta_f sample instants, modulo 1 / delta_f.

The CORDIC works in vectoring mode on one vector per cycle. It first folds the vector into the
right half plane, so that a vector with x < 0 becomes (-x, -y) with a starting angle of half a turn. It then normalizes the
vector by the same left shift of both parts, chosen so that the OR of x and y (with ~y taken for a
negative y) has its leading one at bit 24, and keeps bits [25:7] (19 bits). Sixteen iterations
follow, i = 0 to 15:

.. math::

   \text{if } y \ge 0:\ x \leftarrow x + (y >> i),\ y \leftarrow y - (x >> i),\ a \leftarrow a +
   A_i \quad \text{else the signs swap}

with 21-bit x and y, a 19-bit angle a in units of 2^-19 turn that wraps around, and
A_i = round(atan(2^-i) 2^19 / 2 pi) (65536, 38688, 20442, 10377, 5208, 2607, 1304, 652, 326, 163,
81, 41, 20, 10, 5, 3). The angle error is below 1.02 LSB of 2^-16 turn for every vector that
publish forms, except x = 0, y = -1. That vector has no leading one to normalize on (~y is 0), so
it is not shifted, and its angle comes out as minus the sum of A_i, 1,799 LSB off. The delay is

.. math::

   \mathrm{delay} = \left((a_{g+s} - a_{g-s} + 4) \ \mathrm{mod}\ 2^{19}\right) >> 3

A zero vector gives a defined angle (the sum of A_i), so a pair with g = s = 0 publishes delay 0.

Word and port
~~~~~~~~~~~~~

=========  ======  ===============================================================
gd_data    Bits    Content
=========  ======  ===============================================================
[63:56]    8       pair = tx x 16 + rx
[55:38]    18      gain I: round(g_I / 2^6), saturated to 18 bits
[37:20]    18      gain Q: round(g_Q / 2^6), saturated to 18 bits
[19:4]     16      delay, 2^16 per turn
[3:0]      4       flags of the tone-2 update
=========  ======  ===============================================================

A word is transferred at a ``cal_clk`` edge where ``gd_valid`` and ``gd_ready`` are both high.
While ``gd_valid`` is high and ``gd_ready`` low, ``gd_data`` holds. The output register takes the
next word when it is empty or being taken, so with ``gd_ready`` high the port carries one word per
cycle. ``gd_valid`` and ``gd_data`` are cleared synchronously by the core reset (every flop of
publish is), so they change only at clock edges, and words not yet taken are lost. The output
register takes the reset through two flops, so that all its bits clear at one edge. An entry stays
occupied until its word enters the output register, and ``pub_empty`` is high when all 12 are free.
With ``gd_ready`` high the first word of a pair appears 22 cycles after its write is presented.

Ports
-----

rls_engine has the parameter ``LANES`` (default 4, 3 to 6 accepted).

==================  ======  =====  ==============================================================
Port                Bits    Dir    Meaning
==================  ======  =====  ==============================================================
cfg_forget_shift    4       in     k of RLS_CFG, static while frames run
rx_valid            1       in     Despreader holds a receiver
rx_index            4       in     Its receiver number
rx_noise            16      in     Its weight R
rd_data             48      in     {Q, I} of (``rd_tone``, ``rd_tx``), combinational
rd_tone, rd_tx      1, 4    out    Row address into the held receiver
rx_release          1       out    Pulse: done with the held receiver
st_req, st_we       1, 1    out    State port request, write
st_addr             8       out    Pair
st_wdata            160     out    Record to write
st_rdata            144     in     Record read, three cycles after the request
pub_valid           1       out    Pulse: a pair's tone-2 record for publish
pub_pair            8       out    Its pair
pub_g_i .. pub_s_q  4 x 24  out    Its g and s
pub_flags           4       out    Its flags
pub_empty           1       in     Publish has no entry in hand
hold                1       in     Start no receiver
busy                1       out    A receiver is in progress
frame_done          1       out    Pulse after the last write of receiver 15
==================  ======  =====  ==============================================================

rls_state has ``scan_mode`` for its SRAM wrappers, the engine's ``st_*`` port, ``clear_start``,
``clearing`` and ``cfg_p0`` (RLS_P0), and the snapshot port: ``snap_req`` (pulse), ``snap_addr``
(11 bits, AHB address bits [12:2]: pair in [12:5], word in [4:2]), ``snap_ack`` (pulse) and
``snap_data`` (32 bits, valid with ``snap_ack``). publish has the engine's ``pub_*`` port and the
``gd_valid``, ``gd_data`` and ``gd_ready`` port pins.
