===========================
Riverton-D2D Specification
===========================

1 Design
========

Riverton-D2D is a radiation-tolerant link adapter between a 32-bit on-die
fabric and a 64-bit parallel chiplet PHY. It is one flat hard block,
``riverton_d2d``, in sky130hd. The sensor-processing die of a multi-chip
module carries two of them, one for each neighbouring die.

The transmit path packs fabric words into flits of 192 bits and sends each
flit as three 64-bit beats. Every payload is kept in a replay buffer until
the partner acknowledges it. The receive path checks each flit, stores good
flits in a reorder buffer by sequence number and releases their words to the
fabric in order. Lost or damaged flits are recovered by selective repeat. A
triplicated, bit-voted tracker keeps a sent bitmap and a received bitmap over
the tracked window, coalesces acknowledgments and chooses resends. Both
buffers are protected by SEC-DED codes and scrubbed. An APB4 port carries
configuration, stop, restart and reset requests, error injection and error
counters.

The main figures of the design are listed below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Tracked window W (``WINDOW``)          224 flits (192 to 320 allowed)
Sequence space                         1024 (10 bits)
Flit                                   32-bit header, 128-bit payload, CRC-32
PHY beats per flit                     3 of 64 bits
Link throughput                        one flit per three link cycles
Fabric throughput                      8 words per 9 core cycles
Replay buffer                          512 entries of 160 bits, five SRAMs
Reorder buffer                         512 entries of 160 bits, five SRAMs
Clock domains                          core, ltx, lrx, apb
Process and library                    sky130, sky130_fd_sc_hd
Planned size                           about 37,000 placed cells and ten SRAMs
=====================================  ==========================================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has four functional clocks, all asynchronous to each other. They
are listed below with the units that each one clocks.

==========  ============  =====================================  ==================================================
Clock       Period (ns)   Source                                 Contents
==========  ============  =====================================  ==================================================
clk_core    13.333        fabric PLL, 75 MHz                     fabric ports, packer, unpacker, replay write and
                                                                 scrub, reorder read
clk_ltx     20.0          link PLL, 50 MHz                       transmit framer, transmit tracker, replay read
clk_lrx     19.994        forwarded by the partner through the   receive deframer, receive tracker, reorder write
                          PHY, 50 MHz plus or minus 300 ppm      and scrub
clk_apb     40.0          system controller, 25 MHz              APB registers, counters, domain controller,
                                                                 clk_lrx monitor
==========  ============  =====================================  ==================================================

clk_lrx stops when the partner die sleeps. clk_apb never stops. In this
document the domains are named core, ltx, lrx and apb after their clocks, and
"link cycle" means one period of clk_ltx or clk_lrx.

2.2 Modes
---------

The block has two modes.

* In the functional mode (``func``) the four functional clocks run and
  ``test_mode`` and ``scan_en`` are 0.
* In the scan shift mode (``shift``) one test clock, ``clk_scan``, of 50 ns
  period is applied to all four clock pins by the chip's test controller.
  ``test_mode`` and ``scan_en`` are 1, every domain reset is held inactive by
  ``test_mode`` and every clock gate is held open by ``scan_en``.

The block contains no clock multiplexer. Section 14 describes the scan
chains.

2.3 Resets
----------

The block has one reset pin, ``rst_n``, active low and asynchronous. Each of
the four domains has its own domain reset, asserted asynchronously and
released through a voted synchronizer (``reset_sync_voted``). The voted
synchronizer holds three two-stage chains on the domain's ungated clock and a
majority vote of their outputs. All three chains are released by the same
edge, so the vote is monotonic and does not glitch.

Each stoppable domain also has a block reset (``block_reset_n``), driven by
``rst_n`` and by a link reset only. It clears the domain's crossing registers
(the Gray registers that the domain sends and the synchronizer stages that it
receives), the pointers that those Gray registers follow, and the link
state. A domain reset leaves them alone, so a neighbour never sees a pointer
torn or dropped to zero by a reset that it did not share. A third reset,
driven by ``rst_n`` alone, clears each domain's copies of the APB
configuration registers and the event crossings, which a link reset keeps.
Section 9 gives each reset's effect and minimum length.

3 Ports
=======

The ports are grouped by interface and placed on the edge that faces their
neighbour, as summarized below. The Interface Specification lists every port
with its width, direction, clock and budget.

===============  ================================  =====  ==========  ============================================
Group            Signals                           Edge   Clock       Budget
===============  ================================  =====  ==========  ============================================
PHY transmit     phy_tx_data[63:0], phy_tx_start,  north  clk_ltx     8.0 ns setup, 1.0 ns hold at the pin
                 phy_tx_valid
PHY receive      phy_rx_data[63:0], phy_rx_start,  north  clk_lrx     valid 1.0 to 9.0 ns after the pin edge
                 phy_rx_valid
Fabric in        fab_in_data[31:0], fab_in_valid,  south  clk_core    6.0 ns input and output delay
                 fab_in_ready
Fabric out       fab_out_data[31:0],               south  clk_core    6.0 ns input and output delay
                 fab_out_valid, fab_out_ready
APB4             apb_paddr[11:0], apb_psel, ...,   west   clk_apb     20 ns input and output delay
                 apb_irq
Clocks           clk_ltx, clk_lrx                  north
Clocks           clk_core                          south
Clocks           clk_apb                           west
Reset and test   rst_n, test_mode, scan_en,        west
                 scan_in[7:0], scan_out[7:0]
===============  ================================  =====  ==========  ============================================

The PHY ports are timed against the clock at the pin, because the PHY's
windows are given at the block edge and already allow the 3.0 ns insertion
delay of the link clocks. The fabric and APB ports are timed against the mean
clock arrival at the port registers, because the chip's clock tree is
balanced to the block's.

4 Flit format
=============

4.1 Beats
---------

A flit is three consecutive 64-bit beats with the header in the first. The
beats carry the fields below, where bit 0 is the least significant bit of
``phy_tx_data`` and ``phy_rx_data``.

======  ==================  ==================
Beat    Bits 63:32          Bits 31:0
======  ==================  ==================
0       payload[31:0]       header[31:0]
1       payload[95:64]      payload[63:32]
2       crc[31:0]           payload[127:96]
======  ==================  ==================

``phy_tx_start`` is 1 on beat 0 only. Flits are sent back to back, so a beat
0 follows every beat 2 while the transmit domain runs.

The payload carries up to four fabric words. Word i of a flit is
payload[32i+31:32i], in the order in which the words arrived at ``fab_in``.
Unused words are 0.

4.2 Header
----------

The header is the (32,26) SEC-DED codeword of 26 header data bits. The data
bits are assigned as follows.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
9:0        seq       sequence number of the flit
19:10      ack       cumulative acknowledgment (nak = 0) or the sequence number
                     of a missing flit (nak = 1). In a header with link_up = 0,
                     ack[0] is the heard bit (section 5.6).
20         kind      1 for a data flit, 0 for an idle flit
21         nak       1 when ack names a missing flit
24:22      words     number of valid payload words, 1 to 4 for data, 0 for idle
25         link_up   the sender's link-state bit (section 5.6)
=========  ========  ==========================================================

A cumulative acknowledgment a means that every flit before a has been
received and will not be asked for again.

4.3 SEC-DED codes
-----------------

One extended Hamming construction is used for the header, the payload and the
buffer control field. The three codes are listed below.

==========  ============  ================  =====================================
Code        Data bits     Codeword bits N   Use
==========  ============  ================  =====================================
(32,26)     26            32                flit header
(72,64)     64            72                each payload half in both buffers
(16,11)     11            16                control field of a buffer entry
==========  ============  ================  =====================================

