==========================================================
Run final_1: make signoff from a Clean Clone, Flow Part
==========================================================

1 Run
=====

``make signoff`` was started in a fresh clone of commit 53a12c2 with an
empty build folder, on 8 flow threads. This commit holds the RTL of
commits 7cda60e (R25) and 6556b0a (idle-power gate enables) and the flow
of commit c0b00ab. The flow took 1 hour and 50 minutes: 3 minutes of
synthesis, 17 of global placement, 13 for the tree, 8 for global routing
with its repairs and 59 for detailed routing with its antenna rounds.

This record gives the flow's results and the clock tree check on the
final database. The sign-off run and the project's checks that follow in
``make signoff`` had not ended when it was written, so their results, the
sign-off verdict and the record row are not here.

2 Flow
======

The floorplan hook's line and the tree hook's lines at the tree and after
global routing are these.

.. code-block:: text

   Floorplan: cells 337674 um2, SRAMs 2845385 um2, core 3364.44 x 2105.28 um, die 0 0 3399.40 2127.04, utilization 44.94%
   4_1_cts  clk_lrx: 432 delay stages, latest register 3.076 ns, registers within 0.430 ns, 67 port registers within 0.082 ns of the mean 2.750 ns
   5_1_grt  clk_core: 119 delay stages, latest register 3.158 ns, registers within 0.447 ns, 296 port registers within 0.176 ns of the mean 2.813 ns
   5_1_grt  clk_lrx: 0 delay stages, latest register 3.051 ns, registers within 0.450 ns, 67 port registers within 0.117 ns of the mean 2.757 ns

Detailed routing ended with 0 violations and the router's antenna check
with 0 nets. The flow's final report gives setup +0.337 ns and hold
+0.023 ns with its own extraction.

3 Clock Trees on the Routed Design
==================================

``scripts/clock_tree_check.tcl`` was run on the final database. The next
table gives its figures at ss in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - clk_core
     - clk_ltx
     - clk_lrx
     - clk_apb
   * - Insertion delay (limit)
     - 3.044 (3.5)
     - 2.675 (3.0)
     - 2.921 (3.0)
     - 2.191 (3.5)
   * - Skew (limit 0.6)
     - 0.546
     - 0.415
     - 0.410
     - 0.473

Insertion and skew are met in every domain at ss, tt and ff. The check
fails on tree-input slew at tt, as in run flow_7.

.. code-block:: text

   FAIL clk_core tt_025C_1v80 clock pin slew 0.569 ns (limit 0.150 at tt) at clock_leaf_clk_core_281/A, 47 of 2943 pins over
   FAIL clk_ltx tt_025C_1v80 clock pin slew 0.184 ns (limit 0.150 at tt) at clock_leaf_clk_ltx_349/A, 6 of 2899 pins over
   FAIL clk_lrx tt_025C_1v80 clock pin slew 0.222 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_454/A, 4 of 3394 pins over
   FAIL clk_apb tt_025C_1v80 clock pin slew 0.153 ns (limit 0.150 at tt) at clock_trunk_clk_apb_44/A, 1 of 1004 pins over

The worst inputs are not left small by the sizing. Each is the input of
the second clkinv_16 of a trunk pair, driven by the first over a single
wire. The hop from clock_leaf_clk_core_280 at (1326, 204) to
clock_leaf_clk_core_281 at (1239, 704) crosses the SRAM u_replay.bank[4],
and the router took it around the SRAM through the channel at x = 1800 um.
The routed net carries 603 um of met1, 400 of met2, 432 of met3 and 101 of
met4, with 1,398 ohm and 0.288 pF. A global route of the tree database in a
session of its own kept the same net on met3 and met4 over a shorter path,
so the detour and the lower layers come from the routes after the tree
cells were resized. Run trunk_1 gives the fix. clk_lrx insertion at ss is
within 0.08 ns of its limit, with 15 more gates on that clock than in run
flow_6.

4 Sign-off of the Routed Design
===============================

The sign-off classes that had not run in this ``make signoff`` were run
afterwards on the same final files with ``signoff run --only``, with the
configuration of commit 53a12c2 and the keep_request entry of commit
6df04c0 added. The next table gives their results.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Class
     - Result
     - Detail
   * - crossings
     - pass
     - failed in the run itself on the unlisted keep_request level
   * - routing, drc, lvs, grid, ir, macros
     - pass
     -
   * - antenna
     - pass
     - the stale pending row makes the class fail
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - clocks
     - pass
     - port skew met; the stale pending row makes the class fail
   * - bench, gatesim, power
     - pass
     -
   * - electrical
     - open
     - 139 slew pins at ss, worst 2.335 ns at _34018_/A; 14 load pins,
       worst 287 fF at place10778/X against 198.7
   * - slack
     - fail
     - hold in shift mode at ff, -0.004 ns on one path into
       u_apb_registers.u_core_inject_sync.dest_data[1]

The tool's lines for the two misses are these.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 139 pins over; worst _34018_/A 2.335 ns (at most 1.5), ANTENNA_1313/DIODE 2.335 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 14 pins over; worst place10778/X 287 fF (at most 198.7), place9814/X 402.3 fF (at most 353.4)
   fail hold/shift/ff_n40C_1v95: -0.004224 ns (at least 0), u_apb_registers.u_core_inject_sync.held_data[1]$_DFFE_PN0P_/Q to u_apb_registers.u_core_inject_sync.dest_data[1]$_DFFE_PN0P_/D; 1 of 14792 endpoints miss, by 0.004224 ns in all

Shift hold is repaired once, after the tree, and the trees are balanced
again after global routing, which moved this capture clock. The flow now
repeats the shift hold repair after global routing (run trunk_1).

5 Not Checked
=============

The rtl class, idle power, the restart run on the netlist, the hand-off
views and the other project checks of this ``make signoff`` are not
recorded here.
