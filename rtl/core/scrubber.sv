module scrubber
  import npb_pkg::*;
  import table_pkg::*;
#(
  parameter int CYCLES_PER_US = 90
) (
  input  logic clk,
  input  logic reset,
  input  logic microsecond,
  input  logic enable,
  input  logic hold,                 // flush requested or running
  input  logic [3:0]  age_limit,
  input  logic [15:0] age_period,

  output sram_req_t sram_request,
  output logic      sram_request_valid,
  input  logic      sram_request_ready,
  input  sram_rsp_t sram_response,
  input  logic      sram_response_valid,
  input  logic      sram_restart,

  // session generation check
  output logic        scan_valid,
  output logic [14:0] scan_word,
  input  logic        scan_ready,
  input  logic        scan_data_valid,
  input  session_t [1:0] scan_data,

  // slot change, applied by the engine only if the slot still holds expected
  output logic        proposal_valid,
  output logic        proposal_stash,
  output logic [3:0]  proposal_index,
  output logic [17:0] proposal_bucket,
  output logic [63:0] proposal_mix,
  output slot_t       proposal_expected,
  output slot_t       proposal_replacement,
  output logic        proposal_return,
  output logic [17:0] proposal_home_bucket,
  output logic        proposal_home_index,
  output slot_t       proposal_home_expected,
  input  logic        proposal_ready,

  // session age sweep
  output logic        age_start,
  input  logic        age_busy,
  output logic        pass_end,

  // stash contents
  output logic [3:0]  stash_index,
  input  logic        stash_valid,
  input  logic [63:0] stash_mix,
  input  slot_t       stash_slot
);

  // age period
  logic [19:0] microseconds;
  logic        second;
  logic [15:0] seconds;
  logic        age_due;

  always_ff @(posedge clk) begin
    second <= 1'b0;
    if (microsecond) begin
      if (microseconds == 20'd999_999) begin
        microseconds <= '0;
        second <= 1'b1;
      end else begin
        microseconds <= microseconds + 20'd1;
      end
    end
    if (second) begin
      if (seconds + 16'd1 >= age_period && age_period != '0) begin
        seconds <= '0;
        age_due <= 1'b1;
      end else begin
        seconds <= seconds + 16'd1;
      end
    end
    if (age_start) age_due <= 1'b0;
    if (reset) begin
      microseconds <= '0;
      seconds      <= '0;
      age_due      <= 1'b0;
    end
  end

  assign age_start = age_due && !age_busy && !hold;

  // table sweep, bucket b at b/262,144 of each second; the stash after every
  // 4,096th bucket for returns, and after the last bucket also for changes
  localparam int TICK_STEP   = 262144;
  localparam int TICK_PERIOD = CYCLES_PER_US * 1_000_000;
  localparam int PHASE_BITS  = $clog2(TICK_PERIOD);

  typedef enum logic [4:0] {
    T_WAIT, T_READ0, T_READ1, T_RESPONSE, T_SLOT, T_UNMIX, T_KIND, T_SESSION, T_PROPOSE, T_NEXT_SLOT,
    T_NEXT_BUCKET, T_HOME_READ0, T_HOME_READ1, T_HOME_RESPONSE, T_HOME_PICK, T_HOME_SESSION, T_RETURN,
    T_STASH_RETURN
  } sweep_t;

  sweep_t      sweep;
  logic [PHASE_BITS-1:0] tick_phase;
  logic        tick;
  logic [18:0] behind;
  logic [17:0] bucket;
  logic [3:0]  stash_entry;
  logic [1:0]  arrived;
  slot_t [1:0] slots;
  logic        index;
  logic        in_stash;
  logic        stash_check;     // a check within the pass, which returns entries but changes none
  slot_t       slot;
  slot_t       replacement;
  logic [63:0] mix;
  logic [31:0] unmix_left, unmix_right, unmix_constant;
  logic [2:0]  unmix_round;
  logic        scan_busy;
  logic        scan_arrived;
  logic        session_gone;
  slot_t       kept;
  slot_t [1:0] home_slots;
  logic [1:0]  home_arrived;
  logic        home_index;
  slot_t       home_slot;
  logic [3:0]  checked_generation;
  logic [15:0] session_handle;
  logic        session_valid;
  logic [3:0]  session_generation;
  logic [3:0]  idle_next;
  logic        special;

  // bound slots and delete keys; pending slots belong to their queue
  function automatic logic examined(input slot_state_t state);
    return state == SLOT_BOUND || state == SLOT_SPARE;
  endfunction

  function automatic logic reading(input sweep_t state);
    return state == T_READ0 || state == T_READ1 || state == T_HOME_READ0 || state == T_HOME_READ1;
  endfunction

  function automatic slot_t cleared(input logic overflow);
    slot_t c;
    c = '0;
    c.overflow = overflow;
    return c;
  endfunction

  assign idle_next = (slot.generation == 4'hF) ? 4'hF : slot.generation + 4'd1;
  assign session_valid      = session_handle[0] ? scan_data[1].valid : scan_data[0].valid;
  assign session_generation = session_handle[0] ? scan_data[1].generation : scan_data[0].generation;

  // the session word is compared as it arrives and the slot decided a clock later
  always_ff @(posedge clk) begin
    scan_arrived <= scan_data_valid && scan_busy;
    session_gone <= !session_valid || session_generation != checked_generation;
    if (reset) scan_arrived <= 1'b0;
  end

  assign special   = unmix_left[31:28] == 4'hE;
  assign home_slot = home_slots[home_index];
  assign checked_generation = (sweep == T_HOME_SESSION) ? home_slot.generation : slot.generation;

  // the request is registered from the state that the clock enters, so that
  // it leaves for the sram region from flip-flops in the clock the state
  // begins. Mix and bucket never change in a clock that enters a read.
  logic [17:0] request_bucket;
  logic        request_odd;

  assign sram_request.write = 1'b0;
  assign sram_request.pair  = {1'b0, request_bucket, request_odd};
  assign sram_request.wdata = '0;
  assign sram_request.tag   = {5'd0, request_odd};

  assign scan_valid = (sweep == T_SESSION || sweep == T_HOME_SESSION) && !scan_busy;
  assign scan_word  = session_handle[15:1];

  // a return names the slot in the alternate bucket, as kept, and the free
  // slot of the primary, as read. A stash return names the entry as kept and
  // its primary bucket, which the engine reads before the insert steps.
  assign proposal_valid         = sweep == T_PROPOSE || sweep == T_RETURN || sweep == T_STASH_RETURN;
  assign proposal_stash         = in_stash;
  assign proposal_index         = in_stash ? stash_entry : {3'd0, index};
  assign proposal_bucket        = in_stash ? mix[17:0] : bucket;
  assign proposal_expected      = (sweep == T_RETURN || sweep == T_STASH_RETURN) ? kept : slot;
  assign proposal_replacement   = (sweep == T_RETURN || sweep == T_STASH_RETURN) ? cleared(kept.overflow)
                                                                                  : replacement;
  assign proposal_mix           = mix;
  assign proposal_return        = sweep == T_RETURN || sweep == T_STASH_RETURN;
  assign proposal_home_bucket   = mix[17:0];
  assign proposal_home_index    = home_index;
  assign proposal_home_expected = home_slot;

  assign stash_index = stash_entry;

  // The request registers take their next values from flat terms of the
  // current state rather than from the state update below, because the
  // restart arrives late from the sram region and the update is deep.
  logic restart_read, restart_home;
  logic next_reading, next_home, next_odd;

  assign restart_read = sram_restart && (sweep == T_READ1 || sweep == T_RESPONSE);
  assign restart_home = sram_restart && (sweep == T_HOME_READ1 || sweep == T_HOME_RESPONSE);

  assign next_home = !reset && (restart_home || sweep == T_HOME_READ0
                                || (sweep == T_HOME_READ1 && !sram_request_ready)
                                || (sweep == T_PROPOSE && proposal_ready && replacement.state != SLOT_EMPTY
                                    && !in_stash && slot.alternate)
                                || (sweep == T_SESSION && scan_arrived && !session_gone && !in_stash
                                    && slot.alternate));
  assign next_reading = next_home
                        || (!reset && (restart_read || sweep == T_READ0
                                       || (sweep == T_READ1 && !sram_request_ready)
                                       || (sweep == T_WAIT && behind != '0 && enable && !hold)));
  assign next_odd = !reset && !restart_read && !restart_home
                    && (((sweep == T_READ0 || sweep == T_HOME_READ0) && sram_request_ready)
                        || ((sweep == T_READ1 || sweep == T_HOME_READ1) && !sram_request_ready));

  always_ff @(posedge clk) begin
    sweep_t sweep_next;

    sweep_next = sweep;
    tick <= 1'b0;
    if (tick_phase >= PHASE_BITS'(TICK_PERIOD - TICK_STEP)) begin
      tick_phase <= tick_phase + PHASE_BITS'(TICK_STEP - TICK_PERIOD);
      tick <= 1'b1;
    end else begin
      tick_phase <= tick_phase + PHASE_BITS'(TICK_STEP);
    end
    behind   <= behind + 19'(tick) - 19'(sweep == T_NEXT_BUCKET);
    pass_end <= 1'b0;

    case (sweep)
      T_WAIT: if (behind != '0) begin
        in_stash    <= 1'b0;
        stash_check <= 1'b0;
        arrived     <= '0;
        if (enable && !hold) sweep_next = T_READ0;
        else sweep_next = T_NEXT_BUCKET;
      end
      T_READ0: if (sram_request_ready) sweep_next = T_READ1;
      T_READ1: if (sram_request_ready) sweep_next = T_RESPONSE;
      T_RESPONSE: begin
        if (sram_response_valid) begin
          slots[sram_response.tag[0]] <= (|sram_response.parity_error) ? slot_t'('0) : slot_t'(sram_response.rdata);
          arrived[sram_response.tag[0]] <= 1'b1;
        end
        if (&arrived) begin
          index <= 1'b0;
          sweep_next = T_SLOT;
        end
      end

      // one bound slot: fallback slots age, others are cleared when not live
      T_SLOT: begin
        slot <= in_stash ? stash_slot : slots[index];
        mix  <= in_stash ? stash_mix
                         : {slots[index].tag,
                            slots[index].alternate ? bucket ^ alternate_step(slots[index].tag) : bucket};
        unmix_round <= '0;
        if (in_stash ? (stash_valid && examined(stash_slot.state)) : examined(slots[index].state))
          sweep_next = T_UNMIX;
        else
          sweep_next = T_NEXT_SLOT;
      end
      T_UNMIX: begin
        if (unmix_round == '0) begin
          unmix_left     <= mix[63:32];
          unmix_right    <= mix[31:0];
          unmix_round    <= 3'd1;
          unmix_constant <= FEISTEL_C3;
        end else if (unmix_round != 3'd5) begin
          unmix_round    <= unmix_round + 3'd1;
          unmix_left     <= unmix_right ^ feistel_f(unmix_left, unmix_constant);
          unmix_right    <= unmix_left;
          unmix_constant <= round_constant(2'(3'd3 - unmix_round));
        end else begin
          sweep_next = T_KIND;
        end
      end
      T_KIND: begin
        // connection and delete keys name their session in the key address
        session_handle <= special ? unmix_left[15:0] : slot.handle;
        kept  <= slot;
        sweep_next = sweep_t'(in_stash ? T_STASH_RETURN : T_NEXT_SLOT);
        if (special ? unmix_left[15:0] >= 16'(RESERVED_SESSIONS) : slot.handle >= 16'(RESERVED_SESSIONS)) begin
          sweep_next = T_SESSION;
        end else if (!special && !stash_check) begin
          replacement <= slot;
          replacement.generation <= idle_next;
          if (age_limit != '0 && idle_next >= age_limit) replacement <= cleared(slot.overflow);
          sweep_next = T_PROPOSE;
        end
      end
      T_SESSION: begin
        if (scan_valid && scan_ready) scan_busy <= 1'b1;
        if (scan_arrived) begin
          scan_busy <= 1'b0;
          if (session_gone) begin
            replacement <= cleared(slot.overflow);
            sweep_next = sweep_t'(stash_check ? T_NEXT_SLOT : T_PROPOSE);
          end else begin
            kept  <= slot;
            sweep_next = sweep_t'(in_stash ? T_STASH_RETURN : slot.alternate ? T_HOME_READ0 : T_NEXT_SLOT);
          end
        end
      end
      T_PROPOSE: if (proposal_ready) begin
        kept  <= replacement;
        sweep_next = T_NEXT_SLOT;
        if (replacement.state != SLOT_EMPTY && in_stash) sweep_next = T_STASH_RETURN;
        if (replacement.state != SLOT_EMPTY && !in_stash && slot.alternate) sweep_next = T_HOME_READ0;
      end

      // return from the alternate bucket: read the primary, take an empty
      // slot, else a slot of its own bound to a session that is gone
      T_HOME_READ0: if (sram_request_ready) begin
        home_arrived <= '0;
        home_index   <= 1'b0;
        sweep_next   = T_HOME_READ1;
      end
      T_HOME_READ1: if (sram_request_ready) sweep_next = T_HOME_RESPONSE;
      T_HOME_RESPONSE: if (&home_arrived) sweep_next = T_HOME_PICK;
      T_HOME_PICK: begin
        session_handle <= home_slot.handle;
        if (home_slot.state == SLOT_EMPTY) begin
          sweep_next = T_RETURN;
        end else if (!home_index && home_slots[1].state == SLOT_EMPTY) begin
          home_index <= 1'b1;
          sweep_next = T_RETURN;
        end else if (!home_slot.alternate && home_slot.state == SLOT_BOUND
                     && home_slot.handle >= 16'(RESERVED_SESSIONS)) begin
          sweep_next = T_HOME_SESSION;
        end else if (!home_index) begin
          home_index <= 1'b1;
        end else begin
          sweep_next = T_NEXT_SLOT;
        end
      end
      T_HOME_SESSION: begin
        if (scan_valid && scan_ready) scan_busy <= 1'b1;
        if (scan_arrived) begin
          scan_busy <= 1'b0;
          if (session_gone) begin
            sweep_next = T_RETURN;
          end else if (!home_index) begin
            home_index <= 1'b1;
            sweep_next = T_HOME_PICK;
          end else begin
            sweep_next = T_NEXT_SLOT;
          end
        end
      end
      T_RETURN: if (proposal_ready) sweep_next = T_NEXT_SLOT;
      T_STASH_RETURN: if (proposal_ready) sweep_next = T_NEXT_SLOT;
      T_NEXT_SLOT: begin
        if (in_stash) begin
          stash_entry <= stash_entry + 4'd1;
          if (stash_entry == 4'hF) sweep_next = T_NEXT_BUCKET;
          else sweep_next = T_SLOT;
        end else if (!index) begin
          index <= 1'b1;
          sweep_next = T_SLOT;
        end else if (bucket[11:0] == '1) begin
          in_stash    <= 1'b1;
          stash_check <= bucket != '1;
          stash_entry <= '0;
          sweep_next  = T_SLOT;
        end else begin
          sweep_next = T_NEXT_BUCKET;
        end
      end
      T_NEXT_BUCKET: begin
        bucket   <= bucket + 18'd1;
        pass_end <= in_stash && !stash_check;
        in_stash <= 1'b0;
        sweep_next = T_WAIT;
      end
      default: sweep_next = T_WAIT;
    endcase

    if (sram_response_valid && (sweep == T_HOME_READ1 || sweep == T_HOME_RESPONSE)) begin
      home_slots[sram_response.tag[0]]   <= (|sram_response.parity_error) ? slot_t'('0) : slot_t'(sram_response.rdata);
      home_arrived[sram_response.tag[0]] <= 1'b1;
    end

    // reads lost in an SRAM domain reset are issued again
    if (sram_restart && (sweep == T_READ1 || sweep == T_RESPONSE)) begin
      arrived <= '0;
      sweep_next = T_READ0;
    end
    if (sram_restart && (sweep == T_HOME_READ1 || sweep == T_HOME_RESPONSE))
      sweep_next = T_HOME_READ0;

    if (reset) begin
      sweep_next  = T_WAIT;
      tick_phase  <= '0;
      behind      <= '0;
      bucket      <= '0;
      stash_entry <= '0;
      scan_busy   <= 1'b0;
      in_stash    <= 1'b0;
      stash_check <= 1'b0;
      pass_end    <= 1'b0;
    end

    sweep              <= sweep_next;
    sram_request_valid <= next_reading;
    request_odd        <= next_odd;
    request_bucket     <= next_home ? mix[17:0] : bucket;

`ifndef SYNTHESIS
    if (next_reading != reading(sweep_next) || next_odd != (sweep_next == T_READ1 || sweep_next == T_HOME_READ1)
        || next_home != (sweep_next == T_HOME_READ0 || sweep_next == T_HOME_READ1))
      $error("scrubber: request terms differ from the next state %0d", sweep_next);
`endif
  end

endmodule
