// Simulation model of the kit's fakeram7_128x64, written for this project, since the kit's model of
// this memory is an empty module. Ports follow the macro's Liberty and LEF pins: rd_out[63:0],
// addr_in[6:0], we_in, wd_in[63:0], clk and ce_in. It behaves as the project's model of the 256x32:
// the output holds read data only in the cycle after an access (the old word on a write) and is
// unknown after any cycle without one.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input [6:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end

endmodule
