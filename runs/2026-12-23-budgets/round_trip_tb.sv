module round_trip_tb;
  import npb_pkg::*;

  localparam int CLIENTS = 3;

  logic core_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_forward_clk = 1'b0;
  always #5.556 core_clk = ~core_clk;
  always #3.75 sram_clk = ~sram_clk;
  initial begin
    #5.4375;
    forever #3.75 sram_forward_clk = ~sram_forward_clk;
  end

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

  sram_model #(.CLOCK_TO_OUTPUT(4.2)) sram (
    .clk(pad_clk), .address(pad_address), .dq(pad_dq), .ce_n(pad_ce_n), .we_n(pad_we_n),
    .adv_ld(pad_adv_ld), .oe_n(pad_oe_n), .cen_n(pad_cen_n), .zz(pad_zz), .bw_n(pad_bw_n)
  );

  longint clock = 0;
  always @(posedge core_clk) clock <= clock + 1;

  // one read pair of client 0, from the clock it is accepted to the clock its response is seen
  task automatic read_once(input logic [19:0] pair, output int clocks);
    longint accepted;
    @(negedge core_clk);
    request[0] = '0;
    request[0].pair = pair;
    request_valid[0] = 1'b1;
    do @(posedge core_clk); while (!request_ready[0]);
    accepted = clock;
    @(negedge core_clk) request_valid[0] = 1'b0;
    do @(posedge core_clk); while (!response_valid[0]);
    clocks = int'(clock - accepted);
  endtask

  // a bucket is two pairs, asked for back to back
  task automatic read_bucket(input logic [19:0] pair, output int clocks);
    longint accepted;
    int     seen;
    @(negedge core_clk);
    request[0] = '0;
    request[0].pair = pair;
    request_valid[0] = 1'b1;
    do @(posedge core_clk); while (!request_ready[0]);
    accepted = clock;
    @(negedge core_clk) request[0].pair = pair + 20'd1;
    do @(posedge core_clk); while (!request_ready[0]);
    @(negedge core_clk) request_valid[0] = 1'b0;
    seen = 0;
    while (seen < 2) begin
      @(posedge core_clk);
      if (response_valid[0]) seen++;
    end
    clocks = int'(clock - accepted);
  endtask

  // n buckets asked for at once, so only the pins and the crossing limit them
  task automatic read_burst(input int buckets, output int clocks);
    longint accepted;
    int     sent, seen;
    @(negedge core_clk);
    request[0] = '0;
    request_valid[0] = 1'b1;
    sent = 0;
    seen = 0;
    accepted = -1;
    while (seen < 2 * buckets) begin
      @(posedge core_clk);
      if (request_valid[0] && request_ready[0]) begin
        if (accepted < 0) accepted = clock;
        sent++;
      end
      if (response_valid[0]) seen++;
      @(negedge core_clk);
      request[0].pair = 20'(sent * 37);
      request_valid[0] = sent < 2 * buckets;
    end
    clocks = int'(clock - accepted);
  endtask

  initial begin
    int clocks, low, high, total;
    request = '0;
    request_valid = '0;
    reg_request = '0;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    sram_reset = 1'b0;
    repeat (40) @(posedge core_clk);

    low = 1000;
    high = 0;
    total = 0;
    for (int n = 0; n < 45; n++) begin
      #(0.37 * n);
      read_once(20'(n * 11), clocks);
      low = clocks < low ? clocks : low;
      high = clocks > high ? clocks : high;
      total += clocks;
      repeat (30) @(posedge core_clk);
    end
    $display("pair read, idle controller: %0d to %0d core clocks, mean %0.2f", low, high, real'(total) / 45.0);

    low = 1000;
    high = 0;
    total = 0;
    for (int n = 0; n < 45; n++) begin
      #(0.37 * n);
      read_bucket(20'(n * 22), clocks);
      low = clocks < low ? clocks : low;
      high = clocks > high ? clocks : high;
      total += clocks;
      repeat (30) @(posedge core_clk);
    end
    $display("bucket read, idle controller: %0d to %0d core clocks, mean %0.2f", low, high, real'(total) / 45.0);

    for (int n = 0; n < 4; n++) begin
      int buckets;
      buckets = n == 0 ? 1 : n == 1 ? 4 : n == 2 ? 17 : 102;
      repeat (30) @(posedge core_clk);
      read_burst(buckets, clocks);
      $display("%0d buckets asked for at once: %0d core clocks to the last response", buckets, clocks);
    end
    $finish;
  end
endmodule
