=====================================
Riverton-D2D Interface Specification
=====================================

1 Overview
==========

``riverton_d2d`` has four groups of ports. A 64-bit PHY interface sends on
clk_ltx and receives on clk_lrx, a 32-bit valid and ready fabric stream in
each direction runs on clk_core, and an APB4 completer on clk_apb carries the
registers and the interrupt. Clock, reset and scan ports complete the set.
The flit format, codes and protocol rules are those of the Specification,
sections 4 and 5, and the stop, restart and reset sequences those of the
Stop and Restart Specification.

2 Ports
=======

2.1 Port list
-------------

Every port of the block is listed below. Budgets are given as in the
constraints. An input delay is the time after the clock edge at which the
input is valid, an output delay the time before the next clock edge at which
the output must be valid.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 22 38

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Description
   * - clk_core
     - 1
     - in
     -
     - 13.333 ns period
     - Core clock, 75 MHz, from the fabric PLL
   * - clk_ltx
     - 1
     - in
     -
     - 20.0 ns period
     - Link transmit clock, 50 MHz, from the link PLL
   * - clk_lrx
     - 1
     - in
     -
     - 19.994 ns period
     - Link receive clock, 50 MHz plus or minus 300 ppm, forwarded by the
       partner through the PHY. Stops when the partner sleeps.
   * - clk_apb
     - 1
     - in
     -
     - 40.0 ns period
     - APB clock, 25 MHz, from the system controller. Never stops.
   * - rst_n
     - 1
     - in
     - async
     - 100 ns minimum pulse, and longer than the link flight time
     - Block reset, active low. Asserts asynchronously everywhere.
   * - test_mode
     - 1
     - in
     - static
     -
     - 1 in scan shift. Holds every domain reset inactive.
   * - scan_en
     - 1
     - in
     - clk_scan
     -
     - 1 in scan shift. Selects the scan path and holds every clock gate
       open.
   * - scan_in
     - 8
     - in
     - clk_scan
     -
     - Scan chain inputs, chain i on bit i
   * - scan_out
     - 8
     - out
     - clk_scan
     -
     - Scan chain outputs, chain i on bit i
   * - phy_tx_data
     - 64
     - out
     - clk_ltx
     - 8.0 ns setup, 1.0 ns hold at the pin
     - Transmit beat. 0 while phy_tx_valid is 0.
   * - phy_tx_start
     - 1
     - out
     - clk_ltx
     - 8.0 ns setup, 1.0 ns hold at the pin
     - 1 on beat 0 of a flit
   * - phy_tx_valid
     - 1
     - out
     - clk_ltx
     - 8.0 ns setup, 1.0 ns hold at the pin
     - 1 on every beat of every flit
   * - phy_rx_data
     - 64
     - in
     - clk_lrx
     - valid 1.0 to 9.0 ns after the pin edge
     - Receive beat
   * - phy_rx_start
     - 1
     - in
     - clk_lrx
     - valid 1.0 to 9.0 ns after the pin edge
     - 1 on beat 0 of a flit
   * - phy_rx_valid
     - 1
     - in
     - clk_lrx
     - valid 1.0 to 9.0 ns after the pin edge
     - 1 on every beat of a flit. 0 while the PHY receiver is not locked.
   * - fab_in_data
     - 32
     - in
     - clk_core
     - 6.0 ns input delay
     - Fabric word to send
   * - fab_in_valid
     - 1
     - in
     - clk_core
     - 6.0 ns input delay
     - fab_in_data holds a word
   * - fab_in_ready
     - 1
     - out
     - clk_core
     - 6.0 ns output delay
     - The block takes the word at this edge
   * - fab_out_data
     - 32
     - out
     - clk_core
     - 6.0 ns output delay
     - Fabric word received
   * - fab_out_valid
     - 1
     - out
     - clk_core
     - 6.0 ns output delay
     - fab_out_data holds a word
   * - fab_out_ready
     - 1
     - in
     - clk_core
     - 6.0 ns input delay
     - The fabric takes the word at this edge
   * - apb_paddr
     - 12
     - in
     - clk_apb
     - 20 ns input delay
     - Byte address. Bits 1:0 are ignored.
   * - apb_psel
     - 1
     - in
     - clk_apb
     - 20 ns input delay
     - Select
   * - apb_penable
     - 1
     - in
     - clk_apb
     - 20 ns input delay
     - Access phase
   * - apb_pwrite
     - 1
     - in
     - clk_apb
     - 20 ns input delay
     - 1 for a write
   * - apb_pwdata
     - 32
     - in
     - clk_apb
     - 20 ns input delay
     - Write data
   * - apb_pstrb
     - 4
     - in
     - clk_apb
     - 20 ns input delay
     - Write byte strobes
   * - apb_pprot
     - 3
     - in
     - clk_apb
     - 20 ns input delay
     - Protection type. Ignored.
   * - apb_prdata
     - 32
     - out
     - clk_apb
     - 20 ns output delay
     - Read data
   * - apb_pready
     - 1
     - out
     - clk_apb
     - 20 ns output delay
     - Always 1
   * - apb_pslverr
     - 1
     - out
     - clk_apb
     - 20 ns output delay
     - Error response (section 5.1)
   * - apb_irq
     - 1
     - out
     - clk_apb
     - 20 ns output delay
     - Interrupt, active high, level

