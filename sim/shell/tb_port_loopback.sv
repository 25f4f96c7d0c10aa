`timescale 1ns / 1ps

module tb_port_loopback;
  import npb_pkg::*;

  localparam int PORT = 3;
  localparam logic [15:0] BASE = 16'(16'h0200 + 16 * PORT);

  // clocks: the shell plls, and a receive clock 100 ppm slow
  logic ref_clk = 1'b0;
  logic core_clk, tx_clk, tx_clk_90, sram_clk, sram_forward_clk;
  logic core_locked, tx_locked, sram_locked;
  logic rx_clk = 1'b0;

  always #20 ref_clk = !ref_clk;

  shell_clocking clocks (.*);

  // port under test
  logic         rx_reset = 1'b1, tx_reset = 1'b1, core_reset = 1'b1;
  logic         rgmii_rx_ctl = 1'b0;
  logic [3:0]   rgmii_rxd = '0;
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  stream32_t    rx_data, tx_data;
  logic         rx_valid, rx_ready, tx_valid, tx_ready;
  reg_request_t reg_request = '0;
  logic [31:0]  reg_rdata;
  logic         activity;

  ethernet_port #(.PORT(PORT)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  function automatic logic [31:0] fcs_of(input byte unsigned frame[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (frame[i]) begin
      for (int b = 0; b < 8; b++) begin
        logic feedback = crc[0] ^ frame[i][b];
        crc = crc >> 1;
        if (feedback) crc ^= 32'hEDB8_8320;
      end
    end
    return ~crc;
  endfunction

  // phy side: data change on the clock edges, the clock delayed by 2 ns
  task automatic phy_byte(input byte unsigned value, input logic valid, input logic error);
    rgmii_rxd = value[3:0];
    rgmii_rx_ctl = valid;
    #2.0002 rx_clk = 1'b1;
    #2.0002 rgmii_rxd = value[7:4];
    rgmii_rx_ctl = valid ^ error;
    #2.0002 rx_clk = 1'b0;
    #2.0002;
  endtask

  task automatic phy_idle(input int count);
    repeat (count) phy_byte(8'h00, 1'b0, 1'b0);
  endtask

  task automatic phy_frame(input byte unsigned frame[$], input logic bad_fcs = 1'b0, input int error_at = -1);
    logic [31:0] fcs = fcs_of(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    repeat (7) phy_byte(8'h55, 1'b1, 1'b0);
    phy_byte(8'hD5, 1'b1, 1'b0);
    foreach (frame[i]) phy_byte(frame[i], 1'b1, i == error_at);
    for (int i = 0; i < 4; i++) phy_byte(fcs[8*i +: 8], 1'b1, 1'b0);
    phy_idle(12);
  endtask

  function automatic void make_frame(output byte unsigned frame[$], input int length, input int seed);
    frame = {};
    for (int i = 0; i < length; i++) frame.push_back(8'((seed * 131 + i * 7 + (i >> 3)) ^ (i * seed)));
  endfunction

  // core side: collect receive frames, loop good ones back to transmit
  typedef struct {
    byte unsigned  bytes[$];
    frame_status_t status;
  } received_t;

  received_t   received[$];
  byte unsigned current[$];
  byte unsigned loop_queue[$][$];
  byte unsigned transmit_queue[$][$];
  logic        loopback = 1'b1;
  logic        hold_ready = 1'b0;

  assign rx_ready = !hold_ready;

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      automatic int count = rx_data.last ? (rx_data.bytes == 0 ? 4 : rx_data.bytes) : 4;
      for (int i = 0; i < count; i++) current.push_back(rx_data.data[31 - 8*i -: 8]);
      if (rx_data.last) begin
        received.push_back('{bytes: current, status: rx_data.status});
        if (rx_data.status == FRAME_GOOD && loopback) loop_queue.push_back(current);
        current = {};
      end
    end
  end

  // transmit stream from the loop queue, four bytes a word
  byte unsigned sending[$];
  int           send_index = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      tx_valid <= 1'b0;
    end else begin
      if (tx_valid && tx_ready && tx_data.last) begin
        sending = {};
        send_index = 0;
      end else if (tx_valid && tx_ready) begin
        send_index += 4;
      end
      if (sending.size() == 0 && loop_queue.size() != 0) begin
        sending = loop_queue.pop_front();
        transmit_queue.push_back(sending);
        send_index = 0;
      end
      tx_valid <= sending.size() != 0;
      if (sending.size() != 0) begin
        automatic int left = sending.size() - send_index;
        tx_data.last   <= left <= 4;
        tx_data.bytes  <= left >= 4 ? 2'd0 : 2'(left);
        tx_data.status <= FRAME_GOOD;
        for (int i = 0; i < 4; i++)
          tx_data.data[31 - 8*i -: 8] <= (send_index + i < sending.size()) ? sending[send_index + i] : 8'h00;
      end
    end
  end

  // line side: decode transmitted frames on txc
  byte unsigned line_frames[$][$];
  byte unsigned line_current[$];
  logic [3:0]   low_nibble;
  logic         line_enable, line_error_seen = 1'b0;

  always @(posedge rgmii_txc) begin
    low_nibble  <= rgmii_txd;
    line_enable <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (line_enable) begin
      line_current.push_back({rgmii_txd, low_nibble});
      if (rgmii_tx_ctl != line_enable) line_error_seen = 1'b1;
    end else if (line_current.size() != 0) begin
      line_frames.push_back(line_current);
      line_current = {};
    end
  end

  // register bus
  task automatic read_register(input int offset, output logic [31:0] value);
    @(posedge core_clk);
    reg_request <= '{valid: 1'b1, write: 1'b0, address: BASE + 16'(offset), wdata: '0};
    @(posedge core_clk);
    reg_request <= '0;
    @(posedge core_clk);
    value = reg_rdata;
  endtask

  task automatic expect_register(input int offset, input string name, input logic [31:0] expected);
    logic [31:0] value;
    read_register(offset, value);
    if (value != expected) fail($sformatf("%s = %0d, expected %0d", name, value, expected));
    else $display("ok   %s = %0d", name, value);
  endtask

  // checks
  task automatic check_line_frame(input byte unsigned sent[$], input byte unsigned line[$]);
    byte unsigned body[$];
    byte unsigned padded[$];
    logic [31:0] fcs;
    if (line.size() < 8 + 64) begin
      fail($sformatf("line frame of %0d bytes is short", line.size()));
      return;
    end
    for (int i = 0; i < 7; i++) if (line[i] != 8'h55) fail("preamble byte wrong");
    if (line[7] != 8'hD5) fail("sfd wrong");
    body = line[8:$];
    padded = sent;
    while (padded.size() < 60) padded.push_back(8'h00);
    if (body.size() != padded.size() + 4) begin
      fail($sformatf("line frame body %0d bytes, expected %0d", body.size(), padded.size() + 4));
      return;
    end
    for (int i = 0; i < padded.size(); i++)
      if (body[i] != padded[i]) begin
        fail($sformatf("line byte %0d is %02x, expected %02x", i, body[i], padded[i]));
        return;
      end
    fcs = fcs_of(padded);
    for (int i = 0; i < 4; i++)
      if (body[padded.size() + i] != fcs[8*i +: 8]) fail("line fcs wrong");
  endtask

  int          lengths[$] = '{64, 65, 66, 67, 100, 255, 1518};
  byte unsigned frame[$];
  byte unsigned short_frame[$];
  longint      good_bytes = 0;
  int          good_frames = 0;
  byte unsigned waiting_frame[$], cut_frame[$], after_frame[$];
  int          line_before;
  byte unsigned after_reset[$][$];

  function automatic bit is_cut_head(input byte unsigned sent[$], input byte unsigned line[$]);
    if (line.size() <= 8 || line.size() >= sent.size() + 8) return 1'b0;
    for (int i = 8; i < line.size(); i++) if (line[i] != sent[i - 8]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    wait (core_locked && tx_locked);
    repeat (4) @(posedge core_clk);
    core_reset = 1'b0;
    tx_reset = 1'b0;
    phy_idle(20);
    rx_reset = 1'b0;
    phy_idle(20);

    // good frames of several lengths
    foreach (lengths[i]) begin
      make_frame(frame, lengths[i] - 4, i + 1);
      phy_frame(frame);
      good_frames++;
      good_bytes += lengths[i] - 4;
    end

    // errors: bad fcs, receive error, short, long
    make_frame(frame, 76, 40);
    phy_frame(frame, 1'b1);
    make_frame(frame, 96, 41);
    phy_frame(frame, 1'b0, 30);
    make_frame(frame, 56, 42);
    phy_frame(frame);
    make_frame(frame, 1515, 43);
    phy_frame(frame);

    // a short frame straight from the core, padded by the mac
    make_frame(short_frame, 17, 44);
    loop_queue.push_back(short_frame);

    phy_idle(3000);

    if (received.size() != good_frames + 4) fail($sformatf("%0d frames received", received.size()));
    for (int i = 0; i < received.size() && i < good_frames; i++) begin
      make_frame(frame, lengths[i] - 4, i + 1);
      if (received[i].status != FRAME_GOOD) fail($sformatf("frame %0d status %0d", i, received[i].status));
      if (received[i].bytes != frame) fail($sformatf("frame %0d payload differs", i));
    end
    if (received.size() == good_frames + 4) begin
      if (received[good_frames].status != FRAME_FCS) fail("bad fcs frame not marked");
      if (received[good_frames + 1].status != FRAME_FCS) fail("receive error frame not marked");
      if (received[good_frames + 2].status != FRAME_LENGTH) fail("short frame not marked");
      if (received[good_frames + 3].status != FRAME_LENGTH) fail("long frame not marked");
    end

    expect_register(0, "RX_FRAMES", good_frames);
    expect_register(1, "RX_BYTES", 32'(good_bytes));
    expect_register(2, "RX_FCS_ERRORS", 2);
    expect_register(3, "RX_LENGTH", 2);
    expect_register(4, "RX_OVERRUNS", 0);
    expect_register(5, "TX_FRAMES", good_frames + 1);
    expect_register(6, "TX_BYTES", 32'(good_bytes + 17));

    if (line_frames.size() != transmit_queue.size())
      fail($sformatf("%0d frames on the line, %0d sent", line_frames.size(), transmit_queue.size()));
    for (int i = 0; i < line_frames.size() && i < transmit_queue.size(); i++)
      check_line_frame(transmit_queue[i], line_frames[i]);
    if (line_error_seen) fail("transmit error signalled");

    // overrun: the core stops reading while three long frames arrive
    received = {};
    loopback = 1'b0;
    hold_ready = 1'b1;
    for (int i = 0; i < 3; i++) begin
      make_frame(frame, 1514, 50 + i);
      phy_frame(frame);
    end
    hold_ready = 1'b0;
    phy_idle(200);
    make_frame(frame, 200, 60);
    phy_frame(frame);
    phy_idle(400);
    begin
      automatic int overruns = 0, good = 0;
      foreach (received[i]) begin
        if (received[i].status == FRAME_OVERRUN) overruns++;
        if (received[i].status == FRAME_GOOD) good++;
      end
      if (overruns == 0) fail("no overrun frame delivered");
      if (good != 1) fail($sformatf("%0d good frames after the overrun, expected 1", good));
      if (received[received.size() - 1].status != FRAME_GOOD) fail("frame after overrun not good");
      $display("ok   overrun: %0d frames delivered, %0d good, %0d overrun", received.size(), good, overruns);
      // all three long frames were cut, whether or not their overrun words merged
      expect_register(4, "RX_OVERRUNS", 3);
    end

    // receive domain reset while the core holds a frame half read
    received = {};
    fork
      begin
        make_frame(frame, 600, 70);
        phy_frame(frame);
      end
      begin
        wait (current.size() > 200);
        hold_ready = 1'b1;
        #200;
        rx_reset = 1'b1;
        #100;
        rx_reset = 1'b0;
        #100;
        hold_ready = 1'b0;
      end
    join
    phy_idle(100);
    make_frame(frame, 300, 71);
    phy_frame(frame);
    phy_idle(400);
    if (received.size() < 2) fail($sformatf("%0d frames after the reset", received.size()));
    else begin
      if (received[0].status != FRAME_OVERRUN) fail("partial frame not closed as overrun");
      if (received[received.size() - 1].status != FRAME_GOOD || received[received.size() - 1].bytes != frame)
        fail("frame after the reset is wrong");
      foreach (received[i]) if (i > 0 && i < received.size() - 1) fail("stale frame after the reset");
    end
    expect_register(7, "RX_PARTIAL", 1);

    // transmit domain reset, first with a frame waiting in the core, then with
    // a frame half written into the fifo
    loopback = 1'b0;
    line_before = line_frames.size();
    tx_reset = 1'b1;
    make_frame(waiting_frame, 100, 80);
    loop_queue.push_back(waiting_frame);
    #2us;
    tx_reset = 1'b0;
    #4us;

    make_frame(cut_frame, 1500, 81);
    loop_queue.push_back(cut_frame);
    wait (tx_valid);
    #1us;
    tx_reset = 1'b1;
    #2us;
    tx_reset = 1'b0;
    wait (sending.size() == 0 && loop_queue.size() == 0);
    make_frame(after_frame, 80, 82);
    loop_queue.push_back(after_frame);
    #20us;

    // the mac starts a frame before it is whole in the fifo, so the reset may
    // cut the head of the half written frame on the line; nothing else of it
    // may follow
    after_reset = {};
    for (int i = line_before; i < line_frames.size(); i++) begin
      if (is_cut_head(cut_frame, line_frames[i])) $display("ok   head of the cut frame, %0d bytes on the line", line_frames[i].size());
      else after_reset.push_back(line_frames[i]);
    end
    if (after_reset.size() != 2) begin
      fail($sformatf("%0d frames on the line after the transmit resets, expected 2", after_reset.size()));
      foreach (after_reset[i])
        $display("     line frame of %0d bytes, %p", after_reset[i].size(), after_reset[i][8:15]);
    end else begin
      check_line_frame(waiting_frame, after_reset[0]);
      check_line_frame(after_frame, after_reset[1]);
    end
    if (line_error_seen) fail("transmit error signalled after the transmit resets");
    expect_register(5, "TX_FRAMES", good_frames + 3);
    expect_register(6, "TX_BYTES", 32'(good_bytes + 17 + 100 + 80));

    if (errors != 0) $fatal(1, "tb_port_loopback: %0d errors", errors);
    $display("tb_port_loopback: pass");
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "tb_port_loopback: time-out");
  end

endmodule
