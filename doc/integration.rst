==============================
Riverton-D2D Integration Notes
==============================

1 Block
=======

``riverton_d2d`` is a flat hard block in sky130hd with ten SRAM macros. It
connects one 64-bit parallel chiplet PHY to the on-die fabric and is placed
once for each neighbouring die. Both ends of a link are built with the same
``WINDOW`` (Specification, section 5.4). The PHY ports are on the north
edge, the fabric ports on the south edge and the APB, reset and test ports
on the west edge. The Specification describes the design, and the Interface
Specification lists every port and register.

The outline is 3399.4 um by 2127.04 um. The block routes on met1 to met5,
and its abstract obstructs every one of those layers from x = 0 to
3381.92 um over the full height, so the chip routes nothing across the
block.

The figures in these notes come from run final_3 unless they name another
run. Run final_3 is ``make signoff`` of commit a2efaf0 in a clean clone:
the flow, one ECO round that repaired slew, load and antennas on the
routed wires, the sign-off command and the project's checks. The final
database is the ECO's result, and the figures of sections 3, 6 and 9 were
taken from it by the hand-off and hand-off check targets of that run. It
is the same layout as that of runs final_2 (commit 583ef5a) and final_4
(commit d549543), whose final DEF differs only in its comment lines.

2 Pins
======

Every signal pin is 2 um deep, 0.28 um wide on met2 along the north and
south edges and 0.3 um wide on met3 along the west edge. The east edge has
no pin. The pins are listed by edge and layer in the next table, which is
generated from the hand-off LEF of run final_3 by
``scripts/handoff_pins.tcl`` (``make handoff-pins``). Every pin has the
edge, layer and position that it had in run flow_6.
Spans are measured from the lower left corner of the outline, along x on
the north and south edges and along y on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 38

   * - Pins
     - Direction
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``clk_lrx``
     - input
     - north
     - met2
     - 2598.8 to 2598.8
   * - ``clk_ltx``
     - input
     - north
     - met2
     - 1072.5 to 1072.5
   * - ``phy_rx_data[63:0]``
     - input
     - north
     - met2
     - 1712.3 to 3319.1
   * - ``phy_rx_start``
     - input
     - north
     - met2
     - 3344.4 to 3344.4
   * - ``phy_rx_valid``
     - input
     - north
     - met2
     - 3369.3 to 3369.3
   * - ``phy_tx_data[63:0]``
     - output
     - north
     - met2
     - 30.1 to 1636.9
   * - ``phy_tx_start``
     - output
     - north
     - met2
     - 1662.2 to 1662.2
   * - ``phy_tx_valid``
     - output
     - north
     - met2
     - 1687.1 to 1687.1
   * - ``clk_core``
     - input
     - south
     - met2
     - 1699.9 to 1699.9
   * - ``fab_in_data[31:0]``
     - input
     - south
     - met2
     - 42.1 to 1576.2
   * - ``fab_in_ready``
     - output
     - south
     - met2
     - 1675.1 to 1675.1
   * - ``fab_in_valid``
     - input
     - south
     - met2
     - 1625.4 to 1625.4
   * - ``fab_out_data[31:0]``
     - output
     - south
     - met2
     - 1724.3 to 3258.4
   * - ``fab_out_ready``
     - input
     - south
     - met2
     - 3357.3 to 3357.3
   * - ``fab_out_valid``
     - output
     - south
     - met2
     - 3307.6 to 3307.6
   * - ``apb_irq``
     - output
     - west
     - met3
     - 20.7 to 20.7
   * - ``apb_paddr[11:0]``
     - input
     - west
     - met3
     - 1524.2 to 1736.4
   * - ``apb_penable``
     - input
     - west
     - met3
     - 1485.5 to 1485.5
   * - ``apb_pprot[2:0]``
     - input
     - west
     - met3
     - 695.3 to 734.1
   * - ``apb_prdata[31:0]``
     - output
     - west
     - met3
     - 78.5 to 676.3
   * - ``apb_pready``
     - output
     - west
     - met3
     - 58.8 to 58.8
   * - ``apb_psel``
     - input
     - west
     - met3
     - 1505.2 to 1505.2
   * - ``apb_pslverr``
     - output
     - west
     - met3
     - 39.8 to 39.8
   * - ``apb_pstrb[3:0]``
     - input
     - west
     - met3
     - 753.1 to 810.9
   * - ``apb_pwdata[31:0]``
     - input
     - west
     - met3
     - 829.9 to 1447.4
   * - ``apb_pwrite``
     - input
     - west
     - met3
     - 1466.4 to 1466.4
   * - ``clk_apb``
     - input
     - west
     - met3
     - 888.4 to 888.4
   * - ``rst_n``
     - input
     - west
     - met3
     - 1755.4 to 1755.4
   * - ``scan_en``
     - input
     - west
     - met3
     - 2086.6 to 2086.6
   * - ``scan_in[7:0]``
     - input
     - west
     - met3
     - 1930.9 to 2067.5
   * - ``scan_out[7:0]``
     - output
     - west
     - met3
     - 1775.1 to 1911.8
   * - ``test_mode``
     - input
     - west
     - met3
     - 2106.3 to 2106.3

