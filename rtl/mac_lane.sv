// Complex multiply-accumulate lane

module mac_lane
  import bsdet_pkg::*;
#(
  parameter int LANE = 0,
  parameter int PARTS = 3,
  localparam int SUM_W = 41,
  localparam int ENTRY_BITS = $clog2(GRAM_ROW_CYCLES)
) (
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          operand_load,
  input  logic                          operand_conj,
  input  logic                          operand_gram,
  input  logic signed [HW-1:0]          operand_a_re,
  input  logic signed [HW-1:0]          operand_a_im,
  input  logic signed [MFW-1:0]         operand_b_re,
  input  logic signed [MFW-1:0]         operand_b_im,

  output logic [SUM_W-1:0]              product_re,
  output logic [SUM_W-1:0]              product_im,

  input  logic                          clip_step,
  input  logic                          clip_clear,
  input  logic [ENTRY_BITS-1:0]         clip_index,
  output logic [GRAM_ROW_CYCLES*48-1:0] entry_values
);

  localparam int DIGITS = HW / 2;
  localparam int ROW_W = MFW + 1;
  localparam int SPLIT = (ROW_W + 1) / 2;
  localparam int WORDS = 2 * DIGITS + 3;
  localparam int ENTRY_W = 37;
  localparam int ENTRIES = (36 - LANE + LANES - 1) / LANES;

  // radix-4 digits of a, one magnitude and one sign bit each
  typedef struct packed {
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] neg;
  } digits_t;

  function automatic digits_t digits_of(input logic [HW-1:0] x, input logic negate);
    logic [HW:0] bits;
    bits = {x, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      digits_of.one[k] = bits[2*k+1] ^ bits[2*k];
      digits_of.two[k] = (bits[2*k+2] && !bits[2*k+1] && !bits[2*k])
                         || (!bits[2*k+2] && bits[2*k+1] && bits[2*k]);
      digits_of.neg[k] = bits[2*k+2] ^ negate;
    end
  endfunction

  // one copy of the digits for the low bits of the rows and one for the high bits
  typedef digits_t copies_t [2];

  // operands, on their own gated clock, with the digits of a encoded on the way in
  // Each real product gets its own copies of the digits and of b, so that no operand bit
  // drives more than half a row of selects.
  // conj(a) b differs from a b only in the sign of the a_im products, which go into the
  // digits' sign bits here instead of a choice after the products.
  logic                  operand_clock;
  copies_t               digits_rr;
  copies_t               digits_ri;
  copies_t               digits_ii;
  copies_t               digits_ir;
  logic signed [MFW-1:0] b_rr;
  logic signed [MFW-1:0] b_ri;
  logic signed [MFW-1:0] b_ii;
  logic signed [MFW-1:0] b_ir;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    for (int h = 0; h < 2; h++) begin
      digits_rr[h] <= digits_of(operand_a_re, 1'b0);
      digits_ri[h] <= digits_of(operand_a_re, 1'b0);
      digits_ii[h] <= digits_of(operand_a_im, !operand_conj);
      digits_ir[h] <= digits_of(operand_a_im, operand_conj);
    end
    b_rr <= operand_b_re;
    b_ri <= operand_b_im;
    b_ii <= operand_b_im;
    b_ir <= operand_b_re;
  end

  // Gram flags follow the product
  logic gram_m0;
  logic gram_m1;
  logic gram_m2;

  always_ff @(posedge clk) begin
    gram_m0 <= operand_load && operand_gram;
    gram_m1 <= gram_m0;
    gram_m2 <= gram_m1;
  end

  typedef logic [SUM_W-1:0] words_t [WORDS];

  function automatic logic [SUM_W-1:0] correction();
    correction = '0;
    for (int k = 0; k < DIGITS; k++)
      correction = correction - (SUM_W'(2) << (ROW_W - 1 + 2 * k));
  endfunction

  // sum of the rows of two products in PARTS words, by full adders on whole words
  // Each row has its sign bit inverted, and one constant word stands for all sign extensions.
  function automatic logic [PARTS*SUM_W-1:0] complex_part(input copies_t d0, input logic signed [MFW-1:0] y0,
                                                          input copies_t d1, input logic signed [MFW-1:0] y1);
    words_t                  words;
    int                      count;
    copies_t                 d;
    logic signed [ROW_W-1:0] single;
    logic signed [ROW_W-1:0] double;
    logic [ROW_W-1:0]        row;
    logic [SUM_W-1:0] x;
    logic [SUM_W-1:0] y;
    logic [SUM_W-1:0] z;
    for (int w = 0; w < WORDS; w++)
      words[w] = '0;
    for (int p = 0; p < 2; p++) begin
      d = p == 0 ? d0 : d1;
      single = ROW_W'(p == 0 ? y0 : y1);
      double = single <<< 1;
      for (int k = 0; k < DIGITS; k++) begin
        for (int j = 0; j < ROW_W; j++) begin
          row[j] = (d[j / SPLIT].one[k] && single[j]) || (d[j / SPLIT].two[k] && double[j]);
          row[j] = row[j] ^ d[j / SPLIT].neg[k];
        end
        row[ROW_W-1] = !row[ROW_W-1];
        words[DIGITS*p+k] = SUM_W'(row) << (2 * k);
        words[2*DIGITS+p][2*k] = d[0].neg[k];
      end
    end
    words[WORDS-1] = correction();
    count = WORDS;
    for (int level = 0; level < 8; level++) begin
      if (count > PARTS) begin
        for (int g = 0; g < (WORDS + 2) / 3; g++) begin
          if (3 * g + 2 < count) begin
            x = words[3*g];
            y = words[3*g+1];
            z = words[3*g+2];
            words[2*g] = x ^ y ^ z;
            words[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
          end else if (3 * g < count) begin
            words[2*g] = words[3*g];
            if (3 * g + 1 < count)
              words[2*g+1] = words[3*g+1];
          end
        end
        count = count - count / 3;
      end
    end
    for (int w = 0; w < PARTS; w++)
      complex_part[SUM_W*w +: SUM_W] = words[w];
  endfunction

  // Bits of the PARTS words that no operand can change, found by running the same adders on
  // constants: a bit is fixed where all the bits that reach it are fixed, or where a carry
  // has two equal fixed inputs. They are left out of the registers below.
  typedef struct packed {
    logic [PARTS*SUM_W-1:0] varies;
    logic [PARTS*SUM_W-1:0] value;
  } fixed_t;

  function automatic fixed_t fixed_bits();
    words_t           varies;
    words_t           value;
    logic [SUM_W-1:0] sum_varies;
    logic [SUM_W-1:0] sum_value;
    logic [SUM_W-1:0] carry_varies;
    logic [SUM_W-1:0] carry_value;
    int               count;
    int               ones;
    int               free;
    for (int w = 0; w < WORDS; w++) begin
      varies[w] = '0;
      value[w] = '0;
    end
    for (int k = 0; k < DIGITS; k++) begin
      varies[k] = SUM_W'({ROW_W{1'b1}}) << (2 * k);
      varies[DIGITS+k] = varies[k];
    end
    for (int k = 0; k < DIGITS; k++) begin
      varies[2*DIGITS] = varies[2*DIGITS] | (SUM_W'(1) << (2 * k));
      varies[2*DIGITS+1] = varies[2*DIGITS];
    end
    value[WORDS-1] = correction();
    count = WORDS;
    for (int level = 0; level < 8; level++) begin
      if (count > PARTS) begin
        for (int g = 0; g < (WORDS + 2) / 3; g++) begin
          if (3 * g + 2 < count) begin
            sum_varies = '0;
            sum_value = '0;
            carry_varies = '0;
            carry_value = '0;
            for (int i = 0; i < SUM_W; i++) begin
              free = int'(varies[3*g][i]) + int'(varies[3*g+1][i]) + int'(varies[3*g+2][i]);
              ones = int'(value[3*g][i] && !varies[3*g][i]) + int'(value[3*g+1][i] && !varies[3*g+1][i])
                     + int'(value[3*g+2][i] && !varies[3*g+2][i]);
              sum_varies[i] = free != 0;
              sum_value[i] = ones % 2 == 1;
              carry_varies[i] = free > 1 || (free == 1 && ones == 1);
              carry_value[i] = ones >= 2;
            end
            varies[2*g] = sum_varies;
            value[2*g] = sum_value;
            varies[2*g+1] = carry_varies << 1;
            value[2*g+1] = carry_value << 1;
          end else if (3 * g < count) begin
            varies[2*g] = varies[3*g];
            value[2*g] = value[3*g];
            if (3 * g + 1 < count) begin
              varies[2*g+1] = varies[3*g+1];
              value[2*g+1] = value[3*g+1];
            end
          end
        end
        count = count - count / 3;
      end
    end
    for (int w = 0; w < PARTS; w++) begin
      fixed_bits.varies[SUM_W*w +: SUM_W] = varies[w];
      fixed_bits.value[SUM_W*w +: SUM_W] = value[w] & ~varies[w];
    end
  endfunction

  localparam fixed_t FIXED = fixed_bits();

  function automatic int varying_count();
    varying_count = 0;
    for (int i = 0; i < PARTS * SUM_W; i++)
      varying_count = varying_count + int'(FIXED.varies[i]);
  endfunction

  localparam int KEPT = varying_count();

  function automatic logic [KEPT-1:0] gather(input logic [PARTS*SUM_W-1:0] words);
    int j;
    j = 0;
    gather = '0;
    for (int i = 0; i < PARTS * SUM_W; i++) begin
      if (FIXED.varies[i]) begin
        gather[j] = words[i];
        j = j + 1;
      end
    end
  endfunction

  function automatic logic [PARTS*SUM_W-1:0] scatter(input logic [KEPT-1:0] kept);
    int j;
    j = 0;
    scatter = FIXED.value;
    for (int i = 0; i < PARTS * SUM_W; i++) begin
      if (FIXED.varies[i]) begin
        scatter[i] = kept[j];
        j = j + 1;
      end
    end
  endfunction

  // stage 1: the rows of each complex part down to PARTS words
  logic [KEPT-1:0] part_re;
  logic [KEPT-1:0] part_im;

  always_ff @(posedge clk) begin
    part_re <= gather(complex_part(digits_rr, b_rr, digits_ii, b_ii));
    part_im <= gather(complex_part(digits_ri, b_ri, digits_ir, b_ir));
  end

  // stage 2: add the words; no sign extension is needed, since every sum fits in SUM_W bits
  function automatic logic [SUM_W-1:0] total(input logic [PARTS*SUM_W-1:0] parts);
    total = '0;
    for (int w = 0; w < PARTS; w++)
      total = total + parts[SUM_W*w +: SUM_W];
  endfunction

  always_ff @(posedge clk) begin
    product_re <= total(scatter(part_re));
    product_im <= total(scatter(part_im));
  end

  // Gram entries of this lane, e = c * LANES + LANE in Gram cycle c of a row
  // The entries form a ring that turns once per update, so the adder always reads the head and
  // writes the tail, and a whole row of updates brings every entry back to its place.
  logic                      ring_clock;
  logic                      ring_turn;
  logic                      clip_now;
  logic signed [ENTRY_W-1:0] ring_re [ENTRIES];
  logic signed [ENTRY_W-1:0] ring_im [ENTRIES];
  logic signed [ENTRY_W-1:0] next_re;
  logic signed [ENTRY_W-1:0] next_im;
  logic signed [15:0]        clipped_re;
  logic signed [15:0]        clipped_im;

  assign clip_now = clip_step && 32'(clip_index) < ENTRIES;
  assign ring_turn = gram_m2 || clip_now;

  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_turn),
    .scan_en   (scan_en),
    .gated_clk (ring_clock)
  );

  // ssat16(value >>> 18)
  function automatic logic signed [15:0] clip(input logic signed [ENTRY_W-19:0] shifted);
    if (shifted > 32767)
      clip = 16'sd32767;
    else if (shifted < -32767)
      clip = -16'sd32767;
    else
      clip = shifted[15:0];
  endfunction

  assign clipped_re = clip(ring_re[0][ENTRY_W-1:18]);
  assign clipped_im = clip(ring_im[0][ENTRY_W-1:18]);

  // a clear pass before a job empties the ring, and a clip pass after it keeps the negated
  // imaginary part beside it for the conjugate columns
  always_comb begin
    next_re = ring_re[0] + ENTRY_W'(product_re);
    next_im = ring_im[0] + ENTRY_W'(product_im);
    if (clip_step) begin
      next_re = ENTRY_W'(clipped_re);
      next_im = {5'd0, -clipped_im, clipped_im};
      if (clip_clear) begin
        next_re = '0;
        next_im = '0;
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    for (int c = 0; c < ENTRIES - 1; c++) begin
      ring_re[c] <= ring_re[c+1];
      ring_im[c] <= ring_im[c+1];
    end
    ring_re[ENTRIES-1] <= next_re;
    ring_im[ENTRIES-1] <= next_im;
  end

  for (genvar c = 0; c < ENTRIES; c++) begin : g_entry
    assign entry_values[48*c +: 48] = {ring_im[c][31:0], ring_re[c][15:0]};
  end

  if (ENTRIES < GRAM_ROW_CYCLES) begin : g_unused
    assign entry_values[GRAM_ROW_CYCLES*48-1:ENTRIES*48] = '0;
  end

endmodule
