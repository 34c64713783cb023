// Reorder buffer and output stream

module detout
  import bsdet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  output logic         alloc_ok,
  input  logic         alloc,
  output logic [2:0]   alloc_index,

  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  vec_tag_t     result_tag,
  input  logic [31:0]  result_levels,
  input  logic [31:0]  result_negative,
  input  logic [191:0] result_magnitude,
  input  logic [3:0]   result_flips,
  input  logic         result_local_min,

  output logic [63:0]  det_tdata,
  output logic         det_tvalid,
  output logic         det_tlast,
  output logic         det_tuser,
  input  logic         det_tready,

  output logic         event_vector
);

  localparam int ENTRIES = 8;

  // pack the vector word as it arrives
  logic [8:0]   subcarrier_index;
  logic [255:0] result_word;
  logic         result_first;

  assign subcarrier_index = {result_tag.block, 3'd0} + {1'b0, result_tag.block, 2'd0} + {5'd0, result_tag.subc};
  assign result_word[8:0] = subcarrier_index;
  assign result_word[12:9] = result_tag.symbol;
  assign result_word[16:13] = result_tag.slot;
  assign result_word[20:17] = result_flips;
  assign result_word[21] = result_local_min;
  assign result_word[31:22] = 10'd0;
  assign result_first = (result_tag.symbol == 4'd0) & (result_tag.block == 6'd0) & (result_tag.subc == 4'd0);

  for (genvar l = 0; l < LAYERS; l++) begin : layer_fields
    assign result_word[32 + 28 * l +: 4] = result_levels[4 * l +: 4] ^ result_negative[4 * l +: 4];
    assign result_word[36 + 28 * l +: 24] = result_magnitude[24 * l +: 24];
  end

  // entries, each written on its own gated clock; the zero bits are not stored
  logic [255:0] entry_word [ENTRIES];
  logic         entry_first [ENTRIES];
  logic [ENTRIES-1:0] entry_filled;

  for (genvar i = 0; i < ENTRIES; i++) begin : entries
    logic         entry_clk;
    logic [223:0] layers;
    logic [21:0]  header;
    logic         first;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid & (result_index == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      layers <= result_word[255:32];
      header <= result_word[21:0];
      first <= result_first;
    end

    assign entry_word[i] = {layers, 10'd0, header};
    assign entry_first[i] = first;
  end

  // allocation and sending order
  logic [2:0] tail;
  logic [2:0] head;
  logic [1:0] beat;
  logic [3:0] used;
  logic       out_valid;
  logic       load_beat;
  logic       beat_ready;
  logic       entry_sent;

  assign alloc_index = tail;
  assign load_beat = ~out_valid | det_tready;
  assign beat_ready = entry_filled[head];
  assign entry_sent = load_beat & beat_ready & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'd0;
      head <= 3'd0;
      beat <= 2'd0;
      used <= 4'd0;
      alloc_ok <= 1'b0;
      entry_filled <= '0;
    end else begin
      if (alloc)
        tail <= tail + 3'd1;
      if (load_beat & beat_ready) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3)
          head <= head + 3'd1;
      end
      used <= used + {3'd0, alloc} - {3'd0, entry_sent};
      alloc_ok <= used + {3'd0, alloc} - {3'd0, entry_sent} != 4'(ENTRIES);
      for (int i = 0; i < ENTRIES; i++) begin
        if (result_valid & (result_index == 3'(i)))
          entry_filled[i] <= 1'b1;
        else if (entry_sent & (head == 3'(i)))
          entry_filled[i] <= 1'b0;
      end
    end
  end

  // output register, loaded whenever it is empty or being taken; out_valid
  // copies det_tvalid so that the port flop drives the port alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_tvalid <= 1'b0;
      out_valid <= 1'b0;
      det_tlast <= 1'b0;
      det_tuser <= 1'b0;
    end else begin
      if (load_beat) begin
        det_tvalid <= port_rst_n & beat_ready;
        out_valid <= port_rst_n & beat_ready;
        det_tlast <= beat == 2'd3;
        det_tuser <= beat_ready & entry_first[head];
      end else if (!port_rst_n) begin
        det_tvalid <= 1'b0;
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat & beat_ready)
      det_tdata <= entry_word[head][64 * beat +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_vector <= 1'b0;
    else
      event_vector <= out_valid & det_tready & det_tlast;
  end

  // reorder entries
  a_alloc_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    alloc |-> alloc_ok);

  a_result_into_reserved_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    result_valid |-> ~entry_filled[result_index] & (3'(result_index - head) < used[2:0] | used == 4'(ENTRIES)));

endmodule
