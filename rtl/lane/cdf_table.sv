module cdf_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         pipeline_busy,
  output logic [127:0] read_data,

  input  logic         load_start,
  input  logic [4:0]   first_scale,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_done,

  output logic         table_valid,
  output logic         load_fault
);

  localparam logic [14:0] TOTAL = 15'd32767;

  logic [7:0]  load_pointer;
  logic [31:0] row_valid;
  logic [14:0] previous_high;
  logic        row_passing;

  // a write waits until no pipeline stage can read, which keeps the read enable off the write path
  logic write;

  assign write     = word_valid && !pipeline_busy;
  assign word_done = write;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (read_enable || write),
    .we_in   (write),
    .addr_in (read_enable ? read_address : load_pointer),
    .wd_in   (word_data),
    .rd_out  (read_data)
  );

  // row checks
  logic [14:0] low  [4];
  logic [14:0] high [4];
  logic        word_passes;
  logic        row_first;
  logic        row_last;

  assign row_first = (load_pointer[2:0] == 3'd0);
  assign row_last  = (load_pointer[2:0] == 3'd7);

  always_comb begin
    word_passes = 1'b1;
    for (int p = 0; p < 4; p++) begin
      low[p]  = word_data[32*p +: 15];
      high[p] = word_data[32*p+16 +: 15];
      if (high[p] <= low[p]) begin
        word_passes = 1'b0;
      end
    end
    if (low[0] != (row_first ? 15'd0 : previous_high)) begin
      word_passes = 1'b0;
    end
    for (int p = 1; p < 4; p++) begin
      if (low[p] != high[p-1]) begin
        word_passes = 1'b0;
      end
    end
    if (row_last && (high[3] != TOTAL)) begin
      word_passes = 1'b0;
    end
  end

  logic [31:0] row_valid_next;
  logic        row_passes;

  assign row_passes = (row_first || row_passing) && word_passes;

  always_comb begin
    row_valid_next = row_valid;
    if (write && row_first) begin
      row_valid_next[load_pointer[7:3]] = 1'b0;
    end
    if (write && row_last) begin
      row_valid_next[load_pointer[7:3]] = row_passes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pointer <= 8'd0;
      row_valid    <= 32'd0;
      table_valid  <= 1'b0;
      load_fault   <= 1'b0;
    end else begin
      row_valid   <= row_valid_next;
      table_valid <= &row_valid_next;
      if (load_start) begin
        load_pointer <= {first_scale, 3'd0};
        load_fault   <= 1'b0;
      end else if (write) begin
        load_pointer <= load_pointer + 8'd1;
        if (row_last && !row_passes) begin
          load_fault <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      previous_high <= high[3];
      row_passing   <= row_passes;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && read_enable));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(word_valid && pipeline_busy));

endmodule
