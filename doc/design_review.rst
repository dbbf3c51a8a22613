==========================
Riverton-D2D Design Review
==========================

1 Findings
==========

Before design work started, the plan was checked by working concrete cases
through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans and the
design's own hazards) and by recomputing its budgets. Every finding below has
a failing case that can be shown. The plan was then fixed. Findings R15 to
R19 were found later, by reading the fixed plan against its own rules, and
findings R20 and R21 by the message model of the protocol. Finding R24
came from global routing of the placed design. Findings R26 to R29 came
from reading the clock gates of commit 6556b0a (idle power) against the
requirements, R30 to R32 from the fix and the tests of R25 and the
reset runs, R33 and R34 from the fix of R26, and R35 from the study of a
surviving mutant. A fix is made in the RTL or the flow. Findings marked
open have no fix yet.

Severity is serious where the case loses, corrupts or hangs data or misses a
limit of the specification, and minor where it costs performance or margin
only. Bench runs are named by their plusarg (``+test=NAME``), flow checks by
script name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One flit is lost, and the partner's cumulative acknowledgment goes
       from 2 to 4. Its Gray register changes two bits in one clk_lrx cycle,
       clk_ltx samples 5, frees flit 4 and ignores every NAK for it. Its
       words are lost and the link deadlocks.
     - serious
     - Every Gray-coded crossing register moves one step per cycle of its
       own clock. A value that jumps is walked toward its target.
     - ``+test=review`` (lost flits both ways at plus and minus 300 ppm,
       checked end to end), ``+test=link_errors``, message model
       (acknowledgment jumps)
   * - R2
     - The relayed acknowledgment stays at 2 while the core is stopped and
       jumps to 4 at the restart. The same torn sample, loss and deadlock
       follow.
     - serious
     - The relay register is walked like every other jumping value.
     - ``+test=review`` (a flit lost while the core is stopped, both
       directions), ``+test=stops``
   * - R3
     - The replay buffer is full. The scrubber reads entry e (sequence s)
       with one upset bit and asks for the lock. Meanwhile s is acknowledged
       and the packer writes s+512 into e. The write-back restores the old
       payload with a valid code. The reorder scrubber races the deframer in
       the same way.
     - serious
     - The write-back is cancelled if port 0 wrote the entry, or the entry
       left the live range, after the scrub read.
     - ``+test=inject`` (single-bit errors injected while the buffers are
       full, checked end to end)
   * - R4
     - Six fabric words are sent and the fabric then waits for a reply.
       Words 5 and 6 stay in the packer, because only a stop flushes a
       partial flit, so request and response traffic hangs.
     - serious
     - The packer flushes a partial flit after FLUSH_CYCLES core cycles
       without a word.
     - ``+test=review`` (bursts of 1 to 11 words, gaps longer and shorter
       than the flush time)
   * - R5
     - A burst corrupts flits g and g+1. Only g is NAKed, and g+1 waits for
       the NAK retry time, hundreds of flit times without new data.
     - minor
     - Every missing flit of a gap is NAKed when the gap is first seen, and
       the head is NAKed as soon as it stops on a clear bit with a set bit
       above it.
     - ``+test=link_errors`` (multi-flit bursts, stall time printed)
   * - R6
     - A timer resend of s reads entry e on port 1 while the acknowledgment
       walk passes s. The free pointer crosses and the packer writes s+512
       into e during the read.
     - minor
     - The published free pointer is held at or below the sequence of every
       port 1 read in flight.
     - Assertions in the SRAM simulation model and in the SRAM wrapper,
       active in every run, that no port 0 write and port 1 read of one
       entry overlap
   * - R7
     - A receive reset clears the head's Gray register to 0 while the core
       runs. The core reads a torn value, then hundreds of stale entries, and
       relays a torn acknowledgment. The same holds for every Gray register,
       and for a domain's own synchronizer stages after its reset.
     - serious
     - Crossing registers (the Gray registers sent and the synchronizer
       stages received) are cleared by rst_n and link reset only. A domain
       reloads its binary pointers from its own Gray registers and keeps its
       ports and pointer logic idle for 3 cycles after its reset.
     - ``+test=resets`` (each domain reset alone in mid-traffic, at its
       minimum length, in each cycle of a transfer between clocks),
       ``+test=review``
   * - R8
     - A 25 MHz toggle of clk_lrx sampled at 25 MHz aliases, so a running
       clk_lrx with no offset is declared lost and the receive domain is
       stopped under traffic.
     - serious
     - The monitor divides clk_lrx by 16 with a Gray counter on the ungated
       root, synchronizes the top bit and declares a loss after 16 clk_apb
       cycles without a change.
     - ``+test=review`` (clk_lrx at plus and minus 300 ppm with no false
       loss, a pause shorter than the loss time), ``+test=stops`` (clk_lrx
       removed)
   * - R9
     - Synthesis merges the three bitmap copies, whose inputs are equal, into
       one flip-flop. One upset then passes the vote, and equivalence
       accepts the merge.
     - serious
     - Keep attributes and distinct names on every copy and voter, and a
       count of 3W flip-flops per bitmap in the synthesized netlist.
     - ``tmr_count.tcl`` on the synthesized netlist, ``+test=inject`` (one
       copy upset, disagreement counter checked)
   * - R10
     - A reorder scrub lock is granted when clk_lrx stops, so the core cannot
       release that entry, or any after it, for the whole partner sleep.
     - minor
     - A granted lock lapses when the clk_lrx monitor reports the clock
       lost.
     - ``+test=review`` (clk_lrx removed while the reorder scrubber works on
       injected errors)
   * - R11
     - With the east column flush with the core edge, the port 1 select and
       five address pins on the macros' east edges (met3, 18 pins) cannot be
       reached.
     - serious
     - Every column has a routing gap on both sides, and the east column
       keeps a channel of 60 um to the core edge.
     - ``floorplan_check.tcl`` in continuous integration (macro spacing and
       edge channel), global route without overflow
   * - R12
     - With a stop gate followed by an activity gate, insertion delay is
       about 3.25 ns on the link clocks to channel B (limit 3.0) and 3.9 ns
       on clk_core to the corners of channel A (limit 3.5).
     - serious
     - One gate level per register group, with run and activity together,
       and clock pins at the mouths of the paths to the farthest channel.
     - Insertion delay and skew measured at the slow corner on the first
       clock tree. The floorplan changes if they miss.
   * - R13
     - Taps add about 0.07 mm2, so a core sized at 45% reads 46% in the
       sign-off utilization figure.
     - minor
     - Utilization is defined as synthesized cell area plus macro area over
       core area, before taps, which is what the project measures.
     - ``floorplan_check.tcl`` in continuous integration
   * - R14
     - The SRAM address and mask pins carry a 0.04 ns transition limit that
       no sky130hd cell meets at ss, so repair stops.
     - minor
     - The flow uses a run-time copy of the Liberty view without that limit,
       the constraints set a transition limit on those pins, and the
       sign-off configuration lists them as macro pins.
     - Sign-off electrical timing check (slew on the macro pins)
   * - R15
     - Only the bitmaps are triplicated. An upset in a tracker pointer
       (ack_base, next_new, head) or a Gray pointer register silently frees
       or skips flits, and their words are lost.
     - serious
     - All tracker state is triplicated and voted. Gray pointers cross as
       three copies, each with its own synchronizer, voted after the
       synchronizers.
     - ``+test=review`` (pointer copy upsets under traffic),
       ``+test=inject`` (bitmap and pointer copies, checked end to end)
   * - R16
     - A transmit reset forgets next_new. A later acknowledgment then
       overtakes next_new, and the link hangs.
     - serious
     - After a transmit reset the sent bitmap is cleared and next_new =
       min(write pointer, ack_base + W).
     - ``+test=review`` (ltx reset while the partner holds later flits),
       ``+test=resets``, message model
   * - R17
     - A forced reset that asserts while the clock runs can tear the Gray
       registers and SRAM address registers that survive the reset.
     - serious
     - A forced reset asserts only after the domain's gates have closed or
       while its clock is absent.
     - ``+test=review`` (forced core stop and the reset after it),
       ``+test=resets``, ``+test=stops``
   * - R18
     - The reorder scrub lock lapses on a clk_lrx loss, but the pending
       write-back is still made when the clock returns, over an entry that
       may have been released and rewritten.
     - serious
     - The lrx domain is held in reset from the loss until the clock
       returns, which clears the pending write-back.
     - ``+test=review`` (clk_lrx removed during reorder scrub locks)
   * - R19
     - A die reset of one end alone leaves the two ends on different
       sequence numbers, and the partner accepts old flits as new ones.
     - serious
     - A partner restart is detected by the link-state bit and raises an
       interrupt. Only idle flits are sent until a link reset of the
       detecting end. Words not acknowledged are lost and their flits are
       counted in OUTSTANDING (Specification, section 5.6).
     - ``+test=restart``, message model
   * - R20
     - End A is reset alone by rst_n while an idle flit of end B with
       link_up = 1 and acknowledgment 1 is on the link. A locks on B's
       flits sent before its reset, sets link_up at the lock and takes
       acknowledgment 1 for a flit that it has not written since the reset.
       B hears link_up = 1 from A and never detects the restart.
     - serious
     - A header with link_up = 0 carries a heard bit. After a block reset an
       end believes only headers with link_up = 0 until it sets link_up,
       which lock alone does not do. A restart is also detected on a header
       with heard = 0 (Specification, section 5.6).
     - ``+test=cases``, sequences ``case_stale_header``
       (model_cex_stale_header) and ``case_restart_during_bringup``
       (model_cex_restart_during_bringup). The bench's check on every
       header of every run that heard and link_up are set only after the
       partner's flits allow it. Message model (``make model``).
   * - R21
     - B detects a restart of A and stops, but still sends idle flits with
       link_up = 1. A flit with link_up = 0 that B sent before A's reset
       arrives at A after the reset, so A comes up against the stopped B
       and later takes an acknowledgment from before its reset.
     - serious
     - After a detection an end sends link_up = 0 and heard = 0 until its
       link reset, which is applied to the detecting end only. A block reset
       or link reset lasts longer than the link flight time (Specification,
       section 5.6). The link reset lasts LINK_RESET_CYCLES clk_apb
       cycles, 256 by default.
     - ``+test=cases``, sequence ``case_stopped_end_link_up``
       (model_cex_stopped_end_link_up), and ``+test=restart`` with a link
       reset of the detecting end only. The bench's check on every header
       that a detecting end sends only idle flits with link_up = 0 and
       heard = 0. Message model (``make model``). The bench has no flight
       time toward the block, so the reset length against the flight time
       is not tested.
   * - R22
     - The partner keeps streaming while the receive domain is stopped and
       restarted. A start beat held in the receive input register over the
       stop opens a mixed flit at the restart, which fails its CRC and
       raises CRC_ERRORS by one, although no new flit may open while a stop
       is requested.
     - minor
     - A start beat taken while a stop is requested is marked as opening no
       flit, so the restart begins on the next start beat.
     - ``+test=findings``, part receive_stop_streaming: the partner sends
       back to back across 40 receive stops with its flit boundaries shifted
       and the restart stepped by one clk_lrx cycle, and CRC_ERRORS must
       equal the 20 flits sent with a bad CRC. With the fix removed it read
       21 to 25 on 7 of 8 seeds.
   * - R23
     - An INJECT write made while the target domain is in reset can be lost,
       because the configuration handshake may complete before the reset
       ends.
     - minor
     - An INJECT transfer waits until the target domain's run enable is 1.
     - ``+test=findings``, part inject_in_reset: INJECT is written for six
       targets while each domain is held in reset, and each counter must
       move by exactly one. With the fix removed every counter moved by 0.
   * - R24
     - The floorplan alternates the SRAM tiers so that the middle tier's
       link port faces channel B. The link logic settles in the north band
       and channel A, so the middle tier's link data crosses the tier, and
       global routing of the placed design overflows by 7,296 (run flow_3).
     - serious
     - Every tier turns its link port north, replay banks R0 and reorder
       banks MX (Specification, section 11).
     - ``scripts/floorplan_check.tcl`` (orientation of each SRAM), run
       flow_4 (global routing without overflow).
   * - R25
     - Software stops ltx or lrx, and then requests a core stop while the
       replay buffer is full. The packer cannot flush into the full buffer,
       no acknowledgment can free an entry while a link domain is stopped,
       and the core stop is forced after STOP_TIMEOUT. The words in the
       packer are lost.
     - serious
     - The core sequencer sends a keep_words level while ltx or lrx is not
       running and the core is not in a link reset. The packer then reports
       quiescent with its formed flit waiting, and its word registers sit on
       the block reset, so a stop or a core reset keeps them (Specification,
       section 9.1).
     - ``+test=findings``, part stop_full_replay: ltx, or ltx and lrx,
       stopped with the replay buffer full, then the core stopped and
       restarted in both orders. It failed on the frozen RTL with 7 words
       lost a round and passes since commit 7cda60e. Not covered are lrx
       stopped alone, a core reset over DOMAIN_REQ with words held, and a
       link domain restarted during the core stop.
   * - R26
     - A domain stops for a long time. The Gray copies of its pointer
       senders are clocked only while the value walks or on the refresh
       tick, and the tick is gated by run, so an upset copy is not
       rewritten during the stop. A second upset of the same bit in another
       copy makes the neighbour's vote wrong, and a pointer ahead of its
       value frees or sends replay entries in error. A scratch simulation
       of the sender kept an upset copy for 100,000 stopped cycles.
     - serious
     - Fixed in commit 6df04c0. The refresh timers run on the root clocks
       without run, and the voted bitmaps take the refresh also while
       stopped, with their updates still held to run. A clk_lrx loss stays
       uncovered.
     - ``make bench-upset`` (``+test=stops +upset``) upsets one Gray copy
       and one binary copy of every sender, and one bitmap copy, in each
       stopped domain and requires all copies to agree within 68 cycles of
       that domain's clock while it stays stopped. It failed with 91
       unrepaired upsets on commit e010839 and passes since commit 6df04c0
       (slowest repair 64 cycles).
   * - R27
     - The lrx domain runs while the partner sends no beats. The partner
       acknowledgment's Gray sender in the deframer runs on the frame gate,
       which stays closed without beats, and never gets the refresh tick,
       so two upsets of one bit give ltx a wrong acknowledgment that frees
       unacknowledged replay entries.
     - serious
     - Fixed in commit 6df04c0. The sender has its own gate on the root
       clock with the lrx refresh tick.
     - ``make bench-upset``: during core stops with lrx running, the
       partner stops sending, and an upset of ``u_rx_deframer.u_ack_send``
       is repaired within 68 clk_lrx cycles with no beat arriving. It
       failed on commit e010839 and passes since commit 6df04c0. The case
       with every domain running is not run.
   * - R28
     - One gate latch clocks the three copies of a Gray sender. An upset
       of the latch while the clock is high gives every copy an extra or a
       cut edge at once, and on a carry the copies can resolve to different
       values.
     - minor
     - Open. Give each copy its own gate, or state in the specification
       that a shared gate is accepted, as it is for the bitmaps.
     - Needs gate-level fault injection on the latch output.
   * - R29
     - The disagreement outputs of the new refresh timers are left open,
       so a disagreement of a timer copy is no longer counted in
       SENT_DISAGREE or RECEIVED_DISAGREE.
     - minor
     - Open. Add each timer's disagreement to its domain's counter, or
       document that it is not counted.
     - No bench run.
   * - R30
     - In the first cycle of a core stop request fab_in_ready can still
       take a word while the registered quiescent is 1, which gives a
       quiescent pulse of one cycle. The word stays in the packer and is not
       lost, but it may not be flushed before the stop.
     - minor
     - Open.
     - Found by reading the RTL. No bench run shows it.
   * - R31
     - The replay scrubber takes no stop request. A scrub that starts
       between the quiescent report and the fall of run could hold its lock
       request over the stop and block ltx reads while the core is stopped.
     - minor
     - Open, not confirmed.
     - Found by reading the RTL. Not tested.
   * - R32
     - ``+test=reset_hold`` ends its hold of the transmit domain at
       31,615 ns on the RTL and at 30,895 ns on the final netlist of run
       flow_6 for the same stimulus. The cause is not known. Both runs pass.
     - minor
     - Open.
     - ``make restart-run`` and ``make restart-run-netlist`` both pass; the
       difference was seen in their logs.
   * - R33
     - The refresh timers are cleared by their domain reset, and the Gray
       senders only by the block reset. A domain held in reset, for example
       while a neighbour is stopped, keeps its senders' values but does not
       refresh their copies until the reset is released.
     - minor
     - Open.
     - Found by reading the RTL of commit 6df04c0. Not tested.
   * - R34
     - ``voted_bitmap`` counts a disagreement only while its domain runs,
       so an upset that the refresh repairs during a stop is not counted
       in SENT_DISAGREE or RECEIVED_DISAGREE.
     - minor
     - Open. The count is a monitor and the repair is made.
     - Found by reading the RTL of commit 6df04c0. Not tested.
   * - R35
     - The reorder scrubber cancels a write-back when the release pointer,
       as seen in clk_lrx, equals the scrubbed sequence plus one. The
       pointer walks once per core cycle and is sampled at 50 MHz, so with
       one-word flits the lrx copy can step over that value, and the
       write-back of a released entry is then not cancelled. The entry is
       not reused before a round trip, so no word is lost.
     - minor
     - Open. Compare with "at or beyond" in place of "equal".
     - Found by reading the RTL while the mutant of the same cancel
       (survivor 102) was studied. Not simulated.

The counterexamples of the protocol models, and the runs that cover them, are
listed in the Protocol Models document.