For a codeword c[N-1:0], positions 1 to N-1 that are powers of two hold check
bits. The other positions hold the data bits in increasing order, data[0] at
position 3, data[1] at 5, data[2] at 6, data[3] at 7, data[4] at 9 and so on.
Check bit c[p] is the XOR of every c[q] with q in 1 to N-1, q not equal to p
and q AND p not zero. c[0] is the XOR of c[N-1:1], the overall parity.

The data bit positions of the three codes are as follows.

==========  =================================================================
Code        Data bit positions
==========  =================================================================
(32,26)     data[0] at 3, data[3:1] at 7:5, data[10:4] at 15:9,
            data[25:11] at 31:17
(72,64)     data[0] at 3, data[3:1] at 7:5, data[10:4] at 15:9,
            data[25:11] at 31:17, data[56:26] at 63:33, data[63:57] at 71:65
(16,11)     data[0] at 3, data[3:1] at 7:5, data[10:4] at 15:9
==========  =================================================================

The decoder forms the syndrome s as the XOR of every position q in 1 to N-1
with c[q] = 1, and the parity as the XOR of all N bits. The outcomes are
listed below.

=========  ============  =================================================
Parity     Syndrome      Outcome
=========  ============  =================================================
0          0             clean
1          any           single error at position s (c[0] when s = 0),
                         corrected
0          not 0         double error, uncorrectable
=========  ============  =================================================

The encoder (``secded_encoder``) and decoder (``secded_decoder``) are purely
combinational and parameterized by the data and codeword widths.

4.4 CRC-32
----------

The CRC is the IEEE 802.3 CRC-32 in its reflected form. It has the
polynomial 0x04C11DB7 (0xEDB88320 reflected), the initial value 0xFFFFFFFF and
the final XOR 0xFFFFFFFF. It covers 20 bytes, the header codeword first and
then the payload, each least significant byte first (header[7:0],
header[15:8], header[23:16], header[31:24], payload[7:0] up to
payload[127:120]). Each byte enters least significant bit first. The result
equals Python's ``zlib.crc32`` of those 20 bytes.

4.5 Idle flit
-------------

An idle flit has kind 0, words 0 and a payload of 0. Its seq field holds the
sender's next_new, which the idle flit does not consume. Its ack, nak and
link_up fields are filled as in any flit, so idle flits carry
acknowledgments, NAKs and the link state. Its CRC is computed as for a data
flit.

4.6 Examples
------------

The flits below are computed from the definitions above. The beats are given
as 64-bit hexadecimal values.

=================================  ==========  ==========  ==========  ====================  ====================  ====================
Flit                               Data bits   Header      CRC         Beat 0                Beat 1                Beat 2
=================================  ==========  ==========  ==========  ====================  ====================  ====================
idle, all fields 0                 0x0000000   0x00000000  0x0fd59b8d  0x0000000000000000    0x0000000000000000    0x0fd59b8d00000000
idle, link_up 1, seq 0, ack 0      0x2000000   0x80010116  0xe90c502c  0x0000000080010116    0x0000000000000000    0xe90c502c00000000
idle, link_up 1, seq 7, NAK of 3   0x2200c07   0x8803816c  0x080e5767  0x000000008803816c    0x0000000000000000    0x080e576700000000
data, seq 1, ack 5, 4 words,       0x3101401   0xc404801a  0x9f08bfce  0x03020100c404801a    0x0b0a090807060504    0x9f08bfce0f0e0d0c
payload bytes 0x00 to 0x0f
=================================  ==========  ==========  ==========  ====================  ====================  ====================

5 Protocol
==========

5.1 Sequence numbers
--------------------

Sequence numbers are 10 bits and are compared modulo 1024. "a is before b"
means that (b - a) mod 1024 is in 1 to 511. A range [a, b) holds the
sequence numbers from a up to but not including b, modulo 1024. After
``rst_n`` or a link reset the end that was reset starts at sequence 0.

5.2 Sender
----------

The transmit tracker (``tracker_tx``, ltx) keeps ack_base, next_new and the
sent bitmap over [ack_base, next_new).

1. The bit of a flit is set when the framer takes the flit for a slot, and
   cleared when a NAK or the replay timer asks for it again, or when
   ack_base passes it.
2. The next resend is the lowest clear bit in [ack_base, next_new).
3. In each flit slot the framer sends a resend if there is one, else a new
   flit if one is allowed, else an idle flit.
4. A new flit is allowed only if next_new differs from the replay write
   pointer, next_new - ack_base < W and data may be sent (section 5.6).
5. ack_base follows the partner's cumulative acknowledgment, one step per ltx
   cycle, up to the replay write pointer. When ack_base passes next_new,
   next_new follows it, and the flits in between are not sent again.
6. A NAK for s in [ack_base, next_new) clears the bit of s. Any other NAK is
   stale. It is ignored and counted in NAKS_STALE.
7. If ack_base has not moved for REPLAY_TIMEOUT ltx cycles while next_new
   differs from ack_base, the bit of ack_base is cleared (it is resent) and
   the timer restarts. A REPLAY_TIMEOUT of 0 turns the timer off.

The bitmap position of sequence s is (base_index + ((s - base_seq) mod 1024))
mod W, where base_seq and base_index move together and base_index wraps at W.
W need not be a power of two, so s mod W is never used.

5.3 Receiver
------------

The receive tracker (``tracker_rx``, lrx) keeps head, highest_seen and the
received bitmap over [head, head + W).

1. A good data flit (CRC good, header not uncorrectable) with seq in
   [head, head + W) whose bit is clear is accepted, while the receiver is
   locked and partner_up is 1. Its reorder write is made in the cycle after
   the check, and its bit is set in the cycle after the write, so the head
   never passes an entry that has not been written. The window is checked
   against the head of the cycle of acceptance.
2. The head advances over set bits, one per lrx cycle, and clears each bit
   that it passes.
3. Every other data flit received while the receiver is locked and
   partner_up is 1 is a duplicate or out of the window. It is dropped and
   counted. Data flits received at other times are dropped and not counted.
4. Idle flits are never written. Their ack, nak and link_up fields are used
   like those of any good flit.

5.4 NAKs and acknowledgments
----------------------------

The receiver asks for missing flits with NAKs and acknowledges received ones
cumulatively.

1. When a flit with seq s arrives and s is after highest_seen + 1, every s'
   in (highest_seen, s) gets one NAK. A walker visits the missing sequence
   numbers one per lrx cycle and queues a NAK for each whose bit is still
   clear into the four-entry NAK-to-send FIFO. The walker stalls while the
   FIFO is full, and gives way to the head NAK.
2. The head is NAKed when it stops on a clear bit with a set bit above it,
   once for each stop.
3. While the head stays stopped on a clear bit with a set bit above it, it
   is NAKed again every NAK_RETRY lrx cycles. A NAK_RETRY of 0 turns the
   retry off.
4. A NAK is carried in a header as nak = 1 with the missed sequence number in
   ack. At least every second flit carries the cumulative acknowledgment with
   nak = 0. A NAK whose flit lies before the acknowledgment when it leaves
   the NAK-to-send FIFO is dropped unsent.
5. The acknowledgment sent is the head as seen in the core domain, capped at
   release + 512 - W, where release is the reorder release pointer. It is
   walked one step per core cycle and sent to ltx as a Gray pointer.
6. The partner's cumulative acknowledgment is taken from good flits with
   nak = 0 and link_up = 1, and NAKs from good flits with nak = 1 and
   link_up = 1, only while the local link_up is 1 and until a partner
   restart. The acknowledgment target moves only
   forward, that is, a new value v replaces the old value u only if
   (v - u) mod 1024 is in 1 to 511.

