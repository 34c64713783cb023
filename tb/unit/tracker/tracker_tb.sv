// Channel tracker unit testbench

`timescale 1ps/1ps

module tracker_tb;

  localparam int MAX_JOBS = 200;
  localparam int PAIRS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #339 clk = !clk;

  // device under test
  logic [3:0]   step_shift = 4'd10;
  logic         track_enable = 1'b1;
  logic         capture = 1'b0;
  logic [4:0]   capture_entry = '0;
  logic [383:0] capture_beams = '0;
  logic         decision_valid = 1'b0;
  logic [4:0]   decision_entry = '0;
  logic [31:0]  decision_levels = '0;
  logic         job_valid = 1'b0;
  logic [5:0]   job_block = '0;
  logic [4:0]   job_entry = '0;
  logic         job_ready;
  logic         job_done;
  logic         flush = 1'b0;
  logic         idle;
  logic         mem_req;
  logic         mem_write;
  logic [1:0]   mem_bank;
  logic [7:0]   mem_row;
  logic [255:0] mem_wdata;
  logic         mem_grant;
  logic [255:0] mem_rdata;

  tracker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .step_shift      (step_shift),
    .track_enable    (track_enable),
    .capture         (capture),
    .capture_entry   (capture_entry),
    .capture_beams   (capture_beams),
    .decision_valid  (decision_valid),
    .decision_entry  (decision_entry),
    .decision_levels (decision_levels),
    .job_valid       (job_valid),
    .job_block       (job_block),
    .job_entry       (job_entry),
    .job_ready       (job_ready),
    .job_done        (job_done),
    .flush           (flush),
    .idle            (idle),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_bank        (mem_bank),
    .mem_row         (mem_row),
    .mem_wdata       (mem_wdata),
    .mem_grant       (mem_grant),
    .mem_rdata       (mem_rdata)
  );

  // cases from the reference model
  logic [255:0] initial_rows [768];
  logic [255:0] final_rows [768];
  logic [31:0]  headers [MAX_JOBS];
  logic [383:0] beams [2 * MAX_JOBS];
  logic [31:0]  codes [2 * MAX_JOBS];
  logic [255:0] expected [16 * MAX_JOBS];
  int           jobs;

  function automatic logic [5:0] block_of(int job);
    return headers[job][29:24];
  endfunction

  function automatic int pair_of(int job);
    return int'(headers[job][23:16]);
  endfunction

  function automatic logic [3:0] step_of(int job);
    return headers[job][11:8];
  endfunction

  function automatic bit reuses(int job);
    return headers[job][7];
  endfunction

  function automatic bit flushes(int job);
    return headers[job][6];
  endfunction

  function automatic bit enabled(int job);
    return headers[job][0];
  endfunction

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    $display("ERROR at %0t ps: %s", $time, message);
    errors++;
  endfunction

  // Channel store: grants at random, with runs of busy cycles like the lanes'
  logic [255:0] chan [3][256];
  logic         grant_allow = 1'b0;
  int           grant_percent = 75;
  int           busy_percent = 3;
  int           frame_busy = 0;
  int           frame_cycles = 56;
  int           busy_left = 0;
  int           writes = 0;

  assign mem_grant = mem_req & grant_allow;

  always @(posedge clk) begin
    if (mem_req && mem_grant) begin
      if (mem_write) begin
        chan[mem_bank][mem_row] = mem_wdata;
        writes++;
      end else begin
        mem_rdata <= chan[mem_bank][mem_row];
      end
    end else begin
      mem_rdata <= {8{$urandom}};
    end

    if (frame_busy > 0) begin
      grant_allow <= ((cycle % frame_cycles) >= frame_busy);
    end else if (busy_left > 0) begin
      busy_left--;
      grant_allow <= 1'b0;
    end else if (($urandom % 100) < busy_percent) begin
      busy_left = 16;
      grant_allow <= 1'b0;
    end else begin
      grant_allow <= (($urandom % 100) < grant_percent);
    end
  end

  // Bank rows outside the block of a job never change
  always @(posedge clk) begin
    if (mem_req && mem_grant && mem_bank > 2'd2) begin
      fail("request to a bank above 2");
    end
  end

  // Captures at least two cycles apart, decisions at their due cycles
  typedef struct {
    longint     due;
    logic [4:0] entry;
    logic [31:0] code;
  } decision_t;

  decision_t decision_queue [$];

  always @(posedge clk) begin
    cycle++;
  end

  // Tracked subcarriers start six frames apart, so their decisions leave
  // the engine at least 168 cycles apart.
  localparam int DECISION_GAP = 168;
  longint last_decision = -DECISION_GAP;

  always @(posedge clk) begin
    decision_valid <= 1'b0;
    foreach (decision_queue[i]) begin
      if (decision_queue[i].due <= cycle && cycle - last_decision >= DECISION_GAP) begin
        last_decision = cycle;
        decision_valid <= 1'b1;
        decision_entry <= decision_queue[i].entry;
        decision_levels <= decision_queue[i].code;
        decision_queue.delete(i);
        break;
      end
    end
  end

  // Drivers change inputs on the falling edge, away from the sampling edge.
  task automatic capture_entry_beams(int entry, logic [383:0] data);
    @(negedge clk);
    capture = 1'b1;
    capture_entry = 5'(entry);
    capture_beams = data;
    @(negedge clk);
    capture = 1'b0;
    capture_beams = {12{$urandom}};
    repeat ($urandom % 30) @(negedge clk);
  endtask

  function automatic void plan_decisions(int job, int delay);
    decision_t entry;
    entry.due = cycle + delay + ($urandom % 200);
    entry.entry = 5'(2 * pair_of(job));
    entry.code = codes[2 * job];
    decision_queue.push_back(entry);
    entry.due = cycle + delay + ($urandom % 200);
    entry.entry = 5'(2 * pair_of(job) + 1);
    entry.code = codes[2 * job + 1];
    decision_queue.push_back(entry);
  endfunction

  logic job_taken = 1'b0;

  always @(posedge clk) begin
    job_taken <= job_valid & job_ready;
  end

  task automatic push_job(int job);
    @(negedge clk);
    job_valid = 1'b1;
    job_block = block_of(job);
    job_entry = 5'(2 * pair_of(job));
    do begin
      @(negedge clk);
    end while (!job_taken);
    job_valid = 1'b0;
    job_block = 6'($urandom);
    job_entry = 5'($urandom);
  endtask

  // Settings change at random while a job runs, and are set for the next
  // job at each job_done, so a job sees only the values of its own start.
  int pops = 0;
  int done_count = 0;
  int pair_owner [PAIRS];
  longint done_cycle [MAX_JOBS];

  always @(posedge clk) begin
    if (dut.pop) begin
      pops++;
      step_shift <= 4'($urandom);
      track_enable <= 1'($urandom);
    end
    if (job_done) begin
      if (done_count + 1 < jobs) begin
        step_shift <= step_of(done_count + 1);
        track_enable <= enabled(done_count + 1);
      end
    end
  end

  // cycles from the decisions to the last write, and from the job's start
  // until its rows are read
  int job_cycles = 0;
  int job_cycles_max = 0;
  longint job_cycles_total = 0;
  int jobs_timed = 0;
  int read_cycles = 0;
  int read_cycles_max = 0;
  longint read_cycles_total = 0;
  int reads_timed = 0;
  bit reading = 1'b0;

  always @(posedge clk) begin
    if (dut.state == dut.JOB_CODES || dut.state == dut.JOB_ROWS || dut.state == dut.JOB_DRAIN) begin
      job_cycles++;
    end
    if (job_done && job_cycles != 0) begin
      job_cycles_max = (job_cycles > job_cycles_max) ? job_cycles : job_cycles_max;
      job_cycles_total += job_cycles;
      jobs_timed++;
      job_cycles = 0;
    end
    if (dut.pop) begin
      reading = 1'b1;
      read_cycles = 0;
    end else if (reading) begin
      read_cycles++;
      if (dut.rows_landed == 5'd16) begin
        read_cycles_max = (read_cycles > read_cycles_max) ? read_cycles : read_cycles_max;
        read_cycles_total += read_cycles;
        reads_timed++;
        reading = 1'b0;
      end else if (dut.state == dut.JOB_FINISH) begin
        reading = 1'b0;
      end
    end
  end

  // rows of each job's block, checked as it completes
  always @(posedge clk) begin
    if (job_done) begin
      int bank;
      int base;
      bank = int'(block_of(done_count)) % 3;
      base = 16 * (int'(block_of(done_count)) / 3);
      for (int r = 0; r < 16; r++) begin
        if (chan[bank][base + r] !== expected[16 * done_count + r]) begin
          fail($sformatf("job %0d block %0d row %0d is %h, expected %h", done_count,
                         block_of(done_count), r, chan[bank][base + r], expected[16 * done_count + r]));
        end
      end
      done_cycle[done_count] = cycle;
      done_count++;
    end
    if (mem_req && mem_write && mem_grant && pops > 0 && !enabled(pops - 1)) begin
      fail($sformatf("job %0d wrote a row with tracking disabled", pops - 1));
    end
    if (job_done && idle) begin
      fail("idle high while a job completes");
    end
  end

  task automatic wait_done(int count, int limit);
    int cycles;
    cycles = 0;
    while (done_count < count && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (done_count < count) begin
      fail($sformatf("only %0d of %0d jobs done", done_count, count));
    end
  endtask

  function automatic bit decision_outstanding(int pair);
    foreach (decision_queue[i]) begin
      if (decision_queue[i].entry[4:1] == 4'(pair)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An entry pair is taken again only once its job is done and its
  // decisions are in, as the sequencer reuses a pair sixteen blocks later.
  task automatic wait_pair(int pair);
    int cycles;
    cycles = 0;
    while ((pair_owner[pair] >= done_count || decision_outstanding(pair)) && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Scenario
  string cases;
  int corrupt;
  int passed = 0;
  int failed = 0;
  int phase_errors;
  bit ready_low;
  longint flush_decisions_cycle;

  task automatic end_phase(string name);
    if (errors == phase_errors) begin
      passed++;
      $display("[%0t ps]   passed: %s", $time, name);
    end else begin
      failed++;
      $display("[%0t ps]   FAILED: %s", $time, name);
    end
    phase_errors = errors;
  endtask

  initial begin
    void'($value$plusargs("grant_percent=%d", grant_percent));
    void'($value$plusargs("busy_percent=%d", busy_percent));
    void'($value$plusargs("frame_busy=%d", frame_busy));
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    $display("store grants %0d%% of cycles, busy runs start in %0d%%", grant_percent, busy_percent);
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_tracker";
    end
    for (int i = 0; i < MAX_JOBS; i++) begin
      headers[i] = '1;
    end
    $readmemh({cases, "/initial.hex"}, initial_rows);
    $readmemh({cases, "/final.hex"}, final_rows);
    $readmemh({cases, "/headers.hex"}, headers);
    $readmemh({cases, "/beams.hex"}, beams);
    $readmemh({cases, "/codes.hex"}, codes);
    $readmemh({cases, "/expected.hex"}, expected);

    // +corrupt=N spoils expected row N, which must fail
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      expected[corrupt][0] = !expected[corrupt][0];
    end
    jobs = 0;
    // the list ends with all ones
    while (jobs < MAX_JOBS && headers[jobs] != '1) begin
      jobs++;
    end
    if (jobs < PAIRS + 2) begin
      $display("ERROR: %0d jobs read from %s", jobs, cases);
      $display("BENCH FAIL");
      $finish;
    end
    $display("read %0d tracker jobs from %s", jobs, cases);
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 256; r++) begin
        chan[b][r] = initial_rows[256 * b + r];
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair_owner[p] = -1;
    end
    step_shift = step_of(0);
    track_enable = enabled(0);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    phase_errors = errors;
    if (!idle) begin
      fail("not idle after reset");
    end

    // queue full: job 0 waits for its decisions while 16 more are queued
    $display("[%0t ps] phase: queue of 16 behind a waiting job", $time);
    for (int j = 0; j <= PAIRS; j++) begin
      if (!reuses(j)) begin
        capture_entry_beams(2 * pair_of(j), beams[2 * j]);
        capture_entry_beams(2 * pair_of(j) + 1, beams[2 * j + 1]);
      end
      pair_owner[pair_of(j)] = j;
      push_job(j);
    end
    ready_low = 1'b1;
    repeat (50) begin
      @(posedge clk);
      ready_low &= !job_ready;
    end
    if (!ready_low) begin
      fail("job_ready high with 16 jobs queued");
    end
    if (done_count != 0) begin
      fail("a job completed before its decisions came");
    end
    for (int j = 0; j < PAIRS; j++) begin
      plan_decisions(j, 0);
    end
    wait_done(PAIRS + 1, 200000);
    end_phase("queue of 16 behind a waiting job");

    // jobs overlapping captures and decisions, with settings changing
    $display("[%0t ps] phase: jobs against the reference model", $time);
    for (int j = PAIRS + 1; j < jobs - 1; j++) begin
      wait_pair(pair_of(j));
      capture_entry_beams(2 * pair_of(j), beams[2 * j]);
      capture_entry_beams(2 * pair_of(j) + 1, beams[2 * j + 1]);
      pair_owner[pair_of(j)] = j;
      plan_decisions(j, 0);
      push_job(j);
    end
    wait_done(jobs - 1, 400000);
    end_phase("jobs against the reference model");

    // flush clears the entries, so the last job waits for new decisions
    $display("[%0t ps] phase: flush clears the decisions", $time);
    capture_entry_beams(2 * pair_of(jobs - 1), beams[2 * (jobs - 1)]);
    capture_entry_beams(2 * pair_of(jobs - 1) + 1, beams[2 * (jobs - 1) + 1]);
    plan_decisions(jobs - 1, 0);
    repeat (300) @(posedge clk);
    if (!idle) begin
      fail("not idle with no job queued");
    end
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    push_job(jobs - 1);
    repeat (300) @(posedge clk);
    if (done_count != jobs - 1) begin
      fail("the job ran on decisions from before the flush");
    end
    flush_decisions_cycle = cycle;
    plan_decisions(jobs - 1, 0);
    wait_done(jobs, 50000);
    if (done_cycle[jobs - 1] <= flush_decisions_cycle) begin
      fail("the job finished before its new decisions");
    end
    end_phase("flush clears the decisions");

    // every row of every bank
    $display("[%0t ps] phase: banks after all jobs", $time);
    repeat (20) @(posedge clk);
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 256; r++) begin
        if (chan[b][r] !== final_rows[256 * b + r]) begin
          fail($sformatf("bank %0d row %0d is %h, expected %h", b, r, chan[b][r], final_rows[256 * b + r]));
        end
      end
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    end_phase("banks after all jobs");

    $display("jobs: %0d, row writes: %0d", done_count, writes);
    $display("cycles a job from its decisions to its last write: mean %0d, max %0d",
             job_cycles_total / jobs_timed, job_cycles_max);
    $display("cycles a job from its start to its rows read: mean %0d, max %0d",
             read_cycles_total / reads_timed, read_cycles_max);
    $display("tracker: %0d passed, %0d failed", passed, failed);
    if (errors == 0 && failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
