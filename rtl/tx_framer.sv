// ----------------------------------------------------------------------------
// tx_framer.sv    Flit choice, header, CRC and PHY beats
// ----------------------------------------------------------------------------

module tx_framer
  import riverton_pkg::*;
(
  input  logic                     clock,
  input  logic                     run,
  input  logic                     reset_n,
  input  logic                     block_reset_n,
  input  logic                     test_enable,
  output logic                     quiescent,

  input  logic                     stop_request,
  input  logic                     link_enable,

  output logic [63:0]              phy_tx_data,
  output logic                     phy_tx_start,
  output logic                     phy_tx_valid,

  input  logic                     candidate_valid,
  input  logic [1:0]               candidate_kind,
  input  logic [SEQ_WIDTH-1:0]     candidate_seq,
  output logic                     take,
  output logic [SEQ_WIDTH-1:0]     take_seq,
  output logic                     take_new,
  input  logic [SEQ_WIDTH-1:0]     next_new,

  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [SEQ_WIDTH-1:0]     read_seq,
  input  logic                     read_data_valid,
  input  logic [PAYLOAD_WIDTH-1:0] read_payload,
  input  logic [2:0]               read_words,
  input  logic                     read_corrected,
  input  logic                     read_uncorrectable,
  input  logic                     read_tag_mismatch,

  input  logic [3*SEQ_WIDTH-1:0]   ack_gray,

  input  logic                     nak_valid,
  output logic                     nak_ready,
  input  logic [SEQ_WIDTH-1:0]     nak_seq,

  input  logic                     rx_locked,
  input  logic                     link_up,
  input  logic                     partner_up,
  input  logic                     heard,
  input  logic                     partner_restarted,

  output logic                     flit_sent,
  output logic                     resend_sent,
  output logic                     nak_sent,
  output logic                     replay_corrected,
  output logic                     replay_uncorrectable
);

  logic                     gated_clock;
  logic                     gated_payload_clock;
  logic                     gated_header_clock;
  logic                     header_load;
  logic                     activity;
  logic                     events_pending;

  logic                     link_up_sync;
  logic                     rx_locked_sync;
  logic                     partner_up_sync;
  logic                     heard_sync;
  logic                     restarted_sync;
  logic                     header_link_up;
  logic [SEQ_WIDTH-1:0]     header_ack;
  logic [SEQ_WIDTH-1:0]     ack_value;

  logic [1:0]               phase;
  logic                     busy;
  logic                     go;
  logic                     data_allowed;
  logic                     boundary;
  logic                     decide;

  logic                     select_valid;
  logic                     select_data;
  logic                     select_resend;
  logic [SEQ_WIDTH-1:0]     select_seq;

  logic                     fetch_valid;
  logic                     fetch_data;
  logic                     fetch_resend;
  logic [SEQ_WIDTH-1:0]     fetch_seq;

  logic                     launch;
  logic                     launch_data;
  logic [SEQ_WIDTH-1:0]     launch_seq;
  logic [SEQ_WIDTH-1:0]     nak_distance;
  logic                     nak_passed;
  logic                     nak_slot;
  logic                     carry_nak;
  logic                     last_was_nak;
  logic                     poison;
  logic                     flit_poison;
  logic                     payload_zero;

  logic [HEADER_DATA-1:0]   header_data;
  logic [31:0]              header_code;
  logic [PAYLOAD_WIDTH-1:0] flit_payload;
  logic [2:0]               flit_words;
  logic [31:0]              header_register;
  logic [PAYLOAD_WIDTH-1:0] payload_register;
  logic [31:0]              crc;

  // --------------------------------------------------------------------------
  // Crossings into the transmit clock
  // --------------------------------------------------------------------------

  sync_stage #(
    .WIDTH (5)
  ) u_link_state_sync (
    .clock    (clock),
    .reset_n  (block_reset_n),
    .data_in  ({partner_restarted, heard, partner_up, rx_locked, link_up}),
    .data_out ({restarted_sync, heard_sync, partner_up_sync, rx_locked_sync, link_up_sync})
  );

  gray_pointer_receive #(
    .WIDTH (SEQ_WIDTH)
  ) u_ack_receive (
    .clock         (clock),
    .block_reset_n (block_reset_n),
    .gray          (ack_gray),
    .value         (ack_value)
  );

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // With run low the gate stays open until the flit on the pins is complete
  // and the pipeline is empty, so the PHY never sees a held beat.
  assign busy           = select_valid | fetch_valid | phy_tx_valid;
  assign events_pending = flit_sent | resend_sent | nak_sent | replay_corrected | replay_uncorrectable;
  assign activity       = go | busy | events_pending;

  clock_gate u_gate_framer (
    .clock       (clock),
    .enable      (activity),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // The payload register is written only by data flits and by the first idle
  // flit after one, which leaves it still while idle flits are sent.
  clock_gate u_gate_payload (
    .clock       (clock),
    .enable      (launch & (launch_data | !payload_zero)),
    .test_enable (test_enable),
    .gated_clock (gated_payload_clock)
  );

  // The header register and the flags sent with it load once per flit.
  assign header_load = (phase == 2'd2) & launch;

  clock_gate u_gate_header (
    .clock       (clock),
    .enable      (header_load),
    .test_enable (test_enable),
    .gated_clock (gated_header_clock)
  );

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------

  // Decisions fall in the cycle in which beat 0 of the current flit is on the
  // pins, so the chosen flit follows it with no idle beat.
  assign go           = run & !stop_request & link_enable;
  assign data_allowed = header_link_up & rx_locked_sync & partner_up_sync;
  assign boundary     = (phase == 2'd0) | !busy;
  assign decide       = boundary & go;

  assign read_valid = decide & data_allowed & candidate_valid;
  assign read_seq   = candidate_seq;
  assign take       = read_valid & read_ready;
  assign take_seq   = candidate_seq;
  assign take_new   = (candidate_kind == KIND_NEW);

  // --------------------------------------------------------------------------
  // Header and beat 0
  // --------------------------------------------------------------------------

  // After a partner restart the header says link_up = 0 and heard = 0 until
  // the link reset. A header with link_up = 0 carries only the heard bit, so
  // NAKs wait for link_up.
  assign header_link_up = link_up_sync & !restarted_sync;
  assign header_ack     = carry_nak ? nak_seq : ack_value;

  assign launch = fetch_valid & run;

  // A partner restart detected between the slot decision and the launch
  // turns the chosen data flit into an idle flit with next_new, since a
  // header with link_up = 0 carries no data. A loss of lock or of partner_up
  // in those two cycles leaves the flit as it was chosen.
  assign launch_data = fetch_data & header_link_up;
  assign launch_seq  = (fetch_data & !header_link_up) ? next_new : fetch_seq;

  // A NAK whose flit lies before the acknowledgment is dropped from the FIFO
  // unsent, since the acknowledgment already says that the flit arrived.
  assign nak_distance = ack_value - nak_seq;
  assign nak_passed   = (nak_distance != '0) & !nak_distance[SEQ_WIDTH-1];
  assign nak_slot     = launch & !last_was_nak & header_link_up;
  assign nak_ready    = nak_slot | (nak_valid & nak_passed);
  assign carry_nak    = nak_slot & nak_valid & !nak_passed;

  // A replay read that is missing or uncorrectable is sent with an inverted
  // CRC, so the partner drops it and asks for it again.
  assign flit_poison  = launch_data & (!read_data_valid | read_uncorrectable | read_tag_mismatch);
  assign flit_words   = launch_data ? read_words : 3'd0;
  assign flit_payload = launch_data ? read_payload : '0;

  assign header_data[HEADER_SEQ_LSB +: SEQ_WIDTH]   = launch_seq;
  assign header_data[HEADER_ACK_LSB +: SEQ_WIDTH]   = header_link_up ? header_ack : {{(SEQ_WIDTH-1){1'b0}}, heard_sync & !restarted_sync};
  assign header_data[HEADER_KIND]                   = launch_data;
  assign header_data[HEADER_NAK]                    = carry_nak;
  assign header_data[HEADER_WORDS_LSB +: 3]         = flit_words;
  assign header_data[HEADER_LINK_UP]                = header_link_up;

  secded_encoder #(
    .DATA_WIDTH (HEADER_DATA),
    .CODE_WIDTH (32)
  ) u_header_encoder (
    .data (header_data),
    .code (header_code)
  );

  // --------------------------------------------------------------------------
  // CRC over the registered flit
  // --------------------------------------------------------------------------

  crc32_flit u_crc (
    .header  (header_register),
    .payload (payload_register),
    .crc     (crc)
  );

  // --------------------------------------------------------------------------
  // Pipeline and PHY registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase                <= 2'd0;
      select_valid         <= 1'b0;
      select_data          <= 1'b0;
      select_resend        <= 1'b0;
      select_seq           <= '0;
      fetch_valid          <= 1'b0;
      fetch_data           <= 1'b0;
      fetch_resend         <= 1'b0;
      fetch_seq            <= '0;
      phy_tx_data          <= 64'd0;
      phy_tx_start         <= 1'b0;
      phy_tx_valid         <= 1'b0;
      flit_sent            <= 1'b0;
      resend_sent          <= 1'b0;
      nak_sent             <= 1'b0;
      replay_corrected     <= 1'b0;
      replay_uncorrectable <= 1'b0;
    end
    else begin
      // Slot phase
      if (decide) begin
        phase <= 2'd1;
      end
      else if (busy) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      end

      // Selection
      select_valid  <= decide;
      select_data   <= take;
      select_resend <= take & (candidate_kind == KIND_RESEND);
      if (decide) begin
        select_seq <= take ? candidate_seq : next_new;
      end

      // Replay read
      fetch_valid  <= select_valid & run;
      fetch_data   <= select_data & run;
      fetch_resend <= select_resend & run;
      if (select_valid) begin
        fetch_seq <= select_seq;
      end

      // Beats
      if (phase == 2'd2) begin
        if (launch) begin
          phy_tx_data     <= {flit_payload[31:0], header_code};
          phy_tx_start    <= 1'b1;
          phy_tx_valid    <= 1'b1;
        end
        else begin
          phy_tx_data  <= 64'd0;
          phy_tx_start <= 1'b0;
          phy_tx_valid <= 1'b0;
        end
      end
      else if (phy_tx_valid) begin
        phy_tx_start <= 1'b0;
        if (phase == 2'd0) begin
          phy_tx_data <= payload_register[95:32];
        end
        else begin
          phy_tx_data <= {crc ^ {32{poison}}, payload_register[127:96]};
        end
      end

      // Events
      flit_sent            <= launch & launch_data;
      resend_sent          <= launch & launch_data & fetch_resend;
      nak_sent             <= carry_nak;
      replay_corrected     <= launch & launch_data & read_data_valid & read_corrected;
      replay_uncorrectable <= launch & flit_poison;
    end
  end

  always_ff @(posedge gated_header_clock or negedge reset_n) begin
    if (!reset_n) begin
      last_was_nak    <= 1'b0;
      poison          <= 1'b0;
      payload_zero    <= 1'b0;
      header_register <= 32'd0;
    end
    else begin
      header_register <= header_code;
      poison          <= flit_poison;
      payload_zero    <= !launch_data;
      last_was_nak    <= carry_nak;
    end
  end

  always_ff @(posedge gated_payload_clock) begin
    if (launch) begin
      payload_register <= flit_payload;
    end
  end

  assign quiescent = !busy;

endmodule
