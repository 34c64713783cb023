// LMS update of one channel row

module tracker_update (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [255:0] row,
  input  logic [23:0]  beam,
  input  logic [31:0]  code,
  input  logic [5:0]   ones_re,
  input  logic [5:0]   ones_im,
  input  logic [3:0]   step,

  output logic         midway,
  output logic         finishing,
  output logic         done,
  output logic [255:0] result
);

  localparam int LAYERS = 8;
  localparam int W = 24;
  localparam int TERMS = 33;
  localparam int PARTIALS = 7;

  // Each stage takes one cycle. The last one is combinational: result is
  // valid while finishing is high, for the caller to register. The caller
  // holds row, code, ones and step from start until then, so none of them
  // travels down the pipeline.
  logic [5:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], start};
    end
  end

  assign midway = stage_valid[2];
  assign finishing = stage_valid[4];
  assign done = stage_valid[5];

  // layer fields
  logic signed [15:0] h_re [LAYERS];
  logic signed [15:0] h_im [LAYERS];
  logic sign_re [LAYERS];
  logic sign_im [LAYERS];
  logic outer_re [LAYERS];
  logic outer_im [LAYERS];

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      h_re[l] = row[32 * l +: 16];
      h_im[l] = row[32 * l + 16 +: 16];
      sign_re[l] = code[4 * l];
      sign_im[l] = code[4 * l + 1];
      outer_re[l] = code[4 * l + 2];
      outer_im[l] = code[4 * l + 3];
    end
  end

  // The error e = y - (p >>> 8) equals (256 y + 255 - p) >>> 8, so -p, the
  // beam and the rounding constant go into one carry-save sum. A level of
  // +-1 or +-3 gives one or two operands, negated by inversion. The ones
  // that the inversions leave out depend on the levels alone, so the caller
  // counts them once a pass and stage 2 adds them.
  logic [TERMS-1:0][W-1:0] terms_re;
  logic [TERMS-1:0][W-1:0] terms_im;

  function automatic logic [W-1:0] scaled(logic signed [15:0] value, logic negative, logic twice);
    logic [W-1:0] extended;
    extended = W'(value);
    if (twice) begin
      extended = extended << 1;
    end
    return negative ? ~extended : extended;
  endfunction

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      // -p re: -x_re h_re + x_im h_im
      terms_re[4 * l] = scaled(h_re[l], !sign_re[l], 1'b0);
      terms_re[4 * l + 1] = outer_re[l] ? scaled(h_re[l], !sign_re[l], 1'b1) : '0;
      terms_re[4 * l + 2] = scaled(h_im[l], sign_im[l], 1'b0);
      terms_re[4 * l + 3] = outer_im[l] ? scaled(h_im[l], sign_im[l], 1'b1) : '0;

      // -p im: -x_im h_re - x_re h_im
      terms_im[4 * l] = scaled(h_re[l], !sign_im[l], 1'b0);
      terms_im[4 * l + 1] = outer_im[l] ? scaled(h_re[l], !sign_im[l], 1'b1) : '0;
      terms_im[4 * l + 2] = scaled(h_im[l], !sign_re[l], 1'b0);
      terms_im[4 * l + 3] = outer_re[l] ? scaled(h_im[l], !sign_re[l], 1'b1) : '0;
    end
    terms_re[32] = {{(W - 20){beam[11]}}, beam[11:0], 8'hFF};
    terms_im[32] = {{(W - 20){beam[23]}}, beam[23:12], 8'hFF};
  end

  // stage 1: 33 operands to 7
  logic [PARTIALS-1:0][W-1:0] partial_re;
  logic [PARTIALS-1:0][W-1:0] partial_im;
  logic [PARTIALS-1:0][W-1:0] partial_re_q;
  logic [PARTIALS-1:0][W-1:0] partial_im_q;

  tracker_csa #(.WIDTH(W), .INPUTS(TERMS), .OUTPUTS(PARTIALS)) u_reduce_re (
    .operands (terms_re),
    .reduced  (partial_re)
  );

  tracker_csa #(.WIDTH(W), .INPUTS(TERMS), .OUTPUTS(PARTIALS)) u_reduce_im (
    .operands (terms_im),
    .reduced  (partial_im)
  );

  always_ff @(posedge clk) begin
    partial_re_q <= partial_re;
    partial_im_q <= partial_im;
  end

  // stage 2: 8 operands to 2, then the carry-propagate add gives the error
  logic [1:0][W-1:0] pair_re;
  logic [1:0][W-1:0] pair_im;
  logic [W-1:0]      sum_re;
  logic [W-1:0]      sum_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  tracker_csa #(.WIDTH(W), .INPUTS(PARTIALS + 1), .OUTPUTS(2)) u_finish_re (
    .operands ({W'(ones_re), partial_re_q}),
    .reduced  (pair_re)
  );

  tracker_csa #(.WIDTH(W), .INPUTS(PARTIALS + 1), .OUTPUTS(2)) u_finish_im (
    .operands ({W'(ones_im), partial_im_q}),
    .reduced  (pair_im)
  );

  assign sum_re = pair_re[0] + pair_re[1];
  assign sum_im = pair_im[0] + pair_im[1];

  always_ff @(posedge clk) begin
    error_re <= sum_re[23:8];
    error_im <= sum_im[23:8];
  end

  // stage 3: +-e and +-3e of both components
  typedef struct packed {
    logic signed [17:0] plus_one;
    logic signed [17:0] minus_one;
    logic signed [17:0] plus_three;
    logic signed [17:0] minus_three;
  } multiples_t;

  multiples_t multiples_re;
  multiples_t multiples_im;

  function automatic multiples_t multiples(logic signed [15:0] value);
    multiples_t scaled_values;
    logic [17:0] once;
    logic [17:0] twice;
    once = 18'(value);
    twice = once << 1;
    scaled_values.plus_one = once;
    scaled_values.minus_one = ~once + 18'd1;
    scaled_values.plus_three = once + twice;
    scaled_values.minus_three = ~once + ~twice + 18'd2;
    return scaled_values;
  endfunction

  always_ff @(posedge clk) begin
    multiples_re <= multiples(error_re);
    multiples_im <= multiples(error_im);
  end

  // stage 4: u = e conj(x), one multiple of each component a layer, with its
  // own copy of the levels, which hold for the whole pass
  logic signed [17:0] update_re [LAYERS];
  logic signed [17:0] update_im [LAYERS];
  logic [31:0]        code_late;

  always_ff @(posedge clk) begin
    code_late <= code;
  end

  function automatic logic signed [17:0] pick(multiples_t value, logic negative, logic outer);
    case ({negative, outer})
      2'b00: return value.plus_one;
      2'b01: return value.plus_three;
      2'b10: return value.minus_one;
      default: return value.minus_three;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      update_re[l] <= pick(multiples_re, code_late[4 * l], code_late[4 * l + 2])
                    + pick(multiples_im, code_late[4 * l + 1], code_late[4 * l + 3]);
      update_im[l] <= pick(multiples_im, code_late[4 * l], code_late[4 * l + 2])
                    + pick(multiples_re, !code_late[4 * l + 1], code_late[4 * l + 3]);
    end
  end

  // stage 5: (u << 8) >>> step, clipped to 18 bits, which keeps the
  // saturated sum of the next stage unchanged
  logic signed [17:0] delta_re [LAYERS];
  logic signed [17:0] delta_im [LAYERS];

  function automatic logic signed [17:0] shift_clip(logic signed [17:0] value, logic [3:0] amount);
    logic signed [25:0] shifted;
    shifted = {value, 8'd0};
    shifted = shifted >>> amount;
    if (shifted > 26'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -26'sd131072) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      delta_re[l] <= shift_clip(update_re[l], step);
      delta_im[l] <= shift_clip(update_im[l], step);
    end
  end

  // stage 6: sat16(H + delta), registered by the caller
  function automatic logic [15:0] add_saturate(logic signed [15:0] value, logic signed [17:0] delta);
    logic signed [18:0] total;
    total = 19'(value) + 19'(delta);
    if (total > 19'sd32767) begin
      return 16'h7FFF;
    end else if (total < -19'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      result[32 * l +: 16] = add_saturate(h_re[l], delta_re[l]);
      result[32 * l + 16 +: 16] = add_saturate(h_im[l], delta_im[l]);
    end
  end

endmodule
