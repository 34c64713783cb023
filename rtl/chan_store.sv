// Channel and filter store

module chan_store (
  input  logic         clk,

  input  logic         mf_read,
  input  logic [1:0]   mf_bank,
  input  logic [7:0]   mf_row,
  output logic [255:0] mf_data,

  input  logic         mmse_read,
  input  logic [2:0]   mmse_bank,
  input  logic [5:0]   mmse_row,
  output logic [255:0] mmse_data,

  input  logic         gram_read_req,
  input  logic [1:0]   gram_read_bank,
  input  logic [7:0]   gram_read_row,
  output logic         gram_read_grant,
  output logic [255:0] gram_read_data,

  input  logic         track_req,
  input  logic         track_write,
  input  logic [1:0]   track_bank,
  input  logic [7:0]   track_row,
  input  logic [255:0] track_wdata,
  output logic         track_grant,
  output logic [255:0] track_rdata,

  input  logic         load_req,
  input  logic         load_filter,
  input  logic [2:0]   load_bank,
  input  logic [7:0]   load_row,
  input  logic [255:0] load_wdata,
  output logic         load_grant
);

  localparam int CHANNEL_BANKS = 3;
  localparam int FILTER_BANKS = 5;

  // requests per channel bank, in priority order
  logic [CHANNEL_BANKS-1:0] chan_lane;
  logic [CHANNEL_BANKS-1:0] chan_gram;
  logic [CHANNEL_BANKS-1:0] chan_track;
  logic [CHANNEL_BANKS-1:0] chan_load;
  logic [CHANNEL_BANKS-1:0] chan_ce;
  logic [CHANNEL_BANKS-1:0] chan_we;
  logic [7:0]               chan_addr [CHANNEL_BANKS];
  logic [255:0]             chan_wdata [CHANNEL_BANKS];
  logic [255:0]             chan_rdata [CHANNEL_BANKS];

  // read data routing, one-hot by bank, for the cycle after the read
  logic [CHANNEL_BANKS-1:0] mf_route;
  logic [CHANNEL_BANKS-1:0] gram_route;
  logic [CHANNEL_BANKS-1:0] track_route;
  logic [FILTER_BANKS-1:0]  mmse_route;

  for (genvar b = 0; b < CHANNEL_BANKS; b++) begin : g_chan
    assign chan_lane[b]  = mf_read && mf_bank == 2'(b);
    assign chan_gram[b]  = !chan_lane[b] && gram_read_req && gram_read_bank == 2'(b);
    assign chan_track[b] = !chan_lane[b] && !chan_gram[b] && track_req && track_bank == 2'(b);
    assign chan_load[b]  = !chan_lane[b] && !chan_gram[b] && !chan_track[b]
                           && load_req && !load_filter && load_bank == 3'(b);

    assign chan_ce[b] = chan_lane[b] || chan_gram[b] || chan_track[b] || chan_load[b];
    assign chan_we[b] = (chan_track[b] && track_write) || chan_load[b];

    always_comb begin
      if (chan_lane[b])
        chan_addr[b] = mf_row;
      else if (chan_gram[b])
        chan_addr[b] = gram_read_row;
      else if (chan_track[b])
        chan_addr[b] = track_row;
      else
        chan_addr[b] = load_row;
    end

    // Choose the write data from the tracker's request alone: a tracker write that loses the
    // bank also keeps the loader off it, so the choice never needs the lanes' or the Gram job's.
    assign chan_wdata[b] = track_req && track_write && track_bank == 2'(b) ? track_wdata : load_wdata;
  end

  // channel banks
  ram_256x256 u_chan0 (
    .clk   (clk),
    .ce    (chan_ce[0]),
    .we    (chan_we[0]),
    .addr  (chan_addr[0]),
    .wdata (chan_wdata[0]),
    .rdata (chan_rdata[0])
  );

  ram_256x256 u_chan1 (
    .clk   (clk),
    .ce    (chan_ce[1]),
    .we    (chan_we[1]),
    .addr  (chan_addr[1]),
    .wdata (chan_wdata[1]),
    .rdata (chan_rdata[1])
  );

  ram_256x256 u_chan2 (
    .clk   (clk),
    .ce    (chan_ce[2]),
    .we    (chan_we[2]),
    .addr  (chan_addr[2]),
    .wdata (chan_wdata[2]),
    .rdata (chan_rdata[2])
  );

  // filter bank requests: lanes, then loader
  logic [FILTER_BANKS-1:0] filt_lane;
  logic [FILTER_BANKS-1:0] filt_load;
  logic [255:0]            filt_rdata [FILTER_BANKS];

  for (genvar b = 0; b < FILTER_BANKS; b++) begin : g_filt
    assign filt_lane[b] = mmse_read && mmse_bank == 3'(b);
    assign filt_load[b] = !filt_lane[b] && load_req && load_filter && load_bank == 3'(b);
  end

  // filter banks
  ram_64x256 u_filt0 (
    .clk   (clk),
    .ce    (filt_lane[0] || filt_load[0]),
    .we    (filt_load[0]),
    .addr  (filt_lane[0] ? mmse_row : load_row[5:0]),
    .wdata (load_wdata),
    .rdata (filt_rdata[0])
  );

  ram_64x256 u_filt1 (
    .clk   (clk),
    .ce    (filt_lane[1] || filt_load[1]),
    .we    (filt_load[1]),
    .addr  (filt_lane[1] ? mmse_row : load_row[5:0]),
    .wdata (load_wdata),
    .rdata (filt_rdata[1])
  );

  ram_64x256 u_filt2 (
    .clk   (clk),
    .ce    (filt_lane[2] || filt_load[2]),
    .we    (filt_load[2]),
    .addr  (filt_lane[2] ? mmse_row : load_row[5:0]),
    .wdata (load_wdata),
    .rdata (filt_rdata[2])
  );

  ram_64x256 u_filt3 (
    .clk   (clk),
    .ce    (filt_lane[3] || filt_load[3]),
    .we    (filt_load[3]),
    .addr  (filt_lane[3] ? mmse_row : load_row[5:0]),
    .wdata (load_wdata),
    .rdata (filt_rdata[3])
  );

  ram_64x256 u_filt4 (
    .clk   (clk),
    .ce    (filt_lane[4] || filt_load[4]),
    .we    (filt_load[4]),
    .addr  (filt_lane[4] ? mmse_row : load_row[5:0]),
    .wdata (load_wdata),
    .rdata (filt_rdata[4])
  );

  // grants in the cycle the bank is driven
  assign gram_read_grant = |chan_gram;
  assign track_grant = |chan_track;
  assign load_grant = |chan_load || |filt_load;

  // register the routing of each read
  always_ff @(posedge clk) begin
    mf_route <= chan_lane;
    gram_route <= chan_gram;
    track_route <= chan_track & {CHANNEL_BANKS{!track_write}};
    mmse_route <= filt_lane;
  end

  // filter rows lie below 64
  filter_row_in_range : assert property (@(posedge clk) load_req && load_filter |-> load_row[7:6] == 2'b00);

  // select read data
  always_comb begin
    mf_data = '0;
    gram_read_data = '0;
    track_rdata = '0;
    for (int b = 0; b < CHANNEL_BANKS; b++) begin
      mf_data = mf_data | ({256{mf_route[b]}} & chan_rdata[b]);
      gram_read_data = gram_read_data | ({256{gram_route[b]}} & chan_rdata[b]);
      track_rdata = track_rdata | ({256{track_route[b]}} & chan_rdata[b]);
    end
  end

  always_comb begin
    mmse_data = '0;
    for (int b = 0; b < FILTER_BANKS; b++)
      mmse_data = mmse_data | ({256{mmse_route[b]}} & filt_rdata[b]);
  end

endmodule
