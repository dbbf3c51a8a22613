=====================================================
Run flow_4: Link Ports North, Routed to GDS
=====================================================

1 Run
=====

The RTL of commit 8fa5f22 was placed with every SRAM tier's link port
turned north (replay banks R0, reorder banks MX, see run flow_3) and taken
through the clock tree, the shift-mode hold repair, global and detailed
routing, fill, the final report and GDS, on 8 threads, in the flow
variant ``orient``. Settings were those of run flow_3, with hold repaired
to a margin of 0.05 ns. It took 2.5 hours: 34 minutes to placement,
6 for the tree and shift hold, 14 for global routing with its repairs,
91 for detailed routing with its antenna rounds and 7 for the final
report. Its ``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v`` were
copied to the files that the sign-off configuration reads, and
``make handoff`` wrote the views of the block.

2 Routing
=========

Global routing converged after 14 extra iterations, with the clock tree
in place:

::

  [INFO GRT-0096] Final congestion report:
  Total          2782606        569906           20.48%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 4842847 um

Detailed routing reached zero violations in five iterations (31,364 after
the first pass, 11,440 after the first optimization). Antenna repair
after global routing inserted 6,108 diodes in five rounds and left 25
nets; the flow's repair after detailed routing added 2,304 more in five
rounds, each followed by another detailed route, and left six nets:

::

  Pin:   u_replay.bank\[0\].u_sram.u_macro/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)
  Pin:   u_reorder.bank\[4\].u_sram.u_macro/addr0[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
  [INFO ANT-0002] Found 6 net violations.

All six end on SRAM inputs, whose run-time LEF gives a gate area of
0.06 um2, and fail the met4 side-area ratio (15,064 against 12,515 on the
worst). The routed wire is 3,983 mm with 377,092 vias.

3 Timing
========

Timing of the routed design, from ``make timing-report`` with the flow's
extraction (``6_final.spef``, nominal rules at both corners), is given in
the next table. The figures before routing are from run flow_3's
method on this placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After the tree
     - Routed
   * - Setup WNS at ss, worst clock (ns)
     - +0.021 (clk_core)
     - +0.024 (clk_core)
   * - Setup WNS at ss, clk_ltx / clk_lrx / clk_apb (ns)
     - +3.493 / +2.225 / +7.189
     - +2.344 / +2.056 / +6.753
   * - Hold WNS at ff, functional (ns)
     - +0.052
     - -0.015 (2 endpoints, clk_core)
   * - Hold WNS at ff, shift (ns)
     - +0.052
     - -0.015 (2 endpoints)
   * - Recovery WNS at ss, worst (ns)
     - +5.659
     - +5.635
   * - Insertion delay at ss, core / ltx / lrx / apb (ns)
     - 5.203 / 4.324 / 4.382 / 3.147
     - 4.926 / 3.938 / 4.088 / 2.810
   * - Skew at ss, core / ltx / lrx / apb (ns)
     - 1.577 / 0.802 / 0.764 / 0.652
     - 1.538 / 0.777 / 0.795 / 0.507

Hold lost 0.065 ns between the tree and the routed extraction, so the hold
margin of the flow was raised to 0.25 ns for the next run. The clock trees
still miss insertion delay at ss in three domains and skew in three; at
tt and ff only clk_core's skew misses (0.897 and 0.618 ns). The scan shift
simulation passed all eight chains of the final netlist.

A first version of ``scripts/clock_tree_check.tcl`` and of the timing
report extracted the routed design in their own session without reading
the SPEF back, so the timer saw no wire parasitics (42,945 unannotated
drivers) and reported an insertion delay of 1.18 ns on clk_apb where the
flow's SPEF gives 2.66 ns. Both now write and read the SPEF; the figures
above are from the corrected versions.

4 Size
======

The routed block holds 41,083 cells without taps, fill and diodes, of
which 8,806 are buffers, 588 hold buffers and 1,666 clock tree cells, on
492,308 um2. Static IR drop in the flow's own report is 0.01% with the
flow's default sources and activity.

5 Not Run or Not Checked
========================

- ``signoff run`` on these files was not run; its own extraction at
  maximum and minimum RC is expected to move the hold and clock figures.
- The six antenna violations on SRAM inputs are open.
- The hand-off Liberty views were written but not compared with the
  block's timing, and the LEF abstract was not read back at a top level.
- The SRAM figures rest on its typical-only model and are estimates.
