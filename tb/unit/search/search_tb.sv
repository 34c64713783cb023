// Search engine unit testbench

`timescale 1ns/1ps

module search_tb;
  import bsdet_pkg::*;

  // sizes shared with gen_vectors.py
  localparam int EPOCHS = 3;
  localparam int EPOCH_VECTORS = 160;
  localparam int VECTORS = EPOCHS * EPOCH_VECTORS;
  localparam int REGION_BUFFERS = 36;
  localparam int GRAM_WORDS = EPOCHS * REGION_BUFFERS * 8;
  localparam int ENTRIES = 8;
  localparam int WATCHDOG_CYCLES = 200000;

  // clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6779;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // device under test
  logic [3:0]   flip_limit;
  logic [2:0]   tenure;
  logic         engine_valid;
  logic         engine_ready;
  logic [351:0] engine_mf;
  logic [31:0]  engine_start;
  vec_tag_t     engine_tag;
  logic         engine_empty;
  logic         gram_write_req;
  logic [3:0]   gram_write_bank;
  logic [5:0]   gram_write_row;
  logic [255:0] gram_write_data;
  logic         gram_write_grant;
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
  logic         decision_valid;
  logic [4:0]   decision_entry;
  logic [31:0]  decision_levels;
  logic         event_flip;

  search dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .flip_limit       (flip_limit),
    .tenure           (tenure),
    .engine_valid     (engine_valid),
    .engine_ready     (engine_ready),
    .engine_mf        (engine_mf),
    .engine_start     (engine_start),
    .engine_tag       (engine_tag),
    .engine_empty     (engine_empty),
    .gram_write_req   (gram_write_req),
    .gram_write_bank  (gram_write_bank),
    .gram_write_row   (gram_write_row),
    .gram_write_data  (gram_write_data),
    .gram_write_grant (gram_write_grant),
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
    .decision_valid   (decision_valid),
    .decision_entry   (decision_entry),
    .decision_levels  (decision_levels),
    .event_flip       (event_flip)
  );

  // vectors and Gram columns from the reference model
  logic [767:0] vectors [VECTORS + 1];
  logic [255:0] gram [GRAM_WORDS];

  // stimulus random numbers, the same in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // testbench state
  int  cycle;
  int  errors;
  int  checked;
  int  corrupt;
  int  corrupt_gram;
  bit  full_rate;
  int  first_alloc;
  int  last_result;
  int  write_set;
  int  write_word;
  int  write_gap;
  int  written_sets;
  int  feed;
  int  feed_gap;
  int  admitted;
  int  stall;
  int  head;
  int  tail;
  int  occupied;
  int  entry_vector [ENTRIES];
  bit  entry_done [ENTRIES];
  bit  vector_done [VECTORS];
  int  epoch_done [EPOCHS];
  int  expected_flips;
  int  counted_flips;
  int  send_gap;
  int  reset_at;
  int  lost;
  bit  in_reset;
  bit  vector_taken;
  int  most_in_flight;
  int  refused_writes;
  int  allocation_waits;
  bit  write_taken;

  function automatic int vector_epoch(input int number);
    return int'(vectors[number][430:429]);
  endfunction

  // present one Gram column write of set write_set
  task automatic drive_write();
    int slot;
    int column;
    int buffer;
    slot = (write_word / 8) % REGION_BUFFERS;
    column = write_word % 8;
    buffer = slot + ((write_set % 2) == 1 ? REGION_BUFFERS : 0);
    gram_write_req = 1'b1;
    gram_write_bank = 4'(buffer % 9);
    gram_write_row = 6'(8 * (buffer / 9) + column);
    gram_write_data = gram[write_set * REGION_BUFFERS * 8 + write_word];
    if (write_set * REGION_BUFFERS * 8 + write_word == corrupt_gram) begin
      gram_write_data[140] = ~gram_write_data[140];
    end
  endtask

  // present vector feed with its own settings
  task automatic drive_vector();
    logic [767:0] word;
    word = vectors[feed];
    engine_valid = 1'b1;
    engine_mf = word[351:0];
    engine_start = word[383:352];
    engine_tag = word[409:384];
    flip_limit = word[419:416];
    tenure = word[422:420];
  endtask

  // a reset loses every vector in the engine and empties the reorder entries
  task automatic forget_engine();
    for (int number = 0; number < feed; number++) begin
      if (!vector_done[number]) begin
        vector_done[number] = 1'b1;
        epoch_done[vector_epoch(number)]++;
        lost++;
      end
    end
    admitted = feed;
    head = 0;
    tail = 0;
    occupied = 0;
    send_gap = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_done[i] = 1'b0;
      entry_vector[i] = -1;
    end
    counted_flips = expected_flips;
  endtask

  task automatic check_result();
    int number;
    logic [767:0] word;
    logic [31:0] expected_levels;
    logic [31:0] expected_negative;
    logic [191:0] expected_magnitude;
    if (!entry_valid(result_index)) begin
      $display("ERROR cycle %0d: result for entry %0d, which holds no vector", cycle, result_index);
      errors++;
      return;
    end
    number = entry_vector[result_index];
    word = vectors[number];
    expected_levels = word[463:432];
    expected_negative = word[495:464];
    expected_magnitude = word[687:496];
    if (corrupt == number) begin
      expected_magnitude[0] = ~expected_magnitude[0];
    end
    if (result_tag !== word[409:384] || result_levels !== expected_levels || result_negative !== expected_negative
        || result_magnitude !== expected_magnitude || result_flips !== word[427:424]
        || result_local_min !== word[428]) begin
      $display("ERROR cycle %0d: vector %0d (epoch %0d, limit %0d, tenure %0d) differs from the model",
               cycle, number, vector_epoch(number), word[419:416], word[422:420]);
      $display("  levels    %h expected %h", result_levels, expected_levels);
      $display("  negative  %h expected %h", result_negative, expected_negative);
      $display("  magnitude %h", result_magnitude);
      $display("  expected  %h", expected_magnitude);
      $display("  flips %0d local_min %0d expected %0d %0d, tag %h expected %h", result_flips, result_local_min,
               word[427:424], word[428], result_tag, word[409:384]);
      errors++;
    end
    if (decision_valid !== result_tag.tracked || (decision_valid && (decision_entry !== result_tag.entry
        || decision_levels !== expected_levels))) begin
      $display("ERROR cycle %0d: decision of vector %0d wrong", cycle, number);
      errors++;
    end
    expected_flips += int'(word[427:424]);
    entry_done[result_index] = 1'b1;
    vector_done[number] = 1'b1;
    epoch_done[vector_epoch(number)]++;
    checked++;
  endtask

  function automatic bit entry_valid(input logic [2:0] index);
    int offset;
    offset = (int'(index) - head + ENTRIES) % ENTRIES;
    return offset < occupied && !entry_done[index];
  endfunction

  // load the vectors and check their count
  initial begin
    bit complete;
    $readmemh("tests/cases/unit_search/vectors.hex", vectors);
    $readmemh("tests/cases/unit_search/gram.hex", gram);
    complete = vectors[VECTORS][767] !== 1'b1;
    for (int i = 0; i < VECTORS; i++) begin
      if (vectors[i][767] !== 1'b1) begin
        complete = 1'b0;
      end
    end
    if (!complete) begin
      $error("tests/cases/unit_search/vectors.hex does not hold exactly %0d vectors", VECTORS);
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    if (!$value$plusargs("corrupt_gram=%d", corrupt_gram)) begin
      corrupt_gram = -1;
    end
    full_rate = $test$plusargs("rate");
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'd1;
    end
    random_state = next_random(random_state ^ 32'h5EA2C4E1);
    $display("search_tb: %0d vectors, %0d Gram columns, seed state %h", VECTORS, GRAM_WORDS, random_state);
  end

  // reset
  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // stimulus, output stage and checks
  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    write_set = 0;
    write_word = 0;
    write_gap = 0;
    written_sets = 0;
    feed = 0;
    feed_gap = 0;
    admitted = 0;
    stall = 0;
    head = 0;
    tail = 0;
    occupied = 0;
    expected_flips = 0;
    counted_flips = 0;
    send_gap = 0;
    lost = 0;
    first_alloc = 0;
    last_result = 0;
    in_reset = 1'b0;
    vector_taken = 1'b0;
    most_in_flight = 0;
    refused_writes = 0;
    allocation_waits = 0;
    write_taken = 1'b0;
    for (int e = 0; e < EPOCHS; e++) begin
      epoch_done[e] = 0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      entry_done[i] = 1'b0;
      entry_vector[i] = -1;
    end
    for (int i = 0; i < VECTORS; i++) begin
      vector_done[i] = 1'b0;
    end
    engine_valid = 1'b0;
    engine_mf = '0;
    engine_start = '0;
    engine_tag = '0;
    flip_limit = 4'd8;
    tenure = 3'd2;
    gram_write_req = 1'b0;
    gram_write_bank = '0;
    gram_write_row = '0;
    gram_write_data = '0;
    alloc_ok = 1'b0;
    alloc_index = '0;

    // drive after the falling edge, then sample what the next rising edge takes
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      cycle++;
      random_state = next_random(random_state);

      // reset in mid-traffic for four cycles
      if (cycle == reset_at) begin
        rst_n = 1'b0;
        $display("cycle %0d: reset with %0d vectors in the engine", cycle, feed - checked - lost);
      end else if (cycle == reset_at + 4) begin
        rst_n = 1'b1;
      end

      // retire the transfers of the last rising edge
      if (vector_taken) begin
        engine_valid = 1'b0;
        feed_gap = (random_state[3:0] == 4'd0) ? int'(random_state[9:4]) : int'(random_state[5:4]);
        if (full_rate) begin
          feed_gap = 0;
        end
        flip_limit = 4'(random_state[15:12] % 9);
        tenure = random_state[18:16];
      end
      if (write_taken) begin
        gram_write_req = 1'b0;
        write_word++;
        write_gap = int'(random_state[2:0] % 3);
        if (write_word == REGION_BUFFERS * 8) begin
          $display("cycle %0d: Gram set %0d written", cycle, write_set);
          written_sets++;
          write_set++;
          write_word = 0;
        end
      end

      // send entries in order and free them, with stalls on the output
      if (send_gap > 0) begin
        send_gap--;
      end else if (occupied > 0 && entry_done[head]) begin
        entry_done[head] = 1'b0;
        head = (head + 1) % ENTRIES;
        occupied--;
        send_gap = (random_state[23:20] == 4'd0) ? int'(random_state[29:24]) : int'(random_state[21:20]);
        if (full_rate) begin
          send_gap = 0;
        end
      end
      if (stall > 0) begin
        stall--;
      end else if (random_state[31:27] == 5'd0 && !full_rate) begin
        stall = int'(random_state[26:24]) + 1;
      end
      alloc_ok = occupied < ENTRIES && stall == 0;
      alloc_index = 3'(tail);

      // Gram writes: set 0 before any vector, set 1 beside epoch 0, set 2 once epoch 0 is done
      if (!gram_write_req && write_set < EPOCHS) begin
        if (write_gap > 0) begin
          write_gap--;
        end else if (write_set < 2 || epoch_done[0] == EPOCH_VECTORS) begin
          drive_write();
        end
      end

      // vectors of an epoch wait for their Gram set
      if (!engine_valid) begin
        if (feed_gap > 0) begin
          feed_gap--;
        end else if (feed < VECTORS && written_sets > vector_epoch(feed)) begin
          drive_vector();
        end
      end

      // let the outputs settle on the new inputs
      #(period_ns / 4.0);

      // in reset nothing is taken, and from the second cycle on nothing is offered
      if (!rst_n) begin
        if (engine_ready !== 1'b0 || gram_write_grant !== 1'b0) begin
          $display("ERROR cycle %0d: a transfer is taken in reset", cycle);
          errors++;
        end
        if (in_reset && (alloc !== 1'b0 || result_valid !== 1'b0 || decision_valid !== 1'b0 || event_flip !== 1'b0)) begin
          $display("ERROR cycle %0d: output pulse in reset", cycle);
          errors++;
        end
        if (!in_reset) begin
          forget_engine();
        end
        in_reset = 1'b1;
        feed_gap = 0;
        vector_taken = 1'b0;
        write_taken = 1'b0;
        continue;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        if (engine_valid && engine_ready !== 1'b1) begin
          $display("ERROR cycle %0d: no vector taken in the first cycle after reset", cycle);
          errors++;
        end else if (engine_valid) begin
          $display("cycle %0d: vector %0d taken in the first cycle after reset", cycle, feed);
        end
      end

      // engine handshakes
      if (alloc === 1'b1 && (!alloc_ok || admitted == feed)) begin
        $display("ERROR cycle %0d: alloc without a free entry or a waiting vector", cycle);
        errors++;
      end
      if (engine_empty !== (feed == checked + lost && !engine_valid)) begin
        $display("ERROR cycle %0d: engine_empty %b with %0d vectors in the engine", cycle, engine_empty, feed - checked);
        errors++;
      end
      if (event_flip === 1'b1) begin
        counted_flips++;
      end

      // results into the reorder entries
      if (result_valid === 1'b1) begin
        check_result();
      end else if (decision_valid === 1'b1) begin
        $display("ERROR cycle %0d: decision without a result", cycle);
        errors++;
      end

      // admission takes the oldest waiting vector into the next entry
      if (alloc === 1'b1 && admitted == 0) begin
        first_alloc = cycle;
      end
      if (result_valid === 1'b1) begin
        last_result = cycle;
      end
      if (alloc === 1'b1) begin
        entry_vector[tail] = admitted;
        entry_done[tail] = 1'b0;
        tail = (tail + 1) % ENTRIES;
        occupied++;
        admitted++;
      end

      // count what the run exercised
      if (admitted - checked - lost > most_in_flight) begin
        most_in_flight = admitted - checked - lost;
      end
      if (gram_write_req && !gram_write_grant) begin
        refused_writes++;
      end
      if (!alloc_ok && feed > admitted) begin
        allocation_waits++;
      end

      // transfers at the next rising edge
      vector_taken = engine_valid && engine_ready;
      if (vector_taken) begin
        feed++;
      end
      write_taken = gram_write_req && gram_write_grant;

      if (checked > 0 && checked % 80 == 0 && result_valid === 1'b1) begin
        $display("cycle %0d: %0d of %0d vectors checked, %0d errors", cycle, checked, VECTORS, errors);
      end

      // finish
      if (checked + lost == VECTORS) begin
        repeat (2) @(negedge clk);
        if (engine_empty !== 1'b1) begin
          $display("ERROR: engine not empty at the end");
          errors++;
        end
        if (counted_flips != expected_flips) begin
          $display("ERROR: %0d flip events, the model took %0d flips", counted_flips, expected_flips);
          errors++;
        end
        $display("search_tb: %0d vectors in flight at most, %0d Gram writes refused, %0d cycles of allocation wait",
                 most_in_flight, refused_writes, allocation_waits);
        $display("search_tb: %0d cycles from the first admission to the last result, %0.1f cycles a vector",
                 last_result - first_alloc, real'(last_result - first_alloc) / real'(checked));
        if (full_rate) begin
          $display("FIGURE cycles_per_vector %0.1f", real'(last_result - first_alloc) / real'(checked));
        end
        if (most_in_flight != 7 || refused_writes == 0 || (allocation_waits == 0 && !full_rate)) begin
          $display("ERROR: the run did not fill the engine, refuse a write and wait for allocation");
          errors++;
        end
        $display("search_tb: %0d vectors checked, %0d lost to reset, %0d flips, %0d cycles, %0d errors",
                 checked, lost, counted_flips, cycle, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $error("%0d errors", errors);
          $display("BENCH FAIL");
        end
        $finish;
      end
      if (cycle > WATCHDOG_CYCLES) begin
        $error("watchdog after %0d cycles, %0d of %0d vectors checked", cycle, checked, VECTORS);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
