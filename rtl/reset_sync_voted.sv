// ----------------------------------------------------------------------------
// reset_sync_voted.sv    Triplicated reset synchronizer with majority vote
// ----------------------------------------------------------------------------

module reset_sync_voted (
  input  logic clock,
  input  logic clear_n,
  input  logic test_mode,
  output logic reset_n
);

  (* keep *) logic [1:0] chain_a;
  (* keep *) logic [1:0] chain_b;
  (* keep *) logic [1:0] chain_c;
  (* keep *) logic       voted;

  // Three chains, cleared together by the source
  (* keep *) always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      chain_a <= 2'b00;
    end else begin
      chain_a <= {chain_a[0], 1'b1};
    end
  end

  (* keep *) always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      chain_b <= 2'b00;
    end else begin
      chain_b <= {chain_b[0], 1'b1};
    end
  end

  (* keep *) always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      chain_c <= 2'b00;
    end else begin
      chain_c <= {chain_c[0], 1'b1};
    end
  end

  // Majority vote
  assign voted = (chain_a[1] & chain_b[1]) | (chain_a[1] & chain_c[1]) | (chain_b[1] & chain_c[1]);

  // Shift mode holds the reset inactive
  assign reset_n = voted | test_mode;

endmodule
