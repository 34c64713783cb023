// Sequencer, loader and output stage testbench

`timescale 1ns / 1ps

module control_tb;

  import bsdet_pkg::*;

  localparam int ENGINE_SLOTS = 7;
  localparam int GRAM_JOB_CYCLES = 80;
  localparam int GRAM_WRITE_CYCLES = 8;
  localparam int TRACK_JOB_CYCLES = 40;
  localparam int TRACK_JOBS = 16;
  localparam int ENTRIES = 32;

  // clock, seed and test
  real         period_ns;
  logic        clk;
  logic [31:0] seed;
  string       test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "loads";
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // deterministic chance, independent of process order
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] chance(input logic [31:0] stream, input longint count);
    return mix(mix(seed ^ stream) + 32'(count));
  endfunction

  // failures
  int failures;
  initial failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("control_tb: FAIL at cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL");
      $error("control_tb: stopped after %0d failed checks", failures);
      $finish;
    end
  endtask

  // resets through the project's synchronizer
  logic rst_pin_n;
  logic rst_n;
  logic port_rst_n;

  reset_sync u_reset (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .port_rst_n (port_rst_n),
    .rst_n      (rst_n)
  );

  // configuration
  logic [5:0] blocks_in_use;
  logic       stream_in_reset;

  // records
  logic         record_valid;
  logic         record_ready;
  logic         record_marker;
  logic [383:0] record_beams;
  logic         record_symbol_start;
  logic         record_bad_packet;
  logic [3:0]   record_slot;
  logic [3:0]   record_select_slot;
  logic         record_select_valid;
  logic         record_dropped;

  // loads
  logic [127:0] load_data;
  logic         load_first;
  logic         load_valid;
  logic         load_ready;
  logic         header_valid;
  logic [3:0]   header_slot;
  logic         header_select_ok;
  logic [5:0]   blocks_written;
  logic [5:0]   write_limit;
  logic         header_accept;
  logic         load_consume;
  logic         load_discard;
  logic         select_req;
  logic [63:0]  select_mask;
  logic         select_valid;
  logic [3:0]   select_slot;
  logic         select_ack;
  logic         select_kept;
  logic         write_req;
  logic         write_filter;
  logic [2:0]   write_bank;
  logic [7:0]   write_row;
  logic [255:0] write_data;
  logic         write_grant;

  // lanes, Gram jobs, tracker and engine
  logic         vector_start;
  logic [383:0] vector_beams;
  vec_tag_t     vector_tag;
  logic         lanes_ready;
  logic         lanes_done;
  vec_tag_t     lanes_done_tag;
  logic         gram_job_valid;
  logic [5:0]   gram_job_block;
  logic         gram_job_half;
  logic         gram_job_ready;
  logic         gram_job_done;
  logic         track_job_valid;
  logic [5:0]   track_job_block;
  logic [4:0]   track_job_entry;
  logic         track_job_ready;
  logic         track_job_done;
  logic         track_flush;
  logic         track_idle;
  logic         engine_empty;

  // reorder entries and output
  logic         alloc_ok;
  logic         alloc;
  logic [2:0]   alloc_index;
  logic         result_valid;
  logic [2:0]   result_index;
  vec_tag_t     result_tag;
  logic [31:0]  result_levels;
  logic [31:0]  result_negative;
  logic [191:0] result_magnitude;
  logic [3:0]   result_flips;
  logic         result_local_min;
  logic [63:0]  det_tdata;
  logic         det_tvalid;
  logic         det_tlast;
  logic         det_tuser;
  logic         det_tready;

  // events
  logic status_running;
  logic status_load_pending;
  logic event_slot;
  logic event_dropped;
  logic event_aborted;
  logic event_bad_packet;
  logic event_framing;
  logic event_lane_stall;
  logic event_bad_mask;
  logic event_bad_load;
  logic event_vector;

  sched u_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .blocks_in_use       (blocks_in_use),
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
    .header_valid        (header_valid),
    .header_slot         (header_slot),
    .header_select_ok    (header_select_ok),
    .blocks_written      (blocks_written),
    .write_limit         (write_limit),
    .header_accept       (header_accept),
    .load_consume        (load_consume),
    .load_discard        (load_discard),
    .select_ack          (select_ack),
    .select_kept         (select_kept),
    .vector_start        (vector_start),
    .vector_beams        (vector_beams),
    .vector_tag          (vector_tag),
    .lanes_ready         (lanes_ready),
    .lanes_done          (lanes_done),
    .lanes_done_tag      (lanes_done_tag),
    .gram_job_valid      (gram_job_valid),
    .gram_job_block      (gram_job_block),
    .gram_job_half       (gram_job_half),
    .gram_job_ready      (gram_job_ready),
    .gram_job_done       (gram_job_done),
    .track_job_valid     (track_job_valid),
    .track_job_block     (track_job_block),
    .track_job_entry     (track_job_entry),
    .track_job_ready     (track_job_ready),
    .track_job_done      (track_job_done),
    .track_flush         (track_flush),
    .track_idle          (track_idle),
    .engine_empty        (engine_empty),
    .stream_in_reset     (stream_in_reset),
    .status_running      (status_running),
    .status_load_pending (status_load_pending),
    .event_slot          (event_slot),
    .event_dropped       (event_dropped),
    .event_aborted       (event_aborted),
    .event_bad_packet    (event_bad_packet),
    .event_framing       (event_framing),
    .event_lane_stall    (event_lane_stall)
  );

  loader u_loader (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .blocks_in_use    (blocks_in_use),
    .load_data        (load_data),
    .load_first       (load_first),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .header_valid     (header_valid),
    .header_slot      (header_slot),
    .header_select_ok (header_select_ok),
    .blocks_written   (blocks_written),
    .write_limit      (write_limit),
    .header_accept    (header_accept),
    .load_consume     (load_consume),
    .load_discard     (load_discard),
    .select_req       (select_req),
    .select_mask      (select_mask),
    .select_valid     (select_valid),
    .select_slot      (select_slot),
    .select_ack       (select_ack),
    .write_req        (write_req),
    .write_filter     (write_filter),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .event_bad_mask   (event_bad_mask),
    .event_bad_load   (event_bad_load)
  );

  detout u_detout (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (1'b0),
    .alloc_ok         (alloc_ok),
    .alloc            (alloc),
    .alloc_index      (alloc_index),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_tag       (result_tag),
    .result_levels    (result_levels),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude),
    .result_flips     (result_flips),
    .result_local_min (result_local_min),
    .det_tdata        (det_tdata),
    .det_tvalid       (det_tvalid),
    .det_tlast        (det_tlast),
    .det_tuser        (det_tuser),
    .det_tready       (det_tready),
    .event_vector     (event_vector)
  );

  // traffic descriptions

  typedef struct {
    logic         marker;
    logic [3:0]   slot;
    logic [3:0]   select_slot;
    logic         select_valid;
    logic         dropped;
    logic         symbol_start;
    logic         bad_packet;
    logic [383:0] beams;
  } record_t;

  localparam int WORD_HEADER = 0;
  localparam int WORD_DATA = 1;
  localparam int WORD_STRAY = 2;

  typedef struct {
    logic [127:0] data;
    logic         first;
    int           kind;
  } word_t;

  typedef struct packed {
    vec_tag_t    tag;
    logic [15:0] seq;
  } vector_t;

  record_t record_queue [$];
  word_t   load_queue [$];
  int      record_gap_max;
  int      load_gap_pct;
  int      ready_pct;
  int      grant_pct;
  int      engine_latency_min;
  int      engine_latency_max;
  logic    load_gate;

  // load contents by load id
  int      load_slot [int];
  int      next_load_id;
  int      next_seq;

  // subcarrier beams carry their own position
  function automatic logic [383:0] make_beams(input int seq, input int slot, input int symbol, input int block, input int subc);
    logic [383:0] beams;
    for (int i = 0; i < 12; i++)
      beams[32 * i +: 32] = mix(32'(seq) * 32'd13 + 32'(i));
    beams[15:0] = 16'(seq);
    beams[19:16] = 4'(slot);
    beams[23:20] = 4'(symbol);
    beams[29:24] = 6'(block);
    beams[33:30] = 4'(subc);
    return beams;
  endfunction

  // ingest stand-in: one staged record, refilled after a short gap

  record_t staged;
  int      record_gap;

  assign record_marker = staged.marker;
  assign record_slot = staged.slot;
  assign record_select_slot = staged.select_slot;
  assign record_select_valid = staged.select_valid;
  assign record_dropped = staged.dropped;
  assign record_symbol_start = staged.symbol_start;
  assign record_bad_packet = staged.bad_packet;
  assign record_beams = staged.beams;

  always @(posedge clk) begin
    if (!rst_n || stream_in_reset) begin
      record_valid <= 1'b0;
      record_gap <= 0;
    end else if (record_valid && record_ready) begin
      record_valid <= 1'b0;
      record_gap <= (record_gap_max == 0) ? 0 : int'(chance(1, cycle) % (record_gap_max + 1));
    end else if (!record_valid) begin
      if (record_gap > 0) begin
        record_gap <= record_gap - 1;
      end else if (record_queue.size() > 0) begin
        staged <= record_queue.pop_front();
        record_valid <= 1'b1;
      end
    end
  end

  // estimator stand-in on the load port

  int load_kind;

  always @(posedge clk) begin
    if (!load_valid || load_ready) begin
      if (load_queue.size() > 0 && load_gate && (chance(2, cycle) % 100 >= 32'(load_gap_pct))) begin
        word_t word;
        word = load_queue.pop_front();
        load_valid <= 1'b1;
        load_data <= word.data;
        load_first <= word.first;
        load_kind <= word.kind;
      end else begin
        load_valid <= 1'b0;
      end
    end
  end

  // A header passes the port only once every earlier load has been consumed
  // or discarded, and a data word only while its block is below the limit.
  int  headers_taken;
  int  loads_ended;
  bit  load_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      headers_taken <= 0;
      loads_ended <= 0;
      load_open <= 1'b0;
    end else begin
      if (load_consume || load_discard)
        loads_ended <= loads_ended + 1;
      if (load_discard)
        load_open <= 1'b0;
      if (load_valid && load_ready && load_kind == WORD_HEADER) begin
        if (headers_taken != loads_ended + int'(load_consume || load_discard))
          fail($sformatf("header of slot %0d taken at the port while an earlier load is pending", load_data[67:64]));
        headers_taken <= headers_taken + 1;
        load_open <= 1'b1;
      end
      if (load_valid && load_ready && load_kind == WORD_DATA && load_open && !load_discard && load_data[13:8] >= write_limit)
        fail($sformatf("word of block %0d taken at the port at limit %0d", load_data[13:8], write_limit));
    end
  end

  // stream side of the selection offer

  // The stream side refuses an offer for refused_slot as stale.
  int refused_slot;
  int offers_refused;

  always @(posedge clk) begin
    if (stream_in_reset) begin
      select_ack <= 1'b0;
      select_kept <= 1'b1;
    end else if (select_req && !select_ack && chance(3, cycle) % 4 == 0) begin
      select_ack <= 1'b1;
      select_kept <= int'(select_slot) != refused_slot;
      if (int'(select_slot) == refused_slot)
        offers_refused++;
    end else if (!select_req && select_ack && chance(3, cycle) % 4 == 0) begin
      select_ack <= 1'b0;
    end
    if (rst_n && select_req && (!header_valid || select_slot != header_slot || select_valid != header_select_ok))
      fail("selection offer does not match the pending header");
  end

  // channel store stand-in: load port and the contents of every row

  int chan_load [3][256];
  int filt_load [5][64];
  int chan_version [36];

  assign write_grant = write_req && (chance(4, cycle) % 100 < 32'(grant_pct));

  always @(posedge clk) begin
    if (rst_n && write_req && write_grant) begin
      int id;
      int block;
      int word;
      int row;
      id = int'(write_data[7:0]);
      block = int'(write_data[13:8]);
      word = int'(write_data[19:14]);
      if (write_data[135:128] != write_data[7:0] || write_data[141:136] != write_data[13:8] || int'(write_data[147:142]) != word + 1 || word % 2 != 0)
        fail($sformatf("load row assembled from the wrong words: %h", write_data[147:0]));
      row = word / 2;
      if (row < BEAMS) begin
        if (write_filter || int'(write_bank) != block % 3 || int'(write_row) != 16 * (block / 3) + row)
          fail($sformatf("channel row %0d of block %0d written to bank %0d row %0d filter %0b", row, block, write_bank, write_row, write_filter));
        chan_load[block % 3][16 * (block / 3) + row] = id;
        if (row == 0)
          chan_version[block] = 0;
      end else begin
        if (!write_filter || int'(write_bank) != block % 5 || int'(write_row) != 8 * (block / 5) + row - BEAMS)
          fail($sformatf("filter row %0d of block %0d written to bank %0d row %0d filter %0b", row - BEAMS, block, write_bank, write_row, write_filter));
        filt_load[block % 5][8 * (block / 5) + row - BEAMS] = id;
      end
      if (block >= int'(write_limit))
        fail($sformatf("block %0d written at limit %0d", block, write_limit));
    end
  end

  // the channel and filter of a block as one load id, or -1 if mixed
  function automatic int block_load(input int block);
    int id;
    id = chan_load[block % 3][16 * (block / 3)];
    for (int r = 0; r < BEAMS; r++)
      if (chan_load[block % 3][16 * (block / 3) + r] != id)
        return -1;
    for (int j = 0; j < LAYERS; j++)
      if (filt_load[block % 5][8 * (block / 5) + j] != id)
        return -1;
    return id;
  endfunction

  function automatic int channel_load(input int block);
    int id;
    id = chan_load[block % 3][16 * (block / 3)];
    for (int r = 0; r < BEAMS; r++)
      if (chan_load[block % 3][16 * (block / 3) + r] != id)
        return -1;
    return id;
  endfunction

  // lanes stand-in: 28-cycle frames and one Gram job at a time

  int      gram_load [36][2];
  int      gram_version [36][2];

  logic    frame_busy;
  int      frame_cycle;
  vector_t frame_vector;
  int      frame_load;
  logic    frame_waiting;
  logic    lane_out_valid;
  vector_t lane_out;
  logic    engine_take;

  logic    gram_running;
  int      gram_left;
  int      gram_block;
  int      gram_half;
  int      gram_snapshot_load;
  int      gram_snapshot_version;
  logic    gram_cycle;

  int      track_running_block;
  logic    track_running;

  assign lanes_ready = !frame_busy && !frame_waiting;
  assign gram_job_ready = !gram_running;
  assign gram_cycle = frame_busy ? (frame_cycle >= 16 && frame_cycle <= 19) : !vector_start;

  // every check on the data that a vector sees
  task automatic check_vector_data(input vec_tag_t tag, input int id, input string where);
    int block;
    int half;
    block = int'(tag.block);
    half = int'(tag.half);
    if (id < 0 || !load_slot.exists(id) || load_slot[id] != int'(tag.slot))
      fail($sformatf("%s: block %0d of slot %0d holds load %0d", where, block, tag.slot, id));
    if (chan_version[block] != int'(tag.symbol))
      fail($sformatf("%s: block %0d symbol %0d sees %0d tracker updates", where, block, tag.symbol, chan_version[block]));
    if (gram_load[block][half] != id || gram_version[block][half] != (half == 1 ? SYMBOLS / 2 : 0))
      fail($sformatf("%s: Gram buffer %0d of block %0d from load %0d after %0d updates, vector of load %0d", where, half, block, gram_load[block][half], gram_version[block][half], id));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      frame_waiting <= 1'b0;
      lane_out_valid <= 1'b0;
      lanes_done <= 1'b0;
      frame_cycle <= 0;
    end else begin
      lanes_done <= frame_busy && frame_cycle == FRAME_CYCLES - 2;
      lanes_done_tag <= frame_vector.tag;
      if (engine_take)
        lane_out_valid <= 1'b0;
      if (vector_start) begin
        vec_tag_t tag;
        int id;
        tag = vector_tag;
        id = block_load(int'(tag.block));
        frame_busy <= 1'b1;
        frame_cycle <= 1;
        frame_vector <= '{tag: tag, seq: vector_beams[15:0]};
        frame_load <= id;
        check_vector_data(tag, id, "vector start");
        if (track_running && track_running_block == int'(tag.block))
          fail($sformatf("vector of block %0d starts while the tracker updates it", tag.block));
      end else if (frame_busy) begin
        if (frame_cycle == FRAME_CYCLES - 1) begin
          frame_busy <= 1'b0;
          frame_cycle <= 0;
          if (block_load(int'(frame_vector.tag.block)) != frame_load || chan_version[frame_vector.tag.block] != int'(frame_vector.tag.symbol))
            fail($sformatf("block %0d changed under a vector of symbol %0d", frame_vector.tag.block, frame_vector.tag.symbol));
          if (!lane_out_valid || engine_take) begin
            lane_out <= frame_vector;
            lane_out_valid <= 1'b1;
          end else begin
            frame_waiting <= 1'b1;
          end
        end else begin
          frame_cycle <= frame_cycle + 1;
        end
      end else if (frame_waiting && engine_take) begin
        frame_waiting <= 1'b0;
        lane_out <= frame_vector;
        lane_out_valid <= 1'b1;
      end
    end
  end

  // Gram jobs read the channel of their block and write one buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      gram_running <= 1'b0;
      gram_job_done <= 1'b0;
    end else begin
      gram_job_done <= 1'b0;
      if (gram_job_valid && gram_job_ready) begin
        gram_running <= 1'b1;
        gram_left <= GRAM_JOB_CYCLES + GRAM_WRITE_CYCLES;
        gram_block <= int'(gram_job_block);
        gram_half <= int'(gram_job_half);
        gram_snapshot_load <= channel_load(int'(gram_job_block));
        gram_snapshot_version <= chan_version[gram_job_block];
      end else if (gram_running) begin
        if (gram_left > GRAM_WRITE_CYCLES && gram_cycle)
          gram_left <= gram_left - 1;
        else if (gram_left <= GRAM_WRITE_CYCLES && gram_left > 0)
          gram_left <= gram_left - 1;
        else if (gram_left == 0) begin
          gram_running <= 1'b0;
          gram_job_done <= 1'b1;
          if (channel_load(gram_block) != gram_snapshot_load || chan_version[gram_block] != gram_snapshot_version)
            fail($sformatf("channel of block %0d changed under its Gram job", gram_block));
          if (gram_snapshot_load < 0)
            fail($sformatf("Gram job of block %0d read a half-written channel", gram_block));
          if (vector_uses(gram_block, gram_half))
            fail($sformatf("Gram buffer %0d of block %0d rewritten under a vector in flight", gram_half, gram_block));
          gram_load[gram_block][gram_half] = gram_snapshot_load;
          gram_version[gram_block][gram_half] = gram_snapshot_version;
        end
      end
    end
  end

  // engine stand-in: seven vectors, out of order

  logic    engine_busy [ENGINE_SLOTS];
  vector_t engine_vector [ENGINE_SLOTS];
  logic [2:0] engine_index [ENGINE_SLOTS];
  longint  engine_due [ENGINE_SLOTS];
  int      engine_count;
  logic    decision_valid;
  logic [4:0] decision_entry;

  assign engine_take = lane_out_valid && alloc_ok && engine_count < ENGINE_SLOTS;
  assign alloc = engine_take;
  assign engine_empty = engine_count == 0 && !lane_out_valid;

  function automatic logic [31:0] result_part(input logic [15:0] seq, input int part);
    return mix({seq, 16'(part)} ^ 32'h5bd1e995);
  endfunction

  function automatic logic vector_uses(input int block, input int half);
    if ((frame_busy || frame_waiting) && int'(frame_vector.tag.block) == block && int'(frame_vector.tag.half) == half)
      return 1'b1;
    if (lane_out_valid && int'(lane_out.tag.block) == block && int'(lane_out.tag.half) == half)
      return 1'b1;
    for (int i = 0; i < ENGINE_SLOTS; i++)
      if (engine_busy[i] && int'(engine_vector[i].tag.block) == block && int'(engine_vector[i].tag.half) == half)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENGINE_SLOTS; i++)
        engine_busy[i] <= 1'b0;
      engine_count <= 0;
      result_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      int leaving;
      int free_slot;
      leaving = -1;
      free_slot = -1;
      for (int i = 0; i < ENGINE_SLOTS; i++) begin
        if (engine_busy[i] && engine_due[i] <= cycle && (leaving < 0 || engine_due[i] < engine_due[leaving]))
          leaving = i;
        if (!engine_busy[i] && free_slot < 0)
          free_slot = i;
      end
      result_valid <= 1'b0;
      decision_valid <= 1'b0;
      if (leaving >= 0) begin
        logic [15:0] seq;
        seq = engine_vector[leaving].seq;
        engine_busy[leaving] <= 1'b0;
        result_valid <= 1'b1;
        result_index <= engine_index[leaving];
        result_tag <= engine_vector[leaving].tag;
        result_levels <= result_part(seq, 0);
        result_negative <= result_part(seq, 1);
        for (int p = 0; p < 6; p++)
          result_magnitude[32 * p +: 32] <= result_part(seq, 2 + p);
        result_flips <= 4'(result_part(seq, 8) % 9);
        result_local_min <= result_part(seq, 9) % 2 == 1;
        decision_valid <= engine_vector[leaving].tag.tracked;
        decision_entry <= engine_vector[leaving].tag.entry;
      end
      if (engine_take) begin
        if (leaving >= 0 && free_slot < 0)
          free_slot = leaving;
        engine_busy[free_slot] <= 1'b1;
        engine_vector[free_slot] <= lane_out;
        engine_index[free_slot] <= alloc_index;
        engine_due[free_slot] <= cycle + engine_latency_min + longint'(chance(5, cycle) % (engine_latency_max - engine_latency_min + 1));
      end
      engine_count <= engine_count + (engine_take ? 1 : 0) - (leaving >= 0 ? 1 : 0);
    end
  end

  // tracker stand-in: 32 entries, up to 16 jobs

  logic     entry_captured [ENTRIES];
  logic     entry_decided [ENTRIES];
  vec_tag_t entry_tag [ENTRIES];
  int       job_blocks [$];
  int       job_entries [$];
  int       track_left;

  assign track_job_ready = job_blocks.size() < TRACK_JOBS;
  assign track_idle = job_blocks.size() == 0 && !track_running;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_captured[i] <= 1'b0;
        entry_decided[i] <= 1'b0;
      end
      job_blocks.delete();
      job_entries.delete();
      track_running <= 1'b0;
      track_job_done <= 1'b0;
    end else begin
      track_job_done <= 1'b0;

      if (vector_start && vector_tag.tracked) begin
        if (entry_captured[vector_tag.entry])
          fail($sformatf("tracker entry %0d allocated twice", vector_tag.entry));
        entry_captured[vector_tag.entry] <= 1'b1;
        entry_tag[vector_tag.entry] <= vector_tag;
      end

      if (decision_valid) begin
        if (!entry_captured[decision_entry])
          fail($sformatf("decision for empty tracker entry %0d", decision_entry));
        entry_decided[decision_entry] <= 1'b1;
      end

      if (track_job_valid && track_job_ready) begin
        job_blocks.push_back(int'(track_job_block));
        job_entries.push_back(int'(track_job_entry));
      end

      if (track_running) begin
        if (track_left > 0) begin
          track_left <= track_left - 1;
        end else begin
          int entry;
          entry = job_entries[0];
          track_running <= 1'b0;
          track_job_done <= 1'b1;
          chan_version[track_running_block] = chan_version[track_running_block] + 1;
          entry_captured[entry] <= 1'b0;
          entry_captured[entry + 1] <= 1'b0;
          entry_decided[entry] <= 1'b0;
          entry_decided[entry + 1] <= 1'b0;
          void'(job_blocks.pop_front());
          void'(job_entries.pop_front());
        end
      end else if (job_blocks.size() > 0 && entry_decided[job_entries[0]] && entry_decided[job_entries[0] + 1]) begin
        int entry;
        int block;
        vec_tag_t first;
        vec_tag_t second;
        entry = job_entries[0];
        block = job_blocks[0];
        first = entry_tag[entry];
        second = entry_tag[entry + 1];
        if (entry % 2 != 0 || int'(first.block) != block || int'(second.block) != block || first.symbol != second.symbol
            || int'(first.subc) != int'(first.symbol) % 6 || int'(second.subc) != int'(first.symbol) % 6 + 6)
          fail($sformatf("tracker job of block %0d on entries %0d and %0d holds the wrong subcarriers", block, entry, entry + 1));
        if (frame_busy && int'(frame_vector.tag.block) == block)
          fail($sformatf("tracker job of block %0d starts under a vector of that block", block));
        track_running <= 1'b1;
        track_running_block <= block;
        track_left <= TRACK_JOB_CYCLES;
      end

      if (track_flush) begin
        if (!track_idle || !engine_empty)
          fail("tracker flushed while busy");
        for (int i = 0; i < ENTRIES; i++) begin
          entry_captured[i] <= 1'b0;
          entry_decided[i] <= 1'b0;
        end
      end
    end
  end

  // output checker

  vector_t expected [$];
  logic [255:0] beats;
  int beat_count;
  logic beat_user;

  function automatic logic [255:0] expected_word(input vector_t vector);
    logic [255:0] word;
    logic [31:0] levels;
    logic [31:0] negative;
    logic [191:0] magnitude;
    levels = result_part(vector.seq, 0);
    negative = result_part(vector.seq, 1);
    for (int p = 0; p < 6; p++)
      magnitude[32 * p +: 32] = result_part(vector.seq, 2 + p);
    word = '0;
    word[8:0] = 9'(12 * int'(vector.tag.block) + int'(vector.tag.subc));
    word[12:9] = vector.tag.symbol;
    word[16:13] = vector.tag.slot;
    word[20:17] = 4'(result_part(vector.seq, 8) % 9);
    word[21] = result_part(vector.seq, 9) % 2 == 1;
    for (int l = 0; l < LAYERS; l++) begin
      for (int b = 0; b < 4; b++)
        word[32 + 28 * l + b] = levels[4 * l + b] ^ negative[4 * l + b];
      for (int b = 0; b < 4; b++)
        word[36 + 28 * l + 6 * b +: 6] = magnitude[6 * (4 * l + b) +: 6];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ready_pct >= 100)
      det_tready <= 1'b1;
    else
      det_tready <= chance(6, cycle) % 100 < 32'(ready_pct);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 0;
    end else if (det_tvalid && det_tready) begin
      beats[64 * beat_count +: 64] = det_tdata;
      if (beat_count == 0)
        beat_user = det_tuser;
      else if (det_tuser != beat_user)
        fail("det_tuser changes within a vector");
      if (det_tlast != (beat_count == 3))
        fail($sformatf("det_tlast on beat %0d", beat_count));
      if (beat_count == 3) begin
        beat_count <= 0;
        if (expected.size() == 0) begin
          fail("vector sent that never started");
        end else begin
          vector_t vector;
          vector = expected.pop_front();
          if (beats != expected_word(vector))
            fail($sformatf("vector word %h, expected %h", beats, expected_word(vector)));
          if (beat_user != (vector.tag.symbol == 0 && vector.tag.block == 0 && vector.tag.subc == 0))
            fail("det_tuser wrong");
        end
      end else begin
        beat_count <= beat_count + 1;
      end
    end
  end

  // vector starts, counters and port checks

  int     starts_of_slot [16] = '{default: 0};
  longint last_start = -1;
  longint start_gap_min;
  longint start_gap_max;
  logic   measure_gaps;
  logic   expected_gen;
  int     count_slots;
  int     count_dropped;
  int     count_aborted;
  int     count_bad_packets;
  int     count_framing;
  int     count_stalls;
  int     count_bad_masks;
  int     count_bad_loads;
  int     count_vectors;
  longint progress = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_slots <= 0;
      count_dropped <= 0;
      count_aborted <= 0;
      count_bad_packets <= 0;
      count_framing <= 0;
      count_stalls <= 0;
      count_bad_masks <= 0;
      count_bad_loads <= 0;
      count_vectors <= 0;
      expected_gen <= 1'b0;
      expected.delete();
    end else begin
      count_slots <= count_slots + int'(event_slot);
      count_dropped <= count_dropped + int'(event_dropped);
      count_aborted <= count_aborted + int'(event_aborted);
      count_bad_packets <= count_bad_packets + int'(event_bad_packet);
      count_framing <= count_framing + int'(event_framing);
      count_stalls <= count_stalls + int'(event_lane_stall);
      count_bad_masks <= count_bad_masks + int'(event_bad_mask);
      count_bad_loads <= count_bad_loads + int'(event_bad_load);
      count_vectors <= count_vectors + int'(event_vector);
      if (event_slot)
        expected_gen <= ~expected_gen;

      if (vector_start) begin
        logic [383:0] beams;
        beams = vector_beams;
        if (vector_tag.slot != beams[19:16] || vector_tag.symbol != beams[23:20] || vector_tag.block != beams[29:24] || vector_tag.subc != beams[33:30])
          fail($sformatf("subcarrier of slot %0d symbol %0d block %0d at %0d started as slot %0d symbol %0d block %0d at %0d",
                         beams[19:16], beams[23:20], beams[29:24], beams[33:30], vector_tag.slot, vector_tag.symbol, vector_tag.block, vector_tag.subc));
        if (vector_tag.gen != (event_slot ? ~expected_gen : expected_gen))
          fail("slot generation not toggled once per slot");
        if (vector_tag.half != (vector_tag.symbol >= SYMBOLS / 2))
          fail("Gram buffer does not follow the symbol");
        if (vector_tag.tracked != (vector_tag.symbol <= SYMBOLS - 2 && (int'(vector_tag.subc) == int'(vector_tag.symbol) % 6 || int'(vector_tag.subc) == int'(vector_tag.symbol) % 6 + 6)))
          fail("tracked flag wrong");
        expected.push_back('{tag: vector_tag, seq: beams[15:0]});
        starts_of_slot[vector_tag.slot] <= starts_of_slot[vector_tag.slot] + 1;
        if (measure_gaps && last_start >= 0) begin
          if (cycle - last_start < start_gap_min)
            start_gap_min <= cycle - last_start;
          if (cycle - last_start > start_gap_max)
            start_gap_max <= cycle - last_start;
        end
        last_start <= cycle;
      end

      if (vector_start || (det_tvalid && det_tready))
        progress <= progress + 1;
    end
  end

  // no transfer while the logic behind a port is in reset
  always @(posedge clk) begin
    if (!rst_n && (load_ready || det_tvalid))
      fail("handshake active while the core is in reset");
  end

  // no control output is unknown out of reset, which only a four-state simulator sees
  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({record_ready, vector_start, load_consume, load_discard, header_accept, write_limit,
                                      gram_job_valid, track_job_valid, track_flush, status_running, status_load_pending,
                                      event_slot, event_dropped, event_aborted, event_bad_packet, event_framing, event_lane_stall,
                                      load_ready, header_valid, select_req, write_req, blocks_written, event_bad_mask, event_bad_load,
                                      alloc_ok, alloc_index, det_tvalid, det_tlast, det_tuser, event_vector}))
      fail("control output unknown out of reset");
  end

  // scenario tasks

  function automatic logic [63:0] make_mask(input int ones, input int salt);
    logic [63:0] mask;
    int placed;
    int position;
    mask = '0;
    placed = 0;
    position = int'(mix(32'(salt)) % 64);
    while (placed < ones) begin
      if (!mask[position]) begin
        mask[position] = 1'b1;
        placed++;
      end
      position = (position + 1 + int'(mix(32'(salt + placed)) % 7)) % 64;
    end
    return mask;
  endfunction

  task automatic push_load(input int slot, input int ones, input int blocks, output int id);
    word_t word;
    id = next_load_id;
    next_load_id = (next_load_id + 1) % 256;
    load_slot[id] = slot;
    word.first = 1'b1;
    word.kind = WORD_HEADER;
    word.data = {mix(32'(id)), mix(32'(id + 1)), 28'(mix(32'(id + 2))), 4'(slot), make_mask(ones, id)};
    load_queue.push_back(word);
    for (int b = 0; b < blocks; b++) begin
      for (int w = 0; w < 48; w++) begin
        word.first = 1'b0;
        word.kind = WORD_DATA;
        word.data = {mix(32'(id * 4096 + b * 64 + w)), mix(32'(w)), mix(32'(b)), 12'(w), 6'(w), 6'(b), 8'(id)};
        load_queue.push_back(word);
      end
    end
  endtask

  task automatic push_marker(input int slot, input int select_slot, input logic select_ok, input logic dropped);
    record_t record;
    record.marker = 1'b1;
    record.slot = 4'(slot);
    record.select_slot = 4'(select_slot);
    record.select_valid = select_ok;
    record.dropped = dropped;
    record.symbol_start = 1'b0;
    record.bad_packet = 1'b0;
    record.beams = '0;
    record_queue.push_back(record);
  endtask

  task automatic push_subcarrier(input int slot, input int index, input int blocks, input logic mark, input logic bad);
    record_t record;
    int symbol;
    int block;
    int subc;
    symbol = index / (SUBCARRIERS * blocks);
    block = (index / SUBCARRIERS) % blocks;
    subc = index % SUBCARRIERS;
    record.marker = 1'b0;
    record.slot = 4'(slot);
    record.select_slot = 4'(slot);
    record.select_valid = 1'b1;
    record.dropped = 1'b0;
    record.symbol_start = mark;
    record.bad_packet = bad;
    record.beams = make_beams(next_seq, slot, symbol, block, subc);
    next_seq = (next_seq + 1) % 65536;
    record_queue.push_back(record);
  endtask

  task automatic push_slot(input int slot, input int blocks, input int count);
    push_marker(slot, slot, 1'b1, 1'b0);
    for (int i = 0; i < count; i++)
      push_subcarrier(slot, i, blocks, (i / SUBCARRIERS) % blocks == 0 && i % SUBCARRIERS == 0, 1'b0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // wait until everything sent has drained, or fail on a stall
  task automatic wait_drained(input string what);
    longint seen;
    longint quiet;
    seen = progress;
    quiet = 0;
    while (record_queue.size() != 0 || record_valid || !lanes_ready || !engine_empty || expected.size() != 0 || !track_idle) begin
      @(negedge clk);
      quiet = (progress == seen) ? quiet + 1 : 0;
      seen = progress;
      if (quiet > 60000) begin
        fail($sformatf("%s: no progress for 60000 cycles (records %0d, expected %0d, lanes %0b, engine %0b)",
                       what, record_queue.size(), expected.size(), lanes_ready, engine_empty));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_until_written(input int blocks, input int limit, input string what);
    int waited;
    waited = 0;
    while (!(header_valid && blocks_written == 6'(blocks))) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: load not written within %0d cycles (%0d blocks)", what, limit, blocks_written));
        return;
      end
    end
  endtask

  task automatic wait_header(input int slot, input int limit, input string what);
    int waited;
    waited = 0;
    while (!(header_valid && header_slot == 4'(slot))) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: header not pending within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic expect_count(input string name, input int seen, input int wanted);
    if (seen != wanted)
      fail($sformatf("%s counted %0d, expected %0d", name, seen, wanted));
    else
      $display("control_tb: %s = %0d", name, seen);
  endtask

  task automatic expect_starts(input int slot, input int wanted);
    if (starts_of_slot[slot] != wanted)
      fail($sformatf("slot %0d started %0d vectors, expected %0d", slot, starts_of_slot[slot], wanted));
  endtask

  task automatic core_reset();
    rst_pin_n = 1'b0;
    wait_cycles(3);
    rst_pin_n = 1'b1;
    while (rst_n)
      @(negedge clk);
  endtask

  // scenarios

  // two slots of every block of the slice back to back, one vector every frame
  task automatic test_fullrate();
    int id;
    int blocks;
    int stalls;
    blocks = BLOCKS;
    blocks_in_use = 6'(blocks);
    ready_pct = 100;
    record_gap_max = 0;
    load_gap_pct = 0;
    push_load(1, 16, blocks, id);
    wait_until_written(blocks, 20000, "first load");
    wait_cycles(4000);
    $display("control_tb: first load written, slot 1 starts");
    push_load(2, 16, blocks, id);
    measure_gaps = 1'b1;
    push_slot(1, blocks, SYMBOLS * SUBCARRIERS * blocks);
    push_slot(2, blocks, SYMBOLS * SUBCARRIERS * blocks);
    while (starts_of_slot[1] == 0)
      @(negedge clk);
    stalls = count_stalls;
    wait_drained("full rate");
    expect_starts(1, SYMBOLS * SUBCARRIERS * blocks);
    expect_starts(2, SYMBOLS * SUBCARRIERS * blocks);
    expect_count("SLOTS", count_slots, 2);
    expect_count("VECTORS", count_vectors, 2 * SYMBOLS * SUBCARRIERS * blocks);
    if (start_gap_min != FRAME_CYCLES || start_gap_max != FRAME_CYCLES)
      fail($sformatf("vector starts %0d to %0d cycles apart, expected exactly %0d", start_gap_min, start_gap_max, FRAME_CYCLES));
    $display("control_tb: vector starts %0d to %0d cycles apart over two slots", start_gap_min, start_gap_max);
    expect_count("LANE_STALLS after the first start", count_stalls - stalls, 0);
  endtask

  // late, stale, newer and refused loads at two blocks, with a stalled output
  task automatic test_loads();
    int id;
    int blocks;
    int slot_vectors;
    blocks = 2;
    slot_vectors = SYMBOLS * SUBCARRIERS * blocks;
    blocks_in_use = 6'(blocks);
    ready_pct = 40;

    $display("control_tb: slot 3 with its load ahead");
    push_load(3, 16, blocks, id);
    push_slot(3, blocks, slot_vectors);
    wait_drained("slot 3");

    $display("control_tb: slot 4 with a late load");
    push_slot(4, blocks, slot_vectors);
    wait_cycles(3000);
    if (status_running || !record_valid || !record_marker)
      fail("slot 4 did not wait for its load");
    push_load(4, 16, blocks, id);
    wait_drained("slot 4");

    $display("control_tb: stale load for slot 2 ahead of slot 5");
    push_load(2, 16, blocks, id);
    push_load(5, 16, blocks, id);
    push_slot(5, blocks, slot_vectors);
    wait_drained("slot 5");

    $display("control_tb: load for slot 7 arrives before slot 6");
    push_load(7, 16, blocks, id);
    push_marker(6, 7, 1'b1, 1'b1);
    push_slot(7, blocks, slot_vectors);
    wait_drained("slot 7");

    $display("control_tb: slot 8 kept by the stream side but not by its load");
    push_load(9, 16, blocks, id);
    push_slot(8, blocks, 40);
    push_slot(9, blocks, slot_vectors);
    wait_drained("slot 9");

    $display("control_tb: refused mask for slot 10");
    push_load(10, 15, blocks, id);
    push_marker(10, 10, 1'b0, 1'b1);
    wait_cycles(200);
    push_load(11, 16, blocks, id);
    push_slot(11, blocks, slot_vectors);
    wait_drained("slot 11");

    $display("control_tb: load for slot 12 refused by the stream side as stale");
    refused_slot = 12;
    push_load(12, 16, blocks, id);
    push_load(13, 16, blocks, id);
    wait_header(13, 4000, "load 13 behind the refused load of slot 12");
    push_slot(13, blocks, slot_vectors);
    wait_drained("slot 13");
    refused_slot = -1;

    $display("control_tb: load for slot 13 sent again after its slot");
    push_load(13, 16, blocks, id);
    push_load(14, 16, blocks, id);
    wait_header(14, 4000, "load 14 behind the second load of slot 13");
    push_slot(14, blocks, slot_vectors);
    wait_drained("slot 14");

    $display("control_tb: load for slot 0 waits at the port behind the pending load of slot 15");
    push_load(15, 16, blocks, id);
    push_load(0, 16, blocks, id);
    wait_cycles(3000);
    if (!header_valid || header_slot != 4'd15)
      fail("load of slot 15 no longer pending before its slot");
    push_slot(15, blocks, slot_vectors);
    push_slot(0, blocks, slot_vectors);
    wait_drained("slot 0");

    expect_starts(3, slot_vectors);
    expect_starts(4, slot_vectors);
    expect_starts(5, slot_vectors);
    expect_starts(6, 0);
    expect_starts(7, slot_vectors);
    expect_starts(8, 0);
    expect_starts(9, slot_vectors);
    expect_starts(10, 0);
    expect_starts(11, slot_vectors);
    expect_starts(12, 0);
    expect_starts(13, slot_vectors);
    expect_starts(14, slot_vectors);
    expect_starts(15, slot_vectors);
    expect_starts(0, slot_vectors);
    expect_count("refused offers", offers_refused, 1);
    expect_count("SLOTS", count_slots, 10);
    expect_count("DROPPED", count_dropped, 3);
    expect_count("BAD_LOADS", count_bad_loads, 3);
    expect_count("BAD_MASKS", count_bad_masks, 1);
    expect_count("FRAMING", count_framing, 0);
    expect_count("ABORTED", count_aborted, 0);
    expect_count("VECTORS", count_vectors, 10 * slot_vectors);
  endtask

  // early end at a marker and at a stream reset
  task automatic test_abort();
    int id;
    int blocks;
    int slot_vectors;
    int started;
    blocks = 2;
    slot_vectors = SYMBOLS * SUBCARRIERS * blocks;
    blocks_in_use = 6'(blocks);
    ready_pct = 70;

    $display("control_tb: slot 1 ends early at the marker of slot 2");
    push_load(1, 16, blocks, id);
    push_slot(1, blocks, 100);
    push_load(2, 16, blocks, id);
    push_slot(2, blocks, slot_vectors);
    wait_drained("slot 2");

    $display("control_tb: stream reset in the middle of slot 3");
    push_load(3, 16, blocks, id);
    push_slot(3, blocks, slot_vectors);
    push_load(4, 16, blocks, id);
    while (starts_of_slot[3] < 150)
      @(negedge clk);
    stream_in_reset = 1'b1;
    record_queue.delete();
    wait_cycles(30);
    stream_in_reset = 1'b0;
    started = starts_of_slot[3];
    wait_until_written(blocks, 8000, "load 4 after the stream reset");
    push_slot(4, blocks, slot_vectors);
    wait_drained("slot 4");

    $display("control_tb: stream reset while the marker of slot 7 waits for its load");
    push_marker(7, 7, 1'b1, 1'b0);
    wait_cycles(500);
    if (!record_valid || !record_marker || status_running)
      fail("marker of slot 7 did not wait for its load");
    stream_in_reset = 1'b1;
    record_queue.delete();
    wait_cycles(30);
    stream_in_reset = 1'b0;
    push_load(7, 16, blocks, id);
    push_slot(7, blocks, slot_vectors);
    wait_drained("slot 7");

    $display("control_tb: slot 5 ends early at one block");
    blocks_in_use = 6'd1;
    push_load(5, 16, 1, id);
    push_slot(5, 1, 30);
    push_load(6, 16, 1, id);
    push_slot(6, 1, SYMBOLS * SUBCARRIERS);
    wait_drained("slot 6");

    expect_starts(1, 100);
    expect_starts(2, slot_vectors);
    expect_starts(3, started);
    expect_starts(4, slot_vectors);
    expect_starts(5, 30);
    expect_starts(6, SYMBOLS * SUBCARRIERS);
    expect_starts(7, slot_vectors);
    expect_count("SLOTS", count_slots, 7);
    expect_count("ABORTED", count_aborted, 3);
    expect_count("DROPPED", count_dropped, 0);
    expect_count("VECTORS", count_vectors, 100 + 3 * slot_vectors + started + 30 + SYMBOLS * SUBCARRIERS);
  endtask

  // surplus subcarriers, misplaced symbol marks and bad packets at one block
  task automatic test_framing();
    int id;
    int slot_vectors;
    slot_vectors = SYMBOLS * SUBCARRIERS;
    blocks_in_use = 6'd1;
    ready_pct = 100;

    $display("control_tb: slot 1 with five surplus subcarriers");
    push_load(1, 16, 1, id);
    push_slot(1, 1, slot_vectors);
    for (int i = 0; i < 5; i++)
      push_subcarrier(1, slot_vectors + i, 1, 1'b0, i == 2);
    wait_drained("slot 1");

    $display("control_tb: slot 2 with misplaced symbol marks and bad packets");
    push_load(2, 16, 1, id);
    push_marker(2, 2, 1'b1, 1'b0);
    for (int i = 0; i < slot_vectors; i++) begin
      logic mark;
      mark = i % SUBCARRIERS == 0;
      if (i == 3 * SUBCARRIERS + 5)
        mark = 1'b1;
      if (i == 4 * SUBCARRIERS)
        mark = 1'b0;
      push_subcarrier(2, i, 1, mark, i == 7 || i == 50 || i == 151);
    end
    wait_drained("slot 2");

    expect_starts(1, slot_vectors);
    expect_starts(2, slot_vectors);
    expect_count("FRAMING", count_framing, 7);
    expect_count("BAD_PACKETS", count_bad_packets, 4);
    expect_count("SLOTS", count_slots, 2);
  endtask

  // back-to-back slots at one block and at two, with a stalled output
  task automatic test_small();
    int id;
    blocks_in_use = 6'd1;
    ready_pct = 30;
    record_gap_max = 2;
    $display("control_tb: four slots of one block");
    for (int s = 0; s < 4; s++) begin
      push_load(s, 16, 1, id);
      push_slot(s, 1, SYMBOLS * SUBCARRIERS);
    end
    wait_drained("one block");
    $display("control_tb: three slots of two blocks");
    blocks_in_use = 6'd2;
    for (int s = 4; s < 7; s++) begin
      push_load(s, 16, 2, id);
      push_slot(s, 2, SYMBOLS * SUBCARRIERS * 2);
    end
    wait_drained("two blocks");
    for (int s = 0; s < 4; s++)
      expect_starts(s, SYMBOLS * SUBCARRIERS);
    for (int s = 4; s < 7; s++)
      expect_starts(s, SYMBOLS * SUBCARRIERS * 2);
    expect_count("SLOTS", count_slots, 7);
    expect_count("VECTORS", count_vectors, 4 * SYMBOLS * SUBCARRIERS + 3 * SYMBOLS * SUBCARRIERS * 2);
  endtask

  // core reset in mid-slot, then load_first errors
  task automatic test_reset();
    int id;
    word_t word;
    int slot_vectors;
    slot_vectors = SYMBOLS * SUBCARRIERS;
    blocks_in_use = 6'd1;
    ready_pct = 60;

    $display("control_tb: core reset in the middle of slot 1");
    push_load(1, 16, 1, id);
    push_slot(1, 1, slot_vectors);
    push_load(2, 16, 1, id);
    while (starts_of_slot[1] < 60)
      @(negedge clk);
    core_reset();
    record_queue.delete();
    load_queue.delete();
    while (!rst_n)
      @(negedge clk);
    if (load_ready || det_tvalid)
      fail("handshake active as the core leaves reset");

    $display("control_tb: load words from the first cycle after the reset");
    push_load(3, 16, 1, id);
    push_slot(3, 1, slot_vectors);
    wait_drained("slot 3");

    $display("control_tb: a data word where a header is due, then load_first inside a load");
    word.first = 1'b0;
    word.kind = WORD_STRAY;
    word.data = '1;
    load_queue.push_back(word);
    load_queue.push_back(word);
    push_load(4, 16, 1, id);
    load_queue[load_queue.size() - 10].first = 1'b1;
    push_slot(4, 1, slot_vectors);
    wait_drained("slot 4");

    expect_starts(3, slot_vectors);
    expect_starts(4, slot_vectors);
    expect_count("SLOTS", count_slots, 2);
    expect_count("BAD_LOADS", count_bad_loads, 2);
    expect_count("VECTORS", count_vectors, 2 * slot_vectors);

    $display("control_tb: core reset while both handshakes are active");
    ready_pct = 100;
    push_load(5, 16, 1, id);
    push_slot(5, 1, slot_vectors);
    while (!(starts_of_slot[5] >= 40 && det_tvalid && load_ready))
      @(negedge clk);
    core_reset();
    record_queue.delete();
    load_queue.delete();
    while (!rst_n)
      @(negedge clk);
    push_load(6, 16, 1, id);
    push_slot(6, 1, slot_vectors);
    wait_drained("slot 6");
    expect_starts(6, slot_vectors);
    expect_count("SLOTS after the second reset", count_slots, 1);
    expect_count("VECTORS after the second reset", count_vectors, slot_vectors);
  endtask

  // decisions at a marker, and the last marker after a core reset
  task automatic test_markers();
    int id;
    int blocks;
    int slot_vectors;
    int refused_before;
    blocks = 2;
    slot_vectors = SYMBOLS * SUBCARRIERS * blocks;
    blocks_in_use = 6'(blocks);
    ready_pct = 80;

    $display("control_tb: core reset, then the load of slot 2 comes to its waiting marker and is refused");
    core_reset();
    while (!rst_n)
      @(negedge clk);
    push_slot(2, blocks, slot_vectors);
    wait_cycles(500);
    if (status_running || !record_valid || !record_marker)
      fail("marker of slot 2 did not wait for its load");
    refused_slot = 2;
    push_load(2, 16, blocks, id);
    wait_drained("slot 2");

    // Hold load 4 back until its marker is presented, so that its offer is
    // refused while slot 3 drains at that marker.
    $display("control_tb: slot 3 ends early at the marker of slot 4, whose load is refused during the drain");
    refused_slot = 4;
    push_load(3, 16, blocks, id);
    push_slot(3, blocks, 60);
    while (load_queue.size() != 0)
      @(negedge clk);
    load_gate = 1'b0;
    push_load(4, 16, blocks, id);
    push_slot(4, blocks, slot_vectors);
    while (!(record_valid && record_marker && record_slot == 4'd4))
      @(negedge clk);
    refused_before = offers_refused;
    load_gate = 1'b1;
    wait_drained("slot 4");
    refused_slot = -1;
    expect_count("offers refused during the drain", offers_refused - refused_before, 1);

    $display("control_tb: load 5 pending when the stream passes to slot 6, then load 6 at marker 6");
    push_load(5, 16, blocks, id);
    wait_header(5, 4000, "load 5");
    push_load(6, 16, blocks, id);
    push_marker(6, 5, 1'b1, 1'b1);
    push_load(7, 16, blocks, id);
    push_slot(7, blocks, slot_vectors);
    wait_drained("slot 7");

    expect_starts(2, slot_vectors);
    expect_starts(3, 60);
    expect_starts(4, slot_vectors);
    expect_starts(6, 0);
    expect_starts(7, slot_vectors);
    expect_count("SLOTS", count_slots, 4);
    expect_count("ABORTED", count_aborted, 1);
    expect_count("DROPPED", count_dropped, 1);
    expect_count("BAD_LOADS", count_bad_loads, 1);
    expect_count("VECTORS", count_vectors, 3 * slot_vectors + 60);

    $display("control_tb: slot 10 runs, then after a core reset a first load for slot 9");
    push_load(10, 16, blocks, id);
    push_slot(10, blocks, slot_vectors);
    wait_drained("slot 10");
    expect_starts(10, slot_vectors);
    core_reset();
    record_queue.delete();
    load_queue.delete();
    while (!rst_n)
      @(negedge clk);
    push_load(9, 16, blocks, id);
    wait_cycles(2000);
    if (!header_valid || header_slot != 4'd9)
      fail("load of slot 9 not pending after the core reset");
    push_slot(9, blocks, slot_vectors);
    wait_drained("slot 9");
    expect_starts(9, slot_vectors);
    expect_count("SLOTS after the reset", count_slots, 1);
    expect_count("BAD_LOADS after the reset", count_bad_loads, 0);
  endtask

  // main sequence

  longint watchdog_cycles;

  initial begin
    rst_pin_n = 1'b0;
    stream_in_reset = 1'b0;
    select_ack = 1'b0;
    select_kept = 1'b1;
    refused_slot = -1;
    offers_refused = 0;
    blocks_in_use = 6'(BLOCKS);
    record_gap_max = 1;
    load_gap_pct = 10;
    ready_pct = 100;
    grant_pct = 70;
    engine_latency_min = 112;
    engine_latency_max = 168;
    load_gate = 1'b1;
    next_load_id = 1;
    next_seq = 0;
    measure_gaps = 1'b0;
    start_gap_min = 1000000;
    start_gap_max = 0;
    load_valid = 1'b0;
    for (int b = 0; b < 36; b++) begin
      chan_version[b] = 0;
      gram_load[b][0] = -2;
      gram_load[b][1] = -2;
      gram_version[b][0] = 0;
      gram_version[b][1] = 0;
    end
    for (int bank = 0; bank < 3; bank++)
      for (int row = 0; row < 256; row++)
        chan_load[bank][row] = -2;
    for (int bank = 0; bank < 5; bank++)
      for (int row = 0; row < 64; row++)
        filt_load[bank][row] = -2;

    wait_cycles(4);
    rst_pin_n = 1'b1;
    while (!rst_n)
      @(negedge clk);
    wait_cycles(2);
    $display("control_tb: test %s, seed %0d", test_name, seed);

    case (test_name)
      "fullrate": test_fullrate();
      "loads": test_loads();
      "abort": test_abort();
      "framing": test_framing();
      "small": test_small();
      "reset": test_reset();
      "markers": test_markers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) begin
      $display("control_tb: test %s passed in %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("control_tb: %0d checks failed", failures);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 2000000;
    wait (cycle > watchdog_cycles);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $error("control_tb: watchdog expired");
    $finish;
  end

endmodule
