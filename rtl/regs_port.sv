// Register port handshake, register clock

module regs_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // port registers
  logic        req_in;
  logic        write_in;
  logic [7:0]  addr_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // A new access waits until the core has lowered its done level, which
  // also covers an access dropped by a register reset.
  logic start;
  logic finish;

  assign start = req_in & !reg_ack & !access_req & !access_done;
  assign finish = access_req & access_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
    end else if (start) begin
      access_req <= 1'b1;
    end else if (finish) begin
      access_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= write_in;
      access_addr <= addr_in;
      access_wdata <= wdata_in;
    end
    if (finish) begin
      reg_rdata <= access_rdata;
    end
  end

  // acknowledge, four-phase
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!req_in) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
