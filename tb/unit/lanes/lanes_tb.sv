// Lane and channel store unit testbench

`timescale 1ns/1ps

module lanes_tb;
  import bsdet_pkg::*;

  localparam int MAX_LOADS = 2048;
  localparam int MAX_VECTORS = 1024;
  localparam int MAX_JOBS = 64;
  localparam int WATCHDOG = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.339 clk = !clk;

  // DUT connections
  logic         vector_start;
  logic [383:0] vector_beams;
  vec_tag_t     vector_tag;
  logic         lanes_ready;
  logic         lanes_done;
  vec_tag_t     lanes_done_tag;
  logic         mf_read;
  logic [1:0]   mf_bank;
  logic [7:0]   mf_row;
  logic [255:0] mf_data;
  logic         mmse_read;
  logic [2:0]   mmse_bank;
  logic [5:0]   mmse_row;
  logic [255:0] mmse_data;
  logic         gram_read_req;
  logic [1:0]   gram_read_bank;
  logic [7:0]   gram_read_row;
  logic         gram_read_grant;
  logic [255:0] gram_read_data;
  logic         gram_job_valid;
  logic [5:0]   gram_job_block;
  logic         gram_job_half;
  logic         gram_job_ready;
  logic         gram_job_done;
  logic         gram_write_req;
  logic [3:0]   gram_write_bank;
  logic [5:0]   gram_write_row;
  logic [255:0] gram_write_data;
  logic         gram_write_grant;
  logic         engine_valid;
  logic         engine_ready;
  logic [351:0] engine_mf;
  logic [31:0]  engine_start;
  vec_tag_t     engine_tag;
  logic         track_req;
  logic         track_write;
  logic [1:0]   track_bank;
  logic [7:0]   track_row;
  logic [255:0] track_wdata;
  logic         track_grant;
  logic [255:0] track_rdata;
  logic         load_req;
  logic         load_filter;
  logic [2:0]   load_bank;
  logic [7:0]   load_row;
  logic [255:0] load_wdata;
  logic         load_grant;

  mac_array dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .vector_start     (vector_start),
    .vector_beams     (vector_beams),
    .vector_tag       (vector_tag),
    .lanes_ready      (lanes_ready),
    .lanes_done       (lanes_done),
    .lanes_done_tag   (lanes_done_tag),
    .mf_read          (mf_read),
    .mf_bank          (mf_bank),
    .mf_row           (mf_row),
    .mf_data          (mf_data),
    .mmse_read        (mmse_read),
    .mmse_bank        (mmse_bank),
    .mmse_row         (mmse_row),
    .mmse_data        (mmse_data),
    .gram_read_req    (gram_read_req),
    .gram_read_bank   (gram_read_bank),
    .gram_read_row    (gram_read_row),
    .gram_read_grant  (gram_read_grant),
    .gram_read_data   (gram_read_data),
    .gram_job_valid   (gram_job_valid),
    .gram_job_block   (gram_job_block),
    .gram_job_half    (gram_job_half),
    .gram_job_ready   (gram_job_ready),
    .gram_job_done    (gram_job_done),
    .gram_write_req   (gram_write_req),
    .gram_write_bank  (gram_write_bank),
    .gram_write_row   (gram_write_row),
    .gram_write_data  (gram_write_data),
    .gram_write_grant (gram_write_grant),
    .engine_valid     (engine_valid),
    .engine_ready     (engine_ready),
    .engine_mf        (engine_mf),
    .engine_start     (engine_start),
    .engine_tag       (engine_tag)
  );

  chan_store store (
    .clk             (clk),
    .mf_read         (mf_read),
    .mf_bank         (mf_bank),
    .mf_row          (mf_row),
    .mf_data         (mf_data),
    .mmse_read       (mmse_read),
    .mmse_bank       (mmse_bank),
    .mmse_row        (mmse_row),
    .mmse_data       (mmse_data),
    .gram_read_req   (gram_read_req),
    .gram_read_bank  (gram_read_bank),
    .gram_read_row   (gram_read_row),
    .gram_read_grant (gram_read_grant),
    .gram_read_data  (gram_read_data),
    .track_req       (track_req),
    .track_write     (track_write),
    .track_bank      (track_bank),
    .track_row       (track_row),
    .track_wdata     (track_wdata),
    .track_grant     (track_grant),
    .track_rdata     (track_rdata),
    .load_req        (load_req),
    .load_filter     (load_filter),
    .load_bank       (load_bank),
    .load_row        (load_row),
    .load_wdata      (load_wdata),
    .load_grant      (load_grant)
  );

  // cases
  logic [31:0]  counts [3];
  logic [267:0] loads [MAX_LOADS];
  logic [389:0] vectors [MAX_VECTORS];
  logic [383:0] expected [MAX_VECTORS];
  logic [6:0]   jobs [MAX_JOBS];
  logic [255:0] columns [MAX_JOBS*8];
  int           load_count;
  int           vector_count;
  int           job_count;

  // settings
  string cases;
  int    engine_stall;
  int    grant_stall;
  int    gap;
  int    agents;
  int    rate;
  int    corrupt;
  int    corrupt_column;
  int    corrupt_track;
  int    seed;
  int    reset_at;

  // progress
  int    errors = 0;
  int    cycle = 0;
  bit    preloaded = 1'b0;
  int    started = 0;
  int    done_count = 0;
  int    checked = 0;
  int    jobs_sent = 0;
  int    jobs_done = 0;
  int    last_start = -1;
  int    shortest = 1 << 30;
  int    longest = 0;
  int    track_reads = 0;
  int    track_writes = 0;

  task automatic fail(input string message);
    errors++;
    $display("lanes_tb: FAIL at cycle %0d: %s", cycle, message);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/unit_lanes";
    if (!$value$plusargs("engine_stall=%d", engine_stall))
      engine_stall = 0;
    if (!$value$plusargs("grant_stall=%d", grant_stall))
      grant_stall = 0;
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    if (!$value$plusargs("agents=%d", agents))
      agents = 1;
    if (!$value$plusargs("rate=%d", rate))
      rate = 0;
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = -1;
    if (!$value$plusargs("corrupt_column=%d", corrupt_column))
      corrupt_column = -1;
    if (!$value$plusargs("corrupt_track=%d", corrupt_track))
      corrupt_track = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    counts[0] = 0;
    $readmemh({cases, "/counts.hex"}, counts);
    load_count = counts[0];
    vector_count = counts[1];
    job_count = counts[2];
    if (load_count == 0 || vector_count == 0 || job_count == 0 || load_count > MAX_LOADS
        || vector_count > MAX_VECTORS || job_count > MAX_JOBS) begin
      $display("lanes_tb: cannot use the cases in %s", cases);
      $display("BENCH FAIL");
      $fatal(1, "lanes_tb: no cases");
    end
    $readmemh({cases, "/loads.hex"}, loads, 0, load_count - 1);
    $readmemh({cases, "/vectors.hex"}, vectors, 0, vector_count - 1);
    $readmemh({cases, "/expected.hex"}, expected, 0, vector_count - 1);
    $readmemh({cases, "/jobs.hex"}, jobs, 0, job_count - 1);
    $readmemh({cases, "/columns.hex"}, columns, 0, 8 * job_count - 1);
    // flip one expected bit where asked, to see each check fail
    if (corrupt >= 0 && corrupt < vector_count)
      expected[corrupt][0] = !expected[corrupt][0];
    if (corrupt_column >= 0 && corrupt_column < 8 * job_count)
      columns[corrupt_column][17] = !columns[corrupt_column][17];
    $display("lanes_tb: LANES %0d, frame %0d cycles, %0d row loads, %0d vectors, %0d Gram jobs",
             LANES, FRAME_CYCLES, load_count, vector_count, job_count);
    $display("lanes_tb: engine stall %0d%%, grant stall %0d%%, start gap %0d%%, agents %0d, rate check %0d",
             engine_stall, grant_stall, gap, agents, rate);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // reset in mid-traffic: the lanes drop their work, and the vectors and jobs start over
  int reset_end = -1;

  always @(posedge clk) begin
    if (cycle == reset_at) begin
      $display("lanes_tb: reset at cycle %0d with %0d vectors started and %0d Gram jobs sent", cycle,
               started, jobs_sent);
      rst_n <= 1'b0;
    end
    if (reset_at >= 0 && cycle == reset_at + 5) begin
      rst_n <= 1'b1;
      reset_end = cycle + 1;
    end
    if (reset_at >= 0 && cycle > reset_at + 1 && cycle <= reset_at + 5
        && (lanes_ready || engine_valid || lanes_done || mf_read || mmse_read || gram_read_req
            || gram_write_req || gram_job_done))
      fail("a control output is active in reset");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG) begin
      $display("lanes_tb: watchdog after %0d cycles: %0d of %0d vectors, %0d of %0d Gram jobs",
               cycle, checked, vector_count, jobs_done, job_count);
      $display("BENCH FAIL");
      $fatal(1, "lanes_tb: watchdog");
    end
  end

  // channel store contents as written, for the tracker's checks
  logic [255:0] shadow [3][256];
  bit           known [3][256];

  // loader: every case row first, then spare rows while traffic runs
  int load_index = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_req <= 1'b0;
    end else begin
      if (load_req && load_grant) begin
        if (!load_filter) begin
          shadow[load_bank][load_row] = load_wdata;
          known[load_bank][load_row] = 1'b1;
        end
        load_req <= 1'b0;
      end
      if (!preloaded && load_index == load_count && !(load_req && !load_grant)) begin
        preloaded <= 1'b1;
        $display("lanes_tb: %0d rows loaded at cycle %0d", load_count, cycle);
      end
      if ((!load_req || load_grant) && load_index < load_count) begin
        load_req <= 1'b1;
        {load_filter, load_bank, load_row, load_wdata} <= loads[load_index];
        load_index <= load_index + 1;
      end else if ((!load_req || load_grant) && preloaded && agents != 0 && $urandom_range(99) < 20) begin
        load_req <= 1'b1;
        load_filter <= 1'($urandom_range(1));
        load_wdata <= {8{$urandom()}};
        if ($urandom_range(1) == 0) begin
          load_filter <= 1'b0;
          load_bank <= 3'($urandom_range(2));
          load_row <= 8'(192 + $urandom_range(63));
        end else begin
          load_filter <= 1'b1;
          load_bank <= 3'(1 + $urandom_range(3));
          load_row <= 8'(56 + $urandom_range(7));
        end
      end
    end
  end

  // tracker: reads of any loaded row and writes of spare rows, checked against the shadow
  logic         track_check;
  logic [255:0] track_expect;

  always @(posedge clk) begin
    if (!rst_n) begin
      track_req <= 1'b0;
      track_check <= 1'b0;
    end else begin
      track_check <= 1'b0;
      if (track_check) begin
        track_reads++;
        if (track_rdata !== track_expect)
          fail("tracker read data differs from the row written");
      end
      if (track_req && track_grant) begin
        if (track_write) begin
          shadow[track_bank][track_row] = track_wdata;
          known[track_bank][track_row] = 1'b1;
          track_writes++;
        end else begin
          track_check <= 1'b1;
          track_expect <= shadow[track_bank][track_row] ^ 256'(corrupt_track != 0 && track_reads == 10);
        end
        track_req <= 1'b0;
      end
      if ((!track_req || track_grant) && preloaded && agents != 0 && $urandom_range(99) < 30) begin
        logic [1:0] bank;
        logic [7:0] row;
        bank = 2'($urandom_range(2));
        row = 8'($urandom_range(255));
        if (row >= 8'd192 && $urandom_range(1) == 0) begin
          track_req <= 1'b1;
          track_write <= 1'b1;
          track_bank <= bank;
          track_row <= row;
          track_wdata <= {8{$urandom()}};
        end else if (known[bank][row]) begin
          track_req <= 1'b1;
          track_write <= 1'b0;
          track_bank <= bank;
          track_row <= row;
        end
      end
    end
  end

  // sequencer side: vectors as soon as the lanes are ready
  logic want_start;
  int   vector_index = 0;
  int   hold = 0;

  assign vector_start = want_start && lanes_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      want_start <= 1'b0;
      vector_index <= 0;
      started = 0;
      last_start = -1;
      hold = 0;
    end else begin
      if (vector_start && started == 0 && reset_end >= 0)
        $display("lanes_tb: first vector after the reset starts %0d cycles after it ends", cycle - reset_end);
      if (vector_start) begin
        if (last_start >= 0) begin
          if (cycle - last_start < shortest)
            shortest = cycle - last_start;
          if (cycle - last_start > longest)
            longest = cycle - last_start;
          if (cycle - last_start < FRAME_CYCLES)
            fail($sformatf("vector %0d started %0d cycles after the previous one", started, cycle - last_start));
          if (rate != 0 && cycle - last_start != FRAME_CYCLES)
            fail($sformatf("vector %0d started %0d cycles after the previous one, not %0d",
                           started, cycle - last_start, FRAME_CYCLES));
        end
        last_start = cycle;
        started++;
        hold = $urandom_range(99) < gap ? FRAME_CYCLES + $urandom_range(40) : 0;
      end else if (hold > 0) begin
        hold--;
      end
      if (preloaded && vector_index < vector_count && (!want_start || vector_start) && hold == 0) begin
        want_start <= 1'b1;
        vector_beams <= vectors[vector_index][383:0];
        vector_tag <= '0;
        vector_tag.block <= vectors[vector_index][389:384];
        vector_tag.slot <= 4'(vector_index >> 13);
        vector_tag.symbol <= 4'(vector_index >> 9);
        vector_tag.subc <= 4'(vector_index >> 5);
        vector_tag.entry <= 5'(vector_index);
        vector_tag.half <= 1'(vector_index >> 2);
        vector_index <= vector_index + 1;
      end else if (vector_start) begin
        want_start <= 1'b0;
      end
    end
  end

  function automatic vec_tag_t tag_of(input int index);
    vec_tag_t tag;
    tag = '0;
    tag.block = vectors[index][389:384];
    tag.slot = 4'(index >> 13);
    tag.symbol = 4'(index >> 9);
    tag.subc = 4'(index >> 5);
    tag.entry = 5'(index);
    tag.half = 1'(index >> 2);
    return tag;
  endfunction

  // lanes done in start order
  always @(posedge clk) begin
    if (!rst_n)
      done_count = 0;
    else if (lanes_done) begin
      if (done_count >= started)
        fail("lanes_done without a vector in the lanes");
      else if (lanes_done_tag !== tag_of(done_count))
        fail($sformatf("lanes_done tag of vector %0d is wrong", done_count));
      done_count++;
    end
  end

  // engine side: take records with random stalls and check them in order
  always @(posedge clk) begin
    if (!rst_n) begin
      engine_ready <= 1'b0;
      checked = 0;
    end else begin
      engine_ready <= $urandom_range(99) >= engine_stall;
      if (engine_valid && engine_ready) begin
        if (checked >= vector_count) begin
          fail("record beyond the last vector");
        end else begin
          if (engine_tag !== tag_of(checked))
            fail($sformatf("record %0d carries the tag of another vector", checked));
          if (engine_mf !== expected[checked][383:32])
            fail($sformatf("record %0d: matched filter %h, expected %h", checked, engine_mf,
                           expected[checked][383:32]));
          if (engine_start !== expected[checked][31:0])
            fail($sformatf("record %0d: start point %h, expected %h", checked, engine_start,
                           expected[checked][31:0]));
          checked++;
          if (checked % 32 == 0 || checked == vector_count)
            $display("lanes_tb: %0d of %0d records checked at cycle %0d", checked, vector_count, cycle);
        end
      end
    end
  end

  // Gram jobs one at a time, columns granted with random stalls
  logic grant_allow;
  int   job_columns;
  bit   column_seen [8];

  assign gram_write_grant = gram_write_req && grant_allow;

  always @(posedge clk) begin
    if (!rst_n) begin
      gram_job_valid <= 1'b0;
      grant_allow <= 1'b0;
      job_columns = 0;
      jobs_sent = 0;
      jobs_done = 0;
    end else begin
      grant_allow <= $urandom_range(99) >= grant_stall;
      if (gram_job_valid && gram_job_ready) begin
        gram_job_valid <= 1'b0;
        jobs_sent++;
        job_columns = 0;
        for (int m = 0; m < 8; m++)
          column_seen[m] = 1'b0;
      end
      if (gram_write_grant) begin
        int q;
        int m;
        q = 2 * jobs[jobs_done][6:1] + jobs[jobs_done][0];
        m = gram_write_row - 8 * (q / 9);
        if (jobs_sent != jobs_done + 1)
          fail("column write outside a job");
        else if (gram_write_bank != 4'(q % 9) || m < 0 || m > 7)
          fail($sformatf("job %0d writes bank %0d row %0d, outside its buffer", jobs_done,
                         gram_write_bank, gram_write_row));
        else begin
          if (column_seen[m])
            fail($sformatf("job %0d writes column %0d twice", jobs_done, m));
          column_seen[m] = 1'b1;
          if (gram_write_data !== columns[8 * jobs_done + m])
            fail($sformatf("job %0d column %0d: %h, expected %h", jobs_done, m, gram_write_data,
                           columns[8 * jobs_done + m]));
        end
        job_columns++;
      end
      if (gram_job_done) begin
        if (job_columns != 8)
          fail($sformatf("job %0d done after %0d column writes", jobs_done, job_columns));
        jobs_done++;
        $display("lanes_tb: Gram job %0d of %0d done at cycle %0d", jobs_done, job_count, cycle);
      end
      if (preloaded && !gram_job_valid && jobs_sent == jobs_done && jobs_sent < job_count
          && !gram_job_done) begin
        gram_job_valid <= 1'b1;
        gram_job_block <= jobs[jobs_sent][6:1];
        gram_job_half <= jobs[jobs_sent][0];
      end
    end
  end

  // finish once every vector and job is checked and the lanes are idle
  always @(posedge clk) begin
    if (checked == vector_count && jobs_done == job_count && vector_count > 0) begin
      repeat (4 * FRAME_CYCLES) @(posedge clk);
      if (done_count != vector_count)
        fail($sformatf("%0d lanes_done pulses for %0d vectors", done_count, vector_count));
      if (engine_valid)
        fail("a record beyond the last vector");
      $display("lanes_tb: starts %0d to %0d cycles apart; %0d tracker reads and %0d writes checked",
               shortest, longest, track_reads, track_writes);
      if (rate != 0)
        $display("FIGURE frame_cycles %0d", shortest);
      if (errors == 0)
        $display("BENCH PASS");
      else begin
        $display("lanes_tb: %0d errors", errors);
        $display("BENCH FAIL");
        $fatal(1, "lanes_tb: %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
