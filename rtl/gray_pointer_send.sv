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
  (* keep *) logic [WIDTH-1:0] binary_a;
  (* keep *) logic [WIDTH-1:0] binary_b;
  (* keep *) logic [WIDTH-1:0] binary_c;

  logic [WIDTH-1:0] distance;
  logic             target_ahead;
  logic [WIDTH-1:0] next_value;
  logic [WIDTH-1:0] next_gray;

  // ---------------------------------------------------------------------------
  // Vote
  // ---------------------------------------------------------------------------

  // The value is kept in binary as well, so that no Gray decode lies in the
  // walk loop of a core-clock sender.
  assign value = (binary_a & binary_b) | (binary_a & binary_c) | (binary_b & binary_c);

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
  // Copies
  // ---------------------------------------------------------------------------

  // All copies are rewritten from the vote every cycle. The Gray copies leave
  // the domain straight from their flops.
  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      binary_a <= '0;
    end else begin
      binary_a <= next_value;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      binary_b <= '0;
    end else begin
      binary_b <= next_value;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      binary_c <= '0;
    end else begin
      binary_c <= next_value;
    end
  end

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
