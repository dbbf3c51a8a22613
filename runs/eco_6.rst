=================================================================
Run eco_6: Long-Wire Repeaters in the ECO Round of Commit 96a2196
=================================================================

1 Cause
=======

The ECO round of commits 85d081e and 508a0e5 left three pins over the
1.5 ns slew limit at ss on two scan-path nets (runs eco_4 and eco_5).
Both were over the limit before the round as well. The round's first
repair_design saw them on the extracted wires, but judged the repair by
its own length model of each wire, and the second pass read every net on
its placement estimate. The wires were about 1 mm long, with 0.51 pF and
0.27 pF of extracted wire.

2 Fix
=====

Commits c05f075, e8f8fcf and 96a2196 add a step to the ECO round. Before
the repairs it lists the signal pins that are over 1.5 ns at ss on the
extracted wires and over 300 um from their driver. After the repairs,
each listed pin that is still that far from its driver gets a buf_8
every 450 um along the straight line, and at least one halfway, together
with the loads of its net that lie within 150 um of it. The first two
commits had script faults (an inserted buffer looked up under the name
given to insert_buffer, which appends a number to it, and a list of
escaped pin names passed to get_pins as one name) and stopped the round
before any edit was kept.

3 What Ran
==========

Commit aa37a25 was built in a clean clone through the finish stage with
6 threads (``make final FLOW_THREADS=6``), and the ECO round of commit
96a2196 (``make eco``) ran on it. Its extraction before the round gave
the counts of run final_5 (105 slew pins and 7 load pins at ss). The
round's report and GDS steps were stopped once the extraction after it
had been written. The sign-off command and the project's checks were not
run on this database.

4 Results
=========

The step listed 96 pins and inserted 12 repeaters. The three pins of run
eco_4 were among them.

.. code-block:: text

   ECO long-wire pins over 1.5 ns at ss: 96
   ECO long wire wire11873/A: 1 repeaters over 862 um
   ECO long wire ANTENNA_2195/DIODE: 2 repeaters over 1149 um
   ECO long wire u_replay.bank\[2\].u_sram.read_data0\[19\]$_DFF_P_/SCD: 1 repeaters over 380 um
   ECO long-wire repeaters: 12
   ECO after at ss: slew 0, capacitance 0, fanout 0

The next table compares the round's own extraction with that of run
eco_5, the ECO round of commit 508a0e5 on the same flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure after the ECO round
     - eco_5
     - eco_6
   * - Pins over the slew limit at ss
     - 3
     - 0
   * - Setup slack, func at ss (ns)
     - +0.135
     - +0.179
   * - Hold slack, func at ff (ns)
     - +0.035
     - +0.035
   * - Nets routed again
     - 398
     - 412
   * - Antenna nets after the round
     - 0
     - 0

5 Open and Not Checked
======================

This is not a ``make signoff`` run, and its thread count differs from that
of ``make signoff``. The clock tree check, the shift mode and the
sign-off command were not run on this database. The figures are the ECO
round's own extraction.
