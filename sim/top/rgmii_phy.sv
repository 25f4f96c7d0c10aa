`timescale 1ps / 1fs

module rgmii_phy #(
  parameter int PORT = 0
) (
  output logic rxc,
  output logic rx_ctl,
  output logic [3:0] rxd,
  input  logic txc,
  input  logic tx_ctl,
  input  logic [3:0] txd,
  input  logic       mdc,
  inout  wire        mdio
);

  typedef struct {
    longint unsigned start_ps;
    byte unsigned    bytes[$];
    bit              bad_fcs;
  } frame_t;

  real             period_ps = 8000.0;
  bit              clock_running = 1'b1;
  frame_t          pending[$];
  logic            launch = 1'b0;
  logic            gate = 1'b1;
  bit              sending = 1'b0;
  longint unsigned last_activity_ps = 0;
  int              log_file = 0;
  bit              started = 1'b0;
  longint unsigned base_ps = 0;

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : (crc >> 1);
    end
    return ~crc;
  endfunction

  task automatic queue_frame(input longint unsigned start_ps, input byte unsigned data[$], input bit bad_fcs);
    frame_t frame;
    frame.start_ps = start_ps;
    frame.bytes = data;
    frame.bad_fcs = bad_fcs;
    for (int i = 0; i < pending.size(); i++)
      if (pending[i].start_ps > start_ps) begin
        pending.insert(i, frame);
        return;
      end
    pending.push_back(frame);
  endtask

  function automatic bit idle();
    return pending.size() == 0 && !sending && capture.size() == 0;
  endfunction

  // receive clock; a stopped clock stays low and is released only while low
  initial begin
    rx_ctl = 1'b0;
    rxd = 4'd0;
    forever begin
      #(period_ps / 2.0);
      launch = ~launch;
    end
  end

  always @(negedge launch) gate <= clock_running;

  // the PHY adds the clock delay, so data change a quarter period ahead of rxc
  always @(launch) rxc <= #(period_ps / 4.0) launch && gate;

  // receive frames; a frame still on the wire when the clock stops is cut
  initial begin : transmit
    byte unsigned    wire_bytes[$];
    logic [31:0]     fcs;
    frame_t          frame;
    longint unsigned start_ps;
    bit              cut;
    @(posedge launch);
    forever begin
      if (!gate || !started || pending.size() == 0 || $time < base_ps + pending[0].start_ps) begin
        @(posedge launch);
        continue;
      end
      frame = pending.pop_front();
      fcs = crc32(frame.bytes);
      if (frame.bad_fcs)
        fcs = ~fcs;
      wire_bytes = {};
      repeat (7) wire_bytes.push_back(8'h55);
      wire_bytes.push_back(8'hD5);
      foreach (frame.bytes[i])
        wire_bytes.push_back(frame.bytes[i]);
      for (int i = 0; i < 4; i++)
        wire_bytes.push_back(fcs[8*i +: 8]);
      sending = 1'b1;
      start_ps = $time;
      cut = 1'b0;
      foreach (wire_bytes[i]) begin
        if (!gate) begin
          cut = 1'b1;
          break;
        end
        rxd    = wire_bytes[i][3:0];
        rx_ctl = 1'b1;
        @(negedge launch);
        rxd    = wire_bytes[i][7:4];
        rx_ctl = 1'b1;
        @(posedge launch);
      end
      rxd    = 4'd0;
      rx_ctl = 1'b0;
      if (log_file != 0)
        $fdisplay(log_file, "S %0d %0d %0d %0d %s", start_ps / 1000, $time / 1000, PORT, cut, hex_of(frame.bytes));
      last_activity_ps = $time;
      repeat (12) @(posedge launch);
      sending = 1'b0;
    end
  end

  // transmit monitor
  byte unsigned    capture[$];
  logic [3:0]      low_nibble;
  logic            enable_rise;
  bit              transmit_error;
  longint unsigned capture_start_ps;

  function automatic string hex_of(input byte unsigned data[$]);
    string text = "";
    foreach (data[i])
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic void report(input string reason);
    $display("TX_ERROR port %0d at %0d ns: %s", PORT, $time / 1000, reason);
    if (log_file != 0)
      $fdisplay(log_file, "TX_ERROR %0d %0d %s", $time / 1000, PORT, reason);
  endfunction

  // a frame ended by TX_ER is logged as cut, and only a core reset may cut one
  task automatic finish_frame();
    byte unsigned body[$];
    logic [31:0]  fcs;
    int           n;
    n = capture.size();
    last_activity_ps = $time;
    if (transmit_error) begin
      if (log_file != 0)
        $fdisplay(log_file, "TXCUT %0d %0d %0d", capture_start_ps / 1000, $time / 1000, PORT);
      return;
    end
    if (n < 8 + 64) begin
      report($sformatf("frame of %0d bytes with preamble", n));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (capture[i] != 8'h55) begin
        report("bad preamble");
        return;
      end
    if (capture[7] != 8'hD5) begin
      report("bad SFD");
      return;
    end
    body = capture[8:n-5];
    fcs = crc32(body);
    if ({capture[n-1], capture[n-2], capture[n-3], capture[n-4]} != fcs) begin
      report("bad FCS");
      return;
    end
    if (log_file != 0)
      $fdisplay(log_file, "T %0d %0d %0d %s", capture_start_ps / 1000, $time / 1000, PORT, hex_of(body));
  endtask

  always @(posedge txc) begin
    low_nibble  <= txd;
    enable_rise <= tx_ctl;
  end

  always @(negedge txc) begin
    if (enable_rise) begin
      if (capture.size() == 0) begin
        capture_start_ps = $time;
        transmit_error = 1'b0;
      end
      if (tx_ctl != enable_rise)
        transmit_error = 1'b1;
      capture.push_back({txd, low_nibble});
    end else begin
      if (tx_ctl)
        report("TX_ER outside a frame");
      if (capture.size() != 0) begin
        finish_frame();
        capture = {};
      end
    end
  end

  // clause 22 management at address PORT % 4 + 1 on its side's bus. Read data
  // are driven 300 ns after the rising MDC edge, the latest the standard allows
  localparam logic [4:0] MANAGEMENT_ADDRESS = 5'(PORT % 4 + 1);
  localparam longint unsigned MANAGEMENT_DELAY_PS = 300000;

  logic [15:0] management_registers [32];
  logic        management_drive = 1'b0;
  logic        management_out = 1'b1;
  int          preamble_ones = 0;
  int          management_bit = -1;
  logic [13:0] management_header;
  logic [15:0] management_data;
  logic [15:0] management_read;

  assign mdio = management_drive ? management_out : 1'bz;

  initial foreach (management_registers[r])
    management_registers[r] = 16'h4000 | 16'(PORT << 8) | 16'(r);

  always @(posedge mdc) begin
    if (management_bit < 0) begin
      if (mdio === 1'b0 && preamble_ones >= 32) begin
        management_bit = 1;
        management_header = '0;
      end
      preamble_ones = (mdio === 1'b0) ? 0 : preamble_ones + 1;
    end else begin
      if (management_bit < 14)
        management_header = {management_header[12:0], mdio === 1'b1};
      else if (management_bit >= 16)
        management_data = {management_data[14:0], mdio === 1'b1};

      // header bits: start 01, opcode, PHY address, register
      if (management_header[13:12] == 2'b01 && management_header[9:5] == MANAGEMENT_ADDRESS
          && management_header[11:10] == 2'b10) begin
        if (management_bit == 13)
          management_read = management_registers[management_header[4:0]];
        if (management_bit == 14) begin
          management_out <= #(MANAGEMENT_DELAY_PS) 1'b0;
          management_drive <= #(MANAGEMENT_DELAY_PS) 1'b1;
        end else if (management_bit >= 15 && management_bit < 31) begin
          management_out <= #(MANAGEMENT_DELAY_PS) management_read[30 - management_bit];
        end else if (management_bit == 31) begin
          management_drive <= #(MANAGEMENT_DELAY_PS) 1'b0;
        end
      end
      if (management_bit == 31 && management_header[13:12] == 2'b01 && management_header[9:5] == MANAGEMENT_ADDRESS
          && management_header[11:10] == 2'b01)
        management_registers[management_header[4:0]] = management_data;

      management_bit = (management_bit == 31) ? -1 : management_bit + 1;
      if (management_bit < 0)
        preamble_ones = 0;
    end
  end

endmodule
