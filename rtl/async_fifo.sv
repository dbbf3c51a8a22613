// ----------------------------------------------------------------------------
// async_fifo.sv    Dual-clock FIFO with Gray pointers
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 4
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int                       ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int                       POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] FULL_PATTERN  = {2'b11, {(POINTER_WIDTH - 2){1'b0}}};

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic                     write_accept;
  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     read_accept;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // Full when the pointers differ in their two top Gray bits only
  assign write_ready        = (write_gray ^ read_gray_synced) != FULL_PATTERN;
  assign write_accept       = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage holds data that is always written before it is read.
  always_ff @(posedge write_clock) begin
    if (write_accept) begin
      storage[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  sync_stage #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_read_gray (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign read_valid        = read_gray != write_gray_synced;
  assign read_accept       = read_valid & read_ready;
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_data         = storage[read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_stage #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_write_gray (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

endmodule
