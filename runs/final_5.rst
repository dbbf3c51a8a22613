=====================================================
Run final_5: make signoff of Commit 92d8a7e, Stopped
=====================================================

1 Purpose
=========

Commits 733e2dd and 120f587 changed the clock trees after run final_4
(delay stages taken off late branches on the global routes, hop stages
along open L-shaped paths). Run trunk_3 had routed them on an older
placement only. This run is ``make signoff THREADS=8`` of commit 92d8a7e
in a clean clone with an empty build folder, to take that flow through
the ECO round and sign-off.

2 What Ran
==========

The flow ran from synthesis to the finish stage in 2 h 7 min, and the ECO
round (that of run final_4, without a clock step) followed. The run was
stopped during the ECO variant's report, before the sign-off command and
the project's checks started, to give its cores to run eco_4. The clock
tree check was then run by hand on the ECO database
(``eco/6_1_fill.odb``).

3 Results
=========

The flow built the trees of run trunk_3 on the placement of run final_2,
with the same balance lines.

.. code-block:: text

   [INFO FLW-0946] clk_lrx: 2 delay stages removed, latest unpadded branch 3.218 ns
   [INFO FLW-0942] clk_lrx: 5 delay stages, latest register 3.218 ns, registers within 0.448 ns, 67 port registers within 0.132 ns of the mean 2.901 ns

Detailed routing ended with 0 violations. The ECO round printed these
lines. Its antenna check after routing found 12 nets, then 2, 5 and 2
after each of its three rounds of repair, and the extraction after it
counted 3 pins over their slew limit at ss, all on signal nets.

.. code-block:: text

   ECO before at ss: slew 105, capacitance 7, fanout 0
   ECO nets routed again: 361
   ECO after at ss: slew 3, capacitance 0, fanout 0

   ANTENNA_2195/DIODE                                  1.50    1.67   -0.17 (VIOLATED)
   u_replay.bank[2].u_sram.read_data0[19]$_DFF_P_/SCD  1.50    1.67   -0.17 (VIOLATED)
   wire11873/A                                         1.50    1.53   -0.03 (VIOLATED)

The two nets left over the antenna limit were the enable of the clock
gate u_reorder.bank[1].u_sram.u_gate_macro1 (net12409) and the input of
the SRAM data buffer for u_reorder.bank[0] din0[14] (net8042). The next
table compares the ECO's own extraction with that of run final_4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure after the ECO round
     - final_4
     - final_5
   * - Worst setup slack, func at ss (ns)
     - +0.236
     - +0.085
   * - Worst hold slack, func at ff (ns)
     - +0.088
     - +0.062
   * - Pins over the slew limit at ss
     - 0
     - 3
   * - Antenna nets left
     - 0
     - 2

The clock tree check on the ECO database gave clk_lrx insertion within
2 ps of run trunk_3 and the same 11 tree inputs over the limit.

.. code-block:: text

   FAIL clk_lrx ss_100C_1v60 insertion 3.098 ns (limit 3.0) at u_reorder.bank\[0\].u_sram.read_data0\[23\]$_DFF_P_/CLK, 2257 sinks of which 5 SRAM
   PASS clk_core ss_100C_1v60 skew 0.530 ns (limit 0.6), earliest 2.488 ns at u_reorder.bank\[4\].u_sram.u_macro/clk1
   FAIL clk_core tt_025C_1v80 clock pin slew 0.155 ns (limit 0.150 at tt) at clock_leaf_clk_core_688/A, 4 of 3004 pins over
   FAIL clk_lrx tt_025C_1v80 clock pin slew 0.181 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_581/A, 7 of 3471 pins over

4 Open and Not Checked
======================

The sign-off command, the restart run and the other project checks did
not run, so this run gives no verdict. On its ECO figures the sign-off
command would have failed the antenna and electrical classes. The flow of
commit 92d8a7e therefore does not replace that of release 1.0. The
leftover antenna nets and slews come from the ECO round's own reroutes
and are not tied to the tree change by this run.
