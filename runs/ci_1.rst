=========================================
Run ci_1: The CI Flow Through Placement
=========================================

1 Run
=====

``make ci-flow`` was run once on the committed RTL of fb8c904, on 8
threads, in its own flow variant ``ci``. It synthesizes, builds the
floorplan, places globally without timing and stitches the scan chains,
then runs ``scripts/flow_check.tcl``, ``scripts/floorplan_check.tcl``,
``scripts/tmr_count.tcl`` and ``signoff run --early`` on the placed
database. To stay near 25 minutes it differs from the main flow in two
settings: ``GPL_TIMING_DRIVEN=0`` (no virtual repair during placement) and
``REMOVE_ABC_BUFFERS=1`` (synthesis buffers removed at the floorplan in
place of the setup repair there).

2 Results
=========

Every check passed, and the early sign-off gave its best verdict:

::

  PASS flow check
  PASS scan chains of clk_core: lengths 777 and 778, differ by at most 2
  tmr_count: PASS (25 groups checked, WINDOW 256)
  PASS  constrained  19 of 19 items passed, 44 s
  SIGNOFF PARTIAL riverton_d2d (not signed off): 5 passed; not run: ...

The times are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time (s)
   * - Synthesis, floorplan, global placement and stitching
     - 790
   * - Flow, floorplan and triplication checks
     - 23
   * - Early sign-off
     - 145
   * - Total
     - 958

The placed database held 31,609 cells (taps aside), 6,585 of them scan
flip-flops, against 39,168 after timing-driven placement and repair in
run flow_2, whose RTL was older.

3 Not Checked in CI
===================

- Timing slack, since placement is not timing-driven and nothing is
  repaired; the early sign-off judges constraints with ideal clocks only.
- Legal placement, detailed placement, the clock tree and routing.
- The scan shift simulation, which needs about four minutes of Verilator
  build and runs with ``make scan-check`` instead.

Each check was seen to fail on a bad input: the flow check on an SDC with a
query that matches nothing and on an SRAM moved off the grid onto its
neighbour, and on 6,120 unconstrained endpoints under an SDC that left
``scan_en`` free; the floorplan check on a chain file with two registers
of chain 2 swapped (``FAIL scan chain 2 (clk_ltx): 1017 registers, 0 from
other domains, 4 breaks``).
