module lane_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [5:0]       issue_valid,
  input  logic [1:0]       issue_kind,
  input  logic [127:0]     issue_data,
  output logic [5:0]       credit_ok,
  output logic             lanes_idle,
  output logic             tables_valid,
  output logic [5:0]       table_valid,
  output logic [5:0]       load_fault,

  output logic [5:0]       lane_in_valid,
  output logic [5:0][1:0]  lane_in_kind,
  output logic [5:0][127:0] lane_in_data,
  input  logic [5:0]       lane_credit,
  input  logic [5:0]       lane_busy,
  input  logic [5:0]       lane_table_valid,
  input  logic [5:0]       lane_load_fault
);

  // parser output register in the west strip
  logic [5:0]   head_valid;
  logic [1:0]   head_kind;
  logic [127:0] head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 6'd0;
    end else begin
      head_valid <= issue_valid;
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(issue_valid != 6'd0),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_kind <= issue_kind;
    head_data <= issue_data;
  end

  // spine register per lane column, feeding lanes c and c+3
  logic [5:0]        spine_valid;
  logic [2:0][1:0]   column_kind;
  logic [2:0][127:0] column_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 6'd0;
    end else begin
      spine_valid <= head_valid;
    end
  end

  logic [2:0]        column_clk;

  for (genvar c = 0; c < 3; c++) begin : gen_column
    clock_gate u_gate (
      .clk(clk),
      .enable(head_valid[c] || head_valid[c + 3]),
      .scan_en(scan_en),
      .gated_clk(column_clk[c])
    );

    always_ff @(posedge column_clk[c]) begin
      column_kind[c] <= head_kind;
      column_data[c] <= head_data;
    end
  end

  for (genvar n = 0; n < 6; n++) begin : gen_lane
    assign lane_in_kind[n] = column_kind[n % 3];
    assign lane_in_data[n] = column_data[n % 3];
  end

  assign lane_in_valid = spine_valid;

  // credit return through the spine register
  logic [5:0]      credit_return;
  logic [5:0][2:0] credit_count;
  logic [5:0]      credit_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 6'd0;
    end else begin
      credit_return <= lane_credit;
    end
  end

  for (genvar n = 0; n < 6; n++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[n] <= 3'd4;
      end else if (issue_valid[n] && !credit_return[n]) begin
        credit_count[n] <= credit_count[n] - 3'd1;
      end else if (!issue_valid[n] && credit_return[n]) begin
        credit_count[n] <= credit_count[n] + 3'd1;
      end
    end

    assign credit_ok[n] = credit_count[n] != 3'd0;
    assign credit_full[n] = credit_count[n] == 3'd4;
  end

  // lane status, registered once
  logic [5:0] busy_q;
  logic [5:0] table_valid_q;
  logic [5:0] load_fault_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 6'd0;
      table_valid_q <= 6'd0;
      load_fault_q <= 6'd0;
    end else begin
      busy_q <= lane_busy;
      table_valid_q <= lane_table_valid;
      load_fault_q <= lane_load_fault;
    end
  end

  assign lanes_idle = (&credit_full) && (busy_q == 6'd0);
  assign tables_valid = &table_valid_q;
  assign table_valid = table_valid_q;
  assign load_fault = load_fault_q;

  // assertions
  for (genvar n = 0; n < 6; n++) begin : gen_check
    credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count[n] <= 3'd4);
    credit_spent : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_valid[n] |-> credit_count[n] != 3'd0);
  end

endmodule