The relay through the core domain means that nothing is acknowledged which a
receive-domain reset could forget. The cap means that every flit which the
partner may send after an acknowledgment maps to a reorder entry that has
been released. This holds only while the partner's window is at most this
end's W. Both ends of a link are built with the same ``WINDOW``.

5.5 Pointers between domains
----------------------------

Every register that crosses between domains in Gray code moves by at most
one step per cycle of its own clock. A value that can jump, such as the
partner's acknowledgment as decoded or the relayed acknowledgment after a
core stop, is walked one step per cycle toward its target, and only the
walked register is Gray coded. The Gray senders walk forward only, toward a
target that is ahead by 1 to 511, and stay still for a target behind them.
The walk keeps up with every real pointer, because no pointer moves more than
once per cycle.

5.6 Link bring-up and partner restart
-------------------------------------

The link is held on idle flits until both ends have heard each other, in the
manner of the link bring-up in the Detector readout controller. The rules
below are those that the message model checked (section 5.7, D1 to D7).

1. After a block reset the link-state bit link_up is 0, and the end sends
   headers with link_up = 0. In such a header ack[0] is the heard bit. It is
   1 when the sender has received a good header with link_up = 0 since its
   own block reset.
2. The receiver is locked after 4 consecutive good flits and loses lock after
   4 consecutive bad flits or at a receive-domain reset. The fourth good flit
   is accepted like any flit received while locked. Lock alone does not set
   link_up. Every good header counts for the heard bit, link_up, partner_up
   and a restart detection, whether or not the receiver is locked.
3. Until link_up is set, an end believes only headers with link_up = 0. It
   takes no acknowledgment, NAK or data before then, because any flit from
   the partner may be older than its own reset.
4. link_up is set by a good header with link_up = 0 and heard = 1, or by a
   good header with link_up = 1 received after a good header with link_up =
   0. It is cleared only by a block reset.
5. partner_up is set by a good header with link_up = 1 while the local
   link_up is 1. A loss of lock and an lrx domain reset keep it, with link_up
   and the partner restart state.
6. Data flits are sent only while CONTROL.enable is 1, the local link_up is
   1, the receiver is locked and partner_up is 1. At other times the framer
   sends idle flits (or nothing, when CONTROL.enable is 0) and takes no
   resend or new flit. The slot is decided two ltx cycles before the flit
   is launched. A flit chosen in that time before a partner restart
   detection leaves as an idle flit with seq = next_new, and its bit stays
   set. A flit chosen before a loss of lock or of partner_up is sent as it
   was chosen. Data flits are accepted only while the receiver is locked
   and partner_up is 1.
7. An end with link_up = 1 detects a partner restart on a good header with
   link_up = 0 if partner_up is 1 or the header's heard bit is 0. A header
   with link_up = 0 and heard = 1 before partner_up is set is the partner's
   bring-up and is ignored.
8. After the detection partner_up clears, STATUS.partner_restart and its
   interrupt are set, and the end sends only idle flits with link_up = 0 and
   heard = 0. It drops every flit that it receives and waits for a link
   reset.
9. The flits written to the replay buffer and not acknowledged at the
   detection (write pointer - ack_base) are lost with their words. Their
   count is added to the OUTSTANDING register at each detection.

A link reset (LINK_RESET register) resets the core, ltx and lrx domains with
their block resets, exactly like ``rst_n`` for those three domains, and keeps
the APB registers. A partner restart is recovered by a link reset of the end
that detected it. The end that restarted is already at sequence 0 and cannot
set link_up before that link reset, because it hears only link_up = 0 with
heard = 0 from the detecting end. A block reset or a link reset must last
longer than the link flight time (both PHYs and the wires), so that no flit
sent before an end's reset reaches it after the reset. The flight time is
not given in this specification and must be given by the chip integration.
The block resets of a link reset are held for ``LINK_RESET_CYCLES`` clk_apb
cycles, a parameter of ``domain_control`` whose default of 256 cycles
(10.24 us) is taken to exceed any flight time of a die-to-die link. The
chip integration holds ``rst_n`` for longer than the flight time.

A block reset during the bring-up can cause more than one detection and link
reset, as the testbench case model_cex_restart_during_bringup shows. The
words discarded by each are lost.

The RTL follows these rules. The faults of the earlier rules (Design
Review, findings R20 and R21) are reached by the testbench cases
model_cex_stale_header and model_cex_stopped_end_link_up.

5.7 Decisions from the protocol models
--------------------------------------

The protocol was model-checked in Murphi before the tracker RTL was written,
with one model of the messages and one of the tracker pipeline. The choices
that the models' writer had to make and what each model leaves out are
listed in the Protocol Models document, and every counterexample is a
testbench case (section 16.3).

The decisions that the models fixed are decisions of this specification.
They are listed below with the state of the RTL. A decision that the RTL
does not follow, in whole or in part, is open until the RTL is changed and
the matching testbench case passes.

.. list-table::
   :header-rows: 1
   :widths: 6 50 10 34

   * - Item
     - Decision
     - RTL follows
     - Status
   * - D1
     - A header with link_up = 0 carries the heard bit in ack[0].
     - yes
     - The other ack bits are 0 and no NAK is sent in such a header.
   * - D2
     - After a block reset an end believes only headers with link_up = 0
       until it sets link_up, and takes no acknowledgment, NAK or data
       before then. Lock alone does not set link_up.
     - yes
     -
   * - D3
     - link_up is set by a header with link_up = 0 and heard = 1, or by a
       header with link_up = 1 after one with link_up = 0.
     - yes
     -
   * - D4
     - With link_up = 1, a header with link_up = 0 is a partner restart if
       partner_up is 1 or its heard bit is 0. One with heard = 1 before
       partner_up is set is the partner's bring-up.
     - yes
     -
   * - D5
     - After a detection an end sends only idle flits with link_up = 0 and
       heard = 0, drops every flit and waits for a link reset.
     - yes
     - STATUS.link_up stays 1 until the link reset. Only the headers carry
       link_up = 0.
   * - D6
     - The link reset is applied to the end that detected the restart only.
     - yes
     -
   * - D7
     - A block reset or link reset lasts longer than the link flight time.
     - yes
     - The link reset is held for ``LINK_RESET_CYCLES`` clk_apb cycles
       (default 256, 10.24 us). ``rst_n`` is held by the chip integration.
   * - D8
     - A block reset during bring-up can cause more than one detection and
       link reset. The words discarded by each are lost and counted.
     - yes
     - OUTSTANDING adds, at each detection, the flits written to the replay
       buffer and not acknowledged. Words that the packer holds and flits
       written after the detection are not counted.
   * - D9
     - Acknowledgments and NAKs are taken only while link_up = 1 and only
       from headers with link_up = 1.
     - yes
     -
   * - D10
     - The decoded partner acknowledgment moves only forward, within half
       the sequence space.
     - yes
     -
   * - D11
     - After an ltx reset ack_base reloads from the published free pointer
       and next_new = min(write pointer, ack_base + W). When acknowledgments
       carry ack_base past next_new, next_new follows ack_base.
     - yes
     - ack_base does not pass the replay write pointer.
   * - D12
     - After an lrx reset the received bitmap is cleared, top = head and the
       decoded acknowledgment is kept. partner_up may be cleared.
     - yes
     - partner_up is kept.
   * - D13
     - A NAK outside [ack_base, next_new) is ignored and counted stale.
     - yes
     - Counted in NAKS_STALE.
   * - D14
     - A received NAK that finds its FIFO full is dropped and counted.
     - yes
     - Counted in NAKS_DROPPED.
   * - T1
     - At beat 2 the lowest clear bit in [ack_base, next_new) is registered
       as a resend candidate, else a new flit if allowed, from the bitmap of
       that cycle.
     - yes
     - The candidate is registered in every cycle, so at the decision it
       reflects the bitmap of the cycle before.
   * - T2
     - At the slot decision a resend candidate is taken only if it is still
       in [ack_base, next_new), and a new one only if next_new - ack_base <
       W. Otherwise the slot is idle.
     - yes
     -
   * - T3
     - The replay read address is captured at beat 1 and the data at the end
       of beat 1.
     - yes
     -
   * - T4
     - The published free pointer walks toward the lower of ack_base and the
       sequence of the read in flight.
     - yes
     -
   * - T5
     - One received NAK is taken per cycle and clears its bit if in range.
       The replay timer clears the bit of ack_base.
     - yes
     - The timer and the NAK have separate clear ports, so they meet without
       the model's stall.
   * - T6
     - ack_base moves one step per cycle toward the partner acknowledgment
       and clears the bit it leaves. next_new follows ack_base past it.
     - yes
     -
   * - T7
     - In one cycle the NAK or timer clear comes first, then the set of a
       take, then the walk's clear.
     - yes
     -
   * - R1
     - A flit is accepted when its sequence is in [head, head + W) for the
       head of the cycle and its bit is clear.
     - yes
     -
   * - R2
     - The reorder write is made one cycle after the check.
     - yes
     -
   * - R3
     - The received bit is set one cycle after the write.
     - yes
     - The gap NAK walker treats the flit being written as received.
   * - R4
     - The head moves one step per cycle over a set bit and clears it.
     - yes
     -
   * - R5
     - A gap NAK run pushes one NAK per cycle from top to the new flit,
       skips sequences below the head or received, and stalls on a full
       FIFO.
     - yes
     - The run leaves the head's own sequence to the head NAK.
   * - R6
     - The head NAK is raised once per stop and on the NAK retry, takes the
       FIFO before the gap run, and is dropped if the head moves first.
     - yes
     -

