// ----------------------------------------------------------------------------
// replay_buffer.sv    Replay buffer with scrubber and crossing pointers
// ----------------------------------------------------------------------------

module replay_buffer
  import riverton_pkg::SEQ_WIDTH;
  import riverton_pkg::ENTRY_WIDTH;
  import riverton_pkg::PAYLOAD_WIDTH;
  import riverton_pkg::ENTRY_BITS;
(
  input  logic                     test_enable,

  input  logic                     clock_core,
  input  logic                     run_core,
  input  logic                     reset_core_n,
  input  logic                     block_reset_core_n,
  input  logic                     refresh_core,
  output logic                     quiescent_core,

  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [PAYLOAD_WIDTH-1:0] write_payload,
  input  logic [2:0]               write_words,
  output logic [SEQ_WIDTH-1:0]     write_pointer_core,

  input  logic [15:0]              scrub_interval,
  input  logic                     inject_valid,
  input  logic [7:0]               inject_bit,
  output logic                     scrub_corrected,
  output logic                     scrub_uncorrectable,

  input  logic                     clock_ltx,
  input  logic                     run_ltx,
  input  logic                     reset_ltx_n,
  input  logic                     block_reset_ltx_n,
  input  logic                     refresh_ltx,
  output logic                     quiescent_ltx,

  input  logic                     read_valid,
  output logic                     read_ready,
  input  logic [SEQ_WIDTH-1:0]     read_seq,
  output logic                     read_data_valid,
  output logic [PAYLOAD_WIDTH-1:0] read_payload,
  output logic [2:0]               read_words,
  output logic                     read_corrected,
  output logic                     read_uncorrectable,
  output logic                     read_tag_mismatch,

  input  logic [SEQ_WIDTH-1:0]     free_target,
  output logic [SEQ_WIDTH-1:0]     free_pointer_ltx,
  output logic [SEQ_WIDTH-1:0]     write_pointer_ltx
);

  localparam int BANKS         = 5;
  localparam int HALF_WIDTH    = PAYLOAD_WIDTH / 2;
  localparam int HALF_CODE     = 72;
  localparam int CONTROL_WIDTH = 11;
  localparam int CONTROL_CODE  = 16;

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

  // Core side
  logic                     write_clock;
  logic                     stage_clock;
  logic                     scrub_clock;
  logic                     interval_clock;
  logic [1:0]               core_start_count;
  logic                     core_started;
  logic [SEQ_WIDTH-1:0]     write_pointer;
  logic [SEQ_WIDTH-1:0]     write_pointer_next;
  logic [3*SEQ_WIDTH-1:0]   write_gray;
  logic [SEQ_WIDTH-1:0]     free_pointer_core;
  logic                     full;
  logic                     write_fire;
  logic                     inject_armed;
  logic [7:0]               inject_index;

  scrub_state_t             scrub_state;
  logic [15:0]              scrub_elapsed;
  logic                     scrub_due;
  logic [SEQ_WIDTH-1:0]     scrub_seq;
  logic [SEQ_WIDTH-1:0]     scrub_above_free;
  logic [SEQ_WIDTH-1:0]     scrub_below_write;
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
  logic [PAYLOAD_WIDTH-1:0] scrub_payload;
  logic [CONTROL_WIDTH-1:0] scrub_control;
  logic [2:0]               scrub_fixed;
  logic [2:0]               scrub_bad;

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

  // ltx side
  logic                     read_clock;
  logic [1:0]               ltx_start_count;
  logic                     ltx_started;
  logic [3*SEQ_WIDTH-1:0]   free_gray;
  logic [SEQ_WIDTH-1:0]     free_sender_target;
  logic                     free_hold;
  logic [SEQ_WIDTH-1:0]     read_behind;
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
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Injection requests are taken while the domain is stopped as well.
  clock_gate u_gate_write (
    .clock       (clock_core),
    .enable      (write_fire | inject_valid | (run_core & !core_started)),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // A loaded stage is always emptied and its read captured, so an access
  // once taken completes even if the domain stops meanwhile.
  clock_gate u_gate_stage (
    .clock       (clock_core),
    .enable      (stage_load | stage_select | stage_capture),
    .test_enable (test_enable),
    .gated_clock (stage_clock)
  );

  // The interval counter has its own gate, so the scrubber's registers are
  // clocked only from the cycle that a scrub falls due until it is done.
  clock_gate u_gate_interval (
    .clock       (clock_core),
    .enable      (run_core & (scrub_interval != 16'd0) & (scrub_state == SCRUB_IDLE)),
    .test_enable (test_enable),
    .gated_clock (interval_clock)
  );

  clock_gate u_gate_scrub (
    .clock       (clock_core),
    .enable      (run_core & (scrub_due | (scrub_state != SCRUB_IDLE))),
    .test_enable (test_enable),
    .gated_clock (scrub_clock)
  );

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  gray_pointer_send #(
    .WIDTH (SEQ_WIDTH)
  ) u_write_sender (
    .clock         (clock_core),
    .test_enable   (test_enable),
    .block_reset_n (block_reset_core_n),
    .scrub_tick    (refresh_core),
    .target        (write_pointer),
    .load          (1'b0),
    .hold          (1'b0),
    .value         (write_pointer_core),
    .gray          (write_gray)
  );

  gray_pointer_receive #(
    .WIDTH (SEQ_WIDTH)
  ) u_free_receiver (
    .clock         (clock_core),
    .block_reset_n (block_reset_core_n),
    .gray          (free_gray),
    .value         (free_pointer_core)
  );

  assign core_started       = (core_start_count == 2'd3);
  assign write_ready        = run_core & core_started & !full;
  assign write_fire         = write_valid & write_ready;
  assign write_pointer_next = write_pointer + SEQ_WIDTH'(write_fire);

  // The full flag is computed a cycle ahead. It only lags the true free
  // pointer, so the buffer may look full one cycle longer and never the
  // other way.
  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      full <= 1'b1;
    end
    else begin
      full <= (write_pointer_next[SEQ_WIDTH-1] != free_pointer_core[SEQ_WIDTH-1]) & (write_pointer_next[ENTRY_WIDTH-1:0] == free_pointer_core[ENTRY_WIDTH-1:0]);
    end
  end

  // The write pointer is the target of its Gray sender and, like the sender
  // and the port 0 stage, is cleared by the block reset alone. A write once
  // taken is therefore stored and published even across a core reset.
  always_ff @(posedge write_clock or negedge block_reset_core_n) begin
    if (!block_reset_core_n) begin
      write_pointer <= '0;
    end
    else begin
      write_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge write_clock or negedge reset_core_n) begin
    if (!reset_core_n) begin
      core_start_count <= 2'd0;
      inject_armed     <= 1'b0;
      inject_index     <= 8'd0;
    end
    else begin
      if (run_core & !core_started) begin
        core_start_count <= core_start_count + 2'd1;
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

  // Port 0 inputs are registered, because a scrub write-back decodes and
  // re-encodes an entry, which does not fit with the macro setup in one core
  // cycle. A packer write has the port before any scrub access.
  assign stage_load = write_fire | scrub_read_fire | writeback_fire;

  always_ff @(posedge stage_clock or negedge block_reset_core_n) begin
    if (!block_reset_core_n) begin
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
      stage_address <= write_pointer[ENTRY_WIDTH-1:0];
      stage_payload <= write_payload;
      stage_control <= {write_pointer[SEQ_WIDTH-1:1], write_words[1:0] - 2'd1};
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

  // Live entries are those written and not yet freed, at most 512 of them.
  // The scrubbed sequence is inside that range when it lies less than 512
  // above the free pointer and 1 to 512 below the write pointer.
  assign scrub_live        = (write_pointer != free_pointer_core);
  assign scrub_above_free  = scrub_seq - free_pointer_core;
  assign scrub_below_write = write_pointer - scrub_seq;
  assign scrub_due         = (scrub_interval != 16'd0) & (scrub_elapsed >= scrub_interval) & scrub_settled;

  // The range test is registered, so a sequence is chosen only from the
  // second idle cycle on, when the test has seen the current sequence. Both
  // registers run on the root clock to stay current while the gate is shut.
  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      scrub_inside  <= 1'b0;
      scrub_settled <= 1'b0;
    end
    else begin
      scrub_inside  <= !scrub_above_free[SEQ_WIDTH-1] & (scrub_below_write != '0) & (!scrub_below_write[SEQ_WIDTH-1] | (scrub_below_write == SEQ_WIDTH'(512)));
      scrub_settled <= (scrub_state == SCRUB_IDLE);
    end
  end

  // The free pointer moves one step per cycle, so it leaves the scrubbed
  // entry behind through the following sequence. The write-back is dropped
  // once port 0 has rewritten the entry or the free pointer has passed it, so
  // it never restores a stale payload.
  assign scrub_passed = (free_pointer_core == scrub_seq + SEQ_WIDTH'(1));
  assign cancel_now   = scrub_cancel | (write_fire & (write_pointer[ENTRY_WIDTH-1:0] == scrub_seq[ENTRY_WIDTH-1:0])) | scrub_passed;

  assign scrub_read_fire = run_core & (scrub_state == SCRUB_READ) & !write_fire;
  assign writeback_fire  = run_core & (scrub_state == SCRUB_WRITE) & !write_fire & scrub_grant & !cancel_now;

  sync_stage #(
    .WIDTH (1)
  ) u_grant_sync (
    .clock    (clock_core),
    .reset_n  (block_reset_core_n),
    .data_in  (lock_grant),
    .data_out (scrub_grant)
  );

  // Interval counter
  // The counter holds the idle cycles counted plus one and is compared with
  // the interval itself, which keeps a decrement out of the path to the scrub
  // clock gate.
  always_ff @(posedge interval_clock or negedge reset_core_n) begin
    if (!reset_core_n) begin
      scrub_elapsed <= 16'd1;
    end
    else if (scrub_due) begin
      scrub_elapsed <= 16'd1;
    end
    else begin
      scrub_elapsed <= scrub_elapsed + 16'd1;
    end
  end

  // The request is held for one cycle after the write-back leaves the stage.
  always_ff @(posedge scrub_clock or negedge reset_core_n) begin
    if (!reset_core_n) begin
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
                scrub_seq <= free_pointer_core;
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
  always_ff @(posedge clock_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      scrub_corrected     <= 1'b0;
      scrub_uncorrectable <= 1'b0;
    end
    else begin
      scrub_corrected     <= run_core & (scrub_state == SCRUB_CHECK) & !cancel_now & scrub_found_corrected;
      scrub_uncorrectable <= run_core & (scrub_state == SCRUB_CHECK) & !cancel_now & scrub_found_uncorrectable;
    end
  end

  // A scrub lock or write-back in progress holds quiescent low. Waiting for
  // the grant to fall after it does not.
  assign quiescent_core = ((scrub_state == SCRUB_IDLE) | ((scrub_state == SCRUB_RELEASE) & !scrub_request)) & !stage_select & !stage_capture & (write_pointer_core == write_pointer);

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar index = 0; index < BANKS; index++) begin : bank
    sram_512x32 u_sram (
      .test_enable (test_enable),
      .clock0      (clock_core),
      .select0     (stage_select),
      .write0      (stage_write),
      .address0    (stage_address),
      .write_data0 (write_entry[32*index +: 32]),
      .capture0    (stage_capture),
      .read_data0  (read_entry0[32*index +: 32]),
      .clock1      (clock_ltx),
      .select1     (read_fire),
      .address1    (read_seq[ENTRY_WIDTH-1:0]),
      .capture1    (run_ltx & read_stage1),
      .read_data1  (read_entry1[32*index +: 32])
    );
  end

  // ==========================================================================
  // ltx side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  clock_gate u_gate_read (
    .clock       (clock_ltx),
    .enable      (run_ltx & (read_fire | read_stage1 | read_stage2 | !ltx_started)),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  gray_pointer_receive #(
    .WIDTH (SEQ_WIDTH)
  ) u_write_receiver (
    .clock         (clock_ltx),
    .block_reset_n (block_reset_ltx_n),
    .gray          (write_gray),
    .value         (write_pointer_ltx)
  );

  // The free pointer never passes a sequence whose read is requested or in
  // flight, so port 0 cannot reuse an entry that port 1 is reading.
  assign free_hold = (read_valid & (read_seq == free_pointer_ltx)) | (read_stage1 & (read_seq1 == free_pointer_ltx)) | (read_stage2 & (read_seq2 == free_pointer_ltx));

  assign free_sender_target = ltx_started ? free_target : free_pointer_ltx;

  gray_pointer_send #(
    .WIDTH (SEQ_WIDTH)
  ) u_free_sender (
    .clock         (clock_ltx),
    .test_enable   (test_enable),
    .block_reset_n (block_reset_ltx_n),
    .scrub_tick    (refresh_ltx),
    .target        (free_sender_target),
    .load          (1'b0),
    .hold          (free_hold),
    .value         (free_pointer_ltx),
    .gray          (free_gray)
  );

  // --------------------------------------------------------------------------
  // Scrub lock
  // --------------------------------------------------------------------------

  sync_stage #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock_ltx),
    .reset_n  (block_reset_ltx_n),
    .data_in  (scrub_request),
    .data_out (lock_request)
  );

  // The grant is given once no read is in flight, and reads stay off until
  // the request has fallen. It runs on the root clock so that a stopped
  // domain still answers.
  always_ff @(posedge clock_ltx or negedge block_reset_ltx_n) begin
    if (!block_reset_ltx_n) begin
      lock_grant <= 1'b0;
    end
    else begin
      lock_grant <= lock_request & !read_stage1 & !read_stage2;
    end
  end

  // --------------------------------------------------------------------------
  // Port 1 read
  // --------------------------------------------------------------------------

  assign ltx_started = (ltx_start_count == 2'd3);

  // A sequence behind the free pointer may already hold a new flit.
  assign read_behind = read_seq - free_pointer_ltx;
  assign read_ready  = run_ltx & ltx_started & !lock_request & !lock_grant & !read_behind[SEQ_WIDTH-1];
  assign read_fire   = read_valid & read_ready;

  always_ff @(posedge read_clock or negedge reset_ltx_n) begin
    if (!reset_ltx_n) begin
      ltx_start_count <= 2'd0;
      read_stage1     <= 1'b0;
      read_stage2     <= 1'b0;
    end
    else begin
      if (!ltx_started) begin
        ltx_start_count <= ltx_start_count + 2'd1;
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

  assign quiescent_ltx = !read_stage1 & !read_stage2 & (free_sender_target == free_pointer_ltx);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clock_core) begin
    if (write_fire) begin
      assert ((write_words != 3'd0) && (write_words <= 3'd4));
    end
  end

  // Port 1 reads only entries that are written, published and not freed.
  always @(posedge clock_ltx) begin
    if (read_fire) begin
      assert ((read_seq - free_pointer_ltx) < (write_pointer_ltx - free_pointer_ltx));
    end
  end

endmodule
