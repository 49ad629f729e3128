module egress_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,

  input  logic         in_valid,
  output logic         in_ready,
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

  localparam int WORD_BITS = 157;

  logic                 out_valid;
  logic [WORD_BITS-1:0] out_word;
  logic                 spare_valid;
  logic [WORD_BITS-1:0] spare_word;
  logic                 out_free;

  assign out_free = !out_valid || egress_tready;
  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        out_word <= spare_word;
      end else if (in_valid) begin
        out_word <= {in_tuser, in_tid, in_last, in_keep, in_data};
      end
    end else if (in_valid) begin
      spare_word <= {in_tuser, in_tid, in_last, in_keep, in_data};
    end
  end

  // the pin closes the port at once, because the synchronized reset clears
  // the slice three cycles later
  assign egress_tvalid = out_valid & rst_pin_n;
  assign {egress_tuser, egress_tid, egress_tlast, egress_tkeep, egress_tdata} = out_word;

  // assertions
  no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> in_ready);
  held_while_stalled : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (out_valid && !egress_tready) |=> (out_valid && $stable(out_word)));

endmodule