3 Clocks
========

The block takes four functional clocks, all asynchronous to each other. No
clock is generated, divided or multiplexed inside the block. The clocks are
listed below with the specification's limit on insertion delay.

==========  ==========  ========================================  =======  ===================
Clock       Frequency   Source                                    Edge     Insertion delay
==========  ==========  ========================================  =======  ===================
clk_core    75 MHz      fabric PLL                                south    at most 3.5 ns
clk_ltx     50 MHz      link PLL                                  north    at most 3.0 ns
clk_lrx     50 MHz      forwarded by the partner die through the  north    at most 3.0 ns
            +/-300 ppm  PHY. Stops when the partner sleeps.
clk_apb     25 MHz      system controller. Must never stop.       west     at most 3.5 ns
==========  ==========  ========================================  =======  ===================

The fabric and APB ports are timed against the mean clock arrival at the
block's registers, so the chip's trees for clk_core and clk_apb are balanced
to that mean. clk_ltx and clk_lrx need no balancing, because the PHY ports
are timed at the pins. In scan shift the chip's test controller drives all
four clock pins from one test clock of 20 MHz.

The measured insertion delays are given in the next table, in ns from the
rising edge at the clock pin to the clock pins of the registers and SRAMs.
Earliest and latest carry the 5% early and late derates of the block's
constraints, so their difference is larger than the skew that the clock
tree check gives below from late arrivals alone. The mean is taken over
every register, midway between its early and late arrival. The figures
come from the hand-off check's flat timing with the hand-off parasitics,
count from an ideal edge at the clock pin, and equal those of the Liberty
views.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Difference
     - Mean
   * - clk_core
     - ss
     - 2.127
     - 2.878
     - 0.751
     - 2.439
   * - clk_core
     - tt
     - 1.186
     - 1.629
     - 0.443
     - 1.373
   * - clk_core
     - ff
     - 0.796
     - 1.107
     - 0.311
     - 0.928
   * - clk_ltx
     - ss
     - 1.841
     - 2.497
     - 0.657
     - 2.051
   * - clk_ltx
     - tt
     - 1.016
     - 1.404
     - 0.388
     - 1.148
   * - clk_ltx
     - ff
     - 0.677
     - 0.967
     - 0.290
     - 0.777
   * - clk_lrx
     - ss
     - 2.203
     - 2.987
     - 0.783
     - 2.456
   * - clk_lrx
     - tt
     - 1.230
     - 1.672
     - 0.442
     - 1.366
   * - clk_lrx
     - ff
     - 0.823
     - 1.136
     - 0.314
     - 0.920
   * - clk_apb
     - ss
     - 1.693
     - 2.364
     - 0.672
     - 1.954
   * - clk_apb
     - tt
     - 0.904
     - 1.385
     - 0.481
     - 1.107
   * - clk_apb
     - ff
     - 0.596
     - 0.957
     - 0.361
     - 0.757

The clock tree check (``make clock-check``) gives the figures at ss in the
next table, in ns. It times each corner with the clkbuf_8 driver that the
block's constraints set on each clock pin and with the flow's own
extraction, and takes the latest and earliest late arrival at the
register and SRAM clock pins. Its insertion is therefore later than the
latest arrival of the first table.

