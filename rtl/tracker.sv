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
  // own reads, so none is lost while a job reads its entries.
  logic         capture_busy;
  logic         capture_second;
  logic [4:0]   capture_slot;
  logic [383:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_second <= 1'b0;
    end else if (capture) begin
      capture_busy <= 1'b1;
      capture_second <= 1'b0;
    end else if (capture_busy) begin
      capture_busy <= !capture_second;
      capture_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_slot <= capture_entry;
      capture_data <= capture_beams;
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
  logic [QUEUE-1:0][10:0] queue;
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
      queue[queue_tail] <= {job_block, job_entry};
    end
  end

  // job taken from the queue, settings latched with it
  logic [3:0] pair;
  logic [3:0] step;
  logic [5:0] block_third;

  assign block_third = queue[queue_head][10:5] / 6'd3;

  always_ff @(posedge clk) begin
    if (pop) begin
      pair <= queue[queue_head][4:1];
      step <= step_shift;
      mem_bank <= 2'(queue[queue_head][10:5] - 6'd3 * block_third);
    end
  end

  logic [7:0] row_base;

  always_ff @(posedge clk) begin
    if (pop) begin
      row_base <= {block_third[3:0], 4'd0};
    end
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

  assign res_read = (state == JOB_LOAD) & !res_index[2] & !capture_busy;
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

  assign res_ce = capture_busy | res_read;
  assign res_we = capture_busy;
  assign res_addr = capture_busy ? {capture_slot, capture_second} : {pair, res_index[1:0]};
  assign res_wdata = capture_second ? {128'd0, capture_data[383:256]} : capture_data[255:0];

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

  // beams of the two subcarriers, shifted a beam a row, and their decisions
  logic [383:0] beams_first;
  logic [383:0] beams_second;
  logic [31:0]  code_first;
  logic [31:0]  code_second;

  // row loop
  logic         inject_first;
  logic         inject_second;
  logic         use_result;
  logic         update_done;
  logic [255:0] update_row;
  logic [255:0] updated;

  always_ff @(posedge clk) begin
    if (res_landing) begin
      case (res_land_index)
        2'd0: beams_first[255:0] <= res_rdata;
        2'd1: beams_first[383:256] <= res_rdata[127:0];
        2'd2: beams_second[255:0] <= res_rdata;
        default: beams_second[383:256] <= res_rdata[127:0];
      endcase
    end
    if (inject_first) begin
      beams_first <= beams_first >> 24;
    end
    if (inject_second) begin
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

  // The row read for the next pass lands in the prefetch register while the
  // current row's second pass runs, and each result waits in the write
  // buffer while the next row's first pass runs.
  logic         prefetch_valid;
  logic [255:0] prefetch;
  logic         read_landing;
  logic [4:0]   rows_fetched;
  logic [4:0]   rows_written;
  logic         pass_active;
  logic         pass_second;
  logic [3:0]   pass_row;
  logic [3:0]   rows_started;
  logic         result_pending;
  logic         result_move;
  logic         write_valid;
  logic [3:0]   write_row;
  logic         want_write;
  logic         want_read;

  assign inject_second = update_done & !pass_second;
  assign result_move = (result_pending | (update_done & pass_second)) & !write_valid;
  assign inject_first = (state == JOB_ROWS) & prefetch_valid
                      & (!pass_active | (update_done & pass_second))
                      & (!(result_pending | (update_done & pass_second)) | result_move);
  assign use_result = inject_second | (pass_second & !inject_first);
  assign update_row = use_result ? updated : prefetch;

  always_ff @(posedge clk) begin
    if (!rst_n || state != JOB_ROWS) begin
      pass_active <= 1'b0;
      pass_second <= 1'b0;
      pass_row <= '0;
      rows_started <= '0;
      result_pending <= 1'b0;
      prefetch_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (inject_first) begin
        pass_active <= 1'b1;
        pass_second <= 1'b0;
      end else if (inject_second) begin
        pass_second <= 1'b1;
      end else if (update_done) begin
        pass_active <= 1'b0;
      end
      if (inject_first) begin
        pass_row <= rows_started;
        rows_started <= rows_started + 4'd1;
      end

      result_pending <= (result_pending | (update_done & pass_second)) & !result_move;

      if (read_landing) begin
        prefetch_valid <= 1'b1;
      end else if (inject_second) begin
        prefetch_valid <= 1'b0;
      end

      if (result_move) begin
        write_valid <= 1'b1;
      end else if (mem_req && mem_write && mem_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_landing) begin
      prefetch <= mem_rdata;
    end
    if (result_move) begin
      mem_wdata <= updated;
      write_row <= pass_row;
    end
  end

  // one request at a time, the write ahead of the next read
  assign want_write = write_valid & !(mem_req & mem_write);
  assign want_read = (state == JOB_ROWS) & !rows_fetched[4] & !prefetch_valid & !read_landing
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
      mem_row <= row_base + {4'd0, want_write ? write_row : rows_fetched[3:0]};
    end
  end

  tracker_update u_update (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (inject_first | inject_second),
    .row    (update_row),
    .beam   (use_result ? beams_second[23:0] : beams_first[23:0]),
    .code   (use_result ? code_second : code_first),
    .step   (step),
    .done   (update_done),
    .result (updated)
  );

  // job sequence
  logic entries_loaded;

  assign entries_loaded = res_index[2] & dec_index[1] & !res_landing & !dec_landing;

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
      assert (!(capture && capture_busy && !capture_second));
      assert (!(flush && !idle));
    end
  end

endmodule
