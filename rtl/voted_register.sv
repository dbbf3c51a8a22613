// ----------------------------------------------------------------------------
// voted_register.sv    Triplicated register with bitwise majority vote
// ----------------------------------------------------------------------------

module voted_register #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  input  logic [WIDTH-1:0] upset,
  output logic [WIDTH-1:0] data_out,
  output logic             disagree
);

  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;

  logic [WIDTH-1:0] voted;
  logic [WIDTH-1:0] next_value;

  // Vote
  assign voted    = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
  assign data_out = voted;
  assign disagree = |((copy_a ^ copy_b) | (copy_a ^ copy_c));

  // A clocked cycle without enable rewrites the voted value, so an upset copy
  // is repaired on the next edge of its clock.
  assign next_value = enable ? data_in : voted;

  // Copies, one process each so that synthesis keeps three registers
  (* keep *)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_a <= RESET_VALUE;
    end else begin
      copy_a <= next_value;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_b <= RESET_VALUE;
    end else begin
      copy_b <= next_value ^ upset;
    end
  end

  (* keep *)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_c <= RESET_VALUE;
    end else begin
      copy_c <= next_value;
    end
  end

endmodule
