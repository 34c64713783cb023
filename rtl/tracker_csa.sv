// Carry-save reduction tree

module tracker_csa #(
  parameter int WIDTH = 24,
  parameter int INPUTS = 34,
  parameter int OUTPUTS = 8
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  operands,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // each level turns every group of three operands into two
  function automatic int level_size(int level);
    int size;
    size = INPUTS;
    for (int i = 0; i < level; i++) begin
      size = size - size / 3;
    end
    return size;
  endfunction

  function automatic int level_count();
    int size;
    int levels;
    size = INPUTS;
    levels = 0;
    while (size > OUTPUTS) begin
      size = size - size / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] level;

  assign level[0] = operands;

  for (genvar k = 1; k <= LEVELS; k++) begin : reduce
    localparam int PREVIOUS = level_size(k - 1);
    localparam int GROUPS = PREVIOUS / 3;
    localparam int SIZE = level_size(k);

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[k - 1][3 * g];
      assign b = level[k - 1][3 * g + 1];
      assign c = level[k - 1][3 * g + 2];
      assign level[k][2 * g] = a ^ b ^ c;
      assign level[k][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 2 * GROUPS; r < SIZE; r++) begin : pass
      assign level[k][r] = level[k - 1][r + GROUPS];
    end

    for (genvar u = SIZE; u < INPUTS; u++) begin : unused
      assign level[k][u] = '0;
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : output_operand
    if (o < level_size(LEVELS)) begin : used
      assign reduced[o] = level[LEVELS][o];
    end else begin : empty
      assign reduced[o] = '0;
    end
  end

endmodule
