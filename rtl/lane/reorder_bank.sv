module reorder_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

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

endmodule