The testbench cases of the decisions are listed in the Protocol Models
document.

6 Triplication
==============

All tracker state is held in three copies and voted bit by bit. This covers
both bitmaps, ack_base, next_new, head, highest_seen, base_index, the replay
and NAK retry timers and the NAK generator's state. The next state is
computed once from the voted value and written to all three copies.

* ``voted_register`` holds the three copies of a pointer or counter. Its
  copies are named ``copy_a``, ``copy_b`` and ``copy_c``.
* ``voted_bitmap`` holds the three copies of a bitmap. An update writes the
  voted value into all three copies. The whole bitmap is refreshed, that is
  its voted value rewritten, every 64 cycles on the tick of the domain's
  refresh timer, so that an upset never lives long. Updates act only while
  the domain runs, and the refresh also while it is stopped. The bitmap's
  clock gate opens only for updates and the refresh. A disagreement is
  counted only while the domain runs.
* Each stoppable domain has one refresh timer, a voted 6-bit counter on the
  domain's root clock, which ticks every REFRESH_CYCLES (64) cycles while
  the domain is out of reset, whether it runs or is stopped.
* Each Gray pointer crosses as three copies. ``gray_pointer_send`` holds three
  copies of its Gray register, and ``gray_pointer_receive`` synchronizes each
  copy with its own two-stage chain and votes after the chains. The sender's
  copies are clocked only while the value walks toward its target and on
  the refresh tick of its domain, which rewrites them from the vote, so an
  upset copy lasts at most 64 cycles of the domain's clock, also in a
  stopped domain. The partner acknowledgment's sender in the deframer has
  its own gate on the root clock with the lrx refresh tick, so that it is
  refreshed while the partner sends no beats. A stopped clock (a lost
  clk_lrx) refreshes nothing.
* Each domain reset synchronizer holds three chains and a vote (section 2.3).

Disagreements between copies are counted in SENT_DISAGREE and
RECEIVED_DISAGREE. Every copy register carries a keep attribute and a distinct
name, because synthesis would otherwise merge registers with equal inputs. A
flow script counts 3W flip-flops in each bitmap of the synthesized netlist.
The INJECT register flips one bit of one copy to test the vote.

The triplicated resets follow the practice of the Front-end control module,
in which the controller that sequences several resets is itself triplicated.

7 Memories
==========

7.1 Buffers
-----------

Each buffer is five ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 by
416.54 um, 512 words of 32 bits) used in lockstep, behind the wrapper
``sram_512x32``. Port 0 reads and writes, port 1 only reads. Each buffer is
written in one domain and read in the other, as follows.

==========  ====================  ==============================  ==================================
Buffer      Instances             Port 0 (clock, use)             Port 1 (clock, use)
==========  ====================  ==============================  ==================================
replay      u_replay.bank[0:4]    clk_core, write and scrub       clk_ltx, read for send and resend
reorder     u_reorder.bank[0:4]   clk_lrx, write and scrub        clk_core, read for release
==========  ====================  ==============================  ==================================

A flit with sequence s lives at entry s[8:0].

7.2 Entry layout
----------------

An entry is 160 bits. Bank k (0 to 4) holds entry bits [32k+31:32k]. The
fields are as follows.

===========  =============================================================
Bits         Contents
===========  =============================================================
71:0         (72,64) codeword of payload[63:0]
143:72       (72,64) codeword of payload[127:64]
159:144      (16,11) codeword of the control field
===========  =============================================================

The 11-bit control field holds words - 1 in bits 1:0 and seq[9:1] in bits
10:2. seq[8:1] repeats the entry address and seq[9] tells the two flits that
share an entry apart. A read whose stored seq[9:1] differs from the expected
one reports a tag mismatch.

7.3 Read timing
---------------

Read data appears after the falling edge of the port clock and is registered
on the next rising edge, so a read gets half a cycle. A read accepted in
cycle n has its address captured at edge n+1 and its data captured at edge
n+2. The data is decoded combinationally from the capture register and is
valid in cycle n+2 together with its corrected, uncorrectable and tag
mismatch flags. The reader registers it.

Both buffers register the inputs of port 0 (select, write enable, address
and the data to be encoded) before the macros, because a scrub write-back
decodes and re-encodes an entry, which does not fit with the macro's setup in
one cycle. A write or scrub access taken in cycle n therefore reaches the
macros at edge n+2, and a scrub read is captured at edge n+3. A write once
taken is stored even across a stop. The replay buffer's stage is cleared by
the block reset alone, so its write is also stored across a core reset. The
reorder buffer's stage is cleared by the lrx domain reset, which drops a
pending received write or write-back. The received flit was not yet
acknowledged, and the partner resends it. The replay buffer's full flag and
the free pointer that its scrubber uses are registered once more, so they
lag the true free pointer by a cycle and the buffer may look full one cycle
longer, never shorter.

7.4 Entry ownership
-------------------

The two ports never meet on one entry.

* The reader reads only entries whose write pointer has crossed to its
  domain.
* The writer reuses an entry only after the reader's free pointer (replay) or
  release pointer (reorder) has crossed back.
* The free pointer that the replay read side publishes is the minimum of
  ack_base and the sequence of every port 1 read still in flight.

7.5 Scrubbing
-------------

