// Reset testbench in four states

`timescale 1ns/1ps

module reset_tb;

  localparam int CORE = 0;
  localparam int STREAM = 1;
  localparam int REG = 2;
  localparam int DOMAINS = 3;

  // cycles of the domain's own clock
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  // counts from the pin's fall and rise, as the interface gives them
  localparam int INACTIVE_AFTER_FALL = 4;
  localparam int INACTIVE_AFTER_RISE = 5;
  localparam int KNOWN_AFTER_FALL = 5;

  localparam real WATCHDOG_NS = 20000.0;

  // ports, every input held at a known value
  logic         clk_core = 1'b0;
  logic         clk_stream = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_stream_n = 1'b1;
  logic         rst_reg_n = 1'b1;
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
  logic         det_tready = 1'b1;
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

  // failures and the closing line
  int errors = 0;
  bit finished = 1'b0;

  function automatic string stamp();
    return $sformatf("[%9.3f us]", $realtime / 1000.0);
  endfunction

  function automatic void note(input string message);
    $display("%s reset: %s", stamp(), message);
  endfunction

  // A repeated fault of one output is printed three times and then only counted.
  function automatic void fail(input string message, input bit repeated = 1'b0);
    errors++;
    if (!repeated && errors <= 25)
      $display("%s FAIL %s", stamp(), message);
  endfunction

  // clock periods from the design's clock table
  real period [DOMAINS];
  string clock_name [DOMAINS] = '{"clk_core", "clk_stream", "clk_reg"};
  string pin_name [DOMAINS] = '{"rst_core_n", "rst_stream_n", "rst_reg_n"};
  real phase [DOMAINS] = '{0.211, 0.437, 1.913};
  bit periods_read = 1'b0;

  initial begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (!$value$plusargs({clock_name[d], "_period_ns=%f"}, period[d]) || period[d] <= 0.0) begin
        fail($sformatf("no +%s_period_ns given", clock_name[d]));
        period[d] = 1.0;
      end
    end
    periods_read = 1'b1;
  end

  initial begin
    wait (periods_read);
    #(phase[CORE]);
    forever #(period[CORE] / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (periods_read);
    #(phase[STREAM]);
    forever #(period[STREAM] / 2.0) clk_stream = ~clk_stream;
  end

  initial begin
    wait (periods_read);
    #(phase[REG]);
    forever #(period[REG] / 2.0) clk_reg = ~clk_reg;
  end

  // outputs as each edge of their own clock samples them
  clocking core_edge @(posedge clk_core);
    input #1step load_ready, det_tvalid, det_tlast, det_tuser;
  endclocking

  clocking stream_edge @(posedge clk_stream);
    input #1step beam_tready;
  endclocking

  clocking reg_edge @(posedge clk_reg);
    input #1step reg_ack;
  endclocking

  // reset state of each domain, in rising edges of its clock
  int  edges [DOMAINS] = '{0, 0, 0};
  int  fall_edge [DOMAINS] = '{-1, -1, -1};
  int  rise_edge [DOMAINS] = '{-1, -1, -1};
  int  first_fall [DOMAINS] = '{-1, -1, -1};
  bit  pin_low [DOMAINS] = '{1'b0, 1'b0, 1'b0};

  // control outputs and their counts
  localparam int OUTPUTS = 6;
  string output_name [OUTPUTS] = '{"load_ready", "det_tvalid", "det_tlast", "det_tuser", "beam_tready", "reg_ack"};
  int    output_domain [OUTPUTS] = '{CORE, CORE, CORE, CORE, STREAM, REG};
  bit    output_handshake [OUTPUTS] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
  int    samples [OUTPUTS] = '{0, 0, 0, 0, 0, 0};
  int    unknowns [OUTPUTS] = '{0, 0, 0, 0, 0, 0};
  int    active_in_reset [OUTPUTS] = '{0, 0, 0, 0, 0, 0};
  bit    unknown_before [OUTPUTS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  // An idle port takes transfers again after its reset, so its ready must rise.
  bit    ready_when_idle [OUTPUTS] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
  bit    risen [OUTPUTS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  function automatic void check(input int index, input logic value);
    int domain = output_domain[index];
    int edge_number = edges[domain];
    bit in_window;

    // A handshake must be low from the fourth edge after the fall through the fifth after the rise.
    in_window = fall_edge[domain] >= 0 && edge_number >= fall_edge[domain] + INACTIVE_AFTER_FALL
                && (pin_low[domain] || edge_number <= rise_edge[domain] + INACTIVE_AFTER_RISE);
    if (output_handshake[index] && in_window && value !== 1'b0) begin
      active_in_reset[index]++;
      fail($sformatf("%s is %b at %s edge %0d, inside the reset of %s (fall before edge %0d%s)",
                     output_name[index], value, clock_name[domain], edge_number, pin_name[domain],
                     fall_edge[domain] + 1,
                     pin_low[domain] ? "" : $sformatf(", rise before edge %0d", rise_edge[domain] + 1)),
           active_in_reset[index] > 3);
    end

    // Every control output is known once the first reset has reached the logic.
    if (first_fall[domain] >= 0 && edge_number >= first_fall[domain] + KNOWN_AFTER_FALL) begin
      samples[index]++;
      if ($isunknown(value)) begin
        unknowns[index]++;
        fail($sformatf("%s is %b at %s edge %0d, %s", output_name[index], value, clock_name[domain],
                       edge_number, pin_low[domain] ? $sformatf("while %s is low", pin_name[domain])
                       : $sformatf("%0d edges after the rise of %s", edge_number - rise_edge[domain],
                                   pin_name[domain])),
             unknowns[index] > 3);
      end
    end else if ($isunknown(value)) begin
      unknown_before[index] = 1'b1;
    end

    if (value === 1'b1 && !pin_low[domain] && rise_edge[domain] >= 0
        && edge_number > rise_edge[domain] + INACTIVE_AFTER_RISE)
      risen[index] = 1'b1;
  endfunction

  always @(core_edge) begin
    edges[CORE]++;
    check(0, core_edge.load_ready);
    check(1, core_edge.det_tvalid);
    check(2, core_edge.det_tlast);
    check(3, core_edge.det_tuser);
  end

  always @(stream_edge) begin
    edges[STREAM]++;
    check(4, stream_edge.beam_tready);
  end

  always @(reg_edge) begin
    edges[REG]++;
    check(5, reg_edge.reg_ack);
  end

  // pins change on a falling edge of their own clock, away from the sampling edges
  task automatic falling_edges(input int domain, input int count);
    repeat (count) begin
      case (domain)
        CORE:    @(negedge clk_core);
        STREAM:  @(negedge clk_stream);
        default: @(negedge clk_reg);
      endcase
    end
  endtask

  task automatic drive_pin(input int domain, input logic value);
    case (domain)
      CORE:    rst_core_n = value;
      STREAM:  rst_stream_n = value;
      default: rst_reg_n = value;
    endcase
  endtask

  // hold one domain in reset, release it and watch its outputs
  task automatic reset_domain(input int domain);
    falling_edges(domain, 2);
    drive_pin(domain, 1'b0);
    pin_low[domain] = 1'b1;
    fall_edge[domain] = edges[domain];
    if (first_fall[domain] < 0)
      first_fall[domain] = edges[domain];
    note($sformatf("%s low after %s edge %0d", pin_name[domain], clock_name[domain], edges[domain]));

    falling_edges(domain, RESET_CYCLES);
    drive_pin(domain, 1'b1);
    pin_low[domain] = 1'b0;
    rise_edge[domain] = edges[domain];
    for (int i = 0; i < OUTPUTS; i++)
      if (output_domain[i] == domain)
        risen[i] = 1'b0;
    note($sformatf("%s high after %s edge %0d", pin_name[domain], clock_name[domain], edges[domain]));

    falling_edges(domain, CHECK_CYCLES);
    for (int i = 0; i < OUTPUTS; i++)
      if (output_domain[i] == domain && ready_when_idle[i] && !risen[i])
        fail($sformatf("%s stayed low for %0d edges after the rise of %s", output_name[i], CHECK_CYCLES,
                       pin_name[domain]));
    note($sformatf("%s: %0d edges watched after the release", clock_name[domain], CHECK_CYCLES));
  endtask

  // every domain together from power-up, then each alone
  initial begin
    wait (periods_read);
    note($sformatf("clocks at %0.4f, %0.4f and %0.4f ns", period[CORE], period[STREAM], period[REG]));

    fork
      reset_domain(CORE);
      reset_domain(STREAM);
      reset_domain(REG);
    join
    note("every domain out of its power-up reset");

    for (int d = 0; d < DOMAINS; d++)
      reset_domain(d);

    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.1f ns", WATCHDOG_NS));
    finish_run();
  end

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s reset: %s on %0d edges of %s, %0d unknown, %0d active in reset%s%s", stamp(),
               output_name[i], samples[i], clock_name[output_domain[i]], unknowns[i], active_in_reset[i],
               output_handshake[i] ? "" : " (not a handshake)",
               unknown_before[i] ? ", unknown before the first reset" : "");
      if (samples[i] == 0)
        fail($sformatf("%s never checked", output_name[i]));
    end
    if (errors == 0) begin
      $display("%s reset: all checks passed", stamp());
      $display("RESET PASS");
    end else begin
      $display("%s reset: %0d failures", stamp(), errors);
      $display("RESET FAIL");
    end
    $finish;
  endfunction

endmodule
