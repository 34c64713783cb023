// Gram job sequencer

module mac_gram
  import bsdet_pkg::*;
#(
  localparam int CYCLE_BITS = $clog2(GRAM_ROW_CYCLES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       gram_job_valid,
  input  logic [5:0]                 gram_job_block,
  input  logic                       gram_job_half,
  output logic                       gram_job_ready,
  output logic                       gram_job_done,

  output logic                       gram_read_req,
  output logic [1:0]                 gram_read_bank,
  output logic [7:0]                 gram_read_row,
  input  logic                       gram_read_grant,
  input  logic [255:0]               gram_read_data,

  input  logic                       slot_free,
  output logic                       issue,
  output logic [GRAM_ROW_CYCLES-1:0] issue_cycle,
  output logic [255:0]               issue_row,

  output logic [LANES-1:0]           clip_step,
  output logic [LANES-1:0]           clip_clear,
  output logic [CYCLE_BITS-1:0]      clip_index,
  input  logic [36*48-1:0]           entries,

  output logic                       gram_write_req,
  output logic [3:0]                 gram_write_bank,
  output logic [5:0]                 gram_write_row,
  output logic [255:0]               gram_write_data,
  input  logic                       gram_write_grant
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN,
    SATURATE,
    FIRST_COLUMN,
    WRITE
  } state_t;

  state_t state;

  // job addresses, derived a cycle after the job is taken
  logic [5:0] block;
  logic [6:0] buffer;
  logic [1:0] chan_bank;
  logic [3:0] chan_base;
  logic [3:0] gram_bank;
  logic [2:0] gram_base;

  always_ff @(posedge clk) begin
    if (gram_job_valid && gram_job_ready) begin
      block <= gram_job_block;
      buffer <= {gram_job_block, gram_job_half};
    end
    if (state == CLEAR) begin
      {chan_base, chan_bank} <= thirds(block);
      {gram_base, gram_bank} <= ninths(buffer);
    end
  end

  // quotient and remainder from small tables, to keep the logic shallow
  function automatic logic [5:0] thirds(input logic [5:0] number);
    thirds = '0;
    for (int n = 0; n < 64; n++) begin
      if (number == 6'(n))
        thirds = {4'(n / 3), 2'(n % 3)};
    end
  endfunction

  function automatic logic [6:0] ninths(input logic [6:0] number);
    ninths = '0;
    for (int n = 0; n < 128; n++) begin
      if (number == 7'(n))
        ninths = {3'(n / 9), 4'(n % 9)};
    end
  endfunction

  assign gram_job_ready = state == IDLE;

  // row reads, one ahead of the row in use
  logic [4:0] read_row;
  logic       read_pending;
  logic       next_full;
  logic [3:0] next_row;
  logic       current_full;
  logic [3:0] current_row;
  logic       row_end;
  logic       move;

  assign gram_read_bank = chan_bank;
  assign gram_read_row = {chan_base, read_row[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_read_req <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= gram_read_req && gram_read_grant;
      if (gram_read_req)
        gram_read_req <= !gram_read_grant;
      else
        gram_read_req <= state == RUN && !read_row[4] && !read_pending && !next_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_row <= '0;
    else if (gram_job_valid && gram_job_ready)
      read_row <= '0;
    else if (gram_read_req && gram_read_grant)
      read_row <= read_row + 5'd1;
  end

  // capture the row that was read
  logic next_clock;

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (next_clock)
  );

  logic [255:0] next_data;

  always_ff @(posedge next_clock) begin
    next_data <= gram_read_data;
    next_row <= 4'(read_row - 5'd1);
  end

  // issue Gram cycles of the current row in free lane slots, the cycle kept one-hot for the
  // operand selects
  logic [GRAM_ROW_CYCLES-1:0] cycle_hot;

  assign issue = state == RUN && current_full && slot_free;
  assign issue_cycle = cycle_hot;
  assign row_end = issue && cycle_hot[GRAM_ROW_CYCLES-1];
  assign move = next_full && (!current_full || row_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      current_full <= 1'b0;
      cycle_hot <= GRAM_ROW_CYCLES'(1);
    end else begin
      if (move)
        next_full <= 1'b0;
      else if (read_pending)
        next_full <= 1'b1;

      if (move)
        current_full <= 1'b1;
      else if (row_end)
        current_full <= 1'b0;

      if (move || row_end)
        cycle_hot <= GRAM_ROW_CYCLES'(1);
      else if (issue)
        cycle_hot <= cycle_hot << 1;
    end
  end

  logic current_clock;

  clock_gate u_current_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  always_ff @(posedge current_clock) begin
    issue_row <= next_data;
    current_row <= next_row;
  end

  // clear every entry before the job, and clip it in place once the last products are in
  logic [CYCLE_BITS-1:0] step;
  logic [1:0]            drain;

  assign clip_index = step;

  // columns: entry i of column m is G[i][m], from the upper triangle or its conjugate
  logic [2:0]   column;
  logic [7:0]   upcoming;
  logic [255:0] column_data;
  logic         column_load;
  logic         written;

  function automatic int entry_of(input int row, input int col);
    entry_of = 8 * row - (row * (row - 1)) / 2 + (col - row);
  endfunction

  // each entry holds the real part, the imaginary part and its negation, 16 bits each
  always_comb begin
    column_data = '0;
    for (int i = 0; i < LAYERS; i++) begin
      for (int m = 0; m < LAYERS; m++) begin
        if (upcoming[m]) begin
          if (i <= m)
            column_data[32*i +: 32] = column_data[32*i +: 32] | entries[48*entry_of(i, m) +: 32];
          else
            column_data[32*i +: 32] = column_data[32*i +: 32] | {entries[48*entry_of(m, i)+32 +: 16],
                                                                 entries[48*entry_of(m, i) +: 16]};
        end
      end
    end
  end

  // Take the engine's grant into a flag and load the next column a cycle later, so that the
  // grant, which comes back from the far side of the block, drives a single flip-flop.
  assign column_load = state == FIRST_COLUMN || (state == WRITE && written && column != 3'd7);

  always_ff @(posedge clk) begin
    if (state == SATURATE)
      upcoming <= 8'd1;
    else if (column_load)
      upcoming <= upcoming << 1;
  end

  logic column_clock;

  clock_gate u_column_gate (
    .clk       (clk),
    .enable    (column_load),
    .scan_en   (scan_en),
    .gated_clk (column_clock)
  );

  always_ff @(posedge column_clock) begin
    gram_write_data <= column_data;
    column <= state == FIRST_COLUMN ? 3'd0 : column + 3'd1;
  end

  assign gram_write_bank = gram_bank;
  assign gram_write_row = {gram_base, column};

  // job steps
  state_t next_state;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (gram_job_valid)
          next_state = CLEAR;
      end
      CLEAR: begin
        if (step == CYCLE_BITS'(GRAM_ROW_CYCLES - 1))
          next_state = RUN;
      end
      RUN: begin
        if (row_end && current_row == 4'd15)
          next_state = DRAIN;
      end
      DRAIN: begin
        if (drain == 2'd2)
          next_state = SATURATE;
      end
      SATURATE: begin
        if (step == CYCLE_BITS'(GRAM_ROW_CYCLES - 1))
          next_state = FIRST_COLUMN;
      end
      FIRST_COLUMN: begin
        next_state = WRITE;
      end
      WRITE: begin
        if (written && column == 3'd7)
          next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // each lane gets its own copy of the clip flags, as they select every entry bit of its ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      drain <= '0;
      clip_step <= '0;
      clip_clear <= '0;
      gram_job_done <= 1'b0;
      gram_write_req <= 1'b0;
      written <= 1'b0;
    end else begin
      state <= next_state;
      if (state == CLEAR || state == SATURATE)
        step <= step + 1'b1;
      else
        step <= '0;
      drain <= state == DRAIN ? drain + 2'd1 : 2'd0;
      clip_step <= {LANES{next_state == CLEAR || next_state == SATURATE}};
      clip_clear <= {LANES{next_state == CLEAR}};
      gram_job_done <= state == WRITE && next_state == IDLE;
      written <= gram_write_req && gram_write_grant;
      if (gram_write_req && gram_write_grant)
        gram_write_req <= 1'b0;
      else if (column_load)
        gram_write_req <= 1'b1;
    end
  end

  one_job_at_a_time : assert property (@(posedge clk) disable iff (!rst_n)
    gram_job_done |-> state == IDLE);
  buffer_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    gram_job_valid && gram_job_ready |-> gram_job_block < 6'd36);
  grant_only_on_request : assert property (@(posedge clk) disable iff (!rst_n)
    gram_read_grant |-> gram_read_req);
  column_grant_only_on_request : assert property (@(posedge clk) disable iff (!rst_n)
    gram_write_grant |-> gram_write_req);

endmodule
