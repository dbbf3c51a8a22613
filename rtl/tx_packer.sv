// ----------------------------------------------------------------------------
// tx_packer.sv    Fabric words packed into replay payloads
// ----------------------------------------------------------------------------

module tx_packer
  import riverton_pkg::*;
(
  input  logic                     clock,
  input  logic                     run,
  input  logic                     reset_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     block_reset_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     test_enable,
  output logic                     quiescent,

  input  logic [31:0]              fab_in_data,
  input  logic                     fab_in_valid,
  output logic                     fab_in_ready,

  input  logic [15:0]              flush_cycles,
  input  logic                     stop_request,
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
  logic [31:0]              held_word [WORDS-1];
  logic [15:0]              idle_count;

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

  // The fabric clock keeps running while this domain is gated, so run is part
  // of ready to keep a stopped packer from taking words it cannot store.
  assign output_free  = !write_valid | write_ready;
  assign fab_in_ready = run & accept_enable & !stop_request & ((word_count != 2'd3) | output_free);
  assign accept       = fab_in_valid & fab_in_ready;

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

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_count  <= 2'd0;
      idle_count  <= 16'd0;
      write_valid <= 1'b0;
      write_words <= 3'd0;
    end
    else begin
      if (form_flit) begin
        word_count <= 2'd0;
      end
      else if (accept) begin
        word_count <= word_count + 2'd1;
      end

      if (accept | form_flit) begin
        idle_count <= 16'd0;
      end
      else if ((word_count != 2'd0) & (idle_count != 16'hffff)) begin
        idle_count <= idle_count + 16'd1;
      end

      if (form_flit) begin
        write_valid <= 1'b1;
        write_words <= flit_words;
      end
      else if (write_ready) begin
        write_valid <= 1'b0;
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

  assign quiescent = (word_count == 2'd0) & !write_valid;

endmodule
