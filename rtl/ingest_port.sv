// Beam stream port and beam selection

module ingest_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         region_n,
  input  logic         core_held,
  input  logic         ready_ok,

  input  logic [95:0]  beam_tdata,
  input  logic         beam_tvalid,
  input  logic         beam_tlast,
  input  logic [5:0]   beam_tuser,
  output logic         beam_tready,

  input  logic         select_req,
  input  logic [63:0]  select_mask,
  input  logic         select_valid,
  input  logic [3:0]   select_slot,
  output logic         select_ack,
  output logic         select_kept,

  input  logic [7:0]   read_pointer,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_end,
  output logic         beat_sub,
  output logic         beat_bad,
  output logic         beat_symbol_start,
  output logic         beat_marker,
  output logic [9:0]   beat_marker_word,
  output logic [3:0]   beat_position,
  output logic [2:0]   beat_count,
  output logic [95:0]  beat_beams
);

  // room for a marker and a subcarrier
  localparam logic [7:0] ROOM_LIMIT = 8'd124;

  logic       transfer;
  logic       port_first;
  logic       accept_first;
  logic       boundary_next;
  logic [3:0] packet_beat;
  logic       packet_tail;

  // framing, kept across a core reset
  assign transfer = beam_tvalid & beam_tready;
  assign port_first = (packet_beat == 4'd0) & !packet_tail;
  assign accept_first = transfer & port_first;
  assign boundary_next = transfer ? beam_tlast : port_first;

  // A stream reset in mid-packet drops the rest of the packet up to its
  // tlast, since the front end goes on with it. Framing starts afresh only
  // when the core is held in reset too, as at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_beat <= 4'd0;
      packet_tail <= !core_held & (packet_tail | (packet_beat != 4'd0));
    end else if (transfer) begin
      if (packet_tail) begin
        packet_tail <= !beam_tlast;
      end else if (beam_tlast) begin
        packet_beat <= 4'd0;
      end else if (packet_beat == 4'd15) begin
        packet_beat <= 4'd0;
        packet_tail <= 1'b1;
      end else begin
        packet_beat <= packet_beat + 4'd1;
      end
    end
  end

  // port register
  logic        a_valid;
  logic [95:0] a_data;
  logic [5:0]  a_user;
  logic [3:0]  a_nibble;
  logic        a_first;
  logic        a_end;
  logic        a_bad;
  logic [63:0] current_mask_d;

  // The beat's four mask bits are taken with it from the mask that holds in
  // the next cycle. The first beat of a slot uses bits 3:0 of the next
  // selection instead, which may still arrive while the beat waits.
  always_ff @(posedge clk) begin
    if (transfer && !packet_tail) begin
      a_data <= beam_tdata;
      a_user <= beam_tuser;
      a_nibble <= current_mask_d[4 * packet_beat +: 4];
      a_first <= port_first;
      a_end <= beam_tlast | (packet_beat == 4'd15);
      a_bad <= beam_tlast ^ (packet_beat == 4'd15);
    end
  end

  // selections
  logic        next_valid;
  logic [63:0] next_mask;
  logic [3:0]  next_slot;
  logic        next_mask_ok;
  logic [63:0] current_mask;
  logic        consume;
  logic        next_valid_d;

  logic       a_slot_start;
  logic       a_hold;
  logic       a_go;
  logic [3:0] slot_distance;
  logic       slot_same;
  logic       slot_older;
  logic       slot_runs;

  assign a_slot_start = a_valid & a_first & a_user[0];
  assign a_hold = a_slot_start & !next_valid;
  assign a_go = a_valid & !a_hold;

  assign slot_distance = next_slot - a_user[5:2];
  assign slot_same = (slot_distance == 4'd0);
  assign slot_older = slot_distance[3];
  assign slot_runs = slot_same & next_mask_ok;

  // Every offer is answered, but only one for a slot newer than the last
  // slot started enters next, so a selection is never used twice. An offer
  // for the last slot started or for the slot of next reads as kept, because
  // the load behind it will still meet its marker. A reset region clears the
  // FIFO and so loses the last slot's marker, and an offer for that slot then
  // reads as not kept, so the core discards its load.
  logic [3:0] last_slot;
  logic       last_known;
  logic       last_lost;
  logic       start_resolved;
  logic [3:0] offer_distance;
  logic       offer_newer;
  logic       offer_known;
  logic       answer;
  logic       keep;

  assign offer_distance = select_slot - last_slot;
  assign offer_newer = !last_known | (!offer_distance[3] & (offer_distance != 4'd0));
  assign offer_known = (last_known & !last_lost & (offer_distance == 4'd0)) | (next_valid & (select_slot == next_slot));

  // A first beat that the region hold drops while it waits for its selection
  // still counts as its slot's start.
  assign start_resolved = a_slot_start & (a_go | !region_n);

  // A newer offer waits for next to empty. The region hold keeps the
  // acknowledge low, so no answer from before a reset of either domain is
  // read as the answer to a later request.
  assign answer = region_n & select_req & !select_ack & (!next_valid | !offer_newer | offer_known);
  assign keep = answer & offer_newer & !next_valid;
  assign consume = a_go & a_slot_start & (slot_same | slot_older);
  assign next_valid_d = (next_valid & !consume) | keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_mask <= '0;
      next_slot <= '0;
      next_mask_ok <= 1'b0;
      current_mask <= '0;
      select_ack <= 1'b0;
      // reset to kept, so that an acknowledge dropped by a stream reset never
      // shows the core a refused offer
      select_kept <= 1'b1;
      last_slot <= '0;
      last_known <= 1'b0;
      last_lost <= 1'b0;
    end else begin
      next_valid <= next_valid_d;
      if (keep) begin
        next_mask <= select_mask;
        next_slot <= select_slot;
        next_mask_ok <= select_valid;
      end
      if (!region_n) begin
        select_ack <= 1'b0;
      end else if (answer) begin
        select_ack <= 1'b1;
        select_kept <= offer_newer | offer_known;
      end else if (!select_req) begin
        select_ack <= 1'b0;
      end
      if (start_resolved) begin
        last_slot <= a_user[5:2];
        last_known <= 1'b1;
      end
      if (!region_n) begin
        last_lost <= 1'b1;
      end else if (start_resolved) begin
        last_lost <= 1'b0;
      end
      current_mask <= current_mask_d;
    end
  end

  assign current_mask_d = (a_go & a_slot_start & slot_same) ? next_mask : current_mask;

  // compact the selected beams of the beat
  logic [3:0]       nibble;
  logic [2:0]       selected;
  logic [3:0][23:0] compact;

  assign nibble = a_slot_start ? next_mask[3:0] : a_nibble;

  always_comb begin
    selected = 3'd0;
    compact = '0;
    for (int k = 0; k < 4; k++) begin
      if (nibble[k]) begin
        compact[selected[1:0]] = a_data[24 * k +: 24];
        selected = selected + 3'd1;
      end
    end
  end

  // slot state and beat hand-over
  logic       packing;
  logic [3:0] packed_beams;
  logic [3:0] position;
  logic       keep_beat;
  logic       beat_has_sub;

  assign position = a_first ? 4'd0 : packed_beams;
  assign beat_has_sub = a_slot_start ? slot_runs : packing;
  assign keep_beat = a_go & (a_slot_start | packing);

  always_ff @(posedge clk) begin
    if (!region_n) begin
      a_valid <= 1'b0;
      packing <= 1'b0;
      packed_beams <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (transfer && !packet_tail) begin
        a_valid <= 1'b1;
      end else if (a_go) begin
        a_valid <= 1'b0;
      end
      if (a_go && a_slot_start) begin
        packing <= slot_runs;
      end
      if (keep_beat) begin
        packed_beams <= position + {1'b0, selected};
      end
      beat_valid <= keep_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_beat) begin
      beat_first <= a_first;
      beat_end <= a_end | !beat_has_sub;
      beat_sub <= beat_has_sub;
      beat_bad <= a_bad & beat_has_sub;
      beat_symbol_start <= a_user[1];
      beat_marker <= a_slot_start;
      beat_marker_word <= {!slot_runs, next_mask_ok, next_slot, a_user[5:2]};
      beat_position <= position;
      beat_count <= selected;
      beat_beams <= compact;
    end
  end

  // The slot's own words are claimed at its first beat, four for a marker and
  // a subcarrier, and the unused part is given back once the beat shows what
  // the packet is.
  logic [7:0] claim;
  logic [7:0] release_words;
  logic [7:0] read_binary;
  logic [7:0] used;
  logic       room_ok;
  logic [7:0] read_decoded;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_decoded[i] = ^(read_pointer >> i);
    end
  end

  always_comb begin
    release_words = 8'd0;
    if (a_go && a_first) begin
      if (a_slot_start) begin
        release_words = slot_runs ? 8'd0 : 8'd3;
      end else begin
        release_words = packing ? 8'd1 : 8'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!region_n) begin
      claim <= '0;
      read_binary <= '0;
    end else begin
      claim <= claim + (accept_first ? 8'd4 : 8'd0) - release_words;
      read_binary <= read_decoded;
    end
  end

  assign used = claim - read_binary;
  assign room_ok = accept_first ? (used <= ROOM_LIMIT - 8'd4) : (used <= ROOM_LIMIT);

  // A packet takes at least four cycles from first beat to first beat, so the
  // writer keeps up with packets that end early.
  logic [1:0] first_age;
  logic [1:0] first_age_now;
  logic       spacing_ok;

  assign first_age_now = (a_go & a_first) ? 2'd0 : ((first_age == 2'd3) ? 2'd3 : first_age + 2'd1);
  assign spacing_ok = !accept_first & (first_age_now >= 2'd2);

  always_ff @(posedge clk) begin
    if (!region_n) begin
      first_age <= 2'd3;
    end else begin
      first_age <= first_age_now;
    end
  end

  // ready, registered
  logic hold_now;
  logic hold_next;

  assign hold_now = accept_first & beam_tuser[0] & !next_valid_d;
  assign hold_next = a_valid & !a_go & !next_valid_d;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      beam_tready <= 1'b0;
    end else begin
      beam_tready <= ready_ok & !hold_now & !hold_next & (!boundary_next | (room_ok & spacing_ok));
    end
  end

  // a valid mask has 16 beams, so a subcarrier never overflows
  always_ff @(posedge clk) begin
    if (region_n && keep_beat && beat_has_sub) begin
      assert ({1'b0, position} + {2'b0, selected} <= 5'd16);
    end
  end

endmodule
