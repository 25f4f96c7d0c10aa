module tb_table_port;
  import npb_pkg::*;

  parameter int CLOCKS = 400000;

  localparam int LATENCY_MAX = 16;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  sram_req_t  request;
  logic       request_valid = 1'b0;
  logic       request_ready;
  sram_req_t  sram_request;
  logic       sram_request_valid;
  logic       sram_request_ready = 1'b0;
  logic       sram_response_valid = 1'b0;
  logic       sram_restart = 1'b0;
  logic       request_staged;
  logic       replaying;
  logic [5:0] reads_outstanding;

  table_port dut (.*);

  // every request carries its serial number in pair
  sram_req_t issued [$];
  int        issued_reads [$];
  int        answered;
  int        serial;
  int        failures;

  // SRAM side
  longint    due [$];
  longint    now;
  int        hold;
  int        stall_percent;

  // replay of the last restart
  bit        collecting;
  longint    restart_clock;
  int        expect_next;
  int        replayed [$];
  int        required [$];
  int        allowed_from;
  int        answered_from;
  int        restarts, replays_checked, replayed_total, staged_restarts;
  bit        quiet;
  bit        restart;

  function automatic sram_req_t random_request(int number);
    sram_req_t r;
    r.write = ($urandom_range(99) < 40);
    r.pair  = 20'(number);
    r.wdata = {6'($urandom), $urandom, $urandom};
    r.tag   = 6'($urandom);
    return r;
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= 10) $display("FAIL clock %0d: %s", now, text);
  endtask

  // the reads without a response and the writes among the last 32 requests
  // are required, and any request among the last 64 may be replayed
  task automatic start_replay();
    int total = issued.size();
    required.delete();
    replayed.delete();
    for (int i = total > 32 ? total - 32 : 0; i < total; i++)
      if (issued[i].write) required.push_back(i);
    for (int i = answered; i < issued_reads.size(); i++)
      required.push_back(issued_reads[i]);
    required.sort();
    allowed_from = total > 64 ? total - 64 : 0;
    answered_from = answered;
    collecting = 1'b1;
    restart_clock = now;
    expect_next = total;
  endtask

  task automatic check_replay();
    int position = 0;
    int last = -1;
    foreach (replayed[k]) begin
      int number = replayed[k];
      if (number <= last) fail($sformatf("replay out of order: %0d after %0d", number, last));
      if (number < allowed_from) fail($sformatf("replay of %0d, older than the last 64", number));
      if (!issued[number].write && !is_unanswered(number)) fail($sformatf("replay of answered read %0d", number));
      if (position < required.size() && required[position] == number) position++;
      last = number;
    end
    if (position != required.size())
      fail($sformatf("replay lacks request %0d (%0d of %0d required found)", required[position], position, required.size()));
    replays_checked++;
    replayed_total += replayed.size();
    collecting = 1'b0;
  endtask

  function automatic bit is_unanswered(int number);
    for (int i = answered_from; i < issued_reads.size(); i++)
      if (issued_reads[i] == number) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    request = random_request(0);
    repeat (4) @(posedge clk);
    @(negedge clk) reset = 1'b0;
    stall_percent = 10;
    repeat (CLOCKS) @(posedge clk);
    quiet = 1'b1;
    repeat (1000) @(posedge clk);
    if (collecting) fail("replay did not end");
    if (restarts < 100 || staged_restarts < 10)
      fail($sformatf("%0d restarts, %0d with a request staged and the output free", restarts, staged_restarts));
    if (failures == 0)
      $display("table_port seed %0d: pass (%0d requests, %0d restarts, %0d with a request staged and the output free, %0d replays checked, %0d requests replayed)",
               seed, issued.size(), restarts, staged_restarts, replays_checked, replayed_total);
    else
      $display("table_port seed %0d: FAIL (%0d failures)", seed, failures);
    $finish;
  end

  always @(posedge clk) begin
    now <= now + 1;
    if (!reset) begin
      if (reads_outstanding != 6'(issued_reads.size() - answered))
        fail($sformatf("%0d reads outstanding, %0d expected", reads_outstanding, issued_reads.size() - answered));

      // requests in
      if (request_valid && request_ready) begin
        serial++;
        request <= random_request(serial);
      end
      request_valid <= $urandom_range(99) < 70;

      // issues, seen inside the port
      if (dut.issue) begin
        if (dut.stage.pair != 20'(issued.size())) fail($sformatf("request %0d issued out of order", dut.stage.pair));
        if (!dut.stage.write) issued_reads.push_back(issued.size());
        issued.push_back(dut.stage);
      end

      // SRAM accepts, replies and drops
      if (sram_request_valid && sram_request_ready) begin
        int number;
        number = int'(sram_request.pair);
        if (number >= issued.size() || sram_request != issued[number]) fail($sformatf("request %0d not as issued", number));
        else if (collecting && number < expect_next) replayed.push_back(number);
        else if (number != expect_next) fail($sformatf("request %0d sent, %0d expected", number, expect_next));
        else expect_next++;
        if (!sram_request.write) due.push_back(now + $urandom_range(LATENCY_MAX, 2));
      end
      if (sram_response_valid) answered++;

      if (sram_restart) begin
        restarts++;
        if ((!sram_request_valid || sram_request_ready) && request_staged) staged_restarts++;
        due.delete();
        start_replay();
      end else if (collecting && !replaying && now > restart_clock + 1) begin
        check_replay();
      end

      // restarts after a hold of the SRAM, or at any clock with the SRAM
      // ready, some of them inside a replay
      restart = 1'b0;
      if (hold > 0) begin
        hold <= hold - 1;
        sram_request_ready <= 1'b0;
        restart = hold == 1;
      end else if (!quiet && !sram_restart && $urandom_range(999) < 2) begin
        hold <= $urandom_range(12, 1);
        sram_request_ready <= 1'b0;
      end else if (!quiet && !sram_restart && $urandom_range(999) < 2) begin
        restart = 1'b1;
        sram_request_ready <= 1'b1;
      end else begin
        sram_request_ready <= $urandom_range(99) >= stall_percent;
      end
      sram_restart <= restart;

      // a response never comes in the clock of a restart
      sram_response_valid <= 1'b0;
      if (due.size() > 0 && due[0] <= now && !restart && !sram_restart) begin
        sram_response_valid <= 1'b1;
        void'(due.pop_front());
      end
    end
  end

endmodule
