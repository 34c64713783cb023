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

  // header check and load state
  mode_t        mode;
  logic [1:0]   check_stage;
  logic [4:0]   mask_count [4];
  logic [5:0]   load_blocks;
  logic         header_valid_q;
  logic         limit_valid;

  // next row to assemble
  logic         second_half;
  logic [127:0] first_half;
  logic [4:0]   row_index;
  logic [5:0]   block;
  logic [1:0]   channel_bank;
  logic [7:0]   channel_base;
  logic [2:0]   filter_bank;
  logic [5:0]   filter_base;

  // row waiting for the channel store
  logic         row_pending;
  logic         discarded;
  logic [5:0]   row_block;
  logic         row_block_end;
  logic         block_allowed;

  logic [1:0]   bad_load_pending;

  // head word actions
  logic take;
  logic header_take;
  logic hunt_drop;
  logic header_missing;
  logic first_half_take;
  logic second_half_take;
  logic pop;
  logic misplaced_first;
  logic row_end;
  logic load_end_row;
  logic row_written;

  assign take = load_valid & load_ready;
  assign header_take = head_valid & head_first & (mode != MODE_DATA) & ~row_pending & header_accept & ~select_ack & ~header_valid & (check_stage == 2'd0);
  assign hunt_drop = head_valid & ~head_first & (mode == MODE_HUNT);
  assign header_missing = head_valid & ~head_first & (mode == MODE_HEADER);
  assign first_half_take = head_valid & (mode == MODE_DATA) & ~second_half;
  assign second_half_take = head_valid & (mode == MODE_DATA) & second_half & ~row_pending;
  assign pop = header_take | hunt_drop | header_missing | first_half_take | second_half_take;
  assign misplaced_first = head_first & (first_half_take | second_half_take);
  assign row_end = row_index == LAST_ROW;
  assign load_end_row = second_half_take & row_end & (block == load_blocks - 6'd1);

  // only flops drive the request, so that the grant clears a flag and moves no data
  assign write_req = row_pending & limit_valid & block_allowed;
  assign row_written = write_req & write_grant;

  // input register, with one skid entry so that load_ready can be a flop
  logic head_free;
  logic spare_valid_next;

  assign head_free = ~head_valid | pop;
  assign spare_valid_next = head_free ? spare_valid & take : spare_valid | take;

  // Track where the next port word falls. A word where a header is due is
  // taken only once the loader can take a header, and alone, so that the
  // previous load is retired before the next header passes the port. A
  // data word is taken only while its block lies below the write limit.
  logic       port_data;
  logic [5:0] port_word;
  logic [5:0] port_block;
  logic       port_block_end;
  logic       port_load_end;
  logic       port_data_next;
  logic       below_limit;
  logic       below_limit_after;
  logic       header_ok;
  logic       ready_data;
  logic       ready_header;

  assign port_block_end = port_word == 6'd47;
  assign port_load_end = port_block_end & (port_block == load_blocks - 6'd1);
  assign port_data_next = header_take | (port_data & ~load_discard & ~(take & port_load_end));
  assign below_limit = limit_valid & (port_block < write_limit);
  assign below_limit_after = limit_valid & (port_block + 6'd1 < write_limit);
  assign header_ok = header_accept & ~select_ack & ~header_valid & (check_stage == 2'd0) & (mode != MODE_DATA) & ~row_pending;
  assign ready_data = ~spare_valid_next & ~header_take & ((take & port_block_end) ? below_limit_after : below_limit);
  assign ready_header = header_ok & head_free & ~spare_valid & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_data <= 1'b0;
      port_word <= 6'd0;
      port_block <= 6'd0;
    end else begin
      port_data <= port_data_next;
      if (header_take) begin
        port_word <= 6'd0;
        port_block <= 6'd0;
      end else if (take & port_data) begin
        if (port_block_end) begin
          port_word <= 6'd0;
          port_block <= port_block + 6'd1;
        end else begin
          port_word <= port_word + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      head_valid <= head_free ? spare_valid | take : 1'b1;
      spare_valid <= spare_valid_next;
      load_ready <= port_rst_n & (port_data_next ? ready_data : ready_header);
    end
  end

  // load empty entries from the port whether or not a word arrives
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= spare_valid ? spare_data : load_data;
      head_first <= spare_valid ? spare_first : load_first;
    end
    if (~spare_valid | head_free) begin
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
  // A core reset leaves the selection words as they are, because the stream
  // side can still act on the request for two of its edges after the reset
  // lowers it. The words change only at a header, which a core reset or the
  // four-phase offer keeps away from a standing request.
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
      second_half <= 1'b0;
    end else if (header_take) begin
      mode <= MODE_DATA;
      second_half <= 1'b0;
    end else if (load_discard) begin
      mode <= MODE_HUNT;
    end else begin
      if (header_missing)
        mode <= MODE_HUNT;
      if (first_half_take)
        second_half <= 1'b1;
      if (second_half_take)
        second_half <= 1'b0;
      if (load_end_row)
        mode <= MODE_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half_take)
      first_half <= head_data;
  end

  // position of the next row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_index <= 5'd0;
      block <= 6'd0;
      channel_bank <= 2'd0;
      channel_base <= 8'd0;
      filter_bank <= 3'd0;
      filter_base <= 6'd0;
    end else if (header_take) begin
      row_index <= 5'd0;
      block <= 6'd0;
      channel_bank <= 2'd0;
      channel_base <= 8'd0;
      filter_bank <= 3'd0;
      filter_base <= 6'd0;
    end else if (second_half_take) begin
      if (row_end) begin
        row_index <= 5'd0;
        block <= block + 6'd1;
        if (channel_bank == 2'd2) begin
          channel_bank <= 2'd0;
          channel_base <= channel_base + 8'd16;
        end else begin
          channel_bank <= channel_bank + 2'd1;
        end
        if (filter_bank == 3'd4) begin
          filter_bank <= 3'd0;
          filter_base <= filter_base + 6'd8;
        end else begin
          filter_bank <= filter_bank + 3'd1;
        end
      end else begin
        row_index <= row_index + 5'd1;
      end
    end
  end

  // assembled row, held until the store grants it
  logic [5:0] row_block_next;

  assign row_block_next = second_half_take ? block : row_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      discarded <= 1'b0;
      row_block <= 6'd0;
      row_block_end <= 1'b0;
      block_allowed <= 1'b0;
      blocks_written <= 6'd0;
    end else begin
      // a discarded load drops a row that has not asked for the store yet
      if (header_take)
        discarded <= 1'b0;
      else if (load_discard)
        discarded <= 1'b1;
      if (second_half_take)
        row_pending <= 1'b1;
      else if (row_written | (discarded & ~write_req))
        row_pending <= 1'b0;
      if (second_half_take) begin
        row_block <= block;
        row_block_end <= row_end;
      end
      block_allowed <= row_block_next < write_limit;
      if (header_take)
        blocks_written <= 6'd0;
      else if (row_written & row_block_end)
        blocks_written <= blocks_written + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (second_half_take) begin
      write_data <= {head_data, first_half};
      if (row_index > LAST_CHANNEL_ROW) begin
        write_filter <= 1'b1;
        write_bank <= filter_bank;
        write_row <= {2'd0, filter_base + {3'd0, row_index[2:0]}};
      end else begin
        write_filter <= 1'b0;
        write_bank <= {1'b0, channel_bank};
        write_row <= channel_base + {4'd0, row_index[3:0]};
      end
    end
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
  a_offer_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    select_req & $past(select_req) |-> $stable(select_mask) & $stable(select_slot) & $stable(select_valid));

  a_offer_raised_with_ack_low: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    select_req & ~$past(select_req) |-> ~$past(select_ack));

  a_write_below_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_req |-> row_block < write_limit);

  a_write_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(write_req & ~write_grant) |-> write_req & $stable(write_row) & $stable(write_bank) & $stable(write_data));

  a_skid_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> ~spare_valid);

endmodule
