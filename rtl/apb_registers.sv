// ----------------------------------------------------------------------------
// apb_registers.sv    APB4 register file, counters and interrupt
// ----------------------------------------------------------------------------

module apb_registers (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // APB4 target. The two low address bits and the upper data bits are unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Domain controller
  output logic [2:0]  domain_request_valid,
  output logic [11:0] domain_request,
  output logic        link_reset_request,
  output logic [15:0] stop_timeout,
  input  logic [5:0]  domain_state,
  input  logic [2:0]  request_pending,
  input  logic        link_reset_active,
  input  logic        clock_lost,
  input  logic        stop_timeout_event,

  // Core domain
  input  logic        clock_core,
  input  logic        config_reset_core_n,
  input  logic        run_core,
  output logic [15:0] flush_cycles_core,
  output logic [15:0] scrub_interval_core,
  output logic        replay_inject_valid,
  output logic [7:0]  replay_inject_bit,
  input  logic        replay_scrub_corrected,
  input  logic        replay_scrub_uncorrectable,
  input  logic        unpacker_corrected,
  input  logic        unpacker_uncorrectable,

  // Transmit domain
  input  logic        clock_ltx,
  input  logic        config_reset_ltx_n,
  input  logic        run_ltx,
  output logic [15:0] replay_timeout_ltx,
  output logic        link_enable_ltx,
  output logic        tracker_tx_inject_valid,
  output logic [1:0]  tracker_tx_inject_target,
  output logic [8:0]  tracker_tx_inject_index,
  input  logic        replay_read_corrected,
  input  logic        replay_read_uncorrectable,
  input  logic        sent_disagree,
  input  logic        nak_sent,
  input  logic        resend_sent,
  input  logic        resend_timeout,
  input  logic        nak_stale,
  input  logic [9:0]  ack_base_ltx,
  input  logic [9:0]  write_pointer_ltx,

  // Receive domain
  input  logic        clock_lrx,
  input  logic        config_reset_lrx_n,
  input  logic        run_lrx,
  output logic [15:0] nak_retry_lrx,
  output logic [15:0] scrub_interval_lrx,
  output logic        reorder_inject_valid,
  output logic [7:0]  reorder_inject_bit,
  output logic        tracker_rx_inject_valid,
  output logic [1:0]  tracker_rx_inject_target,
  output logic [8:0]  tracker_rx_inject_index,
  output logic        header_inject_valid,
  output logic [4:0]  header_inject_bit,
  input  logic        link_up_lrx,
  input  logic        rx_locked_lrx,
  input  logic        partner_up_lrx,
  input  logic        crc_error,
  input  logic        header_corrected,
  input  logic        header_uncorrectable,
  input  logic        reorder_scrub_corrected,
  input  logic        reorder_scrub_uncorrectable,
  input  logic        received_disagree,
  input  logic        duplicate,
  input  logic        out_of_window,
  input  logic        nak_received,
  input  logic        nak_dropped,
  input  logic        partner_restart
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h004;
  localparam logic [11:0] ADDR_DOMAIN_REQ     = 12'h008;
  localparam logic [11:0] ADDR_DOMAIN_STATE   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_LINK_RESET     = 12'h018;
  localparam logic [11:0] ADDR_FLUSH_CYCLES   = 12'h020;
  localparam logic [11:0] ADDR_REPLAY_TIMEOUT = 12'h024;
  localparam logic [11:0] ADDR_NAK_RETRY      = 12'h028;
  localparam logic [11:0] ADDR_SCRUB_INTERVAL = 12'h02C;
  localparam logic [11:0] ADDR_STOP_TIMEOUT   = 12'h030;
  localparam logic [11:0] ADDR_INJECT         = 12'h034;
  localparam logic [11:0] ADDR_COUNTER_CLEAR  = 12'h038;
  localparam logic [11:0] ADDR_COUNTERS       = 12'h040;
  localparam logic [11:0] ADDR_OUTSTANDING    = 12'h078;
  localparam logic [11:0] ADDR_NAKS_STALE     = 12'h07C;
  localparam logic [11:0] ADDR_NAKS_DROPPED   = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5244_3201;

  localparam int COUNTERS = 16;

  // The first 14 counters lie in one block from ADDR_COUNTERS. The two NAK
  // counters follow OUTSTANDING.
  localparam int BLOCK_COUNTERS = 14;

  // Counter order from ADDR_COUNTERS, one word each
  localparam int CRC_ERRORS            = 0;
  localparam int HEADER_CORRECTED      = 1;
  localparam int HEADER_UNCORRECTABLE  = 2;
  localparam int REPLAY_CORRECTED      = 3;
  localparam int REPLAY_UNCORRECTABLE  = 4;
  localparam int REORDER_CORRECTED     = 5;
  localparam int REORDER_UNCORRECTABLE = 6;
  localparam int SENT_DISAGREE         = 7;
  localparam int RECEIVED_DISAGREE     = 8;
  localparam int DUPLICATES            = 9;
  localparam int NAKS_SENT             = 10;
  localparam int NAKS_RECEIVED         = 11;
  localparam int RESENDS               = 12;
  localparam int TIMEOUTS              = 13;
  localparam int NAKS_STALE            = 14;
  localparam int NAKS_DROPPED          = 15;

  // INJECT targets
  localparam logic [2:0] TARGET_REPLAY_ENTRY    = 3'd1;
  localparam logic [2:0] TARGET_REORDER_ENTRY   = 3'd2;
  localparam logic [2:0] TARGET_SENT_BITMAP     = 3'd3;
  localparam logic [2:0] TARGET_RECEIVED_BITMAP = 3'd4;
  localparam logic [2:0] TARGET_TX_POINTER      = 3'd5;
  localparam logic [2:0] TARGET_RX_POINTER      = 3'd6;
  localparam logic [2:0] TARGET_HEADER          = 3'd7;

  // IRQ_STATUS bits
  localparam int IRQ_PARTNER_RESTART = 0;
  localparam int IRQ_CLOCK_LOST      = 1;
  localparam int IRQ_UNCORRECTABLE   = 2;
  localparam int IRQ_STOP_TIMEOUT    = 3;

  logic [2:0]  settle;
  logic        accepting;
  logic [11:0] address;
  logic        setup;
  logic        write;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  logic [15:0] write_mask;

  logic        control_enable;
  logic        control_irq_enable;
  logic [15:0] flush_cycles;
  logic [15:0] replay_timeout;
  logic [15:0] nak_retry;
  logic [15:0] scrub_interval;
  logic [2:0]  inject_target;
  logic [7:0]  inject_index;
  logic        inject_go;
  logic [2:0]  inject_target_written;
  logic [7:0]  inject_index_written;
  logic        inject_core_load;
  logic        inject_ltx_load;
  logic        inject_lrx_load;
  logic [10:0] inject_core_request;
  logic [10:0] inject_ltx_request;
  logic [10:0] inject_lrx_request;
  logic [3:0]  irq_status;
  logic [3:0]  irq_set;
  logic        clock_lost_seen;
  logic        counter_clear;
  logic [15:0] counter   [COUNTERS];
  logic [1:0]  increment [COUNTERS];
  logic        counting;
  logic        read_clock;
  logic        counter_clock;
  logic [9:0]  outstanding_flits;
  logic        outstanding_update;
  logic [15:0] outstanding;
  logic [2:0]  status_sync;

  logic [10:0] core_inject;
  logic        core_inject_update;
  logic [10:0] ltx_inject;
  logic        ltx_inject_update;
  logic [10:0] lrx_inject;
  logic        lrx_inject_update;

  logic        crc_error_pulse;
  logic        header_corrected_pulse;
  logic        header_uncorrectable_pulse;
  logic        replay_scrub_corrected_pulse;
  logic        replay_scrub_uncorrectable_pulse;
  logic        replay_read_corrected_pulse;
  logic        replay_read_uncorrectable_pulse;
  logic        reorder_scrub_corrected_pulse;
  logic        reorder_scrub_uncorrectable_pulse;
  logic        unpacker_corrected_pulse;
  logic        unpacker_uncorrectable_pulse;
  logic        sent_disagree_pulse;
  logic        received_disagree_pulse;
  logic        duplicate_pulse;
  logic        out_of_window_pulse;
  logic        nak_sent_pulse;
  logic        nak_received_pulse;
  logic        resend_sent_pulse;
  logic        resend_timeout_pulse;
  logic        nak_stale_pulse;
  logic        nak_dropped_pulse;
  logic        partner_restart_pulse;
  logic        partner_restart_ltx;
  logic        uncorrectable_pulse;

  // ==========================================================================
  // Refusal after reset
  // ==========================================================================

  // Accesses are refused while the domain is in reset and for 3 cycles after
  // its release. An access phase is taken only while settle[2] is high.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign accepting = settle[2];

  // ==========================================================================
  // Bus decode
  // ==========================================================================

  assign address = {paddr[11:2], 2'b00};
  assign setup   = psel && !penable;
  assign write   = psel && penable && pwrite && mapped && !read_only && accepting;
  assign pready  = 1'b1;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      write_mask[8*i +: 8] = {8{pstrb[i]}};
    end
  end

  always_comb begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    read_value = 32'd0;
    case (address)
      ADDR_ID: begin
        read_only  = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_value = {30'd0, control_irq_enable, control_enable};
      end
      ADDR_DOMAIN_REQ: begin
        read_value = 32'd0;
      end
      ADDR_DOMAIN_STATE: begin
        read_only  = 1'b1;
        read_value = {19'd0, request_pending, link_reset_active, clock_lost, 2'd0, domain_state};
      end
      ADDR_STATUS: begin
        read_only  = 1'b1;
        read_value = {28'd0, irq_status[IRQ_PARTNER_RESTART], status_sync};
      end
      ADDR_IRQ_STATUS: begin
        read_value = {28'd0, irq_status};
      end
      ADDR_LINK_RESET: begin
        read_value = 32'd0;
      end
      ADDR_FLUSH_CYCLES: begin
        read_value = {16'd0, flush_cycles};
      end
      ADDR_REPLAY_TIMEOUT: begin
        read_value = {16'd0, replay_timeout};
      end
      ADDR_NAK_RETRY: begin
        read_value = {16'd0, nak_retry};
      end
      ADDR_SCRUB_INTERVAL: begin
        read_value = {16'd0, scrub_interval};
      end
      ADDR_STOP_TIMEOUT: begin
        read_value = {16'd0, stop_timeout};
      end
      ADDR_INJECT: begin
        read_value = 32'd0;
      end
      ADDR_COUNTER_CLEAR: begin
        read_value = 32'd0;
      end
      ADDR_OUTSTANDING: begin
        read_only  = 1'b1;
        read_value = {16'd0, outstanding};
      end
      ADDR_NAKS_STALE: begin
        read_only  = 1'b1;
        read_value = {16'd0, counter[NAKS_STALE]};
      end
      ADDR_NAKS_DROPPED: begin
        read_only  = 1'b1;
        read_value = {16'd0, counter[NAKS_DROPPED]};
      end
      default: begin
        mapped = 1'b0;
        for (int i = 0; i < BLOCK_COUNTERS; i++) begin
          if (address == ADDR_COUNTERS + 12'(4 * i)) begin
            mapped     = 1'b1;
            read_only  = 1'b1;
            read_value = {16'd0, counter[i]};
          end
        end
      end
    endcase
  end

  // Read data and error are taken in the setup phase, so the access phase
  // drives them from flip-flops with no wait state. The capture reads
  // settle[1], which is the value of accepting in the access phase.
  clock_gate u_gate_read (
    .clock       (clock),
    .enable      (setup),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      prdata  <= 32'd0;
      pslverr <= 1'b1;
    end else begin
      prdata  <= (pwrite || !settle[1]) ? 32'd0 : read_value;
      pslverr <= !settle[1] || !mapped || (pwrite && read_only);
    end
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control_enable     <= 1'b1;
      control_irq_enable <= 1'b0;
      flush_cycles       <= 16'd64;
      replay_timeout     <= 16'd2048;
      nak_retry          <= 16'd1024;
      scrub_interval     <= 16'd256;
      stop_timeout       <= 16'd1024;
      inject_target      <= 3'd0;
      inject_index       <= 8'd0;
    end else if (write) begin
      case (address)
        ADDR_CONTROL: begin
          if (pstrb[0]) begin
            control_enable     <= pwdata[0];
            control_irq_enable <= pwdata[1];
          end
        end
        ADDR_FLUSH_CYCLES: begin
          flush_cycles <= (flush_cycles & ~write_mask) | (pwdata[15:0] & write_mask);
        end
        ADDR_REPLAY_TIMEOUT: begin
          replay_timeout <= (replay_timeout & ~write_mask) | (pwdata[15:0] & write_mask);
        end
        ADDR_NAK_RETRY: begin
          nak_retry <= (nak_retry & ~write_mask) | (pwdata[15:0] & write_mask);
        end
        ADDR_SCRUB_INTERVAL: begin
          scrub_interval <= (scrub_interval & ~write_mask) | (pwdata[15:0] & write_mask);
        end
        ADDR_STOP_TIMEOUT: begin
          stop_timeout <= (stop_timeout & ~write_mask) | (pwdata[15:0] & write_mask);
        end
        ADDR_INJECT: begin
          if (pstrb[0]) begin
            inject_target <= pwdata[2:0];
          end
          if (pstrb[1]) begin
            inject_index <= pwdata[15:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Write strobes of the request registers
  assign inject_target_written = pstrb[0] ? pwdata[2:0] : inject_target;
  assign inject_index_written  = pstrb[1] ? pwdata[15:8] : inject_index;

  assign inject_go          = write && (address == ADDR_INJECT) && pstrb[2] && pwdata[16];
  assign link_reset_request = write && (address == ADDR_LINK_RESET) && pstrb[0] && pwdata[0];
  assign counter_clear      = write && (address == ADDR_COUNTER_CLEAR) && pstrb[0] && pwdata[0];
  assign domain_request     = {pwdata[19:16], pwdata[11:8], pwdata[3:0]};

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      domain_request_valid[d] = write && (address == ADDR_DOMAIN_REQ) && pstrb[d];
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  // An uncorrectable header is only counted, because the partner resends
  // the flit.
  assign uncorrectable_pulse = replay_scrub_uncorrectable_pulse || replay_read_uncorrectable_pulse || reorder_scrub_uncorrectable_pulse || unpacker_uncorrectable_pulse;

  assign irq_set[IRQ_PARTNER_RESTART] = partner_restart_pulse;
  assign irq_set[IRQ_CLOCK_LOST]      = clock_lost && !clock_lost_seen;
  assign irq_set[IRQ_UNCORRECTABLE]   = uncorrectable_pulse;
  assign irq_set[IRQ_STOP_TIMEOUT]    = stop_timeout_event;

  // A bit set by hardware in the cycle of a write-one-to-clear stays set.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_status      <= 4'd0;
      clock_lost_seen <= 1'b0;
      irq             <= 1'b0;
    end else begin
      clock_lost_seen <= clock_lost;
      if (write && (address == ADDR_IRQ_STATUS) && pstrb[0]) begin
        irq_status <= (irq_status & ~pwdata[3:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= control_irq_enable && (irq_status != 4'd0);
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  assign increment[CRC_ERRORS]            = {1'b0, crc_error_pulse};
  assign increment[HEADER_CORRECTED]      = {1'b0, header_corrected_pulse};
  assign increment[HEADER_UNCORRECTABLE]  = {1'b0, header_uncorrectable_pulse};
  assign increment[REPLAY_CORRECTED]      = 2'(replay_scrub_corrected_pulse) + 2'(replay_read_corrected_pulse);
  assign increment[REPLAY_UNCORRECTABLE]  = 2'(replay_scrub_uncorrectable_pulse) + 2'(replay_read_uncorrectable_pulse);
  assign increment[REORDER_CORRECTED]     = 2'(reorder_scrub_corrected_pulse) + 2'(unpacker_corrected_pulse);
  assign increment[REORDER_UNCORRECTABLE] = 2'(reorder_scrub_uncorrectable_pulse) + 2'(unpacker_uncorrectable_pulse);
  assign increment[SENT_DISAGREE]         = {1'b0, sent_disagree_pulse};
  assign increment[RECEIVED_DISAGREE]     = {1'b0, received_disagree_pulse};
  assign increment[DUPLICATES]            = 2'(duplicate_pulse) + 2'(out_of_window_pulse);
  assign increment[NAKS_SENT]             = {1'b0, nak_sent_pulse};
  assign increment[NAKS_RECEIVED]         = {1'b0, nak_received_pulse};
  assign increment[RESENDS]               = {1'b0, resend_sent_pulse};
  assign increment[TIMEOUTS]              = {1'b0, resend_timeout_pulse};
  assign increment[NAKS_STALE]            = {1'b0, nak_stale_pulse};
  assign increment[NAKS_DROPPED]          = {1'b0, nak_dropped_pulse};

  // The counters are clocked only in cycles with an event or a clear.
  always_comb begin
    counting = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      counting = counting | (increment[i] != 2'd0);
    end
  end

  clock_gate u_gate_counters (
    .clock       (clock),
    .enable      (counter_clear | counting),
    .test_enable (test_enable),
    .gated_clock (counter_clock)
  );

  // Saturating counts. A clear in the cycle of an event drops that event.
  always_ff @(posedge counter_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear) begin
          counter[i] <= 16'd0;
        end else if ({1'b0, counter[i]} + 17'(increment[i]) > 17'h0FFFF) begin
          counter[i] <= 16'hFFFF;
        end else begin
          counter[i] <= counter[i] + 16'(increment[i]);
        end
      end
    end
  end

  // ==========================================================================
  // Event crossings
  // ==========================================================================

  // Events count only in cycles where their domain runs, because a stopped
  // unit holds its last output.
  event_sync #(.SPACING(4)) u_replay_scrub_corrected_sync (
    .source_clock   (clock_core),
    .source_reset_n (config_reset_core_n),
    .event_pulse    (replay_scrub_corrected && run_core),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (replay_scrub_corrected_pulse)
  );

  event_sync #(.SPACING(4)) u_replay_scrub_uncorrectable_sync (
    .source_clock   (clock_core),
    .source_reset_n (config_reset_core_n),
    .event_pulse    (replay_scrub_uncorrectable && run_core),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (replay_scrub_uncorrectable_pulse)
  );

  event_sync #(.SPACING(4)) u_unpacker_corrected_sync (
    .source_clock   (clock_core),
    .source_reset_n (config_reset_core_n),
    .event_pulse    (unpacker_corrected && run_core),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (unpacker_corrected_pulse)
  );

  event_sync #(.SPACING(4)) u_unpacker_uncorrectable_sync (
    .source_clock   (clock_core),
    .source_reset_n (config_reset_core_n),
    .event_pulse    (unpacker_uncorrectable && run_core),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (unpacker_uncorrectable_pulse)
  );

  event_sync #(.SPACING(3)) u_replay_read_corrected_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .event_pulse    (replay_read_corrected && run_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (replay_read_corrected_pulse)
  );

  event_sync #(.SPACING(3)) u_replay_read_uncorrectable_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .event_pulse    (replay_read_uncorrectable && run_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (replay_read_uncorrectable_pulse)
  );

  event_sync #(.SPACING(3)) u_sent_disagree_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .event_pulse    (sent_disagree && run_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (sent_disagree_pulse)
  );

  event_sync #(.SPACING(3)) u_nak_sent_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .event_pulse    (nak_sent && run_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (nak_sent_pulse)
  );

  event_sync #(.SPACING(3)) u_resend_sent_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .event_pulse    (resend_sent && run_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (resend_sent_pulse)
  );

  event_sync #(.SPACING(3)) u_resend_timeout_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .event_pulse    (resend_timeout && run_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (resend_timeout_pulse)
  );

  event_sync #(.SPACING(3)) u_nak_stale_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .event_pulse    (nak_stale && run_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (nak_stale_pulse)
  );

  event_sync #(.SPACING(3)) u_crc_error_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (crc_error && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (crc_error_pulse)
  );

  event_sync #(.SPACING(3)) u_header_corrected_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (header_corrected && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (header_corrected_pulse)
  );

  event_sync #(.SPACING(3)) u_header_uncorrectable_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (header_uncorrectable && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (header_uncorrectable_pulse)
  );

  event_sync #(.SPACING(3)) u_reorder_scrub_corrected_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (reorder_scrub_corrected && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (reorder_scrub_corrected_pulse)
  );

  event_sync #(.SPACING(3)) u_reorder_scrub_uncorrectable_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (reorder_scrub_uncorrectable && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (reorder_scrub_uncorrectable_pulse)
  );

  event_sync #(.SPACING(3)) u_received_disagree_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (received_disagree && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (received_disagree_pulse)
  );

  event_sync #(.SPACING(3)) u_duplicate_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (duplicate && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (duplicate_pulse)
  );

  event_sync #(.SPACING(3)) u_out_of_window_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (out_of_window && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (out_of_window_pulse)
  );

  event_sync #(.SPACING(3)) u_nak_received_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (nak_received && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (nak_received_pulse)
  );

  event_sync #(.SPACING(3)) u_nak_dropped_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (nak_dropped && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (nak_dropped_pulse)
  );

  event_sync #(.SPACING(3)) u_partner_restart_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (partner_restart && run_lrx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_pulse     (partner_restart_pulse)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  sync_stage #(.WIDTH(3)) u_status_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  ({partner_up_lrx, rx_locked_lrx, link_up_lrx}),
    .data_out (status_sync)
  );

  // Flits lost at a partner restart, captured in the transmit domain as the
  // flits written to the replay buffer and not acknowledged, and summed over
  // the detections since rst_n
  event_sync #(.SPACING(2)) u_partner_restart_ltx_sync (
    .source_clock   (clock_lrx),
    .source_reset_n (config_reset_lrx_n),
    .event_pulse    (partner_restart && run_lrx),
    .dest_clock     (clock_ltx),
    .dest_reset_n   (config_reset_ltx_n),
    .dest_pulse     (partner_restart_ltx)
  );

  config_sync #(
    .WIDTH       (10),
    .RESET_VALUE (10'd0),
    .CONTINUOUS  (1'b0)
  ) u_outstanding_sync (
    .source_clock   (clock_ltx),
    .source_reset_n (config_reset_ltx_n),
    .source_data    (write_pointer_ltx - ack_base_ltx),
    .source_load    (partner_restart_ltx),
    .dest_clock     (clock),
    .dest_reset_n   (reset_n),
    .dest_enable    (1'b1),
    .dest_data      (outstanding_flits),
    .dest_update    (outstanding_update)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= 16'd0;
    end else if (outstanding_update) begin
      if ({1'b0, outstanding} + 17'(outstanding_flits) > 17'h0FFFF) begin
        outstanding <= 16'hFFFF;
      end else begin
        outstanding <= outstanding + 16'(outstanding_flits);
      end
    end
  end

  // ==========================================================================
  // Configuration crossings
  // ==========================================================================

  // Configuration is sent again after every acknowledge, so each domain's
  // copy follows the APB register within one handshake.
  // verilator lint_off PINCONNECTEMPTY
  config_sync #(
    .WIDTH       (32),
    .RESET_VALUE ({16'd64, 16'd256}),
    .CONTINUOUS  (1'b1)
  ) u_core_config_sync (
    .source_clock   (clock),
    .source_reset_n (reset_n),
    .source_data    ({flush_cycles, scrub_interval}),
    .source_load    (1'b0),
    .dest_clock     (clock_core),
    .dest_reset_n   (config_reset_core_n),
    .dest_enable    (1'b1),
    .dest_data      ({flush_cycles_core, scrub_interval_core}),
    .dest_update    ()
  );

  config_sync #(
    .WIDTH       (17),
    .RESET_VALUE ({16'd2048, 1'b1}),
    .CONTINUOUS  (1'b1)
  ) u_ltx_config_sync (
    .source_clock   (clock),
    .source_reset_n (reset_n),
    .source_data    ({replay_timeout, control_enable}),
    .source_load    (1'b0),
    .dest_clock     (clock_ltx),
    .dest_reset_n   (config_reset_ltx_n),
    .dest_enable    (1'b1),
    .dest_data      ({replay_timeout_ltx, link_enable_ltx}),
    .dest_update    ()
  );

  config_sync #(
    .WIDTH       (32),
    .RESET_VALUE ({16'd1024, 16'd256}),
    .CONTINUOUS  (1'b1)
  ) u_lrx_config_sync (
    .source_clock   (clock),
    .source_reset_n (reset_n),
    .source_data    ({nak_retry, scrub_interval}),
    .source_load    (1'b0),
    .dest_clock     (clock_lrx),
    .dest_reset_n   (config_reset_lrx_n),
    .dest_enable    (1'b1),
    .dest_data      ({nak_retry_lrx, scrub_interval_lrx}),
    .dest_update    ()
  );

  // verilator lint_on PINCONNECTEMPTY

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // One request per INJECT write with go set, held per target domain so that
  // a later write for another domain leaves it alone
  assign inject_core_load = inject_go && (inject_target_written == TARGET_REPLAY_ENTRY);
  assign inject_ltx_load  = inject_go && ((inject_target_written == TARGET_SENT_BITMAP) || (inject_target_written == TARGET_TX_POINTER));
  assign inject_lrx_load  = inject_go && ((inject_target_written == TARGET_REORDER_ENTRY) || (inject_target_written == TARGET_RECEIVED_BITMAP) || (inject_target_written == TARGET_RX_POINTER) || (inject_target_written == TARGET_HEADER));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      inject_core_request <= 11'd0;
      inject_ltx_request  <= 11'd0;
      inject_lrx_request  <= 11'd0;
    end else begin
      if (inject_core_load) begin
        inject_core_request <= {inject_target_written, inject_index_written};
      end
      if (inject_ltx_load) begin
        inject_ltx_request <= {inject_target_written, inject_index_written};
      end
      if (inject_lrx_load) begin
        inject_lrx_request <= {inject_target_written, inject_index_written};
      end
    end
  end

  config_sync #(
    .WIDTH       (11),
    .RESET_VALUE (11'd0),
    .CONTINUOUS  (1'b0)
  ) u_core_inject_sync (
    .source_clock   (clock),
    .source_reset_n (reset_n),
    .source_data    (inject_core_request),
    .source_load    (inject_core_load),
    .dest_clock     (clock_core),
    .dest_reset_n   (config_reset_core_n),
    .dest_enable    (run_core),
    .dest_data      (core_inject),
    .dest_update    (core_inject_update)
  );

  config_sync #(
    .WIDTH       (11),
    .RESET_VALUE (11'd0),
    .CONTINUOUS  (1'b0)
  ) u_ltx_inject_sync (
    .source_clock   (clock),
    .source_reset_n (reset_n),
    .source_data    (inject_ltx_request),
    .source_load    (inject_ltx_load),
    .dest_clock     (clock_ltx),
    .dest_reset_n   (config_reset_ltx_n),
    .dest_enable    (run_ltx),
    .dest_data      (ltx_inject),
    .dest_update    (ltx_inject_update)
  );

  config_sync #(
    .WIDTH       (11),
    .RESET_VALUE (11'd0),
    .CONTINUOUS  (1'b0)
  ) u_lrx_inject_sync (
    .source_clock   (clock),
    .source_reset_n (reset_n),
    .source_data    (inject_lrx_request),
    .source_load    (inject_lrx_load),
    .dest_clock     (clock_lrx),
    .dest_reset_n   (config_reset_lrx_n),
    .dest_enable    (run_lrx),
    .dest_data      (lrx_inject),
    .dest_update    (lrx_inject_update)
  );

  // Pointer targets take the bit from index[3:0] and the pointer from
  // index[4]: the first (ack_base, head) or the second (next_new, highest_seen).
  assign replay_inject_valid = core_inject_update && (core_inject[10:8] == TARGET_REPLAY_ENTRY);
  assign replay_inject_bit   = core_inject[7:0];

  assign tracker_tx_inject_valid  = ltx_inject_update && ((ltx_inject[10:8] == TARGET_SENT_BITMAP) || (ltx_inject[10:8] == TARGET_TX_POINTER));
  assign tracker_tx_inject_target = (ltx_inject[10:8] == TARGET_SENT_BITMAP) ? 2'd0 : (ltx_inject[4] ? 2'd2 : 2'd1);
  assign tracker_tx_inject_index  = (ltx_inject[10:8] == TARGET_SENT_BITMAP) ? {1'b0, ltx_inject[7:0]} : {5'd0, ltx_inject[3:0]};

  assign reorder_inject_valid = lrx_inject_update && (lrx_inject[10:8] == TARGET_REORDER_ENTRY);
  assign reorder_inject_bit   = lrx_inject[7:0];

  assign tracker_rx_inject_valid  = lrx_inject_update && ((lrx_inject[10:8] == TARGET_RECEIVED_BITMAP) || (lrx_inject[10:8] == TARGET_RX_POINTER));
  assign tracker_rx_inject_target = (lrx_inject[10:8] == TARGET_RECEIVED_BITMAP) ? 2'd0 : (lrx_inject[4] ? 2'd2 : 2'd1);
  assign tracker_rx_inject_index  = (lrx_inject[10:8] == TARGET_RECEIVED_BITMAP) ? {1'b0, lrx_inject[7:0]} : {5'd0, lrx_inject[3:0]};

  assign header_inject_valid = lrx_inject_update && (lrx_inject[10:8] == TARGET_HEADER);
  assign header_inject_bit   = lrx_inject[4:0];

endmodule
