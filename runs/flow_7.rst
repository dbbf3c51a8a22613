==========================================================
Run flow_7: Trees Sized and Balanced After Global Route
==========================================================

1 Run
=====

Run flow_6 failed sign-off on antenna, on slew and load at ss and on
clk_core port skew, and the clock tree check failed on routed clk_core
skew and tree-input slew. The flow of commit c0b00ab changes the tree and
routing hooks against these causes. Tree cells are sized to their loads,
port registers are pulled toward their mean, the trees are sized and
balanced again on global-route parasitics inside an incremental route, and
repair_design (scan_en free, 40% load margin), hold repair and
repair_antennas with a ratio margin follow in the same hook. Tree nets get
names of their own, and HOLD_SLACK_MARGIN is 0.12 ns.

The run took run flow_6's placement (RTL of commit 12cbe1d, outline equal
to the fixed one) from the tree stage to GDS in the variant ``flow7``, on
8 threads. The tree took 7 minutes, global routing with its repairs 11 and
detailed routing with three antenna rounds 52. Sign-off was run on its
files for the checks antenna, electrical, clocks, slack, parasitics and
routing only, from a clone whose RTL is that of commit 12cbe1d.

2 Tree
======

The hook's own lines give the tree at each stage.

.. code-block:: text

   4_1_cts  clk_core: 310 delay stages, latest register 2.975 ns, registers within 0.449 ns, 296 port registers within 0.324 ns of the mean 2.651 ns
   5_1_grt  clk_core: 136 delay stages, latest register 3.158 ns, registers within 0.450 ns, 296 port registers within 0.355 ns of the mean 2.803 ns

The routed tree holds 180 clkbuf_16 and 751 clkinv_16, against 992 and
1,258 in run flow_6, with smaller drivers (404 clkbuf_8, 185 clkbuf_4)
where the load allows. Hold repair after the tree added 139 buffers,
against 2,227 with the margin of 0.25 ns.

3 Results
=========

The next table compares the routed results with run flow_6. Sign-off
figures are at ss for slew, load and port skew, and the clock tree check's
figures come from ``make clock-check`` on the final database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - flow_6
     - flow_7
   * - Detailed route violations
     - 0
     - 0
   * - Antenna nets at sign-off
     - 3
     - 0
   * - Slew misses at ss (worst, limit 1.5 ns)
     - 243 (2.275 ns)
     - 70 (1.578 ns)
   * - Load misses at ss (worst)
     - 10 (270.7 fF against 186.8)
     - 5 (207.8 fF against 198.7)
   * - clk_core port register spread (limit 0.5 ns)
     - 0.581 ns
     - 0.520 ns
   * - Setup and hold at sign-off, both modes
     - +0.328, +0.158 ns
     - +0.151, +0.036 ns
   * - Routed clk_core skew at ss (limit 0.6 ns)
     - 0.820 ns
     - 0.682 ns
   * - Routed skew at ss, other domains
     - at most 0.544 ns
     - 0.449, 0.485, 0.401 ns
   * - Tree inputs over 150 ps at tt
     - 53 (worst 0.329 ns)
     - 49 (worst 0.566 ns at clock_leaf_clk_core_382/A)

Sign-off's lines for the remaining misses are these.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 70 pins over; worst _41878_/A 1.578 ns (at most 1.5), ANTENNA_1216/DIODE 1.578 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 5 pins over; worst place11106/X 207.8 fF (at most 198.7), _42630_/Y 98.32 fF (at most 93.39)
   fail port_skew/func/ss_100C_1v60/clk_core: 0.52027 ns (at most 0.5), u_tx_packer.idle_count[8]$_DFFE_PN0P_/CLK at 3.127, mean 2.607; 16 of 296 port registers over

4 Reading
=========

The antenna repair with a ratio margin after global routing left no
violation, so the antenna row is closed for this flow. Slew and load
misses fell to a third and stay on long data nets and on a diode, which
the repair after global routing sees only with placement estimates. The
hook measures the port registers' spread on late arrival without
sign-off's derates, and reads 0.355 ns where sign-off reads 0.520 ns, so
its target must allow for the derate. The worst tree-input slew grew at
one leaf driver that was sized down on estimates. Hold at sign-off fell
from +0.158 to +0.036 ns with the smaller margin, which is still met.

5 Not Checked
=============

The run is on the RTL of commit 12cbe1d, not on the present RTL. Sign-off
ran six of its checks, not DRC, LVS, crossings, equivalence, gate-level
simulation, IR or power. The ECO stage (``make eco``) was not run, since
no antenna violation was left.

6 Idle Power
============

The idle power check was run on the final database of run flow_7 with
the bench as it stood for run power_1. The next table compares the
standard-cell figures at tt in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - power_1 (flow_6)
     - flow_7
     - Change
   * - Clock network, idle
     - 15.44
     - 12.66
     - -18%
   * - Clock network, full load
     - 28.98
     - 23.52
     - -19%
   * - Idle, standard cells
     - 23.36
     - 20.58
     - -12%
   * - Full load, standard cells
     - 54.37
     - 48.75
     - -10%
   * - Ratio (limit 15%)
     - 42.97%
     - 42.22%
     -

Sizing the trees to their loads saves power in both runs alike, so the
ratio hardly moves. The idle figure is held by the registers that are
clocked in every cycle and by their ungated trees, as run power_1 found.
The gates of commit 6556b0a are not in this netlist.