The PHY budgets are met at the pins against the clock at its pin. The fabric
and APB budgets are met against the mean clock arrival at the port
registers. No output port depends combinationally on an input port.

3 PHY
=====

3.1 Transmit
------------

phy_tx_data, phy_tx_start and phy_tx_valid are driven from flip-flops on
clk_ltx. At the pins each changes no earlier than 1.0 ns and settles no later
than 12.0 ns after the rising edge of clk_ltx at its pin.

A flit is three consecutive beats in the order of the Specification,
section 4.1, with phy_tx_start = 1 on beat 0 only and phy_tx_valid = 1 on all
three. Flits are sent back to back, idle flits included, while the ltx domain
runs (its run enable is 1, section 6.4) and CONTROL.enable is 1. While either
is 0, phy_tx_valid, phy_tx_start and phy_tx_data are 0.

The framer chooses the next flit at the cycle in which beat 0 of the current
flit is on the pins, and sends it 3 cycles later. When CONTROL.enable falls
or a stop is requested, no further flit is chosen, and the flit on the pins
and every flit already chosen are completed before the outputs fall to 0.
When run falls (a forced stop), the flit on the pins is completed, and a
flit that was chosen but not yet launched is not sent. The forced reset that
follows clears the sent bitmap, so that flit is resent. A domain reset
asserts at least two clk_apb cycles after run falls, when the flit on the
pins is complete. ``rst_n`` cuts a flit in progress, and all three outputs
are 0 from the reset on. A cut flit is never followed by the rest of its
beats.

A replay read that is uncorrectable, carries a tag mismatch or is missing is
sent with its CRC inverted, so that the partner drops the flit and asks for
it again.

3.2 Receive
-----------

phy_rx_data, phy_rx_start and phy_rx_valid are registered on clk_lrx as
they enter the block. A flit is received as three consecutive beats with
phy_rx_valid = 1, the first with phy_rx_start = 1. The following rules
apply.

* phy_rx_start = 1 in the middle of a flit discards the partial flit and
  starts a new one with this beat.
* phy_rx_valid = 0 in the middle of a flit discards the partial flit.
* A beat with phy_rx_valid = 1 and phy_rx_start = 0 outside a flit is
  ignored.
* While a stop of the lrx domain is requested, the flit in progress is
  completed and a phy_rx_start opens no new flit. A start beat that arrives
  while the stop is requested opens no flit after the restart either.
* Beats that arrive while the lrx domain's run enable is 0 (stopped, in
  reset or in the idle cycles after a reset) are ignored, and a flit that
  they began is discarded.

A flit whose CRC is wrong, or whose header has an uncorrectable error, is
bad. It is counted and otherwise ignored. A flit whose header had a single
error is corrected, counted in HEADER_CORRECTED and used.

