module tx_fifo
  import npb_pkg::*;
(
  // core domain
  input  logic        core_clk,
  input  logic        core_reset,
  input  stream32_t   in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        frame_accepted,
  output logic [10:0] frame_bytes,

  // transmit domain
  input  logic        tx_clk,
  input  logic        tx_reset,
  output logic        fifo_reset,
  output logic [31:0] head_data,
  output logic        head_last,
  output logic [1:0]  head_bytes,
  output logic        head_valid,
  input  logic        head_pop,
  output logic        frame_ready,
  output logic [9:0]  level
);

  localparam int DEPTH_BITS = 9;
  localparam int FRAME_BITS = 10;

  logic write_reset, write_reset_seen, write_full, write_enable;
  logic [DEPTH_BITS:0] read_level;
  logic [35:0] read_data;

  shell_reset_sync #(.STAGES(4)) write_reset_sync (
    .clk(core_clk), .reset_in(tx_reset | core_reset), .reset_out(write_reset));
  shell_reset_sync #(.STAGES(4)) read_reset_sync (
    .clk(tx_clk), .reset_in(tx_reset | core_reset), .reset_out(fifo_reset));

  shell_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) write_reset_watch (
    .clk(core_clk), .reset(core_reset), .d(write_reset), .q(write_reset_seen));

  // write side; the rest of a frame cut by a fifo reset is discarded
  logic core_open, discard, discard_next;
  logic [10:0] byte_count;
  wire  accept = in_valid && in_ready;
  wire [2:0] last_bytes = (in_data.bytes == 2'd0) ? 3'd4 : {1'b0, in_data.bytes};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_open      <= 1'b0;
      byte_count     <= '0;
      frame_accepted <= 1'b0;
      frame_bytes    <= '0;
    end else begin
      frame_accepted <= 1'b0;
      if (write_reset_seen && core_open) begin
        core_open <= 1'b0;
      end else if (accept) begin
        if (in_data.last) begin
          core_open      <= 1'b0;
          byte_count     <= '0;
          frame_accepted <= !discard;
          frame_bytes    <= byte_count + 11'(last_bytes);
        end else begin
          core_open  <= !discard;
          byte_count <= byte_count + 11'd4;
        end
      end
    end
  end

  always_comb begin
    discard_next = discard;
    if (write_reset_seen && core_open)
      discard_next = 1'b1;
    else if (accept && in_data.last)
      discard_next = 1'b0;
  end

  always_ff @(posedge core_clk) discard <= core_reset ? 1'b0 : discard_next;

  // two-word skid in front of the fifo. The ready goes to an egress queue
  // across the die, so it is a register that promises room for one more word.
  // It falls with the fifo reset, not a clock after it, and rises again once
  // the synchronized reset has ended as well; a word taken before that would
  // open a frame that the discard logic then cuts, leaving its head in the
  // fifo in front of the next frame. The skid is part of the fifo, so its
  // reset empties it.
  stream32_t  skid_data [2];
  logic [1:0] skid_count, skid_count_next;
  logic       skid_out;
  logic       skid_write, skid_read;
  stream32_t  head_word;

  assign skid_write      = accept && !discard;
  assign skid_read       = skid_count != '0 && !write_full;
  assign skid_count_next = skid_count + 2'(skid_write) - 2'(skid_read);
  assign head_word       = skid_data[skid_out];
  assign write_enable    = skid_read;

  always_ff @(posedge core_clk)
    if (skid_write)
      skid_data[skid_out ^ skid_count[0]] <= in_data;

  always_ff @(posedge core_clk or posedge write_reset) begin
    if (write_reset) begin
      skid_count <= '0;
      skid_out   <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_read)
        skid_out <= !skid_out;
      in_ready <= !write_reset_seen && (discard_next || skid_count_next < 2'd2);
    end
  end

  // the full flag is a register, to keep the skid's read short
  shell_async_fifo #(.WIDTH(36), .DEPTH_BITS(DEPTH_BITS), .REGISTERED_FULL(1'b1)) fifo (
    .write_clk(core_clk), .write_reset, .write_enable,
    .write_data({head_word.data, head_word.last, head_word.bytes, 1'b0}), .write_full,
    .read_clk(tx_clk), .read_reset(fifo_reset), .read_enable(head_pop),
    .read_data, .read_valid(head_valid), .read_level);

  assign head_data  = read_data[35:4];
  assign head_last  = read_data[3];
  assign head_bytes = read_data[2:1];
  assign level      = read_level;

  // complete frames in the fifo; the count is published two clocks after
  // the last word so that it never runs ahead of the word pointer
  logic [FRAME_BITS-1:0] frames_written, frames_gray, frames_gray_synced, frames_read, frames_seen;
  logic [1:0] last_delay;

  always_ff @(posedge core_clk or posedge write_reset) begin
    if (write_reset) begin
      last_delay     <= '0;
      frames_written <= '0;
      frames_gray    <= '0;
    end else begin
      last_delay <= {last_delay[0], write_enable && head_word.last};
      if (last_delay[1]) begin
        frames_written <= frames_written + 1'b1;
        frames_gray    <= (frames_written + 1'b1) ^ ((frames_written + 1'b1) >> 1);
      end
    end
  end

  shell_sync #(.WIDTH(FRAME_BITS)) frame_count_sync (
    .clk(tx_clk), .reset(fifo_reset), .d(frames_gray), .q(frames_gray_synced));

  always_comb begin
    frames_seen[FRAME_BITS-1] = frames_gray_synced[FRAME_BITS-1];
    for (int i = FRAME_BITS - 2; i >= 0; i--) frames_seen[i] = frames_seen[i+1] ^ frames_gray_synced[i];
  end

  always_ff @(posedge tx_clk or posedge fifo_reset) begin
    if (fifo_reset)                        frames_read <= '0;
    else if (head_valid && head_pop && head_last) frames_read <= frames_read + 1'b1;
  end

  assign frame_ready = frames_seen != frames_read;

endmodule
