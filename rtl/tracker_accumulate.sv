// Tracker residual accumulator

module tracker_accumulate (
  input  logic               clk,

  input  logic               start,
  input  logic [3:0]         next_code,
  input  logic [23:0]        beam,
  input  logic [31:0]        entry,

  output logic signed [13:0] error_re,
  output logic signed [13:0] error_im
);

  localparam int W = 22;
  localparam int P = 20;

  // The sum starts at 256 y + 255 and takes off p one layer a cycle, so that
  // its top bits are e = y - (p >>> 8) once the last layer is in. The first
  // stage forms the layer's part of -p, the second adds it to the sum, and
  // the beam is taken in the second stage of a row's first layer.
  // The start flag and the operand controls are registered from the next
  // layer's level (b0 sign I, b1 sign Q, b2 outer I, b3 outer Q), so that
  // the adders see them straight from flops. A level of 3 is taken as 4 - 1,
  // so each product is one shifted and one plain operand of which at most
  // one is inverted: {missing one, plain inverted, shifted inverted, outer}.
  typedef logic [3:0] control_t;

  function automatic control_t control(logic negative, logic outer);
    return {outer | negative, negative ^ outer, negative, outer};
  endfunction

  // shifted operand, plain operand and missing one of a product
  function automatic logic [2*P:0] product(logic signed [15:0] value, control_t select);
    logic [P-1:0] four;
    logic [P-1:0] one;
    four = (P'(value) << 2) ^ {P{select[1]}};
    one = P'(value) ^ {P{select[2]}};
    return {select[3], four & {P{select[0]}}, one};
  endfunction

  // three operands to a sum and a carry word, with a bit for the carry's
  // free low place
  function automatic logic [2*P-1:0] compress(logic [P-1:0] a, logic [P-1:0] b, logic [P-1:0] c, logic low);
    logic [P-1:0] sum_bits;
    logic [P-2:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a[P-2:0] & b[P-2:0]) | (a[P-2:0] & c[P-2:0]) | (b[P-2:0] & c[P-2:0]);
    return {carry_bits, low, sum_bits};
  endfunction

  function automatic logic [2*P-1:0] layer_part(logic [2*P:0] first_term, logic [2*P:0] second_term);
    logic [2*P-1:0] level;
    level = compress(first_term[2*P-1:P], first_term[P-1:0], second_term[2*P-1:P], first_term[2*P]);
    return compress(level[P-1:0], level[2*P-1:P], second_term[P-1:0], second_term[2*P]);
  endfunction

  logic     layer_first;
  logic     sum_first;
  control_t re_from_re;
  control_t re_from_im;
  control_t im_from_re;
  control_t im_from_im;

  // -p re: -x_re h_re + x_im h_im, -p im: -x_im h_re - x_re h_im
  always_ff @(posedge clk) begin
    layer_first <= start;
    sum_first <= layer_first;
    re_from_re <= control(!next_code[0], next_code[2]);
    re_from_im <= control(next_code[1], next_code[3]);
    im_from_re <= control(!next_code[1], next_code[3]);
    im_from_im <= control(!next_code[0], next_code[2]);
  end

  // stage 1: the layer's part as a sum and a carry word; it fits 19 bits
  logic [P-1:0] part_re;
  logic [P-1:0] part_carry_re;
  logic [P-1:0] part_im;
  logic [P-1:0] part_carry_im;

  always_ff @(posedge clk) begin
    {part_carry_re, part_re} <= layer_part(product(entry[15:0], re_from_re), product(entry[31:16], re_from_im));
    {part_carry_im, part_im} <= layer_part(product(entry[15:0], im_from_re), product(entry[31:16], im_from_im));
  end

  // stage 2: the running sum
  logic [W-1:0] sum_re;
  logic [W-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= (sum_first ? {{(W - 20){beam[11]}}, beam[11:0], 8'hFF} : sum_re)
            + W'(signed'(part_re)) + W'(signed'(part_carry_re));
    sum_im <= (sum_first ? {{(W - 20){beam[23]}}, beam[23:12], 8'hFF} : sum_im)
            + W'(signed'(part_im)) + W'(signed'(part_carry_im));
  end

  assign error_re = sum_re[W-1:8];
  assign error_im = sum_im[W-1:8];

endmodule
