====
Runs
====

Each row is one run of the flow that decided something. Timing is at ss_100C_1v60 in func_a with
5% derates and the specification's uncertainty, unless the record says otherwise. Hold is the
worst hold slack before hold repair where the stage has none. Area is the standard-cell area
(with scan flops, without taps and fill). Figures before routing come from placement parasitics.

====  =================  ================  ========  ========  ========  ==========  =====  ===========
Run   Commit             Stage reached     WNS ns    TNS ns    Hold ns   Overflow    DRC    Area um2
====  =================  ================  ========  ========  ========  ==========  =====  ===========
r01   9291f74 + LANES    synthesis         n/a       n/a       n/a       n/a         n/a    see record
r02   9291f74 (tree)     placement         -0.132    -0.252    -0.53     n/a         n/a    718,000
r03   dd685eb            placement, tree   +0.085    0.000     -0.334    n/a         n/a    657,785
r04   e88685a            GDS, sign-off     +0.232    0.000     +0.053    not kept    10     836,480
r05   8cc9a3f            GDS, sign-off     +0.316    0.000     +0.072    not kept    20     826,892
r06   cff6479            GDS, sign-off     +0.358    0.000     +0.033    119         0      838,060
r07   59bbe5a            GDS               +0.035    0.000     +0.049    393         0      not kept
r08   af098c1            GDS, sign-off     +0.663    0.000     +0.040    1,357       0      841,037
r09   a2e80e5            GDS, sign-off     +0.104    0.000     +0.055    1,441       0      850,464
r10   f49f689            GDS, sign-off     +0.104    0.000     +0.044    1,441       0      850,453
r11   380c58a            GDS, sign-off     +0.104    0.000     +0.044    1,441       0      850,456
r12   c74a514            GDS, sign-off     +0.496    0.000     +0.075    314         0      823,526
r13   c64b4d9            metal ECO, s-o    +0.496    0.000     +0.076    314 (base)  0      823,526
r14   0c8009f            base, metal ECO   +0.394    0.000     +0.067    242 (base)  0      831,439
r15   40de75a            GDS, sign-off     +0.306    0.000     +0.062    1,030       0      778,200
r16   5be4163            GDS, sign-off     +0.280    0.000     +0.066    1,917       0      810,839
r17   8afb7e6            GDS, release      +0.324    0.000     +0.066    1,917       0      815,004
r18   8afb7e6 at 11.111  timing only       -1.899    see rec.  n/a       n/a         n/a    815,004
r19   73687df            final, flow       -0.369    -1.024    +0.029    2,074       0      not kept
r20a  00d77dd            final, sign-off   +0.271    0.000     +0.070    985         0      not kept
r20b  ffaa193            final, flow       +0.021    0.000     +0.073    957         0      not kept
r21   0e404b3            GDS, sign-off     +0.159    0.000     +0.071    957         0      810,695
r22   edd2e13            GDS, sign-off     +0.308    0.000     +0.067    955         0      811,270
r23   1dcdc82            stopped in ECO    n/a       n/a       n/a       not read    n/a    not kept
r24   7328655            GDS, clock rep.   see rec.  see rec.  see rec.  not read    n/a    not kept
r25a  a1bd197 (trial)    final, sign-off   +0.318    0.000     +0.067    955         n/a    not kept
r25   f45f37c            GDS, release      +0.318    0.000     +0.067    955         0      810,903
r26   f45f37c, capture   timing only       see rec.  see rec.  +0.054    n/a         n/a    810,903
r27   f45f37c, probes    timing only       +0.318    0.000     n/a       n/a         n/a    810,903
r28   5104abb, 371e5c0   final, sign-off   +0.354    0.000     +0.022    567         0      not kept
r29   d5cec7e            GDS, release      +0.354    0.000     +0.022    567         0      826,071
r30   c605c82            GDS, sign-off     +0.279    0.000     +0.013    2,265       0      820,480
r31   9db5220            GDS, sign-off     +0.435    0.000     +0.033    2,285       0      825,450
r32   26b14a4            final, 2 checks   n/a       n/a       n/a       719         n/a    not kept
r33   1ef9dde            GDS, sign-off     +0.289    0.000     +0.026    602         0      823,367
r34   5f419bc            final, 3 checks   +0.290    0.000     +0.027    602         n/a    not kept
r35   8487b53, trials    final, 3 checks   +0.310    0.000     +0.029    602         n/a    not kept
r36   136004c            GDS, release      +0.310    0.000     +0.029    602         0      822,433
====  =================  ================  ========  ========  ========  ==========  =====  ===========

