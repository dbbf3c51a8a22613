// ----------------------------------------------------------------------------
// voted_bitmap.sv    Triplicated bitmap with vote, refresh and gate
// ----------------------------------------------------------------------------

module voted_bitmap #(
  parameter int BITS = 256
) (
  input  logic                    clock,
  input  logic                    run,
  input  logic                    test_enable,
  input  logic                    reset_n,
  input  logic                    refresh,
  input  logic                    clear_all,
  input  logic                    set_valid,
  input  logic [$clog2(BITS)-1:0] set_index,
  input  logic                    clear_valid,
  input  logic [$clog2(BITS)-1:0] clear_index,
  input  logic                    clear2_valid,
  input  logic [$clog2(BITS)-1:0] clear2_index,
  input  logic                    inject_valid,
  input  logic [$clog2(BITS)-1:0] inject_index,
  output logic [BITS-1:0]         bits,
  output logic                    disagree_event
);

  // ---------------------------------------------------------------------------
  // Bitmap clock gate
  // ---------------------------------------------------------------------------

  logic bitmap_clock;
  logic update;
  logic write;
  logic clear_all_run;
  logic set_run;
  logic clear_run;
  logic clear2_run;
  logic inject_run;

  assign update = clear_all | set_valid | clear_valid | clear2_valid | inject_valid;
  assign write  = update | refresh;

  // Updates act only while the domain runs. The refresh tick comes also in a
  // stopped domain and then rewrites the voted value alone (Design Review,
  // finding R26).
  assign clear_all_run = run & clear_all;
  assign set_run       = run & set_valid;
  assign clear_run     = run & clear_valid;
  assign clear2_run    = run & clear2_valid;
  assign inject_run    = run & inject_valid;

  clock_gate u_gate_bitmap (
    .clock       (clock),
    .enable      ((run & update) | refresh),
    .test_enable (test_enable),
    .gated_clock (bitmap_clock)
  );

  // ---------------------------------------------------------------------------
  // Copies, vote and next value
  // ---------------------------------------------------------------------------

  (* keep *) logic [BITS-1:0] copy_a;
  (* keep *) logic [BITS-1:0] copy_b;
  (* keep *) logic [BITS-1:0] copy_c;

  logic [BITS-1:0] set_hit;
  logic [BITS-1:0] clear_hit;
  logic [BITS-1:0] clear2_hit;
  logic [BITS-1:0] inject_hit;
  logic [BITS-1:0] next_bits;
  logic [BITS-1:0] differ;

  assign bits   = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
  assign differ = (copy_a ^ copy_b) | (copy_a ^ copy_c);

  // Index decoders
  for (genvar i = 0; i < BITS; i++) begin : g_decode
    assign set_hit[i]    = set_run & (set_index == ($clog2(BITS))'(i));
    assign clear_hit[i]  = clear_run & (clear_index == ($clog2(BITS))'(i));
    assign clear2_hit[i] = clear2_run & (clear2_index == ($clog2(BITS))'(i));
    assign inject_hit[i] = inject_run & (inject_index == ($clog2(BITS))'(i));
  end

  // A set wins over a clear of the same bit in one cycle.
  assign next_bits = clear_all_run ? '0 : ((bits & ~clear_hit & ~clear2_hit) | set_hit);

  (* keep *)
  always_ff @(posedge bitmap_clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_a <= '0;
    end else begin
      copy_a <= next_bits;
    end
  end

  (* keep *)
  always_ff @(posedge bitmap_clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_b <= '0;
    end else begin
      copy_b <= next_bits ^ inject_hit;
    end
  end

  (* keep *)
  always_ff @(posedge bitmap_clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_c <= '0;
    end else begin
      copy_c <= next_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Disagreement
  // ---------------------------------------------------------------------------

  // Every write rewrites all copies with the voted value, so each upset is
  // seen once, in the write that repairs it. The event is registered, one
  // cycle after that write, so the update logic of the tracker does not run
  // on into the event counters. It runs on the root clock so that a stop
  // never holds it high.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      disagree_event <= 1'b0;
    end else begin
      disagree_event <= run & write & (|differ);
    end
  end

endmodule
