// Search engine

module search
  import bsdet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   flip_limit,
  input  logic [2:0]   tenure,

  input  logic         engine_valid,
  output logic         engine_ready,
  input  logic [351:0] engine_mf,
  input  logic [31:0]  engine_start,
  input  vec_tag_t     engine_tag,
  output logic         engine_empty,

  input  logic         gram_write_req,
  input  logic [3:0]   gram_write_bank,
  input  logic [5:0]   gram_write_row,
  input  logic [255:0] gram_write_data,
  output logic         gram_write_grant,

  input  logic         alloc_ok,
  output logic         alloc,
  input  logic [2:0]   alloc_index,
  output logic         result_valid,
  output logic [2:0]   result_index,
  output vec_tag_t     result_tag,
  output logic [31:0]  result_levels,
  output logic [31:0]  result_negative,
  output logic [191:0] result_magnitude,
  output logic [3:0]   result_flips,
  output logic         result_local_min,

  output logic         decision_valid,
  output logic [4:0]   decision_entry,
  output logic [31:0]  decision_levels,

  output logic         event_flip
);

  // Levels are kept as their code bits, bit 4 l + i as on the output. Component
  // k = 2 m + a has its sign bit at 4 m + a and its magnitude bit at 4 m + 2 + a.
  // The tabu counter of move (k, down) sits at 3 (2 k + down).
  typedef struct packed {
    logic [31:0]  levels;
    logic [383:0] f;
    logic [27:0]  cost;
    logic [27:0]  best_cost;
    logic [31:0]  best_levels;
    logic [31:0]  best_negative;
    logic [191:0] best_magnitude;
    logic [95:0]  tabu;
    logic [127:0] diagonal;
    logic [3:0]   turn;
    logic [3:0]   flips;
    logic [3:0]   flip_limit;
    logic [2:0]   tenure;
    vec_tag_t     tag;
    logic [2:0]   index;
    logic [8:0]   bank;
    logic [2:0]   base;
    logic [3:0]   component;
    logic         step_negative;
    logic         unit_negative;
    logic         unit_zero;
  } vector_t;

  localparam int STAGES = 7;

  vector_t    held [STAGES];
  vector_t    vector [STAGES];
  logic [6:0] valid;

  // Odd stages hold the complement of the state. The library's flip-flops have
  // an inverted output only, so state that passes a stage unchanged then needs
  // no inverter.
  for (genvar k = 0; k < STAGES; k++) begin : polarity
    if (k % 2 == 1) begin : inverted
      assign vector[k] = ~held[k];
    end else begin : direct
      assign vector[k] = held[k];
    end
  end

  // stage 0 outcome of the cost comparisons
  logic improved [1:3];
  logic stalled [1:4];
  logic at_limit [1:4];

  // stage 1 terms of the residual update, in the order of the components of f
  logic [255:0] step_operand;
  logic [255:0] unit_operand;
  logic [1:0]   step_invert;
  logic [1:0]   unit_invert;

  // stage 2 edge levels
  logic [15:0] at_top;
  logic [15:0] at_bottom;

  // stage 3 products
  logic [399:0] candidate_cost;
  logic [15:0]  candidate_exists;
  logic [15:0]  candidate_down;
  logic [15:0]  descent;
  logic [319:0] delta;
  logic [15:0]  swap;
  logic         new_best;

  // stage 4 products
  logic [99:0] group_cost;
  logic [3:0]  group_exists;
  logic [3:0]  group_down;
  logic [15:0] group_select;
  logic        leave [5:6];
  logic        local_min [5:6];

  // stage 5 products
  logic [15:0] winner;
  logic [3:0]  winner_index;
  logic        winner_down;
  logic [24:0] winner_cost;

  // ---------------------------------------------------------------------
  // Stage 0: address register to the banks

  logic [8:0]         bank_read;
  logic [8:0]         bank_write;
  logic [8:0]         bank_ce;
  logic [5:0]         bank_addr [9];
  logic [255:0]       bank_rdata [9];
  logic [5:0]         read_row;
  logic signed [27:0] cost0;
  logic signed [27:0] best_cost0;
  logic               below_best;

  assign read_row = {vector[0].base, vector[0].component[3:1]};
  assign bank_read = valid[0] ? vector[0].bank : 9'd0;

  // grant a Gram write only to a bank that stage 0 does not read, and none in reset
  for (genvar b = 0; b < 9; b++) begin : bank_grant
    assign bank_write[b] = gram_write_req & (gram_write_bank == 4'(b)) & ~bank_read[b] & rst_n;
  end

  assign gram_write_grant = |bank_write;

  for (genvar b = 0; b < 9; b++) begin : bank_pins
    assign bank_ce[b] = bank_read[b] | bank_write[b];
    assign bank_addr[b] = bank_write[b] ? gram_write_row : read_row;
  end

  ram_64x256 u_gram0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[0])
  );

  ram_64x256 u_gram1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[1])
  );

  ram_64x256 u_gram2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[2])
  );

  ram_64x256 u_gram3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[3])
  );

  ram_64x256 u_gram4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_write[4]),
    .addr  (bank_addr[4]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[4])
  );

  ram_64x256 u_gram5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_write[5]),
    .addr  (bank_addr[5]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[5])
  );

  ram_64x256 u_gram6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_write[6]),
    .addr  (bank_addr[6]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[6])
  );

  ram_64x256 u_gram7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_write[7]),
    .addr  (bank_addr[7]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[7])
  );

  ram_64x256 u_gram8 (
    .clk   (clk),
    .ce    (bank_ce[8]),
    .we    (bank_write[8]),
    .addr  (bank_addr[8]),
    .wdata (gram_write_data),
    .rdata (bank_rdata[8])
  );

  // compare the cost with the best early, it holds until the evaluation
  assign cost0 = vector[0].cost;
  assign best_cost0 = vector[0].best_cost;
  assign below_best = cost0 < best_cost0;

  always_ff @(posedge clk) begin
    held[1] <= ~vector[0];
    improved[1] <= (vector[0].flips == 4'd0) | below_best;
    stalled[1] <= (vector[0].flips == 4'd0) | ~below_best;
    at_limit[1] <= vector[0].flips == vector[0].flip_limit;
  end

  // ---------------------------------------------------------------------
  // Stage 1: bank read, column multiplexer and the terms of the update

  logic [255:0] column;
  logic         axis1;
  logic [1:0]   step_invert1;
  logic [1:0]   unit_invert1;
  logic [255:0] step_operand1;
  logic [255:0] unit_operand1;

  // AND-OR selection keeps the unread banks' undefined data out
  always_comb begin
    column = '0;
    for (int b = 0; b < 9; b++) begin
      column = column | (bank_rdata[b] & {256{vector[1].bank[b]}});
    end
  end

  // a Q turn adds j G(:, m) = (-Im, Re), so its I parts are negated
  assign axis1 = vector[1].component[0];
  assign step_invert1[0] = vector[1].step_negative ^ axis1;
  assign step_invert1[1] = vector[1].step_negative;
  assign unit_invert1[0] = (vector[1].unit_negative ^ axis1) & ~vector[1].unit_zero;
  assign unit_invert1[1] = vector[1].unit_negative & ~vector[1].unit_zero;

  // swap the parts for a Q turn and invert them in ones' complement
  for (genvar k = 0; k < 16; k++) begin : term
    localparam int ENTRY = k / 2;
    localparam int AXIS = k % 2;

    logic [15:0] part;

    assign part = (axis1 ^ AXIS[0]) ? column[32*ENTRY + 16 +: 16] : column[32*ENTRY +: 16];
    assign step_operand1[16*k +: 16] = part ^ {16{step_invert1[AXIS]}};
    assign unit_operand1[16*k +: 16] = (part ^ {16{unit_invert1[AXIS]}}) & {16{~vector[1].unit_zero}};
  end

  always_ff @(posedge clk) begin
    held[2] <= vector[1];
    step_operand <= step_operand1;
    unit_operand <= unit_operand1;
    step_invert <= step_invert1;
    unit_invert <= unit_invert1;
    improved[2] <= improved[1];
    stalled[2] <= stalled[1];
    at_limit[2] <= at_limit[1];
  end

  // ---------------------------------------------------------------------
  // Stage 2: residual update and diagonal capture

  logic [383:0] f_next;
  logic [2:0]   layer2;
  logic         capture;
  logic [15:0]  at_top2;
  logic [15:0]  at_bottom2;
  vector_t      stage2;

  search_residual u_residual (
    .f            (vector[2].f),
    .step_operand (step_operand),
    .unit_operand (unit_operand),
    .step_invert  (step_invert),
    .unit_invert  (unit_invert),
    .f_next       (f_next)
  );

  // the I turn of layer m takes d_m = Re G(m, m)
  assign layer2 = vector[2].component[3:1];
  assign capture = ~vector[2].unit_zero & ~vector[2].component[0];

  // an initialization turn on the I axis holds the column uninverted
  always_comb begin
    stage2 = vector[2];
    stage2.f = f_next;
    for (int m = 0; m < 8; m++) begin
      if (capture && layer2 == 3'(m))
        stage2.diagonal[16*m +: 16] = unit_operand[32*m +: 16] ^ {16{unit_invert[0]}};
    end
  end

  // mark the edge levels for stage 3
  for (genvar k = 0; k < 16; k++) begin : edge_level
    assign at_top2[k] = ~vector[2].levels[4*(k/2) + k%2] & vector[2].levels[4*(k/2) + 2 + k%2];
    assign at_bottom2[k] = vector[2].levels[4*(k/2) + k%2] & vector[2].levels[4*(k/2) + 2 + k%2];
  end

  always_ff @(posedge clk) begin
    held[3] <= ~stage2;
    at_top <= at_top2;
    at_bottom <= at_bottom2;
    improved[3] <= improved[2];
    stalled[3] <= stalled[2];
    at_limit[3] <= at_limit[2];
  end

  // ---------------------------------------------------------------------
  // Stage 3: move costs and candidates

  logic [399:0] cost3;
  logic [15:0]  exists3;
  logic [15:0]  down3;
  logic [15:0]  descent3;
  logic [319:0] delta3;
  logic [15:0]  swap3;

  for (genvar k = 0; k < 16; k++) begin : component
    localparam int M = k / 2;
    localparam int A = k % 2;

    search_cost u_cost (
      .residual   (vector[3].f[24*k +: 24]),
      .diagonal   (vector[3].diagonal[16*M +: 16]),
      .at_top     (at_top[k]),
      .at_bottom  (at_bottom[k]),
      .up_tabu    (|vector[3].tabu[6*k +: 3]),
      .down_tabu  (|vector[3].tabu[6*k + 3 +: 3]),
      .exists     (exists3[k]),
      .down       (down3[k]),
      .cost       (cost3[25*k +: 25]),
      .descent    (descent3[k]),
      .up_delta   (delta3[20*k +: 10]),
      .down_delta (delta3[20*k + 10 +: 10])
    );
  end

  // the sign bit takes the up adder at -1 and +3, the magnitude bit the other
  for (genvar k = 0; k < 16; k++) begin : swap_bit
    assign swap3[k] = vector[3].levels[4*(k/2) + k%2] ^ vector[3].levels[4*(k/2) + 2 + k%2];
  end

  always_ff @(posedge clk) begin
    held[4] <= vector[3];
    swap <= swap3;
    new_best <= (vector[3].turn == 4'd15) & improved[3];
    candidate_cost <= cost3;
    candidate_exists <= exists3;
    candidate_down <= down3;
    descent <= descent3;
    delta <= delta3;
    stalled[4] <= stalled[3];
    at_limit[4] <= at_limit[3];
  end

  // ---------------------------------------------------------------------
  // Stage 4: group minima, exit test and a new best

  logic [99:0] group_cost4;
  logic [3:0]  group_exists4;
  logic [3:0]  group_down4;
  logic [15:0] group_select4;
  logic        evaluate4;
  logic        local_min4;
  logic        stop_local4;
  logic        leave4;
  logic [31:0] negative4;
  logic [191:0] magnitude4;
  vector_t     stage4;

  for (genvar g = 0; g < 4; g++) begin : group
    search_group u_group (
      .cost    (candidate_cost[100*g +: 100]),
      .exists  (candidate_exists[4*g +: 4]),
      .select  (group_select4[4*g +: 4]),
      .minimum (group_cost4[25*g +: 25])
    );

    assign group_exists4[g] = |candidate_exists[4*g +: 4];
    assign group_down4[g] = |(group_select4[4*g +: 4] & candidate_down[4*g +: 4]);
  end

  // map the two adders of each component onto its sign and magnitude bits
  for (genvar k = 0; k < 16; k++) begin : bit_pair
    localparam int M = k / 2;
    localparam int A = k % 2;

    logic [9:0] sign_delta;
    logic [9:0] magnitude_delta;

    assign sign_delta = swap[k] ? delta[20*k +: 10] : delta[20*k + 10 +: 10];
    assign magnitude_delta = swap[k] ? delta[20*k + 10 +: 10] : delta[20*k +: 10];

    search_reliability u_sign (
      .delta     (sign_delta),
      .negative  (negative4[4*M + A]),
      .magnitude (magnitude4[6*(4*M + A) +: 6])
    );

    search_reliability u_magnitude (
      .delta     (magnitude_delta),
      .negative  (negative4[4*M + 2 + A]),
      .magnitude (magnitude4[6*(4*M + 2 + A) +: 6])
    );
  end

  // leave at a local minimum, at the flip limit or with no candidate
  assign evaluate4 = vector[4].turn == 4'd15;
  assign local_min4 = ~|descent;
  assign stop_local4 = local_min4 & stalled[4];
  assign leave4 = evaluate4 & (stop_local4 | at_limit[4] | ~|candidate_exists);

  always_comb begin
    stage4 = vector[4];
    if (new_best) begin
      stage4.best_cost = vector[4].cost;
      stage4.best_levels = vector[4].levels;
      stage4.best_negative = negative4;
      stage4.best_magnitude = magnitude4;
    end
  end

  always_ff @(posedge clk) begin
    held[5] <= ~stage4;
    group_cost <= group_cost4;
    group_exists <= group_exists4;
    group_down <= group_down4;
    group_select <= group_select4;
    leave[5] <= leave4;
    local_min[5] <= stop_local4;
  end

  // ---------------------------------------------------------------------
  // Stage 5: minimum of the group winners

  logic [3:0]  final_select;
  logic [24:0] final_cost;
  logic [15:0] winner5;
  logic [3:0]  winner_index5;

  search_group u_final (
    .cost    (group_cost),
    .exists  (group_exists),
    .select  (final_select),
    .minimum (final_cost)
  );

  for (genvar k = 0; k < 16; k++) begin : winner_bit
    assign winner5[k] = final_select[k / 4] & group_select[k];
  end

  // encode the winning component
  always_comb begin
    winner_index5 = '0;
    for (int k = 0; k < 16; k++) begin
      winner_index5 = winner_index5 | ({4{winner5[k]}} & 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    held[6] <= vector[5];
    winner <= winner5;
    winner_index <= winner_index5;
    winner_down <= |(final_select & group_down);
    winner_cost <= final_cost;
    leave[6] <= leave[5];
    local_min[6] <= local_min[5];
  end

  // ---------------------------------------------------------------------
  // Stage 6: move, tabu update, next address and admission

  logic        evaluate6;
  logic        flip;
  logic        slot_free;
  logic        admit;
  logic [3:0]  next_turn;
  logic [2:0]  next_layer;
  logic        next_axis;
  logic        next_sign;
  logic        next_magnitude;
  logic [31:0] reverse;
  vector_t     stage6;
  vector_t     entering;
  logic [6:0]  buffer;
  logic [3:0]  entering_bank;

  assign evaluate6 = vector[6].turn == 4'd15;
  assign flip = valid[6] & evaluate6 & ~leave[6];

  // the level of the next initialization component
  assign next_turn = vector[6].turn + 4'd1;
  assign next_layer = next_turn[3:1];
  assign next_axis = next_turn[0];
  assign next_sign = vector[6].levels[4*next_layer + {2'd0, next_axis}];
  assign next_magnitude = vector[6].levels[4*next_layer + 2 + {2'd0, next_axis}];

  // the reverse of the winning move takes the tenure
  for (genvar k = 0; k < 16; k++) begin : reverse_move
    assign reverse[2*k] = winner[k] & winner_down;
    assign reverse[2*k + 1] = winner[k] & ~winner_down;
  end

  always_comb begin
    stage6 = vector[6];
    if (evaluate6) begin
      // move one level: outward sets the magnitude, inward clears it or crosses zero
      for (int k = 0; k < 16; k++) begin
        if (winner[k]) begin
          if (vector[6].levels[4*(k/2) + k%2] == winner_down) begin
            stage6.levels[4*(k/2) + 2 + k%2] = 1'b1;
          end else if (vector[6].levels[4*(k/2) + 2 + k%2]) begin
            stage6.levels[4*(k/2) + 2 + k%2] = 1'b0;
          end else begin
            stage6.levels[4*(k/2) + k%2] = ~vector[6].levels[4*(k/2) + k%2];
          end
        end
      end

      // count down every tabu counter, then bar the reverse move
      for (int move = 0; move < 32; move++) begin
        if (reverse[move]) begin
          stage6.tabu[3*move +: 3] = vector[6].tenure;
        end else if (vector[6].tabu[3*move +: 3] != 3'd0) begin
          stage6.tabu[3*move +: 3] = vector[6].tabu[3*move +: 3] - 3'd1;
        end
      end

      stage6.cost = vector[6].cost + {{3{winner_cost[24]}}, winner_cost};
      stage6.flips = vector[6].flips + 4'd1;
      stage6.component = winner_index;
      stage6.step_negative = winner_down;
      stage6.unit_negative = 1'b0;
      stage6.unit_zero = 1'b1;
    end else begin
      stage6.turn = next_turn;
      stage6.component = next_turn;
      stage6.step_negative = next_sign;
      stage6.unit_negative = ~(next_sign ^ next_magnitude);
      stage6.unit_zero = 1'b0;
    end
  end

  // take one vector into the input register, with the settings in force
  logic         queue_valid;
  logic [351:0] queue_mf;
  logic [31:0]  queue_start;
  vec_tag_t     queue_tag;
  logic [3:0]   queue_flip_limit;
  logic [2:0]   queue_tenure;

  assign engine_ready = ~queue_valid & rst_n;

  // load while empty, so that the enable comes from a register alone
  always_ff @(posedge clk) begin
    if (!queue_valid) begin
      queue_mf <= engine_mf;
      queue_start <= engine_start;
      queue_tag <= engine_tag;
      queue_flip_limit <= flip_limit;
      queue_tenure <= tenure;
    end
  end

  // buffer q = 2 b + h lies in bank q mod 9 at rows 8 (q div 9) to 8 (q div 9) + 7
  assign buffer = {queue_tag.block, queue_tag.half};
  assign entering_bank = 4'(buffer % 7'd9);

  // a new vector starts with f = -y_mf and its first initialization turn
  always_comb begin
    entering = stage6;
    for (int l = 0; l < 8; l++) begin
      entering.f[48*l +: 24] = -{{2{queue_mf[44*l + 21]}}, queue_mf[44*l +: 22]};
      entering.f[48*l + 24 +: 24] = -{{2{queue_mf[44*l + 43]}}, queue_mf[44*l + 22 +: 22]};
    end
    entering.levels = queue_start;
    entering.cost = '0;
    entering.tabu = '0;
    entering.turn = '0;
    entering.flips = '0;
    entering.flip_limit = queue_flip_limit;
    entering.tenure = queue_tenure;
    entering.tag = queue_tag;
    entering.index = alloc_index;
    entering.bank = 9'd1 << entering_bank;
    entering.base = 3'(buffer / 7'd9);
    entering.component = '0;
    entering.step_negative = queue_start[0];
    entering.unit_negative = ~(queue_start[0] ^ queue_start[2]);
    entering.unit_zero = 1'b0;
  end

  // admit into a slot that is empty or whose vector leaves now
  assign slot_free = ~valid[6] | leave[6];
  assign admit = queue_valid & slot_free & alloc_ok;
  assign alloc = admit;

  always_ff @(posedge clk) begin
    held[0] <= admit ? entering : stage6;
  end

  // ---------------------------------------------------------------------
  // Occupancy

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      valid <= '0;
    end else begin
      queue_valid <= (queue_valid & ~admit) | (engine_valid & engine_ready);
      valid[0] <= admit | (valid[6] & ~leave[6]);
      valid[6:1] <= valid[5:0];
    end
  end

  assign engine_empty = ~|valid & ~queue_valid & ~engine_valid;

  // ---------------------------------------------------------------------
  // Results

  assign result_valid = valid[6] & leave[6];
  assign result_index = vector[6].index;
  assign result_tag = vector[6].tag;
  assign result_levels = vector[6].best_levels;
  assign result_negative = vector[6].best_negative;
  assign result_magnitude = vector[6].best_magnitude;
  assign result_flips = vector[6].flips;
  assign result_local_min = local_min[6];

  assign decision_valid = result_valid & vector[6].tag.tracked;
  assign decision_entry = vector[6].tag.entry;
  assign decision_levels = vector[6].best_levels;

  assign event_flip = flip;

  // ---------------------------------------------------------------------
  // Assertions

  logic       address_load;
  logic [2:0] address_index;

  assign address_load = admit | (valid[6] & ~leave[6]);
  assign address_index = admit ? alloc_index : vector[6].index;

  // a loaded address register is reloaded 7 cycles later unless its vector leaves
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
     && $past(rst_n, 6) && $past(rst_n, 7) && $past(address_load, 7))
    |-> (address_load && address_index == $past(address_index, 7))
        || (result_valid && result_index == $past(address_index, 7)));

  // no vector's address register is loaded twice within 7 cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
     && $past(rst_n, 6) && address_load)
    |-> !($past(address_load, 1) && address_index == $past(address_index, 1))
        && !($past(address_load, 2) && address_index == $past(address_index, 2))
        && !($past(address_load, 3) && address_index == $past(address_index, 3))
        && !($past(address_load, 4) && address_index == $past(address_index, 4))
        && !($past(address_load, 5) && address_index == $past(address_index, 5))
        && !($past(address_load, 6) && address_index == $past(address_index, 6)));

  // at most 7 vectors in flight, each with its own reorder entry
  always_comb begin
    if (rst_n) begin
      assert ($countones(valid) <= STAGES);
      for (int i = 0; i < STAGES; i++) begin
        for (int j = i + 1; j < STAGES; j++) begin
          assert (!(valid[i] && valid[j] && vector[i].index == vector[j].index));
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    gram_write_req |-> gram_write_bank < 4'd9);

  assert property (@(posedge clk) disable iff (!rst_n)
    admit |-> buffer < 7'd72);

endmodule
