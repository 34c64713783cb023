// Ingest FIFO reader, core side

module ingest_core (
  input  logic          clk,
  input  logic          region_n,

  input  logic [7:0]    write_pointer,
  output logic [7:0]    read_pointer,

  output logic          ram_re,
  output logic [6:0]    ram_raddr,
  input  logic [127:0]  ram_rdata,
  output logic [6:0]    kind_raddr,
  input  logic [3:0]    kind_rdata,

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
  output logic [7:0]    fifo_level
);

  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd2;

  // pointers
  logic [7:0] read_binary;
  logic [7:0] available;
  logic [7:0] write_decoded;
  logic [7:0] level_kept;
  logic [7:0] level_taken;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_decoded[i] = ^(write_pointer >> i);
    end
  end

  // The level is kept a cycle ahead, for both outcomes of this cycle's
  // read decision, so the decision starts from a register.
  assign level_kept = write_decoded - read_binary;
  assign level_taken = write_decoded + ~read_binary;

  always_ff @(posedge clk) begin
    if (!region_n) begin
      available <= '0;
    end else begin
      available <= read_word ? level_taken : level_kept;
    end
  end

  // A word whose kind is not yet known lands in the head register. Only the
  // two words that follow a subcarrier's first word go straight to staging.
  logic        head_valid;
  logic [127:0] head_word;
  logic [3:0]  head_kind;
  logic        head_busy;
  logic [1:0]  follow_left;
  logic        read_head;
  logic        read_follow;
  logic        read_word;

  logic        issue_head;
  logic [3:0]  issue_kind;
  logic        land_valid;
  logic        land_head;
  logic [3:0]  land_kind;

  assign head_busy = head_valid | (ram_re & issue_head) | (land_valid & land_head);
  assign read_follow = (follow_left != 2'd0) & (available != 8'd0);
  assign read_head = (follow_left == 2'd0) & !head_busy & (available != 8'd0);
  assign read_word = read_head | read_follow;
  assign kind_raddr = read_binary[6:0];

  always_ff @(posedge clk) begin
    if (!region_n) begin
      read_binary <= '0;
      read_pointer <= '0;
      ram_re <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      read_binary <= read_binary + {7'd0, read_word};
      read_pointer <= read_binary ^ (read_binary >> 1);
      ram_re <= read_word;
      land_valid <= ram_re;
    end
  end

  always_ff @(posedge clk) begin
    if (read_word) begin
      ram_raddr <= read_binary[6:0];
      issue_head <= read_head;
      issue_kind <= kind_rdata;
    end
    land_head <= issue_head;
    land_kind <= issue_kind;
  end

  // staging for one subcarrier and one marker
  logic [2:0][127:0] stage_words;
  logic [1:0]  stage_count;
  logic        stage_busy;
  logic        stage_symbol_start;
  logic        stage_bad;
  logic        marker_valid;
  logic [9:0]  marker_word;
  logic        stage_older;

  logic       marker_valid_next;
  logic [1:0] stage_count_next;
  logic       stage_older_next;
  logic       marker_next;
  logic       stage_next;

  logic head_to_marker;
  logic head_to_stage;
  logic head_drop;
  logic present_marker;
  logic present_stage;
  logic take;

  assign stage_busy = (stage_count != 2'd0);
  assign head_to_marker = head_valid & (head_kind[1:0] == KIND_MARKER) & !marker_valid;
  assign head_to_stage = head_valid & (head_kind[1:0] == KIND_FIRST) & !stage_busy;
  assign head_drop = head_valid & (head_kind[1:0] != KIND_MARKER) & (head_kind[1:0] != KIND_FIRST);

  assign present_marker = record_valid & record_marker;
  assign present_stage = record_valid & !record_marker;
  assign take = record_valid & record_ready;

  always_ff @(posedge clk) begin
    if (!region_n) begin
      head_valid <= 1'b0;
      follow_left <= 2'd0;
      stage_count <= 2'd0;
      marker_valid <= 1'b0;
      stage_older <= 1'b0;
    end else begin
      if (land_valid && land_head) begin
        head_valid <= 1'b1;
      end else if (head_to_marker || head_to_stage || head_drop) begin
        head_valid <= 1'b0;
      end

      if (head_to_stage) begin
        follow_left <= 2'd2;
      end else if (read_follow) begin
        follow_left <= follow_left - 2'd1;
      end

      stage_count <= stage_count_next;
      stage_older <= stage_older_next;
      marker_valid <= marker_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid && land_head) begin
      head_word <= ram_rdata;
      head_kind <= land_kind;
    end
    if (head_to_stage) begin
      stage_words[0] <= head_word;
      stage_symbol_start <= head_kind[2];
      stage_bad <= head_kind[3];
    end
    if (land_valid && !land_head) begin
      stage_words[stage_count] <= ram_rdata;
    end
    if (head_to_marker) begin
      marker_word <= head_word[9:0];
    end
  end

  // records to the sequencer
  // The record flags are registered from the next staging state, so the
  // sequencer's decisions start from flops. The older of a staged marker and
  // subcarrier goes first.
  always_comb begin
    marker_valid_next = marker_valid;
    stage_count_next = stage_count;
    stage_older_next = stage_older;
    if (head_to_stage) begin
      stage_count_next = 2'd1;
      stage_older_next = !marker_valid;
    end else if (land_valid && !land_head) begin
      stage_count_next = stage_count + 2'd1;
    end else if (take && present_stage) begin
      stage_count_next = 2'd0;
    end
    if (head_to_marker) begin
      marker_valid_next = 1'b1;
      stage_older_next = stage_busy;
    end else if (take && present_marker) begin
      marker_valid_next = 1'b0;
    end
  end

  assign marker_next = marker_valid_next & !((stage_count_next != 2'd0) & stage_older_next);
  assign stage_next = (stage_count_next == 2'd3) & !(marker_valid_next & !stage_older_next);

  always_ff @(posedge clk) begin
    if (!region_n) begin
      record_valid <= 1'b0;
      record_marker <= 1'b0;
    end else begin
      record_valid <= marker_next | stage_next;
      record_marker <= marker_next;
    end
  end

  assign record_beams = stage_words;
  assign record_symbol_start = stage_symbol_start;
  assign record_bad_packet = stage_bad;
  assign record_slot = marker_word[3:0];
  assign record_select_slot = marker_word[7:4];
  assign record_select_valid = marker_word[8];
  assign record_dropped = marker_word[9];

  always_ff @(posedge clk) begin
    if (!region_n) begin
      fifo_level <= '0;
    end else begin
      fifo_level <= available;
    end
  end

  // only a marker or a subcarrier's first word starts a record
  always_ff @(posedge clk) begin
    if (region_n) begin
      assert (!head_drop);
      assert (available <= 8'd128);
    end
  end

endmodule
