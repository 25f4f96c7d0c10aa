`timescale 1ns / 1ps

module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  // q0 is the rising-edge sample, q1 the falling-edge sample half a cycle later
  logic rise, rise_held, fall;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      rise <= D;
      Q0   <= rise_held;
      Q1   <= fall;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) begin
      rise_held <= 1'b0;
      fall      <= 1'b0;
    end else begin
      rise_held <= rise;
      fall      <= D;
    end
  end

endmodule
