module substream_packer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         segment_valid,
  input  logic         segment_prefix_valid,
  input  logic [7:0]   segment_prefix,
  input  logic [19:0]  segment_run_length,
  input  logic         segment_run_ones,
  input  logic [1:0]   segment_suffix_count,
  input  logic [23:0]  segment_suffix,
  input  logic         segment_tile_end,
  output logic         segment_ready,

  input  logic         fifo_full,
  output logic         push,
  output logic [127:0] push_data,
  output logic [3:0]   push_count,
  output logic         push_end
);

  // segment being taken apart
  logic        held_valid;
  logic        held_prefix_valid;
  logic [7:0]  held_prefix;
  logic [19:0] held_run_length;
  logic        held_run_ones;
  logic [1:0]  held_suffix_count;
  logic [23:0] held_suffix;
  logic        held_tile_end;

  // word being filled, and the last full word
  logic [127:0] word_data;
  logic [3:0]   fill;
  logic         full_valid;
  logic [127:0] full_data;
  logic         closing;

  // bytes taken this cycle, at most 16
  logic [4:0] room;
  logic [4:0] run_take;
  logic       run_done;
  logic [4:0] head_count;
  logic       suffix_fits;
  logic [4:0] group_count;
  logic       segment_done;

  assign room         = held_prefix_valid ? 5'd15 : 5'd16;
  assign run_done     = (held_run_length <= {15'd0, room});
  assign run_take     = run_done ? held_run_length[4:0] : room;
  assign head_count   = {4'd0, held_prefix_valid} + run_take;
  assign suffix_fits  = run_done && ({1'b0, head_count} + {4'd0, held_suffix_count} <= 6'd16);
  assign group_count  = head_count + (suffix_fits ? {3'd0, held_suffix_count} : 5'd0);
  assign segment_done = suffix_fits;

  logic [7:0]   run_byte;
  logic [127:0] group;

  assign run_byte = held_run_ones ? 8'hFF : 8'h00;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if ((j == 0) && held_prefix_valid) begin
        group[8*j +: 8] = held_prefix;
      end else if (5'(j) < head_count) begin
        group[8*j +: 8] = run_byte;
      end else if (suffix_fits && (5'(j) == head_count) && (held_suffix_count != 2'd0)) begin
        group[8*j +: 8] = held_suffix[23:16];
      end else if (suffix_fits && (5'(j) == head_count + 5'd1) && (held_suffix_count >= 2'd2)) begin
        group[8*j +: 8] = held_suffix[15:8];
      end else if (suffix_fits && (5'(j) == head_count + 5'd2) && (held_suffix_count == 2'd3)) begin
        group[8*j +: 8] = held_suffix[7:0];
      end else begin
        group[8*j +: 8] = 8'd0;
      end
    end
  end

  // rotate the group to the fill position
  logic [127:0] rotated;

  always_comb begin
    rotated = group;
    if (fill[0]) rotated = {rotated[119:0], rotated[127:120]};
    if (fill[1]) rotated = {rotated[111:0], rotated[127:112]};
    if (fill[2]) rotated = {rotated[95:0], rotated[127:96]};
    if (fill[3]) rotated = {rotated[63:0], rotated[127:64]};
  end

  logic [4:0]   total;
  logic [127:0] merged;
  logic [127:0] overflow;

  assign total = {1'b0, fill} + group_count;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (4'(q) < fill) begin
        merged[8*q +: 8]   = word_data[8*q +: 8];
        overflow[8*q +: 8] = rotated[8*q +: 8];
      end else begin
        merged[8*q +: 8]   = rotated[8*q +: 8];
        overflow[8*q +: 8] = 8'd0;
      end
    end
  end

  // a full word waits until the next byte shows that it is not the tile's last
  logic take;
  logic close_full;
  logic close_word;

  assign take          = held_valid && !closing && (!full_valid || !fifo_full);
  assign close_full    = closing && full_valid && !fifo_full;
  assign close_word    = closing && !full_valid && !fifo_full;
  assign segment_ready = !held_valid || (take && segment_done);

  always_comb begin
    push       = 1'b0;
    push_data  = full_data;
    push_count = 4'd15;
    push_end   = 1'b0;
    if (take) begin
      push = full_valid;
    end else if (close_full) begin
      push     = 1'b1;
      push_end = (fill == 4'd0);
    end else if (close_word) begin
      push       = 1'b1;
      push_data  = word_data;
      push_count = fill - 4'd1;
      push_end   = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (segment_valid) begin
      held_valid <= 1'b1;
    end else if (take && segment_done) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      held_prefix_valid <= segment_prefix_valid;
      held_prefix       <= segment_prefix;
      held_run_length   <= segment_run_length;
      held_run_ones     <= segment_run_ones;
      held_suffix_count <= segment_suffix_count;
      held_suffix       <= segment_suffix;
      held_tile_end     <= segment_tile_end;
    end else if (take) begin
      held_prefix_valid <= 1'b0;
      held_run_length   <= held_run_length - {15'd0, run_take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= 4'd0;
      full_valid <= 1'b0;
      closing    <= 1'b0;
    end else if (take) begin
      fill       <= total[3:0];
      full_valid <= total[4];
      closing    <= segment_done && held_tile_end;
    end else if (close_full) begin
      full_valid <= 1'b0;
      closing    <= (fill != 4'd0);
    end else if (close_word) begin
      fill    <= 4'd0;
      closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_data <= 128'd0;
    end else if (take) begin
      word_data <= total[4] ? overflow : merged;
    end else if (close_word) begin
      word_data <= 128'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && total[4]) begin
      full_data <= merged;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) segment_valid |-> segment_ready);

endmodule
