// Subcarrier packer and FIFO writer

module ingest_pack (
  input  logic          clk,
  input  logic          region_n,

  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic          beat_end,
  input  logic          beat_sub,
  input  logic          beat_bad,
  input  logic          beat_symbol_start,
  input  logic          beat_marker,
  input  logic [9:0]    beat_marker_word,
  input  logic [3:0]    beat_position,
  input  logic [2:0]    beat_count,
  input  logic [95:0]   beat_beams,

  output logic          ram_we,
  output logic [6:0]    ram_waddr,
  output logic [127:0]  ram_wdata,
  output logic [7:0]    write_pointer,

  input  logic [6:0]    kind_raddr,
  output logic [3:0]    kind_rdata
);

  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd2;
  localparam logic [1:0] KIND_NEXT = 2'd3;

  // merge the beat into the packing buffer
  logic [15:0][23:0] packed_beams;
  logic [15:0][23:0] merged;
  logic [4:0]        offset [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      offset[p] = 5'(p) - {1'b0, beat_position};
      if (beat_valid && beat_sub && !offset[p][4] && (offset[p][3:0] < {1'b0, beat_count})) begin
        merged[p] = beat_beams[24 * offset[p][1:0] +: 24];
      end else if (beat_valid && beat_first) begin
        merged[p] = 24'd0;
      end else begin
        merged[p] = packed_beams[p];
      end
    end
  end

  // record fields kept from the packet's first beat
  logic       held_marker;
  logic [9:0] held_marker_word;
  logic       held_symbol_start;
  logic       held_full;
  logic       held_sub;
  logic       held_bad;

  logic       record_done;
  logic       record_marker;
  logic [9:0] record_marker_word;
  logic       record_symbol_start;

  assign record_done = beat_valid & beat_end;
  assign record_marker = beat_first ? beat_marker : held_marker;
  assign record_marker_word = beat_first ? beat_marker_word : held_marker_word;
  assign record_symbol_start = beat_first ? beat_symbol_start : held_symbol_start;

  // output record and word writer
  logic              out_valid;
  logic              out_marker;
  logic              out_sub;
  logic [1:0]        out_word;
  logic [15:0][23:0] out_beams;
  logic [9:0]        out_marker_word;
  logic              out_symbol_start;
  logic              out_bad;

  logic write_marker;
  logic write_sub;
  logic out_last;
  logic out_free;
  logic held_to_out;
  logic record_to_out;
  logic record_to_held;

  assign write_marker = out_valid & out_marker;
  assign write_sub = out_valid & !out_marker & out_sub;
  assign out_last = write_marker ? !out_sub : (write_sub & (out_word == 2'd2));
  assign out_free = !out_valid | out_last;
  assign held_to_out = held_full & out_free;
  assign record_to_out = record_done & out_free & !held_full;
  assign record_to_held = record_done & !record_to_out;

  always_ff @(posedge clk) begin
    if (!region_n) begin
      held_full <= 1'b0;
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      out_sub <= 1'b0;
      out_word <= 2'd0;
    end else begin
      held_full <= (held_full & !held_to_out) | record_to_held;

      if (held_to_out) begin
        out_valid <= 1'b1;
        out_marker <= held_marker;
        out_sub <= held_sub;
        out_word <= 2'd0;
      end else if (record_to_out) begin
        out_valid <= 1'b1;
        out_marker <= record_marker;
        out_sub <= beat_sub;
        out_word <= 2'd0;
      end else begin
        if (out_last) begin
          out_valid <= 1'b0;
        end
        if (write_marker) begin
          out_marker <= 1'b0;
        end
        if (write_sub) begin
          out_word <= out_word + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      packed_beams <= merged;
    end
    if (beat_valid && beat_first) begin
      held_marker <= beat_marker;
      held_marker_word <= beat_marker_word;
      held_symbol_start <= beat_symbol_start;
    end
    if (record_to_held) begin
      held_sub <= beat_sub;
      held_bad <= beat_bad;
    end
    if (held_to_out) begin
      out_beams <= packed_beams;
      out_marker_word <= held_marker_word;
      out_symbol_start <= held_symbol_start;
      out_bad <= held_bad;
    end else if (record_to_out) begin
      out_beams <= merged;
      out_marker_word <= record_marker_word;
      out_symbol_start <= record_symbol_start;
      out_bad <= beat_bad;
    end
  end

  // words into the two macros, kind and flags beside them
  logic [7:0]       write_binary;
  logic [127:0][3:0] kinds;
  logic [3:0]       write_kind;
  logic [383:0]     out_flat;

  assign out_flat = out_beams;
  assign ram_we = write_marker | write_sub;
  assign ram_waddr = write_binary[6:0];
  assign ram_wdata = write_marker ? {118'd0, out_marker_word} : out_flat[128 * out_word +: 128];

  always_comb begin
    if (write_marker) begin
      write_kind = {2'b00, KIND_MARKER};
    end else if (out_word == 2'd0) begin
      write_kind = {out_bad, out_symbol_start, KIND_FIRST};
    end else begin
      write_kind = {2'b00, KIND_NEXT};
    end
  end

  always_ff @(posedge clk) begin
    if (!region_n) begin
      write_binary <= '0;
      write_pointer <= '0;
    end else if (ram_we) begin
      write_binary <= write_binary + 8'd1;
      write_pointer <= (write_binary + 8'd1) ^ ((write_binary + 8'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (ram_we) begin
      kinds[ram_waddr] <= write_kind;
    end
  end

  assign kind_rdata = kinds[kind_raddr];

  // The port keeps packets four cycles apart, so a waiting record always
  // leaves the packing buffer before the next packet's first beat lands.
  always_ff @(posedge clk) begin
    if (region_n) begin
      assert (!(held_full && beat_valid && !(held_to_out && beat_first)));
    end
  end

endmodule
