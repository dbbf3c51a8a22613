// ----------------------------------------------------------------------------
// four_state_tb.sv    Unknown control outputs after reset, under Icarus
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  // rst_n is held for the specification's minimum of 100 ns. Outputs are
  // judged from 1 us after its release, once every voted domain reset has
  // released, until the end of the run.
  localparam realtime RESET_NS   = 100.0;
  localparam realtime SETTLE_NS  = 1000.0;
  localparam realtime CHECK_NS   = 40000.0;

  logic        clk_core      = 1'b0;
  logic        clk_ltx       = 1'b0;
  logic        clk_lrx       = 1'b0;
  logic        clk_apb       = 1'b0;
  logic        rst_n         = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'd0;
  logic [63:0] phy_rx_data   = 64'd0;
  logic        phy_rx_start  = 1'b0;
  logic        phy_rx_valid  = 1'b0;
  logic [31:0] fab_in_data   = 32'd0;
  logic        fab_in_valid  = 1'b0;
  logic        fab_out_ready = 1'b1;
  logic [11:0] apb_paddr     = 12'd0;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [31:0] apb_pwdata    = 32'd0;
  logic [3:0]  apb_pstrb     = 4'd0;
  logic [2:0]  apb_pprot     = 3'd0;

  wire  [7:0]  scan_out;
  wire  [63:0] phy_tx_data;
  wire         phy_tx_start;
  wire         phy_tx_valid;
  wire         fab_in_ready;
  wire  [31:0] fab_out_data;
  wire         fab_out_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  riverton_d2d dut (
    .clk_core      (clk_core),
    .clk_ltx       (clk_ltx),
    .clk_lrx       (clk_lrx),
    .clk_apb       (clk_apb),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_start  (phy_tx_start),
    .phy_tx_valid  (phy_tx_valid),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_start  (phy_rx_start),
    .phy_rx_valid  (phy_rx_valid),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // ==========================================================================
  // Clocks at their specified periods
  // ==========================================================================

  always #6.6665 clk_core = ~clk_core;
  always #10.000 clk_ltx  = ~clk_ltx;
  always #9.997  clk_lrx  = ~clk_lrx;
  always #20.000 clk_apb  = ~clk_apb;

  // ==========================================================================
  // Output check
  // ==========================================================================

  localparam int OUTPUTS = 11;

  string   names [OUTPUTS] = '{"phy_tx_valid", "phy_tx_start", "phy_tx_data", "fab_in_ready",
                               "fab_out_valid", "fab_out_data", "apb_prdata", "apb_pready",
                               "apb_pslverr", "apb_irq", "scan_out"};
  bit      unknown [OUTPUTS];
  realtime first   [OUTPUTS];
  string   seen    [OUTPUTS];
  int      failures = 0;
  longint  samples  = 0;

  function automatic void sample();
    bit    now    [OUTPUTS];
    string values [OUTPUTS];
    now[0]  = $isunknown(phy_tx_valid);
    now[1]  = $isunknown(phy_tx_start);
    now[2]  = $isunknown(phy_tx_data);
    now[3]  = $isunknown(fab_in_ready);
    now[4]  = $isunknown(fab_out_valid);
    now[5]  = $isunknown(fab_out_data);
    now[6]  = $isunknown(apb_prdata);
    now[7]  = $isunknown(apb_pready);
    now[8]  = $isunknown(apb_pslverr);
    now[9]  = $isunknown(apb_irq);
    now[10] = $isunknown(scan_out);
    values[0]  = $sformatf("%b", phy_tx_valid);
    values[1]  = $sformatf("%b", phy_tx_start);
    values[2]  = $sformatf("%h", phy_tx_data);
    values[3]  = $sformatf("%b", fab_in_ready);
    values[4]  = $sformatf("%b", fab_out_valid);
    values[5]  = $sformatf("%h", fab_out_data);
    values[6]  = $sformatf("%h", apb_prdata);
    values[7]  = $sformatf("%b", apb_pready);
    values[8]  = $sformatf("%b", apb_pslverr);
    values[9]  = $sformatf("%b", apb_irq);
    values[10] = $sformatf("%b", scan_out);
    for (int i = 0; i < OUTPUTS; i++)
      if (now[i] && !unknown[i]) begin
        unknown[i] = 1'b1;
        first[i]   = $realtime;
        seen[i]    = values[i];
      end
    samples++;
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 1'b0;
      first[i]   = 0.0;
    end

    // reset
    #(3.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("rst_n low for %0.1f ns, released at %0.1f ns", RESET_NS, $realtime);
    #(SETTLE_NS);

    // every nanosecond
    $display("outputs judged from %0.1f ns to %0.1f ns", $realtime, $realtime + CHECK_NS);
    repeat (int'(CHECK_NS))
      #(1.0) sample();

    for (int i = 0; i < OUTPUTS; i++)
      if (unknown[i]) begin
        $display("FOUR STATE FAIL %s is %s at %0.1f ns", names[i], seen[i], first[i]);
        failures++;
      end else begin
        $display("known  %s", names[i]);
      end
    $display("%0d samples, %0d outputs unknown", samples, failures);
    if (failures == 0)
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
