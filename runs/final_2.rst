==========================================================
Run final_2: make signoff from a Clean Clone
==========================================================

1 Run
=====

``make signoff`` was started at 05:08 UTC in a fresh clone of commit
c136753 beside the locked limits, with an empty build folder, on 8 flow
threads. It was stopped at 07:04, once the flow had written the sign-off
files, so that the ECO stage of commit 971f32c could join the run. The
clone was then brought to commit 00f1249 and ``make signoff`` was started
again in the same build folder at 07:07. Between the two commits only the
ECO scripts, the make files and the pending list changed, so every flow
stage was up to date except the GDS merge, which the flow made again. The
ECO round ran in full. The sign-off run started at 07:35, and the
project's checks were found to wait for its end, since the recipe ran it
in the foreground. That run was stopped at 07:40, the recipe was mended in
commit 583ef5a, and ``make signoff`` was started a third time at 07:41 at
that commit. The flow and the ECO round were up to date, and the sign-off
run and both lanes of project checks ran side by side from the start.

The flow stages took the following times, 1 hour and 53 minutes in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Minutes
   * - Synthesis
     - 3.8
   * - Floorplan, macros, taps, grid
     - 2.7
   * - Global placement, resizing, detailed placement
     - 24.4
   * - Tree and its timing repair
     - 8.4
   * - Global route with the tree re-balance and repairs
     - 13.2
   * - Detailed route with antenna repair
     - 54.3
   * - Fill, GDS and final report
     - 6.3
   * - ECO round with its report and GDS (second start)
     - 27.3

2 Flow
======

The floorplan hook's line and the tree hook's lines at the tree and after
global routing are these.

.. code-block:: text

   Floorplan: cells 338894 um2, SRAMs 2845385 um2, core 3364.44 x 2105.28 um, die 0 0 3399.40 2127.04, utilization 44.96%
   4_1_cts  clk_core: 414 delay stages, latest register 3.178 ns, registers within 0.435 ns, 296 port registers within 0.327 ns of the mean 2.851 ns
   4_1_cts  clk_lrx: 466 delay stages, latest register 3.253 ns, registers within 0.427 ns, 67 port registers within 0.091 ns of the mean 2.922 ns
   5_1_grt  clk_core: 4 delay stages, latest register 3.166 ns, registers within 0.438 ns, 296 port registers within 0.254 ns of the mean 2.871 ns
   5_1_grt  clk_lrx: 2 delay stages, latest register 3.261 ns, registers within 0.450 ns, 67 port registers within 0.167 ns of the mean 2.936 ns

The trees needed 7 delay stages after global routing in all, against 124
in run final_1, since the trunk hops now go round the SRAMs. Shift hold
was repaired after the tree (185 endpoints, 189 buffers) and again on the
global routes (10 endpoints, 11 buffers, -0.05 to -0.02 ns on the flow's
estimates). Detailed routing ended with 0 violations and one antenna net,
net9794 at _46200_/B1. The flow's final report gives setup +0.45 ns.

3 ECO
=====

One ECO round (``flow/eco.tcl``) ran on the routed database in its own
variant. It put 3 diodes at the antenna pin, resized 114 cells and inserted
6 buffers for slew and load on the extracted wires, and routed 331 nets
again with 0 router markers at the first attempt. Its own counts at ss,
from the kit's extraction rules, are these.

.. code-block:: text

   ECO before at ss: slew 92, capacitance 4, fanout 0
   ECO after at ss: slew 0, capacitance 0, fanout 0

Setup at ss went from +0.234 to +0.236 ns and hold stayed at +0.088 ns on
the ECO's extraction.

4 Project Checks
================

The two lanes of project checks read the ECO variant. Their results are
given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Result
     - Figures
   * - handoff
     - pass
     - GDS, LEF, Liberty, netlists and SPEF at ss, tt and ff, SDC
   * - handoff-check
     - pass
     - 1,044 figures per corner, 0 over 10 ps at ss, tt and ff
   * - floorplan-check
     - fail
     - five scan chains counted one break each at a clkbuf repeater;
       with the check mended (commit e9bc053) the same database passes
       with 71 items
   * - tmr-count
     - pass
     - 26 groups, WINDOW 224
   * - scan-check
     - pass
     - 8 chains shifted in, read and shifted out (840, 839, 1025, 1024,
       1126, 1126, 392, 391 registers)
   * - clock-check
     - fail
     - clk_lrx insertion 3.149 ns at ss against 3.0; 19 tree inputs over
       150 ps at tt, worst 0.258 ns; skew met everywhere, at most 0.506 ns
   * - restart-run
     - pass
     - 8 runs in 13.34 s on the RTL
   * - restart-run-netlist
     - pass
     - 8 runs in 1,155 s on the final netlist
   * - idle-power
     - fail
     - 18.318 against 49.194 mW, 37.24% against 15%
   * - four-state
     - pass
     - no control output unknown after reset
   * - bench-upset
     - pass
     - 91 upsets repaired by the refresh in stopped domains

5 Sign-off Run
==============

The sign-off run (``signoff run --record -j 6``) took 1 hour and 45
minutes beside the two lanes and ended with this line.

.. code-block:: text

   SIGNOFF PASS riverton_d2d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are given in the next table, against run final_1, whose
classes were run on its final files after its ``make signoff`` had
stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final_1
     - final_2
   * - Slew pins over at ss
     - 139
     - 0
   * - Load pins over at ss
     - 14
     - 0
   * - Setup slack, func at ss (ns)
     - +0.169
     - +0.231
   * - Hold slack, worst of both modes (ns)
     - -0.004 (shift at ff)
     - +0.048 (shift at ff)
   * - clk_core port register spread at ss (ns)
     - within 0.5
     - 0.302
   * - Static IR drop on VDD
     - not run
     - 0.030% (0.531 mV)
   * - Power at full load, tt (mW)
     - not run
     - 106.9
   * - Coverage, lines and branches
     - not run
     - 98.9%, 97.9%
   * - Mutants caught, all and control
     - not run
     - 27 of 30, 15 of 20
   * - Die area (um2)
     - 7,230,660
     - 7,230,660

The record class wrote the run's 20 figures to ``runs/signoff.csv``. The
``rtl`` class passed with 417 of 21,180 compare points resting on 20,000
random cycles, and the mutants that survive are those listed in the
README.

6 Verdict and Not Checked
=========================

``make signoff`` ended with exit 2, since three of the project's checks
failed: clock-check (clk_lrx insertion and tree-input slew), idle-power
and floorplan-check. The first two are open targets, listed in
``signoff/pending``. The third was a fault of the check, which did not
follow clkbuf repeaters along scan chains. ``signoff run --release`` was
not run. ``make handoff`` on its own, outside ``make signoff``, reads the
base variant and was not run. The hand-off views of this run were read
back by ``make handoff-check`` only.
