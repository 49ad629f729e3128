module symbol_mapper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        advance,
  input  logic        read_issue,
  input  logic        read_tile_last,
  input  logic [63:0] read_word,
  output logic        stage_free,

  output logic        cdf_enable,
  output logic [7:0]  cdf_address,

  output logic        entry_valid,
  output logic [4:0]  entry_bin,
  output logic [18:0] entry_tail,
  output logic [4:0]  entry_tail_length,
  output logic        entry_state,
  output logic        entry_tile_last,
  output logic        holds_entries
);

  // stage 1 holds a word for its four entries
  logic        word_valid;
  logic        word_first;
  logic [1:0]  word_entry;
  logic [63:0] word_hold;
  logic        word_tile_last;
  logic [3:0]  word_age;

  // stage 2 holds one entry while the CDF macro reads its row
  logic [7:0]  entry_address;
  logic [9:0]  entry_zigzag;
  logic [3:0]  entry_age;
  logic        parity;

  // the macro output is defined only in the cycle after the read
  logic [63:0] word_now;
  logic [15:0] value;

  assign word_now   = word_first ? read_word : word_hold;
  assign value      = word_now[16*word_entry +: 16];
  assign stage_free = !word_valid || (word_entry == 2'd3);

  // residual to bin
  logic [9:0] zigzag;
  logic       escape;
  logic [4:0] bin;
  logic [4:0] scale;

  assign zigzag = {value[9] ? ~value[8:0] : value[8:0], value[9]};
  assign escape = (zigzag >= 10'd31);
  assign bin    = escape ? 5'd31 : zigzag[4:0];
  assign scale  = value[15] ? 5'd31 : value[14:10];

  // a stalled stage 2 reads its row again
  assign cdf_enable  = advance ? word_valid : entry_valid;
  assign cdf_address = advance ? {scale, bin[4:2]} : entry_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_entry <= 2'd0;
    end else if (advance && read_issue) begin
      word_valid <= 1'b1;
      word_first <= 1'b1;
      word_entry <= 2'd0;
    end else if (advance && word_valid) begin
      word_valid <= (word_entry != 2'd3);
      word_first <= 1'b0;
      word_entry <= word_entry + 2'd1;
    end else begin
      word_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_first) begin
      word_hold <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      word_tile_last <= read_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      parity      <= 1'b0;
    end else if (advance) begin
      entry_valid <= word_valid;
      if (word_valid) begin
        parity <= !parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      entry_bin         <= bin;
      entry_zigzag      <= zigzag;
      entry_state       <= parity;
      entry_tile_last   <= word_tile_last && (word_entry == 2'd3);
      entry_address     <= {scale, bin[4:2]};
    end
  end

  assign holds_entries = word_valid || entry_valid;

  // escape tail in stage 2, k zero bits and then n + 1 in k + 1 bits for n = zigzag - 31
  logic [9:0] tail_value;
  logic [3:0] exponent;

  assign tail_value = entry_zigzag - 10'd30;

  always_comb begin
    exponent = 4'd0;
    for (int i = 1; i < 10; i++) begin
      if (tail_value[i]) begin
        exponent = 4'(i);
      end
    end
  end

  assign entry_tail_length = (entry_bin == 5'd31) ? {exponent, 1'b1} : 5'd0;
  assign entry_tail        = (entry_bin == 5'd31) ? (19'(tail_value) << (5'd18 - {exponent, 1'b0})) : 19'd0;

  // advancing cycles from the read of a word to the entry of each of its entries into the coder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_age  <= 4'd0;
      entry_age <= 4'd0;
    end else if (advance) begin
      word_age  <= read_issue ? 4'd1 : word_age + 4'd1;
      entry_age <= word_age + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) advance && entry_valid |-> entry_age < 4'd6);

endmodule
