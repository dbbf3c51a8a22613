// ----------------------------------------------------------------------------
// domain_control.sv    Stop, restart and reset sequencing of the domains
// ----------------------------------------------------------------------------

module domain_control #(
  // Assertion of a link reset in clk_apb cycles (10.24 us at 25 MHz). It
  // must exceed the link flight time through both PHYs and the wires, which
  // the chip integration gives.
  parameter int LINK_RESET_CYCLES = 256
) (
  input  logic        clock_apb,
  input  logic        clock_core,
  input  logic        clock_ltx,
  input  logic        clock_lrx,
  input  logic        rst_n,
  input  logic        test_mode,

  // Resets
  output logic        reset_apb_n,
  output logic        reset_core_n,
  output logic        block_reset_core_n,
  output logic        config_reset_core_n,
  output logic        reset_ltx_n,
  output logic        block_reset_ltx_n,
  output logic        config_reset_ltx_n,
  output logic        reset_lrx_n,
  output logic        block_reset_lrx_n,
  output logic        config_reset_lrx_n,

  // Domain handshakes, each in its own domain
  output logic        run_core,
  output logic        stop_request_core,
  output logic        keep_words_core,
  input  logic        quiescent_core,
  output logic        run_ltx,
  output logic        stop_request_ltx,
  input  logic        quiescent_ltx,
  output logic        run_lrx,
  output logic        stop_request_lrx,
  input  logic        quiescent_lrx,

  // Requests and status, apb domain
  input  logic [2:0]  request_valid,
  input  logic [11:0] request,
  input  logic        link_reset_request,
  input  logic [15:0] stop_timeout,
  output logic [5:0]  domain_state,
  output logic [2:0]  request_pending,
  output logic        link_reset_active,
  output logic        clock_lost,
  output logic        stop_timeout_event
);

  localparam int CORE = 0;
  localparam int LTX  = 1;
  localparam int LRX  = 2;

  // Minimum assertion of a domain reset in clk_apb cycles (160 ns, which is
  // 12 clk_core and 8 clk_ltx or clk_lrx edges at their nominal periods)
  localparam int RESET_CYCLES = 4;
  localparam int LINK_TIMER_WIDTH = $clog2(LINK_RESET_CYCLES + 1);

  typedef enum logic [2:0] {
    RUNNING   = 3'd0,
    STARTING  = 3'd1,
    STOPPING  = 3'd2,
    GATING    = 3'd3,
    STOPPED   = 3'd4,
    RESETTING = 3'd5,
    RELEASING = 3'd6,
    LOST      = 3'd7
  } state_t;

  typedef enum logic [1:0] {
    LINK_IDLE     = 2'd0,
    LINK_STOPPING = 2'd1,
    LINK_HOLD     = 2'd2
  } link_state_t;

  // Request bits of one DOMAIN_REQ byte
  localparam int ASK_STOP       = 0;
  localparam int ASK_RESTART    = 1;
  localparam int ASK_RESET      = 2;
  localparam int ASK_RESET_STAY = 3;

  state_t      state          [3];
  state_t      state_next     [3];
  logic        target_run     [3];
  logic        target_next    [3];
  logic        reset_wanted   [3];
  logic        wanted_next    [3];
  logic        link_member    [3];
  logic        member_next    [3];
  logic [15:0] timer          [3];
  logic [15:0] timer_next     [3];
  logic [3:0]  pending        [3];
  logic        taken          [3];
  logic        timed_out      [3];
  logic        hold_done      [3];
  logic        in_release_set [3];
  logic        not_blocking   [3];
  logic        core_stopping;
  logic        link_stalled;
  logic        keep_request;

  logic [2:0]  stop_request;
  logic [2:0]  run_request;
  logic [2:0]  reset_assert;
  logic [2:0]  run_echo;
  logic [2:0]  quiescent_echo;
  logic [2:0]  ready_echo;

  link_state_t link_state;
  link_state_t link_state_next;
  logic        link_pending;
  logic [LINK_TIMER_WIDTH-1:0] link_timer;
  logic        link_start;
  logic        link_release;
  logic        link_free;
  logic        all_joinable;
  logic        all_parked;
  logic        members_held;
  logic        normal_release;
  logic        link_block_reset;

  logic        block_clear_n;
  logic        core_clear_n;
  logic        ltx_clear_n;
  logic        lrx_clear_n;

  logic        core_run_sync;
  logic [2:0]  core_settle;
  logic        core_quiescent;
  logic        ltx_run_sync;
  logic [2:0]  ltx_settle;
  logic        ltx_quiescent;
  logic        lrx_run_sync;
  logic [2:0]  lrx_settle;
  logic        lrx_quiescent;

  // ==========================================================================
  // APB domain reset
  // ==========================================================================

  reset_sync_voted u_apb_reset (
    .clock     (clock_apb),
    .clear_n   (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_apb_n)
  );

  // ==========================================================================
  // clk_lrx monitor
  // ==========================================================================

  clock_monitor u_clock_monitor (
    .monitored_clock   (clock_lrx),
    .monitored_reset_n (config_reset_lrx_n),
    .clock             (clock_apb),
    .reset_n           (reset_apb_n),
    .lost              (clock_lost)
  );

  // ==========================================================================
  // Release conditions
  // ==========================================================================

  // A domain's reset is released only when every other domain runs, is
  // released with it, or is lrx held in reset for a lost clock. The three
  // domains are all neighbours of each other, so one condition serves all.
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      hold_done[d]      = (timer[d] >= 16'(RESET_CYCLES)) && !ready_echo[d];
      in_release_set[d] = (state[d] == RESETTING) && hold_done[d] && !link_member[d];
      not_blocking[d]   = (state[d] == RUNNING) || (state[d] == STARTING) || in_release_set[d];
      if ((d == LRX) && (state[d] == LOST)) begin
        not_blocking[d] = 1'b1;
      end
    end
  end

  assign normal_release = not_blocking[CORE] && not_blocking[LTX] && not_blocking[LRX];

  // ==========================================================================
  // Link reset sequencer
  // ==========================================================================

  always_comb begin
    all_joinable = 1'b1;
    all_parked   = 1'b1;
    members_held = 1'b1;
    for (int d = 0; d < 3; d++) begin
      if (!((state[d] == RUNNING) || (state[d] == STOPPED) || (state[d] == RESETTING) || (state[d] == LOST))) begin
        all_joinable = 1'b0;
      end
      if (!((state[d] == RESETTING) || (state[d] == LOST))) begin
        all_parked = 1'b0;
      end
      if ((state[d] == RESETTING) && !hold_done[d]) begin
        members_held = 1'b0;
      end
    end
  end

  assign link_free    = (link_state == LINK_IDLE) && !link_pending;
  assign link_start   = (link_state == LINK_IDLE) && link_pending && all_joinable;
  assign link_release = (link_state == LINK_HOLD) && (link_timer >= LINK_TIMER_WIDTH'(LINK_RESET_CYCLES)) && members_held;

  always_comb begin
    link_state_next = link_state;
    case (link_state)
      LINK_IDLE: begin
        if (link_start) begin
          link_state_next = LINK_STOPPING;
        end
      end
      LINK_STOPPING: begin
        if (all_parked) begin
          link_state_next = LINK_HOLD;
        end
      end
      LINK_HOLD: begin
        if (link_release) begin
          link_state_next = LINK_IDLE;
        end
      end
      default: begin
        link_state_next = LINK_IDLE;
      end
    endcase
  end

  // A LINK_RESET written while one is pending or running is ignored.
  always_ff @(posedge clock_apb or negedge reset_apb_n) begin
    if (!reset_apb_n) begin
      link_state       <= LINK_IDLE;
      link_pending     <= 1'b0;
      link_timer       <= '0;
      link_block_reset <= 1'b0;
    end else begin
      link_state <= link_state_next;

      if (link_start) begin
        link_pending <= 1'b0;
      end else if (link_reset_request && (link_state == LINK_IDLE)) begin
        link_pending <= 1'b1;
      end

      if (link_state != LINK_HOLD) begin
        link_timer <= '0;
      end else if (link_timer != LINK_TIMER_WIDTH'(LINK_RESET_CYCLES)) begin
        link_timer <= link_timer + 1'b1;
      end

      link_block_reset <= (link_state_next == LINK_HOLD);
    end
  end

  assign link_reset_active = link_pending || (link_state != LINK_IDLE);

  // ==========================================================================
  // Domain state machines
  // ==========================================================================

  // A core stop completes only once the replay buffer has taken the packer's
  // words, and a full buffer drains only while ltx and lrx run. ltx and lrx
  // therefore take no request while a core stop is taken or under way.
  assign core_stopping = (state[CORE] == STOPPING)
                      || (state[CORE] == GATING)
                      || ((state[CORE] == RUNNING) && link_free
                          && (pending[CORE][ASK_STOP] || pending[CORE][ASK_RESET] || pending[CORE][ASK_RESET_STAY]));

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      state_next[d]  = state[d];
      target_next[d] = target_run[d];
      wanted_next[d] = reset_wanted[d];
      member_next[d] = link_member[d];
      timer_next[d]  = timer[d];
      taken[d]       = 1'b0;
      timed_out[d]   = 1'b0;

      if (((state[d] == STOPPING) || (state[d] == RESETTING)) && (timer[d] != 16'hFFFF)) begin
        timer_next[d] = timer[d] + 16'd1;
      end

      if ((d == LRX) && clock_lost && (state[d] != LOST)) begin
        state_next[d] = LOST;
        if (link_start) begin
          target_next[d] = 1'b1;
          member_next[d] = 1'b1;
        end
      end else begin
        case (state[d])
          RUNNING: begin
            if (link_start) begin
              state_next[d]  = STOPPING;
              target_next[d] = 1'b1;
              wanted_next[d] = 1'b1;
              member_next[d] = 1'b1;
              timer_next[d]  = 16'd0;
            end else if (link_free && (pending[d] != 4'd0) && ((d == CORE) || !core_stopping)) begin
              taken[d]      = 1'b1;
              timer_next[d] = 16'd0;
              if (pending[d][ASK_RESET_STAY]) begin
                state_next[d]  = STOPPING;
                target_next[d] = 1'b0;
                wanted_next[d] = 1'b1;
              end else if (pending[d][ASK_RESET]) begin
                state_next[d]  = STOPPING;
                target_next[d] = 1'b1;
                wanted_next[d] = 1'b1;
              end else if (pending[d][ASK_STOP]) begin
                state_next[d]  = STOPPING;
                target_next[d] = 1'b0;
                wanted_next[d] = 1'b0;
              end
            end
          end

          STARTING: begin
            if (run_echo[d] && !quiescent_echo[d]) begin
              state_next[d] = RUNNING;
            end
          end

          STOPPING: begin
            if (quiescent_echo[d]) begin
              state_next[d] = GATING;
            end else if (timer[d] >= stop_timeout) begin
              // Forced stop, always followed by a forced reset
              state_next[d]  = GATING;
              wanted_next[d] = 1'b1;
              timed_out[d]   = 1'b1;
            end
          end

          GATING: begin
            if (!run_echo[d]) begin
              timer_next[d] = 16'd0;
              if (reset_wanted[d]) begin
                state_next[d] = RESETTING;
              end else begin
                state_next[d] = STOPPED;
              end
            end
          end

          STOPPED: begin
            if (link_start) begin
              state_next[d]  = RESETTING;
              target_next[d] = 1'b1;
              wanted_next[d] = 1'b1;
              member_next[d] = 1'b1;
              timer_next[d]  = 16'd0;
            end else if (link_free && (pending[d] != 4'd0)) begin
              taken[d]      = 1'b1;
              timer_next[d] = 16'd0;
              if (pending[d][ASK_RESET_STAY]) begin
                state_next[d]  = RESETTING;
                target_next[d] = 1'b0;
                wanted_next[d] = 1'b1;
              end else if (pending[d][ASK_RESET]) begin
                state_next[d]  = RESETTING;
                target_next[d] = 1'b1;
                wanted_next[d] = 1'b1;
              end else if (pending[d][ASK_RESTART] && !pending[d][ASK_STOP]) begin
                state_next[d]  = STARTING;
                target_next[d] = 1'b1;
              end
            end
          end

          RESETTING: begin
            if (link_start) begin
              target_next[d] = 1'b1;
              member_next[d] = 1'b1;
            end else if (link_member[d] ? link_release : (normal_release && in_release_set[d])) begin
              state_next[d] = RELEASING;
            end
          end

          RELEASING: begin
            if (ready_echo[d]) begin
              wanted_next[d] = 1'b0;
              if (target_run[d]) begin
                state_next[d] = STARTING;
              end else begin
                state_next[d] = STOPPED;
              end
            end
          end

          LOST: begin
            // Requests during a loss only choose the state after the return
            if (pending[d] != 4'd0) begin
              taken[d]       = 1'b1;
              target_next[d] = !(pending[d][ASK_RESET_STAY] || (pending[d][ASK_STOP] && !pending[d][ASK_RESET]));
            end
            if (link_start) begin
              target_next[d] = 1'b1;
              member_next[d] = 1'b1;
            end
            if (!clock_lost) begin
              state_next[d]  = RESETTING;
              wanted_next[d] = 1'b1;
              timer_next[d]  = 16'd0;
            end
          end

          default: begin
            state_next[d] = STOPPED;
          end
        endcase
      end

      if (link_release) begin
        member_next[d] = 1'b0;
      end
    end
  end

  // A full replay buffer drains only while ltx and lrx both run. Otherwise a
  // core stop or reset requested over DOMAIN_REQ ends with the packer's words
  // held, instead of waiting for STOP_TIMEOUT and losing them. A link reset
  // clears those words anyway and keeps its forced stop.
  assign link_stalled = !((state_next[LTX] == RUNNING) || (state_next[LTX] == STARTING))
                     || !((state_next[LRX] == RUNNING) || (state_next[LRX] == STARTING));

  // The reset request registers feed the synchronizers' asynchronous clears,
  // so they are decoded from the next state and held in flip-flops.
  always_ff @(posedge clock_apb or negedge reset_apb_n) begin
    if (!reset_apb_n) begin
      for (int d = 0; d < 3; d++) begin
        state[d]        <= STARTING;
        target_run[d]   <= 1'b1;
        reset_wanted[d] <= 1'b0;
        link_member[d]  <= 1'b0;
        timer[d]        <= 16'd0;
        pending[d]      <= 4'd0;
      end
      stop_request       <= 3'b000;
      run_request        <= 3'b111;
      keep_request       <= 1'b0;
      reset_assert       <= 3'b000;
      stop_timeout_event <= 1'b0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        state[d]        <= state_next[d];
        target_run[d]   <= target_next[d];
        reset_wanted[d] <= wanted_next[d];
        link_member[d]  <= member_next[d];
        timer[d]        <= timer_next[d];

        // Last write wins, and a zero byte leaves the pending request alone
        if (request_valid[d] && (request[4*d +: 4] != 4'd0)) begin
          pending[d] <= request[4*d +: 4];
        end else if (taken[d]) begin
          pending[d] <= 4'd0;
        end

        stop_request[d] <= (state_next[d] != RUNNING) && (state_next[d] != STARTING);
        run_request[d]  <= (state_next[d] == RUNNING) || (state_next[d] == STARTING) || (state_next[d] == STOPPING);
        reset_assert[d] <= (state_next[d] == RESETTING) || (state_next[d] == LOST);
      end
      keep_request       <= link_stalled && !member_next[CORE];
      stop_timeout_event <= timed_out[CORE] || timed_out[LTX] || timed_out[LRX];
    end
  end

  // Software view: 0 running, 1 stopping, 2 stopped, 3 resetting
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      case (state[d])
        RUNNING, STARTING: domain_state[2*d +: 2] = 2'd0;
        STOPPING, GATING:  domain_state[2*d +: 2] = 2'd1;
        STOPPED:           domain_state[2*d +: 2] = 2'd2;
        default:           domain_state[2*d +: 2] = 2'd3;
      endcase
      request_pending[d] = (pending[d] != 4'd0);
    end
  end

  // ==========================================================================
  // Reset sources
  // ==========================================================================

  // Each stoppable domain has three resets. The domain reset clears its
  // logic, the block reset adds the link's crossing registers for rst_n and
  // LINK_RESET, and the configuration reset (rst_n alone) clears the copies
  // of APB registers and the event crossings, which a link reset keeps.
  // In test mode the clears driven from APB registers are held off, so the
  // synchronizer chains are cleared by rst_n alone and can be scanned while
  // the APB registers shift.
  assign block_clear_n = rst_n && (test_mode || !link_block_reset);
  assign core_clear_n  = block_clear_n && (test_mode || !reset_assert[CORE]);
  assign ltx_clear_n   = block_clear_n && (test_mode || !reset_assert[LTX]);
  assign lrx_clear_n   = block_clear_n && (test_mode || !reset_assert[LRX]);

  // ==========================================================================
  // Core domain
  // ==========================================================================

  reset_sync_voted u_core_reset (
    .clock     (clock_core),
    .clear_n   (core_clear_n),
    .test_mode (test_mode),
    .reset_n   (reset_core_n)
  );

  reset_sync_voted u_core_block_reset (
    .clock     (clock_core),
    .clear_n   (block_clear_n),
    .test_mode (test_mode),
    .reset_n   (block_reset_core_n)
  );

  reset_sync_voted u_core_config_reset (
    .clock     (clock_core),
    .clear_n   (rst_n),
    .test_mode (test_mode),
    .reset_n   (config_reset_core_n)
  );

  sync_stage #(.WIDTH(3)) u_core_request_sync (
    .clock    (clock_core),
    .reset_n  (block_reset_core_n),
    .data_in  ({run_request[CORE], stop_request[CORE], keep_request}),
    .data_out ({core_run_sync, stop_request_core, keep_words_core})
  );

  // The run enable stays low for 3 cycles after the reset ends, while the
  // domain's synchronizer stages refill.
  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      core_settle    <= 3'b000;
      run_core       <= 1'b0;
      core_quiescent <= 1'b0;
    end else begin
      core_settle    <= {core_settle[1:0], 1'b1};
      run_core       <= core_run_sync && core_settle[2];
      core_quiescent <= stop_request_core && quiescent_core;
    end
  end

  sync_stage #(.WIDTH(3)) u_core_echo_sync (
    .clock    (clock_apb),
    .reset_n  (reset_apb_n),
    .data_in  ({run_core, core_quiescent, core_settle[2]}),
    .data_out ({run_echo[CORE], quiescent_echo[CORE], ready_echo[CORE]})
  );

  // ==========================================================================
  // Transmit domain
  // ==========================================================================

  reset_sync_voted u_ltx_reset (
    .clock     (clock_ltx),
    .clear_n   (ltx_clear_n),
    .test_mode (test_mode),
    .reset_n   (reset_ltx_n)
  );

  reset_sync_voted u_ltx_block_reset (
    .clock     (clock_ltx),
    .clear_n   (block_clear_n),
    .test_mode (test_mode),
    .reset_n   (block_reset_ltx_n)
  );

  reset_sync_voted u_ltx_config_reset (
    .clock     (clock_ltx),
    .clear_n   (rst_n),
    .test_mode (test_mode),
    .reset_n   (config_reset_ltx_n)
  );

  sync_stage #(.WIDTH(2)) u_ltx_request_sync (
    .clock    (clock_ltx),
    .reset_n  (block_reset_ltx_n),
    .data_in  ({run_request[LTX], stop_request[LTX]}),
    .data_out ({ltx_run_sync, stop_request_ltx})
  );

  always_ff @(posedge clock_ltx or negedge reset_ltx_n) begin
    if (!reset_ltx_n) begin
      ltx_settle    <= 3'b000;
      run_ltx       <= 1'b0;
      ltx_quiescent <= 1'b0;
    end else begin
      ltx_settle    <= {ltx_settle[1:0], 1'b1};
      run_ltx       <= ltx_run_sync && ltx_settle[2];
      ltx_quiescent <= stop_request_ltx && quiescent_ltx;
    end
  end

  sync_stage #(.WIDTH(3)) u_ltx_echo_sync (
    .clock    (clock_apb),
    .reset_n  (reset_apb_n),
    .data_in  ({run_ltx, ltx_quiescent, ltx_settle[2]}),
    .data_out ({run_echo[LTX], quiescent_echo[LTX], ready_echo[LTX]})
  );

  // ==========================================================================
  // Receive domain
  // ==========================================================================

  reset_sync_voted u_lrx_reset (
    .clock     (clock_lrx),
    .clear_n   (lrx_clear_n),
    .test_mode (test_mode),
    .reset_n   (reset_lrx_n)
  );

  reset_sync_voted u_lrx_block_reset (
    .clock     (clock_lrx),
    .clear_n   (block_clear_n),
    .test_mode (test_mode),
    .reset_n   (block_reset_lrx_n)
  );

  reset_sync_voted u_lrx_config_reset (
    .clock     (clock_lrx),
    .clear_n   (rst_n),
    .test_mode (test_mode),
    .reset_n   (config_reset_lrx_n)
  );

  sync_stage #(.WIDTH(2)) u_lrx_request_sync (
    .clock    (clock_lrx),
    .reset_n  (block_reset_lrx_n),
    .data_in  ({run_request[LRX], stop_request[LRX]}),
    .data_out ({lrx_run_sync, stop_request_lrx})
  );

  always_ff @(posedge clock_lrx or negedge reset_lrx_n) begin
    if (!reset_lrx_n) begin
      lrx_settle    <= 3'b000;
      run_lrx       <= 1'b0;
      lrx_quiescent <= 1'b0;
    end else begin
      lrx_settle    <= {lrx_settle[1:0], 1'b1};
      run_lrx       <= lrx_run_sync && lrx_settle[2];
      lrx_quiescent <= stop_request_lrx && quiescent_lrx;
    end
  end

  sync_stage #(.WIDTH(3)) u_lrx_echo_sync (
    .clock    (clock_apb),
    .reset_n  (reset_apb_n),
    .data_in  ({run_lrx, lrx_quiescent, lrx_settle[2]}),
    .data_out ({run_echo[LRX], quiescent_echo[LRX], ready_echo[LRX]})
  );

endmodule
