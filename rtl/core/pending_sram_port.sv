module pending_sram_port
  import npb_pkg::*;
(
  input  logic      clk,
  input  logic      reset,

  input  sram_req_t stream_request,
  input  logic      stream_valid,
  output logic      stream_ready,

  input  sram_req_t sequence_request,
  input  logic      sequence_valid,
  output logic      sequence_ready,

  output sram_req_t sram_request,
  output logic      sram_request_valid,
  input  logic      sram_request_ready,
  input  logic      sram_response_valid,
  input  logic      sram_restart,

  output logic        issue_write,
  output logic [19:0] issue_pair
);

  // the journal keeps the last 64 requests. A restart replays the reads that
  // have no response and the writes among the last 32 requests, in their
  // original order, so new requests stop while a read is 60 requests old.
  localparam int JOURNAL    = 64;
  localparam int WRITE_SPAN = 32;

  logic [7:0]  issue_sequence;
  logic [5:0]  issued_total;
  (* ram_style = "block", no_rw_check *)
  sram_req_t   journal [JOURNAL];

  logic [7:0]  read_sequence [JOURNAL];
  logic [5:0]  read_head;
  logic [5:0]  read_tail;
  logic [7:0]  oldest_read;
  logic [7:0]  read_span;

  assign oldest_read = read_sequence[read_head];
  // fewer than 64 reads are ever waiting, so equal pointers mean none
  assign read_span   = (read_head == read_tail) ? 8'd0 : issue_sequence - oldest_read;

  // replay state
  logic       replaying;
  logic [7:0] replay_sequence;
  logic [7:0] replay_start;
  logic [7:0] write_span;
  sram_req_t  replay_request;
  logic       replay_wanted;
  logic       replay_phase;
  logic       replay_fetch;
  sram_req_t  replay_held;
  logic       replay_keep;
  logic [1:0] replay_load;
  logic [7:0] replay_from;
  logic [7:0] replay_depth;
  logic [7:0] replay_back;
  logic [7:0] replay_back_from;
  logic [7:0] restart_issue;
  logic [7:0] restart_read_span;
  logic [7:0] restart_write_span;

  assign write_span     = (issued_total >= 6'(WRITE_SPAN)) ? 8'(WRITE_SPAN) : {2'b00, issued_total};
  assign replay_depth   = (restart_read_span > restart_write_span) ? restart_read_span : restart_write_span;
  assign replay_start   = restart_issue - replay_depth;

  // the journal is a block RAM, read one clock after its address is set
  always_ff @(posedge clk)
    replay_request <= journal[replay_sequence[5:0]];

  // the read span is a clock old here. Responses come in order, so a read
  // newer than the oldest one without a response has none either, and a
  // response in the last clock is for an entry the replay has passed.
  logic [7:0] span_held;

  always_ff @(posedge clk)
    span_held <= read_span;

  // replay_back counts the entries left, since nothing is issued during a
  // replay
  always_comb begin
    if (replay_request.write)
      replay_wanted = replay_back <= 8'(WRITE_SPAN);
    else
      replay_wanted = replay_back <= span_held;
  end

  // arbitration: replay, then the record stream, then the sequencer
  sram_req_t offer;
  logic      offer_valid, offer_room;
  logic window_ok;
  logic take_stream;
  logic take_sequence;

  // the window comes from the span of the clock before, registered, so it
  // closes seven requests early. Nothing is offered in the clock of a
  // restart, since the replay that starts then covers only what was issued
  // before it.
  logic window_open;

  always_ff @(posedge clk)
    window_open <= span_held < 8'(JOURNAL - 8);

  assign window_ok     = window_open && !sram_restart;
  assign stream_ready  = !reset && !replaying && window_ok && offer_room;
  assign take_stream   = stream_ready && stream_valid;
  assign sequence_ready = !reset && !replaying && window_ok && offer_room && !stream_valid;
  assign take_sequence = sequence_ready && sequence_valid;

  always_comb begin
    if (replaying) begin
      offer       = replay_held;
      offer_valid = !reset && !sram_restart && replay_phase && replay_keep;
    end else if (stream_valid) begin
      offer       = stream_request;
      offer_valid = !reset && window_ok;
    end else begin
      offer       = sequence_request;
      offer_valid = !reset && window_ok && sequence_valid;
    end
  end

  // output registers
  // An offer taken here is issued, and the SRAM request leaves from the
  // first of two registers, so the port's own ready is a registered room
  // flag and the SRAM client's ready reaches only these registers. Both are
  // emptied on a restart, and the replay covers what they held.
  sram_req_t  out_spare;
  logic [1:0] out_count;
  logic       offer_take, out_pop;

  assign offer_take = offer_valid && offer_room;
  assign out_pop    = sram_request_valid && sram_request_ready;

  always_ff @(posedge clk) begin
    logic [1:0] count_next;
    count_next = out_count + 2'(offer_take) - 2'(out_pop);

    if (out_pop)
      sram_request <= out_spare;
    if (offer_take) begin
      if (out_count == 2'd0 || (out_count == 2'd1 && out_pop))
        sram_request <= offer;
      else
        out_spare <= offer;
    end

    if (reset || sram_restart) begin
      out_count          <= '0;
      sram_request_valid <= 1'b0;
      offer_room         <= 1'b0;
    end else begin
      out_count          <= count_next;
      sram_request_valid <= count_next != 2'd0;
      offer_room         <= count_next < 2'd2;
    end
  end

  // the start point is worked out from registers in two clocks and taken
  // two clocks after the restart, so it holds the values of the restart
  // clock
  always_ff @(posedge clk) begin
    restart_issue      <= issue_sequence;
    restart_read_span  <= read_span;
    restart_write_span <= write_span;
    replay_from        <= replay_start;
    replay_back_from   <= replay_depth;
  end

  // an issued request is the one offered, since nothing is issued during a
  // replay
  logic issue;

  assign issue = take_stream || take_sequence;

  // writes as they are issued, for the manager's checks of its reads ahead
  assign issue_write = offer_take && offer.write;
  assign issue_pair  = offer.pair;

  // the journal write is registered. A replay reads it no earlier than
  // three clocks after the restart, and nothing is issued in that clock.
  logic      journal_write;
  logic [5:0] journal_index;
  sram_req_t journal_data;

`ifndef SYNTHESIS
  // the journal has no collision logic, so a replay read must not meet a
  // journal write
  logic journal_collided;

  always_ff @(posedge clk) begin
    journal_collided <= journal_write && journal_index == replay_sequence[5:0];
    if (!reset && replaying && replay_fetch && journal_collided)
      $error("pending_sram_port: replay read met a journal write");
  end
`endif

  always_ff @(posedge clk) begin
    journal_write <= issue;
    journal_index <= issue_sequence[5:0];
    journal_data  <= offer;
    if (journal_write)
      journal[journal_index] <= journal_data;
    if (issue && !offer.write)
      read_sequence[read_tail] <= issue_sequence;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_sequence  <= '0;
      issued_total    <= '0;
      read_head       <= '0;
      read_tail       <= '0;
      replaying       <= 1'b0;
      replay_phase    <= 1'b0;
      replay_fetch    <= 1'b0;
      replay_keep     <= 1'b0;
      replay_load     <= '0;
      replay_sequence <= '0;
    end else begin
      if (issue) begin
        issue_sequence <= issue_sequence + 8'd1;
        if (issued_total != 6'(WRITE_SPAN))
          issued_total <= issued_total + 6'd1;
        if (!offer.write)
          read_tail <= read_tail + 6'd1;
      end
      if (sram_response_valid)
        read_head <= read_head + 6'd1;

      // a replay takes three clocks an entry: the journal address, the
      // journal read and the offer. A restart during a replay starts it
      // again from the same point.
      if (sram_restart) begin
        replaying       <= 1'b1;
        replay_phase    <= 1'b0;
        replay_fetch    <= 1'b0;
        replay_load     <= 2'd2;
      end else if (replaying) begin
        if (replay_load != '0) begin
          if (replay_load == 2'd1) begin
            replay_sequence <= replay_from;
            replay_back     <= replay_back_from;
          end
          replay_load <= replay_load - 2'd1;
        end else if (!replay_phase && !replay_fetch) begin
          if (replay_back == '0)
            replaying <= 1'b0;
          else
            replay_fetch <= 1'b1;
        end else if (replay_fetch) begin
          replay_held  <= replay_request;
          replay_keep  <= replay_wanted;
          replay_fetch <= 1'b0;
          replay_phase <= 1'b1;
        end else if (!replay_keep || offer_room) begin
          replay_sequence <= replay_sequence + 8'd1;
          replay_back     <= replay_back - 8'd1;
          replay_phase    <= 1'b0;
        end
      end
    end
  end

endmodule
