// Load port and channel loader

module loader
  import bsdet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [5:0]   blocks_in_use,

  input  logic [127:0] load_data,
  input  logic         load_first,
  input  logic         load_valid,
  output logic         load_ready,

  output logic         header_valid,
  output logic [3:0]   header_slot,
  output logic         header_select_ok,
  output logic [5:0]   blocks_written,
  input  logic [5:0]   write_limit,
  input  logic         header_accept,
  input  logic         load_consume,
  input  logic         load_discard,

  output logic         select_req,
  output logic [63:0]  select_mask,
  output logic         select_valid,
  output logic [3:0]   select_slot,
  input  logic         select_ack,

  output logic         write_req,
  output logic         write_filter,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  input  logic         write_grant,

  output logic         event_bad_mask,
  output logic         event_bad_load
);

  localparam logic [4:0] LAST_CHANNEL_ROW = 5'(BEAMS - 1);
  localparam logic [4:0] LAST_ROW = 5'(BEAMS + LAYERS - 1);
  localparam logic [6:0] MASK_ONES = 7'(BEAMS);

  typedef enum logic [1:0] {
    MODE_HUNT,
    MODE_HEADER,
    MODE_DATA
  } mode_t;

  // input register and skid entry
  logic         head_valid;
  logic         head_first;
  logic [127:0] head_data;
  logic         spare_valid;
  logic         spare_first;
  logic [127:0] spare_data;

  // load sequence
  mode_t        mode;
  logic         stopping;
  logic [1:0]   check_stage;
  logic [4:0]   mask_count [4];
  logic [5:0]   load_blocks;
  logic         header_valid_q;
  logic         limit_valid;
  logic         block_allowed;

  // row position
  logic         second_half;
  logic [127:0] first_half;
  logic [4:0]   row_index;
  logic [5:0]   block;
  logic [1:0]   channel_bank;
  logic [7:0]   channel_base;
  logic [2:0]   filter_bank;
  logic [5:0]   filter_base;

  logic [1:0]   bad_load_pending;

  // head word actions
  logic take;
  logic header_take;
  logic hunt_drop;
  logic header_missing;
  logic first_half_take;
  logic row_written;
  logic pop;
  logic misplaced_first;
  logic block_done;
  logic load_done;

  assign take = load_valid & load_ready;
  assign header_take = head_valid & head_first & (mode != MODE_DATA) & ~stopping & header_accept & ~select_ack & ~header_valid & (check_stage == 2'd0);
  assign hunt_drop = head_valid & ~head_first & (mode == MODE_HUNT);
  assign header_missing = head_valid & ~head_first & (mode == MODE_HEADER) & ~stopping;
  assign first_half_take = head_valid & (mode == MODE_DATA) & ~second_half & ~stopping;
  assign write_req = head_valid & (mode == MODE_DATA) & second_half & limit_valid & block_allowed;
  assign row_written = write_req & write_grant;
  assign pop = header_take | hunt_drop | header_missing | first_half_take | row_written;
  assign misplaced_first = head_first & (mode == MODE_DATA) & (first_half_take | row_written);
  assign block_done = row_written & (row_index == LAST_ROW);
  assign load_done = block_done & (block == load_blocks - 6'd1);
  assign write_data = {head_data, first_half};

  // input register, with one skid entry so that load_ready can be a flop
  logic head_free;
  logic spare_valid_next;

  assign head_free = ~head_valid | pop;
  assign spare_valid_next = head_free ? spare_valid & take : spare_valid | take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      head_valid <= head_free ? spare_valid | take : 1'b1;
      spare_valid <= spare_valid_next;
      load_ready <= port_rst_n & ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & spare_valid) begin
      head_data <= spare_data;
      head_first <= spare_first;
    end else if (head_free & take) begin
      head_data <= load_data;
      head_first <= load_first;
    end
    if (take & ~(head_free & ~spare_valid)) begin
      spare_data <= load_data;
      spare_first <= load_first;
    end
  end

  // mask check in two stages, four 16-bit counts and then their sum
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++)
      total = total + {4'd0, bits[i]};
    return total;
  endfunction

  logic [6:0] mask_total;

  assign mask_total = {2'd0, mask_count[0]} + {2'd0, mask_count[1]} + {2'd0, mask_count[2]} + {2'd0, mask_count[3]};

  always_ff @(posedge clk) begin
    if (check_stage == 2'd1) begin
      for (int i = 0; i < 4; i++)
        mask_count[i] <= count_ones(select_mask[16 * i +: 16]);
    end
  end

  // header and selection offer
  logic header_done;
  logic load_end;

  assign header_done = check_stage == 2'd2;
  assign load_end = load_consume | load_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stage <= 2'd0;
      header_valid <= 1'b0;
      header_valid_q <= 1'b0;
      header_select_ok <= 1'b0;
      header_slot <= 4'd0;
      select_req <= 1'b0;
      select_valid <= 1'b0;
      select_slot <= 4'd0;
      select_mask <= 64'd0;
      load_blocks <= 6'd1;
      limit_valid <= 1'b0;
      event_bad_mask <= 1'b0;
    end else begin
      event_bad_mask <= 1'b0;
      header_valid_q <= header_valid;
      if (header_take) begin
        check_stage <= 2'd1;
        select_mask <= head_data[63:0];
        select_slot <= head_data[67:64];
        header_slot <= head_data[67:64];
        limit_valid <= 1'b0;
      end else if (check_stage == 2'd1) begin
        check_stage <= 2'd2;
      end else if (header_done) begin
        check_stage <= 2'd0;
        header_valid <= 1'b1;
        header_select_ok <= mask_total == MASK_ONES;
        select_valid <= mask_total == MASK_ONES;
        load_blocks <= blocks_in_use;
        event_bad_mask <= mask_total != MASK_ONES;
      end else if (load_end) begin
        header_valid <= 1'b0;
      end

      // the sequencer's limit for a new load is fresh two cycles after header_valid rises
      if (header_valid & header_valid_q)
        limit_valid <= 1'b1;

      if (load_end)
        select_req <= 1'b0;
      else if ((header_valid | header_done) & ~select_ack)
        select_req <= 1'b1;
    end
  end

  // word sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_HUNT;
      stopping <= 1'b0;
      second_half <= 1'b0;
      row_index <= 5'd0;
      block <= 6'd0;
      blocks_written <= 6'd0;
      channel_bank <= 2'd0;
      channel_base <= 8'd0;
      filter_bank <= 3'd0;
      filter_base <= 6'd0;
      write_filter <= 1'b0;
      write_bank <= 3'd0;
      write_row <= 8'd0;
    end else if (header_take) begin
      mode <= MODE_DATA;
      second_half <= 1'b0;
      row_index <= 5'd0;
      block <= 6'd0;
      blocks_written <= 6'd0;
      channel_bank <= 2'd0;
      channel_base <= 8'd0;
      filter_bank <= 3'd0;
      filter_base <= 6'd0;
      write_filter <= 1'b0;
      write_bank <= 3'd0;
      write_row <= 8'd0;
    end else begin
      // a discarded load finishes the row write it has asked for, then hunts
      if (load_discard)
        stopping <= 1'b1;
      else if (stopping & ~write_req) begin
        stopping <= 1'b0;
        mode <= MODE_HUNT;
      end

      if (header_missing)
        mode <= MODE_HUNT;

      if (first_half_take)
        second_half <= 1'b1;

      if (row_written) begin
        second_half <= 1'b0;
        if (row_index == LAST_ROW) begin
          row_index <= 5'd0;
          block <= block + 6'd1;
          blocks_written <= blocks_written + 6'd1;
          write_filter <= 1'b0;
          if (channel_bank == 2'd2) begin
            channel_bank <= 2'd0;
            channel_base <= channel_base + 8'd16;
            write_bank <= 3'd0;
            write_row <= channel_base + 8'd16;
          end else begin
            channel_bank <= channel_bank + 2'd1;
            write_bank <= {1'b0, channel_bank + 2'd1};
            write_row <= channel_base;
          end
          if (filter_bank == 3'd4) begin
            filter_bank <= 3'd0;
            filter_base <= filter_base + 6'd8;
          end else begin
            filter_bank <= filter_bank + 3'd1;
          end
          if (load_done & ~stopping & ~load_discard)
            mode <= MODE_HEADER;
        end else if (row_index == LAST_CHANNEL_ROW) begin
          row_index <= row_index + 5'd1;
          write_filter <= 1'b1;
          write_bank <= filter_bank;
          write_row <= {2'd0, filter_base};
        end else begin
          row_index <= row_index + 5'd1;
          write_row <= write_row + 8'd1;
        end
      end
    end
  end

  // rows go out only below the sequencer's limit
  logic [5:0] block_next;

  assign block_next = block_done ? block + 6'd1 : block;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_allowed <= 1'b0;
    else
      block_allowed <= block_next < write_limit;
  end

  always_ff @(posedge clk) begin
    if (first_half_take)
      first_half <= head_data;
  end

  // bad load events, at most two in a cycle
  logic [1:0] bad_load_new;

  assign bad_load_new = {1'b0, load_discard} + {1'b0, header_missing | misplaced_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_load_pending <= 2'd0;
      event_bad_load <= 1'b0;
    end else begin
      event_bad_load <= (bad_load_pending != 2'd0) | (bad_load_new != 2'd0);
      if ((bad_load_pending != 2'd0) | (bad_load_new != 2'd0))
        bad_load_pending <= bad_load_pending + bad_load_new - 2'd1;
    end
  end

  // selection words stay put while the offer stands
  a_offer_held: assert property (@(posedge clk) disable iff (!rst_n)
    select_req & $past(select_req) |-> $stable(select_mask) & $stable(select_slot) & $stable(select_valid));

  a_offer_raised_with_ack_low: assert property (@(posedge clk) disable iff (!rst_n)
    select_req & ~$past(select_req) |-> ~$past(select_ack));

  a_write_below_limit: assert property (@(posedge clk) disable iff (!rst_n)
    write_req |-> block < write_limit);

  a_write_held: assert property (@(posedge clk) disable iff (!rst_n)
    $past(write_req & ~write_grant) |-> write_req & $stable(write_row) & $stable(write_bank) & $stable(write_data));

  a_skid_room: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> ~spare_valid);

endmodule
