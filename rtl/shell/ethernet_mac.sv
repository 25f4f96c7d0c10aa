module ethernet_mac
  import npb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic [7:0]   rx_byte,
  input  logic         rx_byte_valid,
  input  logic         rx_error,

  input  logic         tx_clk,
  input  logic         tx_reset,
  output logic [7:0]   tx_byte,
  output logic         tx_enable,
  output logic         tx_error,

  input  logic         core_clk,
  input  logic         core_reset,
  output stream32_t    rx_data,
  output logic         rx_valid,
  input  logic         rx_ready,
  input  stream32_t    tx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  reg_request_t reg_request,
  output logic [31:0]  reg_rdata,
  output logic         activity
);

  // receive
  logic          word_valid, word_start, word_last;
  logic [31:0]   word_data;
  logic [1:0]    word_bytes;
  frame_status_t word_status;
  logic          partial_dropped;

  mac_rx rx_mac (
    .clk(rx_clk), .reset(rx_reset), .rx_byte, .rx_valid(rx_byte_valid), .rx_error,
    .word_valid, .word_data, .word_start, .word_last, .word_bytes, .word_status);

  stream32_t fifo_data;
  logic      fifo_valid, fifo_ready;

  rx_fifo rx_buffer (
    .rx_clk, .rx_reset, .word_valid, .word_data, .word_start, .word_last, .word_bytes, .word_status,
    .core_clk, .core_reset, .out_data(fifo_data), .out_valid(fifo_valid), .out_ready(fifo_ready),
    .partial_dropped);

  // output register toward the parser lane, whose ready is a register of its
  // input skid
  assign fifo_ready = !rx_valid || rx_ready;

  // the close word of a frame cut by a fifo reset travels with its flag, so
  // that the counters see both in the clock of its transfer
  logic rx_closing;

  always_ff @(posedge core_clk) begin
    if (fifo_ready) begin
      rx_data    <= fifo_data;
      rx_closing <= partial_dropped;
    end
    if (core_reset)
      rx_valid <= 1'b0;
    else if (fifo_ready)
      rx_valid <= fifo_valid;
  end

  // transmit
  logic        fifo_reset, head_valid, head_last, head_pop, frame_ready;
  logic [31:0] head_data;
  logic [1:0]  head_bytes;
  logic [9:0]  level;
  logic        frame_accepted;
  logic [10:0] frame_bytes;

  tx_fifo tx_buffer (
    .core_clk, .core_reset, .in_data(tx_data), .in_valid(tx_valid), .in_ready(tx_ready),
    .frame_accepted, .frame_bytes,
    .tx_clk, .tx_reset, .fifo_reset, .head_data, .head_last, .head_bytes, .head_valid, .head_pop,
    .frame_ready, .level);

  mac_tx tx_mac (
    .clk(tx_clk), .reset(tx_reset), .fifo_reset, .head_data, .head_last, .head_bytes, .head_valid,
    .head_pop, .frame_ready, .level, .tx_byte, .tx_enable, .tx_error);

  // counters
  wire rx_transfer = rx_valid && rx_ready;

  port_counters #(.PORT(PORT)) counters (
    .clk(core_clk), .reset(core_reset), .rx_data, .rx_transfer, .rx_partial(rx_transfer && rx_closing),
    .tx_frame(frame_accepted), .tx_bytes(frame_bytes), .reg_request, .reg_rdata);

  always_ff @(posedge core_clk) activity <= (rx_transfer && rx_data.last) || frame_accepted;

endmodule
