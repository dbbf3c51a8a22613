// ----------------------------------------------------------------------------
// sram_512x32.sv    Dual-port 512x32 SRAM with gated clocks
// ----------------------------------------------------------------------------

module sram_512x32 (
  input  logic        test_enable,

  input  logic        clock0,
  input  logic        select0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  input  logic        capture0,
  output logic [31:0] read_data0,

  input  logic        clock1,
  input  logic        select1,
  input  logic [8:0]  address1,
  input  logic        capture1,
  output logic [31:0] read_data1
);

  logic        macro_clock0;
  logic        macro_clock1;
  logic        capture_clock0;
  logic        capture_clock1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        write_start0;
  logic [8:0]  write_address0;
  logic        read_window1;
  logic [8:0]  read_address1;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Each macro clock pin pulses only in cycles that access the port.
  clock_gate u_gate_macro0 (
    .clock       (clock0),
    .enable      (select0),
    .test_enable (test_enable),
    .gated_clock (macro_clock0)
  );

  clock_gate u_gate_macro1 (
    .clock       (clock1),
    .enable      (select1),
    .test_enable (test_enable),
    .gated_clock (macro_clock1)
  );

  clock_gate u_gate_capture0 (
    .clock       (clock0),
    .enable      (capture0),
    .test_enable (test_enable),
    .gated_clock (capture_clock0)
  );

  clock_gate u_gate_capture1 (
    .clock       (clock1),
    .enable      (capture1),
    .test_enable (test_enable),
    .gated_clock (capture_clock1)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clock0),
    .csb0   (!select0),
    .web0   (!write0),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (dout0),
    .clk1   (macro_clock1),
    .csb1   (!select1),
    .addr1  (address1),
    .dout1  (dout1)
  );

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // Read data is valid from the falling edge of the access cycle until the
  // next access, and is taken at the rising edge that ends the cycle.
  always_ff @(posedge capture_clock0) begin
    read_data0 <= dout0;
  end

  always_ff @(posedge capture_clock1) begin
    read_data1 <= dout1;
  end

  // --------------------------------------------------------------------------
  // Port collision check
  // --------------------------------------------------------------------------

  // A write holds its entry while clock0 is high after the edge that takes
  // it, and a read holds its entry for the whole clock1 cycle. Two accesses
  // overlap exactly when one starts inside the other. A write window closes
  // at the falling edge, so a clock that parks low leaves no stale window.
  // These registers feed only the assertions and are removed with them in
  // synthesis.
  always_ff @(posedge clock0) begin
    write_start0   <= select0 & write0;
    write_address0 <= address0;
  end

  always_ff @(posedge clock1) begin
    read_window1  <= select1;
    read_address1 <= address1;
  end

  always @(posedge clock0) begin
    if (select0 & write0) begin
      assert (!(read_window1 && (read_address1 == address0)));
    end
  end

  always @(posedge clock1) begin
    if (select1) begin
      assert (!(clock0 && write_start0 && (write_address0 == address1)));
    end
  end

endmodule
