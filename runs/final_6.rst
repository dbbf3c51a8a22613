==============================================================
Run final_6: Layout of the Mended Transmit RTL, Not Signed Off
==============================================================

1 Purpose
=========

Commit 52803e4 mends four faults of the transmit side of release 1.0: the
replay timer took a new REPLAY_TIMEOUT only at its next reload, a data
flit chosen before a partner restart detection left with link_up = 0, new
flits overtook the resends of [ack_base, next_new) while ack_base walked
after an ltx reset, and NAKs were sent behind an acknowledgment that had
passed them. This run lays out that RTL with the flow of commit 508a0e5,
whose ECO round carries the clock step of runs eco_3 to eco_5.

2 What Ran
==========

Commit 52803e4 was cloned with an empty build folder, and ``make final``
ran the flow from synthesis to the finish stage with 8 threads in 1 h 38
min. Detailed routing ended with 0 violations, and the finish report gave
+0.08 ns of setup slack. The ECO round then ran on the base variant
several times, each time at a later commit whose files differ from those
of 52803e4 in ``flow/eco.tcl`` and ``mk/flow.mk`` alone, so the flow
stages up to the ECO round are those of each of those commits. The
sign-off command and the project's checks were not run.

3 ECO Round
===========

The ECO round's extraction before its edits found the design slower than
the finish report had.

.. code-block:: text

   ECO before at ss: slew 134, capacitance 7, fanout 0
   worst slack max -0.218
   worst slack min 0.078

The failing endpoint is the enable of the replay buffer's scrub clock
gate. Its path runs about 2.5 mm, from a configuration register through
the scrub interval compare at (446, 1341) to the gate at (1700, 82) on
the south edge, where the gate's clock arrives 2.1 ns before that of the
launching register. The last hop before the gate, net12430 from wire12435
to wire12434, carries 0.276 pF over 630 um and reaches wire12434 at 0.64
to 0.78 ns of slew.

.. code-block:: text

   Startpoint: u_apb_registers.u_core_config_sync.dest_data[0]$_DFFE_PN0P_
   Endpoint: u_replay.u_gate_scrub.u_cell
        1    0.278    0.104    0.280   12.611 v wire12435/X (sky130_fd_sc_hd__buf_16)
                      0.641    0.328   12.940 v wire12434/A (sky130_fd_sc_hd__buf_16)
        1    0.057    0.082    0.544   13.484 v wire12434/X (sky130_fd_sc_hd__buf_16)
                                       -0.182   slack (VIOLATED)

The rounds that ran, and their results on the ECO's own extraction after
the round, are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Commit
     - Round
     - Setup, func ss (ns)
     - Left over
   * - 96a2196
     - long-wire repeaters (run eco_6), no setup repair
     - -0.182
     - none
   * - 5a500bc
     - repair_timing with a margin of 0.05 ns and no estimate of the nets
       that it changed; it read +0.081 ns
     - -0.179
     - 1 antenna net
   * - 4f60ffc
     - repair_timing with a margin of 0.3 ns on the placement estimate
       under the extracted wires; it read +0.211 ns
     - -0.067
     - none
   * - bb02aa4
     - repeaters on the failing path as well, placed beside their
       drivers by legalization
     - -0.556
     - stopped
   * - 8e256e7 to c830062
     - a second round on a new extraction after that of 4f60ffc
     - not reached
     - resizer stopped
   * - 6809f15
     - the round of 4f60ffc with the platform's don't-use cells barred
     - -0.069
     - none

The antenna net of commit 5a500bc was net12438, the enable of the replay
interval clock gate. After rerouting it stood at 2232.58 against 400 on
met1 side area, and six rounds of repair_antennas left it, since that
command adds no diode to a net that already has diodes.

The second round's setup repair stopped each time on the scrub enable's
path. Inside incremental routing it stopped with RSZ-0074 (found route to
1 pins, expected 2) on net6962, with rebuffering and with sizing alone.
Outside it the resizer crashed with signal 11, in UnbufferMove, in
makeBufferedNetGroute, and with sizing and pin swaps alone in the global
router's addDirtyNet. Commit 8ee6ba6 returns the ECO round to its form of
commit 4f60ffc.