Each buffer has a scrubber on port 0. Every SCRUB_INTERVAL cycles of the
port 0 clock it reads the next live entry, and SCRUB_INTERVAL = 0 turns it
off. The live entries are [free pointer, write pointer) in the replay buffer
and [release pointer, head) in the reorder buffer, as seen in the port 0
domain. A single error is corrected and written back. An uncorrectable error
or a tag mismatch is counted and raises the uncorrectable interrupt, and the
entry is left as it is. Port 0 writes go before scrub accesses.

A write-back and a read of one entry from different clocks would return
undefined data, so the write-back is made only under a lock that the reading
domain grants. The lock request and grant are levels, each crossing through
a two-stage synchronizer. The grant is given once no port 1 read is in
flight, and from the request until the grant falls the buffer takes no port
1 read. The write-back is cancelled if port 0 has written the entry since the
scrub read, or the entry has left the live range. A reorder lock lapses when
the clk_lrx monitor reports the clock lost, and the lrx domain is then held in
reset until the clock returns, so a lapsed lock never causes a late
write-back.

The scrub interval counter has a clock gate of its own, open while the
scrubber waits. The scrubber's gate opens only from the cycle in which a
scrub falls due until the scrub is finished.

Every read also corrects on the fly, so scrubbing only keeps errors from
accumulating. A replay read that is uncorrectable or carries a tag mismatch
is sent with its CRC inverted, so the partner drops the flit and asks for it
again. A reorder read that is uncorrectable or carries a tag mismatch is
delivered as read, counted and reported by the uncorrectable interrupt. A
double error in a replay entry is not recovered by a resend, because each
resend reads the same entry, so the head of the partner stops at that flit
until software applies a link reset. The INJECT register flips one bit of
the next entry written, to test the codes and the scrubbers.

8 Units
=======

The block is built from the units below. Each unit is one or more modules,
one module per file.

================  ===============  =============================================================
Unit              Clock            Function
================  ===============  =============================================================
tx_packer         clk_core         fabric words to payload, flush of a partial flit
replay_buffer     clk_core,        five SRAMs, encode on write, scrubber on port 0, decode on
                  clk_ltx          port 1, write and free pointers
tx_framer         clk_ltx          flit choice, header code, CRC, three-beat serializer
tracker_tx        clk_ltx          sent bitmap, acknowledgment walk, NAK intake, replay timer,
                                   resend choice
rx_deframer       clk_lrx          beat alignment, CRC check, header decode, lock and link state
tracker_rx        clk_lrx          received bitmap, head advance, gap and NAK generation
reorder_buffer    clk_lrx,         five SRAMs, encode on write, scrubber on port 0, decode on
                  clk_core         port 1, head and release pointers, acknowledgment relay
rx_unpacker       clk_core         in-order release of payload words to the fabric
apb_registers     clk_apb          configuration, requests, counters, injection, interrupt
domain_control    all              stop and restart sequencing, voted reset synchronizers,
                                   clk_lrx monitor
================  ===============  =============================================================

The packer accepts one word per core cycle sustained. It flushes a partial
flit when the fabric has offered no word for FLUSH_CYCLES core cycles, and on
a stop. The unpacker delivers one word per core cycle from flits of 3 or 4
words while the fabric is ready. It reads at most two flits ahead, so from a
backlog of flits of 1 word it delivers about 0.52 words per core cycle, and
from flits of 2 words about 0.80.

The framer decides the content of the next flit at a slot boundary, the
cycle in which beat 0 of the current flit is on the pins. Beat 0 of the
chosen flit is registered 3 cycles later, so flits are back to back. The
replay read, the decode and the header build fill those 3 cycles, and the
CRC is computed from the registered header and payload while beats 0 and 1
go out. The transmit tracker finds the lowest clear bit in one registered
search, so its candidate reflects every take made 1 or more cycles earlier.
The ack_base that it publishes to the replay buffer lags by 2 cycles, so the
entry of a candidate on offer is never freed.

After a reset the trackers and both buffers wait 3 cycles of run before
they reload their pointers and use the SRAMs. The transmit tracker reloads
ack_base from the published free pointer and next_new from the write
pointer (section 9.2). The receive tracker reloads the head from the head
pointer that the reorder buffer publishes. The replay write pointer and the
reorder release pointer are held in block-reset registers and need no
reload.

9 Stops, restarts and resets
============================

9.1 Stop and restart
--------------------

The core, ltx and lrx domains each stop and restart independently for
partner sleep, retraining or fabric idle. The apb domain never stops. A
domain is stopped by its clock gates, and keeps its state while stopped.

On a stop request the domain finishes its current transfer. The packer
flushes a partial flit, the framer completes the flits already chosen, the
deframer completes the flit being received and every crossing settles. The
domain then reports itself quiescent and its gates close. A stop that does
not complete within STOP_TIMEOUT apb cycles is forced, and a reset of the
domain always follows a forced stop. A restart opens the gates again. The
loss of clk_lrx stops the lrx domain at once, which is safe because the clock
simply stops and every crossing pointer is Gray coded.

A full replay buffer drains only while the ltx and lrx domains both run.
While they do, a core stop completes only after the replay buffer has taken
the packer's words. While either is not running, a core stop or reset
requested over DOMAIN_REQ completes without space in the buffer. The words
that the buffer cannot take then stay in the packer's registers across the
stop and are written after the restart. A running ltx or lrx domain takes no
request while a core stop is under way, so that the packer flushes while the
link can still drain, and its request waits until the core is stopped or in
reset.

The Stop and Restart Specification gives the per-domain state machine, the
handshakes and the software sequences.

9.2 Resets
----------

Each reset and its effect are listed below. Every domain reset asserts
asynchronously and is released through the domain's voted synchronizer. It
is never released while a neighbour that the domain handshakes with is
stopping, stopped or in an unfinished reset (every pair of the three
stoppable domains handshakes). After a domain reset ends, the domain's run
enable stays low for 4 cycles of its clock, so its ports and pointer logic
stay idle until its synchronizer stages hold valid values again.

==================  =======================  ==================================================  ==========================================
Reset               Asserted by              Effect                                              Minimum length
==================  =======================  ==================================================  ==========================================
rst_n               pin                      every register of the block, crossing registers     100 ns, and longer than the link flight
                                             included. This end restarts from sequence 0 with    time (section 5.6)
                                             link_up = 0.
core domain         DOMAIN_REQ, forced stop  packer flush timer and fab_in_ready, unpacker       4 clk_apb cycles (160 ns), and until
                                             state, replay write side and scrubber, reorder      the reset is seen to have reached the
                                             read side. The write and release pointers and the   domain
                                             packer's held words and formed flit are kept.
ltx domain          DOMAIN_REQ, forced stop  framer, replay read side, transmit tracker. The     as core
                                             sent bitmap is cleared, ack_base is reloaded from
                                             the free pointer, next_new = min(write pointer,
                                             ack_base + W).
lrx domain          DOMAIN_REQ, forced       deframer, receive tracker, reorder write side and   as core. After a clk_lrx loss, from the
                    stop, clk_lrx loss       scrubber. The received bitmap is cleared, the head  loss until the clock is back.
                                             is reloaded from its Gray sender, highest_seen =
                                             head - 1, lock is lost.
link reset          LINK_RESET               the core, ltx and lrx domain resets and block       LINK_RESET_CYCLES clk_apb cycles (256,
                                             resets together. APB registers and configuration    10.24 us) with the block resets, and until
                                             copies are kept.                                    every domain reset has reached its domain
==================  =======================  ==================================================  ==========================================

A reset requested over APB first stops the domain, so it loses, duplicates
and reorders no word. A forced reset, after a stop that timed out or with the
clock absent, still loses nothing in the ltx or lrx domain, because the
partner resends whatever was not acknowledged. A forced core reset discards
at most the words of the flit in delivery that the fabric has not taken.
The packer's words are kept. It never duplicates or reorders a
word. A forced reset is asserted only after the domain's gates have closed
or while its clock is absent, so it never tears a register that survives it.

