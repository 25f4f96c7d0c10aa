module rgmii_rx_io (
  input  logic       rx_clk,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] rx_byte,
  output logic       rx_valid,
  output logic       rx_error
);

  wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};
  wire [4:0] rise, fall;

  // q0 holds the rising-edge sample and q1 the falling-edge sample after it
  for (genvar i = 0; i < 5; i++) begin : capture
    IDDRX1F iddr (
      .D(pins[i]), .SCLK(rx_clk), .RST(1'b0),
      .Q0(rise[i]), .Q1(fall[i]));
  end

  always_ff @(posedge rx_clk) begin
    rx_byte  <= {fall[3:0], rise[3:0]};
    rx_valid <= rise[4];
    rx_error <= rise[4] ^ fall[4];
  end

endmodule
