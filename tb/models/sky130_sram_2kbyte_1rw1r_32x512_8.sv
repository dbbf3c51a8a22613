// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv    Behavioural model of the kit SRAM's timing
// ----------------------------------------------------------------------------

// Same ports and timing as the kit's Verilog model, without its message on
// every access. Inputs are registered at the rising edge. A write lands and
// read data appears 3 ns after the falling edge, and a port's data goes
// unknown 1 ns after its next rising edge. A port 0 write and a port 1 read
// of one entry that overlap fail an assertion, because the macro then
// returns undefined data.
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
    dout0      <= #1 'x;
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
      dout0 <= #3 memory[addr0_reg];
    end
  end

  // --------------------------------------------------------------------------
  // Port 1, read only
  // --------------------------------------------------------------------------

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    dout1     <= #1 'x;
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #3 memory[addr1_reg];
    end
  end

  // --------------------------------------------------------------------------
  // Port collision check
  // --------------------------------------------------------------------------

  // A write occupies its entry from the rising edge that registers it to the
  // falling edge at which it lands, and a read from the rising edge that
  // registers its address to the falling edge at which the array is read.
  // Each window is checked as it closes against the window still open on
  // the other port, so one overlap fires once in any event order, and two
  // windows that only touch at one instant do not fire.
  bit         write_open    = 1'b0;
  realtime    write_start   = 0;
  logic [8:0] write_address = '0;
  bit         read_open     = 1'b0;
  realtime    read_start    = 0;
  logic [8:0] read_address  = '0;

  always @(posedge clk0) begin
    if (!csb0 && !web0) begin
      write_open    = 1'b1;
      write_start   = $realtime;
      write_address = addr0;
    end
  end

  always @(negedge clk0) begin
    if (write_open) begin
      assert (!(read_open && read_start < $realtime && read_address == write_address))
        else $error("port 0 write and port 1 read of entry %0d overlap", write_address);
      write_open = 1'b0;
    end
  end

  always @(posedge clk1) begin
    if (!csb1) begin
      read_open    = 1'b1;
      read_start   = $realtime;
      read_address = addr1;
    end
  end

  always @(negedge clk1) begin
    if (read_open) begin
      assert (!(write_open && write_start < $realtime && write_address == read_address))
        else $error("port 1 read and port 0 write of entry %0d overlap", read_address);
      read_open = 1'b0;
    end
  end

endmodule
