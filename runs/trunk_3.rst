==========================================================
Run trunk_3: Late Branches Trimmed on the Global Routes
==========================================================

1 Cause
=======

The clock tree check of run final_3 failed on clk_lrx insertion, 3.149 ns
at ss against 3.0, at the SRAM clock pin of u_reorder.bank[3]. Run
trunk_2 had put this down to the distance from the clk_lrx pin on the
north edge to the south SRAM row. The branch was traced again on the
global routes of run final_3 with the timer at ss, on the global routes'
parasitics. Its unpadded part reaches the SRAM at 2.47 ns, and four delay
stages ahead of its clock gate add 0.80 ns.

.. code-block:: text

   latest 3.269 natural 2.467 pad 0.802 (4) u_reorder.bank[3].u_sram.u_gate_macro0.u_cell
   latest 3.237 natural 3.237 pad 0.000 (0) u_reorder.u_gate_interval.u_cell
   latest 3.185 natural 3.185 pad 0.000 (0) clock_leaf_clk_lrx_601

The stages were put in on placement estimates, which take the branch's
wire straight over the middle SRAM row, while the global route takes it
round. On the global routes the branch is later than the latest unpadded
branch (the scrub interval counter and the clock monitor of the domain
controller, both in the west band), and the balance after global routing
could only add stages. In the routed design of run final_3 the branch
was still the latest.

2 Fix
=====

Commit 733e2dd makes the balance after global routing first take stages
off the top of every padded chain whose branch lies above the aim (the
latest unpadded branch less the balance margin of 0.20 ns), while the
branch stays within the tolerance of 0.10 ns of the aim. Commit 120f587
brings back the hop placement along open L-shaped paths of run trunk_2,
which had been taken out for its clk_lrx insertion and skew.

Both were run in a variant on the placed database of run final_3, which
is that of run final_2. The tree and global route steps ran on 3
threads, with the shift hold repair after each, and detailed routing on
4 threads.

3 Results at Global Route
=========================

The balance after global routing printed these lines.

.. code-block:: text

   [INFO FLW-0946] clk_core: 0 delay stages removed, latest unpadded branch 3.142 ns
   [INFO FLW-0946] clk_ltx: 0 delay stages removed, latest unpadded branch 2.551 ns
   [INFO FLW-0946] clk_lrx: 2 delay stages removed, latest unpadded branch 3.218 ns
   [INFO FLW-0946] clk_apb: 0 delay stages removed, latest unpadded branch 2.402 ns
   [INFO FLW-0942] clk_lrx: 5 delay stages, latest register 3.218 ns, registers within 0.448 ns, 67 port registers within 0.132 ns of the mean 2.901 ns

Global routing ended with no overflow and 5,083,754 um of wire. Setup
and hold slack on the flow's estimates were +0.34 and +0.12 ns, as in
runs final_2 and trunk_2. Two tree inputs were over 150 ps at tt on the
global routes' parasitics, worst 0.154 ns, both at the buffers after
the gate u_rx_deframer.u_gate_beat1, as in run trunk_2.

4 Routed Results
================

Detailed routing ended with 0 violations. The clock tree check was run
on the routed database (5_route, without the ECO round). The next table
compares it with the check of run final_3, which was taken after its
ECO round, and with run trunk_2 (5_route).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at ss, or slew at tt
     - final_3
     - trunk_2
     - trunk_3
   * - clk_lrx insertion, skew (ns)
     - 3.149, 0.506
     - 3.220, 0.614
     - 3.096, 0.498
   * - clk_core insertion, skew (ns)
     - 3.051, 0.479
     - 3.024, 0.535
     - 3.036, 0.544
   * - clk_ltx insertion, skew (ns)
     - 2.625, 0.448
     - 2.450, 0.460
     - 2.453, 0.441
   * - clk_apb insertion, skew (ns)
     - 2.395, 0.450
     - 2.291, 0.468
     - 2.362, 0.524
   * - tree inputs over 150 ps at tt
     - 19
     - 8
     - 11
   * - worst tree-input slew at tt (ns)
     - 0.258
     - 0.178
     - 0.181

.. code-block:: text

   FAIL clk_lrx ss_100C_1v60 insertion 3.096 ns (limit 3.0) at u_reorder.bank\[0\].u_sram.read_data0\[27\]$_DFF_P_/CLK, 2257 sinks of which 5 SRAM
   PASS clk_lrx ss_100C_1v60 skew 0.498 ns (limit 0.6), earliest 2.598 ns at u_nak_received_fifo.storage\[1\]\[9\]$_DFFE_PP_/CLK
   FAIL clk_core tt_025C_1v80 clock pin slew 0.154 ns (limit 0.150 at tt) at clock_leaf_clk_core_530/A, 4 of 3004 pins over
   FAIL clk_lrx tt_025C_1v80 clock pin slew 0.181 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_581/A, 7 of 3471 pins over

Skew is met in every domain at every corner, and clk_lrx insertion is
0.05 ns lower than in run final_3 and 0.12 ns lower than in run trunk_2.
The latest clk_lrx register is now on the capture branch of
u_reorder.bank[0], whose chain of four stages lay within the tolerance
of the aim on the global routes and was kept. That branch ends in a
570 um vertical hop.

5 Vertical Hops on met2
=======================

Of the 11 tree inputs over 150 ps at tt, four are the buffers after two
clock gates (u_rx_deframer.u_gate_beat1 and the copy gate of
u_reorder.u_ack_sender, 0.154 to 0.171 ns), each gate driving two
clkbuf_16 about 120 um away. One is the far end of a horizontal hop of
591 um (0.151 ns), and six are the far ends of vertical hops of 514 to
574 um (0.151 to 0.181 ns), listed here from the routed database with
the platform's extraction rules. In the
routed DEF of run trunk_2 these wires run on met2, for example 516 um of
met2 and 52 um of met3 on the net into clock_leaf_clk_lrx_581, and their
extracted resistance was 630 to 715 ohm, against about 220 ohm for a
horizontal hop of 591 um on met3. The global route already puts them on
met2, although the database carries met3 as the lowest clock layer
(``MIN_CLK_ROUTING_LAYER``): in the global route of this run 72 of the
326 clock nets that span more than 300 um upright had a met2 guide over
100 um long. A fresh global route of the tree step's database, without
the balance and repairs that follow, gave 65.

A second variant set the clock layers again in the global route hook
(``set_routing_layers -clock met3-met5``) before global routing. Its
balance lines and slacks were the same as in this run to the last
digit, and its guides the same, so the setting was not kept. A third
variant shortened every hop from 550 to 450 um. Its balance on the
global routes gave the latest clk_lrx register at 3.323 ns, against
3.218 ns here, so shorter hops everywhere trade the slews against the
insertion limit. It was stopped before detailed routing. Forcing the
vertical hops onto met4, shorter vertical hops alone, or a wider rule on
them is left for a later run.

6 Open and Not Checked
======================

The change is not part of release 1.0, whose flow is that of run final_2,
nor of run final_4, which started from commit d549543. The clock tree
check still fails on clk_lrx insertion (0.096 ns over) and on tree-input
slew (11 pins). No ECO round, sign-off run or timing at sign-off was run
on this variant, and the threads of its tree and global route steps
differ from those of ``make signoff``.
