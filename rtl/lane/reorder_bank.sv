// The organisation of every reorder bank of a product, set by the product's design file and its
// synthesis: 0 splits a bank by width into two 256x32 (the 800 MHz and 1 GHz products), 1 splits it
// by depth into two 128x64 (the 128x64 derivative). Without the define a bank is split by width.
`ifndef REORDER_BANK_BY_DEPTH
`define REORDER_BANK_BY_DEPTH 0
`endif

module reorder_bank #(
  parameter bit BY_DEPTH = `REORDER_BANK_BY_DEPTH
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  if (!BY_DEPTH) begin : g_width
    // halves split by width share address, enable and write
    fakeram7_256x32 u_low (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[31:0]),
      .rd_out  (read_data[31:0])
    );

    fakeram7_256x32 u_high (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[63:32]),
      .rd_out  (read_data[63:32])
    );
  end else begin : g_depth
    // Halves split by depth: addresses 0 to 127 (columns 0 to 15) in u_lower, 128 to 255 (columns
    // 16 to 31) in u_upper. Both take address bits 6:0, the write data and the write enable, and each
    // its own chip enable, so an access enables only the macro that holds its address. Address bit 7
    // of the bank's last read, registered, selects the half whose output holds the read data in the
    // cycle after the read.
    logic        read_upper;
    logic [63:0] lower_data;
    logic [63:0] upper_data;

    always_ff @(posedge clk) begin
      if (enable && !write) begin
        read_upper <= address[7];
      end
    end

    fakeram7_128x64 u_lower (
      .clk     (clk),
      .ce_in   (enable && !address[7]),
      .we_in   (write),
      .addr_in (address[6:0]),
      .wd_in   (write_data),
      .rd_out  (lower_data)
    );

    fakeram7_128x64 u_upper (
      .clk     (clk),
      .ce_in   (enable && address[7]),
      .we_in   (write),
      .addr_in (address[6:0]),
      .wd_in   (write_data),
      .rd_out  (upper_data)
    );

    assign read_data = read_upper ? upper_data : lower_data;
  end

endmodule
