module mac_tx
  import shell_crc_pkg::*;
#(
  parameter int START_LEVEL = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        fifo_reset,
  input  logic [31:0] head_data,
  input  logic        head_last,
  input  logic [1:0]  head_bytes,
  input  logic        head_valid,
  output logic        head_pop,
  input  logic        frame_ready,
  input  logic [9:0]  level,

  output logic [7:0]  tx_byte,
  output logic        tx_enable,
  output logic        tx_error
);

  localparam int MIN_PAYLOAD = 60;
  localparam int GAP_BYTES   = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [1:0]  byte_index;
  logic [5:0]  sent;
  logic [31:0] crc;
  logic        discard;

  wire [1:0] end_index   = head_last ? head_bytes - 1'b1 : 2'd3;
  wire       word_end    = byte_index == end_index;
  wire [7:0] data_byte   = head_data[31 - 8 * byte_index -: 8];
  wire       start       = head_valid && (frame_ready || level >= 10'(START_LEVEL));

  always_comb begin
    head_pop = 1'b0;
    if (state == DATA && head_valid && word_end) head_pop = 1'b1;
    if (state == IDLE && discard && head_valid)  head_pop = 1'b1;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state      <= IDLE;
      count      <= '0;
      byte_index <= '0;
      sent       <= '0;
      crc        <= CRC32_INIT;
      discard    <= 1'b0;
      tx_byte    <= '0;
      tx_enable  <= 1'b0;
      tx_error   <= 1'b0;
    end else begin
      tx_error <= 1'b0;

      case (state)
        IDLE: begin
          tx_enable  <= 1'b0;
          tx_byte    <= '0;
          count      <= '0;
          byte_index <= '0;
          sent       <= '0;
          crc        <= CRC32_INIT;
          if (discard) begin
            if (head_valid && head_last) discard <= 1'b0;
          end else if (start) begin
            state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          tx_enable <= 1'b1;
          tx_byte   <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count     <= count + 1'b1;
          if (count == 4'd7) state <= DATA;
        end

        DATA: begin
          if (!head_valid) begin
            // underrun: mark the frame bad and skip the rest of it
            tx_enable <= 1'b1;
            tx_error  <= 1'b1;
            discard   <= 1'b1;
            count     <= '0;
            state     <= GAP;
          end else begin
            tx_byte    <= data_byte;
            crc        <= crc32_byte(crc, data_byte);
            byte_index <= word_end ? 2'd0 : byte_index + 1'b1;
            if (sent != 6'(MIN_PAYLOAD)) sent <= sent + 1'b1;
            if (word_end && head_last) begin
              if (sent + 1'b1 >= 6'(MIN_PAYLOAD))
                state <= FCS;
              else
                state <= PAD;
            end
            count <= '0;
          end
        end

        PAD: begin
          tx_byte <= 8'h00;
          crc     <= crc32_byte(crc, 8'h00);
          sent    <= sent + 1'b1;
          if (sent + 1'b1 == 6'(MIN_PAYLOAD)) state <= FCS;
        end

        FCS: begin
          tx_byte <= ~crc[8 * count[1:0] +: 8];
          count   <= count + 1'b1;
          if (count == 4'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        GAP: begin
          tx_enable <= 1'b0;
          tx_byte   <= '0;
          count     <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (fifo_reset) discard <= 1'b0;
    end
  end

endmodule
