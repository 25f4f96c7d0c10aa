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

  // control outputs, and the data buses only while their enable is asserted.
  // Each group is tested alone, because Icarus 13 can report an unknown for a
  // known concatenation wider than 32 bits.
  function automatic string unknown_control();
    string found;
    found = "";
    if ($isunknown(rgmii_txc))    found = {found, " rgmii_txc"};
    if ($isunknown(rgmii_tx_ctl)) found = {found, " rgmii_tx_ctl"};
    if ($isunknown(phy_reset_n))  found = {found, " phy_reset_n"};
    if ($isunknown(mdc))          found = {found, " mdc"};
    if ($isunknown(mdio))         found = {found, " mdio"};
    if ($isunknown(port_led_n))   found = {found, " port_led_n"};
    if ($isunknown(status_led_n)) found = {found, " status_led_n"};
    if ($isunknown(host_irq_n))   found = {found, " host_irq_n"};
    if ($isunknown(sram_clk))     found = {found, " sram_clk"};
    if ($isunknown({sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n, sram_zz}))
      found = {found, " sram_control"};
    if ($isunknown(sram_bw_n))    found = {found, " sram_bw_n"};
    for (int p = 0; p < 8; p++)
      if (rgmii_tx_ctl[p] === 1'b1 && $isunknown(rgmii_txd[4*p +: 4]))
        found = {found, $sformatf(" rgmii_txd[%0d]", p)};
    if (sram_ce_n === 1'b0 && $isunknown(sram_address))
      found = {found, " sram_address"};
    if (spi_cs_n === 1'b0 && $isunknown(spi_miso))
      found = {found, " spi_miso"};
    return found;
  endfunction

  int          failures = 0;
  int          command_unknown = 0;
  string       unknown;
  logic [31:0] identity;

  initial begin
    #(RESET_NS * 1000);
    board_reset_n = 1'b1;
    #(SETTLE_NS * 1000);
    $display("checking control outputs from %0d ns to %0d ns", $time / 1000, $time / 1000 + CHECK_NS);
    repeat (CHECK_NS * 2) begin
      #500;
      unknown = unknown_control();
      if (unknown != "") begin
        failures++;
        if (failures <= 10)
          $display("unknown control output at %0d ps:%s", $time, unknown);
      end
    end

    // Two reads of ID. The SPI shift registers have no value before the first
    // rising chip select (on the device they start at zero from configuration),
    // so the first transfer is checked only on the data bits the host samples,
    // and only the second must return ID.
    for (int transfer = 0; transfer < 2; transfer++) begin
      spi_cs_n = 1'b0;
      for (int i = 0; i < 64; i++) begin
        spi_mosi = (i == 0);
        #20000 spi_sclk = 1'b1;
        if (i >= 32)
          identity = {identity[30:0], spi_miso};
        if (transfer == 0 && i < 32 && $isunknown(spi_miso))
          command_unknown++;
        unknown = unknown_control();
        if (unknown != "" && (transfer != 0 || i >= 32 || unknown != " spi_miso")) begin
          failures++;
          if (failures <= 10)
            $display("unknown control output at %0d ps in transfer %0d bit %0d:%s", $time, transfer, i, unknown);
        end
        #20000 spi_sclk = 1'b0;
      end
      #20000 spi_cs_n = 1'b1;
      #100000;
      $display("transfer %0d read ID as %h", transfer, identity);
      if (transfer == 1 && identity !== 32'h4E50_4231) begin
        failures++;
        $display("ID read as %h, not 4e504231", identity);
      end
    end
    if (command_unknown != 0)
      $display("note: spi_miso unknown on %0d command bits of the first transfer", command_unknown);

    if (failures != 0)
      $fatal(1, "FAIL: %0d samples with an unknown control output", failures);
    $display("PASS: no unknown control output");
    $finish;
  end

endmodule
