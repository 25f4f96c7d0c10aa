module ethernet_port
  import npb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,

  input  logic         tx_clk,
  input  logic         tx_clk_90,
  input  logic         tx_reset,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,

  input  logic         core_clk,
  input  logic         core_reset,
  output stream32_t    rx_data,
  output logic         rx_valid,
  input  logic         rx_ready,
  input  stream32_t    tx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  reg_request_t reg_request,
  output logic [31:0]  reg_rdata,
  output logic         activity
);

  logic [7:0] rx_byte, tx_byte;
  logic       rx_byte_valid, rx_error, tx_enable, tx_error;

  rgmii_rx_io rx_io (
    .rx_clk, .rgmii_rx_ctl, .rgmii_rxd, .rx_byte, .rx_valid(rx_byte_valid), .rx_error);

  ethernet_mac #(.PORT(PORT)) mac (
    .rx_clk, .rx_reset, .rx_byte, .rx_byte_valid, .rx_error,
    .tx_clk, .tx_reset, .tx_byte, .tx_enable, .tx_error,
    .core_clk, .core_reset, .rx_data, .rx_valid, .rx_ready, .tx_data, .tx_valid, .tx_ready,
    .reg_request, .reg_rdata, .activity);

  rgmii_tx_io tx_io (
    .tx_clk, .tx_clk_90, .tx_byte, .tx_enable, .tx_error, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

endmodule
