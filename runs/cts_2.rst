=====================================================
Run cts_2: Clock Pin Slew on the Own Clock Trees
=====================================================

1 Run
=====

The trees of run cts_1 (variant ``clocks4``) meet insertion delay and
skew, but sign-off also holds the slew at every register, clock gate and
SRAM clock pin to 150 ps at tt. The routed design of run flow_4 failed
that limit at 79 pins, worst 500 ps at the register clock pins of
``u_reorder.bank[0].u_sram.read_data0[27]``. Routed wires add capacitance,
so the trees are built to about 120 ps at tt at the clock tree stage.

The placed database of run flow_4 (files ``1_*`` to ``3_*`` of
``clocks4``) was copied to the variants ``clocks5`` to ``clocks8``, and
only the clock tree step and the shift-mode hold repair were run again, on
6 threads, through the flow's ``do-4_1_cts``, ``do-4_cts`` and ``run``
targets. All figures are at the clock tree stage with placement parasitics
(the platform's met3 values for clock wires).

2 Check
=======

``scripts/clock_tree_check.tcl`` now reads the slew at every input of
every tree: register, clock gate and SRAM clock pins and the inputs of
the tree's buffers and inverters. At tt it fails a domain where one of
them exceeds 150 ps, and at ss and ff it reports the same figures for
information. On ``clocks4`` it fails:

::

  FAIL clk_core tt_025C_1v80 clock pin slew 0.323 ns (limit 0.150 at tt) at clock_leaf_clk_core_128/A, 298 of 2563 pins over
  FAIL clk_ltx tt_025C_1v80 clock pin slew 0.329 ns (limit 0.150 at tt) at clock_trunk_clk_ltx_15/A, 214 of 2672 pins over
  FAIL clk_lrx tt_025C_1v80 clock pin slew 0.288 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_182/A, 192 of 3064 pins over
  FAIL clk_apb tt_025C_1v80 clock pin slew 0.358 ns (limit 0.150 at tt) at clock_trunk_clk_apb_18/A, 26 of 915 pins over
  FAIL clock trees

3 Cause
=======

A walk of the ``clocks4`` trees at tt listed every clock input over 120 ps
with its driver, the driver's load count and the half perimeter of its
net. The slow edges had five sources, all loads too large for the cells
that drove them.

::

  clock_trunk_clk_apb_18/A              0.358  clkbuf_16 trunk, 4 loads, 1,335 um
  u_replay.bank[0].u_sram.u_macro/clk0  0.308  clkbuf_16, 1 load, 989 um
  u_tx_packer.u_gate_packer.u_cell/CLK  0.290  port (clkbuf_8), 30 loads, 157 um
  clock_leaf_clk_core_75/A              0.173  sdlclkp_4 gate output, 4 loads, 96 um
  clock_leaf_clk_ltx_216 registers      0.166  clkbuf_16 cluster, 31 loads, 0.15 pF

A trunk buffer drove up to four further clkbuf_16 up to 900 um away in
different directions, so its net carried 1,000 to 1,300 um of wire (0.20
to 0.25 pF). A clkbuf_16 reaches 0.12 ns at tt near 0.1 pF, so those nets
gave 0.29 to 0.36 ns. The SRAM clock pins were driven from up to 990 um.
Each port drove all gates of its domain and the four trunk buffers of its
ungated registers directly (0.11 to 0.13 pF behind the clkbuf_8 that the
SDC sets as its driver). Clusters of up to 32 registers within 200 um
loaded their clkbuf_16 with up to 0.15 pF, so 1,323 register clock pins
lay over 120 ps and 31 over 150 ps. The gates, behind a port edge of
0.29 ns, drove their four clkbuf_16 with up to 0.17 ns. The delay cells
of the balancing drove a single cell input each, and reached 0.14 ns at
most.

Shorter clkbuf_16 stages alone would not serve. At ss a clkbuf_16 stage
costs about 0.89 ns a mm at 400 um of wire against 0.61 at 1,000 um,
which would have put clk_lrx (0.088 ns of margin) over its limit. A
clkinv_16 chain with 600 to 800 um of wire a stage costs 0.34 to 0.38 ns
a mm at ss and stays within 0.15 ns at tt.

4 Fix
=====

``flow/clock_trunk.tcl`` now builds the trees as follows.

* The port drives root clkbuf_16 buffers at the pin, each taking up to
  eight gates or cluster buffers, or two clkinv_16.
* Clusters hold at most 16 registers within 140 um. Each SRAM clock pin has
  a clkbuf_16 of its own beside it.
* Each gate drives up to two clkbuf_16 beside it, not four.
* Every long wire has a single load. A driver reaches each part of its
  loads through a pair of clkinv_16, the first beside it and the second
  up to 550 um toward the part. Loads that all lie beyond a hop are
  approached by a pair on a line first. A clkinv_16 takes its loads
  directly within about 400 um of wire, a clkbuf_16 within about 200 um.
* The flow's ``repair_clock_inverters``, run right after the tree hook,
  is replaced by an empty step. It clones each clock inverter beside each
  of its loads, which moved the first inverter of each pair to the far end
  of its wire and gave 0.28 ns at tt again (variant ``clocks5``). The trees
  hold no other inverter.

``flow/clock_balance.tcl`` ends its delay chains on clkbuf_2 instead of
clkbuf_1, and follows the inverters. ``flow/post_cts.tcl`` is unchanged.
``scripts/clock_tree_check.tcl`` also follows the inverters.

Four attempts led there, each from the same placement. ``clocks5`` had
the inverter pairs, cloned as described, and clk_lrx reached 3.030 ns at
ss before repair. ``clocks6`` kept the pairs and brought every register,
gate and SRAM clock pin within 0.101 ns, but 124 tree inputs stayed over
150 ps, most of them behind the gates, whose four clkbuf_16 were spread
over up to 180 um once legalized (0.22 ns). ``clocks7`` gave each gate two
buffers and shortened the hops to 600 um. It failed at one pin:

::

  FAIL clk_ltx tt_025C_1v80 clock pin slew 0.150 ns (limit 0.150 at tt) at clock_leaf_clk_ltx_507/A, 1 of 3065 pins over

That clkbuf_16 was driven by a clkbuf_1 at the end of a delay chain, and
single-load wires to inverters that had been moved off an SRAM reached
790 um and 0.146 ns. ``clocks8``, the one kept, has hops of 550 um and
delay chains that end on clkbuf_2. Its check ends with ``PASS clock trees``.

5 Results
=========

The slews at tt before (``clocks4``) and after (``clocks8``) are listed
below, in ns, from ``scripts/clock_tree_check.tcl`` and the walk of the
trees. Clock pins are the register, gate and SRAM clock pins, and tree
inputs are those of the tree's buffers and inverters.

============================  ===============  ===============  ===============  ===============
Figure at tt                  clk_core         clk_ltx          clk_lrx          clk_apb
============================  ===============  ===============  ===============  ===============
Worst clock pin, before       0.308            0.288            0.276            0.125
Worst clock pin, after        0.101            0.097            0.097            0.077
Clock pins over 0.12, before  48               897              294              114
Clock pins over 0.12, after   0                0                0                0
Worst tree input, before      0.323            0.329            0.288            0.358
Worst tree input, after       0.148            0.139            0.143            0.128
Inputs over 0.15, before      298              214              192              26
Inputs over 0.15, after       0                0                0                0
============================  ===============  ===============  ===============  ===============

The worst clock pins before were SRAM clock pins, for example
``u_replay.bank[0].u_sram.u_macro/clk0`` on clk_core. Over all inputs
of the trees, the worst slew at ss is now 0.235 ns and at ff 0.117 ns,
against 0.530 and 0.282 before.

Insertion delay and skew before and after are listed below, in ns, from
``make clock-check CHECK_STAGE=4_cts``.

=========  ======  ===============  ===============  ===============  ===============
Corner     Figure  clk_core         clk_ltx          clk_lrx          clk_apb
=========  ======  ===============  ===============  ===============  ===============
limit      insert  3.5              3.0              3.0              3.5
limit      skew    0.6              0.6              0.6              0.6
ss before  insert  3.069            2.530            2.912            2.269
ss after   insert  3.020            2.845            2.915            2.430
ss before  skew    0.378            0.385            0.354            0.450
ss after   skew    0.455            0.436            0.429            0.447
tt before  insert  1.771            1.459            1.687            1.338
tt after   insert  1.749            1.646            1.685            1.455
tt before  skew    0.285            0.269            0.278            0.310
tt after   skew    0.296            0.293            0.288            0.296
ff before  insert  1.213            1.003            1.176            0.934
ff after   insert  1.231            1.158            1.184            1.052
ff before  skew    0.227            0.211            0.245            0.236
ff after   skew    0.241            0.232            0.231            0.238
=========  ======  ===============  ===============  ===============  ===============

clk_lrx keeps 0.085 ns of margin at ss, at the receive scrubber's
registers (``u_reorder.scrub_count[8]``). Skew rose by up to 0.08 ns at
ss and stays within its limit at every corner.

Timing after the repair, from ``make timing-report REPORT_STAGE=4_cts``
(setup at ss, hold at ff), is given in the next table. Recovery and
removal are met in both modes.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Setup WNS, clk_core          +0.225      +0.180
Setup WNS, clk_ltx           +4.024      +3.967
Setup WNS, clk_lrx           +2.227      +2.193
Setup WNS, clk_apb           +7.437      +7.396
Hold WNS, functional         +0.243      +0.237
Hold WNS, shift              +0.243      +0.235
===========================  ==========  ==========

The tree holds 992 clkbuf_16 and 1,258 clkinv_16 (1,040 clkbuf_16
before) and 1,250 delay cells (1,150). With 2,700 hold buffers (2,532)
the design has 45,056 cells on 546,811 um2, against 43,580 cells on
506,695 um2, so the change costs 1,476 cells and 7.9% of cell area. The
tree step took 9.3 minutes (7.1 before), and the whole stage with the
shift hold step 10.3 minutes.

6 Not Run or Not Checked
========================

- Routing, extraction and sign-off of these trees. Tree inputs reach
  0.148 ns at tt here, so some may pass 0.15 ns once routed. Sign-off
  judges the register, gate and SRAM clock pins, which stand at 0.101 ns
  at most.
- The idle power with the inverter trunks, which load the ungated and
  gated trunks with more input capacitance.
- The SRAM figures rest on its typical-only model and are estimates.
