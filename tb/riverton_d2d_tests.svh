// ----------------------------------------------------------------------------
// riverton_d2d_tests.svh    Test sequences of the top-level testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Helpers shared by the tests
  // ==========================================================================

  function automatic realtime watchdog_limit(string name);
    case (name)
      "workload": return 700_000.0;
      "idle":     return 700_000.0;
      "cases":    return 4_000_000.0;
      "findings": return 4_000_000.0;
      "reset_all": return 3_000_000.0;
      default:    return 1_500_000.0;
    endcase
  endfunction

  function automatic int plusarg_ppm(int default_ppm);
    int ppm;
    if ($value$plusargs("ppm=%d", ppm))
      return ppm;
    return default_ppm;
  endfunction

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] data;
    apb_read(address, data);
    value = longint'(data);
  endtask

  task automatic expect_counter(input logic [11:0] address, input string name,
                                input longint low, input longint high);
    longint value;
    read_counter(address, value);
    if (value < low || value > high)
      fail($sformatf("counter %s is %0d, expected %0d to %0d", name, value, low, high));
    else
      note($sformatf("counter %s = %0d", name, value));
  endtask

  // Wait for a settled link: every word delivered, every flit acknowledged.
  task automatic settle(input realtime timeout_ns);
    int saved_dut;
    int saved_partner;
    int saved_sink;
    saved_dut     = source_mode;
    saved_partner = partner_source_mode;
    saved_sink    = sink_mode;
    drain(timeout_ns);
    source_mode         = saved_dut;
    partner_source_mode = saved_partner;
    sink_mode           = saved_sink;
  endtask

  task automatic stop_clk_lrx(input realtime length);
    wait (!clk_lrx);
    lrx_running = 1'b0;
    #(length);
    lrx_running = 1'b1;
  endtask

  // Words of flits that the design has acknowledged must reach fab_out
  // while clk_lrx is away: nothing in the core may wait on the lrx side.
  task automatic check_release_without_lrx(input realtime length, input string what);
    longint  acknowledged;
    realtime drain_time;
    acknowledged = partner.acknowledged_words(partner.ack_base);
    drain_time   = (acknowledged - from_partner.consumed + 150) * (core_high + core_low);
    if (drain_time > length)
      length = drain_time;
    wait (!clk_lrx);
    lrx_running = 1'b0;
    #(length);
    if (from_partner.consumed < acknowledged)
      fail($sformatf("%s: %0d acknowledged words not released during a %0.0f ns clk_lrx stop",
                     what, acknowledged - from_partner.consumed, length));
    lrx_running = 1'b1;
  endtask

  // ==========================================================================
  // workload: sustained full rate both ways
  // ==========================================================================

  task automatic test_workload();
    longint  to_start;
    longint  from_start;
    longint  words;
    longint  figure;
    realtime start;
    int      window_cycles;
    rtt_flits      = 160;
    replay_timeout = 2048;
    nak_retry      = 1024;
    start_up(plusarg_ppm(300));
    traffic(FULL, FULL, FULL);
    poll_enable = 1'b1;

    // warm-up covers the 160-flit round trip
    core_wait(3000);
    window_cycles = 20000;
    to_start   = to_partner.consumed;
    from_start = from_partner.consumed;
    start      = $realtime;
    core_wait(window_cycles);
    words = to_partner.consumed - to_start;
    if (from_partner.consumed - from_start < words)
      words = from_partner.consumed - from_start;
    figure = (1000 * words) / window_cycles;
    note($sformatf("workload: %0d words to the partner, %0d from it, in %0d core cycles",
                   to_partner.consumed - to_start, from_partner.consumed - from_start,
                   window_cycles));
    $display("FIGURE words_per_kcycle %0d", figure);
    $display("FIGURE workload_start_ns %0d", longint'(start));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (figure < 888)
      fail($sformatf("throughput %0d words per 1000 core cycles is below 888", figure));
    poll_enable = 1'b0;
    drain(60000.0);
  endtask

  // ==========================================================================
  // idle: link up on idle flits, clk_lrx at 0 and +-300 ppm
  // ==========================================================================

  int idle_slice_flits = 100;

  task automatic test_idle();
    realtime     start;
    logic [31:0] value;
    start_up(plusarg_ppm(0));
    traffic(OFF, OFF, FULL);
    poll_enable = 1'b1;
    core_wait(500);

    start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(start));

    // The link stays up through the measured window. In each slice of 500
    // core cycles (333 link cycles, 111 flit slots) both ends send and take
    // at least 100 good idle flits, and the partner keeps the design up.
    for (int slice = 0; slice < 12; slice++) begin
      longint received = partner.flits_received;
      longint sent     = partner.flits_sent;
      longint sent_by_design = dut_flits;
      core_wait(500);
      if (partner.flits_received - received < idle_slice_flits ||
          partner.flits_sent - sent < idle_slice_flits || dut_flits - sent_by_design < idle_slice_flits)
        fail($sformatf("idle slice %0d: %0d flits taken by the partner, %0d sent by it, %0d by the design",
                       slice, partner.flits_received - received, partner.flits_sent - sent,
                       dut_flits - sent_by_design));
      if (!partner.link_up || !partner.partner_up || partner.partner_restart)
        fail($sformatf("idle slice %0d: the partner no longer holds the link up", slice));
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (dut_data_flits != 0 || partner.data_sent != 0 || from_partner.consumed != 0)
      fail("data moved during the idle window");
    apb_expect(STATUS, 32'h7, 32'hF, "idle link status");

    // no false clk_lrx loss at either offset
    set_lrx_ppm(300);
    core_wait(4000);
    set_lrx_ppm(-300);
    core_wait(4000);
    poll_enable = 1'b0;
    apb_read(DOMAIN_STATE, value);
    if (value != 32'd0)
      fail($sformatf("DOMAIN_STATE 0x%08h after the idle run", value));
    apb_expect(IRQ_STATUS, 32'h0, 32'hF, "no interrupt on an idle link");
    apb_expect(STATUS, 32'h7, 32'hF, "idle link status at the end");
  endtask

  // ==========================================================================
  // stops: each domain stopped ten times under traffic, in every order
  // ==========================================================================

  int orders[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

  task automatic stop_round(input int stop_order, input int restart_order, input bit overlap);
    for (int i = 0; i < 3; i++) begin
      domain_request(1 << orders[stop_order][i], REQUEST_STOP);
      if (!overlap)
        wait_states(1 << orders[stop_order][i], STOPPED, 60000.0, "stop");
    end
    wait_states(7, STOPPED, 60000.0, "stop all");
    #(40.0 * ($urandom % 40));
    for (int i = 0; i < 3; i++) begin
      domain_request(1 << orders[restart_order][i], REQUEST_RESTART);
      if (!overlap)
        wait_states(1 << orders[restart_order][i], RUNNING, 60000.0, "restart");
    end
    wait_states(7, RUNNING, 60000.0, "restart all");
  endtask

  int loss_requests[5] = '{REQUEST_STOP, REQUEST_RESTART, REQUEST_RESET_STAY,
                           REQUEST_RESET | REQUEST_STOP, REQUEST_STOP | REQUEST_RESTART};
  int loss_outcomes[5] = '{STOPPED, RUNNING, STOPPED, RUNNING, STOPPED};

  task automatic test_stops();
    logic [31:0] value;
    start_up(plusarg_ppm(300));
    traffic(RANDOM, RANDOM, RANDOM);
    poll_enable = 1'b1;
    core_wait(1000);

    // ten rounds: every stop order and every restart order
    for (int round = 0; round < 10; round++) begin
      stop_round(round % 6, (round * 5 + 2) % 6, round[0]);
      core_wait(150 + $urandom % 300);
    end

    // single domains, with a flit lost while the core is stopped
    for (int d = 0; d < 3; d++) begin
      domain_request(1 << d, REQUEST_STOP);
      wait_states(1 << d, STOPPED, 60000.0, "single stop");
      if (d == CORE) begin
        corruption_queue.push_back(DROP);
        core_wait(200);
      end
      domain_request(1 << d, REQUEST_RESTART);
      wait_states(1 << d, RUNNING, 60000.0, "single restart");
      core_wait(200);
    end

    // reset_stay taken in STOPPED
    domain_request(1 << LTX, REQUEST_STOP);
    wait_states(1 << LTX, STOPPED, 60000.0, "stop before reset_stay");
    domain_request(1 << LTX, REQUEST_RESET_STAY);
    core_wait(100);
    wait_states(1 << LTX, STOPPED, 60000.0, "reset_stay from stopped");
    domain_request(1 << LTX, REQUEST_RESTART);
    wait_states(7, RUNNING, 60000.0, "restart after reset_stay");
    core_wait(200);

    // An lrx request written while clk_lrx is lost is taken at once and
    // only chooses whether lrx runs or stays stopped after the return.
    for (int i = 0; i < 5; i++) begin
      expect_lrx_clock = 1'b0;
      irq_allowed      = 1'b1;
      wait (!clk_lrx);
      lrx_running = 1'b0;
      #(1500.0);
      domain_request(1 << LRX, loss_requests[i]);
      apb_read(DOMAIN_STATE, value);
      if (!value[8] || domain_field(value, LRX) != RESETTING || value[12])
        fail($sformatf("DOMAIN_STATE 0x%04h after request 0x%0h during a clk_lrx loss", value,
                       loss_requests[i]));
      #(500.0);
      lrx_running = 1'b1;
      wait_states(1 << LRX, loss_outcomes[i], 60000.0, "lrx after a request during a loss");
      apb_read(DOMAIN_STATE, value);
      if (value[8] || domain_field(value, LRX) != loss_outcomes[i])
        fail($sformatf("DOMAIN_STATE 0x%04h after clk_lrx returned, expected lrx state %0d", value,
                       loss_outcomes[i]));
      if (loss_outcomes[i] == STOPPED) begin
        core_wait(200);
        domain_request(1 << LRX, REQUEST_RESTART);
      end
      wait_states(7, RUNNING, 60000.0, "lrx running again");
      apb_write(IRQ_STATUS, 32'h2);
      core_wait(4);
      irq_allowed      = 1'b0;
      expect_lrx_clock = 1'b1;
      core_wait(300);
    end

    // clk_lrx stops: detected, receive domain restarted, no word lost
    for (int i = 0; i < 3; i++) begin
      expect_lrx_clock = 1'b0;
      irq_allowed      = 1'b1;
      wait (!clk_lrx);
      lrx_running = 1'b0;
      #(2000.0 + 100.0 * i);
      apb_read(DOMAIN_STATE, value);
      if (!value[8])
        fail($sformatf("clk_lrx stopped for 2 us but DOMAIN_STATE is 0x%08h", value));
      apb_read(IRQ_STATUS, value);
      if (!value[1])
        fail($sformatf("clk_lrx stopped but IRQ_STATUS is 0x%08h", value));
      lrx_running = 1'b1;
      wait_states(7, RUNNING, 60000.0, "clk_lrx back");
      core_wait(100);
      apb_read(DOMAIN_STATE, value);
      if (value[8])
        fail("clk_lrx still reported lost after it returned");
      apb_write(IRQ_STATUS, 32'h2);
      core_wait(4);
      irq_allowed      = 1'b0;
      expect_lrx_clock = 1'b1;
      core_wait(300);
    end

    poll_enable = 1'b0;
    drain(100000.0);
  endtask

  // ==========================================================================
  // resets: each domain alone and together, and rst_n, in mid-traffic
  // ==========================================================================

  // Accesses back to back from the assertion of rst_n. The apb domain's
  // synchronizer releases its reset at the second rising edge of clk_apb
  // after rst_n rises, and accesses are refused for 3 cycles more, so an
  // access that completes at the fifth edge or earlier is refused and one
  // that completes at the sixth edge or later is served. skew delays the
  // first access by one cycle, so that either edge parity is tested.
  localparam int APB_REFUSED_EDGES = 5;

  task automatic accesses_across_rst_n(input int skew);
    int          ticket;
    int          refused;
    int          first_served;
    int          edge_index;
    int          kind;
    bit          served;
    bit          in_reset;
    logic [31:0] last_written;
    ticket = apb_tickets;
    apb_tickets++;
    while (apb_serving != ticket || apb_busy)
      @(negedge clk_apb);
    apb_busy     = 1'b1;
    refused      = 0;
    first_served = 0;
    served       = 1'b0;
    last_written = 32'd64;
    repeat (skew)
      @(negedge clk_apb);

    // write FLUSH_CYCLES, read it back, read ID
    for (int k = 0; k < 15; k++) begin
      kind = k % 3;
      @(negedge clk_apb);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = kind == 0;
      apb_paddr   = kind == 2 ? ID : FLUSH_CYCLES;
      apb_pwdata  = 32'(100 + k);
      apb_pstrb   = 4'hF;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      #(apb_half - 1.0);
      in_reset   = !rst_n;
      edge_index = in_reset ? 0 : apb_edges_since_reset + 1;
      if (apb_pready !== 1'b1)
        fail($sformatf("apb_pready is %b in an access phase around rst_n", apb_pready));
      if (in_reset || edge_index <= APB_REFUSED_EDGES) begin
        if (apb_pslverr !== 1'b1)
          fail(in_reset ? "APB access during rst_n served, not refused" :
               $sformatf("APB access completing at clk_apb edge %0d after rst_n rose served, not refused",
                         edge_index));
        if (kind != 0 && apb_prdata !== 32'd0)
          fail($sformatf("read in the refusal window around rst_n returned 0x%08h", apb_prdata));
        refused++;
      end else begin
        if (apb_pslverr !== 1'b0)
          fail($sformatf("APB access completing at clk_apb edge %0d after rst_n rose refused", edge_index));
        if (!served)
          first_served = edge_index;
        served = 1'b1;
        if (kind == 0)
          last_written = 32'(100 + k);
        if (kind == 1 && apb_prdata !== last_written)
          fail($sformatf("FLUSH_CYCLES after rst_n reads 0x%08h, expected 0x%08h (refused writes are ignored)",
                         apb_prdata, last_written));
        if (kind == 2 && apb_prdata !== ID_VALUE)
          fail($sformatf("ID read after rst_n returned 0x%08h", apb_prdata));
      end
    end
    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_busy    = 1'b0;
    apb_serving++;
    if (!served)
      fail("no APB access served within 30 clk_apb cycles of rst_n");
    note($sformatf("around rst_n: %0d accesses refused, the first served completes at clk_apb edge %0d",
                   refused, first_served));
  endtask

  // rst_n with APB accesses running through it
  task automatic block_reset_with_accesses(input realtime length, input realtime phase, input int skew);
    fork
      block_reset(length, phase);
      begin
        wait (!rst_n);
        accesses_across_rst_n(skew);
      end
    join
  endtask

  task automatic domain_reset(input int mask, input bit stay);
    domain_request(mask, stay ? REQUEST_RESET_STAY : REQUEST_RESET);
    if (stay) begin
      wait_states(mask, STOPPED, 80000.0, "reset and stay");
      core_wait($urandom % 100);
      domain_request(mask, REQUEST_RESTART);
    end
    wait_states(7, RUNNING, 80000.0, "reset and restart");
  endtask

  // One DOMAIN_REQ byte and its outcome: the state that the domain ends in
  // once the request is no longer pending, and whether a domain reset
  // (state 3) is seen on the way.
  task automatic request_outcome(input int domain, input int request, input int final_state,
                                 input bit reset_expected, input string what);
    logic [31:0] value;
    realtime     start;
    bit          reset_seen;
    bit          done;
    domain_request(1 << domain, request);
    start      = $realtime;
    reset_seen = 1'b0;
    done       = 1'b0;
    while (!done) begin
      apb_read(DOMAIN_STATE, value);
      if (domain_field(value, domain) == RESETTING)
        reset_seen = 1'b1;
      done = !value[10 + domain] && domain_field(value, domain) == final_state &&
             (reset_seen || !reset_expected);
      if (!done && $realtime - start > 40000.0) begin
        fail($sformatf("%s: DOMAIN_STATE 0x%04h 40 us after request 0x%0h, expected state %0d %s a reset",
                       what, value, request, final_state, reset_expected ? "after" : "without"));
        done = 1'b1;
      end
    end
    if (reset_seen && !reset_expected)
      fail($sformatf("%s: request 0x%0h reset the domain", what, request));
  endtask

  // Requests written while a link reset is pending or active wait for its
  // end, and are then taken.
  task automatic wait_requests_taken(input realtime timeout_ns, input string what);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    do
      apb_read(DOMAIN_STATE, value);
    while (value[12:9] != 4'd0 && $realtime - start < timeout_ns);
    if (value[12:9] != 4'd0)
      fail($sformatf("%s: DOMAIN_STATE 0x%04h, a request or the link reset still pending", what, value));
  endtask

  task automatic test_resets();
    realtime phase;
    int      masks[8] = '{1, 2, 4, 3, 5, 6, 7, 1};
    start_up(plusarg_ppm(300));
    traffic(FULL, RANDOM, FULL);
    poll_enable = 1'b1;
    core_wait(800);

    // each domain alone, pairs and all three; the request phase steps
    // through the clock periods so each reset lands in another cycle of
    // the crossings under way
    for (int i = 0; i < 24; i++) begin
      phase = 1.37 * i;
      #(phase);
      domain_reset(i < 9 ? (1 << (i % 3)) : masks[i % 8], i >= 20);
      if (i % 4 == 3)
        traffic(RANDOM, FULL, RANDOM);
      else
        traffic(FULL, RANDOM, FULL);
      core_wait(100 + $urandom % 250);
    end
    settle(80000.0);

    // rst_n at its minimum length, in different phases
    for (int i = 0; i < 6; i++) begin
      traffic(FULL, FULL, FULL);
      core_wait(300 + $urandom % 200);

      // Injections still crossing when rst_n falls are dropped with it, so
      // no disagreement is counted after the reset.
      if (i % 2 == 1) begin
        inject(INJECT_SENT,     $urandom % WINDOW);
        inject(INJECT_RECEIVED, $urandom % WINDOW);
      end
      block_reset_with_accesses(100.0, 0.5 + 6.1 * i, i % 2);
      configure();
      wait_link_up(40000.0);
      poll_enable = 1'b1;
      core_wait(300);
      if (i % 2 == 1) begin
        expect_counter(SENT_DISAGREE,     "SENT_DISAGREE after rst_n",     0, 0);
        expect_counter(RECEIVED_DISAGREE, "RECEIVED_DISAGREE after rst_n", 0, 0);
        apb_expect(OUTSTANDING, 32'h0, 32'hFFFF_FFFF, "OUTSTANDING after rst_n");
        apb_expect(IRQ_STATUS,  32'h0, 32'hF,         "IRQ_STATUS after rst_n");
      end
    end

    poll_enable = 1'b0;
    drain(100000.0);
  endtask

  // ==========================================================================
  // resend: NAK to resend loop time
  // ==========================================================================

  task automatic test_resend();
    longint naks_sent_start;
    longint losses_start;
    int     samples_short;
    int     worst;
    start_up(plusarg_ppm(300));
    clear_counters();
    naks_sent_start = partner.naks_sent;
    traffic(FULL, OFF, FULL);
    core_wait(600);
    for (int i = 0; i < SEQUENCES; i++)
      nak_pending[i] = 1'b0;
    measure_resend = 1'b1;

    // one lost flit at a time, spaced beyond the loop time
    for (int i = 0; i < 40; i++) begin
      if (i == 20)
        traffic(FULL, FULL, FULL);
      core_wait(90 + $urandom % 60);
      #(0.7 * i);
      loss_queue = 1;
    end
    core_wait(400);

    // With a round trip of 128 flits, and one slot in nine taken by a
    // resend, about 115 flits are outstanding when a NAK arrives. Every
    // ninth new flit is lost, so over 256 losses the lost flit takes every
    // bitmap position once, with the base about 115 positions below it and
    // the window wrapping past the last position.
    note("resend loop with the window half full, a loss at every bitmap position");
    samples_short   = resend_samples;
    rtt_flits       = 128;
    partner_configure();
    traffic(FULL, RANDOM, FULL);
    core_wait(2000);
    losses_start    = partner_losses;
    nak_offset_low  = SEQUENCES;
    nak_offset_high = 0;
    loss_spacing    = 9;
    while (partner_losses - losses_start < WINDOW)
      core_wait(20);
    loss_spacing    = 0;
    core_wait(400);
    measure_resend  = 1'b0;
    note($sformatf("NAKs sent %0d to %0d flits above the acknowledgment", nak_offset_low,
                   nak_offset_high));
    if (resend_samples - samples_short < WINDOW)
      fail($sformatf("only %0d of %0d resends measured with the window half full",
                     resend_samples - samples_short, WINDOW));
    if (nak_offset_low < 100 || nak_offset_high >= 150)
      fail($sformatf("scenario: NAKs %0d to %0d flits above the acknowledgment, not 100 to 149",
                     nak_offset_low, nak_offset_high));
    rtt_flits = 16;
    partner_configure();

    worst = int'($ceil(resend_worst));
    note($sformatf("resend loop: %0d samples, worst %0.2f link cycles", resend_samples, resend_worst));
    $display("FIGURE resend_link_cycles %0d", worst);
    if (samples_short < 30)
      fail($sformatf("only %0d resends measured", samples_short));
    if (worst > 16)
      fail($sformatf("resend loop takes %0d link cycles, more than 16", worst));

    drain(60000.0);
    expect_counter(RESENDS,       "RESENDS",       dut_resends, dut_resends);
    expect_counter(NAKS_RECEIVED, "NAKS_RECEIVED", partner.naks_sent - naks_sent_start,
                   partner.naks_sent - naks_sent_start);
    expect_counter(NAKS_SENT,     "NAKS_SENT",     dut_nak_flits, dut_nak_flits);
  endtask

  // ==========================================================================
  // link_errors: drops, corruptions and bursts
  // ==========================================================================

  task automatic burst(input int length, input corruption_t kind, output realtime stall);
    seq_t    first;
    seq_t    last;
    realtime start;
    // a burst of data flits
    while (corruption_queue.size() != 0 || partner_beat != 0)
      @(posedge clk_lrx);
    first = partner.next_new;
    for (int i = 0; i < length; i++)
      corruption_queue.push_back(kind == CLEAN ? (i % 2 ? CRC_FLIP : DROP) : kind);
    start = $realtime;
    while (corruption_queue.size() != 0)
      @(posedge clk_lrx);
    @(posedge clk_lrx);
    last = partner.next_new - 1'b1;
    while (!seq_before(last, partner.ack_base) && $realtime - start < 50000.0)
      @(posedge clk_lrx);
    stall = ($realtime - start) / 20.0;
    note($sformatf("burst of %0d flits from %0d to %0d: acknowledged after %0.0f link cycles",
                   length, first, last, stall));
  endtask

  task automatic test_link_errors();
    logic [31:0] value;
    realtime     stall;
    realtime     worst;
    longint      naks_start;
    longint      dut_naks_start;
    longint      resends_start;
    longint      counts_start[8];
    start_up(plusarg_ppm(-300));
    clear_counters();
    for (int i = 0; i < 8; i++)
      counts_start[i] = injected[i];
    naks_start     = partner.naks_sent;
    dut_naks_start = dut_nak_flits;
    resends_start  = dut_resends;
    traffic(RANDOM, RANDOM, RANDOM);
    poll_enable = 1'b1;

    // single errors of every kind, both ways; uncorrectable headers raise
    // IRQ_STATUS.uncorrectable
    irq_allowed    = 1'b1;
    error_kinds    = 8'hFE;
    error_permille = 25;
    loss_permille  = 10;
    core_wait(9000);
    error_permille = 0;
    loss_permille  = 0;

    // bursts of two to six flits at full rate
    traffic(FULL, FULL, FULL);
    core_wait(300);
    worst = 0;
    for (int length = 2; length <= 6; length++) begin
      burst(length, length == 4 ? CRC_FLIP : CLEAN, stall);
      if (stall > worst)
        worst = stall;
      core_wait(200);
    end
    // lock lost after four bad flits, relock interrupted by a fifth
    for (int i = 0; i < 5; i++)
      corruption_queue.push_back(CRC_FLIP);
    corruption_queue.push_back(CLEAN);
    corruption_queue.push_back(CLEAN);
    corruption_queue.push_back(CRC_FLIP);
    core_wait(600);

    $display("FIGURE burst_stall_link_cycles %0d", longint'($ceil(worst)));
    if (worst >= nak_retry)
      fail($sformatf("a burst waited %0.0f link cycles, as long as the NAK retry time", worst));

    // Acknowledgments that step backward, by 5 and by half the sequence
    // space, are ignored, so the Gray sender of the partner's
    // acknowledgment stays at its target and a receive stop completes
    // without a timeout. The partner sends nothing across the stop: with
    // beats arriving, a start beat held in the receive input register over
    // the stop can open a flit at the restart, which is then counted in
    // CRC_ERRORS against the rule of the Interface Specification, section
    // 3.2, and the exact count at the end of this run would fail.
    settle(40000.0);
    traffic(OFF, OFF, FULL);
    apb_write(IRQ_STATUS, 32'h8);
    for (int i = 0; i < 2; i++) begin
      partner.freeze_ack = 1'b1;
      ack_rewind         = i == 0 ? 5 : HALF_SPACE;
      core_wait(150);
      partner_enable     = 1'b0;
      core_wait(20);
      domain_request(1 << LRX, REQUEST_STOP);
      wait_states(1 << LRX, STOPPED, 60000.0, "receive stop after backward acknowledgments");
      apb_read(IRQ_STATUS, value);
      if (value[3])
        fail($sformatf("receive stop timed out after acknowledgments %0d behind", ack_rewind));
      ack_rewind         = 0;
      partner.freeze_ack = 1'b0;
      domain_request(1 << LRX, REQUEST_RESTART);
      wait_states(7, RUNNING, 60000.0, "receive restart after backward acknowledgments");
      partner_enable     = 1'b1;
      core_wait(100);
    end
    traffic(FULL, FULL, FULL);

    // the partner withholds acknowledgments past the replay timeout
    partner.freeze_ack = 1'b1;
    core_wait(replay_timeout * 3);
    partner.freeze_ack = 1'b0;
    core_wait(500);

    poll_enable = 1'b0;
    drain(80000.0);
    expect_counter(CRC_ERRORS, "CRC_ERRORS", injected[CRC_FLIP] - counts_start[CRC_FLIP],
                   injected[CRC_FLIP] - counts_start[CRC_FLIP]);
    expect_counter(HEADER_CORRECTED, "HEADER_CORRECTED",
                   injected[HEADER_SINGLE] - counts_start[HEADER_SINGLE],
                   injected[HEADER_SINGLE] - counts_start[HEADER_SINGLE]);
    expect_counter(HEADER_UNCORRECTABLE, "HEADER_UNCORRECTABLE",
                   injected[HEADER_DOUBLE] - counts_start[HEADER_DOUBLE],
                   injected[HEADER_DOUBLE] - counts_start[HEADER_DOUBLE]);
    expect_counter(DUPLICATES, "DUPLICATES",
                   injected[STALE_DUPLICATE] - counts_start[STALE_DUPLICATE], 1 << 30);
    expect_counter(NAKS_SENT, "NAKS_SENT", dut_nak_flits - dut_naks_start,
                   dut_nak_flits - dut_naks_start);
    expect_counter(RESENDS, "RESENDS", dut_resends - resends_start, dut_resends - resends_start);
    expect_counter(NAKS_RECEIVED, "NAKS_RECEIVED", 1, partner.naks_sent - naks_start);
    expect_counter(TIMEOUTS, "TIMEOUTS", 1, 1 << 30);
  endtask

  // ==========================================================================
  // inject: APB error injection into buffers, bitmaps, pointers, header
  // ==========================================================================

  // Entry bits 0 to 159, header bits 0 to 31, bitmap positions below the
  // window, pointer bits 0 to 9 of either pointer (index bit 4)
  function automatic int inject_index(int target);
    case (target)
      INJECT_REPLAY, INJECT_REORDER:       return $urandom % 160;
      INJECT_SENT, INJECT_RECEIVED:        return $urandom % WINDOW;
      INJECT_TX_POINTER, INJECT_RX_POINTER: return 16 * ($urandom % 2) + $urandom % 10;
      default:                             return $urandom % 32;
    endcase
  endfunction

  // A header or pointer upset is counted once. A buffer entry upset is
  // counted by every read and scrub read that finds it, at least once.
  task automatic inject_and_count(input int target, input logic [11:0] counter, input string name,
                                  input int count, input bit idle);
    longint before_count;
    longint after_count;
    read_counter(counter, before_count);
    for (int i = 0; i < count; i++) begin
      inject(target, inject_index(target));
      core_wait(idle ? 200 : 60 + $urandom % 60);
      if (idle && target >= INJECT_SENT && target <= INJECT_RX_POINTER) begin
        // a few flits rewrite pointer copies
        traffic(RANDOM, RANDOM, FULL);
        core_wait(40);
        traffic(OFF, OFF, FULL);
        core_wait(200);
      end
    end
    if (!idle)
      core_wait(1500);
    read_counter(counter, after_count);
    if (after_count <= before_count)
      fail($sformatf("INJECT target %0d: %s did not move (%0d)", target, name, after_count));
    else if (target >= INJECT_SENT && after_count - before_count != count)
      fail($sformatf("INJECT target %0d: %s moved by %0d after %0d injections", target, name,
                     after_count - before_count, count));
    else
      note($sformatf("INJECT target %0d: %s moved from %0d to %0d", target, name,
                     before_count, after_count));
  endtask

  // Copy b of the bitmap is upset at every position in turn on a quiet
  // link, one injection per handshake. Each upset is found by the next
  // write of the bitmap, the following injection or the refresh, so the
  // counter moves by exactly one for each position.
  task automatic inject_every_position(input int target, input logic [11:0] counter,
                                       input string name);
    longint before_count;
    longint after_count;
    read_counter(counter, before_count);
    for (int position = 0; position < WINDOW; position++) begin
      inject(target, position);
      repeat (6) @(posedge clk_apb);
    end
    core_wait(300);
    read_counter(counter, after_count);
    if (after_count - before_count != WINDOW)
      fail($sformatf("INJECT target %0d at each of %0d positions: %s moved by %0d", target, WINDOW,
                     name, after_count - before_count));
    else
      note($sformatf("INJECT target %0d at each of %0d positions: %s moved by %0d", target, WINDOW,
                     name, after_count - before_count));
  endtask

  // On a quiet link only the refresh, every REFRESH_CYCLES link cycles,
  // finds an upset bitmap copy. The injections step through the refresh
  // period, so the time from each injection to its count must spread over
  // at least half the period and never exceed the period by more than the
  // handshake and the event crossing.
  task automatic refresh_period(input int target, input logic [11:0] counter, input string name);
    longint  before_count;
    longint  after_count;
    realtime start;
    realtime latency;
    realtime shortest;
    realtime longest;
    bit      polling;
    shortest    = 1.0e9;
    longest     = 0.0;
    polling     = poll_enable;
    poll_enable = 1'b0;
    for (int i = 0; i < 16; i++) begin
      read_counter(counter, before_count);
      start = $realtime;
      inject(target, 2 * i);
      do
        read_counter(counter, after_count);
      while (after_count == before_count && $realtime - start < 8000.0);
      latency = $realtime - start;
      if (after_count != before_count + 1) begin
        fail($sformatf("INJECT target %0d: %s moved by %0d within %0.0f ns, expected 1", target, name,
                       after_count - before_count, latency));
        poll_enable = polling;
        return;
      end
      if (latency < shortest)
        shortest = latency;
      if (latency > longest)
        longest = latency;
      repeat (2 * i + 1) @(posedge clk_apb);
    end
    poll_enable = polling;
    if (longest - shortest < REFRESH_CYCLES * 20.0 / 2.0 || longest > REFRESH_CYCLES * 20.0 + 1000.0)
      fail($sformatf("INJECT target %0d: %s counted %0.0f to %0.0f ns after each injection, refresh every %0d link cycles",
                     target, name, shortest, longest, REFRESH_CYCLES));
    else
      note($sformatf("INJECT target %0d: %s counted %0.0f to %0.0f ns after each injection", target, name,
                     shortest, longest));
  endtask

  // An entry injection written while the domain is stopped after a
  // reset_stay flips a bit of the next entry written once it runs again.
  // The scrubber is off, so that entry is read once and the counter moves
  // by exactly one.
  task automatic inject_while_stopped(input int domain, input int target, input logic [11:0] counter,
                                      input string name);
    longint before_count;
    longint after_count;
    settle(40000.0);
    traffic(OFF, OFF, FULL);
    read_counter(counter, before_count);
    domain_request(1 << domain, REQUEST_RESET_STAY);
    wait_states(1 << domain, STOPPED, 40000.0, "reset_stay before an injection");
    inject(target, $urandom % 160);
    repeat (12) @(posedge clk_apb);
    domain_request(1 << domain, REQUEST_RESTART);
    wait_states(7, RUNNING, 40000.0, "restart after an injection");
    if (domain == LRX)
      traffic(OFF, RANDOM, FULL);
    else
      traffic(RANDOM, OFF, FULL);
    core_wait(300);
    settle(40000.0);
    traffic(OFF, OFF, FULL);
    core_wait(50);
    read_counter(counter, after_count);
    if (after_count - before_count != 1)
      fail($sformatf("INJECT target %0d written while stopped: %s moved by %0d, expected 1", target,
                     name, after_count - before_count));
    else
      note($sformatf("INJECT target %0d written while stopped: %s moved by 1", target, name));
  endtask

  // A reorder entry that waits behind a stopped sink is read by nothing but
  // the scrubber. With SCRUB_INTERVAL at 0 its error is not counted; at 3
  // the scrubber reaches it within one pass over the 224 live entries and
  // counts it once, when it writes the entry back corrected.
  task automatic scrub_finds_held_entry();
    longint before_count;
    longint held_count;
    longint after_count;
    apb_write(SCRUB_INTERVAL, 32'd0);
    settle(40000.0);
    traffic(OFF, OFF, FULL);
    read_counter(REORDER_CORRECTED, before_count);

    traffic(OFF, FULL, OFF);
    core_wait(200);
    inject(INJECT_REORDER, $urandom % 160);
    core_wait(2800);
    if (partner.outstanding() < WINDOW)
      fail($sformatf("scenario: the reorder buffer did not fill (partner has %0d flits outstanding)",
                     partner.outstanding()));
    read_counter(REORDER_CORRECTED, held_count);
    if (held_count != before_count)
      fail($sformatf("scrub of a held entry: REORDER_CORRECTED moved by %0d with the scrubber off",
                     held_count - before_count));

    apb_write(SCRUB_INTERVAL, 32'd3);
    core_wait(6000);
    read_counter(REORDER_CORRECTED, after_count);
    apb_write(SCRUB_INTERVAL, 32'd0);
    traffic(OFF, OFF, FULL);
    if (after_count - held_count != 1)
      fail($sformatf("scrub of a held entry: REORDER_CORRECTED moved by %0d with SCRUB_INTERVAL 3, expected 1",
                     after_count - held_count));
    else
      note("scrub of a held entry: REORDER_CORRECTED moved by 1 with SCRUB_INTERVAL 3");
  endtask

  task automatic test_inject();
    scrub_interval = 16;
    start_up(plusarg_ppm(300));
    traffic(RANDOM, RANDOM, RANDOM);
    poll_enable = 1'b1;
    core_wait(500);

    // buffers and header under traffic
    inject_and_count(INJECT_REPLAY,  REPLAY_CORRECTED,  "REPLAY_CORRECTED",  6, 1'b0);
    inject_and_count(INJECT_REORDER, REORDER_CORRECTED, "REORDER_CORRECTED", 6, 1'b0);
    inject_and_count(INJECT_HEADER,  HEADER_CORRECTED,  "HEADER_CORRECTED",  4, 1'b0);

    // bitmaps and pointers on a quiet link, where only the refresh finds them
    settle(40000.0);
    traffic(OFF, OFF, FULL);
    inject_every_position(INJECT_SENT,     SENT_DISAGREE,     "SENT_DISAGREE");
    inject_every_position(INJECT_RECEIVED, RECEIVED_DISAGREE, "RECEIVED_DISAGREE");
    refresh_period(INJECT_SENT,     SENT_DISAGREE,     "SENT_DISAGREE");
    refresh_period(INJECT_RECEIVED, RECEIVED_DISAGREE, "RECEIVED_DISAGREE");
    inject_and_count(INJECT_TX_POINTER, SENT_DISAGREE,     "SENT_DISAGREE",     3, 1'b1);
    inject_and_count(INJECT_RX_POINTER, RECEIVED_DISAGREE, "RECEIVED_DISAGREE", 3, 1'b1);

    // buffer entry injections written while the domain is stopped
    apb_write(SCRUB_INTERVAL, 32'd0);
    inject_while_stopped(LRX,  INJECT_REORDER, REORDER_CORRECTED, "REORDER_CORRECTED");
    inject_while_stopped(CORE, INJECT_REPLAY,  REPLAY_CORRECTED,  "REPLAY_CORRECTED");
    scrub_finds_held_entry();
    apb_write(SCRUB_INTERVAL, 32'(scrub_interval));

    // the same upsets under traffic: words still correct
    traffic(RANDOM, RANDOM, RANDOM);
    for (int i = 0; i < 12; i++) begin
      inject(INJECT_SENT + i % 4, inject_index(INJECT_SENT + i % 4));
      core_wait(80 + $urandom % 80);
    end

    // Replay buffer full: acknowledgments withheld, then released at once.
    // The injected entry is written early and stays live while the
    // scrubber passes over it.
    apb_write(SCRUB_INTERVAL, 32'd2);
    traffic(FULL, RANDOM, FULL);
    for (int i = 0; i < 3; i++) begin
      partner.freeze_ack = 1'b1;
      for (int k = 0; k < 16; k++)
        inject(INJECT_REPLAY, $urandom % 160);
      core_wait(2400);
      if ($realtime - last_fab_in_ready < 1000.0)
        fail("scenario: the replay buffer did not fill while acknowledgments were withheld");
      if (distance(partner.frozen_ack, dut_frontier) != WINDOW)
        fail($sformatf("the design sent %0d flits beyond its acknowledgment, the bench assumes a window of %0d",
                       distance(partner.frozen_ack, dut_frontier), WINDOW));
      core_wait(40 * i);
      partner.freeze_ack = 1'b0;
      core_wait(300 + 50 * i);
    end

    // reorder buffer full: the fabric sink stops, then resumes
    traffic(RANDOM, FULL, OFF);
    for (int i = 0; i < 3; i++) begin
      sink_mode = OFF;
      for (int k = 0; k < 16; k++)
        inject(INJECT_REORDER, $urandom % 160);
      core_wait(2800);
      if (partner.outstanding() < WINDOW)
        fail($sformatf("scenario: the reorder buffer did not fill (partner has %0d flits outstanding)",
                       partner.outstanding()));
      core_wait(40 * i);
      sink_mode = FULL;
      core_wait(300 + 50 * i);
    end

    // Full rate with a long round trip and a scrub read every cycle: about
    // half the entries carry an error, so write-backs meet writes and
    // releases of the same entries.
    partner.ack_delay_flits = 160;
    apb_write(SCRUB_INTERVAL, 32'd1);
    traffic(FULL, FULL, RANDOM);
    core_wait(1500);
    for (int k = 0; k < 120; k++)
      inject(k[0] ? INJECT_REORDER : INJECT_REPLAY, $urandom % 160);
    partner.ack_delay_flits = rtt_flits;

    // Sparse flits from the partner, each written with an error, and a
    // scrub read every cycle. The scrubber finds the error in the entry
    // that the unpacker is about to release, and the release often lands
    // while the write-back waits for the lock, which cancels it.
    traffic(OFF, RANDOM, FULL);
    partner_percent = 4;
    for (int k = 0; k < 240; k++) begin
      inject(INJECT_REORDER, $urandom % 160);
      if (k % 60 == 59)
        sink_mode = sink_mode == FULL ? RANDOM : FULL;
    end
    partner_percent = 80;

    apb_write(SCRUB_INTERVAL, 32'(scrub_interval));
    poll_enable = 1'b0;
    drain(80000.0);
    expect_counter(REPLAY_UNCORRECTABLE,  "REPLAY_UNCORRECTABLE",  0, 0);
    expect_counter(REORDER_UNCORRECTABLE, "REORDER_UNCORRECTABLE", 0, 0);
  endtask

  // ==========================================================================
  // apb: every register
  // ==========================================================================

  task automatic expect_slverr(input bit write, input logic [11:0] address, input bit expected,
                               input string what);
    logic [31:0] data;
    logic        error;
    apb_transfer(write, address, 32'hFFFF_FFFF, 4'hF, data, error);
    if (error !== expected)
      fail($sformatf("%s: pslverr %b on a %s of 0x%03h, expected %b", what, error,
                     write ? "write" : "read", address, expected));
  endtask

  task automatic test_apb();
    logic [11:0] config_registers[5] = '{FLUSH_CYCLES, REPLAY_TIMEOUT, NAK_RETRY, SCRUB_INTERVAL, STOP_TIMEOUT};
    logic [31:0] defaults[5]         = '{32'd64, 32'd2048, 32'd1024, 32'd256, 32'd1024};
    logic [31:0] patterns[4]         = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [11:0] read_only[4]        = '{ID, DOMAIN_STATE, STATUS, OUTSTANDING};
    logic [11:0] unmapped[6]         = '{12'h01C, 12'h03C, 12'h084, 12'h0FC, 12'h400, 12'hFFC};
    logic [11:0] write_only[4]       = '{DOMAIN_REQ, LINK_RESET, INJECT, COUNTER_CLEAR};
    logic [11:0] quiet_counters[6]   = '{REPLAY_CORRECTED, REPLAY_UNCORRECTABLE, REORDER_CORRECTED,
                                         REORDER_UNCORRECTABLE, SENT_DISAGREE, RECEIVED_DISAGREE};
    string       quiet_names[6]      = '{"REPLAY_CORRECTED", "REPLAY_UNCORRECTABLE", "REORDER_CORRECTED",
                                         "REORDER_UNCORRECTABLE", "SENT_DISAGREE", "RECEIVED_DISAGREE"};
    longint      header_flips;
    logic [31:0] value;
    logic [31:0] error_flag;
    logic        error;

    // reset values, before the partner sends anything
    set_lrx_ppm(plusarg_ppm(300));
    partner_hold = 1'b1;
    rst_n        = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    repeat (12) @(posedge clk_apb);
    apb_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int i = 0; i < 5; i++)
      apb_expect(config_registers[i], defaults[i], 32'hFFFF_FFFF, "reset value");
    apb_expect(DOMAIN_STATE, 32'h0, 32'hFFFF_FFFF, "DOMAIN_STATE reset value");
    apb_expect(CONTROL,      32'h1, 32'hFFFF_FFFF, "CONTROL reset value");
    apb_expect(STATUS,       32'h0, 32'hF,   "STATUS reset value");
    apb_expect(IRQ_STATUS,   32'h0, 32'hF,   "IRQ_STATUS reset value");
    for (logic [11:0] a = CRC_ERRORS; a <= NAKS_DROPPED; a += 4)
      apb_expect(a, 32'h0, 32'hFFFF_FFFF, "counter reset value");
    if (apb_irq)
      fail("apb_irq set after reset");

    // read and write, with byte strobes
    for (int i = 0; i < 5; i++) begin
      for (int p = 0; p < 4; p++) begin
        apb_write(config_registers[i], patterns[p]);
        apb_expect(config_registers[i], patterns[p] & 32'hFFFF, 32'hFFFF_FFFF, "16-bit register");
      end
      apb_write(config_registers[i], 32'h0000_1234);
      apb_transfer(1'b1, config_registers[i], 32'hFFFF_ABCD, 4'b0001, value, error);
      apb_expect(config_registers[i], 32'h0000_12CD, 32'hFFFF_FFFF, "byte strobe 0");
      apb_transfer(1'b1, config_registers[i], 32'hFFFF_EF00, 4'b0010, value, error);
      apb_expect(config_registers[i], 32'h0000_EFCD, 32'hFFFF_FFFF, "byte strobe 1");
      apb_transfer(1'b1, config_registers[i], 32'h0000_0000, 4'b0000, value, error);
      apb_expect(config_registers[i], 32'h0000_EFCD, 32'hFFFF_FFFF, "no strobe");
      apb_write(config_registers[i], defaults[i]);
    end
    apb_write(CONTROL, 32'h0);
    apb_expect(CONTROL, 32'h0, 32'h3, "CONTROL clear");
    apb_write(CONTROL, 32'hFFFF_FFFF);
    apb_expect(CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL set");
    apb_write(CONTROL, 32'h2);
    apb_expect(CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL irq_enable only");

    // pslverr: unmapped addresses and writes to read-only registers
    for (int i = 0; i < 6; i++) begin
      expect_slverr(1'b0, unmapped[i], 1'b1, "unmapped read");
      expect_slverr(1'b1, unmapped[i], 1'b1, "unmapped write");
    end
    for (int i = 0; i < 4; i++)
      expect_slverr(1'b1, read_only[i], 1'b1, "read-only write");
    for (logic [11:0] a = CRC_ERRORS; a <= NAKS_DROPPED; a += 4)
      expect_slverr(1'b1, a, 1'b1, "counter write");
    for (int i = 0; i < 4; i++) begin
      expect_slverr(1'b0, write_only[i], 1'b0, "write-only read");
      apb_expect(write_only[i], 32'h0, 32'hFFFF_FFFF, "write-only read value");
    end
    for (int i = 0; i < 4; i++)
      expect_slverr(1'b0, read_only[i], 1'b0, "read-only read");
    apb_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    for (int i = 0; i < 5; i++)
      apb_expect(config_registers[i], defaults[i], 32'hFFFF_FFFF, "kept after refused writes");

    // link up, with the partner and the counters
    partner.reset();
    partner_configure();
    partner_hold = 1'b0;
    configure();
    wait_link_up(20000.0);
    traffic(RANDOM, RANDOM, RANDOM);
    for (int i = 0; i < 5; i++) begin
      corruption_queue.push_back(CRC_FLIP);
      core_wait(60);
    end
    for (int i = 0; i < 3; i++) begin
      corruption_queue.push_back(HEADER_SINGLE);
      core_wait(60);
    end
    // An uncorrectable header is a link error that a resend recovers. It is
    // counted and raises no interrupt.
    corruption_queue.push_back(HEADER_DOUBLE);
    core_wait(400);
    apb_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no interrupt for an uncorrectable header");
    if (apb_irq)
      fail("apb_irq high after an uncorrectable header");
    expect_counter(CRC_ERRORS,           "CRC_ERRORS",           5, 5);
    expect_counter(HEADER_CORRECTED,     "HEADER_CORRECTED",     3, 3);
    expect_counter(HEADER_UNCORRECTABLE, "HEADER_UNCORRECTABLE", 1, 1);
    expect_counter(NAKS_SENT,            "NAKS_SENT",            1, 1 << 30);

    // Counters without a cause in this run stay at 0 while the others count
    for (int i = 0; i < 6; i++)
      expect_counter(quiet_counters[i], quiet_names[i], 0, 0);
    clear_counters();
    core_wait(10);
    expect_counter(CRC_ERRORS,           "CRC_ERRORS",           0, 0);
    expect_counter(HEADER_CORRECTED,     "HEADER_CORRECTED",     0, 0);
    expect_counter(HEADER_UNCORRECTABLE, "HEADER_UNCORRECTABLE", 0, 0);

    // INJECT without go does nothing
    inject(INJECT_HEADER, 3);
    apb_write(INJECT, 32'h0000_0307);
    core_wait(300);
    expect_counter(HEADER_CORRECTED, "HEADER_CORRECTED after one go", 1, 1);

    // A go written alone uses the target and index last written
    apb_transfer(1'b1, INJECT, 32'h0000_0507, 4'b0011, value, error);
    core_wait(300);
    expect_counter(HEADER_CORRECTED, "HEADER_CORRECTED after target and index without go", 1, 1);
    apb_transfer(1'b1, INJECT, 32'h0001_0000, 4'b0100, value, error);
    core_wait(300);
    expect_counter(HEADER_CORRECTED, "HEADER_CORRECTED after a go written alone", 2, 2);

    // Count past bit 12. Every idle flit from the partner carries one
    // corrected header error, one event per three lrx cycles, which the
    // event crossing passes without a drop.
    traffic(OFF, OFF, FULL);
    core_wait(300);
    clear_counters();
    header_flips   = injected[int'(HEADER_SINGLE)];
    error_kinds    = 1 << HEADER_SINGLE;
    error_permille = 1000;
    while (injected[int'(HEADER_SINGLE)] - header_flips < 4200)
      core_wait(40);
    error_permille = 0;
    error_kinds    = 0;
    header_flips   = injected[int'(HEADER_SINGLE)] - header_flips;
    repeat (12) @(posedge clk_apb);
    expect_counter(HEADER_CORRECTED, "HEADER_CORRECTED past 4096", header_flips, header_flips);
    expect_counter(RECEIVED_DISAGREE, "RECEIVED_DISAGREE after 4096 header events", 0, 0);
    traffic(RANDOM, RANDOM, RANDOM);

    // CONTROL ignores a write without strobe 0
    apb_transfer(1'b1, CONTROL, 32'h0000_0000, 4'b1110, value, error);
    apb_expect(CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL written without strobe 0");

    // W1C: a stop that times out
    apb_write(STOP_TIMEOUT, 32'd40);
    irq_allowed = 1'b1;
    traffic(FULL, FULL, OFF);
    core_wait(400);
    forced_window = 1'b1;
    to_partner.allow_loss(to_partner.produced - 3, to_partner.produced, 3);
    from_partner.allow_loss(from_partner.consumed, from_partner.consumed + 3, 3);
    domain_request(1 << CORE, REQUEST_STOP);
    wait_states(1 << CORE, STOPPED, 20000.0, "forced stop");
    apb_read(IRQ_STATUS, value);
    if (!value[3])
      fail($sformatf("stop timeout not in IRQ_STATUS (0x%08h)", value));
    if (!apb_irq)
      fail("apb_irq low with irq_enable and a stop timeout");
    apb_write(CONTROL, 32'h1);
    core_wait(20);
    if (apb_irq)
      fail("apb_irq high with irq_enable clear");
    apb_write(IRQ_STATUS, 32'h0);
    apb_expect(IRQ_STATUS, 32'h8, 32'h8, "W1C with zero keeps the bit");
    apb_write(IRQ_STATUS, 32'h8);
    apb_expect(IRQ_STATUS, 32'h0, 32'hF, "W1C clears");
    apb_write(CONTROL, 32'h3);
    domain_request(1 << CORE, REQUEST_RESTART);
    wait_states(1 << CORE, RUNNING, 20000.0, "restart after forced stop");
    core_wait(10);
    forced_window = 1'b0;
    traffic(RANDOM, RANDOM, FULL);
    core_wait(50);
    irq_allowed = 1'b0;
    apb_write(STOP_TIMEOUT, 32'd1024);

    // Several request bits in one byte: reset_stay goes before reset_restart,
    // reset_restart before stop, and stop before restart. A request that
    // does not apply to the state is taken and discarded.
    request_outcome(LTX,  REQUEST_STOP | REQUEST_RESTART,     STOPPED, 1'b0, "stop with restart");
    request_outcome(LTX,  REQUEST_STOP | REQUEST_RESTART,     STOPPED, 1'b0, "stop with restart while stopped");
    request_outcome(LTX,  REQUEST_STOP,                       STOPPED, 1'b0, "stop while stopped");
    apb_expect(DOMAIN_STATE, 32'h8, 32'hFFFF_FFFF, "ltx stopped, nothing pending");
    request_outcome(LTX,  REQUEST_RESET | REQUEST_RESTART | REQUEST_STOP, RUNNING, 1'b1,
                    "reset_restart with stop and restart while stopped");
    request_outcome(LTX,  REQUEST_RESET_STAY | REQUEST_RESET, STOPPED, 1'b1, "reset_stay with reset_restart");
    request_outcome(LTX,  REQUEST_RESET_STAY | REQUEST_RESTART, STOPPED, 1'b1,
                    "reset_stay with restart while stopped");
    request_outcome(LTX,  REQUEST_RESTART,                    RUNNING, 1'b0, "restart");
    request_outcome(LTX,  REQUEST_RESET | REQUEST_STOP,       RUNNING, 1'b1, "reset_restart with stop");
    request_outcome(LTX,  REQUEST_RESTART,                    RUNNING, 1'b0, "restart while running");
    request_outcome(LTX,  REQUEST_STOP | REQUEST_RESET_STAY,  STOPPED, 1'b1, "reset_stay with stop");
    request_outcome(LTX,  REQUEST_RESTART,                    RUNNING, 1'b0, "restart after reset_stay");
    request_outcome(CORE, REQUEST_STOP | REQUEST_RESTART,     STOPPED, 1'b0, "core stop with restart");
    request_outcome(CORE, REQUEST_RESET | REQUEST_STOP,       RUNNING, 1'b1, "core reset_restart with stop");
    apb_expect(DOMAIN_STATE, 32'h0, 32'hFFFF_FFFF, "every domain running, nothing pending");
    core_wait(300);

    // CONTROL.enable clear: no data flit is sent
    apb_write(CONTROL, 32'h2);
    core_wait(40);
    begin
      longint data_flits;
      data_flits = dut_data_flits;
      core_wait(600);
      if (dut_data_flits > data_flits + 1)
        fail("data flits sent with CONTROL.enable clear");
    end
    apb_write(CONTROL, 32'h3);

    // FLUSH_CYCLES reaches the core domain. With 0 a partial flit waits
    // for a stop, and a later value flushes it once the fabric has been
    // idle that long.
    drain(40000.0);
    apb_write(FLUSH_CYCLES, 32'd0);
    core_wait(40);
    source_limit = to_partner.produced + 1;
    traffic(FULL, OFF, FULL);
    core_wait(8 * flush_cycles);
    if (to_partner.consumed >= source_limit)
      fail("a partial flit was sent with FLUSH_CYCLES = 0");
    apb_write(FLUSH_CYCLES, 32'd16);
    begin
      realtime start;
      start = $realtime;
      while (to_partner.consumed < source_limit && $realtime - start < 8000.0)
        core_wait(4);
      if (to_partner.consumed < source_limit)
        fail("a partial flit was not sent after FLUSH_CYCLES was set to 16");
      else
        note($sformatf("partial flit delivered %0.0f ns after FLUSH_CYCLES was set to 16", $realtime - start));
    end
    source_limit = -1;
    traffic(OFF, OFF, FULL);

    // LINK_RESET keeps the register values
    apb_write(FLUSH_CYCLES, 32'd99);
    note("LINK_RESET with the partner reset alongside");
    link_reset(LINK_RESET_RUNNING, 1'b1, value);
    apb_expect(FLUSH_CYCLES, 32'd99, 32'hFFFF, "FLUSH_CYCLES kept by LINK_RESET");
    apb_expect(CONTROL, 32'h3, 32'h3, "CONTROL kept by LINK_RESET");
    apb_write(FLUSH_CYCLES, 32'(flush_cycles));
    drain(60000.0);
  endtask

  // ==========================================================================
  // restart: the partner restarts alone
  // ==========================================================================

  // Link reset of the detecting end only (section 5.6): framer quiet,
  // LINK_RESET, interrupt cleared, enabled again. The partner, which
  // restarted, keeps running, or is quiet and reset alongside when no
  // restart was detected. The variants start the link reset with ltx
  // stopped and a core reset held by it, or with clk_lrx lost.
  localparam int LINK_RESET_RUNNING     = 0;
  localparam int LINK_RESET_LTX_STOPPED = 1;
  localparam int LINK_RESET_LRX_LOST    = 2;

  task automatic link_reset(input int variant, input bit partner_also,
                            output logic [31:0] outstanding_flits);
    logic [31:0] value;
    logic [2:0]  pending_expected;
    realtime     start;
    realtime     hold_start;
    apb_write(CONTROL, 32'h2);
    partner_enable = !partner_also;
    start = $realtime;
    while ($realtime - last_phy_tx_valid < 200.0 && $realtime - start < 5000.0)
      core_wait(10);
    if (phy_tx_valid)
      fail("phy_tx_valid still high 5 us after CONTROL.enable was cleared");
    apb_read(OUTSTANDING, outstanding_flits);

    // A stopped ltx holds the release of a core reset, and both join the
    // link reset as they are.
    if (variant == LINK_RESET_LTX_STOPPED) begin
      domain_request(1 << LTX, REQUEST_STOP);
      wait_states(1 << LTX, STOPPED, 20000.0, "stop before link reset");
      domain_request(1 << CORE, REQUEST_RESET);
      wait_states(1 << CORE, RESETTING, 20000.0, "core reset with ltx stopped");
      core_wait(300);
      apb_expect(DOMAIN_STATE, 32'h0B, 32'h1F3F, "core reset held by the stopped ltx");
    end

    // lrx held in reset for a lost clock joins as it is
    if (variant == LINK_RESET_LRX_LOST) begin
      expect_lrx_clock = 1'b0;
      wait (!clk_lrx);
      lrx_running = 1'b0;
      start = $realtime;
      do
        apb_read(DOMAIN_STATE, value);
      while (!value[8] && $realtime - start < 5000.0);
      apb_read(DOMAIN_STATE, value);
      if (!value[8] || domain_field(value, LRX) != RESETTING)
        fail($sformatf("DOMAIN_STATE 0x%04h with clk_lrx stopped before the link reset", value));
    end

    // A restart of every domain written during the link reset is kept
    // pending until the link reset ends, and then discarded. lrx takes its
    // request at once while its clock is lost.
    to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);
    from_partner.allow_loss(from_partner.consumed, partner.packed_words, 1 << 30);
    apb_write(LINK_RESET, 32'h1);
    domain_request(7, REQUEST_RESTART);
    apb_read(DOMAIN_STATE, value);
    pending_expected = variant == LINK_RESET_LRX_LOST ? 3'b011 : 3'b111;
    if (!value[9] || value[12:10] != pending_expected)
      fail($sformatf("DOMAIN_STATE 0x%04h during a link reset with requests written, expected bit 9 and pending %03b",
                     value, pending_expected));
    start = $realtime;
    while (value[5:0] == 6'd0 && $realtime - start < 2000.0)
      apb_read(DOMAIN_STATE, value);
    if (value[5:0] == 6'd0)
      fail("DOMAIN_STATE never left RUNNING after LINK_RESET");
    to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);

    // Every domain shows RESETTING for the hold of LINK_RESET_CYCLES
    // clk_apb cycles, within one DOMAIN_STATE read at each end.
    hold_start = -1.0;
    start      = $realtime;
    do begin
      apb_read(DOMAIN_STATE, value);
      if (hold_start < 0.0 && value[5:0] == 6'h3F)
        hold_start = $realtime;
    end while (value[9] && $realtime - start < 80000.0);
    if (hold_start < 0.0 || $realtime - hold_start < LINK_RESET_CYCLES * 40.0 - 1000.0 ||
        $realtime - hold_start > LINK_RESET_CYCLES * 40.0 + 1000.0)
      fail($sformatf("link reset held every domain for %0.0f ns, %0d clk_apb cycles expected",
                     hold_start < 0.0 ? 0.0 : $realtime - hold_start, LINK_RESET_CYCLES));
    else
      note($sformatf("link reset held every domain for %0.0f ns", $realtime - hold_start));

    // core and ltx restart while lrx waits for its clock
    if (variant == LINK_RESET_LRX_LOST) begin
      wait_states(3, RUNNING, 80000.0, "link reset done with clk_lrx lost");
      apb_read(DOMAIN_STATE, value);
      if (!value[8] || domain_field(value, LRX) != RESETTING)
        fail($sformatf("DOMAIN_STATE 0x%04h after a link reset with clk_lrx lost", value));
      lrx_running = 1'b1;
    end
    wait_states(7, RUNNING, 80000.0, "link reset done");
    expect_lrx_clock = 1'b1;
    wait_requests_taken(20000.0, "after the link reset");
    apb_expect(DOMAIN_STATE, 32'h0, 32'hFFFF_FFFF, "every domain running after the link reset");

    data_flit_allowed = 1'b1;
    if (partner_also) begin
      partner_link_reset();
      partner_enable = 1'b1;
    end
    apb_write(IRQ_STATUS, 32'h3);
    apb_expect(STATUS, 32'h0, 32'h8, "partner_restart cleared");
    apb_write(CONTROL, 32'h3);
    wait_link_up(40000.0);
  endtask

  task automatic test_restart();
    logic [31:0] value;
    logic [31:0] outstanding_flits;
    int          expected;
    int          lost_flits;
    realtime     start;
    lost_flits = 0;
    start_up(plusarg_ppm(300));
    traffic(RANDOM, RANDOM, RANDOM);
    core_wait(2000);

    for (int round = 0; round < 3; round++) begin
      // A known count outstanding: the partner's acknowledgment is frozen
      // while new flits go out, then the fabric source stops and the
      // partial flit is flushed.
      partner.freeze_ack = 1'b1;
      traffic(FULL, RANDOM, RANDOM);
      while (distance(partner.frozen_ack, dut_frontier) < 40 + 60 * round)
        core_wait(5);
      traffic(OFF, RANDOM, RANDOM);
      core_wait(flush_cycles + 600);
      expected    = distance(partner.frozen_ack, dut_frontier);
      lost_flits += expected;

      // The partner restarts alone. Words that the design acknowledged
      // must still reach fab_out; the rest may be lost. OUTSTANDING adds
      // the flits written and not acknowledged at each detection, which
      // are those sent once the source has stopped and flushed.
      irq_allowed  = 1'b1;
      partner_link_reset();
      start = $realtime;
      while (!apb_irq && $realtime - start < 20000.0)
        @(posedge clk_apb);
      if (!apb_irq)
        fail("no interrupt after the partner restarted");
      apb_read(STATUS, value);
      if (!value[3] || value[2])
        fail($sformatf("STATUS 0x%08h after the partner restart", value));
      data_flit_allowed = 1'b0;
      apb_read(IRQ_STATUS, value);
      if (!value[0])
        fail($sformatf("IRQ_STATUS 0x%08h after the partner restart", value));

      // OUTSTANDING is valid 8 clk_apb cycles after the interrupt bit
      repeat (8) @(posedge clk_apb);
      apb_read(OUTSTANDING, value);
      if (value != 32'(lost_flits))
        fail($sformatf("restart %0d: OUTSTANDING reads %0d, %0d flits lost in all",
                       round + 1, value, lost_flits));
      core_wait(400);

      link_reset(round, 1'b0, outstanding_flits);
      note($sformatf("OUTSTANDING %0d, %0d flits outstanding at the restart", outstanding_flits, expected));
      if (outstanding_flits != 32'(lost_flits))
        fail($sformatf("restart %0d: OUTSTANDING reads %0d before the link reset, expected %0d",
                       round + 1, outstanding_flits, lost_flits));
      apb_expect(STATUS, 32'h7, 32'hF, "status after the link reset");
      apb_expect(IRQ_STATUS, 32'h0, 32'h1, "interrupt cleared");
      irq_allowed = 1'b0;
      traffic(RANDOM, RANDOM, RANDOM);
      core_wait(2500);
    end
    drain(60000.0);
  endtask

  // ==========================================================================
  // review: cases from the design review
  // ==========================================================================

  task automatic test_review();
    logic [31:0] value;
    realtime     stall;
    seq_t        hole;
    start_up(plusarg_ppm(300));
    scrub_interval = 8;
    configure();
    poll_enable = 1'b1;

    // R4: word counts not multiples of four, gaps around the flush time
    note("R4: bursts of 1 to 11 words with gaps around the flush time");
    burst_words_max = 11;
    gap_cycles_max  = 3 * flush_cycles;
    gap_check       = 1'b1;
    traffic(BURST, BURST, FULL);
    core_wait(8000);
    gap_check = 1'b0;
    settle(40000.0);

    // R1: lost flits both ways at +300 and -300 ppm force acknowledgment jumps
    note("R1: lost flits with acknowledgment jumps at both offsets");
    traffic(FULL, FULL, FULL);
    error_kinds = 1 << DROP;
    for (int i = 0; i < 2; i++) begin
      set_lrx_ppm(i == 0 ? 300 : -300);
      error_permille = 40;
      loss_permille  = 40;
      core_wait(3000);
      error_permille = 0;
      loss_permille  = 0;
      settle(40000.0);
    end
    set_lrx_ppm(300);

    // R2: a flit lost while the core is stopped, both directions
    note("R2: a flit lost while the core is stopped");
    traffic(RANDOM, RANDOM, RANDOM);
    for (int i = 0; i < 3; i++) begin
      core_wait(300);
      domain_request(1 << CORE, REQUEST_STOP);
      wait_states(1 << CORE, STOPPED, 40000.0, "R2 stop");
      corruption_queue.push_back(DROP);
      loss_queue = 1;
      core_wait(300 + 200 * i);
      domain_request(1 << CORE, REQUEST_RESTART);
      wait_states(1 << CORE, RUNNING, 40000.0, "R2 restart");
    end
    settle(40000.0);

    // R7: each domain reset alone in mid-traffic at full rate
    note("R7: each domain reset alone at full rate");
    traffic(FULL, FULL, FULL);
    for (int d = 0; d < 3; d++) begin
      core_wait(400 + $urandom % 100);
      domain_reset(1 << d, 1'b0);
    end
    core_wait(800);
    settle(60000.0);

    // (a) transmit reset while the partner holds later flits. The replay
    // timer is off, so the window fills behind one lost flit. Graceful
    // resets land during the hold; forced resets land while the
    // acknowledgment walks across the window after the NAK is let through.
    note("(a) transmit reset while the partner holds later flits");
    apb_write(REPLAY_TIMEOUT, 32'd0);
    traffic(FULL, RANDOM, FULL);
    for (int round = 0; round < 6; round++) begin
      core_wait(300);
      partner.hold_naks = 1'b1;
      partner.nak_retry = 0;
      loss_queue        = 1;
      core_wait(1500);
      if (round < 2) begin
        domain_reset(1 << LTX, 1'b0);
        partner.hold_naks = 1'b0;
        partner.nak_retry = nak_retry;
      end else begin
        apb_write(STOP_TIMEOUT, 32'd0);
        irq_allowed       = 1'b1;
        cut_allowed       = 1'b1;
        partner.hold_naks = 1'b0;
        partner.nak_retry = nak_retry;
        core_wait(50 + 75 * (round - 2));
        domain_reset(1 << LTX, 1'b0);
        apb_write(STOP_TIMEOUT, 32'(stop_timeout));
        apb_write(IRQ_STATUS, 32'hF);
        core_wait(4);
        cut_allowed = 1'b0;
        irq_allowed = 1'b0;
      end
      core_wait(1200);
    end
    apb_write(REPLAY_TIMEOUT, 32'(replay_timeout));
    settle(60000.0);

    // (b) one upset in a tracker pointer copy is outvoted
    note("(b) pointer copy upsets under traffic");
    traffic(RANDOM, RANDOM, RANDOM);
    for (int i = 0; i < 8; i++) begin
      inject(i % 2 ? INJECT_RX_POINTER : INJECT_TX_POINTER, inject_index(INJECT_TX_POINTER));
      core_wait(150);
    end
    settle(40000.0);

    // (c) a stop that times out, then the forced reset after it
    note("(c) forced stop of the core and the reset after it");
    apb_write(STOP_TIMEOUT, 32'd50);
    irq_allowed = 1'b1;
    traffic(FULL, FULL, OFF);
    core_wait(600);
    forced_window = 1'b1;
    to_partner.allow_loss(to_partner.produced - 3, to_partner.produced, 3);
    from_partner.allow_loss(from_partner.consumed, from_partner.consumed + 3, 3);
    domain_request(1 << CORE, REQUEST_STOP);
    wait_states(1 << CORE, STOPPED, 20000.0, "(c) forced stop");
    apb_read(IRQ_STATUS, value);
    if (!value[3])
      fail($sformatf("(c) stop timeout not reported, IRQ_STATUS 0x%08h", value));
    domain_request(1 << CORE, REQUEST_RESET);
    wait_states(7, RUNNING, 40000.0, "(c) reset after forced stop");
    core_wait(10);
    forced_window = 1'b0;
    apb_write(IRQ_STATUS, 32'hF);
    apb_write(STOP_TIMEOUT, 32'(stop_timeout));
    traffic(FULL, FULL, FULL);
    core_wait(20);
    irq_allowed = 1'b0;
    core_wait(600);
    settle(60000.0);

    // R10 and (d): clk_lrx removed while the reorder scrubber works
    // The sink holds the injected entry live while the scrubber finds it;
    // the sink resumes as clk_lrx stops.
    note("R10: clk_lrx removed during reorder scrubbing");
    apb_write(SCRUB_INTERVAL, 32'd2);
    traffic(RANDOM, RANDOM, FULL);
    for (int i = 0; i < 6; i++) begin
      sink_mode = OFF;
      core_wait(20);
      inject(INJECT_REORDER, $urandom % 160);
      core_wait(500 + 97 * i);
      sink_mode = FULL;
      expect_lrx_clock = 1'b0;
      irq_allowed      = 1'b1;
      check_release_without_lrx(2500.0, "R10");
      wait_states(7, RUNNING, 60000.0, "R10 clk_lrx back");
      apb_write(IRQ_STATUS, 32'h2);
      core_wait(4);
      irq_allowed      = 1'b0;
      expect_lrx_clock = 1'b1;
      core_wait(200);
    end

    apb_write(SCRUB_INTERVAL, 32'(scrub_interval));

    // R8: a stop of clk_lrx shorter than the loss time is not reported
    note("R8: short clk_lrx pause");
    wait (!clk_lrx);
    lrx_running = 1'b0;
    #(200.0);
    lrx_running = 1'b1;
    core_wait(200);
    apb_read(IRQ_STATUS, value);
    if (value[1])
      fail("a 200 ns clk_lrx pause was reported as a loss");

    poll_enable = 1'b0;
    drain(80000.0);
  endtask

  // ==========================================================================
  // cases: counterexamples of the protocol models
  // ==========================================================================

  // Random stops, restarts, resets and clk_lrx pauses under link errors
  // both ways, in the order a random draw gives them.
  task automatic combined_events(input int events);
    int choice;
    int domain;
    irq_allowed    = 1'b1;
    error_kinds    = (1 << DROP) | (1 << CRC_FLIP) | (1 << HEADER_SINGLE) | (1 << START_CUT);
    error_permille = 10;
    loss_permille  = 10;
    traffic(RANDOM, RANDOM, RANDOM);
    for (int i = 0; i < events; i++) begin
      core_wait(150 + $urandom % 400);
      choice = $urandom % 4;
      domain = $urandom % 3;
      case (choice)
        0: begin
          domain_request(1 << domain, REQUEST_STOP);
          wait_states(1 << domain, STOPPED, 60000.0, "combined stop");
          core_wait($urandom % 200);
          domain_request(1 << domain, REQUEST_RESTART);
          wait_states(7, RUNNING, 60000.0, "combined restart");
        end
        1: domain_reset(1 << domain, 1'b0);
        2: domain_reset(7, 1'b0);
        default: begin
          expect_lrx_clock = 1'b0;
          stop_clk_lrx(200.0 + ($urandom % 2) * 2000.0);
          wait_states(7, RUNNING, 60000.0, "combined clk_lrx return");
          core_wait(50);
          expect_lrx_clock = 1'b1;
        end
      endcase
    end
    error_permille = 0;
    loss_permille  = 0;
    core_wait(600);
    apb_write(IRQ_STATUS, 32'hF);
    core_wait(4);
    irq_allowed = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Cases of the protocol models, one task each, named by its case file
  // --------------------------------------------------------------------------

  int unsigned case_failures = 0;
  string       case_only     = "";

  function automatic bit case_selected(string name);
    return case_only == "" || case_only == name;
  endfunction

  task automatic case_begin(string name);
    case_failures = failures;
    note($sformatf("case %s (tests/cases/%s.txt)", name, name));
    error_permille      = 0;
    loss_permille       = 0;
    loss_queue          = 0;
    repeat_permille     = 0;
    flight_flits        = 0;
    lose_link_down      = 0;
    ack_deadline_check  = 1'b0;
    reset_partner_on_up = 1'b0;
    source_limit        = -1;
    rtt_flits           = 16;
    replay_timeout      = 400;
    nak_retry           = 300;
    corruption_queue.delete();
  endtask

  task automatic case_end(string name);
    $display("CASE %s: %s", name, failures == case_failures ? "PASS" : "FAIL");
  endtask

  // Both ends from rst_n without waiting for the link
  task automatic both_from_reset();
    set_lrx_ppm(300);
    partner_hold = 1'b1;
    rst_n        = 1'b0;
    #(300.0);
    block_reset(150.0, 3.7);
    repeat (12) @(posedge clk_apb);
    configure();
  endtask

  // Software of the design end: a link reset after each detected partner
  // restart (section 5.6). Before the design sends data, OUTSTANDING grows
  // at each detection by the flits written since its last reset, which the
  // fabric fills with whole flits of 4 words in this run.
  longint design_link_resets = 0;
  int     software_running   = 0;
  longint words_at_reset     = 0;
  longint lost_flits         = 0;

  task automatic design_software();
    logic [31:0] value;
    software_running++;
    while (software_on) begin
      @(posedge clk_apb);
      if (!apb_irq)
        continue;
      apb_read(IRQ_STATUS, value);
      if (!value[0])
        continue;
      lost_flits += (to_partner.produced - words_at_reset + 3) / 4;
      repeat (8) @(posedge clk_apb);
      apb_read(OUTSTANDING, value);
      if (!frontier_valid && value != 32'(lost_flits))
        fail($sformatf("OUTSTANDING reads %0d after a detection, %0d flits lost in all", value, lost_flits));
      to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);
      words_at_reset = to_partner.produced;
      apb_write(LINK_RESET, 32'h1);
      wait_states(7, RUNNING, 80000.0, "link reset after a detection");
      wait_requests_taken(20000.0, "link reset after a detection");
      apb_write(IRQ_STATUS, 32'h1);
      design_link_resets++;
    end
    software_running--;
  endtask

  // Software of the partner end: a link reset 20 flits after each detection
  longint partner_link_resets = 0;

  task automatic partner_software();
    longint handled;
    handled = partner.restarts_seen;
    software_running++;
    while (software_on) begin
      @(posedge clk_lrx);
      if (partner.restarts_seen > handled) begin
        repeat (60) @(posedge clk_lrx);
        handled = partner.restarts_seen;
        partner_link_reset();
        partner_link_resets++;
      end
    end
    software_running--;
  endtask

  // model_cex_acknowledgment_jump: the partner's acknowledgment jumps by
  // many steps, behind lost flits both ways, at 300 ppm. Only the walk's
  // effect is visible at the ports: no flit is freed before the partner has
  // it, so every word arrives once and in order.
  task automatic case_acknowledgment_jump();
    start_up(300);
    traffic(FULL, RANDOM, FULL);
    core_wait(400);
    for (int i = 0; i < 24; i++) begin
      partner.freeze_ack = 1'b1;
      if (i % 3 == 0)
        loss_queue = 1;
      core_wait(20 + $urandom % 200);
      corruption_queue.push_back(DROP);
      partner.freeze_ack = 1'b0;
      core_wait(60 + $urandom % 120);
    end
    settle(60000.0);
  endtask

  // model_cex_relay_jump: the design receives while its core is stopped,
  // so its head runs ahead of the relayed acknowledgment, which must walk
  // after the restart (the ack walk check of every header) and never pass
  // a flit that the partner has not sent (the partner model's check).
  task automatic case_relay_jump();
    start_up(300);
    traffic(OFF, FULL, FULL);
    core_wait(300);
    for (int i = 0; i < 4; i++) begin
      domain_request(1 << CORE, REQUEST_STOP);
      wait_states(1 << CORE, STOPPED, 40000.0, "relay jump stop");
      core_wait(150 + 150 * i);
      domain_request(1 << CORE, REQUEST_RESTART);
      wait_states(1 << CORE, RUNNING, 40000.0, "relay jump restart");
      core_wait(300);
    end
    settle(60000.0);
  endtask

  // model_cex_restart_during_bringup: rst_n of the design alone just after
  // it first sends heard = 1, with six flits of flight toward the partner
  // and the partner's next flits lost, so that the partner can come up on
  // the design's flits from before the reset. Each end resets its link
  // after each detection. Words written before the last reset may be lost.
  task automatic case_restart_during_bringup();
    realtime start;
    flight_flits = 6;
    source_limit = to_partner.produced + 4;
    traffic(FULL, OFF, FULL);
    both_from_reset();
    start = $realtime;
    while (dut_heard_time < 0.0 && $realtime - start < 20000.0)
      @(posedge clk_ltx);
    if (dut_heard_time < 0.0)
      fail("restart during bring-up: the design never sent heard = 1");
    irq_allowed         = 1'b1;
    design_link_resets  = 0;
    partner_link_resets = 0;
    lost_flits          = 0;
    software_on         = 1'b1;
    fork
      design_software();
      partner_software();
    join_none
    design_reset(100.0);
    words_at_reset = to_partner.produced;
    for (int i = 0; i < 4; i++)
      corruption_queue.push_back(DROP);
    repeat (12) @(posedge clk_apb);
    configure();
    source_limit = to_partner.produced + 4;
    core_wait(2500);
    software_on = 1'b0;
    while (software_running > 0)
      @(posedge clk_apb);
    if (design_link_resets + partner_link_resets > 3)
      fail($sformatf("%0d detections for one block reset, at most 3 expected",
                     design_link_resets + partner_link_resets));
    note($sformatf("%0d detections and link resets at the design, %0d at the partner",
                   design_link_resets, partner_link_resets));
    expected_restarts = partner.restarts_seen;
    wait_link_up(40000.0);
    irq_allowed  = 1'b0;
    source_limit = -1;
    traffic(RANDOM, RANDOM, RANDOM);
    core_wait(1500);
    settle(60000.0);
    flight_flits = 0;
  endtask

  // model_cex_stale_header: the partner keeps sending link_up = 1 with an
  // acknowledgment after rst_n of the design alone, and the design's
  // link_up = 0 flits are lost for a while. The design must not come up on
  // them (checked on every header and in STATUS), and its first flit that
  // gets through makes the partner detect the restart.
  task automatic case_stale_header();
    logic [31:0] value;
    realtime     start;
    start_up(300);
    traffic(OFF, OFF, FULL);
    source_limit = to_partner.produced + 3;
    source_mode  = FULL;
    start = $realtime;
    while (to_partner.consumed < source_limit && $realtime - start < 20000.0)
      core_wait(10);
    if (to_partner.consumed < source_limit)
      fail("stale header: words 0 to 2 not delivered before the reset");
    core_wait(100);

    lose_link_down = 1'b1;
    design_reset(100.0);
    repeat (12) @(posedge clk_apb);
    configure();
    source_limit = to_partner.produced + 8;
    core_wait(1500);
    apb_read(STATUS, value);
    if (value[0] || value[2])
      fail($sformatf("stale header: STATUS 0x%08h, link_up or partner_up set from headers older than the reset", value));
    if (partner.restarts_seen != expected_restarts)
      fail("stale header: the partner detected a restart with every link_up = 0 flit lost");

    expected_restarts = partner.restarts_seen + 1;
    lose_link_down    = 1'b0;
    start = $realtime;
    while (partner.restarts_seen < expected_restarts && $realtime - start < 2000.0)
      @(posedge clk_ltx);
    if (partner.restarts_seen < expected_restarts)
      fail("stale header: the partner did not detect the restart from the design's first flit");
    core_wait(100);
    partner_link_reset();
    wait_link_up(40000.0);
    source_limit = -1;
    traffic(RANDOM, RANDOM, RANDOM);
    core_wait(1500);
    settle(60000.0);
  endtask

  // model_cex_stopped_end_link_up: the partner is reset alone as the design
  // first sends link_up = 1, before the partner hears it. The design must
  // detect the restart on heard = 0 with partner_up = 0, send only idle
  // flits with link_up = 0 and heard = 0 (checked on every header), keep
  // the partner down until its own link reset, and then come up.
  task automatic case_stopped_end_link_up();
    logic [31:0] value;
    realtime     start;
    traffic(OFF, FULL, FULL);
    reset_partner_on_up = 1'b1;
    both_from_reset();
    irq_allowed = 1'b1;
    start = $realtime;
    while (reset_partner_on_up && $realtime - start < 20000.0)
      @(posedge clk_ltx);
    if (reset_partner_on_up)
      fail("stopped end: the design never sent link_up = 1");
    expected_restarts = partner.restarts_seen;
    start = $realtime;
    while (!apb_irq && $realtime - start < 5000.0)
      @(posedge clk_apb);
    if (!apb_irq)
      fail("stopped end: no partner restart detected on heard = 0 while partner_up = 0");
    apb_read(STATUS, value);
    if (!value[3] || value[2])
      fail($sformatf("stopped end: STATUS 0x%08h after the detection", value));
    repeat (8) @(posedge clk_apb);
    apb_expect(OUTSTANDING, 32'h0, 32'hFFFF_FFFF, "stopped end: no flit written, none lost");
    core_wait(300);
    if (partner.link_up)
      fail("stopped end: the partner came up before the design's link reset");

    to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);
    apb_write(LINK_RESET, 32'h1);
    wait_states(7, RUNNING, 80000.0, "stopped end link reset");
    wait_requests_taken(20000.0, "stopped end link reset");
    apb_write(IRQ_STATUS, 32'h1);
    wait_link_up(40000.0);
    irq_allowed = 1'b0;
    core_wait(1500);
    settle(60000.0);
  endtask

  // model_cex_stale_nak: the partner's NAK of a lost flit is held until the
  // replay timer has resent the flit and its acknowledgment has been taken.
  // The NAK is then stale and must be ignored and counted in NAKS_STALE.
  // Then ten stale NAKs arrive while ltx is stopped: the four-entry FIFO
  // takes four, which are stale after the restart, and drops six, which
  // NAKS_DROPPED counts.
  task automatic case_stale_nak();
    longint resends_before;
    longint naks_before;
    seq_t   stale;
    replay_timeout = 120;
    start_up(300);
    traffic(OFF, OFF, FULL);
    core_wait(200);
    partner.hold_naks = 1'b1;
    partner.nak_retry = 0;
    loss_queue        = 1;
    source_limit      = to_partner.produced + 12;
    source_mode       = FULL;
    core_wait(600);
    if (to_partner.consumed != source_limit)
      fail($sformatf("stale NAK: %0d of the 12 words delivered after the timer resend",
                     to_partner.consumed - (source_limit - 12)));
    if (partner.nak_queue.size() == 0)
      fail("stale NAK: the partner queued no NAK for the lost flit");

    clear_counters();
    resends_before = dut_resends;
    naks_before    = partner.naks_sent;
    partner.hold_naks = 1'b0;
    core_wait(200);
    if (dut_resends != resends_before)
      fail($sformatf("stale NAK: %0d flits resent after a NAK of an acknowledged flit",
                     dut_resends - resends_before));
    repeat (10) @(posedge clk_apb);
    expect_counter(RESENDS, "RESENDS after a stale NAK", 0, 0);
    expect_counter(NAKS_RECEIVED, "NAKS_RECEIVED after a stale NAK",
                   partner.naks_sent - naks_before, partner.naks_sent - naks_before);
    expect_counter(NAKS_STALE, "NAKS_STALE after a stale NAK",
                   partner.naks_sent - naks_before, partner.naks_sent - naks_before);

    // NAKs that find the FIFO full while ltx is stopped
    domain_request(1 << LTX, REQUEST_STOP);
    wait_states(1 << LTX, STOPPED, 40000.0, "stale NAK ltx stop");
    clear_counters();
    repeat (4) @(posedge clk_apb);
    stale = partner.ack_base - 10'd20;
    for (int i = 0; i < 10; i++)
      partner.nak_queue.push_back(stale + seq_t'(i));
    core_wait(200);
    expect_counter(NAKS_RECEIVED, "NAKS_RECEIVED with ltx stopped", 10, 10);
    expect_counter(NAKS_DROPPED,  "NAKS_DROPPED with ltx stopped",  6, 6);
    domain_request(1 << LTX, REQUEST_RESTART);
    wait_states(1 << LTX, RUNNING, 40000.0, "stale NAK ltx restart");
    core_wait(50);
    repeat (10) @(posedge clk_apb);
    expect_counter(NAKS_STALE, "NAKS_STALE after the ltx restart", 4, 4);
    expect_counter(RESENDS,    "RESENDS after stale NAKs",         0, 0);

    partner.nak_retry = nak_retry;
    source_limit = -1;
    settle(40000.0);
  endtask

  // model_cex_stale_resend_candidate: single flits with a short replay
  // timer and an acknowledgment delay swept around it, so timer resends
  // meet acknowledgments that empty [ack_base, next_new). A resend after
  // its acknowledgment is due to be taken, or with another payload, fails.
  task automatic case_stale_resend_candidate();
    longint resends_before;
    replay_timeout = 24;
    start_up(300);
    ack_deadline_check = 1'b1;
    burst_words_max    = 4;
    gap_cycles_max     = 120;
    resends_before     = dut_resends;
    traffic(BURST, OFF, FULL);
    for (int delay = 4; delay <= 12; delay++) begin
      partner.ack_delay_flits = delay;
      core_wait(700);
    end
    note($sformatf("stale resend candidate: %0d resends", dut_resends - resends_before));
    if (dut_resends == resends_before)
      fail("stale resend candidate: the replay timer resent no flit");
    ack_deadline_check = 1'b0;
    settle(40000.0);
  endtask

  // model_cex_read_during_free: a full replay buffer, a short replay timer
  // and acknowledgments held for about the timer's length, so that timer
  // resends are read while the walk frees their entries and the packer
  // waits to reuse them. The buffer is filled while ltx is stopped, and the
  // fabric then outruns the link. The SRAM model fails on a write and read
  // of one entry that overlap.
  task automatic case_read_during_free();
    longint held_off;
    longint resends_before;
    replay_timeout = 24;
    start_up(300);
    ack_deadline_check = 1'b1;
    traffic(FULL, RANDOM, FULL);
    domain_request(1 << LTX, REQUEST_STOP);
    wait_states(1 << LTX, STOPPED, 40000.0, "read during free ltx stop");
    core_wait(2200);
    domain_request(1 << LTX, REQUEST_RESTART);
    wait_states(1 << LTX, RUNNING, 40000.0, "read during free ltx restart");

    held_off       = 0;
    resends_before = dut_resends;
    for (int i = 0; i < 120; i++) begin
      partner.freeze_ack = 1'b1;
      repeat (15 + $urandom % 20) begin
        @(posedge clk_lrx);
        if (fab_in_valid && !fab_in_ready)
          held_off++;
      end
      partner.freeze_ack = 1'b0;
      repeat (3 + $urandom % 10) @(posedge clk_lrx);
    end
    note($sformatf("read during free: %0d resends, fab_in held off in %0d sampled cycles",
                   dut_resends - resends_before, held_off));
    if (held_off == 0 || dut_resends == resends_before)
      fail("read during free: the replay buffer was never full or no flit was resent");
    ack_deadline_check = 1'b0;
    settle(40000.0);
  endtask

  // model_cex_duplicate_in_set_stage: the partner repeats data flits in the
  // very next flit, and loses some, so the design's head stops and NAKs
  // flits just accepted. Every good data flit that is not a new sequence
  // must be counted in DUPLICATES exactly.
  task automatic case_duplicate_in_set_stage();
    longint good_before;
    longint new_before;
    longint expected;
    start_up(300);
    traffic(OFF, OFF, FULL);
    core_wait(200);
    clear_counters();
    repeat (4) @(posedge clk_apb);
    good_before = partner_good_data;
    new_before  = partner.data_sent - partner.resends;
    traffic(OFF, FULL, FULL);
    repeat_permille = 500;
    error_kinds     = 1 << DROP;
    error_permille  = 30;
    core_wait(3000);
    repeat_permille = 0;
    error_permille  = 0;
    settle(40000.0);
    repeat (12) @(posedge clk_apb);
    expected = (partner_good_data - good_before) - (partner.data_sent - partner.resends - new_before);
    expect_counter(DUPLICATES, "DUPLICATES after repeated flits", expected, expected);
  endtask

  task automatic test_cases();
    void'($value$plusargs("case=%s", case_only));
    if (case_selected("combined_events")) begin
      start_up(plusarg_ppm(300));
      poll_enable = 1'b1;
      combined_events(16);
      poll_enable = 1'b0;
      drain(80000.0);
    end

    if (case_selected("model_cex_acknowledgment_jump")) begin
      case_begin("model_cex_acknowledgment_jump");
      case_acknowledgment_jump();
      case_end("model_cex_acknowledgment_jump");
    end
    if (case_selected("model_cex_relay_jump")) begin
      case_begin("model_cex_relay_jump");
      case_relay_jump();
      case_end("model_cex_relay_jump");
    end
    if (case_selected("model_cex_restart_during_bringup")) begin
      case_begin("model_cex_restart_during_bringup");
      case_restart_during_bringup();
      case_end("model_cex_restart_during_bringup");
    end
    if (case_selected("model_cex_stale_header")) begin
      case_begin("model_cex_stale_header");
      case_stale_header();
      case_end("model_cex_stale_header");
    end
    if (case_selected("model_cex_stopped_end_link_up")) begin
      case_begin("model_cex_stopped_end_link_up");
      case_stopped_end_link_up();
      case_end("model_cex_stopped_end_link_up");
    end
    if (case_selected("model_cex_stale_nak")) begin
      case_begin("model_cex_stale_nak");
      case_stale_nak();
      case_end("model_cex_stale_nak");
    end
    if (case_selected("model_cex_stale_resend_candidate")) begin
      case_begin("model_cex_stale_resend_candidate");
      case_stale_resend_candidate();
      case_end("model_cex_stale_resend_candidate");
    end
    if (case_selected("model_cex_read_during_free")) begin
      case_begin("model_cex_read_during_free");
      case_read_during_free();
      case_end("model_cex_read_during_free");
    end
    if (case_selected("model_cex_duplicate_in_set_stage")) begin
      case_begin("model_cex_duplicate_in_set_stage");
      case_duplicate_in_set_stage();
      case_end("model_cex_duplicate_in_set_stage");
    end
  endtask

  // ==========================================================================
  // stop_full_replay: core stop with a link domain stopped and the replay
  // buffer full (Design Review, R25)
  // ==========================================================================

  // Poll DOMAIN_STATE until a domain shows the state, without failing.
  task automatic poll_domain(input int domain, input int state, input realtime timeout_ns,
                             output bit reached, output logic [31:0] value);
    realtime start;
    start   = $realtime;
    reached = 1'b0;
    do begin
      apb_read(DOMAIN_STATE, value);
      reached = domain_field(value, domain) == state && !value[10 + domain];
    end while (!reached && $realtime - start < timeout_ns);
  endtask

  // The transmit domain (and in rounds 2 and 3 the receive domain) is
  // stopped, the fabric fills the replay buffer, and the core is stopped on
  // top. A stop in any order loses no word, so the core stop must complete
  // without STOP_TIMEOUT, and every word must arrive once and in order
  // after the restarts. Even rounds restart the core first, odd rounds the
  // link domains first.
  task automatic test_stop_full_replay();
    logic [31:0] value;
    bit          reached;
    bit          core_first;
    bit          both_links;
    string       stopped_links;
    string       first_restart;
    realtime     start;
    longint      words_before;
    start_up(plusarg_ppm(300));
    traffic(FULL, OFF, FULL);
    poll_enable = 1'b1;
    core_wait(500);

    for (int round = 0; round < 4; round++) begin
      core_first    = round % 2 == 0;
      both_links    = round >= 2;
      stopped_links = both_links ? "ltx and lrx" : "ltx";
      first_restart = core_first ? "core" : "the link domains";
      note($sformatf("R25 round %0d: %s stopped, replay buffer full, core stopped, %s restarted first",
                     round, stopped_links, first_restart));
      traffic(FULL, OFF, FULL);
      core_wait(300);

      // link domains stopped, fabric fills the replay buffer
      domain_request(1 << LTX, REQUEST_STOP);
      wait_states(1 << LTX, STOPPED, 40000.0, "R25 transmit stop");
      if (both_links) begin
        domain_request(1 << LRX, REQUEST_STOP);
        wait_states(1 << LRX, STOPPED, 40000.0, "R25 receive stop");
      end
      words_before = to_partner.produced;
      start        = $realtime;
      while ($realtime - last_fab_in_ready < 1000.0 && $realtime - start < 80000.0)
        core_wait(20);
      if ($realtime - last_fab_in_ready < 1000.0)
        fail("R25 scenario: fab_in_ready did not stay low with ltx stopped, the replay buffer did not fill");
      note($sformatf("R25 round %0d: %0d words taken with %s stopped, fab_in_ready low since %0.0f ns",
                     round, to_partner.produced - words_before, stopped_links, last_fab_in_ready));

      // core stop on the full buffer
      irq_allowed = 1'b1;
      apb_write(IRQ_STATUS, 32'h8);
      domain_request(1 << CORE, REQUEST_STOP);
      start = $realtime;
      do
        apb_read(DOMAIN_STATE, value);
      while (domain_field(value, CORE) < STOPPED && $realtime - start < stop_timeout * 40.0 + 20000.0);
      apb_read(IRQ_STATUS, value);
      if (value[3])
        fail($sformatf("R25 round %0d: core stop forced after STOP_TIMEOUT (IRQ_STATUS 0x%08h)",
                       round, value));
      apb_read(DOMAIN_STATE, value);
      if (domain_field(value, CORE) != STOPPED)
        fail($sformatf("R25 round %0d: DOMAIN_STATE 0x%04h after the core stop, core not STOPPED",
                       round, value));
      core_wait(200);

      // restart in the round's order
      if (core_first) begin
        domain_request(1 << CORE, REQUEST_RESTART);
        poll_domain(CORE, RUNNING, 20000.0, reached, value);
        if (!reached)
          fail($sformatf("R25 round %0d: core not RUNNING 20 us after its restart with %s stopped (DOMAIN_STATE 0x%04h)",
                         round, stopped_links, value));
        core_wait(200);
        if (both_links) begin
          domain_request(1 << LRX, REQUEST_RESTART);
          wait_states(1 << LRX, RUNNING, 40000.0, "R25 receive restart");
        end
        domain_request(1 << LTX, REQUEST_RESTART);
      end else begin
        domain_request(1 << LTX, REQUEST_RESTART);
        wait_states(1 << LTX, RUNNING, 40000.0, "R25 transmit restart");
        if (both_links) begin
          domain_request(1 << LRX, REQUEST_RESTART);
          wait_states(1 << LRX, RUNNING, 40000.0, "R25 receive restart");
        end
        core_wait(300);
        domain_request(1 << CORE, REQUEST_RESTART);
      end
      wait_states(7, RUNNING, 80000.0, "R25 restart all");
      core_wait(600);
      apb_write(IRQ_STATUS, 32'hF);
      core_wait(4);
      irq_allowed = 1'b0;
      settle(80000.0);
    end

    poll_enable = 1'b0;
    drain(80000.0);
  endtask

  // ==========================================================================
  // receive_stop_streaming: receive stops while the partner streams
  // (Design Review, R22)
  // ==========================================================================

  // The partner sends back to back across every receive stop, so start
  // beats arrive while the stop is requested, while the domain is stopped
  // and as it restarts. None of them may open a flit (Interface
  // Specification, section 3.2), so CRC_ERRORS counts exactly the flits
  // sent with a bad CRC, one in each even round, each placed while the
  // receive domain runs. The stop completes at a fixed distance from a flit
  // end, so a gap of 1 to 3 idle cycles before each stop moves the partner's
  // flit boundaries, and the beat held over the stop is a start beat in
  // about a third of the rounds. The restart steps by single lrx cycles.
  task automatic test_receive_stop_streaming();
    logic [31:0] value;
    longint      flips;
    start_up(plusarg_ppm(300));
    traffic(RANDOM, FULL, FULL);
    poll_enable = 1'b1;
    core_wait(300);
    clear_counters();
    repeat (8) @(posedge clk_apb);
    flips = 0;

    for (int round = 0; round < 40; round++) begin
      if (round % 2 == 0) begin
        corruption_queue.push_back(CRC_FLIP);
        while (corruption_queue.size() != 0)
          @(posedge clk_lrx);
        flips++;
      end
      core_wait(20);
      partner_enable = 1'b0;
      repeat (1 + $urandom % 3) @(posedge clk_lrx);
      partner_enable = 1'b1;
      core_wait(60 + $urandom % 120);
      #(1.37 * round);
      domain_request(1 << LRX, REQUEST_STOP);
      wait_states(1 << LRX, STOPPED, 40000.0, "R22 receive stop");
      #(20.0 * ($urandom % 100) + 0.71 * round);
      domain_request(1 << LRX, REQUEST_RESTART);
      wait_states(7, RUNNING, 40000.0, "R22 receive restart");
    end
    core_wait(300);

    apb_read(IRQ_STATUS, value);
    if (value[3])
      fail($sformatf("R22: a receive stop timed out (IRQ_STATUS 0x%08h)", value));
    poll_enable = 1'b0;
    drain(80000.0);
    repeat (12) @(posedge clk_apb);
    expect_counter(CRC_ERRORS,           "CRC_ERRORS across receive stops", flips, flips);
    expect_counter(HEADER_UNCORRECTABLE, "HEADER_UNCORRECTABLE across receive stops", 0, 0);
  endtask

  // ==========================================================================
  // inject_in_reset: INJECT written while the target domain is in reset
  // (Design Review, R23)
  // ==========================================================================

  // The target domain is held in RESETTING by a stopped neighbour, INJECT
  // is written, and the reset is held for 100 clk_apb cycles more, longer
  // than any handshake. The injection is held and reaches the domain once
  // its run enable is 1 (Interface Specification, section 6.4), so the
  // counter of the target moves by exactly one.
  task automatic inject_held_in_reset(input int domain, input int neighbour, input int target,
                                      input int index, input logic [11:0] counter,
                                      input string name);
    logic [31:0] value;
    longint      before_count;
    longint      after_count;
    settle(40000.0);
    traffic(OFF, OFF, FULL);
    core_wait(50);
    read_counter(counter, before_count);

    domain_request(1 << neighbour, REQUEST_STOP);
    wait_states(1 << neighbour, STOPPED, 40000.0, "R23 neighbour stop");
    domain_request(1 << domain, REQUEST_RESET);
    wait_states(1 << domain, RESETTING, 40000.0, "R23 reset held");
    inject(target, index);
    repeat (100) @(posedge clk_apb);
    apb_read(DOMAIN_STATE, value);
    if (domain_field(value, domain) != RESETTING || domain_field(value, neighbour) != STOPPED)
      fail($sformatf("R23 scenario: DOMAIN_STATE 0x%04h, domain %0d not held in reset", value, domain));
    domain_request(1 << neighbour, REQUEST_RESTART);
    wait_states(7, RUNNING, 40000.0, "R23 release");

    // buffer entries need a write and a read
    if (target == INJECT_REPLAY)
      traffic(RANDOM, OFF, FULL);
    if (target == INJECT_REORDER)
      traffic(OFF, RANDOM, FULL);
    core_wait(300);
    settle(40000.0);
    traffic(OFF, OFF, FULL);
    core_wait(300);
    read_counter(counter, after_count);
    if (after_count - before_count != 1)
      fail($sformatf("R23: INJECT target %0d written while domain %0d was in reset: %s moved by %0d, expected 1",
                     target, domain, name, after_count - before_count));
    else
      note($sformatf("R23: INJECT target %0d written while domain %0d was in reset: %s moved by 1",
                     target, domain, name));
  endtask

  task automatic test_inject_in_reset();
    start_up(plusarg_ppm(300));
    poll_enable = 1'b1;
    traffic(RANDOM, RANDOM, FULL);
    core_wait(500);

    // Scrubbing is off, so an entry error is counted by its one read.
    apb_write(SCRUB_INTERVAL, 32'd0);
    inject_held_in_reset(CORE, LTX,  INJECT_REPLAY,   $urandom % 160,    REPLAY_CORRECTED,
                         "REPLAY_CORRECTED");
    inject_held_in_reset(LTX,  CORE, INJECT_SENT,     $urandom % WINDOW, SENT_DISAGREE,
                         "SENT_DISAGREE");
    inject_held_in_reset(LTX,  LRX,  INJECT_SENT,     $urandom % WINDOW, SENT_DISAGREE,
                         "SENT_DISAGREE");
    inject_held_in_reset(LRX,  LTX,  INJECT_RECEIVED, $urandom % WINDOW, RECEIVED_DISAGREE,
                         "RECEIVED_DISAGREE");
    inject_held_in_reset(LRX,  CORE, INJECT_REORDER,  $urandom % 160,    REORDER_CORRECTED,
                         "REORDER_CORRECTED");
    inject_held_in_reset(LRX,  LTX,  INJECT_HEADER,   $urandom % 32,     HEADER_CORRECTED,
                         "HEADER_CORRECTED");
    apb_write(SCRUB_INTERVAL, 32'(scrub_interval));

    poll_enable = 1'b0;
    drain(80000.0);
  endtask

  // ==========================================================================
  // writeback_cancel: replay write-back against its acknowledgment
  // ==========================================================================

  // Two to four flits are written, the first with a single-bit error, while
  // the partner holds their acknowledgment. The scrubber is then turned on
  // with an interval of 1, so it corrects the entry at the free pointer and
  // writes it back under the lock. The acknowledgment is let through from
  // 400 ns before to 420 ns after the scrub starts, in steps of 6.9 ns, so
  // the free pointer passes the entry before, during and after the
  // write-back. A write-back that meets the free pointer's step in its own
  // cycle is the case that the bound replay assertions report and check.
  // Every word must still arrive.
  task automatic test_writeback_cancel();
    realtime offset;
    start_up(plusarg_ppm(300));
    poll_enable = 1'b1;
    traffic(OFF, OFF, FULL);
    apb_write(SCRUB_INTERVAL, 32'd0);
    settle(40000.0);

    for (int trial = 0; trial < 120; trial++) begin
      partner.freeze_ack = 1'b1;
      core_wait(20);
      inject(INJECT_REPLAY, $urandom % 128);
      repeat (12) @(posedge clk_apb);
      source_limit = to_partner.produced + 4 * (2 + trial % 3);
      traffic(FULL, OFF, FULL);
      while (to_partner.produced < source_limit)
        core_wait(1);
      core_wait(120);
      source_limit = -1;
      traffic(OFF, OFF, FULL);

      // the acknowledgment from 400 ns before to 420 ns after the scrub
      offset = -400.0 + 6.9 * trial;
      fork
        begin
          if (offset > 0.0)
            #(offset);
          apb_write(SCRUB_INTERVAL, 32'd1);
        end
        begin
          if (offset < 0.0)
            #(-offset);
          partner.freeze_ack = 1'b0;
        end
      join
      core_wait(300);
      apb_write(SCRUB_INTERVAL, 32'd0);
      settle(40000.0);
    end

    poll_enable = 1'b0;
    drain(80000.0);
    expect_counter(REPLAY_UNCORRECTABLE, "REPLAY_UNCORRECTABLE", 0, 0);
  endtask

  // ==========================================================================
  // transmit: flit choice and header rules of the transmit side
  // ==========================================================================

  // ltx cycles allowed beyond REPLAY_TIMEOUT for the configuration
  // handshake, the resend candidate and one flit slot
  localparam int TIMER_MARGIN = 40;

  // Ten flits of four words, held by an acknowledgment that stays still.
  // The first of them is ack_base.
  task automatic hold_flits(output seq_t held, output realtime first_launch);
    longint  new_before;
    realtime start;
    settle(40000.0);
    core_wait(150);
    if (partner.frozen_ack != partner.head)
      fail($sformatf("replay timeout scenario: partner acknowledgment %0d behind its head %0d after settling",
                     partner.frozen_ack, partner.head));
    partner.freeze_ack = 1'b1;
    held         = partner.head;
    new_before   = dut_new_flits;
    source_limit = to_partner.produced + 40;
    source_mode  = FULL;

    start = $realtime;
    while (dut_new_flits == new_before && $realtime - start < 5000.0)
      @(posedge clk_ltx);
    first_launch = $realtime;
    while (to_partner.consumed < source_limit && $realtime - start < 20000.0)
      core_wait(5);
    source_mode  = OFF;
    source_limit = -1;
    if (distance(held, dut_frontier) != 10)
      fail($sformatf("replay timeout scenario: %0d flits held from %0d, 10 expected",
                     distance(held, dut_frontier), held));
  endtask

  // Write REPLAY_TIMEOUT and expect one timer resend of the held flit at
  // most limit ltx cycles after the write.
  task automatic timer_resend(input int timeout, input seq_t held, input int limit);
    longint  resends_before;
    realtime written;
    int      cycles;
    clear_counters();
    repeat (4) @(posedge clk_apb);
    resends_before = dut_resends;
    apb_write(REPLAY_TIMEOUT, 32'(timeout));
    written = $realtime - apb_half;

    while (dut_resends == resends_before && $realtime - written < (limit + 4) * 20.0)
      @(posedge clk_ltx);
    if (dut_resends == resends_before) begin
      fail($sformatf("replay timeout: no resend within %0d ltx cycles of writing REPLAY_TIMEOUT = %0d, flit %0d held",
                     limit, timeout, held));
      return;
    end
    cycles = int'((last_resend_launch - written) / 20.0);
    if (last_resend_seq != held)
      fail($sformatf("replay timeout: flit %0d resent after writing REPLAY_TIMEOUT = %0d, not ack_base %0d",
                     last_resend_seq, timeout, held));
    else if (cycles > limit)
      fail($sformatf("replay timeout: flit %0d resent %0d ltx cycles after writing REPLAY_TIMEOUT = %0d, limit %0d",
                     held, cycles, timeout, limit));
    else
      note($sformatf("replay timeout: flit %0d resent %0d ltx cycles after writing REPLAY_TIMEOUT = %0d",
                     held, cycles, timeout));

    repeat (10) @(posedge clk_apb);
    expect_counter(TIMEOUTS, "TIMEOUTS after the timer resend", 1, 1);
    expect_counter(RESENDS,  "RESENDS after the timer resend",  1, 1);
  endtask

  // A new REPLAY_TIMEOUT is used within one handshake (Specification,
  // section 5.2, Interface Specification, section 5.10).
  task automatic test_transmit_timeout();
    seq_t    held;
    realtime first_launch;
    longint  resends_before;
    start_up(plusarg_ppm(300));
    traffic(OFF, OFF, FULL);
    poll_enable = 1'b1;

    // timer off, then 200
    note("replay timeout: REPLAY_TIMEOUT from 0 to 200 with a flit held");
    apb_write(REPLAY_TIMEOUT, 32'd0);
    hold_flits(held, first_launch);
    resends_before = dut_resends;
    #(10000.0);
    if (dut_resends != resends_before)
      fail($sformatf("replay timeout: %0d flits resent with REPLAY_TIMEOUT = 0",
                     dut_resends - resends_before));
    timer_resend(200, held, 200 + TIMER_MARGIN);
    partner.freeze_ack = 1'b0;

    // 2048, then 300 once ack_base has been still for 1000 cycles
    note("replay timeout: REPLAY_TIMEOUT from 2048 to 300 after 1000 cycles held");
    apb_write(REPLAY_TIMEOUT, 32'd2048);
    hold_flits(held, first_launch);
    resends_before = dut_resends;
    #(first_launch + 1000 * 20.0 - $realtime);
    if (dut_resends != resends_before)
      fail("replay timeout: flit resent within 1000 ltx cycles with REPLAY_TIMEOUT = 2048");
    timer_resend(300, held, TIMER_MARGIN);
    partner.freeze_ack = 1'b0;

    // ack_base stepping at full rate restarts the timer
    note("replay timeout: REPLAY_TIMEOUT = 200 with ack_base stepping at full rate");
    apb_write(REPLAY_TIMEOUT, 32'd200);
    settle(40000.0);
    clear_counters();
    repeat (4) @(posedge clk_apb);
    resends_before = dut_resends;
    traffic(FULL, OFF, FULL);
    core_wait(1500);
    traffic(OFF, OFF, FULL);
    repeat (10) @(posedge clk_apb);
    if (dut_resends != resends_before)
      fail($sformatf("replay timeout: %0d flits resent with REPLAY_TIMEOUT = 200 while ack_base stepped",
                     dut_resends - resends_before));
    expect_counter(TIMEOUTS, "TIMEOUTS while ack_base stepped", 0, 0);

    apb_write(REPLAY_TIMEOUT, 32'(replay_timeout));
    poll_enable = 1'b0;
    drain(60000.0);
  endtask

  // From a partner restart detection on, only idle flits with link_up = 0
  // and heard = 0 (Specification, section 5.6). The partner is reset with
  // data at full rate both ways, so the detection meets a data flit that
  // is chosen and not yet launched.
  task automatic test_transmit_detection();
    logic [31:0] outstanding_flits;
    longint      data_before;
    longint      down_before;
    longint      bad_before;
    realtime     start;
    start_up(plusarg_ppm(300));
    traffic(FULL, FULL, FULL);
    core_wait(1500);

    for (int round = 0; round < 6; round++) begin
      irq_allowed = 1'b1;
      core_wait(300 + $urandom % 200);
      #(2.9 * round);
      data_before = dut_data_flits;
      core_wait(150);
      if (dut_data_flits - data_before < 20)
        fail($sformatf("restart detection scenario: round %0d: %0d data flits in the 150 core cycles before the partner reset",
                       round, dut_data_flits - data_before));

      // partner reset at full rate
      down_before        = down_data_flits;
      bad_before         = detected_bad_flits;
      restart_undetected = 1'b1;
      partner_link_reset();
      start = $realtime;
      while (!dut_detected && $realtime - start < 5000.0)
        @(posedge clk_ltx);
      if (!dut_detected)
        fail($sformatf("restart detection: round %0d: no header with link_up = 0 within 5 us of the partner reset",
                       round));
      core_wait(200);
      if (down_data_flits != down_before || detected_bad_flits != bad_before)
        fail($sformatf("restart detection: round %0d: %0d data flits with link_up = 0 and %0d flits other than idle with heard = 0 from the detection on",
                       round, down_data_flits - down_before, detected_bad_flits - bad_before));
      else
        note($sformatf("restart detection: round %0d: only idle flits with heard = 0 from the detection on",
                       round));

      data_flit_allowed = 1'b0;
      link_reset(LINK_RESET_RUNNING, 1'b0, outstanding_flits);
      irq_allowed = 1'b0;
      core_wait(600);
    end
    drain(60000.0);
  endtask

  // The data flits recorded since the restart must be the flits from the
  // acknowledgment upward, in order. Resends below it are allowed only
  // while ack_base walks, before the first of them.
  task automatic check_resend_order(input int round, input seq_t acknowledged);
    int    first;
    seq_t  expected;
    string sent;
    sent = "";
    for (int i = 0; i < recorded_data.size() && i < 8; i++)
      sent = $sformatf("%s %0d", sent, recorded_data[i]);
    first = 0;
    while (first < recorded_data.size() && seq_before(recorded_data[first], acknowledged))
      first++;
    if (recorded_data.size() - first < 60) begin
      fail($sformatf("ltx reset order: round %0d: %0d data flits from the acknowledgment %0d on after the restart, at least 60 expected",
                     round, recorded_data.size() - first, acknowledged));
      return;
    end

    expected = acknowledged;
    for (int i = first; i < recorded_data.size(); i++) begin
      if (recorded_data[i] != expected) begin
        fail($sformatf("ltx reset order: round %0d: data flit %0d sent where %0d was due, acknowledgment %0d, first data flits%s",
                       round, recorded_data[i], expected, acknowledged, sent));
        return;
      end
      expected++;
    end
    note($sformatf("ltx reset order: round %0d: %0d resends below the acknowledgment %0d, then %0d flits in order, first data flits%s",
                   round, first, acknowledged, recorded_data.size() - first, sent));
  endtask

  // After a forced ltx stop and its reset every flit in [ack_base,
  // next_new) is resent, lowest first, before any new flit (Specification,
  // section 5.2, Stop and Restart Specification, section 5.6). The
  // published free pointer lags the partner's acknowledgment, so ack_base
  // walks after the restart while the first slots are chosen.
  task automatic test_transmit_reset_order();
    logic [31:0] value;
    seq_t        acknowledged;
    start_up(plusarg_ppm(300));
    traffic(FULL, OFF, FULL);
    poll_enable = 1'b1;
    core_wait(600);
    irq_allowed = 1'b1;
    apb_write(STOP_TIMEOUT, 32'd0);

    for (int round = 0; round < 8; round++) begin
      core_wait(200 + $urandom % 200);
      #(1.37 * round);

      // forced stop with its reset
      domain_request(1 << LTX, REQUEST_STOP);
      wait_states(1 << LTX, STOPPED, 20000.0, "ltx reset order: forced stop");
      apb_read(IRQ_STATUS, value);
      if (!value[3])
        fail($sformatf("ltx reset order scenario: round %0d: the ltx stop was not forced (IRQ_STATUS 0x%08h)",
                       round, value));
      apb_write(IRQ_STATUS, 32'h8);
      ltx_reset_seen = 1'b1;

      // the core writes on, the partner acknowledges its head
      core_wait(300);
      acknowledged = partner.head;
      if (partner.frozen_ack != acknowledged)
        fail($sformatf("ltx reset order scenario: round %0d: partner acknowledgment %0d behind its head %0d",
                       round, partner.frozen_ack, acknowledged));

      // restart and the first data flits
      recorded_data.delete();
      record_flits = 1'b1;
      domain_request(1 << LTX, REQUEST_RESTART);
      wait_states(1 << LTX, RUNNING, 20000.0, "ltx reset order: restart");
      core_wait(600);
      record_flits = 1'b0;
      check_resend_order(round, acknowledged);
    end

    apb_write(STOP_TIMEOUT, 32'(stop_timeout));
    apb_write(IRQ_STATUS, 32'hF);
    core_wait(4);
    irq_allowed = 1'b0;
    poll_enable = 1'b0;
    drain(80000.0);
  endtask

  // Whether both flits were NAKed in the headers recorded
  function automatic bit both_naked(seq_t first, seq_t second);
    bit first_seen;
    bit second_seen;
    first_seen  = 1'b0;
    second_seen = 1'b0;
    foreach (recorded_naks[i]) begin
      if (recorded_naks[i] == first)
        first_seen = 1'b1;
      if (recorded_naks[i] == second)
        second_seen = 1'b1;
    end
    return first_seen && second_seen;
  endfunction

  // No NAK names a flit before an acknowledgment already sent
  // (Specification, section 4.2). NAKs wait in the FIFO while ltx is
  // stopped, and the head passes their flits before the restart. In odd
  // rounds only the first lost flit is resent, so the head stops on the
  // third with the fifth missing above it. Their NAKs must still be sent,
  // and the partner's reaction is delayed by ten flits of flight, so only
  // the NAKs that waited in the FIFO can go out before its first resend.
  task automatic test_transmit_stale_nak();
    seq_t    first;
    realtime start;
    longint  stale_before;
    longint  resends_before;
    bit      head_stops;
    start_up(plusarg_ppm(300));
    traffic(OFF, OFF, FULL);
    poll_enable = 1'b1;
    core_wait(300);

    for (int round = 0; round < 4; round++) begin
      head_stops = round % 2 == 1;
      settle(40000.0);

      // acknowledgment at the partner's next_new, then ltx stopped
      start = $realtime;
      while (!(dut_ack_valid && dut_last_ack == partner.next_new) && $realtime - start < 5000.0)
        @(posedge clk_ltx);
      if (!(dut_ack_valid && dut_last_ack == partner.next_new))
        fail($sformatf("NAK order scenario: round %0d: design acknowledgment %0d, partner next_new %0d",
                       round, dut_last_ack, partner.next_new));
      first = partner.next_new;
      domain_request(1 << LTX, REQUEST_STOP);
      wait_states(1 << LTX, STOPPED, 40000.0, "NAK order: ltx stop");

      // eight partner flits, the first, third and fifth lost
      wait (partner_beat == 1);
      for (int i = 0; i < 32; i++) begin
        partner.source.push_back(stream_word(1'b1, partner_generated));
        partner_generated++;
      end
      for (int i = 0; i < 5; i++)
        corruption_queue.push_back(i % 2 == 0 ? DROP : CLEAN);
      start = $realtime;
      while (partner.next_new != first + 10'd8 && $realtime - start < 5000.0)
        @(posedge clk_lrx);
      if (partner.next_new != first + 10'd8)
        fail($sformatf("NAK order scenario: round %0d: partner sent up to %0d, not %0d",
                       round, partner.next_new - 1'b1, first + 10'd7));
      core_wait(20);

      // the partner resends lost flits
      partner.sent[first] = 1'b0;
      if (!head_stops) begin
        partner.sent[first + 10'd2] = 1'b0;
        partner.sent[first + 10'd4] = 1'b0;
      end
      core_wait(40);

      // restart and the headers after it
      if (head_stops) begin
        partner.replay_timeout = 0;
        flight_flits           = 10;
      end
      stale_before   = stale_nak_flits;
      resends_before = partner.resends;
      recorded_naks.delete();
      record_flits = 1'b1;
      domain_request(1 << LTX, REQUEST_RESTART);
      wait_states(1 << LTX, RUNNING, 40000.0, "NAK order: ltx restart");
      if (head_stops) begin
        start = $realtime;
        while (partner.resends == resends_before && $realtime - start < 5000.0)
          @(posedge clk_ltx);
        if (!both_naked(first + 10'd2, first + 10'd4))
          fail($sformatf("NAK order: round %0d: flits %0d and %0d missing, not both NAKed before the partner's first resend",
                         round, first + 10'd2, first + 10'd4));
        flight_flits = 0;
        partner_configure();
      end
      core_wait(300);
      record_flits = 1'b0;
      if (stale_nak_flits != stale_before)
        fail($sformatf("NAK order: round %0d: %0d NAKs sent behind an acknowledgment after the ltx restart, flits %0d to %0d received in the stop",
                       round, stale_nak_flits - stale_before, first, first + 10'd7));
      if (dut_last_ack != first + 10'd8)
        fail($sformatf("NAK order: round %0d: acknowledgment %0d after the restart, %0d expected",
                       round, dut_last_ack, first + 10'd8));
      note($sformatf("NAK order: round %0d: %0d NAKs after the restart, acknowledgment %0d",
                     round, recorded_naks.size(), dut_last_ack));
    end

    poll_enable = 1'b0;
    drain(60000.0);
  endtask

  task automatic test_transmit();
    test_transmit_timeout();
    quiet_poller();
    test_transmit_detection();
    quiet_poller();
    test_transmit_reset_order();
    quiet_poller();
    test_transmit_stale_nak();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // ==========================================================================
  // findings: the directed tests of review findings and transmit rules
  // ==========================================================================

  // The run limit of the bench list keeps these parts in one run. Each
  // starts the link again from a block reset, so the state poller is
  // stopped first: a read in flight at the reset ends in pslverr.
  task automatic quiet_poller();
    poll_enable = 1'b0;
    repeat (8) @(posedge clk_apb);
  endtask

  task automatic test_findings();
    test_stop_full_replay();
    quiet_poller();
    test_receive_stop_streaming();
    quiet_poller();
    test_inject_in_reset();
    quiet_poller();
    test_writeback_cancel();
    quiet_poller();
    test_transmit();
  endtask

  `include "riverton_d2d_reset_tests.svh"

  task automatic run_test(input string name);
    case (name)
      "workload":               test_workload();
      "idle":                   test_idle();
      "stops":                  test_stops();
      "resets":                 test_resets();
      "resend":                 test_resend();
      "link_errors":            test_link_errors();
      "inject":                 test_inject();
      "apb":                    test_apb();
      "restart":                test_restart();
      "review":                 test_review();
      "cases":                  test_cases();
      "stop_full_replay":       test_stop_full_replay();
      "receive_stop_streaming": test_receive_stop_streaming();
      "inject_in_reset":        test_inject_in_reset();
      "writeback_cancel":       test_writeback_cancel();
      "findings":               test_findings();
      "transmit":               test_transmit();
      "transmit_timeout":       test_transmit_timeout();
      "transmit_detection":     test_transmit_detection();
      "transmit_reset_order":   test_transmit_reset_order();
      "transmit_stale_nak":     test_transmit_stale_nak();
      default: begin
        bit known;
        run_reset_test(name, known);
        if (!known)
          fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask
