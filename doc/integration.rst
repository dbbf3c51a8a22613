==============================
Riverton-D2D Integration Notes
==============================

1 Block
=======

``riverton_d2d`` is a flat hard block in sky130hd with ten SRAM macros. It
connects one 64-bit parallel chiplet PHY to the on-die fabric and is placed
once for each neighbouring die. The PHY ports are on the north edge, the
fabric ports on the south edge and the APB, reset and test ports on the west
edge. The Specification describes the design, and the Interface Specification
lists every port and register.

2 Clocks
========

The block takes four functional clocks, all asynchronous to each other. No
clock is generated, divided or multiplexed inside the block. The clocks are
listed below.

==========  ==========  ========================================  =======  ===================
Clock       Frequency   Source                                    Edge     Insertion delay
==========  ==========  ========================================  =======  ===================
clk_core    75 MHz      fabric PLL                                south    at most 3.5 ns
clk_ltx     50 MHz      link PLL                                  north    at most 3.0 ns
clk_lrx     50 MHz      forwarded by the partner die through the  north    at most 3.0 ns
            +/-300 ppm  PHY. Stops when the partner sleeps.
clk_apb     25 MHz      system controller. Must never stop.       west     at most 3.5 ns
==========  ==========  ========================================  =======  ===================

Skew is at most 0.6 ns within each domain. The chip's clock tree for
clk_core and clk_apb is balanced to the block's insertion delay, because the
fabric and APB ports are timed against the mean clock arrival at the port
registers. clk_ltx and clk_lrx need no balancing, because the PHY ports are
timed at the pins.

In scan shift the chip's test controller drives all four clock pins from one
test clock of 20 MHz.

3 Reset
=======

``rst_n`` is active low and asynchronous. It needs no synchronization
outside the block, since each domain releases it through its own voted
synchronizer. It may be asserted with any clock stopped. After ``rst_n``
every domain runs and the link comes up without software action, because
CONTROL.enable resets to 1 (Interface Specification, section 3.3).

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

4 Test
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

The block has 8 chains, two per domain, as follows.

=========  ========
Chains     Domain
=========  ========
0, 1       core
2, 3       ltx
4, 5       lrx
6, 7       apb
=========  ========

Chains never cross a domain and never end on a synchronizer's first stage.
The SRAMs are not scanned. Each domain's flip-flops are split evenly between
its two chains at scan insertion.

5 Timing at the pins
====================

5.1 PHY
-------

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

5.2 Fabric and APB
------------------

The fabric and APB ports are timed against the mean clock arrival at the
port registers, as follows.

==============  ==========  ================================================================
Ports           Clock       Requirement
==============  ==========  ================================================================
fab_*           clk_core    6.0 ns input delay and 6.0 ns output delay
apb_*           clk_apb     20 ns input delay and 20 ns output delay
==============  ==========  ================================================================

The PHY ports are driven by a buf_4 and loaded with 20 fF in the block's
constraints, and the other ports by a buf_2 with 30 fF.

6 Power
=======

The block has one supply pair, VDD and VSS, on its met5 horizontal straps,
which are its supply pins. The SRAM macros are connected to the block's grid
inside the block. There are no power switches, and no retention. Idle power
is reduced by clock gating only. Static IR drop inside the block is held to
3% of each rail with each SRAM counted at 5 mW, so the chip's grid must keep
its own share of the drop to the straps.

7 Stop and restart
==================

The core, ltx and lrx domains stop, restart and reset independently on APB
requests, and the lrx domain also on the loss of clk_lrx. No chip-level
signal is involved. The chip must keep clk_apb running, and may stop
clk_lrx at any time. clk_core and clk_ltx must run whenever their domain is
asked to stop or reset, since a stop completes on the domain's clock and a
reset is released through synchronizers on it.

The per-domain state machine, the reset lengths, what each reset clears and
the software sequences for stop, restart, reset, partner sleep and partner
restart are given in the Stop and Restart Specification. A partner restart
is detected by the end that kept its state, which raises its partner_restart
interrupt. Its software recovers it by a link reset of that end only, and
the restarted end comes up without software action. No coordination
between the software of the two dies is needed.

8 Hand-off views
================

``make handoff`` builds the views below from the final database into
``build/handoff/``.

==============  ====================================================================
View            Contents
==============  ====================================================================
GDS             layout with the SRAM macros merged
LEF             abstract with pins, obstructions and the met5 supply straps
Liberty         timing model of the block at ss, tt and ff, each written in a
                session with only its own corner loaded
Netlist         gate-level Verilog after routing
SPEF            parasitics of the flow's own extraction with nominal rules
SDC             constraints for the functional mode and the scan shift mode
==============  ====================================================================

Each corner's timing model is written alone because, with several corners
loaded, the fast model takes the slow corner's clock-to-output delays and
hides hold misses at the chip level. The models of run flow_6 give
apb_prdata[0] a clock-to-output delay of 4.03 ns at ss and 1.51 ns at ff.

9 Known limits
==============

* The SRAM macro has a typical-only timing view (tt, 1.8 V, 25 C). Its delays
  and checks are derated by 10% at every corner. Every timing figure that
  involves an SRAM pin, the buffer read half cycle in particular, is
  therefore an estimate.
* The IR drop counts each SRAM at 5 mW, which is an estimate as well.
* The block's Liberty views are generated from its own timing at ss, tt and
  ff, and inherit the estimate on SRAM paths.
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
