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
  output logic         lanes_empty,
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

  localparam int ACC_W = 41;
  localparam int SUM_W = ACC_W;
  localparam int FIRST_COPIES = 4;
  localparam int MF_ROWS = 16;
  localparam int MMSE_ROWS = 8;
  localparam int MMSE_FIRST = MF_CYCLES + GRAM_SHARE;
  localparam int CYCLE_W = $clog2(FRAME_CYCLES);
  localparam int PHASE_W = $clog2(MF_CYCLES);
  localparam int CLIP_W = $clog2(GRAM_ROW_CYCLES);
  // lane counts that divide a row of 8 never take two rows in one cycle
  localparam bit WHOLE_ROWS = 8 % LANES == 0;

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

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (vector_start),
    .scan_en   (scan_en),
    .gated_clk (start_clock)
  );

  always_ff @(posedge start_clock) begin
    beams <= vector_beams;
    frame_tag <= vector_tag;
  end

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

  logic [1:0] chan_bank;
  logic [3:0] chan_base;
  logic [2:0] filt_bank;
  logic [2:0] filt_base;

  assign {chan_base, chan_bank} = channel_place(frame_tag.block);
  assign {filt_base, filt_bank} = filter_place(frame_tag.block);

  // read schedule: product n = c * LANES + k in phase cycle c, row n / 8 read once, when first needed
  // The reads run a cycle behind the frame counter, so that every address comes from the
  // registered tag and none from the incoming one.
  kind_t              schedule_kind;
  logic [PHASE_W-1:0] schedule_phase;
  logic [2:0]         schedule_offset;
  logic [4:0]         schedule_row;
  logic               schedule_due;

  always_comb begin
    schedule_kind = NONE;
    schedule_phase = '0;
    if (running && frame_cycle < CYCLE_W'(MF_CYCLES)) begin
      schedule_kind = MATCHED;
      schedule_phase = PHASE_W'(frame_cycle);
    end else if (running && frame_cycle >= CYCLE_W'(MMSE_FIRST)) begin
      schedule_kind = MMSE;
      schedule_phase = PHASE_W'(frame_cycle - CYCLE_W'(MMSE_FIRST));
    end
    schedule_offset = 3'(schedule_phase * LANES);
    schedule_row = 5'((schedule_phase * LANES + LANES - 1) >> 3);
    schedule_due = schedule_offset == 3'd0 || schedule_offset > 3'(8 - LANES);
  end

  kind_t              read_kind;
  logic [PHASE_W-1:0] read_phase;
  logic               done_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= NONE;
      mf_read <= 1'b0;
      mmse_read <= 1'b0;
      lanes_done <= 1'b0;
    end else begin
      read_kind <= schedule_kind;
      mf_read <= schedule_kind == MATCHED && schedule_due && schedule_row < 5'(MF_ROWS);
      mmse_read <= schedule_kind == MMSE && schedule_due && schedule_row < 5'(MMSE_ROWS);
      lanes_done <= read_kind == MMSE && read_phase == PHASE_W'(MMSE_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    read_phase <= schedule_phase;
    mf_bank <= chan_bank;
    mf_row <= {chan_base, schedule_row[3:0]};
    mmse_bank <= filt_bank;
    mmse_row <= {filt_base, schedule_row[2:0]};
  end

  // keep the tag for lanes_done, which follows the last read after the next frame has begun
  clock_gate u_done_gate (
    .clk       (clk),
    .enable    (last_cycle),
    .scan_en   (scan_en),
    .gated_clk (done_clock)
  );

  always_ff @(posedge done_clock) begin
    lanes_done_tag <= frame_tag;
  end

  // row window: the newest row read, and the one before it where a cycle spans two rows
  logic               window_load;
  logic [255:0]       window_new;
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
    if (window_load)
      window_new <= window_kind == MATCHED ? mf_data : mmse_data;
  end

  if (!WHOLE_ROWS) begin : g_window_old
    logic [255:0] window_old;

    always_ff @(posedge clk) begin
      if (window_load)
        window_old <= window_new;
    end
  end

  // operand stage: frame products first, Gram products in the free slots
  kind_t                      operand_kind;
  logic [PHASE_W-1:0]         operand_phase;
  logic                       gram_issue;
  logic [GRAM_ROW_CYCLES-1:0] gram_cycle;
  logic [255:0]               gram_row;
  logic [351:0]               matched;
  logic [3:0]                 newest_row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_kind <= NONE;
    else
      operand_kind <= window_kind;
  end

  // the rows of the next operand cycle: the newest row read, and the row before it
  logic [3:0] window_first_row;
  logic [4:0] window_last_row;
  logic [3:0] window_newest_row;

  assign window_first_row = 4'((window_phase * LANES) >> 3);
  assign window_last_row = 5'((window_phase * LANES + LANES - 1) >> 3);
  assign window_newest_row = window_last_row < (window_kind == MATCHED ? 5'(MF_ROWS) : 5'(MMSE_ROWS))
                             ? window_last_row[3:0] : window_first_row;

  always_ff @(posedge clk) begin
    operand_phase <= window_phase;
    newest_row <= window_newest_row;
  end

  // sat22(acc >>> 10)
  function automatic logic [MFW-1:0] scale_matched(input logic signed [ACC_W-11:0] shifted);
    if (shifted > 2097151)
      scale_matched = 22'h1fffff;
    else if (shifted < -2097152)
      scale_matched = 22'h200000;
    else
      scale_matched = shifted[MFW-1:0];
  endfunction

  // the b operands of the cycle's rows, shared by all lanes
  function automatic logic [2*MFW-1:0] row_operand(input kind_t kind, input logic [3:0] row);
    row_operand = {matched[44*row[2:0]+22 +: 22], matched[44*row[2:0] +: 22]};
    if (kind == MATCHED)
      row_operand = {MFW'($signed(beams[24*row+12 +: 12])), MFW'($signed(beams[24*row +: 12]))};
  endfunction

  logic [2*MFW-1:0] newest_b;
  logic [2*MFW-1:0] oldest_b;

  // Choose them a cycle ahead where there are five Gram cycles or more. The matched filter is
  // complete five cycles after its last products enter the lanes, and with fewer Gram cycles
  // the first filter row needs it one cycle later, at the operand stage.
  if (GRAM_SHARE >= 5) begin : g_b_ahead
    always_ff @(posedge clk) begin
      newest_b <= row_operand(window_kind, window_newest_row);
    end
  end else begin : g_b_direct
    assign newest_b = row_operand(operand_kind, newest_row);
  end

  if (WHOLE_ROWS) begin : g_oldest_none
    assign oldest_b = newest_b;
  end else if (GRAM_SHARE >= 5) begin : g_oldest_ahead
    always_ff @(posedge clk) begin
      oldest_b <= row_operand(window_kind, window_first_row);
    end
  end else begin : g_oldest_direct
    logic [3:0] first_row;

    always_ff @(posedge clk) begin
      first_row <= window_first_row;
    end

    assign oldest_b = row_operand(operand_kind, first_row);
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

  logic [SUM_W-1:0]              product_re [LANES];
  logic [SUM_W-1:0]              product_im [LANES];
  logic [GRAM_ROW_CYCLES*48-1:0] lane_entries [LANES];
  logic [LANES-1:0]              clip_step;
  logic [LANES-1:0]              clip_clear;
  logic [CLIP_W-1:0]             clip_index;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [7:0]       product;
    logic             newest;
    logic [31:0]      row_entry;
    logic [31:0]      gram_a;
    logic [31:0]      gram_b;
    logic             gram_valid;
    logic             load;
    logic             conj;
    logic [31:0]      a;
    logic [2*MFW-1:0] b;

    assign product = 8'(operand_phase * LANES + k);
    assign newest = WHOLE_ROWS || product[6:3] == newest_row;

    if (WHOLE_ROWS) begin : g_new
      assign row_entry = window_new[32*product[2:0] +: 32];
    end else begin : g_either
      assign row_entry = newest ? window_new[32*product[2:0] +: 32]
                                : g_window_old.window_old[32*product[2:0] +: 32];
    end

    // Gram operands of the lane's entry in each Gram cycle of the row
    always_comb begin
      gram_a = '0;
      gram_b = '0;
      gram_valid = 1'b0;
      for (int c = 0; c < GRAM_ROW_CYCLES; c++) begin
        if (c * LANES + k < 36) begin
          if (gram_cycle[c]) begin
            gram_a = gram_a | gram_row[32*pair_of(c * LANES + k)[5:3] +: 32];
            gram_b = gram_b | gram_row[32*pair_of(c * LANES + k)[2:0] +: 32];
          end
          gram_valid = gram_valid | gram_cycle[c];
        end
      end
    end

    always_comb begin
      load = 1'b0;
      conj = 1'b1;
      a = gram_a;
      b = {MFW'($signed(gram_b[31:16])), MFW'($signed(gram_b[15:0]))};
      if (operand_kind == MATCHED) begin
        load = product < 8'(8 * MF_ROWS);
        a = row_entry;
        b = newest ? newest_b : oldest_b;
      end else if (operand_kind == MMSE) begin
        load = product < 8'(8 * MMSE_ROWS);
        conj = 1'b0;
        a = row_entry;
        b = newest ? newest_b : oldest_b;
      end else if (gram_issue) begin
        load = gram_valid;
      end
    end

    mac_lane #(
      .LANE (k)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .operand_load  (load),
      .operand_conj  (conj),
      .operand_gram  (operand_kind == NONE),
      .operand_a_re  (a[15:0]),
      .operand_a_im  (a[31:16]),
      .operand_b_re  (b[MFW-1:0]),
      .operand_b_im  (b[2*MFW-1:MFW]),
      .product_re    (product_re[k]),
      .product_im    (product_im[k]),
      .clip_step     (clip_step[k]),
      .clip_clear    (clip_clear[k]),
      .clip_index    (clip_index),
      .entry_values  (lane_entries[k])
    );
  end

  // Gram entries in upper-triangle order
  logic [36*48-1:0] entries;

  for (genvar e = 0; e < 36; e++) begin : g_entries
    assign entries[48*e +: 48] = lane_entries[e % LANES][48*(e / LANES) +: 48];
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
    .clip_step        (clip_step),
    .clip_clear       (clip_clear),
    .clip_index       (clip_index),
    .entries          (entries),
    .gram_write_req   (gram_write_req),
    .gram_write_bank  (gram_write_bank),
    .gram_write_row   (gram_write_row),
    .gram_write_data  (gram_write_data),
    .gram_write_grant (gram_write_grant)
  );

  // follow frame products through the two product stages to the accumulators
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

  assign ahead_first_product = 8'(m2_phase * LANES);

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic                   take;
    logic [FIRST_COPIES-1:0] first;
    logic                   acc_clock;
    logic [ACC_W-1:0]       value_re;
    logic [ACC_W-1:0]       value_im;
    logic [ACC_W-1:0]       add_re;
    logic [ACC_W-1:0]       add_im;
    logic [ACC_W-1:0]       base_re;
    logic [ACC_W-1:0]       base_im;
    logic [2:0]             ahead_lane;
    logic [7:0]             ahead_product;

    assign ahead_lane = 3'(l) - ahead_first_product[2:0];
    assign ahead_product = ahead_first_product + 8'(ahead_lane);

    // decide a stage ahead whether the layer takes a product, and from which lane
    always_ff @(posedge clk) begin
      if (!rst_n)
        take <= 1'b0;
      else
        take <= m2_kind != NONE && 4'(ahead_lane) < 4'(LANES)
                && ahead_product < (m2_kind == MATCHED ? 8'(8 * MF_ROWS) : 8'(8 * MMSE_ROWS));
    end

    // The first flag clears the sum for a new vector; its copies each reach one group of
    // accumulator bits, so that it comes off a register with a small load.
    always_ff @(posedge clk) begin
      first <= {FIRST_COPIES{ahead_product < 8'd8}};
    end

    for (genvar g = 0; g < FIRST_COPIES; g++) begin : g_clear
      localparam int LOW = g * ACC_W / FIRST_COPIES;
      localparam int HIGH = (g + 1) * ACC_W / FIRST_COPIES;

      assign base_re[HIGH-1:LOW] = first[g] ? '0 : value_re[HIGH-1:LOW];
      assign base_im[HIGH-1:LOW] = first[g] ? '0 : value_im[HIGH-1:LOW];
    end

    // a lane count that divides 8 always feeds layer l from lane l mod LANES
    if (WHOLE_ROWS) begin : g_fixed
      assign add_re = product_re[l % LANES];
      assign add_im = product_im[l % LANES];
    end else begin : g_route
      logic [2:0] lane;

      always_ff @(posedge clk) begin
        lane <= ahead_lane;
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
    end

    clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (take),
      .scan_en   (scan_en),
      .gated_clk (acc_clock)
    );

    always_ff @(posedge acc_clock) begin
      value_re <= base_re + add_re;
      value_im <= base_im + add_im;
    end

    assign acc_re[l] = value_re;
    assign acc_im[l] = value_im;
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

  always_ff @(posedge matched_clock) begin
    for (int l = 0; l < LAYERS; l++) begin
      matched[44*l +: 22] <= scale_matched(acc_re[l][ACC_W-1:10]);
      matched[44*l+22 +: 22] <= scale_matched(acc_im[l][ACC_W-1:10]);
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

  // no vector between its start and the engine's input register
  assign lanes_empty = (open_records == 2'd0) && !pending;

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
