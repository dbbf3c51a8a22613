// ----------------------------------------------------------------------------
// riverton_d2d_tb.sv    Top-level testbench with a partner die model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module riverton_d2d_tb;

  import riverton_reference::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID                    = 12'h000;
  localparam logic [11:0] CONTROL               = 12'h004;
  localparam logic [11:0] DOMAIN_REQ            = 12'h008;
  localparam logic [11:0] DOMAIN_STATE          = 12'h00C;
  localparam logic [11:0] STATUS                = 12'h010;
  localparam logic [11:0] IRQ_STATUS            = 12'h014;
  localparam logic [11:0] LINK_RESET            = 12'h018;
  localparam logic [11:0] FLUSH_CYCLES          = 12'h020;
  localparam logic [11:0] REPLAY_TIMEOUT        = 12'h024;
  localparam logic [11:0] NAK_RETRY             = 12'h028;
  localparam logic [11:0] SCRUB_INTERVAL        = 12'h02C;
  localparam logic [11:0] STOP_TIMEOUT          = 12'h030;
  localparam logic [11:0] INJECT                = 12'h034;
  localparam logic [11:0] COUNTER_CLEAR         = 12'h038;
  localparam logic [11:0] CRC_ERRORS            = 12'h040;
  localparam logic [11:0] HEADER_CORRECTED      = 12'h044;
  localparam logic [11:0] HEADER_UNCORRECTABLE  = 12'h048;
  localparam logic [11:0] REPLAY_CORRECTED      = 12'h04C;
  localparam logic [11:0] REPLAY_UNCORRECTABLE  = 12'h050;
  localparam logic [11:0] REORDER_CORRECTED     = 12'h054;
  localparam logic [11:0] REORDER_UNCORRECTABLE = 12'h058;
  localparam logic [11:0] SENT_DISAGREE         = 12'h05C;
  localparam logic [11:0] RECEIVED_DISAGREE     = 12'h060;
  localparam logic [11:0] DUPLICATES            = 12'h064;
  localparam logic [11:0] NAKS_SENT             = 12'h068;
  localparam logic [11:0] NAKS_RECEIVED         = 12'h06C;
  localparam logic [11:0] RESENDS               = 12'h070;
  localparam logic [11:0] TIMEOUTS              = 12'h074;
  localparam logic [11:0] OUTSTANDING           = 12'h078;
  localparam logic [11:0] NAKS_STALE            = 12'h07C;
  localparam logic [11:0] NAKS_DROPPED          = 12'h080;

  localparam logic [31:0] ID_VALUE              = 32'h5244_3201;

  localparam int CORE          = 0;
  localparam int LTX           = 1;
  localparam int LRX           = 2;

  localparam int RUNNING       = 0;
  localparam int STOPPING      = 1;
  localparam int STOPPED       = 2;
  localparam int RESETTING     = 3;

  localparam int REQUEST_STOP       = 1;
  localparam int REQUEST_RESTART    = 2;
  localparam int REQUEST_RESET      = 4;
  localparam int REQUEST_RESET_STAY = 8;

  localparam int INJECT_REPLAY     = 1;
  localparam int INJECT_REORDER    = 2;
  localparam int INJECT_SENT       = 3;
  localparam int INJECT_RECEIVED   = 4;
  localparam int INJECT_TX_POINTER = 5;
  localparam int INJECT_RX_POINTER = 6;
  localparam int INJECT_HEADER     = 7;

  // Tracked window of the design. The inject run also measures it at the
  // ports and fails if it differs.
  localparam int WINDOW = riverton_pkg::WINDOW;

  // Link reset hold in clk_apb cycles (Interface Specification, section 5.9)
  localparam int LINK_RESET_CYCLES = 256;

  // Bitmap refresh period in link cycles (Specification, section 6)
  localparam int REFRESH_CYCLES = 64;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core     = 1'b0;
  logic        clk_ltx      = 1'b0;
  logic        clk_lrx      = 1'b0;
  logic        clk_apb      = 1'b0;
  logic        rst_n        = 1'b1;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = 8'd0;
  wire  [7:0]  scan_out;

  wire  [63:0] phy_tx_data;
  wire         phy_tx_start;
  wire         phy_tx_valid;
  logic [63:0] phy_rx_data  = 64'd0;
  logic        phy_rx_start = 1'b0;
  logic        phy_rx_valid = 1'b0;

  logic [31:0] fab_in_data   = 32'd0;
  logic        fab_in_valid  = 1'b0;
  wire         fab_in_ready;
  wire  [31:0] fab_out_data;
  wire         fab_out_valid;
  logic        fab_out_ready = 1'b0;

  logic [11:0] apb_paddr   = 12'd0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [3:0]  apb_pstrb   = 4'd0;
  logic [2:0]  apb_pprot   = 3'd0;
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
  // Clocks
  // ==========================================================================

  realtime core_high   = 6.666;
  realtime core_low    = 6.667;
  realtime ltx_half    = 10.0;
  realtime lrx_half    = 9.997;
  realtime apb_half    = 20.0;
  bit      lrx_running = 1'b1;

  initial begin
    #(1.0 + ($urandom % 6000) / 1000.0);
    forever begin
      #(core_high) clk_core = 1'b1;
      #(core_low)  clk_core = 1'b0;
    end
  end

  initial begin
    #(1.0 + ($urandom % 9000) / 1000.0);
    forever #(ltx_half) clk_ltx = ~clk_ltx;
  end

  // clk_lrx stops only while low, as a forwarded clock that parks
  initial begin
    #(1.0 + ($urandom % 9000) / 1000.0);
    forever begin
      if (!lrx_running && !clk_lrx)
        wait (lrx_running);
      #(lrx_half) clk_lrx = ~clk_lrx;
    end
  end

  initial begin
    #(1.0 + ($urandom % 19000) / 1000.0);
    forever #(apb_half) clk_apb = ~clk_apb;
  end

  function automatic void set_lrx_ppm(int ppm);
    lrx_half = 10.0 / (1.0 + ppm * 1.0e-6);
    lrx_half = $floor(lrx_half * 1000.0 + 0.5) / 1000.0;
    note($sformatf("clk_lrx period %0.3f ns (%0d ppm)", 2.0 * lrx_half, ppm));
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name         = "workload";
  bit      finished          = 1'b0;
  bit      checks_on         = 1'b0;
  bit      ltx_reset_asked   = 1'b0;
  bit      ltx_reset_seen    = 1'b0;
  bit      idle_seq_reported = 1'b0;
  bit      idle_zero_reported = 1'b0;
  realtime ltx_window_start  = -1.0;
  realtime trace_from        = -1.0;
  realtime trace_to          = -1.0;

  // Flit trace for diagnosis, between +trace_from and +trace_to (ns)
  function automatic void trace_flit(string direction, header_t header, string extra);
    if ($realtime >= trace_from && $realtime <= trace_to)
      $display("[%0.3f ns] %s %s seq %0d ack %0d nak %0d words %0d link_up %0d %s", $realtime,
               direction, header.kind ? "data" : "idle", header.seq, header.ack, header.nak,
               header.words, header.link_up, extra);
  endfunction

  // ==========================================================================
  // Word streams and scoreboards
  // ==========================================================================

  // Words are an odd multiple of their index, so the index is recovered
  // from any delivered word and a loss, repeat or swap is named exactly.
  function automatic logic [31:0] stream_word(bit stream, longint index);
    logic [31:0] product;
    product = 32'(index) * 32'h9E37_79B1;
    return product ^ (stream ? 32'hC35A_A53C : 32'h3CA5_5AC3);
  endfunction

  function automatic longint stream_index(bit stream, logic [31:0] word, longint near);
    logic [31:0] low;
    logic [31:0] offset;
    low    = (word ^ (stream ? 32'hC35A_A53C : 32'h3CA5_5AC3)) * 32'h0E8B_2F51;
    offset = low - 32'(near);
    return near + longint'($signed(offset));
  endfunction

  class word_stream;
    string  name;
    bit     stream;
    longint produced;
    longint consumed;
    longint lost;
    longint loss_low[$];
    longint loss_high[$];
    int     loss_words[$];

    function new(string name, bit stream);
      this.name     = name;
      this.stream   = stream;
      this.produced = 0;
      this.consumed = 0;
      this.lost     = 0;
    endfunction

    // A later delivery may skip the words [low, high), at most max_words of them.
    function void allow_loss(longint low, longint high, int max_words);
      loss_low.push_back(low);
      loss_high.push_back(high);
      loss_words.push_back(max_words);
    endfunction

    function bit loss_allowed(longint first, longint last_plus_one);
      for (int i = 0; i < loss_low.size(); i++)
        if (first >= loss_low[i] && last_plus_one <= loss_high[i] &&
            last_plus_one - first <= loss_words[i])
          return 1'b1;
      return 1'b0;
    endfunction

    function void consume(logic [31:0] word);
      longint index;
      index = stream_index(stream, word, consumed);
      if (index == consumed) begin
        consumed++;
      end else if (index < consumed) begin
        fail($sformatf("%s: word %0d delivered again or out of order (next expected %0d)",
                       name, index, consumed));
      end else if (index >= produced) begin
        fail($sformatf("%s: word 0x%08h (index %0d) was never sent (%0d sent, next expected %0d)",
                       name, word, index, produced, consumed));
      end else if (loss_allowed(consumed, index)) begin
        note($sformatf("%s: words %0d to %0d lost where the reset rule allows it",
                       name, consumed, index - 1));
        lost     += index - consumed;
        consumed  = index + 1;
      end else begin
        fail($sformatf("%s: words %0d to %0d lost, word %0d delivered next",
                       name, consumed, index - 1, index));
        consumed = index + 1;
      end
    endfunction
  endclass

  word_stream to_partner;
  word_stream from_partner;

  // ==========================================================================
  // APB driver
  // ==========================================================================

  // Transfers are served in the order they are asked for.
  bit          apb_busy       = 1'b0;
  int          apb_tickets    = 0;
  int          apb_serving    = 0;
  logic [31:0] control_value  = 32'd0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output logic error);
    int ticket;
    ticket = apb_tickets;
    apb_tickets++;
    while (apb_serving != ticket || apb_busy)
      @(negedge clk_apb);
    apb_busy = 1'b1;
    @(negedge clk_apb);
    apb_psel    =  1'b1;
    apb_penable =  1'b0;
    apb_pwrite  =  write;
    apb_paddr   =  address;
    apb_pwdata  =  write ? data : 32'($urandom);
    apb_pstrb   =  write ? strobe : 4'd0;
    apb_pprot   =  3'($urandom);
    @(negedge clk_apb);
    apb_penable =  1'b1;
    #(apb_half - 1.0);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready is not 1 in the access phase at 0x%03h", address));
    read_data = apb_prdata;
    error     = apb_pslverr;

    // An ltx reset that was asked for is known to have begun once
    // DOMAIN_STATE shows ltx in state 3. Flits sent before then keep the
    // strict sequence checks.
    if (!write && address == DOMAIN_STATE && read_data[3:2] == 2'd3 && ltx_reset_asked) begin
      ltx_reset_seen  = 1'b1;
      ltx_reset_asked = 1'b0;
    end
    @(negedge clk_apb);
    apb_psel    =  1'b0;
    apb_penable =  1'b0;
    apb_pwrite  =  1'b0;
    apb_busy     = 1'b0;
    apb_serving++;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, 4'hF, unused, error);
    if (error)
      fail($sformatf("pslverr on a write of 0x%08h to 0x%03h", data, address));
    if (address == CONTROL) begin
      control_value    = data;
      ltx_window_start = $realtime + 400.0;
    end
    if (address == LINK_RESET && data[0])
      dut_epoch_pending = 1'b1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, 4'h0, data, error);
    if (error)
      fail($sformatf("pslverr on a read of 0x%03h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  // ==========================================================================
  // Domain state poller and quiet-port checks
  // ==========================================================================

  bit          poll_enable       = 1'b0;
  logic [31:0] latest_state      = 32'd0;
  realtime     latest_state_time = 0;
  longint      state_reads       = 0;
  bit          expect_lrx_clock  = 1'b1;
  realtime     last_fab_in_transfer  = -1.0;
  realtime     last_fab_out_transfer = -1.0;
  realtime     last_fab_in_ready     = -1.0;
  realtime     last_fab_out_valid    = -1.0;
  realtime     last_phy_tx_valid     = -1.0;
  realtime     last_phy_tx_idle      = -1.0;
  realtime     ltx_running_since     = -1.0;
  longint      quiet_checks          = 0;

  function automatic int domain_field(logic [31:0] state, int domain);
    return int'(state[2 * domain +: 2]);
  endfunction

  function automatic void check_quiet(logic [31:0] previous, logic [31:0] current,
                                      realtime previous_time, realtime current_time);
    realtime from_time;
    realtime to_time;
    from_time = previous_time;
    to_time   = current_time - 80.0;
    if (to_time <= from_time)
      return;

    // stopped or in reset: no fabric transfer, no PHY beat
    if (domain_field(previous, CORE) >= STOPPED && domain_field(current, CORE) >= STOPPED) begin
      quiet_checks++;
      if (last_fab_in_transfer > from_time && last_fab_in_transfer < to_time)
        fail($sformatf("fab_in accepted a word at %0.3f ns while core was stopped or in reset",
                       last_fab_in_transfer));
      if (last_fab_out_transfer > from_time && last_fab_out_transfer < to_time)
        fail($sformatf("fab_out delivered a word at %0.3f ns while core was stopped or in reset",
                       last_fab_out_transfer));
      if (last_fab_in_ready > from_time && last_fab_in_ready < to_time)
        fail($sformatf("fab_in_ready high at %0.3f ns while core was stopped or in reset",
                       last_fab_in_ready));
      if (last_fab_out_valid > from_time && last_fab_out_valid < to_time)
        fail($sformatf("fab_out_valid high at %0.3f ns while core was stopped or in reset",
                       last_fab_out_valid));
    end
    if (domain_field(previous, LTX) >= STOPPED && domain_field(current, LTX) >= STOPPED) begin
      quiet_checks++;
      if (last_phy_tx_valid > from_time && last_phy_tx_valid < to_time)
        fail($sformatf("phy_tx_valid at %0.3f ns while ltx was stopped or in reset",
                       last_phy_tx_valid));
    end

    // running and enabled: a flit on every beat
    if (domain_field(current, LTX) == RUNNING && control_value[0] && rst_n) begin
      if (ltx_running_since < 0.0)
        ltx_running_since = previous_time;
      if (last_phy_tx_idle > ltx_running_since + 400.0 && last_phy_tx_idle < to_time &&
          last_phy_tx_idle > ltx_window_start)
        fail($sformatf("phy_tx_valid low at %0.3f ns while ltx runs and the link is enabled",
                       last_phy_tx_idle));
    end else begin
      ltx_running_since = -1.0;
    end

    if (expect_lrx_clock && current[8])
      fail("DOMAIN_STATE reports clk_lrx lost while clk_lrx runs");
  endfunction

  task automatic state_poller();
    logic [31:0] value;
    logic [31:0] previous;
    realtime     previous_time;
    bit          have_previous;
    have_previous = 1'b0;
    previous      = 32'd0;
    previous_time = 0;
    forever begin
      if (!poll_enable) begin
        have_previous     = 1'b0;
        ltx_running_since = -1.0;
        wait (poll_enable);
      end
      apb_read(DOMAIN_STATE, value);
      latest_state      = value;
      latest_state_time = $realtime;
      state_reads++;
      if (have_previous && rst_n)
        check_quiet(previous, value, previous_time, latest_state_time);
      previous      = value;
      previous_time = latest_state_time;
      have_previous = rst_n;
    end
  endtask

  // Wait until every domain in the mask shows the state, read by the poller
  // or directly when the poller is off.
  task automatic wait_states(input int mask, input int state, input realtime timeout_ns,
                             input string what);
    realtime     start;
    logic [31:0] value;
    bit          done;
    longint      seen;
    start = $realtime;
    done  = 1'b0;
    while (!done) begin
      if (poll_enable) begin
        seen = state_reads;
        while (state_reads == seen && poll_enable)
          @(negedge clk_apb);
        value = latest_state;
      end else begin
        apb_read(DOMAIN_STATE, value);
      end
      done = 1'b1;
      for (int d = 0; d < 3; d++)
        if (mask[d] && domain_field(value, d) != state)
          done = 1'b0;
      if (!done && $realtime - start > timeout_ns) begin
        fail($sformatf("%s: DOMAIN_STATE 0x%03h after %0.0f ns, waiting for state %0d on mask %0d",
                       what, value, timeout_ns, state, mask));
        done = 1'b1;
      end
    end
  endtask

  task automatic domain_request(input int mask, input int request);
    logic [31:0] value;
    value = 32'd0;
    for (int d = 0; d < 3; d++)
      if (mask[d])
        value[8 * d +: 8] = 8'(request);
    if (mask[LTX] && request >= REQUEST_RESET)
      ltx_reset_asked = 1'b1;
    if ($realtime >= trace_from && $realtime <= trace_to)
      note($sformatf("DOMAIN_REQ 0x%06h", value));
    apb_write(DOMAIN_REQ, value);
  endtask

  // ==========================================================================
  // Fabric side of the design
  // ==========================================================================

  localparam int OFF    = 0;
  localparam int FULL   = 1;
  localparam int RANDOM = 2;
  localparam int BURST  = 3;

  int      source_mode       = OFF;
  longint  source_limit      = -1;
  int      source_percent    = 80;
  int      burst_words_max   = 11;
  int      gap_cycles_max    = 200;
  int      burst_left        = 0;
  int      gap_left          = 0;
  int      sink_mode         = FULL;
  int      sink_percent      = 80;
  longint  core_cycles       = 0;
  int      core_since_reset  = 0;
  bit      reset_window      = 1'b0;
  longint  gap_checked_words = -1;
  longint  gap_pending_words = -1;
  int      gap_pending_left  = 0;
  int      flush_cycles      = 64;
  bit      gap_check         = 1'b0;
  bit      held_valid        = 1'b0;
  logic [31:0] held_data     = 32'd0;
  bit      forced_window     = 1'b0;

  always @(posedge clk_core) begin : fabric
    bit accept;
    core_cycles++;
    if (!rst_n)
      core_since_reset = 0;
    else if (core_since_reset < 1000)
      core_since_reset++;

    // transfers of the last cycle
    accept = fab_in_valid && fab_in_ready;
    if (fab_in_ready)
      last_fab_in_ready = $realtime;
    if (fab_out_valid)
      last_fab_out_valid = $realtime;

    // a word offered at fab_out stays until taken
    if (held_valid && rst_n && !forced_window &&
        (fab_out_valid !== 1'b1 || fab_out_data !== held_data))
      fail($sformatf("fab_out withdrew or changed word 0x%08h before it was taken", held_data));
    held_valid = fab_out_valid && !fab_out_ready && rst_n;
    held_data  = fab_out_data;

    if (accept) begin
      if (!rst_n || core_since_reset < 5)
        fail("fab_in accepted a word during rst_n or in the four cycles after it");
      to_partner.produced++;
      last_fab_in_transfer = $realtime;
    end
    if (fab_out_valid && fab_out_ready) begin
      if (!rst_n || core_since_reset < 5)
        fail("fab_out delivered a word during rst_n or in the four cycles after it");
      from_partner.consume(fab_out_data);
      last_fab_out_transfer = $realtime;
    end

    // source: a held word stays until taken
    if (source_mode == BURST && accept && burst_left > 0)
      burst_left--;
    if (!(fab_in_valid && !fab_in_ready)) begin
      case (source_mode)
        FULL:    fab_in_valid <= source_limit < 0 || to_partner.produced < source_limit;
        RANDOM:  fab_in_valid <= ($urandom % 100) < source_percent;
        BURST: begin
          if (burst_left == 0 && gap_left == 0) begin
            burst_left = 1 + $urandom % burst_words_max;
            gap_left   = $urandom % gap_cycles_max;
          end
          if (burst_left > 0) begin
            fab_in_valid <= 1'b1;
          end else begin
            fab_in_valid <= 1'b0;
            gap_left--;
          end
        end
        default: fab_in_valid <= 1'b0;
      endcase
    end
    fab_in_data <= stream_word(1'b0, to_partner.produced);

    // A gap longer than the flush time must bring every word across.
    if (source_mode == BURST && gap_check) begin
      if (fab_in_valid || accept) begin
        gap_pending_left = 0;
      end else if (gap_pending_left == 0) begin
        gap_pending_words = to_partner.produced;
        gap_pending_left  = 1;
      end else begin
        gap_pending_left++;
        if (gap_pending_left == flush_cycles + 160 && to_partner.consumed < gap_pending_words)
          fail($sformatf("words up to %0d still undelivered %0d core cycles into a fabric gap",
                         gap_pending_words - 1, gap_pending_left));
        if (gap_pending_left == flush_cycles + 160)
          gap_checked_words = gap_pending_words;
      end
    end

    case (sink_mode)
      FULL:    fab_out_ready <= 1'b1;
      RANDOM:  fab_out_ready <= ($urandom % 100) < sink_percent;
      default: fab_out_ready <= 1'b0;
    endcase
  end

  // Reset asserts asynchronously: outputs fall with rst_n.
  always @(negedge rst_n) begin
    #0.5;
    if (checks_on && (fab_in_ready !== 1'b0 || fab_out_valid !== 1'b0 ||
                      phy_tx_valid !== 1'b0 || apb_irq !== 1'b0))
      fail($sformatf("outputs not cleared 0.5 ns into rst_n (fab_in_ready %b fab_out_valid %b phy_tx_valid %b apb_irq %b)",
                     fab_in_ready, fab_out_valid, phy_tx_valid, apb_irq));
  end

  // ==========================================================================
  // Partner die: transmit side on clk_lrx, drives phy_rx
  // ==========================================================================

  typedef enum int {
    CLEAN, DROP, HEADER_SINGLE, HEADER_DOUBLE, CRC_FLIP, START_CUT, VALID_CUT, STALE_DUPLICATE,
    REPEAT
  } corruption_t;

  link_end      partner;
  bit           partner_hold        = 1'b1;
  bit           partner_enable      = 1'b1;
  int           partner_source_mode = OFF;
  int           partner_percent     = 80;
  longint       partner_generated   = 0;
  int           partner_burst_left  = 0;
  int           partner_gap_left    = 0;
  int           error_permille      = 0;
  int           error_kinds         = 0;
  corruption_t  corruption_queue[$];
  bit           corrupt_naks        = 1'b1;
  longint       injected[9];
  bit           partner_said_up     = 1'b0;
  int           repeat_permille     = 0;
  header_t      last_data_header    = '0;
  logic [127:0] last_data_payload   = '0;
  bit           last_data_valid     = 1'b0;
  longint       partner_good_data   = 0;

  // What the partner has sent since the design's link state was last
  // cleared, to judge the design's heard and link_up bits (section 5.6).
  // A flit sent is counted as heard, so these flags never run behind the
  // design.
  bit           partner_sent_down      = 1'b0;
  bit           partner_sent_heard     = 1'b0;
  bit           partner_sent_up_after  = 1'b0;
  realtime      partner_down_time      = -1.0;

  // Deadline by which the design must have taken each acknowledgment, in
  // clk_ltx cycles with phy_tx_valid high. The count stands still while ltx
  // is stopped, because a stopped domain takes no acknowledgment, and its
  // first running cycle may take a resend with the acknowledgment step
  // (Interface Specification, section 6.2).
  bit           ack_deadline_check  = 1'b0;
  seq_t         partner_ack_sent    = '0;
  longint       ack_deadline[SEQUENCES];
  longint       ltx_active_cycles   = 0;

  logic [191:0] partner_beats;
  int           partner_beat        = 0;
  corruption_t  partner_corruption  = CLEAN;
  bit           partner_flit_nak    = 1'b0;
  seq_t         partner_flit_ack    = '0;
  realtime      nak_pin_time[SEQUENCES];
  bit           nak_pending[SEQUENCES];
  int           ack_seen_count      = 0;
  int           ack_rewind          = 0;
  int           nak_offset_low      = 0;
  int           nak_offset_high     = 0;

  function automatic void partner_feed();
    case (partner_source_mode)
      FULL: begin
        while (partner.source.size() < 8) begin
          partner.source.push_back(stream_word(1'b1, partner_generated));
          partner_generated++;
        end
      end
      RANDOM: begin
        if (partner.source.size() < 12 && ($urandom % 100) < partner_percent) begin
          partner.source.push_back(stream_word(1'b1, partner_generated));
          partner_generated++;
        end
      end
      BURST: begin
        if (partner_burst_left == 0 && partner_gap_left == 0) begin
          partner_burst_left = 1 + $urandom % burst_words_max;
          partner_gap_left   = $urandom % gap_cycles_max;
        end
        if (partner_burst_left > 0) begin
          partner.source.push_back(stream_word(1'b1, partner_generated));
          partner_generated++;
          partner_burst_left--;
        end else begin
          partner_gap_left--;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic corruption_t pick_corruption();
    corruption_t kind;
    int          choice;
    if (corruption_queue.size() > 0)
      return corruption_queue.pop_front();
    if (error_permille == 0 || ($urandom % 1000) >= error_permille)
      return CLEAN;
    for (int tries = 0; tries < 16; tries++) begin
      choice = 1 + $urandom % 7;
      if (error_kinds[choice])
        return corruption_t'(choice);
    end
    return CLEAN;
  endfunction

  always @(posedge clk_lrx) begin : partner_transmit
    header_t      header;
    logic [127:0] payload;
    logic [31:0]  code;
    logic [31:0]  crc;
    int           bit_a;
    int           bit_b;
    seq_t         stale;
    bit           good;
    longint       deadline;
    if (partner_hold || (!partner_enable && partner_beat == 0)) begin
      phy_rx_valid <= 1'b0;
      phy_rx_start <= 1'b0;
      phy_rx_data  <= 64'd0;
      partner_beat  = 0;
      if (!partner_hold)
        partner.tick();
    end else begin
      partner_feed();
      partner.tick();

      if (partner_beat == 0) begin
        partner_corruption = pick_corruption();
        if (!corrupt_naks && partner.nak_queue.size() > 0 && !partner.previous_nak)
          partner_corruption = CLEAN;
        stale = partner.ack_base - seq_t'(1 + $urandom % 4);
        if (partner_corruption == CLEAN && repeat_permille > 0 && last_data_valid &&
            ($urandom % 1000) < repeat_permille)
          partner_corruption = REPEAT;
        if (partner_corruption == REPEAT) begin
          header          = last_data_header;
          payload         = last_data_payload;
          last_data_valid = 1'b0;
        end else if (partner_corruption == STALE_DUPLICATE && partner.acked_flits > 8) begin
          header         = '0;
          header.link_up = partner.link_up_sent();
          header.kind    = 1'b1;
          header.seq     = stale;
          header.words   = partner.replay_words[stale];
          header.ack     = partner.frozen_ack;
          payload        = partner.replay_payload[stale];
        end else begin
          if (partner_corruption == STALE_DUPLICATE)
            partner_corruption = CLEAN;
          partner.choose_flit(header, payload);
        end

        // An acknowledgment that steps backward, which the design must ignore
        if (ack_rewind != 0 && !header.nak && header.link_up)
          header.ack = header.ack - seq_t'(ack_rewind);
        injected[int'(partner_corruption)]++;

        // link state and acknowledgments of the flits that arrive intact
        good = partner_corruption inside {CLEAN, HEADER_SINGLE, STALE_DUPLICATE, REPEAT};
        if (good && header.link_up) begin
          partner_said_up = 1'b1;
          if (partner_sent_down)
            partner_sent_up_after = 1'b1;
        end
        if (good && !header.link_up) begin
          partner_sent_down = 1'b1;
          if (header.ack[0])
            partner_sent_heard = 1'b1;
          if (partner_down_time < 0.0)
            partner_down_time = $realtime;
        end
        if (good && header.kind)
          partner_good_data++;
        last_data_valid = header.kind && !header.nak && partner_corruption == CLEAN;
        if (last_data_valid) begin
          last_data_header  = header;
          last_data_payload = payload;
        end
        if (good && header.link_up && !header.nak && seq_before(partner_ack_sent, header.ack)) begin
          deadline = ltx_active_cycles + 2 * distance(partner_ack_sent, header.ack) + 30;
          for (seq_t s = partner_ack_sent; s != header.ack; s++)
            ack_deadline[s] = deadline;
          partner_ack_sent = header.ack;
        end

        code = header_encode(header);
        bit_a = $urandom % 32;
        bit_b = (bit_a + 1 + $urandom % 31) % 32;
        if (partner_corruption == HEADER_SINGLE)
          code[bit_a] = ~code[bit_a];
        if (partner_corruption == HEADER_DOUBLE) begin
          code[bit_a] = ~code[bit_a];
          code[bit_b] = ~code[bit_b];
        end
        crc = flit_crc(code, payload);
        partner_beats = flit_beats(code, payload, crc);
        if (partner_corruption == CRC_FLIP) begin
          bit_a = 32 + $urandom % 160;
          partner_beats[bit_a] = ~partner_beats[bit_a];
        end
        trace_flit("partner", header, partner_corruption == CLEAN ? "" : partner_corruption.name());
        partner_flit_nak = header.nak && partner_corruption inside {CLEAN, HEADER_SINGLE};
        partner_flit_ack = header.ack;

        // distance of a NAK above the acknowledgment last sent
        if (header.nak && loss_spacing > 0) begin
          if (distance(partner.frozen_ack, header.ack) < nak_offset_low)
            nak_offset_low = distance(partner.frozen_ack, header.ack);
          if (distance(partner.frozen_ack, header.ack) > nak_offset_high)
            nak_offset_high = distance(partner.frozen_ack, header.ack);
        end
      end

      phy_rx_data  <= partner_beats[64 * partner_beat +: 64];
      phy_rx_start <= partner_beat == 0;
      phy_rx_valid <= 1'b1;
      case (partner_corruption)
        DROP: begin
          phy_rx_valid <= 1'b0;
          phy_rx_start <= 1'b0;
          phy_rx_data  <= 64'd0;
        end
        START_CUT: begin
          if (partner_beat == 2) begin
            phy_rx_start <= 1'b1;
            phy_rx_data  <= 64'($urandom) << 32 | 64'($urandom);
          end
        end
        VALID_CUT: begin
          if (partner_beat == 1) begin
            phy_rx_valid <= 1'b0;
            phy_rx_data  <= 64'd0;
          end
        end
        default: ;
      endcase

      // the NAK's last beat is at the pins from this edge
      if (partner_beat == 2 && partner_flit_nak && !nak_pending[partner_flit_ack]) begin
        nak_pending[partner_flit_ack]  = 1'b1;
        nak_pin_time[partner_flit_ack] = $realtime;
      end
      partner_beat = (partner_beat + 1) % 3;
    end
  end

  // ==========================================================================
  // Partner die: receive side on clk_ltx, samples phy_tx
  // ==========================================================================

  logic [191:0] monitor_beats;
  int           monitor_beat        = 0;
  realtime      monitor_launch      = 0;
  longint       monitor_start_cycle = 0;
  bit           previous_flit_nak   = 1'b0;
  seq_t         dut_frontier        = '0;
  bit           frontier_valid      = 1'b0;
  bit           strict_monitor      = 1'b1;
  bit           cut_allowed         = 1'b0;
  int           loss_permille       = 0;
  int           loss_queue          = 0;
  int           loss_spacing        = 0;
  longint       dut_flits           = 0;
  longint       dut_data_flits      = 0;
  longint       dut_new_flits       = 0;
  longint       dut_resends         = 0;
  longint       dut_nak_flits       = 0;
  longint       partner_losses      = 0;
  bit           measure_resend      = 1'b0;
  realtime      resend_worst        = 0;
  int           resend_samples      = 0;
  longint       expected_restarts   = 0;
  bit           software_on         = 1'b0;
  bit           data_flit_allowed   = 1'b1;
  bit           restart_undetected  = 1'b0;
  seq_t         last_resend_seq     = '0;
  realtime      last_resend_launch  = -1.0;
  longint       down_data_flits     = 0;
  longint       detected_bad_flits  = 0;
  longint       stale_nak_flits     = 0;
  bit           record_flits        = 1'b0;
  seq_t         recorded_data[$];
  seq_t         recorded_naks[$];

  // design link state as its headers show it, since its last reset
  bit           dut_epoch_pending   = 1'b0;
  bit           dut_said_up         = 1'b0;
  bit           dut_detected        = 1'b0;
  longint       dut_detections      = 0;
  realtime      dut_epoch_first     = -1.0;
  realtime      dut_heard_time      = -1.0;
  bit           heard_reported      = 1'b0;
  bit           dut_ack_valid       = 1'b0;
  seq_t         dut_last_ack        = '0;
  realtime      dut_last_ack_time   = 0;
  logic [127:0] sent_payload[SEQUENCES];
  bit           sent_known[SEQUENCES];

  // the wire toward the partner
  bit           lose_link_down      = 1'b0;
  int           flight_flits        = 0;
  flit_check_t  flight[$];
  bit           reset_partner_on_up = 1'b0;
  longint       partner_resets      = 0;

  // Clear what the bench knows of the design's link state, at rst_n or
  // when a link reset has stopped the design's transmitter.
  function automatic void new_dut_epoch();
    dut_epoch_pending     = 1'b0;
    dut_said_up           = 1'b0;
    dut_detected          = 1'b0;
    dut_epoch_first       = -1.0;
    dut_heard_time        = -1.0;
    heard_reported        = 1'b0;
    dut_ack_valid         = 1'b0;
    partner_sent_down     = 1'b0;
    partner_sent_heard    = 1'b0;
    partner_sent_up_after = 1'b0;
    partner_down_time     = -1.0;
    partner_said_up       = 1'b0;
    frontier_valid        = 1'b0;
    previous_flit_nak     = 1'b0;
    restart_undetected    = 1'b0;
    for (int i = 0; i < SEQUENCES; i++) begin
      sent_known[i]   = 1'b0;
      ack_deadline[i] = -1;
      nak_pending[i]  = 1'b0;
    end
    partner_ack_sent = partner.head;
  endfunction

  // Link state of the design's headers (section 5.6)
  function automatic void check_link_state(header_t header, realtime launch);
    realtime heard_due;
    if (dut_epoch_first < 0.0)
      dut_epoch_first = launch;
    if (header.kind && !header.link_up) begin
      down_data_flits++;
      fail($sformatf("data flit %0d sent with link_up = 0", header.seq));
    end
    if (header.link_up) begin
      if (dut_detected)
        fail("link_up = 1 sent after a partner restart was detected, before a link reset");
      else if (!dut_said_up && !partner_sent_heard && !partner_sent_up_after)
        fail("link_up set with no partner header of link_up = 0 and heard = 1, nor of link_up = 1 after one of link_up = 0");
      dut_said_up = 1'b1;
      return;
    end
    if (dut_said_up && !dut_detected) begin
      dut_detected = 1'b1;
      dut_detections++;
      note("design headers show a partner restart detected (link_up = 0 after link_up = 1)");
    end
    if (dut_detected) begin
      if (header.kind || header.nak || header.ack != '0) begin
        detected_bad_flits++;
        fail($sformatf("after a detection: %s flit with nak %0d and ack %0d, expected idle with heard = 0",
                       header.kind ? "data" : "idle", header.nak, header.ack));
      end
      return;
    end
    if (header.nak || header.ack[9:1] != '0)
      fail($sformatf("header with link_up = 0 carries nak %0d and ack %0d, expected 0 apart from heard",
                     header.nak, header.ack));
    if (header.ack[0] && !partner_sent_down)
      fail("heard = 1 sent before any good partner header with link_up = 0");
    if (header.ack[0] && dut_heard_time < 0.0)
      dut_heard_time = launch;
    heard_due = (partner_down_time > dut_epoch_first ? partner_down_time : dut_epoch_first) + 1500.0;
    if (!header.ack[0] && partner_sent_down && launch > heard_due && !heard_reported) begin
      fail($sformatf("heard still 0, 1500 ns after the partner's first header with link_up = 0 at %0.3f ns",
                     partner_down_time));
      heard_reported = 1'b1;
    end
  endfunction

  // The relayed acknowledgment is walked one step per core cycle (section 5.4)
  function automatic void check_ack_walk(header_t header, realtime launch);
    int steps;
    int allowed;
    if (!header.link_up || header.nak)
      return;
    if (dut_ack_valid && seq_before(dut_last_ack, header.ack)) begin
      steps   = distance(dut_last_ack, header.ack);
      allowed = int'((launch - dut_last_ack_time) / (core_high + core_low)) + 4;
      if (steps > allowed)
        fail($sformatf("acknowledgment moved %0d -> %0d in %0.1f ns, more than one step per core cycle",
                       dut_last_ack, header.ack, launch - dut_last_ack_time));
    end
    if (!dut_ack_valid || seq_before(dut_last_ack, header.ack)) begin
      dut_last_ack      = header.ack;
      dut_last_ack_time = launch;
      dut_ack_valid     = 1'b1;
    end
  endfunction

  // A NAK never names a flit that an acknowledgment already sent has
  // passed (section 4.2).
  function automatic void check_nak_order(header_t header);
    if (!header.link_up || !header.nak || !dut_ack_valid)
      return;
    if (seq_before(header.ack, dut_last_ack)) begin
      stale_nak_flits++;
      fail($sformatf("NAK of flit %0d sent after the acknowledgment %0d, which passed it",
                     header.ack, dut_last_ack));
    end
  endfunction

  // After an ltx reset next_new may move past flits never sent
  function automatic void forget_payloads(seq_t from, seq_t to);
    for (seq_t s = from; s != to; s++)
      sent_known[s] = 1'b0;
  endfunction

  // The partner takes flits after the set flight time
  function automatic void deliver_to_partner(flit_check_t flit);
    flight.push_back(flit);
    while (flight.size() > flight_flits)
      partner.receive_flit(flight.pop_front());
  endfunction

  function automatic void monitor_flit(logic [191:0] beats, realtime launch);
    flit_check_t flit;
    header_t     header;
    bit          lose;
    bit          fresh;
    realtime     cycles;
    fresh  = 1'b0;
    flit   = flit_check(beats);
    header = flit.header;
    dut_flits++;
    trace_flit("design ", header, "");

    if (!flit.crc_good || flit.header_corrected || flit.header_uncorrectable) begin
      fail($sformatf("design sent a damaged flit (crc good %0b, header corrected %0b, uncorrectable %0b)",
                     flit.crc_good, flit.header_corrected, flit.header_uncorrectable));
      partner.receive_flit(flit);
      return;
    end

    // format
    if (header.nak && previous_flit_nak)
      fail("two flits in a row carry a NAK");
    previous_flit_nak = header.nak;
    if (header.nak)
      dut_nak_flits++;
    check_link_state(header, launch);
    check_nak_order(header);
    check_ack_walk(header, launch);
    if (record_flits && header.link_up && header.nak)
      recorded_naks.push_back(header.ack);
    if (!header.kind) begin
      if (header.words != 0 || flit.payload != '0)
        fail($sformatf("idle flit with words %0d and a nonzero payload", header.words));
      // After an ltx reset next_new is min(write pointer, ack_base + W),
      // which may lie ahead of every flit sent so far. An idle flit at the
      // frontier shows that the reset left next_new where it was.
      if (frontier_valid && header.seq == dut_frontier) begin
        ltx_reset_seen = 1'b0;
      end else if (frontier_valid) begin
        // Seq 0 within a window of the frontier is a next_new that wrapped.
        if (ltx_reset_seen && (distance(dut_frontier, header.seq) <= WINDOW ||
                               distance(header.seq, dut_frontier) <= WINDOW)) begin
          forget_payloads(dut_frontier, header.seq);
          dut_frontier   = header.seq;
          ltx_reset_seen = 1'b0;
        end else if (dut_detected && header.seq == dut_frontier + 1'b1) begin
          // A new flit chosen as a partner restart is detected leaves as
          // an idle flit, with next_new already past it.
          forget_payloads(dut_frontier, header.seq);
          dut_frontier = header.seq;
        end else if (ltx_reset_seen && header.seq == '0 && !idle_zero_reported) begin
          fail($sformatf("idle flit after an ltx reset carries seq 0, not next_new (%0d before the reset)",
                         dut_frontier));
          idle_zero_reported = 1'b1;
        end else if (!ltx_reset_seen && strict_monitor && !idle_seq_reported) begin
          fail($sformatf("idle flit seq %0d differs from next_new %0d", header.seq, dut_frontier));
          idle_seq_reported = 1'b1;
        end
      end
    end else begin
      dut_data_flits++;
      if (header.words == 0 || header.words > 4)
        fail($sformatf("data flit %0d with words %0d", header.seq, header.words));
      for (int w = 0; w < 4; w++)
        if (w >= int'(header.words) && flit.payload[32 * w +: 32] != 32'd0)
          fail($sformatf("data flit %0d: unused word %0d is not zero", header.seq, w));
      // A partner reset lets data through until the design detects it.
      if ((!partner_said_up && !(restart_undetected && !dut_detected)) || !data_flit_allowed)
        fail($sformatf("data flit %0d sent before the partner reported link_up", header.seq));
      if (record_flits)
        recorded_data.push_back(header.seq);

      // new or resend; a resend carries the payload first sent
      if (!frontier_valid || header.seq == dut_frontier) begin
        dut_frontier   = header.seq + 1'b1;
        frontier_valid = 1'b1;
        dut_new_flits++;
        fresh          = 1'b1;
        sent_known[header.seq]   = 1'b1;
        sent_payload[header.seq] = flit.payload;
        ack_deadline[header.seq] = -1;
      end else if (seq_before(header.seq, dut_frontier)) begin
        dut_resends++;
        last_resend_seq    = header.seq;
        last_resend_launch = launch;
        if (sent_known[header.seq] && sent_payload[header.seq] != flit.payload)
          fail($sformatf("resend of flit %0d carries another payload than its first send", header.seq));
        sent_known[header.seq]   = 1'b1;
        sent_payload[header.seq] = flit.payload;
        if (ack_deadline_check && ack_deadline[header.seq] >= 0 &&
            monitor_start_cycle > ack_deadline[header.seq])
          fail($sformatf("flit %0d resent %0d running ltx cycles after its acknowledgment was due to be taken",
                         header.seq, monitor_start_cycle - ack_deadline[header.seq]));
      end else begin
        if (strict_monitor && !ltx_reset_seen)
          fail($sformatf("data flit %0d skips ahead of next_new %0d", header.seq, dut_frontier));
        forget_payloads(dut_frontier, header.seq);
        sent_known[header.seq]   = 1'b1;
        sent_payload[header.seq] = flit.payload;
        dut_frontier   = header.seq + 1'b1;
        ltx_reset_seen = 1'b0;
      end

      // resend loop time
      if (nak_pending[header.seq]) begin
        nak_pending[header.seq] = 1'b0;
        cycles = (launch - nak_pin_time[header.seq]) / 20.0;
        if (measure_resend) begin
          resend_samples++;
          if (cycles > resend_worst)
            resend_worst = cycles;
        end
      end
    end

    // the wire toward the partner loses data flits on request
    lose = 1'b0;
    if (lose_link_down && !header.link_up) begin
      lose = 1'b1;
    end else if (header.kind && loss_queue > 0) begin
      lose = 1'b1;
      loss_queue--;
    end else if (header.kind && loss_permille > 0 && ($urandom % 1000) < loss_permille) begin
      lose = 1'b1;
    end else if (fresh && loss_spacing > 0 && dut_new_flits % loss_spacing == 0) begin
      lose = 1'b1;
    end
    if (lose) begin
      partner_losses++;
      flit.crc_good = 1'b0;
    end

    // rst_n of the partner alone as the design first sends link_up = 1
    if (reset_partner_on_up && header.link_up) begin
      reset_partner_on_up = 1'b0;
      partner_link_reset();
      return;
    end
    deliver_to_partner(flit);
    if (partner.restarts_seen > expected_restarts && !software_on) begin
      fail("the design's link_up fell without a block reset");
      expected_restarts = partner.restarts_seen;
    end
    while (partner.delivered.size() > 0)
      to_partner.consume(partner.delivered.pop_front());
  endfunction

  always @(posedge clk_ltx) begin : partner_receive
    if (phy_tx_valid)
      ltx_active_cycles++;

    if (!checks_on) begin
      monitor_beat = 0;
    end else if (phy_tx_valid) begin
      last_phy_tx_valid = $realtime;
    end else begin
      last_phy_tx_idle  = $realtime;
      previous_flit_nak = 1'b0;
      if (dut_epoch_pending)
        new_dut_epoch();
      if (phy_tx_data != 64'd0 || phy_tx_start)
        fail("phy_tx_data or phy_tx_start not zero while phy_tx_valid is low");
    end

    if (partner_hold || !checks_on) begin
      monitor_beat = 0;
    end else if (phy_tx_valid) begin
      if (phy_tx_start) begin
        if (monitor_beat != 0 && !cut_allowed)
          fail($sformatf("phy_tx_start on beat %0d of a flit", monitor_beat));
        monitor_beats[63:0] = phy_tx_data;
        monitor_beat        = 1;
        monitor_launch      = $realtime - 2.0 * ltx_half;
        monitor_start_cycle = ltx_active_cycles;
      end else if (monitor_beat == 0) begin
        fail("phy_tx beat without phy_tx_start outside a flit");
      end else begin
        monitor_beats[64 * monitor_beat +: 64] = phy_tx_data;
        monitor_beat++;
        if (monitor_beat == 3) begin
          monitor_beat = 0;
          monitor_flit(monitor_beats, monitor_launch);
        end
      end
    end else if (monitor_beat != 0) begin
      if (!cut_allowed)
        fail($sformatf("phy_tx_valid fell on beat %0d of a flit", monitor_beat));
      monitor_beat = 0;
    end
  end

  // ==========================================================================
  // Interrupt watch and clk_apb edges since rst_n
  // ==========================================================================

  int apb_edges_since_reset = 0;

  always @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n)
      apb_edges_since_reset <= 0;
    else if (apb_edges_since_reset < 1000)
      apb_edges_since_reset <= apb_edges_since_reset + 1;
  end


  bit irq_allowed = 1'b0;

  always @(posedge clk_apb) begin
    if (checks_on && rst_n && apb_irq && !irq_allowed)
      fail("apb_irq raised with no interrupt cause expected");
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  int rtt_flits      = 16;
  int replay_timeout = 400;
  int nak_retry      = 300;
  int scrub_interval = 256;
  int stop_timeout   = 1024;

  task automatic configure();
    apb_write(FLUSH_CYCLES,   32'(flush_cycles));
    apb_write(REPLAY_TIMEOUT, 32'(replay_timeout));
    apb_write(NAK_RETRY,      32'(nak_retry));
    apb_write(SCRUB_INTERVAL, 32'(scrub_interval));
    apb_write(STOP_TIMEOUT,   32'(stop_timeout));
    apb_write(CONTROL,        32'h3);
  endtask

  function automatic void partner_configure();
    partner.ack_delay_flits = rtt_flits;
    partner.replay_timeout  = replay_timeout;
    partner.nak_retry       = nak_retry;
  endfunction

  // Reset of the partner die alone (its rst_n or its link reset). Its words
  // that the design had not acknowledged may be lost, and so may the
  // design's words not yet delivered, which the design's own link reset
  // discards.
  function automatic void partner_link_reset();
    from_partner.allow_loss(partner.acknowledged_words(partner.ack_base), partner.packed_words, 1 << 30);
    to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);
    partner.reset();
    partner_configure();
    partner_said_up   = 1'b0;
    expected_restarts = partner.restarts_seen;
    partner_ack_sent  = '0;
    last_data_valid   = 1'b0;
    flight.delete();
    partner_resets++;
  endfunction

  // rst_n at the given length, with the partner reset at both ends
  task automatic block_reset(input realtime length, input realtime phase);
    poll_enable  = 1'b0;
    while (apb_serving != apb_tickets || apb_busy)
      @(negedge clk_apb);
    #(phase);
    rst_n        = 1'b0;
    partner_hold = 1'b1;
    to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);
    from_partner.allow_loss(from_partner.consumed, partner.packed_words, 1 << 30);
    #(length);
    partner_link_reset();
    new_dut_epoch();
    rst_n        = 1'b1;
    partner_hold = 1'b0;
  endtask

  // rst_n of the design alone; the partner keeps running. The partner's
  // flits toward the design carry no flight time, so none sent before the
  // reset arrives after it. rst_n may cut the flit on the pins.
  task automatic design_reset(input realtime length);
    poll_enable = 1'b0;
    while (apb_serving != apb_tickets || apb_busy)
      @(negedge clk_apb);
    cut_allowed = 1'b1;
    rst_n       = 1'b0;
    to_partner.allow_loss(to_partner.consumed, to_partner.produced, 1 << 30);
    from_partner.allow_loss(from_partner.consumed, partner.packed_words, 1 << 30);
    new_dut_epoch();
    #(length);
    rst_n = 1'b1;
    @(posedge clk_ltx);
    cut_allowed = 1'b0;
  endtask

  task automatic wait_link_up(input realtime timeout_ns);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    do begin
      apb_read(STATUS, status);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("link not up after %0.0f ns (STATUS 0x%08h, partner locked %0b up %0b partner_up %0b)",
                       timeout_ns, status, partner.locked, partner.link_up, partner.partner_up));
        return;
      end
    end while (status[2:0] != 3'b111 || !partner.partner_up || !partner.link_up);
  endtask

  task automatic start_up(input int ppm);
    set_lrx_ppm(ppm);
    partner_hold = 1'b1;
    rst_n        = 1'b0;
    #(300.0);
    block_reset(150.0, 3.7);
    repeat (12) @(posedge clk_apb);
    configure();
    wait_link_up(20000.0);
    note($sformatf("link up, window %0d flits", WINDOW));
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Stop the sources, then wait until every sent word is delivered and
  // every flit is acknowledged.
  task automatic drain(input realtime timeout_ns);
    realtime start;
    source_mode         = OFF;
    partner_source_mode = OFF;
    sink_mode           = FULL;
    start = $realtime;
    while ((to_partner.consumed != to_partner.produced ||
            from_partner.consumed != partner.packed_words ||
            partner.source.size() != 0 || fab_in_valid ||
            partner.ack_base != partner.next_new ||
            partner.head != dut_frontier) &&
           $realtime - start < timeout_ns)
      core_wait(20);
    from_partner.produced = partner.packed_words;
    if (to_partner.consumed != to_partner.produced)
      fail($sformatf("%0d of %0d words toward the partner undelivered after %0.0f ns",
                     to_partner.produced - to_partner.consumed, to_partner.produced, timeout_ns));
    if (from_partner.consumed != from_partner.produced)
      fail($sformatf("%0d of %0d words from the partner undelivered after %0.0f ns",
                     from_partner.produced - from_partner.consumed, from_partner.produced, timeout_ns));
    if (partner.ack_base != partner.next_new)
      fail($sformatf("partner flits %0d to %0d never acknowledged", partner.ack_base, partner.next_new - 1'b1));
    note($sformatf("drained: %0d words to the partner, %0d words from it, %0d and %0d lost by rule",
                   to_partner.produced, from_partner.produced, to_partner.lost, from_partner.lost));
  endtask

  task automatic traffic(input int dut_mode, input int partner_mode, input int sink);
    source_mode         = dut_mode;
    partner_source_mode = partner_mode;
    sink_mode           = sink;
  endtask

  task automatic clear_counters();
    apb_write(COUNTER_CLEAR, 32'h1);
  endtask

  task automatic inject(input int target, input int index);
    apb_write(INJECT, (32'h1 << 16) | (32'(index & 8'hFF) << 8) | 32'(target));
  endtask

  // Partner's B stream producer follows its packer.
  always @(posedge clk_core)
    from_partner.produced = partner.packed_words;

  `include "riverton_d2d_tests.svh"

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    note($sformatf("words to the partner %0d (lost by rule %0d), from the partner %0d (lost by rule %0d)",
                   to_partner.consumed, to_partner.lost, from_partner.consumed, from_partner.lost));
    note($sformatf("design flits %0d (%0d data, %0d resent, %0d NAKs), %0d DOMAIN_STATE reads, %0d quiet windows",
                   dut_flits, dut_data_flits, dut_resends, dut_nak_flits, state_reads, quiet_checks));
    note($sformatf("partner restarts detected by the design %0d, partner resets %0d",
                   dut_detections, partner_resets));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish(0);
  endtask

  initial begin
    int     seed;
    real    period;
    partner      = new("partner", WINDOW);
    to_partner   = new("design to partner", 1'b0);
    from_partner = new("partner to design", 1'b1);
    for (int i = 0; i < SEQUENCES; i++) begin
      nak_pending[i]  = 1'b0;
      nak_pin_time[i] = 0;
    end
    for (int i = 0; i < 9; i++)
      injected[i] = 0;
    new_dut_epoch();

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_high = $floor(period * 500.0) / 1000.0;
      core_low  = period - core_high;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    note($sformatf("test %s, clk_core %0.3f ns", test_name, core_high + core_low));

    fork
      state_poller();
    join_none
    run_test(test_name);
    finish_run();
  end

  // rst_n falls at time 0, so that a clear whose net starts high acts at
  // once and not only at the first edge of its clock.
  initial
    rst_n = 1'b0;

  // Outputs are judged once rst_n has acted on every clock.
  initial begin
    #200.0;
    checks_on = 1'b1;
  end

  initial begin : watchdog
    #1;
    #(watchdog_limit(test_name));
    fail($sformatf("watchdog: test %s did not finish", test_name));
    finish_run();
  end

endmodule
