module egress_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,

  input  logic         in_valid,
  output logic         in_ready,
  output logic         drained,
  input  logic         finish,
  output logic         first_waiting,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic [3:0]   in_tid,
  input  logic [7:0]   in_tuser,

  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic [127:0] egress_tdata,
  output logic [15:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic [3:0]   egress_tid,
  output logic [7:0]   egress_tuser
);

  // the sideband fields are reset, so that no AXI4-Stream control output is
  // unknown after a reset, while the data stays without one
  localparam int SIDE_BITS = 29;

  logic                 out_valid;
  logic [SIDE_BITS-1:0] out_side;
  logic [127:0]         out_data;
  logic                 spare_valid;
  logic [SIDE_BITS-1:0] spare_side;
  logic [127:0]         spare_data;
  logic [SIDE_BITS-1:0] in_side;
  logic                 out_free;
  logic                 drop;

  assign in_side = {in_tuser, in_tid, in_last, in_keep};
  assign out_free = !out_valid || egress_tready;
  assign in_ready = !spare_valid;
  assign drained = !out_valid && !spare_valid;

  // the spare word begins a packet when the word on egress ends one. While the
  // fabric side finishes a reset exchange that packet has not started, so its
  // word is dropped rather than presented.
  assign first_waiting = spare_valid && out_side[16];
  assign drop = finish && first_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (drop) begin
      out_valid <= out_valid && !egress_tready;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_side <= '0;
    end else if (out_free && !drop) begin
      if (spare_valid) begin
        out_side <= spare_side;
      end else if (in_valid) begin
        out_side <= in_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && !drop) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end else if (in_valid) begin
      spare_side <= in_side;
      spare_data <= in_data;
    end
  end

  // the pin closes the port at once, because the synchronized reset clears
  // the slice three cycles later
  assign egress_tvalid = out_valid & rst_pin_n;
  assign {egress_tuser, egress_tid, egress_tlast, egress_tkeep} = out_side;
  assign egress_tdata = out_data;

  // assertions
  no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> in_ready);
  no_word_with_drop : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) drop |-> !in_valid);
  held_while_stalled : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (out_valid && !egress_tready) |=> (out_valid && $stable(out_side) && $stable(out_data)));

endmodule
