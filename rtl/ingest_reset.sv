// Ingest FIFO reset region

module ingest_reset (
  input  logic clk_stream,
  input  logic clk_core,
  input  logic stream_rst_n,
  input  logic core_rst_n,

  output logic stream_region_n,
  output logic stream_ready,
  output logic core_region_n,
  output logic stream_core_held,
  output logic stream_in_reset
);

  logic core_hold;
  logic core_hold_stream;
  logic core_region;
  logic core_region_q;
  logic core_region_stream;
  logic stream_hold;
  logic region_core;
  logic stream_rst_core;

  // A side whose own domain was reset raises its hold and keeps it until it
  // has seen the other side's half of the FIFO in reset, so a pulse of any
  // length clears both pointers before either side runs again.
  sync_bit u_hold_sync (
    .clk (clk_stream),
    .d   (core_hold),
    .q   (core_hold_stream)
  );

  sync_bit u_core_region_sync (
    .clk (clk_stream),
    .d   (core_region_q),
    .q   (core_region_stream)
  );

  sync_bit u_region_sync (
    .clk (clk_core),
    .d   (stream_region_n),
    .q   (region_core)
  );

  sync_bit u_stream_reset_sync (
    .clk (clk_core),
    .d   (stream_rst_n),
    .q   (stream_rst_core)
  );

  // stream side of the region
  always_ff @(posedge clk_stream) begin
    if (!stream_rst_n) begin
      stream_hold <= 1'b1;
    end else if (!core_region_stream) begin
      stream_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_stream) begin
    stream_region_n <= stream_rst_n & !stream_hold & !core_hold_stream;
  end

  // ready drops with the core's hold, one edge before the region enters
  // reset, and returns one edge after the region leaves it
  assign stream_ready = stream_region_n & !core_hold_stream;
  assign stream_core_held = core_hold_stream;

  // core side of the region
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
    end else if (!region_core) begin
      core_hold <= 1'b0;
    end
  end

  assign core_region = core_rst_n & !core_hold & region_core;

  // The core half follows the registered level that the stream side sees,
  // so the hold reaches the reader and the sequencer straight from a flop.
  always_ff @(posedge clk_core) begin
    core_region_q <= core_region;
  end

  assign core_region_n = core_region_q;
  assign stream_in_reset = !stream_rst_core;

endmodule
