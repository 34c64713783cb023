// Register port unit testbench

`timescale 1ps/1ps

module regs_tb;

  import bsdet_pkg::*;

  // clocks and reset pins
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_reg_pin_n = 1'b0;

  always #339 clk_core = !clk_core;
  always #2500 clk_reg = !clk_reg;

  logic core_rst_n;
  logic core_port_rst_n;
  logic reg_rst_n;
  logic reg_port_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_pin_n),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_pin_n  (rst_reg_pin_n),
    .port_rst_n (reg_port_rst_n),
    .rst_n      (reg_rst_n)
  );

  // device under test
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  flip_limit;
  logic [2:0]  tenure;
  logic [3:0]  step_shift;
  logic        track_enable;
  logic [5:0]  blocks_in_use;
  logic        status_running = 1'b0;
  logic        status_load_pending = 1'b0;
  logic        status_stream_reset = 1'b0;
  logic [7:0]  fifo_level = '0;
  logic [9:0]  events = '0;

  regs dut (
    .clk_reg             (clk_reg),
    .reg_rst_n           (reg_rst_n),
    .reg_port_rst_n      (reg_port_rst_n),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .flip_limit          (flip_limit),
    .tenure              (tenure),
    .step_shift          (step_shift),
    .track_enable        (track_enable),
    .blocks_in_use       (blocks_in_use),
    .status_running      (status_running),
    .status_load_pending (status_load_pending),
    .status_stream_reset (status_stream_reset),
    .fifo_level          (fifo_level),
    .event_vector        (events[0]),
    .event_slot          (events[1]),
    .event_dropped       (events[2]),
    .event_aborted       (events[3]),
    .event_bad_packet    (events[4]),
    .event_bad_mask      (events[5]),
    .event_bad_load      (events[6]),
    .event_framing       (events[7]),
    .event_lane_stall    (events[8]),
    .event_flip          (events[9])
  );

  // +corrupt spoils the expected ID, which must fail
  logic [31:0] ID_VALUE = {16'hB5DE, 8'(LANES), 8'(BLOCKS)};

  // counter index by event, in map order
  function automatic logic [7:0] counter_addr(int index);
    return (index == 9) ? 8'h12 : 8'h08 + 8'(index);
  endfunction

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

  task automatic begin_phase(string name);
    phase_name = name;
    phase_errors = errors;
    $display("[%0t ps] phase: %s", $time, name);
  endtask

  task automatic end_phase();
    if (errors == phase_errors) begin
      phases_passed++;
      $display("[%0t ps]   passed, %0d checks so far", $time, checks);
    end else begin
      phases_failed++;
      $display("[%0t ps]   FAILED with %0d errors", $time, errors - phase_errors);
    end
  endtask

  // Accesses, four-phase on clk_reg
  logic [31:0] last_read;
  int          last_cycles;

  // The two clocks come back to the same phase every 1,695 ns, the least
  // common multiple of their periods. An access that starts there is
  // performed at the same core edge every time, which lets a test put an
  // event into the cycle of a write.
  localparam longint PATTERN_PS = 1695000;

  task automatic wait_aligned();
    do begin
      @(negedge clk_reg);
    end while ($time % PATTERN_PS != 0);
  endtask

  // The host drives and samples on the falling edge of clk_reg. With
  // at_once, the request goes out on the first falling edge, and with
  // aligned, on the first one at the start of the common period.
  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata, bit at_once = 1'b0,
                        bit aligned = 1'b0);
    int cycles;
    int limit;
    limit = 200;
    if (aligned) begin
      wait_aligned();
    end else begin
      @(negedge clk_reg);
    end
    if (!at_once && !aligned) begin
      @(negedge clk_reg);
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (!reg_ack && cycles < limit);
    last_cycles = cycles;
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %02h after %0d cycles", addr, cycles));
    end
    last_read = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack && cycles < limit);
    if (reg_ack) begin
      fail("reg_ack did not fall after reg_req");
    end
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] wdata);
    access(1'b1, addr, wdata);
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] value, bit at_once = 1'b0);
    access(1'b0, addr, 32'hDEAD_BEEF, at_once);
    checks++;
    if (last_read !== value) begin
      fail($sformatf("address %02h reads %08h, expected %08h", addr, last_read, value));
    end
  endtask

  function automatic void expect_ports(logic [3:0] flips, logic [2:0] tabu, logic [3:0] step, bit enable, logic [5:0] blocks);
    checks++;
    if (flip_limit !== flips || tenure !== tabu || step_shift !== step
        || track_enable !== enable || blocks_in_use !== blocks) begin
      fail($sformatf("ports flip %0d tenure %0d step %0d enable %0d blocks %0d, expected %0d %0d %0d %0d %0d",
                     flip_limit, tenure, step_shift, track_enable, blocks_in_use,
                     flips, tabu, step, enable, blocks));
    end
  endfunction

  task automatic expect_reset_values();
    expect_read(8'h00, ID_VALUE);
    expect_read(8'h01, 32'h0000_0038);
    expect_read(8'h02, 32'h0000_010A);
    expect_read(8'h03, 32'(BLOCKS));
    expect_read(8'h04, 32'h0);
    for (int i = 0; i < 10; i++) begin
      expect_read(counter_addr(i), 32'h0);
    end
    expect_read(8'h11, 32'h0);
    expect_ports(4'd8, 3'd3, 4'd10, 1'b1, 6'(BLOCKS));
  endtask

  // Aligned accesses with a drop or a FIFO level change at a core edge
  // counted from the start of the access, edge 1 being the first.
  int write_edge;

  task automatic drop_at(int edge_number);
    #1;
    repeat (edge_number - 1) @(posedge clk_core);
    #100;
    events[2] = 1'b1;
    @(posedge clk_core);
    #100;
    events[2] = 1'b0;
  endtask

  task automatic level_at(int edge_number, logic [7:0] level);
    #1;
    repeat (edge_number - 1) @(posedge clk_core);
    #100;
    fifo_level = level;
  endtask

  // Find the core edge that performs an aligned write, from the flip limit
  // output of a SEARCH write.
  task automatic find_write_edge();
    logic [3:0] old_limit;
    old_limit = flip_limit;
    write_edge = -1;
    fork
      access(1'b1, 8'h01, 32'(tenure) << 4 | (old_limit == 4'd4 ? 32'd5 : 32'd4), 1'b0, 1'b1);
      begin
        wait_aligned();
        #1;
        for (int k = 1; k < 400 && write_edge < 0; k++) begin
          @(posedge clk_core);
          #100;
          if (flip_limit !== old_limit) begin
            write_edge = k;
          end
        end
      end
    join
    checks++;
    if (write_edge < 0) begin
      fail("the SEARCH write never reached the flip limit output");
    end
  endtask

  // A STATUS write or read at the aligned start with a drop at edge
  // write_edge + offset, from DROP_SEEN clear.
  task automatic drop_near_access(bit write, logic [7:0] addr, int offset);
    fork
      access(write, addr, 32'h0000_0008, 1'b0, 1'b1);
      begin
        wait_aligned();
        drop_at(write_edge + offset);
      end
    join
  endtask

  // Events, one-cycle pulses in the core domain
  task automatic pulse_events(int index, int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_core);
      events[index] <= 1'b1;
      @(posedge clk_core);
      events[index] <= 1'b0;
      repeat ($urandom % 3) @(posedge clk_core);
    end
  endtask

  // Handshake rules
  logic ack_seen = 1'b0;
  logic req_seen = 1'b0;

  always @(posedge clk_reg) begin
    if (started && !reg_rst_n && reg_ack) begin
      fail("reg_ack high while the register side is in reset");
    end
    if (started && reg_ack && !ack_seen && !req_seen) begin
      fail("reg_ack rose without a request");
    end
    ack_seen <= reg_ack;
    req_seen <= reg_req;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Scenario
  int counts [10];
  logic [31:0] value;
  bit acked_in_reset;

  initial begin
    if ($test$plusargs("corrupt")) begin
      ID_VALUE[0] = !ID_VALUE[0];
    end
    repeat (4) @(posedge clk_reg);
    started = 1'b1;
    rst_core_pin_n = 1'b1;
    rst_reg_pin_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    begin_phase("reset values");
    expect_reset_values();
    $display("  an access took %0d register cycles", last_cycles);
    end_phase();

    begin_phase("unlisted addresses read 0 and ignore writes");
    for (int a = 5; a < 256; a++) begin
      if (a == 8) begin
        a = 8'h13;
      end
      write_reg(8'(a), 32'hFFFF_FFFF);
      expect_read(8'(a), 32'h0);
    end
    expect_reset_values();
    end_phase();

    begin_phase("read-only registers ignore writes");
    write_reg(8'h00, 32'h1234_5678);
    write_reg(8'h04, 32'hFFFF_FFFF);
    for (int i = 0; i < 9; i++) begin
      write_reg(counter_addr(i), 32'h0000_0055);
    end
    write_reg(8'h12, 32'h0000_0055);
    expect_reset_values();
    end_phase();

    begin_phase("SEARCH with the flip limit clamped");
    write_reg(8'h01, 32'h0000_0035);
    expect_read(8'h01, 32'h0000_0035);
    expect_ports(4'd5, 3'd3, 4'd10, 1'b1, 6'(BLOCKS));
    write_reg(8'h01, 32'hFFFF_FF7F);
    expect_read(8'h01, 32'h0000_0078);
    write_reg(8'h01, 32'h0000_0009);
    expect_read(8'h01, 32'h0000_0008);
    write_reg(8'h01, 32'h0000_0008);
    expect_read(8'h01, 32'h0000_0008);
    write_reg(8'h01, 32'h0000_0070);
    expect_read(8'h01, 32'h0000_0070);
    expect_ports(4'd0, 3'd7, 4'd10, 1'b1, 6'(BLOCKS));
    end_phase();

    begin_phase("TRACK");
    write_reg(8'h02, 32'hFFFF_FFFF);
    expect_read(8'h02, 32'h0000_010F);
    expect_ports(4'd0, 3'd7, 4'd15, 1'b1, 6'(BLOCKS));
    write_reg(8'h02, 32'h0000_0003);
    expect_read(8'h02, 32'h0000_0003);
    expect_ports(4'd0, 3'd7, 4'd3, 1'b0, 6'(BLOCKS));
    end_phase();

    begin_phase("BLOCKS_IN_USE clamped to 1 to BLOCKS");
    write_reg(8'h03, 32'd0);
    expect_read(8'h03, 32'd1);
    write_reg(8'h03, 32'd5);
    expect_read(8'h03, 32'd5);
    expect_ports(4'd0, 3'd7, 4'd3, 1'b0, 6'd5);
    write_reg(8'h03, 32'(BLOCKS));
    expect_read(8'h03, 32'(BLOCKS));
    write_reg(8'h03, 32'(BLOCKS + 1));
    expect_read(8'h03, 32'(BLOCKS));
    write_reg(8'h03, 32'd63);
    expect_read(8'h03, 32'(BLOCKS));
    write_reg(8'h03, 32'h0000_0047);
    expect_read(8'h03, 32'd7);
    end_phase();

    begin_phase("STATUS follows its inputs");
    status_running = 1'b1;
    expect_read(8'h04, 32'h1);
    status_load_pending = 1'b1;
    expect_read(8'h04, 32'h3);
    status_running = 1'b0;
    status_stream_reset = 1'b1;
    expect_read(8'h04, 32'h6);
    status_load_pending = 1'b0;
    status_stream_reset = 1'b0;
    expect_read(8'h04, 32'h0);
    end_phase();

    begin_phase("event counters");
    for (int i = 0; i < 10; i++) begin
      counts[i] = 1 + i + ($urandom % 20);
    end
    fork
      for (int i = 0; i < 5; i++) begin
        pulse_events(i, counts[i]);
      end
      for (int i = 5; i < 10; i++) begin
        pulse_events(i, counts[i]);
      end
    join
    repeat (4) @(posedge clk_core);
    for (int i = 0; i < 10; i++) begin
      expect_read(counter_addr(i), 32'(counts[i]));
    end
    end_phase();

    begin_phase("DROP_SEEN set by a drop, cleared by STATUS bit 3");
    expect_read(8'h04, 32'h8);
    write_reg(8'h01, 32'h0000_0078);
    write_reg(8'h08, 32'hFFFF_FFFF);
    write_reg(8'h11, 32'hFFFF_FFFE);
    write_reg(8'h20, 32'hFFFF_FFFF);
    expect_read(8'h04, 32'h8);
    write_reg(8'h04, 32'hFFFF_FFF7);
    expect_read(8'h04, 32'h8);
    write_reg(8'h04, 32'h0000_0007);
    expect_read(8'h04, 32'h8);
    status_running = 1'b1;
    status_stream_reset = 1'b1;
    expect_read(8'h04, 32'hD);
    write_reg(8'h04, 32'h0000_0008);
    expect_read(8'h04, 32'h5);
    status_running = 1'b0;
    status_stream_reset = 1'b0;
    pulse_events(2, 1);
    expect_read(8'h04, 32'h8);
    write_reg(8'h04, 32'hFFFF_FFFF);
    expect_read(8'h04, 32'h0);
    end_phase();

    begin_phase("a drop in the cycle of a STATUS clear leaves DROP_SEEN set");
    find_write_edge();
    $display("  an aligned write is performed at core edge %0d", write_edge);
    for (int offset = -2; offset <= 1; offset++) begin
      drop_near_access(1'b1, 8'h04, offset);
      repeat (4) @(posedge clk_core);
      expect_read(8'h04, offset >= 0 ? 32'h8 : 32'h0);
      write_reg(8'h04, 32'h8);
    end
    end_phase();

    begin_phase("DROP_SEEN one cycle after a drop, DROPPED one cycle later");
    begin
      int seen_last;
      int counted_last;
      logic [31:0] dropped_before;
      seen_last = -99;
      counted_last = -99;

      // Each read is aligned, so only the drop moves. A read must see a
      // drop up to some offset and none later, and DROPPED one offset less.
      for (int offset = -6; offset <= 3; offset++) begin
        drop_near_access(1'b0, 8'h04, offset);
        checks++;
        if (last_read[3] && seen_last != offset - 1 && offset != -6) begin
          fail($sformatf("STATUS read sees a drop at offset %0d after missing an earlier one", offset));
        end
        if (last_read[3]) begin
          seen_last = offset;
        end
        write_reg(8'h04, 32'h8);
        access(1'b0, 8'h0A, 32'h0);
        dropped_before = last_read;
        drop_near_access(1'b0, 8'h0A, offset);
        if (last_read != dropped_before) begin
          counted_last = offset;
        end
        write_reg(8'h04, 32'h8);
      end
      $display("  aligned reads see DROP_SEEN up to a drop at offset %0d and DROPPED up to %0d",
               seen_last, counted_last);
      checks++;
      if (seen_last <= -6 || seen_last >= 3) begin
        fail($sformatf("no read boundary between offsets -6 and 3 (last seen %0d)", seen_last));
      end else if (counted_last != seen_last - 1) begin
        fail($sformatf("DROPPED shows a drop up to offset %0d, expected %0d, one cycle after DROP_SEEN",
                       counted_last, seen_last - 1));
      end
    end
    end_phase();

    begin_phase("counters wrap at 32 bits");
    @(negedge clk_core);
    force dut.u_core.counts[4] = 32'hFFFF_FFFE;
    @(negedge clk_core);
    release dut.u_core.counts[4];
    pulse_events(4, 3);
    repeat (4) @(posedge clk_core);
    expect_read(8'h0C, 32'h0000_0001);
    end_phase();

    begin_phase("FIFO_PEAK holds the highest level, cleared by a write with bit 0 at 1");
    @(posedge clk_core);
    fifo_level <= 8'd10;
    @(posedge clk_core);
    fifo_level <= 8'd97;
    @(posedge clk_core);
    fifo_level <= 8'd30;
    repeat (4) @(posedge clk_core);
    expect_read(8'h11, 32'd97);
    write_reg(8'h11, 32'h0);
    expect_read(8'h11, 32'd97);
    write_reg(8'h11, 32'hFFFF_FFFE);
    expect_read(8'h11, 32'd97);
    write_reg(8'h11, 32'h1);
    expect_read(8'h11, 32'd30);
    fifo_level <= 8'd0;
    write_reg(8'h11, 32'hFFFF_FFFF);
    expect_read(8'h11, 32'd0);
    end_phase();

    begin_phase("a FIFO_PEAK clear in the cycle of a new peak");
    find_write_edge();
    fifo_level = 8'd20;
    repeat (4) @(posedge clk_core);
    write_reg(8'h11, 32'h1);
    expect_read(8'h11, 32'd20);

    // The level rises in the clear's cycle and stays, so it is taken in
    // the next cycle.
    fork
      access(1'b1, 8'h11, 32'h1, 1'b0, 1'b1);
      begin
        wait_aligned();
        level_at(write_edge, 8'd60);
      end
    join
    expect_read(8'h11, 32'd60);
    fifo_level = 8'd0;
    write_reg(8'h11, 32'h1);
    expect_read(8'h11, 32'd0);
    end_phase();

    begin_phase("core reset restores the configuration and clears the counters and DROP_SEEN");
    write_reg(8'h01, 32'h0000_0015);
    pulse_events(0, 3);
    pulse_events(2, 1);
    @(posedge clk_core);
    fifo_level <= 8'd44;
    repeat (2) @(posedge clk_core);
    fifo_level <= 8'd0;
    expect_read(8'h04, 32'h8);
    @(posedge clk_core);
    rst_core_pin_n = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_core_pin_n = 1'b1;
    repeat (10) @(posedge clk_core);
    expect_reset_values();
    end_phase();

    begin_phase("an access during a core reset waits and is then performed");
    @(posedge clk_core);
    rst_core_pin_n = 1'b0;
    repeat (10) @(posedge clk_core);
    fork
      write_reg(8'h01, 32'h0000_0043);
      begin
        acked_in_reset = 1'b0;
        repeat (300) begin
          @(posedge clk_core);
          if (reg_ack) begin
            acked_in_reset = 1'b1;
          end
        end
        rst_core_pin_n = 1'b1;
      end
    join
    if (acked_in_reset) begin
      fail("the write was acknowledged during the core reset");
    end
    expect_read(8'h01, 32'h0000_0043);
    expect_ports(4'd3, 3'd4, 4'd10, 1'b1, 6'(BLOCKS));
    end_phase();

    begin_phase("a read in the first cycle after a core reset ends");
    write_reg(8'h01, 32'h0000_0015);
    @(posedge clk_core);
    rst_core_pin_n = 1'b0;
    repeat (5) @(posedge clk_core);
    rst_core_pin_n = 1'b1;
    wait (core_rst_n);
    expect_read(8'h01, 32'h0000_0038, 1'b1);

    // FIFO_PEAK and STATUS first, each after a reset with a peak and a drop
    for (int register_index = 0; register_index < 2; register_index++) begin
      pulse_events(2, 1);
      @(posedge clk_core);
      fifo_level <= 8'd55;
      repeat (2) @(posedge clk_core);
      fifo_level <= 8'd0;
      @(posedge clk_core);
      rst_core_pin_n = 1'b0;
      repeat (5) @(posedge clk_core);
      rst_core_pin_n = 1'b1;
      wait (core_rst_n);
      expect_read(register_index == 0 ? 8'h11 : 8'h04, 32'h0, 1'b1);
    end
    end_phase();

    begin_phase("a register reset drops the access in progress");
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_req = 1'b1;
    @(negedge clk_reg);
    rst_reg_pin_n = 1'b0;
    #600;
    rst_reg_pin_n = 1'b1;
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    if (reg_ack) begin
      fail("reg_ack high after the register reset");
    end
    expect_reset_values();
    end_phase();

    begin_phase("an access in the first cycle after a register reset ends");
    write_reg(8'h02, 32'h0000_0105);
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = 8'h02;
    reg_wdata = 32'h0000_0001;
    reg_req = 1'b1;
    @(negedge clk_reg);
    rst_reg_pin_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    rst_reg_pin_n = 1'b1;
    wait (reg_rst_n);
    expect_read(8'h00, ID_VALUE, 1'b1);

    // the dropped write may or may not have reached the core
    access(1'b0, 8'h02, 32'h0, 1'b0);
    checks++;
    if (last_read != 32'h0000_0105 && last_read != 32'h0000_0001) begin
      fail($sformatf("TRACK reads %08h after the dropped write", last_read));
    end
    end_phase();

    begin_phase("configuration survives a register reset");
    write_reg(8'h01, 32'h0000_0057);
    @(posedge clk_reg);
    rst_reg_pin_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_reg_pin_n = 1'b1;
    wait (reg_rst_n);
    expect_read(8'h01, 32'h0000_0057);
    end_phase();

    $display("register accesses checked: %0d", checks);
    $display("regs: %0d passed, %0d failed", phases_passed, phases_failed);
    if (errors == 0 && phases_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
