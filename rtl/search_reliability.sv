// Reliability of one bit

module search_reliability (
  input  logic [9:0] delta,
  output logic       negative,
  output logic [5:0] magnitude
);

  logic       high_nonzero;
  logic       high_ones;
  logic       low_zero;
  logic [5:0] middle;
  logic       clip;

  assign negative = delta[9];
  assign high_nonzero = delta[8];
  assign high_ones = delta[7];
  assign low_zero = delta[6];
  assign middle = delta[5:0];

  // clip at 63 once abs(delta) >>> 8 reaches 64
  assign clip = negative ? (~high_ones | (middle == 6'd0)) : high_nonzero;

  // abs(delta) >>> 8 is ~delta[13:8] plus the carry out of the low byte for a negative delta
  assign magnitude = clip ? 6'd63 : (negative ? (~middle + {5'd0, low_zero}) : middle);

endmodule
