// Slot sequencer

module sched
  import bsdet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   blocks_in_use,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic         record_marker,
  input  logic [383:0] record_beams,
  input  logic         record_symbol_start,
  input  logic         record_bad_packet,
  input  logic [3:0]   record_slot,
  input  logic [3:0]   record_select_slot,
  input  logic         record_select_valid,
  input  logic         record_dropped,

  input  logic         header_valid,
  input  logic [3:0]   header_slot,
  input  logic         header_select_ok,
  input  logic [5:0]   blocks_written,
  output logic [5:0]   write_limit,
  output logic         header_accept,
  output logic         load_consume,
  output logic         load_discard,
  input  logic         select_ack,
  input  logic         select_kept,

  output logic         vector_start,
  output logic [383:0] vector_beams,
  output vec_tag_t     vector_tag,
  input  logic         lanes_ready,
  input  logic         lanes_done,
  input  vec_tag_t     lanes_done_tag,

  output logic         gram_job_valid,
  output logic [5:0]   gram_job_block,
  output logic         gram_job_half,
  input  logic         gram_job_ready,
  input  logic         gram_job_done,

  output logic         track_job_valid,
  output logic [5:0]   track_job_block,
  output logic [4:0]   track_job_entry,
  input  logic         track_job_ready,
  input  logic         track_job_done,
  output logic         track_flush,
  input  logic         track_idle,
  input  logic         engine_empty,

  input  logic         stream_in_reset,
  output logic         status_running,
  output logic         status_load_pending,
  output logic         event_slot,
  output logic         event_dropped,
  output logic         event_aborted,
  output logic         event_bad_packet,
  output logic         event_framing,
  output logic         event_lane_stall
);

  localparam logic [3:0] LAST_SYMBOL = 4'(SYMBOLS - 1);
  localparam logic [3:0] LAST_TRACKED = 4'(SYMBOLS - 2);
  localparam logic [3:0] HALF_SYMBOL = 4'(SYMBOLS / 2);
  localparam logic [3:0] LAST_SUBC = 4'(SUBCARRIERS - 1);
  localparam logic [3:0] TRACK_PERIOD = 4'(SUBCARRIERS / 2);
  localparam logic [5:0] NO_LIMIT = 6'h3f;
  localparam logic [4:0] PAIRS = 5'd16;

  typedef enum logic [1:0] {
    PHASE_RECORD,
    PHASE_DRAIN,
    PHASE_MATCH
  } phase_t;

  typedef enum logic [1:0] {
    LOAD_NONE,
    LOAD_PENDING,
    LOAD_CONSUMED,
    LOAD_DISCARDED
  } load_state_t;

  // record phase and slot state
  phase_t      phase;
  logic        slot_open;
  logic        slot_complete;
  logic [1:0]  drain_count;
  logic        go;

  // running slot (cur) and the slot before it (prev)
  logic        cur_gen;
  logic [3:0]  cur_slot;
  logic [5:0]  cur_last_block;
  logic        cur_live;
  logic [5:0]  cur_released;
  logic        cur_gram_enable;
  logic        prev_live;
  logic [5:0]  prev_last_block;
  logic [5:0]  prev_released;

  // position of the next subcarrier
  logic [3:0]  pos_symbol;
  logic [5:0]  pos_block;
  logic [3:0]  pos_subc;
  logic        pos_half;
  logic [3:0]  track_subc;

  // tracker entries and jobs
  logic [5:0]  track_ahead;
  logic [4:0]  pairs_in_use;
  logic [3:0]  alloc_pair;
  logic [3:0]  block_pair;
  logic [3:0]  job_pair;
  logic [1:0]  job_count;
  logic [5:0]  job_block [2];
  logic [3:0]  job_entry_pair [2];
  logic [3:0]  done_symbol;
  logic [5:0]  done_block;

  // Gram jobs
  logic        gram_busy;
  logic        gram_cancel;
  logic [5:0]  gram1_credit;
  logic [5:0]  gram1_issued;
  logic [5:0]  gram1_done;
  logic [5:0]  gram0_issued;
  logic [5:0]  gram0_done;

  // active load
  load_state_t load_state;
  logic [5:0]  load_blocks;
  logic        slot_load_current;
  logic        header_seen;
  logic [5:0]  blocks_in_use_q;

  // completions from the lanes, the Gram job and the tracker, one cycle late
  logic     lane_finished;
  vec_tag_t lane_finished_tag;
  logic     gram_finished;
  logic     track_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_finished <= 1'b0;
      gram_finished <= 1'b0;
      track_finished <= 1'b0;
    end else begin
      lane_finished <= lanes_done;
      gram_finished <= gram_job_done;
      track_finished <= track_job_done;
    end
  end

  always_ff @(posedge clk) begin
    lane_finished_tag <= lanes_done_tag;
  end

  // record kinds
  logic marker_here;
  logic subcarrier_here;

  assign marker_here = record_valid & record_marker;
  assign subcarrier_here = record_valid & ~record_marker;

  // compare the pending load with the marker
  // The outcome is decided in one cycle and acted on in the next from
  // flip-flops, because slot_run and abort_done load most of the registers
  // here and the marker and header come from other units.
  logic [3:0] slot_distance;
  logic       header_older;
  logic       header_same;
  logic       acting;
  logic       match_now;
  logic       run_now;
  logic       stale_now;
  logic       marker_take;
  logic       slot_run;
  logic       slot_drop;

  assign slot_distance = header_slot - record_slot;
  assign header_older = slot_distance[3];
  assign header_same = slot_distance == 4'd0;
  assign acting = marker_take | load_consume | load_discard;
  assign match_now = (phase == PHASE_MATCH) & marker_here & header_valid & header_seen & ~acting;
  assign run_now = header_same & ~record_dropped & record_select_valid & (record_select_slot == record_slot) & header_select_ok;

  // A load can never meet its marker when the stream side refused its offer
  // as stale, or when it is not newer than the last marker taken here (the
  // same slot sent twice). Neither test applies while a marker waits. The slot
  // numbers decide there, because the answer from the stream side and the
  // marker arrive in either order.
  logic       passed_known;
  logic [3:0] passed_slot;
  logic [3:0] passed_distance;
  logic       passed_load;

  assign passed_distance = header_slot - passed_slot;
  assign passed_load = passed_known & ((passed_distance == 4'd0) | passed_distance[3]);
  assign stale_now = header_valid & header_seen & ((select_ack & ~select_kept) | passed_load) & ~marker_here & ~acting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_known <= 1'b0;
      passed_slot <= 4'd0;
    end else if (marker_take) begin
      passed_known <= 1'b1;
      passed_slot <= record_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_take <= 1'b0;
      load_consume <= 1'b0;
      load_discard <= 1'b0;
      slot_run <= 1'b0;
      slot_drop <= 1'b0;
    end else begin
      marker_take <= match_now & ~header_older;
      load_consume <= match_now & header_same;
      load_discard <= (match_now & header_older) | stale_now;
      slot_run <= match_now & run_now;
      slot_drop <= match_now & ~header_older & ~run_now;
    end
  end

  // drain before an early end
  logic drain_quiet;
  logic abort_done;

  assign drain_quiet = lanes_ready & engine_empty & track_idle & (job_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_done <= 1'b0;
    else
      abort_done <= (phase == PHASE_DRAIN) & drain_quiet & (drain_count == 2'd3) & ~abort_done;
  end

  // subcarrier records
  logic record_drop;
  logic block_mark;

  assign vector_start = go & lanes_ready & subcarrier_here;
  assign record_drop = (phase == PHASE_RECORD) & subcarrier_here & ~slot_open;
  assign record_ready = vector_start | record_drop | marker_take;
  assign block_mark = (pos_block == 6'd0) & (pos_subc == 4'd0);

  // tracked subcarriers of this symbol
  logic tracked_symbol;
  logic first_tracked;
  logic second_tracked;
  logic pair_alloc;

  assign tracked_symbol = pos_symbol <= LAST_TRACKED;
  assign first_tracked = tracked_symbol & (pos_subc == track_subc);
  assign second_tracked = tracked_symbol & (pos_subc == track_subc + TRACK_PERIOD);
  assign pair_alloc = vector_start & first_tracked;

  // position steps
  logic last_subc;
  logic last_block;
  logic block_advance;
  logic slot_last_start;

  assign last_subc = pos_subc == LAST_SUBC;
  assign last_block = pos_block == cur_last_block;
  assign block_advance = vector_start & last_subc;
  assign slot_last_start = block_advance & last_block & (pos_symbol == LAST_SYMBOL);

  // lane completions
  logic job_push;
  logic job_pop;
  logic release_block;
  logic release_cur;
  logic release_prev;

  assign job_push = lane_finished & (lane_finished_tag.gen == cur_gen) & (lane_finished_tag.subc == LAST_SUBC) & (lane_finished_tag.symbol <= LAST_TRACKED);
  assign job_pop = track_job_valid & track_job_ready;
  assign release_block = lane_finished & (lane_finished_tag.symbol == LAST_SYMBOL) & (lane_finished_tag.subc == LAST_SUBC);
  assign release_cur = release_block & (lane_finished_tag.gen == cur_gen);
  assign release_prev = release_block & (lane_finished_tag.gen != cur_gen);

  logic       cur_live_next;
  logic [5:0] cur_released_next;
  logic       prev_live_next;
  logic [5:0] prev_released_next;

  assign cur_live_next = cur_live & ~(release_cur & (lane_finished_tag.block == cur_last_block));
  assign cur_released_next = release_cur ? lane_finished_tag.block + 6'd1 : cur_released;
  assign prev_live_next = prev_live & ~(release_prev & (lane_finished_tag.block == prev_last_block));
  assign prev_released_next = release_prev ? lane_finished_tag.block + 6'd1 : prev_released;

  // load retirement
  logic header_rise;
  logic gram0_active;
  logic load_retired;

  assign header_rise = header_valid & ~header_seen;
  assign gram0_active = (gram_job_valid | gram_busy) & ~gram_job_half;
  assign load_retired = (load_state == LOAD_NONE)
                      | ((load_state == LOAD_CONSUMED) & (blocks_written == load_blocks) & (gram0_done == load_blocks))
                      | ((load_state == LOAD_DISCARDED) & ~gram0_active);

  // block writes wait for every slot that started before the active load was consumed
  logic [5:0] cur_limit;
  logic [5:0] prev_limit;
  logic [5:0] limit_now;

  assign cur_limit = cur_live ? cur_released : NO_LIMIT;
  assign prev_limit = prev_live ? prev_released : NO_LIMIT;
  assign limit_now = (slot_load_current & ~header_rise) ? prev_limit
                   : (cur_limit < prev_limit) ? cur_limit
                   : prev_limit;

  // start conditions at the first subcarrier of a block
  logic load_block_ready;
  logic block_ready;
  logic pair_ready;
  logic start_ready;

  assign load_block_ready = ~slot_load_current | load_retired | (gram0_done > pos_block);
  assign block_ready = ((pos_symbol != 4'd0) | load_block_ready)
                     & (track_ahead != 6'd0)
                     & (~pos_half | (gram1_done > pos_block))
                     & (job_count == 2'd0);
  assign pair_ready = ~first_tracked | (pairs_in_use != PAIRS);
  assign start_ready = ((pos_subc != 4'd0) | block_ready) & pair_ready;

  // record phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_RECORD;
      drain_count <= 2'd0;
      go <= 1'b0;
    end else begin
      case (phase)
        PHASE_RECORD: begin
          if (slot_open & ~slot_last_start & (stream_in_reset | marker_here))
            phase <= PHASE_DRAIN;
          else if (marker_here)
            phase <= PHASE_MATCH;
        end
        PHASE_DRAIN: begin
          if (abort_done)
            phase <= PHASE_RECORD;
        end
        // a marker waits here for a header; the load before it retires on its
        // own, because the slots that hold its blocks have no more records
        PHASE_MATCH: begin
          if ((~marker_here & ~acting) | marker_take)
            phase <= PHASE_RECORD;
        end
        default: begin
          phase <= PHASE_RECORD;
        end
      endcase

      // count quiet cycles, because the status inputs lag their units by a cycle or two
      if ((phase == PHASE_DRAIN) & drain_quiet)
        drain_count <= drain_count + {1'b0, drain_count != 2'd3};
      else
        drain_count <= 2'd0;

      // skip the cycle after a start, whose conditions were taken before the position moved
      go <= (phase == PHASE_RECORD) & slot_open & ~stream_in_reset & ~marker_here & ~vector_start & start_ready;
    end
  end

  // slot roles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_complete <= 1'b0;
      cur_gen <= 1'b0;
      cur_slot <= 4'd0;
      cur_last_block <= 6'd0;
      cur_live <= 1'b0;
      cur_released <= 6'd0;
      cur_gram_enable <= 1'b0;
      prev_live <= 1'b0;
      prev_last_block <= 6'd0;
      prev_released <= 6'd0;
    end else if (slot_run) begin
      slot_open <= 1'b1;
      slot_complete <= 1'b0;
      cur_gen <= ~cur_gen;
      cur_slot <= record_slot;
      cur_last_block <= load_blocks - 6'd1;
      cur_live <= 1'b1;
      cur_released <= 6'd0;
      cur_gram_enable <= 1'b1;
      prev_live <= cur_live_next;
      prev_last_block <= cur_last_block;
      prev_released <= cur_released_next;
    end else if (abort_done) begin
      slot_open <= 1'b0;
      slot_complete <= 1'b0;
      cur_live <= 1'b0;
      cur_gram_enable <= 1'b0;
      prev_live <= 1'b0;
    end else begin
      if (slot_drop)
        slot_complete <= 1'b0;
      if (slot_last_start) begin
        slot_open <= 1'b0;
        slot_complete <= 1'b1;
      end
      cur_live <= cur_live_next;
      cur_released <= cur_released_next;
      prev_live <= prev_live_next;
      prev_released <= prev_released_next;
    end
  end

  // position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_symbol <= 4'd0;
      pos_block <= 6'd0;
      pos_subc <= 4'd0;
      pos_half <= 1'b0;
      track_subc <= 4'd0;
    end else if (slot_run) begin
      pos_symbol <= 4'd0;
      pos_block <= 6'd0;
      pos_subc <= 4'd0;
      pos_half <= 1'b0;
      track_subc <= 4'd0;
    end else if (vector_start) begin
      if (!last_subc) begin
        pos_subc <= pos_subc + 4'd1;
      end else begin
        pos_subc <= 4'd0;
        if (!last_block) begin
          pos_block <= pos_block + 6'd1;
        end else begin
          pos_block <= 6'd0;
          pos_symbol <= pos_symbol + 4'd1;
          pos_half <= pos_symbol >= HALF_SYMBOL - 4'd1;
          if (track_subc == TRACK_PERIOD - 4'd1)
            track_subc <= 4'd0;
          else
            track_subc <= track_subc + 4'd1;
        end
      end
    end
  end

  // tracker entries, two per block and symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_ahead <= 6'd0;
      pairs_in_use <= 5'd0;
      alloc_pair <= 4'd0;
      block_pair <= 4'd0;
      done_symbol <= 4'd0;
      done_block <= 6'd0;
    end else if (slot_run) begin
      track_ahead <= load_blocks;
      pairs_in_use <= 5'd0;
      alloc_pair <= 4'd0;
      block_pair <= 4'd0;
      done_symbol <= 4'd0;
      done_block <= 6'd0;
    end else if (abort_done) begin
      pairs_in_use <= 5'd0;
      alloc_pair <= 4'd0;
    end else begin
      case ({track_finished, block_advance})
        2'b10: track_ahead <= track_ahead + 6'd1;
        2'b01: track_ahead <= track_ahead - 6'd1;
        default: track_ahead <= track_ahead;
      endcase
      case ({pair_alloc, track_finished})
        2'b10: pairs_in_use <= pairs_in_use + 5'd1;
        2'b01: pairs_in_use <= pairs_in_use - 5'd1;
        default: pairs_in_use <= pairs_in_use;
      endcase
      if (pair_alloc) begin
        alloc_pair <= alloc_pair + 4'd1;
        block_pair <= alloc_pair;
      end
      if (track_finished) begin
        if (done_block == cur_last_block) begin
          done_block <= 6'd0;
          done_symbol <= done_symbol + 4'd1;
        end else begin
          done_block <= done_block + 6'd1;
        end
      end
    end
  end

  // Two queue entries cannot overflow: a block pushes one job, and a block
  // starts only with the queue empty. Entries bound the jobs in the tracker
  // and the queue at 16, which the tracker holds, so the queue always drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= 2'd0;
      job_pair <= 4'd0;
    end else begin
      if (slot_run | abort_done)
        job_pair <= 4'd0;
      else if (job_push)
        job_pair <= job_pair + 4'd1;
      case ({job_push, job_pop})
        2'b10: job_count <= job_count + 2'd1;
        2'b01: job_count <= job_count - 2'd1;
        default: job_count <= job_count;
      endcase
    end
  end

  // the pop comes late from the tracker, so it only steers the last gate
  logic push_first;
  logic push_second;

  assign push_first = job_push & ((job_count == 2'd0) | ((job_count == 2'd1) & job_pop));
  assign push_second = job_push & (((job_count == 2'd1) & ~job_pop) | ((job_count == 2'd2) & job_pop));

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_block[0] <= job_block[1];
      job_entry_pair[0] <= job_entry_pair[1];
    end
    if (push_first) begin
      job_block[0] <= lane_finished_tag.block;
      job_entry_pair[0] <= job_pair;
    end
    if (push_second) begin
      job_block[1] <= lane_finished_tag.block;
      job_entry_pair[1] <= job_pair;
    end
  end

  assign track_job_valid = job_count != 2'd0;
  assign track_job_block = job_block[0];
  assign track_job_entry = {job_entry_pair[0], 1'b0};

  // Gram jobs, one at a time, buffer 1 first
  logic gram_idle;
  logic gram1_want;
  logic gram0_want;

  assign gram_idle = ~gram_job_valid & ~gram_busy;
  assign gram1_want = cur_gram_enable & (gram1_credit != 6'd0);
  assign gram0_want = ((load_state == LOAD_PENDING) | (load_state == LOAD_CONSUMED)) & (gram0_issued < blocks_written) & ~header_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_job_valid <= 1'b0;
      gram_job_block <= 6'd0;
      gram_job_half <= 1'b0;
      gram_busy <= 1'b0;
      gram_cancel <= 1'b0;
    end else begin
      if (gram_idle & gram1_want) begin
        gram_job_valid <= 1'b1;
        gram_job_block <= gram1_issued;
        gram_job_half <= 1'b1;
      end else if (gram_idle & gram0_want) begin
        gram_job_valid <= 1'b1;
        gram_job_block <= gram0_issued;
        gram_job_half <= 1'b0;
      end else if (gram_job_valid & gram_job_ready) begin
        gram_job_valid <= 1'b0;
      end
      if (gram_job_valid & gram_job_ready)
        gram_busy <= 1'b1;
      else if (gram_finished)
        gram_busy <= 1'b0;

      // a buffer-1 job of an ended slot still runs, but no longer counts
      if (abort_done & (gram_job_valid | gram_busy) & gram_job_half)
        gram_cancel <= 1'b1;
      else if (gram_finished)
        gram_cancel <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram1_credit <= 6'd0;
      gram1_issued <= 6'd0;
      gram1_done <= 6'd0;
    end else if (slot_run | abort_done) begin
      gram1_credit <= 6'd0;
      gram1_issued <= 6'd0;
      gram1_done <= 6'd0;
    end else begin
      case ({track_finished & (done_symbol == HALF_SYMBOL - 4'd1), gram_idle & gram1_want})
        2'b10: gram1_credit <= gram1_credit + 6'd1;
        2'b01: gram1_credit <= gram1_credit - 6'd1;
        default: gram1_credit <= gram1_credit;
      endcase
      if (gram_idle & gram1_want)
        gram1_issued <= gram1_issued + 6'd1;
      if (gram_finished & gram_job_half & ~gram_cancel)
        gram1_done <= gram1_done + 6'd1;
    end
  end

  // active load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_NONE;
      load_blocks <= 6'd0;
      slot_load_current <= 1'b0;
      header_seen <= 1'b0;
      blocks_in_use_q <= 6'd0;
      gram0_issued <= 6'd0;
      gram0_done <= 6'd0;
      header_accept <= 1'b0;
      write_limit <= 6'd0;
    end else begin
      header_seen <= header_valid;
      blocks_in_use_q <= blocks_in_use;
      if (header_rise) begin
        load_state <= LOAD_PENDING;
        load_blocks <= blocks_in_use_q;
        slot_load_current <= 1'b0;
        gram0_issued <= 6'd0;
        gram0_done <= 6'd0;
      end else begin
        if (load_consume)
          load_state <= LOAD_CONSUMED;
        else if (load_discard)
          load_state <= LOAD_DISCARDED;
        if (slot_run)
          slot_load_current <= 1'b1;
        if (gram_idle & ~gram1_want & gram0_want)
          gram0_issued <= gram0_issued + 6'd1;
        if (gram_finished & ~gram_job_half)
          gram0_done <= gram0_done + 6'd1;
      end
      header_accept <= load_retired & ~header_valid;
      write_limit <= limit_now;
    end
  end

  // vector tag
  assign vector_beams = record_beams;
  assign vector_tag.gen = cur_gen;
  assign vector_tag.slot = cur_slot;
  assign vector_tag.symbol = pos_symbol;
  assign vector_tag.block = pos_block;
  assign vector_tag.subc = pos_subc;
  assign vector_tag.half = pos_half;
  assign vector_tag.tracked = first_tracked | second_tracked;
  assign vector_tag.entry = first_tracked ? {alloc_pair, 1'b0}
                          : second_tracked ? {block_pair, 1'b1}
                          : 5'd0;

  // cycles since the last vector start, held at the frame length
  logic [7:0] frame_age;
  logic       frame_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_age <= 8'(FRAME_CYCLES);
    end else if (vector_start) begin
      frame_age <= 8'd0;
    end else if (frame_age < 8'(FRAME_CYCLES)) begin
      frame_age <= frame_age + 8'd1;
    end
  end

  // A wait counts once a frame's time has passed without a start, which
  // takes in the lanes holding a vector that the engine cannot take.
  assign frame_over = frame_age == 8'(FRAME_CYCLES);

  // events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_slot <= 1'b0;
      event_dropped <= 1'b0;
      event_aborted <= 1'b0;
      event_bad_packet <= 1'b0;
      event_framing <= 1'b0;
      event_lane_stall <= 1'b0;
      track_flush <= 1'b0;
    end else begin
      event_slot <= slot_run;
      event_dropped <= slot_drop;
      event_aborted <= abort_done;
      event_bad_packet <= (vector_start | record_drop) & record_bad_packet;
      event_framing <= (vector_start & (record_symbol_start != block_mark)) | (record_drop & slot_complete);
      event_lane_stall <= (phase == PHASE_RECORD) & slot_open & (lanes_ready | frame_over) & subcarrier_here & ~vector_start;
      track_flush <= abort_done;
    end
  end

  assign status_running = slot_open;
  assign status_load_pending = header_valid;

  // ordering rules
  a_track_before_symbol: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    vector_start & (pos_subc == 4'd0) & (pos_symbol != 4'd0)
    |-> (done_symbol > pos_symbol - 4'd1) | ((done_symbol == pos_symbol - 4'd1) & (done_block > pos_block)));

  a_gram1_before_half: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    vector_start & (pos_subc == 4'd0) & pos_half |-> gram1_done > pos_block);

  a_gram0_before_load_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    vector_start & (pos_subc == 4'd0) & (pos_symbol == 4'd0) & slot_load_current & ~load_retired
    |-> gram0_done > pos_block);

  a_load_writes_behind_slots: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    blocks_written <= limit_now);

  // a slot starts after the one before it has started its last vector or
  // drained, so a third slot never holds blocks
  a_two_slots_at_most: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_run |-> ~prev_live_next);

  a_slot_starts_clean: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_run |-> (pairs_in_use == 5'd0) & (job_count == 2'd0) & (gram1_credit == 6'd0));

  a_flush_when_quiet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    track_flush |-> track_idle & engine_empty);

  a_job_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    job_push |-> (job_count != 2'd2) | job_pop);

  a_pair_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pair_alloc |-> pairs_in_use != PAIRS);

  a_pair_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    track_finished |-> pairs_in_use != 5'd0);

  a_gram_done_when_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    gram_finished |-> gram_busy);

  a_running_slot_releases_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_cur & cur_live |-> lane_finished_tag.block == cur_released);

  a_previous_slot_releases_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_prev & prev_live |-> lane_finished_tag.block == prev_released);

  a_prev_tail_last_symbol: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lane_finished & (lane_finished_tag.gen != cur_gen) |-> lane_finished_tag.symbol == LAST_SYMBOL);

endmodule