A data flit is accepted only while the lrx domain runs, the receiver is
locked and partner_up is 1 (Specification, section 5.3). The ack and nak
fields of a good header are used only if its link_up bit is 1, the local
link_up is 1 and no partner restart has been detected since the last block
reset. A cumulative acknowledgment is taken only if it moves forward
(Specification, section 5.4). A received NAK that finds the four-entry NAK
FIFO full is dropped and counted in NAKS_DROPPED, and the receiver's NAK
retry or the replay timer recovers the flit.

3.3 Link bring-up
-----------------

After ``rst_n`` or a link reset the link comes up without software action,
because CONTROL.enable resets to 1. The rules are those of the
Specification, section 5.6.

1. The framer sends idle flits with link_up = 0. In each of them ack[0] is
   the heard bit, 1 once a good header with link_up = 0 has been received
   since the block reset. The other ack bits are 0, and nak is 0.
2. The receiver locks after 4 consecutive good flits, and STATUS.rx_locked
   is set. Until link_up is set, only headers with link_up = 0 are
   believed, and no acknowledgment, NAK or data is taken.
3. link_up is set in STATUS by a good header with link_up = 0 and heard =
   1, or with link_up = 1 after one with link_up = 0. After its
   synchronization into clk_ltx it is sent in every header.
4. When a good header from the partner has link_up = 1 while the local
   link_up is 1, partner_up is set.
5. Data flits are sent while CONTROL.enable, link_up, rx_locked and
   partner_up are all 1, and received while rx_locked and partner_up are 1.

The receiver loses lock after 4 consecutive bad flits or at an lrx domain
reset, and relocks after 4 consecutive good flits. Beats that do not arrive
(phy_rx_valid = 0) and flits that are cut (section 3.2) count neither way.
link_up stays set until a block reset. partner_up is not cleared by a loss
of lock or an lrx domain reset, only by a block reset and by a partner
restart, after which it stays 0 until the next block reset.

A partner restart is detected on a good header with link_up = 0 while the
local link_up is 1, if partner_up is 1 or the header's heard bit is 0. From
the detection until its link reset the end sends idle flits with link_up =
0 and heard = 0 and drops every flit that it receives.

4 Fabric
========

A word moves at each rising edge of clk_core at which valid and ready are
both 1. The fabric ports follow these rules.

* fab_in_ready does not depend on fab_in_valid, and fab_out_valid does not
  depend on fab_out_ready.
* The block takes one word per core cycle while fab_in_ready is 1. The
  fabric may change or withdraw fab_in_data and fab_in_valid at any edge.
* fab_in_ready is 0 while the core domain's run enable is 0 or a core stop
  is requested, and while the packer holds 3 words and its output register
  still waits for a full replay buffer.
* Once fab_out_valid is 1, fab_out_valid and fab_out_data hold until the
  word is taken, unless the core domain's run enable falls (a forced stop).
  fab_out_valid is then 0 while run is 0.
* Words leave fab_out in the order in which the partner took them at its
  fab_in, and each word leaves at most once. Words are lost only at a
  partner restart and at a forced core reset (section 6.4).

A partial flit is sent when the fabric has offered no word for FLUSH_CYCLES
core cycles, or on a core stop. With FLUSH_CYCLES = 0 it is sent only on a
stop. A reorder read that is uncorrectable or carries a tag mismatch is
delivered as read, and counted in REORDER_UNCORRECTABLE.

5 APB
=====

5.1 Protocol
------------

The APB port is an APB4 completer with a 12-bit byte address. Registers are
32 bits wide and word aligned. The following rules apply.

* apb_pready is always 1, so every access completes in its access phase
  with no wait state.
* apb_prdata and apb_pslverr are registered at the end of the setup phase,
  so a read returns the register's value in the setup cycle.
* A write takes effect at the end of the access phase.
* apb_pslverr is 1 for an access to an unmapped address and for a write to a
  read-only register. Such a write changes nothing.
* Around ``rst_n`` every access is refused with apb_pslverr = 1 (section
  6.4).
* apb_pstrb is honoured on every register that takes writes. A byte whose
  strobe is 0 is neither written nor acted on. The fields that each strobe
  covers are given with each register.
