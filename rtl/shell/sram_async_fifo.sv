// Each side clears its own pointers on its clear input, which the reset
// bridge asserts only while the other side is held.
module sram_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4,
  parameter int LIMIT = 1 << DEPTH_BITS,
  parameter bit READY_REGISTERED = 1'b0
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
  // LIMIT entries, which can be below the storage depth. Both outcomes are
  // formed from registers, and the write enable only selects one.
  logic [DEPTH_BITS:0] read_pointer_seen, write_used;
  logic                full_if_write, full_if_idle;
  assign read_pointer_seen = from_gray(read_gray_sync);
  assign write_used        = write_pointer - read_pointer_seen;
  assign full_if_write     = write_used >= (DEPTH_BITS + 1)'(LIMIT - 1);
  assign full_if_idle      = write_used >= (DEPTH_BITS + 1)'(LIMIT);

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
      write_full <= write_enable ? full_if_write : full_if_idle;
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // read side
  // With READY_REGISTERED, storage_ready is a register, because load_output
  // is the enable of the whole output register. It compares the
  // synchronised write pointer of this clock with the read pointer of the
  // next, so a new entry is seen a clock later than the synchroniser
  // allows, never earlier.
  logic storage_ready, load_output;
  logic [DEPTH_BITS:0] read_gray_after;
  assign read_gray_after = to_gray(read_pointer + 1'b1);
  assign load_output     = storage_ready && (!read_valid || read_enable);

  if (READY_REGISTERED) begin : ready_registered
    (* keep *) logic ready_after_load, ready_after_idle;
    assign ready_after_load = read_gray_after != write_gray_sync;
    assign ready_after_idle = read_gray != write_gray_sync;

    always_ff @(posedge read_clk)
      if (read_clear)
        storage_ready <= 1'b0;
      else
        storage_ready <= load_output ? ready_after_load : ready_after_idle;
  end else begin : ready_direct
    assign storage_ready = read_gray != write_gray_sync;
  end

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
        read_gray    <= read_gray_after;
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
