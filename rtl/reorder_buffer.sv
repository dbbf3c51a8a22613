// ----------------------------------------------------------------------------
// reorder_buffer.sv    Reorder buffer with scrubber and acknowledgment relay
// ----------------------------------------------------------------------------

module reorder_buffer
  import riverton_pkg::WINDOW;
  import riverton_pkg::SEQ_WIDTH;
  import riverton_pkg::ENTRY_WIDTH;
  import riverton_pkg::PAYLOAD_WIDTH;
  import riverton_pkg::ENTRY_BITS;
(
  input  logic                     test_enable,

  input  logic                     clock_lrx,
  input  logic                     run_lrx,
  input  logic                     reset_lrx_n,
  input  logic                     block_reset_lrx_n,
  input  logic                     refresh_lrx,
  output logic                     quiescent_lrx,

  input  logic                     write_valid,
  input  logic [SEQ_WIDTH-1:0]     write_seq,
  input  logic [PAYLOAD_WIDTH-1:0] write_payload,
  input  logic [2:0]               write_words,

  input  logic [SEQ_WIDTH-1:0]     head_target,
  output logic [SEQ_WIDTH-1:0]     head_pointer_lrx,
  output logic [SEQ_WIDTH-1:0]     release_pointer_lrx,

  input  logic [15:0]              scrub_interval,
  input  logic                     inject_valid,
  input  logic [7:0]               inject_bit,
  output logic                     scrub_corrected,
  output logic                     scrub_uncorrectable,
  input  logic                     clock_lost,

  input  logic                     clock_core,
  input  logic                     run_core,
  input  logic                     reset_core_n,
  input  logic                     block_reset_core_n,
  input  logic                     refresh_core,
  output logic                     quiescent_core,

  output logic [SEQ_WIDTH-1:0]     head_pointer_core,
  input  logic                     read_valid,
  output logic                     read_ready,
  input  logic [SEQ_WIDTH-1:0]     read_seq,
  output logic                     read_data_valid,
  output logic [PAYLOAD_WIDTH-1:0] read_payload,
  output logic [2:0]               read_words,
  output logic                     read_corrected,
  output logic                     read_uncorrectable,
  output logic                     read_tag_mismatch,

  input  logic [SEQ_WIDTH-1:0]     release_target,
  output logic [SEQ_WIDTH-1:0]     release_pointer_core,
  output logic [3*SEQ_WIDTH-1:0]   ack_gray
);

  localparam int BANKS         = 5;
  localparam int HALF_WIDTH    = PAYLOAD_WIDTH / 2;
  localparam int HALF_CODE     = 72;
  localparam int CONTROL_WIDTH = 11;
  localparam int CONTROL_CODE  = 16;
  localparam int ACK_LIMIT     = 512 - WINDOW;

  typedef enum logic [2:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_ACCESS,
    SCRUB_CAPTURE,
    SCRUB_CHECK,
    SCRUB_LOCK,
    SCRUB_WRITE,
    SCRUB_RELEASE
  } scrub_state_t;

  // lrx side
  logic                     write_clock;
  logic                     stage_clock;
  logic                     scrub_clock;
  logic                     interval_clock;
  logic [1:0]               lrx_start_count;
  logic                     lrx_started;
  logic [3*SEQ_WIDTH-1:0]   head_gray;
  logic [3*SEQ_WIDTH-1:0]   release_gray;
  logic [SEQ_WIDTH-1:0]     head_sender_target;
  logic                     write_fire;
  logic [SEQ_WIDTH-1:0]     write_offset;
  logic                     inject_armed;
  logic [7:0]               inject_index;

  scrub_state_t             scrub_state;
  logic [15:0]              scrub_elapsed;
  logic                     scrub_due;
  logic [SEQ_WIDTH-1:0]     scrub_seq;
  logic [SEQ_WIDTH-1:0]     scrub_above_release;
  logic [SEQ_WIDTH-1:0]     scrub_below_head;
  logic                     scrub_live;
  logic                     scrub_inside;
  logic                     scrub_settled;
  logic                     scrub_passed;
  logic                     scrub_cancel;
  logic                     cancel_now;
  logic                     scrub_request;
  logic                     scrub_grant;
  logic                     scrub_read_fire;
  logic                     writeback_fire;
  logic                     scrub_found_corrected;
  logic                     scrub_found_uncorrectable;

  logic                     stage_load;
  logic                     stage_select;
  logic                     stage_write;
  logic                     stage_capture;
  logic [ENTRY_WIDTH-1:0]   stage_address;
  logic [PAYLOAD_WIDTH-1:0] stage_payload;
  logic [CONTROL_WIDTH-1:0] stage_control;
  logic                     stage_inject;
  logic [7:0]               stage_inject_index;
  logic [ENTRY_BITS-1:0]    encoded_entry;
  logic [ENTRY_BITS-1:0]    write_entry;
  logic [ENTRY_BITS-1:0]    read_entry0;

  logic [PAYLOAD_WIDTH-1:0] scrub_payload;
  logic [CONTROL_WIDTH-1:0] scrub_control;
  logic [2:0]               scrub_fixed;
  logic [2:0]               scrub_bad;

  // Core side
  logic                     read_clock;
  logic [1:0]               core_start_count;
  logic                     core_started;
  logic [SEQ_WIDTH-1:0]     release_sender_target;
  logic                     release_hold;
  logic [SEQ_WIDTH-1:0]     read_offset;
  logic [SEQ_WIDTH-1:0]     head_distance;
  logic [SEQ_WIDTH-1:0]     relay_distance;
  logic [SEQ_WIDTH-1:0]     relay_head;
  logic [SEQ_WIDTH-1:0]     relay_cap;
  logic [SEQ_WIDTH-1:0]     ack_target;
  logic [SEQ_WIDTH-1:0]     ack_value;
  logic                     lost;
  logic                     lock_request;
  logic                     lock_grant;
  logic                     read_fire;
  logic                     read_stage1;
  logic                     read_stage2;
  logic [SEQ_WIDTH-1:0]     read_seq1;
  logic [SEQ_WIDTH-1:0]     read_seq2;
  logic [ENTRY_BITS-1:0]    read_entry1;
  logic [CONTROL_WIDTH-1:0] read_control;
  logic [2:0]               read_fixed;
  logic [2:0]               read_bad;

  // ==========================================================================
  // lrx side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Injection requests are taken while the domain is stopped as well.
  clock_gate u_gate_write (
    .clock       (clock_lrx),
    .enable      (write_fire | inject_valid | (run_lrx & !lrx_started)),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // A loaded stage is always emptied and its read captured, so an access
  // once taken completes even if the domain stops meanwhile.
  clock_gate u_gate_stage (
    .clock       (clock_lrx),
    .enable      (stage_load | stage_select | stage_capture),
    .test_enable (test_enable),
    .gated_clock (stage_clock)
  );

  // The interval counter has its own gate, so the scrubber's registers are
  // clocked only from the cycle that a scrub falls due until it is done.
  clock_gate u_gate_interval (
    .clock       (clock_lrx),
    .enable      (run_lrx & (scrub_interval != 16'd0) & (scrub_state == SCRUB_IDLE)),
    .test_enable (test_enable),
    .gated_clock (interval_clock)
  );

  clock_gate u_gate_scrub (
    .clock       (clock_lrx),
    .enable      (run_lrx & (scrub_due | (scrub_state != SCRUB_IDLE))),
    .test_enable (test_enable),
    .gated_clock (scrub_clock)
  );

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  assign lrx_started        = (lrx_start_count == 2'd3);
  assign head_sender_target = lrx_started ? head_target : head_pointer_lrx;

  gray_pointer_send #(
    .WIDTH (SEQ_WIDTH)
  ) u_head_sender (
    .clock         (clock_lrx),
    .test_enable   (test_enable),
    .block_reset_n (block_reset_lrx_n),
    .scrub_tick    (refresh_lrx),
    .target        (head_sender_target),
    .load          (1'b0),
    .hold          (1'b0),
    .value         (head_pointer_lrx),
    .gray          (head_gray)
  );

  gray_pointer_receive #(
    .WIDTH (SEQ_WIDTH)
  ) u_release_receiver (
    .clock         (clock_lrx),
    .block_reset_n (block_reset_lrx_n),
    .gray          (release_gray),
    .value         (release_pointer_lrx)
  );

  assign write_fire = run_lrx & write_valid;

  always_ff @(posedge write_clock or negedge reset_lrx_n) begin
    if (!reset_lrx_n) begin
      lrx_start_count <= 2'd0;
      inject_armed    <= 1'b0;
      inject_index    <= 8'd0;
    end
    else begin
      if (run_lrx & !lrx_started) begin
        lrx_start_count <= lrx_start_count + 2'd1;
      end

      if (inject_valid) begin
        inject_armed <= 1'b1;
        inject_index <= inject_bit;
      end
      else if (write_fire) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port 0 stage
  // --------------------------------------------------------------------------

  // Port 0 inputs are registered, which leaves the received write and the
  // scrub write-back a whole cycle each before the encoder and the macro. A
  // received write has the port before any scrub access.
  assign stage_load = write_fire | scrub_read_fire | writeback_fire;

  // An lrx reset drops a pending access. A received write is then lost
  // before the head could publish it, and a write-back is lost with its lock.
  always_ff @(posedge stage_clock or negedge reset_lrx_n) begin
    if (!reset_lrx_n) begin
      stage_select  <= 1'b0;
      stage_write   <= 1'b0;
      stage_capture <= 1'b0;
      stage_inject  <= 1'b0;
    end
    else begin
      stage_select  <= stage_load;
      stage_write   <= write_fire | writeback_fire;
      stage_capture <= stage_select & !stage_write;
      stage_inject  <= write_fire & inject_armed;
    end
  end

  always_ff @(posedge stage_clock) begin
    if (write_fire) begin
      stage_address <= write_seq[ENTRY_WIDTH-1:0];
      stage_payload <= write_payload;
      stage_control <= {write_seq[SEQ_WIDTH-1:1], write_words[1:0] - 2'd1};
    end
    else begin
      stage_address <= scrub_seq[ENTRY_WIDTH-1:0];
      stage_payload <= scrub_payload;
      stage_control <= scrub_control;
    end
    stage_inject_index <= inject_index;
  end

  // --------------------------------------------------------------------------
  // Entry encoding
  // --------------------------------------------------------------------------

  secded_encoder #(
    .DATA_WIDTH (HALF_WIDTH),
    .CODE_WIDTH (HALF_CODE)
  ) u_encoder_low (
    .data (stage_payload[HALF_WIDTH-1:0]),
    .code (encoded_entry[HALF_CODE-1:0])
  );

  secded_encoder #(
    .DATA_WIDTH (HALF_WIDTH),
    .CODE_WIDTH (HALF_CODE)
  ) u_encoder_high (
    .data (stage_payload[PAYLOAD_WIDTH-1:HALF_WIDTH]),
    .code (encoded_entry[2*HALF_CODE-1:HALF_CODE])
  );

  secded_encoder #(
    .DATA_WIDTH (CONTROL_WIDTH),
    .CODE_WIDTH (CONTROL_CODE)
  ) u_encoder_control (
    .data (stage_control),
    .code (encoded_entry[ENTRY_BITS-1:2*HALF_CODE])
  );

  assign write_entry = encoded_entry ^ (stage_inject ? (ENTRY_BITS'(1) << stage_inject_index) : '0);

  // --------------------------------------------------------------------------
  // Scrub read check
  // --------------------------------------------------------------------------

  secded_decoder #(
    .DATA_WIDTH (HALF_WIDTH),
    .CODE_WIDTH (HALF_CODE)
  ) u_scrub_decoder_low (
    .code          (read_entry0[HALF_CODE-1:0]),
    .data          (scrub_payload[HALF_WIDTH-1:0]),
    .corrected     (scrub_fixed[0]),
    .uncorrectable (scrub_bad[0])
  );

  secded_decoder #(
    .DATA_WIDTH (HALF_WIDTH),
    .CODE_WIDTH (HALF_CODE)
  ) u_scrub_decoder_high (
    .code          (read_entry0[2*HALF_CODE-1:HALF_CODE]),
    .data          (scrub_payload[PAYLOAD_WIDTH-1:HALF_WIDTH]),
    .corrected     (scrub_fixed[1]),
    .uncorrectable (scrub_bad[1])
  );

  secded_decoder #(
    .DATA_WIDTH (CONTROL_WIDTH),
    .CODE_WIDTH (CONTROL_CODE)
  ) u_scrub_decoder_control (
    .code          (read_entry0[ENTRY_BITS-1:2*HALF_CODE]),
    .data          (scrub_control),
    .corrected     (scrub_fixed[2]),
    .uncorrectable (scrub_bad[2])
  );

  // A tag that does not match the scrubbed sequence counts as uncorrectable.
  assign scrub_found_uncorrectable = (scrub_bad != 3'd0) | (scrub_control[CONTROL_WIDTH-1:2] != scrub_seq[SEQ_WIDTH-1:1]);
  assign scrub_found_corrected     = (scrub_fixed != 3'd0) & !scrub_found_uncorrectable;

  // --------------------------------------------------------------------------
  // Scrubber
  // --------------------------------------------------------------------------

  // Live entries are those below the published head and not yet released,
  // at most 512 of them. The scrubbed sequence is inside that range when it
  // lies less than 512 above the release pointer and 1 to 512 below the head.
  assign scrub_live          = (head_pointer_lrx != release_pointer_lrx);
  assign scrub_above_release = scrub_seq - release_pointer_lrx;
  assign scrub_below_head    = head_pointer_lrx - scrub_seq;
  assign scrub_due           = (scrub_interval != 16'd0) & (scrub_elapsed >= scrub_interval) & scrub_settled;

  // The range test is registered, so a sequence is chosen only from the
  // second idle cycle on, when the test has seen the current sequence. Both
  // registers run on the root clock to stay current while the gate is shut.
  always_ff @(posedge clock_lrx or negedge reset_lrx_n) begin
    if (!reset_lrx_n) begin
      scrub_inside  <= 1'b0;
      scrub_settled <= 1'b0;
    end
    else begin
      scrub_inside  <= !scrub_above_release[SEQ_WIDTH-1] & (scrub_below_head != '0) & (!scrub_below_head[SEQ_WIDTH-1] | (scrub_below_head == SEQ_WIDTH'(512)));
      scrub_settled <= (scrub_state == SCRUB_IDLE);
    end
  end

  // The release pointer moves one step per cycle, so it leaves the scrubbed
  // entry behind through the following sequence. The write-back is dropped
  // once port 0 has rewritten the entry or the release pointer has passed
  // it, so it never restores a stale payload.
  assign scrub_passed = (release_pointer_lrx == scrub_seq + SEQ_WIDTH'(1));
  assign cancel_now   = scrub_cancel | (write_fire & (write_seq[ENTRY_WIDTH-1:0] == scrub_seq[ENTRY_WIDTH-1:0])) | scrub_passed;

  assign scrub_read_fire = run_lrx & (scrub_state == SCRUB_READ) & !write_fire;
  assign writeback_fire  = run_lrx & (scrub_state == SCRUB_WRITE) & !write_fire & scrub_grant & !cancel_now;

  sync_stage #(
    .WIDTH (1)
  ) u_grant_sync (
    .clock    (clock_lrx),
    .reset_n  (block_reset_lrx_n),
    .data_in  (lock_grant),
    .data_out (scrub_grant)
  );

  // Interval counter
  // The counter holds the idle cycles counted plus one and is compared with
  // the interval itself, which keeps a decrement out of the path to the scrub
  // clock gate.
  always_ff @(posedge interval_clock or negedge reset_lrx_n) begin
    if (!reset_lrx_n) begin
      scrub_elapsed <= 16'd1;
    end
    else if (scrub_due) begin
      scrub_elapsed <= 16'd1;
    end
    else begin
      scrub_elapsed <= scrub_elapsed + 16'd1;
    end
  end

  // The request is cleared by the lrx reset, which is held while clk_lrx is
  // lost, so a write-back that was waiting is dropped with it. It is held
  // for one cycle after the write-back leaves the stage.
  always_ff @(posedge scrub_clock or negedge reset_lrx_n) begin
    if (!reset_lrx_n) begin
      scrub_state   <= SCRUB_IDLE;
      scrub_seq     <= '0;
      scrub_cancel  <= 1'b0;
      scrub_request <= 1'b0;
    end
    else begin
      case (scrub_state)
        SCRUB_IDLE: begin
          scrub_cancel <= 1'b0;
          if (scrub_due) begin
            if (scrub_live) begin
              scrub_state <= SCRUB_READ;
              if (!scrub_inside) begin
                scrub_seq <= release_pointer_lrx;
              end
              else begin
                scrub_cancel <= scrub_passed;
              end
            end
          end
        end

        SCRUB_READ: begin
          scrub_cancel <= cancel_now;
          if (scrub_read_fire) begin
            scrub_state <= SCRUB_ACCESS;
          end
        end

        SCRUB_ACCESS: begin
          scrub_cancel <= cancel_now;
          scrub_state  <= SCRUB_CAPTURE;
        end

        SCRUB_CAPTURE: begin
          scrub_cancel <= cancel_now;
          scrub_state  <= SCRUB_CHECK;
        end

        SCRUB_CHECK: begin
          scrub_cancel <= cancel_now;
          if (!cancel_now & scrub_found_corrected) begin
            scrub_state   <= SCRUB_LOCK;
            scrub_request <= 1'b1;
          end
          else begin
            scrub_state <= SCRUB_IDLE;
            scrub_seq   <= scrub_seq + SEQ_WIDTH'(1);
          end
        end

        SCRUB_LOCK: begin
          scrub_cancel <= cancel_now;
          if (cancel_now) begin
            scrub_state <= SCRUB_RELEASE;
          end
          else if (scrub_grant) begin
            scrub_state <= SCRUB_WRITE;
          end
        end

        SCRUB_WRITE: begin
          scrub_cancel <= cancel_now;
          if (cancel_now | !scrub_grant | writeback_fire) begin
            scrub_state <= SCRUB_RELEASE;
          end
        end

        SCRUB_RELEASE: begin
          scrub_request <= 1'b0;
          if (!scrub_request & !scrub_grant) begin
            scrub_state <= SCRUB_IDLE;
            scrub_seq   <= scrub_seq + SEQ_WIDTH'(1);
          end
        end
      endcase
    end
  end

  // Event pulses run on the root clock so that a stop never holds one high.
  always_ff @(posedge clock_lrx or negedge reset_lrx_n) begin
    if (!reset_lrx_n) begin
      scrub_corrected     <= 1'b0;
      scrub_uncorrectable <= 1'b0;
    end
    else begin
      scrub_corrected     <= run_lrx & (scrub_state == SCRUB_CHECK) & !cancel_now & scrub_found_corrected;
      scrub_uncorrectable <= run_lrx & (scrub_state == SCRUB_CHECK) & !cancel_now & scrub_found_uncorrectable;
    end
  end

  // A scrub lock or write-back in progress holds quiescent low. Waiting for
  // the grant to fall after it does not.
  assign quiescent_lrx = ((scrub_state == SCRUB_IDLE) | ((scrub_state == SCRUB_RELEASE) & !scrub_request)) & !stage_select & !stage_capture & (head_sender_target == head_pointer_lrx);

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar index = 0; index < BANKS; index++) begin : bank
    sram_512x32 u_sram (
      .test_enable (test_enable),
      .clock0      (clock_lrx),
      .select0     (stage_select),
      .write0      (stage_write),
      .address0    (stage_address),
      .write_data0 (write_entry[32*index +: 32]),
      .capture0    (stage_capture),
      .read_data0  (read_entry0[32*index +: 32]),
      .clock1      (clock_core),
      .select1     (read_fire),
      .address1    (read_seq[ENTRY_WIDTH-1:0]),
      .capture1    (run_core & read_stage1),
      .read_data1  (read_entry1[32*index +: 32])
    );
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  clock_gate u_gate_read (
    .clock       (clock_core),
    .enable      (run_core & (read_fire | read_stage1 | read_stage2 | !core_started)),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  gray_pointer_receive #(
    .WIDTH (SEQ_WIDTH)
  ) u_head_receiver (
    .clock         (clock_core),
    .block_reset_n (block_reset_core_n),
    .gray          (head_gray),
    .value         (head_pointer_core)
  );

  // The release pointer never passes a sequence whose read is requested or
  // in flight, so port 0 cannot reuse an entry that port 1 is reading.
  assign release_hold = (read_valid & (read_seq == release_pointer_core)) | (read_stage1 & (read_seq1 == release_pointer_core)) | (read_stage2 & (read_seq2 == release_pointer_core));

  assign release_sender_target = core_started ? release_target : release_pointer_core;

  gray_pointer_send #(
    .WIDTH (SEQ_WIDTH)
  ) u_release_sender (
    .clock         (clock_core),
    .test_enable   (test_enable),
    .block_reset_n (block_reset_core_n),
    .scrub_tick    (refresh_core),
    .target        (release_sender_target),
    .load          (1'b0),
    .hold          (release_hold),
    .value         (release_pointer_core),
    .gray          (release_gray)
  );

  // --------------------------------------------------------------------------
  // Acknowledgment relay
  // --------------------------------------------------------------------------

  // The head is acknowledged only as far as every sequence the partner may
  // then send maps to a released entry. The distance is registered with the
  // head and the cap it was taken from, and the choice between them is
  // registered again, so the subtraction and the choice each have a cycle
  // of their own. Head and release pointer only move forward, so the target
  // drawn from the older values never passes the current head or cap.
  assign head_distance = head_pointer_core - release_pointer_core;

  always_ff @(posedge clock_core or negedge block_reset_core_n) begin
    if (!block_reset_core_n) begin
      relay_distance <= '0;
      relay_head     <= '0;
      relay_cap      <= SEQ_WIDTH'(ACK_LIMIT);
      ack_target     <= '0;
    end
    else begin
      relay_distance <= head_distance;
      relay_head     <= head_pointer_core;
      relay_cap      <= release_pointer_core + SEQ_WIDTH'(ACK_LIMIT);
      ack_target     <= (relay_distance <= SEQ_WIDTH'(ACK_LIMIT)) ? relay_head : relay_cap;
    end
  end

  gray_pointer_send #(
    .WIDTH (SEQ_WIDTH)
  ) u_ack_sender (
    .clock         (clock_core),
    .test_enable   (test_enable),
    .block_reset_n (block_reset_core_n),
    .scrub_tick    (refresh_core),
    .target        (ack_target),
    .load          (1'b0),
    .hold          (1'b0),
    .value         (ack_value),
    .gray          (ack_gray)
  );

  // --------------------------------------------------------------------------
  // Scrub lock
  // --------------------------------------------------------------------------

  sync_stage #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock_core),
    .reset_n  (block_reset_core_n),
    .data_in  (scrub_request),
    .data_out (lock_request)
  );

  sync_stage #(
    .WIDTH (1)
  ) u_lost_sync (
    .clock    (clock_core),
    .reset_n  (block_reset_core_n),
    .data_in  (clock_lost),
    .data_out (lost)
  );

  // The grant is given once no read is in flight, and reads stay off until
  // the request has fallen. A request is ignored while clk_lrx is lost. The
  // grant runs on the root clock so that a stopped domain still answers.
  always_ff @(posedge clock_core or negedge block_reset_core_n) begin
    if (!block_reset_core_n) begin
      lock_grant <= 1'b0;
    end
    else begin
      lock_grant <= lock_request & !lost & !read_stage1 & !read_stage2;
    end
  end

  // --------------------------------------------------------------------------
  // Port 1 read
  // --------------------------------------------------------------------------

  assign core_started = (core_start_count == 2'd3);

  // Reads follow the release pointer in order, so unlike the replay buffer
  // no read can fall behind it, which the checks below confirm.
  assign read_ready = run_core & core_started & !(lock_request & !lost) & !lock_grant;
  assign read_fire  = read_valid & read_ready;

  always_ff @(posedge read_clock or negedge reset_core_n) begin
    if (!reset_core_n) begin
      core_start_count <= 2'd0;
      read_stage1      <= 1'b0;
      read_stage2      <= 1'b0;
    end
    else begin
      if (!core_started) begin
        core_start_count <= core_start_count + 2'd1;
      end
      read_stage1 <= read_fire;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge read_clock) begin
    read_seq1 <= read_seq;
    read_seq2 <= read_seq1;
  end

  // --------------------------------------------------------------------------
  // Port 1 decode
  // --------------------------------------------------------------------------

  secded_decoder #(
    .DATA_WIDTH (HALF_WIDTH),
    .CODE_WIDTH (HALF_CODE)
  ) u_read_decoder_low (
    .code          (read_entry1[HALF_CODE-1:0]),
    .data          (read_payload[HALF_WIDTH-1:0]),
    .corrected     (read_fixed[0]),
    .uncorrectable (read_bad[0])
  );

  secded_decoder #(
    .DATA_WIDTH (HALF_WIDTH),
    .CODE_WIDTH (HALF_CODE)
  ) u_read_decoder_high (
    .code          (read_entry1[2*HALF_CODE-1:HALF_CODE]),
    .data          (read_payload[PAYLOAD_WIDTH-1:HALF_WIDTH]),
    .corrected     (read_fixed[1]),
    .uncorrectable (read_bad[1])
  );

  secded_decoder #(
    .DATA_WIDTH (CONTROL_WIDTH),
    .CODE_WIDTH (CONTROL_CODE)
  ) u_read_decoder_control (
    .code          (read_entry1[ENTRY_BITS-1:2*HALF_CODE]),
    .data          (read_control),
    .corrected     (read_fixed[2]),
    .uncorrectable (read_bad[2])
  );

  assign read_data_valid    = read_stage2;
  assign read_words         = {1'b0, read_control[1:0]} + 3'd1;
  assign read_corrected     = read_stage2 & (read_fixed != 3'd0);
  assign read_uncorrectable = read_stage2 & (read_bad != 3'd0);
  assign read_tag_mismatch  = read_stage2 & (read_control[CONTROL_WIDTH-1:2] != read_seq2[SEQ_WIDTH-1:1]);

  assign quiescent_core = !read_stage1 & !read_stage2 & (release_sender_target == release_pointer_core);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Port 0 writes only entries released by the core, within one lap.
  assign write_offset = write_seq - release_pointer_lrx;

  always @(posedge clock_lrx) begin
    if (write_fire) begin
      assert (!write_offset[SEQ_WIDTH-1]);
      assert ((write_words != 3'd0) && (write_words <= 3'd4));
    end
  end

  // Port 1 reads only entries released to it and below the head, and the
  // relayed acknowledgment never passes the head.
  assign read_offset = read_seq - release_pointer_core;

  always @(posedge clock_core) begin
    if (read_fire) begin
      assert (read_offset < head_distance);
    end
    assert ((ack_value - release_pointer_core) <= head_distance);
  end

endmodule
