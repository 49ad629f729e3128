module egress_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  output logic         grant_enable,
  output logic [4:0]   room,
  input  logic         reserve,
  input  logic [2:0]   reserve_words,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [3:0]   write_count,
  input  logic [3:0]   write_tid,
  input  logic [7:0]   write_tuser,
  input  logic         write_last,
  input  logic         merger_busy,
  output logic         ingress_open,

  output logic         read_valid,
  input  logic         read_ready,
  input  logic         read_drained,
  output logic         read_finish,
  input  logic         read_first_waiting,
  output logic [127:0] read_data,
  output logic [15:0]  read_keep,
  output logic         read_last,
  output logic [3:0]   read_tid,
  output logic [7:0]   read_tuser
);

  localparam int ENTRY_BITS = 145;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // storage, written on core_clk through one clock gate per entry and never cleared
  logic [ENTRY_BITS-1:0] entries [16];
  logic [ENTRY_BITS-1:0] write_word;
  logic [4:0]            write_pointer;

  assign write_word = {write_last, write_tuser, write_tid, write_count, write_data};

  for (genvar i = 0; i < 16; i++) begin : storage
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] word;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(write_valid && (write_pointer[3:0] == 4'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign entries[i] = word;
  end

  // crossing signals
  logic [4:0] commit_gray;
  logic [4:0] read_gray;
  logic       request;
  logic       acknowledge;
  logic [4:0] read_gray_seen;
  logic [4:0] commit_gray_seen;
  logic       request_seen;
  logic       acknowledge_seen;

  for (genvar i = 0; i < 5; i++) begin : gen_pointer_sync
    sync_cell u_read_sync (
      .clk(core_clk),
      .d(read_gray[i]),
      .q(read_gray_seen[i])
    );

    sync_cell u_commit_sync (
      .clk(fabric_clk),
      .d(commit_gray[i]),
      .q(commit_gray_seen[i])
    );
  end

  sync_cell u_request_sync (
    .clk(fabric_clk),
    .d(request),
    .q(request_seen)
  );

  sync_cell u_acknowledge_sync (
    .clk(core_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // core side
  typedef enum logic [1:0] {
    CORE_RUN,
    CORE_STOP,
    CORE_REQUEST,
    CORE_RELEASE
  } core_state_t;

  // the request is held for at least four core cycles, so that the fabric side
  // sees it even when its acknowledge was already high. If the acknowledge has
  // not fallen 32 cycles after the release, a fabric reset cut the exchange
  // short and the request is raised again.
  localparam logic [4:0] REQUEST_HOLD = 5'd3;
  localparam logic [4:0] RELEASE_WAIT = 5'd31;

  core_state_t core_state;
  core_state_t core_state_next;
  logic [4:0]  exchange_timer;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  reserve_pointer;
  logic [4:0]  commit_count;
  logic [4:0]  commit_count_next;
  logic [4:0]  used;
  logic        core_clear;

  assign read_pointer_seen = from_gray(read_gray_seen);
  assign used = reserve_pointer - read_pointer_seen;
  assign room = 5'd16 - used;
  assign grant_enable = core_state == CORE_RUN;
  assign core_clear = (core_state == CORE_REQUEST) && acknowledge_seen && (read_pointer_seen == 5'd0) && (exchange_timer >= REQUEST_HOLD);

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if (acknowledge_seen) begin
          core_state_next = CORE_STOP;
        end
      end
      CORE_STOP: begin
        if (!merger_busy) begin
          core_state_next = CORE_REQUEST;
        end
      end
      CORE_REQUEST: begin
        if (core_clear) begin
          core_state_next = CORE_RELEASE;
        end
      end
      default: begin
        if (!acknowledge_seen) begin
          core_state_next = CORE_RUN;
        end else if (exchange_timer == RELEASE_WAIT) begin
          core_state_next = CORE_REQUEST;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_REQUEST;
      request <= 1'b1;
      exchange_timer <= 5'd0;
      ingress_open <= 1'b0;
    end else begin
      core_state <= core_state_next;
      request <= core_state_next == CORE_REQUEST;
      if (core_state_next != core_state) begin
        exchange_timer <= 5'd0;
      end else if (exchange_timer != RELEASE_WAIT) begin
        exchange_timer <= exchange_timer + 5'd1;
      end
      if ((core_state == CORE_RELEASE) && !acknowledge_seen) begin
        ingress_open <= 1'b1;
      end
    end
  end

  // the write pointers have no reset and are cleared only in the exchange,
  // while the fabric side ignores them, so they never cross as a jump
  assign commit_count_next = commit_count + {4'd0, write_valid && write_last};

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= 5'd0;
      reserve_pointer <= 5'd0;
      commit_count <= 5'd0;
      commit_gray <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {4'd0, write_valid};
      reserve_pointer <= reserve_pointer + (reserve ? {2'd0, reserve_words} : 5'd0);
      commit_count <= commit_count_next;
      commit_gray <= to_gray(commit_count_next);
    end
  end

  // fabric side
  typedef enum logic [1:0] {
    FABRIC_RUN,
    FABRIC_FINISH,
    FABRIC_WAIT,
    FABRIC_CLEARED
  } fabric_state_t;

  fabric_state_t         fabric_state;
  fabric_state_t         fabric_state_next;
  logic [4:0]            commit_seen;
  logic [4:0]            read_pointer;
  logic [4:0]            read_pointer_next;
  logic [4:0]            started_count;
  logic                  in_packet;
  logic                  reading;
  logic                  packet_waiting;
  logic                  start;
  logic                  read;
  logic                  fabric_clear;
  logic [ENTRY_BITS-1:0] entry;
  logic                  entry_last;
  logic [3:0]            entry_count;

  assign commit_seen = from_gray(commit_gray_seen);
  assign packet_waiting = commit_seen != started_count;
  assign reading = (fabric_state == FABRIC_RUN) || (fabric_state == FABRIC_FINISH);
  assign start = (fabric_state == FABRIC_RUN) && !request_seen && !in_packet && packet_waiting && read_ready;
  assign read_finish = (fabric_state == FABRIC_FINISH) || ((fabric_state == FABRIC_RUN) && request_seen);
  assign read = start || (reading && in_packet && read_ready);
  assign read_pointer_next = read_pointer + {4'd0, read};

  // the fabric side reads a word only after its packet is committed
  assign entry = entries[read_pointer[3:0]];
  assign entry_last = entry[144];
  assign entry_count = entry[131:128];

  // the packet on egress is finished only when its last word has left the
  // egress slice, so that no old word follows the end of the exchange. A packet
  // whose first word still waits in the slice is dropped there, and no more of
  // it is read. After a
  // fabric reset the read pointers are kept until the request is seen, because
  // the core side may still be using them for its free space.
  always_comb begin
    fabric_state_next = fabric_state;
    case (fabric_state)
      FABRIC_RUN: begin
        if (request_seen) begin
          fabric_state_next = FABRIC_FINISH;
        end
      end
      FABRIC_FINISH: begin
        if (!in_packet && read_drained) begin
          fabric_state_next = FABRIC_CLEARED;
        end
      end
      FABRIC_WAIT: begin
        if (request_seen) begin
          fabric_state_next = FABRIC_CLEARED;
        end
      end
      default: begin
        if (!request_seen && (commit_seen == 5'd0)) begin
          fabric_state_next = FABRIC_RUN;
        end
      end
    endcase
  end

  assign fabric_clear = fabric_state_next == FABRIC_CLEARED;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_WAIT;
      acknowledge <= 1'b1;
    end else begin
      fabric_state <= fabric_state_next;
      acknowledge <= (fabric_state_next == FABRIC_WAIT) || (fabric_state_next == FABRIC_CLEARED);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      started_count <= 5'd0;
      in_packet <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      started_count <= started_count + {4'd0, start};
      if (read) begin
        in_packet <= !entry_last;
      end else if (read_finish && read_first_waiting) begin
        in_packet <= 1'b0;
      end
    end
  end

  assign read_valid = read;
  assign read_data = entry[127:0];
  assign read_tid = entry[135:132];
  assign read_tuser = entry[143:136];
  assign read_last = entry_last;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      read_keep[i] = entry_count >= 4'(i);
    end
  end

  // assertions
  logic [4:0] write_used;

  assign write_used = write_pointer - read_pointer_seen;

  never_full : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) write_valid |-> write_used < 5'd16);
  write_in_run : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) write_valid |-> (core_state == CORE_RUN) || (core_state == CORE_STOP));
  commit_gray_step : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) ($past(core_state) != CORE_REQUEST) |-> $countones(commit_gray ^ $past(commit_gray)) <= 1);
  read_gray_step : assert property (@(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1) !$past(fabric_clear) && ($past(fabric_state) != FABRIC_WAIT) |-> $countones(read_gray ^ $past(read_gray)) <= 1);
  no_start_in_finish : assert property (@(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1) read_finish |-> !start);
  read_committed : assert property (@(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1) start |-> (commit_count - started_count) != 5'd0);
  read_after_write : assert property (@(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1) read |-> read_pointer != write_pointer);

endmodule
