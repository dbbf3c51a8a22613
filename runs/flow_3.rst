========================================================
Run flow_3: Registered Gray Receivers Through Clock Tree
========================================================

1 Run
=====

The RTL of commit 8fa5f22, which registers the Gray receivers, stages the
acknowledgment cap and scrub range tests, drives ``fab_in_ready`` from a
flip-flop and precomputes the resend search flags, was taken from
synthesis through the clock tree and the shift-mode hold repair with
``make cts`` on 8 threads, with every setting of run flow_2 and the full
timing repair (``TNS_END_PERCENT`` 100). It took 28 minutes to placement
and 6 more through the tree. Global routing was judged on the placed
design only, and detailed routing was not started.

2 Results
=========

Synthesis gave 33,222 cells. The long crossing paths are gone: setup is
met in every domain, before the tree and after it, and hold is met at the
fast corner after 248 functional and 360 shift-mode hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - clk_core
     - clk_ltx
     - clk_lrx
     - clk_apb
   * - Setup WNS at ss, placement, ideal clocks (ns)
     - +0.379
     - +3.649
     - +2.510
     - +7.303
   * - Setup WNS at ss after the tree (ns)
     - +0.196
     - +3.038
     - +2.191
     - +7.112
   * - Output WNS at ss after the tree (ns)
     - +1.257
     - +3.648
     -
     - +15.844
   * - Recovery WNS at ss after the tree (ns)
     - +5.751
     - +10.883
     - +10.202
     - +31.841
   * - Hold WNS at ff after the tree (ns)
     - +0.050
     - +0.052
     - +0.050
     - +0.050
   * - Insertion delay at ss (ns), limit
     - 4.816, 3.5
     - 4.313, 3.0
     - 4.803, 3.0
     - 2.736, 3.5
   * - Skew at ss (ns), limit 0.6
     - 1.595
     - 0.862
     - 1.047
     - 0.296

Timing is from ``make timing-report`` (placement parasitics, propagated
clocks after the tree) and the clock figures from
``scripts/clock_tree_check.tcl``. The reset trees meet recovery within one
period with at least 5.75 ns to spare, so they need no tree of their own.
In shift mode every check is met at the fast corner after
``flow/shift_hold.tcl`` (hold +0.050 ns, removal +0.122 ns). The scan
shift simulation passed all eight chains on the netlist with its tree and
hold buffers (824, 823, 1,106, 1,106, 1,164, 1,163, 360 and 360
registers).

The placed design held 38,255 cells (6,391 buffers) and 439,126 um2; with
the tree and hold buffers, 40,511 cells and 478,941 um2.

3 Clock Trees
=============

The trees miss insertion delay at ss in three domains and skew in three,
as in run flow_2; at tt and ff only skew in clk_core (1.020 and 0.755 ns)
and clk_lrx at tt (0.649 ns) miss. The latest sinks are registers of one
domain that sit in another unit's area, the configuration receivers of
the core and receive domains in the APB registers on the west band
(``u_apb_registers.u_core_config_sync.dest_data[15]`` at 4.816 ns), behind
the tree builder's delay buffers (97 of them). The gated branches spread by
up to 1.6 ns between them, while each spreads by 0.15 ns or less.

4 Global Routing Estimate
=========================

Global routing of the placed design with five congestion iterations gave
7,296 overflow, against 15,289 for run flow_2's placement. It now lies
over the middle tier (reorder banks 1 and 2, replay banks 1 and 2), on the
vertical layers: reorder write addresses and data, framer payload
registers and repair nets crossing between channel A and channel B. The
link logic settles in the north band and channel A, while the middle and
south tiers turn their link ports toward channel B.

The same RTL was then placed again with every tier's link port turned
north (replay banks R0, reorder banks MX), so that the middle tier's link
data reaches channel A without crossing it. The overflow estimate fell by
a factor of eight, as the next table shows, and the orientation was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed design, 5 congestion iterations
     - Overflow
     - met4 overflow
     - Demand (tracks)
   * - Middle tier's link port toward channel B
     - 7,296
     - 4,633
     - 581,602
   * - Every link port north
     - 915
     - 739
     - 534,820

5 Not Run or Not Checked
========================

- Global routing to convergence, detailed routing, fill, final report,
  GDS and the hand-off views.
- Routed parasitics; every figure here uses placement estimates.
- The SRAM figures rest on its typical-only model and are estimates.
