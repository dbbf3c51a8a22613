==========================================================
Run flow_6: Frozen RTL Routed to GDS with Its Own Trees
==========================================================

1 Run
=====

The frozen RTL of commit 12cbe1d was taken from synthesis to GDS with the
flow of commit e6a77f0 (clock trees of run cts_2, SRAM pin and scan port
buffers, repair margins of 0.3 ns for setup, 0.25 ns for hold and 20% for
slew and load), on 8 threads, in the flow variant ``base``. It took 2 hours
and 5 minutes: 3 minutes of synthesis, 3 of floorplan, 29 of placement
(19 in global placement), 7 for the tree, 11 for global routing with its
repairs and 71 for detailed routing with four antenna rounds.

2 Placement and Tree
====================

The placed design holds 37,614 cells with taps aside, 1.7% above the
planned 37,000. Setup at ss was met by 0.801 ns before any timing repair,
since commit 12cbe1d took the adder off the resend candidate path.

The clock tree check passed at ss, tt and ff. The next table gives its
figures at ss (ns) and the worst clock pin slew at tt (ps).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - clk_core
     - clk_ltx
     - clk_lrx
     - clk_apb
   * - Insertion delay at ss (limit)
     - 2.966 (3.5)
     - 2.453 (3.0)
     - 2.749 (3.0)
     - 2.336 (3.5)
   * - Skew at ss (limit 0.6)
     - 0.447
     - 0.448
     - 0.435
     - 0.450
   * - Worst clock pin slew at tt (limit 150)
     - 148
     - 137
     - 145
     - 139

After the repair in the tree hook, setup at ss was met by 0.552 ns
(clk_core) and hold at ff by 0.246 ns in both modes.

3 Routing
=========

Global routing had no overflow:

::

  Total          2767040        574974           20.78%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 4881225 um

Detailed routing reached zero violations, and its antenna rounds ended
with three nets that still broke the rule, none of them on an SRAM pin:

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 3 net violations.
  Net: net9535  Pin: _48010_/B1 (sky130_fd_sc_hd__o21ai_0)
  Net: net9534  Pin: _48012_/B1 (sky130_fd_sc_hd__o21ai_0)
  Net: net11369 Pin: _48022_/A1 (sky130_fd_sc_hd__mux2_2)

The SRAM pin buffers of the placement hook removed the six SRAM antenna
nets of run flow_4, and detailed routing took 71 minutes against 91.

4 Final Report and Names
========================

The flow's final report stopped while reading its own SPEF:

::

  [ERROR STA-1670] .../base/6_final.spef line 4543, syntax error

The placement hook had named its SRAM pin buffers and their nets after
escaped instance names, backslashes included, and the clock tree hook had
given 2,715 nets the names of instances, which the SPEF name map cannot
tell apart. The scripted ECO stage (``make eco``, ``flow/eco.tcl``) mends
both kinds of names on the routed database without moving anything, and
then runs the flow's final report and GDS again. Its variant ``names``,
with the antenna part off, gave the files that sign-off judged. The flow's
own final report then read a worst setup slack of +0.40 ns and no negative
slack. The placement hook no longer keeps the backslashes; the clock tree
hook still reuses instance names for nets.

5 Sign-off
==========

``signoff run`` was run whole, in a clean clone of commit 07f4152, on the
files of the variant ``names``. It took 62 minutes and ended:

::

  SIGNOFF FAIL riverton_d2d (not signed off): 25 passed; failed: rtl,
  antenna, clocks, electrical, record; not applicable: frozen, rebuilt,
  levels, faults

Setup, hold, recovery, removal and pulse width were met in both modes at
ss, tt and ff (slack, 42 of 42), with a worst setup slack of +0.328 ns and
a worst hold slack of +0.158 ns. DRC, LVS, routing, grid, IR drop,
crossings, structure, equivalence, gate-level simulation, bench, coverage
and mutants passed. The failures are these:

::

  fail nets: 3 nets break an antenna rule: net9535 on met5 at _48010_/B1
       (ratio 7866.57, at most 2952.08), ...
  fail slew/func/ss_100C_1v60: 243 pins over; worst
       u_reorder.bank[3].u_sram.u_gate_macro0.u_cell/SCE 2.275 ns (at most 1.5)
  fail capacitance/func/ss_100C_1v60: 10 pins over; worst _32235_/X 270.7 fF
       (at most 186.8)
  fail port_skew/func/ss_100C_1v60/clk_core: 0.58138 ns (at most 0.5),
       u_tx_packer.idle_count[8]$_DFFE_PN0P_/CLK at 3.081, mean 2.5
  fail outputs: 4 of 135 outputs differ from the RTL: apb_prdata[18], ...
  fail registers: 158 of 6781 registers' next states differ from the RTL
  fail resets: 18 of 6770 registers' resets and sets differ from the RTL

The slew misses are on scan_en, whose wires to the SRAM clock gates grew
when the tree hook moved the gates to the clock pins, after the placement
repair had buffered it; the later repairs keep scan_en under its case
analysis. The rtl differences were also seen on run flow_4's netlist and
are not yet diagnosed. Each miss stands in ``signoff/pending``.

6 Project Checks on the Final Database
======================================

The project's own checks were run on the final database of the variant
``names``, with the results in the next table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Check
     - Result
     - Figure
   * - Scan shift simulation
     - pass
     - eight chains
   * - Triplication count
     - pass
     - 3 x 224 flip-flops per bitmap
   * - Floorplan check
     - pass
     - after its clock tracing learned the tree's inverter pairs
   * - Four-state check
     - pass
     - no unknown control output after reset
   * - Clock tree check
     - fail
     - insertion met (core 3.150, ltx 2.452, lrx 2.627, apb 2.287 ns at
       ss); clk_core skew 0.820 ns at ss; 53 tree buffer inputs over
       150 ps at tt
   * - Idle power
     - fail
     - 46.8% of full load (22.08 against 47.21 mW)

7 Not Run or Not Checked
========================

- The ECO of the antenna and electrical misses was started after this
  sign-off run and is not part of these figures.
- The hand-off views were written afterwards by ``flow/handoff_views.tcl``
  from the final database of the variant ``names``, one corner a session,
  and were not read back at a chip level.
- DRC density was not checked by sign-off, and the SRAMs were not checked
  inside by DRC or LVS.

8 Netlist Against the RTL
=========================

The rtl check's differences come from registers that synthesis merged
because their next states are equal: link_state[1] into link_block_reset,
link_member[2] into link_member[1], prdata[18], [22], [25] and [30] (the
ID bits above bit 15) into prdata[28], and the top bit of each NAK FIFO
pointer into its Gray copy. The check could not pair them, and every
register fed by link_state[1] showed as differing. The merges in the
domain controller and of prdata were proved invariants of the RTL by
one-step induction in Yosys (sat -tempinduct). A Gray code's top bit is
its binary top bit by construction.
With the merged registers listed under ``[[retimed]]``, the rtl check on
the same files passed all seven of its items:

::

  signoff run signoff/riverton_d2d.toml --only rtl
  577 of 21114 compare points rest on 20000 random cycles

The points that rest on random cycles are in the replay and reorder
buffers and the deframer, outside the domain controller. The whole run
was not repeated with the entry.