* A read of a write-only register returns 0 without an error.
* Reserved bits read 0 and ignore writes.
* apb_paddr[1:0] and apb_pprot are ignored.
* apb_irq is 1 while CONTROL.irq_enable is 1 and any bit of IRQ_STATUS is 1.
  It is driven from a flip-flop and follows IRQ_STATUS one clk_apb cycle
  later.

5.2 Register map
----------------

The registers are listed below. Access is RW (read and write), RO (read
only), WO (write only) or W1C (write 1 to clear).

===========  =======================  ======  ============  =====================================
Offset       Name                     Access  Reset value   Description
===========  =======================  ======  ============  =====================================
0x000        ID                       RO      0x52443201    block identification
0x004        CONTROL                  RW      0x00000001    link enable, interrupt enable
0x008        DOMAIN_REQ               WO      0x00000000    stop, restart and reset requests
0x00C        DOMAIN_STATE             RO      0x00000000    state of each domain
0x010        STATUS                   RO      0x00000000    link state
0x014        IRQ_STATUS               W1C     0x00000000    interrupt causes
0x018        LINK_RESET               WO      0x00000000    link reset request
0x020        FLUSH_CYCLES             RW      0x00000040    partial flit flush time
0x024        REPLAY_TIMEOUT           RW      0x00000800    replay timer
0x028        NAK_RETRY                RW      0x00000400    NAK retry time
0x02C        SCRUB_INTERVAL           RW      0x00000100    scrub interval
0x030        STOP_TIMEOUT             RW      0x00000400    stop timeout
0x034        INJECT                   WO      0x00000000    error injection
0x038        COUNTER_CLEAR            WO      0x00000000    clears the counters
0x040        CRC_ERRORS               RO      0x00000000    counter
0x044        HEADER_CORRECTED         RO      0x00000000    counter
0x048        HEADER_UNCORRECTABLE     RO      0x00000000    counter
0x04C        REPLAY_CORRECTED         RO      0x00000000    counter
0x050        REPLAY_UNCORRECTABLE     RO      0x00000000    counter
0x054        REORDER_CORRECTED        RO      0x00000000    counter
0x058        REORDER_UNCORRECTABLE    RO      0x00000000    counter
0x05C        SENT_DISAGREE            RO      0x00000000    counter
0x060        RECEIVED_DISAGREE        RO      0x00000000    counter
0x064        DUPLICATES               RO      0x00000000    counter
0x068        NAKS_SENT                RO      0x00000000    counter
0x06C        NAKS_RECEIVED            RO      0x00000000    counter
0x070        RESENDS                  RO      0x00000000    counter
0x074        TIMEOUTS                 RO      0x00000000    counter
0x078        OUTSTANDING              RO      0x00000000    flits lost at partner restarts
0x07C        NAKS_STALE               RO      0x00000000    counter
0x080        NAKS_DROPPED             RO      0x00000000    counter
===========  =======================  ======  ============  =====================================

Every other offset, 0x01C and 0x03C included, is unmapped. Every register is
reset by ``rst_n`` alone. A link reset and a domain reset keep every register
value.

5.3 ID
------

ID reads 0x52443201.

5.4 CONTROL
-----------

CONTROL holds the two enables below. Both are written with strobe 0.

=====  ============  ===========  =============================================================
Bits   Field         Reset value  Function
=====  ============  ===========  =============================================================
0      enable        1            1 lets the link send flits (section 3.1) and data (3.3)
1      irq_enable    0            1 lets IRQ_STATUS drive apb_irq
31:2   reserved      0
=====  ============  ===========  =============================================================

enable reaches the ltx domain through the configuration handshake
(section 5.10).

5.5 DOMAIN_REQ
--------------

DOMAIN_REQ takes one request byte for each stoppable domain, in the fields
below. Each byte is written with its own strobe.

=====  ============  =========  ================================================
Bits   Field         Strobe     Domain
=====  ============  =========  ================================================
3:0    core          0          core
11:8   ltx           1          ltx
19:16  lrx           2          lrx
=====  ============  =========  ================================================

Bits 7:4, 15:12 and 31:20 are ignored. Each 4-bit field holds the request
bits below.

