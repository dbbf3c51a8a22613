=====================================================
Run cts_1: Own Clock Trees on the flow_4 Placement
=====================================================

1 Run
=====

The placed database of run flow_4 (variant ``orient``, files ``1_*`` to
``3_*``) was copied to the variants ``clocks`` to ``clocks4``, and only the clock tree step and the shift-mode hold repair
were run again, on 6 threads, through the flow's ``do-4_1_cts``,
``do-4_cts`` and ``run`` targets, so that the placement stayed as it was. Settings were those of the working tree at
the time, with ``HOLD_SLACK_MARGIN`` 0.25 and ``SETUP_SLACK_MARGIN`` 0.3.
All figures here are at the clock tree stage with placement parasitics
(the platform's met3 values for clock wires). Routed clock nets of run
flow_4 lay mostly on met1 to met3 (68 mm on met3, 38 mm on met4, 1.8 mm on
met5), so the met3 estimate stands.

2 Cause
=======

``scripts/clock_tree_check.tcl`` and a walk of the stock tree at ss gave
the causes below. Each clock gate's clock pin is shown with the number of
buffers ahead of it and its arrival, then its output and its sinks.

::

  u_reorder.bank[3].u_sram.u_gate_macro1  13 buffers  clk=4.57  gclk=5.16  SRAM clk1 5.18, slew 0.53
  u_reorder.bank[1].u_sram.u_gate_macro1  13 buffers  clk=4.80  gclk=5.12  SRAM clk1 5.12
  u_tx_packer.u_gate_packer                3 buffers  clk=1.99  gclk=2.34  245 sinks 3.79..3.97
  ROOT (531 ungated core registers)       up to 10    leaf 4.51..4.78

The stock builder took the 26 core gates as sinks of one tree and the 531
ungated registers as another, and balanced them by chains of clkbuf_16 at
0.26 to 0.28 ns each: up to 13 buffers stood ahead of a gate. Everything was
then padded to the slowest branch. That branch was made slow by four
things. The port's clkbuf_8 drove 711 um to the first buffer (0.38 ns,
0.48 ns slew). The SRAM gates stood 430 to 1,150 um from their SRAM clock
pins and drove them straight, 0.3 to 0.7 ns through the gate. Gates stood
away from their registers, the receive scrubber's 1.4 mm away, and each
gate's group spread up to 1.6 mm, so a second tree crossed it below the
gate (0.9 to 1.6 ns). Registers of a domain sat in other units' areas: the
receive domain's configuration receivers in the APB registers, its reset
synchronizers in the domain controller on the west band, and the write
side of the NAK FIFO beside the transmit tracker, 2.6 to 3.5 mm from the
clk_lrx pin.

The balance was coarse: the unpacker's registers arrived at 3.63 ns, the
root's at 4.78 ns, so skew reached 1.58 ns at ss on clk_core.

3 Fix
=====

``flow/clock_trunk.tcl`` (the tree hook) builds every tree and gives the
stock builder only the nets from the SRAM gates to their drivers, which it
skips. Registers are clustered (at most 32 within 200 um) behind a
clkbuf_16 each. Every gate stands at its clock pin and drives, through up
to four clkbuf_16 beside it, trunks toward its clusters or its SRAM clock
pin, with a buffer at most 900 um on and no buffer driving more than about
1,000 um of wire. The port drives the trunks of the ungated registers the
same way. ``flow/clock_balance.tcl`` then pads early branches, and after a
legalization early clusters, with clkdlybuf4s50_1 and clkbuf_1 stages, in
rounds, to 0.20 to 0.30 ns before the latest at ss. ``flow/post_cts.tcl``
runs it ahead of a repair of slews and loads and the timing repair.

Six attempts led there, each from the same placement. In the first, the
gates stood at their registers' centroid with shared trunks, and clkbuf_1
chains balanced the branches. The insertion delay stayed at 4.6 to 5.1 ns
at ss, since each gate's own tree crossed its group, and chains of up to 15
clkbuf_1 ended 1.1 ns late once legalized. In the second, the gates moved
to the pin with trunks of their own, and delay cells of two sizes balanced
branches and then clusters. Every skew and every insertion delay but
clk_lrx at ss (3.117 ns) was met, but one gate's enable failed setup:

::

  _43632_/Y (sky130_fd_sc_hd__a31oi_4)      0.397 pF  slew 4.299  11.962
  u_replay.u_gate_scrub.u_cell/GATE                               12.388
  -0.341   slack (VIOLATED)

