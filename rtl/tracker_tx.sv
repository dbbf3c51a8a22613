// ----------------------------------------------------------------------------
// tracker_tx.sv    Transmit tracker with voted sent bitmap
// ----------------------------------------------------------------------------

module tracker_tx
  import riverton_pkg::WINDOW;
  import riverton_pkg::SEQ_WIDTH;
  import riverton_pkg::INDEX_WIDTH;
  import riverton_pkg::KIND_NONE;
  import riverton_pkg::KIND_RESEND;
  import riverton_pkg::KIND_NEW;
  import riverton_pkg::window_position;
  import riverton_pkg::window_next;
(
  input  logic                   clock,
  input  logic                   run,
  input  logic                   reset_n,
  input  logic                   block_reset_n,
  input  logic                   test_enable,
  input  logic                   refresh,
  output logic                   quiescent,

  input  logic [3*SEQ_WIDTH-1:0] partner_ack_gray,

  input  logic                   nak_valid,
  output logic                   nak_ready,
  input  logic [SEQ_WIDTH-1:0]   nak_seq,

  input  logic [SEQ_WIDTH-1:0]   write_pointer,
  input  logic [SEQ_WIDTH-1:0]   free_pointer,
  input  logic [15:0]            replay_timeout,

  output logic                   candidate_valid,
  output logic [1:0]             candidate_kind,
  output logic [SEQ_WIDTH-1:0]   candidate_seq,
  input  logic                   take,
  input  logic [SEQ_WIDTH-1:0]   take_seq,
  input  logic                   take_new,

  output logic [SEQ_WIDTH-1:0]   ack_base,
  output logic [SEQ_WIDTH-1:0]   next_new,

  input  logic                   inject_valid,
  input  logic [1:0]             inject_target,
  input  logic [8:0]             inject_index,

  output logic                   resend_timeout,
  output logic                   nak_stale,
  output logic                   disagree
);

  // Number of low sequence bits that a step of WINDOW leaves unchanged
  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (count < INDEX_WIDTH && value % (2 << count) == 0) begin
      count++;
    end
    return count;
  endfunction

  localparam logic [SEQ_WIDTH-1:0]   WINDOW_SEQ    = SEQ_WIDTH'(WINDOW);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX    = INDEX_WIDTH'(WINDOW - 1);
  localparam logic [1:0]             STARTUP_NEW   = 2'd0;
  localparam logic [1:0]             STARTUP_LOAD  = 2'd2;
  localparam logic [1:0]             STARTUP_DONE  = 2'd3;
  localparam logic [1:0]             SETTLE_CYCLES = 2'd2;
  localparam int                     TREE_LEAVES   = 1 << INDEX_WIDTH;
  localparam int                     OFFER_WIDTH   = SEQ_WIDTH + INDEX_WIDTH + 4;
  localparam int                     ALIGN_BITS    = trailing_zeros(WINDOW);
  localparam logic [SEQ_WIDTH-1:0]   ALIGN_MASK    = SEQ_WIDTH'((1 << ALIGN_BITS) - 1);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                     control_clock;
  logic                     control_activity;
  logic                     change;

  logic [1:0]               startup;
  logic [1:0]               startup_next;
  logic                     started;
  logic                     capture_new;
  logic                     reload;

  logic [SEQ_WIDTH-1:0]     base_seq;
  logic [SEQ_WIDTH-1:0]     base_seq_next;
  logic [INDEX_WIDTH-1:0]   base_index;
  logic [INDEX_WIDTH-1:0]   base_index_next;
  logic [SEQ_WIDTH-1:0]     zero_seq;
  logic [SEQ_WIDTH-1:0]     zero_seq_next;
  logic [SEQ_WIDTH-1:0]     new_seq;
  logic [SEQ_WIDTH-1:0]     new_seq_next;
  logic [INDEX_WIDTH-1:0]   new_index;
  logic [INDEX_WIDTH-1:0]   new_index_next;
  logic                     window_wrapped;
  logic                     window_wrapped_next;
  logic                     window_full;
  logic                     window_empty;
  logic                     base_moves;
  logic                     new_moves;
  logic                     new_follows;
  logic                     new_steps;

  logic                     reload_clock;
  logic [SEQ_WIDTH-1:0]     reload_distance;
  logic [SEQ_WIDTH-1:0]     reload_count_seq;
  logic                     reload_capped;
  logic [INDEX_WIDTH-1:0]   reload_offset;
  logic [SEQ_WIDTH-1:0]     reload_span;
  logic [INDEX_WIDTH-1:0]   reload_position;
  logic                     reload_past_last;
  logic [SEQ_WIDTH-1:0]     reload_seq;
  logic [INDEX_WIDTH-1:0]   reload_index;
  logic                     reload_wrapped;
  logic                     reload_disagree;

  logic [SEQ_WIDTH-1:0]     partner_ack;
  logic [SEQ_WIDTH-1:0]     ack_base_seq;
  logic [SEQ_WIDTH-1:0]     ack_above_base;
  logic [SEQ_WIDTH-1:0]     ack_below_write;
  logic                     ack_ahead;
  logic                     ack_due;
  logic                     ack_due_next;
  logic                     ack_step;

  logic [15:0]              replay_timer;
  logic [15:0]              replay_timer_next;
  logic [15:0]              timer_limit;
  logic                     timer_active;
  logic                     timer_expired;

  logic                     take_resend;
  logic                     take_fresh;

  logic                     nak_capture;
  logic [SEQ_WIDTH-1:0]     nak_above_base;
  logic [SEQ_WIDTH-1:0]     nak_below_new;
  logic                     nak_in_window;
  logic                     nak_in_range_next;
  logic [INDEX_WIDTH-1:0]   nak_index_next;
  logic                     nak_held_valid;
  logic                     nak_in_range;
  logic [INDEX_WIDTH-1:0]   nak_index;

  logic [2*SEQ_WIDTH-1:0]   ack_delay;
  logic [2*SEQ_WIDTH-1:0]   ack_delay_next;

  logic [1:0]               settle;
  logic [1:0]               settle_next;

  logic                     take_set;
  logic                     set_valid;
  logic [INDEX_WIDTH-1:0]   set_index;
  logic                     clear_valid;
  logic                     clear2_valid;
  logic                     inject_bitmap;
  logic [SEQ_WIDTH-1:0]     base_upset;
  logic [SEQ_WIDTH-1:0]     new_upset;
  logic [WINDOW-1:0]        sent_bits;
  logic                     sent_disagree;

  logic [WINDOW-1:0]        nak_clear;
  logic [WINDOW-1:0]        base_leaving;
  logic [WINDOW-1:0]        open_bits;
  logic [WINDOW-1:0]        at_or_above_base;
  logic [WINDOW-1:0]        below_new;
  logic [WINDOW-1:0]        open_high;
  logic [WINDOW-1:0]        open_low;
  logic                     high_found;
  logic [INDEX_WIDTH-1:0]   high_index;
  logic                     low_found;
  logic [INDEX_WIDTH-1:0]   low_index;
  logic                     new_allowed;
  logic                     new_offered;

  logic                     resend_found;
  logic [INDEX_WIDTH-1:0]   resend_index;
  logic [SEQ_WIDTH-1:0]     wrapped_zero_seq;
  logic [SEQ_WIDTH-1:0]     high_seq;
  logic [SEQ_WIDTH-1:0]     low_seq;
  logic [SEQ_WIDTH-1:0]     resend_seq;

  logic [OFFER_WIDTH-1:0]   offer_next;
  logic [OFFER_WIDTH-1:0]   offer;
  logic [INDEX_WIDTH-1:0]   candidate_index;
  logic                     offered_new_allowed;

  logic [13:0]              register_disagree;

  // ---------------------------------------------------------------------------
  // Lowest set bit, as a tree of two-way choices
  // ---------------------------------------------------------------------------

  function automatic logic [INDEX_WIDTH:0] lowest_set(input logic [WINDOW-1:0] vector);
    logic [TREE_LEAVES-1:0] found;
    logic [INDEX_WIDTH-1:0] index [TREE_LEAVES];
    found = '0;
    found[WINDOW-1:0] = vector;
    for (int leaf = 0; leaf < TREE_LEAVES; leaf++) begin
      index[leaf] = '0;
    end
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      for (int node = 0; node < (TREE_LEAVES >> (level + 1)); node++) begin
        if (found[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node+1] | (INDEX_WIDTH'(1) << level);
        end
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Sum of an aligned base and a bitmap index
  function automatic logic [SEQ_WIDTH-1:0] aligned_sum(input logic [SEQ_WIDTH-1:0]   base,
                                                       input logic [INDEX_WIDTH-1:0] index);
    logic [SEQ_WIDTH-1:0] upper;
    upper = (base >> ALIGN_BITS) + (SEQ_WIDTH'(index) >> ALIGN_BITS);
    return (upper << ALIGN_BITS) | (SEQ_WIDTH'(index) & ALIGN_MASK);
  endfunction

  // Positions at or above a start position, built one index bit at a time
  function automatic logic [WINDOW-1:0] at_or_above(input logic [INDEX_WIDTH-1:0] start);
    logic [WINDOW-1:0] result;
    result    = '0;
    result[0] = 1'b1;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      for (int position = 1 << level; position < (2 << level) && position < WINDOW; position++) begin
        result[position] = !start[level] | result[position - (1 << level)];
      end
      for (int position = 0; position < (1 << level); position++) begin
        result[position] = !start[level] & result[position];
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The gate opens for every event that changes state, then for SETTLE_CYCLES
  // more so that the candidate and the delayed base catch up. The replay
  // timer keeps it open while flits are outstanding.
  assign change = !started
                | take
                | nak_capture
                | ack_step
                | inject_valid
                | (new_allowed != offered_new_allowed);

  assign control_activity = change
                          | (settle != 2'd0)
                          | timer_active
                          | (replay_timer != 16'd0)
                          | (|register_disagree);

  clock_gate u_gate_control (
    .clock       (clock),
    .enable      (run & control_activity),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  // ---------------------------------------------------------------------------
  // Start after reset
  // ---------------------------------------------------------------------------

  // The new pointer is taken in the first running cycle after a reset, since
  // an idle flit may carry it from that cycle on. The base waits three cycles
  // and is then reloaded from the replay buffer's free pointer, which holds
  // still until the tracker has started.
  assign started      = (startup == STARTUP_DONE);
  assign capture_new  = (startup == STARTUP_NEW);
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
  // Window pointers
  // ---------------------------------------------------------------------------

  // Full and empty are told apart by the sequences, so no subtraction lies in
  // front of them.
  assign window_empty = (new_seq == base_seq);
  assign window_full  = (new_index == base_index) & !window_empty;

  // Pointer moves at the next edge. The control clock runs in every cycle
  // with run and a change, and both moves are changes. When the base steps
  // out of an empty window the new pointer follows it, so flits that the
  // partner acknowledged beyond next_new are not sent again.
  assign base_moves  = run & ack_step;
  assign new_moves   = run & take_fresh;
  assign new_follows = ack_step & window_empty & !take_fresh;
  assign new_steps   = take_fresh | new_follows;

  // New pointer after a reset: the replay write pointer, capped at a window
  // above the free pointer. It is registered on a clock of its own that runs
  // until the tracker has started, so that next_new comes from a register in
  // the first running cycle too. Run rises three cycles after the reset ends
  // at the earliest, when the register holds the pointers of the previous
  // cycle.
  assign reload_distance  = write_pointer - free_pointer;
  assign reload_capped    = (reload_distance > WINDOW_SEQ);
  assign reload_count_seq = reload_capped ? free_pointer + WINDOW_SEQ : write_pointer;

  // Position and wrap of the new pointer, counted from the sequence at
  // position 0, which is the free pointer with its low bits cleared. A
  // capped window is full, with the new pointer on the base.
  assign reload_offset    = INDEX_WIDTH'(free_pointer & ALIGN_MASK);
  assign reload_span      = write_pointer - (free_pointer & ~ALIGN_MASK);
  assign reload_position  = reload_capped ? reload_offset : window_position(reload_span);
  assign reload_past_last = reload_capped | (reload_span >= WINDOW_SEQ);

  clock_gate u_gate_reload (
    .clock       (clock),
    .enable      (!started),
    .test_enable (test_enable),
    .gated_clock (reload_clock)
  );

  voted_register #(
    .WIDTH (SEQ_WIDTH + INDEX_WIDTH + 1)
  ) u_reload (
    .clock    (reload_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  ({reload_count_seq, reload_position, reload_past_last}),
    .upset    ('0),
    .data_out ({reload_seq, reload_index, reload_wrapped}),
    .disagree (reload_disagree)
  );

  // The copies are no longer rewritten once the tracker has started, so a
  // difference between them counts only before.
  assign register_disagree[9] = reload_disagree & !started;

  // Base walk. The sequence at position 0 is kept a multiple of 2^ALIGN_BITS,
  // so the base reloads to the position of the free pointer's low bits.
  always_comb begin
    base_seq_next   = base_seq;
    base_index_next = base_index;
    zero_seq_next   = zero_seq;
    if (reload) begin
      base_seq_next   = free_pointer;
      base_index_next = reload_offset;
      zero_seq_next   = free_pointer & ~ALIGN_MASK;
    end else if (ack_step) begin
      base_seq_next   = base_seq + 1'b1;
      base_index_next = window_next(base_index);
      if (base_index == LAST_INDEX) begin
        zero_seq_next = base_seq + 1'b1;
      end
    end
  end

  // New pointer
  always_comb begin
    new_seq_next   = new_seq;
    new_index_next = new_index;
    if (capture_new) begin
      new_seq_next   = reload_seq;
      new_index_next = reload_index;
    end else if (new_steps) begin
      new_seq_next   = new_seq + 1'b1;
      new_index_next = window_next(new_index);
    end
  end

  // The window wraps past the last position once the new pointer has passed
  // it and until the base passes it too. Both passing in one cycle leave it
  // as it was.
  always_comb begin
    window_wrapped_next = window_wrapped;
    if (capture_new) begin
      window_wrapped_next = reload_wrapped;
    end else begin
      window_wrapped_next = window_wrapped
                          ^ (new_steps & (new_index == LAST_INDEX))
                          ^ (ack_step & (base_index == LAST_INDEX));
    end
  end

  voted_register #(
    .WIDTH (SEQ_WIDTH)
  ) u_base_seq (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (base_seq_next),
    .upset    (base_upset),
    .data_out (base_seq),
    .disagree (register_disagree[1])
  );

  voted_register #(
    .WIDTH (INDEX_WIDTH)
  ) u_base_index (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (base_index_next),
    .upset    ('0),
    .data_out (base_index),
    .disagree (register_disagree[2])
  );

  voted_register #(
    .WIDTH (SEQ_WIDTH)
  ) u_zero_seq (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (zero_seq_next),
    .upset    ('0),
    .data_out (zero_seq),
    .disagree (register_disagree[3])
  );

  voted_register #(
    .WIDTH (SEQ_WIDTH)
  ) u_new_seq (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (new_seq_next),
    .upset    (new_upset),
    .data_out (new_seq),
    .disagree (register_disagree[4])
  );

  voted_register #(
    .WIDTH (INDEX_WIDTH)
  ) u_new_index (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (new_index_next),
    .upset    ('0),
    .data_out (new_index),
    .disagree (register_disagree[5])
  );

  voted_register #(
    .WIDTH (1)
  ) u_wrapped (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (window_wrapped_next),
    .upset    ('0),
    .data_out (window_wrapped),
    .disagree (register_disagree[12])
  );

  // ---------------------------------------------------------------------------
  // Partner acknowledgment
  // ---------------------------------------------------------------------------

  gray_pointer_receive #(
    .WIDTH (SEQ_WIDTH)
  ) u_partner_ack (
    .clock         (clock),
    .block_reset_n (block_reset_n),
    .gray          (partner_ack_gray),
    .value         (partner_ack)
  );

  // The base steps while the acknowledgment is ahead of it and not beyond
  // the replay write pointer, which no flit the partner holds can pass. That
  // test is made one cycle ahead, on the base as it will be after this
  // cycle's step, so the bitmap clear starts from a register. It runs on the
  // root clock, since a new acknowledgment must be seen while the gate is
  // shut.
  assign ack_base_seq    = reload ? free_pointer : base_seq;
  assign ack_above_base  = partner_ack - ack_base_seq;
  assign ack_below_write = write_pointer - partner_ack;
  assign ack_ahead       = (ack_above_base != '0) & !ack_above_base[SEQ_WIDTH-1] & !ack_below_write[SEQ_WIDTH-1];

  assign ack_due_next = ack_ahead & !(base_moves & (ack_above_base == SEQ_WIDTH'(1)));

  voted_register #(
    .WIDTH (1)
  ) u_ack_due (
    .clock    (clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (ack_due_next),
    .upset    ('0),
    .data_out (ack_due),
    .disagree (register_disagree[13])
  );

  assign ack_step = started & ack_due;

  // ---------------------------------------------------------------------------
  // Replay timer
  // ---------------------------------------------------------------------------

  // The timer counts up from 0 and is compared with the present timeout, so
  // a new REPLAY_TIMEOUT applies at once. A count already past a lowered
  // timeout expires in the next cycle. The count cannot pass 65534 while
  // the timer runs, so it never wraps.
  assign timer_limit   = replay_timeout - 16'd1;
  assign timer_active  = started & !window_empty & (replay_timeout != 16'd0);
  assign timer_expired = timer_active & !ack_step & (replay_timer >= timer_limit);

  always_comb begin
    replay_timer_next = replay_timer + 16'd1;
    if (!timer_active || ack_step || timer_expired) begin
      replay_timer_next = 16'd0;
    end
  end

  voted_register #(
    .WIDTH (16)
  ) u_replay_timer (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (replay_timer_next),
    .upset    ('0),
    .data_out (replay_timer),
    .disagree (register_disagree[6])
  );

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------

  // A resend is offered only while its sequence is inside the window, which
  // the offer stage checks against the base of the cycle it is shown in.
  assign take_resend = started & take & !take_new;
  assign take_fresh  = started & take & take_new & (take_seq == new_seq) & !window_full;

  // ---------------------------------------------------------------------------
  // NAK intake
  // ---------------------------------------------------------------------------

  // A NAK is captured from the FIFO into a register first, then applied to
  // the bitmap in the next cycle. Its range test and bitmap position are
  // worked out on capture, against the window as it will be after this
  // cycle's moves.
  assign nak_ready   = run & started;
  assign nak_capture = nak_valid & nak_ready;

  assign nak_above_base    = nak_seq - base_seq;
  assign nak_below_new     = new_seq - nak_seq;
  assign nak_in_window     = !nak_above_base[SEQ_WIDTH-1] & (nak_below_new != '0) & !nak_below_new[SEQ_WIDTH-1];
  assign nak_in_range_next = (nak_in_window & !(base_moves & (nak_seq == base_seq)))
                           | (new_moves & (nak_seq == new_seq));
  assign nak_index_next    = window_position(nak_seq - zero_seq);

  voted_register #(
    .WIDTH (1)
  ) u_nak_valid (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (nak_capture),
    .upset    ('0),
    .data_out (nak_held_valid),
    .disagree (register_disagree[7])
  );

  voted_register #(
    .WIDTH (INDEX_WIDTH + 1)
  ) u_nak (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (nak_capture),
    .data_in  ({nak_in_range_next, nak_index_next}),
    .upset    ('0),
    .data_out ({nak_in_range, nak_index}),
    .disagree (register_disagree[8])
  );

  // ---------------------------------------------------------------------------
  // Sent bitmap
  // ---------------------------------------------------------------------------

  // A take's set goes after the NAK and timer clears and before the walk's
  // clear, so a take of the bit that the base leaves sets nothing.
  assign take_set      = take_resend | take_fresh;
  assign set_index     = take_new ? new_index : candidate_index;
  assign set_valid     = take_set & !(ack_step & (set_index == base_index));
  assign clear_valid   = ack_step | timer_expired;
  assign clear2_valid  = nak_held_valid & nak_in_range;
  assign inject_bitmap = inject_valid & (inject_target == 2'd0) & (inject_index < 9'(WINDOW));
  assign base_upset    = (inject_valid & (inject_target == 2'd1)) ? (SEQ_WIDTH'(1) << inject_index) : '0;
  assign new_upset     = (inject_valid & (inject_target == 2'd2)) ? (SEQ_WIDTH'(1) << inject_index) : '0;

  voted_bitmap #(
    .BITS (WINDOW)
  ) u_sent (
    .clock          (clock),
    .run            (run),
    .test_enable    (test_enable),
    .reset_n        (reset_n),
    .refresh        (refresh),
    .clear_all      (1'b0),
    .set_valid      (set_valid),
    .set_index      (set_index),
    .clear_valid    (clear_valid),
    .clear_index    (base_index),
    .clear2_valid   (clear2_valid),
    .clear2_index   (nak_index),
    .inject_valid   (inject_bitmap),
    .inject_index   (inject_index[INDEX_WIDTH-1:0]),
    .bits           (sent_bits),
    .disagree_event (sent_disagree)
  );

  // ---------------------------------------------------------------------------
  // Candidate: lowest clear bit in the window
  // ---------------------------------------------------------------------------

  // The window runs from base_index up to new_index and may wrap past the
  // last position. Its upper part is searched first.
  assign at_or_above_base = at_or_above(base_index);
  assign below_new        = ~at_or_above(new_index);

  // The NAK being applied to the bitmap in this cycle is also applied to the
  // search, which saves one cycle of the resend loop.
  for (genvar position = 0; position < WINDOW; position++) begin : g_nak_clear
    assign nak_clear[position] = clear2_valid & (nak_index == INDEX_WIDTH'(position));
  end

  // The base position leaves the window at this edge when the base steps, so
  // it is taken out of the search and the next clear bit is offered instead.
  assign base_leaving = {WINDOW{ack_step}} & (WINDOW'(1) << base_index);
  assign open_bits    = (~sent_bits | nak_clear) & ~base_leaving;
  assign open_high = open_bits & at_or_above_base & (below_new | {WINDOW{window_wrapped}});
  assign open_low  = open_bits & below_new & {WINDOW{window_wrapped}};

  assign {high_found, high_index} = lowest_set(open_high);
  assign {low_found, low_index}   = lowest_set(open_low);

  assign resend_found = started & (high_found | low_found);
  assign resend_index = high_found ? high_index : low_index;

  // The sequence of a position is the sequence at position 0 plus the index,
  // and one WINDOW more in the wrapped part. Both bases are multiples of
  // 2^ALIGN_BITS, so the low index bits pass through and only the upper ones
  // are added. The index arrives late from the search, and a full-width
  // adder here took about 8 ns at ss.
  assign wrapped_zero_seq = zero_seq + WINDOW_SEQ;
  assign high_seq         = aligned_sum(zero_seq, high_index);
  assign low_seq          = aligned_sum(wrapped_zero_seq, low_index);
  assign resend_seq       = high_found ? high_seq : low_seq;

  // A new pointer that follows the base at this edge is stale.
  assign new_allowed = started & !window_full & (new_seq != write_pointer);
  assign new_offered = new_allowed & !new_follows;

  always_comb begin
    offer_next = {new_allowed, 1'b0, KIND_NONE, new_seq, resend_index};
    if (resend_found) begin
      offer_next = {new_allowed, 1'b1, KIND_RESEND, resend_seq, resend_index};
    end else if (new_offered) begin
      offer_next = {new_allowed, 1'b1, KIND_NEW, new_seq, resend_index};
    end
  end

  voted_register #(
    .WIDTH (OFFER_WIDTH)
  ) u_candidate (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  (offer_next),
    .upset    ('0),
    .data_out (offer),
    .disagree (register_disagree[10])
  );

  assign {offered_new_allowed, candidate_valid, candidate_kind, candidate_seq, candidate_index} = offer;

  // ---------------------------------------------------------------------------
  // Published pointers and settle count
  // ---------------------------------------------------------------------------

  // The base given to the replay buffer lags by two cycles, so the replay
  // entry of a candidate shown now cannot have been freed.
  assign ack_delay_next = reload ? {free_pointer, free_pointer} : {ack_delay[SEQ_WIDTH-1:0], base_seq};
  assign settle_next    = change ? SETTLE_CYCLES : ((settle != 2'd0) ? settle - 2'd1 : 2'd0);

  voted_register #(
    .WIDTH (2*SEQ_WIDTH + 2)
  ) u_delay (
    .clock    (control_clock),
    .reset_n  (reset_n),
    .enable   (1'b1),
    .data_in  ({settle_next, ack_delay_next}),
    .upset    ('0),
    .data_out ({settle, ack_delay}),
    .disagree (register_disagree[11])
  );

  // Idle flits carry next_new from the first cycle after a reset, before the
  // new pointer register has been written.
  assign ack_base = started ? ack_delay[2*SEQ_WIDTH-1:SEQ_WIDTH] : free_pointer;
  assign next_new = capture_new ? reload_seq : new_seq;

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------

  assign quiescent      = started & !take & !nak_capture & !nak_held_valid & !ack_step & (settle == 2'd0);
  assign resend_timeout = run & timer_expired;
  assign nak_stale      = run & nak_held_valid & !nak_in_range;
  assign disagree       = sent_disagree | (run & (|register_disagree));

endmodule
