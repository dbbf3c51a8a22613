==========================================================
Run eco_7: Clock Gates Moved toward Their Buffers
==========================================================

1 Cause
=======

The clock tree check of run final_6 failed on two clk_lrx tree inputs at
tt, both on the output net of the reorder buffer's interval clock gate.

.. code-block:: text

   FAIL clk_lrx tt_025C_1v80 clock pin slew 0.160 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_460/A, 2 of 3346 pins over

The clock trunk step places every clock gate of a domain at the domain's
clock pin, with one clkbuf_16 for each half of its registers at the same
point. Legalization spreads that cluster, and it left the gate at
(2656, 2104) and its two buffers at (2548, 2104) and (2595, 2055). The
gate's sdlclkp_4, the strongest gate of the library, then drove 0.04 pF
of wire and 0.01 pF of pins. The ECO round had already put the net on the
rule of twice the spacing, which took its slew at ss from 0.268 to
0.263 ns.

2 Fix
=====

A step of the ECO round moves each gate whose buffers see over 0.21 ns
at ss on the extracted wires toward those buffers, and legalizes it with
the other changed cells. Three forms were run on the flow databases of
run final_6 with 4 threads, each as its own ECO variant of the RTL and
flow of commit 52803e4. The first form, run from a script that was not
committed, moved each such gate to the middle of its buffers. It is the
step of commit d59dee1 without that commit's exclusion of gates behind
weak delay stages. The second form (commit fce70ab) moved each gate to
the median of its buffers and of its delay stage, where that stage is
weaker than a clkbuf_4. The third (commit d59dee1) moves only gates
whose clock input comes from a clkbuf_4 or stronger, to the middle of
their buffers. It ran in run final_7 on that run's own layout.

3 Results
=========

The first form moved 13 gates. The interval clock gate's buffers came
within 42 and 54 um of it, and every clk_lrx tree input came within the
limit. Four clk_core gates that had been moved stood behind clkbuf_2
delay stages, which then drove the longer wire to the gate.

.. code-block:: text

   ECO gate u_reorder.u_gate_interval.u_cell: buffers at 42 54 um
   PASS clk_lrx tt_025C_1v80 clock pin slew 0.144 ns (limit 0.150 at tt) at clock_trunk_clk_lrx_56/A, 0 of 3346 pins over
   FAIL clk_core tt_025C_1v80 clock pin slew 0.179 ns (limit 0.150 at tt) at u_reorder.u_gate_read.u_cell/CLK, 4 of 2939 pins over

The second form put those gates beside one of their buffers, since the
median of three points lies on one of them, and the delay stage still
drove the long wire.

.. code-block:: text

   FAIL clk_core tt_025C_1v80 clock pin slew 0.211 ns (limit 0.150 at tt) at u_replay.u_gate_write.u_cell/CLK, 4 of 2939 pins over

The next table compares the ECO round of run final_6 (commit 6809f15) with
the two forms, on the round's own extraction and the project's clock tree
check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure after the ECO round
     - final_6
     - first form
     - second form
   * - Gates moved
     - 0
     - 13
     - 13
   * - Setup slack, func at ss (ns)
     - -0.069
     - -0.146
     - -0.070
   * - Hold slack, func at ff (ns)
     - +0.073
     - +0.061
     - +0.061
   * - Pins over the slew limit at ss
     - 0
     - 0
     - 0
   * - clk_core tree inputs over 150 ps at tt
     - 0
     - 4, worst 0.179 ns
     - 4, worst 0.211 ns
   * - clk_lrx tree inputs over 150 ps at tt
     - 2, worst 0.160 ns
     - 0, worst 0.144 ns
     - 0, worst 0.145 ns

Insertion delay and skew stayed within their limits in every domain at
every corner in the first form. The failing setup endpoint in all three
rounds is the replay buffer's scrub clock gate, whose enable path this
step does not move. Its slack varies with the setup repair, and the RTL
of commit 089320d takes the decrement of SCRUB_INTERVAL off that path.

4 Not Checked
=============

The sign-off command did not run on either form. The third form ran only
on the layout of run final_7, and the second form's insertion and skew
were not read.
