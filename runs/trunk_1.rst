==================================================
Run trunk_1: Trunk Hops Kept Off the SRAMs
==================================================

1 Cause
=======

Run final_1 failed the clock tree check on tree-input slew at tt, 58 pins
with the worst at 0.569 ns. Every one of the worst pins is the input of the
second clkinv_16 of a trunk pair. The tree hook places the second stage of
a pair up to 550 um toward its loads on a straight line and moves it off
an SRAM when the line ends on one. The wire between the two stages still
crosses the SRAM, so the router takes it around through a channel. The
hop from clock_leaf_clk_core_280 to clock_leaf_clk_core_281 is 587 um on
placement and was routed over about 1.5 mm, with 603 um on met1 and 400 um
on met2 (1,398 ohm, 0.288 pF).

2 Fix
=====

``flow/clock_trunk.tcl`` now tests each hop for an L-shaped wire that
stays off every SRAM. Where neither L-shape is free, the hop aims at the
corner of an SRAM in the channel beside it that gives the shortest path,
and the next hop goes on from there. The tree is balanced on placement
estimates that now include the detour.

The tree and global route steps of run final_1 were run again on its
placed database with the new hook, in a variant of their own, on 6
threads. The same RTL and the same placement were used.

3 Results
=========

The tree hook's lines and a count of tree inputs over 150 ps at tt, on the
global routes' parasitics, give the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final_1
     - trunk_1
   * - clk_core tree buffers and inverters at the tree
     - 824
     - 922
   * - clk_core delay stages at the tree, after global routing
     - 280, 119
     - 498, 1
   * - clk_core latest register at ss after global routing (ns)
     - 3.158
     - 3.261
   * - clk_core worst tree load slew at ss after global routing (ns)
     - 0.484
     - 0.368
   * - tree inputs over 150 ps at tt after global routing
     - 40
     - 15
   * - worst tree-input slew at tt after global routing (ns)
     - 0.443
     - 0.234
   * - setup slack after global routing (ns)
     - +0.31
     - +0.39

.. code-block:: text

   final_1  clk_core: 119 delay stages, latest register 3.158 ns, registers within 0.447 ns, 296 port registers within 0.176 ns of the mean 2.813 ns
   trunk_1  clk_core: 1 delay stages, latest register 3.261 ns, registers within 0.428 ns, 296 port registers within 0.179 ns of the mean 2.969 ns

The tree now needs almost no padding after global routing, since the
detours are in its placement estimates. The cost is 98 more clk_core tree
cells, 100 more delay stages in all and 0.10 ns more clk_core insertion
delay, which stays within its limit of 3.5 ns.

4 Open and Not Checked
======================

Fifteen inputs remain over 150 ps at tt on the global routes, the worst
0.234 ns at clock_leaf_clk_core_444/A. Those hops run 600 to 650 um once
their second stage is moved off an SRAM to a channel, beyond the hop
length of 550 um. The variant was not routed in detail, so the routed
figures, the clock tree check and sign-off are not known for it. The
shift hold repair after global routing was tried on this variant, whose
shift hold repair after the tree had been left out, and inserted 210 hold
buffers with its incremental routing in one minute.
