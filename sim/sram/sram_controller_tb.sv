module sram_controller_tb;
  import npb_pkg::*;

  parameter realtime FORWARD_DELAY = 5.4375;
  parameter realtime CLOCK_TO_OUTPUT = 4.2;
  parameter int      SEED = 1;

  localparam int CLIENTS = 3;
  localparam int POOL = 64;
  localparam logic [19:0] PARITY_PAIR = 20'hA5A5A;
  localparam logic [19:0] HELD_PAIR = 20'h1_5A5A;
  localparam logic [69:0] HELD_DATA = 70'h0D_1234_5678_9ABC_DEF0;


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
    // a second generator, because an intra-assignment delay longer than
    // half a period is not kept by every simulator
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
  logic [31:0]             reg_rdata;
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

  // address pool, spread over both halves of the SRAM
  function automatic logic [19:0] pool_pair(input logic [5:0] index);
    return {index[5], 13'h0A53 ^ 13'(index * 97), index};
  endfunction

  // scoreboard state
  typedef struct packed {
    logic [5:0]  tag;
    logic [69:0] data;
    logic        known;
  } expect_t;

  // per-client rings of expected responses, in request order
  localparam int RING = 256;
  expect_t     expected [CLIENTS][RING];
  longint      read_sequence [CLIENTS][RING];
  int          ring_head [CLIENTS];
  int          ring_tail [CLIENTS];
  logic [69:0] shadow [POOL];
  bit          shadow_known [POOL];
  longint      write_sequence [POOL];
  longint      accept_sequence = 0;
  longint      done_sequence = 0;
  int          responses = 0;
  int          parity_events = 0;
  int          unexpected_parity = 0;
  bit          parity_expected = 1'b0;

  // traffic
  bit          traffic = 1'b0;
  bit          directed = 1'b0;
  int          traffic_percent = 60;
  logic [5:0]  next_tag [CLIENTS];

  function automatic sram_req_t random_request(input logic [5:0] tag, input logic [5:0] index);
    sram_req_t r;
    r.write = ($urandom_range(99) < 40);
    r.pair = pool_pair(index);
    r.wdata = {$urandom, $urandom, 6'($urandom)};
    r.tag = tag;
    return r;
  endfunction

  initial begin
    request = '0;
    request_valid = '0;
    reg_request = '0;
    for (int i = 0; i < POOL; i++) begin
      shadow[i] = '0;
      shadow_known[i] = 1'b1;
      write_sequence[i] = 0;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      ring_head[c] = 0;
      ring_tail[c] = 0;
      next_tag[c] = '0;
    end
  end

  // Resets change on the falling edge, so every process sampling on the
  // rising edge sees the same value.

  // clients: a request is held until it is taken
  always @(posedge core_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (directed) begin
      end else if (core_reset) begin
        request_valid[c] <= 1'b0;
      end else if (!request_valid[c] || request_ready[c]) begin
        if (traffic && $urandom_range(99) < traffic_percent) begin
          logic [5:0] index;
          index = 6'($urandom_range(POOL - 1));
          request[c] <= random_request(next_tag[c], index);
          next_tag[c] <= next_tag[c] + 6'd1;
          request_valid[c] <= 1'b1;
        end else begin
          request_valid[c] <= 1'b0;
        end
      end
    end
  end

  // scoreboard, in acceptance order
  always @(posedge core_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (response_valid[c] && !directed) begin
        responses++;
        if (ring_head[c] == ring_tail[c]) begin
          check(1'b0, $sformatf("client %0d: response without a request", c));
        end else begin
          expect_t e;
          e = expected[c][ring_head[c] % RING];
          done_sequence = read_sequence[c][ring_head[c] % RING];
          ring_head[c]++;
          check(response[c].tag == e.tag,
                $sformatf("client %0d: tag %0d, expected %0d", c, response[c].tag, e.tag));
          if (e.known)
            check(response[c].rdata == e.data,
                  $sformatf("client %0d tag %0d: data %h, expected %h", c, e.tag, response[c].rdata, e.data));
          if (!parity_expected)
            check(response[c].parity_error == 2'b00,
                  $sformatf("client %0d tag %0d: parity error %b", c, e.tag, response[c].parity_error));
        end
      end
    end

    // a reset loses every outstanding request; a response
    // registered before the reset still arrives
    if (restart || core_reset) begin
      for (int i = 0; i < POOL; i++)
        if (write_sequence[i] > done_sequence)
          shadow_known[i] = 1'b0;
      for (int c = 0; c < CLIENTS; c++)
        ring_head[c] = ring_tail[c];
    end

    // Requests land in registers of their own client before the arbiter,
    // so the order that counts is that of the pushes into the crossing.
    if (dut.command_push && !directed) begin
      logic [1:0] c;
      logic [5:0] index;
      sram_req_t  pushed;
      c = dut.command_in.client;
      pushed = dut.command_in.request;
      index = pushed.pair[5:0];
      accept_sequence++;
      if (pushed.write) begin
        shadow[index] = pushed.wdata;
        shadow_known[index] = 1'b1;
        write_sequence[index] = accept_sequence;
      end else begin
        expect_t e;
        e.tag = pushed.tag;
        e.data = shadow[index];
        e.known = shadow_known[index];
        expected[c][ring_tail[c] % RING] = e;
        read_sequence[c][ring_tail[c] % RING] = accept_sequence;
        ring_tail[c]++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (parity_event)
      parity_events++;
    if (parity_event && !parity_expected)
      unexpected_parity++;
  end

  // backpressure seen by the clients, from a full queue and from read credits
  int stalled = 0;
  int queue_full = 0;
  int credit_empty = 0;
  always @(negedge core_clk) begin
    if (!dut.core_held && (request_valid & ~request_ready) != '0)
      stalled++;
    if (!dut.core_held && dut.command_full)
      queue_full++;
    if (!dut.core_held && !dut.read_credit)
      credit_empty++;
  end

  // Order at the pins. Every request pushed into the crossing is matched to
  // the first word of its pair at the pins. Reads and writes keep their own
  // order, a write never passes a read, a read never passes a write to its
  // pair, at most READ_RUN reads pass a write, and a request reaches the pins
  // before its client has 32 newer ones, counted from the client's port. The
  // monitor is cleared when the controller is idle and stops at a reset,
  // which loses requests.
  localparam int READ_RUN = 8;
  localparam int REPLAY_SPAN = 32;
  localparam int LOG = 4096;

  bit          order_on = 1'b0;
  longint      order_accepted = 0;
  longint      order_oldest = 0;
  bit          log_write [LOG];
  logic [19:0] log_pair [LOG];
  int          log_client [LOG];
  longint      log_index [LOG];
  bit          log_issued [LOG];
  int          log_passed [LOG];
  longint      client_accepted [CLIENTS];
  longint      client_pushed [CLIENTS];
  int          most_passed = 0;
  longint      most_newer = 0;
  int          order_errors = 0;
  int          pairs_seen = 0;

  function automatic logic [11:0] log_slot(input longint i);
    return 12'(i % longint'(LOG));
  endfunction

  task automatic order_start();
    order_accepted = 0;
    order_oldest = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      client_accepted[c] = 0;
      client_pushed[c] = 0;
    end
    order_on = 1'b1;
  endtask

  task automatic order_error(input string message);
    order_errors++;
    if (order_errors <= 10)
      $display("ORDER at %0t: %s", $time, message);
  endtask

  // Acceptance is sampled late in the clock, after the clients and the
  // directed streams have settled, to avoid a race with either.
  always @(negedge core_clk) begin
    #2;
    if (core_reset || restart)
      order_on = 1'b0;
    if (order_on && dut.command_push) begin
      logic [11:0] slot;
      int          c;
      c = int'(dut.command_in.client);
      slot = log_slot(order_accepted);
      log_write[slot]  = dut.command_in.request.write;
      log_pair[slot]   = dut.command_in.request.pair;
      log_client[slot] = c;
      log_index[slot]  = client_pushed[c];
      log_issued[slot] = 1'b0;
      log_passed[slot] = 0;
      client_pushed[c]++;
      order_accepted++;
    end
    for (int c = 0; c < CLIENTS; c++)
      if (order_on && request_valid[c] && request_ready[c])
        client_accepted[c]++;
  end

  always @(negedge sram_clk) begin
    if (sram_reset)
      order_on = 1'b0;
    if (order_on && !pad_ce_n && !pad_address[0]) begin
      bit     write, found;
      longint match;
      write = !pad_we_n;
      found = 1'b0;
      match = 0;
      pairs_seen++;
      for (longint i = order_oldest; i < order_accepted && !found; i++) begin
        logic [11:0] slot;
        slot = log_slot(i);
        if (!log_issued[slot] && log_write[slot] == write) begin
          found = 1'b1;
          match = i;
        end
      end
      if (!found) begin
        order_error($sformatf("%s of pair %h at the pins was never accepted",
                              write ? "write" : "read", pad_address[20:1]));
      end else begin
        logic [11:0] slot;
        slot = log_slot(match);
        if (log_pair[slot] != pad_address[20:1])
          order_error($sformatf("%s of pair %h at the pins, %h expected",
                                write ? "write" : "read", pad_address[20:1], log_pair[slot]));
        for (longint i = order_oldest; i < match; i++) begin
          logic [11:0] earlier;
          earlier = log_slot(i);
          if (!log_issued[earlier]) begin
            if (write)
              order_error($sformatf("write of pair %h passed a read of pair %h",
                                    log_pair[slot], log_pair[earlier]));
            else if (log_pair[earlier] == log_pair[slot])
              order_error($sformatf("read of pair %h passed a write to the same pair", log_pair[slot]));
            else
              log_passed[earlier]++;
          end
        end
        if (write) begin
          if (log_passed[slot] > most_passed)
            most_passed = log_passed[slot];
          if (log_passed[slot] > READ_RUN)
            order_error($sformatf("write of pair %h passed by %0d reads", log_pair[slot], log_passed[slot]));
        end
        if (client_accepted[log_client[slot]] - log_index[slot] - 1 > most_newer)
          most_newer = client_accepted[log_client[slot]] - log_index[slot] - 1;
        if (client_accepted[log_client[slot]] - log_index[slot] > longint'(REPLAY_SPAN))
          order_error($sformatf("request of client %0d reached the pins behind %0d newer ones",
                                log_client[slot], client_accepted[log_client[slot]] - log_index[slot] - 1));
        log_issued[slot] = 1'b1;
        while (order_oldest < order_accepted && log_issued[log_slot(order_oldest)])
          order_oldest++;
      end
    end
  end

  // Ready is a register, so a port may accept in the first clock of a hold,
  // and the landing registers then drop the request. It never accepts later
  // in the hold, on the restart clock or in the clock after it, in which a
  // client still offers what it held before it saw the restart.
  int ready_in_reset = 0;
  bit restart_last = 1'b0;
  always @(negedge core_clk) begin
    if ((dut.core_held_last || restart || restart_last) && request_ready != '0)
      ready_in_reset++;
    restart_last = restart;
  end

  function automatic int outstanding();
    int total;
    total = 0;
    for (int c = 0; c < CLIENTS; c++)
      total += ring_tail[c] - ring_head[c];
    return total;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic sram_cycles(input int count);
    repeat (count) @(posedge sram_clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (outstanding() != 0 && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(40);
  endtask

  // sram domain reset, then the first request after it
  task automatic sram_domain_reset(input int length);
    int wait_cycles;
    @(negedge sram_clk) sram_reset = 1'b1;
    sram_cycles(length);
    @(negedge sram_clk) sram_reset = 1'b0;
    wait_cycles = 0;
    while (!restart && wait_cycles < 200) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    check(restart, "restart pulse after the sram domain reset");
    check((request_valid & request_ready) == '0, "no request taken on the restart clock");
    @(posedge core_clk);
    check(!restart, "restart lasts one clock");
    check((request_valid & request_ready) == '0, "no request taken in the clock after the restart");
    @(posedge core_clk);
    check((request_valid & request_ready) != '0, "a request taken in the second clock after the restart");
  endtask

  task automatic core_domain_reset(input int length);
    int wait_cycles;
    @(negedge core_clk) core_reset = 1'b1;
    core_cycles(length);
    @(negedge core_clk) core_reset = 1'b0;
    wait_cycles = 0;
    while ((request_valid & request_ready) == '0 && wait_cycles < 200) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    check(wait_cycles < 200, "a request taken after the core domain reset");
    $display("core reset of %0d clocks: first request taken %0d clocks after release", length, wait_cycles);
  endtask

  // directed single requests on one client, traffic stopped
  task automatic single_request(input int client, input bit write, input logic [19:0] pair,
                                input logic [69:0] data, input logic [5:0] tag);
    sram_req_t r;
    r.write = write;
    r.pair = pair;
    r.wdata = data;
    r.tag = tag;
    @(posedge core_clk);
    request[client] <= r;
    request_valid[client] <= 1'b1;
    @(posedge core_clk);
    while (!request_ready[client]) @(posedge core_clk);
    request_valid[client] <= 1'b0;
  endtask

  task automatic parity_read(input int client, input logic [69:0] data, input logic [1:0] error,
                             input string name);
    int wait_cycles;
    single_request(client, 1'b0, PARITY_PAIR, '0, 6'h2A);
    wait_cycles = 0;
    while (!response_valid[client] && wait_cycles < 100) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    check(response_valid[client], {name, ": response arrives"});
    check(response[client].tag == 6'h2A, {name, ": tag"});
    check(response[client].rdata == data,
          $sformatf("%s: data %h, expected %h", name, response[client].rdata, data));
    check(response[client].parity_error == error,
          $sformatf("%s: parity error %b, expected %b", name, response[client].parity_error, error));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    reg_request_t r;
    r.valid = 1'b1;
    r.write = 1'b0;
    r.address = address;
    r.wdata = 32'd0;
    @(posedge core_clk);
    reg_request <= r;
    @(posedge core_clk);
    reg_request <= '0;
    @(posedge core_clk);
    value = reg_rdata;
  endtask

  // directed streams: requests offered on consecutive clocks, in order
  localparam int BURST = 64;
  int          burst_count = 0;
  int          burst_client [BURST];
  sram_req_t   burst_request [BURST];

  task automatic burst_add(input int client, input bit write, input logic [19:0] pair,
                           input logic [69:0] data, input logic [5:0] tag);
    sram_req_t r;
    r.write = write;
    r.pair = pair;
    r.wdata = data;
    r.tag = tag;
    burst_client[burst_count] = client;
    burst_request[burst_count] = r;
    burst_count++;
  endtask

  // A request is offered at the falling edge and ready is read a nanosecond
  // later, so it is taken at the next rising edge.
  task automatic burst_play();
    for (int k = 0; k < burst_count; k++) begin
      @(negedge core_clk);
      request_valid <= '0;
      request[burst_client[k]] <= burst_request[k];
      request_valid[burst_client[k]] <= 1'b1;
      #1;
      while (!request_ready[burst_client[k]]) begin
        @(negedge core_clk);
        #1;
      end
    end
    @(negedge core_clk);
    request_valid <= '0;
    burst_count = 0;
  endtask

  // responses of the directed streams, by client and tag
  logic [69:0] directed_data [CLIENTS][64];
  bit          directed_seen [CLIENTS][64];

  always @(posedge core_clk)
    for (int c = 0; c < CLIENTS; c++)
      if (directed && response_valid[c]) begin
        directed_data[c][response[c].tag] = response[c].rdata;
        directed_seen[c][response[c].tag] = 1'b1;
      end

  task automatic directed_clear();
    for (int c = 0; c < CLIENTS; c++)
      for (int t = 0; t < 64; t++)
        directed_seen[c][t] = 1'b0;
  endtask

  // A held write must reach the SRAM although the SRAM domain is reset
  // before it is sent, because a client that has the answers of the reads
  // that passed it need not replay it. The reads in front keep the queue
  // full, so the write is held. The first form resets at the first answer of
  // a read behind the write. The second resets once four reads have passed
  // the write with no run begun, because the first answer can come only
  // after the run has begun, and the write may then be sent before the
  // reset is seen.
  task automatic held_write_reset(input bit at_answer, input logic [69:0] data);
    bit held;
    wait_idle();
    directed_clear();
    single_request(1, 1'b1, HELD_PAIR, ~data, 6'd0);
    core_cycles(40);
    for (int k = 0; k < 12; k++)
      burst_add(2, 1'b0, 20'h0_7B00 + 20'(k), '0, 6'(k));
    burst_add(0, 1'b1, HELD_PAIR, data, 6'd0);
    for (int k = 0; k < 12; k++)
      burst_add(1, 1'b0, 20'h0_7C00 + 20'(k), '0, 6'(k));
    fork
      burst_play();
      begin
        int wait_cycles;
        wait_cycles = 0;
        while (!(at_answer ? response_valid[1] : dut.held_count != 0 && !dut.draining && dut.reads_passed >= 4)
               && wait_cycles < 600) begin
          @(posedge sram_clk);
          wait_cycles++;
        end
        held = dut.held_valid != '0 && (at_answer || !dut.draining);
        $display("held write at the reset: %0d reads passed, run %0s, %0s", dut.reads_passed,
                 dut.draining ? "begun" : "not begun",
                 response_valid[1] ? "a read behind it answered" : "no read behind it answered");
        @(negedge sram_clk) sram_reset = 1'b1;
        sram_cycles(6);
        @(negedge sram_clk) sram_reset = 1'b0;
      end
    join
    core_cycles(200);
    check(held, at_answer ? "the write was still held at the first answer behind it"
                          : "the write was still held with no run begun after four reads");
    check(sram.peek({HELD_PAIR, 1'b0}) == {^data[69:35], data[69:35]}
          && sram.peek({HELD_PAIR, 1'b1}) == {^data[34:0], data[34:0]},
          $sformatf("held write across an sram domain reset: pair stored as %h %h",
                    sram.peek({HELD_PAIR, 1'b0}), sram.peek({HELD_PAIR, 1'b1})));
  endtask

  // SRAM clocks from a domain reset to CEN# high, the longest seen
  int cen_delay = 0;
  int cen_delay_most = 0;
  bit cen_counting = 1'b0;

  always @(posedge sram_clk) begin
    if (sram_reset && !cen_counting && !pad_cen_n) begin
      cen_counting = 1'b1;
      cen_delay = 0;
    end
    // a reset shorter than the run of held writes never raises CEN#
    if (cen_counting && !sram_reset && dut.reset_late == '0 && !pad_cen_n)
      cen_counting = 1'b0;
    if (cen_counting) begin
      cen_delay++;
      if (pad_cen_n === 1'b1) begin
        cen_counting = 1'b0;
        if (cen_delay > cen_delay_most)
          cen_delay_most = cen_delay;
      end
    end
  end

  // Hazards met by the sequencer: a read held back by a write to its pair,
  // counted apart when the write was held in the clock the read was taken.
  int hazards = 0;
  int same_clock_hazards = 0;

  bit hazard_last = 1'b0;

  // The start terms are registers formed a clock ahead, and each must equal
  // the state it stands for in every clock.
  int start_term_errors = 0;

  always @(negedge sram_clk) begin
    bit ready, open, hits_right, slots_right;
    ready = dut.head_read && !(dut.second_word || dut.draining || dut.run_spent);
    open = !dut.command_valid || (dut.command.request.write && !dut.held_full);
    hits_right = 1'b1;
    slots_right = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      if (dut.command_hits[slot] != (dut.held_valid[slot] && dut.held_pair[slot] == dut.command.request.pair))
        hits_right = 1'b0;
      if (dut.held_sent[slot] != (dut.start_write && dut.held_head == 2'(slot))
          || dut.held_filled[slot] != (dut.hold_write && dut.held_tail == 2'(slot)))
        slots_right = 1'b0;
    end
    if (dut.read_ready != ready || dut.command_open != open || (dut.head_read && !hits_right) || !slots_right
        || dut.run_spent != (dut.reads_passed == 4'(READ_RUN))) begin
      if (start_term_errors < 5)
        $display("start terms at %0t: ready %b/%b open %b/%b hits %b sent %b filled %b", $time,
                 dut.read_ready, ready, dut.command_open, open, dut.command_hits, dut.held_sent, dut.held_filled);
      start_term_errors++;
    end
  end

  always @(posedge sram_clk) begin
    if (dut.hazard && !hazard_last)
      hazards++;
    hazard_last = dut.hazard;
    if (dut.queue_take && dut.hold_write && !dut.queued.request.write
        && dut.queued.request.pair == dut.command.request.pair)
      same_clock_hazards++;
  end

  initial begin
    logic [69:0] value;
    logic [31:0] count;
    int          events_before;
    int          seed;

    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_cycles(10);
    @(negedge core_clk);
    core_reset = 1'b0;
    sram_reset = 1'b0;
    core_cycles(20);
    order_start();

    // random traffic with backpressure
    traffic = 1'b1;
    core_cycles(4000);
    traffic_percent = 100;
    core_cycles(2000);
    traffic_percent = 30;
    core_cycles(2000);
    traffic_percent = 80;
    check(order_on && pairs_seen > 5000 && order_errors == 0,
          $sformatf("order at the pins: %0d pairs, %0d errors", pairs_seen, order_errors));
    $display("order at the pins: %0d pairs, at most %0d reads passed a write, at most %0d newer requests",
             pairs_seen, most_passed, most_newer);
    check(most_passed == READ_RUN, $sformatf("at most %0d reads passed a write", most_passed));
    check(hazards > 10, $sformatf("%0d reads held back by a write to their pair", hazards));

    // sram domain reset in mid-traffic, long and short
    sram_domain_reset(6);
    core_cycles(1500);
    sram_domain_reset(1);
    core_cycles(1500);

    // core domain reset in mid-traffic, long and short
    core_domain_reset(5);
    core_cycles(1500);
    core_domain_reset(1);
    core_cycles(1500);

    // both at once
    fork
      begin
        @(negedge core_clk) core_reset = 1'b1;
        core_cycles(3);
        @(negedge core_clk) core_reset = 1'b0;
      end
      begin
        @(negedge sram_clk) sram_reset = 1'b1;
        sram_cycles(2);
        @(negedge sram_clk) sram_reset = 1'b0;
      end
    join
    core_cycles(3000);

    traffic = 1'b0;
    wait_idle();
    check(responses > 5000, $sformatf("%0d responses in the random phase", responses));
    check(queue_full > 100 && credit_empty > 100 && stalled > 1000,
          $sformatf("backpressure: %0d stalled, %0d queue full, %0d without read credit",
                    stalled, queue_full, credit_empty));
    $display("backpressure: %0d stalled, %0d queue full, %0d without read credit",
             stalled, queue_full, credit_empty);
    check(ready_in_reset == 0, $sformatf("%0d clocks with ready while the crossing was held or restarting", ready_in_reset));
    check(unexpected_parity == 0, $sformatf("%0d parity events without an injected fault", unexpected_parity));

    // parity injection
    directed = 1'b1;
    parity_expected = 1'b1;
    events_before = parity_events;
    value = {35'h5_1234_5678, 35'h2_8765_4321};
    single_request(2, 1'b1, PARITY_PAIR, value, 6'h01);
    core_cycles(40);
    check(sram.peek({PARITY_PAIR, 1'b0}) == {^value[69:35], value[69:35]},
          $sformatf("even word stored as %h", sram.peek({PARITY_PAIR, 1'b0})));
    check(sram.peek({PARITY_PAIR, 1'b1}) == {^value[34:0], value[34:0]},
          $sformatf("odd word stored as %h", sram.peek({PARITY_PAIR, 1'b1})));
    parity_read(1, value, 2'b00, "clean pair");

    sram.flip_bit({PARITY_PAIR, 1'b0}, 7);
    parity_read(1, value ^ (70'd1 << (35 + 7)), 2'b10, "even word, data bit");
    sram.flip_bit({PARITY_PAIR, 1'b0}, 7);
    sram.flip_bit({PARITY_PAIR, 1'b1}, 35);
    parity_read(0, value, 2'b01, "odd word, parity bit");
    sram.flip_bit({PARITY_PAIR, 1'b0}, 34);
    parity_read(2, value ^ (70'd1 << (35 + 34)), 2'b11, "both words");
    single_request(0, 1'b1, PARITY_PAIR, value, 6'h02);
    core_cycles(40);
    parity_read(0, value, 2'b00, "rewritten pair");
    core_cycles(10);

    check(parity_events - events_before == 3,
          $sformatf("%0d parity events, expected 3", parity_events - events_before));
    register_read(16'h000B, count);
    check(count == 32'd4, $sformatf("PARITY_ERRORS %0d, expected 4", count));
    register_read(16'h000A, count);
    check(count == 32'd0, "another address reads zero");

    // held writes: reads of a pair just behind its write, taken in the clock
    // the write is held and later, from the same client and from another.
    // The reads in front keep the queue full, so the writes are held.
    wait_idle();
    order_start();
    directed_clear();
    hazards = 0;
    same_clock_hazards = 0;
    single_request(1, 1'b1, 20'h1_2340, {70{1'b1}}, 6'd0);
    single_request(1, 1'b1, 20'h1_2341, {70{1'b1}}, 6'd0);
    core_cycles(40);
    for (int k = 0; k < 12; k++)
      burst_add(2, 1'b0, 20'h0_7700 + 20'(k), '0, 6'(k));
    burst_add(1, 1'b1, 20'h1_2340, 70'h15_5555_5555_5555_5501, 6'd0);
    burst_add(1, 1'b0, 20'h1_2340, '0, 6'd1);
    burst_add(0, 1'b0, 20'h0_7800, '0, 6'd0);
    burst_add(1, 1'b1, 20'h1_2341, 70'h2A_AAAA_AAAA_AAAA_AA02, 6'd2);
    burst_add(0, 1'b0, 20'h0_7801, '0, 6'd1);
    burst_add(0, 1'b0, 20'h0_7802, '0, 6'd2);
    burst_add(2, 1'b0, 20'h1_2341, '0, 6'd20);
    for (int k = 0; k < 8; k++)
      burst_add(0, 1'b0, 20'h0_7810 + 20'(k), '0, 6'(k + 3));
    burst_play();
    core_cycles(80);
    check(directed_seen[1][1] && directed_data[1][1] == 70'h15_5555_5555_5555_5501,
          $sformatf("read behind its own write: %h", directed_data[1][1]));
    check(directed_seen[2][20] && directed_data[2][20] == 70'h2A_AAAA_AAAA_AAAA_AA02,
          $sformatf("read behind another client's write: %h", directed_data[2][20]));
    $display("held writes: %0d hazards, %0d in the clock of holding", hazards, same_clock_hazards);
    check(same_clock_hazards > 0 && hazards >= 2,
          $sformatf("held writes met %0d hazards, %0d in the clock of holding", hazards, same_clock_hazards));

    // a write behind a long run of reads is sent after READ_RUN of them
    wait_idle();
    order_start();
    most_passed = 0;
    for (int k = 0; k < 12; k++)
      burst_add(k % 3, 1'b0, 20'h0_7900 + 20'(k), '0, 6'(k));
    burst_add(1, 1'b1, 20'h1_2342, 70'h1, 6'd0);
    for (int k = 0; k < 36; k++)
      burst_add(k % 3, 1'b0, 20'h0_7A00 + 20'(k), '0, 6'(k + 12));
    burst_play();
    core_cycles(80);
    check(most_passed == READ_RUN, $sformatf("the write was passed by %0d reads", most_passed));
    check(order_on && order_errors == 0,
          $sformatf("order at the pins in the directed streams: %0d errors", order_errors));

    held_write_reset(1'b1, HELD_DATA);
    held_write_reset(1'b0, ~HELD_DATA);

    $display("cen# rose at most %0d sram clocks after a domain reset", cen_delay_most);

    check(sram.errors == 0, $sformatf("%0d errors reported by the sram model", sram.errors));
    check(start_term_errors == 0, $sformatf("%0d clocks with a start term unlike its state", start_term_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sram controller testbench failed");
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
