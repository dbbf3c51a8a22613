// ----------------------------------------------------------------------------
// gray_pointer_receive.sv    Three synchronized Gray copies, voted and decoded
// ----------------------------------------------------------------------------

module gray_pointer_receive #(
  parameter int WIDTH = 10
) (
  input  logic               clock,
  input  logic               block_reset_n,
  input  logic [3*WIDTH-1:0] gray,
  output logic [WIDTH-1:0]   value
);

  logic [WIDTH-1:0] synced_a;
  logic [WIDTH-1:0] synced_b;
  logic [WIDTH-1:0] synced_c;
  logic [WIDTH-1:0] voted_gray;
  logic [WIDTH-1:0] decoded;

  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;

  // ---------------------------------------------------------------------------
  // One chain per copy
  // ---------------------------------------------------------------------------

  sync_stage #(
    .WIDTH (WIDTH)
  ) u_sync_a (
    .clock    (clock),
    .reset_n  (block_reset_n),
    .data_in  (gray[WIDTH-1:0]),
    .data_out (synced_a)
  );

  sync_stage #(
    .WIDTH (WIDTH)
  ) u_sync_b (
    .clock    (clock),
    .reset_n  (block_reset_n),
    .data_in  (gray[2*WIDTH-1:WIDTH]),
    .data_out (synced_b)
  );

  sync_stage #(
    .WIDTH (WIDTH)
  ) u_sync_c (
    .clock    (clock),
    .reset_n  (block_reset_n),
    .data_in  (gray[3*WIDTH-1:2*WIDTH]),
    .data_out (synced_c)
  );

  // ---------------------------------------------------------------------------
  // Vote and decode
  // ---------------------------------------------------------------------------

  assign voted_gray = (synced_a & synced_b) | (synced_a & synced_c) | (synced_b & synced_c);

  for (genvar i = 0; i < WIDTH; i++) begin : g_decode
    assign decoded[i] = ^voted_gray[WIDTH-1:i];
  end

  // ---------------------------------------------------------------------------
  // Decoded copies
  // ---------------------------------------------------------------------------

  // The decoded value is registered, in three copies voted at the output, so
  // that the vote and the decode take a cycle of their own. The value is
  // therefore one cycle older than the second synchronizer stage.
  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_a <= '0;
    end else begin
      copy_a <= decoded;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_b <= '0;
    end else begin
      copy_b <= decoded;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_c <= '0;
    end else begin
      copy_c <= decoded;
    end
  end

  assign value = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

endmodule