9.3 clk_lrx monitor
-------------------

clk_lrx is watched from the apb domain. A 4-bit Gray counter on the ungated
clk_lrx root divides the clock by 16, and its top bit is synchronized into
clk_apb. The clock is declared lost when that bit has not changed for 16
clk_apb cycles. On a loss the lrx domain is stopped at once and its domain
reset is asserted. The clock is declared back after 5 changes of the top
bit, each within 16 clk_apb cycles of the one before, and only then is the
reset released and the domain restarted.

10 Crossings
============

Every signal that crosses between domains uses one of the schemes below.

=======  =======  ================================================  ========================================================
From     To       Signals                                           Scheme
=======  =======  ================================================  ========================================================
core     ltx      replay write pointer, relayed acknowledgment      Gray pointer, three copies, two-stage synchronizers, vote
ltx      core     replay free pointer                               Gray pointer, three copies
lrx      core     reorder head                                      Gray pointer, three copies
core     lrx      reorder release pointer                           Gray pointer, three copies
lrx      ltx      partner's cumulative acknowledgment               Gray pointer, three copies
lrx      ltx      NAKs received, NAKs to send                       dual-clock FIFO of 4 entries with Gray pointers
                                                                    (u_nak_received_fifo, u_nak_send_fifo)
lrx      ltx      rx_locked, link_up, partner_up                    two-stage synchronizer
lrx      ltx      partner restart (for OUTSTANDING)                 toggle, two-stage synchronizer, edge detect
core     ltx      replay scrub lock request, and its grant back     level, two-stage synchronizer each way
lrx      core     reorder scrub lock request, and its grant back    level, two-stage synchronizer each way
apb      each     configuration, CONTROL.enable, error injection    held data qualified by a request toggle and acknowledge
ltx      apb      OUTSTANDING                                       held data qualified by a request toggle and acknowledge
apb      each     run_request, stop_request                         two-stage synchronizer
each     apb      run echo, quiescent, ready echo                   two-stage synchronizer
apb      each     domain, block and configuration resets            asynchronous assertion, voted synchronizer release
each     apb      error events                                      toggle, two-stage synchronizer, edge detect
lrx      apb      link_up, rx_locked, partner_up                    two-stage synchronizer
lrx      apb      clk_lrx divided by 16                             two-stage synchronizer
apb      core     clk_lrx lost                                      two-stage synchronizer
=======  =======  ================================================  ========================================================

Synchronizer flip-flops exist only inside ``sync_stage``, clocked by the
receiving domain's ungated clock and cleared by its block reset. The
constraints bound every crossing with a maximum delay that ignores clock
latency and a false hold path. There are no clock groups.

11 Floorplan
============

The outline is a 1.6:1 rectangle at 45% starting utilization, where
utilization is the synthesized standard-cell area plus the macro area over
the core area, counted before taps are placed. Section 15.6 derives the
size of about 3,400 by 2,125 um. The final outline is computed from the
synthesized netlist.

The ten SRAMs sit in a grid of four columns and three tiers, 80 um apart
across and 150 um apart in height. The replay buffer fills the two west
columns and the reorder buffer the two east columns. The middle slots of the
north tier are left free for the two trackers. Every tier turns its link
port north, toward the PHY edge, because the link logic settles in the north
band and in channel A. The orientations are as follows.

=======  ==============  ===============  =======================  =======================
Tier     Replay (west)   Reorder (east)   Link port faces          Core port faces
=======  ==============  ===============  =======================  =======================
north    R0              MX               north band               channel A
middle   R0              MX               channel A                channel B
south    R0              MX               channel B                south band
=======  ==============  ===============  =======================  =======================

An earlier plan alternated the tiers, with the middle tier's link port
facing channel B. Its link data then crossed the tier, and global routing
overflowed over it (design review finding R24).

Port 0's data pins are on the bottom edge of a macro and port 1's on the top
edge. Port 0's clock, select, write enable and upper address bits are on the
west edge, port 1's select and five address bits on the east edge, and port
1's two top address bits on the port 0 data edge. Every column therefore has
a routing gap on both sides, and the east column keeps a channel of 60 um to
the core edge. The west band of about 360 um holds the APB registers, the
domain controller and the scan ports. The transmit logic lies in the
north-west, the receive logic in the north-east, the packer under the replay
columns and the unpacker under the reorder columns. Channels have soft
blockages at their mouths. The floorplan script finds every object by query.

Signal routing uses met1 to met5. The power grid is met1 rails, met4 vertical
straps and met5 horizontal straps, with a ring on each SRAM's met3 and met4
tied to met5. The block's supply pins are its met5 straps.

12 Clocking
===========

Each clock tree starts at its pin. clk_ltx and clk_lrx enter on the north
edge above the gaps that run down to channel B in their halves, clk_core
enters at the middle of the south edge and clk_apb on the west edge. These
positions shorten the longest branch of each tree.

Registers are grouped by activity (the frame path, the data path, the
tracker, each SRAM port), and each group has one clock gate
(``clock_gate``, an sdlclkp cell) at the root. Its enable is the group's
activity qualified by the domain's run enable, and its test enable is
``scan_en``. A few gates stay open after run falls until their group has
finished, such as the framer's until the flit on the pins is complete.
The Gray senders, the deframer's beat and flit-hold registers, the framer's
header register, the APB read data and the error counters each have a gate
whose enable is the cycle that loads them. The Gray sender gates on the root
clock are not qualified by run, so such a sender completes its walk while
its domain stops. There is one gate level, not a stop gate followed by
activity gates,
because a second gate costs about 0.5 ns of insertion delay at ss. The run
enable is synchronized on the ungated root clock, so a gated domain can be
restarted.

The trees are built by the flow's own clock script, not by the stock tree
builder. That builder balanced each gate against the ungated registers by
putting up to 13 buffers ahead of it, and each gate then drove a tree across
its register group, which reached 5.2 ns at ss. The trees are built as
follows.

* Every clock gate of a domain stands at its clock pin, so that a stopped or
  idle domain stops its trees at the pin.
* The port drives root clkbuf_16 buffers beside the pin, each of which
  takes at most eight gates or cluster buffers, or two clkinv_16.
* Registers are gathered in clusters of at most 16 within 140 um, each
  driven by a clkbuf_16 at its centroid. Each SRAM clock pin is driven by a
  clkbuf_16 of its own beside it.
* Each gate drives up to two clkbuf_16 beside it, one for each half of its
  clusters. Each of these, and a root buffer for the ungated registers,
  starts the trunks toward its clusters, or toward the clock pin of the
  gate's SRAM.
* A clkbuf_16 drives its loads directly while they number at most 8 with
  about 200 um of wire, and a clkinv_16 while they number at most 10 with
  about 400 um. Otherwise the loads are split, in two below a buffer and in
  four below an inverter, and each part is reached through a pair of
  clkinv_16. The first stands beside the driver and the second up to 550 um
  toward the part. Loads that all lie further away are approached first by
  a pair of clkinv_16 spaced up to 550 um apart. Every long wire thus has a
  single load.
* Early branches, and then early clusters, get delay cells (clkdlybuf4s50
  and clkbuf_2) at their inputs until their latest clock pin lies 0.20 to
  0.30 ns before the domain's latest at ss. The margin allows for the later
  legalization and repairs, which delay padded branches by up to 0.19 ns.

