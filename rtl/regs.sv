// Register port

module regs (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_port_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [3:0]  flip_limit,
  output logic [2:0]  tenure,
  output logic [3:0]  step_shift,
  output logic        track_enable,
  output logic [5:0]  blocks_in_use,

  input  logic        status_running,
  input  logic        status_load_pending,
  input  logic        status_stream_reset,
  input  logic [7:0]  fifo_level,

  input  logic        event_vector,
  input  logic        event_slot,
  input  logic        event_dropped,
  input  logic        event_aborted,
  input  logic        event_bad_packet,
  input  logic        event_bad_mask,
  input  logic        event_bad_load,
  input  logic        event_framing,
  input  logic        event_lane_stall,
  input  logic        event_flip
);

  logic        access_req;
  logic        access_req_core;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_done_reg;
  logic [31:0] access_rdata;

  regs_port u_port (
    .clk          (clk_reg),
    .rst_n        (reg_rst_n),
    .port_rst_n   (reg_port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done_reg),
    .access_rdata (access_rdata)
  );

  // request level in, done level back; the held words follow them
  sync_bit u_req_sync (
    .clk (clk_core),
    .d   (access_req),
    .q   (access_req_core)
  );

  sync_bit u_done_sync (
    .clk (clk_reg),
    .d   (access_done),
    .q   (access_done_reg)
  );

  regs_core u_core (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .access_req          (access_req_core),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .flip_limit          (flip_limit),
    .tenure              (tenure),
    .step_shift          (step_shift),
    .track_enable        (track_enable),
    .blocks_in_use       (blocks_in_use),
    .status_running      (status_running),
    .status_load_pending (status_load_pending),
    .status_stream_reset (status_stream_reset),
    .fifo_level          (fifo_level),
    .events              ({event_flip, event_lane_stall, event_framing, event_bad_load,
                           event_bad_mask, event_bad_packet, event_aborted, event_dropped,
                           event_slot, event_vector})
  );

endmodule
