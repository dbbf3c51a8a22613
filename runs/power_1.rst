=======================================================
Run power_1: Idle Power Breakdown of Run flow_6
=======================================================

The idle power check gave 22.08 mW idle against 47.21 mW full load on
run flow_6, a ratio of 46.8% against the specification's 15%. Before
any change, the standard-cell power of both activity runs was broken
down by domain and by part of the clock structure with
``scripts/power_breakdown.tcl``, on the same database, corner,
parasitics and activity files as the check.

1. Activity of the Cell Pins
=============================

The breakdown showed no power in most registers behind clock gates at
full load, although the leaf nets that clock them toggled every cycle.
The activity file gave their CLK pins no toggles. The following lines
are from the full-load file for one packer register and the leaf net on
its clock pin.

.. code-block:: text

   (clock_leaf_clk_core_7_net (T0 133330000) (T1 133330000) (TX 0) (TC 40000))
   (INSTANCE u_tx_packer.held_word\[0\]\[10\]$_DFFE_PP_
      (CLK (T0 133330000) (T1 133330000) (TX 0) (TC 0))

Verilator's toggle count on a cell's own input port stays at zero for
the flip-flops with an asynchronous reset or an enable (5,490 sdfrtp,
sdfstp and sedfxtp clock pins), while the count of the netlist net on
the port is right. ``scripts/power_window.py`` now gives every cell pin
the count of the net on it, read from the netlist, and fails where a
net has no count. It was seen to fail on a copy of the netlist with one
clock net renamed::

   POWER WINDOW FAIL: net clock_leaf_clk_core_7_renamed on clock_leaf_clk_core_7/X has no toggle count

In the idle run 4,993 cell pins and in the full-load run 21,739 took a
count that differed from the cell's own. The check's corner, parasitics,
windows and verdict are unchanged. The following table compares the two
measurements of run flow_6.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measurement
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - Cell port counts (as recorded for run flow_6)
     - 22.078
     - 47.210
     - 46.77%
   * - Net counts on every cell pin
     - 23.362
     - 54.367
     - 42.97%

2. Breakdown
=============

Each clock pin's net was followed through buffers, inverters and other
cells to the register clock pins. Cells between the pin and the first
clock gate make the ungated tree, and cells after a gate make that
gate's tree. A cell's power includes the switching power of the net it
drives, so tree figures include the tree nets. Logic is counted to the
domain of the first register whose output reaches it, and logic that no
register reaches is counted as other. The next table gives the
breakdown in mW at tt, with the corrected activity.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Domain
     - Part
     - Idle
     - Full load
   * - clk_core
     - tree ungated
     - 5.164
     - 5.164
   * - clk_core
     - register ungated
     - 1.883
     - 1.935
   * - clk_core
     - gate
     - 0.066
     - 0.152
   * - clk_core
     - tree behind gates
     - 0.866
     - 7.454
   * - clk_core
     - register behind gates
     - 0.118
     - 3.299
   * - clk_core
     - logic
     - 0.023
     - 3.485
   * - clk_ltx
     - tree ungated
     - 2.717
     - 2.717
   * - clk_ltx
     - register ungated
     - 1.181
     - 1.218
   * - clk_ltx
     - gate
     - 0.037
     - 0.090
   * - clk_ltx
     - tree behind gates
     - 0.679
     - 4.111
   * - clk_ltx
     - register behind gates
     - 0.467
     - 2.719
   * - clk_ltx
     - logic
     - 0.410
     - 2.431
   * - clk_lrx
     - tree ungated
     - 1.863
     - 1.863
   * - clk_lrx
     - register ungated
     - 1.020
     - 1.037
   * - clk_lrx
     - gate
     - 0.057
     - 0.092
   * - clk_lrx
     - tree behind gates
     - 2.473
     - 5.819
   * - clk_lrx
     - register behind gates
     - 1.106
     - 3.612
   * - clk_lrx
     - logic
     - 0.523
     - 3.630
   * - clk_apb
     - tree ungated
     - 1.518
     - 1.518
   * - clk_apb
     - register ungated
     - 0.924
     - 0.924
   * - clk_apb
     - logic
     - 0.040
     - 0.040
   * - other
     - logic
     - 0.226
     - 1.056
   * - all
     - total
     - 23.362
     - 54.368

The gates that stay open in idle are listed in the next table, with the
power of each gate's tree and registers in mW.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gate
     - Idle
     - Full load
   * - u_rx_deframer.u_gate_frame
     - 2.110
     - 2.229
   * - u_replay.u_gate_scrub
     - 0.984
     - 0.984
   * - u_tx_framer.u_gate_framer
     - 0.881
     - 0.938
   * - u_reorder.u_gate_scrub
     - 0.618
     - 0.618
   * - u_rx_deframer.u_gate_input
     - 0.536
     - 0.603
   * - u_tracker_rx.u_received.u_gate_refresh
     - 0.260
     - 0.260
   * - u_tracker_tx.u_sent.u_gate_refresh
     - 0.189
     - 0.189

3. Reading
===========

The ungated trees take 11.26 mW of the 23.36 mW in idle, and the
2,239 ungated registers take another 5.01 mW. They are clocked in every
cycle in both runs. The core's ungated tree has 404 cells for 531
registers and 30 gates, about 9.7 uW a sink. The ungated registers are
mostly the Gray pointer senders (63 flip-flops each) and receivers (90
each), the configuration and status synchronizers, the APB registers and
the domain control. The trees behind gates that stay open in idle take
4.02 mW, their registers 1.69 mW. The framer and deframer gates are
open because idle flits are sent and checked at full rate, and both
scrub gates are open for the whole scrub interval.

Each part needs its own change. Gates that are open without a register
to load need enables that follow their loads. Trees need drivers sized
to their loads, since clusters of 16 sinks on clkbuf_16 drivers spend
more power in the tree than in the registers. The ungated senders and
voted registers, which are rewritten from the vote in every cycle, can
sit behind gates that open on a change or a periodic scrub. The
synchronizer receivers and the idle flits remain, and with the
measured figures both are needed to come near 15%.

4. Not Checked
===============

The breakdown rests on the typical corner and the flow's nominal
extraction, as the check does. SRAM power is not in it. Logic driven
only by ports or tie cells is counted as other and not split by domain.
