// Netlist with too many SLVT cells

module bsdet (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire [255:0] rd;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L u_nor (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));
  INVx1_ASAP7_75t_R u_out (.A(rd[0]), .Y(z));
  TIELOx1_ASAP7_75t_R u_tie ();

  fakeram7_64x256 u_ram (.clk(clk), .ce_in(a), .we_in(b), .addr_in(6'd0), .wd_in(256'd0), .rd_out(rd));

  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  DECAPx1_ASAP7_75t_R u_decap ();
endmodule
