// Netlist view of three ports
module bsdet (clk_core, rst_core_n, det_tvalid);
  input clk_core;
  input rst_core_n;
  output det_tvalid;
  assign det_tvalid = 1'b0;
endmodule
