// Beamspace detector slice

module bsdet
  import bsdet_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_stream,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_stream_n,
  input  logic         rst_reg_n,

  input  logic [95:0]  beam_tdata,
  input  logic         beam_tvalid,
  input  logic         beam_tlast,
  input  logic [5:0]   beam_tuser,
  output logic         beam_tready,

  input  logic [127:0] load_data,
  input  logic         load_first,
  input  logic         load_valid,
  output logic         load_ready,

  output logic [63:0]  det_tdata,
  output logic         det_tvalid,
  output logic         det_tlast,
  output logic         det_tuser,
  input  logic         det_tready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // stop elaboration outside the sizes that the memories hold
  if (LANES < 3 || LANES > 8) begin : lanes_out_of_range
    $error("LANES must lie from 3 to 8: the Gram and filter banks hold 36 blocks");
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic core_port_rst_n;
  logic stream_rst_n;
  logic stream_port_rst_n;
  logic reg_rst_n;
  logic reg_port_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_stream_reset (
    .clk        (clk_stream),
    .rst_pin_n  (rst_stream_n),
    .port_rst_n (stream_port_rst_n),
    .rst_n      (stream_rst_n)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_pin_n  (rst_reg_n),
    .port_rst_n (reg_port_rst_n),
    .rst_n      (reg_rst_n)
  );

  // configuration and events
  logic [3:0]  flip_limit;
  logic [2:0]  tenure;
  logic [3:0]  step_shift;
  logic        track_enable;
  logic [5:0]  blocks_in_use;
  logic        event_vector;
  logic        event_slot;
  logic        event_dropped;
  logic        event_aborted;
  logic        event_bad_packet;
  logic        event_bad_mask;
  logic        event_bad_load;
  logic        event_framing;
  logic        event_lane_stall;
  logic        event_flip;
  logic        status_running;
  logic        status_load_pending;
  logic        status_stream_reset;
  logic [7:0]  fifo_level;

  // selection offer, loader to stream side
  logic        select_req;
  logic [63:0] select_mask;
  logic        select_valid;
  logic [3:0]  select_slot;
  logic        select_ack;
  logic        select_kept;

  // FIFO records, ingest to sequencer
  logic         record_valid;
  logic         record_ready;
  logic         record_marker;
  logic [383:0] record_beams;
  logic         record_symbol_start;
  logic         record_bad_packet;
  logic [3:0]   record_slot;
  logic [3:0]   record_select_slot;
  logic         record_select_valid;
  logic         record_dropped;

  // load header and block writes
  logic        header_valid;
  logic [3:0]  header_slot;
  logic        header_select_ok;
  logic [5:0]  blocks_written;
  logic [5:0]  write_limit;
  logic        header_accept;
  logic        load_consume;
  logic        load_discard;
  logic        load_write_req;
  logic        load_write_filter;
  logic [2:0]  load_write_bank;
  logic [7:0]  load_write_row;
  logic [255:0] load_write_data;
  logic        load_write_grant;

  // vectors into the lanes
  logic         vector_start;
  logic [383:0] vector_beams;
  vec_tag_t     vector_tag;
  logic         lanes_ready;
  logic         lanes_empty;
  logic         lanes_done;
  vec_tag_t     lanes_done_tag;

  // lane reads of the channel store
  logic         mf_read;
  logic [1:0]   mf_bank;
  logic [7:0]   mf_row;
  logic [255:0] mf_data;
  logic         mmse_read;
  logic [2:0]   mmse_bank;
  logic [5:0]   mmse_row;
  logic [255:0] mmse_data;
  logic         gram_read_req;
  logic [1:0]   gram_read_bank;
  logic [7:0]   gram_read_row;
  logic         gram_read_grant;
  logic [255:0] gram_read_data;

  // Gram jobs and their column writes
  logic         gram_job_valid;
  logic [5:0]   gram_job_block;
  logic         gram_job_half;
  logic         gram_job_ready;
  logic         gram_job_done;
  logic         gram_write_req;
  logic [3:0]   gram_write_bank;
  logic [5:0]   gram_write_row;
  logic [255:0] gram_write_data;
  logic         gram_write_grant;

  // vectors from the lanes into the engine
  logic         engine_valid;
  logic         engine_ready;
  logic [351:0] engine_mf;
  logic [31:0]  engine_start;
  vec_tag_t     engine_tag;
  logic         engine_empty;

  // reorder entries and results
  logic         alloc_ok;
  logic         alloc;
  logic [2:0]   alloc_index;
  logic         result_valid;
  logic [2:0]   result_index;
  vec_tag_t     result_tag;
  logic [31:0]  result_levels;
  logic [31:0]  result_negative;
  logic [191:0] result_magnitude;
  logic [3:0]   result_flips;
  logic         result_local_min;

  // tracker
  logic         decision_valid;
  logic [4:0]   decision_entry;
  logic [31:0]  decision_levels;
  logic         track_job_valid;
  logic [5:0]   track_job_block;
  logic [4:0]   track_job_entry;
  logic         track_job_ready;
  logic         track_job_done;
  logic         track_flush;
  logic         track_idle;
  logic         track_req;
  logic         track_write;
  logic [1:0]   track_bank;
  logic [7:0]   track_row;
  logic [255:0] track_wdata;
  logic         track_grant;
  logic [255:0] track_rdata;

  ingest u_ingest (
    .clk_stream          (clk_stream),
    .clk_core            (clk_core),
    .stream_rst_n        (stream_rst_n),
    .stream_port_rst_n   (stream_port_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .beam_tdata          (beam_tdata),
    .beam_tvalid         (beam_tvalid),
    .beam_tlast          (beam_tlast),
    .beam_tuser          (beam_tuser),
    .beam_tready         (beam_tready),
    .select_req          (select_req),
    .select_mask         (select_mask),
    .select_valid        (select_valid),
    .select_slot         (select_slot),
    .select_ack          (select_ack),
    .select_kept         (select_kept),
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
    .stream_in_reset     (status_stream_reset),
    .fifo_level          (fifo_level)
  );

  loader u_loader (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .port_rst_n        (core_port_rst_n),
    .blocks_in_use     (blocks_in_use),
    .load_data         (load_data),
    .load_first        (load_first),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .header_valid      (header_valid),
    .header_slot       (header_slot),
    .header_select_ok  (header_select_ok),
    .blocks_written    (blocks_written),
    .write_limit       (write_limit),
    .header_accept     (header_accept),
    .load_consume      (load_consume),
    .load_discard      (load_discard),
    .select_req        (select_req),
    .select_mask       (select_mask),
    .select_valid      (select_valid),
    .select_slot       (select_slot),
    .select_ack        (select_ack),
    .write_req         (load_write_req),
    .write_filter      (load_write_filter),
    .write_bank        (load_write_bank),
    .write_row         (load_write_row),
    .write_data        (load_write_data),
    .write_grant       (load_write_grant),
    .event_bad_mask    (event_bad_mask),
    .event_bad_load    (event_bad_load)
  );

  sched u_sched (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .blocks_in_use       (blocks_in_use),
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
    .header_valid        (header_valid),
    .header_slot         (header_slot),
    .header_select_ok    (header_select_ok),
    .blocks_written      (blocks_written),
    .write_limit         (write_limit),
    .header_accept       (header_accept),
    .load_consume        (load_consume),
    .load_discard        (load_discard),
    .select_ack          (select_ack),
    .select_kept         (select_kept),
    .vector_start        (vector_start),
    .vector_beams        (vector_beams),
    .vector_tag          (vector_tag),
    .lanes_ready         (lanes_ready),
    .lanes_done          (lanes_done),
    .lanes_done_tag      (lanes_done_tag),
    .gram_job_valid      (gram_job_valid),
    .gram_job_block      (gram_job_block),
    .gram_job_half       (gram_job_half),
    .gram_job_ready      (gram_job_ready),
    .gram_job_done       (gram_job_done),
    .track_job_valid     (track_job_valid),
    .track_job_block     (track_job_block),
    .track_job_entry     (track_job_entry),
    .track_job_ready     (track_job_ready),
    .track_job_done      (track_job_done),
    .track_flush         (track_flush),
    .track_idle          (track_idle),
    // an early end frees its blocks only once no vector is past the lanes' start
    .engine_empty        (engine_empty & lanes_empty),
    .stream_in_reset     (status_stream_reset),
    .status_running      (status_running),
    .status_load_pending (status_load_pending),
    .event_slot          (event_slot),
    .event_dropped       (event_dropped),
    .event_aborted       (event_aborted),
    .event_bad_packet    (event_bad_packet),
    .event_framing       (event_framing),
    .event_lane_stall    (event_lane_stall)
  );

  chan_store u_chan_store (
    .clk               (clk_core),
    .mf_read           (mf_read),
    .mf_bank           (mf_bank),
    .mf_row            (mf_row),
    .mf_data           (mf_data),
    .mmse_read         (mmse_read),
    .mmse_bank         (mmse_bank),
    .mmse_row          (mmse_row),
    .mmse_data         (mmse_data),
    .gram_read_req     (gram_read_req),
    .gram_read_bank    (gram_read_bank),
    .gram_read_row     (gram_read_row),
    .gram_read_grant   (gram_read_grant),
    .gram_read_data    (gram_read_data),
    .track_req         (track_req),
    .track_write       (track_write),
    .track_bank        (track_bank),
    .track_row         (track_row),
    .track_wdata       (track_wdata),
    .track_grant       (track_grant),
    .track_rdata       (track_rdata),
    .load_req          (load_write_req),
    .load_filter       (load_write_filter),
    .load_bank         (load_write_bank),
    .load_row          (load_write_row),
    .load_wdata        (load_write_data),
    .load_grant        (load_write_grant)
  );

  mac_array u_mac_array (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vector_start     (vector_start),
    .vector_beams     (vector_beams),
    .vector_tag       (vector_tag),
    .lanes_ready      (lanes_ready),
    .lanes_empty      (lanes_empty),
    .lanes_done       (lanes_done),
    .lanes_done_tag   (lanes_done_tag),
    .mf_read          (mf_read),
    .mf_bank          (mf_bank),
    .mf_row           (mf_row),
    .mf_data          (mf_data),
    .mmse_read        (mmse_read),
    .mmse_bank        (mmse_bank),
    .mmse_row         (mmse_row),
    .mmse_data        (mmse_data),
    .gram_read_req    (gram_read_req),
    .gram_read_bank   (gram_read_bank),
    .gram_read_row    (gram_read_row),
    .gram_read_grant  (gram_read_grant),
    .gram_read_data   (gram_read_data),
    .gram_job_valid   (gram_job_valid),
    .gram_job_block   (gram_job_block),
    .gram_job_half    (gram_job_half),
    .gram_job_ready   (gram_job_ready),
    .gram_job_done    (gram_job_done),
    .gram_write_req   (gram_write_req),
    .gram_write_bank  (gram_write_bank),
    .gram_write_row   (gram_write_row),
    .gram_write_data  (gram_write_data),
    .gram_write_grant (gram_write_grant),
    .engine_valid     (engine_valid),
    .engine_ready     (engine_ready),
    .engine_mf        (engine_mf),
    .engine_start     (engine_start),
    .engine_tag       (engine_tag)
  );

  search u_search (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .flip_limit       (flip_limit),
    .tenure           (tenure),
    .engine_valid     (engine_valid),
    .engine_ready     (engine_ready),
    .engine_mf        (engine_mf),
    .engine_start     (engine_start),
    .engine_tag       (engine_tag),
    .engine_empty     (engine_empty),
    .gram_write_req   (gram_write_req),
    .gram_write_bank  (gram_write_bank),
    .gram_write_row   (gram_write_row),
    .gram_write_data  (gram_write_data),
    .gram_write_grant (gram_write_grant),
    .alloc_ok         (alloc_ok),
    .alloc            (alloc),
    .alloc_index      (alloc_index),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_tag       (result_tag),
    .result_levels    (result_levels),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude),
    .result_flips     (result_flips),
    .result_local_min (result_local_min),
    .decision_valid   (decision_valid),
    .decision_entry   (decision_entry),
    .decision_levels  (decision_levels),
    .event_flip       (event_flip)
  );

  tracker u_tracker (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .step_shift       (step_shift),
    .track_enable     (track_enable),
    .capture          (vector_start & vector_tag.tracked),
    .capture_entry    (vector_tag.entry),
    .capture_beams    (vector_beams),
    .decision_valid   (decision_valid),
    .decision_entry   (decision_entry),
    .decision_levels  (decision_levels),
    .job_valid        (track_job_valid),
    .job_block        (track_job_block),
    .job_entry        (track_job_entry),
    .job_ready        (track_job_ready),
    .job_done         (track_job_done),
    .flush            (track_flush),
    .idle             (track_idle),
    .mem_req          (track_req),
    .mem_write        (track_write),
    .mem_bank         (track_bank),
    .mem_row          (track_row),
    .mem_wdata        (track_wdata),
    .mem_grant        (track_grant),
    .mem_rdata        (track_rdata)
  );

  detout u_detout (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .scan_en          (scan_en),
    .alloc_ok         (alloc_ok),
    .alloc            (alloc),
    .alloc_index      (alloc_index),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_tag       (result_tag),
    .result_levels    (result_levels),
    .result_negative  (result_negative),
    .result_magnitude (result_magnitude),
    .result_flips     (result_flips),
    .result_local_min (result_local_min),
    .det_tdata        (det_tdata),
    .det_tvalid       (det_tvalid),
    .det_tlast        (det_tlast),
    .det_tuser        (det_tuser),
    .det_tready       (det_tready),
    .event_vector     (event_vector)
  );

  regs u_regs (
    .clk_reg             (clk_reg),
    .reg_rst_n           (reg_rst_n),
    .reg_port_rst_n      (reg_port_rst_n),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .flip_limit          (flip_limit),
    .tenure              (tenure),
    .step_shift          (step_shift),
    .track_enable        (track_enable),
    .blocks_in_use       (blocks_in_use),
    .status_running      (status_running),
    .status_load_pending (status_load_pending),
    .status_stream_reset (status_stream_reset),
    .fifo_level          (fifo_level),
    .event_vector        (event_vector),
    .event_slot          (event_slot),
    .event_dropped       (event_dropped),
    .event_aborted       (event_aborted),
    .event_bad_packet    (event_bad_packet),
    .event_bad_mask      (event_bad_mask),
    .event_bad_load      (event_bad_load),
    .event_framing       (event_framing),
    .event_lane_stall    (event_lane_stall),
    .event_flip          (event_flip)
  );

endmodule
