==============================================
Run place_1: First Placement of the Full Design
==============================================

1 Run
=====

The first run of the flow on the full RTL at ``WINDOW`` 256 went through
synthesis, floorplan, global and detailed placement (``make place``) on
8 threads. It took 28.5 minutes: 4.4 in synthesis, 4.3 in the floorplan
(mostly its timing repair) and 19.3 in placement, of which 15.3 in global
placement. Timing was judged at the slow corner (ss_100C_1v60) with 5% OCV,
10% on the SRAMs and the specification's uncertainty, on ideal clocks and
placement parasitics (``make place-report``). The RTL was a copy of ``rtl/``
taken for the run, so that edits made during it did not restart synthesis.

2 Results
=========

The floorplan came out of the synthesized area as planned. The figures
below are from ``scripts/floorplan_check.tcl`` and the flow's logs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Measured
   * - Synthesized standard cells
     -
     - 32,107 cells, 324,816 um2
   * - Flip-flops, clock gates
     -
     - 6,097, 59
   * - Core
     - about 3,400 x 2,125 um
     - 3,357.54 x 2,099.84 um
   * - Utilization (synthesized cells and SRAMs over core)
     - 45%
     - 44.97%
   * - Core aspect ratio
     - 1.6
     - 1.599
   * - Gaps between columns, between tiers
     - 80 um, 150 um
     - 80.04 um, 156.16 um
   * - East channel, west band
     - 60 um, about 360 um
     - 60.26 um, 324.76 um
   * - Placed standard cells (taps aside)
     - about 37,000 after routing
     - 41,630 (10,068 of them repair buffers)
   * - Tap cells
     -
     - 53,129
   * - Global routing overflow (no clock tree)
     - 0
     - 0, after 30 extra iterations

Setup slack per capture clock at the slow corner is given in the next
table. Crossing bounds (set_max_delay) and recovery checks are met in every
domain, and clk_lrx and clk_apb meet setup.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Check
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - clk_core
     - setup
     - -5.597
     - -330.9
     - 107
   * - clk_core
     - output
     - -2.565
     - -2.6
     - 1
   * - clk_ltx
     - setup
     - -0.961
     - -55.0
     - 236
   * - clk_lrx
     - setup
     - 1.594
     - 0
     - 0
   * - clk_apb
     - setup
     - 6.797
     - 0
     - 0

3 Cause
=======

Every failing path starts at the second stage of a Gray pointer
synchronizer and runs through the vote, the Gray decode and the pointer
arithmetic into registers of the same cycle. The worst one, in the reorder
buffer, is the relayed acknowledgment, capped and walked in one core cycle:

::

  Startpoint: u_reorder.u_head_receiver.u_sync_b.data_out[9]$_DFF_PN0_
  Endpoint: u_reorder.u_ack_sender.copy_c[2]$_DFF_PN0_
       4.282 v _26337_/Y (sky130_fd_sc_hd__nor2_1)     vote and Gray decode done
      15.358 v _50425_/SUM (sky130_fd_sc_hd__fa_2)     cap and comparison done
      18.182   data arrival time
      12.585   data required time
      -5.597   slack (VIOLATED)

The same pattern fails in the replay buffer, where the synchronized free
pointer reaches the scrubber, the SRAM selects and ``fab_in_ready`` (-4.304
ns at ``u_replay.scrub_seq``, -2.565 ns at the port), and in the transmit
tracker, where the synchronized partner acknowledgment clears the sent
bitmap (-0.796 ns over 205 endpoints) and the resend search misses by
0.961 ns. These are 40 to 45 cells deep at ss. No placement or sizing
setting recovers 5.6 ns in a 13.333 ns period, so the fix is in the RTL.

4 Fix
=====

The decoded value of each ``gray_pointer_receive`` is to be registered
before it is used, which adds one cycle to each pointer crossing and none to
the resend loop. ``fab_in_ready`` is to come from a flip-flop, since the
fabric budget leaves 6.9 ns after the edge. The resend search in
``tracker_tx`` needs about 1 ns, from a split of the search or from the
registered acknowledgment above. The floorplan needs no change for these.

5 Not Run or Not Checked
========================

- No clock tree was built, so clocks were ideal and hold, skew, insertion
  delay and port budgets against the mean clock arrival were not judged.
- Scan was not inserted and the shift mode was not timed.
- The SRAM figures rest on its typical-only model and are estimates.
- The placed cell count is above the planned 37,000 before the clock tree.
  Most of the difference is the 10,068 buffers that repair_design put on
  long nets across the 3.4 mm core during timing-driven global placement and
  resizing (3,447 slew and 639 capacitance violations in its first pass,
  against the SDC's 1.0 ns slew limit at ss).
- Global routing converged only after 30 extra iterations, so the first
  pass had overflow somewhere; where it was is not recorded.
