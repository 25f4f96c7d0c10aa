`timescale 1ps / 1fs

module tb_xcheck #(
  parameter int ANALYZERS = 4,
  parameter longint RESET_NS = 2000,
  parameter longint SETTLE_NS = 40000,
  parameter longint CHECK_NS = 5000
);

  logic        ref_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [7:0]  rgmii_rxc = 8'h00;
  logic [7:0]  rgmii_rx_ctl = 8'h00;
  logic [31:0] rgmii_rxd = 32'h0;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  logic [7:0]  phy_int_n = 8'hFF;
  logic [7:0]  phy_link = 8'hFF;
  wire  [1:0]  phy_reset_n;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [7:0]  port_led_n;
  wire         sram_clk;
  wire  [20:0] sram_address;
  wire  [35:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n, sram_zz;
  wire  [3:0]  sram_bw_n;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         host_irq_n;
  wire  [3:0]  status_led_n;

  pullup (mdio[0]);
  pullup (mdio[1]);

  npb_top #(.ANALYZERS(ANALYZERS)) dut (.*);

  sram_model sram (
    .clk(sram_clk), .address(sram_address), .dq(sram_dq),
    .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n),
    .cen_n(sram_cen_n), .zz(sram_zz), .bw_n(sram_bw_n)
  );

  // 25 MHz oscillator, idle receive clocks at 125 MHz
  always #20000 ref_clk = ~ref_clk;
  always #4000 rgmii_rxc = ~rgmii_rxc;

  // control outputs, and the data buses only while their enable is asserted
  function automatic bit unknown_control();
    bit found;
    found = $isunknown({rgmii_txc, rgmii_tx_ctl, phy_reset_n, mdc, mdio, port_led_n, sram_clk,
                        sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n, sram_zz, sram_bw_n,
                        host_irq_n, status_led_n});
    for (int p = 0; p < 8; p++)
      if (rgmii_tx_ctl[p] === 1'b1 && $isunknown(rgmii_txd[4*p +: 4]))
        found = 1'b1;
    if (sram_ce_n === 1'b0 && $isunknown(sram_address))
      found = 1'b1;
    if (spi_cs_n === 1'b0 && $isunknown(spi_miso))
      found = 1'b1;
    return found;
  endfunction

  int failures = 0;

  initial begin
    #(RESET_NS * 1000);
    board_reset_n = 1'b1;
    #(SETTLE_NS * 1000);
    $display("checking control outputs from %0d ns to %0d ns", $time / 1000, $time / 1000 + CHECK_NS);
    repeat (CHECK_NS * 2) begin
      #500;
      if (unknown_control()) begin
        failures++;
        if (failures <= 10)
          $display("unknown control output at %0d ps: tx_ctl %b txc %b phy_reset_n %b mdc %b mdio %b leds %b/%b sram %b%b%b%b%b%b bw_n %b irq %b",
                   $time, rgmii_tx_ctl, rgmii_txc, phy_reset_n, mdc, mdio, port_led_n, status_led_n,
                   sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n, sram_zz, sram_bw_n, host_irq_n);
      end
    end

    // one register read, so the SPI output is driven and checked
    spi_cs_n = 1'b0;
    for (int i = 0; i < 64; i++) begin
      spi_mosi = (i == 0);
      #20000 spi_sclk = 1'b1;
      if ($isunknown(spi_miso)) failures++;
      #20000 spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;

    if (failures != 0)
      $fatal(1, "FAIL: %0d samples with an unknown control output", failures);
    $display("PASS: no unknown control output");
    $finish;
  end

endmodule
