==========================================================
Run final_3: make signoff of Commit a2efaf0
==========================================================

1 Run
=====

``make signoff THREADS=8`` was started at 11:35 UTC in a fresh clone of
commit a2efaf0 beside the locked limits, with an empty build folder, and
ran to its end without a stop. Against run final_2 (commit 583ef5a) the
commit changes the floorplan check (commit e9bc053), makes
``make handoff`` read the ECO variant (commit 5f5698a), and adds clock
tree repairs to the ECO stage and takes them out again (commits 939a272
and a2efaf0, run eco_2). The flow and ECO scripts are therefore those of
run final_2.

The flow shared the machine with the variants of runs eco_2 and trunk_2
for part of its time, and took 2 hours and 9 minutes against 1 hour and
53 minutes in run final_2. Its stages took the following times.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Minutes
   * - Synthesis
     - 3.3
   * - Floorplan, macros, taps, grid
     - 3.2
   * - Global placement, resizing, detailed placement
     - 25.9
   * - Tree and its timing repair
     - 9.5
   * - Global route with the tree re-balance and repairs
     - 15.7
   * - Detailed route with antenna repair
     - 62.7
   * - Fill, GDS and final report
     - 5.6
   * - ECO round with its report and GDS
     - 30.7

2 Flow
======

The floorplan hook's line and the tree hook's lines are the same as in
run final_2.

.. code-block:: text

   Floorplan: cells 338894 um2, SRAMs 2845385 um2, core 3364.44 x 2105.28 um, die 0 0 3399.40 2127.04, utilization 44.96%
   4_1_cts  clk_core: 414 delay stages, latest register 3.178 ns, registers within 0.435 ns, 296 port registers within 0.327 ns of the mean 2.851 ns
   4_1_cts  clk_lrx: 466 delay stages, latest register 3.253 ns, registers within 0.427 ns, 67 port registers within 0.091 ns of the mean 2.922 ns
   5_1_grt  clk_core: 4 delay stages, latest register 3.166 ns, registers within 0.438 ns, 296 port registers within 0.254 ns of the mean 2.871 ns
   5_1_grt  clk_lrx: 2 delay stages, latest register 3.261 ns, registers within 0.450 ns, 67 port registers within 0.167 ns of the mean 2.936 ns

The ECO round changed 123 cells, routed 331 nets again and ended with 0
router markers, as in run final_2. The final DEF of the ECO variant was
compared with that of run final_2 with its comment lines left out, and no
line differs. The synthesized netlists differ only in the source paths of
their attributes, which name the clone's folder. The layout picture drawn
from the final database is the same file, byte for byte, as the one of
run final_2.

3 Project Checks
================

The two lanes of project checks read the ECO variant. Their results are
given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Result
     - Figures
   * - handoff
     - pass
     - GDS, LEF, Liberty, netlists and SPEF at ss, tt and ff, SDC
   * - handoff-check
     - pass
     - 1,044 figures per corner, 0 over 10 ps at ss, tt and ff
   * - floorplan-check
     - pass
     - 71 items
   * - tmr-count
     - pass
     - 26 groups, WINDOW 224
   * - scan-check
     - pass
     - 8 chains shifted in, read and shifted out
   * - clock-check
     - fail
     - clk_lrx insertion 3.149 ns at ss against 3.0; 19 tree inputs over
       150 ps at tt, worst 0.258 ns; skew met everywhere, at most 0.506 ns
   * - restart-run
     - pass
     - 8 runs in 13.53 s on the RTL
   * - restart-run-netlist
     - pass
     - 8 runs in 1,068 s on the final netlist
   * - idle-power
     - fail
     - 18.318 against 49.194 mW, 37.24% against 15%
   * - four-state
     - pass
     - 40,000 samples, no control output unknown after reset
   * - bench-upset
     - pass
     - 91 upsets repaired by the refresh in stopped domains, slowest
       after 64 cycles

The clock tree check and the hand-off check printed the same lines as in
run final_2, and the idle power check the same figures.

4 Sign-off Run
==============

The sign-off run (``signoff run --record -j 6``) took 1 hour and 42
minutes beside the two lanes and ended with this line.

