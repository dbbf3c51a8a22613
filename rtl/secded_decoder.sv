// ----------------------------------------------------------------------------
// secded_decoder.sv    Extended Hamming SEC-DED decoder and corrector
// ----------------------------------------------------------------------------

module secded_decoder #(
  parameter int DATA_WIDTH = 64,
  parameter int CODE_WIDTH = 72
) (
  input  logic [CODE_WIDTH-1:0] code,
  output logic [DATA_WIDTH-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  localparam int CHECK_WIDTH = $clog2(CODE_WIDTH);

  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   parity;
  logic                   position_valid;

  // --------------------------------------------------------------------------
  // Code layout
  // --------------------------------------------------------------------------

  function automatic int data_position(input int index);
    int count;
    int position;
    count    = 0;
    position = 0;
    for (int candidate = 1; candidate < CODE_WIDTH; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // Code positions whose index has bit check set
  function automatic logic [CODE_WIDTH-1:0] syndrome_mask(input int check);
    logic [CODE_WIDTH-1:0] mask;
    for (int position = 0; position < CODE_WIDTH; position++) begin
      mask[position] = ((position >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Syndrome and parity
  // --------------------------------------------------------------------------

  for (genvar check = 0; check < CHECK_WIDTH; check++) begin : check_sum
    localparam logic [CODE_WIDTH-1:0] MASK = syndrome_mask(check);
    assign syndrome[check] = ^(code & MASK);
  end

  assign parity = ^code;

  // A syndrome beyond the last position cannot come from one flipped bit.
  assign position_valid = (32'(syndrome) < CODE_WIDTH);

  assign corrected     = parity & position_valid;
  assign uncorrectable = parity ? !position_valid : (syndrome != '0);

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < DATA_WIDTH; index++) begin : correct
    localparam int POSITION = data_position(index);
    assign data[index] = code[POSITION] ^ (parity & (syndrome == CHECK_WIDTH'(POSITION)));
  end

endmodule
