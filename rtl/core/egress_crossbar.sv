module egress_crossbar
  import npb_pkg::*;
#(
  parameter int TAPS      = 4,
  parameter int ANALYZERS = 4
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [ANALYZERS:0] egress_want         [TAPS],
  output logic [ANALYZERS:0] egress_grant        [TAPS],
  input  stream64_t          egress_data         [TAPS],
  input  logic               egress_valid        [TAPS],
  output logic               egress_ready        [TAPS],
  input  logic [15:0]        egress_queue_number [TAPS],

  input  stream64_t          release_data,
  input  logic               release_valid,
  output logic               release_ready,
  input  logic [2:0]         release_analyzer,

  output stream64_t          pending_data,
  output logic               pending_valid,
  input  logic               pending_ready,
  output logic [15:0]        pending_queue_number,

  output stream64_t          queue_data          [ANALYZERS],
  output logic               queue_valid         [ANALYZERS],
  input  logic               queue_ready         [ANALYZERS],
  input  logic               queue_space_ok      [ANALYZERS]
);

  localparam int DESTINATIONS = ANALYZERS + 1;
  localparam int SOURCES      = TAPS + 1;
  localparam int RELEASE      = TAPS;
  localparam int PENDING      = ANALYZERS;

  // owner[d] is one-hot over the lanes and, for an egress queue, the release
  // source; it stays set from the grant until the last word is taken from the
  // source
  logic [SOURCES-1:0]      owner        [DESTINATIONS];
  logic [SOURCES-1:0]      source_mask  [DESTINATIONS];
  logic [DESTINATIONS-1:0] lane_mask    [TAPS];
  logic [TAPS-1:0]         lane_rest;

  // source side; every ready is a register, so a source may send only while
  // its destination's skid register is empty
  logic [TAPS-1:0]         lane_ready;
  logic                    release_taken;
  logic [SOURCES-1:0]      source_fire;
  logic [DESTINATIONS-1:0] destination_push;
  logic [DESTINATIONS-1:0] destination_last;
  stream64_t               destination_data [DESTINATIONS];
  logic [15:0]             destination_number;

  always_comb begin
    for (int s = 0; s < TAPS; s++)
      source_fire[s] = egress_valid[s] && lane_ready[s];
    source_fire[RELEASE] = release_valid && release_taken;
  end

  // the word is copied out before its field is read, because Icarus takes no
  // member select on an element of an unpacked array
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    stream64_t word;
    /* verilator lint_on UNUSEDSIGNAL */
    destination_number = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      destination_data[d] = '0;
      destination_push[d] = 1'b0;
      for (int s = 0; s < TAPS; s++) begin
        if (owner[d][s]) begin
          destination_data[d] = destination_data[d] | egress_data[s];
          destination_push[d] = destination_push[d] | source_fire[s];
        end
      end
      if (d < ANALYZERS && owner[d][RELEASE]) begin
        destination_data[d] = destination_data[d] | release_data;
        destination_push[d] = destination_push[d] | source_fire[RELEASE];
      end
      word = destination_data[d];
      destination_last[d] = destination_push[d] && word.last;
    end
    for (int s = 0; s < TAPS; s++)
      if (owner[PENDING][s])
        destination_number = destination_number | egress_queue_number[s];
  end

  // destination side: an output register and a skid register behind it
  logic [DESTINATIONS-1:0] destination_ready;
  logic [DESTINATIONS-1:0] head_valid;
  logic [DESTINATIONS-1:0] skid_valid;
  logic [DESTINATIONS-1:0] skid_free;
  logic [DESTINATIONS-1:0] head_load;
  stream64_t               head_data [DESTINATIONS];
  stream64_t               skid_data [DESTINATIONS];
  logic [15:0]             head_number, skid_number;

  always_comb begin
    for (int d = 0; d < ANALYZERS; d++)
      destination_ready[d] = queue_ready[d];
    destination_ready[PENDING] = pending_ready;
    for (int d = 0; d < DESTINATIONS; d++)
      head_load[d] = !head_valid[d] || destination_ready[d];
  end

  for (genvar d = 0; d < DESTINATIONS; d++) begin : destination
    always_ff @(posedge clk) begin
      if (head_load[d]) begin
        if (skid_valid[d]) begin
          head_data[d] <= skid_data[d];
          skid_data[d] <= destination_data[d];
        end else begin
          head_data[d] <= destination_data[d];
        end
      end else if (destination_push[d]) begin
        skid_data[d] <= destination_data[d];
      end

      if (reset) begin
        head_valid[d] <= 1'b0;
        skid_valid[d] <= 1'b0;
      end else if (head_load[d]) begin
        head_valid[d] <= skid_valid[d] || destination_push[d];
        skid_valid[d] <= skid_valid[d] && destination_push[d];
      end else begin
        skid_valid[d] <= skid_valid[d] || destination_push[d];
      end
    end

    // the skid register is empty after this clock
    assign skid_free[d] = head_load[d] ? !(skid_valid[d] && destination_push[d])
                                       : !(skid_valid[d] || destination_push[d]);
  end

  always_ff @(posedge clk) begin
    if (head_load[PENDING]) begin
      if (skid_valid[PENDING]) begin
        head_number <= skid_number;
        skid_number <= destination_number;
      end else begin
        head_number <= destination_number;
      end
    end else if (destination_push[PENDING]) begin
      skid_number <= destination_number;
    end
  end

  always_comb begin
    for (int d = 0; d < ANALYZERS; d++) begin
      queue_data[d]  = head_data[d];
      queue_valid[d] = head_valid[d];
    end
    pending_data         = head_data[PENDING];
    pending_valid        = head_valid[PENDING];
    pending_queue_number = head_number;
  end

  // a source is ready in the clock after its grant is seen, and not after
  // its last word
  always_ff @(posedge clk) begin
    for (int s = 0; s < TAPS; s++) begin
      lane_ready[s] <= 1'b0;
      for (int d = 0; d < DESTINATIONS; d++)
        if (owner[d][s] && !destination_last[d] && skid_free[d])
          lane_ready[s] <= 1'b1;
    end
    release_taken <= 1'b0;
    for (int d = 0; d < ANALYZERS; d++)
      if (owner[d][RELEASE] && !destination_last[d] && skid_free[d])
        release_taken <= 1'b1;
    if (reset) begin
      lane_ready    <= '0;
      release_taken <= 1'b0;
    end
  end

  always_comb begin
    for (int s = 0; s < TAPS; s++)
      egress_ready[s] = lane_ready[s];
    release_ready = release_taken;
  end

  always_comb begin
    for (int s = 0; s < TAPS; s++)
      for (int d = 0; d < DESTINATIONS; d++)
        egress_grant[s][d] = owner[d][s];
  end

  // two registered steps keep the grant loop short. An idle lane names one
  // idle destination it has a frame for, then that destination grants one of
  // the lanes naming it. A choice made stale by a grant elsewhere is masked
  // and made again.
  logic [TAPS-1:0]         lane_busy;
  logic [DESTINATIONS-1:0] destination_busy;
  logic                    release_busy;
  logic [DESTINATIONS-1:0] choice      [TAPS];
  logic [DESTINATIONS-1:0] choice_next [TAPS];
  logic [ANALYZERS-1:0]    release_choice;
  logic [ANALYZERS-1:0]    release_choice_next;
  logic [ANALYZERS-1:0]    release_target;
  logic [SOURCES-1:0]      request     [DESTINATIONS];
  logic [SOURCES-1:0]      pick        [DESTINATIONS];

  always_comb begin
    for (int s = 0; s < TAPS; s++) begin
      logic [DESTINATIONS-1:0] candidates;
      logic [DESTINATIONS-1:0] masked;
      logic                    found;
      candidates = egress_want[s] & ~destination_busy;
      masked     = candidates & lane_mask[s];
      if (masked == '0)
        masked = candidates;
      choice_next[s] = '0;
      found = 1'b0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (masked[d] && !found && !lane_busy[s]) begin
          choice_next[s][d] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // the release source names its analyzer through a register as well, so
  // that it meets the lanes in the same round-robin at every frame boundary
  always_comb begin
    for (int d = 0; d < ANALYZERS; d++) begin
      release_target[d]      = release_valid && release_data.first && (32'(release_analyzer) == d);
      release_choice_next[d] = release_target[d] && !release_busy && !destination_busy[d]
                               && queue_space_ok[d];
    end
  end

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      logic [SOURCES-1:0] masked;
      logic               found;
      request[d] = '0;
      for (int s = 0; s < TAPS; s++)
        request[d][s] = choice[s][d] && !lane_busy[s];
      if (d < ANALYZERS)
        request[d][RELEASE] = release_choice[d] && release_target[d] && !release_busy;
      masked = request[d] & source_mask[d];
      if (masked == '0)
        masked = request[d];
      pick[d] = '0;
      found = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (masked[s] && !found && !destination_busy[d]) begin
          pick[d][s] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  // grant and release; a lane stays busy for one clock after its last word,
  // because its want bits are updated on that clock
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < DESTINATIONS; d++) begin
        owner[d]       <= '0;
        source_mask[d] <= '1;
      end
      for (int s = 0; s < TAPS; s++) begin
        choice[s]    <= '0;
        lane_mask[s] <= '1;
      end
      release_choice   <= '0;
      lane_busy        <= '0;
      lane_rest        <= '0;
      destination_busy <= '0;
      release_busy     <= 1'b0;
    end else begin
      for (int s = 0; s < TAPS; s++)
        choice[s] <= choice_next[s];
      release_choice <= release_choice_next;

      lane_rest <= '0;
      for (int s = 0; s < TAPS; s++)
        if (lane_rest[s])
          lane_busy[s] <= 1'b0;

      for (int d = 0; d < DESTINATIONS; d++) begin
        if (destination_last[d]) begin
          owner[d]            <= '0;
          destination_busy[d] <= 1'b0;
          for (int s = 0; s < TAPS; s++)
            if (owner[d][s])
              lane_rest[s] <= 1'b1;
          if (d < ANALYZERS && owner[d][RELEASE])
            release_busy <= 1'b0;
        end else if (pick[d] != '0) begin
          owner[d]            <= pick[d];
          destination_busy[d] <= 1'b1;
          source_mask[d]      <= ~((pick[d] << 1) - 1'b1);
          for (int s = 0; s < TAPS; s++) begin
            if (pick[d][s]) begin
              lane_busy[s] <= 1'b1;
              lane_mask[s] <= ~((DESTINATIONS'(1) << (d + 1)) - 1'b1);
            end
          end
          if (d < ANALYZERS && pick[d][RELEASE])
            release_busy <= 1'b1;
        end
      end
    end
  end

endmodule
