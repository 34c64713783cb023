// Crossing checks

`timescale 1ns/1ps

// A held word crosses between clocks and is taken on a later edge of the
// receiving clock. It must not have changed for one core period before
// that edge, the bound that the constraints give every crossing.
module crossing_check #(
  parameter string NAME = "word",
  parameter int    WIDTH = 32
) (
  input logic             clk,
  input logic             take,
  input logic [WIDTH-1:0] word
);

  real bound_ns = 0.6779;
  real changed_ns = -1.0e9;
  int  index;
  int  shown = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", bound_ns));
    index = crossing_pkg::monitors;
    crossing_pkg::names[index] = NAME;
    crossing_pkg::monitors++;
  end

  // Wait for the change in a process of its own, because Verilator runs an
  // always block on the word alone as logic and never updates the time. Read
  // the time into a variable first, because Verilator rounds $realtime to
  // whole ns when it is scaled in place.
  initial
    forever begin
      real now;
      @(word);
      now = $realtime;
      changed_ns = now;
    end

  // The take level comes from flip-flops of the receiving clock, so it is
  // sampled half a cycle ahead of the edge that acts on it.
  bit taking = 1'b0;

  always @(negedge clk)
    taking = take === 1'b1;

  always @(posedge clk) begin
    real now;
    now = $realtime;
    if (taking) begin
      crossing_pkg::takes[index]++;
      if (now - changed_ns < bound_ns) begin
        crossing_pkg::failures++;
        if (shown < 10)
          $display("[%9.3f us] FAIL crossing: %s taken %0.3f ns after it changed, less than a core period (%0.4f ns)",
                   now / 1000.0, NAME, now - changed_ns, bound_ns);
        shown++;
      end
    end
  end

endmodule

// read word of the register port
bind regs_port crossing_check #(.NAME("u_regs.u_core.access_rdata"), .WIDTH(32)) u_rdata_check (
  .clk  (clk),
  .take (finish),
  .word (access_rdata)
);

// access words of the register port
bind regs_core crossing_check #(.NAME("u_regs.u_port.access_addr/write/wdata"), .WIDTH(41)) u_access_check (
  .clk  (clk),
  .take (perform),
  .word ({access_write, access_addr, access_wdata})
);

// selection words of the loader
bind ingest_port crossing_check #(.NAME("u_loader.select_mask/slot/valid"), .WIDTH(69)) u_select_check (
  .clk  (clk),
  .take (keep),
  .word ({select_valid, select_slot, select_mask})
);
