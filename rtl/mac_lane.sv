// Complex multiply-accumulate lane

module mac_lane
  import bsdet_pkg::*;
#(
  parameter int LANE = 0,
  localparam int PRODUCT_W = HW + MFW + 1,
  localparam int ENTRY_BITS = $clog2(GRAM_ROW_CYCLES)
) (
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic                         operand_load,
  input  logic                         operand_conj,
  input  logic signed [HW-1:0]         operand_a_re,
  input  logic signed [HW-1:0]         operand_a_im,
  input  logic signed [MFW-1:0]        operand_b_re,
  input  logic signed [MFW-1:0]        operand_b_im,

  output logic signed [PRODUCT_W-1:0]  product_re,
  output logic signed [PRODUCT_W-1:0]  product_im,

  input  logic                         stage_load,
  input  logic [ENTRY_BITS-1:0]        stage_index,
  input  logic                         entry_write,
  input  logic [ENTRY_BITS-1:0]        entry_index,
  input  logic                         entry_first,
  input  logic                         entry_saturate,
  output logic [GRAM_ROW_CYCLES*32-1:0] entry_values
);

  localparam int SUB_W = 20;
  localparam int ENTRY_W = 37;
  localparam int ENTRIES = (36 - LANE + LANES - 1) / LANES;

  // operands
  logic signed [HW-1:0]  a_re;
  logic signed [HW-1:0]  a_im;
  logic signed [MFW-1:0] b_re;
  logic signed [MFW-1:0] b_im;
  logic                  conj;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      a_re <= operand_a_re;
      a_im <= operand_a_im;
      b_re <= operand_b_re;
      b_im <= operand_b_im;
      conj <= operand_conj;
    end
  end

  // first stage: each real product as four small ones, 8-bit halves of a times 11-bit halves of b,
  // because a whole 16 x 22 product does not fit one cycle at the slow corner
  typedef logic signed [SUB_W-1:0] quarters_t [4];

  function automatic quarters_t quarters(input logic signed [HW-1:0] x, input logic signed [MFW-1:0] y);
    quarters[0] = SUB_W'($signed({1'b0, x[7:0]}) * $signed({1'b0, y[10:0]}));
    quarters[1] = SUB_W'($signed({1'b0, x[7:0]}) * $signed(y[21:11]));
    quarters[2] = SUB_W'($signed(x[15:8]) * $signed({1'b0, y[10:0]}));
    quarters[3] = SUB_W'($signed(x[15:8]) * $signed(y[21:11]));
  endfunction

  quarters_t rr;
  quarters_t ii;
  quarters_t ri;
  quarters_t ir;
  logic      conj_m1;

  always_ff @(posedge clk) begin
    rr <= quarters(a_re, b_re);
    ii <= quarters(a_im, b_im);
    ri <= quarters(a_re, b_im);
    ir <= quarters(a_im, b_re);
    conj_m1 <= conj;
  end

  // second stage: join the quarters and form the complex product
  function automatic logic signed [PRODUCT_W-1:0] whole(input quarters_t part);
    whole = PRODUCT_W'(part[0]) + (PRODUCT_W'(part[1]) <<< 11) + (PRODUCT_W'(part[2]) <<< 8)
            + (PRODUCT_W'(part[3]) <<< 19);
  endfunction

  always_ff @(posedge clk) begin
    if (conj_m1) begin
      product_re <= whole(rr) + whole(ii);
      product_im <= whole(ri) - whole(ir);
    end else begin
      product_re <= whole(rr) - whole(ii);
      product_im <= whole(ri) + whole(ir);
    end
  end

  // Gram entries of this lane: e = c * LANES + LANE in Gram cycle c of a row
  logic signed [ENTRY_W-1:0] entry_re [ENTRIES];
  logic signed [ENTRY_W-1:0] entry_im [ENTRIES];
  logic signed [ENTRY_W-1:0] staged_re;
  logic signed [ENTRY_W-1:0] staged_im;

  // stage the entry a cycle ahead of its update, so the adder sees no select; cycles past the
  // last entry of the lane leave everything as it is
  always_ff @(posedge clk) begin
    for (int c = 0; c < ENTRIES; c++) begin
      if (stage_load && stage_index == ENTRY_BITS'(c)) begin
        staged_re <= entry_re[c];
        staged_im <= entry_im[c];
      end
    end
  end

  // accumulate, or clip in place after the last row
  logic signed [ENTRY_W-1:0] next_re;
  logic signed [ENTRY_W-1:0] next_im;

  always_comb begin
    if (entry_saturate) begin
      next_re = ENTRY_W'(clip(staged_re));
      next_im = ENTRY_W'(clip(staged_im));
    end else if (entry_first) begin
      next_re = ENTRY_W'(product_re);
      next_im = ENTRY_W'(product_im);
    end else begin
      next_re = staged_re + ENTRY_W'(product_re);
      next_im = staged_im + ENTRY_W'(product_im);
    end
  end

  for (genvar c = 0; c < ENTRIES; c++) begin : g_entry
    logic                      entry_clock;
    logic signed [ENTRY_W-1:0] value_re;
    logic signed [ENTRY_W-1:0] value_im;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write && entry_index == ENTRY_BITS'(c)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value_re <= next_re;
      value_im <= next_im;
    end

    assign entry_re[c] = value_re;
    assign entry_im[c] = value_im;
    assign entry_values[32*c +: 32] = {value_im[15:0], value_re[15:0]};
  end

  if (ENTRIES < GRAM_ROW_CYCLES) begin : g_unused
    assign entry_values[GRAM_ROW_CYCLES*32-1:ENTRIES*32] = '0;
  end

  // ssat16(value >>> 18)
  function automatic logic signed [15:0] clip(input logic signed [ENTRY_W-1:0] value);
    logic signed [ENTRY_W-19:0] shifted;
    shifted = value[ENTRY_W-1:18];
    if (shifted > 32767)
      clip = 16'sd32767;
    else if (shifted < -32767)
      clip = -16'sd32767;
    else
      clip = shifted[15:0];
  endfunction

endmodule
