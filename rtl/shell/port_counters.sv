module port_counters
  import npb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  stream32_t    rx_data,
  input  logic         rx_transfer,
  input  logic         rx_partial,
  input  logic         tx_frame,
  input  logic [10:0]  tx_bytes,
  input  reg_request_t reg_request,
  output logic [31:0]  reg_rdata
);

  localparam logic [15:0] BASE = 16'h0200 + 16'(16 * PORT);

  logic [31:0] rx_frames, rx_bytes, rx_fcs_errors, rx_length, rx_overruns;
  logic [31:0] tx_frames, tx_bytes_total, rx_partials;
  logic [10:0] frame_bytes;
  wire  [2:0]  last_bytes = (rx_data.bytes == 2'd0) ? 3'd4 : {1'b0, rx_data.bytes};

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_frames      <= '0;
      rx_bytes       <= '0;
      rx_fcs_errors  <= '0;
      rx_length      <= '0;
      rx_overruns    <= '0;
      tx_frames      <= '0;
      tx_bytes_total <= '0;
      rx_partials    <= '0;
      frame_bytes    <= '0;
    end else begin
      if (rx_transfer && !rx_partial) begin
        if (!rx_data.last) begin
          frame_bytes <= frame_bytes + 11'd4;
        end else begin
          frame_bytes <= '0;
          case (rx_data.status)
            FRAME_GOOD: begin
              rx_frames <= rx_frames + 1'b1;
              rx_bytes  <= rx_bytes + 32'(frame_bytes) + 32'(last_bytes);
            end
            FRAME_FCS:     rx_fcs_errors <= rx_fcs_errors + 1'b1;
            FRAME_LENGTH:  rx_length     <= rx_length + 1'b1;
            // an overrun word carries the number of frames it stands for
            FRAME_OVERRUN: rx_overruns   <= rx_overruns + ((rx_data.data[7:0] == 8'd0) ? 32'd1 : 32'(rx_data.data[7:0]));
          endcase
        end
      end
      if (rx_partial) begin
        frame_bytes <= '0;
        rx_partials <= rx_partials + 1'b1;
      end
      if (tx_frame) begin
        tx_frames      <= tx_frames + 1'b1;
        tx_bytes_total <= tx_bytes_total + 32'(tx_bytes);
      end
    end
  end

  // register read, held until the next request
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else if (reg_request.valid) begin
      reg_rdata <= '0;
      if (!reg_request.write && reg_request.address[15:4] == BASE[15:4]) case (reg_request.address[3:0])
        4'd0: reg_rdata <= rx_frames;
        4'd1: reg_rdata <= rx_bytes;
        4'd2: reg_rdata <= rx_fcs_errors;
        4'd3: reg_rdata <= rx_length;
        4'd4: reg_rdata <= rx_overruns;
        4'd5: reg_rdata <= tx_frames;
        4'd6: reg_rdata <= tx_bytes_total;
        4'd7: reg_rdata <= rx_partials;
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
