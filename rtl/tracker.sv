// Channel tracker

module tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   step_shift,
  input  logic         track_enable,

  input  logic         capture,
  input  logic [4:0]   capture_entry,
  input  logic [383:0] capture_beams,

  input  logic         decision_valid,
  input  logic [4:0]   decision_entry,
  input  logic [31:0]  decision_levels,

  input  logic         job_valid,
  input  logic [5:0]   job_block,
  input  logic [4:0]   job_entry,
  output logic         job_ready,
  output logic         job_done,

  input  logic         flush,
  output logic         idle,

  output logic         mem_req,
  output logic         mem_write,
  output logic [1:0]   mem_bank,
  output logic [7:0]   mem_row,
  output logic [255:0] mem_wdata,
  input  logic         mem_grant,
  input  logic [255:0] mem_rdata
);

  localparam int QUEUE = 16;

  // Rows go through in pairs, one pair every 32 cycles. The accumulator
  // takes the first sums of rows 2q and 2q+1 in cycles 0 to 15 and their
  // second sums in cycles 16 to 31, eight layers a sum, and the update unit
  // follows each sum ten cycles later, four cycles deep. The decision macro
  // holds row 2q on its output for cycles 31 to 6 and row 2q+1 for cycles 7
  // to 14.
  localparam logic [4:0] READ_FIRST = 5'd30;
  localparam logic [4:0] WRITE_FIRST = 5'd4;
  localparam logic [4:0] READ_SECOND = 5'd6;
  localparam logic [4:0] WRITE_SECOND = 5'd12;
  localparam logic [4:0] UPDATE_LAG = 5'd10;
  localparam int ENTRY_LAG = 13;
  localparam int UPDATED_LAG = 2;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_POP,
    JOB_WAIT,
    JOB_CODES,
    JOB_ROWS,
    JOB_DRAIN,
    JOB_FINISH
  } job_state_t;

  job_state_t state;
  logic       tracking;
  logic       prefetching;

  assign tracking = (state == JOB_WAIT) | (state == JOB_CODES) | (state == JOB_ROWS) | (state == JOB_DRAIN);
  assign prefetching = (state == JOB_WAIT) | (state == JOB_CODES);

  // Macro words
  // u_trk_res: entry e holds beams 0 to 9 in word 2e and beams 10 to 15 in
  // the low 144 bits of word 2e + 1.
  // u_trk_dec: decisions in words 0 to 31, the job's rows in 32 to 47 (read
  // from the bank, then replaced by their updates), and the job queue in
  // 48 to 63.

  // captures
  // A capture writes its first word at once and the rest a cycle later from
  // a register that follows the beams every cycle.
  // capture_select is a copy of capture_busy that only steers the write
  // data, to split the load of the 144-bit select.
  logic         capture_busy;
  logic         capture_select;
  logic [4:0]   capture_slot;
  logic [143:0] capture_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_select <= 1'b0;
    end else begin
      capture_busy <= capture;
      capture_select <= capture;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= capture_entry;
    capture_high <= capture_beams[383:240];
  end

  // decisions, held until the decision macro is free
  logic        decision_pending;
  logic [4:0]  decision_slot;
  logic [31:0] decision_code;
  logic        decision_write;
  logic [31:0] decision_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decision_pending <= 1'b0;
    end else if (decision_valid) begin
      decision_pending <= 1'b1;
    end else if (decision_write) begin
      decision_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      decision_slot <= decision_entry;
      decision_code <= decision_levels;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decision_ready <= '0;
    end else begin
      if (decision_write) begin
        decision_ready[decision_slot] <= 1'b1;
      end
      if (capture_busy) begin
        decision_ready[capture_slot] <= 1'b0;
      end
    end
  end

  // cycle within the pair period
  logic [4:0] pair_cycle;
  logic [4:0] next_cycle;

  assign next_cycle = (state == JOB_ROWS) ? pair_cycle + 5'd1 : READ_FIRST;

  always_ff @(posedge clk) begin
    pair_cycle <= next_cycle;
  end

  // job queue, kept in the decision macro
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic       push;
  logic       pop;
  logic       read_landing;
  logic       dec_open;

  // Writes that can wait go where no landing or held row needs the decision
  // macro, a decision ahead of a job. During write-back a pending decision
  // stops the next row read, so that the macro is free once the row in
  // flight has its grant.
  always_comb begin
    case (state)
      JOB_IDLE: dec_open = (queue_count == 5'd0);
      JOB_POP, JOB_FINISH: dec_open = 1'b1;
      JOB_WAIT, JOB_CODES: dec_open = !read_landing;
      JOB_ROWS: dec_open = (pair_cycle >= 5'd15) & (pair_cycle < READ_FIRST);
      default: dec_open = 1'b0;
    endcase
  end

  assign pop = (state == JOB_IDLE) & (queue_count != 5'd0);
  assign decision_write = decision_pending & (dec_open | ((state == JOB_DRAIN) & !mem_req));
  assign job_ready = (queue_count != 5'(QUEUE)) & dec_open & !decision_pending;
  assign push = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + 5'(push) - 5'(pop);
    end
  end

  // job taken from the queue, settings latched with it
  logic [3:0]   pair;
  logic [3:0]   step;
  logic         enabled;
  logic [5:0]   popped_block;
  logic [5:0]   popped_third;
  logic [3:0]   block_third;
  logic [255:0] dec_rdata;

  assign popped_block = dec_rdata[9:4];
  assign popped_third = popped_block / 6'd3;

  always_ff @(posedge clk) begin
    if (pop) begin
      step <= step_shift;
      enabled <= track_enable;
    end
    if (state == JOB_POP) begin
      pair <= dec_rdata[3:0];
      mem_bank <= 2'(popped_block - 6'd3 * popped_third);
      block_third <= popped_third[3:0];
    end
  end

  // beams, fetched in the order that the sums start them
  // Sum k of the job starts from beam r of entry e, with r = 2 (k >> 2) +
  // (k & 1) and e = (k >> 1) & 1. Two registers keep the next two.
  logic [5:0]       fetch_count;
  logic             fetch_read;
  logic             fetch_landing;
  logic [3:0]       fetch_offset;
  logic [3:0]       fetch_row;
  logic             fetch_high;
  logic [1:0][23:0] beam_buffer;
  logic [1:0]       beam_count;
  logic             beam_head;
  logic             beam_tail;
  logic             beam_take;
  logic [23:0]      beam_word;
  logic [255:0]     res_rdata;

  assign fetch_row = {fetch_count[4:2], fetch_count[0]};
  assign fetch_high = fetch_row[3] & (fetch_row[2] | fetch_row[1]);
  assign fetch_read = tracking & !fetch_count[5] & (2'(beam_count) + 2'(fetch_landing) < 2'd2)
                    & !capture & !capture_busy;

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      fetch_offset <= fetch_high ? fetch_row - 4'd10 : fetch_row;
    end
  end

  always_comb begin
    beam_word = res_rdata[23:0];
    for (int i = 1; i < 10; i++) begin
      if (fetch_offset == 4'(i)) begin
        beam_word = res_rdata[24 * i +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tracking) begin
      fetch_count <= '0;
      fetch_landing <= 1'b0;
      beam_count <= '0;
      beam_head <= 1'b0;
      beam_tail <= 1'b0;
    end else begin
      fetch_count <= fetch_count + 6'(fetch_read);
      fetch_landing <= fetch_read;
      beam_count <= beam_count + 2'(fetch_landing) - 2'(beam_take);
      beam_head <= beam_head ^ beam_take;
      beam_tail <= beam_tail ^ fetch_landing;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_landing) begin
      beam_buffer[beam_tail] <= beam_word;
    end
  end

  // residual macro: captures first, then beam reads
  logic         res_ce;
  logic         res_we;
  logic [5:0]   res_addr;
  logic [255:0] res_wdata;

  assign res_ce = capture | capture_busy | fetch_read;
  assign res_we = capture | capture_busy;
  always_comb begin
    if (capture_busy) begin
      res_addr = {capture_slot, 1'b1};
    end else if (capture) begin
      res_addr = {capture_entry, 1'b0};
    end else begin
      res_addr = {pair, fetch_count[1], fetch_high};
    end
  end
  assign res_wdata = {capture_beams[255:144], capture_select ? capture_high : capture_beams[143:0]};

  ram_64x256 u_trk_res (
    .clk   (clk),
    .ce    (res_ce),
    .we    (res_we),
    .addr  (res_addr),
    .wdata (res_wdata),
    .rdata (res_rdata)
  );

  // pairs of rows
  // A pair starts at cycle 30 once both of its first beams are in; else the
  // period passes empty and the pair tries again at the next cycle 30.
  logic       pair_start;
  logic       pair_live;
  logic       pair_previous;
  logic [2:0] pair_index;
  logic [2:0] previous_index;
  logic [3:0] pairs_started;

  assign pair_start = (state == JOB_ROWS) & (pair_cycle == READ_FIRST) & !pairs_started[3]
                    & (2'(beam_count) + 2'(fetch_landing) == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || state != JOB_ROWS) begin
      pair_live <= 1'b0;
      pair_previous <= 1'b0;
      pairs_started <= '0;
    end else if (pair_cycle == READ_FIRST) begin
      pair_live <= pair_start;
      pair_previous <= pair_live;
      pairs_started <= pairs_started + 4'(pair_start);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_cycle == READ_FIRST) begin
      pair_index <= pairs_started[2:0];
      previous_index <= pair_index;
    end
  end

  assign beam_take = pair_live & (pair_cycle[2:0] == 3'd1);

  // decision macro
  logic         dec_ce;
  logic         dec_we;
  logic [5:0]   dec_addr;
  logic [255:0] dec_wdata;
  logic         code_read;
  logic         row_read;
  logic         row_write;
  logic         drain_read;
  logic [1:0]   code_reads;
  logic         code_landing;
  logic         code_land_second;
  logic [4:0]   rows_read;
  logic [4:0]   rows_landed;
  logic [4:0]   rows_done;
  logic [4:0]   rows_drained;
  logic [4:0]   rows_written;
  logic [3:0]   pair_row;
  logic [223:0] finished;
  logic [31:0]  result;

  // A row write in cycle 4 or 12 may disturb the held row on the macro's
  // output, so the row is read again in the next cycle and layer 6, the one
  // needed in between, comes from a side register.
  assign row_read = pair_start
                  | (pair_live & ((pair_cycle == WRITE_FIRST + 5'd1) | (pair_cycle == READ_SECOND)
                                  | (pair_cycle == WRITE_SECOND + 5'd1)));
  assign row_write = pair_previous & ((pair_cycle == WRITE_FIRST) | (pair_cycle == WRITE_SECOND));
  assign pair_row = pair_start ? {pairs_started[2:0], 1'b0} : {pair_index, pair_cycle >= READ_SECOND};
  assign code_read = (state == JOB_CODES) & !code_reads[1] & !read_landing & !decision_write & !push;

  assign dec_ce = read_landing | row_write | row_read | drain_read | pop | code_read | decision_write | push;
  assign dec_we = read_landing | row_write | decision_write | push;
  always_comb begin
    if (read_landing) begin
      dec_addr = {2'b10, rows_landed[3:0]};
    end else if (row_write) begin
      dec_addr = {2'b10, previous_index, pair_cycle == WRITE_SECOND};
    end else if (row_read) begin
      dec_addr = {2'b10, pair_row};
    end else if (state == JOB_DRAIN && !decision_pending) begin
      dec_addr = {2'b10, rows_drained[3:0]};
    end else if (pop) begin
      dec_addr = {2'b11, queue_head};
    end else if (decision_write) begin
      dec_addr = {1'b0, decision_slot};
    end else if (push) begin
      dec_addr = {2'b11, queue_tail};
    end else begin
      dec_addr = {1'b0, pair, code_reads[0]};
    end
  end

  // The finished layers alternate in polarity along their shift register.
  always_comb begin
    if (read_landing) begin
      dec_wdata = mem_rdata;
    end else begin
      dec_wdata[255:224] = result;
      for (int l = 0; l < 7; l++) begin
        dec_wdata[32 * l +: 32] = l[0] ? finished[32 * l +: 32] : ~finished[32 * l +: 32];
      end
      if (!row_write) begin
        dec_wdata[31:0] = decision_write ? decision_code : {22'd0, job_block, job_entry[4:1]};
      end
    end
  end

  ram_64x256 u_trk_dec (
    .clk   (clk),
    .ce    (dec_ce),
    .we    (dec_we),
    .addr  (dec_addr),
    .wdata (dec_wdata),
    .rdata (dec_rdata)
  );

  // levels of the two decisions
  logic [31:0] code_first;
  logic [31:0] code_second;
  logic        codes_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || state != JOB_CODES) begin
      code_reads <= '0;
      code_landing <= 1'b0;
    end else begin
      code_reads <= code_reads + 2'(code_read);
      code_landing <= code_read;
    end
    code_land_second <= code_reads[0];
  end

  always_ff @(posedge clk) begin
    if (code_landing) begin
      if (code_land_second) begin
        code_second <= dec_rdata[31:0];
      end else begin
        code_first <= dec_rdata[31:0];
      end
    end
  end

  assign codes_loaded = code_reads[1] & !code_landing;

  // level of the layer that each unit takes in the next cycle
  // The units ignore their levels before a pair's first layer, so the cycle
  // count runs on from the current one even on entry to the rows.
  logic [4:0]  sum_cycle;
  logic [4:0]  update_cycle;
  logic [31:0] sum_codes;
  logic [31:0] update_codes;
  logic [3:0]  sum_code;
  logic [3:0]  update_code;

  assign sum_cycle = pair_cycle + 5'd1;
  assign update_cycle = pair_cycle + 5'd1 - UPDATE_LAG;
  assign sum_codes = (sum_cycle >= 5'd16) ? code_second : code_first;
  assign update_codes = (update_cycle >= 5'd16) ? code_second : code_first;
  assign sum_code = sum_codes[4 * sum_cycle[2:0] +: 4];
  assign update_code = update_codes[4 * update_cycle[2:0] +: 4];

  // entry stream
  // The layer register takes the held row in cycles 31 to 14 and the first
  // updates of the pair in cycles 15 to 30. The same delay line then brings
  // entries to the first update and updated entries to the second.
  // Delay stages alternate in polarity, so that each flop takes the inverted
  // output of the one before; the kit's flops have no true output.
  logic [ENTRY_LAG:0][31:0]   entry_line;
  logic [UPDATED_LAG:1][31:0] updated_line;
  logic [31:0]                side_layer;
  logic [31:0]                stream_word;
  logic [2:0]                 held_layer;

  assign held_layer = 3'(pair_cycle + 5'd1);

  always_comb begin
    if (pair_cycle >= 5'd15 && pair_cycle < 5'd31) begin
      stream_word = updated_line[UPDATED_LAG];
    end else if (pair_cycle == WRITE_FIRST + 5'd1 || pair_cycle == WRITE_SECOND + 5'd1) begin
      stream_word = side_layer;
    end else begin
      stream_word = dec_rdata[32 * held_layer +: 32];
    end
  end

  always_ff @(posedge clk) begin
    side_layer <= dec_rdata[223:192];
    entry_line[0] <= ~stream_word;
    for (int k = 1; k <= ENTRY_LAG; k++) begin
      entry_line[k] <= ~entry_line[k - 1];
    end
    updated_line[1] <= ~result;
    for (int k = 2; k <= UPDATED_LAG; k++) begin
      updated_line[k] <= ~updated_line[k - 1];
    end
    finished[223:192] <= ~result;
    for (int l = 0; l < 6; l++) begin
      finished[32 * l +: 32] <= ~finished[32 * (l + 1) +: 32];
    end
  end

  // sums and updates
  logic               sum_start;
  logic signed [13:0] sum_re;
  logic signed [13:0] sum_im;
  logic signed [13:0] error_re;
  logic signed [13:0] error_im;

  assign sum_start = (next_cycle[2:0] == 3'd0);

  tracker_accumulate u_sum (
    .clk       (clk),
    .start     (sum_start),
    .next_code (sum_code),
    .beam      (beam_buffer[beam_head]),
    .entry     (~entry_line[0]),
    .error_re  (sum_re),
    .error_im  (sum_im)
  );

  always_ff @(posedge clk) begin
    if (pair_cycle[2:0] == 3'd1) begin
      error_re <= sum_re;
      error_im <= sum_im;
    end
  end

  tracker_update u_update (
    .clk       (clk),
    .error_re  (error_re),
    .error_im  (error_im),
    .next_code (update_code),
    .step      (step),
    .entry     (entry_line[ENTRY_LAG]),
    .result    (result)
  );

  // row counts
  always_ff @(posedge clk) begin
    if (!rst_n || !tracking) begin
      rows_landed <= '0;
      rows_done <= '0;
    end else begin
      rows_landed <= rows_landed + 5'(read_landing);
      rows_done <= rows_done + 5'(row_write);
    end
  end

  // channel bank requests
  // The rows are read while the job waits for its decisions, and written
  // back once the last row is finished. The macro holds the word being
  // written on its output until the grant, so the next row's read waits
  // for the grant.
  logic want_read;
  logic issue;
  logic read_granted;
  logic write_granted;

  assign issue = !mem_req | mem_grant;
  assign read_granted = mem_req & !mem_write & mem_grant;
  assign write_granted = mem_req & mem_write & mem_grant;
  assign want_read = prefetching & !rows_read[4];
  assign drain_read = (state == JOB_DRAIN) & !rows_drained[4] & issue & !decision_pending;
  assign mem_wdata = dec_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n || !tracking) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      read_landing <= 1'b0;
      rows_read <= '0;
      rows_drained <= '0;
      rows_written <= '0;
    end else begin
      read_landing <= read_granted;
      rows_written <= rows_written + 5'(write_granted);
      if (issue) begin
        mem_req <= want_read | drain_read;
        mem_write <= drain_read;
        rows_read <= rows_read + 5'(want_read);
        rows_drained <= rows_drained + 5'(drain_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mem_row <= {block_third, (state == JOB_DRAIN) ? rows_drained[3:0] : rows_read[3:0]};
    end
  end

  // job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= JOB_IDLE;
    end else begin
      case (state)
        JOB_IDLE: begin
          if (pop) begin
            state <= JOB_POP;
          end
        end
        JOB_POP: begin
          state <= enabled ? JOB_WAIT : JOB_FINISH;
        end
        JOB_WAIT: begin
          if (decision_ready[{pair, 1'b0}] && decision_ready[{pair, 1'b1}]) begin
            state <= JOB_CODES;
          end
        end
        JOB_CODES: begin
          if (codes_loaded && rows_landed[4]) begin
            state <= JOB_ROWS;
          end
        end
        JOB_ROWS: begin
          if (rows_done[4]) begin
            state <= JOB_DRAIN;
          end
        end
        JOB_DRAIN: begin
          if (rows_written[4]) begin
            state <= JOB_FINISH;
          end
        end
        default: begin
          state <= JOB_IDLE;
        end
      endcase
    end
  end

  assign job_done = (state == JOB_FINISH);
  assign idle = (state == JOB_IDLE) & (queue_count == 5'd0);

  // Captures and decisions of tracked subcarriers come frames apart, flush
  // only while idle, and a job names its even entry. The second beams of a
  // pair have fifteen cycles each to arrive.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture && capture_busy));
      assert (!(decision_valid && decision_pending && !decision_write));
      assert (!(flush && !idle));
      assert (!(push && job_entry[0]));
      assert (!(beam_take && beam_count == 2'd0));
      assert (!(read_landing && state != JOB_WAIT && state != JOB_CODES));
    end
  end

endmodule
