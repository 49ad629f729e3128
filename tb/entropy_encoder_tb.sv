module entropy_encoder_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_RECORDS = 32768;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_BLOCKS = 8;
  localparam int BLOCK_STRIDE = 40;
  localparam int MAX_PARAMS = 16 + MAX_BLOCKS * BLOCK_STRIDE;
  localparam int TAGS = 16;
  localparam int ACK_TAG = 15;
  localparam logic [7:0] ACK_USER = 8'h03;
  localparam int MAX_ERRORS = 20;

  // each fabric reset drops at most the egress FIFO, the slice and the packet on the port
  localparam int SKIP_LIMIT = 24;

  // a core reset reaches the egress port within this many fabric cycles of the pin
  localparam int CORE_RESET_REACH = 16;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 6;
  localparam realtime RESET_SKEW = 0.1ns;

  // ingress is driven this long after a core_clk edge, because Verilator lets flops see a
  // nonblocking write made by a process that resumed on the same edge
  localparam realtime DRIVE_SKEW = 0.2ns;

  // script record kinds
  localparam int BEAT = 0;
  localparam int RESET = 1;
  localparam int RESUME = 2;
  localparam int EGRESS = 3;
  localparam int EXPECT = 4;
  localparam int IDLE = 5;
  localparam int REPEAT = 6;
  localparam int END = 7;

  // egress_tready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_LOW_THEN_HIGH = 4;

  // case flags
  localparam int FLAG_CYCLES = 1;
  localparam int FLAG_ACCEPT = 2;
  localparam int FLAG_RATE = 4;

  // ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic npu_valid = 1'b0;
  wire npu_ready;
  logic [127:0] npu_data = '0;
  logic npu_last = 1'b0;
  wire egress_tvalid;
  logic egress_tready = 1'b1;
  wire [127:0] egress_tdata;
  wire [15:0] egress_tkeep;
  wire egress_tlast;
  wire [3:0] egress_tid;
  wire [7:0] egress_tuser;
  logic [511:0] bus_in = '0;
  wire [511:0] bus_out;

  entropy_encoder dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .npu_valid(npu_valid),
    .npu_ready(npu_ready),
    .npu_data(npu_data),
    .npu_last(npu_last),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tid(egress_tid),
    .egress_tuser(egress_tuser),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // case data
  logic [175:0] script [MAX_RECORDS];
  logic [159:0] expected [MAX_WORDS];
  logic [31:0] params [MAX_PARAMS];
  string test_name = "";
  int record_count = 0;
  int block_count = 0;
  int case_flags = 0;
  longint watchdog_cycles = 200000;

  // +trace prints every ingress and egress transfer
  bit trace = 1'b0;

  // failure reporting
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // the simulator may run the rest of the time step after $finish, so nothing prints once finished is set
  function automatic void finish_failed();
    if (finished)
      return;
    finished = 1'b1;
    $fatal(1, $sformatf("BENCH FAIL %s: %0d errors", test_name, errors));
  endfunction

  function automatic void finish_passed();
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endfunction

  always @(posedge core_clk)
    if (errors >= MAX_ERRORS)
      finish_failed();

  // clocks
  real core_half_ns = 0.625;
  realtime fabric_phase = 0.3ns;

  initial begin
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ns = period_ns / 2.0;
    forever begin
      #(core_half_ns * 1ns);
      core_clk = ~core_clk;
    end
  end

  // fabric_clk is 1.667 ns, drawn as halves of 833 and 834 ps
  initial begin
    int phase_ps;
    phase_ps = 300;
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps * 1ps);
    forever begin
      #833ps;
      fabric_clk = 1'b1;
      #834ps;
      fabric_clk = 1'b0;
    end
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // watchdog
  longint last_progress = 0;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles", core_cycle));
      finish_failed();
    end
    if (core_cycle - last_progress > 20000) begin
      fail("no ingress or egress transfer for 20000 core cycles");
      finish_failed();
    end
  end

  // no port may transfer while its domain's reset pin is low, so its valid or ready is low then
  always @(posedge core_clk)
    assert (!(core_rst_n === 1'b0 && npu_ready !== 1'b0))
    else fail($sformatf("npu_ready is %b while core_rst_n is low", npu_ready));

  always @(posedge fabric_clk)
    assert (!(fabric_rst_n === 1'b0 && egress_tvalid !== 1'b0))
    else fail($sformatf("egress_tvalid is %b while fabric_rst_n is low", egress_tvalid));

  // control outputs are known once each domain has been reset
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;

  always @(posedge core_clk)
    if (core_armed && $isunknown(npu_ready))
      fail("npu_ready is unknown");

  always @(posedge fabric_clk) begin
    if (fabric_armed && $isunknown({egress_tvalid, egress_tlast, egress_tid, egress_tkeep, egress_tuser}))
      fail($sformatf("egress control unknown: tvalid %b tlast %b tid %h tkeep %h tuser %h", egress_tvalid, egress_tlast, egress_tid, egress_tkeep, egress_tuser));
    if (fabric_armed && egress_tvalid === 1'b1 && $isunknown(egress_tdata))
      fail("egress_tdata is unknown while egress_tvalid is high");
  end

  // pass-through bus, two fabric_clk edges
  logic [511:0] bus_sample_1 = '0;
  logic [511:0] bus_sample_2 = '0;
  int bus_edges = 0;

  always @(posedge fabric_clk) begin
    if (bus_edges >= 3 && bus_out !== bus_sample_2)
      fail($sformatf("bus_out %h, expected %h", bus_out[63:0], bus_sample_2[63:0]));
    bus_sample_2 <= bus_sample_1;
    bus_sample_1 <= bus_in;
    for (int part = 0; part < 16; part++)
      bus_in[32 * part +: 32] <= $urandom;
    if (bus_edges < 3)
      bus_edges <= bus_edges + 1;
  end

  // egress_tready patterns
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_low = 0;
  int ready_high = 0;
  int ready_count = 0;

  task automatic set_ready(int mode, int percent, int low, int high);
    ready_mode = mode;
    ready_percent = percent;
    ready_low = low;
    ready_high = high;
    ready_count = 0;
  endtask

  always @(posedge fabric_clk) begin
    case (ready_mode)
      READY_HIGH:
        egress_tready <= 1'b1;
      READY_LOW:
        egress_tready <= 1'b0;
      READY_RANDOM:
        egress_tready <= ($urandom % 100) < ready_percent;
      READY_BURSTS: begin
        if (ready_count < ready_low)
          egress_tready <= 1'b0;
        else
          egress_tready <= ($urandom % 100) < ready_percent;
        ready_count <= (ready_count + 1 >= ready_low + ready_high) ? 0 : ready_count + 1;
      end
      default: begin
        egress_tready <= ready_count >= ready_low;
        if (ready_count < ready_low)
          ready_count <= ready_count + 1;
      end
    endcase
  end

  // expected words
  function automatic int block_start(int block, int tag);
    return int'(params[16 + block * BLOCK_STRIDE + 2 * tag]);
  endfunction

  function automatic int block_words(int block, int tag);
    return int'(params[16 + block * BLOCK_STRIDE + 2 * tag + 1]);
  endfunction

  function automatic logic [15:0] keep_of(int count);
    return count >= 16 ? 16'hFFFF : 16'((32'd1 << count) - 1);
  endfunction

  // egress_tuser of an expected word, an acknowledgement's included
  function automatic logic [7:0] user_of(logic [159:0] word);
    return {word[141:136], word[133], word[134]};
  endfunction

  function automatic bit word_matches(logic [159:0] word, logic [127:0] data, logic [15:0] keep, logic [7:0] user);
    return data === word[127:0] && keep === keep_of(int'(word[132:128])) && user === user_of(word);
  endfunction

  function automatic string describe(logic [159:0] word, int tag);
    if (tag == ACK_TAG)
      return $sformatf("ack seq %0d status %0d opcode %0d tables %b tuser %h", word[7:0], word[15:8], word[19:16], word[25:20], user_of(word));
    return $sformatf("tile %0d count %0d start %b end %b data %h", word[141:136], word[132:128], word[133], word[134], word[127:0]);
  endfunction

  function automatic string describe_port(logic [127:0] data, logic [15:0] keep, logic [7:0] user, logic last, int tag);
    if (tag == ACK_TAG)
      return $sformatf("ack seq %0d status %0d opcode %0d tables %b (upper %h) tkeep %h tuser %h tlast %b", data[7:0], data[15:8], data[19:16], data[25:20], data[127:26], keep, user, last);
    return $sformatf("tile %0d tkeep %h start %b end %b tlast %b data %h", user[7:2], keep, user[1], user[0], last, data);
  endfunction

  // egress state of the current stretch between core resets
  int current_block = 0;
  int next_block = 0;
  int epoch = 0;
  int position [TAGS];
  int skip_budget [TAGS];
  int lost_until [TAGS];
  int skipped_words = 0;
  bit packet_open = 1'b0;
  int packet_tag = 0;
  int packet_length = 0;
  int packet_tile = 0;
  bit fabric_reset_seen = 1'b0;
  bit switch_pending = 1'b0;
  longint core_reset_fall = 0;
  bit core_reset_window = 1'b0;
  bit start_shown = 1'b0;

  // receiver: tiles assembled from the tile-start flag and tile number alone
  bit tile_open [TAGS];
  int tile_number [TAGS];
  int tile_next [TAGS];
  logic [11:0] tile_whole [64];
  int stray_words = 0;

  task automatic start_epoch(int block);
    current_block = block;
    for (int tag = 0; tag < TAGS; tag++) begin
      position[tag] = 0;
      skip_budget[tag] = 0;
      lost_until[tag] = 0;
      tile_open[tag] = 1'b0;
    end
    for (int tile = 0; tile < 64; tile++)
      tile_whole[tile] = '0;
    stray_words = 0;
  endtask

  function automatic int tiles_recovered();
    int count;
    count = 0;
    for (int tile = 0; tile < 64; tile++)
      if (tile_whole[tile] == 12'hFFF)
        count++;
    return count;
  endfunction

  function automatic void close_epoch(string reason);
    int minimum;
    int recovered;
    minimum = int'(params[16 + current_block * BLOCK_STRIDE + 32]);
    recovered = tiles_recovered();
    $display("epoch %0d (block %0d) %s: %0d whole tiles of %0d recovered (%0d required), %0d words outside whole tiles, %0d words skipped",
             epoch, current_block, reason, recovered, int'(params[16 + current_block * BLOCK_STRIDE + 33]), minimum, stray_words, skipped_words);
    if (recovered < minimum)
      fail($sformatf("epoch %0d recovered %0d whole tiles, at least %0d expected", epoch, recovered, minimum));
  endfunction

  function automatic bit epoch_complete();
    for (int tag = 0; tag < TAGS; tag++)
      if (position[tag] != block_words(current_block, tag))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_missing();
    for (int tag = 0; tag < TAGS; tag++)
      if (position[tag] != block_words(current_block, tag))
        fail($sformatf("tag %0d received %0d of %0d words, next expected %s", tag, position[tag], block_words(current_block, tag),
                       describe(expected[block_start(current_block, tag) + position[tag]], tag)));
  endfunction

  function automatic void receive(int tag, int index, logic [159:0] word);
    bit start;
    bit stop;
    int tile;
    start = word[133];
    stop = word[134];
    tile = int'(word[141:136]);
    if (start) begin
      tile_open[tag] = 1'b1;
      tile_number[tag] = tile;
    end else if (!tile_open[tag] || tile_number[tag] != tile) begin
      tile_open[tag] = 1'b0;
      stray_words++;
    end else if (index != tile_next[tag]) begin
      fail($sformatf("tag %0d tile %0d: the receiver would join words across a gap (word %0d after %0d)", tag, tile, index, tile_next[tag] - 1));
    end
    tile_next[tag] = index + 1;
    if (stop && tile_open[tag]) begin
      tile_whole[tile][tag] = 1'b1;
      tile_open[tag] = 1'b0;
    end
  endfunction

  function automatic void take_word(logic [127:0] data, logic [15:0] keep, logic [7:0] user, logic last, logic [3:0] tid);
    int tag;
    int base;
    int count;
    int found;
    logic [159:0] want;
    tag = int'(tid);

    // framing
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_tag = tag;
      packet_length = 0;
      packet_tile = int'(user[7:2]);
    end else if (tag != packet_tag) begin
      fail($sformatf("egress_tid changes from %0d to %0d inside a packet", packet_tag, tag));
    end
    packet_length++;
    if (packet_length > 4)
      fail($sformatf("tag %0d packet longer than four words", tag));
    if (tag == ACK_TAG) begin
      if (last !== 1'b1)
        fail("acknowledgement without egress_tlast");
      if (user !== ACK_USER)
        fail($sformatf("acknowledgement seq %0d has egress_tuser %h, not %h", data[7:0], user, ACK_USER));
    end else if (tag > 11) begin
      fail($sformatf("egress_tid %0d is neither a substream nor an acknowledgement", tag));
      return;
    end else begin
      if (packet_length > 1 && user[1])
        fail($sformatf("tag %0d tile start inside a packet", tag));
      if (packet_length > 1 && int'(user[7:2]) != packet_tile)
        fail($sformatf("tag %0d packet holds tiles %0d and %0d", tag, packet_tile, user[7:2]));
      if (user[0] && last !== 1'b1)
        fail($sformatf("tag %0d packet continues past its tile end", tag));
      if (!user[0] && keep !== 16'hFFFF)
        fail($sformatf("tag %0d partial word (tkeep %h) before the tile end", tag, keep));
    end
    if (last === 1'b1)
      packet_open = 1'b0;

    // data against the model
    base = block_start(current_block, tag);
    count = block_words(current_block, tag);
    found = -1;
    for (int index = position[tag]; index < lost_until[tag] && index < count; index++)
      if (found < 0 && word_matches(expected[base + index], data, keep, user)) begin
        fail($sformatf("tag %0d word %0d of epoch %0d was on egress or in the packet there when fabric_rst_n fell, and must be lost: %s",
                       tag, index, epoch, describe_port(data, keep, user, last, tag)));
        found = index;
      end
    if (found < 0)
      for (int index = position[tag] > lost_until[tag] ? position[tag] : lost_until[tag];
           index < count && index <= position[tag] + skip_budget[tag]; index++)
        if (found < 0 && word_matches(expected[base + index], data, keep, user))
          found = index;
    if (found >= 0)
      skipped_words += found - position[tag];
    if (found < 0) begin
      want = expected[base + position[tag]];
      if (position[tag] >= count)
        fail($sformatf("tag %0d extra word after all %0d of epoch %0d: %s", tag, count, epoch, describe_port(data, keep, user, last, tag)));
      else if (data === want[127:0] && keep === keep_of(int'(want[132:128])))
        fail($sformatf("tag %0d word %0d of epoch %0d: egress_tuser %h, the model has %h for %s", tag, position[tag], epoch,
                       user, user_of(want), describe(want, tag)));
      else
        fail($sformatf("tag %0d word %0d of epoch %0d: expected %s, got %s", tag, position[tag], epoch,
                       describe(want, tag), describe_port(data, keep, user, last, tag)));
      position[tag]++;
      if (tag != ACK_TAG)
        tile_open[tag] = 1'b0;
      return;
    end
    skip_budget[tag] = 0;
    lost_until[tag] = 0;
    position[tag] = found + 1;
    if (tag != ACK_TAG)
      receive(tag, found, expected[base + found]);
  endfunction

  // a packet starts in the cycle in which its first word is first shown, whatever egress_tready
  // does, so a packet held back by egress_tready may still end long after a core reset
  function automatic void packet_shown(logic [3:0] tid);
    longint delay;
    start_shown = 1'b1;
    if (!core_reset_window)
      return;
    delay = fabric_cycle - core_reset_fall;
    if (trace)
      $display("%0.3f ns egress tid %0d packet shown %0d fabric cycles after core_rst_n fell", $realtime, tid, delay);
    if (delay > CORE_RESET_REACH)
      fail($sformatf("tag %0d packet of the old stretch first shown on egress %0d fabric cycles after core_rst_n fell, later than %0d",
                     tid, delay, CORE_RESET_REACH));
  endfunction

  always @(posedge fabric_clk)
    if (egress_tvalid === 1'b1) begin
      if (fabric_rst_n === 1'b1 && !packet_open && !start_shown)
        packet_shown(egress_tid);
      if (egress_tready === 1'b1) begin
        last_progress = core_cycle;
        start_shown = 1'b0;
        if (trace)
          $display("%0.3f ns egress tid %0d tlast %b tkeep %h tuser %h %h", $realtime, egress_tid, egress_tlast, egress_tkeep, egress_tuser, egress_tdata);
        if (fabric_rst_n === 1'b1)
          take_word(egress_tdata, egress_tkeep, egress_tuser, egress_tlast, egress_tid);
      end
    end

  // a stretch ends when npu_ready rises after a core reset
  always @(posedge core_clk)
    if (switch_pending && core_rst_n === 1'b1 && npu_ready === 1'b1) begin
      switch_pending = 1'b0;
      core_reset_window = 1'b0;
      close_epoch("cut by core reset");
      if (packet_open && !fabric_reset_seen)
        fail($sformatf("tag %0d packet left open by a core reset alone", packet_tag));
      packet_open = 1'b0;
      epoch++;
      start_epoch(next_block);
    end

  function automatic void core_reset_fell();
    switch_pending = 1'b1;
    fabric_reset_seen = 1'b0;
    core_reset_window = 1'b1;
    core_reset_fall = fabric_cycle;
  endfunction

  // a fabric reset loses the word on egress and the rest of its packet, so the next word of
  // that tag after the reset must come from a later packet
  function automatic void fabric_reset_fell(logic shown, logic [127:0] data, logic [15:0] keep, logic [7:0] user, logic last, logic [3:0] tid);
    int tag;
    int base;
    int index;
    fabric_reset_seen = 1'b1;
    start_shown = 1'b0;
    if (packet_open)
      lost_until[packet_tag] = position[packet_tag] + 1;
    packet_open = 1'b0;
    for (tag = 0; tag < TAGS; tag++) begin
      skip_budget[tag] += SKIP_LIMIT;
      tile_open[tag] = 1'b0;
    end
    if (shown === 1'b1 && !$isunknown(tid)) begin
      tag = int'(tid);
      base = block_start(current_block, tag);
      index = position[tag];
      while (index < block_words(current_block, tag) && index <= position[tag] + skip_budget[tag]
             && !word_matches(expected[base + index], data, keep, user))
        index++;
      if (index < block_words(current_block, tag) && index <= position[tag] + skip_budget[tag])
        lost_until[tag] = index + (last === 1'b1 ? 1 : 2);
    end
  endfunction

  // resets
  bit reset_busy = 1'b0;
  bit core_cut = 1'b0;

  task automatic apply_reset(int domains, int delay, int core_length, int fabric_length);
    if (domains & 1)
      repeat (delay) @(posedge core_clk);
    else
      repeat (delay) @(posedge fabric_clk);
    #(RESET_SKEW);
    if (trace)
      $display("%0.3f ns reset pins %0d fall", $realtime, domains);
    if (domains & 1) begin
      core_rst_n = 1'b0;
      core_cut = 1'b1;
      core_reset_fell();
    end
    if (domains & 2) begin
      fabric_reset_fell(egress_tvalid, egress_tdata, egress_tkeep, egress_tuser, egress_tlast, egress_tid);
      fabric_rst_n = 1'b0;
    end
    fork
      if (domains & 1) begin
        repeat (core_length) @(posedge core_clk);
        #(RESET_SKEW);
        core_rst_n = 1'b1;
      end
      if (domains & 2) begin
        repeat (fabric_length) @(posedge fabric_clk);
        #(RESET_SKEW);
        fabric_rst_n = 1'b1;
      end
    join
    reset_busy = 1'b0;
  endtask

  // ingress driver
  bit ingress_took = 1'b0;

  always @(posedge core_clk)
    ingress_took <= npu_valid === 1'b1 && npu_ready === 1'b1;

  task automatic next_cycle();
    @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  longint first_accept = -1;
  longint last_accept = -1;
  longint base_accept = 0;
  int accept_errors = 0;

  task automatic send_beat(logic [175:0] record, output bit aborted);
    int gap;
    longint offset;
    aborted = 1'b0;
    gap = int'(record[151:144]);
    if (gap > 0) begin
      npu_valid = 1'b0;
      repeat (gap) begin
        next_cycle();
        if (core_cut) begin
          aborted = 1'b1;
          return;
        end
      end
    end
    npu_valid = 1'b1;
    npu_data = record[127:0];
    npu_last = record[132];
    forever begin
      next_cycle();
      if (ingress_took)
        break;
      if (core_cut) begin
        aborted = 1'b1;
        return;
      end
    end
    npu_valid = 1'b0;
    last_progress = core_cycle;
    if (trace)
      $display("%0.3f ns ingress cycle %0d last %b %h", $realtime, core_cycle - base_accept, record[132], record[127:0]);
    if (record[133])
      first_accept = core_cycle;
    if (record[134])
      last_accept = core_cycle;
    if (record[135])
      base_accept = core_cycle;
    offset = core_cycle - base_accept;
    if ((case_flags & FLAG_ACCEPT) && record[136] && offset != longint'(record[175:152])) begin
      if (accept_errors == 0)
        fail($sformatf("beat %h accepted %0d cycles after the first beat, the model accepts it after %0d",
                       record[127:0], offset, record[175:152]));
      accept_errors++;
    end
  endtask

  task automatic wait_quiet(int timeout, string where);
    int waited;
    waited = 0;
    while (!epoch_complete() && waited < timeout) begin
      next_cycle();
      waited++;
    end
    if (!epoch_complete()) begin
      fail($sformatf("%s: egress incomplete after %0d core cycles", where, timeout));
      report_missing();
    end
  endtask

  task automatic finish_case(int silence);
    longint cycles;
    longint window;
    npu_valid = 1'b0;
    wait_quiet(40000, "end");
    repeat (silence) @(posedge fabric_clk);
    if (packet_open)
      fail($sformatf("tag %0d packet without egress_tlast at the end", packet_tag));
    close_epoch("at the end");
    if (accept_errors > 0)
      $display("%0d beats accepted in another cycle than the model's", accept_errors);
    if (case_flags & (FLAG_CYCLES | FLAG_ACCEPT)) begin
      cycles = last_accept - first_accept + 1;
      if (case_flags & FLAG_CYCLES)
        $display("FIGURE cycles %0d", cycles);
      else
        $display("counted cycles %0d", cycles);
      if (first_accept < 0 || last_accept < 0)
        fail("the counted beats were never accepted");
      else if (cycles != longint'(params[3]))
        fail($sformatf("%0d cycles from the first parameter beat to the last beat, the model counts %0d", cycles, params[3]));
      if (case_flags & FLAG_RATE) begin
        window = cycles - (longint'(params[3]) - longint'(params[5]));
        if (window > 0)
          $display("FIGURE symbols_per_thousand_cycles %0d", longint'(params[4]) * 1000 / window);
      end
    end
    if (errors > 0)
      finish_failed();
    else
      finish_passed();
  endtask

  task automatic run_script();
    int index;
    int loop_count;
    int kind;
    bit aborted;
    logic [175:0] record;
    logic [127:0] data;
    index = 0;
    loop_count = 0;
    while (index < record_count) begin
      record = script[index];
      kind = int'(record[131:128]);
      data = record[127:0];
      case (kind)
        BEAT: begin
          if (!core_cut)
            send_beat(record, aborted);
          if (core_cut) begin
            while (index < record_count && int'(script[index][131:128]) != RESUME)
              index++;
            continue;
          end
        end
        RESET: begin
          if (trace)
            $display("%0.3f ns record %0d: reset %0d after %0d cycles", $realtime, index, data[1:0], int'(data[31:16]) + loop_count * int'(data[47:32]));
          if (reset_busy)
            fail($sformatf("record %0d: a reset is already pending", index));
          reset_busy = 1'b1;

          // the arguments are taken here, because the process starts after the driver has moved on
          fork
            automatic int domains = int'(data[1:0]);
            automatic int delay = int'(data[31:16]) + loop_count * int'(data[47:32]);
            automatic int core_length = int'(data[55:48]);
            automatic int fabric_length = int'(data[63:56]);
            apply_reset(domains, delay, core_length, fabric_length);
          join_none
        end
        RESUME: begin
          while (reset_busy)
            next_cycle();
          core_cut = 1'b0;
        end
        EGRESS: begin
          if (trace)
            $display("%0.3f ns record %0d: egress_tready mode %0d", $realtime, index, data[7:0]);
          set_ready(int'(data[7:0]), int'(data[15:8]), int'(data[31:16]), int'(data[63:32]));
        end
        EXPECT:
          next_block = int'(data[7:0]);
        IDLE: begin
          npu_valid = 1'b0;
          repeat (int'(data[31:0]) + loop_count * int'(data[47:32])) next_cycle();
        end
        REPEAT: begin
          if (loop_count + 1 < int'(data[63:32])) begin
            loop_count++;
            index = int'(data[31:0]);
            continue;
          end
          loop_count = 0;
        end
        END: begin
          finish_case(int'(data[31:0]));
          return;
        end
        default:
          fail($sformatf("record %0d has unknown kind %0d", index, kind));
      endcase
      index++;
    end
    fail("script ended without an end record");
    finish_failed();
  endtask

  // case loading and power-up
  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case();
    string cases;
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return 1'b0;
    end
    cases = "tests/cases/";
    void'($value$plusargs("cases=%s", cases));
    if (cases.len() > 0 && cases.getc(cases.len() - 1) != "/")
      cases = {cases, "/"};
    folder = {cases, test_name, "/"};
    if (!readable({folder, "script.hex"}) || !readable({folder, "words.hex"}) || !readable({folder, "params.hex"})) begin
      fail($sformatf("case files missing in %s", folder));
      return 1'b0;
    end
    for (int index = 0; index < MAX_PARAMS; index++)
      params[index] = '0;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "words.hex"}, expected);
    record_count = int'(params[0]);
    block_count = int'(params[2]);
    case_flags = int'(params[6]);
    if (params[7] != 0)
      watchdog_cycles = longint'(params[7]);
    if (record_count <= 0 || record_count > MAX_RECORDS || block_count <= 0 || block_count > MAX_BLOCKS || $isunknown(script[record_count - 1])) begin
      fail($sformatf("case %s is malformed (%0d records, %0d blocks)", test_name, record_count, block_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int seed;
    seed = 1;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_epoch(0);
    // design assertions read state that only the resets define, so they wait for both resets to act
    $assertoff;
    if (!load_case())
      finish_failed();
    else
      fork
        begin
          wait (core_armed && fabric_armed);
          $asserton;
        end
        begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          #(RESET_SKEW);
          core_rst_n = 1'b1;
          core_armed = 1'b1;
        end
        begin
          repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
          #(RESET_SKEW);
          fabric_rst_n = 1'b1;
          fabric_armed = 1'b1;
        end
        run_script();
      join
  end

endmodule
