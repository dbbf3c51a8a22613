=====================================================
Run eco_2: Clock Tree Repairs on the Routed Database
=====================================================

1 Cause
=======

Run final_2 failed the clock tree check on two figures. clk_lrx insertion
was 3.149 ns at ss against 3.0, at the clock pin of u_reorder.bank[3],
and 19 tree inputs were over 150 ps at tt. Every one of those inputs is
the input of the second stage of a trunk hop. The worst hop, from
clock_leaf_clk_lrx_495 at (2232, 1380) to clock_leaf_clk_lrx_496 at
(2052, 834), is 727 um on placement. The router took it round the SRAM
row through the channel at x = 2630, 1,636 um in all, and the stage after
it saw 0.258 ns at tt. The branch to u_reorder.bank[3] also carries four
delay stages of the balance, which was made on global-route estimates.

2 Fix Tried
===========

Commit 939a272 added clock tree repairs to the ECO stage, planned on the
platform's extraction in the way the clock tree check times the trees.

* At tt, each hook hop with a tree input over 0.140 ns got a clkbuf_16
  halfway along its routed wire, found by walking the wire's segments
  from the driver.
* The loads of two clock gates whose outputs were over the aim were
  moved beside them.
* At ss, delay stages of the balance were taken off branches over the
  insertion aim (limit less 0.10 ns) or the skew aim (earliest sink plus
  0.5 ns), each repeater counted at 0.15 ns, as long as every sink below
  a stage stayed at or above the domain's earliest.

The ECO ran on the routed database of run final_2 with 8 threads. It
placed 29 repeaters, moved the loads of 2 gates, took 26 delay stages
off (24 of them on clk_lrx), routed 416 nets again and ended with 0
router markers. The check was then run on its result.

3 Results
=========

The clock tree check and the ECO's own extraction give the following
figures before and after the repairs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - final_2
     - eco_2
   * - clk_core skew at ss (ns)
     - 0.479
     - 0.859
   * - clk_core insertion at ss (ns)
     - 3.051
     - 3.398
   * - clk_lrx insertion at ss (ns)
     - 3.149
     - 3.265
   * - clk_lrx skew at ss (ns)
     - 0.506
     - 0.694
   * - tree inputs over 150 ps at tt
     - 19
     - 8
   * - worst tree-input slew at tt (ns)
     - 0.258
     - 0.269
   * - setup slack at ss, ECO extraction (ns)
     - +0.234
     - +0.233
   * - hold slack at ff, ECO extraction (ns)
     - +0.088
     - +0.003

.. code-block:: text

   ECO clock clk_core: clock_repeater_clk_core_17 at (310, 286), halfway on 1818 um from clock_leaf_clk_core_185/Y (0.240 ns at tt)
   ECO clock clk_lrx: clock_repeater_clk_lrx_29 at (2625, 1083), halfway on 1636 um from clock_leaf_clk_lrx_495/Y (0.257 ns at tt)
   FAIL clk_core ss_100C_1v60 skew 0.859 ns (limit 0.6), earliest 2.539 ns at u_reorder.bank\[0\].u_sram.read_data1\[21\]$_DFF_P_/CLK
   FAIL clk_lrx ss_100C_1v60 insertion 3.265 ns (limit 3.0) at u_reorder.bank\[4\].u_sram.read_data0\[17\]$_DFF_P_/CLK
   FAIL clk_core tt_025C_1v80 clock pin slew 0.269 ns (limit 0.150 at tt) at clock_leaf_clk_core_186/A, 4 of 3034 pins over

The worst hops had been routed 1.4 to 1.8 mm. Halfway along them, each
repeater still drove 700 to 900 um, beyond what a clkbuf_16 holds to
150 ps at tt, and added up to 0.20 ns at ff and 0.35 ns at ss to its
branch. The branches with repeaters became the latest, and the stages
that could be taken off did not make up for them. The repairs were
therefore taken out again (commit a2efaf0), and the flow is that of run
final_2.

The hops of 1.4 to 1.8 mm come from the tree hook itself. It places the
second stage of a hop on the straight line toward an SRAM corner and
moves it off the SRAM to the nearest edge, which can be the far side of
the row. Run trunk_2 takes that cause up.

4 Open and Not Checked
======================

A first version judged the slews on the ECO's own extraction at ss, with
an aim of 0.20 ns, and placed 57 repeaters. It was stopped before routing
and was not measured. Sign-off was not run on the result of eco_2, so its
shift-mode hold is not known.
