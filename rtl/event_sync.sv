// ----------------------------------------------------------------------------
// event_sync.sv    Event pulse crossing by toggle and edge detect
// ----------------------------------------------------------------------------

module event_sync #(
  parameter int SPACING = 3
) (
  input  logic source_clock,
  input  logic source_reset_n,
  input  logic event_pulse,
  input  logic dest_clock,
  input  logic dest_reset_n,
  output logic dest_pulse
);

  localparam int PENDING_MAX = 15;
  localparam int GAP_WIDTH   = $clog2(SPACING + 1);

  logic [3:0]           pending;
  logic [GAP_WIDTH-1:0] gap;
  logic                 send;
  logic                 toggle;
  logic                 toggle_sync;
  logic                 toggle_seen;

  // ==========================================================================
  // Source side
  // ==========================================================================

  // Successive toggles are held SPACING source cycles apart, so the
  // destination samples every level at least once. Events that arrive
  // faster wait in the pending count.
  assign send = (pending != 4'd0) && (gap == '0);

  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      pending <= 4'd0;
    end else if (event_pulse && !send) begin
      if (pending != 4'(PENDING_MAX)) begin
        pending <= pending + 4'd1;
      end
    end else if (!event_pulse && send) begin
      pending <= pending - 4'd1;
    end
  end

  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      gap <= '0;
    end else if (send) begin
      gap <= GAP_WIDTH'(SPACING - 1);
    end else if (gap != '0) begin
      gap <= gap - 1'b1;
    end
  end

  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      toggle <= 1'b0;
    end else if (send) begin
      toggle <= !toggle;
    end
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  sync_stage #(.WIDTH(1)) u_toggle_sync (
    .clock    (dest_clock),
    .reset_n  (dest_reset_n),
    .data_in  (toggle),
    .data_out (toggle_sync)
  );

  always_ff @(posedge dest_clock or negedge dest_reset_n) begin
    if (!dest_reset_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign dest_pulse = (toggle_sync != toggle_seen);

endmodule
