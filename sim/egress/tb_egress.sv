module tb_egress;
  import npb_pkg::*;

  parameter int ANALYZERS = 4;
  localparam int TAPS         = 8 - ANALYZERS;
  localparam int DESTINATIONS = ANALYZERS + 1;
  localparam int PENDING      = ANALYZERS;
  localparam int DEPTH        = EGRESS_QUEUE_WORDS;
  localparam int MAX_WORDS    = MAX_FRAME_WORDS;

  // one core cycle at 90 MHz is 11.11 ns; the line moves 125 bytes in 90 cycles
  localparam real CYCLE_NS = 1000.0 / 90.0;

  // burst bound (design review R10): one maximum copy ahead of the frame at
  // its own lane, the rest clock, the choice and grant registers, the lane's
  // first word, the queue input and write registers, the two-clock read and
  // the output buffer
  localparam int R10_BOUND_CYCLES = MAX_WORDS + 12;

  logic clk = 1'b0;
  logic reset = 1'b1;
  longint cycle = 0;

  always #5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // design under test
  logic [ANALYZERS:0] egress_want         [TAPS];
  logic [ANALYZERS:0] egress_grant        [TAPS];
  stream64_t          egress_data         [TAPS];
  logic               egress_valid        [TAPS];
  logic               egress_ready        [TAPS];
  logic [15:0]        egress_queue_number [TAPS];

  stream64_t   release_data;
  logic        release_valid;
  logic        release_ready;
  logic [2:0]  release_analyzer;

  stream64_t   pending_data;
  logic        pending_valid;
  logic        pending_ready;
  logic [15:0] pending_queue_number;

  stream64_t   queue_data     [ANALYZERS];
  logic        queue_valid    [ANALYZERS];
  logic        queue_ready    [ANALYZERS];
  logic        queue_space_ok [ANALYZERS];

  stream32_t   tx_data  [ANALYZERS];
  logic        tx_valid [ANALYZERS];
  logic        tx_ready [ANALYZERS];

  // record drops from the pending log; record_on_drop puts one on every
  // clock where analyzer 0 drops a lane frame, so both count together
  logic [ANALYZERS-1:0] record_drop;
  logic [ANALYZERS-1:0] record_pulse;
  bit                   record_on_drop;
  int                   record_drops [ANALYZERS];

  assign record_drop = record_pulse
                       | ANALYZERS'(record_on_drop && queues[0].queue.drop_frame);

  always @(posedge clk)
    if (!reset)
      for (int a = 0; a < ANALYZERS; a++)
        if (record_drop[a])
          record_drops[a]++;

  reg_request_t reg_request;
  logic [31:0]  queue_rdata [ANALYZERS];
  logic [31:0]  reg_rdata;

  egress_crossbar #(
    .TAPS      (TAPS),
    .ANALYZERS (ANALYZERS)
  ) crossbar (
    .clk                  (clk),
    .reset                (reset),
    .egress_want          (egress_want),
    .egress_grant         (egress_grant),
    .egress_data          (egress_data),
    .egress_valid         (egress_valid),
    .egress_ready         (egress_ready),
    .egress_queue_number  (egress_queue_number),
    .release_data         (release_data),
    .release_valid        (release_valid),
    .release_ready        (release_ready),
    .release_analyzer     (release_analyzer),
    .pending_data         (pending_data),
    .pending_valid        (pending_valid),
    .pending_ready        (pending_ready),
    .pending_queue_number (pending_queue_number),
    .queue_data           (queue_data),
    .queue_valid          (queue_valid),
    .queue_ready          (queue_ready),
    .queue_space_ok       (queue_space_ok)
  );

  for (genvar a = 0; a < ANALYZERS; a++) begin : queues
    egress_queue #(
      .ANALYZER (a)
    ) queue (
      .clk              (clk),
      .reset            (reset),
      .write_data       (queue_data[a]),
      .write_valid      (queue_valid[a]),
      .write_ready      (queue_ready[a]),
      .release_space_ok (queue_space_ok[a]),
      .record_drop      (record_drop[a]),
      .tx_data          (tx_data[a]),
      .tx_valid         (tx_valid[a]),
      .tx_ready         (tx_ready[a]),
      .reg_request      (reg_request),
      .reg_rdata        (queue_rdata[a])
    );
  end

  always_comb begin
    reg_rdata = '0;
    for (int a = 0; a < ANALYZERS; a++)
      reg_rdata = reg_rdata | queue_rdata[a];
  end

  // results
  int passed = 0;
  int failed = 0;
  bit break_expectation = 1'b0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endfunction

  // frames
  int     frame_length   [int];
  int     frame_source   [int];   // lane, or TAPS for the release source
  int     frame_target   [int];   // analyzer, or PENDING
  int     frame_sequence [int];   // per source and target
  longint frame_ready_at [int];
  int     frame_count;
  longint scenario_start;

  function automatic logic [7:0] frame_byte(int id, int index);
    logic [31:0] mix;
    if (index < 4)
      return 8'(id >> (24 - 8 * index));
    mix = 32'(id) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA6B;
    return mix[23:16] ^ mix[7:0];
  endfunction

  function automatic stream64_t frame_word(int id, int index);
    stream64_t word;
    int        length;
    length = frame_length[id];
    word = '0;
    for (int b = 0; b < 8; b++)
      if (8 * index + b < length)
        word.data[63 - 8 * b -: 8] = frame_byte(id, 8 * index + b);
    word.first  = (index == 0);
    word.last   = (8 * (index + 1) >= length);
    word.bytes  = word.last ? 3'(length - 8 * index) : 3'd0;
    word.length = 11'(length);
    word.source = 3'(frame_source[id] < TAPS ? frame_source[id] : 0);
    return word;
  endfunction

  function automatic int frame_words(int id);
    return (frame_length[id] + 7) / 8;
  endfunction

  function automatic int new_frame(int source, int target, int length, longint ready_at);
    int id;
    id = frame_count++;
    frame_length[id]   = length;
    frame_source[id]   = source;
    frame_target[id]   = target;
    frame_ready_at[id] = scenario_start + ready_at;
    return id;
  endfunction

  // lane models
  // lists indexed by lane or analyzer are fixed arrays with counts, because
  // a queue picked out of an array by a variable index loses entries in this
  // simulator
  localparam int RING = 1024;
  localparam int LOG  = 4096;

  int  lane_schedule  [TAPS][LOG];
  int  lane_scheduled [TAPS];
  int  lane_planned  [TAPS];
  int  lane_ring     [TAPS][DESTINATIONS][RING];
  int  lane_first    [TAPS][DESTINATIONS];
  int  lane_count    [TAPS][DESTINATIONS];
  bit  lane_sending  [TAPS];
  int  lane_frame    [TAPS];
  int  lane_word     [TAPS];
  int  lane_next_sequence [TAPS][DESTINATIONS];

  function automatic void schedule(int l, int id);
    lane_schedule[l][lane_scheduled[l]] = id;
    lane_scheduled[l]++;
  endfunction

  task automatic lane_step(int l);
    bit was_sending;
    was_sending = lane_sending[l];
    if (lane_sending[l] && egress_valid[l] && egress_ready[l]) begin
      if (lane_word[l] == frame_words(lane_frame[l]) - 1) begin
        int d;
        d = frame_target[lane_frame[l]];
        lane_sending[l] = 1'b0;
        lane_first[l][d] = (lane_first[l][d] + 1) % RING;
        lane_count[l][d]--;
        if (lane_count[l][d] != 0)
          frame_head_at[lane_ring[l][d][lane_first[l][d]]] = cycle;
      end else
        lane_word[l]++;
    end

    while (lane_planned[l] < lane_scheduled[l]
           && frame_ready_at[lane_schedule[l][lane_planned[l]]] <= cycle) begin
      int id;
      int d;
      id = lane_schedule[l][lane_planned[l]];
      d = frame_target[id];
      lane_planned[l]++;
      frame_sequence[id] = lane_next_sequence[l][d]++;
      lane_ring[l][d][(lane_first[l][d] + lane_count[l][d]) % RING] = id;
      if (lane_count[l][d] == 0)
        frame_head_at[id] = cycle;
      lane_count[l][d]++;
    end

    // the grant drops on the clock after the last word
    if (!was_sending && egress_grant[l] != '0) begin
      int d;
      d = 0;
      for (int i = 0; i < DESTINATIONS; i++)
        if (egress_grant[l][i])
          d = i;
      if (lane_count[l][d] == 0)
        $fatal(1, "lane %0d granted destination %0d without a frame", l, d);
      lane_sending[l] = 1'b1;
      lane_frame[l]   = lane_ring[l][d][lane_first[l][d]];
      lane_word[l]    = 0;
    end

    for (int d = 0; d < DESTINATIONS; d++)
      egress_want[l][d] <= (lane_count[l][d] != 0);
    egress_valid[l] <= lane_sending[l];
    egress_data[l]  <= lane_sending[l] ? frame_word(lane_frame[l], lane_word[l]) : '0;
    egress_queue_number[l] <= lane_sending[l] ? 16'(lane_frame[l]) : '0;
  endtask

  // release source
  int release_schedule [$];
  int release_planned;
  bit release_sending;
  int release_frame;
  int release_word;
  int release_next_sequence;
  int release_early_starts;

  task automatic release_step();
    if (release_sending && release_valid && release_ready) begin
      if (release_word == frame_words(release_frame) - 1) begin
        release_sending = 1'b0;
        release_planned++;
      end else
        release_word++;
    end

    if (release_valid && release_ready && release_data.first
        && !queue_space_ok[release_analyzer])
      release_early_starts++;

    if (!release_sending && release_planned < release_schedule.size()
        && frame_ready_at[release_schedule[release_planned]] <= cycle) begin
      release_sending = 1'b1;
      release_frame   = release_schedule[release_planned];
      release_word    = 0;
      frame_sequence[release_frame] = release_next_sequence++;
    end

    if (release_sending) begin
      release_valid    <= 1'b1;
      release_data     <= frame_word(release_frame, release_word);
      release_analyzer <= 3'(frame_target[release_frame]);
    end else begin
      release_valid <= 1'b0;
      release_data  <= '0;
    end
  endtask

  // pending write port sink
  int pending_ready_percent;
  int pending_received [$];
  int pending_word;
  int pending_errors;

  task automatic pending_step();
    if (pending_valid && pending_ready) begin
      int id;
      id = (pending_received.size() != 0 && pending_word != 0) ? pending_received[$] : -1;
      if (pending_data.first) begin
        id = int'(pending_data.data[63:32]);
        pending_received.push_back(id);
        pending_word = 0;
        if (!frame_length.exists(id) || pending_queue_number != 16'(id))
          pending_errors++;
      end
      if (id < 0 || !frame_length.exists(id) || pending_data != frame_word(id, pending_word))
        pending_errors++;
      pending_word = pending_data.last ? 0 : pending_word + 1;
    end
    pending_ready <= ($urandom_range(99) < pending_ready_percent);
  endtask

  // analyzer port: transmit fifo and a line at 1 Gb/s; a frame starts on the
  // line as soon as its first word is in the fifo, which is harsher than the
  // MAC's own start level
  localparam int MAC_FIFO_WORDS = 512;
  localparam int LINE_OVERHEAD  = 24;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic [1:0]  bytes;
  } mac_word_t;

  mac_word_t mac_fifo   [ANALYZERS][MAC_FIFO_WORDS];
  int        mac_head   [ANALYZERS];
  int        mac_level  [ANALYZERS];
  int        mac_credit [ANALYZERS];
  int        mac_gap    [ANALYZERS];
  bit        mac_in_frame [ANALYZERS];
  int        mac_byte   [ANALYZERS];
  bit        mac_paused [ANALYZERS];
  int        mac_underruns [ANALYZERS];

  // receive side of each analyzer
  int     out_frame     [ANALYZERS];
  int     out_word      [ANALYZERS];
  int     out_received  [ANALYZERS][LOG];
  int     out_count     [ANALYZERS];
  int     out_errors    [ANALYZERS];
  longint out_words     [ANALYZERS];
  longint out_bytes     [ANALYZERS];
  longint first_out_at  [int];
  longint frame_head_at [int];
  longint lane_wait_max [ANALYZERS];

  // queue input monitor
  int     in_order      [ANALYZERS][LOG];
  longint in_out_words  [ANALYZERS][LOG];
  int     in_count      [ANALYZERS];

  task automatic analyzer_step(int a);
    if (queue_valid[a] && queue_ready[a] && queue_data[a].first) begin
      in_order[a][in_count[a]]     = int'(queue_data[a].data[63:32]);
      in_out_words[a][in_count[a]] = out_words[a];
      in_count[a]++;
      if (frame_head_at.exists(int'(queue_data[a].data[63:32]))
          && cycle - frame_head_at[int'(queue_data[a].data[63:32])] > lane_wait_max[a])
        lane_wait_max[a] = cycle - frame_head_at[int'(queue_data[a].data[63:32])];
    end

    if (tx_valid[a] && tx_ready[a]) begin
      mac_fifo[a][(mac_head[a] + mac_level[a]) % MAC_FIFO_WORDS] =
        '{data: tx_data[a].data, last: tx_data[a].last, bytes: tx_data[a].bytes};
      mac_level[a]++;
      if (out_word[a] == 0) begin
        out_frame[a] = int'(tx_data[a].data);
        first_out_at[out_frame[a]] = cycle;
        if (!frame_length.exists(out_frame[a]))
          out_errors[a]++;
      end
      if (frame_length.exists(out_frame[a])) begin
        stream64_t expected;
        logic [31:0] expected_data;
        logic        expected_last;
        logic [1:0]  expected_bytes;
        int          length;
        int          id;
        id = out_frame[a];
        length = frame_length[id];
        expected = frame_word(id, out_word[a] / 2);
        expected_data  = (out_word[a] % 2 == 0) ? expected.data[63:32] : expected.data[31:0];
        expected_last  = (4 * (out_word[a] + 1) >= length);
        expected_bytes = expected_last ? 2'(length - 4 * out_word[a]) : 2'd0;
        if (break_expectation && id == 0 && out_word[a] == 1)
          expected_data = ~expected_data;
        if (tx_data[a].data != expected_data || tx_data[a].last != expected_last
            || tx_data[a].bytes != expected_bytes || tx_data[a].status != FRAME_GOOD
            || frame_target[id] != a)
          out_errors[a]++;
      end
      out_word[a]++;
      if (out_word[a] % 2 == 0 || tx_data[a].last)
        out_words[a]++;
      out_bytes[a] += (tx_data[a].last && tx_data[a].bytes != 0) ? tx_data[a].bytes : 4;
      if (tx_data[a].last) begin
        out_received[a][out_count[a]] = out_frame[a];
        out_count[a]++;
        out_word[a] = 0;
      end
    end

    // line side at 125 bytes per 90 core cycles
    if (!mac_paused[a] || mac_in_frame[a])
      mac_credit[a] += 125;
    while (mac_credit[a] >= 90) begin
      mac_credit[a] -= 90;
      if (mac_gap[a] != 0)
        mac_gap[a]--;
      else if (mac_in_frame[a] || (!mac_paused[a] && mac_level[a] != 0)) begin
        if (mac_level[a] == 0) begin
          mac_underruns[a]++;
        end else begin
          mac_word_t head;
          int        bytes;
          head = mac_fifo[a][mac_head[a]];
          bytes = (head.last && head.bytes != 0) ? head.bytes : 4;
          mac_in_frame[a] = 1'b1;
          mac_byte[a]++;
          if (mac_byte[a] == bytes) begin
            mac_head[a] = (mac_head[a] + 1) % MAC_FIFO_WORDS;
            mac_level[a]--;
            mac_byte[a] = 0;
            if (head.last) begin
              mac_in_frame[a] = 1'b0;
              mac_gap[a] = LINE_OVERHEAD;
            end
          end
        end
      end else
        mac_credit[a] = 0;
    end
    tx_ready[a] <= (mac_level[a] < MAC_FIFO_WORDS - 2);
  endtask

  // no port takes or offers a transfer while in reset; the ports are
  // registers, so they follow the reset a clock later
  int reset_violations = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) reset_seen <= reset;

  always @(posedge clk) begin
    if (reset && reset_seen) begin
      for (int l = 0; l < TAPS; l++)
        if (egress_ready[l])
          reset_violations++;
      for (int a = 0; a < ANALYZERS; a++)
        if (tx_valid[a] || queue_valid[a] || queue_ready[a])
          reset_violations++;
      if (release_ready || pending_valid)
        reset_violations++;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      for (int a = 0; a < ANALYZERS; a++)
        analyzer_step(a);
      pending_step();
      release_step();
      for (int l = 0; l < TAPS; l++)
        lane_step(l);
    end
  end

  // scenario support
  task automatic clear_state();
    frame_length.delete();
    frame_source.delete();
    frame_target.delete();
    frame_sequence.delete();
    frame_ready_at.delete();
    first_out_at.delete();
    frame_head_at.delete();
    frame_count = 0;
    for (int l = 0; l < TAPS; l++) begin
      lane_scheduled[l] = 0;
      lane_planned[l] = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        lane_first[l][d] = 0;
        lane_count[l][d] = 0;
        lane_next_sequence[l][d] = 0;
      end
      lane_sending[l] = 1'b0;
      egress_want[l]   = '0;
      egress_valid[l]  = 1'b0;
      egress_data[l]   = '0;
      egress_queue_number[l] = '0;
    end
    release_schedule.delete();
    release_planned = 0;
    release_sending = 1'b0;
    release_next_sequence = 0;
    release_early_starts = 0;
    release_valid = 1'b0;
    release_data = '0;
    release_analyzer = '0;
    pending_ready_percent = 70;
    pending_received.delete();
    pending_word = 0;
    pending_errors = 0;
    pending_ready = 1'b0;
    for (int a = 0; a < ANALYZERS; a++) begin
      mac_head[a] = 0;
      mac_level[a] = 0;
      mac_credit[a] = 0;
      mac_gap[a] = 0;
      mac_in_frame[a] = 1'b0;
      mac_byte[a] = 0;
      mac_paused[a] = 1'b0;
      mac_underruns[a] = 0;
      out_frame[a] = 0;
      out_word[a] = 0;
      out_count[a] = 0;
      out_errors[a] = 0;
      out_words[a] = 0;
      out_bytes[a] = 0;
      in_count[a] = 0;
      record_drops[a] = 0;
      lane_wait_max[a] = 0;
      tx_ready[a] = 1'b0;
    end
    reg_request = '0;
    record_pulse = '0;
    record_on_drop = 1'b0;
  endtask

  task automatic start_scenario();
    reset = 1'b1;
    clear_state();
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    scenario_start = cycle;
  endtask

  function automatic bit traffic_done();
    if (release_planned < release_schedule.size() || release_sending)
      return 1'b0;
    for (int l = 0; l < TAPS; l++) begin
      if (lane_planned[l] < lane_scheduled[l] || lane_sending[l])
        return 1'b0;
      for (int d = 0; d < DESTINATIONS; d++)
        if (lane_count[l][d] != 0)
          return 1'b0;
    end
    for (int a = 0; a < ANALYZERS; a++)
      if (tx_valid[a] || mac_level[a] != 0 || mac_in_frame[a])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_until_done(longint limit, string name);
    longint quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 64 && cycle - start < limit) begin
      @(posedge clk);
      quiet = traffic_done() ? quiet + 1 : 0;
    end
    check(quiet >= 64, {name, ": traffic finished within the cycle limit"});
  endtask

  // the host port samples read data on the second clock after the request
  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    reg_request <= '{valid: 1'b1, write: 1'b0, address: address, wdata: '0};
    @(posedge clk);
    reg_request <= '0;
    @(posedge clk);
    value = reg_rdata;
  endtask

  // traffic generators; gaps follow the tap's own line at 1 Gb/s
  function automatic int random_length();
    int pick;
    pick = $urandom_range(9);
    if (pick < 3) return 60;
    if (pick < 6) return 1514;
    return 60 + $urandom_range(1454);
  endfunction

  function automatic longint wire_cycles(int length);
    return longint'(real'(length + 4 + LINE_OVERHEAD) * 8.0 / CYCLE_NS + 0.999);
  endfunction

  // every scenario ends with the same checks
  task automatic final_checks(string name, bit expect_no_drops, int quiet_analyzer);
    int          dropped      [ANALYZERS];
    int          unjustified  [ANALYZERS];
    int          order_errors;
    int          release_drops;
    int          counter_errors;
    int          lane_sequence [int];
    int          total_out;
    int          total_drops;

    order_errors   = 0;
    release_drops  = 0;
    counter_errors = 0;
    total_out      = 0;
    total_drops    = 0;

    for (int a = 0; a < ANALYZERS; a++) begin
      int     position;
      longint reserved_words;
      int     kept [$];
      dropped[a] = 0;
      unjustified[a] = 0;
      position = 0;
      reserved_words = 0;

      // delivered frames are the queue's input in order, less whole frames
      // dropped at their first word for want of room
      for (int i = 0; i < in_count[a]; i++) begin
        int     id;
        longint estimate;
        id = in_order[a][i];
        estimate = reserved_words - in_out_words[a][i];
        if (position < out_count[a] && out_received[a][position] == id) begin
          position++;
          reserved_words += frame_words(id);
          if (estimate + frame_words(id) > DEPTH + 8)
            unjustified[a]++;
        end else begin
          dropped[a]++;
          if (frame_source[id] == TAPS)
            release_drops++;
          if (estimate + frame_words(id) <= DEPTH)
            unjustified[a]++;
        end
      end
      if (position != out_count[a])
        order_errors++;
      total_out   += out_count[a];
      total_drops += dropped[a];

      lane_sequence.delete();
      for (int i = 0; i < out_count[a]; i++) begin
        int id;
        id = out_received[a][i];
        if (lane_sequence.exists(frame_source[id]) && lane_sequence[frame_source[id]] >= frame_sequence[id])
          order_errors++;
        lane_sequence[frame_source[id]] = frame_sequence[id];
      end
    end

    // pending write port keeps each lane's order
    begin
      int last_sequence [int];
      foreach (pending_received[i]) begin
        int id;
        id = pending_received[i];
        if (last_sequence.exists(frame_source[id]) && last_sequence[frame_source[id]] >= frame_sequence[id])
          order_errors++;
        last_sequence[frame_source[id]] = frame_sequence[id];
      end
    end

    for (int a = 0; a < ANALYZERS; a++) begin
      logic [31:0] value;
      read_register(16'h0100 + 16'(16 * a) + 16'd4, value);
      if (value != 32'(out_count[a])) counter_errors++;
      read_register(16'h0100 + 16'(16 * a) + 16'd5, value);
      if (value != 32'(out_bytes[a])) counter_errors++;
      read_register(16'h0100 + 16'(16 * a) + 16'd6, value);
      if (value != 32'(dropped[a] + record_drops[a])) counter_errors++;
      read_register(16'h0100 + 16'(16 * a) + 16'd7, value);
      if (value != 32'd0) counter_errors++;
    end

    begin
      int errors;
      int underruns;
      int lost;
      errors = pending_errors;
      underruns = 0;
      lost = frame_count - total_out - total_drops - pending_received.size();
      for (int a = 0; a < ANALYZERS; a++) begin
        errors += out_errors[a];
        underruns += mac_underruns[a];
      end
      for (int a = 0; a < ANALYZERS; a++)
        $display("info  %s: analyzer %0d took %0d frames in, sent %0d, dropped %0d",
                 name, a, in_count[a], out_count[a], dropped[a]);
      $display("info  %s: %0d frames, %0d delivered, %0d to the pending port, %0d dropped",
               name, frame_count, total_out, pending_received.size(), total_drops);
      check(errors == 0, {name, ": every delivered frame intact and at its own analyzer"});
      check(lost == 0, {name, ": every frame delivered or dropped whole"});
      check(order_errors == 0, {name, ": queue order and each source's order kept"});
      check(release_drops == 0, {name, ": no released frame dropped"});
      check(release_early_starts == 0, {name, ": no release started without release_space_ok"});
      begin
        int bad;
        bad = 0;
        for (int a = 0; a < ANALYZERS; a++) bad += unjustified[a];
        check(bad == 0, {name, ": drops only when the frame did not fit"});
      end
      check(underruns == 0, {name, ": no transmit underrun after cut-through start"});
      check(counter_errors == 0, {name, ": TX_FRAMES, TX_BYTES and DROPS match"});
      if (expect_no_drops)
        check(total_drops == 0, {name, ": no drops"});
      if (quiet_analyzer >= 0)
        check(dropped[quiet_analyzer] == 0,
              $sformatf("%s: no drops at analyzer %0d", name, quiet_analyzer));
    end
  endtask

  // random destinations, busy and paused analyzers, the pending port
  task automatic scenario_random();
    scenario_random_traffic(300);
    fork
      begin
        repeat (20000) @(posedge clk);
        mac_paused[1] = 1'b1;
        repeat (30000) @(posedge clk);
        mac_paused[1] = 1'b0;
      end
    join_none
    run_until_done(2_000_000, "random");
    final_checks("random", 1'b0, -1);
  endtask

  task automatic scenario_random_traffic(int frames);
    longint next_at [TAPS];
    start_scenario();
    for (int l = 0; l < TAPS; l++) begin
      next_at[l] = 10 + $urandom_range(50);
      for (int n = 0; n < frames; n++) begin
        int length;
        int target;
        int pick;
        length = random_length();
        pick = $urandom_range(99);
        if (pick < 160 / TAPS) target = 0;
        else if (pick < 160 / TAPS + 10) target = PENDING;
        else                target = 1 + $urandom_range(ANALYZERS - 2);
        schedule(l, new_frame(l, target, length, next_at[l]));
        next_at[l] += wire_cycles(length);
      end
    end
    for (int n = 0; n < frames / 5; n++)
      release_schedule.push_back(new_frame(TAPS, 1 + $urandom_range(ANALYZERS - 2), random_length(),
                                           longint'(n) * 500));
  endtask

  // every lane at line rate into one analyzer
  task automatic scenario_overload();
    longint next_at [TAPS];
    start_scenario();
    for (int l = 0; l < TAPS; l++) begin
      next_at[l] = 10;
      for (int n = 0; n < 250; n++) begin
        int length;
        length = random_length();
        schedule(l, new_frame(l, 0, length, next_at[l]));
        next_at[l] += wire_cycles(length);
      end
    end
    record_on_drop = 1'b1;
    run_until_done(2_000_000, "overload");
    final_checks("overload", 1'b0, -1);
    begin
      int drops;
      drops = in_count[0] - out_count[0];
      check(drops > 0, "overload: drops counted when the queue is offered more than the line");
    end
  endtask

  // a backlog of one key released into an analyzer that also carries direct
  // lane traffic
  task automatic scenario_release(string name, real release_rate, real direct_rate,
                                  int backlog_frames, longint span_cycles);
    longint next_at;
    real    gap;
    start_scenario();

    for (int l = 0; l < TAPS; l++) begin
      next_at = 20 + l * 37;
      gap = real'(wire_cycles(1514)) / (direct_rate / real'(TAPS));
      while (next_at < span_cycles) begin
        int length;
        length = random_length();
        gap = real'(wire_cycles(length)) / (direct_rate / real'(TAPS));
        schedule(l, new_frame(l, 0, length, next_at));
        next_at += longint'(gap * (0.5 + real'($urandom_range(100)) / 100.0));
      end
    end

    for (int n = 0; n < backlog_frames; n++)
      release_schedule.push_back(new_frame(TAPS, 0, random_length(), 0));
    next_at = 0;
    while (next_at < span_cycles) begin
      int length;
      length = random_length();
      release_schedule.push_back(new_frame(TAPS, 0, length, next_at));
      next_at += longint'(real'(wire_cycles(length)) / release_rate);
    end

    run_until_done(longint'(backlog_frames) * 20_000 + span_cycles * 4, name);
    final_checks(name, 1'b1, 0);

    // a lane frame at the head of its lane waits at most one frame from
    // every other writer of the port, the release included
    $display("info  %s: longest wait of a lane frame for the write port %0d cycles, bound %0d",
             name, lane_wait_max[0], TAPS * (MAX_WORDS + 8));
    check(lane_wait_max[0] <= TAPS * (MAX_WORDS + 8),
          {name, ": lane frames wait at most one frame from each other writer"});
  endtask

  // design review R10: every lane with three maximum frames for analyzer 1,
  // then one frame on the last lane for idle analyzer 0
  task automatic scenario_burst();
    int     late;
    longint waited;
    start_scenario();
    for (int l = 0; l < TAPS; l++)
      for (int n = 0; n < 3; n++)
        schedule(l, new_frame(l, 1, 1514, 10));
    late = new_frame(TAPS - 1, 0, 1514, 64'h7FFF_FFFF_FFFF);
    schedule(TAPS - 1, late);

    // the frame is ready just as its lane starts a copy for the busy queue
    fork
      begin
        while (egress_grant[TAPS - 1][1] == 1'b0)
          @(posedge clk);
        frame_ready_at[late] = cycle;
      end
    join_none
    // records dropped from the pending log count in their analyzer's DROPS
    fork
      for (int n = 0; n < 3; n++) begin
        repeat (100) @(posedge clk);
        record_pulse[ANALYZERS - 1] <= 1'b1;
        @(posedge clk);
        record_pulse[ANALYZERS - 1] <= 1'b0;
      end
    join_none
    run_until_done(200_000, "burst");
    final_checks("burst", 1'b1, -1);
    waited = first_out_at.exists(late) ? first_out_at[late] - frame_ready_at[late] : 1_000_000;
    $display("info  burst: frame for the idle analyzer left %0d cycles (%0.2f us) after it was ready, bound %0d",
             waited, real'(waited) * CYCLE_NS / 1000.0, R10_BOUND_CYCLES);
    check(waited <= R10_BOUND_CYCLES, "burst: frame for the idle analyzer starts within the bound");
  endtask

  // a core reset in mid-traffic, then frames ready on the first clock after it
  task automatic scenario_reset();
    scenario_random_traffic(40);
    repeat (3000) @(posedge clk);
    start_scenario();
    for (int l = 0; l < TAPS; l++)
      for (int n = 0; n < 4; n++)
        schedule(l, new_frame(l, (l + n) % DESTINATIONS, random_length(), -1));
    release_schedule.push_back(new_frame(TAPS, ANALYZERS - 1, random_length(), -1));
    run_until_done(200_000, "reset");
    final_checks("reset", 1'b1, -1);
    check(reset_violations == 0, "reset: no transfer taken or offered while in reset");
  endtask

  initial begin
    string only;
    break_expectation = $test$plusargs("break");
    if (!$value$plusargs("only=%s", only))
      only = "";
    $display("info  %0d taps, %0d analyzers", TAPS, ANALYZERS);

    if (only == "" || only == "burst")    scenario_burst();
    if (only == "" || only == "reset")    scenario_reset();
    if (only == "" || only == "random")   scenario_random();
    if (only == "" || only == "overload") scenario_overload();
    if (only == "" || only == "release")
      scenario_release("release", 0.3, 0.6, 140, 270_000);
    if (only == "" || only == "backlog")
      scenario_release("backlog", 0.05, 0.9, 160, 400_000);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "egress testbench failed");
    $finish;
  end

endmodule
