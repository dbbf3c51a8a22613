=======================================================
Run eco_5: ECO Round of Commit 508a0e5, Clock Trees Met
=======================================================

1 Cause
=======

Run eco_4 (commit 85d081e on the flow databases of run final_5) met
insertion and skew in every domain and every tree-input slew but one.
The tree input clock_trunk_clk_apb_46/A was at 0.158 ns at tt against
0.150. Its net, a trunk hop into that inverter, had gone onto the rule of
twice the width and spacing because its wire added 0.072 ns to its
driver's edge at ss, over the threshold of 0.045 ns. Without the rule
the input was at 0.149 ns (run final_5).

2 Fix
=====

Commit 508a0e5 raises the threshold for the wide rule to 0.08 ns. The
nets that the wide rule had brought within the limit had wires adding
0.089 to 0.116 ns. The four nets between the two thresholds now take
twice the spacing alone.

3 What Ran
==========

The ECO round of commit 508a0e5 ran in a clean clone on a copy of the
base variant of run final_5 (the flow is that of commit 92d8a7e, up to
the ECO round the same as that of 508a0e5) with 4 threads, beside run
eco_4. The clock tree check ran on its database. The sign-off command and
the other project checks were not run on it.

4 Results
=========

The round took off the same 7 delay stages as run eco_4, put 23 nets on
the spaced rule and 11 on the wide rule, and routed 398 nets again. The
four nets that changed rule were these.

.. code-block:: text

   ECO clk_core: clock_leaf_clk_core_700_net on clock_spaced, 0.215 ns at ss from 0.136 at its driver
   ECO clk_core: clock_leaf_clk_core_503_net on clock_spaced, 0.217 ns at ss from 0.167 at its driver
   ECO clk_ltx: clock_leaf_clk_ltx_15_net on clock_spaced, 0.221 ns at ss from 0.149 at its driver
   ECO clk_apb: clock_trunk_clk_apb_45_net on clock_spaced, 0.228 ns at ss from 0.156 at its driver

Detailed routing ended with 0 markers each time. The antenna check after
routing found 12, 3, 5, 2 and then 0 nets, so the fourth of the six
rounds left none. The extraction after the round counted 3 pins over
their slew limit at ss, the signal nets of run final_5, and worst slack
+0.135 ns (setup, ss) and +0.035 ns (hold, ff) in the functional mode.

The clock tree check passed in every domain at every corner. The next
table compares it with the check of run final_5 (the same flow with the
ECO round of release 1.0) and of run eco_4.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at ss, or slew at tt
     - final_5
     - eco_4
     - eco_5
   * - clk_lrx insertion, skew (ns)
     - 3.098, 0.499
     - 2.933, 0.433
     - 2.933, 0.433
   * - clk_core insertion, skew (ns)
     - 3.018, 0.530
     - 3.032, 0.566
     - 3.032, 0.566
   * - clk_ltx insertion, skew (ns)
     - 2.449, 0.437
     - 2.445, 0.439
     - 2.445, 0.439
   * - clk_apb insertion, skew (ns)
     - 2.361, 0.525
     - 2.298, 0.462
     - 2.298, 0.462
   * - tree inputs over 150 ps at tt
     - 11
     - 1
     - 0
   * - worst tree-input slew at tt (ns)
     - 0.181
     - 0.158
     - 0.147

.. code-block:: text

   PASS clk_lrx ss_100C_1v60 insertion 2.933 ns (limit 3.0) at u_domain_control.u_lrx_reset.chain_c\[0\]$_DFF_PN0_/CLK, 2257 sinks of which 5 SRAM
   PASS clk_core ss_100C_1v60 skew 0.566 ns (limit 0.6), earliest 2.466 ns at u_reorder.bank\[4\].u_sram.u_macro/clk1
   PASS clk_lrx tt_025C_1v80 clock pin slew 0.144 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_282/A, 0 of 3464 pins over
   PASS clk_apb tt_025C_1v80 clock pin slew 0.147 ns (limit 0.150 at tt) at clock_trunk_clk_apb_46/A, 0 of 1068 pins over
   PASS clock trees

5 Open and Not Checked
======================

This is not a ``make signoff`` run. The flow stage was not run again, the
sign-off command and the other project checks were not run on this
database, and the threads of the round differ from those of ``make
signoff``. The 3 slew pins at ss would fail the electrical class, as in
run eco_4. clk_core skew at ss is 0.566 ns against 0.6, the smallest
margin of the check. clk_lrx insertion at 2.933 ns rests on the check's
own extraction; the ECO round's extraction at ss put unpadded clk_lrx
sinks at up to 3.032 ns.
