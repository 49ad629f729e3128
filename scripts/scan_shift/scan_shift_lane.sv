module scan_shift_lane;

  localparam int Chains = 20;

  logic core_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] next_in;
  int cycles;
  int seed;

  encoder_lane dut (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_kind(2'b0),
    .in_data(128'b0),
    .pull_valid(1'b0),
    .pull_stream(1'b0)
  );

  // each line holds the outputs after the last rising edge and the inputs for the next one
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 700;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++)
        next_in[chain] = $urandom_range(1);
      $display("shift %0d %b %b", cycle, scan_out, next_in);
      scan_in = next_in;
      #5 core_clk = 1'b1;
      #5 core_clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
