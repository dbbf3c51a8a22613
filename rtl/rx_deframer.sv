// ----------------------------------------------------------------------------
// rx_deframer.sv    PHY beats to checked flits and link state
// ----------------------------------------------------------------------------

module rx_deframer
  import riverton_pkg::*;
(
  input  logic                     clock,
  input  logic                     run,
  input  logic                     reset_n,
  input  logic                     block_reset_n,
  input  logic                     test_enable,
  input  logic                     refresh,
  output logic                     quiescent,

  input  logic                     stop_request,

  input  logic [63:0]              phy_rx_data,
  input  logic                     phy_rx_start,
  input  logic                     phy_rx_valid,

  output logic                     flit_valid,
  output logic                     flit_good,
  output logic [HEADER_DATA-1:0]   flit_header,
  output logic [PAYLOAD_WIDTH-1:0] flit_payload,

  output logic                     rx_locked,
  output logic                     link_up,
  output logic                     partner_up,
  output logic                     heard,
  output logic                     partner_restarted,
  output logic                     partner_restart,

  output logic [3*SEQ_WIDTH-1:0]   partner_ack_gray,

  output logic                     nak_received_valid,
  input  logic                     nak_received_ready,
  output logic [SEQ_WIDTH-1:0]     nak_received_seq,

  input  logic                     inject_header_valid,
  input  logic [4:0]               inject_header_bit,

  output logic                     crc_error,
  output logic                     header_corrected,
  output logic                     header_uncorrectable,
  output logic                     nak_dropped
);

  localparam int LOCK_FLITS = 4;

  logic                     gated_input_clock;
  logic                     beat_clock;
  logic                     gated_clock;
  logic                     frame_enable;
  logic                     beat1_load;
  logic                     beat0_clock;
  logic                     beat1_clock;
  logic                     complete_clock;
  logic                     activity;
  logic                     pulses_pending;

  logic                     beat_valid;
  logic                     beat_start;
  logic                     beat_opens;
  logic [63:0]              beat_data;

  logic [1:0]               beat_count;
  logic [63:0]              beat0_hold;
  logic [63:0]              beat1_hold;
  logic [31:0]              last_word_hold;

  logic                     inject_pending;
  logic [4:0]               inject_bit;

  logic [1:0]               streak;
  logic                     flit_trusted;
  logic [SEQ_WIDTH-1:0]     ack_target;
  logic [SEQ_WIDTH-1:0]     ack_sent;

  logic                     start_beat;
  logic                     complete;
  logic [31:0]              header_code;
  logic [31:0]              header_checked;
  logic [PAYLOAD_WIDTH-1:0] payload;
  logic [31:0]              crc;
  logic                     crc_ok;
  logic [HEADER_DATA-1:0]   header_data;
  logic                     header_fixed;
  logic                     header_bad;
  logic                     good;
  logic                     bad;

  logic [SEQ_WIDTH-1:0]     header_ack;
  logic                     header_nak;
  logic                     header_link_up;
  logic                     header_heard;
  logic                     bring_up_header;
  logic                     link_up_set;
  logic                     restart_seen;
  logic                     partner_trusted;
  logic [SEQ_WIDTH-1:0]     flit_ack;
  logic                     ack_trusted;
  logic [SEQ_WIDTH-1:0]     ack_step;
  logic                     ack_forward;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  assign pulses_pending = flit_valid | nak_received_valid | partner_restart | crc_error | header_corrected | header_uncorrectable | nak_dropped;
  assign activity       = beat_valid | (beat_count != 2'd0) | inject_header_valid;

  clock_gate u_gate_input (
    .clock       (clock),
    .enable      (run),
    .test_enable (test_enable),
    .gated_clock (gated_input_clock)
  );

  // The beat registers load only on a valid beat. The register that samples
  // phy_rx_valid stays on the run gate, so the first beat is still taken.
  clock_gate u_gate_beat (
    .clock       (clock),
    .enable      (run & phy_rx_valid),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
  );

  // Pulses are cleared even with run low, so a stop never holds one.
  assign frame_enable = (run & activity) | pulses_pending;

  clock_gate u_gate_frame (
    .clock       (clock),
    .enable      (frame_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // Each hold register of a flit is clocked only in the cycle that loads it.
  assign beat1_load = beat_valid & !beat_start & (beat_count == 2'd1);

  clock_gate u_gate_beat0 (
    .clock       (clock),
    .enable      (frame_enable & start_beat),
    .test_enable (test_enable),
    .gated_clock (beat0_clock)
  );

  clock_gate u_gate_beat1 (
    .clock       (clock),
    .enable      (frame_enable & beat1_load),
    .test_enable (test_enable),
    .gated_clock (beat1_clock)
  );

  clock_gate u_gate_complete (
    .clock       (clock),
    .enable      (frame_enable & complete),
    .test_enable (test_enable),
    .gated_clock (complete_clock)
  );

  // --------------------------------------------------------------------------
  // PHY input registers
  // --------------------------------------------------------------------------

  // A start beat taken while a stop is requested is marked as opening no
  // flit. The input registers hold their last beat over the stop, and that
  // beat would otherwise open a flit at the restart with the beats of
  // another.
  always_ff @(posedge gated_input_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_opens <= 1'b0;
    end
    else begin
      beat_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_start <= 1'b0;
      beat_opens <= 1'b0;
    end
    else begin
      beat_start <= phy_rx_start;
      beat_opens <= phy_rx_start & !stop_request;
    end
  end

  always_ff @(posedge beat_clock) begin
    beat_data <= phy_rx_data;
  end

  // --------------------------------------------------------------------------
  // Beat alignment
  // --------------------------------------------------------------------------

  // A start beat always opens a new flit. While a stop is requested the flit
  // in progress is finished and no new one is opened.
  assign start_beat = beat_valid & beat_opens & !stop_request;
  assign complete   = beat_valid & !beat_start & (beat_count == 2'd2);

  // --------------------------------------------------------------------------
  // CRC and header check
  // --------------------------------------------------------------------------

  assign header_code = beat0_hold[31:0];
  assign payload     = {beat_data[31:0], beat1_hold, beat0_hold[63:32]};

  crc32_flit u_crc (
    .header  (header_code),
    .payload (payload),
    .crc     (crc)
  );

  assign crc_ok = (crc == beat_data[63:32]);

  // Injected header errors are applied after the CRC, so they test the
  // header code alone.
  assign header_checked = header_code ^ ({31'd0, inject_pending} << inject_bit);

  secded_decoder #(
    .DATA_WIDTH (HEADER_DATA),
    .CODE_WIDTH (32)
  ) u_header_decoder (
    .code          (header_checked),
    .data          (header_data),
    .corrected     (header_fixed),
    .uncorrectable (header_bad)
  );

  assign good = complete & crc_ok & !header_bad;
  assign bad  = complete & !good;

  // --------------------------------------------------------------------------
  // Partner fields
  // --------------------------------------------------------------------------

  assign header_ack     = header_data[HEADER_ACK_LSB +: SEQ_WIDTH];
  assign header_nak     = header_data[HEADER_NAK];
  assign header_link_up = header_data[HEADER_LINK_UP];
  assign header_heard   = header_ack[0];

  // A header with link_up = 0 carries the heard bit in ack[0] and nothing
  // else. Until link_up is set only such headers are believed, because any
  // other flit may have been sent before this end's own block reset.
  assign bring_up_header = good & !header_link_up;
  assign link_up_set     = !link_up & !partner_restarted
                         & ((bring_up_header & header_heard) | (good & header_link_up & heard));

  // With link_up set, a header with link_up = 0 is a partner restart if the
  // partner was up or has not heard this end. One with heard = 1 before the
  // partner is up is the partner's own bring-up.
  assign restart_seen = bring_up_header & link_up & !partner_restarted & (partner_up | !header_heard);

  // Acknowledgments and NAKs are taken only while the local link_up is 1,
  // from headers with link_up = 1, and until a partner restart.
  assign partner_trusted = good & header_link_up & link_up & !partner_restarted;

  // The acknowledgment is taken from the flit registers in the cycle after
  // the check, so that the header decode and the comparison each have a
  // cycle. Whether the header was trusted is registered with it.
  assign flit_ack    = flit_header[HEADER_ACK_LSB +: SEQ_WIDTH];
  assign ack_trusted = flit_valid & flit_trusted & !flit_header[HEADER_NAK] & !partner_restarted;
  assign ack_step    = flit_ack - ack_target;
  assign ack_forward = (ack_step != '0) & !ack_step[SEQ_WIDTH-1];

  // --------------------------------------------------------------------------
  // Flit registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_count           <= 2'd0;
      inject_pending       <= 1'b0;
      inject_bit           <= 5'd0;
      flit_valid           <= 1'b0;
      flit_good            <= 1'b0;
      flit_trusted         <= 1'b0;
      nak_received_valid   <= 1'b0;
      nak_received_seq     <= '0;
      crc_error            <= 1'b0;
      header_corrected     <= 1'b0;
      header_uncorrectable <= 1'b0;
      nak_dropped          <= 1'b0;
    end
    else begin
      if (start_beat) begin
        beat_count <= 2'd1;
      end
      else if (beat1_load) begin
        beat_count <= 2'd2;
      end
      else begin
        beat_count <= 2'd0;
      end

      if (inject_header_valid) begin
        inject_pending <= 1'b1;
        inject_bit     <= inject_header_bit;
      end
      else if (complete) begin
        inject_pending <= 1'b0;
      end

      flit_valid           <= complete;
      flit_good            <= good;
      flit_trusted         <= partner_trusted;
      crc_error            <= complete & !crc_ok;
      header_corrected     <= complete & header_fixed;
      header_uncorrectable <= complete & header_bad;

      nak_received_valid <= partner_trusted & header_nak;
      if (partner_trusted & header_nak) begin
        nak_received_seq <= header_ack;
      end

      nak_dropped <= nak_received_valid & !nak_received_ready;
    end
  end

  always_ff @(posedge beat0_clock) begin
    beat0_hold <= beat_data;
  end

  always_ff @(posedge beat1_clock) begin
    beat1_hold <= beat_data;
  end

  always_ff @(posedge complete_clock) begin
    last_word_hold <= beat_data[31:0];
    flit_header    <= header_data;
  end

  // The payload is read from the beat registers in the cycle of flit_valid,
  // before the next flit's beat 0 can overwrite them.
  assign flit_payload = {last_word_hold, beat1_hold, beat0_hold[63:32]};

  // --------------------------------------------------------------------------
  // Lock
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_locked <= 1'b0;
      streak    <= 2'd0;
    end
    else if (!rx_locked) begin
      if (bad) begin
        streak <= 2'd0;
      end
      else if (good & (streak == 2'(LOCK_FLITS - 1))) begin
        streak    <= 2'd0;
        rx_locked <= 1'b1;
      end
      else if (good) begin
        streak <= streak + 2'd1;
      end
    end
    else begin
      if (good) begin
        streak <= 2'd0;
      end
      else if (bad & (streak == 2'(LOCK_FLITS - 1))) begin
        streak    <= 2'd0;
        rx_locked <= 1'b0;
      end
      else if (bad) begin
        streak <= streak + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link state and partner acknowledgment
  // --------------------------------------------------------------------------

  // These registers are cleared by the block reset alone: link_up and a
  // partner restart outlive a receive reset, and the acknowledgment target
  // must never fall behind the Gray register that follows it.
  always_ff @(posedge gated_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      heard             <= 1'b0;
      link_up           <= 1'b0;
      partner_up        <= 1'b0;
      partner_restarted <= 1'b0;
      partner_restart   <= 1'b0;
      ack_target        <= '0;
    end
    else begin
      if (bring_up_header) begin
        heard <= 1'b1;
      end

      if (link_up_set) begin
        link_up <= 1'b1;
      end

      partner_restart <= restart_seen;

      if (restart_seen) begin
        partner_up        <= 1'b0;
        partner_restarted <= 1'b1;
      end
      else if (partner_trusted) begin
        partner_up <= 1'b1;
      end

      if (ack_trusted & ack_forward) begin
        ack_target <= flit_ack;
      end
    end
  end

  // The sender has its own gate on the root clock, so that the refresh tick
  // rewrites its copies while no beats arrive (Design Review, finding R27).
  gray_pointer_send #(
    .WIDTH (SEQ_WIDTH),
    .GATED (1'b1)
  ) u_ack_send (
    .clock         (clock),
    .test_enable   (test_enable),
    .block_reset_n (block_reset_n),
    .scrub_tick    (refresh),
    .target        (ack_target),
    .load          (1'b0),
    .hold          (1'b0),
    .value         (ack_sent),
    .gray          (partner_ack_gray)
  );

  assign quiescent = (beat_count == 2'd0) & !pulses_pending & (ack_sent == ack_target);

endmodule
