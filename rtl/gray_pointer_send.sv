// ----------------------------------------------------------------------------
// gray_pointer_send.sv    Walked pointer sent as three Gray copies
// ----------------------------------------------------------------------------

module gray_pointer_send #(
  parameter int WIDTH = 10
) (
  input  logic               clock,
  input  logic               block_reset_n,
  input  logic [WIDTH-1:0]   target,
  input  logic               load,
  output logic [WIDTH-1:0]   value,
  output logic [3*WIDTH-1:0] gray
);

  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;

  logic [WIDTH-1:0] voted_gray;
  logic [WIDTH-1:0] distance;
  logic             target_ahead;
  logic [WIDTH-1:0] next_value;
  logic [WIDTH-1:0] next_gray;

  // ---------------------------------------------------------------------------
  // Vote and decode
  // ---------------------------------------------------------------------------

  assign voted_gray = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

  for (genvar i = 0; i < WIDTH; i++) begin : g_decode
    assign value[i] = ^voted_gray[WIDTH-1:i];
  end

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  // The value steps only toward a target that is ahead by less than half the
  // space. A target that is behind, such as a reset value, leaves it still.
  assign distance     = target - value;
  assign target_ahead = (distance != '0) & !distance[WIDTH-1];

  // Load jumps straight to the target, so it is used only while the receiving
  // side is held in reset.
  always_comb begin
    next_value = value;
    if (load) begin
      next_value = target;
    end else if (target_ahead) begin
      next_value = value + 1'b1;
    end
  end

  assign next_gray = next_value ^ (next_value >> 1);

  // ---------------------------------------------------------------------------
  // Gray copies
  // ---------------------------------------------------------------------------

  // All three are rewritten from the vote every cycle and leave the domain
  // straight from their flops.
  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_a <= '0;
    end else begin
      copy_a <= next_gray;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_b <= '0;
    end else begin
      copy_b <= next_gray;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_c <= '0;
    end else begin
      copy_c <= next_gray;
    end
  end

  assign gray = {copy_c, copy_b, copy_a};

endmodule
