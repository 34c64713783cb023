// Beam ingest

module ingest
  import bsdet_pkg::*;
(
  input  logic          clk_stream,
  input  logic          clk_core,
  input  logic          stream_rst_n,
  input  logic          stream_port_rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic [95:0]   beam_tdata,
  input  logic          beam_tvalid,
  input  logic          beam_tlast,
  input  logic [5:0]    beam_tuser,
  output logic          beam_tready,

  input  logic          select_req,
  input  logic [63:0]   select_mask,
  input  logic          select_valid,
  input  logic [3:0]    select_slot,
  output logic          select_ack,
  output logic          select_kept,

  output logic          record_valid,
  input  logic          record_ready,
  output logic          record_marker,
  output logic [383:0]  record_beams,
  output logic          record_symbol_start,
  output logic          record_bad_packet,
  output logic [3:0]    record_slot,
  output logic [3:0]    record_select_slot,
  output logic          record_select_valid,
  output logic          record_dropped,
  output logic          stream_in_reset,
  output logic [7:0]    fifo_level
);

  // reset region
  logic stream_region_n;
  logic stream_ready;
  logic core_region_n;
  logic stream_core_held;

  ingest_reset u_region (
    .clk_stream       (clk_stream),
    .clk_core         (clk_core),
    .stream_rst_n     (stream_rst_n),
    .core_rst_n       (core_rst_n),
    .stream_region_n  (stream_region_n),
    .stream_ready     (stream_ready),
    .core_region_n    (core_region_n),
    .stream_core_held (stream_core_held),
    .stream_in_reset  (stream_in_reset)
  );

  // selection offer
  logic select_req_stream;
  logic select_ack_stream;
  logic select_kept_stream;
  logic select_ack_core;

  sync_bit u_select_req_sync (
    .clk (clk_stream),
    .d   (select_req),
    .q   (select_req_stream)
  );

  sync_bit u_select_ack_sync (
    .clk (clk_core),
    .d   (select_ack_stream),
    .q   (select_ack_core)
  );

  sync_bit u_select_kept_sync (
    .clk (clk_core),
    .d   (select_kept_stream),
    .q   (select_kept)
  );

  // Delay the acknowledge by a cycle, because the kept bit changes with it on
  // the stream side and can resolve one core edge later. Keep it low while
  // the core half of the FIFO region is held, so that an acknowledge from
  // before a core reset never answers a request raised after it.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !core_region_n)
      select_ack <= 1'b0;
    else
      select_ack <= select_ack_core;
  end

  // Gray pointers
  logic [7:0] write_pointer;
  logic [7:0] write_pointer_core;
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_stream;

  for (genvar i = 0; i < 8; i++) begin : write_pointer_sync
    sync_bit u_sync (
      .clk (clk_core),
      .d   (write_pointer[i]),
      .q   (write_pointer_core[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : read_pointer_sync
    sync_bit u_sync (
      .clk (clk_stream),
      .d   (read_pointer[i]),
      .q   (read_pointer_stream[i])
    );
  end

  // stream side
  logic        beat_valid;
  logic        beat_first;
  logic        beat_end;
  logic        beat_sub;
  logic        beat_bad;
  logic        beat_symbol_start;
  logic        beat_marker;
  logic [9:0]  beat_marker_word;
  logic [3:0]  beat_position;
  logic [2:0]  beat_count;
  logic [95:0] beat_beams;

  ingest_port u_port (
    .clk               (clk_stream),
    .rst_n             (stream_rst_n),
    .port_rst_n        (stream_port_rst_n),
    .region_n          (stream_region_n),
    .core_held         (stream_core_held),
    .ready_ok          (stream_ready),
    .beam_tdata        (beam_tdata),
    .beam_tvalid       (beam_tvalid),
    .beam_tlast        (beam_tlast),
    .beam_tuser        (beam_tuser),
    .beam_tready       (beam_tready),
    .select_req        (select_req_stream),
    .select_mask       (select_mask),
    .select_valid      (select_valid),
    .select_slot       (select_slot),
    .select_ack        (select_ack_stream),
    .select_kept       (select_kept_stream),
    .read_pointer      (read_pointer_stream),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_end          (beat_end),
    .beat_sub          (beat_sub),
    .beat_bad          (beat_bad),
    .beat_symbol_start (beat_symbol_start),
    .beat_marker       (beat_marker),
    .beat_marker_word  (beat_marker_word),
    .beat_position     (beat_position),
    .beat_count        (beat_count),
    .beat_beams        (beat_beams)
  );

  logic         ram_we;
  logic [6:0]   ram_waddr;
  logic [127:0] ram_wdata;
  logic [6:0]   kind_raddr;
  logic [3:0]   kind_rdata;

  ingest_pack u_pack (
    .clk               (clk_stream),
    .region_n          (stream_region_n),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_end          (beat_end),
    .beat_sub          (beat_sub),
    .beat_bad          (beat_bad),
    .beat_symbol_start (beat_symbol_start),
    .beat_marker       (beat_marker),
    .beat_marker_word  (beat_marker_word),
    .beat_position     (beat_position),
    .beat_count        (beat_count),
    .beat_beams        (beat_beams),
    .ram_we            (ram_we),
    .ram_waddr         (ram_waddr),
    .ram_wdata         (ram_wdata),
    .write_pointer     (write_pointer),
    .kind_raddr        (kind_raddr),
    .kind_rdata        (kind_rdata)
  );

  // two-clock FIFO
  logic         ram_re;
  logic [6:0]   ram_raddr;
  logic [127:0] ram_rdata;

  ram_128x64 u_ibuf0 (
    .wclk  (clk_stream),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata[63:0]),
    .rclk  (clk_core),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rdata (ram_rdata[63:0])
  );

  ram_128x64 u_ibuf1 (
    .wclk  (clk_stream),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata[127:64]),
    .rclk  (clk_core),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rdata (ram_rdata[127:64])
  );

  // core side
  ingest_core u_core (
    .clk                 (clk_core),
    .region_n            (core_region_n),
    .write_pointer       (write_pointer_core),
    .read_pointer        (read_pointer),
    .ram_re              (ram_re),
    .ram_raddr           (ram_raddr),
    .ram_rdata           (ram_rdata),
    .kind_raddr          (kind_raddr),
    .kind_rdata          (kind_rdata),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_marker       (record_marker),
    .record_beams        (record_beams),
    .record_symbol_start (record_symbol_start),
    .record_bad_packet   (record_bad_packet),
    .record_slot         (record_slot),
    .record_select_slot  (record_select_slot),
    .record_select_valid (record_select_valid),
    .record_dropped      (record_dropped),
    .fifo_level          (fifo_level)
  );

endmodule
