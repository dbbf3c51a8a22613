// ----------------------------------------------------------------------------
// clock_gate.sv    Clock gate mapped to the sky130 scan gating cell
// ----------------------------------------------------------------------------

// Read by synthesis in place of rtl/clock_gate.sv. The cell's latch holds
// enable or test_enable through the high phase, as the behavioural model does.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
