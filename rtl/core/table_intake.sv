module table_intake
  import npb_pkg::*;
#(
  parameter int TAPS = 4,
  localparam int LANE_BITS = (TAPS > 1) ? $clog2(TAPS) : 1
) (
  input  logic clk,
  input  logic reset,

  input  engine_request_t [TAPS-1:0] request,
  input  logic [TAPS-1:0]            request_valid,
  output logic [TAPS-1:0]            request_ready,

  input  logic                 take,
  output logic                 grant_valid,
  output logic                 grant_control,
  output logic [LANE_BITS-1:0] grant,
  output engine_request_t      granted
);

  // one request register for each lane. Its ready is the registered room
  // flag, so no engine logic reaches a lane. The take is registered before it
  // frees the register, because the engine's take decision is placed apart
  // from these registers, so a request taken in one clock frees its register
  // for the lane two clocks later.
  engine_request_t [TAPS-1:0] held;
  logic [TAPS-1:0]            held_valid;
  logic [TAPS-1:0]            room;
  logic [TAPS-1:0]            arriving;
  logic [TAPS-1:0]            taken;
  logic                       took;

  assign request_ready = room;
  assign arriving      = request_valid & room;

  always_ff @(posedge clk) begin
    took <= take;
    if (reset) took <= 1'b0;
  end

  always_comb begin
    taken = '0;
    if (took) taken[grant] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < TAPS; l++) begin
      if (arriving[l]) held[l] <= request[l];
      if (arriving[l]) begin
        held_valid[l] <= 1'b1;
        room[l]       <= 1'b0;
      end else if (taken[l]) begin
        held_valid[l] <= 1'b0;
        room[l]       <= 1'b1;
      end
    end
    if (reset) begin
      held_valid <= '0;
      room       <= '1;
    end
  end

  // the lane that has waited longest, ties to the lowest lane. older[i*TAPS + j]
  // is set while lane i's request has waited longer than lane j's.
  logic [TAPS*TAPS-1:0] older;
  logic                 next_grant_valid;
  logic [LANE_BITS-1:0] next_grant;

  always_comb begin
    next_grant_valid = 1'b0;
    next_grant = '0;
    for (int l = TAPS - 1; l >= 0; l--) begin
      logic oldest;
      oldest = held_valid[l];
      for (int j = 0; j < TAPS; j++)
        if (j != l && held_valid[j] && !older[l*TAPS + j]) oldest = 1'b0;
      if (oldest) begin
        next_grant_valid = 1'b1;
        next_grant = LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < TAPS; l++)
      for (int j = 0; j < TAPS; j++) begin
        // a lane that starts waiting is younger than every waiting lane, and
        // older than the higher lanes that start in the same clock
        if (arriving[l]) older[l*TAPS + j] <= !(held_valid[j] && !taken[j]) && !(arriving[j] && j < l);
        else if (arriving[j] && held_valid[l] && !taken[l]) older[l*TAPS + j] <= 1'b1;
      end
    if (reset) older <= '0;
  end

  // the choice is made from registers alone. The two clocks after a take
  // have no grant, which costs nothing because the engine mixes the taken
  // request for longer than that. The grant stays in place for the first of
  // them, which frees the taken register and writes the control queue.
  always_ff @(posedge clk) begin
    grant_valid <= next_grant_valid && !take && !took;
    if (!take) begin
      grant         <= next_grant;
      grant_control <= held[next_grant].kind == REQ_GTPC || held[next_grant].kind == REQ_GTPC0;
    end
    if (reset) grant_valid <= 1'b0;
  end

  // with more than two lanes the granted request is the OR of one copy a
  // lane, which its flip-flop reset clears unless that lane is next. The copy
  // is loaded in the clock before a take and again in the take clock, when
  // next_grant still names the taken lane and its register has not changed,
  // so it holds the request for the take and the control queue write after it.
  if (TAPS > 2) begin : shared
    engine_request_t [TAPS-1:0] presented;
    logic [TAPS-1:0]            chosen;
    logic [TAPS-1:0]            staying;

    // the lane that next_grant will name, a clock early so that a register
    // drives the wide reset nets. A waiting lane that is not taken stays
    // older than every arrival, so it is the oldest of those or, when none
    // stays, the lowest arriving lane.
    assign staying = held_valid & ~taken;

    always_ff @(posedge clk) begin
      chosen <= '0;
      for (int l = TAPS - 1; l >= 0; l--) begin
        logic oldest;
        oldest = staying[l];
        for (int j = 0; j < TAPS; j++)
          if (j != l && staying[j] && !older[l*TAPS + j]) oldest = 1'b0;
        if (oldest) chosen <= TAPS'(1) << l;
      end
      if (staying == '0)
        for (int l = TAPS - 1; l >= 0; l--)
          if (arriving[l]) chosen <= TAPS'(1) << l;
      if (reset) chosen <= '0;
    end

    always_ff @(posedge clk)
      for (int l = 0; l < TAPS; l++)
        if (chosen[l])
          presented[l] <= held[l];
        else
          presented[l] <= '0;

    always_comb begin
      granted = '0;
      for (int l = 0; l < TAPS; l++)
        granted = granted | presented[l];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!reset && chosen != (next_grant_valid ? TAPS'(1) << next_grant : '0))
        $error("table_intake: chosen lane differs from next_grant %0d", next_grant);
`endif
  end else begin : selected
    assign granted = held[grant];
  end

`ifndef SYNTHESIS
  // the copies against the select they replace
  always_ff @(posedge clk)
    if (!reset && (take || took) && granted != held[grant])
      $error("table_intake: granted request differs from lane %0d", grant);
`endif

endmodule