With placement parasitics these limits hold every register, gate and SRAM
clock pin to about 0.10 ns at tt, and every other input in the tree to
0.15 ns. The margin below the clock pin slew limit in the table that
follows is kept because routed wires add capacitance.

The gate enables are computed at the far end of the trees, so an enable
path loses the trunk's delay, up to 3 ns at ss, against the gate at the
pin. Those nets are buffered again after the tree is built.

The clock tree limits are listed below.

=====================  ===========================  ==========
Item                   Clocks                       Limit
=====================  ===========================  ==========
Insertion delay        clk_ltx, clk_lrx             3.0 ns
Insertion delay        clk_core, clk_apb            3.5 ns
Skew                   every domain                 0.6 ns
Clock pin slew at tt   every clock                  0.15 ns
Setup uncertainty      every clock                  3% of the period
Hold uncertainty       every clock                  50 ps
=====================  ===========================  ==========

Each domain's reset tree must meet recovery within one period at ss, so its
buffers are built like a clock tree's. Hold on the PHY inputs needs about
2 ns of delay at ss, because the window at the pin opens 1.0 ns after the
edge and the tree adds up to 3.0 ns.

13 Power intent
===============

The block has one supply domain with no power switches and no retention.
Power is managed by clock gating alone.

Idle is the link up on idle flits with no fabric traffic. In idle the
deframer's input and frame-control registers and the framer's beat
registers run in every cycle, and the flit-hold and header registers load
once per flit. The refresh timers, the scrub interval counters, the Gray
receivers, the configuration crossings, the APB domain's writable registers
and the domain controller also run in every cycle. The bitmaps and the
Gray senders open their gates for the refresh every 64 cycles, and every
other register group, the scrubbers included, is gated off by its activity.
A stopped domain has every gate closed but those of the refresh, and only
its root tree up to the gates, its synchronizer stages and its refresh
timer toggle. The refresh timers run on the root clocks so that the
triplicated state of a stopped domain is still refreshed (Design Review,
finding R26). Idle standard-cell power must be at most 15% of
the power at full load. The testbench's idle and workload runs give the
activity for both figures.

Static IR drop is held to 3% of each rail, with each SRAM counted at 5 mW.

14 Scan
=======

The block has 8 scan chains, two per domain. They are numbered as follows.

=========  ========
Chains     Domain
=========  ========
0, 1       core
2, 3       ltx
4, 5       lrx
6, 7       apb
=========  ========

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains never cross a
domain and never end on a synchronizer's first stage. The two chains of a
domain are balanced in length. The RTL ties ``scan_out`` low and reads
nothing from ``scan_in``, and the flow inserts and stitches the chains. The
SRAMs are not scanned.

In shift mode ``clk_scan`` runs at 20 MHz on all four clock pins,
``test_mode`` = 1 holds every domain reset inactive and ``scan_en`` = 1 holds
every clock gate open. A scan shift simulation through every chain checks
the stitching.

The chains of each voted reset synchronizer are cleared asynchronously by
``rst_n`` and by the reset requests of the domain controller (link reset,
domain resets and forced resets), which are APB-domain flip-flops. With
``test_mode`` = 1 the requests are held inactive at the clears, so the
synchronizer flip-flops are cleared by ``rst_n`` alone and can be placed on
the scan chains while the APB-domain flip-flops shift. ``rst_n`` still
clears them in test mode.

15 Sizes and margins
====================

15.1 Throughput
---------------

A flit carries 4 words in 3 link cycles of 20 ns, that is 4 words every 60
ns. In 60 ns the core has 4.5 cycles, so the fabric rate is 8 words per 9
core cycles, or 888.9 words per thousand core cycles. The packer and the
unpacker each move one word per core cycle, so neither limits the rate.

The bench figure words_per_kcycle is rounded down and must be at least 888.
Over the 18,000 steady-state cycles of the measurement, the link carries
16,000 words, and 15,984 are needed, so at most 4 flit slots may be lost.
With the partner's clock 300 ppm slow the link carries 15,995 words in that
time, and the margin is 2 flit slots.

15.2 Window and round trip
--------------------------

The link runs at full rate only while the flits outstanding stay below the
window. The acknowledgment round trip, from a flit's launch to the return of
its acknowledgment at the sender, is at most 160 flits. With W = 224 the
window exceeds it by 64 flits, which covers the coalescing of acknowledgments
into every second flit and the block's own crossings and walks (a few flits
at each end) with a wide margin. At the smallest allowed W of 192 the margin
is 32 flits.

W is set to 224 after trial synthesis. At W = 256 the placed design held
38,255 cells, and each window entry costs about 38 cells, so W = 224 brings
the placed design nearest 37,000 cells.

15.3 Buffer size
----------------

An entry holds two 72-bit payload codewords and a 16-bit control codeword,
160 bits, which is five 32-bit banks. A buffer of 512 entries holds the whole
window of up to 320 flits. In the replay buffer the rest lets the packer
fill entries ahead of the window. In the reorder buffer the rest lets the
unpacker lag the head by 512 - W flits, 288 at W = 224, while the fabric
holds off delivery. The acknowledgment cap (section 5.4) throttles the
partner only beyond that.

15.4 Sequence space
-------------------

Every live sequence number lies within 511 of every other one. In the replay
buffer the live range [free pointer, write pointer) is at most 512 entries.
In the receiver the live range [release, head + W) is at most 512, because
the acknowledgment is capped at release + 512 - W. A 10-bit space of 1024
therefore orders every pair of live sequence numbers without ambiguity, and
exceeds twice the largest window (640), which selective repeat needs to tell
a new flit from an old one.

15.5 Timers
-----------

The default timers are set by the round trip of 480 link cycles (160 flits).

* NAK_RETRY, 1024 lrx cycles, exceeds the round trip plus the resend loop, so
  a retry NAK is not sent while the first resend is still on its way.
* REPLAY_TIMEOUT, 2048 ltx cycles, exceeds NAK_RETRY plus the round trip, so
  the timer resends only when the NAK retry has also failed.
* The clk_lrx monitor's divided clock changes every 8 clk_lrx cycles (160 ns,
  4 clk_apb cycles). Declaring the clock lost after 16 clk_apb cycles without
  a change leaves a factor of 4, and the divided clock cannot alias, because
  it changes more slowly than the clk_apb sampling.
* The bitmap refresh every 64 cycles limits the life of an upset in a bitmap
  copy to 1.3 us on the link clocks.

15.6 Core size
--------------

The ten SRAMs take 10 x 683.1 x 416.54 um, that is 2.845 mm2, and the cells
are about 0.41 mm2. At 45% utilization the core is (2.845 + 0.41) / 0.45 =
7.23 mm2, which at 1.6:1 is about 3,400 by 2,125 um. Across, the four
columns take 4 x 683.1 + 3 x 80 = 2,972 um, which leaves 60 um for the east
channel and about 360 um for the west band. In height the three tiers take
3 x 416.54 + 2 x 150 = 1,550 um, which leaves about 575 um for the north and
south bands.

15.7 Insertion delay
--------------------

Insertion delay at ss is estimated from about 0.67 ns per mm for a
clkbuf_16 trunk, 0.5 ns for the gate and 0.7 ns for two leaf levels. The
estimates are listed below.

========  ==============  ============  ========  ===========  =============  ======
Clock     Farthest sink   Trunk (mm)    Trunk     Gate and     With derate    Limit
                                        (ns)      leaves (ns)  (ns)           (ns)
========  ==============  ============  ========  ===========  =============  ======
clk_ltx   channel B       2.0           1.34      1.2          about 2.7      3.0
clk_lrx   channel B       2.0           1.34      1.2          about 2.7      3.0
clk_core  corners of      2.8           1.88      1.2          about 3.35     3.5
          channel A
