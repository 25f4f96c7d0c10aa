module lane_buffer (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data
);

  // even 32-bit words in the upper half, odd words in the lower half. A read
  // never meets a write to the same word, because the fill test keeps the
  // writer out of stored frames, so no collision logic is built.
  (* no_rw_check *) logic [31:0] upper [1024];
  (* no_rw_check *) logic [31:0] lower [1024];

  always_ff @(posedge clk) begin
    if (write_enable && !write_address[0])
      upper[write_address[10:1]] <= write_data;
    if (write_enable && write_address[0])
      lower[write_address[10:1]] <= write_data;
  end

  always_ff @(posedge clk)
    if (read_enable)
      read_data <= {upper[read_address], lower[read_address]};

endmodule
