// Multiply-accumulate array

module mac_array
  import bsdet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         vector_start,
  input  logic [383:0] vector_beams,
  input  vec_tag_t     vector_tag,
  output logic         lanes_ready,
  output logic         lanes_done,
  output vec_tag_t     lanes_done_tag,

  output logic         mf_read,
  output logic [1:0]   mf_bank,
  output logic [7:0]   mf_row,
  input  logic [255:0] mf_data,
  output logic         mmse_read,
  output logic [2:0]   mmse_bank,
  output logic [5:0]   mmse_row,
  input  logic [255:0] mmse_data,
  output logic         gram_read_req,
  output logic [1:0]   gram_read_bank,
  output logic [7:0]   gram_read_row,
  input  logic         gram_read_grant,
  input  logic [255:0] gram_read_data,

  input  logic         gram_job_valid,
  input  logic [5:0]   gram_job_block,
  input  logic         gram_job_half,
  output logic         gram_job_ready,
  output logic         gram_job_done,
  output logic         gram_write_req,
  output logic [3:0]   gram_write_bank,
  output logic [5:0]   gram_write_row,
  output logic [255:0] gram_write_data,
  input  logic         gram_write_grant,

  output logic         engine_valid,
  input  logic         engine_ready,
  output logic [351:0] engine_mf,
  output logic [31:0]  engine_start,
  output vec_tag_t     engine_tag
);

  localparam int PRODUCT_W = HW + MFW + 1;
  localparam int ACC_W = 41;
  localparam int MF_ROWS = 16;
  localparam int MMSE_ROWS = 8;
  localparam int MMSE_FIRST = MF_CYCLES + GRAM_SHARE;
  localparam int CYCLE_W = $clog2(FRAME_CYCLES);
  localparam int PHASE_W = $clog2(MF_CYCLES);
  localparam int GRAM_CYCLE_W = $clog2(GRAM_ROW_CYCLES);

  typedef enum logic [1:0] {
    NONE,
    MATCHED,
    MMSE
  } kind_t;

  // frame counter
  logic               running;
  logic [CYCLE_W-1:0] frame_cycle;
  logic               next_running;
  logic [CYCLE_W-1:0] next_cycle;
  logic               last_cycle;

  assign last_cycle = running && frame_cycle == CYCLE_W'(FRAME_CYCLES - 1);

  always_comb begin
    next_running = running && !last_cycle;
    next_cycle = frame_cycle + 1'b1;
    if (vector_start) begin
      next_running = 1'b1;
      next_cycle = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_cycle <= '0;
    end else begin
      running <= next_running;
      frame_cycle <= next_running ? next_cycle : '0;
    end
  end

  // per-vector registers, loaded at the start of a frame
  logic         start_clock;
  logic [383:0] beams;
  vec_tag_t     frame_tag;
  logic [1:0]   chan_bank;
  logic [3:0]   chan_base;
  logic [2:0]   filt_bank;
  logic [2:0]   filt_base;
  logic [1:0]   start_chan_bank;
  logic [3:0]   start_chan_base;

  // block b lies in channel bank b mod 3 at rows 16 (b div 3); a table keeps this shallow
  function automatic logic [5:0] channel_place(input logic [5:0] block);
    channel_place = '0;
    for (int b = 0; b < 64; b++) begin
      if (block == 6'(b))
        channel_place = {4'(b / 3), 2'(b % 3)};
    end
  endfunction

  // and its filter in bank b mod 5 at rows 8 (b div 5)
  function automatic logic [5:0] filter_place(input logic [5:0] block);
    filter_place = '0;
    for (int b = 0; b < 64; b++) begin
      if (block == 6'(b))
        filter_place = {3'(b / 5), 3'(b % 5)};
    end
  endfunction

  assign {start_chan_base, start_chan_bank} = channel_place(vector_tag.block);

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (vector_start),
    .scan_en   (scan_en),
    .gated_clk (start_clock)
  );

  always_ff @(posedge start_clock) begin
    beams <= vector_beams;
    frame_tag <= vector_tag;
    chan_bank <= start_chan_bank;
    chan_base <= start_chan_base;
  end

  // filter rows are first read after the matched filter, so their bank follows the tag a cycle late
  always_ff @(posedge clk) begin
    {filt_base, filt_bank} <= filter_place(frame_tag.block);
  end

  // read schedule: product n = c * LANES + k in phase cycle c, row n / 8 read once, when first needed
  kind_t              next_kind;
  logic [PHASE_W-1:0] next_phase;
  logic [7:0]         next_first;
  logic [7:0]         next_newest;
  logic               next_due;

  always_comb begin
    next_kind = NONE;
    next_phase = '0;
    if (next_running && next_cycle < CYCLE_W'(MF_CYCLES)) begin
      next_kind = MATCHED;
      next_phase = PHASE_W'(next_cycle);
    end else if (next_running && next_cycle >= CYCLE_W'(MMSE_FIRST)) begin
      next_kind = MMSE;
      next_phase = PHASE_W'(next_cycle - CYCLE_W'(MMSE_FIRST));
    end
    next_first = 8'(next_phase * LANES);
    next_newest = 8'(next_phase * LANES + LANES - 1);
    next_due = next_first[2:0] == 3'd0 || next_first[2:0] > 3'(8 - LANES);
  end

  kind_t              read_kind;
  logic [PHASE_W-1:0] read_phase;
  logic [3:0]         read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= NONE;
      mf_read <= 1'b0;
      mmse_read <= 1'b0;
      lanes_done <= 1'b0;
    end else begin
      read_kind <= next_kind;
      mf_read <= next_kind == MATCHED && next_due && next_newest[7:3] < 5'(MF_ROWS);
      mmse_read <= next_kind == MMSE && next_due && next_newest[7:3] < 5'(MMSE_ROWS);
      lanes_done <= next_running && next_cycle == CYCLE_W'(FRAME_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    read_phase <= next_phase;
    read_row <= next_newest[6:3];
    mf_bank <= vector_start ? start_chan_bank : chan_bank;
    mf_row <= {vector_start ? start_chan_base : chan_base, next_newest[6:3]};
    mmse_bank <= filt_bank;
    mmse_row <= {filt_base, next_newest[5:3]};
  end

  assign lanes_done_tag = frame_tag;

  // row window: the newest row read, and the one before it where a cycle spans two rows
  logic               window_load;
  logic [255:0]       window_new;
  logic [255:0]       window_old;
  logic [3:0]         window_row;
  logic [3:0]         arrival_row;
  kind_t              window_kind;
  logic [PHASE_W-1:0] window_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_load <= 1'b0;
      window_kind <= NONE;
    end else begin
      window_load <= mf_read || mmse_read;
      window_kind <= read_kind;
    end
  end

  always_ff @(posedge clk) begin
    window_phase <= read_phase;
    arrival_row <= read_row;
    if (window_load)
      window_new <= window_kind == MATCHED ? mf_data : mmse_data;
  end

  if (LANES < 8) begin : g_window_old
    always_ff @(posedge clk) begin
      if (window_load) begin
        window_old <= window_new;
        window_row <= arrival_row;
      end
    end
  end else begin : g_window_single
    assign window_old = '0;
    assign window_row = '0;
  end

  // operand stage: frame products first, Gram products in the free slots
  kind_t              operand_kind;
  logic [PHASE_W-1:0] operand_phase;
  logic               gram_issue;
  logic [GRAM_CYCLE_W-1:0] gram_cycle;
  logic [255:0]       gram_row;
  logic [351:0]       matched;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_kind <= NONE;
    else
      operand_kind <= window_kind;
  end

  always_ff @(posedge clk) begin
    operand_phase <= window_phase;
  end

  // upper-triangle entry e = 8 i - i (i - 1) / 2 + (j - i)
  function automatic logic [5:0] pair_of(input int entry);
    int index;
    pair_of = '0;
    index = 0;
    for (int i = 0; i < LAYERS; i++) begin
      for (int j = i; j < LAYERS; j++) begin
        if (index == entry)
          pair_of = {3'(i), 3'(j)};
        index = index + 1;
      end
    end
  endfunction

  logic [PRODUCT_W-1:0] product_re [LANES];
  logic [PRODUCT_W-1:0] product_im [LANES];
  logic [GRAM_ROW_CYCLES*32-1:0] lane_entries [LANES];
  logic                 stage_load;
  logic [GRAM_CYCLE_W-1:0] stage_index;
  logic                 entry_write;
  logic [GRAM_CYCLE_W-1:0] entry_index;
  logic                 entry_first;
  logic                 entry_saturate;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [7:0]         product;
    logic [3:0]         row;
    logic [31:0]        row_entry;
    logic [5:0]         gram_entry;
    logic [5:0]         gram_pair;
    logic [31:0]        gram_a;
    logic [31:0]        gram_b;
    logic               load;
    logic               conj;
    logic [31:0]        a;
    logic [2*MFW-1:0]   b;

    assign row = product[6:3];

    // below 8 lanes, find the lane's row and entry a cycle ahead
    if (LANES < 8) begin : g_pick
      logic [7:0] ahead;
      logic       newest;

      assign ahead = 8'(window_phase * LANES + k);

      always_ff @(posedge clk) begin
        product <= ahead;
        newest <= ahead[6:3] == (window_load ? arrival_row : window_row);
      end

      assign row_entry = newest ? window_new[32*product[2:0] +: 32] : window_old[32*product[2:0] +: 32];
    end else begin : g_direct
      assign product = 8'(operand_phase * LANES + k);
      assign row_entry = window_new[32*k +: 32];
    end

    assign gram_entry = 6'(gram_cycle * LANES + k);
    assign gram_pair = pair_of(int'(gram_entry));
    assign gram_a = gram_row[32*gram_pair[5:3] +: 32];
    assign gram_b = gram_row[32*gram_pair[2:0] +: 32];

    always_comb begin
      load = 1'b0;
      conj = 1'b1;
      a = gram_a;
      b = {MFW'($signed(gram_b[31:16])), MFW'($signed(gram_b[15:0]))};
      if (operand_kind == MATCHED) begin
        load = product < 8'(8 * MF_ROWS);
        a = row_entry;
        b = {MFW'($signed(beams[24*row+12 +: 12])), MFW'($signed(beams[24*row +: 12]))};
      end else if (operand_kind == MMSE) begin
        load = product < 8'(8 * MMSE_ROWS);
        conj = 1'b0;
        a = row_entry;
        b = {matched[44*row[2:0]+22 +: 22], matched[44*row[2:0] +: 22]};
      end else if (gram_issue) begin
        load = gram_entry < 6'd36;
      end
    end

    mac_lane #(
      .LANE (k)
    ) u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .operand_load   (load),
      .operand_conj   (conj),
      .operand_a_re   (a[15:0]),
      .operand_a_im   (a[31:16]),
      .operand_b_re   (b[MFW-1:0]),
      .operand_b_im   (b[2*MFW-1:MFW]),
      .product_re     (product_re[k]),
      .product_im     (product_im[k]),
      .stage_load     (stage_load),
      .stage_index    (stage_index),
      .entry_write    (entry_write),
      .entry_index    (entry_index),
      .entry_first    (entry_first),
      .entry_saturate (entry_saturate),
      .entry_values   (lane_entries[k])
    );
  end

  // Gram entries in upper-triangle order
  logic [36*32-1:0] entries;

  for (genvar e = 0; e < 36; e++) begin : g_entries
    assign entries[32*e +: 32] = lane_entries[e % LANES][32*(e / LANES) +: 32];
  end

  mac_gram u_gram (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .gram_job_valid   (gram_job_valid),
    .gram_job_block   (gram_job_block),
    .gram_job_half    (gram_job_half),
    .gram_job_ready   (gram_job_ready),
    .gram_job_done    (gram_job_done),
    .gram_read_req    (gram_read_req),
    .gram_read_bank   (gram_read_bank),
    .gram_read_row    (gram_read_row),
    .gram_read_grant  (gram_read_grant),
    .gram_read_data   (gram_read_data),
    .slot_free        (operand_kind == NONE),
    .issue            (gram_issue),
    .issue_cycle      (gram_cycle),
    .issue_row        (gram_row),
    .stage_load       (stage_load),
    .stage_index      (stage_index),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .entry_first      (entry_first),
    .entry_saturate   (entry_saturate),
    .entries          (entries),
    .gram_write_req   (gram_write_req),
    .gram_write_bank  (gram_write_bank),
    .gram_write_row   (gram_write_row),
    .gram_write_data  (gram_write_data),
    .gram_write_grant (gram_write_grant)
  );

  // follow frame products to the accumulators
  kind_t              m1_kind;
  kind_t              m2_kind;
  kind_t              acc_kind;
  logic [PHASE_W-1:0] m1_phase;
  logic [PHASE_W-1:0] m2_phase;
  logic [PHASE_W-1:0] acc_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_kind <= NONE;
      m2_kind <= NONE;
      acc_kind <= NONE;
    end else begin
      m1_kind <= operand_kind;
      m2_kind <= m1_kind;
      acc_kind <= m2_kind;
    end
  end

  always_ff @(posedge clk) begin
    m1_phase <= operand_phase;
    m2_phase <= m1_phase;
    acc_phase <= m2_phase;
  end

  // layer accumulators: layer l takes the lane whose product index n has n mod 8 = l
  logic signed [ACC_W-1:0] acc_re [LAYERS];
  logic signed [ACC_W-1:0] acc_im [LAYERS];
  logic [7:0]              ahead_first_product;
  logic                    all_take;
  logic                    all_first;

  assign ahead_first_product = 8'(m2_phase * LANES);

  // at 8 lanes every layer takes its own lane, so one flag pair serves all
  always_ff @(posedge clk) begin
    if (!rst_n)
      all_take <= 1'b0;
    else
      all_take <= m2_kind != NONE;
  end

  always_ff @(posedge clk) begin
    all_first <= ahead_first_product < 8'd8;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic                 take;
    logic                 first;
    logic [PRODUCT_W-1:0] add_re;
    logic [PRODUCT_W-1:0] add_im;

    // below 8 lanes, route the products a stage ahead of the adders
    if (LANES < 8) begin : g_route
      logic [2:0] ahead_lane;
      logic [7:0] ahead_product;
      logic [2:0] lane;

      assign ahead_lane = 3'(l) - ahead_first_product[2:0];
      assign ahead_product = ahead_first_product + 8'(ahead_lane);

      always_ff @(posedge clk) begin
        if (!rst_n)
          take <= 1'b0;
        else
          take <= m2_kind != NONE && 4'(ahead_lane) < 4'(LANES)
                  && ahead_product < (m2_kind == MATCHED ? 8'(8 * MF_ROWS) : 8'(8 * MMSE_ROWS));
      end

      always_ff @(posedge clk) begin
        lane <= ahead_lane;
        first <= ahead_product < 8'd8;
      end

      always_comb begin
        add_re = product_re[0];
        add_im = product_im[0];
        for (int k = 1; k < LANES; k++) begin
          if (lane == 3'(k)) begin
            add_re = product_re[k];
            add_im = product_im[k];
          end
        end
      end
    end else begin : g_fixed
      assign take = all_take;
      assign first = all_first;
      assign add_re = product_re[l];
      assign add_im = product_im[l];
    end

    always_ff @(posedge clk) begin
      if (take) begin
        if (first) begin
          acc_re[l] <= ACC_W'($signed(add_re));
          acc_im[l] <= ACC_W'($signed(add_im));
        end else begin
          acc_re[l] <= acc_re[l] + ACC_W'($signed(add_re));
          acc_im[l] <= acc_im[l] + ACC_W'($signed(add_im));
        end
      end
    end
  end

  // matched filter result, taken the cycle after its last product
  logic     matched_ready;
  logic     levels_ready;
  logic     matched_clock;
  vec_tag_t work_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched_ready <= 1'b0;
      levels_ready <= 1'b0;
    end else begin
      matched_ready <= acc_kind == MATCHED && acc_phase == PHASE_W'(MF_CYCLES - 1);
      levels_ready <= acc_kind == MMSE && acc_phase == PHASE_W'(MMSE_CYCLES - 1);
    end
  end

  clock_gate u_matched_gate (
    .clk       (clk),
    .enable    (matched_ready),
    .scan_en   (scan_en),
    .gated_clk (matched_clock)
  );

  // sat22(acc >>> 10)
  function automatic logic [MFW-1:0] scale_matched(input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-11:0] shifted;
    shifted = value[ACC_W-1:10];
    if (shifted > 2097151)
      scale_matched = 22'h1fffff;
    else if (shifted < -2097152)
      scale_matched = 22'h200000;
    else
      scale_matched = shifted[MFW-1:0];
  endfunction

  always_ff @(posedge matched_clock) begin
    for (int l = 0; l < LAYERS; l++) begin
      matched[44*l +: 22] <= scale_matched(acc_re[l]);
      matched[44*l+22 +: 22] <= scale_matched(acc_im[l]);
    end
    work_tag <= frame_tag;
  end

  // start point: sign bit, and magnitude bit for a level of 3 (threshold 2^27)
  logic [31:0] levels;

  always_ff @(posedge clk) begin
    if (levels_ready) begin
      for (int l = 0; l < LAYERS; l++) begin
        levels[4*l] <= acc_re[l][ACC_W-1];
        levels[4*l+1] <= acc_im[l][ACC_W-1];
        levels[4*l+2] <= acc_re[l][ACC_W-1] ? !(&acc_re[l][ACC_W-2:27]) : |acc_re[l][ACC_W-2:27];
        levels[4*l+3] <= acc_im[l][ACC_W-1] ? !(&acc_im[l][ACC_W-2:27]) : |acc_im[l][ACC_W-2:27];
      end
    end
  end

  // records for the engine: one offered, one finished and waiting
  logic       pending;
  logic [1:0] open_records;
  logic       move;
  logic       next_valid;
  logic       next_pending;
  logic [1:0] next_open;
  logic       record_clock;

  assign move = pending && (!engine_valid || engine_ready);

  always_comb begin
    next_valid = (engine_valid && !engine_ready) || move;
    next_pending = (pending && !move) || levels_ready;
    next_open = open_records + 2'(vector_start) - 2'(levels_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      pending <= 1'b0;
      open_records <= '0;
      lanes_ready <= 1'b0;
    end else begin
      engine_valid <= next_valid;
      pending <= next_pending;
      open_records <= next_open;
      lanes_ready <= (!next_running || (next_running && next_cycle == CYCLE_W'(FRAME_CYCLES - 1)))
                     && !(next_valid && (next_pending || next_open != 2'd0));
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    engine_mf <= matched;
    engine_start <= levels;
    engine_tag <= work_tag;
  end

  start_only_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
    vector_start |-> lanes_ready);
  block_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    vector_start |-> vector_tag.block < 6'd36);
  no_record_lost : assert property (@(posedge clk) disable iff (!rst_n)
    levels_ready |-> !pending || move);
  matched_not_overwritten : assert property (@(posedge clk) disable iff (!rst_n)
    matched_ready |-> !pending || move);

endmodule