=====  ================  ============================================================
Bit    Request           Action
=====  ================  ============================================================
0      stop              stop the domain
1      restart           restart a stopped domain
2      reset_restart     stop if running, reset, then restart
3      reset_stay        stop if running, reset, then stay stopped
=====  ================  ============================================================

A field of 0 makes no request. When a field holds several bits, one
request is carried out and the others are discarded. reset_stay goes before
reset_restart, reset_restart before stop, and stop before restart. A field
of stop and restart therefore stops a running domain and leaves a stopped
one stopped. The Stop and Restart Specification, section 3, gives the
states in which a request is taken, and section 6.7 below gives the outcome
when a request meets one in progress.

5.6 DOMAIN_STATE
----------------

DOMAIN_STATE shows the sequencers in the fields below.

======  ==================  ===========================================================
Bits    Field               Meaning
======  ==================  ===========================================================
1:0     core                0 running, 1 stopping, 2 stopped, 3 resetting
3:2     ltx                 as core
5:4     lrx                 as core
7:6     reserved
8       clk_lrx_lost        1 while the clk_lrx monitor reports the clock lost
9       link_reset_active   1 from a LINK_RESET write until the link reset is released
10      core_pending        1 while a core request waits to be taken
11      ltx_pending         1 while an ltx request waits to be taken
12      lrx_pending         1 while an lrx request waits to be taken
31:13   reserved
======  ==================  ===========================================================

The reset value is 0. The states are defined in the Stop and Restart
Specification, section 3.1.

5.7 STATUS
----------

STATUS shows the link state in the fields below. Bits 2:0 are synchronized
from the lrx domain and lag it by 2 to 3 clk_apb cycles.

=====  ================  ===================================================================
Bits   Field             Meaning
=====  ================  ===================================================================
0      link_up           local link-state bit, set as in section 3.3 and cleared by a
                         block reset
1      rx_locked         the receiver is locked
2      partner_up        the last good header from the partner had link_up = 1, and no
                         partner restart has been seen since the last block reset
3      partner_restart   a copy of IRQ_STATUS bit 0
31:4   reserved
=====  ================  ===================================================================

5.8 IRQ_STATUS
--------------

IRQ_STATUS holds the interrupt causes below. Each bit is set by its event
and cleared by writing 1 to it with strobe 0.

=====  ================  ==================================================================
Bits   Field             Set by
=====  ================  ==================================================================
0      partner_restart   detection of a partner restart
1      clk_lrx_lost      the clk_lrx monitor declaring the clock lost
2      uncorrectable     an uncorrectable error or tag mismatch found in the replay or
                         reorder buffer by a port 1 read or a scrub read
3      stop_timeout      a stop that timed out and was forced
31:4   reserved
=====  ================  ==================================================================

Bit 2 reports damage to a stored entry only. An uncorrectable received
header is a routine link error, which the resend of its flit recovers. It
is counted in HEADER_UNCORRECTABLE and sets no bit of IRQ_STATUS.

5.9 LINK_RESET
--------------

Writing 1 to bit 0 of LINK_RESET with strobe 0 requests a link reset (Stop
and Restart Specification, section 6). Writing 0 does nothing. Bits 31:1 are
reserved.

A partner restart is recovered by a link reset of the end that detected it
only (Specification, section 5.6). The link reset, like ``rst_n``, must last
longer than the link flight time through both PHYs and the wires. The block
resets of a link reset are held for 256 clk_apb cycles (10.24 us), the
default of the ``domain_control`` parameter ``LINK_RESET_CYCLES``. The chip
integration sets a longer value if its flight time requires.

5.10 Configuration registers
----------------------------

The five configuration registers each hold a 16-bit value in bits 15:0,
written with strobes 0 and 1. Bits 31:16 are reserved. Their values reach
the domain that uses them as held data qualified by a request and
acknowledge handshake, which repeats continuously, so each domain's copy
follows the register within one handshake (about 3 cycles of each clock).
The domains' copies are cleared to the reset values by ``rst_n`` alone and
are kept over domain and link resets.

