module lane_output (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              pull_valid,
  input  logic              pull_stream,
  output logic [1:0]        pop,

  input  logic [1:0][127:0] head_data,
  input  logic [1:0][3:0]   head_count,
  input  logic [1:0]        head_end,
  input  logic [1:0]        head_start,
  input  logic [1:0][5:0]   head_tile,
  input  logic [1:0][2:0]   packet_words,

  output logic [2:0]        avail0,
  output logic [2:0]        avail1,
  output logic              word_valid,
  output logic [127:0]      word_data,
  output logic [3:0]        word_count,
  output logic              word_start,
  output logic              word_end,
  output logic [5:0]        word_tile,
  output logic              word_stream
);

  assign pop[0] = pull_valid && !pull_stream;
  assign pop[1] = pull_valid && pull_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail0 <= 3'd0;
      avail1 <= 3'd0;
    end else begin
      avail0 <= packet_words[0];
      avail1 <= packet_words[1];
    end
  end

  // the word outputs are zero between words, so the top can OR the lanes
  always_ff @(posedge clk) begin
    if (!rst_n || !pull_valid) begin
      word_valid  <= 1'b0;
      word_data   <= 128'd0;
      word_count  <= 4'd0;
      word_start  <= 1'b0;
      word_end    <= 1'b0;
      word_tile   <= 6'd0;
      word_stream <= 1'b0;
    end else begin
      word_valid  <= 1'b1;
      word_data   <= head_data[pull_stream];
      word_count  <= head_count[pull_stream];
      word_start  <= head_start[pull_stream];
      word_end    <= head_end[pull_stream];
      word_tile   <= head_tile[pull_stream];
      word_stream <= pull_stream;
    end
  end

endmodule
