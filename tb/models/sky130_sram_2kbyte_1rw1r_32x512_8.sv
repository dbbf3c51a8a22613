// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv    Behavioural model of the kit SRAM's timing
// ----------------------------------------------------------------------------

// Same ports and timing as the kit's Verilog model, without its message on
// every access. Inputs are registered at the rising edge. A write lands and
// read data appears 3 ns after the falling edge, and a port's data goes
// unknown 1 ns after its next rising edge.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam time READ_DELAY = 3ns;
  localparam time HOLD_DELAY = 1ns;

  logic [31:0] memory [512];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // --------------------------------------------------------------------------
  // Port 0, read and write
  // --------------------------------------------------------------------------

  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    dout0      <= #(HOLD_DELAY) 'x;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][8*lane +: 8] <= din0_reg[8*lane +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(READ_DELAY) memory[addr0_reg];
    end
  end

  // --------------------------------------------------------------------------
  // Port 1, read only
  // --------------------------------------------------------------------------

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    dout1     <= #(HOLD_DELAY) 'x;
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(READ_DELAY) memory[addr1_reg];
    end
  end

endmodule
