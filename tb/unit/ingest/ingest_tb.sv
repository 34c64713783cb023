// Beam ingest unit testbench

`timescale 1ps/1ps

module ingest_tb;

  // clocks and reset pins
  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_stream_pin_n = 1'b0;

  always #339 clk_core = !clk_core;
  always begin
    #508 clk_stream = !clk_stream;
    #509 clk_stream = !clk_stream;
  end

  logic core_rst_n;
  logic core_port_rst_n;
  logic stream_rst_n;
  logic stream_port_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_pin_n),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_stream_reset (
    .clk        (clk_stream),
    .rst_pin_n  (rst_stream_pin_n),
    .port_rst_n (stream_port_rst_n),
    .rst_n      (stream_rst_n)
  );

  // device under test
  logic [95:0]  beam_tdata = '0;
  logic         beam_tvalid = 1'b0;
  logic         beam_tlast = 1'b0;
  logic [5:0]   beam_tuser = '0;
  logic         beam_tready;
  logic         select_req = 1'b0;
  logic [63:0]  select_mask = '0;
  logic         select_valid = 1'b0;
  logic [3:0]   select_slot = '0;
  logic         select_ack;
  logic         select_kept;
  logic         record_valid;
  logic         record_ready = 1'b0;
  logic         record_marker;
  logic [383:0] record_beams;
  logic         record_symbol_start;
  logic         record_bad_packet;
  logic [3:0]   record_slot;
  logic [3:0]   record_select_slot;
  logic         record_select_valid;
  logic         record_dropped;
  logic         stream_in_reset;
  logic [7:0]   fifo_level;

  ingest dut (
    .clk_stream          (clk_stream),
    .clk_core            (clk_core),
    .stream_rst_n        (stream_rst_n),
    .stream_port_rst_n   (stream_port_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .beam_tdata          (beam_tdata),
    .beam_tvalid         (beam_tvalid),
    .beam_tlast          (beam_tlast),
    .beam_tuser          (beam_tuser),
    .beam_tready         (beam_tready),
    .select_req          (select_req),
    .select_mask         (select_mask),
    .select_valid        (select_valid),
    .select_slot         (select_slot),
    .select_ack          (select_ack),
    .select_kept         (select_kept),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_marker       (record_marker),
    .record_beams        (record_beams),
    .record_symbol_start (record_symbol_start),
    .record_bad_packet   (record_bad_packet),
    .record_slot         (record_slot),
    .record_select_slot  (record_select_slot),
    .record_select_valid (record_select_valid),
    .record_dropped      (record_dropped),
    .stream_in_reset     (stream_in_reset),
    .fifo_level          (fifo_level)
  );

  // Two events depend on the phase of the clocks, so the model takes them
  // from inside: the cycle in which the stream side answers an offered
  // selection, and each side of the FIFO reset region.
  logic answer_seen;
  logic region_seen_n;
  logic core_held_seen;
  logic core_region_seen_n;

  assign answer_seen = dut.u_port.answer;
  assign region_seen_n = dut.stream_region_n;
  assign core_held_seen = dut.stream_core_held;
  assign core_region_seen_n = dut.core_region_n;

  // judge nothing before the resets have acted
  bit started = 1'b0;

  int errors = 0;
  int checks = 0;
  int phases_passed = 0;
  int phases_failed = 0;
  int phase_errors = 0;
  string phase_name = "";

  function automatic void fail(string message);
    $display("ERROR at %0t ps in %s: %s", $time, phase_name, message);
    errors++;
  endfunction

  // Packets and expected records
  typedef struct {
    logic [95:0] beats [$];
    int          last;
    logic [5:0]  user;
  } packet_t;

  typedef struct {
    logic         marker;
    logic [3:0]   slot;
    logic [3:0]   select_slot;
    logic         select_ok;
    logic         dropped;
    logic [383:0] beams;
    logic         symbol_start;
    logic         bad;
    logic         droppable;
  } record_t;

  packet_t send_queue [$];
  record_t expected [$];

  // Stream source
  int  gap_percent = 0;
  bit  source_busy = 1'b0;
  int  beat_index = 0;
  int  packets_accepted = 0;
  packet_t current;

  function automatic void present_beat();
    beam_tvalid <= 1'b1;
    beam_tdata <= current.beats[beat_index];
    beam_tlast <= (beat_index == current.last);
    beam_tuser <= (beat_index == 0) ? current.user : 6'($urandom);
  endfunction

  // The source shares the stream reset: it drops its packet and starts anew.
  always @(posedge clk_stream) begin
    if (!stream_port_rst_n) begin
      source_busy = 1'b0;
      beam_tvalid <= 1'b0;
    end else begin
      if (beam_tvalid && beam_tready) begin
        if (beat_index == current.last) begin
          packets_accepted++;
          source_busy = 1'b0;
        end else begin
          beat_index++;
        end
      end
      if (!beam_tvalid || beam_tready) begin
        if (($urandom % 100) < gap_percent) begin
          beam_tvalid <= 1'b0;
        end else if (source_busy) begin
          present_beat();
        end else if (send_queue.size() != 0) begin
          current = send_queue.pop_front();
          beat_index = 0;
          source_busy = 1'b1;
          present_beat();
        end else begin
          beam_tvalid <= 1'b0;
        end
      end
    end
  end

  // Reference of the stream side, at packet level
  int          model_count = 0;
  bit          model_tail = 1'b0;
  bit          model_packing = 1'b0;
  logic [63:0] model_mask = '0;
  bit          model_next_valid = 1'b0;
  logic [63:0] model_next_mask = '0;
  logic [3:0]  model_next_slot = '0;
  bit          model_next_ok = 1'b0;
  logic [3:0]  model_last = '0;
  bit          model_last_known = 1'b0;
  bit          model_last_lost = 1'b0;
  bit          model_kept = 1'b1;
  int          offers_refused = 0;
  int          offers_dropped = 0;
  bit          model_active = 1'b0;
  logic [383:0] model_beams = '0;
  int          model_position = 0;
  bit          model_symbol_start = 1'b0;
  bit          model_hold = 1'b0;
  logic [95:0] hold_data;
  logic [5:0]  hold_user;
  bit          hold_end;
  bit          hold_bad;
  int          holds_seen = 0;
  int          markers_made = 0;

  function automatic void mark_droppable();
    foreach (expected[i]) begin
      expected[i].droppable = 1'b1;
    end
  endfunction

  function automatic void add_beams(logic [95:0] data, int index);
    for (int k = 0; k < 4; k++) begin
      if (model_mask[4 * index + k]) begin
        model_beams[24 * model_position +: 24] = data[24 * k +: 24];
        model_position++;
      end
    end
  endfunction

  // +corrupt=N spoils the expectation of subcarrier N, which must fail
  int corrupt = -1;
  int subcarriers_made = 0;

  function automatic void end_packet(bit bad);
    record_t entry;
    entry = '{default: '0};
    entry.beams = model_beams;
    if (subcarriers_made == corrupt) begin
      entry.beams[0] = !entry.beams[0];
    end
    subcarriers_made++;
    entry.symbol_start = model_symbol_start;
    entry.bad = bad;
    expected.push_back(entry);
    model_active = 1'b0;
  endfunction

  function automatic void start_slot(logic [95:0] data, logic [5:0] user, bit ends, bit bad);
    record_t entry;
    logic [3:0] distance;
    bit runs;
    distance = model_next_slot - user[5:2];
    runs = (distance == 4'd0) && model_next_ok;
    model_last = user[5:2];
    model_last_known = 1'b1;
    model_last_lost = 1'b0;
    entry = '{default: '0};
    entry.marker = 1'b1;
    entry.slot = user[5:2];
    entry.select_slot = model_next_slot;
    entry.select_ok = model_next_ok;
    entry.dropped = !runs;
    expected.push_back(entry);
    markers_made++;
    if (distance == 4'd0) begin
      model_mask = model_next_mask;
    end
    if (distance == 4'd0 || distance[3]) begin
      model_next_valid = 1'b0;
    end
    model_packing = runs;
    model_active = runs;
    if (runs) begin
      model_beams = '0;
      model_position = 0;
      model_symbol_start = user[1];
      add_beams(data, 0);
      if (ends) begin
        end_packet(bad);
      end
    end
  endfunction

  always @(posedge clk_stream) begin
    bit first;
    bit ends;
    bit bad;
    int index;

    // a cut packet stays cut through a stream reset, unless the core is held too
    if (!stream_rst_n) begin
      model_tail = !core_held_seen && (model_tail || model_count != 0);
      model_count = 0;
      model_next_valid = 1'b0;
      model_last_known = 1'b0;
    end

    // a held slot start dropped by the region hold counts as started, and
    // the region loses the last slot's marker
    if (!region_seen_n) begin
      if (stream_rst_n) begin
        if (model_hold) begin
          model_last = hold_user[5:2];
          model_last_known = 1'b1;
        end
        model_last_lost = 1'b1;
      end
      mark_droppable();
      model_packing = 1'b0;
      model_active = 1'b0;
      model_hold = 1'b0;
    end

    // An offer newer than the last slot started is kept, and enters next
    // once next is empty. One for the slot of next, or for the last slot
    // started with no region hold since, reads as kept without entering next.
    if (answer_seen) begin
      logic [3:0] ahead;
      bit newer;
      ahead = select_slot - model_last;
      newer = !model_last_known || (ahead != 4'd0 && !ahead[3]);
      model_kept = newer || (model_last_known && !model_last_lost && ahead == 4'd0) || (model_next_valid && select_slot == model_next_slot);
      if (!model_kept) begin
        offers_refused++;
      end
      if (newer && !model_next_valid) begin
        model_next_valid = 1'b1;
        model_next_mask = select_mask;
        model_next_slot = select_slot;
        model_next_ok = select_valid;
        if (model_hold) begin
          model_hold = 1'b0;
          start_slot(hold_data, hold_user, hold_end, hold_bad);
        end
      end else begin
        offers_dropped++;
      end
    end

    if (beam_tvalid && beam_tready) begin
      if (model_hold) begin
        fail("a beat was taken while a slot start waited for its selection");
      end
      if (model_tail) begin
        model_tail = !beam_tlast;
      end else begin
        index = model_count;
        first = (model_count == 0);
        ends = beam_tlast || (model_count == 15);
        bad = beam_tlast ^ (model_count == 15);
        if (beam_tlast) begin
          model_count = 0;
        end else if (model_count == 15) begin
          model_count = 0;
          model_tail = 1'b1;
        end else begin
          model_count++;
        end

        if (first && beam_tuser[0]) begin
          if (model_next_valid) begin
            start_slot(beam_tdata, beam_tuser, ends, bad);
          end else begin
            model_hold = 1'b1;
            holds_seen++;
            hold_data = beam_tdata;
            hold_user = beam_tuser;
            hold_end = ends;
            hold_bad = bad;
          end
        end else if (first) begin
          model_active = model_packing;
          if (model_active) begin
            model_beams = '0;
            model_position = 0;
            model_symbol_start = beam_tuser[1];
            add_beams(beam_tdata, index);
            if (ends) begin
              end_packet(bad);
            end
          end
        end else if (model_active) begin
          add_beams(beam_tdata, index);
          if (ends) begin
            end_packet(bad);
          end
        end
      end
    end
  end

  // Record consumer and checker
  int  consumer_mode = 0;
  int  ready_percent = 100;
  int  frame_wait = 0;
  int  late_frames = 0;
  int  records_taken = 0;
  int  markers_taken = 0;
  logic [3:0] last_marker_slot = '0;
  int  marker_seen [16];

  localparam int MODE_RANDOM = 0;
  localparam int MODE_STALL = 1;
  localparam int MODE_FRAME = 2;

  function automatic string describe(record_t entry);
    if (entry.marker) begin
      return $sformatf("marker slot %0d select %0d ok %0d dropped %0d",
                       entry.slot, entry.select_slot, entry.select_ok, entry.dropped);
    end
    return $sformatf("subcarrier beams %h.. symbol %0d bad %0d",
                     entry.beams[383:352], entry.symbol_start, entry.bad);
  endfunction

  function automatic bit same_record(record_t a, record_t b);
    if (a.marker != b.marker) begin
      return 1'b0;
    end
    if (a.marker) begin
      return (a.slot == b.slot) && (a.select_slot == b.select_slot)
          && (a.select_ok == b.select_ok) && (a.dropped == b.dropped);
    end
    return (a.beams == b.beams) && (a.symbol_start == b.symbol_start) && (a.bad == b.bad);
  endfunction

  function automatic void check_record();
    record_t actual;
    actual = '{default: '0};
    actual.marker = record_marker;
    if (record_marker) begin
      actual.slot = record_slot;
      actual.select_slot = record_select_slot;
      actual.select_ok = record_select_valid;
      actual.dropped = record_dropped;
    end else begin
      actual.beams = record_beams;
      actual.symbol_start = record_symbol_start;
      actual.bad = record_bad_packet;
    end

    // records lost to a reset are always the newest of their time
    if (expected.size() != 0 && expected[0].droppable && !same_record(expected[0], actual)) begin
      while (expected.size() != 0 && expected[0].droppable) begin
        void'(expected.pop_front());
      end
    end
    while (expected.size() != 0 && expected[0].droppable && !same_record(expected[0], actual)) begin
      void'(expected.pop_front());
    end

    checks++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected record: %s", describe(actual)));
    end else if (!same_record(expected[0], actual)) begin
      fail($sformatf("record %0d is %s, expected %s", records_taken, describe(actual), describe(expected[0])));
      void'(expected.pop_front());
    end else begin
      void'(expected.pop_front());
    end
    records_taken++;
    if (record_marker) begin
      markers_taken++;
      last_marker_slot = record_slot;
      marker_seen[record_slot]++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (record_valid && record_ready) begin
      check_record();
    end

    case (consumer_mode)
      MODE_STALL: begin
        record_ready <= 1'b0;
      end
      MODE_FRAME: begin
        // one subcarrier a frame, markers at once
        if (record_valid && record_ready && !record_marker) begin
          frame_wait = 27;
          record_ready <= 1'b0;
        end else if (frame_wait > 0) begin
          frame_wait--;
          record_ready <= (frame_wait == 0);
        end else begin
          record_ready <= 1'b1;
          if (!record_valid && fifo_level >= 8'd8) begin
            late_frames++;
          end
        end
      end
      default: begin
        record_ready <= (($urandom % 100) < ready_percent);
      end
    endcase
  end

  // the kept bit holds with the acknowledge as the stream side decided it
  logic select_ack_seen = 1'b0;
  int   kept_checks = 0;

  always @(posedge clk_core) begin
    select_ack_seen <= select_ack;
    if (started && select_ack && !select_ack_seen) begin
      kept_checks++;
      if (select_kept !== model_kept) begin
        fail($sformatf("select_kept %b for the offer of slot %0d, expected %b", select_kept, select_slot, model_kept));
      end
    end
    if (started && select_ack && select_ack_seen && $changed(select_kept)) begin
      fail("select_kept changed while select_ack was high");
    end
  end

  // no acknowledge while either half of the FIFO region is held
  logic stream_held_before = 1'b0;
  logic core_held_before = 1'b0;

  always @(posedge clk_stream) begin
    if (started && stream_held_before && dut.select_ack_stream) begin
      fail("stream side acknowledge high while its half of the FIFO region is held");
    end
    stream_held_before <= !region_seen_n;
  end

  always @(posedge clk_core) begin
    if (started && core_held_before && select_ack) begin
      fail("select_ack high while the core half of the FIFO region is held");
    end
    core_held_before <= !core_region_seen_n;
  end

  // Handshake rules at the ports
  int held_beats = 0;
  int stream_reset_seen = 0;

  always @(posedge clk_stream) begin
    if (started && (!stream_rst_n || !region_seen_n) && beam_tready) begin
      fail("beam_tready high while the stream side is in reset");
    end
    if (beam_tvalid && !beam_tready) begin
      held_beats++;
    end
  end

  // The record flags are registered behind the region level, so they may
  // stand for the first two cycles of a core reset.
  int core_reset_cycles = 0;

  always @(posedge clk_core) begin
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
    if (started && core_reset_cycles >= 2 && record_valid) begin
      fail("record_valid high during a core reset");
    end
    if (started && fifo_level > 8'd128) begin
      fail("fifo_level above 128");
    end
  end

  // Packet builders
  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    int count;
    mask = '0;
    count = 0;
    while (count < 16) begin
      int bit_index;
      bit_index = $urandom % 64;
      if (!mask[bit_index]) begin
        mask[bit_index] = 1'b1;
        count++;
      end
    end
    return mask;
  endfunction

  function automatic packet_t make_packet(int beats, int last, logic [5:0] user);
    packet_t packet;
    for (int i = 0; i < beats; i++) begin
      packet.beats.push_back({$urandom, $urandom, $urandom});
    end
    packet.last = last;
    packet.user = user;
    return packet;
  endfunction

  function automatic void queue_packet(int beats, int last, bit slot_start, bit symbol_start, logic [3:0] slot);
    send_queue.push_back(make_packet(beats, last, {slot, symbol_start, slot_start}));
  endfunction

  // A slot of well-formed subcarriers, symbol marks every 12
  function automatic void queue_slot(logic [3:0] slot, int subcarriers);
    for (int k = 0; k < subcarriers; k++) begin
      queue_packet(16, 15, (k == 0), (k % 12 == 0), slot);
    end
  endfunction

  // Selection offer, as the loader gives it
  task automatic offer(logic [3:0] slot, logic [63:0] mask, bit ok);
    @(posedge clk_core);
    select_mask <= mask;
    select_slot <= slot;
    select_valid <= ok;
    @(posedge clk_core);
    select_req <= 1'b1;
  endtask

  task automatic withdraw();
    @(posedge clk_core);
    select_req <= 1'b0;
    wait (!select_ack);
  endtask

  task automatic wait_ack();
    int cycles;
    cycles = 0;
    while (!select_ack && cycles < 200) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!select_ack) begin
      fail("selection was not acknowledged");
    end
  endtask

  task automatic wait_sent();
    int cycles;
    cycles = 0;
    while ((send_queue.size() != 0 || source_busy) && cycles < 200000) begin
      @(posedge clk_stream);
      cycles++;
    end
    if (cycles >= 200000) begin
      fail("the stream did not take the queued packets");
    end
  endtask

  task automatic wait_drained();
    int cycles;
    bit settled;
    cycles = 0;
    settled = 1'b0;
    while (!settled && cycles < 60000) begin
      @(posedge clk_core);
      cycles++;
      settled = (send_queue.size() == 0) && !source_busy && !record_valid && (fifo_level == 8'd0);
      foreach (expected[i]) begin
        if (!expected[i].droppable) begin
          settled = 1'b0;
        end
      end
      if (settled) begin
        repeat (40) @(posedge clk_core);
        settled = !record_valid;
      end
    end
    foreach (expected[i]) begin
      if (!expected[i].droppable) begin
        fail($sformatf("expected record never came: %s", describe(expected[i])));
        break;
      end
    end
    expected.delete();
  endtask

  task automatic begin_phase(string name);
    phase_name = name;
    phase_errors = errors;
    $display("[%0t ps] phase: %s", $time, name);
  endtask

  task automatic end_phase();
    wait_drained();
    if (errors == phase_errors) begin
      phases_passed++;
      $display("[%0t ps]   passed, %0d records checked so far", $time, records_taken);
    end else begin
      phases_failed++;
      $display("[%0t ps]   FAILED with %0d errors", $time, errors - phase_errors);
    end
  endtask

  task automatic wait_marker(logic [3:0] slot, int count_before);
    int cycles;
    cycles = 0;
    while (marker_seen[slot] == count_before && cycles < 100000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (marker_seen[slot] == count_before) begin
      fail($sformatf("no marker of slot %0d", slot));
    end
  endtask

  // Offer, wait for the capture, stream the slot, withdraw at its marker
  task automatic run_slot(logic [3:0] slot, int subcarriers, logic [63:0] mask);
    int count_before;
    count_before = marker_seen[slot];
    offer(slot, mask, 1'b1);
    wait_ack();
    queue_slot(slot, subcarriers);
    wait_marker(slot, count_before);
    withdraw();
  endtask

  // The loader shares the core reset, so its offer falls with it.
  task automatic reset_core(int low_ps);
    @(posedge clk_core);
    #100;
    rst_core_pin_n = 1'b0;
    select_req <= 1'b0;
    #(low_ps);
    rst_core_pin_n = 1'b1;
  endtask

  // Beats keep coming until the port drops ready. The packets queued
  // meanwhile are dropped, and a lone beat with tlast closes a packet that
  // the reset cut, as a front end that is not reset finishes it.
  task automatic reset_stream_start(int low_ps);
    @(posedge clk_stream);
    #100;
    rst_stream_pin_n = 1'b0;
    #(low_ps);
    rst_stream_pin_n = 1'b1;
    wait (!stream_port_rst_n);
    send_queue.delete();
    queue_packet(1, 0, 1'b0, 1'b0, slot);
  endtask

  // Watchdog
  initial begin
    #400ms;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Scenario
  logic [63:0] mask_a;
  logic [63:0] mask_b;
  int held_before;
  int taken_before;
  int marker_before;
  int reset_seen_before;
  int refused_before;

  // slot numbers run on modulo 16, each offer newer than the last slot
  logic [3:0] slot = 4'd0;

  function automatic logic [3:0] next_slot();
    slot = slot + 4'd1;
    return slot;
  endfunction

  initial begin
    logic [3:0] s0;
    logic [3:0] s1;
    int dropped_before;

    $assertoff;
    void'($value$plusargs("corrupt=%d", corrupt));
    mask_a = random_mask();
    mask_b = random_mask();

    repeat (8) @(posedge clk_stream);
    $asserton;
    started = 1'b1;
    rst_core_pin_n = 1'b1;
    rst_stream_pin_n = 1'b1;
    repeat (20) @(posedge clk_core);

    begin_phase("slots with random gaps and random ready");
    gap_percent = 30;
    ready_percent = 60;
    run_slot(next_slot(), 30, mask_a);
    run_slot(next_slot(), 30, mask_b);
    end_phase();

    begin_phase("edge masks at full rate");
    gap_percent = 0;
    ready_percent = 100;
    run_slot(next_slot(), 12, 64'h0000_0000_0000_FFFF);
    run_slot(next_slot(), 12, 64'hFFFF_0000_0000_0000);
    run_slot(next_slot(), 12, 64'h8888_8888_1111_1111);
    end_phase();

    begin_phase("full rate is never held while there is room");
    held_before = held_beats;
    run_slot(next_slot(), 60, mask_a);
    run_slot(next_slot(), 60, mask_b);
    wait_sent();
    if (held_beats != held_before) begin
      fail($sformatf("stream held for %0d beats with room", held_beats - held_before));
    end
    end_phase();

    begin_phase("full rate into a consumer of one subcarrier a frame");
    consumer_mode = MODE_FRAME;
    late_frames = 0;
    run_slot(next_slot(), 24, mask_a);
    run_slot(next_slot(), 24, mask_b);
    run_slot(next_slot(), 24, mask_a);
    wait_sent();
    if (late_frames != 0) begin
      fail($sformatf("%0d frames waited for a record with the FIFO filled", late_frames));
    end
    end_phase();

    // The core side keeps a marker, a subcarrier and the next first word
    // out of the macros, so 43 packets of a slot fit beside 128 words.
    begin_phase("FIFO fills with the core stalled");
    consumer_mode = MODE_STALL;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    offer(s0, mask_a, 1'b1);
    wait_ack();
    taken_before = packets_accepted;
    queue_slot(s0, 46);
    repeat (3000) @(posedge clk_stream);
    if (packets_accepted - taken_before != 43) begin
      fail($sformatf("%0d packets taken with the core stalled, expected 43", packets_accepted - taken_before));
    end
    if (fifo_level != 8'd125) begin
      fail($sformatf("fifo_level %0d with the core stalled, expected 125", fifo_level));
    end
    if (beam_tready) begin
      fail("beam_tready high with the FIFO full");
    end
    consumer_mode = MODE_RANDOM;
    ready_percent = 70;
    wait_marker(s0, marker_before);
    withdraw();
    wait_sent();
    end_phase();

    begin_phase("malformed packets");
    gap_percent = 20;
    ready_percent = 80;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    offer(s0, mask_b, 1'b1);
    wait_ack();
    queue_packet(16, 15, 1'b1, 1'b1, s0);
    queue_packet(5, 4, 1'b0, 1'b0, s0);
    queue_packet(16, 15, 1'b0, 1'b0, s0);
    queue_packet(20, 19, 1'b0, 1'b0, s0);
    queue_packet(17, 16, 1'b0, 1'b0, s0);
    queue_packet(1, 0, 1'b0, 1'b1, s0);
    queue_packet(15, 14, 1'b0, 1'b0, s0);
    queue_packet(16, 15, 1'b0, 1'b0, s0);
    wait_marker(s0, marker_before);
    withdraw();
    wait_sent();
    end_phase();

    begin_phase("short packets back to back at full rate");
    gap_percent = 0;
    ready_percent = 100;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    offer(s0, mask_a, 1'b1);
    wait_ack();
    queue_packet(1, 0, 1'b1, 1'b1, s0);
    for (int k = 0; k < 40; k++) begin
      int beats;
      beats = 1 + ($urandom % 4);
      queue_packet(beats, beats - 1, 1'b0, 1'b0, s0);
    end
    for (int k = 0; k < 10; k++) begin
      queue_packet(16, 15, 1'b0, 1'b0, s0);
      queue_packet(1, 0, 1'b0, 1'b0, s0);
    end
    wait_marker(s0, marker_before);
    withdraw();
    wait_sent();
    end_phase();

    begin_phase("slot start without a selection holds the stream for 2 us");
    held_before = holds_seen;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    queue_slot(s0, 12);
    repeat (2000) @(posedge clk_stream);
    if (holds_seen != held_before + 1) begin
      fail("the slot start was not held");
    end
    if (beam_tready) begin
      fail("beam_tready high while the slot start waits");
    end
    offer(s0, mask_b, 1'b1);
    wait_marker(s0, marker_before);
    withdraw();
    wait_sent();
    end_phase();

    begin_phase("a held slot start meets an offer for another slot");
    held_before = holds_seen;
    s0 = next_slot();
    s1 = s0 + 4'd2;
    marker_before = marker_seen[s0];
    queue_slot(s0, 6);
    repeat (200) @(posedge clk_stream);
    offer(s1, mask_a, 1'b1);
    wait_marker(s0, marker_before);
    withdraw();
    slot = s1 - 4'd1;
    marker_before = marker_seen[s1];
    queue_slot(next_slot(), 6);
    queue_slot(next_slot(), 6);
    wait_marker(s1, marker_before);
    slot = slot + 4'd1;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    queue_slot(s0, 6);
    repeat (200) @(posedge clk_stream);
    offer(s0 - 4'd1, mask_b, 1'b1);
    wait_marker(s0, marker_before);
    if (holds_seen != held_before + 2) begin
      fail($sformatf("%0d slot starts held, expected 2", holds_seen - held_before));
    end
    withdraw();
    run_slot(next_slot(), 6, mask_b);
    wait_sent();
    end_phase();

    begin_phase("refused mask drops the slot");
    s0 = next_slot();
    marker_before = marker_seen[s0];
    offer(s0, 64'h0000_0000_0000_00FF, 1'b0);
    wait_ack();
    queue_slot(s0, 12);
    wait_marker(s0, marker_before);
    withdraw();
    wait_sent();
    end_phase();

    begin_phase("newer selection waits, older one is cleared");
    s0 = slot + 4'd3;
    marker_before = marker_seen[s0];
    offer(s0, mask_a, 1'b1);
    wait_ack();
    queue_slot(next_slot(), 6);
    queue_slot(next_slot(), 6);
    queue_slot(next_slot(), 12);
    wait_marker(s0, marker_before);
    withdraw();
    s0 = next_slot();
    offer(s0, mask_b, 1'b1);
    wait_ack();
    slot = slot + 4'd1;
    s1 = next_slot();
    marker_before = marker_seen[s1];
    queue_slot(s1, 6);
    wait_marker(s1, marker_before);
    withdraw();
    run_slot(next_slot(), 6, mask_b);
    wait_sent();
    end_phase();

    begin_phase("an offer for a slot already started is dropped");
    dropped_before = offers_dropped;
    refused_before = offers_refused;
    held_before = holds_seen;
    offer(slot, mask_a, 1'b1);
    wait_ack();
    if (!select_kept) begin
      fail("an offer for the last slot started, whose marker is in the FIFO, reported as refused");
    end
    withdraw();
    offer(slot - 4'd4, mask_a, 1'b1);
    wait_ack();
    if (select_kept) begin
      fail("an offer for an older slot reported as kept");
    end
    withdraw();
    if (offers_refused != refused_before + 1) begin
      fail($sformatf("%0d offers refused, expected 1", offers_refused - refused_before));
    end
    s0 = next_slot();
    marker_before = marker_seen[s0];
    queue_slot(s0, 6);
    repeat (300) @(posedge clk_stream);
    if (offers_dropped != dropped_before + 2 || holds_seen != held_before + 1) begin
      fail("a stale offer was kept");
    end
    offer(s0, mask_b, 1'b1);
    wait_marker(s0, marker_before);
    withdraw();
    wait_sent();
    end_phase();

    begin_phase("core reset in mid-traffic keeps the next selection");
    gap_percent = 0;
    ready_percent = 90;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    offer(s0, mask_a, 1'b1);
    wait_ack();
    queue_slot(s0, 40);
    wait_marker(s0, marker_before);
    withdraw();
    s1 = next_slot();
    offer(s1, mask_b, 1'b1);
    wait_ack();
    repeat (50 + ($urandom % 150)) @(posedge clk_stream);
    reset_core(3000);
    marker_before = marker_seen[s1];
    queue_slot(s1, 12);
    wait_marker(s1, marker_before);
    wait_sent();
    end_phase();

    begin_phase("after a core reset an offer for the last slot started reads as not kept");
    s0 = next_slot();
    run_slot(s0, 12, mask_b);
    wait_sent();
    reset_core(3000);
    repeat (100) @(posedge clk_core);
    dropped_before = offers_dropped;
    refused_before = offers_refused;
    offer(s0, mask_b, 1'b1);
    wait_ack();
    if (select_kept) begin
      fail("an offer for the last slot started reported as kept after a core reset");
    end
    withdraw();
    if (offers_refused != refused_before + 1 || offers_dropped != dropped_before + 1) begin
      fail("the offer for the last slot started was not refused, or entered next");
    end
    run_slot(next_slot(), 6, mask_a);
    wait_sent();
    end_phase();

    // The loader raises its next offer as soon as it leaves reset and sees
    // the acknowledge low, so a stale answer would be read at once.
    begin_phase("0.5 ns core reset between a refused answer and the next offer");
    s0 = slot;
    refused_before = offers_refused;
    offer(s0 - 4'd3, mask_a, 1'b1);
    wait_ack();
    if (select_kept) begin
      fail("an offer for an older slot reported as kept");
    end
    reset_core(500);
    wait (!core_rst_n);
    wait (core_rst_n);
    wait (!select_ack);
    s1 = next_slot();
    marker_before = marker_seen[s1];
    offer(s1, mask_a, 1'b1);
    wait_ack();
    if (!select_kept) begin
      fail("the offer after the core reset read as refused");
    end
    withdraw();
    if (offers_refused != refused_before + 1) begin
      fail($sformatf("%0d offers refused, expected 1", offers_refused - refused_before));
    end
    queue_slot(s1, 6);
    wait_marker(s1, marker_before);
    wait_sent();
    end_phase();

    begin_phase("an offer for the slot of next reads as kept");
    s0 = next_slot();
    marker_before = marker_seen[s0];
    dropped_before = offers_dropped;
    offer(s0, mask_a, 1'b1);
    wait_ack();
    withdraw();
    offer(s0, mask_b, 1'b1);
    wait_ack();
    if (!select_kept) begin
      fail("an offer for the slot of next reported as refused");
    end
    withdraw();
    if (offers_dropped != dropped_before + 1) begin
      fail("the second offer for the slot of next entered next");
    end
    queue_slot(s0, 6);
    wait_marker(s0, marker_before);
    wait_sent();
    end_phase();

    begin_phase("the stream passes the slot of next");
    s0 = next_slot();
    s1 = next_slot();
    offer(s0, mask_a, 1'b1);
    wait_ack();
    marker_before = marker_seen[s1];
    queue_slot(s1, 6);
    wait_marker(s1, marker_before);
    withdraw();
    dropped_before = offers_dropped;
    offer(s1, mask_b, 1'b1);
    wait_ack();
    if (!select_kept) begin
      fail("an offer for the dropped slot just started reported as refused");
    end
    withdraw();
    if (offers_dropped != dropped_before + 1) begin
      fail("an offer for the slot just started entered next");
    end
    run_slot(next_slot(), 6, mask_a);
    wait_sent();
    end_phase();

    // The reset drops the held first beat, and its slot counts as started,
    // so a later offer for it is refused and the next slot runs.
    begin_phase("short core reset while a slot start waits");
    s0 = next_slot();
    marker_before = marker_seen[s0];
    refused_before = offers_refused;
    queue_slot(s0, 12);
    repeat (200) @(posedge clk_stream);
    reset_core(600);
    repeat (200) @(posedge clk_stream);
    offer(s0, mask_a, 1'b1);
    wait_ack();
    if (select_kept) begin
      fail("an offer for the slot whose held start the reset dropped reported as kept");
    end
    withdraw();
    if (offers_refused != refused_before + 1) begin
      fail($sformatf("%0d offers refused, expected 1", offers_refused - refused_before));
    end
    wait_sent();
    run_slot(next_slot(), 12, mask_b);
    wait_sent();
    if (marker_seen[s0] != marker_before) begin
      fail("the slot whose held start the reset dropped gave a marker");
    end
    end_phase();

    begin_phase("stream reset in mid-traffic, offer captured again");
    gap_percent = 10;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    offer(s0, mask_b, 1'b1);
    wait_ack();
    queue_slot(s0, 30);
    repeat (150 + ($urandom % 150)) @(posedge clk_stream);
    reset_stream_start(4000);
    queue_slot(s0, 12);
    wait_marker(s0, marker_before + 1);
    wait_sent();
    withdraw();
    end_phase();

    begin_phase("short stream reset, plain packet first");
    gap_percent = 0;
    s0 = next_slot();
    marker_before = marker_seen[s0];
    offer(s0, mask_a, 1'b1);
    wait_ack();
    queue_slot(s0, 30);
    repeat (200) @(posedge clk_stream);
    reset_stream_start(600);
    queue_packet(16, 15, 1'b0, 1'b0, s0);
    queue_slot(s0, 6);
    wait_marker(s0, marker_before + 1);
    wait_sent();
    withdraw();
    end_phase();

    begin_phase("after a stream reset any offer is kept");
    reset_stream_start(3000);
    repeat (100) @(posedge clk_stream);
    slot = slot - 4'd5;
    run_slot(next_slot(), 12, mask_b);
    end_phase();

    begin_phase("stream_in_reset follows the stream reset");
    reset_seen_before = stream_reset_seen;
    reset_stream_start(20000);
    repeat (50) @(posedge clk_core);
    if (stream_reset_seen == reset_seen_before) begin
      fail("stream_in_reset did not rise");
    end
    if (stream_in_reset) begin
      fail("stream_in_reset still high after the reset");
    end
    end_phase();

    begin_phase("traffic after the resets");
    gap_percent = 25;
    ready_percent = 50;
    run_slot(next_slot(), 24, mask_b);
    run_slot(next_slot(), 24, mask_a);
    end_phase();

    $display("records checked: %0d, markers: %0d, slot starts held: %0d, stale offers dropped: %0d, refused: %0d, kept bits checked: %0d",
             records_taken, markers_taken, holds_seen, offers_dropped, offers_refused, kept_checks);
    $display("ingest: %0d passed, %0d failed", phases_passed, phases_failed);
    if (errors == 0 && phases_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stream_in_reset rises during a stream reset
  always @(posedge clk_core) begin
    if (stream_in_reset) begin
      stream_reset_seen++;
    end
  end

endmodule
