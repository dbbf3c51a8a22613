// ----------------------------------------------------------------------------
// riverton_d2d.sv    Riverton-D2D link adapter top level
// ----------------------------------------------------------------------------

module riverton_d2d
  import riverton_pkg::REFRESH_CYCLES;
  import riverton_pkg::SEQ_WIDTH;
  import riverton_pkg::PAYLOAD_WIDTH;
  import riverton_pkg::HEADER_DATA;
(
  // Clocks, reset and test
  input  logic        clk_core,
  input  logic        clk_ltx,
  input  logic        clk_lrx,
  input  logic        clk_apb,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // The flow inserts and stitches the scan chains.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  // PHY transmit
  output logic [63:0] phy_tx_data,
  output logic        phy_tx_start,
  output logic        phy_tx_valid,

  // PHY receive
  input  logic [63:0] phy_rx_data,
  input  logic        phy_rx_start,
  input  logic        phy_rx_valid,

  // Fabric in
  input  logic [31:0] fab_in_data,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,

  // Fabric out
  output logic [31:0] fab_out_data,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,

  // APB4
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Refresh timers
  localparam int REFRESH_WIDTH = $clog2(REFRESH_CYCLES);

  logic [REFRESH_WIDTH-1:0] refresh_count_core;
  logic                     refresh_core;
  logic [REFRESH_WIDTH-1:0] refresh_count_ltx;
  logic                     refresh_ltx;
  logic [REFRESH_WIDTH-1:0] refresh_count_lrx;
  logic                     refresh_lrx;

  // Resets and domain control
  logic                     reset_apb_n;
  logic                     reset_core_n;
  logic                     block_reset_core_n;
  logic                     config_reset_core_n;
  logic                     reset_ltx_n;
  logic                     block_reset_ltx_n;
  logic                     config_reset_ltx_n;
  logic                     reset_lrx_n;
  logic                     block_reset_lrx_n;
  logic                     config_reset_lrx_n;
  logic                     run_core;
  logic                     run_ltx;
  logic                     run_lrx;
  logic                     stop_request_core;
  logic                     keep_words_core;
  logic                     stop_request_ltx;
  logic                     stop_request_lrx;
  logic                     quiescent_core;
  logic                     quiescent_ltx;
  logic                     quiescent_lrx;
  logic [2:0]               domain_request_valid;
  logic [11:0]              domain_request;
  logic                     link_reset_request;
  logic [15:0]              stop_timeout;
  logic [5:0]               domain_state;
  logic [2:0]               request_pending;
  logic                     link_reset_active;
  logic                     clock_lost;
  logic                     stop_timeout_event;

  // Configuration and injection
  logic [15:0]              flush_cycles_core;
  logic [15:0]              scrub_interval_core;
  logic [15:0]              replay_timeout_ltx;
  logic                     link_enable_ltx;
  logic [15:0]              nak_retry_lrx;
  logic [15:0]              scrub_interval_lrx;
  logic                     replay_inject_valid;
  logic [7:0]               replay_inject_bit;
  logic                     reorder_inject_valid;
  logic [7:0]               reorder_inject_bit;
  logic                     tracker_tx_inject_valid;
  logic [1:0]               tracker_tx_inject_target;
  logic [8:0]               tracker_tx_inject_index;
  logic                     tracker_rx_inject_valid;
  logic [1:0]               tracker_rx_inject_target;
  logic [8:0]               tracker_rx_inject_index;
  logic                     header_inject_valid;
  logic [4:0]               header_inject_bit;

  // Packer to replay buffer
  logic                     packer_quiescent;
  logic                     packer_write_valid;
  logic                     packer_write_ready;
  logic [PAYLOAD_WIDTH-1:0] packer_write_payload;
  logic [2:0]               packer_write_words;

  // Replay buffer
  logic                     replay_quiescent_core;
  logic                     replay_quiescent_ltx;
  logic                     replay_scrub_corrected;
  logic                     replay_scrub_uncorrectable;
  logic                     replay_read_valid;
  logic                     replay_read_ready;
  logic [SEQ_WIDTH-1:0]     replay_read_seq;
  logic                     replay_read_data_valid;
  logic [PAYLOAD_WIDTH-1:0] replay_read_payload;
  logic [2:0]               replay_read_words;
  logic                     replay_read_corrected;
  logic                     replay_read_uncorrectable;
  logic                     replay_read_tag_mismatch;
  logic [SEQ_WIDTH-1:0]     replay_free_pointer_ltx;
  logic [SEQ_WIDTH-1:0]     replay_write_pointer_ltx;

  // Framer and transmit tracker
  logic                     framer_quiescent;
  logic                     framer_take;
  logic [SEQ_WIDTH-1:0]     framer_take_seq;
  logic                     framer_take_new;
  logic                     framer_resend_sent;
  logic                     framer_nak_sent;
  logic                     framer_replay_corrected;
  logic                     framer_replay_uncorrectable;
  logic                     tracker_tx_quiescent;
  logic                     candidate_valid;
  logic [1:0]               candidate_kind;
  logic [SEQ_WIDTH-1:0]     candidate_seq;
  logic [SEQ_WIDTH-1:0]     ack_base;
  logic [SEQ_WIDTH-1:0]     next_new;
  logic                     resend_timeout;
  logic                     nak_stale;
  logic                     sent_disagree;

  // Deframer and receive tracker
  logic                     deframer_quiescent;
  logic                     flit_valid;
  logic                     flit_good;
  logic [HEADER_DATA-1:0]   flit_header;
  logic [PAYLOAD_WIDTH-1:0] flit_payload;
  logic                     rx_locked;
  logic                     link_up;
  logic                     partner_up;
  logic                     heard;
  logic                     partner_restarted;
  logic                     partner_restart;
  logic                     nak_dropped;
  logic [3*SEQ_WIDTH-1:0]   partner_ack_gray;
  logic                     crc_error;
  logic                     header_corrected;
  logic                     header_uncorrectable;
  logic                     tracker_rx_quiescent;
  logic                     receive_accept_enable;
  logic                     tracker_write_valid;
  logic [SEQ_WIDTH-1:0]     tracker_write_seq;
  logic [PAYLOAD_WIDTH-1:0] tracker_write_payload;
  logic [2:0]               tracker_write_words;
  logic [SEQ_WIDTH-1:0]     head;
  logic                     duplicate;
  logic                     out_of_window;
  logic                     received_disagree;

  // Reorder buffer and unpacker
  logic                     reorder_quiescent_core;
  logic                     reorder_quiescent_lrx;
  logic [SEQ_WIDTH-1:0]     reorder_head_pointer_lrx;
  logic [SEQ_WIDTH-1:0]     reorder_head_pointer_core;
  logic [SEQ_WIDTH-1:0]     reorder_release_pointer_core;
  logic [3*SEQ_WIDTH-1:0]   relayed_ack_gray;
  logic                     reorder_scrub_corrected;
  logic                     reorder_scrub_uncorrectable;
  logic                     reorder_read_valid;
  logic                     reorder_read_ready;
  logic [SEQ_WIDTH-1:0]     reorder_read_seq;
  logic                     reorder_read_data_valid;
  logic [PAYLOAD_WIDTH-1:0] reorder_read_payload;
  logic [2:0]               reorder_read_words;
  logic                     reorder_read_corrected;
  logic                     reorder_read_uncorrectable;
  logic                     reorder_read_tag_mismatch;
  logic                     unpacker_quiescent;
  logic [SEQ_WIDTH-1:0]     release_target;
  logic                     unpacker_corrected;
  logic                     unpacker_uncorrectable;

  // NAK FIFOs
  logic                     nak_received_valid;
  logic                     nak_received_ready;
  logic [SEQ_WIDTH-1:0]     nak_received_seq;
  logic                     nak_received_write;
  logic                     nak_intake_valid;
  logic                     nak_intake_ready;
  logic [SEQ_WIDTH-1:0]     nak_intake_seq;
  logic                     nak_generated_valid;
  logic                     nak_generated_ready;
  logic [SEQ_WIDTH-1:0]     nak_generated_seq;
  logic                     nak_outgoing_valid;
  logic                     nak_outgoing_ready;
  logic [SEQ_WIDTH-1:0]     nak_outgoing_seq;

  // Outputs that nothing here reads (flit_sent, nak_generated and two
  // pointer copies) are left open.
  // verilator lint_off PINCONNECTEMPTY

  // ==========================================================================
  // Test ports
  // ==========================================================================

  assign scan_out = 8'd0;

  // ==========================================================================
  // Domain controller and registers
  // ==========================================================================

  assign quiescent_core = packer_quiescent && replay_quiescent_core && reorder_quiescent_core && unpacker_quiescent;
  assign quiescent_ltx  = framer_quiescent && tracker_tx_quiescent && replay_quiescent_ltx;
  assign quiescent_lrx  = deframer_quiescent && tracker_rx_quiescent && reorder_quiescent_lrx;

  domain_control u_domain_control (
    .clock_apb           (clk_apb),
    .clock_core          (clk_core),
    .clock_ltx           (clk_ltx),
    .clock_lrx           (clk_lrx),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .reset_apb_n         (reset_apb_n),
    .reset_core_n        (reset_core_n),
    .block_reset_core_n  (block_reset_core_n),
    .config_reset_core_n (config_reset_core_n),
    .reset_ltx_n         (reset_ltx_n),
    .block_reset_ltx_n   (block_reset_ltx_n),
    .config_reset_ltx_n  (config_reset_ltx_n),
    .reset_lrx_n         (reset_lrx_n),
    .block_reset_lrx_n   (block_reset_lrx_n),
    .config_reset_lrx_n  (config_reset_lrx_n),
    .run_core            (run_core),
    .stop_request_core   (stop_request_core),
    .keep_words_core     (keep_words_core),
    .quiescent_core      (quiescent_core),
    .run_ltx             (run_ltx),
    .stop_request_ltx    (stop_request_ltx),
    .quiescent_ltx       (quiescent_ltx),
    .run_lrx             (run_lrx),
    .stop_request_lrx    (stop_request_lrx),
    .quiescent_lrx       (quiescent_lrx),
    .request_valid       (domain_request_valid),
    .request             (domain_request),
    .link_reset_request  (link_reset_request),
    .stop_timeout        (stop_timeout),
    .domain_state        (domain_state),
    .request_pending     (request_pending),
    .link_reset_active   (link_reset_active),
    .clock_lost          (clock_lost),
    .stop_timeout_event  (stop_timeout_event)
  );

  apb_registers u_apb_registers (
    .clock                       (clk_apb),
    .reset_n                     (reset_apb_n),
    .test_enable                 (scan_en),
    .paddr                       (apb_paddr),
    .psel                        (apb_psel),
    .penable                     (apb_penable),
    .pwrite                      (apb_pwrite),
    .pwdata                      (apb_pwdata),
    .pstrb                       (apb_pstrb),
    .prdata                      (apb_prdata),
    .pready                      (apb_pready),
    .pslverr                     (apb_pslverr),
    .irq                         (apb_irq),
    .domain_request_valid        (domain_request_valid),
    .domain_request              (domain_request),
    .link_reset_request          (link_reset_request),
    .stop_timeout                (stop_timeout),
    .domain_state                (domain_state),
    .request_pending             (request_pending),
    .link_reset_active           (link_reset_active),
    .clock_lost                  (clock_lost),
    .stop_timeout_event          (stop_timeout_event),
    .clock_core                  (clk_core),
    .config_reset_core_n         (config_reset_core_n),
    .run_core                    (run_core),
    .flush_cycles_core           (flush_cycles_core),
    .scrub_interval_core         (scrub_interval_core),
    .replay_inject_valid         (replay_inject_valid),
    .replay_inject_bit           (replay_inject_bit),
    .replay_scrub_corrected      (replay_scrub_corrected),
    .replay_scrub_uncorrectable  (replay_scrub_uncorrectable),
    .unpacker_corrected          (unpacker_corrected),
    .unpacker_uncorrectable      (unpacker_uncorrectable),
    .clock_ltx                   (clk_ltx),
    .config_reset_ltx_n          (config_reset_ltx_n),
    .run_ltx                     (run_ltx),
    .replay_timeout_ltx          (replay_timeout_ltx),
    .link_enable_ltx             (link_enable_ltx),
    .tracker_tx_inject_valid     (tracker_tx_inject_valid),
    .tracker_tx_inject_target    (tracker_tx_inject_target),
    .tracker_tx_inject_index     (tracker_tx_inject_index),
    .replay_read_corrected       (framer_replay_corrected),
    .replay_read_uncorrectable   (framer_replay_uncorrectable),
    .sent_disagree               (sent_disagree),
    .nak_sent                    (framer_nak_sent),
    .resend_sent                 (framer_resend_sent),
    .resend_timeout              (resend_timeout),
    .nak_stale                   (nak_stale),
    .ack_base_ltx                (ack_base),
    .write_pointer_ltx           (replay_write_pointer_ltx),
    .clock_lrx                   (clk_lrx),
    .config_reset_lrx_n          (config_reset_lrx_n),
    .run_lrx                     (run_lrx),
    .nak_retry_lrx               (nak_retry_lrx),
    .scrub_interval_lrx          (scrub_interval_lrx),
    .reorder_inject_valid        (reorder_inject_valid),
    .reorder_inject_bit          (reorder_inject_bit),
    .tracker_rx_inject_valid     (tracker_rx_inject_valid),
    .tracker_rx_inject_target    (tracker_rx_inject_target),
    .tracker_rx_inject_index     (tracker_rx_inject_index),
    .header_inject_valid         (header_inject_valid),
    .header_inject_bit           (header_inject_bit),
    .link_up_lrx                 (link_up),
    .rx_locked_lrx               (rx_locked),
    .partner_up_lrx              (partner_up),
    .crc_error                   (crc_error),
    .header_corrected            (header_corrected),
    .header_uncorrectable        (header_uncorrectable),
    .reorder_scrub_corrected     (reorder_scrub_corrected),
    .reorder_scrub_uncorrectable (reorder_scrub_uncorrectable),
    .received_disagree           (received_disagree),
    .duplicate                   (duplicate),
    .out_of_window               (out_of_window),
    .nak_received                (nak_received_write),
    .nak_dropped                 (nak_dropped),
    .partner_restart             (partner_restart)
  );

  // ==========================================================================
  // Refresh timers
  // ==========================================================================

  // Each stoppable domain has one timer, whose tick rewrites the voted
  // bitmaps and the Gray pointer copies from their vote every REFRESH_CYCLES
  // cycles of the domain's clock. The timers run on the root clocks, also
  // while their domain is stopped, so that an upset copy never outlives a
  // long stop (Design Review, finding R26).
  voted_register #(
    .WIDTH (REFRESH_WIDTH)
  ) u_refresh_core (
    .clock    (clk_core),
    .reset_n  (reset_core_n),
    .enable   (1'b1),
    .data_in  (refresh_count_core + 1'b1),
    .upset    ('0),
    .data_out (refresh_count_core),
    .disagree ()
  );

  assign refresh_core = (refresh_count_core == REFRESH_WIDTH'(REFRESH_CYCLES - 1));

  voted_register #(
    .WIDTH (REFRESH_WIDTH)
  ) u_refresh_ltx (
    .clock    (clk_ltx),
    .reset_n  (reset_ltx_n),
    .enable   (1'b1),
    .data_in  (refresh_count_ltx + 1'b1),
    .upset    ('0),
    .data_out (refresh_count_ltx),
    .disagree ()
  );

  assign refresh_ltx = (refresh_count_ltx == REFRESH_WIDTH'(REFRESH_CYCLES - 1));

  voted_register #(
    .WIDTH (REFRESH_WIDTH)
  ) u_refresh_lrx (
    .clock    (clk_lrx),
    .reset_n  (reset_lrx_n),
    .enable   (1'b1),
    .data_in  (refresh_count_lrx + 1'b1),
    .upset    ('0),
    .data_out (refresh_count_lrx),
    .disagree ()
  );

  assign refresh_lrx = (refresh_count_lrx == REFRESH_WIDTH'(REFRESH_CYCLES - 1));

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  tx_packer u_tx_packer (
    .clock         (clk_core),
    .run           (run_core),
    .reset_n       (reset_core_n),
    .block_reset_n (block_reset_core_n),
    .test_enable   (scan_en),
    .quiescent     (packer_quiescent),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .flush_cycles  (flush_cycles_core),
    .stop_request  (stop_request_core),
    .keep_words    (keep_words_core),
    .accept_enable (run_core),
    .write_valid   (packer_write_valid),
    .write_ready   (packer_write_ready),
    .write_payload (packer_write_payload),
    .write_words   (packer_write_words)
  );

  replay_buffer u_replay (
    .test_enable         (scan_en),
    .clock_core          (clk_core),
    .run_core            (run_core),
    .reset_core_n        (reset_core_n),
    .block_reset_core_n  (block_reset_core_n),
    .refresh_core        (refresh_core),
    .quiescent_core      (replay_quiescent_core),
    .write_valid         (packer_write_valid),
    .write_ready         (packer_write_ready),
    .write_payload       (packer_write_payload),
    .write_words         (packer_write_words),
    .write_pointer_core  (),
    .scrub_interval      (scrub_interval_core),
    .inject_valid        (replay_inject_valid),
    .inject_bit          (replay_inject_bit),
    .scrub_corrected     (replay_scrub_corrected),
    .scrub_uncorrectable (replay_scrub_uncorrectable),
    .clock_ltx           (clk_ltx),
    .run_ltx             (run_ltx),
    .reset_ltx_n         (reset_ltx_n),
    .block_reset_ltx_n   (block_reset_ltx_n),
    .refresh_ltx         (refresh_ltx),
    .quiescent_ltx       (replay_quiescent_ltx),
    .read_valid          (replay_read_valid),
    .read_ready          (replay_read_ready),
    .read_seq            (replay_read_seq),
    .read_data_valid     (replay_read_data_valid),
    .read_payload        (replay_read_payload),
    .read_words          (replay_read_words),
    .read_corrected      (replay_read_corrected),
    .read_uncorrectable  (replay_read_uncorrectable),
    .read_tag_mismatch   (replay_read_tag_mismatch),
    .free_target         (ack_base),
    .free_pointer_ltx    (replay_free_pointer_ltx),
    .write_pointer_ltx   (replay_write_pointer_ltx)
  );

  tx_framer u_tx_framer (
    .clock                (clk_ltx),
    .run                  (run_ltx),
    .reset_n              (reset_ltx_n),
    .block_reset_n        (block_reset_ltx_n),
    .test_enable          (scan_en),
    .quiescent            (framer_quiescent),
    .stop_request         (stop_request_ltx),
    .link_enable          (link_enable_ltx),
    .phy_tx_data          (phy_tx_data),
    .phy_tx_start         (phy_tx_start),
    .phy_tx_valid         (phy_tx_valid),
    .candidate_valid      (candidate_valid),
    .candidate_kind       (candidate_kind),
    .candidate_seq        (candidate_seq),
    .take                 (framer_take),
    .take_seq             (framer_take_seq),
    .take_new             (framer_take_new),
    .next_new             (next_new),
    .read_valid           (replay_read_valid),
    .read_ready           (replay_read_ready),
    .read_seq             (replay_read_seq),
    .read_data_valid      (replay_read_data_valid),
    .read_payload         (replay_read_payload),
    .read_words           (replay_read_words),
    .read_corrected       (replay_read_corrected),
    .read_uncorrectable   (replay_read_uncorrectable),
    .read_tag_mismatch    (replay_read_tag_mismatch),
    .ack_gray             (relayed_ack_gray),
    .nak_valid            (nak_outgoing_valid),
    .nak_ready            (nak_outgoing_ready),
    .nak_seq              (nak_outgoing_seq),
    .rx_locked            (rx_locked),
    .link_up              (link_up),
    .partner_up           (partner_up),
    .heard                (heard),
    .partner_restarted    (partner_restarted),
    .flit_sent            (),
    .resend_sent          (framer_resend_sent),
    .nak_sent             (framer_nak_sent),
    .replay_corrected     (framer_replay_corrected),
    .replay_uncorrectable (framer_replay_uncorrectable)
  );

  tracker_tx u_tracker_tx (
    .clock            (clk_ltx),
    .run              (run_ltx),
    .reset_n          (reset_ltx_n),
    .block_reset_n    (block_reset_ltx_n),
    .test_enable      (scan_en),
    .refresh          (refresh_ltx),
    .quiescent        (tracker_tx_quiescent),
    .partner_ack_gray (partner_ack_gray),
    .nak_valid        (nak_intake_valid),
    .nak_ready        (nak_intake_ready),
    .nak_seq          (nak_intake_seq),
    .write_pointer    (replay_write_pointer_ltx),
    .free_pointer     (replay_free_pointer_ltx),
    .replay_timeout   (replay_timeout_ltx),
    .candidate_valid  (candidate_valid),
    .candidate_kind   (candidate_kind),
    .candidate_seq    (candidate_seq),
    .take             (framer_take),
    .take_seq         (framer_take_seq),
    .take_new         (framer_take_new),
    .ack_base         (ack_base),
    .next_new         (next_new),
    .inject_valid     (tracker_tx_inject_valid),
    .inject_target    (tracker_tx_inject_target),
    .inject_index     (tracker_tx_inject_index),
    .resend_timeout   (resend_timeout),
    .nak_stale        (nak_stale),
    .disagree         (sent_disagree)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================

  rx_deframer u_rx_deframer (
    .clock                (clk_lrx),
    .run                  (run_lrx),
    .reset_n              (reset_lrx_n),
    .block_reset_n        (block_reset_lrx_n),
    .test_enable          (scan_en),
    .refresh              (refresh_lrx),
    .quiescent            (deframer_quiescent),
    .stop_request         (stop_request_lrx),
    .phy_rx_data          (phy_rx_data),
    .phy_rx_start         (phy_rx_start),
    .phy_rx_valid         (phy_rx_valid),
    .flit_valid           (flit_valid),
    .flit_good            (flit_good),
    .flit_header          (flit_header),
    .flit_payload         (flit_payload),
    .rx_locked            (rx_locked),
    .link_up              (link_up),
    .partner_up           (partner_up),
    .heard                (heard),
    .partner_restarted    (partner_restarted),
    .partner_restart      (partner_restart),
    .partner_ack_gray     (partner_ack_gray),
    .nak_received_valid   (nak_received_valid),
    .nak_received_ready   (nak_received_ready),
    .nak_received_seq     (nak_received_seq),
    .inject_header_valid  (header_inject_valid),
    .inject_header_bit    (header_inject_bit),
    .crc_error            (crc_error),
    .header_corrected     (header_corrected),
    .header_uncorrectable (header_uncorrectable),
    .nak_dropped          (nak_dropped)
  );

  // Data flits are taken only from a locked link whose partner is up and
  // has not restarted, and never while the receive domain is stopped.
  assign receive_accept_enable = run_lrx && rx_locked && partner_up;

  tracker_rx u_tracker_rx (
    .clock         (clk_lrx),
    .run           (run_lrx),
    .reset_n       (reset_lrx_n),
    .block_reset_n (block_reset_lrx_n),
    .test_enable   (scan_en),
    .refresh       (refresh_lrx),
    .quiescent     (tracker_rx_quiescent),
    .flit_valid    (flit_valid),
    .flit_good     (flit_good),
    .flit_header   (flit_header),
    .flit_payload  (flit_payload),
    .accept_enable (receive_accept_enable),
    .write_valid   (tracker_write_valid),
    .write_seq     (tracker_write_seq),
    .write_payload (tracker_write_payload),
    .write_words   (tracker_write_words),
    .head          (head),
    .head_reload   (reorder_head_pointer_lrx),
    .nak_retry     (nak_retry_lrx),
    .nak_valid     (nak_generated_valid),
    .nak_ready     (nak_generated_ready),
    .nak_seq       (nak_generated_seq),
    .inject_valid  (tracker_rx_inject_valid),
    .inject_target (tracker_rx_inject_target),
    .inject_index  (tracker_rx_inject_index),
    .duplicate     (duplicate),
    .out_of_window (out_of_window),
    .nak_generated (),
    .disagree      (received_disagree)
  );

  reorder_buffer u_reorder (
    .test_enable          (scan_en),
    .clock_lrx            (clk_lrx),
    .run_lrx              (run_lrx),
    .reset_lrx_n          (reset_lrx_n),
    .block_reset_lrx_n    (block_reset_lrx_n),
    .refresh_lrx          (refresh_lrx),
    .quiescent_lrx        (reorder_quiescent_lrx),
    .write_valid          (tracker_write_valid),
    .write_seq            (tracker_write_seq),
    .write_payload        (tracker_write_payload),
    .write_words          (tracker_write_words),
    .head_target          (head),
    .head_pointer_lrx     (reorder_head_pointer_lrx),
    .release_pointer_lrx  (),
    .scrub_interval       (scrub_interval_lrx),
    .inject_valid         (reorder_inject_valid),
    .inject_bit           (reorder_inject_bit),
    .clock_lost           (clock_lost),
    .scrub_corrected      (reorder_scrub_corrected),
    .scrub_uncorrectable  (reorder_scrub_uncorrectable),
    .clock_core           (clk_core),
    .run_core             (run_core),
    .reset_core_n         (reset_core_n),
    .block_reset_core_n   (block_reset_core_n),
    .refresh_core         (refresh_core),
    .quiescent_core       (reorder_quiescent_core),
    .head_pointer_core    (reorder_head_pointer_core),
    .read_valid           (reorder_read_valid),
    .read_ready           (reorder_read_ready),
    .read_seq             (reorder_read_seq),
    .read_data_valid      (reorder_read_data_valid),
    .read_payload         (reorder_read_payload),
    .read_words           (reorder_read_words),
    .read_corrected       (reorder_read_corrected),
    .read_uncorrectable   (reorder_read_uncorrectable),
    .read_tag_mismatch    (reorder_read_tag_mismatch),
    .release_target       (release_target),
    .release_pointer_core (reorder_release_pointer_core),
    .ack_gray             (relayed_ack_gray)
  );

  rx_unpacker u_rx_unpacker (
    .clock                (clk_core),
    .run                  (run_core),
    .reset_n              (reset_core_n),
    .block_reset_n        (block_reset_core_n),
    .test_enable          (scan_en),
    .quiescent            (unpacker_quiescent),
    .stop_request         (stop_request_core),
    .deliver_enable       (run_core),
    .read_valid           (reorder_read_valid),
    .read_ready           (reorder_read_ready),
    .read_seq             (reorder_read_seq),
    .read_data_valid      (reorder_read_data_valid),
    .read_payload         (reorder_read_payload),
    .read_words           (reorder_read_words),
    .read_corrected       (reorder_read_corrected),
    .read_uncorrectable   (reorder_read_uncorrectable),
    .read_tag_mismatch    (reorder_read_tag_mismatch),
    .head_pointer_core    (reorder_head_pointer_core),
    .release_target       (release_target),
    .release_pointer_core (reorder_release_pointer_core),
    .fab_out_data         (fab_out_data),
    .fab_out_valid        (fab_out_valid),
    .fab_out_ready        (fab_out_ready),
    .uncorrectable        (unpacker_uncorrectable),
    .corrected            (unpacker_corrected)
  );

  // ==========================================================================
  // NAK crossings
  // ==========================================================================

  // The FIFOs run on the root clocks and a stopped unit holds its outputs,
  // so each handshake with a gated unit is qualified by its run enable.
  assign nak_received_write = nak_received_valid && run_lrx;

  async_fifo #(
    .WIDTH (SEQ_WIDTH),
    .DEPTH (4)
  ) u_nak_received_fifo (
    .write_clock   (clk_lrx),
    .write_reset_n (block_reset_lrx_n),
    .write_valid   (nak_received_write),
    .write_ready   (nak_received_ready),
    .write_data    (nak_received_seq),
    .read_clock    (clk_ltx),
    .read_reset_n  (block_reset_ltx_n),
    .read_valid    (nak_intake_valid),
    .read_ready    (nak_intake_ready && run_ltx),
    .read_data     (nak_intake_seq)
  );

  async_fifo #(
    .WIDTH (SEQ_WIDTH),
    .DEPTH (4)
  ) u_nak_send_fifo (
    .write_clock   (clk_lrx),
    .write_reset_n (block_reset_lrx_n),
    .write_valid   (nak_generated_valid && run_lrx),
    .write_ready   (nak_generated_ready),
    .write_data    (nak_generated_seq),
    .read_clock    (clk_ltx),
    .read_reset_n  (block_reset_ltx_n),
    .read_valid    (nak_outgoing_valid),
    .read_ready    (nak_outgoing_ready && run_ltx),
    .read_data     (nak_outgoing_seq)
  );

  // verilator lint_on PINCONNECTEMPTY

endmodule
