module mdio_master
  import npb_pkg::*;
#(
  parameter int HALF_PERIOD = 20
) (
  input  logic         clk,
  input  logic         reset,
  input  reg_request_t reg_request,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   mdc,
  output logic [1:0]   mdio_out,
  output logic [1:0]   mdio_drive,
  input  logic [1:0]   mdio_in
);

  localparam logic [15:0] ADDRESS = 16'h000A;

  logic        busy, read, right;
  logic [4:0]  phy, register;
  logic [15:0] data;
  logic [63:0] shift;
  logic [6:0]  bit_count;
  logic [$clog2(2 * HALF_PERIOD)-1:0] phase;
  logic [1:0]  mdio_synced;
  logic        clock_level, out_level, drive;

  shell_sync #(.WIDTH(2)) input_sync (.clk, .reset, .d(mdio_in), .q(mdio_synced));

  wire write_command = reg_request.valid && reg_request.write && reg_request.address == ADDRESS
                       && reg_request.wdata[31] && !busy;

  // clause 22 frame: preamble, start, opcode, phy, register, turnaround, data
  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      read        <= 1'b0;
      right       <= 1'b0;
      phy         <= '0;
      register    <= '0;
      data        <= '0;
      shift       <= '0;
      bit_count   <= '0;
      phase       <= '0;
      clock_level <= 1'b0;
      out_level   <= 1'b1;
      drive       <= 1'b0;
    end else if (write_command) begin
      busy      <= 1'b1;
      read      <= reg_request.wdata[30];
      right     <= reg_request.wdata[29];
      phy       <= reg_request.wdata[25:21];
      register  <= reg_request.wdata[20:16];
      data      <= reg_request.wdata[15:0];
      shift     <= {32'hFFFF_FFFF, 2'b01, reg_request.wdata[30] ? 2'b10 : 2'b01,
                    reg_request.wdata[25:16], 2'b10, reg_request.wdata[15:0]};
      bit_count <= '0;
      phase     <= '0;
    end else if (busy) begin
      phase <= (phase == ($bits(phase))'(2 * HALF_PERIOD - 1)) ? '0 : phase + 1'b1;
      if (phase == '0) begin
        // new bit after the falling edge
        clock_level <= 1'b0;
        out_level   <= shift[63];
        drive       <= !(read && bit_count >= 7'd46);
        shift       <= {shift[62:0], 1'b1};

        // the frame ends on the falling edge after bit 63, so that MDC keeps
        // its full high time and the last bit of a write its hold time
        if (bit_count == 7'd64) begin
          busy  <= 1'b0;
          drive <= 1'b0;
        end
      end else if (phase == ($bits(phase))'(HALF_PERIOD - 2)) begin
        if (read && bit_count >= 7'd48) data <= {data[14:0], right ? mdio_synced[1] : mdio_synced[0]};
      end else if (phase == ($bits(phase))'(HALF_PERIOD)) begin
        clock_level <= 1'b1;
        bit_count   <= bit_count + 1'b1;
      end
    end else begin
      clock_level <= 1'b0;
      drive       <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    mdc        <= {right && clock_level, !right && clock_level};
    mdio_out   <= {out_level, out_level};
    mdio_drive <= {right && drive, !right && drive};
  end

  // register read, held until the next request
  always_ff @(posedge clk) begin
    if (reset)
      reg_rdata <= '0;
    else if (reg_request.valid)
      reg_rdata <= (!reg_request.write && reg_request.address == ADDRESS)
                   ? {busy, read, right, 3'b000, phy, register, data} : '0;
  end

endmodule
