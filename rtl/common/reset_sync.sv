module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  // plain flops carry the pin level, so assertion is synchronized as well as
  // release, because no ASAP7 scan flop has an asynchronous clear. The port
  // gates in the top cover the cycles before the reset acts.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_pin_n};
  end

  assign rst_n = stage[2];

endmodule
