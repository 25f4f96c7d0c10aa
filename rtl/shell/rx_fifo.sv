module rx_fifo
  import npb_pkg::*;
(
  // receive domain
  input  logic          rx_clk,
  input  logic          rx_reset,
  input  logic          word_valid,
  input  logic [31:0]   word_data,
  input  logic          word_start,
  input  logic          word_last,
  input  logic [1:0]    word_bytes,
  input  frame_status_t word_status,

  // core domain
  input  logic          core_clk,
  input  logic          core_reset,
  output stream32_t     out_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic          partial_dropped
);

  // fifo word: data, last, bad, then bytes when good or status when bad
  localparam int WIDTH = 36;
  localparam int DEPTH_BITS = 6;

  logic             write_reset, read_reset, read_reset_seen;
  logic             write_enable, write_full;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;
  logic             read_valid, read_enable;

  // the fifo resets as a whole whichever side is reset
  shell_reset_sync #(.STAGES(4)) write_reset_sync (
    .clk(rx_clk), .reset_in(rx_reset | core_reset), .reset_out(write_reset));
  shell_reset_sync #(.STAGES(4)) read_reset_sync (
    .clk(core_clk), .reset_in(rx_reset | core_reset), .reset_out(read_reset));

  // write side; frames lost while the overrun word waits are counted in its data
  logic       frame_open, frame_dropping, terminate_pending;
  logic [7:0] frames_cut;
  wire  word_bad = word_status != FRAME_GOOD;

  always_comb begin
    write_enable = 1'b0;
    write_data   = {word_data, word_last, word_bad, word_bad ? word_status : word_bytes};
    if (word_valid) begin
      if (word_start)
        write_enable = !terminate_pending && !write_full;
      else
        write_enable = frame_open && !write_full;
    end else if (terminate_pending && !write_full) begin
      write_enable = 1'b1;
      write_data   = {24'd0, frames_cut, 1'b1, 1'b1, FRAME_OVERRUN};
    end
  end

  always_ff @(posedge rx_clk or posedge write_reset) begin
    if (write_reset) begin
      frame_open        <= 1'b0;
      frame_dropping    <= 1'b0;
      terminate_pending <= 1'b0;
      frames_cut        <= '0;
    end else if (word_valid) begin
      if (word_start || frame_open) begin
        if (write_enable) begin
          frame_open <= !word_last;
        end else begin
          // cut by a full fifo: drop the rest and end the frame as overrun
          frame_open        <= 1'b0;
          frame_dropping    <= !word_last;
          terminate_pending <= 1'b1;
          if (!terminate_pending)        frames_cut <= 8'd1;
          else if (frames_cut != 8'hFF) frames_cut <= frames_cut + 1'b1;
        end
      end else if (frame_dropping && word_last) begin
        frame_dropping <= 1'b0;
      end
    end else if (terminate_pending && !write_full) begin
      terminate_pending <= 1'b0;
    end
  end

  // distributed ram, so that the receive clock drives clock pins only (see the clocking chapter)
  shell_async_fifo #(.WIDTH(WIDTH), .DEPTH_BITS(DEPTH_BITS), .RAM_STYLE("distributed")) fifo (
    .write_clk(rx_clk), .write_reset, .write_enable, .write_data, .write_full,
    .read_clk(core_clk), .read_reset, .read_enable, .read_data, .read_valid, .read_level());

  // read side; a frame cut by a fifo reset is closed with an overrun word
  logic delivered_open, close_pending;

  shell_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) read_reset_watch (
    .clk(core_clk), .reset(core_reset), .d(read_reset), .q(read_reset_seen));

  always_comb begin
    if (close_pending) begin
      out_valid   = 1'b1;
      out_data.data   = 32'd0;
      out_data.last   = 1'b1;
      out_data.bytes  = 2'd0;
      out_data.status = FRAME_OVERRUN;
      read_enable = 1'b0;
    end else begin
      out_valid   = read_valid;
      out_data.data   = read_data[35:4];
      out_data.last   = read_data[3];
      out_data.bytes  = read_data[2] ? 2'd0 : read_data[1:0];
      if (read_data[2])
        out_data.status = frame_status_t'(read_data[1:0]);
      else
        out_data.status = FRAME_GOOD;
      read_enable = out_ready;
    end
  end

  assign partial_dropped = close_pending && out_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      delivered_open <= 1'b0;
      close_pending  <= 1'b0;
    end else begin
      if (close_pending) begin
        if (out_ready) begin
          close_pending  <= 1'b0;
          delivered_open <= 1'b0;
        end
      end else if (read_reset_seen && delivered_open) begin
        close_pending <= 1'b1;
      end else if (out_valid && out_ready) begin
        delivered_open <= !out_data.last;
      end
    end
  end

endmodule
