=============
Design review
=============

The plan was read before design work in separate review passes that had no part in writing it and
had only the requirements and the plan. Each finding below was shown with a failing case. A second set of cases
(C1 to C5) came from a later reading of the plan and the requirements. Rows marked "ours" were found
while writing the specification. Bench runs are named as in ``design.json`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The update-time goal was fixed at 2,700 cycles while ``LANES`` may be 3 to 6. At 3 lanes
       384 x 8 = 3,072 cycles exceeds 2,700, although 3,400 is allowed for 3 lanes.
     - serious
     - The goal is 600 + 8,400 / ``LANES`` cycles, which fits all three stated points. ``LANES`` is
       read from CAPABILITY and printed as ``FIGURE rls_lanes``.
     - ``test=workload`` prints both figures; sign-off goals
   * - R2
     - An AHB read of a 160-bit record in five words is torn when a tone-2 write lands between
       word 0 and word 1.
     - serious
     - A read of word 0 takes a snapshot of all five macros in one port slot; words 1 to 4 come
       from the snapshot.
     - ``test=ahb``
   * - R3
     - A restart that clears records to zero gives P = 0 and a filter that never moves; forgetting
       by shift-and-subtract drives P below one LSB.
     - serious
     - A restart writes p11 = p22 = P0 and p12 = 0; forgetting is P + (P >> k) with saturation.
     - ``test=restart``; model self-test
   * - R4
     - gd_ready low for 72 cycles in a tone-2 burst loses pairs behind a 2-entry skid buffer.
     - minor
     - A 12-entry FIFO ahead of the CORDIC; the RLS starts a receiver only when it is empty.
     - ``test=backpressure``
   * - R5
     - The logic band alone would be 66% dense at start and over 74% after taps, tree and repair.
     - serious
     - Intake, NCO and correlator in the north pocket, state flops and the AHB slave in the south
       gaps, band density held near 58% at placement.
     - Placement density map and global-route overflow in the run records
   * - R6
     - cal_clk insertion over 3.5 ns at ss through a separate scan mux and a long trunk.
     - serious
     - scan_clk is a third gated input of the mux (one OR gate), the mux sits at the die centre,
       the pass-through ranks cluster at the centre with rc_clk in the nearest south gap.
     - Trial tree on the placed design; skew and insertion script at every routed run
   * - R7
     - The locked ceiling of 80,000 cells is twice the estimate.
     - serious as reported
     - Not adopted. The figure is a ceiling against gross growth; 40,000 is held by the sizing rule
       and by the outline frozen from measured area.
     - Cell count recorded at every synthesis in the run records
   * - R8
     - Port-1 tie pins of the SRAMs face the die edge and cannot be reached.
     - minor
     - The core is inset 15 um from the die and the ties run in that margin.
     - Router and LVS on those pins in the first routed run
   * - R9
     - An asynchronous reset tears gd and rc_out words inside the receiver's window.
     - serious
     - No reset on the pass-through; every cal_clk output flop is cleared synchronously or not at
       all.
     - ``test=reset_cal``, ``test=reset_both``
   * - R10
     - The first AHB transfer after hresetn is lost behind a two-flop reset synchronizer.
     - serious
     - hresetn is released synchronously by the fabric and timed as an hclk input, so the slave
       takes it at hclk edges with no synchronizer delay on release. The cal half of the
       handshakes takes no bus reset.
     - ``test=reset_h``, ``test=reset_cal``
   * - R11
     - A select reversed mid-handshake enables both sources and leaves a runt pulse.
     - serious
     - A request register takes a new select only after the last switch has settled on both sides.
     - ``test=switch``; the switch test of 200 changes
   * - R12
     - cal_rst_n stops the clock that its own core synchronizer needs.
     - serious
     - The mux flops take cal_rst_n through synchronizers of their own source clocks and switch
       cal_clk to clk_sa through the handshake, so cal_clk keeps running through a reset.
     - ``test=reset_cal``, ``test=reset_both``
   * - R13
     - Shift mode leaves the mux flops unclocked.
     - minor
     - clk_sa and clk_sb are defined in shift too.
     - Sign-off constrained and sdc checks in shift
   * - C1
     - A silent receiver (samples and noise weight 0) after a restart drives P to zero in two
       updates, and forgetting cannot regrow it.
     - serious
     - The noise weight is never below R_MIN (at least 1), and p11 and p22 are held at 2^k or more
       after each update, with p12 bounded so that the innovation variance stays positive.
     - ``test=restart`` (silent frame, then a gain step); model self-test
   * - C2
     - In shift, the clk_sa and clk_sb gates stay open (their enable flops hold 1, and scan_en as
       their test enable opens them too), so the chains see functional edges.
     - serious
     - scan_mode forces both source gates off, and their test enables are tied low.
     - ``test=scan`` with clk_sa and clk_sb toggling; scan-shift simulation on the netlist
   * - C3
     - Neighbours on cal_clk never receive cal_clk, so a word is taken twice or a frame start is
       missed during the pause at a clock switch.
     - serious
     - ``dec_clk`` (north) and ``gd_clk`` (south) carry cal_clk to the decimators and the gain and
       delay receiver, and both ports are specified against them.
     - ``test=switch`` with the bench's models clocked from those ports
   * - C4
     - cal_rst_n stops cal_clk, so gd_valid, cleared only synchronously, stays high through the
       reset.
     - serious
     - cal_rst_n never stops cal_clk for longer than a switch: en_b is cleared at the next clk_sb
       edge, and four clk_sa edges later en_a follows en_b as seen in clk_sa, so cal_clk ends on
       clk_sa and gd_valid is cleared at a cal_clk edge within the reset. The minimum reset length
       covers this return to clk_sa.
     - ``test=reset_cal``, ``test=reset_both``; the mux's unit bench with a reset in each phase
       of a switch
   * - C5
     - An update in flight writes back over a record that a restart has just cleared.
     - serious
     - A restart is held until no frame is being updated and the update pipeline is empty; new
       updates wait until all 192 records are written.
     - ``test=restart`` (restart in each cycle of an update)
   * - F1
     - Ours. A four-state simulation of the netlist from unknown values never leaves X: the mux's
       enables had no reset and ``req`` changed only when the unknown enables had settled, so
       cal_clk, the core reset and gd_valid stayed unknown.
     - serious
     - ``en_b`` is cleared synchronously by the reset, and the clk_sa side, four clk_sa edges
       later, holds ``req`` at 0 and lets ``en_a`` follow ``en_b`` as seen in clk_sa. Every mux
       flop is then known within the reset.
     - Four-state reset check; switch test; the mux's unit bench
   * - F2
     - Ours. The plan's 40,000 cells were low: at four lanes synthesis gives 54,500 cells, and the
       planned core would start at 66% utilization.
     - serious
     - ``LANES`` = 3 by the sizing rule, and the outline follows the measured area at 46%.
     - Run records r01 to r03
   * - F3
     - Ours. ENABLE falls in hclk while a dec_sof arrives in the two or three cal_clk cycles
       before the synchronized enable falls, so a frame starts. core_busy then takes up to about
       60 ns to reach hclk, and a CHIRP_LEN write in that window was accepted while the frame ran.
     - minor
     - Every fall of ENABLE is sent to cal_clk and returned by the core once it is idle and has
       seen ENABLE at 0 for two cycles. Configuration writes are refused until it is back, for
       the first 4 hclk cycles behind the CTRL write at least (5 in func_b), and a second fall
       waits for the first to return. Changed after the RTL freeze (RTL freeze, Changes after
       the freeze).
     - ``test=enable_fall``: a dec_sof at every cal_clk edge from two before to four after the
       fall, and a write of every configuration word in each of the 10 hclk cycles behind it, on
       clk_sa and on clk_sb, then a model frame on each

Floorplan and clocking changes
==============================

The changes made after the first full pass (the clock mux in the north pocket under the clock
pins, the radar-cube pins on met3 at the ends of the band, the 2:1 die, the pass-through strip and
the state macros' data faces on the gcell grid) were read the same way, in a separate review pass that had
no part in the plan and had only the requirements and the plan. The pass recomputed the
outline, the band, pocket and gap sizes, the pin counts, the port budgets, the clock mux's pause,
first-pulse and reset bounds, the switch aborts, the power grid and the RLS schedule, and found
the faults below (L1 to L6). L1 changed the RTL after the freeze (RTL freeze, Changes after the freeze).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - ``core_rst_n`` falls at any time, and publish cleared its 65 output flops synchronously from
       it. A reset inside the setup window of one ``cal_clk`` edge could clear part of a pending
       word at that edge and ``gd_valid`` at the next, and the receiver could take the torn word.
     - serious
     - The output register clears from a copy of the core reset taken through two ``cal_clk``
       flops, so all 65 bits clear at the same edge, the third after the reset starts or the
       fourth. Until then a word on the port holds whole and can be taken.
     - ``test=reset_cal``: a word held with ``gd_ready`` low when a core reset starts must keep
       its bits and clear at the third or fourth edge (it fails at edge 1 on the unit as it was)
   * - L2
     - A ``cal_rst_n`` alone in func_b moves ``cal_clk``, and so ``dec_clk``, to clk_sa for the
       whole reset and about 150 ns more, with a pause at each end, while the long-range profile
       is selected.
     - moderate
     - None in the design. ``cal_clk`` must run through a core reset to clear the port (C4), and
       clk_sa is the source that the mux reaches from any phase of a switch. The core takes no
       sample in reset, and the integration notes tell the decimators what ``dec_clk`` does.
     - ``test=reset_cal`` (the mux's reset sweep); integration notes, forwarded clocks
   * - L3
     - The plan said the bus reset clears the whole cal half of the AHB handshake. A flag of an
       unanswered read inside it would be lost, and the next read would return the old answer.
     - moderate
     - None in the design: the flag of a read passed to the core is cleared only by the core
       reset. The plan now says so.
     - ``test=reset_h``: a bus reset in each of 68 steps of a core read and during 3 reads that
       wait behind a restart clear
   * - L4
     - The plan said no write can be accepted and then lost, but the configuration sees the core
       reset through a ``sync_2ff``, so a write in the first two or three hclk cycles of a core
       reset ends with OKAY and is then cleared.
     - moderate
     - None in the design: in those cycles the configuration is not yet in reset, and the reset
       then clears it with the rest, as the interface specifies. The plan's sentence is corrected.
     - ``test=reset_cal``: transfers from the first hclk cycle of each core reset in its sweeps
   * - L5
     - The 3% static drop covers the chip's grid and the block together, but no share was fixed
       for the block, so a later layout could use all of it.
     - moderate
     - The specification gives the block 1.5% per rail from its strap pins and the chip's grid
       the other 1.5%. The limits file keeps the specification's 3%, and the block's figure is
       held to 1.5% in the run records.
     - Sign-off ``ir``; the specification's power grid section; integration notes
   * - L6
     - The plan put the band alone at about 66% density, but 657,785 um2 in 935,973 um2 is 70%.
     - minor
     - Corrected. The conclusion stands, and the pocket and the gaps take the rest.
     - Specification, floorplan

Metal-only change
=================

Release 1.1 first went onto the spares of r12 and failed the slew limit on its long wires (r13).
The spare plan and the metal-change method were then read in a separate review pass that had no part in
them, against four cases: a change that reads registers in two regions, one that needs more gates
of one type than a cluster holds, one that adds a flop that must be in a scan chain, and a long
new net through the band's overflow. The pass read the scripts and ran small experiments on
the base build but no layout or sign-off. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The spare buffer points are placed by the layout scripts, so the base that a release keeps
       is no longer r12, and the frozen check compares against whatever base was rebuilt.
     - serious
     - The base with the points is a new base, signed off on its own (``base_signoff``) and held
       to the hash of its DEF (``flow/base_layout.sha256``). A rebuilt base that differs stops the
       build.
     - ``make base`` (hash; seen to fail with one digit of the hash changed), ``make
       base_signoff``, run r14
   * - M2
     - The points are 110 um apart by the register places, but a drive-1 scan flop that already
       drives a long net reaches less than that, so a point buffer near it can still break the
       slew limit of the register's net.
     - serious
     - Fixed in release 1.2's base. Each register has its own reach, from its drive and its net's
       load in the ss Liberty, never below 50 um, and the points cover every register within its
       own reach (492 points on the placed 1.2 netlist). Release 1.1's base keeps one reach.
     - The floorplan check recomputes each reach from the placed design, and was seen to fail on a
       register moved out of reach and on a drive load 10 fF too high (tests/flow)
   * - M3
     - The buffer check of a tapped base net counted one pin in place of the net's own, so a
       buffer that the extraction then refused was taken.
     - moderate
     - The check counts the net's pins.
     - The metal stage's placement report (r14)
   * - M4
     - The frozen layers reached the placer empty (a make variable used before it was set), and
       the DEF reader took only the first line of a net's pins, so taps on nets with met4 wires
       were offered and the change would have failed the mask check after every try.
     - moderate
     - Both fixed. The patch generator and the placer take no base net with wires on via3, met4,
       via4 or met5, and the mask check also fails on a changed net missing from the layout.
     - ``patch.log`` of r14 (28,634 base pins refused), ``masks.txt``
   * - M5
     - A metal stage that failed its electrical or mask check left its database behind, and a
       second make took it on to sign-off.
     - moderate
     - The Makefile removes the target of a failed recipe (``.DELETE_ON_ERROR``).
     - Seen once in development, where make deleted the database of a metal stage that failed
       in its second try
   * - M6
     - The placer costs wire length only and knows nothing of congestion, and the overflow boxes
       date from r11.
     - moderate
     - Not fixed. A change routed with every other net held fails loudly when it cannot route,
       and the route of r14's change was clean.
     - The metal stage's DRC and antenna reports
   * - M7
     - A new register goes onto a spare flop, which is in no scan chain, and no check reports it.
     - moderate
     - Fixed in release 1.2. The spare flops are sdfrtp_2 scan flops with D tied, stitched into
       the ten chains, and a change keeps the flop's output net, which feeds the next flop of its
       chain. 1.1's abort-cause flops are ordinary scan flops in 1.2. In release 1.1 they stay
       outside the chains.
     - The floorplan check fails on a spare flop that is on no chain (seen to fail once), and the
       scan shift of the final netlist runs through every chain
   * - M8
     - Buffered copies of a register are kept by their distance to the register, not to the
       far loads.
     - moderate
     - Not fixed. Release 1.1 needed one copy and took it.
     - ``patch.log``
   * - M9
     - The assignment ignores whether buffers are free, so two long nets from one cluster stop
       the stage.
     - moderate
     - A driver may use any buffer within its own reach, two buffers may run in a row, a gate
       may stand on a spare of a wider type with the extra input tied, and the search starts
       from every cluster near the patch's pins.
     - The placement report of r14
   * - M10
     - The stage judges the changed nets but not the nets behind them or the paths through the
       change.
     - minor
     - Not fixed. The sign-off's timing and electrical checks cover them.
     - Sign-off of r14
   * - M11
     - The layout scripts time a scene whose corner was not extracted without parasitics.
     - minor
     - Not fixed, because the base is built with those scripts. The metal judge extracts every
       corner of its scenes.
     - None
   * - M12
     - The mask check does not see a changed net that the layout lacks.
     - minor
     - Fixed: such a net fails the check.
     - ``masks.txt``; seen to fail on r14's net list with one name added that the layout lacks
   * - M13
     - The cluster limit and slew target are set in both the settings and the metal make rules.
     - minor
     - Not fixed.
     - None
   * - M14
     - The plan's spare section was out of date.
     - minor
     - Rewritten with the points, the reach table and the cluster limit.
     - The plan, Spare cells
   * - M15
     - The new scripts of the metal stage have no tests of their own.
     - minor
     - Not fixed. Each is seen at work in the stage's reports, and the electrical judge was seen to
       fail on r13's change (24 of 42 nets over a limit).
     - None

Clock gating
============

Release 1.2 gates the register banks and builds the cal_clk tree through the gates. The Power,
Clock trees and Scan sections of the plan, the RTL's clock gates and the tree scripts had a
review of their own, in a pass that wrote none of them. It worked five cases through them
(an enable that changes in the cycle its bank loads, shift and capture, resets and the
correlator's slot pointer, a bank spread over many leaves, and the power claim), ran the
testbench on the RTL with a slot monitor and three variants, and ran sign-off's structure,
crossing, equiv and rtl checks on a trial layout. No fault breaks function. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The newest correlator sum is clocked on every sample (86% of the workload's cycles), so the
       96-bit store write bus changes about 42 bits a cycle, where the store takes it only at a
       chirp's end.
     - moderate
     - Not fixed. Enabling it by the store write alone passed the bench but rests on a write
       always coming with a sample, which the equivalence with release 1.1 does not show. The
       estimate is 1.2 to 1.6 mW, inside the power target's margin.
     - Open in the README
   * - G2
     - The project's equivalence script proves the placed netlist with one gate per RTL gate, but
       ends undecided at its 300 s budget on the final netlist, where the gates are copied at the
       leaves. A metal-only change on 1.2's base would be proved the same way and fail.
     - moderate
     - Not fixed. Sign-off's equiv and rtl checks prove the final netlist. The metal stage's
       proof must compare against the base's final netlist, or allow copied gates, before the
       next change in metal.
     - Open in the README
   * - G3
     - A leaf of one or two gated sinks arrives up to 0.23 ns at ss before a full one, and no size
       of the gate closes it, which would spend a third of the 0.6 ns skew limit.
     - moderate
     - Fixed. Leaves under four sinks join their neighbours, leaves of a bank are split to nearly
       one size, and a leaf still early gets a delay cell in front of its driver, at the tree
       stage and again on the routed wires.
     - The clock report of every routed run (r15 to r17); from r17 the ECO trims each leaf on
       the routed wires
   * - G4
     - The plan said that a bank under 16 bits would cost as much as it saves. By the Liberty a
       gate pays from about one bit; the 270 enable flops left hold about 1.2 mW.
     - minor
     - The plan gives the real reason: each gate adds leaves, and small leaves come early.
     - The plan, Power
   * - G5
     - The 323 request flops of the SRAM wrappers load in every cycle, where a port is used in 17%.
     - minor
     - Not gated in 1.2, and listed in the plan as left ungated with an estimate of 1.1 mW.
     - The plan, Power
   * - G6
     - The workload runs chirps of 16 instants, the shortest allowed, and the duty of every
       per-frame bank scales as 16 over the chirp length, which the plan did not state.
     - minor
     - The plan states the chirp length of the workload and the scaling.
     - The plan, Power

Speed grade
===========

The 90 MHz speed grade of release 1.3 was read in a separate review pass that had no part in it,
before any layout at the new period was judged. The pass read the requirements, the plan's Speed
grade section and the sections it relies on, the interface's clock, switch, reset and ENABLE
rules, the changes to the constraints, the clock mux, the clock balance and report scripts and
the switch and scan tests, the clock monitor, the RLS lane schedule and the 11.111 ns path table
of release 1.2's layout (r18). It timed that layout at 11.111 ns with and without its wire
parasitics, traced the SCE pin of every scan flop of its netlist to its source, timed the new
clock join against the or3 on the ss Liberty, and read the sign-off's power rules and a testbench
run at 11.111 ns. It ran no switch test, scan shift, synthesis, layout or sign-off. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Sign-off runs the testbench at the first clock's ``period_ns`` of ``design.json``, which
       stays 13.333 ns for the locked testbench, and the workload named for power had no period of
       its own. The power check would have found clk_sa run at 13.333 ns where func_a times it at
       11.111 ns, and the 118 mW goal would have been judged on 75 MHz activity.
     - serious
     - The power workload is ``test=workload +period_ns=11.111``. The testbench takes the first
       ``+period_ns`` it is given.
     - Sign-off ``power`` and ``goals`` of release 1.3
   * - S2
     - The interface gave only the 75 MHz figures: the shortest cal_clk pulse (6.667 ns, now
       5.556 ns), the pauses of a switch (to clk_sa 30.0 to 43.3 ns, now 23.3 to 34.4 ns), the
       select-to-first-pulse times, ``gd_ready`` (6.67 ns, now 5.56 ns), the frame time and the
       ENABLE refusal window. A testbench run at 11.111 ns had a configuration write in cycle 4
       after the fall taken with OKAY, where the 75 MHz table gives ERROR. The locked clock
       monitor's pause bounds are those of 75 MHz, and it takes only a low time over 25 ns for a
       pause.
     - serious
     - The interface gives the 90 MHz figures beside the 75 MHz ones. The project's switch test
       runs at 90/50 MHz too, through the locked clock monitor with its pause check off and the
       pauses judged against bounds derived for 90 MHz.
     - ``make switch_test_90`` in CI and the hand-off; the interface, Clocks seen at the ports;
       ``make unit_ahb_rates`` in CI for the ENABLE refusal window at 90, 75 and 50 MHz (the slave
       alone, from cycle 2), with ``make unit_ahb_selftest`` failing a slave that returns the fall
       at once at 90 and 75 MHz; ``make core_ahb_rates`` in CI for the wait states of core reads on
       the whole design at 90, 75 and 50 MHz
   * - S3
     - The plan kept RTL pipelining as the fallback. A third stage in the lane multiplier would
       overrun the lane schedule, which holds the late registers from step 12 to step 28 of one
       update exactly until the next update of the lane reaches step 12, and an odd stretch would
       put a lane's state write onto another lane's read tick.
     - serious
     - No stage was added: synthesis at the new period and the layout's repair closed every class
       (r20a, r25). The plan states that a stage in a lane needs a new schedule.
     - r20a and the clean run of release 1.3 (r25)
   * - S4
     - The path table read wires as under 2% of the delay, but a wire's load counts in the delay of
       the cell that drives it. Without wire load release 1.2's layout fails at 49 endpoints
       instead of 958 (u_pub -1.90 to -0.14 ns, u_corr -1.44 to -0.20 ns).
     - serious
     - The plan and r18 give both figures. The repair at the new period sizes and buffers against
       the load, which closed the layout without a change to the placement.
     - ``make grade_paths`` with ``GRADE_SPEF=none`` (r18); r25
   * - S5
     - The table counted 1,055 failing rows for 958 endpoints, and filed 135 paths from the
       static configuration registers on hclk, under their one-period bound, as lane multipliers.
     - minor
     - Each endpoint is counted once, on its worst path, and crossings are a class of their own.
       The repair closed them with the rest.
     - ``make grade_paths`` (r18, r25)
   * - S6
     - The SRAM read data has half a period after the falling edge, +0.49 ns at 90 MHz on release
       1.2's layout, and that rests on the typical-only SRAM view. On the worst bit ten buffers
       take 2.43 ns between the macro and its read flop.
     - minor
     - The new clock join gives back about 0.44 ns of the falling edge's delay, and the tree
       counts SRAM clock pins by their falling edge. The figure is marked as an estimate. The read
       flops are not held at the macro pins.
     - ``make sram_paths`` and the grade run of release 1.3 (r25)
   * - S7
     - The shift exception on D and DE is true (every one of 12,208 scan flops has SCE on scan_en
       through buffers and an even number of inverters), but it drops the only hold check that the
       capture edge had: in scan mode hclk and rc_clk reach their registers about 1.5 ns before
       cal_clk, and the hclk-to-cal_clk synchronizer inputs lose their hold buffers. The scan_en
       tree is a constant in every mode and timed nowhere, and the scan shift simulation never
       passes from capture to shift.
     - minor
     - Fixed in release 1.4. Capture is a timed mode with no exception between trees, and
       ``scan_en`` is timed in it from its pin to every SCE pin. r26 found the trees already
       within 0.3 ns of each other in scan mode through the ``scan_clk`` delay line, not 1.5 ns
       apart, and hold between them met at ss and ff. The capture simulation loads, captures and
       unloads every chain.
     - ``make capture_report``, capture timing in sign-off, ``make scan_capture`` (review rows T1
       to T9)
   * - S8
     - The clock balance read a falling-edge sink by its rising edge without a word where no
       falling arrival was reported, and took half the period of the current mode.
     - minor
     - It stops with an error where a falling arrival is missing, and counts the falling edge
       from clk_sa's own falling edge in func_a.
     - The tree stage and the ECO of release 1.3

Scan test
=========

The plan's Scan test section of release 1.4 was read in a separate review pass that had no part in
writing it. The pass came after the capture constraints had been written for the measurement of
run r26 and before any other constraint, flow or RTL change. It read the requirements, the Scan test
section and the plan's sections that it relies on, the integration notes' timing modes, scan,
bring-up and resets, the capture report of r26 and the sign-off's timing run on r25 in capture,
the capture and shift constraints, the clock mux, reset synchronizer and SRAM wrapper RTL, the scan
and clock tree scripts and the scan simulations. It traced the delay line, the lockup latches and
the SRAM selects in r25's netlist and ran two timing probes of r25 in capture at ss and ff. It ran
no simulation, sign-off, synthesis or layout, and no pattern generation. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The section gave the tester's input window from the ``scan_clk`` edge at the pin, while the
       constraints count it from the edge at the block's registers, 3.8 to 4.2 ns later at ss. An
       input changed 0 ns after the pin edge would miss hold by up to 3.47 ns (``dec_q[0]`` at ss),
       and ``scan_en`` rising then would turn a flop to shift before it captures (-2.61 ns).
     - major
     - The section gives the window at the registers, as every port budget of the block, and the
       pin window of 5 to 20 ns after the edge that lies inside it at both corners.
     - The plan, Scan test; capture timing in sign-off; ``make scan_capture`` with every input
       and ``scan_en`` changed 5 and 20 ns after the pin edge at ss and ff
   * - T2
     - ``scan_en`` missed setup in capture on r25 by up to 1.058 ns at 39 SCE pins (0.740 ns at 6
       in the sign-off's extraction), worst at a clock gate copy whose clock comes 1.2 ns before the
       flops'. A late change after the capture edge would leave the banks behind those gates out of
       the first unload edge.
     - major
     - The layout times capture from the clock tree stage on, so the repair builds the tree to
       time. r25 is not changed.
     - Capture slack in the sign-off of release 1.4
   * - T3
     - Capture is a sign-off mode, yet the integration notes, the README and review row S7 still
       said that capture is not constrained. The locked limits name three modes.
     - minor
     - The documents describe the four modes. Capture is the project's own mode, with its clocks
       in the sign-off configuration, and the limits are left as they are.
     - The README, the integration notes, S7
   * - T4
     - The section had the tester hold clk_sa and clk_sb low for a reason that is not the hazard.
       A source stopped high after the functional reset keeps its gate's latch closed on an
       enable of 1, so ``scan_mode`` cannot close the gate, and ``cal_clk`` stays high with no
       ``scan_clk`` edge reaching the 11,778 ``cal_clk`` registers.
     - minor
     - The section lets the sources run or stop low, after at least one low phase with
       ``scan_mode`` high, and gives the reason.
     - The plan, Scan test; ``make scan_capture`` stops both low. A source stopped high is not
       simulated.
   * - T5
     - The clock mux's request is known low only when ``cal_clk_sel`` is 0 through a reset
       release. Without that reset its flops are unknown, and the core's synchronizer of
       ``clk_req_b`` captures an unknown value. The capture simulation reset the mux with
       ``scan_mode`` already high.
     - minor
     - The section gives the entry sequence (``scan_mode`` low, both sources running,
       ``cal_clk_sel`` at 0, a ``cal_rst_n`` pulse, ``scan_mode`` up 160 ns after the release),
       and the simulation follows it.
     - ``make scan_capture``
   * - T6
     - The exit from scan test was not given. The SRAM wrappers' request flops have no reset and
       are on the chains, so an unload that leaves a one in a wrapper's enable and write flops
       writes a word into that SRAM at the first ``cal_clk`` edge after ``scan_mode`` falls, and the
       core runs on from the unloaded state.
     - minor (major where the chip keeps the filter records through a field test)
     - The section gives the exit: the last unload shifts in zeros, then ``cal_rst_n`` and
       ``hresetn``, ``scan_mode`` low and the bring-up from step 1 with a restart. The SRAMs keep
       their contents only with that exit.
     - Not tested: no simulation leaves scan mode.
   * - T7
     - The section described four delay stages on the ``scan_clk`` leg of the clock_mux2 cells.
       r25 has two, and the routing repair added two buffers to the line's net. Without the line
       the small trees would lead by 2.0 to 2.3 ns at ss, not 1.5 ns, and the 54 ps of hold from
       ``cal_clk`` to hclk rests on it.
     - minor
     - The section is corrected. The line is left to the repairs: the capture mode now holds every
       path between trees to hold at ss and ff in each repair, so a changed line is repaired
       against, and the capture report gives its effect at every run.
     - ``make capture_report`` at every routed run; capture hold in sign-off
   * - T8
     - The section said that the 256 SRAM read data registers capture an unknown value. They take
       the read data only when the loaded ``read_pending`` is 1, so the rule is a load constraint.
       It named two reset synchronizers where there are three, pointed to an X list that did not
       exist, and did not say that scan cannot reach the reset network or ``read_pending``'s input.
     - minor
     - The section gives the ``read_pending`` rule, the reset synchronizers and what scan cannot
       reach. The capture simulation lists its X sources and masked bits.
     - ``make scan_capture``
   * - T9
     - The capture simulation changed its inputs at one time only, ran the functional clocks and
       took its delays without derates, so it could not show T1, T2 or T4.
     - note
     - The timed runs change every input and ``scan_en`` at both ends of the pin window, at ss and
       ff, with the sources stopped low. The SDF has no OCV derate, which the capture timing in
       sign-off covers.
     - ``make scan_capture``

Resets at clock edges
=====================

A reading of the release 1.4 RTL found that an asynchronously asserted reset could clear registers
in the middle of a cycle while other registers, which that reset does not clear, took their
outputs at the next edge. A zero-delay simulation cannot show this, since every receiver there sees
the same value at the edge. The findings, with the cases that cover them on main, which is not
yet a signed-off release:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - A bus reset in the ``cal_clk`` cycle in which a STATUS read is passed on cleared ``rd_req``
       while the slave's outstanding flag, which only the core reset clears, took it. The read was
       never answered, and every later core access waited for ever.
     - serious
     - The cal half takes no bus reset. A request in flight finishes its handshake and only the
       transfer that raised it takes the answer, so the outstanding flag is gone.
     - ``make reset_race`` (bus), which passed on release 1.4's layout too: the split was found by
       reading the RTL and not reproduced in simulation (run r30)
   * - U2
     - The reverse split left the state store waiting for a snapshot, whose late answer could
       end a later read with the wrong data.
     - serious
     - As U1.
     - As U1; ``test=reset_h``
   * - U3
     - A bus reset at the hclk edge that ends a configuration write could leave the register with
       some old and some new bits, and a fall of ENABLE could be stored without its stop toggle.
     - serious
     - The slave takes ``hresetn`` at each edge in one register and reads its state from it; the
       configuration, ENABLE and the stop handshake share one clock gate that is shut while
       ``hresetn`` is low.
     - ``make reset_race`` (config), which failed on release 1.4's layout (run r30); ENABLE with
       its toggle is not swept
   * - U4
     - A core reset during a state write could leave some of the five state SRAMs with the request
       and an address and data mixing the engine's and the clear's, which overwrites part of one
       record or tears the record being written.
     - serious
     - The state store, publish and the engine's flags take the core reset just after an edge,
       and each SRAM wrapper deselects its macro while it is low.
     - ``make reset_race`` (core), with restart clears, which failed on release 1.4's layout
       (run r30); writes of the engine are not swept
   * - U5
     - publish's pointers took the raw core reset as a synchronous clear, so they could split at
       an edge and load a wrong word onto the gd port before it cleared.
     - minor
     - publish takes the core reset just after an edge, and its port clears one edge later.
     - Not swept
