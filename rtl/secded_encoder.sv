// ----------------------------------------------------------------------------
// secded_encoder.sv    Extended Hamming SEC-DED encoder
// ----------------------------------------------------------------------------

module secded_encoder #(
  parameter int DATA_WIDTH = 64,
  parameter int CODE_WIDTH = 72
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] code
);

  localparam int CHECK_WIDTH = $clog2(CODE_WIDTH);

  // --------------------------------------------------------------------------
  // Code layout
  // --------------------------------------------------------------------------

  // Data bits fill the positions that are not powers of two, in order.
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

  // Data bits covered by the check bit at position 2**check
  function automatic logic [DATA_WIDTH-1:0] check_mask(input int check);
    logic [DATA_WIDTH-1:0] mask;
    for (int index = 0; index < DATA_WIDTH; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // The overall parity sees each data bit once directly and once through
  // every check bit that covers it, so only bits with an even count remain.
  function automatic logic [DATA_WIDTH-1:0] parity_mask();
    logic [DATA_WIDTH-1:0] mask;
    for (int index = 0; index < DATA_WIDTH; index++) begin
      mask[index] = 1'b1;
      for (int check = 0; check < CHECK_WIDTH; check++) begin
        mask[index] = mask[index] ^ (((data_position(index) >> check) & 1) != 0);
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Data and check bits
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < DATA_WIDTH; index++) begin : place
    localparam int POSITION = data_position(index);
    assign code[POSITION] = data[index];
  end

  for (genvar check = 0; check < CHECK_WIDTH; check++) begin : parity
    localparam logic [DATA_WIDTH-1:0] MASK = check_mask(check);
    assign code[2**check] = ^(data & MASK);
  end

  localparam logic [DATA_WIDTH-1:0] OVERALL_MASK = parity_mask();

  assign code[0] = ^(data & OVERALL_MASK);

endmodule
