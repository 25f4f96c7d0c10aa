module clock_presence #(
  parameter int ABSENT_CYCLES = 64,
  parameter int PRESENT_EDGES = 255
) (
  input  logic rx_clk,
  input  logic clk,
  input  logic reset,
  output logic present
);

  // free-running divider: it must keep running while the receive domain is in reset
  logic [2:0] divider = '0;
  always_ff @(posedge rx_clk) divider <= divider + 1'b1;

  logic toggle, toggle_last;
  logic [$clog2(ABSENT_CYCLES)-1:0] silence;
  logic [$clog2(PRESENT_EDGES+1)-1:0] edges;

  shell_sync #(.WIDTH(1), .STAGES(3)) toggle_sync (.clk, .reset, .d(divider[2]), .q(toggle));

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle_last <= 1'b0;
      silence     <= '0;
      edges       <= '0;
      present     <= 1'b0;
    end else begin
      toggle_last <= toggle;
      if (toggle != toggle_last) begin
        silence <= '0;
        if (edges != ($bits(edges))'(PRESENT_EDGES)) edges <= edges + 1'b1;
        else                                          present <= 1'b1;
      end else if (silence == ($bits(silence))'(ABSENT_CYCLES - 1)) begin
        edges   <= '0;
        present <= 1'b0;
      end else begin
        silence <= silence + 1'b1;
      end
    end
  end

endmodule
