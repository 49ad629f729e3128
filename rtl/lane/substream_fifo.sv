module substream_fifo #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [3:0]   push_count,
  input  logic         push_end,
  output logic         full,

  input  logic         pop,
  output logic [127:0] head_data,
  output logic [3:0]   head_count,
  output logic         head_end,
  output logic         head_start,
  output logic [5:0]   head_tile,
  output logic [2:0]   packet_words
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  logic [127:0] entry_data  [DEPTH];
  logic [3:0]   entry_count [DEPTH];
  logic         entry_end   [DEPTH];

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [127:0] stored_data;
    logic [3:0]   stored_count;
    logic         stored_end;

    always_ff @(posedge gated_clk) begin
      stored_data  <= push_data;
      stored_count <= push_count;
      stored_end   <= push_end;
    end

    assign entry_data[i]  = stored_data;
    assign entry_count[i] = stored_count;
    assign entry_end[i]   = stored_end;
  end

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer <= following(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign full       = (count == COUNT_BITS'(DEPTH));
  assign head_data  = entry_data[read_pointer];
  assign head_count = entry_count[read_pointer];
  assign head_end   = entry_end[read_pointer];

  // tile flags follow from the words already popped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_start <= 1'b1;
      head_tile  <= 6'd0;
    end else if (pop) begin
      head_start <= head_end;
      if (head_end) begin
        head_tile <= head_tile + 6'd1;
      end
    end
  end

  // words up to four, ending at a tile end
  logic [POINTER_BITS-1:0] look_pointer [4];

  always_comb begin
    look_pointer[0] = read_pointer;
    for (int i = 1; i < 4; i++) begin
      look_pointer[i] = following(look_pointer[i-1]);
    end
  end

  always_comb begin
    logic stop;
    stop         = 1'b0;
    packet_words = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (!stop && (count > COUNT_BITS'(i))) begin
        packet_words = 3'(i + 1);
        stop         = entry_end[look_pointer[i]];
      end else begin
        stop = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && (count == '0)));

endmodule
