===========================================================
Run eco_3: Clock Trees Trimmed and Widened in the ECO Round
===========================================================

1 Cause
=======

Run trunk_3 routed the tree of commit 120f587 and failed the clock tree
check on two counts. clk_lrx insertion was 3.096 ns at ss against 3.0, at
the capture branch of u_reorder.bank[0], which carried four delay stages.
Eleven tree inputs were over 0.150 ns at tt, at upright hops of about
550 um on met2 and at the buffers after two clock gates.

The routed branches were traced on the routed database with the
platform's extraction rules at ss. The latest unpadded clk_lrx branch
came out at 2.944 ns, 0.27 ns earlier than on the global routes
(3.218 ns), while the padded branch near the pin came out as estimated.
The balance after global routing had aimed the padded branches at the
global-route figure, so routing left them the latest.

.. code-block:: text

   latest 3.096 natural 2.090 pad 1.006 (4) u_reorder.bank\[0\].u_sram.u_gate_capture0.u_cell
   latest 2.982 natural 2.755 pad 0.227 (1) u_reorder.bank\[4\].u_sram.u_gate_capture0.u_cell
   latest 2.944 natural 2.944 pad 0.000 (0) clock_leaf_clk_lrx_590

The slow tree inputs were traced to their nets. Each upright hop is
driven by a clkinv_16 whose output edge is 0.07 to 0.10 ns at tt, and the
wire adds the rest. The two clock gates are sdlclkp_4 cells whose output
edge itself is slow: the net u_rx_deframer.beat1_clock carries 0.040 pF
of wire, of which about half is coupling, and two clkbuf_16 inputs.

2 Fix
=====

The ECO round (``flow/eco.tcl``) gained a step before its antenna and
slew repairs. On the extracted wires at ss it walks each domain's tree,
takes delay stages off the top of every chain whose sinks reach within
0.05 ns of the domain's insertion limit while the chain's earliest sink
stays within 0.50 ns of that limit, and puts every clock net whose loads
see over 0.21 ns at ss on a non-default rule, which the ECO routes again.
In this run the rule doubled both width (met2 to met4) and spacing (met1
to met4) on every such net.

The round ran on the routed database of run trunk_3 (the finish stage's
copy of 5_route) with 3 threads, beside other runs.

3 Results
=========

The step printed these lines, among others.

.. code-block:: text

   ECO clk_lrx: delay stage clock_pad_clk_lrx_557 taken off, sinks below it now 2.754 to 2.754 ns
   ECO delay stages taken off: 7
   ECO clk_lrx: clock_leaf_clk_lrx_580_net on the wide rule, 0.281 ns at ss
   ECO clock nets on the wide rule: 34
   ECO changed cells: 136
   ECO nets routed again: 398

Detailed routing of the changed nets ended with 0 markers. The antenna
check after routing found 12 nets, then 3, 5 and 2 after each round of
repair, so two nets were left over after the three rounds that the round
then allowed: a clock gate's enable at u_reorder.bank[1] and the input of
an SRAM data buffer at u_reorder.bank[0]. Both are signal nets beside
rerouted clock wires, not the clock nets themselves.

The clock tree check was run on the ECO database. The next table compares
it with the check of run trunk_3 on its routed database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at ss, or slew at tt
     - trunk_3
     - eco_3
   * - clk_lrx insertion, skew (ns)
     - 3.096, 0.498
     - 2.931, 0.435
   * - clk_core insertion, skew (ns)
     - 3.036, 0.544
     - 3.033, 0.565
   * - clk_ltx insertion, skew (ns)
     - 2.453, 0.441
     - 2.445, 0.442
   * - clk_apb insertion, skew (ns)
     - 2.362, 0.524
     - 2.309, 0.474
   * - tree inputs over 150 ps at tt
     - 11
     - 2
   * - worst tree-input slew at tt (ns)
     - 0.181
     - 0.158

.. code-block:: text

   PASS clk_lrx ss_100C_1v60 insertion 2.931 ns (limit 3.0) at u_domain_control.u_lrx_reset.chain_c\[0\]$_DFF_PN0_/CLK, 2257 sinks of which 5 SRAM
   PASS clk_core ss_100C_1v60 skew 0.565 ns (limit 0.6), earliest 2.467 ns at u_reorder.bank\[4\].u_sram.u_macro/clk1
   PASS clk_lrx tt_025C_1v80 clock pin slew 0.140 ns (limit 0.150 at tt) at clock_leaf_clk_lrx_440/A, 0 of 3464 pins over
   FAIL clk_apb tt_025C_1v80 clock pin slew 0.158 ns (limit 0.150 at tt) at clock_trunk_clk_apb_46/A, 2 of 1068 pins over

Every domain met insertion and skew at every corner. The two APB inputs
over the limit are the far end of the trunk hop into clock_trunk_clk_apb_46,
which the rule had widened. That input was at 0.149 ns in run trunk_3. The
driver is a clkinv_16 whose own edge was already slow, and the wire
added only 0.038 ns to it at ss, so twice the width added more
capacitance than it took off resistance.

The extraction after the round counted 3 pins over their slew limit at
ss, against 105 before it, with worst slack +0.134 ns (setup, ss) and
+0.035 ns (hold, ff) in the functional mode on the ECO's own extraction,
against +0.091 and +0.062 ns before it. The 3 pins were not identified
before the round's reports were overwritten.

4 Change Kept
=============

Commit 85d081e keeps the step with two changes that this run points to. A
net whose wire adds over 0.045 ns to its driver's edge at ss gets the
rule of twice the width and spacing, and any other net gets twice the
spacing alone. The antenna repair after routing may take up to six rounds.
Run eco_4 still put the APB hop on the wide rule at that threshold, whose
wire adds 0.072 ns on the ECO's extraction, and commit 508a0e5 raises the
threshold to 0.08 ns.

5 Open and Not Checked
======================

The sign-off command was not run on this database, nor the hold check in
the shift mode, in which the trimmed branches launch earlier into scan
chains. The two antenna nets left over would fail the antenna class. The
threads differ from those of ``make signoff``.
