module lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  output logic         in_credit,

  output logic [127:0] head_data,
  output logic         beat_valid,
  input  logic         beat_done,
  output logic         cdf_valid,
  input  logic         cdf_done,
  output logic         load_start,
  output logic [4:0]   first_scale,
  output logic         height_load,
  output logic [6:0]   height_pairs,
  output logic         holds_beats
);

  localparam logic [1:0] KIND_PARAMETER = 2'd0;
  localparam logic [1:0] KIND_CDF       = 2'd1;
  localparam logic [1:0] KIND_CONFIG    = 2'd2;

  localparam logic [3:0] OPCODE_CDF_LOAD = 4'd2;
  localparam logic [3:0] OPCODE_GEOMETRY = 4'd3;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  logic [127:0] entry_data [4];
  logic [1:0]   entry_kind [4];

  // landing entries, one gated clock each
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [127:0] stored_data;
    logic [1:0]   stored_kind;

    always_ff @(posedge gated_clk) begin
      stored_data <= in_data;
      stored_kind <= in_kind;
    end

    assign entry_data[i] = stored_data;
    assign entry_kind[i] = stored_kind;
  end

  // head decode
  logic       head_valid;
  logic [1:0] head_kind;
  logic       free;

  assign head_valid = (count != 3'd0);
  assign head_kind  = entry_kind[read_pointer];
  assign head_data  = entry_data[read_pointer];

  assign beat_valid   = head_valid && (head_kind == KIND_PARAMETER);
  assign cdf_valid    = head_valid && (head_kind == KIND_CDF);
  assign load_start   = head_valid && (head_kind == KIND_CONFIG) && (head_data[3:0] == OPCODE_CDF_LOAD);
  assign height_load  = head_valid && (head_kind == KIND_CONFIG) && (head_data[3:0] == OPCODE_GEOMETRY);
  assign first_scale  = head_data[52:48];
  assign height_pairs = head_data[71:65];

  always_comb begin
    case (head_kind)
      KIND_PARAMETER: free = head_valid && beat_done;
      KIND_CDF:       free = head_valid && cdf_done;
      default:        free = head_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      in_credit     <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (free) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count     <= count + 3'(in_valid) - 3'(free);
      in_credit <= free;
    end
  end

  assign holds_beats = head_valid;

  // the top sends a beat only against a credit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid && (count == 3'd4)));

endmodule