The final report of the round of commit 4f60ffc stopped on the supply
check, since the setup repair had put a probe cell on the routed
database. The ECO session had not applied the platform's DONT_USE_CELLS.

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance wire13431/VPWR at location (1300.877um, 1934.225um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Commit 6809f15 bars those cells. Its round is the one that ``make`` now
builds, and it ran through the report and GDS steps. Its extraction
after the round counted no pin over a limit, with setup -0.069 ns at ss
and hold +0.073 ns at ff in the functional mode, the failing endpoint
still the scrub clock gate.

4 Project Checks
================

``make signoff`` was started on the database of commit 6809f15 after
the ECO round, in the same clone with the flow stages up to date. Its
clock tree check met insertion and skew in every domain at every corner,
and missed on two clk_lrx tree inputs at tt.

.. code-block:: text

   PASS clk_lrx ss_100C_1v60 insertion 2.926 ns (limit 3.0) at u_reorder.scrub_count\[9\]$_DFF_PN0_/CLK, 2257 sinks of which 5 SRAM
   PASS clk_core ss_100C_1v60 skew 0.579 ns (limit 0.6), earliest 2.544 ns at u_replay.stage_payload\[119\]$_DFF_P_/CLK
   FAIL clk_lrx tt_025C_1v80 clock pin slew 0.160 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_460/A, 2 of 3346 pins over

The floorplan, triplication, scan, hand-off, hand-off read-back,
four-state and restart checks passed, the restart run on the RTL in
11.28 s and on the final netlist in 909.62 s. The idle power check failed as
in release 1.0, at 37.82% (18.357 against 48.538 mW).

The sign-off command's own timing of the functional mode put the scrub
clock gate at -0.078 ns at ss, the only failing endpoint, with the next
at +0.267 ns. Its hold slack was +0.074 ns (func) and +0.091 ns (shift)
at ff. These figures are read from its timing reports. The copy upset check
passed. By 19:55 UTC the sign-off command had passed 26 classes (lock,
design, size, structure, equiv, crossings, placement, drc, antenna,
parasitics, electrical, corners, grid, lvs, coverage, clocks,
constrained, exceptions, sdc, power, routing, bench with 18 of 18 items,
macros, gatesim with 24 of 24, ir and rtl), with no pin over its slew,
load or fanout limit, and had failed the slack class on this endpoint
alone. Its mutants class and its verdict had not ended when this record
was written, and are not recorded.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 5159 s
           fail setup/func/ss_100C_1v60: -0.077874 ns (at least 0), u_apb_registers.u_core_config_sync.dest_data[2]$_DFFE_PN0P_/Q to u_replay.u_gate_scrub.u_cell/GATE; 1 of 14788 endpoints miss, by 0.07787 ns in all
   PASS  electrical   19 of 19 items passed, 5159 s
   PASS  lvs          10 of 10 items passed, 5517 s

5 Open and Not Checked
======================

No database of this run meets setup at ss. The best, after one round of
commit 4f60ffc, misses by 0.067 ns at the scrub clock gate of the replay
buffer, and that of commit 6809f15 by 0.069 ns, each with no pin over its
slew, load or fanout limit and no antenna net. The shift mode and the
clock tree check were not run on them. ``make signoff`` on the database
of commit 6809f15 fails on the slack class, the clock tree check (two
clk_lrx tree inputs at tt) and idle power, as section 4 gives.

About 3.5 ns of the failing path is the decrement of SCRUB_INTERVAL in
``scrub_due`` of ``replay_buffer`` (scrub_count >= scrub_interval - 1), a
chain of half adders from the configuration register, and 2.1 ns is the
early clock of the gate. Registering the decremented interval in the
core domain would take the chain off the path, at the cost of one more
cycle before a new SCRUB_INTERVAL applies, which the Interface
Specification allows for a configuration write. That is an RTL change
and needs a new layout. It was not made in this run. Release 1.0 stays the signed-off layout, and the
mended RTL is not laid out to sign-off.
