// ----------------------------------------------------------------------------
// config_sync.sv    Held data crossing with request and acknowledge
// ----------------------------------------------------------------------------

module config_sync #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               CONTINUOUS  = 1'b1
) (
  input  logic             source_clock,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_load,
  input  logic             dest_clock,
  input  logic             dest_reset_n,
  input  logic             dest_enable,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_update
);

  logic             pending;
  logic             request;
  logic             acknowledge_sync;
  logic             start;
  logic [WIDTH-1:0] held_data;
  logic             request_sync;
  logic             acknowledge;
  logic             capture;

  // ==========================================================================
  // Source side
  // ==========================================================================

  // A transfer starts when the previous one is acknowledged. In continuous
  // mode the value is sent again after every acknowledge, so the destination
  // copy follows the source and an upset in it lasts one transfer at most.
  assign start = (acknowledge_sync == request) && (pending || CONTINUOUS);

  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      pending <= 1'b0;
    end else if (source_load) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      held_data <= RESET_VALUE;
      request   <= 1'b0;
    end else if (start) begin
      held_data <= source_data;
      request   <= !request;
    end
  end

  sync_stage #(.WIDTH(1)) u_acknowledge_sync (
    .clock    (source_clock),
    .reset_n  (source_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================

  sync_stage #(.WIDTH(1)) u_request_sync (
    .clock    (dest_clock),
    .reset_n  (dest_reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request waits while the destination is disabled, so a value loaded
  // while the receiving logic is in reset or stopped is not lost.
  assign capture = (request_sync != acknowledge) & dest_enable;

  always_ff @(posedge dest_clock or negedge dest_reset_n) begin
    if (!dest_reset_n) begin
      dest_data   <= RESET_VALUE;
      acknowledge <= 1'b0;
      dest_update <= 1'b0;
    end else begin
      dest_update <= capture;
      if (capture) begin
        dest_data   <= held_data;
        acknowledge <= request_sync;
      end
    end
  end

endmodule
