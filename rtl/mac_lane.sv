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

  localparam int PART_W = 8 + MFW;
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

  // first stage: the four real products, each as two halves of the 16-bit operand
  logic signed [PART_W-1:0] rr_high;
  logic signed [PART_W-1:0] rr_low;
  logic signed [PART_W-1:0] ii_high;
  logic signed [PART_W-1:0] ii_low;
  logic signed [PART_W-1:0] ri_high;
  logic signed [PART_W-1:0] ri_low;
  logic signed [PART_W-1:0] ir_high;
  logic signed [PART_W-1:0] ir_low;
  logic                     conj_m1;

  always_ff @(posedge clk) begin
    rr_high <= PART_W'($signed(a_re[15:8]) * b_re);
    rr_low  <= PART_W'($signed({1'b0, a_re[7:0]}) * b_re);
    ii_high <= PART_W'($signed(a_im[15:8]) * b_im);
    ii_low  <= PART_W'($signed({1'b0, a_im[7:0]}) * b_im);
    ri_high <= PART_W'($signed(a_re[15:8]) * b_im);
    ri_low  <= PART_W'($signed({1'b0, a_re[7:0]}) * b_im);
    ir_high <= PART_W'($signed(a_im[15:8]) * b_re);
    ir_low  <= PART_W'($signed({1'b0, a_im[7:0]}) * b_re);
    conj_m1 <= conj;
  end

  // second stage: join the halves and form the complex product
  logic signed [PRODUCT_W-1:0] rr;
  logic signed [PRODUCT_W-1:0] ii;
  logic signed [PRODUCT_W-1:0] ri;
  logic signed [PRODUCT_W-1:0] ir;

  assign rr = (PRODUCT_W'(rr_high) <<< 8) + PRODUCT_W'(rr_low);
  assign ii = (PRODUCT_W'(ii_high) <<< 8) + PRODUCT_W'(ii_low);
  assign ri = (PRODUCT_W'(ri_high) <<< 8) + PRODUCT_W'(ri_low);
  assign ir = (PRODUCT_W'(ir_high) <<< 8) + PRODUCT_W'(ir_low);

  always_ff @(posedge clk) begin
    if (conj_m1) begin
      product_re <= rr + ii;
      product_im <= ri - ir;
    end else begin
      product_re <= rr - ii;
      product_im <= ri + ir;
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
