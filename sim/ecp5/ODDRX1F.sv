`timescale 1ns / 1ps

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  // d0 leaves while SCLK is high, d1 while it is low
  logic first, second, second_held;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) second_held <= 1'b0;
    else     second_held <= second;
  end

  assign Q = SCLK ? first : second_held;

endmodule
