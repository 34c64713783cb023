// Gram job sequencer

module mac_gram
  import bsdet_pkg::*;
#(
  localparam int CYCLE_BITS = $clog2(GRAM_ROW_CYCLES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  gram_job_valid,
  input  logic [5:0]            gram_job_block,
  input  logic                  gram_job_half,
  output logic                  gram_job_ready,
  output logic                  gram_job_done,

  output logic                  gram_read_req,
  output logic [1:0]            gram_read_bank,
  output logic [7:0]            gram_read_row,
  input  logic                  gram_read_grant,
  input  logic [255:0]          gram_read_data,

  input  logic                  slot_free,
  output logic                  issue,
  output logic [CYCLE_BITS-1:0] issue_cycle,
  output logic [255:0]          issue_row,

  output logic                  stage_load,
  output logic [CYCLE_BITS-1:0] stage_index,
  output logic                  entry_write,
  output logic [CYCLE_BITS-1:0] entry_index,
  output logic                  entry_first,
  output logic                  entry_saturate,
  input  logic [36*32-1:0]      entries,

  output logic                  gram_write_req,
  output logic [3:0]            gram_write_bank,
  output logic [5:0]            gram_write_row,
  output logic [255:0]          gram_write_data,
  input  logic                  gram_write_grant
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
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
    if (state == SETUP) begin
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
  logic [CYCLE_BITS-1:0] cycle;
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

  // issue Gram cycles of the current row in free lane slots
  assign issue = state == RUN && current_full && slot_free;
  assign issue_cycle = cycle;
  assign row_end = issue && cycle == CYCLE_BITS'(GRAM_ROW_CYCLES - 1);
  assign move = next_full && (!current_full || row_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      current_full <= 1'b0;
      cycle <= '0;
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
        cycle <= '0;
      else if (issue)
        cycle <= cycle + 1'b1;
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

  // follow issued cycles to the entry update
  logic                  issue_m1;
  logic                  issue_m2;
  logic                  issue_acc;
  logic [CYCLE_BITS-1:0] cycle_m1;
  logic [CYCLE_BITS-1:0] cycle_m2;
  logic [CYCLE_BITS-1:0] cycle_acc;
  logic                  first_m1;
  logic                  first_m2;
  logic                  first_acc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_m1 <= 1'b0;
      issue_m2 <= 1'b0;
      issue_acc <= 1'b0;
    end else begin
      issue_m1 <= issue;
      issue_m2 <= issue_m1;
      issue_acc <= issue_m2;
    end
  end

  always_ff @(posedge clk) begin
    cycle_m1 <= cycle;
    cycle_m2 <= cycle_m1;
    cycle_acc <= cycle_m2;
    first_m1 <= current_row == 4'd0;
    first_m2 <= first_m1;
    first_acc <= first_m2;
  end

  // clip every entry in place once the last row is in
  logic [CYCLE_BITS:0] step;
  logic [1:0]          drain;

  assign stage_load = issue_m2 || (state == SATURATE && step < (CYCLE_BITS+1)'(GRAM_ROW_CYCLES));
  assign stage_index = state == SATURATE ? CYCLE_BITS'(step) : cycle_m2;
  assign entry_write = issue_acc || (state == SATURATE && step != '0);
  assign entry_index = state == SATURATE ? CYCLE_BITS'(step - 1'b1) : cycle_acc;
  assign entry_first = first_acc;
  assign entry_saturate = state == SATURATE;

  // columns: entry i of column m is G[i][m], from the upper triangle or its conjugate
  logic [2:0]   column;
  logic [2:0]   load_column;
  logic [2:0]   upcoming;
  logic [255:0] column_data;
  logic         column_load;

  function automatic int entry_of(input int row, input int col);
    entry_of = 8 * row - (row * (row - 1)) / 2 + (col - row);
  endfunction

  always_comb begin
    column_data = '0;
    for (int i = 0; i < LAYERS; i++) begin
      for (int m = 0; m < LAYERS; m++) begin
        if (load_column == 3'(m)) begin
          if (i <= m) begin
            column_data[32*i +: 32] = entries[32*entry_of(i, m) +: 32];
          end else begin
            column_data[32*i +: 16] = entries[32*entry_of(m, i) +: 16];
            column_data[32*i+16 +: 16] = -entries[32*entry_of(m, i)+16 +: 16];
          end
        end
      end
    end
  end

  // keep the next column index in a register, so the selects start at a flip-flop
  assign load_column = upcoming;
  assign column_load = state == FIRST_COLUMN || (state == WRITE && gram_write_grant && column != 3'd7);

  always_ff @(posedge clk) begin
    if (state == SATURATE)
      upcoming <= 3'd0;
    else if (column_load)
      upcoming <= upcoming + 3'd1;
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
    column <= load_column;
  end

  assign gram_write_req = state == WRITE;
  assign gram_write_bank = gram_bank;
  assign gram_write_row = {gram_base, column};

  // job steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      drain <= '0;
      gram_job_done <= 1'b0;
    end else begin
      gram_job_done <= 1'b0;
      case (state)
        IDLE: begin
          if (gram_job_valid)
            state <= SETUP;
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          drain <= '0;
          if (row_end && current_row == 4'd15)
            state <= DRAIN;
        end
        DRAIN: begin
          step <= '0;
          drain <= drain + 2'd1;
          if (drain == 2'd2)
            state <= SATURATE;
        end
        SATURATE: begin
          step <= step + 1'b1;
          if (step == (CYCLE_BITS+1)'(GRAM_ROW_CYCLES))
            state <= FIRST_COLUMN;
        end
        FIRST_COLUMN: begin
          state <= WRITE;
        end
        WRITE: begin
          if (gram_write_grant && column == 3'd7) begin
            state <= IDLE;
            gram_job_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  one_job_at_a_time : assert property (@(posedge clk) disable iff (!rst_n)
    gram_job_done |-> state == IDLE);
  buffer_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    gram_job_valid && gram_job_ready |-> gram_job_block < 6'd36);
  grant_only_on_request : assert property (@(posedge clk) disable iff (!rst_n)
    gram_read_grant |-> gram_read_req);

endmodule
