// Move costs of one component

module search_cost (
  input  logic [23:0] residual,
  input  logic [15:0] diagonal,
  input  logic        at_top,
  input  logic        at_bottom,
  input  logic        up_tabu,
  input  logic        down_tabu,
  output logic        exists,
  output logic        down,
  output logic [24:0] cost,
  output logic        descent,
  output logic [9:0]  up_delta,
  output logic [9:0]  down_delta
);

  logic [25:0] single;
  logic [25:0] double;
  logic [25:0] diagonal_single;
  logic [25:0] diagonal_double;
  logic [25:0] up_operand;
  logic [25:0] up_diagonal;
  logic [25:0] up_sum;
  logic [25:0] down_operand;
  logic [25:0] down_diagonal;
  logic [25:0] down_sum;
  logic        positive;
  logic        up_ok;
  logic        down_ok;

  // sign-extend s, 2 s, d and 4 d to 26 bits, which hold every two-step cost
  assign single = {{2{residual[23]}}, residual};
  assign double = {residual[23], residual, 1'b0};
  assign diagonal_single = {{10{diagonal[15]}}, diagonal};
  assign diagonal_double = {{8{diagonal[15]}}, diagonal, 2'b00};

  // up adder: s + d, or -2 s + 4 d at +3 where the up move is invalid
  assign up_operand = at_top ? ~double : single;
  assign up_diagonal = at_top ? diagonal_double : diagonal_single;
  assign up_sum = up_operand + up_diagonal + {25'd0, at_top};

  // down adder: -s + d, or 2 s + 4 d at -3 where the down move is invalid
  assign down_operand = at_bottom ? double : ~single;
  assign down_diagonal = at_bottom ? diagonal_double : diagonal_single;
  assign down_sum = down_operand + down_diagonal + {25'd0, ~at_bottom};

  // pick the candidate, preferred direction first
  assign positive = ~residual[23] & (|residual);
  assign up_ok = ~at_top & ~up_tabu;
  assign down_ok = ~at_bottom & ~down_tabu;
  assign exists = up_ok | down_ok;
  assign down = positive ? down_ok : ~up_ok;
  assign cost = down ? down_sum[24:0] : up_sum[24:0];

  // flag a valid move that lowers the cost, tabu or not
  assign descent = (~at_top & up_sum[25]) | (~at_bottom & down_sum[25]);

  // keep what the reliability needs: sign, range flags, low-byte zero, bits 13 to 8
  assign up_delta = {up_sum[25], |up_sum[24:14], &up_sum[24:14], ~|up_sum[7:0], up_sum[13:8]};
  assign down_delta = {down_sum[25], |down_sum[24:14], &down_sum[24:14], ~|down_sum[7:0], down_sum[13:8]};

endmodule
