// Register map and counters, core clock

module regs_core
  import bsdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic [3:0]  flip_limit,
  output logic [2:0]  tenure,
  output logic [3:0]  step_shift,
  output logic        track_enable,
  output logic [5:0]  blocks_in_use,

  input  logic        status_running,
  input  logic        status_load_pending,
  input  logic        status_stream_reset,
  input  logic [7:0]  fifo_level,
  input  logic [9:0]  events
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SEARCH = 8'h01;
  localparam logic [7:0] ADDR_TRACK = 8'h02;
  localparam logic [7:0] ADDR_BLOCKS = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_COUNTERS = 8'h08;
  localparam logic [7:0] ADDR_FIFO_PEAK = 8'h11;
  localparam logic [7:0] ADDR_FLIPS = 8'h12;

  localparam logic [31:0] ID_VALUE = {16'hB5DE, 8'(LANES), 8'(BLOCKS)};
  localparam logic [5:0] BLOCKS_MAX = 6'(BLOCKS);

  // counter order follows the map from VECTORS up, with FLIPS last
  localparam int COUNTERS = 10;
  localparam int FLIPS_INDEX = 9;
  localparam int DROPPED_INDEX = 2;

  // one access per request level
  logic perform;
  logic write_now;

  assign perform = rst_n & access_req & !access_done;
  assign write_now = perform & access_write;

  // A core reset keeps done high while the request stands, so the register
  // side takes the read word held since the access, and the word never
  // changes under a done level it may still see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= access_done & access_req;
    end else if (perform) begin
      access_done <= 1'b1;
    end else if (!access_req) begin
      access_done <= 1'b0;
    end
  end

  // configuration, clamped as written
  logic [3:0] flip_write;
  logic [5:0] blocks_write;

  assign flip_write = (access_wdata[3:0] > 4'd8) ? 4'd8 : access_wdata[3:0];

  always_comb begin
    if (access_wdata[5:0] == 6'd0) begin
      blocks_write = 6'd1;
    end else if (access_wdata[5:0] > BLOCKS_MAX) begin
      blocks_write = BLOCKS_MAX;
    end else begin
      blocks_write = access_wdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_limit <= 4'd8;
      tenure <= 3'd3;
      step_shift <= 4'd10;
      track_enable <= 1'b1;
      blocks_in_use <= BLOCKS_MAX;
    end else if (write_now) begin
      if (access_addr == ADDR_SEARCH) begin
        flip_limit <= flip_write;
        tenure <= access_wdata[6:4];
      end
      if (access_addr == ADDR_TRACK) begin
        step_shift <= access_wdata[3:0];
        track_enable <= access_wdata[8];
      end
      if (access_addr == ADDR_BLOCKS) begin
        blocks_in_use <= blocks_write;
      end
    end
  end

  // event counters, 32 bits, wrapping
  logic [COUNTERS-1:0]       event_seen;
  logic [COUNTERS-1:0][31:0] counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
      counts <= '0;
    end else begin
      event_seen <= events;
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_seen[i]) begin
          counts[i] <= counts[i] + 32'd1;
        end
      end
    end
  end

  // highest FIFO level, cleared by a write with bit 0 set
  logic [7:0] level_seen;
  logic [7:0] fifo_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_seen <= '0;
      fifo_peak <= '0;
    end else begin
      level_seen <= fifo_level;
      if (write_now && access_addr == ADDR_FIFO_PEAK && access_wdata[0]) begin
        fifo_peak <= '0;
      end else if (level_seen > fifo_peak) begin
        fifo_peak <= level_seen;
      end
    end
  end

  // dropped slot seen, cleared by a write with STATUS bit 3 set
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else if (events[DROPPED_INDEX]) begin
      drop_seen <= 1'b1;
    end else if (write_now && access_addr == ADDR_STATUS && access_wdata[3]) begin
      drop_seen <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (access_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (access_addr == ADDR_SEARCH) begin
      read_value = {25'd0, tenure, flip_limit};
    end
    if (access_addr == ADDR_TRACK) begin
      read_value = {23'd0, track_enable, 4'd0, step_shift};
    end
    if (access_addr == ADDR_BLOCKS) begin
      read_value = {26'd0, blocks_in_use};
    end
    if (access_addr == ADDR_STATUS) begin
      read_value = {28'd0, drop_seen, status_stream_reset, status_load_pending, status_running};
    end
    for (int i = 0; i < FLIPS_INDEX; i++) begin
      if (access_addr == ADDR_COUNTERS + 8'(i)) begin
        read_value = counts[i];
      end
    end
    if (access_addr == ADDR_FIFO_PEAK) begin
      read_value = {24'd0, fifo_peak};
    end
    if (access_addr == ADDR_FLIPS) begin
      read_value = counts[FLIPS_INDEX];
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      access_rdata <= read_value;
    end
  end

endmodule
