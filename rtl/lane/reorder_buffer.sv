module reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_done,

  input  logic         height_load,
  input  logic [6:0]   height_pairs,

  input  logic         advance,
  input  logic         stage_free,
  output logic         read_issue,
  output logic         read_tile_last,
  output logic [63:0]  read_word,
  output logic         holds_words
);

  // one bit per position, set by its eighth write and cleared by its eighth read
  logic [31:0] written [2];

  // writer in raster order
  logic [4:0] write_column;
  logic       write_bank;
  logic [2:0] write_word;
  logic       write;

  // reader in wavefront order, column j of the pair's first row and then column j-3 of its second in step j
  logic [5:0] read_step;
  logic       read_second;
  logic [2:0] read_number;
  logic [6:0] read_pair;
  logic [6:0] tile_pairs;
  logic [4:0] read_column;
  logic       read_bank_last;

  assign read_column    = read_second ? 5'(read_step - 6'd3) : read_step[4:0];
  assign read_issue     = advance && stage_free && written[read_second][read_column];
  assign read_tile_last = (read_pair == tile_pairs - 7'd1) && (read_step == 6'd34) && read_second && (read_number == 3'd7);

  // a read takes the bank port, and the write waits
  assign write     = beat_valid && !written[write_bank][write_column] && !(read_issue && (read_second == write_bank));
  assign beat_done = write && write_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_pairs <= 7'd1;
    end else if (height_load) begin
      tile_pairs <= height_pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= 5'd0;
      write_bank   <= 1'b0;
      write_word   <= 3'd0;
    end else if (write) begin
      write_word <= write_word + 3'd1;
      if (write_word == 3'd7) begin
        write_column <= write_column + 5'd1;
        if (write_column == 5'd31) begin
          write_bank <= !write_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step   <= 6'd0;
      read_second <= 1'b0;
      read_number <= 3'd0;
      read_pair   <= 7'd0;
    end else if (read_issue) begin
      read_number <= read_number + 3'd1;
      if (read_number == 3'd7) begin
        if (!read_second && (read_step >= 6'd3)) begin
          read_second <= 1'b1;
        end else if (read_step == 6'd34) begin
          read_step   <= 6'd0;
          read_second <= 1'b0;
          read_pair   <= (read_pair == tile_pairs - 7'd1) ? 7'd0 : read_pair + 7'd1;
        end else begin
          read_step   <= read_step + 6'd1;
          read_second <= (read_step >= 6'd31);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written[0] <= 32'd0;
      written[1] <= 32'd0;
    end else begin
      if (write && (write_word == 3'd7)) begin
        written[write_bank][write_column] <= 1'b1;
      end
      if (read_issue && (read_number == 3'd7)) begin
        written[read_second][read_column] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank_last <= read_second;
    end
  end

  assign holds_words = (|written[0]) || (|written[1]) || (write_word != 3'd0);

  // banks by row parity
  logic [63:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic reading;
    logic writing;

    assign reading = read_issue && (read_second == b);
    assign writing = write && (write_bank == b);

    reorder_bank u_bank (
      .clk        (clk),
      .enable     (reading || writing),
      .write      (writing),
      .address    (reading ? {read_column, read_number} : {write_column, write_word}),
      .write_data (write_word[0] ? beat_data[127:64] : beat_data[63:0]),
      .read_data  (bank_data[b])
    );
  end

  assign read_word = bank_data[read_bank_last];

endmodule
