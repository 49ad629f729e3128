module ingress_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  input  logic         npu_valid,
  output logic         npu_ready,
  input  logic [127:0] npu_data,
  input  logic         npu_last,

  input  logic         ingress_open,

  input  logic [5:0]   credit_ok,
  input  logic         lanes_idle,
  input  logic         tables_valid,
  input  logic [5:0]   table_valid,
  input  logic [5:0]   load_fault,
  output logic [5:0]   issue_valid,
  output logic [1:0]   issue_kind,
  output logic [127:0] issue_data,

  output logic         ack_valid,
  output logic [21:0]  ack_entry,
  input  logic         ack_pop
);

  localparam logic [3:0] OPCODE_PARAMETERS = 4'd1;
  localparam logic [3:0] OPCODE_LOAD = 4'd2;
  localparam logic [3:0] OPCODE_GEOMETRY = 4'd3;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_INSIDE_TILE = 4'd5;
  localparam logic [3:0] STATUS_SHORT = 4'd6;
  localparam logic [3:0] STATUS_LONG = 4'd7;
  localparam logic [3:0] STATUS_TABLE = 4'd8;
  localparam logic [3:0] STATUS_NO_TABLE = 4'd9;
  localparam logic [3:0] STATUS_RESYNC = 4'd10;

  localparam logic [1:0] KIND_PARAMETER = 2'd0;
  localparam logic [1:0] KIND_CDF = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;

  typedef enum logic [2:0] {
    HEADER,
    PARAMETERS,
    LOAD_WORDS,
    PAD,
    DISCARD,
    DRAIN,
    ACKNOWLEDGE
  } parser_state_t;

  typedef enum logic [1:0] {
    DRAIN_LOAD_HEADER,
    DRAIN_LOAD_ACK,
    DRAIN_GEOMETRY
  } drain_action_t;

  typedef enum logic [1:0] {
    THEN_HEADER,
    THEN_ACKNOWLEDGE,
    THEN_LOAD_ACK
  } discard_then_t;

  // input register at the pins
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= npu_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= npu_data;
    beat_last <= npu_last;
  end

  // the pin closes the port at once, because the synchronized reset reaches
  // the ready register three cycles later
  assign npu_ready = ready_q & rst_pin_n;

  // header checks on every beat entering the FIFO
  logic [3:0]  beat_opcode;
  logic [5:0]  beat_mask;
  logic [15:0] beat_length;
  logic [4:0]  beat_first_scale;
  logic [15:0] beat_height;
  logic [13:0] load_end_row;
  logic        opcode_fault;
  logic        mask_fault;
  logic        length_fault;
  logic        height_fault;
  logic [2:0]  beat_fault;

  assign beat_opcode = beat_data[3:0];
  assign beat_mask = beat_data[9:4];
  assign beat_length = beat_data[47:32];
  assign beat_first_scale = beat_data[52:48];
  assign beat_height = beat_data[79:64];
  assign load_end_row = {1'b0, beat_length[15:3]} + {9'd0, beat_first_scale};

  always_comb begin
    opcode_fault = (beat_opcode != OPCODE_PARAMETERS) && (beat_opcode != OPCODE_LOAD) && (beat_opcode != OPCODE_GEOMETRY);

    if (beat_opcode == OPCODE_LOAD) begin
      mask_fault = beat_mask == 6'd0;
    end else begin
      mask_fault = beat_mask != 6'h3F;
    end

    case (beat_opcode)
      OPCODE_PARAMETERS: length_fault = (beat_length == 16'd0) || (beat_length[2:0] != 3'd0) || ((beat_length[15:3] % 13'd3) != 13'd0);
      OPCODE_LOAD: length_fault = (beat_length == 16'd0) || (beat_length[2:0] != 3'd0) || (load_end_row > 14'd32);
      default: length_fault = beat_length != 16'd0;
    endcase

    height_fault = (beat_opcode == OPCODE_GEOMETRY) && (beat_height[0] || (beat_height < 16'd2) || (beat_height > 16'd254));

    if (opcode_fault) begin
      beat_fault = 3'd1;
    end else if (mask_fault) begin
      beat_fault = 3'd2;
    end else if (length_fault) begin
      beat_fault = 3'd3;
    end else if (height_fault) begin
      beat_fault = 3'd4;
    end else begin
      beat_fault = 3'd0;
    end
  end

  // ingress FIFO
  logic [131:0] fifo_store [4];
  logic [1:0]   fifo_write_pointer;
  logic [1:0]   fifo_read_pointer;
  logic [2:0]   fifo_count;
  logic [2:0]   fifo_count_next;
  logic         pop;

  for (genvar i = 0; i < 4; i++) begin : fifo_entry
    logic         entry_clk;
    logic [131:0] beat;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && (fifo_write_pointer == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {beat_fault, beat_last, beat_data};
    end

    assign fifo_store[i] = beat;
  end

  // the pop decision arrives late, so it only selects between sums formed
  // from registers and the pins
  logic [2:0] fifo_held;
  logic [2:0] fifo_held_next;
  logic       ready_if_pop;
  logic       ready_if_kept;

  assign fifo_held = fifo_count + {2'd0, beat_valid};
  assign fifo_count_next = pop ? fifo_held - 3'd1 : fifo_held;
  assign fifo_held_next = fifo_held + {2'd0, npu_valid & ready_q};
  assign ready_if_pop = fifo_held_next <= 3'd4;
  assign ready_if_kept = fifo_held_next <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + {1'b0, beat_valid};
      fifo_read_pointer <= fifo_read_pointer + {1'b0, pop};
      fifo_count <= fifo_count_next;
      ready_q <= ingress_open && (pop ? ready_if_pop : ready_if_kept);
    end
  end

  // FIFO head
  logic         head_valid;
  logic [131:0] head;
  logic [127:0] head_data;
  logic         head_last;
  logic [2:0]   head_fault;
  logic [3:0]   head_opcode;

  assign head_valid = fifo_count != 3'd0;
  assign head = fifo_store[fifo_read_pointer];
  assign head_data = head[127:0];
  assign head_last = head[128];
  assign head_fault = head[131:129];
  assign head_opcode = head_data[3:0];

  // acknowledgement queue
  logic [21:0] ack_store [8];
  logic [2:0]  ack_write_pointer;
  logic [2:0]  ack_read_pointer;
  logic [3:0]  ack_count;
  logic        ack_room;
  logic        ack_push;
  logic [21:0] ack_push_entry;

  assign ack_room = !ack_count[3];
  assign ack_valid = ack_count != 4'd0;
  assign ack_entry = ack_store[ack_read_pointer];

  always_ff @(posedge clk) begin
    if (ack_push) begin
      ack_store[ack_write_pointer] <= ack_push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_write_pointer <= 3'd0;
      ack_read_pointer <= 3'd0;
      ack_count <= 4'd0;
    end else begin
      ack_write_pointer <= ack_write_pointer + {2'd0, ack_push};
      ack_read_pointer <= ack_read_pointer + {2'd0, ack_pop};
      if (ack_push && !ack_pop) begin
        ack_count <= ack_count + 4'd1;
      end else if (!ack_push && ack_pop) begin
        ack_count <= ack_count - 4'd1;
      end
    end
  end

  // parser state
  parser_state_t state;
  parser_state_t next_state;
  drain_action_t drain_action;
  drain_action_t next_drain_action;
  discard_then_t discard_then;
  discard_then_t next_discard_then;
  logic          resync;
  logic          short_packet;
  logic          long_packet;
  logic [15:0]   remaining;

  // packet fields kept from the header
  logic [3:0]    packet_opcode;
  logic [5:0]    packet_mask;
  logic [7:0]    packet_sequence;
  logic [4:0]    packet_first_scale;
  logic [7:0]    packet_height;

  // raster count
  logic [2:0]    beat_lane;
  logic [1:0]    beat_quarter;
  logic [4:0]    column;
  logic [7:0]    row;
  logic [7:0]    tile_last_row;
  logic          at_boundary;
  logic          tile_end_beat;
  logic [5:0]    lane_select;
  logic          lane_credit_ok;
  logic          mask_credit_ok;

  assign at_boundary = (beat_lane == 3'd0) && (beat_quarter == 2'd0) && (column == 5'd0) && (row == 8'd0);
  assign tile_end_beat = (beat_lane == 3'd5) && (beat_quarter == 2'd3) && (column == 5'd31) && (row == tile_last_row);
  assign lane_select = 6'd1 << beat_lane;
  assign lane_credit_ok = |(credit_ok & lane_select);
  assign mask_credit_ok = &(credit_ok | ~packet_mask);

  // configuration header as the lanes see it
  logic [127:0]  header_beat;

  always_comb begin
    header_beat = 128'd0;
    header_beat[3:0] = packet_opcode;
    header_beat[52:48] = packet_first_scale;
    header_beat[71:64] = packet_height;
  end

  // a configuration header can take effect in the cycle it is taken
  logic [7:0] geometry_height;

  assign geometry_height = (state == HEADER) ? head_data[71:64] : packet_height;

  logic [3:0] final_status;

  always_comb begin
    if (short_packet) begin
      final_status = STATUS_SHORT;
    end else if (long_packet) begin
      final_status = STATUS_LONG;
    end else if ((packet_opcode == OPCODE_LOAD) && |(load_fault & packet_mask)) begin
      final_status = STATUS_TABLE;
    end else begin
      final_status = STATUS_OK;
    end
  end

  // decisions
  logic       take_header;
  logic       reject;
  logic [3:0] reject_status;
  logic       reject_resync;
  logic       send_head;
  logic       send_header;
  logic       advance;
  logic       count_down;
  logic       set_short;
  logic       set_long;
  logic       apply_geometry;
  logic [3:0] ack_status;
  logic       ack_for_head;

  always_comb begin
    next_state = state;
    next_drain_action = drain_action;
    next_discard_then = discard_then;
    pop = 1'b0;
    take_header = 1'b0;
    reject = 1'b0;
    reject_status = STATUS_OK;
    reject_resync = 1'b0;
    issue_valid = 6'd0;
    issue_kind = KIND_PARAMETER;
    send_head = 1'b0;
    send_header = 1'b0;
    advance = 1'b0;
    count_down = 1'b0;
    set_short = 1'b0;
    set_long = 1'b0;
    apply_geometry = 1'b0;
    ack_push = 1'b0;
    ack_status = final_status;
    ack_for_head = 1'b0;

    case (state)
      HEADER: begin
        if (head_valid) begin
          if (head_fault != 3'd0) begin
            reject = 1'b1;
            reject_status = {1'b0, head_fault};
            reject_resync = head_opcode == OPCODE_PARAMETERS;
          end else if (head_opcode == OPCODE_PARAMETERS) begin
            if (resync) begin
              reject = 1'b1;
              reject_status = STATUS_RESYNC;
            end else if (!tables_valid) begin
              reject = 1'b1;
              reject_status = STATUS_NO_TABLE;
              reject_resync = 1'b1;
            end else begin
              pop = 1'b1;
              take_header = 1'b1;
              set_short = head_last;
              next_state = head_last ? PAD : PARAMETERS;
            end
          end else if (head_opcode == OPCODE_LOAD) begin
            if (!at_boundary) begin
              reject = 1'b1;
              reject_status = STATUS_INSIDE_TILE;
            end else begin
              pop = 1'b1;
              take_header = 1'b1;
              set_short = head_last;
              if (lanes_idle) begin
                issue_valid = head_data[9:4];
                issue_kind = KIND_HEADER;
                send_head = 1'b1;
                next_state = head_last ? PAD : LOAD_WORDS;
              end else begin
                next_state = DRAIN;
                next_drain_action = DRAIN_LOAD_HEADER;
              end
            end
          end else begin
            if (!resync && !at_boundary) begin
              reject = 1'b1;
              reject_status = STATUS_INSIDE_TILE;
            end else begin
              pop = 1'b1;
              take_header = 1'b1;
              set_long = !head_last;
              next_drain_action = DRAIN_GEOMETRY;
              if (!at_boundary) begin
                next_state = PAD;
              end else if (lanes_idle && ack_room) begin
                issue_valid = 6'h3F;
                issue_kind = KIND_HEADER;
                send_head = 1'b1;
                apply_geometry = 1'b1;
                ack_push = 1'b1;
                ack_status = head_last ? STATUS_OK : STATUS_LONG;
                ack_for_head = 1'b1;
                next_state = head_last ? HEADER : DISCARD;
                next_discard_then = THEN_HEADER;
              end else begin
                next_state = DRAIN;
              end
            end
          end

          if (reject && ack_room) begin
            pop = 1'b1;
            ack_push = 1'b1;
            ack_status = reject_status;
            ack_for_head = 1'b1;
            next_state = head_last ? HEADER : DISCARD;
            next_discard_then = THEN_HEADER;
          end
        end
      end

      PARAMETERS: begin
        if (head_valid && lane_credit_ok) begin
          pop = 1'b1;
          issue_valid = lane_select;
          send_head = 1'b1;
          advance = 1'b1;
          count_down = 1'b1;
          if (remaining == 16'd1) begin
            set_long = !head_last;
            next_state = head_last ? HEADER : DISCARD;
            next_discard_then = THEN_ACKNOWLEDGE;
          end else if (head_last) begin
            set_short = 1'b1;
            next_state = PAD;
          end
        end
      end

      LOAD_WORDS: begin
        if (head_valid && mask_credit_ok) begin
          pop = 1'b1;
          issue_valid = packet_mask;
          issue_kind = KIND_CDF;
          send_head = 1'b1;
          count_down = 1'b1;
          if (remaining == 16'd1) begin
            set_long = !head_last;
            next_state = head_last ? DRAIN : DISCARD;
            next_drain_action = DRAIN_LOAD_ACK;
            next_discard_then = THEN_LOAD_ACK;
          end else if (head_last) begin
            set_short = 1'b1;
            next_state = PAD;
          end
        end
      end

      PAD: begin
        if (packet_opcode == OPCODE_LOAD) begin
          if (mask_credit_ok) begin
            issue_valid = packet_mask;
            issue_kind = KIND_CDF;
            count_down = 1'b1;
            if (remaining == 16'd1) begin
              next_state = DRAIN;
              next_drain_action = DRAIN_LOAD_ACK;
            end
          end
        end else if (packet_opcode == OPCODE_GEOMETRY) begin
          if (lane_credit_ok) begin
            issue_valid = lane_select;
            advance = 1'b1;
            if (tile_end_beat) begin
              next_state = DRAIN;
            end
          end
        end else if (lane_credit_ok) begin
          issue_valid = lane_select;
          advance = 1'b1;
          count_down = 1'b1;
          if (remaining == 16'd1) begin
            ack_push = ack_room;
            next_state = ack_room ? HEADER : ACKNOWLEDGE;
          end
        end
      end

      DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            case (discard_then)
              THEN_ACKNOWLEDGE: begin
                ack_push = ack_room;
                next_state = ack_room ? HEADER : ACKNOWLEDGE;
              end
              THEN_LOAD_ACK: begin
                next_state = DRAIN;
                next_drain_action = DRAIN_LOAD_ACK;
              end
              default: begin
                next_state = HEADER;
              end
            endcase
          end
        end
      end

      DRAIN: begin
        if (lanes_idle) begin
          case (drain_action)
            DRAIN_LOAD_HEADER: begin
              issue_valid = packet_mask;
              issue_kind = KIND_HEADER;
              send_header = 1'b1;
              next_state = short_packet ? PAD : LOAD_WORDS;
            end
            DRAIN_GEOMETRY: begin
              if (ack_room) begin
                issue_valid = 6'h3F;
                issue_kind = KIND_HEADER;
                send_header = 1'b1;
                apply_geometry = 1'b1;
                ack_push = 1'b1;
                next_state = long_packet ? DISCARD : HEADER;
                next_discard_then = THEN_HEADER;
              end
            end
            default: begin
              if (ack_room) begin
                ack_push = 1'b1;
                next_state = HEADER;
              end
            end
          endcase
        end
      end

      ACKNOWLEDGE: begin
        if (ack_room) begin
          ack_push = 1'b1;
          next_state = HEADER;
        end
      end

      default: begin
        next_state = HEADER;
      end
    endcase
  end

  // the table bits are taken from the dispatch register, a cycle behind the lanes,
  // because a load is acknowledged only after a drain that outlasts that cycle
  always_comb begin
    if (ack_for_head) begin
      ack_push_entry = {table_valid, head_opcode, ack_status, head_data[23:16]};
    end else begin
      ack_push_entry = {table_valid, packet_opcode, ack_status, packet_sequence};
    end
  end

  assign issue_data = ({128{send_head}} & head_data) | ({128{send_header}} & header_beat);

  // state registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      drain_action <= DRAIN_LOAD_HEADER;
      discard_then <= THEN_HEADER;
      resync <= 1'b0;
      short_packet <= 1'b0;
      long_packet <= 1'b0;
      tile_last_row <= 8'd1;
    end else begin
      state <= next_state;
      drain_action <= next_drain_action;
      discard_then <= next_discard_then;

      if (reject && ack_push && reject_resync) begin
        resync <= 1'b1;
      end else if (apply_geometry) begin
        resync <= 1'b0;
      end

      if (take_header) begin
        short_packet <= set_short;
        long_packet <= set_long;
      end else begin
        short_packet <= short_packet | set_short;
        long_packet <= long_packet | set_long;
      end

      if (apply_geometry) begin
        tile_last_row <= geometry_height - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      packet_opcode <= head_opcode;
      packet_mask <= head_data[9:4];
      packet_sequence <= head_data[23:16];
      packet_first_scale <= head_data[52:48];
      packet_height <= head_data[71:64];
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      remaining <= head_data[47:32];
    end else if (count_down) begin
      remaining <= remaining - 16'd1;
    end
  end

  // raster position of parameter data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lane <= 3'd0;
      beat_quarter <= 2'd0;
      column <= 5'd0;
      row <= 8'd0;
    end else if (advance) begin
      beat_quarter <= beat_quarter + 2'd1;
      if (beat_quarter == 2'd3) begin
        if (beat_lane == 3'd5) begin
          beat_lane <= 3'd0;
          column <= column + 5'd1;
          if (column == 5'd31) begin
            if (row == tile_last_row) begin
              row <= 8'd0;
            end else begin
              row <= row + 8'd1;
            end
          end
        end else begin
          beat_lane <= beat_lane + 3'd1;
        end
      end
    end
  end

  // assertions
  fifo_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) beat_valid |-> (fifo_count != 3'd4) || pop);
  ack_room_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ack_push |-> ack_room || ack_pop);
  ack_pop_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ack_pop |-> ack_valid);
  issue_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ((issue_valid & ~credit_ok) == 6'd0));

endmodule
