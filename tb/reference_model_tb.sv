// ----------------------------------------------------------------------------
// reference_model_tb.sv    Self-test of the reference model in loopback
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reference_model_tb;

  import riverton_reference::*;

  localparam int FLITS = 30000;

  logic clock = 1'b0;

  always #10 clock = ~clock;

  // ==========================================================================
  // Codes
  // ==========================================================================

  task automatic check_code(input int data_width, input int code_width);
    logic [63:0] data;
    logic [63:0] decoded;
    logic [71:0] code;
    logic [71:0] damaged;
    bit          corrected;
    bit          uncorrectable;
    for (int trial = 0; trial < 20; trial++) begin
      data = {$urandom, $urandom};
      if (data_width < 64)
        data &= (64'd1 << data_width) - 1;
      code = secded_encode(data, code_width);
      secded_decode(code, code_width, decoded, corrected, uncorrectable);
      if (decoded != data || corrected || uncorrectable)
        fail($sformatf("(%0d,%0d) clean word decoded wrong", code_width, data_width));

      // every single error corrected
      for (int a = 0; a < code_width; a++) begin
        damaged    = code;
        damaged[a] = ~damaged[a];
        secded_decode(damaged, code_width, decoded, corrected, uncorrectable);
        if (decoded != data || !corrected || uncorrectable)
          fail($sformatf("(%0d,%0d) single error at %0d not corrected", code_width, data_width, a));
      end

      // every double error detected
      for (int a = 0; a < code_width; a++) begin
        for (int b = a + 1; b < code_width; b++) begin
          damaged    = code;
          damaged[a] = ~damaged[a];
          damaged[b] = ~damaged[b];
          secded_decode(damaged, code_width, decoded, corrected, uncorrectable);
          if (!uncorrectable)
            fail($sformatf("(%0d,%0d) double error at %0d and %0d not detected",
                           code_width, data_width, a, b));
        end
      end
    end
  endtask

  // Reference values are Python zlib.crc32 of the 20 message bytes.
  task automatic check_crc();
    logic [127:0] payload;
    logic [31:0]  header;
    if (flit_crc(32'd0, 128'd0) != 32'h0FD5_9B8D)
      fail($sformatf("CRC of 20 zero bytes is 0x%08h", flit_crc(32'd0, 128'd0)));
    header = 32'h0302_0100;
    for (int i = 0; i < 16; i++)
      payload[8 * i +: 8] = 8'(i + 4);
    if (flit_crc(header, payload) != 32'h3BDD_FFA4)
      fail($sformatf("CRC of bytes 0 to 19 is 0x%08h", flit_crc(header, payload)));
  endtask

  // ==========================================================================
  // Loopback: the model's transmitter feeds its own receiver
  // ==========================================================================

  link_end      model;
  logic [191:0] channel[$];
  longint       generated = 0;
  longint       checked   = 0;
  int           faults    = 0;

  function automatic logic [31:0] word(longint index);
    return 32'(index) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
  endfunction

  task automatic loopback();
    header_t      header;
    logic [127:0] payload;
    logic [31:0]  code;
    logic [191:0] beats;
    int           kind;
    int           bit_a;
    bit           fault_due;
    model = new("loopback", 256);
    model.ack_delay_flits = 40;
    model.replay_timeout  = 600;
    model.nak_retry       = 300;
    fault_due             = $test$plusargs("inject_fault");

    for (int flit = 0; flit < FLITS; flit++) begin
      @(posedge clock);
      repeat (3)
        model.tick();
      if (flit < FLITS - 2000)
        while (model.source.size() < 8 && ($urandom % 100) < 90) begin
          model.source.push_back(word(generated));
          generated++;
        end

      model.choose_flit(header, payload);
      code = header_encode(header);
      kind = flit > 200 && flit < FLITS - 2000 ? $urandom % 100 : 99;
      bit_a = $urandom % 32;
      if (kind == 0)
        code[bit_a] = ~code[bit_a];
      if (kind == 1) begin
        code[bit_a]            = ~code[bit_a];
        code[(bit_a + 7) % 32] = ~code[(bit_a + 7) % 32];
      end

      // an undetectable payload change, to show that the checks fail
      if (fault_due && header.kind && flit > 5000) begin
        payload[5] = ~payload[5];
        fault_due  = 1'b0;
      end
      beats = flit_beats(code, payload, flit_crc(code, payload));
      if (kind == 2)
        beats[40 + $urandom % 150] ^= 1'b1;

      // drops and a few flits of delay on the wire
      if (kind != 3)
        channel.push_back(beats);
      if (channel.size() > 6)
        model.receive_flit(flit_check(channel.pop_front()));

      while (model.delivered.size() > 0) begin
        if (model.delivered.pop_front() != word(checked))
          fail($sformatf("loopback word %0d wrong or out of order", checked));
        checked++;
      end
    end

    if (checked != generated)
      fail($sformatf("loopback delivered %0d of %0d words", checked, generated));
    note($sformatf("loopback: %0d words, %0d resends, %0d NAKs, %0d timeouts, %0d duplicates",
                   checked, model.resends, model.naks_sent, model.timeouts, model.duplicates));
    note($sformatf("loopback: %0d CRC errors, %0d corrected and %0d uncorrectable headers",
                   model.crc_errors, model.header_corrected, model.header_uncorrectable));
  endtask

  // ==========================================================================
  // Two ends: bring-up, block reset of one end, link reset of the detector
  // ==========================================================================

  // Each end's software applies a link reset some flits after it detects a
  // partner restart, as the specification's section 5.6 asks of the
  // detecting end only. A reset drops the flits in flight toward the end,
  // since a reset lasts longer than the flight time.
  task automatic two_ends(input string what, input int flight, input int reset_at,
                          input bit reset_at_heard);
    link_end      ends[2];
    logic [191:0] wire_to[2][$];
    header_t      header;
    logic [127:0] payload;
    logic [31:0]  code;
    longint       made;
    longint       next_word;
    longint       first_kept;
    longint       restarts_handled[2];
    int           reset_due[2];
    int           detections;
    int           up_flit;
    int           last_reset;
    bit           reset_done;
    bit           heard_sent;
    logic [31:0]  word_out;
    ends[0] = new("A", 224);
    ends[1] = new("B", 224);
    for (int e = 0; e < 2; e++) begin
      ends[e].ack_delay_flits = 4;
      ends[e].replay_timeout  = 300;
      ends[e].nak_retry       = 200;
      restarts_handled[e]     = 0;
      reset_due[e]            = -1;
    end
    made       = 0;
    next_word  = 0;
    first_kept = 0;
    detections = 0;
    up_flit    = -1;
    last_reset = 0;
    reset_done = 1'b0;
    heard_sent = 1'b0;

    for (int flit = 0; flit < 6000; flit++) begin
      if (flit < 5000)
        while (ends[0].source.size() < 8) begin
          ends[0].source.push_back(word(made));
          made++;
        end

      // block reset of A alone, at a flit count or after its first heard bit
      if (!reset_done && ((reset_at_heard && heard_sent) ||
                          (!reset_at_heard && flit == reset_at))) begin
        ends[0].reset();
        wire_to[0].delete();
        first_kept = made - ends[0].source.size();
        last_reset = flit;
        reset_done = 1'b1;
      end

      // software of each end
      for (int e = 0; e < 2; e++) begin
        if (ends[e].restarts_seen > restarts_handled[e] && reset_due[e] < 0) begin
          detections++;
          reset_due[e] = flit + 20;
          if (ends[e].link_up_sent())
            fail($sformatf("%s: end %s still sends link_up after a detection", what, ends[e].name));
        end
        if (reset_due[e] == flit) begin
          restarts_handled[e] = ends[e].restarts_seen;
          ends[e].reset();
          ends[e].restarts_seen = restarts_handled[e];
          wire_to[e].delete();
          reset_due[e] = -1;
          if (e == 0)
            first_kept = made - ends[0].source.size();
          last_reset = flit;
        end
      end

      for (int e = 0; e < 2; e++) begin
        @(posedge clock);
        repeat (3)
          ends[e].tick();
        ends[e].choose_flit(header, payload);
        if (e == 0 && !header.link_up && header.ack[0])
          heard_sent = 1'b1;
        code = header_encode(header);
        wire_to[1 - e].push_back(flit_beats(code, payload, flit_crc(code, payload)));
        if (wire_to[1 - e].size() > flight)
          ends[1 - e].receive_flit(flit_check(wire_to[1 - e].pop_front()));
      end
      if (up_flit < 0 && ends[0].partner_up && ends[1].partner_up && reset_done &&
          reset_due[0] < 0 && reset_due[1] < 0)
        up_flit = flit;

      // B delivers in order; words lost only at a reset of A's link
      while (ends[1].delivered.size() > 0) begin
        word_out = ends[1].delivered.pop_front();
        while (next_word < made && word(next_word) != word_out) begin
          if (next_word >= first_kept)
            fail($sformatf("%s: word %0d lost, written after the last reset of A's link", what, next_word));
          next_word++;
        end
        if (next_word >= made)
          fail($sformatf("%s: word 0x%08h delivered twice, out of order or never sent", what, word_out));
        else
          next_word++;
      end
      if (ends[0].delivered.size() > 0)
        fail($sformatf("%s: B sent data to A", what));
    end

    if (next_word != made)
      fail($sformatf("%s: %0d of %0d words delivered in the end", what, next_word, made));
    if (!reset_done || up_flit < 0)
      fail($sformatf("%s: reset done %0b, link up again at flit %0d", what, reset_done, up_flit));
    if (detections > 3)
      fail($sformatf("%s: %0d partner restart detections for one block reset", what, detections));
    note($sformatf("%s: %0d detections, link up %0d flits after the last reset, %0d words",
                   what, detections, up_flit - last_reset, made));
  endtask

  initial begin
    check_code(26, 32);
    check_code(11, 16);
    check_code(64, 72);
    check_crc();
    loopback();
    two_ends("restart in traffic", 3, 2000, 1'b0);
    two_ends("restart in bring-up", 4, 0, 1'b1);
    two_ends("restart at once", 0, 1500, 1'b0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish(0);
  end

endmodule