===================  ============  ============  ===================================================
Register             Domain        Reset value   Function
===================  ============  ============  ===================================================
FLUSH_CYCLES         core          64            idle core cycles before a partial flit is sent,
                                                 0 for a flush only on a stop
REPLAY_TIMEOUT       ltx           2048          ltx cycles without progress of ack_base before
                                                 ack_base is resent, 0 for off
NAK_RETRY            lrx           1024          lrx cycles without progress of the head before
                                                 the head is NAKed again, 0 for off
SCRUB_INTERVAL       core, lrx     256           port 0 cycles between scrub reads, 0 for off
STOP_TIMEOUT         apb           1024          apb cycles before a stop is forced, 0 to force
                                                 every stop at once
===================  ============  ============  ===================================================

5.11 INJECT
-----------

A write to INJECT with go = 1 sends one error injection to the domain of its
target, in the fields below.

=====  ============  ======  ======================================================================
Bits   Field         Strobe  Function
=====  ============  ======  ======================================================================
2:0    target        0       1 replay entry, 2 reorder entry, 3 sent bitmap copy, 4 received
                             bitmap copy, 5 transmit tracker pointer copy, 6 receive tracker
                             pointer copy, 7 received header. 0 does nothing.
7:3    reserved
15:8   index         1       bit or position, as below
16     go            2       1 sends the injection
31:17  reserved
=====  ============  ======  ======================================================================

The target and index written in the same access are used. A field whose
strobe is 0 keeps the value of the last write, and that value is used. The
targets act as follows.

======  ===========================================================================================
Target  Effect
======  ===========================================================================================
1, 2    flips entry bit ``index`` (0 to 159) of the next entry written to the buffer, a single-bit
        error that the next read or scrub corrects. A second injection for the same buffer before
        that entry is written replaces the first.
3, 4    flips position ``index`` (0 to W-1, at most 255) of bitmap copy b, which the vote masks and
        the next write repairs
5       flips bit index[3:0] (0 to 9) of copy b of ack_base (index[4] = 0) or next_new
        (index[4] = 1) in the transmit tracker
6       flips bit index[3:0] (0 to 9) of copy b of the head (index[4] = 0) or highest_seen
        (index[4] = 1) in the receive tracker
7       flips bit index[4:0] of the next received header after its CRC check, which tests the
        header code alone
======  ===========================================================================================

5.12 COUNTER_CLEAR
------------------

Writing 1 to bit 0 of COUNTER_CLEAR with strobe 0 clears every counter from
CRC_ERRORS to TIMEOUTS, NAKS_STALE and NAKS_DROPPED. Writing 0 does nothing.
Bits 31:1 are reserved. OUTSTANDING is not cleared.

5.13 Counters
-------------

Each counter holds a 16-bit count in bits 15:0 that saturates at 0xFFFF, and
bits 31:16 read 0. Each counts the events below. An event is counted only if
its domain was running when it occurred, and reaches the counter through an
event synchronizer within 6 clk_apb cycles of an isolated event. Events that
come faster than one per 3 or 4 source cycles wait in the synchronizer,
which holds up to 15 and drops any beyond. A counter with two sources
may count two events in one cycle.

=======================  ==================================================================
Counter                  Event
=======================  ==================================================================
CRC_ERRORS               a received flit with a wrong CRC
HEADER_CORRECTED         a received header with a corrected single error
HEADER_UNCORRECTABLE     a received header with an uncorrectable error
REPLAY_CORRECTED         a corrected single error in a replay read or scrub read
REPLAY_UNCORRECTABLE     an uncorrectable error or tag mismatch in a replay read or scrub
                         read
REORDER_CORRECTED        a corrected single error in a reorder read or scrub read
REORDER_UNCORRECTABLE    an uncorrectable error or tag mismatch in a reorder read or scrub
                         read
SENT_DISAGREE            a disagreement between copies of transmit tracker state
RECEIVED_DISAGREE        a disagreement between copies of receive tracker state
DUPLICATES               a good data flit dropped as a duplicate or out of the window
NAKS_SENT                a NAK sent in a header
NAKS_RECEIVED            a NAK received in a trusted header, also one that NAKS_DROPPED
                         counts
