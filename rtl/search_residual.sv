// Residual update

module search_residual (
  input  logic [383:0] f,
  input  logic [255:0] step_operand,
  input  logic [255:0] unit_operand,
  input  logic [1:0]   step_invert,
  input  logic [1:0]   unit_invert,
  output logic [383:0] f_next
);

  for (genvar k = 0; k < 16; k++) begin : component
    localparam int AXIS = k % 2;

    logic [15:0] step_part;
    logic [15:0] unit_part;
    logic [23:0] old_value;
    logic [23:0] step_term;
    logic [23:0] unit_term;
    logic [23:0] sum;
    logic [22:0] majority;
    logic [23:0] carry;

    // 2 s1 c and s0 c arrive in ones' complement, the low bit of 2 s1 c is the inversion
    assign step_part = step_operand[16*k +: 16];
    assign unit_part = unit_operand[16*k +: 16];
    assign step_term = {{7{step_part[15]}}, step_part, step_invert[AXIS]};
    assign unit_term = {{8{unit_part[15]}}, unit_part};

    // reduce three terms to two, the free carry bit takes the step's +1
    assign old_value = f[24*k +: 24];
    assign sum = old_value ^ step_term ^ unit_term;
    assign majority = (old_value[22:0] & step_term[22:0]) | (old_value[22:0] & unit_term[22:0])
                    | (step_term[22:0] & unit_term[22:0]);
    assign carry = {majority, step_invert[AXIS]};

    // add the unit's +1 as carry in, wrapping at 24 bits
    assign f_next[24*k +: 24] = sum + carry + {23'd0, unit_invert[AXIS]};
  end

endmodule
