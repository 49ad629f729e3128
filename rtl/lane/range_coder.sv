module range_coder (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              entry_valid,
  input  logic [4:0]        entry_bin,
  input  logic [18:0]       entry_tail,
  input  logic [4:0]        entry_tail_length,
  input  logic              entry_state,
  input  logic              entry_tile_last,
  input  logic [127:0]      cdf_row,
  output logic              advance,
  output logic              holds_entry,

  input  logic [1:0]        fifo_full,
  input  logic [1:0]        segment_ready,
  output logic [1:0]        segment_valid,
  output logic [1:0]        segment_prefix_valid,
  output logic [1:0][7:0]   segment_prefix,
  output logic [1:0][19:0]  segment_run_length,
  output logic [1:0]        segment_run_ones,
  output logic [1:0][1:0]   segment_suffix_count,
  output logic [1:0][23:0]  segment_suffix,
  output logic [1:0]        segment_tile_end
);

  localparam logic [1:0] PHASE_SYMBOL = 2'd0;
  localparam logic [1:0] PHASE_TAIL   = 2'd1;
  localparam logic [1:0] PHASE_FLUSH0 = 2'd2;
  localparam logic [1:0] PHASE_FLUSH1 = 2'd3;

  localparam logic [15:0] START_RANGE = 16'h8000;

  // coder input register
  logic        input_valid;
  logic        input_state;
  logic [1:0]  input_phase;
  logic [4:0]  input_bin_inverse;
  logic        input_bin_zero;
  logic [8:0]  input_low_share;
  logic [8:0]  input_high_share;
  logic [18:0] input_tail;
  logic [4:0]  input_tail_left;
  logic        input_tile_last;

  // per-state registers
  logic [15:0] range_value [2];
  logic [22:0] window      [2];
  logic [2:0]  waiting     [2];
  logic [1:0]  accepted_previous;
  logic [1:0]  can_accept;

  // byte queue between renormalization and carry resolution
  logic [1:0]  queue_room;

  // item selection
  logic item_state;
  logic item_flush;
  logic item_bypass;
  logic item_bit;
  logic item_last;
  logic accept;

  assign item_state  = input_phase[1] ? input_phase[0] : input_state;
  assign item_flush  = input_phase[1];
  assign item_bypass = (input_phase == PHASE_TAIL);
  assign item_bit    = input_tail[18];

  always_comb begin
    case (input_phase)
      PHASE_SYMBOL: item_last = !input_tile_last && (input_tail_left == 5'd0);
      PHASE_TAIL:   item_last = !input_tile_last && (input_tail_left == 5'd1);
      PHASE_FLUSH0: item_last = 1'b0;
      default:      item_last = 1'b1;
    endcase
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      can_accept[s] = !fifo_full[s] && queue_room[s];
    end
  end

  assign accept      = input_valid && !accepted_previous[item_state] && can_accept[item_state];
  assign advance     = !input_valid || (accept && item_last);
  assign holds_entry = input_valid;

  // bin select on the CDF macro output
  logic [8:0] row_low;
  logic [8:0] row_high;

  always_comb begin
    case (entry_bin[1:0])
      2'd0: begin
        row_low  = cdf_row[14:6];
        row_high = cdf_row[30:22];
      end
      2'd1: begin
        row_low  = cdf_row[46:38];
        row_high = cdf_row[62:54];
      end
      2'd2: begin
        row_low  = cdf_row[78:70];
        row_high = cdf_row[94:86];
      end
      default: begin
        row_low  = cdf_row[110:102];
        row_high = cdf_row[126:118];
      end
    endcase
  end

  // entry and item progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_phase <= PHASE_SYMBOL;
    end else if (advance) begin
      input_valid <= entry_valid;
      input_phase <= PHASE_SYMBOL;
    end else if (accept) begin
      case (input_phase)
        PHASE_SYMBOL: input_phase <= (input_tail_left != 5'd0) ? PHASE_TAIL : PHASE_FLUSH0;
        PHASE_TAIL:   input_phase <= (input_tail_left == 5'd1) ? PHASE_FLUSH0 : PHASE_TAIL;
        default:      input_phase <= PHASE_FLUSH1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      input_state       <= entry_state;
      input_bin_inverse <= ~entry_bin;
      input_bin_zero    <= (entry_bin == 5'd0);
      input_low_share   <= ~row_low;
      input_high_share  <= ~row_high;
      input_tail        <= entry_tail;
      input_tail_left   <= entry_tail_length;
      input_tile_last   <= entry_tile_last;
    end else if (accept && item_bypass) begin
      input_tail      <= {input_tail[17:0], 1'b0};
      input_tail_left <= input_tail_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_previous <= 2'b00;
    end else begin
      accepted_previous[0] <= accept && (item_state == 1'b0);
      accepted_previous[1] <= accept && (item_state == 1'b1);
    end
  end

  // first cycle of the update
  logic [15:0] range_now;
  logic [15:0] share_low;
  logic [15:0] share_high;
  logic [16:0] upper;
  logic [16:0] lower;
  logic [15:0] half;

  assign range_now    = range_value[item_state];
  assign share_low    = 16'(({9'd0, range_now[15:8]} * {8'd0, input_low_share}) >> 1);
  assign share_high   = 16'(({9'd0, range_now[15:8]} * {8'd0, input_high_share}) >> 1);
  assign half         = {1'b0, range_now[15:1]};

  // u - v and R - u with the minimum shares folded in, which leaves one adder after each product
  logic [15:0] interval_next;
  logic [15:0] increment;

  always_comb begin
    if (item_bypass) begin
      interval_next = item_bit ? half : range_now - half;
      increment     = item_bit ? range_now - half : 16'd0;
    end else if (input_bin_zero) begin
      interval_next = range_now - share_high - 16'd62;
      increment     = 16'd0;
    end else begin
      interval_next = share_low - share_high + 16'd2;
      increment     = range_now - share_low - {10'd0, input_bin_inverse, 1'b0} - 16'd2;
    end
  end

  // u and v themselves, for the interval checks
  always_comb begin
    if (item_bypass) begin
      upper = item_bit ? {1'b0, half} : {1'b0, range_now};
      lower = item_bit ? 17'd0 : {1'b0, half};
    end else begin
      lower = {1'b0, share_high} + {11'd0, input_bin_inverse, 1'b0};
      if (input_bin_zero) begin
        upper = {1'b0, range_now};
      end else begin
        upper = {1'b0, share_low} + {11'd0, input_bin_inverse, 1'b0} + 17'd2;
      end
    end
  end

  logic        step_valid;
  logic        step_state;
  logic        step_flush;
  logic [15:0] step_range;
  logic [15:0] step_increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step_state     <= item_state;
      step_flush     <= item_flush;
      step_range     <= interval_next;
      step_increment <= increment;
    end
  end

  // second cycle of the update
  logic [3:0]  shift;
  logic [22:0] window_now;
  logic [2:0]  waiting_now;
  logic [22:0] increment_aligned;
  logic [23:0] total;
  logic [4:0]  waiting_sum;
  logic [22:0] window_next;
  logic [15:0] range_next;

  always_comb begin
    shift = 4'd14;
    for (int i = 1; i < 16; i++) begin
      if (step_range[i]) begin
        shift = 4'(15 - i);
      end
    end
  end

  assign window_now        = window[step_state];
  assign waiting_now       = waiting[step_state];
  assign increment_aligned = {7'd0, step_increment} << (3'd7 - waiting_now);
  assign total             = {1'b0, window_now} + {1'b0, increment_aligned};
  assign waiting_sum       = {2'd0, waiting_now} + {1'b0, shift};
  assign range_next        = step_range << shift;

  always_comb begin
    case (waiting_sum[4:3])
      2'd0:    window_next = total[22:0];
      2'd1:    window_next = {total[14:0], 8'd0};
      default: window_next = {total[6:0], 16'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        range_value[s] <= START_RANGE;
        window[s]      <= 23'd0;
        waiting[s]     <= 3'd0;
      end
    end else if (step_valid) begin
      if (step_flush) begin
        range_value[step_state] <= START_RANGE;
        window[step_state]      <= 23'd0;
        waiting[step_state]     <= 3'd0;
      end else begin
        range_value[step_state] <= range_next;
        window[step_state]      <= window_next;
        waiting[step_state]     <= waiting_sum[2:0];
      end
    end
  end

  // formed bytes: flush, carry, byte count and up to three bytes
  logic [27:0] formed;

  always_comb begin
    if (step_flush) begin
      formed = {1'b1, 1'b0, (waiting_now != 3'd0) ? 2'd3 : 2'd2, window_now[22:0], 1'b0};
    end else begin
      formed = {1'b0, total[23], waiting_sum[4:3], total[22:7], 8'd0};
    end
  end

  // carry resolution per state
  for (genvar s = 0; s < 2; s++) begin : g_state
    logic [27:0] queue_head;
    logic [27:0] queue_tail;
    logic [1:0]  queue_count;
    logic        push;
    logic        pop;

    logic        cached;
    logic [7:0]  cache;
    logic [19:0] pending;

    logic        head_flush;
    logic        head_carry;
    logic [1:0]  head_count;
    logic [7:0]  head_byte [3];

    assign push = step_valid && (step_state == s);
    assign pop  = (queue_count != 2'd0) && segment_ready[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count <= 2'd0;
      end else begin
        queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (push && ((queue_count == 2'd0) || ((queue_count == 2'd1) && pop))) begin
        queue_head <= formed;
      end else if (pop) begin
        queue_head <= queue_tail;
      end
      if (push) begin
        queue_tail <= formed;
      end
    end

    assign queue_room[s] = (queue_count != 2'd2);
    assign head_flush    = queue_head[27];
    assign head_carry    = queue_head[26];
    assign head_count    = queue_head[25:24];
    assign head_byte[0]  = queue_head[23:16];
    assign head_byte[1]  = queue_head[15:8];
    assign head_byte[2]  = queue_head[7:0];

    logic        next_cached;
    logic [7:0]  next_cache;
    logic [19:0] next_pending;
    logic        out_prefix_valid;
    logic [7:0]  out_prefix;
    logic [19:0] out_run_length;
    logic        out_run_ones;
    logic [1:0]  out_suffix_count;
    logic [23:0] out_suffix;

    always_comb begin
      next_cached      = cached;
      next_cache       = cache;
      next_pending     = pending;
      out_prefix_valid = 1'b0;
      out_prefix       = 8'd0;
      out_run_length   = 20'd0;
      out_run_ones     = 1'b0;
      out_suffix_count = 2'd0;
      out_suffix       = 24'd0;

      if (head_flush) begin
        out_prefix_valid = cached;
        out_prefix       = cache;
        out_run_length   = pending;
        out_run_ones     = 1'b1;
        out_suffix_count = head_count;
        out_suffix       = {head_byte[0], head_byte[1], head_byte[2]};
        next_cached      = 1'b0;
        next_pending     = 20'd0;
      end else begin
        if (head_carry) begin
          out_prefix_valid = 1'b1;
          out_prefix       = cache + 8'd1;
          out_run_length   = pending;
          next_cached      = 1'b0;
          next_pending     = 20'd0;
        end
        for (int i = 0; i < 2; i++) begin
          if (head_count > 2'(i)) begin
            if (!next_cached) begin
              next_cached = 1'b1;
              next_cache  = head_byte[i];
            end else if (head_byte[i] == 8'hFF) begin
              next_pending = next_pending + 20'd1;
            end else if (!out_prefix_valid) begin
              out_prefix_valid = 1'b1;
              out_prefix       = next_cache;
              out_run_length   = next_pending;
              out_run_ones     = 1'b1;
              next_cache       = head_byte[i];
              next_pending     = 20'd0;
            end else begin
              // a second release in one item follows the first, so its run is empty
              out_suffix_count = 2'd1;
              out_suffix       = {next_cache, 16'd0};
              next_cache       = head_byte[i];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cached  <= 1'b0;
        pending <= 20'd0;
      end else if (pop) begin
        cached  <= next_cached;
        pending <= next_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        cache <= next_cache;
      end
    end

    assign segment_valid[s]        = pop && (out_prefix_valid || (out_suffix_count != 2'd0));
    assign segment_prefix_valid[s] = out_prefix_valid;
    assign segment_prefix[s]       = out_prefix;
    assign segment_run_length[s]   = out_run_length;
    assign segment_run_ones[s]     = out_run_ones;
    assign segment_suffix_count[s] = out_suffix_count;
    assign segment_suffix[s]       = out_suffix;
    assign segment_tile_end[s]     = head_flush;

    // a carry only reaches a state that holds a cached byte
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop && !head_flush && head_carry |-> cached);
  end

  // interval checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept && !item_flush |-> (upper <= {1'b0, range_now}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept && !item_flush |-> (upper >= lower + 17'd2));

endmodule
