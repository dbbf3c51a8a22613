// ----------------------------------------------------------------------------
// reference_model.sv    Transaction-level model of one link end
// ----------------------------------------------------------------------------

package riverton_reference;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SEQUENCES     = 1024;
  localparam int HALF_SPACE    = 512;
  localparam int REPLAY_DEPTH  = 512;
  localparam int LOCK_FLITS    = 4;
  localparam int HEADER_BITS   = 32;
  localparam int PAYLOAD_CODE  = 72;
  localparam int CONTROL_CODE  = 16;

  typedef logic [9:0] seq_t;

  // Header data bits 25 down to 0
  typedef struct packed {
    logic       link_up;
    logic [2:0] words;
    logic       nak;
    logic       kind;
    logic [9:0] ack;
    logic [9:0] seq;
  } header_t;

  // Received flit after the checks
  typedef struct {
    bit           crc_good;
    bit           header_corrected;
    bit           header_uncorrectable;
    header_t      header;
    logic [31:0]  header_code;
    logic [127:0] payload;
  } flit_check_t;

  // ==========================================================================
  // Failure log
  // ==========================================================================

  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Sequence arithmetic
  // ==========================================================================

  function automatic int distance(seq_t from, seq_t to);
    seq_t difference;
    difference = to - from;
    return int'(difference);
  endfunction

  // a before b
  function automatic bit seq_before(seq_t a, seq_t b);
    int d;
    d = distance(a, b);
    return d >= 1 && d < HALF_SPACE;
  endfunction

  // ==========================================================================
  // Extended Hamming SEC-DED
  // ==========================================================================

  // Check bit p covers every position q with (q & p) != 0; data fills the
  // remaining positions from 3 upwards; bit 0 is overall parity.
  function automatic logic [71:0] secded_encode(logic [63:0] data, int code_width);
    logic [71:0] code;
    logic        check;
    int          next;
    code = '0;
    next = 0;
    for (int p = 1; p < code_width; p++) begin
      if ((p & (p - 1)) != 0) begin
        code[p] = data[next];
        next++;
      end
    end

    for (int p = 1; p < code_width; p = p << 1) begin
      check = 1'b0;
      for (int q = 1; q < code_width; q++)
        if ((q & p) != 0 && q != p)
          check ^= code[q];
      code[p] = check;
    end

    code[0] = ^code;
    return code;
  endfunction

  function automatic void secded_decode(input logic [71:0] code_in, input int code_width,
                                        output logic [63:0] data, output bit corrected,
                                        output bit uncorrectable);
    logic [71:0] code;
    int          syndrome;
    logic        parity;
    int          next;
    code = '0;
    for (int q = 0; q < code_width; q++)
      code[q] = code_in[q];

    syndrome = 0;
    for (int q = 1; q < code_width; q++)
      if (code[q])
        syndrome ^= q;
    parity = ^code;

    corrected     = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      if (syndrome < code_width) begin
        code[syndrome] = ~code[syndrome];
        corrected      = 1'b1;
      end else begin
        uncorrectable = 1'b1;
      end
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end

    data = '0;
    next = 0;
    for (int p = 1; p < code_width; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[next] = code[p];
        next++;
      end
    end
  endfunction

  function automatic logic [31:0] header_encode(header_t header);
    logic [71:0] code;
    code = secded_encode({38'd0, header}, HEADER_BITS);
    return code[31:0];
  endfunction

  function automatic void header_decode(input logic [31:0] header_code, output header_t header,
                                        output bit corrected, output bit uncorrectable);
    logic [63:0] data;
    secded_decode({40'd0, header_code}, HEADER_BITS, data, corrected, uncorrectable);
    header = data[25:0];
  endfunction

  // ==========================================================================
  // CRC-32 and flit beats
  // ==========================================================================

  // Reflected IEEE polynomial over header bytes then payload bytes, each
  // least significant first, so the bit stream is message[0] upwards.
  function automatic logic [31:0] flit_crc(logic [31:0] header_code, logic [127:0] payload);
    logic [159:0] message;
    logic [31:0]  crc;
    logic         feedback;
    message = {payload, header_code};
    crc     = 32'hFFFF_FFFF;
    for (int i = 0; i < 160; i++) begin
      feedback = crc[0] ^ message[i];
      crc      = crc >> 1;
      if (feedback)
        crc ^= 32'hEDB8_8320;
    end
    return ~crc;
  endfunction

  function automatic logic [191:0] flit_beats(logic [31:0] header_code, logic [127:0] payload,
                                              logic [31:0] crc);
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [63:0] beat2;
    beat0 = {payload[31:0], header_code};
    beat1 = {payload[95:64], payload[63:32]};
    beat2 = {crc, payload[127:96]};
    return {beat2, beat1, beat0};
  endfunction

  function automatic flit_check_t flit_check(logic [191:0] beats);
    flit_check_t result;
    logic [31:0] crc;
    result.header_code = beats[31:0];
    result.payload     = {beats[159:128], beats[127:64], beats[63:32]};
    crc                = beats[191:160];
    result.crc_good    = flit_crc(result.header_code, result.payload) == crc;
    header_decode(result.header_code, result.header, result.header_corrected,
                  result.header_uncorrectable);
    return result;
  endfunction

  // ==========================================================================
  // One link end
  // ==========================================================================

  class link_end;

    string name;

    // configuration
    int    window;
    int    replay_timeout;
    int    nak_retry;
    int    ack_delay_flits;
    int    flush_slots;
    bit    enable;
    bit    check_peer;

    // test controls
    bit    freeze_ack;
    bit    hold_naks;

    // sender
    seq_t         ack_base;
    seq_t         next_new;
    bit           sent            [SEQUENCES];
    logic [127:0] replay_payload  [SEQUENCES];
    logic [2:0]   replay_words    [SEQUENCES];
    longint       replay_first    [SEQUENCES];
    int           timer;
    int           source_wait;

    // receiver
    seq_t         head;
    seq_t         highest_seen;
    seq_t         naked_head;
    bit           head_naked;
    bit           received        [SEQUENCES];
    logic [127:0] reorder_payload [SEQUENCES];
    logic [2:0]   reorder_words   [SEQUENCES];
    int           retry_timer;
    seq_t         nak_queue[$];
    seq_t         ack_history[$];
    seq_t         frozen_ack;
    bit           previous_nak;

    // link state
    int    good_run;
    int    bad_run;
    bit    locked;
    bit    heard;
    bit    link_up;
    bit    partner_up;
    bit    partner_restart;
    int    outstanding_at_restart;

    // fabric
    logic [31:0] source[$];
    logic [31:0] delivered[$];
    longint      packed_words;

    // event counts
    longint flits_sent;
    longint data_sent;
    longint resends;
    longint naks_sent;
    longint naks_received;
    longint stale_naks;
    longint timeouts;
    longint duplicates;
    longint out_of_window;
    longint flits_received;
    longint crc_errors;
    longint header_corrected;
    longint header_uncorrectable;
    longint restarts_seen;
    longint acked_flits;

    function new(string name, int window);
      this.name            = name;
      this.window          = window;
      this.replay_timeout  = 2048;
      this.nak_retry       = 1024;
      this.ack_delay_flits = 0;
      this.flush_slots     = 2;
      this.enable          = 1'b1;
      this.check_peer      = 1'b1;
      this.packed_words    = 0;
      this.restarts_seen   = 0;
      this.acked_flits     = 0;
      reset();
    endfunction

    // Block reset of the whole end; the fabric source keeps its words.
    function void reset();
      ack_base        = '0;
      next_new        = '0;
      timer           = 0;
      source_wait     = 0;
      head            = '0;
      highest_seen    = '1;
      naked_head      = '0;
      head_naked      = 1'b0;
      retry_timer     = 0;
      previous_nak    = 1'b0;
      good_run        = 0;
      bad_run         = 0;
      locked          = 1'b0;
      heard           = 1'b0;
      link_up         = 1'b0;
      partner_up      = 1'b0;
      partner_restart = 1'b0;
      outstanding_at_restart = 0;
      freeze_ack      = 1'b0;
      hold_naks       = 1'b0;
      frozen_ack      = '0;
      for (int i = 0; i < SEQUENCES; i++) begin
        sent[i]     = 1'b0;
        received[i] = 1'b0;
      end
      nak_queue.delete();
      ack_history.delete();
      flits_sent           = 0;
      data_sent            = 0;
      resends              = 0;
      naks_sent            = 0;
      naks_received        = 0;
      stale_naks           = 0;
      timeouts             = 0;
      duplicates           = 0;
      out_of_window        = 0;
      flits_received       = 0;
      crc_errors           = 0;
      header_corrected     = 0;
      header_uncorrectable = 0;
    endfunction

    function int outstanding();
      return distance(ack_base, next_new);
    endfunction

    function bit may_send_data();
      return enable && link_up && locked && partner_up && !partner_restart;
    endfunction

    // The link_up field sent: 0 before bring-up and after a partner restart
    function bit link_up_sent();
      return link_up && !partner_restart;
    endfunction

    // Sequence of the first unacknowledged word, as a fabric word index
    function longint acknowledged_words(seq_t ack);
      if (ack == next_new)
        return packed_words;
      return replay_first[ack];
    endfunction

    // ------------------------------------------------------------------------
    // Timers, one transmit-clock cycle
    // ------------------------------------------------------------------------

    function void tick();
      if (next_new == ack_base) begin
        timer = 0;
      end else begin
        timer++;
        if (replay_timeout != 0 && timer >= replay_timeout) begin
          sent[ack_base] = 1'b0;
          timer          = 0;
          timeouts++;
        end
      end

      if (gap_at_head()) begin
        retry_timer++;
        if (nak_retry != 0 && retry_timer >= nak_retry) begin
          queue_nak(head);
          retry_timer = 0;
        end
      end else begin
        retry_timer = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sender: choose the next flit
    // ------------------------------------------------------------------------

    function void choose_flit(output header_t header, output logic [127:0] payload);
      int   resend_offset;
      int   take;
      seq_t s;
      header  = '0;
      payload = '0;
      header.link_up = link_up_sent();

      // acknowledgment or NAK
      ack_history.push_back(head);
      while (ack_history.size() > ack_delay_flits + 1)
        void'(ack_history.pop_front());
      if (!freeze_ack)
        frozen_ack = ack_history[0];

      // Before bring-up and after a restart the ack field carries only the
      // heard bit in ack[0], which is 0 after a restart.
      if (!header.link_up) begin
        header.ack   = {9'd0, heard && !partner_restart};
        header.seq   = next_new;
        previous_nak = 1'b0;
        flits_sent++;
        return;
      end

      if (nak_queue.size() > 0 && !previous_nak && !hold_naks) begin
        header.nak   = 1'b1;
        header.ack   = nak_queue.pop_front();
        previous_nak = 1'b1;
        naks_sent++;
      end else begin
        header.ack   = frozen_ack;
        previous_nak = 1'b0;
      end

      flits_sent++;
      header.seq = next_new;
      if (!may_send_data())
        return;

      // resend, then new
      resend_offset = -1;
      for (int i = 0; i < outstanding(); i++) begin
        s = ack_base + seq_t'(i);
        if (!sent[s]) begin
          resend_offset = i;
          break;
        end
      end

      if (resend_offset >= 0) begin
        s            = ack_base + seq_t'(resend_offset);
        sent[s]      = 1'b1;
        header.kind  = 1'b1;
        header.seq   = s;
        header.words = replay_words[s];
        payload      = replay_payload[s];
        resends++;
        data_sent++;
        return;
      end

      if (outstanding() >= window || source.size() == 0)
        return;
      if (source.size() < 4) begin
        source_wait++;
        if (source_wait < flush_slots)
          return;
      end
      source_wait = 0;
      take = source.size() < 4 ? source.size() : 4;
      s    = next_new;
      replay_first[s] = packed_words;
      for (int i = 0; i < take; i++) begin
        payload[32 * i +: 32] = source.pop_front();
        packed_words++;
      end
      replay_payload[s] = payload;
      replay_words[s]   = 3'(take);
      sent[s]           = 1'b1;
      next_new          = next_new + 1'b1;
      header.kind       = 1'b1;
      header.seq        = s;
      header.words      = 3'(take);
      data_sent++;
    endfunction

    // ------------------------------------------------------------------------
    // Receiver: one complete flit
    // ------------------------------------------------------------------------

    function void receive_flit(flit_check_t flit);
      header_t header;
      flits_received++;
      header = flit.header;
      if (!flit.crc_good || flit.header_uncorrectable) begin
        if (!flit.crc_good)
          crc_errors++;
        else
          header_uncorrectable++;
        good_run = 0;
        bad_run++;
        if (bad_run >= LOCK_FLITS)
          locked = 1'b0;
        return;
      end

      if (flit.header_corrected)
        header_corrected++;
      bad_run = 0;
      good_run++;
      if (good_run >= LOCK_FLITS)
        locked = 1'b1;

      // after a detected restart every flit is dropped until a link reset
      if (partner_restart)
        return;

      // Bring-up: only headers with link_up = 0 are believed, and ack[0]
      // of such a header is the partner's heard bit.
      if (!link_up) begin
        if (!header.link_up) begin
          if (header.ack[0])
            link_up = 1'b1;
          heard = 1'b1;
        end else if (heard) begin
          link_up = 1'b1;
        end
        return;
      end

      // partner restart, or the partner's own bring-up
      if (!header.link_up) begin
        if (partner_up || !header.ack[0]) begin
          outstanding_at_restart = outstanding();
          partner_up      = 1'b0;
          partner_restart = 1'b1;
          restarts_seen++;
        end
        return;
      end
      partner_up = 1'b1;

      if (header.nak)
        take_nak(header.ack);
      else
        take_ack(header.ack);

      if (header.kind && locked)
        accept_data(header.seq, header.words, flit.payload);
    endfunction

    function void take_nak(seq_t s);
      naks_received++;
      if (distance(ack_base, s) < outstanding())
        sent[s] = 1'b0;
      else
        stale_naks++;
    endfunction

    function void take_ack(seq_t ack);
      int advance;
      advance = distance(ack_base, ack);
      if (advance == 0)
        return;
      if (advance >= HALF_SPACE) begin
        if (check_peer)
          fail($sformatf("%s: acknowledgment %0d is behind ack_base %0d", name, ack, ack_base));
        return;
      end
      if (advance > outstanding()) begin
        if (check_peer)
          fail($sformatf("%s: acknowledgment %0d is beyond next_new %0d (ack_base %0d)",
                         name, ack, next_new, ack_base));
        return;
      end
      while (ack_base != ack) begin
        sent[ack_base] = 1'b0;
        ack_base       = ack_base + 1'b1;
        acked_flits++;
      end
      timer = 0;
    endfunction

    function bit gap_at_head();
      return !received[head] && seq_before(head, highest_seen);
    endfunction

    function void queue_nak(seq_t s);
      nak_queue.push_back(s);
      if (s == head) begin
        naked_head = head;
        head_naked = 1'b1;
      end
    endfunction

    function void accept_data(seq_t s, logic [2:0] words, logic [127:0] payload);
      seq_t t;
      if (distance(head, s) >= window) begin
        if (seq_before(s, head))
          duplicates++;
        else
          out_of_window++;
        return;
      end
      if (received[s]) begin
        duplicates++;
        return;
      end
      if (words == 0 || words > 4) begin
        fail($sformatf("%s: data flit %0d with %0d words", name, s, words));
        return;
      end

      reorder_payload[s] = payload;
      reorder_words[s]   = words;
      received[s]        = 1'b1;

      // gap NAKs
      if (seq_before(highest_seen, s)) begin
        t = highest_seen + 1'b1;
        while (t != s) begin
          if (!received[t])
            queue_nak(t);
          t = t + 1'b1;
        end
        highest_seen = s;
      end

      // head advance and release
      while (received[head]) begin
        for (int i = 0; i < int'(reorder_words[head]); i++)
          delivered.push_back(reorder_payload[head][32 * i +: 32]);
        received[head] = 1'b0;
        head           = head + 1'b1;
        retry_timer    = 0;
      end

      // head NAK, once per stop
      if (gap_at_head() && !(head_naked && naked_head == head))
        queue_nak(head);
    endfunction

    // Receive-side reset: bitmap cleared, head kept (it crossed before)
    function void receive_reset();
      for (int i = 0; i < SEQUENCES; i++)
        received[i] = 1'b0;
      highest_seen = head - 1'b1;
      head_naked   = 1'b0;
      retry_timer  = 0;
      good_run     = 0;
      bad_run      = 0;
      locked       = 1'b0;
    endfunction

  endclass

endpackage