From r04 on, WNS, TNS and hold are sign-off's, over all modes and corners, on extracted
parasitics, except for r07, which was not signed off and gives the layout tool's own timing on its
extraction. Overflow is the total of the first global route's congestion report, in tracks over
the capacity that the layer adjustments leave. The records of r04 and r05 kept no global-route
figure, and from r04 on detailed routing ended with no violation. DRC counts the KLayout deck's
markers. r05 was taken back. Area from r04 on is the placed cell area after tree, repair and
routing, without taps and fill. r07 and its layouts judged at global route are in one record.
r18 times r17's layout at the 90 MHz period and builds nothing. r19, r20a and r20b are layouts
built apart and judged before a clean run, with the layout tool's timing on its own extraction
(r20a with sign-off's slack too), and the router's figure of a first global route swings by
hundreds of tracks between near-equal layouts (r20). r25a ran the ECO and later stages of commit
a1bd197, with a looser bound on the leaf buffers' slew, on a copy of r22's routed database, and
was judged by sign-off's slack, clocks, electrical, power and goals checks.

Records:

* r01_sizing.rst: cell count against LANES
* r02_first_floorplan.rst: first floorplan at the planned outline
* r03_trial_placement.rst: trial placement and trial tree
* r04_first_full_pass.rst: first full pass and sign-off
* r05_root_buffer_trial.rst: clock root buffer and tie-cell padding, taken back
* r06_pending_items_closed.rst: antenna, npc.2 and trunk slew cleared
* r07_two_to_one_die.rst: the 2:1 die, the state macros' faces and the band's overflow
* r08_first_clean_signoff.rst: the first clean make signoff, failed on slew
* r09_second_clean_signoff.rst: the second clean make signoff, failed on slew and scan port skew
* r10_third_clean_signoff.rst: the third clean make signoff, failed on one slew
* r11_release.rst: the clean make signoff and the release run
* r12_base_with_spares.rst: the base layout with spare cells and the metal revision, and two failed attempts
* r13_release_1_1.rst: release 1.1 in metal only on the base, frozen check passed, electrical failed
* r14_release_1_1.rst: release 1.1 on a new base with spare buffer points, signed off
* r15_release_1_2_first.rst: release 1.2 with clock gating, power goal met, failed on clock slew
* r16_release_1_2_leaf_buffers.rst: release 1.2 with leaf buffers, SIGNOFF PASS, cal_clk skew 0.61 ns open
* r17_release_1_2.rst: release 1.2 with the ECO's leaf trim, signed off, and the release run
* r18_speed_grade_report.rst: release 1.2's layout timed at 90 MHz, path classes with and without wire load
* r19_first_layout_90mhz.rst: first layout at 90 MHz, setup lost in the ECO's slew rounds, insertion missed
* r20_trial_layouts_90mhz.rst: the clock join and the ECO's second leaf correction, and the cause of the overflow
* r21_first_clean_run_90mhz.rst: first clean run at 90 MHz, failed on a model difference, port hold in shift and clock slew
* r22_second_clean_run_90mhz.rst: second clean run, failed on two report scripts and a trunk wire's slew
* r24_fourth_clean_run_90mhz.rst: fourth clean run, the trunk size-up after routing broke the cal_clk skew
* r25_release_1_3.rst: release 1.3 at 90 MHz, signed off, the trial r25a, the release run and the renewed base
* r26_capture_on_r25.rst: release 1.3's layout timed in capture, before any change for it
* r27_extraction_and_skew.rst: r25's extraction against sign-off's, and the pins of clock_skew_ns
* r28_first_layout_with_capture.rst: first layout with capture in the timing views, and the antenna step of the ECO
* r29_release_1_4.rst: release 1.4, scan capture closed, signed off, and the release run
* r30_reset_mend_trial.rst: trial layout of the reset mend, failed on the hclk gate's missing tree, and the reset race before and after the mend
* r31_clean_run_reset_mend.rst: clean run of the reset mend, every part passed, failed on hclk port skew and three slews
* r32_config_gate_tree.rst: the configuration gate's leaves, judged by part of the sign-off
* r33_gate_branch.rst: the configuration gate's branch buffers; port skew and the gate's slews pass, an ECO net's detour and the first trunk wire fail
* r34_eco_reroute.rst: the ECO routes nets over the slew limit again; electrical passes, the cal_clk insertion still misses
* r35_trunk_bound_late_leaves.rst: the first trunk wires' length bound and the ECO's late-leaf rounds; the cal_clk insertion passes on a trial layout
* r36_release_1_5.rst: release 1.5, resets taken at clock edges, signed off, and the release run
* rtl_freeze.rst: RTL freeze, outline and the changes after the freeze
* mutant_survivors.rst: survivors of the mutant draw, a better test, a proof and one left
