==================================================
Run trunk_2: Hop Stages Along Open Paths
==================================================

1 Cause
=======

The tree inputs over 150 ps at tt in runs final_2 and eco_2 are the
inputs of the second stage of long trunk hops. The tree hook placed that
stage on the straight line toward its aim, which is an SRAM corner when
no L-shaped wire reaches the loads. Such a point can fall inside an SRAM,
and the hook then moved it to the nearest edge, at times the far side of
the SRAM row. clock_leaf_clk_lrx_496 was put on the bottom edge of an SRAM
whose top edge faced its driver, 727 um away on placement, and the router
took the wire 1,636 um round the row (run eco_2).

A count on the hook's output for the placed database of run final_2 gives
the size of the fault. Of 1,105 hops with one tree load, 159 had both
L-shaped wires over an SRAM and 49 were longer than 600 um.

2 Fix
=====

Commit e955304 made ``flow/clock_trunk.tcl`` place each stage a hop's
length along an L-shaped wire that stays off the SRAMs (``path_point``),
and use the straight line only where neither L-shape is free. The first
version stacked stages without progress at an SRAM corner, 79 deep on the
clock branch of u_reorder.bank[0], since a stage placed at a corner
stands a little off it and the next hop aimed at the same corner again.
The first tree step of this run thereby reached 10.06 ns on clk_core.
With corners within 20 um of a stage passed over, the deepest branch has
11 hook stages, against 13 before.

The tree and global route steps of run final_2 were run again on its
placed database with the new hook, in a variant of their own, on 6
threads. The shift hold repair after the tree was left out; the one after
global routing was run. The same RTL and placement were used.

3 Results
=========

The hook's count, the tree steps' lines and a count of tree inputs over
150 ps at tt on the global routes' parasitics give the following.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - final_2
     - trunk_2
   * - single-load hops, both L-shapes over an SRAM
     - 159 of 1,105
     - 71 of 1,071
   * - single-load hops longer than 600 um
     - 49
     - 0
   * - hook buffers and inverters, all domains
     - 2,420
     - 2,386
   * - delay stages at the tree step, all domains
     - 1,298
     - 1,084
   * - tree inputs over 150 ps at tt after global routing
     - 12
     - 2
   * - worst tree-input slew at tt after global routing (ns)
     - 0.289
     - 0.154
   * - latest register at ss after global routing, clk_core (ns)
     - 3.166
     - 3.132
   * - latest register at ss after global routing, clk_lrx (ns)
     - 3.261
     - 3.265
   * - setup and hold slack after global routing (ns)
     - +0.34, +0.12
     - +0.34, +0.12
   * - global route overflow, wire length
     - 0, 5,116,287 um
     - 0, 5,088,563 um

.. code-block:: text

   final_2  clk_lrx: 2 delay stages, latest register 3.261 ns, registers within 0.450 ns, 67 port registers within 0.167 ns of the mean 2.936 ns
   trunk_2  clk_lrx: 30 delay stages, latest register 3.265 ns, registers within 0.447 ns, 67 port registers within 0.110 ns of the mean 2.924 ns
   trunk_2  OVER 2 worst 0.154146 (clock_leaf_clk_lrx_289, clock_leaf_clk_lrx_282)

The hops no longer run round the SRAM rows, and the slews of the long
hops are gone at global route. The two inputs left are the buffers after
the gate u_rx_deframer.u_gate_beat1, 0.154 ns, a weak gate whose two
buffers stand about 100 um from it once legalized. clk_lrx insertion is
unchanged: its latest branch is long because the clk_lrx pin is on the
north edge and u_reorder.bank[3] lies in the south row, and not because
of a detour.

4 Routed Results
================

The variant was then routed in detail on 4 threads, with 0 violations
at the end, and the clock tree check was run on its routed database
(5_route, before fill and without an ECO round). The check's figures are
compared with those of run final_2, which were taken after its ECO round.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - final_2
     - trunk_2
   * - tree inputs over 150 ps at tt
     - 19
     - 8
   * - worst tree-input slew at tt (ns)
     - 0.258
     - 0.178
   * - clk_lrx insertion at ss (ns)
     - 3.149
     - 3.220
   * - clk_lrx skew at ss (ns)
     - 0.506
     - 0.614
   * - clk_core insertion and skew at ss (ns)
     - 3.051, 0.479
     - 3.024, 0.535
   * - clk_ltx insertion and skew at ss (ns)
     - 2.625, 0.448
     - 2.450, 0.460
   * - clk_apb insertion and skew at ss (ns)
     - 2.395, 0.450
     - 2.291, 0.468

.. code-block:: text

   FAIL clk_lrx ss_100C_1v60 insertion 3.220 ns (limit 3.0) at u_reorder.bank\[0\].u_sram.read_data0\[27\]$_DFF_P_/CLK, 2257 sinks of which 5 SRAM
   FAIL clk_lrx ss_100C_1v60 skew 0.614 ns (limit 0.6), earliest 2.606 ns at u_nak_received_fifo.storage\[1\]\[9\]$_DFFE_PP_/CLK
   FAIL clk_core tt_025C_1v80 clock pin slew 0.157 ns (limit 0.150 at tt) at clock_leaf_clk_core_499/A, 2 of 3003 pins over
   FAIL clk_lrx tt_025C_1v80 clock pin slew 0.178 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_581/A, 6 of 3498 pins over

The slews improve on the routed design as they did at global route, and
every domain but clk_lrx meets its insertion and skew limits. clk_lrx
gets worse on both. Its latest branch is now the capture registers of
u_reorder.bank[0], 3.220 ns at ss, and the balance on the global routes
padded its early branches to within 0.447 ns of 3.265 ns, which routing
spread to 0.614 ns. The change was therefore taken out of the flow again
(commit 6d7f8de). A next run needs it together with a shorter clk_lrx
trunk to the south row and a balance target below the insertion limit.

5 Open and Not Checked
======================

The change is not part of release 1.0, whose flow is that of run final_2.
The shift hold repair after the tree was left out of this variant, and
no ECO round, sign-off or timing at sign-off was run on it.