========  ==============  ============  ========  ===========  =============  ======

The core clock has the least margin. It is measured at the first clock tree,
and the floorplan changes if it does not close.

15.8 Resend budget
------------------

The resend loop runs from a NAK's last beat at the receive pins to the first
beat of its resend at the transmit pins, without contention from other
resends. The specification's limit is 16 link cycles. The steps of the
pipeline are listed below, in cycles of clk_lrx up to the dual-clock FIFO and
of clk_ltx after it.

==============================================  ===========
Step                                            Link cycles
==============================================  ===========
last beat registered                            1
CRC and header check, NAK registered            1
NAK written into the dual-clock FIFO            1
synchronization into clk_ltx (with phase)       2
NAK taken by the transmit tracker               1
sent bit cleared, lowest clear bit search       1
registered
candidate registered                            1
wait for the slot boundary                      0 to 2
replay read address registered                  1
read data registered, decode, header build      1
beat 0 registered at the pins                   1
total                                           11 to 13
==============================================  ===========

The worst case is 13 link cycles, a margin of 3. The NAK taken in a cycle
is applied to the search in the same cycle as to the bitmap, which saves a
cycle. The last three steps are the framer's fixed 3-cycle pipeline
(section 8). The testbench measures the
loop at the pins as resend_link_cycles.

15.9 Buffer read half cycle
---------------------------

A buffer read gets the half cycle from the falling edge of the port clock to
the next rising edge, 6.67 ns on clk_core (reorder port 1) and 10 ns on
clk_ltx (replay port 1). The typical-only SRAM view gives an access time well
under 1 ns, derated by 10% in the constraints, which leaves most of the half
cycle for the wire to the capture register, its setup and the uncertainty.
These figures are estimates, because the SRAM model is typical only. The
(72,64) decode, about 5 ns at ss, follows the capture register and has a full
cycle.

16 Verification
===============

16.1 Reference model
--------------------

The reference model is a transaction-level model of one link end in the
testbench. It follows the words from each ``fab_in`` to the other end's
``fab_out`` and the flits between the ends, independent of the flit timing,
and gives the expected output. The testbench compares every word delivered
with it. No word may be lost, duplicated or reordered, except the losses that
this specification allows (the words outstanding at a partner restart, and
the words named in section 9.2 at a forced core reset).

16.2 Protocol models
--------------------

Two Murphi models check the protocol at the smallest size at which requests
collide. The message model covers the two ends' trackers and the flits,
acknowledgments and NAKs between them, including lost and corrupted flits,
acknowledgment jumps, resets of one domain and partner restart. A message
that a state does not expect is an error. The pipeline model covers the
transmit and receive trackers' pipelines cycle by cycle, with its tables and only the
stalls and bypasses that this specification states. Both check ownership,
data, order and deadlock. They run with ``make model``, outside continuous
integration. The Protocol Models document gives their sizes, results and what
they leave out.

16.3 Testbench runs
-------------------

The self-checking testbench drives both the block and a partner model, which
returns acknowledgments after a set round trip, corrupts and drops flits,
offsets clk_lrx by up to 300 ppm and stops it. The partner model follows the
link bring-up and partner restart rules of section 5.6. In every run the
testbench also checks each header that the block sends: heard and link_up
are set only after the partner's flits allow it, a block that has detected
a partner restart sends only idle flits with link_up = 0 and heard = 0 until
its link reset, the acknowledgment advances by no more than one step per
core cycle, and a resent flit carries the payload of its first send. Its
runs are listed below.

================  ==================================================================
Run               Contents
================  ==================================================================
workload          sustained traffic at full rate, throughput and activity for power
idle              link up on idle flits, activity for idle power
stops             each domain stopped and restarted ten times under traffic, in
                  every order, forced stops, clk_lrx removed, requests written
                  while clk_lrx is lost
resets            each domain reset alone in mid-traffic at its minimum length, in
                  each cycle of a transfer between clocks, resets together, an
                  access in the first cycle after each reset ends, and APB
                  accesses back to back through each ``rst_n``
resend            lost flits, resend loop time
link_errors       corrupted and dropped flits, multi-flit bursts, acknowledgment
                  jumps under a 300 ppm offset
inject            injected buffer and tracker errors, disagreement counters, scrub
                  write-backs cancelled by writes and releases
apb               every register, access and collision rule of the Interface
                  Specification, several request bits in one DOMAIN_REQ byte
restart           partner restart and a link reset of the detecting end only,
                  also with ltx stopped and with clk_lrx lost
review            the failing case of each design review finding that a run can
                  show (Design Review)
cases             random stops, resets and clk_lrx pauses under link errors, then
                  one sequence for each counterexample of the protocol models
================  ==================================================================

The cases run holds one sequence for each testbench case of the protocol
models, listed below. Each sequence prints a line with the name of its case
and its result. The block is the sending end A of a case unless the table
says otherwise.

==================================  ==================================  ==========================================
Case                                Sequence                            Contents
==================================  ==================================  ==========================================
model_cex_acknowledgment_jump       case_acknowledgment_jump            partner acknowledgments held and released
                                                                        as jumps of up to about 40, behind lost
                                                                        flits, at 300 ppm
model_cex_relay_jump                case_relay_jump                     block as B, core stopped while flits
                                                                        arrive, relayed acknowledgment walked
                                                                        after each restart
model_cex_restart_during_bringup    case_restart_during_bringup         ``rst_n`` of the block alone after its
                                                                        first heard = 1, six flits of flight
                                                                        toward the partner, a link reset by each
                                                                        end after each detection, at most three
model_cex_stale_header              case_stale_header                   ``rst_n`` of the block alone while the
                                                                        partner sends link_up = 1, the block's
                                                                        link_up = 0 flits lost for 20 us, then
                                                                        detection and link reset at the partner
model_cex_stopped_end_link_up       case_stopped_end_link_up            block as B, partner reset as the block
                                                                        first sends link_up = 1, detection on
                                                                        heard = 0, link reset of the block only
model_cex_stale_nak                 case_stale_nak                      NAK held until the timer resend is
                                                                        acknowledged, then ignored and counted
                                                                        in NAKS_STALE, then ten NAKs with ltx
                                                                        stopped, six counted in NAKS_DROPPED
model_cex_stale_resend_candidate    case_stale_resend_candidate         single flits, replay timer of 24 cycles,
                                                                        acknowledgment delay swept from 4 to 12
                                                                        flits, no resend after its
                                                                        acknowledgment is due
model_cex_read_during_free          case_read_during_free               replay buffer filled while ltx is
                                                                        stopped, replay timer of 24 cycles,
                                                                        acknowledgments held for about the
                                                                        timer's length, SRAM overlap assertions
model_cex_duplicate_in_set_stage    case_duplicate_in_set_stage         block as B, data flits repeated in the
                                                                        next flit and some lost, DUPLICATES
                                                                        checked exactly
==================================  ==================================  ==========================================

16.4 Figures
------------

The testbench prints the figures below, which are held against the
specification's limits.

=====================  =========  =======================================================
Figure                 Limit      Definition
=====================  =========  =======================================================
words_per_kcycle       >= 888     1000 times the words delivered per core cycle over at
                                  least 18,000 steady-state cycles, rounded down
resend_link_cycles     <= 16      worst time from a NAK's last beat at phy_rx to the first
                                  beat of its resend at phy_tx, in link cycles
=====================  =========  =======================================================

The buffer read timing (section 15.9) and every timing figure that depends
on the SRAM's delays are estimates, because the SRAM model is typical only.