The gate had moved about 1.5 mm from its enable's logic, and the wire was
left unbuffered. The third attempt added ``repair_design`` after the
balancing (106 slew and 117 load violations, 191 buffers) and the four
buffers at each gate and at the port, since a single buffer driving trunks
in all four directions had cost 0.7 to 0.9 ns. clk_lrx then read 3.041 ns
at ss, at a padded branch that the balancing had put at 2.959 ns. Padded
branches ended later than the balancing left them, by up to 0.19 ns, once
legalized and repaired. The fourth to sixth attempts therefore aimed the
padding 0.08, 0.12 and 0.20 ns below the latest, from the fifth on with
the branch stages legalized before the clusters are measured, and read
3.014, 3.019 and 2.912 ns. The fifth still failed at an SRAM clock pin
whose branch was padded at its gate:

::

  FAIL clk_lrx ss_100C_1v60 insertion 3.019 ns (limit 3.0) at u_reorder.bank\[0\].u_sram.u_macro/clk0, 2344 sinks of which 5 SRAM

The sixth is the one kept, in the variant ``clocks4``.

4 Results
=========

Insertion delay and skew before (run flow_4's tree, ``orient``) and after
(sixth attempt) are listed below, from ``make clock-check
CHECK_STAGE=4_cts``, in ns. The check ends with ``PASS clock trees`` on
the new tree and with ``FAIL clock trees`` on the old one.

=========  ======  ===============  ===============  ===============  ===============
Corner     Figure  clk_core         clk_ltx          clk_lrx          clk_apb
=========  ======  ===============  ===============  ===============  ===============
limit      insert  3.5              3.0              3.0              3.5
limit      skew    0.6              0.6              0.6              0.6
ss before  insert  5.203            4.324            4.382            3.147
ss after   insert  3.069            2.530            2.912            2.269
ss before  skew    1.577            0.802            0.764            0.652
ss after   skew    0.378            0.385            0.354            0.450
tt before  insert  2.960            2.485            2.557            1.843
tt after   insert  1.771            1.459            1.687            1.338
tt before  skew    0.871            0.494            0.476            0.392
tt after   skew    0.285            0.269            0.278            0.310
ff before  insert  2.038            1.711            1.765            1.274
ff after   insert  1.213            1.003            1.176            0.934
ff before  skew    0.593            0.349            0.338            0.272
ff after   skew    0.227            0.211            0.245            0.236
=========  ======  ===============  ===============  ===============  ===============

clk_lrx keeps the least margin, 0.088 ns at ss. Its latest branch ends at
the receive scrubber's registers and the receive domain's ungated
registers on the west side, 2.6 mm from the pin.

Timing after the repair, from ``make timing-report REPORT_STAGE=4_cts``
(setup at ss, hold at ff), is given in the next table. Recovery and
removal are met in both modes.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Setup WNS, clk_core          +0.021      +0.225
Setup WNS, clk_ltx           +3.493      +4.024
Setup WNS, clk_lrx           +2.225      +2.227
Setup WNS, clk_apb           +7.189      +7.437
Hold WNS, functional         +0.052      +0.243
Hold WNS, shift              +0.052      +0.243
===========================  ==========  ==========

The tree holds 105 trunk buffers, 935 cluster and gate buffers and 1,150
delay cells. With the hold buffers (2,207 functional and 325 shift, at a
margin of 0.25 ns against 0.05 ns before) the design has 43,580 cells on
506,695 um2, against 40,913 and 488,571 um2 with run flow_4's tree. The
tree step took 7.1 minutes (4.1 before), of which the balancing and
repairs took 5.3, and the shift hold step under a minute. The worst
clock pin slew at tt is 0.31 ns, at an SRAM clock pin (0.50 ns before),
and 45 clock pins of registers and gates exceed 150 ps at tt (48 before).

5 Not Run or Not Checked
========================

- Routing, extraction and sign-off of these trees. The routed figures of
  run flow_4 were 0.3 ns below its estimates at this stage.
- The idle power with the gates at the pins.
- The clock pin slews against the sign-off limit of 150 ps at tt, which
  the project's check does not judge.
- Moving the receive domain's configuration receivers, reset synchronizers
  and NAK FIFO write side into the receive area would shorten its longest
  trunk by about 1.5 mm and give clk_lrx more than its 0.088 ns of margin.
- The SRAM figures rest on its typical-only model and are estimates.