.. code-block:: text

   SIGNOFF FAIL riverton_d2d (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every class but rtl passed with the figures of run final_2, among them
those of the next table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final_2
     - final_3
   * - Setup slack, func at ss (ns)
     - +0.231
     - +0.231
   * - Hold slack, worst of both modes (ns)
     - +0.048 (shift at ff)
     - +0.048 (shift at ff)
   * - Static IR drop on VDD
     - 0.030% (0.531 mV)
     - 0.030% (0.531 mV)
   * - Power at full load, tt (mW)
     - 106.9
     - 106.9
   * - Coverage, lines and branches
     - 98.9%, 97.9%
     - 98.9%, 97.9%
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Placed cells, die area (um2)
     - 46,623, 7,230,660
     - 46,623, 7,230,660
   * - rtl class
     - pass, 7 of 7 items
     - fail, 2 of 6 items

The rtl class compares the final netlist with the RTL. It passed in run
final_2 with 417 of 21,180 compare points resting on 20,000 random
cycles. In this run it failed on the same netlist and the same RTL files
with these lines.

.. code-block:: text

   fail outputs: 4 of 135 outputs differ from the RTL: apb_prdata[22], apb_prdata[25], apb_prdata[28], apb_prdata[30]
   fail registers: 151 of 6806 registers' next states differ from the RTL: u_domain_control.reset_assert, u_domain_control.reset_wanted, u_domain_control.stop_request, u_domain_control.keep_request, u_domain_control.link_block_reset and 146 more
   fail resets: 12 of 6795 registers' resets and sets differ from the RTL: u_domain_control.u_core_reset.chain_a[0], ...
   error macros: 28 of 590 macro inputs are undecided, with differences elsewhere: u_replay.bank[3].u_sram.u_macro/din0[8], ...
   note: 24 registers of the RTL have no partner: u_nak_received_fifo.read_pointer[2], u_nak_send_fifo.read_pointer[1], ...
   note: 14 registers of the final netlist have no partner: u_domain_control.link_member[0], u_domain_control.link_member[1], ...

Run final_2 printed neither note. The class paired registers of the two
sides differently in the two runs, although both sides were the same. The
registers it names as different lie in the fan-out of those it left
unpaired, which suggests that the pairing, not the netlist, differs.
The sign-off run's record wrote the same 20 figures to
``runs/signoff.csv`` as in run final_2.

5 Verdict and Not Checked
=========================

``make signoff`` ended with exit 2 at 15:57 UTC, 4 hours and 21 minutes
after its start, since the sign-off verdict was FAIL and two of the
project's checks failed: clock-check (clk_lrx insertion and tree-input
slew) and idle-power. Both are open targets, listed in
``signoff/pending`` with their attempts. The floorplan check, which had
failed in run final_2 on a fault of the check, passed.

The rtl class is not listed in ``signoff/pending``. Its failure is not
explained by the design, since the netlist and the RTL files are those
that passed in run final_2. In this run the class read the RTL a second
time with Yosys's coarse synthesis and memory mapping
(``signoff/rtl/read_slang-optimised``), which run final_2 did not do, and
the registers that it then left without a partner are those that it
reports. Its first reading of the RTL ended 49 minutes after the start
of the sign-off run here, against 24 minutes in run final_2.

The class was then run alone on the files of this run, once in the
clone of this run and once in a clone of the same commit at the folder
of run final_2 (``signoff run --only rtl -j 4``, side by side on a
machine with no other run). Both passed with the figures of run final_2.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 693 s
           note: not a full proof: 417 of 21180 compare points rest on 20000 random cycles (...)
   SIGNOFF PARTIAL riverton_d2d (not signed off): 1 passed; not run: lock, design, bench, ...

The failure therefore follows the second reading of the RTL, which the
class made only in the full run beside the project's checks, and not the
design or the folder. Why the class read the RTL a second time there was
not found out. The partial runs do not sign off, so release 1.0 rests on
run final_2.

``signoff run --release`` was not run. The restart run passed on the RTL
and on the final netlist. Density was not checked by the drc class, and
the SRAM timing and power figures are estimates, as in run final_2.
