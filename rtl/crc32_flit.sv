// ----------------------------------------------------------------------------
// crc32_flit.sv    CRC-32 over a flit header and payload
// ----------------------------------------------------------------------------

module crc32_flit (
  input  logic [31:0]  header,
  input  logic [127:0] payload,
  output logic [31:0]  crc
);

  localparam int             INPUT_WIDTH = 160;
  localparam logic [31:0]    POLYNOMIAL  = 32'hEDB88320;

  logic [INPUT_WIDTH-1:0] stream;

  // --------------------------------------------------------------------------
  // Parallel form
  // --------------------------------------------------------------------------

  // The serial reflected CRC is run once at elaboration on symbolic inputs.
  // Each state bit is kept as the set of input bits it depends on, with the
  // constant term (initial value and final inversion) in the top bit.
  function automatic logic [31:0][INPUT_WIDTH:0] crc_matrix();
    logic [31:0][INPUT_WIDTH:0] state;
    logic [INPUT_WIDTH:0]       feedback;
    for (int index = 0; index < 32; index++) begin
      state[index]              = '0;
      state[index][INPUT_WIDTH] = 1'b1;
    end
    for (int step = 0; step < INPUT_WIDTH; step++) begin
      feedback       = state[0];
      feedback[step] = !feedback[step];
      for (int index = 0; index < 31; index++) begin
        state[index] = state[index + 1] ^ (POLYNOMIAL[index] ? feedback : '0);
      end
      state[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    for (int index = 0; index < 32; index++) begin
      state[index][INPUT_WIDTH] = !state[index][INPUT_WIDTH];
    end
    return state;
  endfunction

  localparam logic [31:0][INPUT_WIDTH:0] MATRIX = crc_matrix();

  // Bytes go least significant first, each byte least significant bit first.
  assign stream = {payload, header};

  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : term
    assign crc[crc_bit] = ^(stream & MATRIX[crc_bit][INPUT_WIDTH-1:0]) ^ MATRIX[crc_bit][INPUT_WIDTH];
  end

endmodule
