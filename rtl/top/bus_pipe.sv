module bus_pipe (
  input  logic         clk,
  input  logic [511:0] bus_in,
  output logic [511:0] bus_out
);

  logic [511:0] west_stage;

  always_ff @(posedge clk) begin
    west_stage <= bus_in;
    bus_out <= west_stage;
  end

endmodule
