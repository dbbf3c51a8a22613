================================================================
Run eco_4: make signoff of Commit 85d081e on the Flow of final_5
================================================================

1 Purpose
=========

Commit 85d081e adds a clock step to the ECO round (run eco_3). Up to the
ECO round its flow is that of commit 92d8a7e, which run final_5 had just
built. This run takes the new ECO round through the sign-off command and
the project's checks without building the flow again.

2 What Ran
==========

Commit 85d081e was cloned beside the lock with an empty build folder.
The base variant of run final_5 (results, logs, reports, objects and the
SRAM views) was copied into it, and the clone's files were dated before
them, so that ``make signoff THREADS=8`` found every flow stage up to date.
It printed "Nothing to be done" for each stage from synthesis to the
finish stage and started with the ECO round at 01:18 UTC. The sign-off
command and the two lanes of project checks then ran as in ``make
signoff``, beside run eco_5 for part of the time. This is therefore not a
clean-clone run: its flow stage is that of run final_5.

3 ECO Round
===========

The round took 7 delay stages off clk_lrx, put 19 clock nets on the
spaced rule and 15 on the wide rule, and routed 398 nets again. Detailed
routing ended with 0 markers each time. The antenna check after routing
found 12, 3, 5, 2 and then 0 nets, so four of the six rounds were used.
The extraction after the round counted the 3 slew pins at ss of run
final_5, with worst slack +0.135 ns (setup, ss) and +0.035 ns (hold, ff)
in the functional mode. A timing run of the shift mode at ff on the same
extraction gave +0.035 ns of hold slack, against +0.062 ns before the
round, at the scan inputs of u_rx_deframer.beat_data, whose branches lost
delay stages.

4 Project Checks
================

The project's checks gave these results.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figure
   * - clock-check
     - FAIL
     - one tree input over 150 ps at tt, clock_trunk_clk_apb_46/A at
       0.158 ns; insertion and skew met in every domain at every corner
   * - idle-power
     - FAIL
     - 17.826 mW idle against 48.370 mW at full load, 36.85%
   * - restart-run
     - pass
     - 18.38 s, 0 failed
   * - restart-run-netlist
     - pass
     - 1,466.52 s, 0 failed
   * - handoff, handoff-check
     - pass
     -
   * - floorplan-check, tmr-count, scan-check
     - pass
     -
   * - four-state, bench-upset
     - pass
     -

.. code-block:: text

   PASS clk_lrx ss_100C_1v60 insertion 2.933 ns (limit 3.0) at u_domain_control.u_lrx_reset.chain_c\[0\]$_DFF_PN0_/CLK, 2257 sinks of which 5 SRAM
   FAIL clk_apb tt_025C_1v80 clock pin slew 0.158 ns (limit 0.150 at tt) at clock_trunk_clk_apb_46/A, 1 of 1068 pins over

The APB input was at 0.149 ns in run final_5. Its net had gone onto the
wide rule, and commit 508a0e5 raises the threshold for that rule (run
eco_5).

5 Sign-off Run
==============

The sign-off run (``signoff run --record -j 6``) started at about 02:15
UTC, after the ECO round, took 2 hours and 13 minutes beside the two lanes
and part of run eco_5, and ended with this line. The electrical class
failed, and the other 28 classes passed.

.. code-block:: text

   SIGNOFF FAIL riverton_d2d (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 4516 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_2195/DIODE 1.673 ns (at most 1.5), u_replay.bank[2].u_sram.read_data0[19]$_DFF_P_/SCD 1.673 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst ANTENNA_2195/DIODE 1.673 ns (at most 1.5), u_replay.bank[2].u_sram.read_data0[19]$_DFF_P_/SCD 1.673 ns (at most 1.5)
   PASS  routing      5 of 5 items passed, 5459 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The three pins were over their limit before the ECO round as well, and
its slew repair left them. The first two are the far end of net11878, a
buf_16 at (1488, 1277) driving 0.51 pF of wire to the scan input of
u_replay.bank[2].u_sram.read_data0[19] at (1377, 246), with an antenna
diode beside it. The third is the input of the buffer wire11873, at the
end of 0.27 pF of wire from the and2_4 gate scan_out_gate_0. Why the
repair left them was not found.

The next table compares the sign-off figures with those of run final_4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final_4
     - eco_4
   * - Setup slack, func at ss (ns)
     - +0.231
     - +0.134
   * - Hold slack, func at ff (ns)
     - +0.088
     - +0.035
   * - Hold slack, shift at ff (ns)
     - +0.048
     - +0.035
   * - Pins over the slew limit at ss
     - 0
     - 3
   * - Static IR drop on VDD
     - 0.030% (0.531 mV)
     - 0.030% (0.531 mV)
   * - Power at full load, tt (mW)
     - 106.9
     - 106.2
   * - Clock power at full load, tt (mW)
     - 24.0
     - 23.2
   * - Placed cells
     - 46,623
     - 46,598
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - rtl class
     - pass, 366 points on random cycles
     - pass, 381 points on random cycles

The record wrote 20 figures to the clone's ``runs/signoff.csv``. They are
not copied into the repository, since the run is not signed off.

6 Verdict and Not Checked
=========================

``make signoff`` ended with exit 2 at 04:28 UTC, 3 hours and 10 minutes
after its start, most of it the ECO round and the sign-off run. The
verdict was SIGNOFF FAIL on the electrical class. Two project checks
failed, clock-check on one APB tree input and idle-power, and the others
passed, the restart run on the RTL and on the final netlist among them.

Commit 85d081e is not released. Its flow stage was copied from run
final_5 and not built in this run. The ECO round of commit 508a0e5 was
run afterwards on the same databases (run eco_5) but not taken through
the sign-off command. Hold margins are lower than in release 1.0 (+0.035
ns at ff in both modes) because the trimmed branches launch earlier; the
flow's hold repair does not run after the ECO round. The three slew pins
remain open.
