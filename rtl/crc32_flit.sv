// ----------------------------------------------------------------------------
// crc32_flit.sv    CRC-32 over a flit header and payload
// ----------------------------------------------------------------------------

module crc32_flit (
  input  logic [31:0]  header,
  input  logic [127:0] payload,
  output logic [31:0]  crc
);

  localparam int          INPUT_WIDTH = 160;
  localparam int          TERM_WIDTH  = INPUT_WIDTH + 1;
  localparam logic [31:0] POLYNOMIAL  = 32'hEDB88320;

  logic [INPUT_WIDTH-1:0] stream;

  // --------------------------------------------------------------------------
  // Parallel form
  // --------------------------------------------------------------------------

  // The serial reflected CRC is run once at elaboration on symbolic inputs.
  // Each state bit is kept as the set of input bits it depends on, with the
  // constant term (initial value and final inversion) in the top bit. Row r
  // of the result lies at bits [r*TERM_WIDTH +: TERM_WIDTH].
  function automatic logic [32*TERM_WIDTH-1:0] crc_matrix();
    logic [32*TERM_WIDTH-1:0] state;
    logic [TERM_WIDTH-1:0]    feedback;
    state = '0;
    for (int row = 0; row < 32; row++) begin
      state[row*TERM_WIDTH + INPUT_WIDTH] = 1'b1;
    end
    for (int step = 0; step < INPUT_WIDTH; step++) begin
      feedback       = state[0 +: TERM_WIDTH];
      feedback[step] = !feedback[step];
      for (int row = 0; row < 31; row++) begin
        state[row*TERM_WIDTH +: TERM_WIDTH] = state[(row+1)*TERM_WIDTH +: TERM_WIDTH] ^ (POLYNOMIAL[row] ? feedback : '0);
      end
      state[31*TERM_WIDTH +: TERM_WIDTH] = POLYNOMIAL[31] ? feedback : '0;
    end
    for (int row = 0; row < 32; row++) begin
      state[row*TERM_WIDTH + INPUT_WIDTH] = !state[row*TERM_WIDTH + INPUT_WIDTH];
    end
    return state;
  endfunction

  localparam logic [32*TERM_WIDTH-1:0] MATRIX = crc_matrix();

  // Bytes go least significant first, each byte least significant bit first.
  assign stream = {payload, header};

  for (genvar row = 0; row < 32; row++) begin : term
    localparam logic [TERM_WIDTH-1:0] TERM = MATRIX[row*TERM_WIDTH +: TERM_WIDTH];
    assign crc[row] = ^(stream & TERM[INPUT_WIDTH-1:0]) ^ TERM[INPUT_WIDTH];
  end

endmodule
