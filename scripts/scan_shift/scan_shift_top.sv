module scan_shift_top;

  localparam int Chains = 136;

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic [Chains-1:0] next_in;
  int cycles;
  int seed;

  // both clocks run the shift at 100 MHz in phase, as the tester drives them
  entropy_encoder dut (
    .core_clk(clock),
    .fabric_clk(clock),
    .core_rst_n(1'b1),
    .fabric_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .npu_valid(1'b0),
    .npu_data(128'b0),
    .npu_last(1'b0),
    .egress_tready(1'b0),
    .bus_in(512'b0)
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
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