RESENDS                  a flit resent
TIMEOUTS                 an expiry of the replay timer, also one that finds the bit of
                         ack_base already clear or comes while no data flit may be sent
NAKS_STALE               a received NAK for a flit outside [ack_base, next_new), ignored
NAKS_DROPPED             a received NAK dropped because the NAK FIFO was full
=======================  ==================================================================

HEADER_CORRECTED and HEADER_UNCORRECTABLE count the header of every received
flit, also one whose CRC is wrong.

OUTSTANDING holds the flits lost at partner restarts in bits 15:0, saturating
at 0xFFFF. At each detection the ltx domain captures the flits written to the
replay buffer and not acknowledged (write pointer - ack_base, 0 to 512), and
the count is added to OUTSTANDING. It is cleared by ``rst_n`` alone. Words
that the packer holds at the link reset, and flits written after the
detection, are lost too but not counted.

6 Requests that meet
====================

This section gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

6.1 Buffer scrub against port reads and writes
----------------------------------------------

* Port 0 write against scrub. A port 0 write and a scrub access never share
  a cycle. The write has priority, and the scrub read or write-back waits
  for the next cycle without a write.
* Port 0 write to the scrubbed entry. If port 0 writes the entry after its
  scrub read and before its write-back, the write-back is cancelled and the
  new data stands.
* Entry leaving the live range. If the free pointer (replay) or the release
  pointer (reorder) passes the entry after its scrub read, the write-back is
  cancelled. The live range is [free pointer, write pointer) in the replay
  buffer and [release pointer, head) in the reorder buffer.
* Write-back against port 1 reads. A write-back happens only while the
  reading domain grants the scrub lock. The grant is given when no port 1
  read is in flight. While the lock is requested or granted, the buffer
  takes no port 1 read of any entry, not only of the locked one. A replay
  flit slot that falls in that time is sent as an idle flit, and reorder
  delivery pauses.
* Scrub read against port 1 read. They may overlap, because reads do not
  disturb each other.
* clk_lrx loss during a reorder lock. The lock lapses, because the core side
  ignores the request while the clock is lost. The lrx domain is in reset
  until the clock returns, so the pending write-back never happens.

6.2 Resend against new flit
---------------------------

* In each flit slot a resend goes before a new flit, and a new flit before
  an idle flit. A new flit that loses its slot to a resend is taken in a
  later slot with the same sequence number.
* A NAK and the replay timer that ask for the same flit in one cycle clear
  the same bit, and the flit is resent once.
* A take of a flit (which sets its bit) and a NAK of the same flit (which
  clears it) in the same cycle leave the bit set. The flit being sent then
  answers the NAK.
* A take of a flit and the acknowledgment walk passing it in the same cycle
  leave the bit clear, because the flit is acknowledged.
* An acknowledgment beyond next_new moves ack_base past it, and next_new
  follows ack_base. The flits in between are not sent again.
* A NAK for a flit outside [ack_base, next_new), for example one that the
  acknowledgment has passed, is stale. It is dropped and counted in
  NAKS_STALE.

6.3 Stop request against traffic
--------------------------------

The sequencer takes a stop in the clk_apb cycle after the DOMAIN_REQ write
when the domain is RUNNING, and the stop reaches the domain 2 to 3 cycles of
its clock later. The outcomes at the ports are as follows.

* Core stop. fab_in_ready falls in the cycle in which the stop reaches the
  domain, and a word offered from then on is not taken. Every word already
  taken is flushed into a flit. The words of the flit in delivery are
  offered until the fabric takes them, and a flit read ahead waits for the
  restart.
* ltx stop. No flit is chosen after the stop reaches the domain. The flits
  already chosen are completed, and then the PHY outputs are 0.
* lrx stop. The flit being received is completed and checked, and no new
  flit is opened. Beats that arrive while the domain is stopped are ignored.
  The partner resends the flits that were lost.
* A stop that times out is forced. The gates close where the domain is,
  fab_in_ready and fab_out_valid are 0 from that cycle, and a forced reset
  follows (section 6.4).

6.4 Reset against an access
---------------------------

