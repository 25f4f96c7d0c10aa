module mac_rx
  import npb_pkg::*;
  import shell_crc_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic [7:0]    rx_byte,
  input  logic          rx_valid,
  input  logic          rx_error,

  output logic          word_valid,
  output logic [31:0]   word_data,
  output logic          word_start,
  output logic          word_last,
  output logic [1:0]    word_bytes,
  output frame_status_t word_status
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] frame_bytes;
  logic        error_seen;
  logic [31:0] delay;
  logic [2:0]  delay_count;
  logic [23:0] partial;
  logic [1:0]  partial_count;
  logic [31:0] full_word;
  logic        full_valid;
  logic        first_pending;
  logic        valid_last;

  wire payload = (state == DATA) && rx_valid && (delay_count == 3'd4);
  wire [7:0] payload_byte = delay[31:24];
  wire oversize = frame_bytes > 11'(MAX_FRAME);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= IDLE;
      crc           <= CRC32_INIT;
      frame_bytes   <= '0;
      error_seen    <= 1'b0;
      delay         <= '0;
      delay_count   <= '0;
      partial       <= '0;
      partial_count <= '0;
      full_word     <= '0;
      full_valid    <= 1'b0;
      first_pending <= 1'b0;
      valid_last    <= 1'b1;
      word_valid    <= 1'b0;
      word_data     <= '0;
      word_start    <= 1'b0;
      word_last     <= 1'b0;
      word_bytes    <= '0;
      word_status   <= FRAME_GOOD;
    end else begin
      word_valid <= 1'b0;
      valid_last <= rx_valid;

      case (state)
        IDLE, PREAMBLE: begin
          crc           <= CRC32_INIT;
          frame_bytes   <= '0;
          error_seen    <= 1'b0;
          delay_count   <= '0;
          partial_count <= '0;
          full_valid    <= 1'b0;
          first_pending <= 1'b1;
          // a frame starts only where rx_dv rises, so a reset never catches a frame midway
          if (!rx_valid)                            state <= IDLE;
          else if (state == IDLE && valid_last)     state <= DISCARD;
          else if (rx_byte == 8'hD5)                state <= DATA;
          else if (rx_byte == 8'h55)   state <= PREAMBLE;
          else                         state <= DISCARD;
        end

        DATA: begin
          if (rx_valid) begin
            crc         <= crc32_byte(crc, rx_byte);
            frame_bytes <= oversize ? frame_bytes : frame_bytes + 1'b1;
            error_seen  <= error_seen | rx_error;
            delay       <= {delay[23:0], rx_byte};
            if (delay_count != 3'd4) delay_count <= delay_count + 1'b1;

            // the fcs trails four bytes behind, so payload leaves the delay line
            if (payload) begin
              if (full_valid && !oversize) begin
                word_valid    <= 1'b1;
                word_data     <= full_word;
                word_start    <= first_pending;
                word_last     <= 1'b0;
                word_bytes    <= 2'd0;
                word_status   <= FRAME_GOOD;
                first_pending <= 1'b0;
              end
              if (full_valid) full_valid <= 1'b0;
              case (partial_count)
                2'd0: partial[23:16] <= payload_byte;
                2'd1: partial[15:8]  <= payload_byte;
                2'd2: partial[7:0]   <= payload_byte;
                2'd3: begin
                  full_word  <= {partial, payload_byte};
                  full_valid <= 1'b1;
                end
              endcase
              partial_count <= partial_count + 1'b1;
            end
          end else begin
            // frame end: last word with its status
            state       <= IDLE;
            word_valid  <= 1'b1;
            word_start  <= first_pending;
            word_last   <= 1'b1;
            if (full_valid) begin
              word_data  <= full_word;
              word_bytes <= 2'd0;
            end else begin
              word_data  <= {partial, 8'h00};
              word_bytes <= partial_count;
            end
            if (error_seen)
              word_status <= FRAME_FCS;
            else if (frame_bytes < 11'(MIN_FRAME) || oversize)
              word_status <= FRAME_LENGTH;
            else if (crc != CRC32_RESIDUE)
              word_status <= FRAME_FCS;
            else
              word_status <= FRAME_GOOD;
          end
        end

        DISCARD: if (!rx_valid) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

endmodule
