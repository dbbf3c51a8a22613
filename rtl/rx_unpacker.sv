// ----------------------------------------------------------------------------
// rx_unpacker.sv    In-order release of reorder entries to the fabric
// ----------------------------------------------------------------------------

module rx_unpacker
  import riverton_pkg::*;
(
  input  logic                     clock,
  input  logic                     run,
  input  logic                     reset_n,
  input  logic                     block_reset_n,
  input  logic                     test_enable,
  output logic                     quiescent,

  input  logic                     stop_request,
  input  logic                     deliver_enable,

  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [SEQ_WIDTH-1:0]     read_seq,
  input  logic                     read_data_valid,
  input  logic [PAYLOAD_WIDTH-1:0] read_payload,
  input  logic [2:0]               read_words,
  input  logic                     read_corrected,
  input  logic                     read_uncorrectable,
  input  logic                     read_tag_mismatch,

  input  logic [SEQ_WIDTH-1:0]     head_pointer_core,
  output logic [SEQ_WIDTH-1:0]     release_target,
  input  logic [SEQ_WIDTH-1:0]     release_pointer_core,

  output logic [31:0]              fab_out_data,
  output logic                     fab_out_valid,
  input  logic                     fab_out_ready,

  output logic                     uncorrectable,
  output logic                     corrected
);

  localparam int SLOTS = 2;

  logic                     gated_clock;
  logic                     activity;

  logic                     primed;
  logic [SEQ_WIDTH-1:0]     next_read;
  logic [SEQ_WIDTH-1:0]     release_count;
  logic [1:0]               in_flight;

  logic [PAYLOAD_WIDTH-1:0] slot_payload [SLOTS];
  logic [2:0]               slot_words   [SLOTS];
  logic [1:0]               slot_count;
  logic                     slot_head;
  logic                     slot_tail;
  logic [1:0]               word_index;

  logic                     output_valid;
  logic                     output_first;

  logic                     issue;
  logic                     capture;
  logic                     transfer;
  logic                     output_free;
  logic                     load;
  logic                     last_word;
  logic [2:0]               head_words;
  logic [PAYLOAD_WIDTH-1:0] head_payload;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign activity = !primed | read_valid | (in_flight != 2'd0) | (slot_count != 2'd0) | output_valid;

  // Event pulses are cleared even with run low, so a stop never holds one.
  clock_gate u_gate_unpacker (
    .clock       (clock),
    .enable      ((run & activity) | uncorrectable | corrected),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // --------------------------------------------------------------------------
  // Reorder reads
  // --------------------------------------------------------------------------

  // A slot is counted from the read request until its last word is loaded,
  // which keeps one flit prefetched while the previous one is delivered.
  assign read_valid = run & primed & deliver_enable & !stop_request & (next_read != head_pointer_core) & ({1'b0, slot_count} + {1'b0, in_flight} < 3'(SLOTS));
  assign read_seq   = next_read;
  assign issue      = read_valid & read_ready;
  assign capture    = read_data_valid & (in_flight != 2'd0);

  // --------------------------------------------------------------------------
  // Word selection
  // --------------------------------------------------------------------------

  assign head_payload = slot_payload[slot_head];
  assign head_words   = slot_words[slot_head];
  assign last_word    = (word_index == 2'd3) | ({1'b0, word_index} + 3'd1 >= head_words);

  // The fabric clock keeps running while this domain is gated, so run is part
  // of valid to keep a stopped unpacker from offering one word twice.
  assign fab_out_valid = output_valid & deliver_enable & run;
  assign transfer      = fab_out_valid & fab_out_ready;
  assign output_free   = !output_valid | transfer;
  assign load          = output_free & deliver_enable & (slot_count != 2'd0) & !(stop_request & (word_index == 2'd0));

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      primed        <= 1'b0;
      next_read     <= '0;
      in_flight     <= 2'd0;
      slot_count    <= 2'd0;
      slot_head     <= 1'b0;
      slot_tail     <= 1'b0;
      word_index    <= 2'd0;
      output_valid  <= 1'b0;
      output_first  <= 1'b0;
      fab_out_data  <= 32'd0;
      uncorrectable <= 1'b0;
      corrected     <= 1'b0;
    end
    else begin
      primed <= 1'b1;

      // Reads restart at the release pointer after a reset
      if (!primed) begin
        next_read <= release_count;
      end
      else if (issue) begin
        next_read <= next_read + SEQ_WIDTH'(1);
      end

      in_flight <= in_flight + {1'b0, issue} - {1'b0, capture};

      if (capture) begin
        slot_tail <= !slot_tail;
      end

      if (load & last_word) begin
        slot_head <= !slot_head;
      end

      slot_count <= slot_count + {1'b0, capture} - {1'b0, load & last_word};

      if (load) begin
        output_valid <= 1'b1;
        output_first <= (word_index == 2'd0);
        fab_out_data <= head_payload[32*word_index +: 32];
        if (last_word) begin
          word_index <= 2'd0;
        end
        else begin
          word_index <= word_index + 2'd1;
        end
      end
      else if (transfer) begin
        output_valid <= 1'b0;
      end

      uncorrectable <= capture & (read_uncorrectable | read_tag_mismatch);
      corrected     <= capture & read_corrected;
    end
  end

  // --------------------------------------------------------------------------
  // Release pointer
  // --------------------------------------------------------------------------

  // The release count is reset by the block reset only. A flit is released
  // when its first word is taken, so a core reset loses at most the flit in
  // delivery and the reads restart from a value the Gray sender never passed.
  always_ff @(posedge gated_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      release_count <= '0;
    end
    else if (transfer & output_first) begin
      release_count <= release_count + SEQ_WIDTH'(1);
    end
  end

  assign release_target = release_count;

  // --------------------------------------------------------------------------
  // Flit slots
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clock) begin
    if (capture) begin
      slot_payload[slot_tail] <= read_payload;
      slot_words[slot_tail]   <= read_words;
    end
  end

  assign quiescent = (in_flight == 2'd0) & !output_valid & (word_index == 2'd0) & (release_count == release_pointer_core);

endmodule
