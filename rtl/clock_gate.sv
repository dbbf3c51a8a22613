// ----------------------------------------------------------------------------
// clock_gate.sv    Latch-based clock gate with test enable
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!clock) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clock = clock & enable_latched;

endmodule
