// LMS update of one channel entry

module tracker_update (
  input  logic               clk,

  input  logic signed [13:0] error_re,
  input  logic signed [13:0] error_im,
  input  logic [3:0]         next_code,
  input  logic [3:0]         step,
  input  logic [31:0]        entry,

  output logic [31:0]        result
);

  localparam int W = 17;

  // The error enters in the first stage and the entry in the fourth, each
  // for the same layer; the caller registers the result. The operand controls
  // are registered from the next layer's level (b0 sign I, b1 sign Q, b2
  // outer I, b3 outer Q), and each component has its own copy of the shift,
  // which holds for the whole job. A level of 3 is taken as 4 - 1, as in the
  // accumulator: {missing one, plain inverted, shifted inverted, outer}.
  typedef logic [3:0] control_t;

  function automatic control_t control(logic negative, logic outer);
    return {outer | negative, negative ^ outer, negative, outer};
  endfunction

  control_t   re_from_re;
  control_t   re_from_im;
  control_t   im_from_im;
  control_t   im_from_re;
  logic [3:0] step_re;
  logic [3:0] step_im;

  // u re: x_re e_re + x_im e_im, u im: x_re e_im - x_im e_re
  always_ff @(posedge clk) begin
    re_from_re <= control(next_code[0], next_code[2]);
    re_from_im <= control(next_code[1], next_code[3]);
    im_from_im <= control(next_code[0], next_code[2]);
    im_from_re <= control(!next_code[1], next_code[3]);
    step_re <= step;
    step_im <= step;
  end

  function automatic logic [2*W:0] product(logic signed [13:0] value, control_t select);
    logic [W-1:0] four;
    logic [W-1:0] one;
    four = (W'(value) << 2) ^ {W{select[1]}};
    one = W'(value) ^ {W{select[2]}};
    return {select[3], four & {W{select[0]}}, one};
  endfunction

  function automatic logic [2*W-1:0] compress(logic [W-1:0] a, logic [W-1:0] b, logic [W-1:0] c, logic low);
    logic [W-1:0] sum_bits;
    logic [W-2:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
    return {carry_bits, low, sum_bits};
  endfunction

  function automatic logic [2*W-1:0] reduce(logic [2*W:0] first_term, logic [2*W:0] second_term);
    logic [2*W-1:0] level;
    level = compress(first_term[2*W-1:W], first_term[W-1:0], second_term[2*W-1:W], first_term[2*W]);
    return compress(level[W-1:0], level[2*W-1:W], second_term[W-1:0], second_term[2*W]);
  endfunction

  // stage 1: u = e conj(x) as a sum and a carry word; u fits 17 bits since
  // |e| < 8192
  logic [W-1:0] partial_re;
  logic [W-1:0] carry_re;
  logic [W-1:0] partial_im;
  logic [W-1:0] carry_im;

  always_ff @(posedge clk) begin
    {carry_re, partial_re} <= reduce(product(error_re, re_from_re), product(error_im, re_from_im));
    {carry_im, partial_im} <= reduce(product(error_im, im_from_im), product(error_re, im_from_re));
  end

  // stage 2: u
  logic signed [W-1:0] product_re;
  logic signed [W-1:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= partial_re + carry_re;
    product_im <= partial_im + carry_im;
  end

  // stage 3: (u << 8) >>> step
  logic signed [W+7:0] shifted_re;
  logic signed [W+7:0] shifted_im;

  always_ff @(posedge clk) begin
    shifted_re <= signed'({product_re, 8'd0}) >>> step_re;
    shifted_im <= signed'({product_im, 8'd0}) >>> step_im;
  end

  // stage 4: sat16(H + delta), with delta clipped to 17 bits
  // A delta beyond 17 bits saturates the 16-bit sum by its own sign whatever
  // H is, so the sum of H and the low 17 bits runs beside the range test.
  function automatic logic [15:0] add_saturate(logic signed [15:0] value, logic signed [W+7:0] shifted);
    logic signed [W:0] total;
    logic              wide;
    wide = (shifted[W+7:W-1] != '0) && (shifted[W+7:W-1] != '1);
    total = (W+1)'(value) + (W+1)'(signed'(shifted[W-1:0]));
    if (wide) begin
      return shifted[W+7] ? 16'h8000 : 16'h7FFF;
    end else if (total > (W+1)'(32767)) begin
      return 16'h7FFF;
    end else if (total < -(W+1)'(32768)) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  assign result[15:0] = add_saturate(entry[15:0], shifted_re);
  assign result[31:16] = add_saturate(entry[31:16], shifted_im);

endmodule
