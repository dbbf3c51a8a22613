// ----------------------------------------------------------------------------
// riverton_pkg.sv    Shared sizes, header fields and window helpers
// ----------------------------------------------------------------------------

// Each module imports only the constants it uses.
/* verilator lint_off UNUSEDPARAM */
package riverton_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // WINDOW may be any value from 192 to 320, so bitmap positions wrap at
  // WINDOW and never at a power of two.
  localparam int WINDOW         = 224;
  localparam int SEQ_WIDTH      = 10;
  localparam int ENTRY_WIDTH    = 9;
  localparam int PAYLOAD_WIDTH  = 128;
  localparam int ENTRY_BITS     = 160;
  localparam int HEADER_DATA    = 26;
  localparam int INDEX_WIDTH    = $clog2(WINDOW);
  localparam int REFRESH_CYCLES = 64;

  // ---------------------------------------------------------------------------
  // Header data fields
  // ---------------------------------------------------------------------------

  localparam int HEADER_SEQ_LSB   = 0;
  localparam int HEADER_ACK_LSB   = 10;
  localparam int HEADER_KIND      = 20;
  localparam int HEADER_NAK       = 21;
  localparam int HEADER_WORDS_LSB = 22;
  localparam int HEADER_LINK_UP   = 25;

  // ---------------------------------------------------------------------------
  // Candidate kinds
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_RESEND = 2'd1;
  localparam logic [1:0] KIND_NEW    = 2'd2;

  // ---------------------------------------------------------------------------
  // Window helpers
  // ---------------------------------------------------------------------------

  // Bitmap position from the distance of a sequence to the sequence held at
  // position 0. For every sequence in the window that distance is below
  // 2 * WINDOW, so one conditional subtraction completes the reduction.
  function automatic logic [INDEX_WIDTH-1:0] window_position(input logic [SEQ_WIDTH-1:0] distance);
    if (distance >= SEQ_WIDTH'(WINDOW)) begin
      return INDEX_WIDTH'(distance - SEQ_WIDTH'(WINDOW));
    end
    return INDEX_WIDTH'(distance);
  endfunction

  // Next bitmap position, wrapping at WINDOW
  function automatic logic [INDEX_WIDTH-1:0] window_next(input logic [INDEX_WIDTH-1:0] position);
    logic [INDEX_WIDTH-1:0] following;
    following = position + 1'b1;
    if (position == INDEX_WIDTH'(WINDOW - 1)) begin
      following = '0;
    end
    return following;
  endfunction

  // Sequence a is before sequence b (modulo 1024, distance 1 to 511)
  function automatic logic seq_before(input logic [SEQ_WIDTH-1:0] a, input logic [SEQ_WIDTH-1:0] b);
    logic [SEQ_WIDTH-1:0] distance;
    distance = b - a;
    return (distance != '0) && !distance[SEQ_WIDTH-1];
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
