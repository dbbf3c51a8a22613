// ----------------------------------------------------------------------------
// tracker_rx.sv    Receive tracker with voted received bitmap
// ----------------------------------------------------------------------------

module tracker_rx
  import riverton_pkg::WINDOW;
  import riverton_pkg::SEQ_WIDTH;
  import riverton_pkg::INDEX_WIDTH;
  import riverton_pkg::PAYLOAD_WIDTH;
  import riverton_pkg::HEADER_DATA;
  import riverton_pkg::HEADER_SEQ_LSB;
  import riverton_pkg::HEADER_KIND;
  import riverton_pkg::HEADER_WORDS_LSB;
  import riverton_pkg::window_position;
  import riverton_pkg::window_next;
  import riverton_pkg::seq_before;
(
  input  logic                     clock,
  input  logic                     run,
  input  logic                     reset_n,
  // Present for the common port group; this unit has no crossing register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     block_reset_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     test_enable,
  input  logic                     refresh,
  output logic                     quiescent,

  input  logic                     flit_valid,
  input  logic                     flit_good,
  input  logic [HEADER_DATA-1:0]   flit_header,
  input  logic [PAYLOAD_WIDTH-1:0] flit_payload,
  input  logic                     accept_enable,

  output logic                     write_valid,
  output logic [SEQ_WIDTH-1:0]     write_seq,
  output logic [PAYLOAD_WIDTH-1:0] write_payload,
  output logic [2:0]               write_words,

  output logic [SEQ_WIDTH-1:0]     head,
  input  logic [SEQ_WIDTH-1:0]     head_reload,

  input  logic [15:0]              nak_retry,
  output logic                     nak_valid,
  input  logic                     nak_ready,
  output logic [SEQ_WIDTH-1:0]     nak_seq,

  input  logic                     inject_valid,
  input  logic [1:0]               inject_target,
  input  logic [8:0]               inject_index,

  output logic                     duplicate,
  output logic                     out_of_window,
  output logic                     nak_generated,
  output logic                     disagree
);

  localparam logic [SEQ_WIDTH-1:0] WINDOW_SEQ   = SEQ_WIDTH'(WINDOW);
  localparam logic [1:0]           STARTUP_LOAD = 2'd2;
  localparam logic [1:0]           STARTUP_DONE = 2'd3;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                     control_clock;
  logic                     payload_clock;
  logic                     control_activity;

  logic [1:0]               startup;
  logic [1:0]               startup_next;
  logic                     started;
  logic                     reload;

  logic                     flit_data;
  logic                     flit_load;
  logic                     flit_held_valid;
  logic [SEQ_WIDTH-1:0]     flit_held_seq;
  logic [INDEX_WIDTH-1:0]   flit_held_index;
  logic [PAYLOAD_WIDTH-1:0] payload_held;
  logic [2:0]               words_held;
  logic [SEQ_WIDTH-1:0]     flit_distance;
  logic                     flit_in_window;
  logic                     flit_behind;
  logic                     flit_bit;
  logic                     accept;
  logic                     write_held;
  logic                     after_highest;

  logic [SEQ_WIDTH-1:0]     head_seq;
  logic [SEQ_WIDTH-1:0]     head_seq_next;
  logic [INDEX_WIDTH-1:0]   base_index;
  logic [INDEX_WIDTH-1:0]   base_index_next;
  logic [SEQ_WIDTH-1:0]     zero_seq;
  logic [SEQ_WIDTH-1:0]     zero_seq_next;
  logic                     head_bit;
  logic                     head_step;

  logic [SEQ_WIDTH-1:0]     highest_seq;
  logic [SEQ_WIDTH-1:0]     highest_seq_next;
  logic                     set_above;

  logic [SEQ_WIDTH-1:0]     walker_seq;
  logic [SEQ_WIDTH-1:0]     walker_seq_next;
  logic [INDEX_WIDTH-1:0]   walker_index;
  logic [INDEX_WIDTH-1:0]   walker_index_next;
  logic                     walker_active;
  logic                     walker_behind_head;
  logic                     walker_at_head;
  logic                     walker_bit;
  logic                     walker_request;
  logic                     walker_push;
  logic                     walker_advance;

  logic                     head_stopped;
  logic                     head_naked;
  logic                     head_naked_next;
  logic [15:0]              retry_timer;
  logic [15:0]              retry_timer_next;
  logic [15:0]              retry_timer_plus;
  logic                     retry_due;
  logic                     head_request;
  logic                     head_push;

  logic                     inject_bitmap;
  logic [SEQ_WIDTH-1:0]     head_upset;
  logic [SEQ_WIDTH-1:0]     highest_upset;
  logic [WINDOW-1:0]        received_bits;
  logic                     received_disagree;
  logic [8:0]               register_disagree;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The control gate opens while a flit is in the pipeline, the head or the
  // NAK generators can move, the head is stopped, or a copy is repaired. An
  // accepted flit is written in the next cycle and makes the head step or
  // stop in the cycle after, which also clears, at the end of a stop, the
  // retry timer.
  assign control_activity = !started
                          | flit_load
                          | flit_held_valid
                          | write_held
                          | head_step
                          | walker_active
                          | head_stopped
                          | inject_valid
                          | (|register_disagree);

  clock_gate u_gate_control (
    .clock       (clock),
    .enable      (run & control_activity),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  clock_gate u_gate_payload (
    .clock       (clock),
    .enable      (run & flit_load),
    .test_enable (test_enable),
    .gated_clock (payload_clock)
  );

  // ---------------------------------------------------------------------------
  // Start after reset
  // ---------------------------------------------------------------------------

  // The tracker waits three cycles after its reset, then reloads the head
  // from the head pointer that the reorder buffer publishes.
  assign started      = (startup == STARTUP_DONE);
  assign reload       = (startup == STARTUP_LOAD);
  assign startup_next = started ? startup : startup + 2'd1;

  voted_register #(
    .WIDTH (2)
  ) u_startup (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (startup_next),
    .upset    ('0),
    .data_out (startup),
    .disagree (register_disagree[0])
  );

  // ---------------------------------------------------------------------------
  // Flit capture
  // ---------------------------------------------------------------------------

  assign flit_data = flit_header[HEADER_KIND];
  assign flit_load = started & accept_enable & flit_valid & flit_good & flit_data;

  voted_register #(
    .WIDTH (1)
  ) u_flit_valid (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (flit_load),
    .upset    ('0),
    .data_out (flit_held_valid),
    .disagree (register_disagree[1])
  );

  voted_register #(
    .WIDTH (SEQ_WIDTH + INDEX_WIDTH)
  ) u_flit_seq (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (flit_load),
    .data_in  ({flit_header[HEADER_SEQ_LSB +: SEQ_WIDTH],
                window_position(flit_header[HEADER_SEQ_LSB +: SEQ_WIDTH] - zero_seq)}),
    .upset    ('0),
    .data_out ({flit_held_seq, flit_held_index}),
    .disagree (register_disagree[2])
  );

  // Payload and word count are written before they are read.
  always_ff @(posedge payload_clock) begin
    payload_held <= flit_payload;
    words_held   <= flit_header[HEADER_WORDS_LSB +: 3];
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // The window is checked again against the head of this cycle, because the
  // head may have passed the sequence since the flit was captured.
  assign flit_distance  = flit_held_seq - head_seq;
  assign flit_in_window = flit_distance < WINDOW_SEQ;
  assign flit_behind    = flit_distance[SEQ_WIDTH-1];
  assign flit_bit       = received_bits[flit_held_index];
  assign accept         = flit_held_valid & flit_in_window & !flit_bit;
  assign after_highest  = seq_before(highest_seq, flit_held_seq);

  voted_register #(
    .WIDTH (1)
  ) u_write (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (accept),
    .upset    ('0),
    .data_out (write_held),
    .disagree (register_disagree[3])
  );

  // The write leaves one cycle after the check, and the bit is set at the
  // end of the write cycle, so the head can pass the sequence only after the
  // entry has left the SRAM input stage. The flit registers still hold the
  // sequence then, because checks come at least three cycles apart.
  assign write_valid   = run & write_held;
  assign write_seq     = flit_held_seq;
  assign write_payload = payload_held;
  assign write_words   = words_held;

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_bit  = received_bits[base_index];
  assign head_step = started & head_bit;

  always_comb begin
    head_seq_next   = head_seq;
    base_index_next = base_index;
    zero_seq_next   = zero_seq;
    if (reload) begin
      head_seq_next   = head_reload;
      base_index_next = '0;
      zero_seq_next   = head_reload;
    end else if (head_step) begin
      head_seq_next   = head_seq + 1'b1;
      base_index_next = window_next(base_index);
      if (base_index == INDEX_WIDTH'(WINDOW - 1)) begin
        zero_seq_next = head_seq + 1'b1;
      end
    end
  end

  voted_register #(
    .WIDTH (SEQ_WIDTH)
  ) u_head (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (head_seq_next),
    .upset    (head_upset),
    .data_out (head_seq),
    .disagree (register_disagree[4])
  );

  voted_register #(
    .WIDTH (INDEX_WIDTH + SEQ_WIDTH)
  ) u_base (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  ({base_index_next, zero_seq_next}),
    .upset    ('0),
    .data_out ({base_index, zero_seq}),
    .disagree (register_disagree[5])
  );

  // The reorder buffer's head sender follows this output, so it shows the
  // reload source until the tracker has started.
  assign head = started ? head_seq : head_reload;

  // ---------------------------------------------------------------------------
  // Highest sequence seen
  // ---------------------------------------------------------------------------

  always_comb begin
    highest_seq_next = highest_seq;
    if (reload) begin
      highest_seq_next = head_reload - 1'b1;
    end else if (accept && after_highest) begin
      highest_seq_next = flit_held_seq;
    end
  end

  voted_register #(
    .WIDTH (SEQ_WIDTH)
  ) u_highest (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (highest_seq_next),
    .upset    (highest_upset),
    .data_out (highest_seq),
    .disagree (register_disagree[6])
  );

  // ---------------------------------------------------------------------------
  // Gap NAK generator
  // ---------------------------------------------------------------------------

  // The walker visits every sequence from its position up to the highest
  // seen, one per cycle, and NAKs those whose bit is clear. It is idle at
  // highest + 1, and a flit that arrives in order moves it along at once.
  // It passes the head sequence without a NAK of its own, because the head
  // rule below NAKs the head once per stop.
  assign walker_active      = started & (walker_seq != highest_seq + 1'b1);
  assign walker_behind_head = seq_before(walker_seq, head_seq);
  assign walker_at_head     = (walker_seq == head_seq);
  // The flit being written counts as received, since its bit is set only at
  // the end of this cycle.
  assign walker_bit         = received_bits[walker_index] | (write_held & (walker_index == flit_held_index));
  assign walker_request     = walker_active & !walker_behind_head & !walker_at_head & !walker_bit;
  assign walker_push        = run & walker_request & !head_request & nak_ready;
  assign walker_advance     = walker_push | (walker_active & !walker_behind_head & (walker_at_head | walker_bit));

  always_comb begin
    walker_seq_next   = walker_seq;
    walker_index_next = walker_index;
    if (reload) begin
      walker_seq_next   = head_reload;
      walker_index_next = '0;
    end else if (walker_active && walker_behind_head) begin
      walker_seq_next   = head_seq;
      walker_index_next = base_index;
    end else if (walker_advance) begin
      walker_seq_next   = walker_seq + 1'b1;
      walker_index_next = window_next(walker_index);
    end else if (!walker_active && accept && (flit_held_seq == walker_seq)) begin
      walker_seq_next   = flit_held_seq + 1'b1;
      walker_index_next = window_next(flit_held_index);
    end
  end

  voted_register #(
    .WIDTH (SEQ_WIDTH + INDEX_WIDTH)
  ) u_walker (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  ({walker_seq_next, walker_index_next}),
    .upset    ('0),
    .data_out ({walker_seq, walker_index}),
    .disagree (register_disagree[7])
  );

  // ---------------------------------------------------------------------------
  // Head NAK and retry timer
  // ---------------------------------------------------------------------------

  // The head NAK goes before the walker's, since the head blocks delivery.
  assign set_above        = seq_before(head_seq, highest_seq);
  assign head_stopped     = started & !head_bit & set_above;
  assign retry_timer_plus = retry_timer + 16'd1;
  assign retry_due        = (nak_retry != 16'd0) & (retry_timer_plus >= nak_retry);
  assign head_request     = head_stopped & (!head_naked | retry_due);
  assign head_push        = run & head_request & nak_ready;

  always_comb begin
    head_naked_next = head_naked;
    if (head_step) begin
      head_naked_next = 1'b0;
    end else if (head_push) begin
      head_naked_next = 1'b1;
    end
  end

  always_comb begin
    retry_timer_next = retry_timer_plus;
    if (!head_stopped || head_push || (nak_retry == 16'd0)) begin
      retry_timer_next = '0;
    end else if (retry_due) begin
      retry_timer_next = retry_timer;
    end
  end

  voted_register #(
    .WIDTH (17)
  ) u_retry (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  ({head_naked_next, retry_timer_next}),
    .upset    ('0),
    .data_out ({head_naked, retry_timer}),
    .disagree (register_disagree[8])
  );

  assign nak_valid = run & (walker_request | head_request);
  assign nak_seq   = head_request ? head_seq : walker_seq;

  // ---------------------------------------------------------------------------
  // Received bitmap
  // ---------------------------------------------------------------------------

  assign inject_bitmap = inject_valid & (inject_target == 2'd0) & (inject_index < 9'(WINDOW));
  assign head_upset    = (inject_valid & (inject_target == 2'd1)) ? (SEQ_WIDTH'(1) << inject_index) : '0;
  assign highest_upset = (inject_valid & (inject_target == 2'd2)) ? (SEQ_WIDTH'(1) << inject_index) : '0;

  voted_bitmap #(
    .BITS (WINDOW)
  ) u_received (
    .clock          (clock),
    .run            (run),
    .test_enable    (test_enable),
    .reset_n        (reset_n),
    .refresh        (refresh),
    .clear_all      (1'b0),
    .set_valid      (run & write_held),
    .set_index      (flit_held_index),
    .clear_valid    (head_step),
    .clear_index    (base_index),
    .clear2_valid   (1'b0),
    .clear2_index   ('0),
    .inject_valid   (inject_bitmap),
    .inject_index   (inject_index[INDEX_WIDTH-1:0]),
    .bits           (received_bits),
    .disagree_event (received_disagree)
  );

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------

  assign quiescent     = started & !flit_load & !flit_held_valid & !write_held & !head_step & !nak_generated;
  assign duplicate     = run & flit_held_valid & ((flit_in_window & flit_bit) | flit_behind);
  assign out_of_window = run & flit_held_valid & !flit_in_window & !flit_behind;
  assign nak_generated = walker_push | head_push;
  assign disagree      = received_disagree | (run & (|register_disagree));

endmodule
