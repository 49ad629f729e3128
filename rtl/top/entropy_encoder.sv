module entropy_encoder (
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,
  input  logic           scan_en,
  input  logic [135:0]   scan_in,
  output logic [135:0]   scan_out,

  input  logic           npu_valid,
  output logic           npu_ready,
  input  logic [127:0]   npu_data,
  input  logic           npu_last,

  output logic           egress_tvalid,
  input  logic           egress_tready,
  output logic [127:0]   egress_tdata,
  output logic [15:0]    egress_tkeep,
  output logic           egress_tlast,
  output logic [3:0]     egress_tid,
  output logic [7:0]     egress_tuser,

  input  logic [511:0]   bus_in,
  output logic [511:0]   bus_out
);

  // resets
  logic       core_reset_n;
  logic       fabric_reset_n;
  logic       lane_reset_stage_n;
  logic [5:0] lane_reset_n;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_pin_n(fabric_rst_n),
    .rst_n(fabric_reset_n)
  );

  // two register stages from the synchronizer to the lane pins
  always_ff @(posedge core_clk) begin
    lane_reset_stage_n <= core_reset_n;
    lane_reset_n <= {6{lane_reset_stage_n}};
  end

  // ingress and dispatch
  logic [5:0]        credit_ok;
  logic              lanes_idle;
  logic              tables_valid;
  logic [5:0]        table_valid;
  logic [5:0]        load_fault;
  logic [5:0]        issue_valid;
  logic [1:0]        issue_kind;
  logic [127:0]      issue_data;
  logic              ack_valid;
  logic [21:0]       ack_entry;
  logic              ack_pop;
  logic              ingress_open;

  ingress_parser u_ingress_parser (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .rst_pin_n(core_rst_n),
    .scan_en(scan_en),
    .npu_valid(npu_valid),
    .npu_ready(npu_ready),
    .npu_data(npu_data),
    .npu_last(npu_last),
    .ingress_open(ingress_open),
    .credit_ok(credit_ok),
    .lanes_idle(lanes_idle),
    .tables_valid(tables_valid),
    .table_valid(table_valid),
    .load_fault(load_fault),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_data(issue_data),
    .ack_valid(ack_valid),
    .ack_entry(ack_entry),
    .ack_pop(ack_pop)
  );

  logic [5:0]        lane_in_valid;
  logic [5:0][1:0]   lane_in_kind;
  logic [5:0][127:0] lane_in_data;
  logic [5:0]        lane_credit;
  logic [5:0]        lane_busy;
  logic [5:0]        lane_table_valid;
  logic [5:0]        lane_load_fault;

  lane_dispatch u_lane_dispatch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_data(issue_data),
    .credit_ok(credit_ok),
    .lanes_idle(lanes_idle),
    .tables_valid(tables_valid),
    .table_valid(table_valid),
    .load_fault(load_fault),
    .lane_in_valid(lane_in_valid),
    .lane_in_kind(lane_in_kind),
    .lane_in_data(lane_in_data),
    .lane_credit(lane_credit),
    .lane_busy(lane_busy),
    .lane_table_valid(lane_table_valid),
    .lane_load_fault(lane_load_fault)
  );

  // lanes
  logic [5:0][2:0]   lane_avail0;
  logic [5:0][2:0]   lane_avail1;
  logic [5:0]        lane_pull_valid;
  logic [5:0]        lane_pull_stream;
  logic [5:0]        lane_word_valid;
  logic [5:0][127:0] lane_word_data;
  logic [5:0][3:0]   lane_word_count;
  logic [5:0]        lane_word_start;
  logic [5:0]        lane_word_end;
  logic [5:0][5:0]   lane_word_tile;
  logic [5:0]        lane_word_stream;

  encoder_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:0]),
    .scan_out(scan_out[19:0]),
    .in_valid(lane_in_valid[0]),
    .in_kind(lane_in_kind[0]),
    .in_data(lane_in_data[0]),
    .in_credit(lane_credit[0]),
    .busy(lane_busy[0]),
    .table_valid(lane_table_valid[0]),
    .load_fault(lane_load_fault[0]),
    .avail0(lane_avail0[0]),
    .avail1(lane_avail1[0]),
    .pull_valid(lane_pull_valid[0]),
    .pull_stream(lane_pull_stream[0]),
    .word_valid(lane_word_valid[0]),
    .word_data(lane_word_data[0]),
    .word_count(lane_word_count[0]),
    .word_start(lane_word_start[0]),
    .word_end(lane_word_end[0]),
    .word_tile(lane_word_tile[0]),
    .word_stream(lane_word_stream[0])
  );

  encoder_lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:20]),
    .scan_out(scan_out[39:20]),
    .in_valid(lane_in_valid[1]),
    .in_kind(lane_in_kind[1]),
    .in_data(lane_in_data[1]),
    .in_credit(lane_credit[1]),
    .busy(lane_busy[1]),
    .table_valid(lane_table_valid[1]),
    .load_fault(lane_load_fault[1]),
    .avail0(lane_avail0[1]),
    .avail1(lane_avail1[1]),
    .pull_valid(lane_pull_valid[1]),
    .pull_stream(lane_pull_stream[1]),
    .word_valid(lane_word_valid[1]),
    .word_data(lane_word_data[1]),
    .word_count(lane_word_count[1]),
    .word_start(lane_word_start[1]),
    .word_end(lane_word_end[1]),
    .word_tile(lane_word_tile[1]),
    .word_stream(lane_word_stream[1])
  );

  encoder_lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[59:40]),
    .scan_out(scan_out[59:40]),
    .in_valid(lane_in_valid[2]),
    .in_kind(lane_in_kind[2]),
    .in_data(lane_in_data[2]),
    .in_credit(lane_credit[2]),
    .busy(lane_busy[2]),
    .table_valid(lane_table_valid[2]),
    .load_fault(lane_load_fault[2]),
    .avail0(lane_avail0[2]),
    .avail1(lane_avail1[2]),
    .pull_valid(lane_pull_valid[2]),
    .pull_stream(lane_pull_stream[2]),
    .word_valid(lane_word_valid[2]),
    .word_data(lane_word_data[2]),
    .word_count(lane_word_count[2]),
    .word_start(lane_word_start[2]),
    .word_end(lane_word_end[2]),
    .word_tile(lane_word_tile[2]),
    .word_stream(lane_word_stream[2])
  );

  encoder_lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[79:60]),
    .scan_out(scan_out[79:60]),
    .in_valid(lane_in_valid[3]),
    .in_kind(lane_in_kind[3]),
    .in_data(lane_in_data[3]),
    .in_credit(lane_credit[3]),
    .busy(lane_busy[3]),
    .table_valid(lane_table_valid[3]),
    .load_fault(lane_load_fault[3]),
    .avail0(lane_avail0[3]),
    .avail1(lane_avail1[3]),
    .pull_valid(lane_pull_valid[3]),
    .pull_stream(lane_pull_stream[3]),
    .word_valid(lane_word_valid[3]),
    .word_data(lane_word_data[3]),
    .word_count(lane_word_count[3]),
    .word_start(lane_word_start[3]),
    .word_end(lane_word_end[3]),
    .word_tile(lane_word_tile[3]),
    .word_stream(lane_word_stream[3])
  );

  encoder_lane u_lane4 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[99:80]),
    .scan_out(scan_out[99:80]),
    .in_valid(lane_in_valid[4]),
    .in_kind(lane_in_kind[4]),
    .in_data(lane_in_data[4]),
    .in_credit(lane_credit[4]),
    .busy(lane_busy[4]),
    .table_valid(lane_table_valid[4]),
    .load_fault(lane_load_fault[4]),
    .avail0(lane_avail0[4]),
    .avail1(lane_avail1[4]),
    .pull_valid(lane_pull_valid[4]),
    .pull_stream(lane_pull_stream[4]),
    .word_valid(lane_word_valid[4]),
    .word_data(lane_word_data[4]),
    .word_count(lane_word_count[4]),
    .word_start(lane_word_start[4]),
    .word_end(lane_word_end[4]),
    .word_tile(lane_word_tile[4]),
    .word_stream(lane_word_stream[4])
  );

  encoder_lane u_lane5 (
    .core_clk(core_clk),
    .rst_n(lane_reset_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[119:100]),
    .scan_out(scan_out[119:100]),
    .in_valid(lane_in_valid[5]),
    .in_kind(lane_in_kind[5]),
    .in_data(lane_in_data[5]),
    .in_credit(lane_credit[5]),
    .busy(lane_busy[5]),
    .table_valid(lane_table_valid[5]),
    .load_fault(lane_load_fault[5]),
    .avail0(lane_avail0[5]),
    .avail1(lane_avail1[5]),
    .pull_valid(lane_pull_valid[5]),
    .pull_stream(lane_pull_stream[5]),
    .word_valid(lane_word_valid[5]),
    .word_data(lane_word_data[5]),
    .word_count(lane_word_count[5]),
    .word_start(lane_word_start[5]),
    .word_end(lane_word_end[5]),
    .word_tile(lane_word_tile[5]),
    .word_stream(lane_word_stream[5])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[135:120] = 16'd0;

  // merger and egress
  logic              grant_enable;
  logic [4:0]        room;
  logic              reserve;
  logic [2:0]        reserve_words;
  logic              write_valid;
  logic [127:0]      write_data;
  logic [3:0]        write_count;
  logic [3:0]        write_tid;
  logic [7:0]        write_tuser;
  logic              write_last;
  logic              merger_busy;

  merger u_merger (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_avail0(lane_avail0),
    .lane_avail1(lane_avail1),
    .lane_pull_valid(lane_pull_valid),
    .lane_pull_stream(lane_pull_stream),
    .lane_word_valid(lane_word_valid),
    .lane_word_data(lane_word_data),
    .lane_word_count(lane_word_count),
    .lane_word_start(lane_word_start),
    .lane_word_end(lane_word_end),
    .lane_word_tile(lane_word_tile),
    .lane_word_stream(lane_word_stream),
    .ack_valid(ack_valid),
    .ack_entry(ack_entry),
    .ack_pop(ack_pop),
    .grant_enable(grant_enable),
    .room(room),
    .reserve(reserve),
    .reserve_words(reserve_words),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_count(write_count),
    .write_tid(write_tid),
    .write_tuser(write_tuser),
    .write_last(write_last),
    .busy(merger_busy)
  );

  logic              read_valid;
  logic              read_ready;
  logic              read_drained;
  logic              read_finish;
  logic              read_first_waiting;
  logic [127:0]      read_data;
  logic [15:0]       read_keep;
  logic              read_last;
  logic [3:0]        read_tid;
  logic [7:0]        read_tuser;

  egress_fifo u_egress_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .grant_enable(grant_enable),
    .room(room),
    .reserve(reserve),
    .reserve_words(reserve_words),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_count(write_count),
    .write_tid(write_tid),
    .write_tuser(write_tuser),
    .write_last(write_last),
    .merger_busy(merger_busy),
    .ingress_open(ingress_open),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_drained(read_drained),
    .read_finish(read_finish),
    .read_first_waiting(read_first_waiting),
    .read_data(read_data),
    .read_keep(read_keep),
    .read_last(read_last),
    .read_tid(read_tid),
    .read_tuser(read_tuser)
  );

  egress_slice u_egress_slice (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .rst_pin_n(fabric_rst_n),
    .in_valid(read_valid),
    .in_ready(read_ready),
    .drained(read_drained),
    .finish(read_finish),
    .first_waiting(read_first_waiting),
    .in_data(read_data),
    .in_keep(read_keep),
    .in_last(read_last),
    .in_tid(read_tid),
    .in_tuser(read_tuser),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tid(egress_tid),
    .egress_tuser(egress_tuser)
  );

  // pass-through bus
  bus_pipe u_bus_pipe (
    .clk(fabric_clk),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // no transfer while a reset pin is low
  npu_closed_in_reset : assert property (@(posedge core_clk) !core_rst_n |-> !(npu_valid && npu_ready));
  egress_closed_in_reset : assert property (@(posedge fabric_clk) !fabric_rst_n |-> !(egress_tvalid && egress_tready));

endmodule
