// ----------------------------------------------------------------------------
// clock_monitor.sv    Loss detector for the forwarded receive clock
// ----------------------------------------------------------------------------

module clock_monitor #(
  parameter int LOST_CYCLES     = 16,
  parameter int PRESENT_CHANGES = 5
) (
  input  logic monitored_clock,
  input  logic monitored_reset_n,
  input  logic clock,
  input  logic reset_n,
  output logic lost
);

  localparam int QUIET_WIDTH   = $clog2(LOST_CYCLES + 1);
  localparam int PRESENT_WIDTH = $clog2(PRESENT_CHANGES + 1);

  logic [3:0]               divider_gray;
  logic [3:0]               divider_binary;
  logic [3:0]               divider_next;
  logic                     divided_sync;
  logic                     divided_seen;
  logic                     change;
  logic [QUIET_WIDTH-1:0]   quiet;
  logic                     quiet_full;
  logic [PRESENT_WIDTH-1:0] present;

  // ==========================================================================
  // Divide by 16 on the ungated monitored clock
  // ==========================================================================

  assign divider_binary[3] = divider_gray[3];
  assign divider_binary[2] = divider_binary[3] ^ divider_gray[2];
  assign divider_binary[1] = divider_binary[2] ^ divider_gray[1];
  assign divider_binary[0] = divider_binary[1] ^ divider_gray[0];

  assign divider_next = divider_binary + 4'd1;

  always_ff @(posedge monitored_clock or negedge monitored_reset_n) begin
    if (!monitored_reset_n) begin
      divider_gray <= 4'd0;
    end else begin
      divider_gray <= divider_next ^ (divider_next >> 1);
    end
  end

  // ==========================================================================
  // Change detection in the monitoring clock
  // ==========================================================================

  sync_stage #(.WIDTH(1)) u_divided_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (divider_gray[3]),
    .data_out (divided_sync)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divided_seen <= 1'b0;
    end else begin
      divided_seen <= divided_sync;
    end
  end

  assign change     = (divided_sync != divided_seen);
  assign quiet_full = (quiet == QUIET_WIDTH'(LOST_CYCLES));

  // Cycles since the last change
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet <= '0;
    end else if (change) begin
      quiet <= '0;
    end else if (!quiet_full) begin
      quiet <= quiet + 1'b1;
    end
  end

  // Changes seen since the loss, each within LOST_CYCLES of the previous
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      present <= '0;
    end else if (!lost || quiet_full) begin
      present <= '0;
    end else if (change) begin
      present <= present + 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lost <= 1'b0;
    end else if (!lost) begin
      lost <= quiet_full;
    end else if (present == PRESENT_WIDTH'(PRESENT_CHANGES)) begin
      lost <= 1'b0;
    end
  end

endmodule