==========  ===========  ===========  ===========
Clock       Insertion    Limit        Skew
==========  ===========  ===========  ===========
clk_core    3.051        3.5          0.479
clk_ltx     2.625        3.0          0.448
clk_lrx     3.149        3.0          0.506
clk_apb     2.395        3.5          0.450
==========  ===========  ===========  ===========

Skew is within the specification's 0.6 ns in every domain at every
corner. clk_lrx misses its insertion limit at ss at the clock pin of the
SRAM ``u_reorder.bank[3]``, and meets it at tt (1.815 ns) and ff
(1.292 ns). From an ideal edge at the pin, as in the first table, the
same SRAM clock pin is reached at 2.987 ns.

4 Reset
=======

``rst_n`` is active low and asynchronous. It needs no synchronization
outside the block, since each domain releases it through its own voted
synchronizer. It may be asserted with any clock stopped. Its assertion must
reach every register that it clears within one core period, and the
functional constraints bound the path from the pin by a maximum delay of
13.333 ns with clock latency ignored. The Liberty views therefore hold no
arc for ``rst_n``, and the chip treats it as an asynchronous input.

After ``rst_n`` rises, each domain leaves reset on its own clock. The three
chains of each voted synchronizer release on the same edge, and the domain
leaves reset at the second rising edge of its clock after ``rst_n`` rises
(Stop and Restart Specification, section 5.3), and its ports stay idle for
4 more cycles of that clock (Specification, section 9.2). The order between
domains follows their clocks and is not fixed, and a domain whose clock is
stopped stays in reset until the clock runs. No port accepts a transfer
while the logic behind it is in reset. The link comes up without software
action, because CONTROL.enable resets to 1 (Interface Specification,
section 3.3).

Resets of a single domain and the link reset are requested over APB and need
no chip-level signal. A block reset or a link reset must last longer than
the link flight time, the longest time that a flit takes from the partner's
transmit pins through both PHYs and the wires to this block's phy_rx pins,
so that no flit sent before an end's reset reaches it after the reset. The
chip integration provides the following for the resets.

* The link flight time, in both directions of the link.
* ``rst_n`` pulses of at least 100 ns that also last longer than the flight
  time.
* A value of ``LINK_RESET_CYCLES`` for which LINK_RESET_CYCLES times the
  shortest clk_apb period exceeds the flight time.

``LINK_RESET_CYCLES`` is a parameter of ``domain_control``, set where
``riverton_d2d`` instantiates it, and gives the hold of the link reset's
block resets. ``riverton_d2d`` passes no value, so the block is built with
the default of 256 cycles (10.24 us at 25 MHz), and a flight time above
that needs a new build of the block (Stop and Restart Specification,
section 6).

5 Test
======

The test ports are listed below.

============  ============================================================
Port          Connection
============  ============================================================
test_mode     1 throughout scan test, 0 in functional use. Holds every
              domain reset inactive, and holds off the clears that the APB
              domain drives into the reset synchronizers (link reset,
              domain resets, forced resets), so that the synchronizers can
              be scanned. ``rst_n`` still clears the synchronizers.
scan_en       1 during scan shift. Selects the scan path and holds every
              clock gate open.
scan_in[i]    input of chain i from the test controller
scan_out[i]   output of chain i to the test controller
============  ============================================================

