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

  localparam int ROWS = 16;
  localparam int QUEUE = 16;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_WAIT,
    JOB_LOAD,
    JOB_ROWS,
    JOB_FINISH
  } job_state_t;

  job_state_t state;

  // Captures and decisions are written as they come, ahead of the job's
  // own reads, so none is lost while a job reads its entries. A capture
  // writes its first word at once and keeps only the second for the next
  // cycle.
  logic         capture_busy;
  logic [4:0]   capture_slot;
  logic [127:0] capture_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
    end else begin
      capture_busy <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_slot <= capture_entry;
      capture_high <= capture_beams[383:256];
    end
  end

  logic        decision_busy;
  logic [4:0]  decision_slot;
  logic [31:0] decision_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_busy <= 1'b0;
    end else begin
      decision_busy <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      decision_slot <= decision_entry;
      decision_data <= decision_levels;
    end
  end

  // decisions present, one flag an entry
  logic [31:0] decision_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decision_ready <= '0;
    end else begin
      if (decision_busy) begin
        decision_ready[decision_slot] <= 1'b1;
      end
      if (capture) begin
        decision_ready[capture_entry] <= 1'b0;
      end
    end
  end

  // job queue
  logic [QUEUE-1:0][9:0] queue;
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        push;
  logic        pop;

  assign job_ready = (queue_count != 5'(QUEUE));
  assign push = job_valid & job_ready;
  assign pop = (state == JOB_IDLE) & (queue_count != 5'd0);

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

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= {job_block, job_entry[4:1]};
    end
  end

  // job taken from the queue, settings latched with it
  logic [5:0] block;
  logic [3:0] pair;
  logic [3:0] step;
  logic [5:0] block_third;
  logic [7:0] row_base;

  always_ff @(posedge clk) begin
    if (pop) begin
      block <= queue[queue_head][9:4];
      pair <= queue[queue_head][3:0];
      step <= step_shift;
    end
  end

  // The bank and row base follow the block a cycle later, long before the
  // job's first row access.
  assign block_third = block / 6'd3;

  always_ff @(posedge clk) begin
    mem_bank <= 2'(block - 6'd3 * block_third);
    row_base <= {block_third[3:0], 4'd0};
  end

  // entry reads: four beam words, then two decisions, in parallel
  logic [2:0] res_index;
  logic [1:0] dec_index;
  logic       res_read;
  logic       dec_read;
  logic       res_landing;
  logic       dec_landing;
  logic [1:0] res_land_index;
  logic       dec_land_index;

  assign res_read = (state == JOB_LOAD) & !res_index[2] & !capture & !capture_busy;
  assign dec_read = (state == JOB_LOAD) & !dec_index[1] & !decision_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || state != JOB_LOAD) begin
      res_index <= '0;
      dec_index <= '0;
    end else begin
      res_index <= res_index + 3'(res_read);
      dec_index <= dec_index + 2'(dec_read);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_landing <= 1'b0;
      dec_landing <= 1'b0;
    end else begin
      res_landing <= res_read;
      dec_landing <= dec_read;
    end
    res_land_index <= res_index[1:0];
    dec_land_index <= dec_index[0];
  end

  // residual and decision macros
  logic         res_ce;
  logic         res_we;
  logic [5:0]   res_addr;
  logic [255:0] res_wdata;
  logic [255:0] res_rdata;
  logic         dec_ce;
  logic         dec_we;
  logic [5:0]   dec_addr;
  logic [255:0] dec_wdata;
  logic [255:0] dec_rdata;

  assign res_ce = capture | capture_busy | res_read;
  assign res_we = capture | capture_busy;
  always_comb begin
    if (capture) begin
      res_addr = {capture_entry, 1'b0};
    end else if (capture_busy) begin
      res_addr = {capture_slot, 1'b1};
    end else begin
      res_addr = {pair, res_index[1:0]};
    end
  end
  assign res_wdata = capture ? capture_beams[255:0] : {128'd0, capture_high};

  assign dec_ce = decision_busy | dec_read;
  assign dec_we = decision_busy;
  assign dec_addr = decision_busy ? {1'b0, decision_slot} : {1'b0, pair, dec_index[0]};
  assign dec_wdata = {224'd0, decision_data};

  ram_64x256 u_trk_res (
    .clk   (clk),
    .ce    (res_ce),
    .we    (res_we),
    .addr  (res_addr),
    .wdata (res_wdata),
    .rdata (res_rdata)
  );

  ram_64x256 u_trk_dec (
    .clk   (clk),
    .ce    (dec_ce),
    .we    (dec_we),
    .addr  (dec_addr),
    .wdata (dec_wdata),
    .rdata (dec_rdata)
  );

  logic entries_loaded;

  assign entries_loaded = res_index[2] & dec_index[1] & !res_landing & !dec_landing;

  // beams of the two subcarriers, shifted a beam a row, and their decisions
  logic [383:0] beams_first;
  logic [383:0] beams_second;
  logic [31:0]  code_first;
  logic [31:0]  code_second;

  // row loop
  logic         inject_first;
  logic         inject_second;
  logic         update_finishing;
  logic         update_done;
  logic [255:0] updated;
  logic         pass_second;
  logic [31:0]  pass_code;
  logic [23:0]  pass_beam;
  logic [5:0]   pass_ones_re;
  logic [5:0]   pass_ones_im;
  logic         take_first;
  logic         take_second;

  always_ff @(posedge clk) begin
    if (res_landing) begin
      case (res_land_index)
        2'd0: beams_first[255:0] <= res_rdata;
        2'd1: beams_first[383:256] <= res_rdata[127:0];
        2'd2: beams_second[255:0] <= res_rdata;
        default: beams_second[383:256] <= res_rdata[127:0];
      endcase
    end
    if (take_first) begin
      beams_first <= beams_first >> 24;
    end
    if (take_second) begin
      beams_second <= beams_second >> 24;
    end
    if (dec_landing) begin
      if (dec_land_index) begin
        code_second <= dec_rdata[31:0];
      end else begin
        code_first <= dec_rdata[31:0];
      end
    end
  end

  // The second pass of a row starts as the first one ends, so the pass and
  // its code and beam are set a cycle ahead and reach the datapath from
  // registers. Each beam register shifts as its beam is taken.
  assign take_first = ((state == JOB_LOAD) & entries_loaded) | (update_finishing & pass_second);
  assign take_second = update_finishing & !pass_second;

  always_ff @(posedge clk) begin
    if (!rst_n || state != JOB_ROWS) begin
      pass_second <= 1'b0;
    end else if (update_finishing) begin
      pass_second <= !pass_second;
    end
  end

  // The inversions of the datapath's operands leave out a one each, so the
  // ones are counted here from the levels, which hold for the whole job.
  function automatic logic [1:0] missing(logic negative, logic outer);
    return negative ? (outer ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  function automatic logic [11:0] count_ones(logic [31:0] code);
    logic [5:0] ones_re;
    logic [5:0] ones_im;
    ones_re = '0;
    ones_im = '0;
    for (int l = 0; l < 8; l++) begin
      ones_re = ones_re + 6'(missing(!code[4 * l], code[4 * l + 2])) + 6'(missing(code[4 * l + 1], code[4 * l + 3]));
      ones_im = ones_im + 6'(missing(!code[4 * l + 1], code[4 * l + 3])) + 6'(missing(!code[4 * l], code[4 * l + 2]));
    end
    return {ones_im, ones_re};
  endfunction

  always_ff @(posedge clk) begin
    if (take_first) begin
      pass_code <= code_first;
      pass_beam <= beams_first[23:0];
      {pass_ones_im, pass_ones_re} <= count_ones(code_first);
    end else if (take_second) begin
      pass_code <= code_second;
      pass_beam <= beams_second[23:0];
      {pass_ones_im, pass_ones_re} <= count_ones(code_second);
    end
  end

  // The datapath reads its row from the prefetch register only. The first
  // pass writes its result back there, the second into the write register.
  // The next row's read is requested as the second pass reaches stage 3, so
  // that it lands just after that pass's last use of the row, and the row
  // after starts once the write is granted.
  logic         prefetch_valid;
  logic [255:0] prefetch;
  logic         read_landing;
  logic         fetch_allowed;
  logic [4:0]   rows_fetched;
  logic [4:0]   rows_written;
  logic         pass_active;
  logic [3:0]   pass_row;
  logic [3:0]   rows_started;
  logic         write_pending;
  logic         write_granted;
  logic         want_write;
  logic         want_read;
  logic         update_midway;

  assign inject_second = update_done & pass_second;
  assign write_granted = mem_req & mem_write & mem_grant;
  assign inject_first = (state == JOB_ROWS) & prefetch_valid & !pass_active
                      & (!write_pending | write_granted);

  always_ff @(posedge clk) begin
    if (!rst_n || state != JOB_ROWS) begin
      pass_active <= 1'b0;
      pass_row <= '0;
      rows_started <= '0;
      prefetch_valid <= 1'b0;
      fetch_allowed <= 1'b1;
      write_pending <= 1'b0;
    end else begin
      if (inject_first) begin
        pass_active <= 1'b1;
        pass_row <= rows_started;
        rows_started <= rows_started + 4'd1;
      end else if (update_finishing && pass_second) begin
        pass_active <= 1'b0;
      end

      if (read_landing) begin
        prefetch_valid <= 1'b1;
      end else if (inject_first) begin
        prefetch_valid <= 1'b0;
      end

      if (update_midway && pass_second) begin
        fetch_allowed <= 1'b1;
      end else if (want_read && !want_write && (!mem_req || mem_grant)) begin
        fetch_allowed <= 1'b0;
      end

      if (update_finishing && pass_second) begin
        write_pending <= 1'b1;
      end else if (write_granted) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_landing) begin
      prefetch <= mem_rdata;
    end else if (update_finishing && !pass_second) begin
      prefetch <= updated;
    end
    if (update_finishing && pass_second) begin
      mem_wdata <= updated;
    end
  end

  // one request at a time, the write ahead of the next read
  assign want_write = (write_pending | (update_finishing & pass_second)) & !(mem_req & mem_write);
  assign want_read = (state == JOB_ROWS) & !rows_fetched[4] & fetch_allowed & !read_landing
                   & !(mem_req & !mem_write);

  always_ff @(posedge clk) begin
    if (!rst_n || state != JOB_ROWS) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      read_landing <= 1'b0;
      rows_fetched <= '0;
      rows_written <= '0;
    end else begin
      read_landing <= mem_req & !mem_write & mem_grant;
      if (mem_req && mem_grant) begin
        if (mem_write) begin
          rows_written <= rows_written + 5'd1;
        end else begin
          rows_fetched <= rows_fetched + 5'd1;
        end
      end
      if (!mem_req || mem_grant) begin
        mem_req <= want_write | want_read;
        mem_write <= want_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!mem_req || mem_grant) begin
      mem_row <= row_base + {4'd0, want_write ? pass_row : rows_fetched[3:0]};
    end
  end

  tracker_update u_update (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (inject_first | inject_second),
    .row       (prefetch),
    .beam      (pass_beam),
    .code      (pass_code),
    .ones_re   (pass_ones_re),
    .ones_im   (pass_ones_im),
    .step      (step),
    .midway    (update_midway),
    .finishing (update_finishing),
    .done      (update_done),
    .result    (updated)
  );

  // job sequence

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= JOB_IDLE;
    end else begin
      case (state)
        JOB_IDLE: begin
          if (pop) begin
            state <= track_enable ? JOB_WAIT : JOB_FINISH;
          end
        end
        JOB_WAIT: begin
          if (decision_ready[{pair, 1'b0}] && decision_ready[{pair, 1'b1}]) begin
            state <= JOB_LOAD;
          end
        end
        JOB_LOAD: begin
          if (entries_loaded) begin
            state <= JOB_ROWS;
          end
        end
        JOB_ROWS: begin
          if (rows_written == 5'(ROWS)) begin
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

  // captures come frames apart, and flush only while idle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture && capture_busy));
      assert (!(flush && !idle));
    end
  end

endmodule
