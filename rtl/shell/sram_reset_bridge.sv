// Four-phase reset handshake between the two sides of the SRAM crossing.
// A side that is reset raises its request and keeps it until the other side
// acknowledges, so a reset of one clock cycle is never missed. A side clears
// its FIFO pointers only while the other side is known to be held, because a
// pointer that jumps to zero is not a Gray step and must not be sampled.
module sram_reset_bridge (
  input  logic a_clk,
  input  logic a_reset,
  output logic a_held,
  output logic a_clear,
  output logic a_partner_reset,

  input  logic b_clk,
  input  logic b_reset,
  output logic b_held,
  output logic b_clear
);

  logic a_request, a_acknowledge;
  logic b_request, b_acknowledge;
  logic [1:0] a_sees_request, a_sees_acknowledge;
  logic [1:0] b_sees_request, b_sees_acknowledge;

  // side a
  always_ff @(posedge a_clk) begin
    if (a_reset) begin
      a_sees_request     <= '0;
      a_sees_acknowledge <= '0;
      a_request          <= 1'b1;
      a_acknowledge      <= 1'b0;
    end else begin
      a_sees_request     <= {a_sees_request[0], b_request};
      a_sees_acknowledge <= {a_sees_acknowledge[0], b_acknowledge};
      a_request          <= a_request & ~a_sees_acknowledge[1];
      a_acknowledge      <= a_sees_request[1];
    end
  end

  assign a_held  = a_reset | a_request | a_acknowledge | a_sees_acknowledge[1];
  assign a_clear = (a_request & a_sees_acknowledge[1]) | a_acknowledge;
  assign a_partner_reset = a_acknowledge;

  // side b
  always_ff @(posedge b_clk) begin
    if (b_reset) begin
      b_sees_request     <= '0;
      b_sees_acknowledge <= '0;
      b_request          <= 1'b1;
      b_acknowledge      <= 1'b0;
    end else begin
      b_sees_request     <= {b_sees_request[0], a_request};
      b_sees_acknowledge <= {b_sees_acknowledge[0], a_acknowledge};
      b_request          <= b_request & ~b_sees_acknowledge[1];
      b_acknowledge      <= b_sees_request[1];
    end
  end

  assign b_held  = b_reset | b_request | b_acknowledge | b_sees_acknowledge[1];
  assign b_clear = (b_request & b_sees_acknowledge[1]) | b_acknowledge;

endmodule
