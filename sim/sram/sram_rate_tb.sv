module sram_rate_tb;
  import npb_pkg::*;

  parameter realtime FORWARD_DELAY = 5.4375;
  parameter realtime CLOCK_TO_OUTPUT = 4.2;
  parameter int      SEED = 1;
  parameter int      WINDOW = 40000;

  localparam int CLIENTS = 3;
  localparam logic [1:0] TABLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] SCRUBBER = 2'd2;

  // the access budget takes 70 % of the clock; with misses at saturated
  // counts the 4x4 mix of 64-byte frames with 1 Gb/s pending needs 114.30M
  // and the 2x6 mix 105.21M of 133.33M words a second
  localparam real BUDGET_PERCENT = 70.0;
  localparam real PENDING_NEED_PERCENT = 85.73;
  localparam real PENDING_2X6_NEED_PERCENT = 78.91;
  localparam real NEED_4X4_WORDS = 114.30;
  localparam real NEED_2X6_WORDS = 105.21;

  // with four held writes, strict alternation runs five read pairs and five
  // write pairs in 22 clocks
  localparam real ALTERNATION_PERCENT = 90.90;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // clocks
  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_forward_clk;
  always #5.556 core_clk = ~core_clk;
  always #3.75 sram_clk = ~sram_clk;

  if (FORWARD_DELAY == 0.0) begin : in_phase
    assign sram_forward_clk = sram_clk;
  end else begin : shifted
    logic shifted_clk = 1'b0;
    initial begin
      #(FORWARD_DELAY);
      forever #3.75 shifted_clk = ~shifted_clk;
    end
    assign sram_forward_clk = shifted_clk;
  end

  // device under test
  logic core_reset = 1'b1;
  logic sram_reset = 1'b1;
  sram_req_t [CLIENTS-1:0] request;
  logic [CLIENTS-1:0]      request_valid;
  logic [CLIENTS-1:0]      request_ready;
  sram_rsp_t [CLIENTS-1:0] response;
  logic [CLIENTS-1:0]      response_valid;
  logic                    restart;
  reg_request_t            reg_request;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]             reg_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    parity_event;

  wire         pad_clk;
  wire  [20:0] pad_address;
  wire  [35:0] pad_dq;
  wire         pad_ce_n, pad_we_n, pad_adv_ld, pad_oe_n, pad_cen_n, pad_zz;
  wire  [3:0]  pad_bw_n;

  sram_controller #(.CLIENTS(CLIENTS)) dut (.*);

  sram_model #(.CLOCK_TO_OUTPUT(CLOCK_TO_OUTPUT)) sram (
    .clk    (pad_clk),
    .address(pad_address),
    .dq     (pad_dq),
    .ce_n   (pad_ce_n),
    .we_n   (pad_we_n),
    .adv_ld (pad_adv_ld),
    .oe_n   (pad_oe_n),
    .cen_n  (pad_cen_n),
    .zz     (pad_zz),
    .bw_n   (pad_bw_n)
  );

  // mixes
  // Words a second of each operation, in units of 10k, from the access
  // budget. An operation's requests are issued in order by its own client.
  // With whole operations the stream takes every operation in one piece,
  // otherwise each request goes to a client picked by its share of words,
  // which gives the most read-to-write changes.
  //
  // An offered mix instead gives every client its own port. Operations
  // arrive at random, each after a gap drawn from an exponential law whose
  // mean is its words over the mix's word rate, so the queues fill and
  // empty. A correlated mix reads pairs just written: a quarter of the
  // lookups read one of the last four buckets written, the frames use four
  // queues, and half of the records are read back for release as soon as
  // they are written.
  typedef enum int {ALTERNATE, PENDING_FRAMES, PENDING_2X6, LOOKUPS} mix_t;
  typedef enum int {WHOLE, MIXED, OFFERED} form_t;

  mix_t  mix;
  form_t form;
  bit    whole;
  bit    correlated;
  real   lookup_words, bind_words, clear_words, scrub_words, frame_words;
  real   offered_words;

  task automatic set_mix(input mix_t m, input form_t f, input bit keys_correlated);
    mix = m;
    form = f;
    whole = f == WHOLE;
    correlated = keys_correlated;
    lookup_words = 0.0;
    bind_words   = 0.0;
    clear_words  = 0.0;
    scrub_words  = 0.0;
    frame_words  = 0.0;
    offered_words = 0.0;
    case (m)
      PENDING_FRAMES: begin
        lookup_words  = 2976.0;
        bind_words    = 720.0;
        clear_words   = 266.0;
        scrub_words   = 131.0;
        frame_words   = 6548.0;
        offered_words = NEED_4X4_WORDS;
      end
      PENDING_2X6: begin
        lookup_words  = 1488.0;
        bind_words    = 720.0;
        clear_words   = 266.0;
        scrub_words   = 131.0;
        frame_words   = 6548.0;
        offered_words = NEED_2X6_WORDS;
      end
      LOOKUPS: begin
        lookup_words = 2121.0;
        bind_words   = 720.0;
        clear_words  = 266.0;
        scrub_words  = 131.0;
      end
      default: frame_words = 1.0;
    endcase
  endtask

  function automatic string mix_name();
    string name, how;
    case (mix)
      ALTERNATE:      return "strict alternation";
      PENDING_FRAMES: name = "4x4 pending 64-byte";
      PENDING_2X6:    name = "2x6 pending 64-byte";
      default:        name = "lookups and binds";
    endcase
    case (form)
      WHOLE:   how = "whole operations";
      MIXED:   how = "requests mixed";
      default: how = $sformatf("offered at %0.2fM", offered_words);
    endcase
    return {name, ", ", how, correlated ? ", correlated" : ""};
  endfunction

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  // words of one operation on average
  localparam real LOOKUP_SIZE = 5.0;
  localparam real BIND_SIZE = 48.0;
  localparam real CLEAR_SIZE = 2.96;
  localparam real SCRUB_SIZE = 4.0;
  localparam real FRAME_SIZE = 44.0;

  // address plan: the table in the lower half, buckets of two pairs, the
  // pending log and descriptors in the upper half
  localparam int QUEUES = 64;
  localparam int RELEASE_LAG = 200;

  // rings rather than queues, because Verilator 5.046 loses the contents of
  // a queue of wide structures inside an unpacked array
  localparam int RING = 4096;

  sram_req_t  backlog [CLIENTS][RING];
  int         backlog_head [CLIENTS];
  int         backlog_tail [CLIENTS];
  logic [5:0] next_tag [CLIENTS];
  logic [17:0] scrub_bucket = '0;
  logic [15:0] log_pair = '0;
  logic [15:0] last_header [QUEUES];
  int          records = 0;
  logic [17:0] written_bucket [4];
  int          written_next = 0;

  function automatic void note_written(input logic [17:0] bucket);
    written_bucket[written_next % 4] = bucket;
    written_next++;
  endfunction

  int pushed_requests = 0;

  function automatic void push(input logic [1:0] client, input sram_req_t r);
    backlog[client][backlog_tail[client] % RING] = r;
    backlog_tail[client]++;
    pushed_requests++;
  endfunction

  function automatic int waiting(input logic [1:0] client);
    return backlog_tail[client] - backlog_head[client];
  endfunction

  function automatic sram_req_t make(input bit write, input logic [19:0] pair);
    sram_req_t r;
    r.write = write;
    r.pair  = pair;
    r.wdata = {$urandom, $urandom, 6'($urandom)};
    r.tag   = '0;
    return r;
  endfunction

  function automatic logic [19:0] bucket_pair(input logic [17:0] bucket, input bit second);
    return {1'b0, bucket, second};
  endfunction

  function automatic void add_lookup(output logic [17:0] bucket);
    if (correlated && written_next >= 4 && uniform() < 0.25)
      bucket = written_bucket[$urandom % 4];
    else
      bucket = 18'($urandom);
    push(TABLE, make(1'b0, bucket_pair(bucket, 1'b0)));
    push(TABLE, make(1'b0, bucket_pair(bucket, 1'b1)));
    if (uniform() < 0.25) begin
      logic [17:0] alternate;
      alternate = 18'($urandom);
      push(TABLE, make(1'b0, bucket_pair(alternate, 1'b0)));
      push(TABLE, make(1'b0, bucket_pair(alternate, 1'b1)));
    end
  endfunction

  // header lookup, four pending keys with a two-pair insert each, and the
  // connection key with one slot pair
  function automatic void add_bind();
    logic [17:0] bucket;
    add_lookup(bucket);
    for (int k = 0; k < 4; k++) begin
      add_lookup(bucket);
      push(TABLE, make(1'b1, bucket_pair(bucket, 1'b0)));
      push(TABLE, make(1'b1, bucket_pair(bucket, 1'b1)));
      note_written(bucket);
    end
    add_lookup(bucket);
    push(TABLE, make(1'b1, bucket_pair(bucket, 1'($urandom))));
    note_written(bucket);
  endfunction

  // a slot clear, and for a key in its alternate bucket the primary bucket
  // read and its overflow count written back
  function automatic void add_clear();
    logic [17:0] bucket;
    bucket = 18'($urandom);
    push(TABLE, make(1'b1, bucket_pair(bucket, 1'($urandom))));
    note_written(bucket);
    if (uniform() < 0.12) begin
      bucket = 18'($urandom);
      push(TABLE, make(1'b0, bucket_pair(bucket, 1'b0)));
      push(TABLE, make(1'b0, bucket_pair(bucket, 1'b1)));
      push(TABLE, make(1'b1, bucket_pair(bucket, 1'b0)));
      push(TABLE, make(1'b1, bucket_pair(bucket, 1'b1)));
    end
  endfunction

  function automatic void add_scrub();
    push(SCRUBBER, make(1'b0, bucket_pair(scrub_bucket, 1'b0)));
    push(SCRUBBER, make(1'b0, bucket_pair(scrub_bucket, 1'b1)));
    scrub_bucket = scrub_bucket + 18'd1;
  endfunction

  // a 64-byte pending frame: its record of nine pairs written, the
  // descriptor and the previous header of its queue read and rewritten, and
  // an older record read for release
  function automatic void add_frame();
    logic [5:0]  queue;
    logic [15:0] header;
    header = log_pair;
    queue = correlated ? 6'($urandom % 4) : 6'($urandom);
    for (int p = 0; p < 9; p++)
      push(PENDING, make(1'b1, {4'b1000, 16'(header + 16'(p))}));
    push(PENDING, make(1'b0, {4'b1111, 16'(queue)}));
    push(PENDING, make(1'b1, {4'b1111, 16'(queue)}));
    push(PENDING, make(1'b0, {4'b1000, last_header[queue]}));
    push(PENDING, make(1'b1, {4'b1000, last_header[queue]}));
    last_header[queue] = header;
    if (correlated && uniform() < 0.5)
      for (int p = 0; p < 9; p++)
        push(PENDING, make(1'b0, {4'b1000, 16'(header + 16'(p))}));
    else if (records >= RELEASE_LAG)
      for (int p = 0; p < 9; p++)
        push(PENDING, make(1'b0, {4'b1000, 16'(header - 16'(9 * RELEASE_LAG) + 16'(p))}));
    else
      for (int p = 0; p < 9; p++)
        push(PENDING, make(1'b0, {4'b1010, 16'($urandom)}));
    log_pair = log_pair + 16'd9;
    records++;
  endfunction

  // alternation: a read pair and a write pair of other pairs, in turn
  function automatic void add_alternate();
    push(PENDING, make(1'b0, {4'b1010, 16'($urandom)}));
    push(PENDING, make(1'b1, {4'b1000, log_pair}));
    log_pair = log_pair + 16'd1;
  endfunction

  function automatic void add_operation(input logic [1:0] client);
    real table_rate, pick;
    if (mix == ALTERNATE) begin
      add_alternate();
    end else if (client == PENDING) begin
      add_frame();
    end else if (client == SCRUBBER) begin
      add_scrub();
    end else begin
      table_rate = lookup_words / LOOKUP_SIZE + bind_words / BIND_SIZE + clear_words / CLEAR_SIZE;
      pick = uniform() * table_rate;
      if (pick < lookup_words / LOOKUP_SIZE) begin
        logic [17:0] unused_bucket;
        add_lookup(unused_bucket);
      end else if (pick < lookup_words / LOOKUP_SIZE + bind_words / BIND_SIZE) begin
        add_bind();
      end else begin
        add_clear();
      end
    end
  endfunction

  // the next client of the stream
  int whole_client = -1;

  function automatic int pick_client();
    real weight [CLIENTS];
    real total, pick;
    if (mix == ALTERNATE)
      return int'(PENDING);
    if (form != MIXED) begin
      weight[TABLE]    = lookup_words / LOOKUP_SIZE + bind_words / BIND_SIZE + clear_words / CLEAR_SIZE;
      weight[PENDING]  = frame_words / FRAME_SIZE;
      weight[SCRUBBER] = scrub_words / SCRUB_SIZE;
    end else begin
      weight[TABLE]    = lookup_words + bind_words + clear_words;
      weight[PENDING]  = frame_words;
      weight[SCRUBBER] = scrub_words;
    end
    total = weight[TABLE] + weight[PENDING] + weight[SCRUBBER];
    pick = uniform() * total;
    for (int c = 0; c < CLIENTS - 1; c++) begin
      if (pick < weight[c])
        return c;
      pick -= weight[c];
    end
    return CLIENTS - 1;
  endfunction

  function automatic int next_client();
    int c;
    if (whole && whole_client >= 0 && waiting(2'(whole_client)) != 0)
      return whole_client;
    c = pick_client();
    if (waiting(2'(c)) == 0)
      add_operation(2'(c));
    whole_client = c;
    return c;
  endfunction

  // stream player: one request offered at a time, in stream order
  bit playing = 1'b0;

  function automatic sram_req_t take(input logic [1:0] c);
    sram_req_t r;
    r = backlog[c][backlog_head[c] % RING];
    backlog_head[c]++;
    r.tag = next_tag[c];
    next_tag[c] = next_tag[c] + 6'd1;
    return r;
  endfunction

  always @(posedge core_clk) begin
    if (core_reset) begin
      request_valid <= '0;
    end else if (form == OFFERED) begin
      for (int c = 0; c < CLIENTS; c++)
        if (!request_valid[c] || request_ready[c]) begin
          request_valid[c] <= 1'b0;
          if (waiting(2'(c)) != 0) begin
            request[c] <= take(2'(c));
            request_valid[c] <= 1'b1;
          end
        end
    end else if (request_valid == '0 || (request_valid & request_ready) != '0) begin
      request_valid <= '0;
      if (playing) begin
        int c;
        c = next_client();
        request[c] <= take(2'(c));
        request_valid[c] <= 1'b1;
      end
    end
  end

  // Arrivals of an offered mix. The gap after an operation is its words
  // over the word rate, drawn from an exponential law, in core clocks.
  localparam real CORE_PERIOD = 11.112;

  real arrival_clock = 0.0;
  real core_clock_count = 0.0;
  int  backlog_most = 0;

  function automatic int backlog_total();
    int total;
    total = 0;
    for (int c = 0; c < CLIENTS; c++)
      total += waiting(2'(c));
    return total;
  endfunction

  always @(posedge core_clk) begin
    core_clock_count += 1.0;
    if (form == OFFERED && playing) begin
      while (arrival_clock <= core_clock_count) begin
        int  requests_before;
        real words_per_clock;
        requests_before = pushed_requests;
        add_operation(2'(pick_client()));
        words_per_clock = offered_words * CORE_PERIOD / 1000.0;
        arrival_clock += -$ln(1.0 - uniform()) * 2.0 * real'(pushed_requests - requests_before) / words_per_clock;
      end
      if (backlog_total() > backlog_most)
        backlog_most = backlog_total();
    end
  end

  // Scoreboard, in the order of the pushes into the crossing, because the
  // landing registers of the ports may pass each other.
  logic [69:0] shadow [logic [19:0]];
  typedef struct packed {
    logic [5:0]  tag;
    logic [69:0] data;
  } expect_t;
  expect_t expected [CLIENTS][RING];
  int      expected_head [CLIENTS];
  int      expected_tail [CLIENTS];
  int      reads_checked = 0;

  function automatic logic [69:0] stored(input logic [19:0] pair);
    return shadow.exists(pair) ? shadow[pair] : 70'd0;
  endfunction

  always @(posedge core_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (response_valid[c]) begin
        if (expected_head[c] == expected_tail[c]) begin
          check(1'b0, $sformatf("client %0d: response without a request", c));
        end else begin
          expect_t e;
          e = expected[c][expected_head[c] % RING];
          expected_head[c]++;
          reads_checked++;
          if (response[c].tag != e.tag || response[c].rdata != e.data)
            check(1'b0, $sformatf("client %0d tag %0d: tag %0d data %h, expected %h",
                                  c, e.tag, response[c].tag, response[c].rdata, e.data));
        end
      end
    end

    if (dut.command_push) begin
      logic [1:0] c;
      sram_req_t  r;
      c = dut.command_in.client;
      r = dut.command_in.request;
      if (r.write) begin
        shadow[r.pair] = r.wdata;
      end else begin
        expect_t e;
        e.tag = r.tag;
        e.data = stored(r.pair);
        expected[c][expected_tail[c] % RING] = e;
        expected_tail[c]++;
      end
    end
  end

  int parity_events = 0;

  int restarts = 0;
  bit started = 1'b0;

  always @(posedge core_clk) begin
    if (parity_event)
      parity_events++;
    if (restart && started)
      restarts++;
  end

  // efficiency at the pins: words over the clocks from the first word of
  // the window to its last
  longint sram_clocks = 0;
  longint words = 0;
  longint window_start = 0;
  longint first_clock = 0;
  longint last_clock = 0;
  longint queue_empty = 0;
  longint issued = 0;
  longint busy = 0;
  longint hazards = 0;
  bit     measuring = 1'b0;
  bit     hazard_last = 1'b0;

  // A clock is busy when the sequencer issues a word or has work: a
  // command in its registers or the queue's output, or a held write.
  always @(negedge sram_clk) begin
    sram_clocks++;
    if (measuring && words > window_start && words < window_start + longint'(WINDOW)) begin
      if (dut.issue)
        issued++;
      if (dut.issue || dut.command_valid || dut.next_valid || dut.queue_output_valid || dut.held_count != 0)
        busy++;
      if (dut.hazard && !hazard_last)
        hazards++;
    end
    hazard_last = dut.hazard;
    if (!pad_ce_n) begin
      words++;
      if (words == window_start + 1)
        first_clock = sram_clocks;
      if (words == window_start + longint'(WINDOW))
        last_clock = sram_clocks;
    end
    if (measuring && words > window_start && words < window_start + longint'(WINDOW)
        && !dut.command_valid)
      queue_empty++;
  end

  function automatic int outstanding();
    int total;
    total = 0;
    for (int c = 0; c < CLIENTS; c++)
      total += expected_tail[c] - expected_head[c];
    return total;
  endfunction

  // A full mix is measured over the window at the pins. An offered mix
  // leaves the sequencer idle when no work has arrived, so it is measured
  // over its busy clocks, and must not build a backlog beyond the rings.
  task automatic measure(input mix_t m, input form_t f, input bit keys_correlated, input real floor);
    real   percent;
    int    guard;
    set_mix(m, f, keys_correlated);
    whole_client = -1;
    window_start = words + 400;
    queue_empty = 0;
    issued = 0;
    busy = 0;
    hazards = 0;
    backlog_most = 0;
    arrival_clock = core_clock_count;
    measuring = 1'b1;
    playing = 1'b1;
    guard = 0;
    while (words < window_start + longint'(WINDOW) && guard < 40 * WINDOW) begin
      @(posedge sram_clk);
      guard++;
    end
    playing = 1'b0;
    measuring = 1'b0;
    if (words < window_start + longint'(WINDOW)) begin
      check(1'b0, $sformatf("%s: window not completed", mix_name()));
    end else if (f == OFFERED) begin
      real carried;
      percent = 100.0 * real'(issued) / real'(busy);
      carried = 100.0 * real'(WINDOW) / real'(last_clock - first_clock + 1);
      $display("%-51s %0d words in %0d busy clocks, %6.2f %%, carried %6.2f %% of the clock, backlog at most %0d, %0d hazards",
               mix_name(), issued, busy, percent, carried, backlog_most, hazards);
      check(percent >= floor, $sformatf("%s: %0.2f %% is below %0.2f %%", mix_name(), percent, floor));
      check(backlog_most < RING / 2, $sformatf("%s: backlog of %0d requests", mix_name(), backlog_most));
    end else begin
      percent = 100.0 * real'(WINDOW) / real'(last_clock - first_clock + 1);
      $display("%-51s %0d words in %0d clocks, %6.2f %%, queue empty %0d clocks, %0d hazards",
               mix_name(), WINDOW, last_clock - first_clock + 1, percent, queue_empty, hazards);
      check(percent >= floor, $sformatf("%s: %0.2f %% is below %0.2f %%", mix_name(), percent, floor));
    end

    guard = 0;
    for (int c = 0; c < CLIENTS; c++)
      backlog_head[c] = backlog_tail[c];
    while ((request_valid != '0 || outstanding() != 0) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    check(outstanding() == 0, $sformatf("%s: %0d reads without a response", mix_name(), outstanding()));
    repeat (40) @(posedge core_clk);
  endtask

  initial begin
    int seed;
    request = '0;
    request_valid = '0;
    reg_request = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      next_tag[c] = '0;
      backlog_head[c] = 0;
      backlog_tail[c] = 0;
      expected_head[c] = 0;
      expected_tail[c] = 0;
    end
    for (int q = 0; q < QUEUES; q++)
      last_header[q] = 16'hFFF0 - 16'(q);

    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    sram_reset = 1'b0;
    repeat (20) @(posedge core_clk);
    started = 1'b1;

    measure(ALTERNATE, WHOLE, 1'b0, ALTERNATION_PERCENT);
    measure(PENDING_FRAMES, WHOLE, 1'b0, PENDING_NEED_PERCENT);
    measure(PENDING_FRAMES, MIXED, 1'b0, PENDING_NEED_PERCENT);
    measure(LOOKUPS, WHOLE, 1'b0, BUDGET_PERCENT);
    measure(LOOKUPS, MIXED, 1'b0, BUDGET_PERCENT);
    measure(PENDING_2X6, WHOLE, 1'b0, PENDING_2X6_NEED_PERCENT);
    measure(PENDING_2X6, MIXED, 1'b0, PENDING_2X6_NEED_PERCENT);
    measure(PENDING_FRAMES, MIXED, 1'b1, PENDING_NEED_PERCENT);
    measure(PENDING_2X6, MIXED, 1'b1, PENDING_2X6_NEED_PERCENT);
    measure(PENDING_FRAMES, OFFERED, 1'b1, PENDING_NEED_PERCENT);
    measure(PENDING_2X6, OFFERED, 1'b1, PENDING_2X6_NEED_PERCENT);

    check(parity_events == 0 && restarts == 0,
          $sformatf("%0d parity events and %0d restarts", parity_events, restarts));
    check(reads_checked > WINDOW, $sformatf("%0d reads checked", reads_checked));
    check(sram.errors == 0, $sformatf("%0d errors reported by the sram model", sram.errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sram rate testbench failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
