// ----------------------------------------------------------------------------
// tx_packer.sv    Fabric words packed into replay payloads
// ----------------------------------------------------------------------------

module tx_packer
  import riverton_pkg::*;
(
  input  logic                     clock,
  input  logic                     run,
  input  logic                     reset_n,
  input  logic                     block_reset_n,
  input  logic                     test_enable,
  output logic                     quiescent,

  input  logic [31:0]              fab_in_data,
  input  logic                     fab_in_valid,
  output logic                     fab_in_ready,

  input  logic [15:0]              flush_cycles,
  input  logic                     stop_request,
  input  logic                     keep_words,
  input  logic                     accept_enable,

  output logic                     write_valid,
  input  logic                     write_ready,
  output logic [PAYLOAD_WIDTH-1:0] write_payload,
  output logic [2:0]               write_words
);

  localparam int WORDS = PAYLOAD_WIDTH / 32;

  logic                     gated_clock;
  logic                     activity;

  logic [1:0]               word_count;
  logic [1:0]               word_count_next;
  logic [31:0]              held_word [WORDS-1];
  logic [15:0]              idle_count;
  logic                     write_valid_next;
  logic                     room_next;

  logic                     accept;
  logic                     output_free;
  logic                     idle_expired;
  logic                     flush;
  logic                     form_flit;
  logic [2:0]               flit_words;
  logic [PAYLOAD_WIDTH-1:0] flit_payload;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign activity = fab_in_valid | (word_count != 2'd0) | write_valid;

  clock_gate u_gate_packer (
    .clock       (clock),
    .enable      (run & activity),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // --------------------------------------------------------------------------
  // Fabric handshake
  // --------------------------------------------------------------------------

  // Ready is a register, set when there is room for a word in the next
  // cycle. A fourth word needs the output register empty, and the replay
  // buffer's ready of the next cycle is not counted, which costs a cycle only
  // while the buffer holds a flit back. A stop request reaches ready one
  // cycle late, and a word taken in that cycle is flushed with the partial
  // flit.
  assign output_free = !write_valid | write_ready;
  assign accept      = fab_in_valid & fab_in_ready;
  assign room_next   = (word_count_next != 2'd3) | !write_valid_next;

  // The fabric clock keeps running while this domain is gated, so ready runs
  // on the root clock and includes run.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fab_in_ready <= 1'b0;
    end
    else begin
      fab_in_ready <= run & accept_enable & !stop_request & room_next;
    end
  end

  // --------------------------------------------------------------------------
  // Flush and flit formation
  // --------------------------------------------------------------------------

  assign idle_expired = (flush_cycles != 16'd0) & (idle_count >= flush_cycles);
  assign flush        = (word_count != 2'd0) & (stop_request | idle_expired);
  assign form_flit    = output_free & ((accept & (word_count == 2'd3)) | flush);
  assign flit_words   = {1'b0, word_count} + {2'b00, accept};

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      if (i < int'(word_count)) begin
        flit_payload[32*i +: 32] = held_word[i];
      end
      else if ((i == int'(word_count)) & accept) begin
        flit_payload[32*i +: 32] = fab_in_data;
      end
      else begin
        flit_payload[32*i +: 32] = 32'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // With run high the gate shuts only when neither the count nor the output
  // can change, so the next values below are also those of a gated cycle.
  always_comb begin
    word_count_next = word_count;
    if (form_flit) begin
      word_count_next = 2'd0;
    end
    else if (accept) begin
      word_count_next = word_count + 2'd1;
    end
  end

  assign write_valid_next = form_flit | (write_valid & !write_ready);

  // The held words and the formed flit are cleared by the block reset alone.
  // A core stop may end with them held while the replay buffer is full, and
  // a domain reset after that stop must not lose them.
  always_ff @(posedge gated_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      word_count  <= 2'd0;
      write_valid <= 1'b0;
      write_words <= 3'd0;
    end
    else begin
      word_count  <= word_count_next;
      write_valid <= write_valid_next;

      if (form_flit) begin
        write_words <= flit_words;
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      idle_count <= 16'd0;
    end
    else begin
      if (accept | form_flit) begin
        idle_count <= 16'd0;
      end
      else if ((word_count != 2'd0) & (idle_count != 16'hffff)) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clock) begin
    if (accept & (word_count != 2'd3)) begin
      held_word[word_count] <= fab_in_data;
    end

    if (form_flit) begin
      write_payload <= flit_payload;
    end
  end

  // Quiescent when empty, or when keep_words says that the replay buffer
  // cannot drain and the formed flit waits for it. The words then stay in
  // these registers across the stop.
  assign quiescent = ((word_count == 2'd0) & !write_valid) | (keep_words & write_valid & !write_ready);

endmodule
