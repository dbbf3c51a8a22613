// ----------------------------------------------------------------------------
// riverton_d2d_reset_tests.svh    Reset and restart tests
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Reset lengths and port watches
  // ==========================================================================

  // Minimum length of rst_n (Stop and Restart Specification, section 5.4)
  localparam realtime RST_N_MINIMUM = 100.0;

  // Steps of the rst_n sweep after a flit starts at phy_rx. Twelve steps of
  // 6.7 ns span 3.7 link cycles, 5.5 core cycles and 1.8 clk_apb cycles, so
  // rst_n falls and rises in each cycle of the flit on each side.
  localparam int      SWEEP_STEPS = 12;
  localparam realtime SWEEP_STEP  = 6.7;

  bit      watch_core_reset = 1'b0;
  bit      watch_ltx_reset  = 1'b0;
  bit      watch_reported   = 1'b0;
  longint  watched_cycles   = 0;

  // No port takes a transfer while the logic behind it is in reset.
  // rst_n is judged from the edge after it was seen low, since a transfer
  // at the edge where it falls is still taken in hardware.
  bit      core_rst_n_low   = 1'b0;
  bit      ltx_rst_n_low    = 1'b0;

  always @(posedge clk_core) begin : core_reset_watch
    if (watch_core_reset || (checks_on && !rst_n && core_rst_n_low)) begin
      watched_cycles++;
      if ((fab_in_ready !== 1'b0 || fab_out_valid !== 1'b0) && !watch_reported) begin
        fail($sformatf("fab_in_ready %b fab_out_valid %b while the core is in reset", fab_in_ready,
                       fab_out_valid));
        watch_reported = 1'b1;
      end
    end
    core_rst_n_low = !rst_n;
  end

  always @(posedge clk_ltx) begin : ltx_reset_watch
    if (watch_ltx_reset || (checks_on && !rst_n && ltx_rst_n_low)) begin
      watched_cycles++;
      if (phy_tx_valid !== 1'b0 && !watch_reported) begin
        fail("phy_tx_valid high while the transmit domain is in reset");
        watch_reported = 1'b1;
      end
    end
    ltx_rst_n_low = !rst_n;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic string domain_name(int domain);
    string names[3] = '{"core", "ltx", "lrx"};
    return names[domain];
  endfunction

  // Every internal reset net is driven by a synchronizer register or by an
  // apb register, which a two-state simulation starts at a random value. A
  // net that starts low never falls, so its asynchronous clear acts only at
  // a clock edge, and never behind a closed clock gate, though the hardware
  // clears on the level. Before the first clock edge, test_mode makes every
  // synchronizer clear follow rst_n and every synchronizer output high; a
  // fall of rst_n and then of test_mode gives each net its falling edge.
  task automatic reset_edges_at_power_up();
    #0.1;
    test_mode = 1'b1;
    rst_n     = 1'b1;
    #0.2;
    rst_n     = 1'b0;
    #0.2;
    test_mode = 1'b0;
  endtask

  // rst_n at power-up, released at its minimum length from time 0
  task automatic power_up_minimum(input int ppm);
    set_lrx_ppm(ppm);
    partner_hold = 1'b1;
    rst_n        = 1'b0;
    reset_edges_at_power_up();

    // rst_n last fell 0.2 ns before the end of the edges
    #(RST_N_MINIMUM - 0.2);
    partner_link_reset();
    new_dut_epoch();
    rst_n        = 1'b1;
    partner_hold = 1'b0;
    repeat (12) @(posedge clk_apb);
    configure();
    wait_link_up(20000.0);
    note($sformatf("link up after a %0.0f ns rst_n from power-up", RST_N_MINIMUM));
  endtask

  // rst_n of both ends at the given delay after a flit starts at phy_rx.
  // The partner keeps sending through the reset, so the design sees link
  // beats in every cycle of its reset and a cut flit in the first cycle
  // after it. The partner's own reset is taken at the release.
  task automatic pin_reset_after_flit(input realtime length, input realtime delay);
    longint to_first;
    longint from_first;
    poll_enable = 1'b0;
    while (apb_serving != apb_tickets || apb_busy)
      @(negedge clk_apb);
    @(posedge clk_lrx iff phy_rx_start === 1'b1);
    #(delay);
    cut_allowed = 1'b1;
    rst_n       = 1'b0;
    to_first    = to_partner.consumed;
    from_first  = from_partner.consumed;
    new_dut_epoch();
    #(length);

    // The partner packs words into flits during the reset, and its own
    // reset drops them with the rest.
    to_partner.allow_loss(to_first, to_partner.produced, 1 << 30);
    from_partner.allow_loss(from_first, partner.packed_words, 1 << 30);
    partner_link_reset();
    new_dut_epoch();
    rst_n = 1'b1;
    @(posedge clk_ltx);
    cut_allowed = 1'b0;
  endtask

  // The pin reset above with APB accesses back to back across it
  task automatic pin_reset_with_accesses(input realtime delay, input int skew);
    fork
      pin_reset_after_flit(RST_N_MINIMUM, delay);
      begin
        wait (!rst_n);
        accesses_across_rst_n(skew);
      end
    join
  endtask

  // After rst_n: configuration, link, and the reset values that show
  task automatic after_pin_reset(input string what);
    configure();
    wait_link_up(40000.0);
    poll_enable = 1'b1;
    expect_counter(SENT_DISAGREE,     {"SENT_DISAGREE ", what},     0, 0);
    expect_counter(RECEIVED_DISAGREE, {"RECEIVED_DISAGREE ", what}, 0, 0);
    apb_expect(OUTSTANDING, 32'h0, 32'hFFFF_FFFF, {"OUTSTANDING ", what});
    apb_expect(IRQ_STATUS,  32'h0, 32'hF,         {"IRQ_STATUS ", what});
  endtask

  // A domain held in reset by a stopped neighbour (Stop and Restart
  // Specification, section 5.3) while every port is offered traffic. The
  // fabric and PHY outputs are watched at each edge. The receive side is
  // judged by what it must not take: the receiver stays unlocked, and
  // fab_out delivers no word from a flit that the partner sent during the
  // hold. The neighbour's restart then releases the reset with traffic at
  // every port in the first cycle after it.
  task automatic hold_in_reset(input int domain, input int neighbour, input realtime hold_ns);
    logic [31:0] value;
    longint      words_before;
    realtime     start;
    string       name;
    name = domain_name(domain);
    domain_request(1 << neighbour, REQUEST_STOP);
    wait_states(1 << neighbour, STOPPED, 60000.0, {name, " hold: neighbour stop"});
    domain_request(1 << domain, REQUEST_RESET);
    wait_states(1 << domain, RESETTING, 60000.0, {name, " hold: reset"});
    words_before     = partner.packed_words;
    watch_core_reset = domain == CORE;
    watch_ltx_reset  = domain == LTX;
    start = $realtime;
    while ($realtime - start < hold_ns) begin
      apb_read(DOMAIN_STATE, value);
      if (domain_field(value, domain) != RESETTING || domain_field(value, neighbour) != STOPPED)
        fail($sformatf("%s hold: DOMAIN_STATE 0x%04h, the reset was released while a neighbour was stopped",
                       name, value));
      if (domain == LRX) begin
        apb_read(STATUS, value);
        if (value[1])
          fail($sformatf("%s hold: STATUS 0x%08h shows rx_locked while lrx is in reset", name, value));
        if (from_partner.consumed > words_before)
          fail($sformatf("%s hold: word %0d delivered, from a flit sent while lrx was in reset (%0d words sent before)",
                         name, from_partner.consumed - 1, words_before));
      end
    end
    watch_core_reset = 1'b0;
    watch_ltx_reset  = 1'b0;
    note($sformatf("%s held in reset for %0.0f ns with %s stopped, %0d partner words sent meanwhile",
                   name, $realtime - start, domain_name(neighbour),
                   partner.packed_words - words_before));
    domain_request(1 << neighbour, REQUEST_RESTART);
    wait_states(7, RUNNING, 60000.0, {name, " hold: release"});
  endtask

  // A stop that times out at once, so the reset lands wherever the domain
  // is. The partner resends what a forced ltx or lrx reset drops; a forced
  // core reset discards at most 7 words held by the packer and 3 words of
  // the flit in delivery (Specification, section 9.2).
  task automatic forced_domain_reset(input int mask);
    logic [31:0] value;
    apb_write(STOP_TIMEOUT, 32'd0);
    irq_allowed = 1'b1;
    cut_allowed = mask[LTX];
    if (mask[CORE]) begin
      forced_window = 1'b1;
      to_partner.allow_loss(to_partner.produced - 7, to_partner.produced + 64, 7);
      from_partner.allow_loss(from_partner.consumed, from_partner.consumed + 64, 3);
    end
    domain_reset(mask, 1'b0);
    apb_write(STOP_TIMEOUT, 32'(stop_timeout));
    apb_read(IRQ_STATUS, value);
    if (!value[3])
      fail($sformatf("reset of mask %0d not forced, IRQ_STATUS 0x%08h", mask, value));
    apb_write(IRQ_STATUS, 32'hF);
    core_wait(4);
    forced_window = 1'b0;
    cut_allowed   = 1'b0;
    irq_allowed   = 1'b0;
  endtask

  // The request written a set number of clk_apb cycles after a flit starts
  // at phy_rx
  task automatic forced_reset_after_flit(input int mask, input int apb_cycles);
    @(posedge clk_lrx iff phy_rx_start === 1'b1);
    repeat (apb_cycles)
      @(posedge clk_apb);
    forced_domain_reset(mask);
  endtask

  // ==========================================================================
  // reset_hold: ports in reset, each reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_hold();
    int neighbours[3] = '{LTX, LRX, LTX};
    reset_edges_at_power_up();
    start_up(plusarg_ppm(300));
    traffic(FULL, FULL, FULL);
    poll_enable = 1'b1;
    core_wait(800);

    // each domain held in reset under traffic, released into it
    for (int d = 0; d < 3; d++) begin
      hold_in_reset(d, neighbours[d], 4000.0);
      core_wait(300 + $urandom % 200);
    end
    if (watched_cycles == 0)
      fail("no port was watched during a held reset");

    // each domain reset alone at full rate, graceful then forced
    for (int d = 0; d < 3; d++) begin
      core_wait(300 + $urandom % 200);
      domain_reset(1 << d, 1'b0);
      core_wait(300 + $urandom % 200);
      forced_domain_reset(1 << d);
    end
    settle(80000.0);

    // rst_n alone in mid-traffic, at its minimum length
    traffic(FULL, FULL, FULL);
    core_wait(500);
    pin_reset_with_accesses(3.1, 0);
    after_pin_reset("after rst_n in mid-traffic");
    core_wait(500);

    // link reset alone, with the fabric at full rate
    begin
      logic [31:0] outstanding_flits;
      link_reset(LINK_RESET_RUNNING, 1'b1, outstanding_flits);
    end
    poll_enable = 1'b1;
    core_wait(500);

    poll_enable = 1'b0;
    drain(100000.0);
    note($sformatf("%0d port cycles watched in reset", watched_cycles));
  endtask

  // ==========================================================================
  // reset_minimum: minimum lengths, alone and together, in each cycle
  // ==========================================================================

  task automatic test_reset_minimum();
    logic [31:0] value;
    int          masks[4] = '{3, 5, 6, 7};

    // from the register values at time 0, rst_n of 100 ns
    power_up_minimum(plusarg_ppm(300));
    traffic(FULL, FULL, FULL);
    poll_enable = 1'b1;
    core_wait(600);

    // rst_n alone, falling and rising in each cycle of a link flit, of the
    // fabric words and of the APB handshakes under way
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      traffic(step % 3 == 2 ? RANDOM : FULL, FULL, step % 4 == 3 ? RANDOM : FULL);
      core_wait(150 + $urandom % 200);
      pin_reset_with_accesses(SWEEP_STEP * step, step % 2);
      after_pin_reset($sformatf("after rst_n at step %0d", step));
      core_wait(200);
    end

    // domain resets together, graceful and forced, each request written
    // in another clk_apb cycle of a flit's crossing
    traffic(FULL, FULL, FULL);
    for (int i = 0; i < 8; i++) begin
      core_wait(200 + $urandom % 200);
      if (i < 4)
        domain_reset(masks[i], 1'b0);
      else
        forced_reset_after_flit(masks[i % 4], i);
    end

    // each domain alone, forced, its request stepped through the clk_apb
    // cycles of a flit's crossing
    for (int d = 0; d < 3; d++)
      for (int k = 0; k < 4; k++) begin
        core_wait(150 + $urandom % 150);
        forced_reset_after_flit(1 << d, k);
      end
    settle(80000.0);

    // rst_n in each clk_apb cycle of a domain reset, from its assertion
    // through its release
    for (int k = 0; k < 6; k++) begin
      traffic(FULL, FULL, FULL);
      core_wait(300);
      domain_request(1 << (k % 3), REQUEST_RESET);
      do
        apb_read(DOMAIN_STATE, value);
      while (domain_field(value, k % 3) != RESETTING);
      repeat (k)
        @(posedge clk_apb);
      pin_reset_with_accesses(0.5 + 5.3 * k, k % 2);
      after_pin_reset($sformatf("after rst_n in a domain reset, cycle %0d", k));
      wait_states(7, RUNNING, 40000.0, "domains after rst_n in a domain reset");
    end

    // rst_n while a link reset holds every domain
    traffic(FULL, FULL, FULL);
    core_wait(300);
    partner_enable = 1'b0;
    apb_write(CONTROL, 32'h2);
    core_wait(200);
    to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);
    from_partner.allow_loss(from_partner.consumed, partner.packed_words, 1 << 30);
    apb_write(LINK_RESET, 32'h1);
    do
      apb_read(DOMAIN_STATE, value);
    while (value[5:0] != 6'h3F);
    repeat (20)
      @(posedge clk_apb);
    partner_enable = 1'b1;
    pin_reset_with_accesses(7.7, 1);
    after_pin_reset("after rst_n in a link reset");
    apb_expect(DOMAIN_STATE, 32'h0, 32'hFFFF_FFFF, "every domain running after rst_n in a link reset");
    core_wait(500);

    poll_enable = 1'b0;
    drain(100000.0);
    note($sformatf("%0d port cycles watched in reset", watched_cycles));
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // The bench list has room for one reset run. The minimum lengths go first,
  // since only they start from the random state at time 0.
  task automatic test_reset_all();
    test_reset_minimum();
    poll_enable = 1'b0;
    repeat (8) @(posedge clk_apb);
    test_reset_hold();
    poll_enable = 1'b0;
    repeat (8) @(posedge clk_apb);
    test_resets();
  endtask

  task automatic run_reset_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "reset_hold":    test_reset_hold();
      "reset_minimum": test_reset_minimum();
      "reset_all":     test_reset_all();
      default:         known = 1'b0;
    endcase
  endtask