No port accepts a transfer while the logic behind it is in reset. The core,
ltx and lrx domains also keep their run enables low for 4 cycles of their
clocks after their resets end (Stop and Restart Specification, section 5.5),
and the apb domain refuses accesses for 3 clk_apb cycles after its reset is
released. The outcomes are listed below.

=========================  ===============================================================
Reset                      Outcome at the ports
=========================  ===============================================================
core domain                fab_in_ready = 0 and fab_out_valid = 0
ltx domain                 phy_tx_valid, phy_tx_start and phy_tx_data are 0
lrx domain                 phy_rx beats are ignored
rst_n (apb domain)         every access completes with apb_pready = 1 and apb_pslverr =
                           1, a read returns 0 and a write is ignored. apb_irq is 0.
=========================  ===============================================================

The apb domain's reset is asserted by ``rst_n`` and released by its voted
synchronizer at the second rising edge of clk_apb after ``rst_n`` rises. An
access that completes at the fifth rising edge of clk_apb after ``rst_n``
rises, or earlier, is therefore refused, and an access that completes at the
sixth edge or later is served.

A forced core reset keeps the words that the packer holds and drops only the
words of the flit in delivery that the fabric has not taken. A flit is
released when its first word is taken, so the unpacker resumes with the next
flit, and no word is duplicated. An APB write to a configuration register
while the target domain is in reset is taken by the APB domain and reaches
the domain when its configuration handshake next completes. An INJECT write
while the target domain is in reset or stopped is held and reaches the
domain once its run enable is 1 again.

6.5 APB write against the register's own update
-----------------------------------------------

* IRQ_STATUS. When an event sets a bit in the same cycle as a write of 1
  clears it, the bit stays set.
* STATUS.partner_restart is a copy of IRQ_STATUS bit 0 and follows it.
* Configuration registers. A write takes effect in the APB register at
  once. The handshake in flight completes with the earlier value, and the
  next handshake sends the new one, so the last write wins and the domain
  may use the earlier value for a few cycles first.
* CONTROL has no hardware update. DOMAIN_STATE, STATUS, the counters and
  OUTSTANDING are read only, so no write meets their updates.
* OUTSTANDING against a read. OUTSTANDING is captured in the ltx domain and
  crosses separately from the interrupt. It is updated within 9 clk_apb
  cycles of IRQ_STATUS.partner_restart being set, so software reads it no
  earlier than that.

6.6 COUNTER_CLEAR against an event
----------------------------------

An event that reaches a counter in the same clk_apb cycle as a COUNTER_CLEAR
write is dropped, and the counter reads 0. An event that occurred in its
domain before the write but reaches the counter after it is counted after
the clear.

6.7 DOMAIN_REQ against a request in progress
--------------------------------------------

* A new non-zero request for a domain replaces its pending request, so the
  last write wins. A field of 0 leaves the pending request alone.
* A request written while its domain is STARTING, STOPPING, GATING,
  RESETTING or RELEASING is kept and taken when the domain reaches RUNNING
  or STOPPED. A restart written during a stop is therefore carried out once
  the domain has stopped.
* A request written while a link reset is pending or active is kept and
  taken after the link reset, except a request for lrx while clk_lrx is
  lost, which is taken at once as below.
* A request written while clk_lrx is lost is taken at once for lrx. It
  only chooses whether lrx restarts or stays stopped after the clock
  returns. lrx stays stopped if the bit carried out (section 5.5) is stop
  or reset_stay, and restarts if it is restart or reset_restart.
* A request for ltx or lrx written while the core domain is stopping, or in
  the cycle in which core takes a stop or reset request, is kept and taken
  once core reaches RESETTING or STOPPED. Core then stops first, while the
  link still drains the replay buffer.
* A request that does not apply to the state that takes it (restart while
  RUNNING, stop while STOPPED, restart with the stop bit while STOPPED) is
  taken and discarded.
* A LINK_RESET write while a link reset is pending or active is ignored.
* A LINK_RESET written while a domain is in a transient state waits until
  every domain is RUNNING, STOPPED, RESETTING or LOST, and then takes
  precedence over pending DOMAIN_REQ requests.

Software reads DOMAIN_STATE to see that a request was taken and completed.
