module encoder_lane #(
  parameter int SUBSTREAM_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  output logic         in_credit,
  output logic         busy,
  output logic         table_valid,
  output logic         load_fault,

  output logic [2:0]   avail0,
  output logic [2:0]   avail1,
  input  logic         pull_valid,
  input  logic         pull_stream,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [3:0]   word_count,
  output logic         word_start,
  output logic         word_end,
  output logic [5:0]   word_tile,
  output logic         word_stream
);

  // scan chains are stitched after synthesis
  assign scan_out = 20'd0;

  // landing buffer
  logic [127:0] head_data;
  logic         beat_valid;
  logic         beat_done;
  logic         cdf_word_valid;
  logic         cdf_word_done;
  logic         load_start;
  logic [4:0]   first_scale;
  logic         height_load;
  logic [6:0]   height_pairs;
  logic         holds_beats;

  lane_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .head_data    (head_data),
    .beat_valid   (beat_valid),
    .beat_done    (beat_done),
    .cdf_valid    (cdf_word_valid),
    .cdf_done     (cdf_word_done),
    .load_start   (load_start),
    .first_scale  (first_scale),
    .height_load  (height_load),
    .height_pairs (height_pairs),
    .holds_beats  (holds_beats)
  );

  // reorder buffer
  logic        advance;
  logic        stage_free;
  logic        read_issue;
  logic        read_tile_last;
  logic [63:0] read_word;
  logic        holds_words;

  reorder_buffer u_reorder (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (head_data),
    .beat_done      (beat_done),
    .height_load    (height_load),
    .height_pairs   (height_pairs),
    .advance        (advance),
    .stage_free     (stage_free),
    .read_issue     (read_issue),
    .read_tile_last (read_tile_last),
    .read_word      (read_word),
    .holds_words    (holds_words)
  );

  // entry select and mapping
  logic        cdf_enable;
  logic [7:0]  cdf_address;
  logic        entry_valid;
  logic [4:0]  entry_bin;
  logic [18:0] entry_tail;
  logic [4:0]  entry_tail_length;
  logic        entry_state;
  logic        entry_tile_last;
  logic        holds_entries;

  symbol_mapper u_mapper (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .read_issue        (read_issue),
    .read_tile_last    (read_tile_last),
    .read_word         (read_word),
    .stage_free        (stage_free),
    .cdf_enable        (cdf_enable),
    .cdf_address       (cdf_address),
    .entry_valid       (entry_valid),
    .entry_bin         (entry_bin),
    .entry_tail        (entry_tail),
    .entry_tail_length (entry_tail_length),
    .entry_state       (entry_state),
    .entry_tile_last   (entry_tile_last),
    .holds_entries     (holds_entries)
  );

  // CDF table
  logic [127:0] cdf_row;

  cdf_table u_cdf (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .read_enable   (cdf_enable),
    .read_address  (cdf_address),
    .pipeline_busy (holds_entries),
    .read_data     (cdf_row),
    .load_start    (load_start),
    .first_scale   (first_scale),
    .word_valid    (cdf_word_valid),
    .word_data     (head_data),
    .word_done     (cdf_word_done),
    .table_valid   (table_valid),
    .load_fault    (load_fault)
  );

  // coder
  logic              holds_item;
  logic [1:0]        fifo_full;
  logic [1:0]        segment_ready;
  logic [1:0]        segment_valid;
  logic [1:0]        segment_prefix_valid;
  logic [1:0][7:0]   segment_prefix;
  logic [1:0][19:0]  segment_run_length;
  logic [1:0]        segment_run_ones;
  logic [1:0][1:0]   segment_suffix_count;
  logic [1:0][23:0]  segment_suffix;
  logic [1:0]        segment_tile_end;

  range_coder u_coder (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .entry_valid          (entry_valid),
    .entry_bin            (entry_bin),
    .entry_tail           (entry_tail),
    .entry_tail_length    (entry_tail_length),
    .entry_state          (entry_state),
    .entry_tile_last      (entry_tile_last),
    .cdf_row              (cdf_row),
    .advance              (advance),
    .holds_entry          (holds_item),
    .fifo_full            (fifo_full),
    .segment_ready        (segment_ready),
    .segment_valid        (segment_valid),
    .segment_prefix_valid (segment_prefix_valid),
    .segment_prefix       (segment_prefix),
    .segment_run_length   (segment_run_length),
    .segment_run_ones     (segment_run_ones),
    .segment_suffix_count (segment_suffix_count),
    .segment_suffix       (segment_suffix),
    .segment_tile_end     (segment_tile_end)
  );

  // substreams
  logic [1:0]        pop;
  logic [1:0][127:0] head_word;
  logic [1:0][3:0]   head_count;
  logic [1:0]        head_end;
  logic [1:0]        head_start;
  logic [1:0][5:0]   head_tile;
  logic [1:0][2:0]   packet_words;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic         push;
    logic [127:0] push_data;
    logic [3:0]   push_count;
    logic         push_end;

    substream_packer u_packer (
      .clk                  (core_clk),
      .rst_n                (rst_n),
      .segment_valid        (segment_valid[s]),
      .segment_prefix_valid (segment_prefix_valid[s]),
      .segment_prefix       (segment_prefix[s]),
      .segment_run_length   (segment_run_length[s]),
      .segment_run_ones     (segment_run_ones[s]),
      .segment_suffix_count (segment_suffix_count[s]),
      .segment_suffix       (segment_suffix[s]),
      .segment_tile_end     (segment_tile_end[s]),
      .segment_ready        (segment_ready[s]),
      .fifo_full            (fifo_full[s]),
      .push                 (push),
      .push_data            (push_data),
      .push_count           (push_count),
      .push_end             (push_end)
    );

    substream_fifo #(
      .DEPTH (SUBSTREAM_DEPTH)
    ) u_fifo (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (push),
      .push_data    (push_data),
      .push_count   (push_count),
      .push_end     (push_end),
      .full         (fifo_full[s]),
      .pop          (pop[s]),
      .head_data    (head_word[s]),
      .head_count   (head_count[s]),
      .head_end     (head_end[s]),
      .head_start   (head_start[s]),
      .head_tile    (head_tile[s]),
      .packet_words (packet_words[s])
    );
  end

  lane_output u_output (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .pull_valid   (pull_valid),
    .pull_stream  (pull_stream),
    .pop          (pop),
    .head_data    (head_word),
    .head_count   (head_count),
    .head_end     (head_end),
    .head_start   (head_start),
    .head_tile    (head_tile),
    .packet_words (packet_words),
    .avail0       (avail0),
    .avail1       (avail1),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_count   (word_count),
    .word_start   (word_start),
    .word_end     (word_end),
    .word_tile    (word_tile),
    .word_stream  (word_stream)
  );

  // busy from every stage up to the coder input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= holds_beats || holds_words || holds_entries || holds_item;
    end
  end

endmodule
