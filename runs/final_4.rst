==========================================================
Run final_4: make signoff of Commit d549543
==========================================================

1 Run
=====

``make signoff THREADS=8`` was started at 17:36 UTC in a fresh clone of
commit d549543 beside the locked limits, with an empty build folder, and
ran to its end without a stop. Against run final_3 (commit a2efaf0) the
commit changes two things, both for the rtl class that failed in run
final_3 beside the project's checks and passed alone on the same files.
The two lanes of project checks now run under ``nice -n 10``, and the
sign-off configuration's ``patience``, which scales every time-out of
the sign-off command, is 8 in place of 4. The flow, ECO, bench and
sign-off inputs are those of runs final_2 and final_3.

The flow shared the machine with the variants of run trunk_3, which ran
at a lower priority. Its stages took the following times.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Minutes
   * - Synthesis
     - 4.1
   * - Floorplan, macros, taps, grid
     - 3.2
   * - Global placement, resizing, detailed placement
     - 26.6
   * - Tree, its timing repair and the shift hold repair
     - 9.8
   * - Global route with the tree re-balance, repairs and shift hold
     - 15.4
   * - Detailed route with antenna repair
     - 57.6
   * - Fill, GDS and final report
     - 6.5
   * - ECO round with its report and GDS
     - 30.7

2 Flow
======

The tree hook's lines are those of runs final_2 and final_3.

.. code-block:: text

   4_1_cts  clk_lrx: 466 delay stages, latest register 3.253 ns, registers within 0.427 ns, 67 port registers within 0.091 ns of the mean 2.922 ns
   5_1_grt  clk_lrx: 2 delay stages, latest register 3.261 ns, registers within 0.450 ns, 67 port registers within 0.167 ns of the mean 2.936 ns

The ECO round ended with 0 router markers. The final DEF of the ECO
variant was compared with that of run final_3 with its comment lines
left out, and no line differs. The layout is therefore that of runs
final_2 and final_3.

3 Project Checks
================

Every project check printed the lines of run final_3, apart from the run
times of the restart runs. The results are given in the next table.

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
     - pass
     - 71 items
   * - tmr-count
     - pass
     - 26 groups, WINDOW 224
   * - scan-check
     - pass
     - 8 chains shifted in, read and shifted out
   * - clock-check
     - fail
     - clk_lrx insertion 3.149 ns at ss against 3.0; 19 tree inputs over
       150 ps at tt, worst 0.258 ns; skew met everywhere, at most 0.506 ns
   * - restart-run
     - pass
     - 8 runs in 14.26 s on the RTL
   * - restart-run-netlist
     - pass
     - 8 runs in 1,246 s on the final netlist
   * - idle-power
     - fail
     - 18.318 against 49.194 mW, 37.24% against 15%
   * - four-state
     - pass
     - 40,000 samples, no control output unknown after reset
   * - bench-upset
     - pass
     - 91 upsets repaired by the refresh in stopped domains, slowest
       after 64 cycles

4 Sign-off Run
==============

The sign-off run (``signoff run --record -j 6``) started at 20:10 UTC,
took 1 hour and 53 minutes beside the two lanes, and ended with this
line.

.. code-block:: text

   SIGNOFF PASS riverton_d2d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its report gives the same value as run final_2 for every figure but the
rtl class's simulation time (24.7 s against 18.5 s), among them those of
the next table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final_2
     - final_4
   * - Setup slack, func at ss (ns)
     - +0.231
     - +0.231
   * - Hold slack, worst of both modes (ns)
     - +0.048 (shift at ff)
     - +0.048 (shift at ff)
   * - Static IR drop on VDD
     - 0.030% (0.531 mV)
     - 0.030% (0.531 mV)
   * - Power at full load, tt (mW)
     - 106.9
     - 106.9
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Placed cells, die area (um2)
     - 46,623, 7,230,660
     - 46,623, 7,230,660
   * - rtl class
     - pass, 7 of 7 items
     - pass, 7 of 7 items

The rtl class passed with these lines. It used the readers of run
final_2 and of the runs alone of run final_3, and did not read the RTL a
second time with coarse synthesis. Its reading with ``read_slang`` ended
one minute after the start of the sign-off run, against 49 minutes in
run final_3.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 6729 s
           note: not a full proof: 366 of 21180 compare points rest on 20000 random cycles (...)

In run final_2, 417 compare points rested on random cycles. The record
wrote the same 20 figures to ``runs/signoff.csv`` as in runs final_2 and
final_3.

5 Verdict and Not Checked
=========================

``make signoff`` ended with exit 2 at 22:03 UTC, 4 hours and 27 minutes
after its start. The sign-off verdict was SIGNOFF PASS. Two project
checks failed, clock-check (clk_lrx insertion and tree-input slew) and
idle-power, both open targets listed in ``signoff/pending`` with their
attempts.

One run does not show whether the lower priority of the lanes or the
longer time-outs made the difference for the rtl class, nor why the
class read the RTL a second time in run final_3. The class passed here
in a full run beside the project's checks on the files that it had failed
in run final_3.

``signoff run --release`` was not run, since two targets are open. The
drc class did not check density, and the SRAM timing and power figures
are estimates, as in run final_2. The flow commits after d549543 (run
trunk_3) are not part of this run.
