// ----------------------------------------------------------------------------
// gray_pointer_send.sv    Walked pointer sent as three Gray copies
// ----------------------------------------------------------------------------

module gray_pointer_send #(
  parameter int WIDTH = 10,
  parameter bit GATED = 1'b1
) (
  input  logic               clock,
  input  logic               test_enable,
  input  logic               block_reset_n,
  input  logic               scrub_tick,
  input  logic [WIDTH-1:0]   target,
  input  logic               load,
  input  logic               hold,
  output logic [WIDTH-1:0]   value,
  output logic [3*WIDTH-1:0] gray
);

  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << (WIDTH - 1);

  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;
  (* keep *) logic [WIDTH-1:0] binary_a;
  (* keep *) logic [WIDTH-1:0] binary_b;
  (* keep *) logic [WIDTH-1:0] binary_c;
  (* keep *) logic             ahead_a;
  (* keep *) logic             ahead_b;
  (* keep *) logic             ahead_c;

  logic             ahead;
  logic             step;
  logic [WIDTH-1:0] distance;
  logic             ahead_one;
  logic             ahead_two;
  logic             ahead_next;
  logic [WIDTH-1:0] next_value;
  logic [WIDTH-1:0] next_gray;
  logic             copy_clock;

  // ---------------------------------------------------------------------------
  // Vote
  // ---------------------------------------------------------------------------

  // The value is kept in binary as well, so that no Gray decode lies in the
  // walk loop of a core-clock sender.
  assign value = (binary_a & binary_b) | (binary_a & binary_c) | (binary_b & binary_c);
  assign ahead = (ahead_a & ahead_b) | (ahead_a & ahead_c) | (ahead_b & ahead_c);

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  // The value steps toward the target of the previous cycle, and only while
  // that target is ahead by less than half the space. A target that is
  // behind, such as a reset value, leaves it still. Hold stops the step of
  // the current cycle.
  assign step = ahead & !hold;

  // Load jumps straight to the target, so it is used only while the receiving
  // side is held in reset.
  always_comb begin
    next_value = value;
    if (load) begin
      next_value = target;
    end else if (step) begin
      next_value = value + 1'b1;
    end
  end

  assign next_gray = next_value ^ (next_value >> 1);

  // ---------------------------------------------------------------------------
  // Comparison for the next cycle
  // ---------------------------------------------------------------------------

  // The target is compared with the value of this cycle, and the step taken
  // now is allowed for by asking for a distance of two, so that the adder
  // runs in parallel with the walk instead of after it.
  assign distance   = target - value;
  assign ahead_one  = (distance != '0) & !distance[WIDTH-1];
  assign ahead_two  = (ahead_one & (distance != WIDTH'(1))) | (distance == HALF);
  assign ahead_next = !load & (step ? ahead_two : ahead_one);

  // ---------------------------------------------------------------------------
  // Copy clock gate
  // ---------------------------------------------------------------------------

  // The copies are clocked while the value walks or is about to, and on
  // every scrub tick, which rewrites them from the vote so that an upset copy
  // lives one tick period at most. A sender on a gated clock is rewritten
  // whenever that clock runs.
  if (GATED) begin : g_gate
    clock_gate u_gate_copies (
      .clock       (clock),
      .enable      (load | ahead | ahead_one | scrub_tick),
      .test_enable (test_enable),
      .gated_clock (copy_clock)
    );
  end
  else begin : g_clock
    assign copy_clock = clock;
  end

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  // The Gray copies leave the domain straight from their flops.
  (* keep *)
  always_ff @(posedge copy_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      binary_a <= '0;
      ahead_a  <= 1'b0;
    end else begin
      binary_a <= next_value;
      ahead_a  <= ahead_next;
    end
  end

  (* keep *)
  always_ff @(posedge copy_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      binary_b <= '0;
      ahead_b  <= 1'b0;
    end else begin
      binary_b <= next_value;
      ahead_b  <= ahead_next;
    end
  end

  (* keep *)
  always_ff @(posedge copy_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      binary_c <= '0;
      ahead_c  <= 1'b0;
    end else begin
      binary_c <= next_value;
      ahead_c  <= ahead_next;
    end
  end

  (* keep *)
  always_ff @(posedge copy_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_a <= '0;
    end else begin
      copy_a <= next_gray;
    end
  end

  (* keep *)
  always_ff @(posedge copy_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_b <= '0;
    end else begin
      copy_b <= next_gray;
    end
  end

  (* keep *)
  always_ff @(posedge copy_clock or negedge block_reset_n) begin
    if (!block_reset_n) begin
      copy_c <= '0;
    end else begin
      copy_c <= next_gray;
    end
  end

  assign gray = {copy_c, copy_b, copy_a};

endmodule
