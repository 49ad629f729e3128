module merger (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [5:0][2:0]   lane_avail0,
  input  logic [5:0][2:0]   lane_avail1,
  output logic [5:0]        lane_pull_valid,
  output logic [5:0]        lane_pull_stream,
  input  logic [5:0]        lane_word_valid,
  input  logic [5:0][127:0] lane_word_data,
  input  logic [5:0][3:0]   lane_word_count,
  input  logic [5:0]        lane_word_start,
  input  logic [5:0]        lane_word_end,
  input  logic [5:0][5:0]   lane_word_tile,
  input  logic [5:0]        lane_word_stream,

  input  logic              ack_valid,
  input  logic [21:0]       ack_entry,
  output logic              ack_pop,

  input  logic              grant_enable,
  input  logic [4:0]        room,
  output logic              reserve,
  output logic [2:0]        reserve_words,
  output logic              write_valid,
  output logic [127:0]      write_data,
  output logic [3:0]        write_count,
  output logic [3:0]        write_tid,
  output logic [7:0]        write_tuser,
  output logic              write_last,
  output logic              busy
);

  localparam int SOURCES = 13;
  localparam int ACK_SOURCE = 12;
  localparam logic [3:0] ACK_TID = 4'd15;

  // a pulled substream shows its new count to the arbiter only after the pull
  // register, the column register, the lane's own two cycles and the avail
  // register, so a source waits that long after the last pull of a packet
  localparam logic [2:0] HOLDOFF_EXTRA = 3'd3;

  // substream counts, indexed by tag 2N+s
  logic [11:0][2:0] avail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_q <= '0;
    end else begin
      for (int n = 0; n < 6; n++) begin
        avail_q[2 * n] <= lane_avail0[n];
        avail_q[2 * n + 1] <= lane_avail1[n];
      end
    end
  end

  // requests
  logic [11:0][2:0]    holdoff;
  logic [SOURCES-1:0]  request;
  logic [SOURCES-1:0]  priority_mask;
  logic [SOURCES-1:0]  masked_request;
  logic [SOURCES-1:0]  candidates;
  logic [SOURCES-1:0]  pick;
  logic [1:0]          remaining;
  logic                decide;
  logic [2:0]          pick_words;
  logic [3:0]          pick_tag;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      request[k] = (avail_q[k] != 3'd0) && (holdoff[k] == 3'd0) && ({2'd0, avail_q[k]} <= room);
    end
    request[ACK_SOURCE] = ack_valid && !ack_pop && (room != 5'd0);
  end

  // round robin from the last grant
  assign masked_request = request & priority_mask;
  assign candidates = (masked_request != '0) ? masked_request : request;
  assign pick = candidates & (~candidates + 1'b1);
  assign decide = grant_enable && (remaining == 2'd0) && (request != '0);

  always_comb begin
    pick_words = pick[ACK_SOURCE] ? 3'd1 : 3'd0;
    pick_tag = pick[ACK_SOURCE] ? ACK_TID : 4'd0;
    for (int k = 0; k < 12; k++) begin
      pick_words = pick_words | ({3{pick[k]}} & avail_q[k]);
      pick_tag = pick_tag | ({4{pick[k]}} & 4'(k));
    end
  end

  assign reserve = decide;
  assign reserve_words = pick_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (decide) begin
      priority_mask <= ~(pick | (pick - 1'b1));
    end
  end

  for (genvar k = 0; k < 12; k++) begin : gen_holdoff
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holdoff[k] <= 3'd0;
      end else if (decide && pick[k]) begin
        holdoff[k] <= avail_q[k] + HOLDOFF_EXTRA;
      end else if (holdoff[k] != 3'd0) begin
        holdoff[k] <= holdoff[k] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pop <= 1'b0;
    end else begin
      ack_pop <= decide && pick[ACK_SOURCE];
    end
  end

  // pull register, one word per cycle
  logic        pull_valid;
  logic        pull_ack;
  logic [3:0]  pull_tag;
  logic        pull_last;
  logic [21:0] pull_ack_entry;
  logic [5:0]  pull_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_valid <= 1'b0;
      remaining <= 2'd0;
    end else if (decide) begin
      pull_valid <= 1'b1;
      remaining <= 2'(pick_words - 3'd1);
    end else if (remaining != 2'd0) begin
      pull_valid <= 1'b1;
      remaining <= remaining - 2'd1;
    end else begin
      pull_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      pull_ack <= pick[ACK_SOURCE];
      pull_tag <= pick_tag;
      pull_lane <= 6'd1 << pick_tag[3:1];
      pull_ack_entry <= ack_entry;
      pull_last <= pick_words == 3'd1;
    end else begin
      pull_last <= remaining == 2'd1;
    end
  end

  // column registers of the pull, next to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pull_valid <= 6'd0;
    end else begin
      lane_pull_valid <= {6{pull_valid && !pull_ack}} & pull_lane;
    end
  end

  always_ff @(posedge clk) begin
    lane_pull_stream <= {6{pull_tag[0]}};
  end

  // packet control, carried alongside the return path. The table bits of the stages stand in a
  // register of their own, so that the stage flops of release 1.1 keep their names and places.
  logic [4:2]        stage_valid;
  logic [4:2]        stage_ack;
  logic [4:2]        stage_last;
  logic [4:2][3:0]   stage_tag;
  logic [4:2][15:0]  stage_ack_entry;
  logic [4:2][5:0]   stage_ack_table;
  logic              final_valid;
  logic              final_ack;
  logic              final_last;
  logic [3:0]        final_tag;
  logic [21:0]       final_ack_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      final_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:2], pull_valid};
      final_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_ack <= {stage_ack[3:2], pull_ack};
    stage_last <= {stage_last[3:2], pull_last};
    stage_tag <= {stage_tag[3:2], pull_tag};
    stage_ack_entry <= {stage_ack_entry[3:2], pull_ack_entry[15:0]};
    stage_ack_table <= {stage_ack_table[3:2], pull_ack_entry[21:16]};
    final_ack <= stage_ack[4];
    final_last <= stage_last[4];
    final_tag <= stage_tag[4];
    final_ack_entry <= {stage_ack_table[4], stage_ack_entry[4]};
  end

  // return path, where the lanes drive zero while idle, so an OR per column
  // and an OR of the columns select the pulled word
  localparam int WORD_BITS = 142;

  logic [5:0][WORD_BITS-1:0] lane_word;
  logic [2:0][WORD_BITS-1:0] column_word;
  logic [WORD_BITS-1:0]      merged_word;

  for (genvar n = 0; n < 6; n++) begin : gen_word
    assign lane_word[n] = {lane_word_valid[n], lane_word_stream[n], lane_word_tile[n], lane_word_start[n], lane_word_end[n], lane_word_count[n], lane_word_data[n]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_word <= '0;
      merged_word <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        column_word[c] <= lane_word[c] | lane_word[c + 3];
      end
      merged_word <= column_word[0] | column_word[1] | column_word[2];
    end
  end

  logic         merged_valid;
  logic         merged_stream;
  logic [5:0]   merged_tile;
  logic         merged_start;
  logic         merged_end;
  logic [3:0]   merged_count;
  logic [127:0] merged_data;

  assign {merged_valid, merged_stream, merged_tile, merged_start, merged_end, merged_count, merged_data} = merged_word;

  // egress FIFO write
  logic [127:0] ack_word;

  always_comb begin
    ack_word = 128'd0;
    ack_word[7:0] = final_ack_entry[7:0];
    ack_word[11:8] = final_ack_entry[11:8];
    ack_word[19:16] = final_ack_entry[15:12];
    ack_word[25:20] = final_ack_entry[21:16];
  end

  assign write_valid = final_valid;
  assign write_data = merged_data | ({128{final_ack}} & ack_word);
  assign write_count = merged_count | {4{final_ack}};
  assign write_tid = final_tag;
  // An acknowledgement is a message of one word, so it carries the first and the last word's flags
  // in bits 1 and 0; bits 7:2 stay zero, since the return path is idle under an acknowledgement.
  assign write_tuser = {merged_tile, merged_start | final_ack, merged_end | final_ack};
  assign write_last = final_last;

  assign busy = (remaining != 2'd0) || pull_valid || (stage_valid != '0) || final_valid;

  // assertions
  word_returned : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (final_valid && !final_ack) |-> (merged_valid && (merged_stream == final_tag[0])));
  no_stray_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(final_valid && !final_ack) |-> (merged_word == '0));
  one_word_back : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(lane_word_valid));
  room_reserved : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decide |-> ({2'd0, pick_words} <= room));

endmodule
