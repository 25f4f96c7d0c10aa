// Each side clears its own pointers on its clear input, which the reset
// bridge asserts only while the other side is held.
module sram_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4,
  parameter int LIMIT = 1 << DEPTH_BITS
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_BITS:0] write_pointer, write_gray;
  logic [DEPTH_BITS:0] read_pointer, read_gray;
  logic [DEPTH_BITS:0] read_gray_meta, read_gray_sync;
  logic [DEPTH_BITS:0] write_gray_meta, write_gray_sync;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] from_gray(input logic [DEPTH_BITS:0] value);
    logic [DEPTH_BITS:0] result;
    result[DEPTH_BITS] = value[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // write side
  // The full flag is registered and uses the read pointer as it was a clock
  // earlier, so it may rise one clock early but never late. It rises at
  // LIMIT entries, which can be below the storage depth.
  logic [DEPTH_BITS:0] read_pointer_seen, write_pointer_next;
  assign read_pointer_seen = from_gray(read_gray_sync);
  assign write_pointer_next = write_pointer + (DEPTH_BITS + 1)'(write_enable);

  always_ff @(posedge write_clk)
    if (write_enable)
      storage[write_pointer[DEPTH_BITS-1:0]] <= write_data;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      read_gray_meta  <= '0;
      read_gray_sync  <= '0;
      write_full      <= 1'b0;
    end else begin
      write_full <= (write_pointer_next - read_pointer_seen) >= (DEPTH_BITS + 1)'(LIMIT);
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // read side
  logic storage_ready, load_output;
  assign storage_ready = read_gray != write_gray_sync;
  assign load_output   = storage_ready && (!read_valid || read_enable);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      read_valid      <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      if (load_output) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
        read_valid   <= 1'b1;
      end else if (read_enable) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk)
    if (load_output)
      read_data <= storage[read_pointer[DEPTH_BITS-1:0]];

endmodule
