`timescale 1ps / 1fs

// engine acceptance, lane ingress drops and the power-up flush, found through
// the hierarchy of npb_top
`ifndef ACCEPT_PATH
`define ACCEPT_PATH dut.core.engine
`endif
`ifndef LANE_PATH
`define LANE_PATH dut.core.lanes
`endif
`ifndef FLUSH_PATH
`define FLUSH_PATH dut.core.engine
`endif
`ifndef MAP_PATH
`define MAP_PATH dut.core.engine.map
`endif
`ifndef STASH_PATH
`define STASH_PATH dut.core.engine.stash
`endif

module tb_top #(
  parameter int ANALYZERS = 4
);

  localparam int TAPS = 8 - ANALYZERS;

  // board
  logic        ref_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  logic [7:0]  phy_int_n = 8'hFF;
  logic [7:0]  phy_link = 8'hFF;
  wire  [1:0]  phy_reset_n;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [7:0]  port_led_n;
  wire         sram_clk;
  wire  [20:0] sram_address;
  wire  [35:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cen_n, sram_zz;
  wire  [3:0]  sram_bw_n;
  wire         spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  wire         host_irq_n;
  wire  [3:0]  status_led_n;

  pullup (mdio[0]);
  pullup (mdio[1]);

`ifndef NETLIST
  npb_top #(.ANALYZERS(ANALYZERS)) dut (.*);
`else
  npb_top dut (.*);
`endif

  sram_model sram (
    .clk(sram_clk), .address(sram_address), .dq(sram_dq),
    .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n),
    .cen_n(sram_cen_n), .zz(sram_zz), .bw_n(sram_bw_n)
  );

  spi_master host (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  for (genvar p = 0; p < 8; p++) begin : port
    rgmii_phy #(.PORT(p)) phy (
      .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4*p +: 4]),
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4*p +: 4]),
      .mdc(mdc[p / 4]), .mdio(mdio[p / 4])
    );
  end

  // reference oscillator, offset by its own ppm
  real ref_half_ps = 20000.0;
  always #(ref_half_ps) ref_clk = ~ref_clk;

  int log_file = 0;

  // core cycles since the core first left reset, the model's time; later
  // resets do not restart the count
`ifndef NETLIST
  longint cycle = 0;
  bit     core_started = 1'b0;
  always @(posedge dut.core_clk) begin
    if (!dut.core_reset)
      core_started <= 1'b1;
    if (core_started || !dut.core_reset)
      cycle <= cycle + 1;
  end
`else
  // the netlist keeps no reset net by name, so its log counts core clocks from power-up
  longint cycle = 0;
  always #(11111) cycle = cycle + 1;
`endif

  function automatic longint unsigned now_ns();
    return $time / 1000;
  endfunction

  // management bus monitors, which log each frame as seen on the pins and every
  // MDC, setup or hold fault. A frame ends after 1 us without an MDC edge
  for (genvar side = 0; side < 2; side++) begin : management
    localparam longint unsigned QUIET_PS = 1000000;
    longint unsigned rise_ps = 0;
    longint unsigned fall_ps = 0;
    longint unsigned change_ps = 0;
    int              edges = 0;
    logic [63:0]     bits;
    logic [1:0]      opcode;

    // kind is timing (MDC, setup and hold) or frame (everything else)
    function automatic void fault(input string kind, input string reason);
      $display("MDIO_ERROR side %0d at %0d ns: %s", side, now_ns(), reason);
      if (log_file != 0)
        $fdisplay(log_file, "MDIO_ERROR %0d %0d %s %s", now_ns(), side, kind, reason);
    endfunction

    always @(posedge mdc[side]) begin
      if (edges > 0 && $time - rise_ps < 400000)
        fault("timing", $sformatf("MDC period of %0d ns", ($time - rise_ps) / 1000));
      if (edges > 0 && $time - fall_ps < 160000)
        fault("timing", $sformatf("MDC low for %0d ns", ($time - fall_ps) / 1000));
      if ($time - change_ps < 10000)
        fault("timing", $sformatf("MDIO set up %0d ps before MDC", $time - change_ps));
`ifndef NETLIST
      // turnaround and data of a read belong to the PHY
      if (edges >= 46 && opcode == 2'b10 && dut.mdio_drive[side])
        fault("frame", $sformatf("master drives MDIO in bit %0d of a read", edges));
`endif
      bits = {bits[62:0], mdio[side] !== 1'b0};
      edges++;
      if (edges == 36)
        opcode = bits[1:0];
      rise_ps = $time;
    end

    always @(negedge mdc[side])
      if (edges > 0) begin
        if ($time - rise_ps < 160000)
          fault("timing", $sformatf("MDC high for %0d ns", ($time - rise_ps) / 1000));
        fall_ps = $time;
      end

    always @(mdio[side]) begin
      if (edges > 0 && $time - rise_ps < 10000)
        fault("timing", $sformatf("MDIO held %0d ps after MDC", $time - rise_ps));
      change_ps = $time;
    end

    initial forever begin
      #(QUIET_PS / 4);
      if (edges > 0 && $time - rise_ps >= QUIET_PS) begin
        if (mdc[side] !== 1'b0)
          fault("frame", "MDC not low after a frame");
        if (edges != 64)
          fault("frame", $sformatf("frame of %0d MDC cycles", edges));
        else if (bits[63:32] != 32'hFFFF_FFFF || bits[31:30] != 2'b01)
          fault("frame", "frame without preamble and start");
        else if (bits[29:28] == 2'b01 && bits[17:16] != 2'b10)
          fault("frame", "write without turnaround 10");
        else if (bits[29:28] != 2'b01 && bits[29:28] != 2'b10)
          fault("frame", "frame with an opcode other than read or write");
        else if (log_file != 0)
          $fdisplay(log_file, "MDIO %0d %0d %s %0d %0d %04x", now_ns(), side, bits[29:28] == 2'b10 ? "R" : "W",
                    bits[27:23], bits[22:18], bits[15:0]);
        edges = 0;
      end
    end
  end

  // domain resets: 0 core, 1 sram, 2 transmit, 3 base, 8 + p receive port p
  logic [15:0] domain_reset;
  int          release_count [16];
  int          release_mark [16];

`ifndef NETLIST
  always_comb begin
    domain_reset = '0;
    domain_reset[0] = dut.core_reset;
    domain_reset[1] = dut.sram_reset;
    domain_reset[2] = dut.tx_reset;
    domain_reset[3] = dut.base_reset;
    domain_reset[15:8] = dut.rx_reset;
  end
`else
  assign domain_reset = '0;
`endif

  initial foreach (release_count[d]) begin
    release_count[d] = 0;
    release_mark[d] = 0;
  end

  for (genvar d = 0; d < 16; d++) begin : watch
    if (d < 4 || d >= 8) begin : used
      always @(domain_reset[d])
        if (log_file != 0 && $time > 0 && !$isunknown(domain_reset[d])) begin
          $fdisplay(log_file, "RST %0d %0d %0d %0d", now_ns(), cycle, d, domain_reset[d]);
          if (!domain_reset[d])
            release_count[d]++;
        end
    end
  end

  function automatic int domain_of(input string name);
    int p;
    if (name == "core") return 0;
    if (name == "sram") return 1;
    if (name == "tx") return 2;
    if (name == "base") return 3;
    if (name.len() == 3 && name.substr(0, 1) == "rx") begin
      p = name[2] - "0";
      if (p >= 0 && p < 8) return 8 + p;
    end
    $fatal(1, "unknown reset domain %s", name);
    return 0;
  endfunction

`ifndef NETLIST
  task automatic wait_domain_clock(input int d);
    case (d)
      0, 3: @(posedge dut.core_clk);
      1: @(posedge dut.sram_core_clk);
      2: @(posedge dut.tx_clk);
      default: @(posedge dut.core_clk);
    endcase
  endtask
`else
  task automatic wait_domain_clock(input int d);
    #(11111);
  endtask
`endif

`ifndef NETLIST
  // engine acceptance order, which the model replays
  always @(posedge dut.core_clk)
    if (log_file != 0 && `ACCEPT_PATH.accept_valid)
      $fdisplay(log_file, "A %0d %0d %0d %0d", now_ns(), cycle, `ACCEPT_PATH.accept_lane, `ACCEPT_PATH.accept_frame);

  // register writes as the units decode them
  always @(posedge dut.core_clk)
    if (log_file != 0 && !dut.core_reset && dut.reg_request.valid && dut.reg_request.write)
      $fdisplay(log_file, "W %0d %0d %04x %08x", now_ns(), cycle, dut.reg_request.address, dut.reg_request.wdata);

  // a tap stream held between the receive FIFO and its lane, both sides at
  // once, so that the FIFO fills as if the lane had stopped reading
  bit              stall_request [8];
  longint unsigned stall_ps [8];

  // frames at the tap receive streams, and frames each lane dropped for a full buffer
  for (genvar t = 0; t < TAPS; t++) begin : tap
    localparam int PORT = (ANALYZERS == 4) ? ((t < 2) ? t : t + 2) : 4 * t;
    byte unsigned bytes[$];

    always @(posedge stall_request[t]) begin
      force dut.core_rx_valid[t] = 1'b0;
      force dut.port_rx_ready[PORT] = 1'b0;
      $fdisplay(log_file, "X %0d %0d stall_tap_%0d", now_ns(), cycle, t);
      #(stall_ps[t]);
      release dut.core_rx_valid[t];
      release dut.port_rx_ready[PORT];
      $fdisplay(log_file, "X %0d %0d release_tap_%0d", now_ns(), cycle, t);
      stall_request[t] = 1'b0;
    end

    always @(posedge dut.core_clk) begin
      if (dut.core_reset) begin
        bytes = {};
      end else if (dut.core_rx_valid[t] && dut.core_rx_ready[t]) begin
        for (int b = 0; b < 4; b++)
          if (!dut.core_rx_data[t].last || dut.core_rx_data[t].status != npb_pkg::FRAME_GOOD
              || dut.core_rx_data[t].bytes == 2'd0 || b < int'(dut.core_rx_data[t].bytes))
            bytes.push_back(dut.core_rx_data[t].data[31 - 8*b -: 8]);
        if (dut.core_rx_data[t].last) begin
          if (log_file != 0)
            $fdisplay(log_file, "Q %0d %0d %0d %0d %s", now_ns(), cycle, t,
                      int'(dut.core_rx_data[t].status), port[0].phy.hex_of(bytes));
          bytes = {};
        end
      end
      if (log_file != 0 && `LANE_PATH[t].parser.count_full)
        $fdisplay(log_file, "U %0d %0d %0d", now_ns(), cycle, t);
    end
  end

  // every core reset starts a flush of the session map (32K words) and of all
  // 512K table pairs. +fast_flush clears both memories here and moves each
  // flush to its last word, so the contents are the same and the flush takes
  // about 40 clocks instead of 5.8 ms. +fast_flush_once shortens only the
  // first flush after power-up, so that a flush by CONTROL[0] runs in full
  bit   fast_flush = 1'b0;
  bit   fast_flush_once = 1'b0;
  bit   fast_table_done = 1'b0;
  bit   fast_queue_done = 1'b0;
  event clear_map;

  for (genvar b = 0; b < 16; b++) begin : map_bank
    always @(clear_map)
      foreach (`MAP_PATH.store.g_bank[b].memory[w])
        `MAP_PATH.store.g_bank[b].memory[w] = '0;
  end

  always @(posedge dut.core_clk)
    if (fast_flush && `MAP_PATH.flushing && `MAP_PATH.flush_word == 16'd16) begin
      -> clear_map;
      force `MAP_PATH.flush_word = 16'h7FFF;
      @(negedge dut.core_clk);
      release `MAP_PATH.flush_word;
      $fdisplay(log_file, "X %0d %0d fast_map_flush", now_ns(), cycle);
    end

  always @(posedge dut.core_clk)
    if (fast_flush && `FLUSH_PATH.flush_write_valid && `FLUSH_PATH.flush_pair == 20'd16) begin
      for (int w = 0; w < (1 << 20); w++)
        sram.memory[w] = '0;
      force `FLUSH_PATH.flush_pair = 20'h7FFFF;
      // the manager's flush walk has passed every queue that the flush found
      // pending, since the table flush starts only when none is held, so it
      // moves to its last queue as well
      if (dut.core.pending.flushing)
        force dut.core.pending.flush_pointer = 16'(dut.core.pending.QUEUES - 1);
      @(negedge dut.core_clk);
      release `FLUSH_PATH.flush_pair;
      release dut.core.pending.flush_pointer;
      $fdisplay(log_file, "X %0d %0d fast_table_flush", now_ns(), cycle);
      // +fast_flush_once ends once both the table flush and the queue clear
      // after power-up have been shortened
      fast_table_done = 1'b1;
      if (fast_flush_once && fast_queue_done)
        fast_flush = 1'b0;
    end

  // the pending queue manager clears its 45,056 queue states after reset, one
  // a clock; +fast_flush clears them here and moves the clear to its end. The
  // same walk empties the active set, so the move waits until every active
  // entry has been written
  event clear_queues;

  for (genvar b = 0; b < dut.core.pending.INFO_BANKS; b++) begin : queue_bank
    always @(clear_queues)
      foreach (dut.core.pending.info_banks[b].memory[w])
        dut.core.pending.info_banks[b].memory[w] = '0;
  end

  always @(posedge dut.core_clk)
    if (fast_flush && dut.core.pending.clearing
        && dut.core.pending.clear_pointer == 16'(dut.core.pending.ACTIVE)) begin
      -> clear_queues;
      force dut.core.pending.clear_pointer = 16'(dut.core.pending.QUEUES - 1);
      @(negedge dut.core_clk);
      release dut.core.pending.clear_pointer;
      $fdisplay(log_file, "X %0d %0d fast_queue_clear", now_ns(), cycle);
      fast_queue_done = 1'b1;
      if (fast_flush_once && fast_table_done)
        fast_flush = 1'b0;
    end

  // no queue is opened while the manager clears its queue states or walks a
  // flush, which would time it out at once
  always @(posedge dut.core_clk)
    if (dut.core.pending.pending_open_valid && (dut.core.pending.clearing || dut.core.pending.flushing))
      $fatal(1, "queue opened at %0d ns while the pending manager clears or walks a flush", now_ns());

  // the end of a flush's queue drain, which the model cannot time itself
  bit flush_due_seen = 1'b0;

  always @(posedge dut.core_clk) begin
    if (log_file != 0 && `FLUSH_PATH.flush_due && !flush_due_seen)
      $fdisplay(log_file, "X %0d %0d queues_drained", now_ns(), cycle);
    flush_due_seen = `FLUSH_PATH.flush_due;
  end
`endif

`ifndef NETLIST
  // frames that cross the core transmit boundary across a transmit reset; the
  // shell discards their rest, so the port counters leave them out
  for (genvar a = 0; a < ANALYZERS; a++) begin : egress
    bit in_frame = 1'b0;
    bit spans_reset = 1'b0;
    int length = 0;

    always @(posedge dut.core_clk) begin
      if (dut.core_reset) begin
        in_frame = 1'b0;
        spans_reset = 1'b0;
        length = 0;
      end else begin
        if (in_frame && dut.tx_reset)
          spans_reset = 1'b1;
        if (dut.core_tx_valid[a] && dut.core_tx_ready[a]) begin
          in_frame = 1'b1;
          length += (dut.core_tx_data[a].last && dut.core_tx_data[a].bytes != 2'd0)
                    ? int'(dut.core_tx_data[a].bytes) : 4;
          if (dut.core_tx_data[a].last) begin
            if (spans_reset && log_file != 0)
              $fdisplay(log_file, "V %0d %0d %0d %0d", now_ns(), cycle, a, length);
            in_frame = 1'b0;
            spans_reset = 1'b0;
            length = 0;
          end
        end
      end
    end
  end

  // table half and stash filled with live fallback slots of one tag, so that
  // the next insert finds no room
  task automatic fill_table(input logic [35:0] even, input logic [35:0] odd, input logic [63:0] stash_mix);
    @(negedge dut.core_clk);
    for (int w = 0; w < (1 << 20); w += 2) begin
      sram.memory[w] = even;
      sram.memory[w + 1] = odd;
    end
    for (int i = 0; i < npb_pkg::STASH_SIZE; i++) begin
      `STASH_PATH.valid[i] = 1'b1;
      `STASH_PATH.mixes[i] = stash_mix | 64'(i);
      `STASH_PATH.contents[i] = '{16'd0, 4'd0, npb_pkg::SLOT_BOUND};
      `STASH_PATH.entry_words[i] = {stash_mix[63:18], 16'd0, 4'd0, npb_pkg::SLOT_BOUND};
      `STASH_PATH.scan_words[i] = {stash_mix | 64'(i), 16'd0, 4'd0, npb_pkg::SLOT_BOUND};
    end
  endtask
`else
  task automatic fill_table(input logic [35:0] even, input logic [35:0] odd, input logic [63:0] stash_mix);
    $fatal(1, "the table fill needs the RTL hierarchy");
  endtask
`endif

  // stimulus
  function automatic void parse_hex(input string text, ref byte unsigned data[$]);
    int value;
    data = {};
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      void'($sscanf(text.substr(i, i + 1), "%h", value));
      data.push_back(byte'(value));
    end
  endfunction

  task automatic queue_frame(input int p, input longint unsigned start_ps, input byte unsigned data[$], input bit bad);
    case (p)
      0: port[0].phy.queue_frame(start_ps, data, bad);
      1: port[1].phy.queue_frame(start_ps, data, bad);
      2: port[2].phy.queue_frame(start_ps, data, bad);
      3: port[3].phy.queue_frame(start_ps, data, bad);
      4: port[4].phy.queue_frame(start_ps, data, bad);
      5: port[5].phy.queue_frame(start_ps, data, bad);
      6: port[6].phy.queue_frame(start_ps, data, bad);
      7: port[7].phy.queue_frame(start_ps, data, bad);
      default: $fatal(1, "bad port %0d", p);
    endcase
  endtask

  task automatic set_clock(input int p, input bit running);
    case (p)
      0: port[0].phy.clock_running = running;
      1: port[1].phy.clock_running = running;
      2: port[2].phy.clock_running = running;
      3: port[3].phy.clock_running = running;
      4: port[4].phy.clock_running = running;
      5: port[5].phy.clock_running = running;
      6: port[6].phy.clock_running = running;
      7: port[7].phy.clock_running = running;
      default: $fatal(1, "bad port %0d", p);
    endcase
  endtask

  task automatic set_period(input int p, input real period);
    case (p)
      0: port[0].phy.period_ps = period;
      1: port[1].phy.period_ps = period;
      2: port[2].phy.period_ps = period;
      3: port[3].phy.period_ps = period;
      4: port[4].phy.period_ps = period;
      5: port[5].phy.period_ps = period;
      6: port[6].phy.period_ps = period;
      7: port[7].phy.period_ps = period;
      default: $fatal(1, "bad port %0d", p);
    endcase
  endtask

  function automatic void start_ports(input longint unsigned base);
    port[0].phy.base_ps = base; port[0].phy.started = 1'b1;
    port[1].phy.base_ps = base; port[1].phy.started = 1'b1;
    port[2].phy.base_ps = base; port[2].phy.started = 1'b1;
    port[3].phy.base_ps = base; port[3].phy.started = 1'b1;
    port[4].phy.base_ps = base; port[4].phy.started = 1'b1;
    port[5].phy.base_ps = base; port[5].phy.started = 1'b1;
    port[6].phy.base_ps = base; port[6].phy.started = 1'b1;
    port[7].phy.base_ps = base; port[7].phy.started = 1'b1;
  endfunction

  function automatic bit ports_idle();
    return port[0].phy.idle() && port[1].phy.idle() && port[2].phy.idle() && port[3].phy.idle()
        && port[4].phy.idle() && port[5].phy.idle() && port[6].phy.idle() && port[7].phy.idle();
  endfunction

  function automatic longint unsigned last_activity_ps();
    longint unsigned last = 0;
    last = port[0].phy.last_activity_ps > last ? port[0].phy.last_activity_ps : last;
    last = port[1].phy.last_activity_ps > last ? port[1].phy.last_activity_ps : last;
    last = port[2].phy.last_activity_ps > last ? port[2].phy.last_activity_ps : last;
    last = port[3].phy.last_activity_ps > last ? port[3].phy.last_activity_ps : last;
    last = port[4].phy.last_activity_ps > last ? port[4].phy.last_activity_ps : last;
    last = port[5].phy.last_activity_ps > last ? port[5].phy.last_activity_ps : last;
    last = port[6].phy.last_activity_ps > last ? port[6].phy.last_activity_ps : last;
    last = port[7].phy.last_activity_ps > last ? port[7].phy.last_activity_ps : last;
    return last;
  endfunction

  // held transactions run in their own process beside the command list
  bit          held_request = 1'b0;
  int          held_domain;
  string       held_name;
  bit          held_read;
  logic [63:0] held_frame;

  task automatic held_transfer(input int d, input string name, input bit read, input int address, input int data);
    held_domain = d;
    held_name = name;
    held_read = read;
    held_frame = {read, 7'd0, address[15:0], 8'd0, read ? 32'd0 : data};
    host.hold = 1'b1;
    host.hold_at = read ? 40 : 0;
    host.busy = 1'b1;
    held_request = 1'b1;
  endtask

  initial forever begin : held_transaction
    logic [63:0] spi_in;
    wait (held_request);
    held_request = 1'b0;
    host.transfer(held_frame, spi_in);
    if (held_read)
      $fdisplay(log_file, "R %0d %0d %04x %08x", now_ns(), cycle, held_frame[55:40], spi_in[31:0]);
  end

  initial forever begin : held_release
    wait (host.hold);
    wait (release_count[held_domain] > release_mark[held_domain]);
    wait_domain_clock(held_domain);
    $fdisplay(log_file, "H %0d %0d %s released", now_ns(), cycle, held_name);
    host.go_on = 1'b1;
    wait (!host.hold);
  end

  // output pins that a case samples
  function automatic logic [7:0] pin_value(input string name);
    case (name)
      "host_irq_n":   return {7'd0, host_irq_n};
      "phy_reset_n":  return {6'd0, phy_reset_n};
      "mdc":          return {6'd0, mdc};
      "status_led_n": return {4'd0, status_led_n};
      "port_led_n":   return port_led_n;
      default:        $fatal(1, "unknown pin %s", name);
    endcase
    return 8'd0;
  endfunction

  task automatic read_logged(input int address);
    logic [31:0] data;
    wait (!host.busy);
    host.read_register(address[15:0], data);
    $fdisplay(log_file, "R %0d %0d %04x %08x", now_ns(), cycle, address[15:0], data);
  endtask

  initial begin : run
    int              fd;
    string           line;
    string           kind;
    string           text;
    string           name;
    string           lines[$];
    longint unsigned time_ns, limit_ns, quiet_ns;
    longint unsigned base_ps;
    int              p, value, fields, d;
    int              address, data, mask;
    real             ppm;
    logic [31:0]     read_data;
    byte unsigned    frame[$];
    bit              ended;
    int              index;

    if (!$value$plusargs("case=%s", text))
      $fatal(1, "no +case= file");
    fd = $fopen(text, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", text);
    if (!$value$plusargs("log=%s", name))
      $fatal(1, "no +log= file");
    log_file = $fopen(name, "w");
    if (log_file == 0)
      $fatal(1, "cannot write %s", name);
`ifndef NETLIST
    fast_flush_once = $test$plusargs("fast_flush_once");
    fast_flush = $test$plusargs("fast_flush") || fast_flush_once;
`endif
    port[0].phy.log_file = log_file;
    port[1].phy.log_file = log_file;
    port[2].phy.log_file = log_file;
    port[3].phy.log_file = log_file;
    port[4].phy.log_file = log_file;
    port[5].phy.log_file = log_file;
    port[6].phy.log_file = log_file;
    port[7].phy.log_file = log_file;

    // clock offsets and timed frames are queued up front, so the host never delays a frame
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%s %d", kind, time_ns);
      if (fields != 2)
        $fatal(1, "unparsed stimulus line: %s", line);
      case (kind)
        "D": begin
          if ($sscanf(line, "%s %d %d %f", kind, time_ns, p, ppm) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          if (p < 0)
            ref_half_ps = 20000.0 * (1.0 + ppm * 1.0e-6);
          else
            set_period(p, 8000.0 * (1.0 + ppm * 1.0e-6));
        end
        "F", "B": begin
          if ($sscanf(line, "%s %d %d %s", kind, time_ns, p, text) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          parse_hex(text, frame);
          queue_frame(p, time_ns * 1000, frame, kind == "B");
        end
        default: lines.push_back(line);
      endcase
    end
    $fclose(fd);

    // times before the G line are from power-up, and after it from the G line
    ended = 1'b0;
    base_ps = 0;
    index = 0;
    while (!ended && index < lines.size()) begin
      line = lines[index];
      index++;
      void'($sscanf(line, "%s %d", kind, time_ns));
      if ($time < base_ps + time_ns * 1000)
        #(base_ps + time_ns * 1000 - $time);
      case (kind)
        "W": begin
          if ($sscanf(line, "%s %d %h %h", kind, time_ns, address, data) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          wait (!host.busy);
          host.write_register(address[15:0], data);
        end
        "R": begin
          if ($sscanf(line, "%s %d %h", kind, time_ns, address) != 3)
            $fatal(1, "unparsed stimulus line: %s", line);
          read_logged(address);
        end
        "P": begin
          if ($sscanf(line, "%s %d %h %h %h %d", kind, time_ns, address, mask, value, limit_ns) != 6)
            $fatal(1, "unparsed stimulus line: %s", line);
          wait (!host.busy);
          forever begin
            host.read_register(address[15:0], read_data);
            if ((read_data & mask) == value) begin
              $fdisplay(log_file, "P %0d %0d %04x %08x ok", now_ns(), cycle, address[15:0], read_data);
              break;
            end
            if ($time >= base_ps + limit_ns * 1000) begin
              $fdisplay(log_file, "P %0d %0d %04x %08x timeout", now_ns(), cycle, address[15:0], read_data);
              break;
            end
            #(1000000);
          end
        end
        "L": begin
          if ($sscanf(line, "%s %d %d %d", kind, time_ns, p, value) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          phy_link[p] = value[0];
          $fdisplay(log_file, "L %0d %0d %0d %0d", now_ns(), cycle, p, value[0]);
        end
        "INT": begin
          if ($sscanf(line, "%s %d %d %d", kind, time_ns, p, value) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          phy_int_n[p] = value[0];
          $fdisplay(log_file, "INT %0d %0d %0d %0d", now_ns(), cycle, p, value[0]);
        end
        "J": begin
          if ($sscanf(line, "%s %d %s %s", kind, time_ns, text, name) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          $fdisplay(log_file, "J %0d %0d %s %s %02x", now_ns(), cycle, text, name, pin_value(name));
        end
        "STALL": begin
          if ($sscanf(line, "%s %d %d %d", kind, time_ns, p, value) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
`ifndef NETLIST
          stall_ps[p] = longint'(value) * 1000;
          stall_request[p] = 1'b1;
`else
          $fatal(1, "a tap stall needs the RTL hierarchy");
`endif
        end
        "C": begin
          if ($sscanf(line, "%s %d %d %d", kind, time_ns, p, value) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          set_clock(p, value[0]);
          $fdisplay(log_file, "C %0d %0d %0d %0d", now_ns(), cycle, p, value[0]);
        end
        "Z": begin
          if ($sscanf(line, "%s %d %d", kind, time_ns, value) != 3)
            $fatal(1, "unparsed stimulus line: %s", line);
          board_reset_n = value[0];
          $fdisplay(log_file, "Z %0d %0d %0d", now_ns(), cycle, value[0]);
        end
        "O": begin
          if ($sscanf(line, "%s %d %s", kind, time_ns, name) != 3)
            $fatal(1, "unparsed stimulus line: %s", line);
          d = domain_of(name);
          release_mark[d] = release_count[d];
        end
        "Y": begin
          if ($sscanf(line, "%s %d %s %d", kind, time_ns, name, limit_ns) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          d = domain_of(name);
          fork
            wait (release_count[d] > release_mark[d]);
            #(base_ps + limit_ns * 1000 > $time ? base_ps + limit_ns * 1000 - $time : 0);
          join_any
          disable fork;
          if (release_count[d] > release_mark[d]) begin
            wait_domain_clock(d);
            $fdisplay(log_file, "Y %0d %0d %s ok", now_ns(), cycle, name);
          end else begin
            $fdisplay(log_file, "Y %0d %0d %s timeout", now_ns(), cycle, name);
          end
        end
        "H": begin
          // a transaction held before its decoding edge until the domain leaves
          // reset; it runs beside the following commands
          if ($sscanf(line, "%s %d %s %s %h %h", kind, time_ns, name, text, address, data) != 6)
            $fatal(1, "unparsed stimulus line: %s", line);
          wait (!host.busy);
          held_transfer(domain_of(name), name, text == "R", address, data);
        end
        "K": begin
          logic [35:0] even, odd;
          logic [63:0] stash_mix;
          if ($sscanf(line, "%s %d %h %h %h", kind, time_ns, even, odd, stash_mix) != 5)
            $fatal(1, "unparsed stimulus line: %s", line);
          fill_table(even, odd, stash_mix);
          $fdisplay(log_file, "K %0d %0d table_full", now_ns(), cycle);
        end
        "SRAM": begin
          if ($sscanf(line, "%s %d %d", kind, time_ns, value) != 3)
            $fatal(1, "unparsed stimulus line: %s", line);
          sram.scramble(value);
          $fdisplay(log_file, "X %0d %0d sram_scrambled", now_ns(), cycle);
        end
        "N": begin
          if ($sscanf(line, "%s %d %d %s", kind, time_ns, p, text) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          parse_hex(text, frame);
          queue_frame(p, $time - base_ps, frame, 1'b0);
        end
        "I": begin
          if ($sscanf(line, "%s %d %d %d", kind, time_ns, quiet_ns, limit_ns) != 4)
            $fatal(1, "unparsed stimulus line: %s", line);
          while (!(ports_idle() && $time >= last_activity_ps() + quiet_ns * 1000) && $time < base_ps + limit_ns * 1000)
            #(1000000);
          $fdisplay(log_file, "I %0d %0d %s", now_ns(), cycle, ports_idle() ? "quiet" : "busy");
        end
        "G": begin
          base_ps = $time;
          start_ports(base_ps);
          $fdisplay(log_file, "G %0d %0d", now_ns(), cycle);
        end
        "M": begin
          if ($sscanf(line, "%s %d %s", kind, time_ns, text) != 3)
            $fatal(1, "unparsed stimulus line: %s", line);
          $fdisplay(log_file, "M %0d %0d %s", now_ns(), cycle, text);
        end
        "E": begin
          $fdisplay(log_file, "E %0d %0d", now_ns(), cycle);
          ended = 1'b1;
        end
        default: $fatal(1, "unknown stimulus kind %s", kind);
      endcase
    end
    if (!ended)
      $fatal(1, "stimulus ended without an E line");
    $fclose(log_file);
    $finish;
  end

endmodule
