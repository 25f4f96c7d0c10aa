`timescale 1ns / 1ps

module tb_top_smoke;
  import npb_pkg::*;

  parameter int ANALYZERS = 4;

  logic        ref_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [7:0]  rgmii_rxc = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd = '0;
  logic [7:0]  rgmii_txc, rgmii_tx_ctl;
  logic [31:0] rgmii_txd;
  logic [7:0]  phy_int_n = '1;
  logic [7:0]  phy_link = '1;
  logic [1:0]  phy_reset_n, mdc;
  wire  [1:0]  mdio;
  logic [7:0]  port_led_n;
  logic        sram_clk;
  logic [20:0] sram_address;
  wire  [35:0] sram_dq;
  logic        sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n, sram_zz;
  logic [3:0]  sram_bw_n;
  logic        spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic        spi_miso, host_irq_n;
  logic [3:0]  status_led_n;

  assign mdio = 2'bzz;
  assign sram_dq = 'z;

  npb_top #(.ANALYZERS(ANALYZERS)) dut (.*);

  always #20 ref_clk = !ref_clk;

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

  // every phy sends idle; port 0 can also send one frame
  byte unsigned frame[$];
  logic         send = 1'b0;
  logic         sent = 1'b0;

  initial begin
    forever begin
      if (send && !sent) begin
        automatic logic [31:0] fcs = fcs_of(frame);
        automatic byte unsigned line[$];
        repeat (7) line.push_back(8'h55);
        line.push_back(8'hD5);
        foreach (frame[i]) line.push_back(frame[i]);
        for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
        foreach (line[i]) begin
          rgmii_rxd[3:0] = line[i][3:0];
          rgmii_rx_ctl[0] = 1'b1;
          #2 rgmii_rxc = '1;
          #2 rgmii_rxd[3:0] = line[i][7:4];
          #2 rgmii_rxc = '0;
          #2;
        end
        rgmii_rx_ctl[0] = 1'b0;
        rgmii_rxd[3:0] = '0;
        sent = 1'b1;
      end else begin
        #2 rgmii_rxc = '1;
        #4 rgmii_rxc = '0;
        #2;
      end
    end
  end

  // frame at the core boundary of tap 0
  int  words = 0;
  logic seen_last = 1'b0;
  frame_status_t last_status;

  always @(posedge dut.core_clk) begin
    if (dut.core_rx_valid[0] && dut.core_rx_ready[0]) begin
      words++;
      if (dut.core_rx_data[0].last) begin
        seen_last = 1'b1;
        last_status = dut.core_rx_data[0].status;
      end
    end
  end

  initial begin
    #1us board_reset_n = 1'b1;

    // locks after 10 us, receive clocks present 8.2 us after the core leaves reset
    #40us;
    if (dut.core_reset !== 1'b0) fail("core domain still in reset");
    if (dut.tx_reset !== 1'b0) fail("transmit domain still in reset");
    if (dut.sram_reset !== 1'b0) fail("sram domain still in reset");
    if (dut.rx_reset !== 8'h00) fail($sformatf("receive domains in reset: %b", dut.rx_reset));
    if (dut.status[2:0] !== 3'b111) fail($sformatf("STATUS locks %b", dut.status[2:0]));
    if (dut.status[15:8] !== 8'hFF) fail($sformatf("STATUS clocks present %b", dut.status[15:8]));
    if (rgmii_tx_ctl !== 8'h00) fail("a transmit port is not idle");

    for (int i = 0; i < 96; i++) frame.push_back(8'(i * 37 + 5));
    send = 1'b1;
    wait (sent);
    #5us;
    if (!seen_last) fail("frame from port 0 did not reach the core boundary");
    else if (last_status != FRAME_GOOD) fail($sformatf("frame status %0d", last_status));
    else if (words != 24) fail($sformatf("frame of %0d words, expected 24", words));
    if (dut.port[0].unit.mac.counters.rx_frames != 32'd1) fail("RX_FRAMES of port 0 is not 1");

    if (errors != 0) $fatal(1, "tb_top_smoke: %0d errors", errors);
    $display("tb_top_smoke: pass (ANALYZERS=%0d)", ANALYZERS);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "tb_top_smoke: time-out");
  end

endmodule
