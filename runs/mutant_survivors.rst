=====================================
Mutant survivors of the sign-off draw
=====================================

Sign-off's mutant check on commit c12b238 (``signoff run signoff/sumbawa_cal.toml --only mutants``)
passed its bars but left three survivors::

   PASS  mutants      2 of 2 items passed, 119 s
     note: survivor 2 (all): rtl/publish_cordic.sv:96: bit 10 of 'y[i]' stuck at 1, in the logic
           of u_pub.u_cordic.turn (Yosys's $memrd_v2, pin DATA, bit 10 of 21)
     note: survivor 9 (all): rtl/reset_sync.sv:13: u_clock_mux.u_reset_b.meta is never reset
     note: survivor 29 (all): rtl/ahb_regs.sv:416: u_ahb.ack_c inverted in 'if (core_busy) begin',
           in the logic of u_ahb.ack_c

The draw and the RTL were left as they are. One survivor got a better test, one was proved
equivalent, and one cannot be reached by any input that the specification allows.

Restart acknowledge (29)
========================

In ``C_HOLD`` the cal half of the slave waits for ``core_busy`` before it acknowledges a restart,
and ``ack_c`` is always 0 there. The mutant makes it toggle while it waits. An idle core shows busy
two cycles after ``cal_restart``, so the mutant raises ``ack_c`` for one cycle, one cycle before
busy, and the hclk side may take that pulse as the acknowledge. The restart write then ends early.
The old runs missed it because no run timed a restart write, and the configuration write that
follows one in ``test=ahb`` is refused by ENABLE as well as by busy.

The interface specification (Register port) says that a restart takes one or two cycles more than a
STATUS read. The new task ``check_restart_handshake`` times a STATUS read and then a restart write
(RESTART = 1, ENABLE = 0) on an idle bus and core, both started at the same phase of hclk against
cal_clk, and fails unless the difference is one or two. It runs twice in ``test=ahb`` (func_a, one
pair at each of the two phases) and twice in ``test=reset_cal`` once cal_clk runs from clk_sb.
Wait states seen by the bench (seed 1) on the draw's mutated design, with the mutant off and on:

=====================  ============  ==============  ===============
Run and phase          STATUS read   Restart, RTL    Restart, mutant
=====================  ============  ==============  ===============
func_a, even edge      6             8               7
func_a, odd edge       7             8               8
func_b                 8             10              8
=====================  ============  ==============  ===============

On clk_sa the mutant stays inside the specification's bound, because its early pulse is only
13.3 ns ahead of busy. On clk_sb it ends the restart two cycles early and ``test=reset_cal`` fails::

   BENCH FAIL reset_cal: restart write took 8 wait states, a STATUS read 8 at the same phase

CORDIC sign test (2)
====================

The mutant sits in the last CORDIC stage, where ``y[15]`` is read only by ``y[i] < 0``. That test
depends on bit 20 alone, so a stuck bit 10 changes nothing, and sign-off's own proof was left
undecided on the whole design. We proved it on the module with ``tools/mutants/prove.sh``, case
``cordic_y10``: the mutated ``publish_cordic`` is synthesized, and its netlist is proved from the
first cycle against the original RTL and against the mutant's RTL. Both proofs pass. Registers
are not paired one to one in them, because synthesis drops the bits of ``y[15]`` that only feed
the sign test. The same job refuses case ``cordic_y20``, which sticks the sign bit itself, and
points at bit 1 of ``turn[16]``. The equivalence tool's verdict lines are kept with the tool
notes, in ``tools/logs/equivalence_excerpts.rst``.

Clock mux reset synchronizer (9)
================================

Without its reset, the first flop of clk_sb's reset synchronizer in the clock mux holds 1, so
``rst_b_n`` rises one clk_sb edge after ``cal_rst_n`` instead of two. ``rst_b_n`` only holds
``en_b`` at 0, and ``en_b`` can rise only when ``req`` has been seen in clk_sb. ``req`` is held at 0
from the fifth clk_sa edge of a reset until the fifth clk_sa edge after its release, so after any
reset longer than five clk_sa and two clk_sb periods (107 ns), ``req_seen_b`` is 0 at the edges
where the two versions differ. The specification asks for 240 ns, so no legal input shows the
mutant, and a test can only confirm that the release behaves as specified.

The new task ``check_select_after_reset`` in ``test=reset_cal`` does that. It resets the core at
the minimum length with the select low, raises the select in one of the first four clk_sb cycles
after the release (at a random phase), and checks that cal_clk stays on clk_sa through the reset
and reaches clk_sb no sooner than 100 ns after the change and no later than a select held high
through the release would (160 ns, integration notes, Bring-up). The design passes, and so does the
mutant (``test=reset_cal`` with seed 1 on the draw's mutated design).

A proof was tried on ``cal_clock_mux`` alone, inside a wrapper that can only make resets of at
least 18 clk_sa and then 12 clk_sb edges. The wrapper around the original passed against its own
netlist, but the mutant ended with no answer (exit 2), because no relation was found between the
registers of the two, also when registers without a reset could take any value after it. That
attempt is not a proof and is not kept. The survivor stays in the draw.

Result
======

``signoff run signoff/sumbawa_cal.toml --only mutants`` after the change:

===========================  =================================  =================================
Draw                         c12b238                            With the new tests
===========================  =================================  =================================
All modules (30, bar 85%)    27 caught, 2 proved equivalent,    28 caught, 2 proved equivalent,
                             3 survivors: 90.0%                 2 survivors: 93.3%
Control logic (20, bar 70%)  20 caught: 100%                    20 caught: 100%
Time of the check            119 s (default jobs)               332 s (-j 4)
===========================  =================================  =================================

::

   PASS  mutants      2 of 2 items passed, 332 s
     note: survivor 2 (all): rtl/publish_cordic.sv:96: bit 10 of 'y[i]' stuck at 1, ...
     note: survivor 9 (all): rtl/reset_sync.sv:13: u_clock_mux.u_reset_b.meta is never reset

Mutant 29 is now caught by ``test=reset_cal``. Mutant 6, which ``test=switch`` caught before, is
now caught first by ``test=reset_cal`` too. The two counted as proved equivalent are sign-off's own
(15 and 27), since sign-off does not read our proof of mutant 2.

``--only bench,coverage`` passes with the new code (all 11 runs, 38 s for the check)::

   PASS  bench        18 of 18 items passed, 38 s
   PASS  coverage     7 of 7 items passed, 38 s

While writing the mux test we found that the interface specification (Resets) said the mux follows
the select two clk_sa edges after release. The RTL and the plan say four, and the text now says
four. Not checked: gate-level runs of the new tasks (gatesim was not run), and any legal-input
argument for mutant 9 beyond the reasoning above.
