// Detector slice testbench

`timescale 1ns/1ps

// results of the crossing checks, which only the simulator's runs bind
package crossing_pkg;
  int    monitors = 0;
  int    failures = 0;
  int    takes [4];
  string names [4];
endpackage

module bsdet_tb;

  import bsdet_pkg::*;

  // case storage
  localparam int MAX_CASES = 5;
  localparam int MAX_SLOTS = 16;
  localparam int MAX_VECTORS = 11088;
  localparam int MAX_LOAD_WORDS = 3200;
  localparam int MAX_SKIPS = 4;

  // register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SEARCH = 8'h01;
  localparam logic [7:0] REG_TRACK = 8'h02;
  localparam logic [7:0] REG_BLOCKS = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_VECTORS = 8'h08;
  localparam logic [7:0] REG_SLOTS = 8'h09;
  localparam logic [7:0] REG_DROPPED = 8'h0A;
  localparam logic [7:0] REG_ABORTED = 8'h0B;
  localparam logic [7:0] REG_BAD_PACKETS = 8'h0C;
  localparam logic [7:0] REG_BAD_MASKS = 8'h0D;
  localparam logic [7:0] REG_BAD_LOADS = 8'h0E;
  localparam logic [7:0] REG_FRAMING = 8'h0F;
  localparam logic [7:0] REG_LANE_STALLS = 8'h10;
  localparam logic [7:0] REG_FIFO_PEAK = 8'h11;
  localparam logic [7:0] REG_FLIPS = 8'h12;

  localparam logic [31:0] ID_VALUE = {16'hB5DE, 8'(LANES), 8'(BLOCKS)};
  localparam logic [31:0] SEARCH_RESET = 32'h38;
  localparam logic [31:0] DROP_SEEN = 32'h8;

  // what the checker accepts from a slot
  localparam int OUT_RUN = 0;
  localparam int OUT_NONE = 1;
  localparam int OUT_PREFIX = 2;
  localparam int OUT_EITHER = 3;

  // det_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_LOW = 3;

  localparam real STREAM_PERIOD = 1.0172;
  localparam real REG_PERIOD = 5.0;

  // Inputs change this long after the edge that launches them, within the
  // interface's input delays, so that no input moves on a clock edge.
  localparam real STREAM_SKEW = 0.2;
  localparam real CORE_SKEW = 0.15;
  localparam real REG_SKEW = 1.0;

  // limits in cycles
  localparam int REG_TIMEOUT = 400;
  localparam int QUIET_CYCLES = 5000;
  localparam int STALL_CYCLES = 60000;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_stream = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_stream_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [95:0]  beam_tdata = '0;
  logic         beam_tvalid = 1'b0;
  logic         beam_tlast = 1'b0;
  logic [5:0]   beam_tuser = '0;
  logic         beam_tready;
  logic [127:0] load_data = '0;
  logic         load_first = 1'b0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [63:0]  det_tdata;
  logic         det_tvalid;
  logic         det_tlast;
  logic         det_tuser;
  logic         det_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bsdet dut (
    .clk_core     (clk_core),
    .clk_stream   (clk_stream),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_stream_n (rst_stream_n),
    .rst_reg_n    (rst_reg_n),
    .beam_tdata   (beam_tdata),
    .beam_tvalid  (beam_tvalid),
    .beam_tlast   (beam_tlast),
    .beam_tuser   (beam_tuser),
    .beam_tready  (beam_tready),
    .load_data    (load_data),
    .load_first   (load_first),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .det_tdata    (det_tdata),
    .det_tvalid   (det_tvalid),
    .det_tlast    (det_tlast),
    .det_tuser    (det_tuser),
    .det_tready   (det_tready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  real core_period = 0.6779;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      $display("bench: no +period_ns given, core clock at %0.4f ns", core_period);
    #0.211;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.437;
    forever #(STREAM_PERIOD / 2.0) clk_stream = ~clk_stream;
  end

  initial begin
    #1.913;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // failures and the closing line
  int errors = 0;
  bit finished = 1'b0;

  function automatic string stamp();
    return $sformatf("[%9.3f us]", $realtime / 1000.0);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    report_crossings();
    if (errors == 0) begin
      $display("%s bench: all checks passed", stamp());
      $display("BENCH PASS");
    end else begin
      $display("%s bench: %0d failures", stamp(), errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
      $display("%s FAIL %s", stamp(), message);
    if (errors >= 50)
      finish_bench();
  endfunction

  function automatic void note(input string message);
    $display("%s bench: %s", stamp(), message);
  endfunction

  // The crossing checks reach inside the design, so the sign-off's build of
  // the bench leaves them out. The simulator's runs bind them and ask for
  // them with +crossings, and then fail without them.
  function automatic void report_crossings();
    int wanted;
    if (!$value$plusargs("crossings=%d", wanted))
      wanted = 0;
    if (wanted > 0 && crossing_pkg::monitors != wanted)
      fail($sformatf("%0d crossing checks bound, %0d asked for", crossing_pkg::monitors, wanted));
    if (crossing_pkg::monitors == 0) begin
      note("no crossing checks bound in this build");
      return;
    end
    for (int i = 0; i < crossing_pkg::monitors && i < 4; i++)
      note($sformatf("crossing %s: taken %0d times", crossing_pkg::names[i], crossing_pkg::takes[i]));
    if (crossing_pkg::failures > 0)
      fail($sformatf("%0d crossing words taken less than a core period after they changed", crossing_pkg::failures));
  endfunction

  // cases
  string        case_name [MAX_CASES];
  int           case_count = 0;
  int           case_slots [MAX_CASES];
  int           case_blocks [MAX_CASES];
  int           case_flip_limit [MAX_CASES];
  int           case_tenure [MAX_CASES];
  int           case_step [MAX_CASES];
  int           case_track [MAX_CASES];
  int           case_first_slot [MAX_CASES];

  int           slot_total = 0;
  int           slot_case [MAX_SLOTS];
  int           slot_number [MAX_SLOTS];
  bit           slot_refused [MAX_SLOTS];
  int           slot_blocks [MAX_SLOTS];
  int           slot_vectors [MAX_SLOTS];
  int           slot_vector_base [MAX_SLOTS];
  int           slot_load_base [MAX_SLOTS];
  int           slot_load_words [MAX_SLOTS];

  logic [31:0]  meta_file [0:7];
  logic [7:0]   slot_file [0:MAX_SLOTS-1];
  logic [131:0] load_mem [0:MAX_LOAD_WORDS-1];
  logic [387:0] beam_mem [0:MAX_VECTORS-1];
  logic [259:0] expect_mem [0:MAX_VECTORS-1];

  int           vector_fill = 0;
  int           load_fill = 0;

  // Read one case after those already held. Every array is filled with a
  // value that no line can give, so a short or missing file shows.
  task automatic read_case(input string name);
    string directory;
    int    blocks;
    int    slots;
    int    vectors;
    int    words;
    int    c;

    directory = {"tests/cases/", name, "/"};
    c = case_count;
    if (c >= MAX_CASES) begin
      fail("too many cases for one run");
      return;
    end

    // read the header values
    for (int i = 0; i < 8; i++)
      meta_file[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "meta.hex"}, meta_file);
    for (int i = 0; i < 8; i++) begin
      if (meta_file[i] === 32'hFFFF_FFFF || $isunknown(meta_file[i])) begin
        fail($sformatf("%smeta.hex is missing or short", directory));
        return;
      end
    end
    slots = meta_file[0];
    blocks = meta_file[1];
    vectors = slots * 168 * blocks;
    words = slots * (1 + 48 * blocks);
    if (slots < 1 || slot_total + slots > MAX_SLOTS || blocks < 1 || blocks > BLOCKS) begin
      fail($sformatf("%s: %0d slots of %0d blocks do not fit the bench", name, slots, blocks));
      return;
    end
    if (meta_file[7] != vectors) begin
      fail($sformatf("%s: meta gives %0d vectors, %0d slots of %0d blocks hold %0d",
                     name, meta_file[7], slots, blocks, vectors));
      return;
    end
    if (vector_fill + vectors > MAX_VECTORS || load_fill + words > MAX_LOAD_WORDS) begin
      fail($sformatf("%s: case too large for the bench", name));
      return;
    end
    case_name[c] = name;
    case_slots[c] = slots;
    case_blocks[c] = blocks;
    case_flip_limit[c] = meta_file[2];
    case_tenure[c] = meta_file[3];
    case_step[c] = meta_file[4];
    case_track[c] = meta_file[5];
    case_first_slot[c] = meta_file[6];

    // read the slot list
    for (int i = 0; i < MAX_SLOTS; i++)
      slot_file[i] = 8'hFF;
    $readmemh({directory, "slots.hex"}, slot_file);
    for (int i = 0; i < slots; i++) begin
      if (slot_file[i][7:5] != 3'd0 || $isunknown(slot_file[i])) begin
        fail($sformatf("%sslots.hex is missing, short or malformed", directory));
        return;
      end
    end
    if (slot_file[0][3:0] != case_first_slot[c])
      fail($sformatf("%s: first slot %0d differs from meta %0d", name, slot_file[0][3:0], case_first_slot[c]));

    // read loads, beams and expected vectors behind the earlier cases
    for (int i = load_fill; i < MAX_LOAD_WORDS; i++)
      load_mem[i] = {4'hF, 128'd0};
    for (int i = vector_fill; i < MAX_VECTORS; i++) begin
      beam_mem[i] = {4'hF, 384'd0};
      expect_mem[i] = {4'hF, 256'd0};
    end
    $readmemh({directory, "loads.hex"}, load_mem, load_fill);
    $readmemh({directory, "beams.hex"}, beam_mem, vector_fill);
    $readmemh({directory, "expect.hex"}, expect_mem, vector_fill);
    for (int i = load_fill; i < load_fill + words; i++) begin
      if (load_mem[i][131:129] != 3'd0 || $isunknown(load_mem[i])) begin
        fail($sformatf("%sloads.hex is missing, short or malformed at line %0d", directory, i - load_fill));
        return;
      end
    end
    for (int i = vector_fill; i < vector_fill + vectors; i++) begin
      if (beam_mem[i][387:384] != 4'd0 || $isunknown(beam_mem[i])) begin
        fail($sformatf("%sbeams.hex is missing or short at line %0d", directory, i - vector_fill));
        return;
      end
      if (expect_mem[i][259:256] != 4'd0 || $isunknown(expect_mem[i])) begin
        fail($sformatf("%sexpect.hex is missing or short at line %0d", directory, i - vector_fill));
        return;
      end
    end
    if (load_fill + words < MAX_LOAD_WORDS && load_mem[load_fill + words][131:128] != 4'hF)
      fail($sformatf("%sloads.hex is longer than meta says", directory));
    if (vector_fill + vectors < MAX_VECTORS && expect_mem[vector_fill + vectors][259:256] != 4'hF)
      fail($sformatf("%sexpect.hex is longer than meta says", directory));

    // lay out the slots
    for (int i = 0; i < slots; i++) begin
      int s;
      s = slot_total + i;
      slot_case[s] = c;
      slot_number[s] = slot_file[i][3:0];
      slot_refused[s] = slot_file[i][4];
      slot_blocks[s] = blocks;
      slot_vectors[s] = 168 * blocks;
      slot_vector_base[s] = vector_fill + i * 168 * blocks;
      slot_load_base[s] = load_fill + i * (1 + 48 * blocks);
      slot_load_words[s] = 1 + 48 * blocks;
      if (load_mem[slot_load_base[s]][128] !== 1'b1)
        fail($sformatf("%s: load of slot %0d does not start with a header", name, i));
      if (load_mem[slot_load_base[s]][67:64] !== 4'(slot_number[s]))
        fail($sformatf("%s: load header of slot %0d carries slot number %0d", name, i,
                       load_mem[slot_load_base[s]][67:64]));
    end
    slot_total += slots;
    vector_fill += vectors;
    load_fill += words;
    case_count++;
    note($sformatf("case %s: %0d slots of %0d blocks, flip limit %0d, tenure %0d, step %0d, tracking %0d",
                   name, slots, blocks, case_flip_limit[c], case_tenure[c], case_step[c], case_track[c]));
  endtask

  // Give a slot another number in its header and expected words.
  function automatic void renumber(input int s, input int number);
    slot_number[s] = number;
    load_mem[slot_load_base[s]][67:64] = 4'(number);
    for (int v = 0; v < slot_vectors[s]; v++)
      expect_mem[slot_vector_base[s] + v][16:13] = 4'(number);
  endfunction

  // Count the ones of a selection mask.
  function automatic int ones(input logic [63:0] mask);
    int count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(mask[i]);
    return count;
  endfunction

  // run settings, set by each run before traffic starts
  // A run can play several groups of slots in turn, each from play_first up
  // to play_slots, and the drivers start again with each new traffic_phase.
  int  play_first = 0;
  int  play_slots = 0;
  int  traffic_phase = 0;
  int  ready_mode = READY_HIGH;
  bit  traffic_on = 1'b0;
  bit  tuser_noise = 1'b0;
  int  tail_user = -1;
  int  slot_outcome [MAX_SLOTS];
  int  slot_required [MAX_SLOTS];
  int  slot_received [MAX_SLOTS];
  int  slot_sent [MAX_SLOTS];
  int  skip_slot [MAX_SKIPS];
  int  skip_vector [MAX_SKIPS];
  int  skip_count = 0;
  int  short_slot [MAX_SKIPS];
  int  short_vector [MAX_SKIPS];
  int  short_length [MAX_SKIPS];
  int  short_count = 0;

  // core cycle count
  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  // load port
  bit  load_open [MAX_SLOTS];
  bit  config_ready = 1'b0;
  bit  load_restart = 1'b0;
  int  load_rewind = -1;
  bit  load_done = 1'b0;
  bit  header_taken [MAX_SLOTS];
  real header_time [MAX_SLOTS];
  bit  load_taken [MAX_SLOTS];
  int  stray_slot = -1;
  int  misplaced_slot = -1;
  int  misplaced_word = 0;
  int  pause_slot = -1;
  int  pause_word = 0;
  bit  pause_release = 1'b0;
  bit  load_paused = 1'b0;
  int  previous_header = -1;

  // beam stream
  bit  stream_open [MAX_SLOTS];
  int  stream_slot = -1;
  int  stream_symbol = 0;
  int  stream_subcarrier = 0;
  int  stream_vector = 0;
  int  stream_beat = 0;
  bit  stream_done = 1'b0;
  int  stream_stop_slot = -1;
  int  stream_stop_vector = 0;
  int  stream_pause_slot = -1;
  int  stream_pause_vector = 0;
  int  paused_slot = -1;
  int  paused_vector = -1;
  bit  first_beat_taken [MAX_SLOTS];
  bit  second_beat_taken [MAX_SLOTS];
  real second_beat_time [MAX_SLOTS];
  real subcarrier_time [MAX_VECTORS];
  int  beam_rank [64];

  // framing faults on the stream
  bit  stream_skip [MAX_SLOTS];
  int  mark_slot [MAX_SKIPS];
  int  mark_vector [MAX_SKIPS];
  int  mark_count = 0;
  int  surplus_slot = -1;
  int  surplus_count = 0;

  // Hold one beat until the block takes it.
  task automatic send_beat(input logic [95:0] data, input logic last, input logic [5:0] user);
    beam_tdata <= #STREAM_SKEW data;
    beam_tlast <= #STREAM_SKEW last;
    beam_tuser <= #STREAM_SKEW user;
    beam_tvalid <= #STREAM_SKEW 1'b1;
    do
      @(posedge clk_stream);
    while (beam_tready !== 1'b1);
  endtask

  function automatic bit mark_moved(input int s, input int v);
    for (int i = 0; i < mark_count; i++)
      if (mark_slot[i] == s && mark_vector[i] == v)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int packet_length(input int s, input int v);
    for (int i = 0; i < short_count; i++)
      if (short_slot[i] == s && short_vector[i] == v)
        return short_length[i];
    return 16;
  endfunction

  initial begin : stream_driver
    logic [63:0]  mask;
    logic [383:0] beams;
    logic [95:0]  data;
    logic [5:0]   user;
    int           per_symbol;
    int           length;
    int           rank;
    int           phase;
    bit           stopped;

    while (!traffic_on)
      @(posedge clk_stream);
    forever begin
      phase = traffic_phase;
      stopped = 1'b0;
      for (int s = play_first; s < play_slots && !stopped; s++) begin
        if (stream_skip[s]) begin
          note($sformatf("stream: slot %0d left out", slot_number[s]));
          continue;
        end
        while (!stream_open[s]) begin
          beam_tvalid <= #STREAM_SKEW 1'b0;
          @(posedge clk_stream);
        end

        // rank the selected beams of this slot
        mask = load_mem[slot_load_base[s]][63:0];
        rank = 0;
        for (int i = 0; i < 64; i++) begin
          beam_rank[i] = mask[i] ? rank : -1;
          rank += int'(mask[i]);
        end
        per_symbol = 12 * slot_blocks[s];
        note($sformatf("stream: slot %0d begins, %0d beams selected", slot_number[s], ones(mask)));

        for (int v = 0; v < slot_vectors[s]; v++) begin
          if (s == stream_stop_slot && v == stream_stop_vector) begin
            note($sformatf("stream: stopped at slot %0d symbol %0d", slot_number[s], v / per_symbol));
            stopped = 1'b1;
            break;
          end
          if (v == slot_sent[s]) begin
            note($sformatf("stream: slot %0d cut at symbol %0d subcarrier %0d", slot_number[s], v / per_symbol,
                           v % per_symbol));
            break;
          end

          // hold the stream between two packets until the run moves the pause
          if (s == stream_pause_slot && v == stream_pause_vector) begin
            beam_tvalid <= #STREAM_SKEW 1'b0;
            paused_slot = s;
            paused_vector = v;
            while (s == stream_pause_slot && v == stream_pause_vector)
              @(posedge clk_stream);
            paused_slot = -1;
            paused_vector = -1;
          end
          beams = beam_mem[slot_vector_base[s] + v][383:0];
          length = packet_length(s, v);
          stream_slot = s;
          stream_vector = v;
          stream_symbol = v / per_symbol;
          stream_subcarrier = v % per_symbol;
          for (int q = 0; q < length; q++) begin
            stream_beat = q;

            // place the selected beams, fill the others
            for (int k = 0; k < 4; k++) begin
              int beam;
              beam = 4 * q + k;
              if (q < 16 && beam_rank[beam] >= 0 && beam_rank[beam] < 16)
                data[24 * k +: 24] = beams[24 * beam_rank[beam] +: 24];
              else
                data[24 * k +: 24] = 24'($urandom);
            end

            // marks on the first beat only
            if (q == 0)
              user = {4'(slot_number[s]), (stream_subcarrier == 0) ^ mark_moved(s, v), v == 0};
            else if (tuser_noise)
              user = 6'($urandom);
            else if (tail_user >= 0)
              user = 6'(tail_user);
            else
              user = 6'd0;
            send_beat(data, q == length - 1, user);
            if (q == 0)
              subcarrier_time[slot_vector_base[s] + v] = $realtime;
            if (q == 0 && v == 0)
              first_beat_taken[s] = 1'b1;
            if (q == 1 && v == 0) begin
              second_beat_taken[s] = 1'b1;
              second_beat_time[s] = $realtime;

              // the first selection crosses two stream flip-flops at least
              if (s == 0 && !(header_taken[0] && $realtime > header_time[0] + 2.0 * STREAM_PERIOD))
                fail("stream not held after the first beat of the first slot with no selection received");
            end
          end
          if (stream_subcarrier == per_symbol - 1 && stream_symbol == 13)
            note($sformatf("stream: slot %0d sent", slot_number[s]));
        end

        // subcarriers past the end of the slot
        if (s == surplus_slot && !stopped) begin
          note($sformatf("stream: %0d surplus subcarriers after slot %0d", surplus_count, slot_number[s]));
          for (int i = 0; i < surplus_count; i++)
            for (int q = 0; q < 16; q++)
              send_beat({3{32'($urandom)}}, q == 15, q == 0 ? {4'(slot_number[s]), 2'b00} : 6'd0);
        end
      end
      beam_tvalid <= #STREAM_SKEW 1'b0;
      stream_done = 1'b1;

      // wait for the next group of slots
      while (traffic_phase == phase)
        @(posedge clk_stream);
    end
  end

  // load port

  // Hold one load word until the block takes it, or until a restart.
  task automatic send_load(input logic [127:0] data, input logic first, output bit taken);
    load_data <= #CORE_SKEW data;
    load_first <= #CORE_SKEW first;
    load_valid <= #CORE_SKEW 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge clk_core);
      if (load_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
      if (load_restart) begin
        load_valid <= #CORE_SKEW 1'b0;
        break;
      end
    end
  endtask

  initial begin : load_driver
    logic [131:0] word;
    logic         first;
    bit           taken;
    int           phase;
    int           s;

    while (!traffic_on)
      @(posedge clk_core);
    forever begin
      phase = traffic_phase;
      s = play_first;
      while (s < play_slots) begin

        // wait for the run to release this load and for the configuration
        load_valid <= #CORE_SKEW 1'b0;
        while (!(load_open[s] && config_ready) && load_rewind < 0)
          @(posedge clk_core);

        // go back to an earlier load, as an estimator does after a core reset
        if (load_rewind >= 0) begin
          s = load_rewind;
          load_rewind = -1;
          note($sformatf("load: sent again from slot %0d", slot_number[s]));
          continue;
        end
        load_restart = 1'b0;
        if (s == stray_slot) begin
          note($sformatf("load: word without load_first ahead of slot %0d", slot_number[s]));
          send_load({4{32'($urandom)}}, 1'b0, taken);
        end

        // send the header and the block words
        taken = 1'b1;
        for (int w = 0; w < slot_load_words[s] && taken; w++) begin
          if (s == pause_slot && w == pause_word) begin
            load_valid <= #CORE_SKEW 1'b0;
            load_paused = 1'b1;
            while (!pause_release)
              @(posedge clk_core);
            load_paused = 1'b0;
          end
          if (load_restart) begin
            taken = 1'b0;
            break;
          end
          word = load_mem[slot_load_base[s] + w];
          first = word[128];
          if (s == misplaced_slot && w == misplaced_word) begin
            note($sformatf("load: load_first on word %0d of slot %0d", w, slot_number[s]));
            first = 1'b1;
          end
          send_load(word[127:0], first, taken);
          if (taken && w == 1)
            first_block_word_ns[s] = $realtime;
          if (taken && w == 0) begin
            header_taken[s] = 1'b1;
            header_time[s] = $realtime;

            // the previous load must have reached its slot first
            if (previous_header >= 0 && !first_beat_taken[previous_header])
              fail($sformatf("header of slot %0d taken before slot %0d, whose load is pending, began",
                             slot_number[s], slot_number[previous_header]));
            previous_header = stream_skip[s] ? -1 : s;
            note($sformatf("load: header of slot %0d taken", slot_number[s]));
          end
        end
        if (taken) begin
          load_taken[s] = 1'b1;
          s++;
        end else begin
          note($sformatf("load: slot %0d restarts from its header", slot_number[s]));
        end
      end
      load_valid <= #CORE_SKEW 1'b0;
      load_done = 1'b1;

      // wait for the next group of slots
      while (traffic_phase == phase)
        @(posedge clk_core);
    end
  end

  // output stream
  logic [255:0] vector_word = '0;
  logic [3:0]   vector_user = '0;
  int           beat_index = 0;
  int           next_slot = 0;
  int           next_vector = 0;
  int           vectors_counted = 0;
  longint       flips_counted = 0;
  longint       last_vector_cycle = 0;
  int           received_total = 0;
  int           counter_base [7] = '{default: 0};
  bit           output_on = 1'b0;
  bit           hold_pending = 1'b0;
  logic [63:0]  hold_data;
  logic         hold_last;
  logic         hold_user;
  int           stall_phase = 0;

  // A slot that ends early frees its blocks only once its vectors have left
  // the engine. A vector takes a reorder entry only after the vector eight
  // ahead of it has begun to leave the block, and then spends 16 + flips
  // turns of 7 cycles in the engine, which bounds when it can leave.
  real          entry_first_beat [8];
  int           entry_count = 0;
  real          beat_start_ns = 0.0;
  real          vector_leave_ns = -1.0;
  bit           slot_ended_early [MAX_SLOTS];
  real          slot_drain_ns [MAX_SLOTS];
  real          first_block_word_ns [MAX_SLOTS];

  // workload window
  int           window_start_slot = -1;
  int           window_start_vector = 0;
  int           window_end_slot = -1;
  int           window_end_vector = 0;
  longint       window_start_cycle = -1;
  longint       window_end_cycle = -1;
  real          window_start_ns = 0.0;
  real          window_end_ns = 0.0;

  // A SEARCH write in the middle of slot switch_slot. Its vectors match the
  // words of that slot up to one vector and the words of slot switch_source
  // from then on, which the cases allow because they carry the same traffic.
  int           switch_slot = -1;
  int           switch_source = -1;
  real          switch_request_ns = -1.0;
  real          switch_ack_ns = -1.0;
  int           switch_last_old = -1;
  int           switch_first_new = -1;

  function automatic void check_switch(input int s, input int v, input logic [255:0] word);
    logic [255:0] old_word;
    logic [255:0] new_word;
    bit           is_old;
    bit           is_new;

    old_word = expect_mem[slot_vector_base[s] + v][255:0];
    new_word = expect_mem[slot_vector_base[switch_source] + v][255:0];
    new_word[16:13] = old_word[16:13];
    is_old = word === old_word;
    is_new = word === new_word;
    if (!is_old && !is_new) begin
      fail($sformatf("vector %s matches neither SEARCH setting", describe(word)));
    end else if (is_old && !is_new) begin
      if (switch_first_new >= 0)
        fail($sformatf("vector %s takes the old SEARCH setting after vector %0d took the new", describe(word),
                       switch_first_new));
      if (switch_ack_ns >= 0.0 && subcarrier_time[slot_vector_base[s] + v] > switch_ack_ns)
        fail($sformatf("vector %s, sent after the SEARCH write was acknowledged, takes the old setting",
                       describe(word)));
      switch_last_old = v;
    end else if (is_new && !is_old) begin
      if (switch_request_ns < 0.0)
        fail($sformatf("vector %s takes the new SEARCH setting before the write", describe(word)));
      if (switch_first_new < 0)
        switch_first_new = v;
    end
  endfunction

  function automatic bit skipped_data(input int s, input int v);
    for (int i = 0; i < skip_count; i++)
      if (skip_slot[i] == s && skip_vector[i] == v)
        return 1'b1;
    return 1'b0;
  endfunction

  // Say whether the vectors from (from_slot, from_vector) up to, not
  // including, (to_slot, to_vector) may be missing.
  function automatic bit may_skip(input int from_slot, input int from_vector,
                                  input int to_slot, input int to_vector);
    for (int t = from_slot; t <= to_slot && t < play_slots; t++) begin
      int low;
      int high;
      low = (t == from_slot) ? from_vector : 0;
      high = (t == to_slot) ? to_vector : slot_vectors[t];
      if (low < high) begin
        case (slot_outcome[t])
          OUT_NONE: ;
          OUT_PREFIX:
            if (t == to_slot)
              return 1'b0;
          OUT_EITHER:
            if (!(low == 0 && high == slot_vectors[t] && slot_received[t] == 0))
              return 1'b0;
          default:
            if (low < slot_required[t])
              return 1'b0;
        endcase
      end
    end
    return 1'b1;
  endfunction

  function automatic bit vectors_pending();
    return !may_skip(next_slot, next_vector, play_slots, 0);
  endfunction

  function automatic string describe(input logic [255:0] word);
    return $sformatf("slot %0d symbol %0d subcarrier %0d", word[16:13], word[12:9], word[8:0]);
  endfunction

  function automatic string expected_place();
    if (next_slot >= play_slots)
      return "no more vectors";
    return $sformatf("slot %0d symbol %0d subcarrier %0d next", slot_number[next_slot],
                     next_vector / (12 * slot_blocks[next_slot]), next_vector % (12 * slot_blocks[next_slot]));
  endfunction

  // Check one vector against its place in the stream and the model's word.
  function automatic void check_vector(input logic [255:0] word, input logic [3:0] user);
    int           s;
    int           v;
    int           per_symbol;
    logic [255:0] expected;

    s = -1;
    for (int t = next_slot; t < play_slots; t++) begin
      if (slot_number[t] == int'(word[16:13])) begin
        s = t;
        break;
      end
    end
    if (s < 0) begin
      fail($sformatf("vector of %s is not expected here (%s)", describe(word), expected_place()));
      return;
    end
    per_symbol = 12 * slot_blocks[s];
    if (word[12:9] > 4'd13 || int'(word[8:0]) >= per_symbol) begin
      fail($sformatf("vector header out of range: %s", describe(word)));
      return;
    end
    v = int'(word[12:9]) * per_symbol + int'(word[8:0]);
    if (slot_outcome[s] == OUT_NONE) begin
      fail($sformatf("vector of dropped slot: %s", describe(word)));
      return;
    end
    if (s == next_slot && v < next_vector) begin
      fail($sformatf("vector repeated or out of order: %s (%s)", describe(word), expected_place()));
      return;
    end
    if ((s == stream_stop_slot && v >= stream_stop_vector) || v >= slot_sent[s]) begin
      fail($sformatf("vector of %s, a subcarrier that was never sent", describe(word)));
      return;
    end
    if (!may_skip(next_slot, next_vector, s, v))
      fail($sformatf("vectors missing ahead of %s (%s)", describe(word), expected_place()));
    if (slot_outcome[s] == OUT_EITHER)
      slot_outcome[s] = OUT_RUN;

    // compare with the model
    expected = expect_mem[slot_vector_base[s] + v][255:0];
    if (s == switch_slot)
      check_switch(s, v, word);
    else if (!skipped_data(s, v) && word !== expected) begin
      string detail;
      detail = "";
      if (word[31:0] !== expected[31:0])
        detail = {detail, $sformatf(" header %h expected %h;", word[31:0], expected[31:0])};
      for (int l = 0; l < 8; l++)
        if (word[32 + 28 * l +: 28] !== expected[32 + 28 * l +: 28])
          detail = {detail, $sformatf(" layer %0d %h expected %h;", l, word[32 + 28 * l +: 28],
                                      expected[32 + 28 * l +: 28])};
      fail($sformatf("vector %s differs from the model:%s", describe(word), detail));
    end

    // first vector of the slot carries det_tuser
    if (user !== {4{v == 0}})
      fail($sformatf("det_tuser %b on the beats of %s", user, describe(word)));

    if (vector_leave_ns > slot_drain_ns[s])
      slot_drain_ns[s] = vector_leave_ns;
    slot_received[s]++;
    received_total++;
    vectors_counted++;
    flips_counted += word[20:17];
    last_vector_cycle = core_cycle;
    if (s == window_start_slot && v == window_start_vector) begin
      window_start_cycle = core_cycle;
      window_start_ns = $realtime;
    end
    if (s == window_end_slot && v == window_end_vector) begin
      window_end_cycle = core_cycle;
      window_end_ns = $realtime;
    end
    if (v + 1 == slot_vectors[s]) begin
      next_slot = s + 1;
      next_vector = 0;
      note($sformatf("output: slot %0d complete, %0d vectors", slot_number[s], slot_received[s]));
    end else begin
      next_slot = s;
      next_vector = v + 1;
    end
    if (slot_blocks[s] > 2 && v % per_symbol == per_symbol - 1)
      note($sformatf("output: slot %0d symbol %0d done", slot_number[s], v / per_symbol));
  endfunction

  // After a core reset, nothing of the slot on the stream may follow.
  function automatic void cut_at_core_reset(input int s);
    for (int t = play_first; t <= s && t < play_slots; t++)
      if (slot_outcome[t] == OUT_RUN || slot_outcome[t] == OUT_EITHER)
        slot_outcome[t] = OUT_PREFIX;
    if (next_slot <= s) begin
      next_slot = s + 1;
      next_vector = 0;
    end
    beat_index = 0;
    vectors_counted = 0;
    flips_counted = 0;
    hold_pending = 1'b0;
    entry_count = 0;
    counter_base = '{default: 0};
  endfunction

  always @(posedge clk_core) begin

    // receive a beat
    if (output_on && det_tvalid === 1'b1 && det_tready === 1'b1) begin
      if ($isunknown(det_tdata) || $isunknown(det_tlast) || $isunknown(det_tuser))
        fail("unknown bits on a det_tdata beat");
      if (det_tlast !== (beat_index == 3))
        fail($sformatf("det_tlast %b on beat %0d of a vector", det_tlast, beat_index));
      vector_word[64 * beat_index +: 64] = det_tdata;
      vector_user[beat_index] = det_tuser;
      if (beat_index == 0)
        beat_start_ns = $realtime;
      if (beat_index == 3) begin
        beat_index = 0;

        // earliest time at which this vector could have left the engine
        vector_leave_ns = -1.0;
        if (entry_count >= 8)
          vector_leave_ns = entry_first_beat[entry_count % 8]
                          + real'(7 * (16 + int'(vector_word[20:17])) - 1) * core_period;
        entry_first_beat[entry_count % 8] = beat_start_ns;
        entry_count++;
        check_vector(vector_word, vector_user);
      end else begin
        beat_index++;
      end
    end

    // hold the beat while det_tready is low
    if (output_on && hold_pending && rst_core_n === 1'b1) begin
      if (det_tvalid !== 1'b1)
        fail("det_tvalid fell without a transfer");
      else if (det_tdata !== hold_data || det_tlast !== hold_last || det_tuser !== hold_user)
        fail("det_tdata changed while det_tready was low");
    end
    hold_pending = det_tvalid === 1'b1 && det_tready !== 1'b1 && rst_core_n === 1'b1;
    hold_data = det_tdata;
    hold_last = det_tlast;
    hold_user = det_tuser;

    // drive det_tready
    case (ready_mode)
      READY_TOGGLE:
        det_tready <= #CORE_SKEW 1'($urandom);
      READY_STALLS: begin
        stall_phase = (stall_phase + 1) % 7000;
        det_tready <= #CORE_SKEW stall_phase >= 3000 && $urandom_range(3, 0) == 0;
      end
      READY_LOW:
        det_tready <= #CORE_SKEW 1'b0;
      default:
        det_tready <= #CORE_SKEW 1'b1;
    endcase
  end

  // A domain's handshake outputs are inactive from the fourth own edge after
  // its pin falls through the fifth edge after the pin rises, for a pulse of
  // any width. The pins never change near an edge, so the counts are exact.
  bit checks_on = 1'b0;
  bit core_fallen = 1'b0;
  int core_fall_edges = 0;
  int core_rise_edges = 0;
  bit stream_fallen = 1'b0;
  int stream_fall_edges = 0;
  int stream_rise_edges = 0;
  bit reg_fallen = 1'b0;
  int reg_fall_edges = 0;
  int reg_rise_edges = 0;
  int load_transfers = 0;
  int beam_transfers = 0;
  int stream_ready_low = 0;
  int reg_ack_low = 0;

  always @(negedge rst_core_n) begin
    core_fallen = 1'b1;
    core_fall_edges = 0;
    core_rise_edges = 0;
  end

  always @(negedge rst_stream_n) begin
    stream_fallen = 1'b1;
    stream_fall_edges = 0;
    stream_rise_edges = 0;
  end

  always @(negedge rst_reg_n) begin
    reg_fallen = 1'b1;
    reg_fall_edges = 0;
    reg_rise_edges = 0;
  end

  always @(posedge clk_core) begin
    if (core_fallen) begin
      core_fall_edges++;
      if (rst_core_n === 1'b1)
        core_rise_edges++;
      if (checks_on && core_fall_edges >= 4 && core_rise_edges <= 5) begin
        if (load_ready !== 1'b0)
          fail($sformatf("load_ready %b on edge %0d after rst_core_n fell", load_ready, core_fall_edges));
        if (det_tvalid !== 1'b0)
          fail($sformatf("det_tvalid %b on edge %0d after rst_core_n fell", det_tvalid, core_fall_edges));
      end
      if (core_rise_edges > 5)
        core_fallen = 1'b0;
    end
    if (checks_on && !core_fallen && rst_core_n === 1'b1 && ($isunknown(load_ready) || $isunknown(det_tvalid)))
      fail("unknown load_ready or det_tvalid");
    if (load_valid === 1'b1 && load_ready === 1'b1)
      load_transfers++;
  end

  always @(posedge clk_stream) begin
    if (stream_fallen) begin
      stream_fall_edges++;
      if (rst_stream_n === 1'b1)
        stream_rise_edges++;
      if (checks_on && stream_fall_edges >= 4 && stream_rise_edges <= 5 && beam_tready !== 1'b0)
        fail($sformatf("beam_tready %b on edge %0d after rst_stream_n fell", beam_tready, stream_fall_edges));
      if (stream_rise_edges > 5)
        stream_fallen = 1'b0;
    end
    if (checks_on && !stream_fallen && rst_stream_n === 1'b1 && $isunknown(beam_tready))
      fail("unknown beam_tready");
    if (beam_tvalid === 1'b1 && beam_tready === 1'b1)
      beam_transfers++;
    if (beam_tready !== 1'b1)
      stream_ready_low++;
  end

  always @(posedge clk_reg) begin
    if (reg_fallen) begin
      reg_fall_edges++;
      if (rst_reg_n === 1'b1)
        reg_rise_edges++;
      if (checks_on && reg_fall_edges >= 4 && reg_rise_edges <= 5 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b on edge %0d after rst_reg_n fell", reg_ack, reg_fall_edges));
      if (reg_rise_edges > 5)
        reg_fallen = 1'b0;
    end
    if (checks_on && !reg_fallen && rst_reg_n === 1'b1 && $isunknown(reg_ack))
      fail("unknown reg_ack");
    if (reg_ack !== 1'b1)
      reg_ack_low++;
  end

  // register port
  bit          reg_busy = 1'b0;
  bit          reg_abort = 1'b0;
  int          reg_completed = 0;
  int          reg_acks = 0;
  int          reg_latency_min = REG_TIMEOUT;
  bit          request_valid = 1'b0;
  bit          request_write = 1'b0;
  logic [7:0]  request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [31:0] response_data = '0;
  bit          response_done = 1'b0;

  // Serve one four-phase access at a time. An access gives up, without a
  // failure, when the bench resets the register side under it.
  initial begin : register_master
    int waited;

    forever begin
      while (!request_valid)
        @(posedge clk_reg);
      response_done = 1'b0;
      response_data = '0;

      // set the access, then raise the request
      reg_addr <= #REG_SKEW request_address;
      reg_write <= #REG_SKEW request_write;
      reg_wdata <= #REG_SKEW request_wdata;
      @(posedge clk_reg);
      reg_req <= #REG_SKEW 1'b1;

      // wait for the acknowledge
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && !reg_abort && waited < REG_TIMEOUT);
      if (!reg_abort && waited >= REG_TIMEOUT)
        fail($sformatf("no reg_ack for an access (write %b) of register %h", request_write, request_address));
      if (!reg_abort && waited < REG_TIMEOUT) begin
        response_data = reg_rdata;
        reg_acks++;
        if (waited < reg_latency_min)
          reg_latency_min = waited;
        if (!request_write && $isunknown(response_data))
          fail($sformatf("unknown reg_rdata from register %h", request_address));
        reg_req <= #REG_SKEW 1'b0;

        // wait for the acknowledge to fall
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
        end while (reg_ack !== 1'b0 && !reg_abort && waited < REG_TIMEOUT);
        if (waited >= REG_TIMEOUT)
          fail($sformatf("reg_ack stays high after an access of register %h", request_address));
        response_done = !reg_abort && waited < REG_TIMEOUT;
        if (response_done)
          reg_completed++;
      end
      reg_req <= #REG_SKEW 1'b0;
      request_valid = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_valid = 1'b1;
    while (request_valid)
      @(posedge clk_reg);
    rdata = response_data;
    done = response_done;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, '0, value, done);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit          done;
    reg_access(1'b1, address, value, ignored, done);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data & mask, value & mask));
  endtask

  function automatic logic [31:0] search_value(input int c);
    return 32'((case_tenure[c] & 7) << 4 | (case_flip_limit[c] & 15));
  endfunction

  function automatic logic [31:0] track_value(input int c);
    return 32'((case_track[c] & 1) << 8 | (case_step[c] & 15));
  endfunction

  // Set the block up for a case and let its loads go.
  task automatic configure(input int c);
    config_ready = 1'b0;
    reg_write_value(REG_BLOCKS, 32'(case_blocks[c]));
    reg_write_value(REG_SEARCH, search_value(c));
    reg_write_value(REG_TRACK, track_value(c));
    reg_expect(REG_BLOCKS, 32'h3F, 32'(case_blocks[c]), "BLOCKS_IN_USE after configuration");
    reg_expect(REG_SEARCH, 32'h7F, search_value(c), "SEARCH after configuration");
    reg_expect(REG_TRACK, 32'h10F, track_value(c), "TRACK after configuration");
    config_ready = 1'b1;
  endtask

  // The load after a slot that ended early takes its first block word only
  // after the slot's vectors have left the engine.
  function automatic void check_early_ends();
    for (int s = play_first; s + 1 < play_slots; s++) begin
      if (!slot_ended_early[s] || first_block_word_ns[s + 1] < 0.0)
        continue;
      if (slot_drain_ns[s] < 0.0) begin
        fail($sformatf("slot %0d ended early with too few vectors to bound its drain", slot_number[s]));
      end else if (first_block_word_ns[s + 1] < slot_drain_ns[s] - 0.001) begin
        fail($sformatf("load of slot %0d took its first block word at %0.1f ns, while vectors of slot %0d, which ended early, could be in the engine until %0.1f ns",
                       slot_number[s + 1], first_block_word_ns[s + 1], slot_number[s], slot_drain_ns[s]));
      end else begin
        note($sformatf("load of slot %0d: first block word %0.1f ns after the vectors of slot %0d could have left the engine",
                       slot_number[s + 1], first_block_word_ns[s + 1] - slot_drain_ns[s], slot_number[s]));
      end
    end
  endfunction

  // Read every counter and compare those given (-1 leaves one unchecked).
  // VECTORS and FLIPS follow the vectors received since the last core reset.
  // The values read stay as the base for check_counter_rise.
  task automatic check_counters(input int slots, input int dropped, input int aborted, input int bad_packets,
                                input int bad_masks, input int bad_loads, input int framing);
    logic [31:0] value;
    int          expected [7];
    logic [7:0]  address [7];
    string       name [7];

    expected = '{slots, dropped, aborted, bad_packets, bad_masks, bad_loads, framing};
    address = '{REG_SLOTS, REG_DROPPED, REG_ABORTED, REG_BAD_PACKETS, REG_BAD_MASKS, REG_BAD_LOADS, REG_FRAMING};
    name = '{"SLOTS", "DROPPED", "ABORTED", "BAD_PACKETS", "BAD_MASKS", "BAD_LOADS", "FRAMING"};
    check_early_ends();
    for (int i = 0; i < 7; i++) begin
      reg_read(address[i], value);
      counter_base[i] = int'(value);
      if (expected[i] >= 0 && value !== 32'(expected[i]))
        fail($sformatf("%s reads %0d, expected %0d", name[i], value, expected[i]));
      else if (expected[i] >= 0)
        note($sformatf("%s %0d", name[i], value));
      else
        note($sformatf("%s %0d, not checked in this run", name[i], value));
    end
    reg_read(REG_VECTORS, value);
    if (value !== 32'(vectors_counted))
      fail($sformatf("VECTORS reads %0d, %0d vectors were received", value, vectors_counted));
    else
      note($sformatf("VECTORS %0d", value));
    reg_read(REG_FLIPS, value);
    if (value !== 32'(flips_counted))
      fail($sformatf("FLIPS reads %0d, the received vectors took %0d", value, flips_counted));
    else
      note($sformatf("FLIPS %0d", value));
  endtask

  // Compare the counters with their values at the last check, for slots
  // played after a run's own traffic.
  task automatic check_counter_rise(input int slots, input int dropped, input int aborted, input int bad_packets,
                                    input int bad_masks, input int bad_loads, input int framing);
    check_counters(counter_base[0] + slots, counter_base[1] + dropped, counter_base[2] + aborted,
                   counter_base[3] + bad_packets, counter_base[4] + bad_masks, counter_base[5] + bad_loads,
                   counter_base[6] + framing);
  endtask

  // Stop a run that has stopped moving, and say where it stands.
  longint last_progress_cycle = 0;

  always @(posedge clk_core) begin
    if ((load_valid === 1'b1 && load_ready === 1'b1) || (det_tvalid === 1'b1 && det_tready === 1'b1))
      last_progress_cycle = core_cycle;
    if (traffic_on && !finished && core_cycle - last_progress_cycle > STALL_CYCLES && vectors_pending()) begin
      fail($sformatf("nothing moves for %0d core cycles: stream at slot %0d symbol %0d subcarrier %0d beat %0d, %s",
                     STALL_CYCLES, stream_slot < 0 ? -1 : slot_number[stream_slot], stream_symbol,
                     stream_subcarrier, stream_beat, expected_place()));
      finish_bench();
    end
  end

  always @(posedge clk_stream)
    if (beam_tvalid === 1'b1 && beam_tready === 1'b1)
      last_progress_cycle = core_cycle;

  // Wait until every vector that must come has come, the stream is done and
  // the output has been quiet for a while.
  task automatic wait_for_drain();
    longint waited_from;

    waited_from = core_cycle;
    forever begin
      @(posedge clk_core);
      if (stream_done && !vectors_pending() && core_cycle - last_vector_cycle > QUIET_CYCLES
          && core_cycle - waited_from > QUIET_CYCLES)
        break;
      if (core_cycle - last_vector_cycle > STALL_CYCLES && core_cycle - waited_from > STALL_CYCLES) begin
        fail($sformatf("no vector for %0d core cycles; %s", STALL_CYCLES, expected_place()));
        break;
      end
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic wait_stream_at(input int s, input int v, input int beat);
    while (!(stream_slot > s || (stream_slot == s && (stream_vector > v || (stream_vector == v && stream_beat >= beat)))))
      @(posedge clk_stream);
  endtask

  task automatic watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_bench();
      end
    join_none
  endtask

  // Start every run with all three pins low, released at unrelated times.
  task automatic initial_reset();
    #61.0;
    rst_reg_n = 1'b1;
    #6.1;
    rst_stream_n = 1'b1;
    #6.3;
    rst_core_n = 1'b1;
    repeat (12) @(posedge clk_reg);
    checks_on = 1'b1;
  endtask

  // Take the cases and play their slots in order.
  task automatic prepare(input int slots);
    prepare_slots(0, slots);
  endtask

  // Play count slots of the cases from slot first on, after any played
  // before in the run.
  task automatic prepare_slots(input int first, input int count);
    if (traffic_on && !(stream_done && load_done))
      fail("slots played before are still on the stream or the load port");
    if (slot_total < first + count) begin
      fail($sformatf("cases hold %0d slots, the run needs %0d", slot_total, first + count));
      finish_bench();
    end
    play_first = first;
    play_slots = first + count;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_outcome[s] = (s >= first && s < first + count && !slot_refused[s]) ? OUT_RUN : OUT_NONE;
      slot_required[s] = (s >= first && s < first + count) ? slot_vectors[s] : 0;
      slot_received[s] = 0;
      slot_sent[s] = slot_vectors[s];
      stream_open[s] = 1'b0;
      load_open[s] = 1'b0;
      header_taken[s] = 1'b0;
      load_taken[s] = 1'b0;
      first_beat_taken[s] = 1'b0;
      second_beat_taken[s] = 1'b0;
      stream_skip[s] = 1'b0;
      slot_ended_early[s] = 1'b0;
      slot_drain_ns[s] = -1.0;
      first_block_word_ns[s] = -1.0;
    end
    next_slot = first;
    next_vector = 0;
    stream_slot = -1;
    stream_done = 1'b0;
    load_done = 1'b0;
    previous_header = -1;
    traffic_phase++;
    output_on = 1'b1;
  endtask

  // Send only the first subcarriers of a slot. A slot that does not end
  // early must give exactly these.
  function automatic void cut_slot(input int s, input int subcarriers);
    slot_sent[s] = subcarriers;
    if (slot_required[s] > subcarriers)
      slot_required[s] = subcarriers;
  endfunction

  function automatic void open_all();
    for (int s = 0; s < MAX_SLOTS; s++) begin
      stream_open[s] = 1'b1;
      load_open[s] = 1'b1;
    end
  endfunction

  // Pull a reset pin low between two edges of its own clock.
  task automatic core_reset_low();
    @(posedge clk_core);
    #(0.41 * core_period);
    config_ready = 1'b0;
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_high();
    @(posedge clk_core);
    #(0.37 * core_period);
    rst_core_n = 1'b1;
    previous_header = -1;
    cut_at_core_reset(stream_slot);
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] id;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    logic [31:0] peak;
    bit          stalls_read;
    int          per_symbol;
    int          window_vectors;
    int          limit;
    real         cycles_per_vector;

    watchdog(400.0);
    stalls_read = 1'b0;
    read_case("workload");
    if (errors != 0)
      return;
    prepare(2);
    per_symbol = 12 * slot_blocks[0];
    limit = case_flip_limit[0];

    // The window spans the slot boundary. Its ends are vectors that took the
    // full flip limit, whose latency through the engine is the longest, so
    // that the latency is the same at both ends.
    window_start_slot = 0;
    window_start_vector = 4 * per_symbol;
    for (int v = 4 * per_symbol; v < 5 * per_symbol; v++) begin
      if (int'(expect_mem[slot_vector_base[0] + v][20:17]) == limit) begin
        window_start_vector = v;
        break;
      end
    end
    window_end_slot = 1;
    window_end_vector = 3 * per_symbol - 1;
    for (int v = 3 * per_symbol - 1; v >= 2 * per_symbol; v--) begin
      if (int'(expect_mem[slot_vector_base[1] + v][20:17]) == limit) begin
        window_end_vector = v;
        break;
      end
    end
    stream_stop_slot = 1;
    stream_stop_vector = 3 * per_symbol;
    slot_required[1] = 3 * per_symbol;
    note($sformatf("window from vector %0d of slot %0d to vector %0d of slot %0d", window_start_vector,
                   slot_number[0], window_end_vector, slot_number[1]));

    reg_read(REG_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", id, ID_VALUE));
    $display("FIGURE lanes %0d", id[15:8]);
    configure(0);
    ready_mode = READY_HIGH;
    open_all();
    traffic_on = 1'b1;

    // sample the stall counter at both ends of the window
    fork
      begin
        while (window_start_cycle < 0)
          @(posedge clk_core);
        reg_read(REG_LANE_STALLS, stalls_before);
        while (window_end_cycle < 0)
          @(posedge clk_core);
        reg_read(REG_LANE_STALLS, stalls_after);
        stalls_read = 1'b1;
      end
    join_none
    wait_for_drain();
    if (!stalls_read) begin
      fail("the window's end vectors never came, so there is no figure");
      return;
    end
    reg_read(REG_FIFO_PEAK, peak);

    window_vectors = slot_vectors[0] - window_start_vector + window_end_vector;
    cycles_per_vector = real'(window_end_cycle - window_start_cycle) / real'(window_vectors);
    $display("FIGURE cycles_per_vector %0.3f", cycles_per_vector);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    $display("FIGURE fifo_peak %0d", peak);
    $display("FIGURE lane_stalls %0d", stalls_after - stalls_before);
    // A vector can wait up to one turn of the seven-stage loop for its place
    // in the engine, so the ends of the window may shift by 7 cycles.
    if (window_end_cycle - window_start_cycle > longint'(FRAME_CYCLES) * window_vectors + 7)
      fail($sformatf("%0.3f core cycles per vector over the window, the frame is %0d", cycles_per_vector,
                     FRAME_CYCLES));
    if (stalls_after != stalls_before)
      fail($sformatf("LANE_STALLS rose by %0d over the window", stalls_after - stalls_before));
    if (peak > 128 || peak == 0)
      fail($sformatf("FIFO_PEAK reads %0d", peak));
    check_counters(2, 0, 0, 0, 0, 0, 0);
  endtask

  // Reset each domain alone at beat 7 of a subcarrier in symbol 5 of slot 1.
  task automatic run_reset_core();
    bit          lost;
    int          acks;
    int          first;

    watchdog(400.0);
    read_case("small");
    if (errors != 0)
      return;
    prepare(5);
    configure(0);
    ready_mode = READY_TOGGLE;
    open_all();
    traffic_on = 1'b1;

    // hold the output so that the reset finds a beat waiting on it
    wait_stream_at(1, 5 * 24 + 13, 7);
    ready_mode = READY_LOW;
    for (int i = 0; i < 200 && det_tvalid !== 1'b1; i++)
      @(posedge clk_core);
    if (det_tvalid !== 1'b1)
      fail("no beat waiting on the output when the core reset begins");
    note("core reset with a beat held on the output");
    core_reset_low();
    acks = reg_acks;

    // Read the reset values and rewrite the configuration while the core
    // is in reset. The accesses wait for the core and finish after the pin
    // rises. The stream side drops beats until the next slot start, so the
    // FIFO is still empty at the first access.
    fork
      begin
        #5.0;
        reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, 32'h0, "FIFO_PEAK in the first access after a core reset");
        reg_expect(REG_SEARCH, 32'hFFFF_FFFF, SEARCH_RESET, "SEARCH after a core reset");
        reg_expect(REG_STATUS, DROP_SEEN, 32'h0, "STATUS after a core reset");
        configure(0);
      end
      begin
        repeat (5) @(posedge clk_core);
        lost = header_taken[2];
        #35.0;
        if (reg_acks != acks)
          fail("a register access finished while the core was in reset");
        core_reset_high();
      end
    join
    ready_mode = READY_TOGGLE;

    // the load of slot 2 was in the loader and is lost with it
    if (lost) begin
      slot_outcome[2] = OUT_NONE;
      note("slot 2 had its header taken before the reset and must be dropped");
    end
    wait_for_drain();
    check_counters(lost ? 2 : 3, lost ? 1 : 0, 0, 0, 0, 0, 0);

    // slots of one block: a reset just after a header, and one in a slot
    // that the stream side has started
    first = slot_total;
    read_case("one_block");
    if (errors != 0)
      return;
    reset_after_header(first, 3, 12);
    reset_in_started_slot(first, 15);
  endtask

  task automatic run_reset_stream();
    logic [31:0] status;
    logic [31:0] peak;
    real         fall;
    int          first;

    watchdog(400.0);
    read_case("small");
    if (errors != 0)
      return;
    prepare(5);
    configure(0);
    ready_mode = READY_TOGGLE;
    open_all();
    traffic_on = 1'b1;

    wait_stream_at(1, 5 * 24 + 13, 7);
    note("stream reset");
    @(posedge clk_stream);
    #(0.43 * STREAM_PERIOD);
    rst_stream_n = 1'b0;
    fall = $realtime;
    slot_outcome[1] = OUT_PREFIX;
    slot_ended_early[1] = 1'b1;

    // the core sees the stream side in reset
    #10.0;
    reg_read(REG_STATUS, status);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS reads %h during a stream reset, bit 2 clear", status));
    while ($realtime - fall < 100.0)
      @(posedge clk_stream);
    #(0.29 * STREAM_PERIOD);
    rst_stream_n = 1'b1;
    reg_expect(REG_SEARCH, 32'hFFFF_FFFF, search_value(0), "SEARCH in the first access after a stream reset");
    reg_read(REG_FIFO_PEAK, peak);
    if (peak == 0 || peak > 128)
      fail($sformatf("FIFO_PEAK reads %0d after a stream reset, the peak of slot 15 is lost", peak));
    reg_expect(REG_STATUS, DROP_SEEN, 32'h0, "STATUS after a stream reset");

    // A pulse of the minimum width must end slot 1 in the core as well. The
    // output stalls first until the lanes hold their last vectors, so that
    // these take their reorder entries only as the output moves again, and
    // the drain before the early end shows in the next load's timing.
    wait_stream_at(3, 5 * 24 + 13, 7);
    ready_mode = READY_LOW;
    repeat (1500) @(posedge clk_core);
    note("0.5 ns stream reset pulse with the output stalled");
    @(posedge clk_stream);
    #(0.31 * STREAM_PERIOD);
    rst_stream_n = 1'b0;
    slot_outcome[3] = OUT_PREFIX;
    slot_ended_early[3] = 1'b1;
    #0.5;
    rst_stream_n = 1'b1;
    repeat (200) @(posedge clk_core);
    ready_mode = READY_TOGGLE;
    wait_for_drain();
    check_counters(5, 0, 2, 0, 0, 0, 0);

    // slots of one block: resets inside a packet and between packets, two
    // that end a cut slot whose last vector waits ahead of the engine, and
    // all three pins at once
    first = slot_total;
    read_case("one_block");
    if (errors != 0)
      return;
    stream_reset_in_packet(first, 3);
    early_end_with_stall(first + 3, 6, 4, 8, 4000, 1000, 24);
    early_end_with_stall(first + 5, 8, 6, 8, 3000, 2000, 168);
    check_counter_rise(4, 0, 3, 0, 0, 0, 0);
    power_on_reset(first + 7, 10);
  endtask

  bit poll_on = 1'b0;
  int polls = 0;

  // Read registers during traffic and check what can be known of them. Each
  // access waits for poll_on, so a run can take the port between two.
  initial begin : register_poller
    logic [31:0] value;
    logic [31:0] last_vectors;
    logic [31:0] last_slots;
    logic [31:0] last_flips;
    logic [31:0] last_peak;
    int          earlier;
    int          step;
    bit          done;

    last_vectors = 0;
    last_slots = 0;
    last_flips = 0;
    last_peak = 0;
    step = 0;
    forever begin
      while (!poll_on)
        @(posedge clk_reg);
      earlier = vectors_counted;
      case (step)
        0: begin
          reg_access(1'b0, REG_VECTORS, '0, value, done);
          if (done && (int'(value) + 1 < earlier || int'(value) > vectors_counted + 1))
            fail($sformatf("VECTORS reads %0d during traffic, %0d to %0d vectors were received",
                           value, earlier, vectors_counted));
          if (done && value < last_vectors)
            fail("VECTORS fell during traffic");
          if (done)
            last_vectors = value;
        end
        1: begin
          reg_access(1'b0, REG_SLOTS, '0, value, done);
          if (done && value < last_slots)
            fail("SLOTS fell during traffic");
          if (done)
            last_slots = value;
        end
        2: begin
          reg_access(1'b0, REG_FLIPS, '0, value, done);
          if (done && value < last_flips)
            fail("FLIPS fell during traffic");
          if (done)
            last_flips = value;
        end
        3: begin
          reg_access(1'b0, REG_ID, '0, value, done);
          if (done && value !== ID_VALUE)
            fail($sformatf("ID reads %h during traffic", value));
        end
        4: begin
          reg_access(1'b0, REG_STATUS, '0, value, done);
          if (done && value[2] !== 1'b0)
            fail("STATUS shows the stream side in reset during traffic");
        end

        // writes that must leave the data path alone
        5: reg_access(1'b1, REG_SEARCH, search_value(slot_case[0]), value, done);
        6: reg_access(1'b1, REG_VECTORS, 32'hFFFF_FFFF, value, done);
        7: reg_access(1'b1, 8'h40, 32'h1234_5678, value, done);
        8: begin
          reg_access(1'b0, 8'h40, '0, value, done);
          if (done && value !== 32'd0)
            fail($sformatf("unlisted register 40 reads %h", value));
        end
        9: begin
          reg_access(1'b0, REG_FIFO_PEAK, '0, value, done);
          if (done && value > 128)
            fail($sformatf("FIFO_PEAK reads %0d during traffic", value));
          if (done && value < last_peak)
            fail($sformatf("FIFO_PEAK fell from %0d to %0d with no clear", last_peak, value));
          if (done)
            last_peak = value;
        end
        default: begin
          reg_access(1'b1, REG_FIFO_PEAK, 32'hFFFF_FFFE, value, done);
          polls++;
        end
      endcase
      step = (step + 1) % 11;
    end
  end

  task automatic run_reset_reg();
    logic [31:0] value;
    int          waited;

    watchdog(150.0);
    read_case("small");
    if (errors != 0)
      return;
    prepare(4);
    configure(0);
    ready_mode = READY_TOGGLE;
    open_all();
    traffic_on = 1'b1;
    poll_on = 1'b1;

    // reset the register side under an access in progress
    wait_stream_at(1, 5 * 24 + 13, 7);
    while (reg_req !== 1'b1)
      @(posedge clk_reg);
    poll_on = 1'b0;
    #(0.37 * REG_PERIOD);
    note("register reset with an access in progress");
    reg_abort = 1'b1;
    rst_reg_n = 1'b0;
    repeat (5) @(posedge clk_reg);
    while (reg_busy)
      @(posedge clk_reg);
    reg_abort = 1'b0;
    reg_busy = 1'b1;
    reg_addr <= #REG_SKEW REG_SEARCH;
    reg_write <= #REG_SKEW 1'b0;
    #(0.44 * REG_PERIOD);
    rst_reg_n = 1'b1;

    // request in the first cycle after the reset
    @(posedge clk_reg);
    reg_req <= #REG_SKEW 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    // The request rose after the first edge, so the register side takes it
    // at the sixth instead of the second, and the access then takes at least
    // as long as the quickest one before the reset.
    if (waited >= REG_TIMEOUT)
      fail("no reg_ack for the access after the register reset");
    else if (waited < reg_latency_min + 4)
      fail($sformatf("access after the register reset done in %0d cycles, taken before the sixth edge (%0d at least)",
                     waited, reg_latency_min + 4));
    else if ((reg_rdata & 32'h7F) !== search_value(0))
      fail($sformatf("SEARCH reads %h after a register reset, expected %h", reg_rdata, search_value(0)));
    else
      note($sformatf("first access after the register reset done in %0d cycles, others in %0d at least", waited,
                     reg_latency_min));
    reg_req <= #REG_SKEW 1'b0;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
    reg_busy = 1'b0;
    reg_read(REG_FIFO_PEAK, value);
    if (value == 0 || value > 128)
      fail($sformatf("FIFO_PEAK reads %0d after a register reset in traffic", value));
    reg_expect(REG_STATUS, DROP_SEEN, 32'h0, "STATUS after a register reset");
    poll_on = 1'b1;

    wait_for_drain();
    poll_on = 1'b0;
    note($sformatf("%0d register polls during traffic", polls));
    check_counters(4, 0, 0, 0, 0, 0, 0);
  endtask

  // Sample LANE_STALLS twice inside an output stall, while beam_tready is
  // low because the FIFO is full. The lanes then hold finished vectors and
  // wait with subcarriers ready, so the count must follow the cycles.
  int stall_windows = 0;
  bit peak_cleared = 1'b0;

  task automatic sample_lane_stalls();
    logic [31:0] first;
    logic [31:0] second;
    longint      first_cycle;
    longint      second_cycle;

    while (stall_windows < 3) begin
      while (stall_phase != 1500)
        @(posedge clk_core);
      if (beam_tready !== 1'b0)
        continue;
      first_cycle = core_cycle;
      reg_read(REG_LANE_STALLS, first);
      while (stall_phase != 2700)
        @(posedge clk_core);
      if (beam_tready !== 1'b0)
        continue;
      second_cycle = core_cycle;
      reg_read(REG_LANE_STALLS, second);
      stall_windows++;
      if (longint'(second - first) < (second_cycle - first_cycle) / 2)
        fail($sformatf("LANE_STALLS rose by %0d over %0d cycles of a stalled output with the FIFO full",
                       second - first, second_cycle - first_cycle));
      else
        note($sformatf("LANE_STALLS rose by %0d over %0d cycles of a stalled output", second - first,
                       second_cycle - first_cycle));

      // Clear FIFO_PEAK with the FIFO still full. The level is taken again
      // in the cycle after the clear, so the peak reads full.
      if (!peak_cleared) begin
        reg_write_value(REG_FIFO_PEAK, 32'h1);
        reg_read(REG_FIFO_PEAK, first);
        if (beam_tready === 1'b0 && stall_phase > 2700 && stall_phase < 3000) begin
          peak_cleared = 1'b1;
          note($sformatf("FIFO_PEAK %0d after a clear with the FIFO full", first));
          if (first < 125 || first > 128)
            fail($sformatf("FIFO_PEAK reads %0d after a clear in a stall with the FIFO full", first));
        end
      end
    end
  endtask

  task automatic run_backpressure();
    logic [31:0] peak;
    logic [31:0] stalls;

    watchdog(150.0);
    read_case("small");
    if (errors != 0)
      return;
    prepare(3);
    configure(0);
    ready_mode = READY_STALLS;
    open_all();
    traffic_on = 1'b1;
    fork
      sample_lane_stalls();
    join_none
    wait_for_drain();
    if (stall_windows == 0)
      fail("no output stall with the FIFO full in which to sample LANE_STALLS");
    if (!peak_cleared)
      fail("no output stall with the FIFO full in which to clear FIFO_PEAK");
    reg_read(REG_FIFO_PEAK, peak);
    note($sformatf("FIFO_PEAK %0d", peak));
    if (peak < 125 || peak > 128)
      fail($sformatf("FIFO_PEAK reads %0d after the output stalled, expected a full FIFO", peak));
    reg_write_value(REG_FIFO_PEAK, 32'hFFFF_FFFE);
    reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, peak, "FIFO_PEAK after a write with bit 0 at 0");
    reg_write_value(REG_FIFO_PEAK, 32'hFFFF_FFFF);
    reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, 32'h0, "FIFO_PEAK after a clear with the FIFO empty");

    reg_read(REG_LANE_STALLS, stalls);
    note($sformatf("LANE_STALLS %0d", stalls));
    if (stalls == 0)
      fail("LANE_STALLS reads 0 after output stalls that filled the FIFO");
    check_counters(3, 0, 0, 0, 0, 0, 0);
  endtask

  // Next slot's load early, late and in the last subcarrier, then a core
  // reset that must leave the stream side's next selection in place.
  task automatic run_selection();
    int  last_vector;
    real held_from;
    int  first;

    watchdog(300.0);
    read_case("small");
    if (errors != 0)
      return;
    prepare(6);
    configure(0);
    ready_mode = READY_HIGH;
    for (int s = 0; s < 6; s++)
      stream_open[s] = 1'b1;
    load_open[0] = 1'b1;
    traffic_on = 1'b1;
    last_vector = slot_vectors[0] - 1;

    // Slot 0 is cut in symbol 6, so slot 1 starts early and slot 0 ends
    // with the vectors that were sent. The cut falls while Gram jobs for
    // symbol 7 run, which the early end must cancel.
    cut_slot(0, 6 * 24 + 21);
    slot_ended_early[0] = 1'b1;

    // slot 1: early in slot 0
    wait_stream_at(0, 24, 0);
    note("load of slot 1 sent early in slot 0");
    load_open[1] = 1'b1;
    while (slot_received[1] == 0)
      @(posedge clk_core);
    if (slot_received[0] != slot_sent[0])
      fail($sformatf("slot %0d gave %0d vectors before slot %0d, %0d were sent", slot_number[0], slot_received[0],
                     slot_number[1], slot_sent[0]));
    reg_expect(REG_ABORTED, 32'hFFFF_FFFF, 32'd1, "ABORTED once the cut slot gave way");

    // slot 2: after its first beat was taken and the stream held
    wait_stream_at(2, 0, 1);
    #500.0;
    if (second_beat_taken[2])
      fail("stream not held after the first beat of slot 2 with no selection sent for it");
    note("load of slot 2 sent after the slot began");
    load_open[2] = 1'b1;

    // slot 3: in the last subcarrier of slot 2
    wait_stream_at(2, last_vector, 0);
    note("load of slot 3 sent in the last subcarrier of slot 2");
    load_open[3] = 1'b1;
    load_open[4] = 1'b1;
    if (second_beat_taken[2] && second_beat_time[2] < header_time[2])
      fail("second beat of slot 2 taken before its header");

    // core reset once the next selection is on the stream side
    wait_stream_at(3, 12 * 24, 7);
    if (!header_taken[4])
      fail("header of slot 4 not taken by symbol 12 of slot 3");
    note("core reset with the selection of slot 4 waiting on the stream side");
    load_restart = 1'b1;
    load_open[4] = 1'b0;
    core_reset_low();
    #20.0;
    core_reset_high();

    // the kept selection lets slot 4 in without a new load
    held_from = $realtime;
    while (!second_beat_taken[4] && $realtime - held_from < 20000.0)
      @(posedge clk_stream);
    if (!second_beat_taken[4])
      fail("slot 4 held after its first beat: the stream side lost its selection in the core reset");
    else
      note("slot 4 enters on the selection kept through the core reset");
    configure(0);
    load_open[4] = 1'b1;
    load_open[5] = 1'b1;

    wait_for_drain();
    check_counters(2, 0, 0, 0, 0, 0, 0);

    // Slots of one block cut after 12 s + 1 subcarriers for s from 2 to 6,
    // each with the next slot right behind it and the output held. Each
    // next slot but the last is cut after 24 subcarriers and ends early in
    // turn, once its vectors have left.
    first = slot_total;
    read_case("one_block");
    if (errors != 0)
      return;
    for (int k = 0; k < 5; k++)
      early_end_with_stall(first + 2 * (k % 4), 4 + 2 * k, k + 2, 8, 1500 + 750 * k, -1, k == 4 ? 168 : 24);
    check_counter_rise(10, 0, 9, 0, 0, 0, 0);
  endtask

  task automatic run_malformed();
    logic [63:0] mask;

    watchdog(150.0);
    read_case("malformed");
    if (errors != 0)
      return;
    prepare(4);

    // a short packet and a long one in slot 0
    short_slot[0] = 0;
    short_vector[0] = 2 * 24 + 5;
    short_length[0] = 15;
    short_slot[1] = 0;
    short_vector[1] = 4 * 24 + 9;
    short_length[1] = 17;

    // a one-beat packet right behind a whole one, early while the FIFO has room
    short_slot[2] = 0;
    short_vector[2] = 3;
    short_length[2] = 1;
    short_count = 3;

    // surplus subcarriers after slot 0, and in slot 3 a symbol mark moved
    // into symbol 3 and one left out at the start of symbol 6
    surplus_slot = 0;
    surplus_count = 3;
    mark_slot[0] = 3;
    mark_vector[0] = 3 * 24 + 5;
    mark_slot[1] = 3;
    mark_vector[1] = 6 * 24;
    mark_count = 2;

    // The one-beat packet keeps beams 0 to 3 only, so its word is checked
    // for its place alone. Padding replaces beams 60 to 63 of the 15-beat
    // packet, so the model's word holds only if none of them is selected.
    mask = load_mem[slot_load_base[0]][63:0];
    skip_slot[0] = 0;
    skip_vector[0] = short_vector[2];
    skip_count = 1;
    if (mask[63:60] != 4'd0) begin
      skip_slot[1] = 0;
      skip_vector[1] = short_vector[0];
      skip_count = 2;
      note("padded subcarrier carries selected beams: its word is checked by header only");
    end
    for (int s = 0; s < 4; s++) begin
      if (slot_refused[s])
        note($sformatf("slot %0d: mask of %0d ones, refused", slot_number[s], ones(load_mem[slot_load_base[s]][63:0])));
      else
        note($sformatf("slot %0d: mask of %0d ones", slot_number[s], ones(load_mem[slot_load_base[s]][63:0])));
    end
    tuser_noise = 1'b1;
    configure(0);
    ready_mode = READY_TOGGLE;
    open_all();
    traffic_on = 1'b1;

    // the surplus is counted before slot 3 reaches its moved marks
    while (slot_received[3] == 0)
      @(posedge clk_core);
    reg_expect(REG_FRAMING, 32'hFFFF_FFFF, 32'd3, "FRAMING after the surplus subcarriers");
    wait_for_drain();
    check_counters(2, 2, 0, 3, 2, 0, 5);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [7:0]  counter [11];

    watchdog(150.0);

    // reset values
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID reset value");
    reg_expect(REG_SEARCH, 32'hFFFF_FFFF, SEARCH_RESET, "SEARCH reset value");
    reg_expect(REG_TRACK, 32'hFFFF_FFFF, 32'h10A, "TRACK reset value");
    reg_expect(REG_BLOCKS, 32'hFFFF_FFFF, 32'(BLOCKS), "BLOCKS_IN_USE reset value");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    counter = '{REG_VECTORS, REG_SLOTS, REG_DROPPED, REG_ABORTED, REG_BAD_PACKETS, REG_BAD_MASKS,
                REG_BAD_LOADS, REG_FRAMING, REG_LANE_STALLS, REG_FIFO_PEAK, REG_FLIPS};
    foreach (counter[i])
      reg_expect(counter[i], 32'hFFFF_FFFF, 32'h0, "counter reset value");
    for (int address = 5; address < 8; address++)
      reg_expect(8'(address), 32'hFFFF_FFFF, 32'h0, "unlisted register");
    reg_expect(8'h13, 32'hFFFF_FFFF, 32'h0, "unlisted register");
    reg_expect(8'hFF, 32'hFFFF_FFFF, 32'h0, "unlisted register");
    note("reset values read");

    // read-only and unlisted registers ignore writes
    reg_write_value(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write_value(REG_STATUS, 32'h7);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_write_value(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write of all ones");
    reg_write_value(REG_SLOTS, 32'h55);
    reg_expect(REG_SLOTS, 32'hFFFF_FFFF, 32'h0, "SLOTS after a write");
    reg_write_value(8'h20, 32'hFFFF_FFFF);
    reg_expect(8'h20, 32'hFFFF_FFFF, 32'h0, "unlisted register after a write");

    // flip limit and tenure
    reg_write_value(REG_SEARCH, 32'h75);
    reg_expect(REG_SEARCH, 32'h7F, 32'h75, "SEARCH written 75");
    reg_write_value(REG_SEARCH, 32'h09);
    reg_expect(REG_SEARCH, 32'h7F, 32'h08, "flip limit written 9");
    reg_write_value(REG_SEARCH, 32'h3F);
    reg_expect(REG_SEARCH, 32'h7F, 32'h38, "flip limit written 15");
    reg_write_value(REG_SEARCH, 32'h00);
    reg_expect(REG_SEARCH, 32'h7F, 32'h00, "SEARCH written 0");
    reg_write_value(REG_SEARCH, 32'hFFFF_FFFF);
    reg_expect(REG_SEARCH, 32'h7F, 32'h78, "SEARCH written all ones");

    // step shift and tracking enable
    reg_write_value(REG_TRACK, 32'h005);
    reg_expect(REG_TRACK, 32'h10F, 32'h005, "TRACK written 005");
    reg_write_value(REG_TRACK, 32'h1FF);
    reg_expect(REG_TRACK, 32'h10F, 32'h10F, "TRACK written 1FF");

    // blocks in use
    reg_write_value(REG_BLOCKS, 32'd0);
    reg_expect(REG_BLOCKS, 32'h3F, 32'd1, "BLOCKS_IN_USE written 0");
    reg_write_value(REG_BLOCKS, 32'(BLOCKS + 1));
    reg_expect(REG_BLOCKS, 32'h3F, 32'(BLOCKS), "BLOCKS_IN_USE written BLOCKS + 1");
    reg_write_value(REG_BLOCKS, 32'd63);
    reg_expect(REG_BLOCKS, 32'h3F, 32'(BLOCKS), "BLOCKS_IN_USE written 63");
    reg_write_value(REG_BLOCKS, 32'd5);
    reg_expect(REG_BLOCKS, 32'h3F, 32'd5, "BLOCKS_IN_USE written 5");
    note("clamping checked");

    // traffic with the register port busy throughout
    read_case("small_notrack");
    if (errors != 0)
      return;
    prepare(3);
    configure(0);
    load_open[0] = 1'b1;
    traffic_on = 1'b1;
    while (!header_taken[0])
      @(posedge clk_core);
    #50.0;
    reg_expect(REG_STATUS, 32'h7, 32'h2, "STATUS with a header pending and no stream");
    open_all();
    ready_mode = READY_TOGGLE;
    while (received_total == 0)
      @(posedge clk_core);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS while slot 0 runs");
    poll_on = 1'b1;
    wait_for_drain();
    poll_on = 1'b0;
    while (reg_busy)
      @(posedge clk_reg);
    note($sformatf("%0d register polls during traffic", polls));
    reg_expect(REG_STATUS, 32'hF, 32'h0, "STATUS after the last slot");

    // FIFO_PEAK clears only on a write with bit 0 at 1
    reg_read(REG_FIFO_PEAK, value);
    note($sformatf("FIFO_PEAK %0d", value));
    if (value == 0 || value > 128)
      fail($sformatf("FIFO_PEAK reads %0d after three slots", value));
    reg_write_value(REG_FIFO_PEAK, 32'h0);
    reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, value, "FIFO_PEAK after a write of 0");
    reg_write_value(REG_FIFO_PEAK, 32'hFFFF_FFFE);
    reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, value, "FIFO_PEAK after a write with bit 0 at 0");
    reg_write_value(REG_FIFO_PEAK, 32'h1);
    reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, 32'h0, "FIFO_PEAK after a write of 1 with the FIFO empty");
    check_counters(3, 0, 0, 0, 0, 0, 0);
  endtask

  // Wait until DROPPED reads a count, and give up once the stream has
  // taken the first beat of slot limit_slot.
  task automatic wait_dropped(input int count, input int limit_slot);
    logic [31:0] value;
    int          reads;

    reads = 0;
    do begin
      reg_read(REG_DROPPED, value);
      reads++;
    end while (value != 32'(count) && !(limit_slot >= 0 && first_beat_taken[limit_slot]) && reads < 4000);
    if (value != 32'(count))
      fail($sformatf("DROPPED reads %0d after %0d reads, expected %0d", value, reads, count));
    else
      note($sformatf("DROPPED %0d after %0d reads", value, reads));
  endtask

  // Drops against STATUS clears. The offset of a point is the last core edge
  // at or before the transfer of the dropped slot's first beat, less the
  // clk_reg edge that first samples reg_req high for the clear. Every first
  // beat lands in one window of phases against the core clock in which
  // neither it nor any of the next 30 stream edges meets a core edge, so the
  // drop comes a fixed number of core cycles after that core edge. Counted
  // from the same edge, the clear's core cycle depends on the offset alone
  // and can only fall as the offset rises, so DROP_SEEN must read clear
  // below one offset and set from it on.
  localparam int SWEEP_POINTS = 64;
  localparam int SWEEP_SLOT = 15;
  localparam int SWEEP_LOAD_SLOT = 0;
  localparam int SWEEP_EDGES = 30;
  localparam int SWEEP_MARGIN = 20;

  longint core_edge_ps = 0;
  longint core_period_ps = 0;
  longint stream_edge_ps = 0;
  longint stream_period_ps = 0;
  longint reg_edge_ps = 0;
  longint reg_period_ps = 0;
  longint sweep_offset [SWEEP_POINTS];
  bit     sweep_set [SWEEP_POINTS];
  int     sweep_count = 0;
  int     sweep_drops = 0;
  longint sweep_low = 0;
  longint sweep_high = 0;

  // Read the time into a variable first, because Verilator rounds $realtime
  // to whole ns when it is scaled in place.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk_core) begin
    core_period_ps = now_ps() - core_edge_ps;
    core_edge_ps = now_ps();
  end

  always @(posedge clk_stream) begin
    stream_period_ps = now_ps() - stream_edge_ps;
    stream_edge_ps = now_ps();
  end

  always @(posedge clk_reg) begin
    reg_period_ps = now_ps() - reg_edge_ps;
    reg_edge_ps = now_ps();
  end

  function automatic string ns_text(input longint ps);
    return $sformatf("%0.3f ns", real'(ps) / 1000.0);
  endfunction

  function automatic longint floor_div(input longint a, input longint b);
    return a >= 0 ? a / b : -((-a + b - 1) / b);
  endfunction

  // Find the widest range of phases after a core edge that no stream edge
  // of the next SWEEP_EDGES reaches a core edge from, less a margin.
  function automatic void sweep_window();
    longint critical [SWEEP_EDGES + 1];
    longint value;
    longint gap;
    int     j;

    for (int i = 0; i <= SWEEP_EDGES; i++) begin
      value = ((-longint'(i) * stream_period_ps) % core_period_ps + core_period_ps) % core_period_ps;
      for (j = i - 1; j >= 0 && critical[j] > value; j--)
        critical[j + 1] = critical[j];
      critical[j + 1] = value;
    end
    sweep_low = 0;
    sweep_high = 0;
    for (int i = 0; i <= SWEEP_EDGES; i++) begin
      value = i < SWEEP_EDGES ? critical[i + 1] : critical[0] + core_period_ps;
      gap = value - critical[i];
      if (gap > sweep_high - sweep_low) begin
        sweep_low = critical[i];
        sweep_high = value;
      end
    end
    sweep_low += SWEEP_MARGIN;
    sweep_high -= SWEEP_MARGIN;
  endfunction

  // Send one subcarrier that starts a slot, from the next stream edge, and
  // give the time of its first beat and the last core edge before it.
  task automatic send_slot_start(input int number, output longint beat_ps, output longint beat_edge_ps);
    for (int q = 0; q < 16; q++) begin
      send_beat({3{32'($urandom)}}, q == 15, q == 0 ? {4'(number), 2'b11} : 6'd0);
      if (q == 0) begin
        beat_ps = now_ps();
        beat_edge_ps = core_edge_ps;
      end
    end
    beam_tvalid <= #STREAM_SKEW 1'b0;
    sweep_drops++;
  endtask

  task automatic expect_sweep_drops(input string when);
    logic [31:0] value;
    reg_read(REG_DROPPED, value);
    if (value !== 32'(sweep_drops))
      fail($sformatf("DROPPED reads %0d %s, %0d slots were dropped", value, when, sweep_drops));
  endtask

  // Set DROP_SEEN with a drop well away from any write.
  task automatic sweep_prime();
    longint beat_ps;
    longint beat_edge_ps;
    @(posedge clk_stream);
    send_slot_start(SWEEP_SLOT, beat_ps, beat_edge_ps);
    repeat (12) @(posedge clk_reg);
    reg_expect(REG_STATUS, DROP_SEEN, DROP_SEEN, "STATUS after a drop with no write near it");
    expect_sweep_drops("after a drop with no write near it");
  endtask

  // Write STATUS with bit 3 at 1 and drop a slot at an offset within
  // tolerance of target_ps, then read STATUS. The clear's sampling edge is
  // planned ten clk_reg edges ahead, and the beat's edge so that its core
  // edge lies at the offset from it.
  task automatic sweep_point(input longint target_ps, input longint tolerance);
    longint sample_plan;
    longint phase;
    longint cycles;
    longint error;
    longint beat_edge_plan;
    longint beat_plan;
    longint sampled_ps;
    longint beat_ps;
    longint beat_edge_ps;
    logic [31:0] status;
    bit          found;

    if (sweep_count > 0 && !sweep_set[sweep_count - 1])
      sweep_prime();
    found = 1'b0;
    for (int tries = 0; tries < 2000 && !found; tries++) begin
      @(posedge clk_reg);
      #0.1;
      sample_plan = reg_edge_ps + 10 * reg_period_ps;
      phase = (sample_plan - core_edge_ps) % core_period_ps;
      cycles = floor_div(target_ps + phase + core_period_ps / 2, core_period_ps);
      error = cycles * core_period_ps - phase - target_ps;
      if (error > tolerance || error < -tolerance)
        continue;
      beat_edge_plan = sample_plan - phase + cycles * core_period_ps;
      beat_plan = stream_edge_ps + stream_period_ps
                  * floor_div(beat_edge_plan + sweep_low - stream_edge_ps + stream_period_ps - 1, stream_period_ps);
      if (beat_plan > beat_edge_plan + sweep_high || beat_plan - stream_period_ps < now_ps() + 1000)
        continue;
      found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("no clk_reg and stream edges found for a sweep offset of %s", ns_text(target_ps)));
      return;
    end

    // the clear and the slot start
    sampled_ps = -1;
    fork
      begin
        repeat (7) @(posedge clk_reg);
        #0.1;
        reg_write_value(REG_STATUS, DROP_SEEN);
      end
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        sampled_ps = now_ps();
      end
      begin
        while (now_ps() < beat_plan - stream_period_ps)
          @(posedge clk_stream);
        send_slot_start(SWEEP_SLOT, beat_ps, beat_edge_ps);
      end
    join
    if (sampled_ps != sample_plan || beat_ps != beat_plan || beat_ps - beat_edge_ps < sweep_low
        || beat_ps - beat_edge_ps > sweep_high)
      fail($sformatf("sweep point off its plan: reg_req sampled at %s for %s, first beat at %s for %s, %s after a core edge",
                     ns_text(sampled_ps), ns_text(sample_plan), ns_text(beat_ps), ns_text(beat_plan),
                     ns_text(beat_ps - beat_edge_ps)));

    // outcome once the drop is surely done
    while (now_ps() < beat_ps + 60000)
      @(posedge clk_reg);
    reg_read(REG_STATUS, status);
    expect_sweep_drops($sformatf("after the drop at offset %s", ns_text(beat_edge_ps - sampled_ps)));
    if (sweep_count < SWEEP_POINTS) begin
      sweep_offset[sweep_count] = beat_edge_ps - sampled_ps;
      sweep_set[sweep_count] = status[3];
      sweep_count++;
    end
  endtask

  // Sort the points by offset and find the turn. The outcomes must be clear
  // up to it and set from it on.
  task automatic sweep_turn(output longint last_clear, output longint first_set, output string outcomes);
    longint offset;
    bit     set;
    int     j;

    for (int i = 1; i < sweep_count; i++) begin
      offset = sweep_offset[i];
      set = sweep_set[i];
      for (j = i - 1; j >= 0 && sweep_offset[j] > offset; j--) begin
        sweep_offset[j + 1] = sweep_offset[j];
        sweep_set[j + 1] = sweep_set[j];
      end
      sweep_offset[j + 1] = offset;
      sweep_set[j + 1] = set;
    end
    last_clear = sweep_offset[0];
    first_set = sweep_offset[sweep_count - 1];
    outcomes = "";
    for (int i = 0; i < sweep_count; i++) begin
      outcomes = {outcomes, sweep_set[i] ? "s" : "c"};
      if (i > 0 && sweep_set[i - 1] && !sweep_set[i])
        fail($sformatf("DROP_SEEN set after a drop at offset %s and clear after one at %s",
                       ns_text(sweep_offset[i - 1]), ns_text(sweep_offset[i])));
      if (i > 0 && sweep_offset[i - 1] == sweep_offset[i] && sweep_set[i - 1] != sweep_set[i])
        fail($sformatf("drops at offset %s give DROP_SEEN both set and clear", ns_text(sweep_offset[i])));
      if (!sweep_set[i] && sweep_offset[i] > last_clear)
        last_clear = sweep_offset[i];
      if (sweep_set[i] && sweep_offset[i] < first_set)
        first_set = sweep_offset[i];
    end
    if (sweep_set[0] || !sweep_set[sweep_count - 1])
      fail($sformatf("the sweep does not see DROP_SEEN both clear and set: %s", outcomes));
  endtask

  // A load for slot 0 is held pending, so every start of slot 15 on the
  // stream is dropped and the load waits on. A coarse pass and halving find
  // the turn to within a core period, and a fine pass of quarter core
  // periods covers four core periods on each side of it.
  task automatic sweep_drop_clear();
    logic [127:0] word;
    bit           taken;
    longint       last_clear;
    longint       first_set;
    longint       center;
    longint       gap;
    string        outcomes;
    int           failures;

    failures = errors;
    sweep_count = 0;
    sweep_drops = 0;
    sweep_window();
    note($sformatf("sweep: first beats %0d to %0d ps after a core edge", sweep_low, sweep_high));
    if (sweep_high - sweep_low < 100) begin
      fail($sformatf("core period %0d ps and stream period %0d ps leave no window for the sweep", core_period_ps,
                     stream_period_ps));
      return;
    end
    reg_write_value(REG_BLOCKS, 32'(slot_blocks[3]));
    @(posedge clk_core);
    for (int w = 0; w < slot_load_words[3]; w++) begin
      word = load_mem[slot_load_base[3] + w][127:0];
      if (w == 0)
        word[67:64] = 4'(SWEEP_LOAD_SLOT);
      send_load(word, w == 0, taken);
    end
    load_valid <= #CORE_SKEW 1'b0;
    note($sformatf("sweep: load of slot %0d sent, slot %0d starts from now on", SWEEP_LOAD_SLOT, SWEEP_SLOT));
    sweep_prime();

    // coarse pass and halving
    for (int i = -5; i <= 5; i++)
      sweep_point(longint'(i) * 4000, core_period_ps / 2);
    sweep_turn(last_clear, first_set, outcomes);
    if (errors != failures)
      return;
    note($sformatf("sweep: coarse turn between %s and %s", ns_text(last_clear), ns_text(first_set)));
    while (first_set - last_clear >= core_period_ps && errors == failures && sweep_count < 24) begin
      sweep_point((last_clear + first_set) / 2, (first_set - last_clear) / 4);
      sweep_turn(last_clear, first_set, outcomes);
    end
    if (errors != failures)
      return;

    // fine pass
    center = (last_clear + first_set) / 2;
    for (int i = -16; i <= 16; i++)
      sweep_point(center + longint'(i) * core_period_ps / 4, core_period_ps / 10);
    sweep_turn(last_clear, first_set, outcomes);
    note($sformatf("sweep: %0d points from %s to %s, outcomes in offset order %s", sweep_count,
                   ns_text(sweep_offset[0]), ns_text(sweep_offset[sweep_count - 1]), outcomes));
    gap = 0;
    for (int i = 1; i < sweep_count; i++)
      if (sweep_offset[i - 1] >= center - 4 * core_period_ps && sweep_offset[i] <= center + 4 * core_period_ps
          && sweep_offset[i] - sweep_offset[i - 1] > gap)
        gap = sweep_offset[i] - sweep_offset[i - 1];
    if (gap >= core_period_ps)
      fail($sformatf("the fine pass leaves a step of %s between offsets", ns_text(gap)));
    note($sformatf("sweep: DROP_SEEN clear after drops up to offset %s and set from %s (%0.2f core periods), widest step %s",
                   ns_text(last_clear), ns_text(first_set), real'(first_set) / real'(core_period_ps), ns_text(gap)));
    check_counters(0, sweep_drops, 0, 0, 0, 0, 0);
  endtask

  // DROP_SEEN through the drops of slots 10 and 11, a STATUS write with
  // bit 3 at 0 and at 1, a register reset, a stream reset, and a core reset
  // in slot 12.
  task automatic run_status();
    logic [31:0] value;
    logic [31:0] peak;
    real         fall;

    watchdog(150.0);
    read_case("malformed");
    if (errors != 0)
      return;
    prepare(4);
    configure(0);
    ready_mode = READY_TOGGLE;
    open_all();
    traffic_on = 1'b1;

    // no drop yet while slot 9 leaves
    while (slot_received[0] == 0)
      @(posedge clk_core);
    reg_expect(REG_STATUS, DROP_SEEN, 32'h0, "STATUS while slot 9 runs");

    // FIFO_PEAK in traffic, kept by a write with bit 0 at 0
    reg_read(REG_FIFO_PEAK, peak);
    reg_write_value(REG_FIFO_PEAK, 32'hFFFF_FFFE);
    reg_read(REG_FIFO_PEAK, value);
    note($sformatf("FIFO_PEAK %0d, then %0d after a write with bit 0 at 0", peak, value));
    if (peak == 0 || value < peak || value > 128)
      fail($sformatf("FIFO_PEAK reads %0d, then %0d after a write with bit 0 at 0", peak, value));
    if (first_beat_taken[1])
      fail("slot 10 began before the checks of slot 9 were done");

    // drop of slot 10, then the writes to STATUS before slot 11 begins
    wait_dropped(1, 2);
    reg_expect(REG_STATUS, DROP_SEEN, DROP_SEEN, "STATUS after the drop of slot 10");

    // writes with bit 3 at 1 to other registers leave it
    reg_write_value(REG_SEARCH, search_value(0) | DROP_SEEN);
    reg_write_value(REG_FIFO_PEAK, 32'hFFFF_FFFE);
    reg_write_value(REG_VECTORS, 32'hFFFF_FFFF);
    reg_write_value(8'h40, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, DROP_SEEN, DROP_SEEN, "STATUS after writes with bit 3 at 1 to other registers");
    reg_write_value(REG_STATUS, 32'hFFFF_FFF7);
    reg_expect(REG_STATUS, DROP_SEEN, DROP_SEEN, "STATUS after a write with bit 3 at 0");
    reg_write_value(REG_STATUS, DROP_SEEN);
    reg_expect(REG_STATUS, DROP_SEEN, 32'h0, "STATUS after a write with bit 3 at 1");
    if (first_beat_taken[2])
      fail("slot 11 began before the STATUS clear was checked");
    else
      note("DROP_SEEN kept by a write with bit 3 at 0 and cleared by one at 1");

    // drop of slot 11, kept through a register reset
    wait_dropped(2, -1);
    reg_expect(REG_STATUS, DROP_SEEN, DROP_SEEN, "STATUS after the drop of slot 11");
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1'b1;
    @(posedge clk_reg);
    #(0.41 * REG_PERIOD);
    note("register reset with DROP_SEEN set");
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #(0.37 * REG_PERIOD);
    rst_reg_n = 1'b1;
    reg_busy = 1'b0;
    reg_expect(REG_STATUS, DROP_SEEN, DROP_SEEN, "STATUS in the first access after a register reset");
    reg_expect(REG_SEARCH, 32'hFFFF_FFFF, search_value(0), "SEARCH after a register reset");

    // Reset the stream side while the rest of slot 11 streams. The slot was
    // dropped at its start, so no slot is running in the core, and slot 12
    // starts afresh on the offer of its load.
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1'b1;
    if (first_beat_taken[3])
      fail("slot 12 began before the stream reset");
    @(posedge clk_stream);
    #(0.43 * STREAM_PERIOD);
    note("stream reset with DROP_SEEN set");
    rst_stream_n = 1'b0;
    fall = $realtime;
    while ($realtime - fall < 100.0)
      @(posedge clk_stream);
    #(0.29 * STREAM_PERIOD);
    rst_stream_n = 1'b1;
    reg_busy = 1'b0;
    reg_expect(REG_STATUS, DROP_SEEN, DROP_SEEN, "STATUS in the first access after a stream reset");

    // core reset in slot 12 with DROP_SEEN set, read in the first access
    wait_stream_at(3, 5 * 24 + 13, 7);
    if (slot_received[3] == 0)
      fail("slot 12 gave no vector ahead of the core reset");
    note("core reset in slot 12 with DROP_SEEN set");
    core_reset_low();
    fork
      begin
        #5.0;
        reg_expect(REG_STATUS, 32'hF, 32'h0, "STATUS in the first access after a core reset");
        reg_expect(REG_SEARCH, 32'hFFFF_FFFF, SEARCH_RESET, "SEARCH after a core reset");
        reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, 32'h0, "FIFO_PEAK after a core reset");
      end
      begin
        repeat (5) @(posedge clk_core);
        #35.0;
        core_reset_high();
      end
    join
    wait_for_drain();
    reg_expect(REG_STATUS, 32'hF, 32'h0, "STATUS at the end");
    check_counters(0, 0, 0, 0, 0, 0, 0);
    sweep_drop_clear();
  endtask

  // A core reset in the middle of a load, a stray word where a header is
  // due, load_first on a data word, and a load older than its slot.
  task automatic run_load_framing();
    int first;

    watchdog(300.0);
    read_case("small");
    if (errors != 0)
      return;
    prepare(6);
    configure(0);
    pause_slot = 0;
    pause_word = 40;
    stray_slot = 2;
    misplaced_slot = 3;
    misplaced_word = 10;
    stream_skip[4] = 1'b1;
    slot_outcome[4] = OUT_NONE;
    slot_outcome[5] = OUT_NONE;
    ready_mode = READY_HIGH;
    for (int s = 0; s < 6; s++)
      stream_open[s] = 1'b1;
    load_open[0] = 1'b1;
    load_open[1] = 1'b1;
    traffic_on = 1'b1;

    // reset between words 39 and 40 of the first load
    while (!(load_paused && first_beat_taken[0]))
      @(posedge clk_core);
    note("core reset in the middle of the load of slot 0");
    slot_outcome[0] = OUT_NONE;
    core_reset_low();
    #15.0;
    core_reset_high();
    pause_release = 1'b1;
    configure(0);

    // words dropped in the hunt are not counted
    while (!load_taken[1])
      @(posedge clk_core);
    reg_expect(REG_BAD_LOADS, 32'hFFFF_FFFF, 32'd0, "BAD_LOADS after the hunt for load_first");
    for (int s = 2; s < 6; s++)
      load_open[s] = 1'b1;

    // The stream leaves slot 4 out, so its load is older than slot 5 at the
    // marker and is discarded. The stream side drops slot 5, whose first beat
    // found the selection of slot 4, and its load is used up.
    while (!header_taken[5])
      @(posedge clk_core);
    reg_expect(REG_BAD_LOADS, 32'hFFFF_FFFF, 32'd3, "BAD_LOADS once the stale load gave way");
    wait_for_drain();
    check_counters(3, 1, 0, 0, 0, 3, 0);

    // slots of one block: a core reset while the first beat of a slot waits
    // for its selection, after a short hold and a long one
    first = slot_total;
    read_case("one_block");
    if (errors != 0)
      return;
    reset_with_beat_held(first, 4, 2000 + $urandom_range(999), 1 + $urandom_range(4));
    reset_with_beat_held(first + 3, 7, 6000 + $urandom_range(999), 6 + $urandom_range(4));
  endtask

  task automatic run_search();
    string names [5];

    watchdog(150.0);
    names = '{"search_t0", "search_t2", "search_l1", "search_l2", "search_edges"};
    foreach (names[i])
      read_case(names[i]);
    if (errors != 0)
      return;

    // The cases all carry slot 0, and the stream side takes a selection
    // only for a newer slot than the last, so they run as slots 0 to 4.
    for (int c = 0; c < 5; c++)
      renumber(c, c);
    prepare(5);
    ready_mode = READY_HIGH;
    traffic_on = 1'b1;

    // One case at a time, with its settings written while the block is
    // idle, and in symbol 7 of the first those of the third.
    switch_slot = 0;
    switch_source = 2;
    for (int c = 0; c < 5; c++) begin
      configure(c);
      note($sformatf("case %s: SEARCH %h", case_name[c], search_value(c)));
      load_open[c] = 1'b1;
      stream_open[c] = 1'b1;
      if (c == switch_slot)
        switch_search(c);
      while (next_slot <= c)
        @(posedge clk_core);
    end
    wait_for_drain();
    note($sformatf("SEARCH write: old setting up to vector %0d, new from vector %0d", switch_last_old,
                   switch_first_new));
    if (switch_last_old < 0 || switch_first_new < 0)
      fail("the SEARCH write during slot 0 shows no switch between the two settings");
    check_counters(5, 0, 0, 0, 0, 0, 0);
  endtask

  // Write the settings of slot switch_source in symbol 7 of slot c, and
  // note when the request rises and when the acknowledge comes.
  task automatic switch_search(input int c);
    wait_stream_at(c, 7 * 12 * slot_blocks[c], 0);
    note($sformatf("SEARCH %h written during slot %0d", search_value(slot_case[switch_source]), slot_number[c]));
    fork
      reg_write_value(REG_SEARCH, search_value(slot_case[switch_source]));
      begin
        @(posedge reg_req);
        switch_request_ns = $realtime;
        @(posedge reg_ack);
        switch_ack_ns = $realtime;
      end
    join
  endtask

  // Reset pins at 20 phases against their own clocks, with every master's
  // valid held high, and minimum-width pulses.
  bit junk_on = 1'b0;
  bit junk_reads = 1'b0;

  initial begin : junk_load
    while (!junk_on)
      @(posedge clk_core);
    load_first <= #CORE_SKEW 1'b0;
    load_valid <= #CORE_SKEW 1'b1;
    forever begin
      load_data <= #CORE_SKEW {4{32'($urandom)}};
      @(posedge clk_core);
    end
  end

  initial begin : junk_beams
    int beat;
    while (!junk_on)
      @(posedge clk_stream);
    beat = 0;
    beam_tvalid <= #STREAM_SKEW 1'b1;
    forever begin
      beam_tdata <= #STREAM_SKEW {3{32'($urandom)}};
      beam_tuser <= #STREAM_SKEW '0;
      beam_tlast <= #STREAM_SKEW beat == 15;
      @(posedge clk_stream);
      if (beam_tready === 1'b1)
        beat = (beat + 1) % 16;
    end
  end

  initial begin : junk_registers
    logic [31:0] value;
    bit          done;
    while (!junk_on)
      @(posedge clk_reg);
    forever begin
      while (!junk_reads)
        @(posedge clk_reg);
      reg_access(1'b0, REG_ID, '0, value, done);
      if (done && value !== ID_VALUE)
        fail($sformatf("ID reads %h around resets", value));
    end
  end

  task automatic reset_at_phase(input int pin, input real fall_phase, input real rise_phase);
    int  earlier;
    int  waited;
    real period;
    string port;

    period = pin == 0 ? core_period : pin == 1 ? STREAM_PERIOD : REG_PERIOD;
    if (pin == 0)
      port = "load";
    else if (pin == 1)
      port = "beam";
    else
      port = "register";

    // fall
    case (pin)
      0: @(posedge clk_core);
      1: @(posedge clk_stream);
      default: @(posedge clk_reg);
    endcase
    #(fall_phase * period);
    case (pin)
      0: rst_core_n = 1'b0;
      1: rst_stream_n = 1'b0;
      default: begin
        reg_abort = 1'b1;
        rst_reg_n = 1'b0;
      end
    endcase

    // rise after six edges
    case (pin)
      0: repeat (6) @(posedge clk_core);
      1: repeat (6) @(posedge clk_stream);
      default: repeat (6) @(posedge clk_reg);
    endcase
    #(rise_phase * period);
    case (pin)
      0: rst_core_n = 1'b1;
      1: rst_stream_n = 1'b1;
      default: begin
        rst_reg_n = 1'b1;
        reg_abort = 1'b0;
      end
    endcase

    // the port must take transfers again
    case (pin)
      0: earlier = load_transfers;
      1: earlier = beam_transfers;
      default: earlier = reg_completed;
    endcase
    waited = 0;
    while (waited < 200 && (pin == 0 ? load_transfers : pin == 1 ? beam_transfers : reg_completed) == earlier) begin
      case (pin)
        0: @(posedge clk_core);
        1: @(posedge clk_stream);
        default: @(posedge clk_reg);
      endcase
      waited++;
    end
    if (waited >= 200)
      fail($sformatf("no transfer on the %s port within 200 cycles after its reset", port));
  endtask

  // The first access after a reset pulse reads SEARCH, FIFO_PEAK or STATUS
  // in turn, so that each register is read first after a pulse of each pin.
  // The stream side may still be in reset when STATUS is read, so bit 2 is
  // left out.
  task automatic first_access_after(input int pulse, input string pin, input logic [31:0] search,
                                    input logic [31:0] peak, input logic [31:0] status);
    case (pulse % 3)
      0: reg_expect(REG_SEARCH, 32'h7F, search, $sformatf("SEARCH first after a %s reset pulse", pin));
      1: reg_expect(REG_FIFO_PEAK, 32'hFFFF_FFFF, peak, $sformatf("FIFO_PEAK first after a %s reset pulse", pin));
      default: reg_expect(REG_STATUS, 32'hB, status, $sformatf("STATUS first after a %s reset pulse", pin));
    endcase
  endtask

  task automatic run_reset_phase();
    logic [31:0] value;
    int          low_before;
    string       names [3];

    watchdog(300.0);
    names = '{"core", "stream", "register"};

    // register reads across short core resets
    read_reset_sweep();
    if (errors != 0)
      return;

    junk_on = 1'b1;
    junk_reads = 1'b1;
    repeat (40) @(posedge clk_reg);
    if (load_transfers == 0 || beam_transfers == 0 || reg_completed == 0)
      fail($sformatf("ports idle before the resets: %0d load words, %0d beats, %0d accesses",
                     load_transfers, beam_transfers, reg_completed));

    // 20 phases on each pin
    for (int pin = 0; pin < 3; pin++) begin
      for (int i = 0; i < 20; i++)
        reset_at_phase(pin, (real'(i) + 0.5) / 20.0, (real'((7 * i + 3) % 20) + 0.5) / 20.0);
      note($sformatf("%s reset at 20 phases: %0d load words, %0d beats, %0d accesses so far",
                     names[pin], load_transfers, beam_transfers, reg_completed));
    end

    // core pulses of the minimum width reset the core and the stream side of the FIFO
    junk_reads = 1'b0;
    while (reg_busy)
      @(posedge clk_reg);
    for (int i = 0; i < 4; i++) begin
      reg_write_value(REG_SEARCH, 32'h17);
      reg_expect(REG_SEARCH, 32'h7F, 32'h17, "SEARCH before a core pulse");
      low_before = stream_ready_low;
      @(posedge clk_core);
      #((real'(i) * 0.23 + 0.05) * core_period);
      rst_core_n = 1'b0;
      #0.5;
      rst_core_n = 1'b1;
      repeat (40) @(posedge clk_stream);
      if (stream_ready_low == low_before)
        fail("beam_tready stayed high through a 0.5 ns core reset pulse");
      first_access_after(i, "core", SEARCH_RESET, 32'h0, 32'h0);
      reg_expect(REG_SEARCH, 32'h7F, SEARCH_RESET, "SEARCH after a 0.5 ns core reset pulse");
    end
    note("0.5 ns core pulses reset the core and the stream side");

    // stream pulses
    reg_write_value(REG_SEARCH, 32'h17);
    for (int i = 0; i < 4; i++) begin
      low_before = stream_ready_low;
      @(posedge clk_stream);
      #((real'(i) * 0.21 + 0.07) * STREAM_PERIOD);
      rst_stream_n = 1'b0;
      #0.5;
      rst_stream_n = 1'b1;
      repeat (10) @(posedge clk_stream);
      if (stream_ready_low == low_before)
        fail("beam_tready stayed high through a 0.5 ns stream reset pulse");
      first_access_after(i, "stream", 32'h17, 32'h0, 32'h0);
      repeat (30) @(posedge clk_stream);
    end
    note("0.5 ns stream pulses reset the stream side");

    // register pulses under a held acknowledge
    reg_write_value(REG_SEARCH, 32'h36);
    for (int i = 0; i < 4; i++) begin
      int waited;
      reg_busy = 1'b1;
      reg_addr <= #REG_SKEW REG_ID;
      reg_write <= #REG_SKEW 1'b0;
      @(posedge clk_reg);
      reg_req <= #REG_SKEW 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
        @(posedge clk_reg);
        waited++;
      end
      low_before = reg_ack_low;
      #((real'(i) * 0.24 + 0.03) * REG_PERIOD);
      rst_reg_n = 1'b0;
      #0.5;
      rst_reg_n = 1'b1;
      repeat (6) @(posedge clk_reg);
      if (reg_ack_low == low_before)
        fail("reg_ack stayed high through a 0.5 ns register reset pulse");
      reg_req <= #REG_SKEW 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
        @(posedge clk_reg);
        waited++;
      end
      repeat (3) @(posedge clk_reg);
      reg_busy = 1'b0;
      first_access_after(i, "register", 32'h36, 32'h0, 32'h0);
      reg_expect(REG_SEARCH, 32'h7F, 32'h36, "SEARCH kept through a register reset pulse");
    end
    note("0.5 ns register pulses reset the register side");
    junk_on = 1'b0;
  endtask

  // Slots of one block, played after a run's own traffic

  // Play count slots of the case from slot first on as slot numbers
  // number, number + 1 and on, with the settings of that case.
  task automatic play_numbered(input int first, input int count, input int number);
    prepare_slots(first, count);
    for (int s = first; s < first + count; s++)
      renumber(s, (number + s - first) % 16);
    configure(slot_case[first]);
  endtask

  // Wait until a slot has given a number of vectors, and fail after a time.
  task automatic wait_vectors(input int s, input int count, input real limit_us);
    real from;
    from = $realtime;
    while (slot_received[s] < count && $realtime - from < limit_us * 1000.0)
      @(posedge clk_core);
    if (slot_received[s] < count)
      fail($sformatf("slot %0d gave %0d of its %0d vectors in %0.0f us", slot_number[s], slot_received[s], count,
                     limit_us));
  endtask

  // Core reset 0 to 5 core cycles after the header of a load is taken by an
  // idle block, for 5 core cycles. The estimator sends the load again, and
  // its slot must run on it. Each point takes the next slot number, and a
  // core reset returns the block to idle for the next point.
  task automatic reset_after_header(input int first, input int number, input int points);
    int  s;
    int  offset;
    real phase;
    real fall;

    for (int p = 0; p < points; p++) begin
      s = first + p % 8;
      offset = p % 6;
      phase = 0.08 + 0.84 * real'((5 * p) % 11) / 10.0;
      play_numbered(s, 1, number + p);
      cut_slot(s, 4);
      load_open[s] = 1'b1;
      wait (header_taken[s]);

      // reset at the planned offset, the load restarting from its header
      fall = header_time[s] + (real'(offset) + phase) * core_period;
      #(fall - $realtime);
      config_ready = 1'b0;
      load_restart = 1'b1;
      load_rewind = s;
      rst_core_n = 1'b0;
      note($sformatf("core reset %0.2f core cycles after the header of slot %0d", real'(offset) + phase,
                     slot_number[s]));
      #(5.0 * core_period);
      rst_core_n = 1'b1;
      previous_header = -1;
      cut_at_core_reset(s - 1);
      configure(slot_case[s]);

      // the slot's first four subcarriers, with its own marks
      stream_open[s] = 1'b1;
      wait_vectors(s, 4, 20.0);
      check_counters(1, 0, 0, 0, 0, 0, 0);

      // back to idle
      core_reset_low();
      #5.0;
      core_reset_high();
    end
  endtask

  // Core reset once the stream has delivered 10 subcarriers of the second
  // of four slots. The estimator sends that slot's lost load again, which
  // must be discarded, and the next two slots must run on their own loads.
  task automatic reset_in_started_slot(input int first, input int number);
    play_numbered(first, 4, number);
    cut_slot(first + 3, 24);
    for (int s = first; s < first + 4; s++)
      stream_open[s] = 1'b1;
    load_open[first] = 1'b1;
    load_open[first + 1] = 1'b1;
    ready_mode = READY_TOGGLE;

    wait_stream_at(first + 1, 10, 0);
    note($sformatf("core reset with 10 subcarriers of slot %0d delivered", slot_number[first + 1]));
    config_ready = 1'b0;
    load_restart = 1'b1;
    load_rewind = first + 1;
    core_reset_low();
    #20.0;
    core_reset_high();
    configure(slot_case[first]);
    load_open[first + 2] = 1'b1;
    load_open[first + 3] = 1'b1;
    wait_for_drain();
    check_counters(2, 0, 0, 0, 0, 1, 0);
  endtask

  // Core reset while the stream side holds the first beat of a slot for
  // lack of a selection. Only then are the loads of that slot and the next
  // two sent. The held slot is lost, its load is discarded, and the next two
  // slots run on their own loads.
  task automatic reset_with_beat_held(input int first, input int number, input int hold_cycles,
                                      input int pulse_cycles);
    play_numbered(first, 3, number);
    cut_slot(first, 30);
    cut_slot(first + 1, 30);
    slot_outcome[first] = OUT_NONE;
    slot_ended_early[first + 1] = 1'b1;
    for (int s = first; s < first + 3; s++)
      stream_open[s] = 1'b1;
    ready_mode = READY_TOGGLE;

    wait (first_beat_taken[first]);
    repeat (hold_cycles) @(posedge clk_core);
    if (second_beat_taken[first])
      fail($sformatf("stream not held after the first beat of slot %0d with no load sent", slot_number[first]));
    note($sformatf("core reset for %0d core cycles, the first beat of slot %0d held for %0d", pulse_cycles,
                   slot_number[first], hold_cycles));
    core_reset_low();
    repeat (pulse_cycles - 1) @(posedge clk_core);
    core_reset_high();
    configure(slot_case[first]);
    for (int s = first; s < first + 3; s++)
      load_open[s] = 1'b1;
    wait_for_drain();
    check_counters(2, 0, 1, 0, 0, 1, 0);
  endtask

  // A slot cut after 12 s + 1 subcarriers, so that its last subcarrier is
  // the first of symbol s, and the next slot's first beat right behind it.
  // The last packet waits until backlog vectors of the slot are still in
  // the block, and det_tready is then low for stall_cycles from the moment
  // that packet is taken. With backlog at 8, the output stage's eight
  // entries fill, and the last vector waits ahead of the engine while the
  // next slot starts. With reset_after at 0 or more, the stream is held
  // ahead of the next slot instead, and a stream reset that many cycles
  // into the stall ends the cut slot. The next slot runs whole when
  // next_length is 168, else it is cut too.
  task automatic early_end_with_stall(input int first, input int number, input int symbols, input int backlog,
                                      input int stall_cycles, input int reset_after, input int next_length);
    longint from;

    play_numbered(first, 2, number);
    cut_slot(first, 12 * symbols + 1);
    cut_slot(first + 1, next_length);
    slot_outcome[first] = OUT_PREFIX;
    slot_ended_early[first] = 1'b1;
    stream_pause_slot = first;
    stream_pause_vector = slot_sent[first] - 1;
    open_all();
    ready_mode = READY_HIGH;

    // the last packet, once the backlog is down
    while (paused_slot != first)
      @(posedge clk_core);
    while (slot_sent[first] - 1 - slot_received[first] > backlog)
      @(posedge clk_core);
    if (reset_after >= 0) begin
      stream_pause_slot = first + 1;
      stream_pause_vector = 0;
    end else begin
      stream_pause_slot = -1;
    end
    while (!(stream_slot > first || paused_slot == first + 1))
      @(posedge clk_core);
    ready_mode = READY_LOW;
    from = core_cycle;
    note($sformatf("output held for %0d core cycles after the last packet of slot %0d (%0d subcarriers, %0d vectors ahead of it in the block)",
                   stall_cycles, slot_number[first], slot_sent[first], slot_sent[first] - 1 - slot_received[first]));
    if (reset_after >= 0) begin
      while (core_cycle - from < reset_after)
        @(posedge clk_core);
      @(posedge clk_stream);
      #(0.43 * STREAM_PERIOD);
      note($sformatf("stream reset ends slot %0d", slot_number[first]));
      rst_stream_n = 1'b0;
      repeat (3) @(posedge clk_stream);
      #(0.29 * STREAM_PERIOD);
      rst_stream_n = 1'b1;
      stream_pause_slot = -1;
    end
    while (core_cycle - from < stall_cycles)
      @(posedge clk_core);
    ready_mode = READY_HIGH;

    // wait until the next slot has given all it can
    wait_vectors(first + 1, slot_required[first + 1], 40.0);
    while (!(stream_done && load_done))
      @(posedge clk_core);
    note($sformatf("slot %0d gave %0d of its %0d subcarriers sent, slot %0d %0d", slot_number[first],
                   slot_received[first], slot_sent[first], slot_number[first + 1], slot_received[first + 1]));
    check_early_ends();
  endtask

  // Stream resets between two beats of a packet and between two packets,
  // with every beat after a packet's first marked as the first subcarrier
  // of slot number + 1. The cut packet's last beats must be dropped, and the
  // first packet after a reset between packets taken whole.
  task automatic stream_reset_in_packet(input int first, input int number);
    play_numbered(first, 3, number);
    tail_user = {4'(number + 1), 2'b11};
    slot_outcome[first] = OUT_PREFIX;
    slot_ended_early[first] = 1'b1;
    stream_pause_slot = first + 2;
    stream_pause_vector = 0;
    open_all();
    ready_mode = READY_TOGGLE;

    // between beats 7 and 8 of subcarrier 30
    wait_stream_at(first, 30, 7);
    @(posedge clk_stream);
    #(0.43 * STREAM_PERIOD);
    note($sformatf("stream reset inside a packet of slot %0d", slot_number[first]));
    rst_stream_n = 1'b0;
    repeat (6) @(posedge clk_stream);
    #(0.29 * STREAM_PERIOD);
    rst_stream_n = 1'b1;

    // between the last packet of slot number + 1 and the first of number + 2,
    // once the first is done
    while (paused_slot != first + 2)
      @(posedge clk_stream);
    wait_vectors(first + 1, slot_vectors[first + 1], 40.0);
    @(posedge clk_stream);
    #(0.43 * STREAM_PERIOD);
    note($sformatf("stream reset between slots %0d and %0d", slot_number[first + 1], slot_number[first + 2]));
    rst_stream_n = 1'b0;
    repeat (6) @(posedge clk_stream);
    #(0.29 * STREAM_PERIOD);
    rst_stream_n = 1'b1;

    // A beat offered right after the fall could still be taken and lost to
    // the reset, so the next packet waits for the pin to rise.
    stream_pause_slot = -1;
    wait_for_drain();
    tail_user = -1;
    check_counter_rise(3, 0, 1, 0, 0, 0, 0);
  endtask

  // All three pins low together, as at power-on. The first beat after it
  // must start a packet, so the next slot runs from its first subcarrier.
  task automatic power_on_reset(input int first, input int number);
    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1'b1;
    @(posedge clk_core);
    #(0.41 * core_period);
    note("power-on reset, all three pins low");
    config_ready = 1'b0;
    reg_abort = 1'b1;
    rst_core_n = 1'b0;
    rst_stream_n = 1'b0;
    rst_reg_n = 1'b0;
    #61.0;
    @(posedge clk_reg);
    #(0.44 * REG_PERIOD);
    rst_reg_n = 1'b1;
    @(posedge clk_stream);
    #(0.29 * STREAM_PERIOD);
    rst_stream_n = 1'b1;
    @(posedge clk_core);
    #(0.37 * core_period);
    rst_core_n = 1'b1;
    reg_abort = 1'b0;
    reg_busy = 1'b0;
    previous_header = -1;
    cut_at_core_reset(first - 1);
    play_numbered(first, 1, number);
    cut_slot(first, 24);
    open_all();
    wait_for_drain();
    check_counters(1, 0, 0, 0, 0, 0, 0);
  endtask

  // A register read across a 0.5 ns core reset pulse that falls offset_ns
  // after the clk_reg edge that first samples reg_req high. The read must
  // return the whole value from before the reset or from after it.
  task automatic read_across_pulse(input logic [7:0] address, input real offset_ns, input logic [31:0] old_word,
                                   input logic [31:0] new_word, output bit old_value);
    real         sampled;
    longint      fall_ps;
    longint      phase_ps;
    int          waited;
    logic [31:0] value;

    while (reg_busy)
      @(posedge clk_reg);
    reg_busy = 1'b1;
    reg_addr <= #REG_SKEW address;
    reg_write <= #REG_SKEW 1'b0;
    @(posedge clk_reg);
    reg_req <= #REG_SKEW 1'b1;
    @(posedge clk_reg);
    sampled = $realtime;

    // Move a fall within 10 ps of a core edge 20 ps later, because the
    // bench counts the edges after a fall exactly only away from an edge.
    fall_ps = now_ps() + longint'(offset_ns * 1000.0);
    phase_ps = (fall_ps - core_edge_ps) % core_period_ps;
    if (phase_ps < 10 || phase_ps > core_period_ps - 10)
      fall_ps += 20;
    fork
      begin
        #(real'(fall_ps - now_ps()) / 1000.0);
        rst_core_n = 1'b0;
        #0.5;
        rst_core_n = 1'b1;
      end
    join_none

    // the access, which a reset delays
    waited = 1;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(posedge clk_reg);
      waited++;
    end
    value = reg_rdata;
    old_value = value === old_word;
    if (waited >= REG_TIMEOUT)
      fail($sformatf("no reg_ack for a read of register %h with a core reset pulse %0.3f ns into it", address,
                     offset_ns));
    else if (value !== old_word && value !== new_word)
      fail($sformatf("register %h reads %h across a core reset pulse at %0.3f ns, expected %h before it or %h after",
                     address, value, offset_ns, old_word, new_word));
    reg_req <= #REG_SKEW 1'b0;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
    while ($realtime < sampled + offset_ns + 1.0)
      @(posedge clk_reg);
    cut_at_core_reset(play_slots - 1);
    reg_busy = 1'b0;
  endtask

  // VECTORS at 255 read across a core reset pulse, then SEARCH written 0x47
  // and read across a pulse at 29 ps steps from the second clk_reg edge of
  // the access to past its acknowledge. A core reset clears VECTORS, so the
  // sweep reads SEARCH, whose bits all differ from the reset value 0x38.
  localparam logic [31:0] SEARCH_SWEEP = 32'h47;
  localparam real PULSE_FIRST_NS = 5.0;
  localparam real PULSE_LAST_NS = 23.0;
  localparam real PULSE_STEP_NS = 0.029;

  task automatic read_reset_sweep();
    logic [31:0] value;
    bit          old_value;
    int          olds;
    int          points;
    real         turn;

    read_case("one_block");
    if (errors != 0)
      return;
    prepare(2);
    configure(0);
    cut_slot(1, 87);
    open_all();
    ready_mode = READY_HIGH;
    traffic_on = 1'b1;
    wait_for_drain();
    reg_read(REG_VECTORS, value);
    if (value !== 32'd255)
      fail($sformatf("VECTORS reads %0d ahead of the read across a core reset, expected 255", value));
    read_across_pulse(REG_VECTORS, 16.5, 32'd255, 32'd0, old_value);
    note($sformatf("VECTORS read across a core reset pulse at 16.500 ns: %0d", old_value ? 255 : 0));

    olds = 0;
    points = 0;
    turn = -1.0;
    for (int i = 0; PULSE_FIRST_NS + real'(i) * PULSE_STEP_NS <= PULSE_LAST_NS; i++) begin
      real offset;
      offset = PULSE_FIRST_NS + real'(i) * PULSE_STEP_NS;
      reg_write_value(REG_SEARCH, SEARCH_SWEEP);
      read_across_pulse(REG_SEARCH, offset, SEARCH_SWEEP, SEARCH_RESET, old_value);
      points++;
      olds += int'(old_value);
      if (old_value && turn < 0.0)
        turn = offset;
    end
    note($sformatf("SEARCH read across %0d core reset pulses from %0.3f to %0.3f ns: %0d before the reset, %0d after, the first before at %0.3f ns",
                   points, PULSE_FIRST_NS, PULSE_LAST_NS, olds, points - olds, turn));
  endtask

  // run selection
  initial begin : run_control
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    note($sformatf("run %s", test));
    initial_reset();
    case (test)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_stream": run_reset_stream();
      "reset_reg": run_reset_reg();
      "reset_phase": run_reset_phase();
      "backpressure": run_backpressure();
      "selection": run_selection();
      "malformed": run_malformed();
      "registers": run_registers();
      "load_framing": run_load_framing();
      "search": run_search();
      "status": run_status();
      default: fail($sformatf("unknown run %s", test));
    endcase
    if (output_on && errors == 0)
      note($sformatf("%0d vectors received and checked", received_total));
    finish_bench();
  end

endmodule
