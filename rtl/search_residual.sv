// Residual update

module search_residual (
  input  logic [383:0] f,
  input  logic [255:0] column,
  input  logic         axis,
  input  logic         step_negative,
  input  logic         unit_negative,
  input  logic         unit_zero,
  output logic [383:0] f_next
);

  for (genvar k = 0; k < 16; k++) begin : component
    localparam int ENTRY = k / 2;
    localparam bit IMAGINARY = (k % 2) == 1;

    logic        take_q;
    logic        negate;
    logic [15:0] entry;
    logic        step_invert;
    logic        unit_invert;
    logic [23:0] old_value;
    logic [23:0] step_term;
    logic [23:0] unit_term;
    logic [23:0] sum;
    logic [23:0] majority;
    logic [23:0] carry;

    // choose the column part, a Q turn adds j G(:, m) = (-Im, Re)
    assign take_q = axis ^ IMAGINARY;
    assign negate = axis & ~IMAGINARY;
    assign entry = take_q ? column[32*ENTRY+16 +: 16] : column[32*ENTRY +: 16];

    // form 2 s1 c and s0 c in ones' complement
    assign step_invert = step_negative ^ negate;
    assign unit_invert = (unit_negative ^ negate) & ~unit_zero;
    assign step_term = {{7{entry[15]}}, entry, 1'b0} ^ {24{step_invert}};
    assign unit_term = unit_zero ? 24'd0 : ({{8{entry[15]}}, entry} ^ {24{unit_invert}});

    // reduce three terms to two, the free carry bit takes the step's +1
    assign old_value = f[24*k +: 24];
    assign sum = old_value ^ step_term ^ unit_term;
    assign majority = (old_value & step_term) | (old_value & unit_term) | (step_term & unit_term);
    assign carry = {majority[22:0], step_invert};

    // add, wrapping at 24 bits
    assign f_next[24*k +: 24] = sum + carry + {23'd0, unit_invert};
  end

endmodule
