// Minimum of four candidates

module search_group (
  input  logic [99:0] cost,
  input  logic [3:0]  exists,
  output logic [3:0]  select,
  output logic [24:0] minimum
);

  logic signed [24:0] value [4];
  logic [3:0] wins [4];

  for (genvar i = 0; i < 4; i++) begin : unpack
    assign value[i] = cost[25*i +: 25];
  end

  // compare all pairs, the lower index wins a tie
  for (genvar i = 0; i < 4; i++) begin : row
    for (genvar j = 0; j < 4; j++) begin : column
      if (i < j) begin : lower
        assign wins[i][j] = exists[i] & (~exists[j] | (value[i] <= value[j]));
      end else if (i > j) begin : upper
        assign wins[i][j] = exists[i] & ~wins[j][i];
      end else begin : self
        assign wins[i][j] = exists[i];
      end
    end
  end

  // select the winner
  for (genvar i = 0; i < 4; i++) begin : choose
    assign select[i] = &wins[i];
  end

  assign minimum = ({25{select[0]}} & value[0]) | ({25{select[1]}} & value[1]) | ({25{select[2]}} & value[2]) | ({25{select[3]}} & value[3]);

endmodule
