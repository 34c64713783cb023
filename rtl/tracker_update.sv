// LMS update of one channel row

module tracker_update (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [255:0] row,
  input  logic [23:0]  beam,
  input  logic [31:0]  code,
  input  logic [3:0]   step,

  output logic         done,
  output logic [255:0] result
);

  localparam int LAYERS = 8;
  localparam int W = 24;
  localparam int TERMS = 34;
  localparam int PARTIALS = 8;

  // Each stage takes one cycle and done rises with the result. The caller
  // holds row, code and step from start until then, so none of them
  // travels down the pipeline.
  logic [5:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], start};
    end
  end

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
  // +-1 or +-3 gives one or two operands, negated by inversion, with the
  // missing ones collected in a count.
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
    logic [5:0] ones_re;
    logic [5:0] ones_im;
    ones_re = '0;
    ones_im = '0;
    for (int l = 0; l < LAYERS; l++) begin
      // -p re: -x_re h_re + x_im h_im
      terms_re[4 * l] = scaled(h_re[l], !sign_re[l], 1'b0);
      terms_re[4 * l + 1] = outer_re[l] ? scaled(h_re[l], !sign_re[l], 1'b1) : '0;
      terms_re[4 * l + 2] = scaled(h_im[l], sign_im[l], 1'b0);
      terms_re[4 * l + 3] = outer_im[l] ? scaled(h_im[l], sign_im[l], 1'b1) : '0;
      ones_re = ones_re + 6'(!sign_re[l]) + 6'(!sign_re[l] & outer_re[l])
              + 6'(sign_im[l]) + 6'(sign_im[l] & outer_im[l]);

      // -p im: -x_im h_re - x_re h_im
      terms_im[4 * l] = scaled(h_re[l], !sign_im[l], 1'b0);
      terms_im[4 * l + 1] = outer_im[l] ? scaled(h_re[l], !sign_im[l], 1'b1) : '0;
      terms_im[4 * l + 2] = scaled(h_im[l], !sign_re[l], 1'b0);
      terms_im[4 * l + 3] = outer_re[l] ? scaled(h_im[l], !sign_re[l], 1'b1) : '0;
      ones_im = ones_im + 6'(!sign_im[l]) + 6'(!sign_im[l] & outer_im[l])
              + 6'(!sign_re[l]) + 6'(!sign_re[l] & outer_re[l]);
    end
    terms_re[32] = {{(W - 20){beam[11]}}, beam[11:0], 8'hFF};
    terms_im[32] = {{(W - 20){beam[23]}}, beam[23:12], 8'hFF};
    terms_re[33] = W'(ones_re);
    terms_im[33] = W'(ones_im);
  end

  // stage 1: 34 operands to 8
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

  // stage 2: 8 operands to 2
  logic [1:0][W-1:0] pair_re;
  logic [1:0][W-1:0] pair_im;
  logic [1:0][W-1:0] pair_re_q;
  logic [1:0][W-1:0] pair_im_q;

  tracker_csa #(.WIDTH(W), .INPUTS(PARTIALS), .OUTPUTS(2)) u_finish_re (
    .operands (partial_re_q),
    .reduced  (pair_re)
  );

  tracker_csa #(.WIDTH(W), .INPUTS(PARTIALS), .OUTPUTS(2)) u_finish_im (
    .operands (partial_im_q),
    .reduced  (pair_im)
  );

  always_ff @(posedge clk) begin
    pair_re_q <= pair_re;
    pair_im_q <= pair_im;
  end

  // stage 3: carry-propagate add gives the error
  logic [W-1:0] sum_re;
  logic [W-1:0] sum_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  assign sum_re = pair_re_q[0] + pair_re_q[1];
  assign sum_im = pair_im_q[0] + pair_im_q[1];

  always_ff @(posedge clk) begin
    error_re <= sum_re[23:8];
    error_im <= sum_im[23:8];
  end

  // stage 4: u = e conj(x)
  logic signed [17:0] update_re [LAYERS];
  logic signed [17:0] update_im [LAYERS];

  function automatic logic signed [17:0] times_level(logic signed [15:0] value, logic negative, logic outer);
    logic signed [17:0] magnitude;
    magnitude = outer ? (18'(value) + (18'(value) <<< 1)) : 18'(value);
    return negative ? -magnitude : magnitude;
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      update_re[l] <= times_level(error_re, sign_re[l], outer_re[l])
                    + times_level(error_im, sign_im[l], outer_im[l]);
      update_im[l] <= times_level(error_im, sign_re[l], outer_re[l])
                    + times_level(error_re, !sign_im[l], outer_im[l]);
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

  // stage 6: sat16(H + delta)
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

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      for (int l = 0; l < LAYERS; l++) begin
        result[32 * l +: 16] <= add_saturate(h_re[l], delta_re[l]);
        result[32 * l + 16 +: 16] <= add_saturate(h_im[l], delta_im[l]);
      end
    end
  end

endmodule
