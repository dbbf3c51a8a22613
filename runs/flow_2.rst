=====================================================
Run flow_2: Scan, Slew Limit and the First Clock Tree
=====================================================

1 Run
=====

The RTL snapshot of run place_1 (``WINDOW`` 256) was taken again from the
floorplan through clock tree synthesis, with scan insertion and stitching,
a design-wide slew limit of 1.5 ns in place of 1.0 ns, and port buffers of
``buf_4``. Global routing was started and stopped after three rounds of
extra iterations. Every step ran on 8 threads. The RTL still held the long
paths that run place_1 found, so setup repair after the tree ran with
``TNS_END_PERCENT=5``, and detailed routing was not started.

2 Scan
======

``flow/scan_insert.tcl`` swapped 6,061 flip-flops for their scan twins
after the floorplan. It kept 36 plain, the two-stage chains of the core,
transmit and receive domain resets and block resets, because their
asynchronous clear comes from APB-domain registers and is not held off by
``test_mode`` in shift:

::

  [INFO FLW-0922] scan: 6061 flip-flops swapped, 36 kept plain
  [INFO FLW-0923] scan: u_domain_control.u_core_reset.chain_a[0]$_DFF_PN0_ kept plain, its clear or preset is live in shift

``flow/scan_stitch.tcl`` stitched eight chains after global placement. The
chain lengths and wire estimates are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Domain
     - Chains
     - Registers
     - Wire (um)
     - Difference
   * - clk_core
     - 0, 1
     - 642, 642
     - 15,580, 15,575
     - 0
   * - clk_ltx
     - 2, 3
     - 1,002, 1,002
     - 17,921, 17,641
     - 0
   * - clk_lrx
     - 4, 5
     - 1,028, 1,028
     - 21,277, 20,065
     - 0
   * - clk_apb
     - 6, 7
     - 359, 358
     - 6,580, 11,947
     - 1

``scripts/scan_shift_check.tcl`` passed all eight chains of the placed
netlist (``make scan-check CHECK_STAGE=3_place``). On a copy of the netlist
with two SCD connections of chain 2 swapped and one SCD of chain 5 tied
low, it failed both chains and passed the other six:

::

  MISMATCH chain 5 position 102 holds 0, expected 1
  FAIL chain 2: 1056 mismatches
  FAIL chain 5: 994 mismatches
  FAIL scan shift

Under the functional constraints the SCD pins are timed as well (their
Liberty checks carry no condition on SCE), so hold repair covers every
shift path inside a domain.

3 Slew Limit
============

OpenSTA's ``set_max_transition`` accepts the design, ports and clocks but
not pins (``STA-0100 unsupported object type Pin``), so a tighter limit
on the SRAM address and mask pins alone cannot be written in the SDC. The
design limit was raised to the library's own 1.5 ns, and the run-time
SRAM view holds those pins to 0.5 ns in place of 0.04 ns. On the
placement of run place_1, ``repair_design`` with a 10% margin inserted
5,987 buffers at 1.0 ns and 3,080 at 1.5 ns.

4 Clock Tree
============

The tree was built with the flow's defaults. Hold repair after it fixed
every endpoint at both corners with 214 buffers; the PHY receive inputs,
whose window opens 1.0 ns after the pin edge, went from -1.957 ns to
+0.052 ns. ``scripts/clock_tree_check.tcl`` failed at ss (placement
parasitics, late arrivals with the SDC's 5% derate):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Insertion (ns)
     - Limit (ns)
     - Skew (ns)
     - Limit (ns)
   * - clk_core
     - 4.983
     - 3.5
     - 1.468
     - 0.6
   * - clk_ltx
     - 4.033
     - 3.0
     - 0.713
     - 0.6
   * - clk_lrx
     - 4.702
     - 3.0
     - 1.048
     - 0.6
   * - clk_apb
     - 3.196
     - 3.5
     - 0.439
     - 0.6

Inside each gated branch the arrivals spread by 0.1 ns or less, but the
branches differ by up to 1.4 ns, and the tree builder's latency balancing
(``CTS-0033``, 85 delay buffers in front of the ungated registers)
overshoots: the latest clk_core sinks are the ungated ones at 4.98 ns,
behind five ``delaybuf`` stages of 0.3 to 0.5 ns each. Every path also
starts with 0.45 to 0.48 ns from the SDC's ``clkbuf_8`` driver into the
0.26 pF of the port net. A sweep of the builder's settings on this
placement (cluster size 20 to 40, cluster diameter 50 to 120 um, buffer
distance 600 and 1000 um, ``-balance_levels``, ``-delay_buffer_derate``,
macro clustering) moved no domain by more than 0.3 ns. Removing the delay
buffers made skew worse (1.9 ns in clk_core). The trees need balancing of
their own at the gate inputs and a shorter top level; the check stays as
the measure.

Shift timing at the fast corner on the same database missed hold by
0.536 ns on 171 endpoints and removal by 0.601 ns, all between domains,
which the single shift clock times. ``flow/shift_hold.tcl``, run on a copy
of the database with the shift constraints alone, inserted 291 hold
buffers and left a worst hold slack of +0.05 ns.

5 Global Routing
================

Global routing did not converge. After 30 extra iterations it disabled a
clock net's routing rule and started again, three times:

::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_ltx_regs
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_tx_framer.gated_clock

Overflow swung between 6,216 and 14,393 in the congestion reports, and
the run was stopped. Mean use of the routing layers was 23%; 88% of the
overflow lay over the two northern replay SRAMs of the west column,
in cells of zero capacity. The nets are the read data of replay bank 1,
whose port 1 faces channel B, captured there and decoded in channel A, and
the transmit outputs from channel A to the PHY pins on the north edge:
both must cross an SRAM that blocks met1 to met4. The same placement
without scan or tree had converged after 30 iterations in run place_1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global routing, 5 iterations, placed design
     - Overflow
     - Wire (mm)
   * - Run place_1 placement, adjustments 0.45/0.35/0.1
     - 7,423
     - 4,876
   * - This run's placement, adjustments 0.45/0.35/0.1
     - 15,289
     - 5,218
   * - This run's placement, adjustments 0.3/0.15/0.05/0/0
     - 6,490
     - 5,025

6 Before and After
==================

The main figures of this run against run place_1 are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place_1
     - flow_2
   * - Placed cells, taps aside
     - 41,630
     - 39,168 (40,838 with the tree)
   * - Buffers after placement
     - 10,825
     - 8,355
   * - Cell area after placement (um2)
     - 420,613
     - 428,171 (460,738 with the tree)
   * - Scan flip-flops
     - 0
     - 6,061
   * - Setup WNS at ss, clk_core / clk_ltx / clk_lrx (ns)
     - -5.597 / -0.961 / +1.594
     - -4.819 / -0.612 / -1.296 (tree)
   * - Hold WNS at ff (ns)
     - not judged
     - +0.052
   * - Global routing overflow
     - 0 (placement only)
     - not converged

7 Not Run or Not Checked
========================

- Detailed routing, fill, the final report and GDS were not run.
- The clock figures use placement parasitics; no routed extraction.
- The 36 reset synchronizer flip-flops are on no chain. The RTL would need
  ``test_mode`` to hold their clears off in shift before they can be.
- Shift hold repair ran on a copy, not on this run's database.
- The SRAM figures rest on its typical-only model and are estimates.
