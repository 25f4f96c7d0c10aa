module shell_status #(
  parameter int PHY_RESET_CYCLES = 900_000,
  parameter int ACTIVITY_CYCLES = 2_250_000
) (
  input  logic        clk,
  input  logic        base_reset,
  input  logic        core_reset,
  input  logic [7:0]  phy_link,
  input  logic [7:0]  phy_int_n,
  input  logic [7:0]  activity,
  input  logic [2:0]  locked,
  input  logic [7:0]  rx_clock_present,
  input  logic        domain_in_reset,
  input  logic        flush_busy,
  input  logic        analyzer_live,
  input  logic [3:1]  irq_status,
  output logic [7:0]  link,
  output logic        link_event,
  output logic [31:0] status,
  output logic [1:0]  phy_reset_n,
  output logic [7:0]  port_led_n,
  output logic [3:0]  status_led_n
);

  // asynchronous pins
  logic [7:0] link_synced, interrupt_synced, interrupt_last;
  logic [2:0] locked_synced;

  shell_sync #(.WIDTH(8)) link_sync (.clk, .reset(base_reset), .d(phy_link), .q(link_synced));
  shell_sync #(.WIDTH(8), .RESET_VALUE('1)) interrupt_sync (
    .clk, .reset(base_reset), .d(phy_int_n), .q(interrupt_synced));
  shell_sync #(.WIDTH(3)) locked_sync (.clk, .reset(base_reset), .d(locked), .q(locked_synced));

  // the link keeps following its pins through a core reset, so the core sees
  // a valid link on its first clock out of reset
  always_ff @(posedge clk) begin
    if (base_reset) begin
      link           <= '0;
      interrupt_last <= '1;
    end else begin
      link           <= link_synced;
      interrupt_last <= interrupt_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) link_event <= 1'b0;
    else            link_event <= (link != link_synced) || |(interrupt_last & ~interrupt_synced);
  end

  // flush busy and clock presence arrive from other regions, so the status
  // word keeps its own copy of them, one clock behind their sources
  logic       flush_busy_seen;
  logic [7:0] clock_present_seen;

  always_ff @(posedge clk) begin
    if (base_reset) begin
      flush_busy_seen    <= 1'b0;
      clock_present_seen <= '0;
    end else begin
      flush_busy_seen    <= flush_busy;
      clock_present_seen <= rx_clock_present;
    end
  end

  assign status = {7'd0, flush_busy_seen, link, clock_present_seen, 5'd0, locked_synced};

  // phy reset held after the core domain leaves reset
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_reset_count;

  always_ff @(posedge clk) begin
    if (base_reset) begin
      phy_reset_count <= '0;
      phy_reset_n     <= '0;
    end else if (phy_reset_count != ($bits(phy_reset_count))'(PHY_RESET_CYCLES)) begin
      phy_reset_count <= phy_reset_count + 1'b1;
      phy_reset_n     <= '0;
    end else begin
      phy_reset_n <= '1;
    end
  end

  // port leds: lit with link, dark for a moment at each frame
  logic [$clog2(ACTIVITY_CYCLES+1)-1:0] blink [8];

  for (genvar p = 0; p < 8; p++) begin : port_led
    always_ff @(posedge clk) begin
      if (base_reset) begin
        blink[p]      <= '0;
        port_led_n[p] <= 1'b1;
      end else begin
        if (activity[p])         blink[p] <= ($bits(blink[p]))'(ACTIVITY_CYCLES);
        else if (blink[p] != '0) blink[p] <= blink[p] - 1'b1;
        port_led_n[p] <= !(link_synced[p] && blink[p] < ($bits(blink[p]))'(ACTIVITY_CYCLES / 2));
      end
    end
  end

  // status leds: ready, analyzer live, table full, parity or log overflow
  always_ff @(posedge clk) begin
    if (base_reset)
      status_led_n <= '1;
    else
      status_led_n <= ~{|irq_status[3:2], irq_status[1], analyzer_live, &locked_synced && !domain_in_reset};
  end

endmodule
