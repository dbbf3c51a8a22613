// ----------------------------------------------------------------------------
// riverton_d2d_upset.sv    Copy upsets repaired by the refresh tick
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ============================================================================
// Upsets of Gray pointer and bitmap copies
// ============================================================================

// Switched on by +upset and meant for the stops run. Each stop of a domain
// requested over DOMAIN_REQ gets one upset in every Gray sender and voted
// bitmap of that domain (Design Review, finding R26), and each core stop
// with lrx running gets one in the partner acknowledgment's sender while
// the partner sends no beats (finding R27).
module riverton_d2d_upset;

  import riverton_reference::fail;
  import riverton_reference::note;

  localparam int SEQ_WIDTH    = riverton_pkg::SEQ_WIDTH;
  localparam int WINDOW       = riverton_pkg::WINDOW;
  localparam int SENDER_BITS  = 2 * SEQ_WIDTH + 1;
  localparam int REPAIR_LIMIT = riverton_pkg::REFRESH_CYCLES + 4;
  localparam int QUIET_CYCLES = 16;

  localparam int CORE = 0;
  localparam int LTX  = 1;
  localparam int LRX  = 2;

  // DOMAIN_STATE fields
  localparam logic [1:0] RUNNING = 2'd0;
  localparam logic [1:0] STOPPED = 2'd2;

  typedef enum int {
    WRITE_SENDER,
    RELEASE_SENDER,
    RELAY_SENDER,
    FREE_SENDER,
    HEAD_SENDER,
    PARTNER_ACK_SENDER,
    SENT_BITMAP,
    RECEIVED_BITMAP
  } target_t;

  // Copies a, b and c of one target. A sender's copy is
  // {ahead, binary, gray} in the low bits.
  typedef logic [2:0][WINDOW-1:0] copy_set_t;

  localparam int TARGETS = int'(RECEIVED_BITMAP) + 1;

  bit enabled             = 1'b0;
  int stops     [3]       = '{default: 0};
  int refreshed [TARGETS] = '{default: 0};
  int quiet_cases         = 0;
  int quiet_refreshed     = 0;

  // ==========================================================================
  // Design access
  // ==========================================================================

  `define UPSET_SENDER(path)                                              \
    begin                                                                 \
      if (write) begin                                                    \
        {path.ahead_a, path.binary_a, path.copy_a} = SENDER_BITS'(copies[0]); \
        {path.ahead_b, path.binary_b, path.copy_b} = SENDER_BITS'(copies[1]); \
        {path.ahead_c, path.binary_c, path.copy_c} = SENDER_BITS'(copies[2]); \
      end                                                                 \
      copies[0] = WINDOW'({path.ahead_a, path.binary_a, path.copy_a});    \
      copies[1] = WINDOW'({path.ahead_b, path.binary_b, path.copy_b});    \
      copies[2] = WINDOW'({path.ahead_c, path.binary_c, path.copy_c});    \
    end

  `define UPSET_BITMAP(path)                                              \
    begin                                                                 \
      if (write) begin                                                    \
        path.copy_a = copies[0];                                          \
        path.copy_b = copies[1];                                          \
        path.copy_c = copies[2];                                          \
      end                                                                 \
      copies[0] = path.copy_a;                                            \
      copies[1] = path.copy_b;                                            \
      copies[2] = path.copy_c;                                            \
    end

  `define UPSET_SETTLED(path) (!path.ahead && path.value == path.target)

  function automatic void access_copies(input target_t target, input bit write,
                                        inout copy_set_t copies);
    case (target)
      WRITE_SENDER:       `UPSET_SENDER(riverton_d2d_tb.dut.u_replay.u_write_sender)
      RELEASE_SENDER:     `UPSET_SENDER(riverton_d2d_tb.dut.u_reorder.u_release_sender)
      RELAY_SENDER:       `UPSET_SENDER(riverton_d2d_tb.dut.u_reorder.u_ack_sender)
      FREE_SENDER:        `UPSET_SENDER(riverton_d2d_tb.dut.u_replay.u_free_sender)
      HEAD_SENDER:        `UPSET_SENDER(riverton_d2d_tb.dut.u_reorder.u_head_sender)
      PARTNER_ACK_SENDER: `UPSET_SENDER(riverton_d2d_tb.dut.u_rx_deframer.u_ack_send)
      SENT_BITMAP:        `UPSET_BITMAP(riverton_d2d_tb.dut.u_tracker_tx.u_sent)
      RECEIVED_BITMAP:    `UPSET_BITMAP(riverton_d2d_tb.dut.u_tracker_rx.u_received)
      default:            ;
    endcase
  endfunction

  // A sender that walks rewrites its copies on every edge, which repairs
  // an upset without the refresh tick.
  function automatic bit settled(input target_t target);
    case (target)
      WRITE_SENDER:       return `UPSET_SETTLED(riverton_d2d_tb.dut.u_replay.u_write_sender);
      RELEASE_SENDER:     return `UPSET_SETTLED(riverton_d2d_tb.dut.u_reorder.u_release_sender);
      RELAY_SENDER:       return `UPSET_SETTLED(riverton_d2d_tb.dut.u_reorder.u_ack_sender);
      FREE_SENDER:        return `UPSET_SETTLED(riverton_d2d_tb.dut.u_replay.u_free_sender);
      HEAD_SENDER:        return `UPSET_SETTLED(riverton_d2d_tb.dut.u_reorder.u_head_sender);
      PARTNER_ACK_SENDER: return `UPSET_SETTLED(riverton_d2d_tb.dut.u_rx_deframer.u_ack_send);
      default:            return 1'b1;
    endcase
  endfunction

  `undef UPSET_SENDER
  `undef UPSET_BITMAP
  `undef UPSET_SETTLED

  function automatic copy_set_t read_copies(input target_t target);
    copy_set_t copies;
    copies = '0;
    access_copies(target, 1'b0, copies);
    return copies;
  endfunction

  function automatic string target_name(input target_t target);
    case (target)
      WRITE_SENDER:       return "u_replay.u_write_sender";
      RELEASE_SENDER:     return "u_reorder.u_release_sender";
      RELAY_SENDER:       return "u_reorder.u_ack_sender";
      FREE_SENDER:        return "u_replay.u_free_sender";
      HEAD_SENDER:        return "u_reorder.u_head_sender";
      PARTNER_ACK_SENDER: return "u_rx_deframer.u_ack_send";
      SENT_BITMAP:        return "u_tracker_tx.u_sent";
      default:            return "u_tracker_rx.u_received";
    endcase
  endfunction

  function automatic string copy_name(input int copy);
    case (copy)
      0:       return "a";
      1:       return "b";
      default: return "c";
    endcase
  endfunction

  function automatic bit agree(input copy_set_t copies);
    return copies[0] == copies[1] && copies[1] == copies[2];
  endfunction

  function automatic bit is_bitmap(input target_t target);
    return target == SENT_BITMAP || target == RECEIVED_BITMAP;
  endfunction

  function automatic logic [1:0] domain_state(input int domain);
    return riverton_d2d_tb.dut.domain_state[2 * domain +: 2];
  endfunction

  function automatic logic domain_run(input int domain);
    case (domain)
      CORE:    return riverton_d2d_tb.dut.run_core;
      LTX:     return riverton_d2d_tb.dut.run_ltx;
      default: return riverton_d2d_tb.dut.run_lrx;
    endcase
  endfunction

  function automatic logic domain_reset_n(input int domain);
    case (domain)
      CORE:    return riverton_d2d_tb.dut.reset_core_n;
      LTX:     return riverton_d2d_tb.dut.reset_ltx_n;
      default: return riverton_d2d_tb.dut.reset_lrx_n && !riverton_d2d_tb.dut.clock_lost &&
                      riverton_d2d_tb.lrx_running;
    endcase
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      CORE:    return "core";
      LTX:     return "ltx";
      default: return "lrx";
    endcase
  endfunction

  task automatic clock_edge(input int domain, input bit rising);
    case (domain)
      CORE:    if (rising) @(posedge riverton_d2d_tb.clk_core); else @(negedge riverton_d2d_tb.clk_core);
      LTX:     if (rising) @(posedge riverton_d2d_tb.clk_ltx);  else @(negedge riverton_d2d_tb.clk_ltx);
      default: if (rising) @(posedge riverton_d2d_tb.clk_lrx);  else @(negedge riverton_d2d_tb.clk_lrx);
    endcase
  endtask

  task automatic run_fall(input int domain);
    case (domain)
      CORE:    @(negedge riverton_d2d_tb.dut.run_core);
      LTX:     @(negedge riverton_d2d_tb.dut.run_ltx);
      default: @(negedge riverton_d2d_tb.dut.run_lrx);
    endcase
  endtask

  // ==========================================================================
  // Hold of the bench's APB driver
  // ==========================================================================

  // The bench serves APB transfers in ticket order. A ticket held here keeps
  // every later request waiting, the restart of the stopped domain among
  // them, so the stop lasts as long as the check.
  task automatic take_bus();
    int ticket;
    ticket = riverton_d2d_tb.apb_tickets;
    riverton_d2d_tb.apb_tickets++;
    while (riverton_d2d_tb.apb_serving != ticket || riverton_d2d_tb.apb_busy)
      @(negedge riverton_d2d_tb.clk_apb);
    riverton_d2d_tb.apb_busy = 1'b1;
  endtask

  task automatic give_bus();
    riverton_d2d_tb.apb_busy = 1'b0;
    riverton_d2d_tb.apb_serving++;
  endtask

  // ==========================================================================
  // Upset and repair
  // ==========================================================================

  // One bit of one Gray copy and one bit of another binary copy of a
  // sender, or one bit of one bitmap copy. The copies and bits step with
  // the round.
  function automatic string flip(input target_t target, input int round, inout copy_set_t copies);
    int gray_copy;
    int binary_copy;
    int gray_bit;
    int binary_bit;
    int bitmap_bit;
    gray_copy   = round % 3;
    binary_copy = (round + 1) % 3;
    if (is_bitmap(target)) begin
      bitmap_bit = (37 * round + 5) % WINDOW;
      copies[gray_copy][bitmap_bit] = ~copies[gray_copy][bitmap_bit];
      return $sformatf("copy_%s bit %0d", copy_name(gray_copy), bitmap_bit);
    end
    gray_bit   = round % SEQ_WIDTH;
    binary_bit = (3 * round + 1) % SEQ_WIDTH;
    copies[gray_copy][gray_bit]                 = ~copies[gray_copy][gray_bit];
    copies[binary_copy][SEQ_WIDTH + binary_bit] = ~copies[binary_copy][SEQ_WIDTH + binary_bit];
    return $sformatf("copy_%s bit %0d, binary_%s bit %0d", copy_name(gray_copy), gray_bit,
                     copy_name(binary_copy), binary_bit);
  endfunction

  // The copies are upset just after a falling edge of the domain's clock.
  // All three must agree again within REPAIR_LIMIT rising edges, while the
  // domain stays stopped, or with quiet set, while lrx runs and no beat
  // arrives. A repair to the value from before the upset is the refresh's;
  // one to another value is a walk's.
  task automatic upset_and_check(input int domain, input target_t targets[$], input int round,
                                 input bit quiet);
    copy_set_t original [$];
    int        repaired [$];
    string     upsets   [$];
    copy_set_t copies;
    bit        left;
    int        waiting;
    int        cycles;
    string     situation;
    string     cause;
    situation = quiet ? "lrx running, no beats" : $sformatf("%s stopped", domain_name(domain));
    clock_edge(domain, 1'b0);
    #(1.0);
    foreach (targets[i]) begin
      copies = read_copies(targets[i]);
      if (!agree(copies))
        fail($sformatf("copies of %s disagree before the upset, %s", target_name(targets[i]), situation));
      original.push_back(copies);
      upsets.push_back(flip(targets[i], round, copies));
      access_copies(targets[i], 1'b1, copies);
      repaired.push_back(0);
    end

    left    = 1'b0;
    waiting = targets.size();
    cycles  = 0;
    while (waiting > 0 && cycles < REPAIR_LIMIT && !left) begin
      clock_edge(domain, 1'b1);
      cycles++;
      clock_edge(domain, 1'b0);
      if (quiet)
        left = domain_state(LRX) != RUNNING || !domain_run(LRX) || riverton_d2d_tb.phy_rx_valid;
      else
        left = domain_state(domain) != STOPPED || domain_run(domain);
      foreach (targets[i]) begin
        if (repaired[i] == 0 && agree(read_copies(targets[i]))) begin
          repaired[i] = cycles;
          waiting--;
          if (read_copies(targets[i]) != original[i])
            repaired[i] = -cycles;
        end
      end
    end

    foreach (targets[i]) begin
      cause = repaired[i] < 0 ? "its walk" : "the refresh";
      if (left) begin
        fail($sformatf("upset of %s (%s): %s ended %0d clk_%s cycles into the check",
                       target_name(targets[i]), upsets[i], situation, cycles, domain_name(domain)));
      end else if (repaired[i] == 0) begin
        fail($sformatf("upset of %s (%s) not repaired within %0d clk_%s cycles, %s",
                       target_name(targets[i]), upsets[i], REPAIR_LIMIT, domain_name(domain), situation));
      end else begin
        note($sformatf("upset of %s (%s) repaired by %s after %0d clk_%s cycles, %s",
                       target_name(targets[i]), upsets[i], cause, repaired[i] < 0 ? -repaired[i] : repaired[i],
                       domain_name(domain), situation));
        if (repaired[i] > 0 && quiet)
          quiet_refreshed++;
        else if (repaired[i] > 0)
          refreshed[int'(targets[i])]++;
      end
    end
  endtask

  // The relay sender follows the head on the core root clock, so it can
  // walk through a core stop while flits arrive. The upset waits a while
  // for every sender to settle, and then comes in any case.
  task automatic wait_settled(input int domain, input target_t targets[$]);
    bit ready;
    ready = 1'b0;
    for (int cycles = 0; cycles <= REPAIR_LIMIT && !ready; cycles++) begin
      ready = 1'b1;
      foreach (targets[i])
        if (!settled(targets[i]))
          ready = 1'b0;
      if (!ready)
        clock_edge(domain, 1'b1);
    end
  endtask

  // ==========================================================================
  // Stopped domains (R26)
  // ==========================================================================

  function automatic void domain_targets(input int domain, output target_t targets[$]);
    targets.delete();
    case (domain)
      CORE: begin
        targets.push_back(WRITE_SENDER);
        targets.push_back(RELEASE_SENDER);
        targets.push_back(RELAY_SENDER);
      end
      LTX: begin
        targets.push_back(FREE_SENDER);
        targets.push_back(SENT_BITMAP);
      end
      default: begin
        targets.push_back(HEAD_SENDER);
        targets.push_back(PARTNER_ACK_SENDER);
        targets.push_back(RECEIVED_BITMAP);
      end
    endcase
  endfunction

  // A run enable that falls with the domain reset high and clk_lrx present
  // belongs to a stop or a reset requested over DOMAIN_REQ. Only a stop
  // that reaches STOPPED is judged.
  task automatic watch_stops(input int domain);
    target_t targets[$];
    int      apb_cycles;
    domain_targets(domain, targets);
    forever begin
      run_fall(domain);
      if (!domain_reset_n(domain) || !riverton_d2d_tb.rst_n)
        continue;
      take_bus();
      for (apb_cycles = 0; apb_cycles < 64 && domain_state(domain) != STOPPED; apb_cycles++)
        @(negedge riverton_d2d_tb.clk_apb);
      if (domain_state(domain) != STOPPED || domain_run(domain)) begin
        give_bus();
        continue;
      end

      wait_settled(domain, targets);
      upset_and_check(domain, targets, stops[domain], 1'b0);
      stops[domain]++;

      if (domain == CORE && domain_state(LRX) == RUNNING && domain_run(LRX))
        quiet_partner(stops[CORE]);
      give_bus();
    end
  endtask

  // ==========================================================================
  // Quiet partner with lrx running (R27)
  // ==========================================================================

  // The partner ends its flit and sends nothing more, and the frame gate of
  // the deframer closes, before the partner acknowledgment's sender is
  // upset. The partner sends again once the check is over.
  task automatic quiet_partner(input int round);
    target_t targets[$];
    bit      saved_enable;
    int      quiet;
    int      cycles;
    targets.push_back(PARTNER_ACK_SENDER);
    saved_enable = riverton_d2d_tb.partner_enable;
    riverton_d2d_tb.partner_enable = 1'b0;
    quiet = 0;
    for (cycles = 0; quiet < QUIET_CYCLES && cycles < 8 * QUIET_CYCLES; cycles++) begin
      clock_edge(LRX, 1'b1);
      quiet = riverton_d2d_tb.phy_rx_valid ? 0 : quiet + 1;
    end
    if (quiet < QUIET_CYCLES) begin
      fail($sformatf("partner still sends beats %0d clk_lrx cycles after partner_enable fell", cycles));
    end else begin
      wait_settled(LRX, targets);
      upset_and_check(LRX, targets, round, 1'b1);
      quiet_cases++;
    end
    riverton_d2d_tb.partner_enable = saved_enable;
  endtask

  // ==========================================================================
  // Start and final count
  // ==========================================================================

  initial begin
    enabled = $test$plusargs("upset");
    if (enabled) begin
      note($sformatf("upsets in stopped domains and on a quiet receive link, repair within %0d cycles",
                     REPAIR_LIMIT));
      fork
        watch_stops(CORE);
        watch_stops(LTX);
        watch_stops(LRX);
      join_none
    end
  end

  // Every target must have been repaired by the refresh at least once, in
  // a stop and for the partner acknowledgment's sender also on a quiet
  // link, or the run has judged too little and fails.
  final begin
    if (enabled) begin
      for (int target = 0; target < TARGETS; target++)
        if (refreshed[target] == 0)
          fail($sformatf("no upset of %s repaired by the refresh in %0d core, %0d ltx and %0d lrx stops",
                         target_name(target_t'(target)), stops[CORE], stops[LTX], stops[LRX]));
      if (quiet_refreshed == 0)
        fail($sformatf("no upset of u_rx_deframer.u_ack_send repaired by the refresh in %0d quiet-link cases",
                       quiet_cases));
    end
  end

endmodule

bind riverton_d2d_tb riverton_d2d_upset u_upset ();
