==========================================
r26: release 1.3's layout timed in capture
==========================================

Before any change for scan capture we timed release 1.3's routed database (r25, layout f45f37c)
in the new capture mode (scan_mode 1, ``scan_en`` free and timed as a ``scan_clk`` input, scan_clk
at 40 ns at every clock root, clk_sa and clk_sb as in shift, 5% OCV, setup uncertainty 1.2 ns,
hold 50 ps). It is static timing only, one corner a session, on the flow's own extraction of
r25::

   CAPTURE_DB=<r25 build>/final/sumbawa_cal.odb CAPTURE_CORNER=ss \
       CAPTURE_SPEF=<r25 build>/final/sumbawa_cal_ss.spef CAPTURE_SLACK=1e6 \
       CAPTURE_OUT=capture_ss.tsv laypnr -no_splash -threads 4 -exit flow/capture_report.tcl
   (the same at ff)
   python3 flow/capture_table.py ss=capture_ss.tsv ff=capture_ff.tsv

``make capture_report`` runs the same two sessions on a build's final database. The constraints
were ``constraints/capture.sdc`` as committed in 4609664. Every endpoint is listed once, on its
worst path, with the tree of the launching and the capturing register: ``cal_clk`` (ungated),
``cal_clk.gated`` (behind a clock gate), hclk, ``rc_clk``, and clk_sa and clk_sb for the clock mux's
own flops. A path between two of these is class ``across``. We also ran the sign-off's timing and
crossings checks on r25 with capture as a fourth mode (``signoff run --only timing,crossings``).

Trees in scan mode
==================

The delay line on the ``scan_clk`` leg of the hclk and ``rc_clk`` clock_mux2 cells (two
``clkdlybuf4s50_2`` stages in r25, and two buffers that the routing repair added to its net)
already brings their registers onto the ``cal_clk`` tree's arrivals::

   Capture at ss: clock insertion by tree, ns
     tree              sinks  earliest  mean late   latest
     cal_clk            3293     3.814      4.307    4.384
     cal_clk.gated      8485     3.761      4.287    4.407
     clk_sa               10     0.380      0.420    0.420
     clk_sb                7     0.357      0.395    0.395
     hclk                154     3.897      4.328    4.390
     rc_clk              288     4.132      4.594    4.636

At ff the same trees span 1.345 to 1.569, 1.340 to 1.562, 1.381 to 1.551 and 1.486 to 1.660 ns.
The eight SRAMs' second-port clock pins are tied off and have no arrival. The design review's
finding S7 (hclk and ``rc_clk`` 1.5 ns ahead of ``cal_clk`` in scan mode) is not borne out: the
clock tree stage has built the line for shift since r04, and with it the small trees land on the
``cal_clk`` registers' arrivals.

Result
======

Hold in capture is met at ss and at ff, on every class, with no exception between trees. Setup
fails at 39 SCE pins, all on ``scan_en``, by up to 1.058 ns at ss::

   Capture setup at ss: 39152 endpoints listed, 39 failing, worst -1.058 ns
     from tree      to tree        class      pin       listed failing  worst ns
     port           cal_clk        scan_en    SCE         4143       9    -1.058
     port           cal_clk.gated  scan_en    SCE         8485      30    -0.316
     port           rc_clk         scan_en    SCE          288       0     1.664
     port           hclk           scan_en    SCE          154       0     7.755
     ...
     hclk           cal_clk.gated  across     D            141       0    27.691
     hclk           cal_clk        across     D            166       0    28.001
     cal_clk        cal_clk.gated  across     D           3585       0    28.405
     cal_clk        cal_clk        sram_in    din0         256       0    33.379
     Failing endpoints by unit:
     top            scan_en    SCE             8    -1.058
     u_state        scan_en    SCE            10    -0.316
     u_rls          scan_en    SCE            16    -0.293
     u_desp         scan_en    SCE             5    -0.266

   Capture hold at ff: 39142 endpoints listed, 0 failing, worst 0.054 ns
     from tree      to tree        class      pin       listed failing  worst ns
     cal_clk        hclk           across     D             32       0     0.054
     cal_clk.gated  cal_clk        across     D            467       0     0.104
     cal_clk        cal_clk        reg        SCD         2616       0     0.112
     cal_clk        cal_clk        reg        D           2644       0     0.112
     hclk           cal_clk        across     D             59       0     0.124
     port           rc_clk         in_port    D            144       0     0.124

(``top`` is the tree builder's own clock gates, whose SCE pins take ``scan_en``.) The tightest
hold between trees is ``u_ahb.stop_done_c`` into the first stage of its hclk synchronizer,
+0.054 ns at ff. Hold at ss is no worse than +0.355 ns.

The worst setup path shows why ``scan_en`` misses: its tree was built while every mode held it
constant, and one branch runs through 44 buffers and inverters of drive 1 to 4, and takes
18.3 ns at ss from the pin to ``cal_clk_gate_1001000_3/SCE``, against about 17.3 ns left of
the 40 ns period after the 20 ns input budget, the uncertainty and the gate's setup.

The sign-off's own extraction gives the same picture, with 6 endpoints failing by up to 0.740 ns::

   FAIL  slack        95 of 96 items passed
     fail setup/capture/ss_100C_1v60: -0.73983 ns (at least 0), scan_en to cal_clk_gate_1001000_3/SCE;
       6 of 38886 endpoints miss, by 2.611 ns in all
   PASS  crossings    18 of 18 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       32 of 32 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          42 of 42 items passed

Decision
========

No RTL change is needed for capture: the trees are already balanced in scan mode, and hold between
them is met with no exception. The layout gets the capture mode in its timing views from the
clock tree stage on (5104abb), so that its repair builds the ``scan_en`` tree to time and its hold
repair covers capture with the other modes. What was not run here: a capture simulation (r26 is
timing only) and the sign-off's other checks.
