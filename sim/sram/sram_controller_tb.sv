module sram_controller_tb;
  import npb_pkg::*;

  parameter realtime FORWARD_DELAY = 5.4375;
  parameter realtime CLOCK_TO_OUTPUT = 4.2;
  parameter int      SEED = 1;

  localparam int CLIENTS = 3;
  localparam int POOL = 64;
  localparam logic [19:0] PARITY_PAIR = 20'hA5A5A;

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
  logic [5:0]  pool_index [CLIENTS];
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
      pool_index[c] = 0;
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
          pool_index[c] <= index;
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

    for (int c = 0; c < CLIENTS; c++) begin
      if (request_valid[c] && request_ready[c] && !directed) begin
        logic [5:0] index;
        index = pool_index[c];
        accept_sequence++;
        if (request[c].write) begin
          shadow[index] = request[c].wdata;
          shadow_known[index] = 1'b1;
          write_sequence[index] = accept_sequence;
        end else begin
          expect_t e;
          e.tag = request[c].tag;
          e.data = shadow[index];
          e.known = shadow_known[index];
          expected[c][ring_tail[c] % RING] = e;
          read_sequence[c][ring_tail[c] % RING] = accept_sequence;
          ring_tail[c]++;
        end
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

  // a port never accepts while its own domain is in reset, nor on the
  // restart clock, where every client drops the request it holds
  int ready_in_reset = 0;
  always @(negedge core_clk)
    if ((dut.core_held || restart) && request_ready != '0)
      ready_in_reset++;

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
    check((request_valid & request_ready) != '0, "a request taken in the clock after the restart");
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

    // random traffic with backpressure
    traffic = 1'b1;
    core_cycles(4000);
    traffic_percent = 100;
    core_cycles(2000);
    traffic_percent = 30;
    core_cycles(2000);
    traffic_percent = 80;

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

    check(sram.errors == 0, $sformatf("%0d errors reported by the sram model", sram.errors));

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
