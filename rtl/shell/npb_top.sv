module npb_top
  import npb_pkg::*;
#(
  parameter int ANALYZERS = 4,
  parameter int SRAM_FORWARD_PHASE = 261
) (
  input  logic        ref_clk,
  input  logic        board_reset_n,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  input  logic [7:0]  phy_int_n,
  input  logic [7:0]  phy_link,
  output logic [1:0]  phy_reset_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic [7:0]  port_led_n,
  output logic        sram_clk,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic        sram_cen_n,
  output logic        sram_zz,
  output logic [3:0]  sram_bw_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq_n,
  output logic [3:0]  status_led_n
);

  localparam int TAPS = 8 - ANALYZERS;

  // port roles: 4x4 taps on ports 0, 1, 4, 5; 2x6 taps on ports 0 and 4
  function automatic int tap_of_port(input int port);
    if (ANALYZERS == 4) return (port == 0) ? 0 : (port == 1) ? 1 : (port == 4) ? 2 : (port == 5) ? 3 : -1;
    else                return (port == 0) ? 0 : (port == 4) ? 1 : -1;
  endfunction

  function automatic int analyzer_of_port(input int port);
    if (ANALYZERS == 4) return (port == 2) ? 0 : (port == 3) ? 1 : (port == 6) ? 2 : (port == 7) ? 3 : -1;
    else                return (port == 1) ? 0 : (port == 2) ? 1 : (port == 3) ? 2 :
                               (port == 5) ? 3 : (port == 6) ? 4 : (port == 7) ? 5 : -1;
  endfunction

  // clocks
  logic core_clk, tx_clk, tx_clk_90, sram_core_clk, sram_forward_clk;
  logic core_locked, tx_locked, sram_locked;
  logic [7:0] rx_clk;

  // each receive clock drives clock pins only, through its own buffer;
  // nextpnr routes such buffers after the ones it inserts itself, on the
  // global networks that the block ram clocks cannot use
  for (genvar p = 0; p < 8; p++) begin : rx_clock
    DCCA buffer (.CLKI(rgmii_rxc[p]), .CE(1'b1), .CLKO(rx_clk[p]));
  end

  shell_clocking #(.SRAM_FORWARD_PHASE(SRAM_FORWARD_PHASE)) clocks (
    .ref_clk, .core_clk, .tx_clk, .tx_clk_90, .sram_clk(sram_core_clk), .sram_forward_clk,
    .core_locked, .tx_locked, .sram_locked);

  // resets
  logic        base_reset, core_reset_root, core_reset, tx_reset, sram_reset;
  logic [7:0]  rx_reset, rx_clock_present;
  logic [15:0] domain_reset_request;

  shell_reset resets (
    .board_reset_n, .core_clk, .tx_clk, .sram_clk(sram_core_clk), .rx_clk,
    .core_locked, .tx_locked, .sram_locked, .domain_reset_request, .rx_clock_present,
    .base_reset, .core_reset_root, .tx_reset, .sram_reset, .rx_reset);

  // the core reset's last stage, one register for each unit beside it
  core_reset_leaf core_reset_stage (.clk(core_clk), .reset_in(core_reset_root), .reset_out(core_reset));

  for (genvar p = 0; p < 8; p++) begin : presence
    clock_presence monitor (.rx_clk(rx_clk[p]), .clk(core_clk), .reset(base_reset), .present(rx_clock_present[p]));
  end

  // register bus
  reg_request_t reg_request;
  logic [31:0]  core_rdata [4];
  logic [31:0]  sram_rdata, mdio_rdata;
  logic [31:0]  port_rdata [8];
  logic [31:0]  side_rdata [2];
  logic [31:0]  status;
  logic [3:0]   irq_events;

  // ethernet ports
  stream32_t port_rx_data [8];
  logic      port_rx_valid [8], port_rx_ready [8];
  stream32_t port_tx_data [8];
  logic      port_tx_valid [8], port_tx_ready [8];
  logic [7:0] activity;

  stream32_t core_rx_data [TAPS];
  logic      core_rx_valid [TAPS], core_rx_ready [TAPS];
  stream32_t core_tx_data [ANALYZERS];
  logic      core_tx_valid [ANALYZERS], core_tx_ready [ANALYZERS];
  logic [ANALYZERS-1:0] analyzer_link;
  logic [7:0] link;

  for (genvar p = 0; p < 8; p++) begin : port
    localparam int TAP = tap_of_port(p);
    localparam int ANALYZER = analyzer_of_port(p);
    logic port_core_reset, port_tx_reset;

    core_reset_leaf core_reset_stage (.clk(core_clk), .reset_in(core_reset_root), .reset_out(port_core_reset));

    // the transmit reset reaches every port from one register too far for a
    // clock of tx_clk, so each port takes it through a register of its own
    core_reset_leaf tx_reset_stage (.clk(tx_clk), .reset_in(tx_reset), .reset_out(port_tx_reset));

    ethernet_port #(.PORT(p)) unit (
      .rx_clk(rx_clk[p]), .rx_reset(rx_reset[p]),
      .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
      .tx_clk, .tx_clk_90, .tx_reset(port_tx_reset),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[4*p +: 4]),
      .core_clk, .core_reset(port_core_reset),
      .rx_data(port_rx_data[p]), .rx_valid(port_rx_valid[p]), .rx_ready(port_rx_ready[p]),
      .tx_data(port_tx_data[p]), .tx_valid(port_tx_valid[p]), .tx_ready(port_tx_ready[p]),
      .reg_request, .reg_rdata(port_rdata[p]), .activity(activity[p]));

    // the first port of each side gathers the side's read data, so that the
    // register and its OR are placed in that port region
    if (p % 4 == 0) begin : gather
      logic [31:0] read_data;

      always_ff @(posedge core_clk)
        read_data <= port_rdata[p] | port_rdata[p + 1] | port_rdata[p + 2] | port_rdata[p + 3];

      assign side_rdata[p / 4] = read_data;
    end

    if (TAP >= 0) begin : tap
      assign core_rx_data[TAP]  = port_rx_data[p];
      assign core_rx_valid[TAP] = port_rx_valid[p];
      assign port_rx_ready[p]   = core_rx_ready[TAP];
      // a tap transmits nothing
      assign port_tx_data[p]    = '0;
      assign port_tx_valid[p]   = 1'b0;
    end else begin : analyzer
      // an analyzer's receive side only counts
      assign port_rx_ready[p]        = 1'b1;
      assign port_tx_data[p]         = core_tx_data[ANALYZER];
      assign port_tx_valid[p]        = core_tx_valid[ANALYZER];
      assign core_tx_ready[ANALYZER] = port_tx_ready[p];
      assign analyzer_link[ANALYZER] = link[p];
    end
  end

  // core
  sram_req_t  core_sram_request [3];
  logic       core_sram_request_valid [3], core_sram_request_ready [3];
  sram_rsp_t  core_sram_response [3];
  logic       core_sram_response_valid [3];
  logic       sram_restart, parity_event, flush_busy, any_analyzer_live;
  logic [3:0] core_irq_events;

  npb_core #(.ANALYZERS(ANALYZERS)) core (
    .clk(core_clk), .reset_root(core_reset_root),
    .rx_data(core_rx_data), .rx_valid(core_rx_valid), .rx_ready(core_rx_ready),
    .tx_data(core_tx_data), .tx_valid(core_tx_valid), .tx_ready(core_tx_ready),
    .analyzer_link,
    .sram_request(core_sram_request), .sram_request_valid(core_sram_request_valid),
    .sram_request_ready(core_sram_request_ready), .sram_response(core_sram_response),
    .sram_response_valid(core_sram_response_valid), .sram_restart,
    .reg_request, .reg_rdata(core_rdata), .flush_busy, .irq_events(core_irq_events), .any_analyzer_live);

  // sram
  sram_req_t [2:0] sram_request;
  sram_rsp_t [2:0] sram_response;
  logic [2:0]      sram_request_valid, sram_request_ready, sram_response_valid;

  for (genvar c = 0; c < 3; c++) begin : sram_client
    assign sram_request[c]            = core_sram_request[c];
    assign sram_request_valid[c]      = core_sram_request_valid[c];
    assign core_sram_request_ready[c] = sram_request_ready[c];
    assign core_sram_response[c]      = sram_response[c];
    assign core_sram_response_valid[c] = sram_response_valid[c];
  end

  logic sram_core_reset, host_core_reset;

  core_reset_leaf sram_core_reset_stage (.clk(core_clk), .reset_in(core_reset_root), .reset_out(sram_core_reset));

  sram_controller #(.CLIENTS(3)) sram (
    .core_clk, .core_reset(sram_core_reset), .sram_clk(sram_core_clk), .sram_forward_clk, .sram_reset,
    .request(sram_request), .request_valid(sram_request_valid), .request_ready(sram_request_ready),
    .response(sram_response), .response_valid(sram_response_valid), .restart(sram_restart),
    .reg_request, .reg_rdata(sram_rdata), .parity_event,
    .pad_clk(sram_clk), .pad_address(sram_address), .pad_dq(sram_dq), .pad_ce_n(sram_ce_n),
    .pad_we_n(sram_we_n), .pad_adv_ld(sram_adv_ld), .pad_oe_n(sram_oe_n), .pad_cen_n(sram_cen_n),
    .pad_zz(sram_zz), .pad_bw_n(sram_bw_n));

  // host port
  logic       link_event;
  logic [3:0] irq_status;

  assign irq_events = {core_irq_events[3], parity_event, core_irq_events[1], link_event};

  core_reset_leaf host_core_reset_stage (.clk(core_clk), .reset_in(core_reset_root), .reset_out(host_core_reset));

  // read data of the sram and mdio regions, one clock behind their units
  // like every other region
  logic [31:0] sram_read_data, mdio_read_data;

  always_ff @(posedge core_clk) begin
    sram_read_data <= sram_rdata;
    mdio_read_data <= mdio_rdata;
  end

  host_port #(.ANALYZERS(ANALYZERS), .READ_WORDS(8)) host (
    .core_clk, .core_reset(host_core_reset), .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .reg_request,
    .reg_rdata({core_rdata[3], core_rdata[2], core_rdata[1], core_rdata[0],
                side_rdata[1], side_rdata[0], sram_read_data, mdio_read_data}),
    .status_in(status), .irq_events, .host_irq_n, .irq_status, .domain_reset_request);

  // mdio
  logic [1:0] mdio_out, mdio_drive, mdio_in;

  mdio_master management (
    .clk(core_clk), .reset(core_reset), .reg_request, .reg_rdata(mdio_rdata),
    .mdc, .mdio_out, .mdio_drive, .mdio_in);

  for (genvar side = 0; side < 2; side++) begin : mdio_pad
    assign mdio[side]    = mdio_drive[side] ? mdio_out[side] : 1'bz;
    assign mdio_in[side] = mdio[side];
  end

  // status and leds
  logic domain_in_reset;

  shell_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) reset_watch (
    .clk(core_clk), .reset(base_reset),
    .d(core_reset | tx_reset | sram_reset | (|rx_reset)), .q(domain_in_reset));

  shell_status status_unit (
    .clk(core_clk), .base_reset, .core_reset, .phy_link, .phy_int_n, .activity,
    .locked({sram_locked, tx_locked, core_locked}), .rx_clock_present, .domain_in_reset, .flush_busy,
    .analyzer_live(any_analyzer_live), .irq_status(irq_status[3:1]), .link, .link_event, .status, .phy_reset_n, .port_led_n, .status_led_n);

endmodule
