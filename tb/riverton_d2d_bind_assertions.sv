// ----------------------------------------------------------------------------
// riverton_d2d_bind_assertions.sv    Bench assertions bound into SRAM and replay
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ============================================================================
// SRAM macro clock gates
// ============================================================================

// The clock pin of each macro port pulses only in a cycle that accesses
// that port. The select of the cycle is read at the gated edge, before the
// port 0 stage or the port 1 read logic updates it.
module sram_clock_gate_assertions (
  input logic test_enable,
  input logic select0,
  input logic macro_clock0,
  input logic select1,
  input logic macro_clock1
);

  import riverton_reference::fail;

  always @(posedge macro_clock0) begin
    assert (test_enable || select0)
      else fail($sformatf("%m: macro port 0 clock pulsed in a cycle without a port 0 access"));
  end

  always @(posedge macro_clock1) begin
    assert (test_enable || select1)
      else fail($sformatf("%m: macro port 1 clock pulsed in a cycle without a port 1 access"));
  end

endmodule

bind sram_512x32 sram_clock_gate_assertions u_clock_gate_assertions (
  .test_enable  (test_enable),
  .select0      (select0),
  .macro_clock0 (macro_clock0),
  .select1      (select1),
  .macro_clock1 (macro_clock1)
);

// ============================================================================
// Replay scrub write-back against a cancel in the same cycle
// ============================================================================

// A scrub write-back waits in SCRUB_WRITE for the grant and for a cycle
// without a packer write. A cancel in that cycle (the free pointer passing
// the entry, or a cancel kept from an earlier cycle) must stop it, so the
// macros take no write of the entry at the edge that would carry it
// (Interface Specification, section 6.1). Each time the case is met it is
// reported, and the port 0 stage is checked at the next edge.
module replay_writeback_assertions (
  input logic       clock_core,
  input logic       writeback_ready,
  input logic       passed,
  input logic       kept_cancel,
  input logic [8:0] scrub_entry,
  input logic       stage_select,
  input logic       stage_write,
  input logic [8:0] stage_address
);

  import riverton_reference::fail;
  import riverton_reference::note;

  bit          pending       = 1'b0;
  logic [8:0]  pending_entry = '0;
  int unsigned cases         = 0;

  always @(posedge clock_core) begin
    if (pending) begin
      assert (!(stage_select && stage_write && stage_address == pending_entry))
        else fail($sformatf("%m: scrub write-back of entry %0d made although it was cancelled in its cycle",
                            pending_entry));
    end

    // A cancel kept from an earlier cycle sends the scrubber out of
    // SCRUB_WRITE at once, so it never meets a write-back that is ready.
    assert (!(writeback_ready && kept_cancel))
      else fail($sformatf("%m: kept cancel met a ready write-back of entry %0d", scrub_entry));

    pending       = writeback_ready && passed;
    pending_entry = scrub_entry;
    if (pending) begin
      cases++;
      note($sformatf("replay write-back of entry %0d met the free pointer passing it in the same cycle (%0d)",
                     scrub_entry, cases));
    end
  end

endmodule

bind replay_buffer replay_writeback_assertions u_writeback_assertions (
  .clock_core      (clock_core),
  .writeback_ready (run_core && scrub_state == SCRUB_WRITE && scrub_grant && !write_fire),
  .passed          (scrub_passed),
  .kept_cancel     (scrub_cancel),
  .scrub_entry     (scrub_seq[8:0]),
  .stage_select    (stage_select),
  .stage_write     (stage_write),
  .stage_address   (stage_address)
);