In shift the tester holds ``rst_n`` high and drives all four clock pins from
one 20 MHz test clock, and every scan port is given 10 ns of input and output
delay against it (the shift mode's constraints). In functional use scan_en
and test_mode are held at 0.

The block has eight chains, two per domain. Chains never cross a domain and
never end on a synchronizer's first stage. The SRAMs are not scanned. The
chain lengths are given in the next table. The longest chain takes 1,126
shift cycles, 56.3 us at 20 MHz. The scan shift simulation of run final_3
(``make scan-check``) shifted every chain of the final netlist in and out.

=========  ========  ===========================
Chains     Domain    Registers per chain
=========  ========  ===========================
0, 1       core      840, 839
2, 3       ltx       1,025, 1,024
4, 5       lrx       1,126, 1,126
6, 7       apb       392, 391
=========  ========  ===========================

6 Timing at the pins
====================

6.1 Budgets
-----------

The PHY ports are timed against the clock at the block's pin, as follows.

==============  ==========  ================================================================
Ports           Clock       Requirement at the pin
==============  ==========  ================================================================
phy_tx_*        clk_ltx     the block's output changes no earlier than 1.0 ns and settles
                            no later than 12.0 ns after the rising edge, giving the PHY
                            8.0 ns of setup and 1.0 ns of hold
phy_rx_*        clk_lrx     the PHY's data must be valid from 1.0 ns to 9.0 ns after the
                            rising edge at the pin
==============  ==========  ================================================================

The PHY's windows already allow for the block's 3.0 ns of link clock
insertion delay. Hold buffers on the receive inputs are inside the block.

The fabric and APB ports are timed against the mean clock arrival at the
port registers, as follows.

==============  ==========  ================================================================
Ports           Clock       Requirement
==============  ==========  ================================================================
fab_*           clk_core    6.0 ns input delay and 6.0 ns output delay
apb_*           clk_apb     20 ns input delay and 20 ns output delay
==============  ==========  ================================================================

The PHY ports are driven by a buf_4 and loaded with 20 fF in the block's
constraints, and the other ports by a buf_2 with 30 fF. The budgets of
every port were met at ss, tt and ff in both modes by the sign-off tool's
slack check of run final_3.

6.2 Measured port timing
------------------------

The block's own timing at its pins is given in the next table, in ns from
the rising edge at the clock pin, for the worst pin of each group. Setup is
the time that an input must be stable before the next edge and hold the
time after the edge, so a negative hold needs none. Latest and earliest
give the output's arrival after the edge at the block's load of 20 or 30
fF. The figures carry the 5% derates of the block's constraints and no
clock uncertainty, which the chip adds. They exclude the delay of the
chip's driver, which the chip's timing adds at the pin. They are the
hand-off check's flat figures, and the Liberty views give the same.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 16 14

   * - Pins
     - Clock
     - Figure
     - ss
     - tt
     - ff
   * - ``phy_rx_*``
     - clk_lrx
     - setup
     - 2.721
     - 1.420
     - 0.931
   * - ``phy_rx_*``
     - clk_lrx
     - hold
     - 0.664
     - 0.421
     - 0.292
   * - ``fab_in_data[31:0]``
     - clk_core
     - setup
     - 0.601
     - 0.244
     - 0.073
   * - ``fab_in_data[31:0]``
     - clk_core
     - hold
     - 1.771
     - 1.044
     - 0.719
   * - ``fab_in_valid``
     - clk_core
     - setup
     - 3.399
     - 1.836
     - 1.155
   * - ``fab_in_valid``
     - clk_core
     - hold
     - 0.359
     - 0.167
     - 0.146
   * - ``fab_out_ready``
     - clk_core
     - setup
     - 2.255
     - 1.041
     - 0.606
   * - ``fab_out_ready``
     - clk_core
     - hold
     - 0.927
     - 0.567
     - 0.408
   * - ``apb_paddr[11:0]``
     - clk_apb
     - setup
     - 9.303
     - 4.448
     - 2.570
   * - ``apb_paddr[11:0]``
     - clk_apb
     - hold
     - 0.726
     - 0.424
     - 0.333
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - clk_apb
     - setup
     - 6.041
     - 2.884
     - 1.684
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - clk_apb
     - hold
     - 0.808
     - 0.439
     - 0.307
   * - ``apb_pwdata[31:0]``
     - clk_apb
     - setup
     - 5.132
     - 2.477
     - 1.448
   * - ``apb_pwdata[31:0]``
     - clk_apb
     - hold
     - 1.465
     - 0.891
     - 0.633
   * - ``apb_pstrb[3:0]``
     - clk_apb
     - setup
     - 4.947
     - 2.375
     - 1.383
   * - ``apb_pstrb[3:0]``
     - clk_apb
     - hold
     - 1.041
     - 0.675
     - 0.511
   * - ``phy_tx_*``
     - clk_ltx
     - latest
     - 5.166
     - 2.739
     - 1.772
   * - ``phy_tx_*``
     - clk_ltx
     - earliest
     - 3.072
     - 1.638
     - 1.077
   * - ``fab_out_data[31:0]``
     - clk_core
     - latest
     - 5.339
     - 2.902
     - 1.899
   * - ``fab_out_data[31:0]``
     - clk_core
     - earliest
     - 3.240
     - 1.760
     - 1.168
   * - ``fab_out_valid``
     - clk_core
     - latest
     - 6.948
     - 3.797
     - 2.460
   * - ``fab_out_valid``
     - clk_core
     - earliest
     - 4.553
     - 2.481
     - 1.629
   * - ``fab_in_ready``
     - clk_core
     - latest
     - 4.517
     - 2.555
     - 1.736
   * - ``fab_in_ready``
     - clk_core
     - earliest
     - 3.784
     - 2.099
     - 1.417
   * - ``apb_prdata[31:0]``
     - clk_apb
     - latest
     - 4.951
     - 2.534
     - 1.661
   * - ``apb_prdata[31:0]``
     - clk_apb
     - earliest
     - 3.173
     - 1.660
     - 1.079
   * - ``apb_pslverr``
     - clk_apb
     - latest
     - 5.041
     - 2.653
     - 1.745
   * - ``apb_pslverr``
     - clk_apb
     - earliest
     - 4.413
     - 2.273
     - 1.487
   * - ``apb_irq``
     - clk_apb
     - latest
     - 3.790
     - 2.031
     - 1.354
   * - ``apb_irq``
     - clk_apb
     - earliest
     - 3.387
     - 1.821
     - 1.198

At ss the PHY receive window leaves 8.27 ns of setup margin before clock
uncertainty (data valid at 9.0 ns, 2.721 ns required before the edge at
19.994 ns), and its 1.0 ns of hold covers the 0.664 ns required. The
transmit outputs change no earlier than 1.077 ns (ff) and settle by
5.166 ns (ss), inside the PHY's 1.0 to 12.0 ns window. Against the mean
arrival, fab_in_valid leaves 1.50 ns at ss before clock uncertainty
(6.0 ns of input delay after a mean of 2.439 ns, 3.399 ns of setup before
13.333 ns). Its setup is set by the clock gate of the transmit packer,
which is clocked near the root of the tree.

7 Power
=======

7.1 Supply pins
---------------

The block has one supply pair, VDD and VSS. Its supply pins are its met5
straps: 77 for VDD and 77 for VSS, 1.6 um wide, horizontal from x = 17.48 to
3381.92 um, each net at a pitch of 27.2 um with VDD and VSS 13.6 um apart.
The chip's grid connects to them from above. The SRAM macros are connected
to the block's grid inside the block. There are no power switches and no
retention. Idle power is reduced by clock gating only.

7.2 IR drop
-----------

The specification allows 3% of each rail for static drop, with each SRAM
counted at 5 mW. The block and the chip share it, since their drops add.
Sign-off feeds the block's grid over every met5 strap, so its figure is the
block's own share. The static drop of run final_3 at 107 mW, from the
sign-off tool's IR check, is 0.531 mV on VDD (0.03% of 1.8 V) and 0.360 mV
on VSS (0.02%). The chip's grid may therefore take nearly all of the 3%
down to the straps.

7.3 Power figures
-----------------

Power at tt is given in the next table, from the idle power check
(``make idle-power``) on the final netlist with extracted parasitics and
the activity of the bench's sustained workload (full load) and of link-up
idle flits without traffic (idle). The SRAM figures rest on the macro's
typical-only model and are estimates.

================================  ===========  ===========
Part                              Full load    Idle
================================  ===========  ===========
Standard cells                    49.19 mW     18.32 mW
Clock tree and clock gates        24.84 mW     12.26 mW
SRAMs (estimate)                  9.58 mW      0.18 mW
================================  ===========  ===========

The clock row is part of the standard-cell row. Idle standard-cell power is
37.24% of full load, against the specification's 15%, and is open.

8 Stop and restart
==================

The core, ltx and lrx domains stop, restart and reset independently on APB
requests, and the lrx domain also on the loss of clk_lrx. No chip-level
signal is involved. The chip must keep clk_apb running, and may stop
clk_lrx at any time. clk_core and clk_ltx must run whenever their domain is
asked to stop or reset, since a stop completes on the domain's clock and a
reset is released through synchronizers on it. clk_ltx must also run while
the core domain is not STOPPED, and clk_core while the lrx domain is not
STOPPED and clk_lrx is not lost, because a stopped domain still grants its
neighbour's scrub lock.

A stopped domain keeps its refresh timer running on its clock, and its
voted bitmaps and Gray pointer copies are rewritten from their vote every
64 cycles (Stop and Restart Specification, section 1). A domain whose clock
the chip stops as well is not refreshed, so an upset in one of its copies
stays until the clock runs again.

The per-domain state machine, the reset lengths, what each reset clears and
the software sequences for stop, restart, reset, partner sleep and partner
restart are given in the Stop and Restart Specification. A partner restart
is detected by the end that kept its state, which raises its partner_restart
interrupt. Its software recovers it by a link reset of that end only, and
the restarted end comes up without software action. No coordination
between the software of the two dies is needed.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` builds the views below from the final database of the flow
into ``build/handoff/`` (``HANDOFF_DIR``). It runs the flow first only where
the final database is missing. ``make signoff`` builds them from the ECO
variant (``FLOW_VARIANT=eco``), whose database is the one signed off. Run
alone, ``make handoff`` takes the base variant, the routed database before
the ECO, unless ``FLOW_VARIANT=eco`` is given.

=================================  ==================================================================
File                               Contents
=================================  ==================================================================
riverton_d2d.gds                   layout with the SRAM macros merged
riverton_d2d.lef                   abstract with pins, the met5 supply pins and obstructions by layer
riverton_d2d_CORNER_max.lib        timing model of the functional mode for setup: input setup,
                                   latest clock-to-output, insertion delay, pin capacitance
riverton_d2d_CORNER_min.lib        the same cell for hold: input hold, earliest clock-to-output
riverton_d2d.v                     final netlist without supply pins, antenna diodes kept
riverton_d2d.pg.v                  final netlist with supply pins, taps, decaps and fill included
riverton_d2d_CORNER.spef           parasitics at the corner's RC (ss maximum, tt nominal, ff minimum)
riverton_d2d_func.sdc              constraints of the functional mode
riverton_d2d_shift.sdc             constraints of the scan shift mode
riverton_d2d_func_views.sdc        the functional constraints that the Liberty views were written from
=================================  ==================================================================

CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95. Each corner is written
in an OpenROAD session of its own, because with several corners loaded the
fast model takes the slow corner's clock-to-output delays and hides hold
misses at the chip level. The parasitics are extracted in that session with
the kit's OpenRCX rules for the corner and the kit's via resistances, as
sign-off extracts them.

The timing models are written by ``write_timing_model`` from the functional
constraints without their driving cells and port delays, since a driving
cell on a clock port is counted into every arc. That command sets the
derates aside and keeps only the latest clock-to-output, so the values of
its arcs are measured again in the same session with the block's derates
(``flow/handoff_views.tcl``): setup and the latest outputs go into the max
view, hold and the earliest outputs into the min view. The chip reads them
as a pair (``read_liberty -max`` and ``read_liberty -min``) and sets a derate
of 1.0 on the block's instance, since the views already hold the block's 5%
derates. Read alone, the max view would give hold at the chip the latest
clock-to-output, which is up to 2.395 ns later than the earliest at ss and
0.832 ns at ff (fab_out_valid).

The functional and shift SDC source the sign-off tool's ``sdc.tcl`` for the
mean clock arrival. They serve the block's flat timing and are not meant to
be read at the chip level, where the budgets of section 6.1 are the chip's
own port delays.

9.2 Read-back check
-------------------

``make handoff-check`` reads the views back as the chip will and compares
them with the block's flat timing at each corner
(``scripts/handoff_check.tcl``). The flat side times the final database with
the corner's hand-off SPEF and the views' SDC. The other side reads the
technology LEF, the block's LEF and both Liberty views under a wrapper whose
ports are the LEF's signal pins, checks that the LEF and both views have the
same pins, and times the wrapper with the same SDC. Both sides set port
delays of 0 ns against every clock and take out clock uncertainty, and give
each input's setup and hold, each output's latest and earliest arrival and
each clock's earliest and latest insertion. A figure that differs by more
than 10 ps fails, and so does one that only one side has. The tolerance
covers the interpolation of the load table and the rounding of the views. A view that cannot be read, a SPEF that leaves a loaded net without
parasitics or a line that cannot be parsed fails the check too.

The check was run on the views of run final_3 with the results in the
next table.

==============  =========  ======  ==============
Corner          Figures    Failed  Worst difference
==============  =========  ======  ==============
ss_100C_1v60    1,044      0       below 0.1 ps
tt_025C_1v80    1,044      0       below 0.1 ps
ff_n40C_1v95    1,044      0       below 0.1 ps
==============  =========  ======  ==============

The check was seen to fail on bad views of run flow_6 in a scratch copy.
With the ff views offered as the ss views, 1,033 of 1,044 ss figures
failed (clk_core latest insertion 1.149 against 2.986 ns). With one hold value of fab_in_valid
raised by 20 ps in the min view, exactly that figure failed. The model as
``write_timing_model`` writes it, read as both views, failed all 1,044
figures: setup up to 0.648 ns and hold up to 0.303 ns short of the flat
figures, and the earliest outputs up to 1.985 ns late.

10 Open items
=============

The block is signed off by the sign-off command in runs final_2 and
final_4. The project's checks of run final_3 that fail are listed in the
next table, and run final_4 gave the same results.
Its other checks pass: the hand-off views and their read-back, the
floorplan check, the scan shift simulation, the triplication count, the
restart run on the RTL and on the final netlist, the four-state check and
the copy upset run.

================  ==============================================================
Check             Result
================  ==============================================================
clock-check       clk_lrx insertion 3.149 ns at ss against 3.0 ns (section 3).
                  Tree input slew at tt over 150 ps on 12 clk_core inputs
                  (worst 0.240 ns) and 7 clk_lrx inputs (worst 0.258 ns).
idle-power        Idle standard-cell power 37.24% of full load against 15%
                  (section 7.3).
================  ==============================================================

The sign-off command ended with SIGNOFF PASS in run final_2, with 29
classes passed. In run final_3, on the same layout, it passed 28 classes
with the same figures and failed the rtl class, which compares the final
netlist with the RTL, on registers that it left without a partner. Run
alone on the same files, the class passed, and in run final_4, with the
project's checks at a lower priority and longer time-outs, it passed in
the full run with SIGNOFF PASS. The README gives what is known of that
failure.

The other open items are these.

* Commit 508a0e5, later than release 1.0, adds a clock step to the ECO
  round. On the flow databases of run final_5 it met the clock tree check
  in every domain at every corner (run eco_5), with clk_lrx insertion
  2.933 ns at ss. That flow leaves three pins over the slew limit at ss
  on two scan-path nets, on which the sign-off command failed its
  electrical class (run eco_4). It is not part of the hand-off, and every
  figure of this document is that of release 1.0.
* The SRAM macro has a typical-only timing view (tt, 1.8 V, 25 C). Its delays
  and checks are derated by 10% at every corner. Every timing figure that
  involves an SRAM pin, the buffer read half cycle in particular, is
  therefore an estimate, and the Liberty views inherit the estimate.
* The IR drop counts each SRAM at 5 mW, which is an estimate as well
  (section 7.2).
* OpenSTA reports no internal latency for clk_lrx from the views, because
  the model's clk_lrx pin launches no output. The insertion delay of
  clk_lrx is held in the views' clock tree arcs and in section 3.
* The views were read back in OpenROAD only. The GDS was not read back by the
  check, and neither netlist was timed at the chip level.
* A partner restart loses the words that were not acknowledged when it was
  detected. OUTSTANDING adds, at each detection, the flits written to the
  replay buffer and not acknowledged. It is 16 bits wide, saturates, and is
  cleared by ``rst_n`` alone. The words that the packer holds, the flits
  written after the detection and the received flits not yet delivered at
  the link reset are lost too but are not counted.
* A block reset of one end during bring-up can cause more than one
  detection and link reset, and the words discarded at each are lost.
* A double error in a replay entry cannot be corrected. Its flit is resent
  with an inverted CRC each time, the partner's delivery stops at that flit,
  and software must apply a link reset. REPLAY_UNCORRECTABLE and the
  uncorrectable interrupt report it.
* A double error in a reorder entry is delivered to the fabric as read, and
  is reported by REORDER_UNCORRECTABLE and the uncorrectable interrupt only.
