===================================================
Run flow_5: Model Decisions and WINDOW 224, Placed
===================================================

1 Run
=====

The RTL of commit 906357d (the protocol models' decisions, WINDOW 224) was
synthesized and placed with the flow of commit 933f638, which adds the SRAM
pin buffers, the scan port buffers and the repair margins, on 6 threads.
The clock tree of run cts_1 was then built on this placement. The run was
stopped there, because the placement showed a long path in the RTL, and
its results were replaced by those of run flow_6.

2 Placement
===========

The placement hook added a buffer beside every SRAM signal pin and every
scan port:

::

  Scan port buffers: 16
  SRAM pin buffers: 1170
  [INFO RSZ-0038] Inserted 509 buffers in 38 nets.

Timing at ss with placement parasitics, before any timing repair, missed
on six clk_ltx endpoints, all in the resend candidate register:

::

  slow   clk_ltx    setup         -0.928       -4.496         6      4173

The path ran from the voted NAK register through the NAK decode, the
lowest-clear-bit search and an eight-bit ripple adder (eight fa_1 cells,
7.7 ns at ss) into the candidate register. The adder formed the
candidate's sequence number from its bitmap position. Commit 12cbe1d
keeps the base sequence a multiple of 32, so that only three bits are
added, and does so from bases formed a cycle earlier.

The first floorplan check of this placement failed on every scan chain,
with 2 to 5 breaks each, because repair had put buffers on chain wires and
the check compared nets without following buffers. The check now follows
them and passes.

3 Clock Tree
============

The trees of run cts_1, built on this placement, met insertion delay and
skew at every corner, as the next table shows (ns, from
``scripts/clock_tree_check.tcl`` at the tree stage).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - clk_core
     - clk_ltx
     - clk_lrx
     - clk_apb
   * - Limit
     - 3.5 / 0.6
     - 3.0 / 0.6
     - 3.0 / 0.6
     - 3.5 / 0.6
   * - ss
     - 3.122 / 0.345
     - 2.320 / 0.396
     - 2.987 / 0.406
     - 1.743 / 0.434
   * - tt
     - 1.805 / 0.271
     - 1.330 / 0.261
     - 1.693 / 0.285
     - 1.038 / 0.275
   * - ff
     - 1.241 / 0.228
     - 0.912 / 0.198
     - 1.168 / 0.233
     - 0.725 / 0.201

After the repair in the tree hook, setup at ss was met by at least
0.302 ns and hold at ff by 0.245 ns in both modes, so repair closed the
candidate path too, within its margin of 0.3 ns. Clock pin slew at tt
exceeded sign-off's 150 ps on 722 pins, worst 0.33 ns at a trunk buffer
of clk_ltx; that is the subject of the next tree change.

4 Not Run or Not Checked
========================

- The run was not routed. Its placed cell count without taps was not
  recorded before its results were replaced.
- Sign-off's crossings check passed on this placed netlist with the
  crossing entries of commit 933f638. No other sign-off check was run on
  it.
