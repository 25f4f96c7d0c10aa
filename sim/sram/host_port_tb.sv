module host_port_tb;
  import npb_pkg::*;

  localparam int ANALYZERS = 4;
  localparam realtime SCLK_HALF = 20.0;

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

  // core clock and resets
  logic core_clk = 1'b0;
  always #5.556 core_clk = ~core_clk;

  logic       board_reset = 1'b1;
  logic       test_reset = 1'b0;
  logic [2:0] soft_count = '0;
  int         soft_resets = 0;
  logic       core_reset;

  assign core_reset = board_reset || test_reset || soft_count != 3'd0;

  // device under test
  logic         spi_sclk = 1'b0;
  logic         spi_cs_n = 1'b1;
  logic         spi_mosi = 1'b0;
  logic         spi_miso;
  reg_request_t reg_request;
  logic [31:0]  reg_rdata, peer_rdata;
  logic [31:0]  status_in;
  logic [3:0]   irq_events = '0;
  logic         host_irq_n;
  logic [3:0]   irq_status;
  logic [15:0]  domain_reset_request;

  host_port #(.ANALYZERS(ANALYZERS)) dut (.*);

  assign status_in = 32'h0107_0F05;

  // the core soft reset, stretched as a reset synchronizer would
  always @(posedge core_clk) begin
    if (domain_reset_request[0]) begin
      soft_count <= 3'd4;
      soft_resets++;
    end else if (soft_count != 3'd0) begin
      soft_count <= soft_count - 3'd1;
    end
  end

  // another register unit on the bus, block 0x0100
  logic [31:0] peer [16];
  int          peer_writes = 0;

  always @(posedge core_clk) begin
    if (reg_request.valid) begin
      peer_rdata <= '0;
      if (reg_request.address[15:4] == 12'h010) begin
        if (reg_request.write) begin
          peer[reg_request.address[3:0]] <= reg_request.wdata;
          peer_writes++;
        end else begin
          peer_rdata <= peer[reg_request.address[3:0]];
        end
      end
    end
  end

  // the peer's region register
  always @(posedge core_clk)
    reg_rdata <= peer_rdata;

  initial begin
    peer_rdata = '0;
    for (int i = 0; i < 16; i++)
      peer[i] = '0;
  end

  // read answer timing: the core must load the word before the falling edge
  // that puts bit 31 on MISO, 8.5 bit times after the rising edge of bit 40
  realtime bit40_rise = 0.0;
  realtime answer_delay = 0.0;
  realtime answer_latest = 0.0;
  int      answers = 0;

  always @(posedge core_clk)
    if (!core_reset && dut.read_wait[2]) begin
      answer_delay = $realtime - bit40_rise;
      answers++;
      if (answer_delay > answer_latest)
        answer_latest = answer_delay;
    end

  // spi master, mode 0, most significant bit first
  task automatic spi_frame(input logic [63:0] frame, input int bits, output logic [31:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 63; i > 63 - bits; i--) begin
      spi_mosi = frame[i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (i == 40)
        bit40_rise = $realtime;
      if (i < 32)
        miso_word[i] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(4 * SCLK_HALF);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] miso_word;
    spi_frame({1'b0, 7'd0, address, 8'd0, data}, 64, miso_word);
    check(miso_word == 32'd0, $sformatf("MISO %h during a write", miso_word));
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    int answers_before;
    answers_before = answers;
    spi_frame({1'b1, 7'd0, address, 8'd0, 32'd0}, 64, data);
    // a read cut by a core reset loads nothing and returns zero
    if (!core_reset) begin
      check(answers == answers_before + 1, $sformatf("%0d read words loaded in one read", answers - answers_before));
      check(answer_delay < 17.0 * SCLK_HALF,
            $sformatf("read word loaded %0.1f ns after bit 40, bit 31 leaves at %0.1f ns",
                      answer_delay, 17.0 * SCLK_HALF));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    spi_read(address, data);
    check(data == value, $sformatf("%s: read %h, expected %h", name, data, value));
  endtask

  task automatic settle();
    repeat (10) @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] values [8];
    int writes_before;

    // first word straight after board reset
    repeat (6) @(posedge core_clk);
    @(negedge core_clk) board_reset = 1'b0;
    @(posedge core_clk);
    spi_write(16'h0103, 32'h1234_5678);
    settle();
    check(peer[3] == 32'h1234_5678, $sformatf("first word after board reset wrote %h", peer[3]));
    check(peer_writes == 1, $sformatf("first word: %0d writes", peer_writes));

    // identification
    expect_read(16'h0000, 32'h4E50_4231, "ID");
    expect_read(16'h0001, 32'h0000_0144, "VARIANT");
    expect_read(16'h0004, 32'h0107_0F05, "STATUS");
    expect_read(16'h0103, 32'h1234_5678, "peer register");
    expect_read(16'h0007, 32'h0000_0000, "unmapped address");

    // writes and reads at 25 MHz
    for (int i = 0; i < 8; i++) begin
      values[i] = $urandom;
      spi_write(16'h0100 + 16'(i), values[i]);
    end
    for (int i = 0; i < 8; i++)
      expect_read(16'h0100 + 16'(i), values[i], $sformatf("peer register %0d", i));

    // interrupts
    check(host_irq_n == 1'b1, "interrupt idle after reset");
    spi_write(16'h0009, 32'h0000_0004);
    expect_read(16'h0009, 32'h0000_0004, "IRQ_ENABLE");
    @(posedge core_clk) irq_events <= 4'b0010;
    @(posedge core_clk) irq_events <= 4'b0000;
    settle();
    check(host_irq_n == 1'b1, "masked event leaves the interrupt high");
    @(posedge core_clk) irq_events <= 4'b0100;
    @(posedge core_clk) irq_events <= 4'b0000;
    settle();
    check(host_irq_n == 1'b0, "enabled event pulls the interrupt low");
    expect_read(16'h0008, 32'h0000_0006, "IRQ_STATUS");
    check(irq_status == 4'b0110, "IRQ_STATUS at the port");
    spi_write(16'h0008, 32'h0000_0004);
    settle();
    check(host_irq_n == 1'b1, "write one to clear releases the interrupt");
    expect_read(16'h0008, 32'h0000_0002, "IRQ_STATUS after clear");
    check(irq_status == 4'b0010, "IRQ_STATUS at the port after clear");

    // domain resets held by the register
    spi_write(16'h0002, 32'h0000_0306);
    settle();
    check(domain_reset_request == 16'h0306, $sformatf("RESET holds %h", domain_reset_request));
    expect_read(16'h0002, 32'h0000_0306, "RESET");
    spi_write(16'h0002, 32'h0000_0000);
    settle();
    check(domain_reset_request == 16'h0000, "RESET released");

    // transactions cut short have no effect
    writes_before = peer_writes;
    spi_frame({1'b0, 7'd0, 16'h0105, 8'd0, 32'hDEAD_BEEF}, 40, data);
    spi_frame({1'b0, 7'd0, 16'h0105, 8'd0, 32'hDEAD_BEEF}, 63, data);
    check(data == 32'd0, "MISO idle during a cut-short write");
    spi_frame({1'b0, 7'd0, 16'h0105, 8'd0, 32'hDEAD_BEEF}, 1, data);
    settle();
    check(peer_writes == writes_before, "cut-short writes have no effect");
    spi_write(16'h0105, 32'h0BAD_F00D);
    expect_read(16'h0105, 32'h0BAD_F00D, "full word after cut-short words");

    // core reset alone between words, with the toggle at either level
    for (int round = 0; round < 2; round++) begin
      spi_write(16'h0106, 32'h0000_0100 + round);
      settle();
      writes_before = peer_writes;
      @(negedge core_clk) test_reset = 1'b1;
      repeat (5) @(posedge core_clk);
      @(negedge core_clk) test_reset = 1'b0;
      settle();
      check(peer_writes == writes_before,
            $sformatf("core reset between words replays %0d writes", peer_writes - writes_before));
      expect_read(16'h0106, 32'h0000_0100 + round, "read after a core reset between words");
    end

    // core reset alone inside a word: the word still lands once
    writes_before = peer_writes;
    fork
      spi_write(16'h0107, 32'h7777_0001);
      begin
        #(30 * 2 * SCLK_HALF);
        @(negedge core_clk) test_reset = 1'b1;
        repeat (4) @(posedge core_clk);
        @(negedge core_clk) test_reset = 1'b0;
      end
    join
    settle();
    check(peer_writes == writes_before + 1, "word around a core reset is written once");
    check(peer[7] == 32'h7777_0001, "word around a core reset has its data");

    // core reset over the end of a word: dropped, never replayed
    writes_before = peer_writes;
    fork
      spi_write(16'h0108, 32'h7777_0002);
      begin
        #(50 * 2 * SCLK_HALF);
        @(negedge core_clk) test_reset = 1'b1;
      end
    join
    repeat (8) @(posedge core_clk);
    @(negedge core_clk) test_reset = 1'b0;
    settle();
    check(peer_writes == writes_before, "word ending in a core reset is dropped");
    expect_read(16'h0108, 32'h0000_0000, "dropped word left its register");

    // a read during a core reset returns zero
    fork
      expect_read(16'h0000, 32'h0000_0000, "read during a core reset");
      begin
        @(negedge core_clk) test_reset = 1'b1;
        #(80 * 2 * SCLK_HALF);
        @(negedge core_clk) test_reset = 1'b0;
      end
    join
    settle();

    // core soft reset ends after one reset
    soft_resets = 0;
    spi_write(16'h0002, 32'h0000_0001);
    repeat (40) @(posedge core_clk);
    check(soft_resets == 1, $sformatf("%0d core soft resets from one write", soft_resets));
    check(!core_reset, "core soft reset has ended");
    expect_read(16'h0000, 32'h4E50_4231, "ID after a soft reset");
    expect_read(16'h0002, 32'h0000_0000, "RESET reads zero after a soft reset");

    $display("read words loaded at most %0.1f ns after bit 40, %0.1f ns before bit 31 leaves",
             answer_latest, 17.0 * SCLK_HALF - answer_latest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "host port testbench failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
