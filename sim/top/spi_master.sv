`timescale 1ps / 1fs

module spi_master #(
  parameter real HALF_PERIOD_PS = 20000.0
) (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // a held transaction stops before the rising edge of bit hold_at until
  // released: bit 0 for a write, bit 40 (the last address bit) for a read
  bit hold = 1'b0;
  int hold_at = 0;
  bit go_on = 1'b0;
  bit busy = 1'b0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // mode 0: the device samples mosi on the rising edge and shifts miso on the falling edge
  task automatic transfer(input logic [63:0] frame_out, output logic [63:0] frame_in);
    busy = 1'b1;
    frame_in = 64'd0;
    cs_n = 1'b0;
    #(HALF_PERIOD_PS);
    for (int i = 63; i >= 0; i--) begin
      mosi = frame_out[i];
      #(HALF_PERIOD_PS);
      if (hold && i == hold_at) begin
        wait (go_on);
        hold = 1'b0;
        go_on = 1'b0;
      end
      sclk = 1'b1;
      frame_in[i] = miso;
      #(HALF_PERIOD_PS);
      sclk = 1'b0;
    end
    #(HALF_PERIOD_PS);
    cs_n = 1'b1;
    #(12 * HALF_PERIOD_PS);
    busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] unused;
    transfer({1'b0, 7'd0, address, 8'd0, data}, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] frame_in;
    transfer({1'b1, 7'd0, address, 8'd0, 32'd0}, frame_in);
    data = frame_in[31:0];
  endtask

endmodule
