module table_engine
  import npb_pkg::*;
  import table_pkg::*;
#(
  parameter int TAPS          = 4,
  parameter int ANALYZERS     = 4,
  parameter int CYCLES_PER_US = 90,
  parameter int FILTER_CYCLES = 900,
  parameter int TOKEN_PERIOD  = 600
) (
  input  logic clk,
  input  logic reset,

  input  engine_request_t [TAPS-1:0] request,
  input  logic [TAPS-1:0]            request_valid,
  output logic [TAPS-1:0]            request_ready,

  output engine_response_t response,
  output logic             response_valid,

  output sram_req_t table_sram_request,
  output logic      table_sram_request_valid,
  input  logic      table_sram_request_ready,
  input  sram_rsp_t table_sram_response,
  input  logic      table_sram_response_valid,

  output sram_req_t scrub_sram_request,
  output logic      scrub_sram_request_valid,
  input  logic      scrub_sram_request_ready,
  input  sram_rsp_t scrub_sram_response,
  input  logic      scrub_sram_response_valid,

  input  logic sram_restart,

  input  logic [ANALYZERS-1:0] analyzer_link,
  output logic [ANALYZERS-1:0] analyzer_live,

  input  reg_request_t reg_request,
  output logic [31:0]  reg_rdata,

  output logic irq_table_full,
  output logic irq_link_change,
  output logic flush_busy,

  output logic       accept_valid,
  output logic [2:0] accept_lane,
  output logic [3:0] accept_frame,

  // pending queue manager: allocation ring
  input  logic        pending_next_valid,
  input  logic [15:0] pending_next_queue,
  input  logic [1:0]  pending_next_state,
  output logic        pending_open_valid,
  output logic [17:0] pending_open_bucket,
  output logic [5:0]  pending_open_reserved,
  output logic        pending_early_timeout_valid,

  // bindings of pending and draining keys
  output logic        pending_bind_valid,
  output logic [15:0] pending_bind_queue,
  output logic [15:0] pending_bind_session,
  input  logic        pending_bind_ready,

  // ordered path: logged reports and drain ends
  input  logic        pending_report_valid,
  input  logic        pending_report_drain,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pending_report_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] pending_report_queue,
  input  logic [15:0] pending_report_session,
  input  logic [17:0] pending_report_bucket,
  output logic        pending_report_ready,
  output logic        pending_drain_answer_valid,
  output logic [15:0] pending_drain_answer_queue,
  output logic        pending_drain_answer_done,
  // the queue's session as it stands when a drain end is found done
  output logic        pending_session_ask,
  input  logic        pending_session_valid,
  input  logic [15:0] pending_session,

  // session of a release
  input  logic        pending_resolve_valid,
  input  logic [15:0] pending_resolve_session,
  output logic        pending_resolve_ready,
  output logic        pending_resolve_answer_valid,
  output logic        pending_resolve_found,
  output logic [2:0]  pending_resolve_analyzer,
  output logic        pending_resolve_live,
  input  logic        pending_fallback_valid,
  input  logic [2:0]  pending_fallback_analyzer,

  output logic        pending_flush,
  input  logic        pending_all_free,
  input  logic        pending_walking
);

  localparam int LANE_BITS = (TAPS > 1) ? $clog2(TAPS) : 1;
  localparam int QUEUE     = 16;
  localparam logic [15:0] LAST_HANDLE = 16'hFFFF;
  localparam logic [16:0] MAP_CAPACITY = 17'(SESSIONS - RESERVED_SESSIONS);

  typedef enum logic [1:0] {K_FIND, K_BIND, K_REMOVE} key_op_t;
  typedef enum logic [1:0] {E_HASH, E_LOOKUP, E_CONTROL, E_SCRUB} entry_kind_t;

  logic        flush_request;
  logic        flush_walk_sent;
  logic        flush_due;
  logic        flushing;
  logic        scrub_enable;
  logic [3:0]  age_limit;
  logic [15:0] hold_time;
  logic [15:0] age_period;
  logic [ANALYZERS-1:0]      enable;
  logic [ANALYZERS-1:0][3:0] weight;
  logic [ANALYZERS-1:0][3:0] cost;

  // the cost follows a weight write a clock later, which keeps the decode off
  // the map's settle logic
  always_ff @(posedge clk) begin
    for (int a = 0; a < ANALYZERS; a++) cost[a] <= weight_cost(weight[a]);
    if (reset) cost <= {ANALYZERS{weight_cost(4'd1)}};
  end

  // time base

  logic [6:0] us_count;
  logic       microsecond;

  always_ff @(posedge clk) begin
    microsecond <= 1'b0;
    if (32'(us_count) == CYCLES_PER_US - 1) begin
      us_count    <= '0;
      microsecond <= 1'b1;
    end else begin
      us_count <= us_count + 7'd1;
    end
    if (reset) us_count <= '0;
  end

  // health and session map

  logic [ANALYZERS-1:0]      live;
  logic [ANALYZERS-1:0]      holding;
  logic [ANALYZERS-1:0][3:0] epoch;
  logic [ANALYZERS-1:0][2:0] session_epoch;
  logic [ANALYZERS-1:0]      usable;
  logic [5:0]                usable_mask;

  always_comb begin
    for (int a = 0; a < ANALYZERS; a++) session_epoch[a] = 3'(epoch[a]);
    usable = live & enable;
    usable_mask = '0;
    usable_mask[ANALYZERS-1:0] = usable;
  end

  always_ff @(posedge clk)
    analyzer_live <= reset ? '0 : usable;

  logic [1:0]        sop_valid;
  session_op_t [1:0] sop;
  logic [1:0]        sop_ready;
  logic              sop_done;
  session_result_t   sop_result;

  logic           map_scan_valid, map_scan_ready, map_scan_data_valid;
  logic [14:0]    map_scan_word;
  session_t [1:0] map_scan_data;
  logic           map_flush_start, map_flush_busy;
  logic           age_start, age_busy;

  logic [ANALYZERS-1:0][16:0] sessions;
  logic [ANALYZERS-1:0][19:0] load;
  logic [16:0]                total;
  logic event_allocated, event_freed, event_moved;
  logic [1:0] event_aged;

  session_map #(.ANALYZERS(ANALYZERS)) map (
    .clk, .reset,
    .op_valid(sop_valid), .op(sop), .op_ready(sop_ready),
    .result_valid(sop_done), .result(sop_result),
    .scan_valid(map_scan_valid), .scan_word(map_scan_word), .scan_ready(map_scan_ready),
    .scan_data_valid(map_scan_data_valid), .scan_data(map_scan_data),
    .flush_start(map_flush_start), .flush_busy(map_flush_busy),
    .age_start, .age_busy,
    .epoch(session_epoch), .usable, .cost, .age_limit,
    .sessions, .load, .total,
    .event_allocated, .event_freed, .event_aged, .event_moved);

  // the allocation tests take the health and map state a clock late
  logic any_usable, map_full;

  always_ff @(posedge clk) begin
    any_usable <= |usable;
    map_full   <= total == MAP_CAPACITY;
  end

  logic           pass_scan_valid, pass_scan_ready;
  logic [14:0]    pass_scan_word;
  logic           scrub_scan_valid, scrub_scan_ready;
  logic [14:0]    scrub_scan_word;
  logic [2:0]     scan_owner;   // 1 pass, 0 scrubber, per cycle of latency

  health_monitor #(.ANALYZERS(ANALYZERS), .FILTER_CYCLES(FILTER_CYCLES)) health (
    .clk, .reset, .microsecond, .analyzer_link, .hold_time,
 .live, .holding, .epoch, .link_change(irq_link_change),
    .scan_valid(pass_scan_valid), .scan_word(pass_scan_word), .scan_ready(pass_scan_ready),
    .scan_data_valid(map_scan_data_valid && scan_owner[2]), .scan_data(map_scan_data),
    .rebind_valid(sop_valid[1]), .rebind_op(sop[1]),
    .rebind_taken(sop_ready[1]));

  // scan port: the pass first
  assign map_scan_valid   = pass_scan_valid || scrub_scan_valid;
  assign map_scan_word    = pass_scan_valid ? pass_scan_word : scrub_scan_word;
  assign pass_scan_ready  = map_scan_ready;
  assign scrub_scan_ready = map_scan_ready && !pass_scan_valid;

  always_ff @(posedge clk) begin
    scan_owner <= {scan_owner[1:0], pass_scan_valid};
    if (reset) scan_owner <= '0;
  end

  // scrubber

  logic        proposal_valid, proposal_ready;
  logic        proposal_stash;
  logic [3:0]  proposal_index;
  logic [17:0] proposal_bucket;
  logic [63:0] proposal_mix;
  slot_t       proposal_expected, proposal_replacement;
  logic        proposal_return, proposal_home_index;
  logic [17:0] proposal_home_bucket;
  slot_t       proposal_home_expected;
  logic        scrub_return, scrub_home_index;
  logic [17:0] scrub_home_bucket;
  slot_t       scrub_home_expected;
  logic        scrub_queued;
  logic        scrub_stash;
  logic [3:0]  scrub_index;
  logic [63:0] scrub_mix;
  logic [17:0] scrub_bucket;
  slot_t       scrub_expected, scrub_replacement;
  logic        scrub_unchanged;
  logic        scrub_home_same;
  logic [2:0]  scrub_same;      // stash entry, primary slot 0, primary slot 1
  logic        scrub_pass_end;
  logic [3:0]  scrub_stash_index;
  logic        stash_read_valid;
  logic [63:0] stash_read_mix;
  slot_t       stash_read_slot;

  scrubber #(.CYCLES_PER_US(CYCLES_PER_US)) scrub (
    .clk, .reset, .microsecond, .enable(scrub_enable), .hold(flush_busy),
    .age_limit, .age_period,
    .sram_request(scrub_sram_request), .sram_request_valid(scrub_sram_request_valid),
    .sram_request_ready(scrub_sram_request_ready),
    .sram_response(scrub_sram_response), .sram_response_valid(scrub_sram_response_valid),
    .sram_restart,
    .scan_valid(scrub_scan_valid), .scan_word(scrub_scan_word), .scan_ready(scrub_scan_ready),
    .scan_data_valid(map_scan_data_valid && !scan_owner[2]), .scan_data(map_scan_data),
    .proposal_valid, .proposal_stash, .proposal_index, .proposal_bucket, .proposal_mix,
    .proposal_expected, .proposal_replacement, .proposal_return, .proposal_home_bucket, .proposal_home_index,
    .proposal_home_expected, .proposal_ready,
    .age_start, .age_busy, .pass_end(scrub_pass_end),
    .stash_index(scrub_stash_index), .stash_valid(stash_read_valid), .stash_mix(stash_read_mix),
    .stash_slot(stash_read_slot));

  // execute state
  typedef enum logic [6:0] {
    X_IDLE, X_LOAD, X_START, X_HASH, X_FRAGMENT_READ, X_FRAGMENT, X_RESPOND,
    X_LOOKUP_FOUND, X_LOOKUP_TOUCH, X_MOVE, X_MOVE_PICK, X_MOVE_EMPTY, X_CTL_HEADER_READ,
    X_SCRUB_WAIT, X_SCRUB, X_SCRUB_DECIDE, X_SCRUB_HOME, X_SCRUB_PLACE, X_SCRUB_LAST, X_SCRUB_APPLY, X_SCRUB_LOWER,
    X_CTL_HEADER, X_CTL_HEADER_FOUND, X_CTL_HEADER_TOUCH, X_CTL_OPEN, X_CTL_IMSI, X_CTL_SENDER, X_CTL_SENDER_FOUND,
    X_CTL_ALLOCATE, X_CTL_ALLOCATE_WAIT, X_CTL_SESSION, X_CTL_BIND_HEADER, X_CTL_BIND_IMSI,
    X_CTL_BIND_FTEID, X_CTL_CONNECT, X_CTL_CONNECT_FOUND, X_CTL_CONNECT_OP, X_CTL_DELETE_FOUND,
    X_CTL_DELETE_REMOVE, X_CTL_CONNECTION_REMOVE, X_CTL_STEER,
    X_KEY_MIX, X_KEY_READ, X_KEY_SETTLE, X_KEY_PROBE_P, X_KEY_STASH_READ, X_KEY_READ_A, X_KEY_PROBE_A, X_KEY_LIVE, X_KEY_CHECKED,
    X_KEY_NEXT, X_KEY_DECIDE, X_KEY_WRITE,
    X_INS_FREE_P, X_INS_GUEST, X_INS_GUEST_LIVE, X_INS_GUEST_READ, X_INS_GUEST_HOME, X_INS_GUEST_FREE,
    X_INS_GUEST_PLACE, X_INS_ALTERNATE, X_INS_READ_A, X_INS_FREE_A, X_INS_OVERFLOW_A, X_INS_RELOCATE,
    X_INS_TARGET, X_INS_FREE_T, X_INS_MOVE, X_INS_OVERFLOW_HOME, X_INS_OVERFLOW_P,
    X_INS_PLACE_HOME, X_INS_STASH_READ, X_INS_STASH, X_INS_STASH_LIVE, X_INS_DONE,
    X_DEEP_NEXT, X_DEEP_RESIDENT, X_DEEP_CHECK, X_DEEP_FREE, X_DEEP_PLACE, X_DEEP_TARGET, X_DEEP_SYNC,
    X_RETURN_START, X_RETURN_DONE,
    X_FREE_SLOT, X_FREE_WAIT, X_COUNT,
    X_PEND_NEXT, X_PEND_PLACED, X_KEY_PEND_BIND,
    X_READ0, X_READ1, X_READ_WAIT, X_BURST_WAIT, X_PLAN, X_INS_PLAN_A, X_DEEP_PLAN,
    X_SOP, X_SOP_WAIT
  } exec_t;

  (* fsm_encoding = "one-hot" *)
  exec_t state;
  exec_t key_return, free_return, read_return, sop_return, plan_return;
  logic  write_pending;

  // a return is written as a choice among constants, so that synthesis
  // extracts the machine and encodes it one-hot
  function automatic exec_t resume(input exec_t target);
    exec_t next;
    next = X_IDLE;
    if (target == X_CTL_ALLOCATE_WAIT) next = X_CTL_ALLOCATE_WAIT;
    if (target == X_CTL_BIND_FTEID) next = X_CTL_BIND_FTEID;
    if (target == X_CTL_BIND_IMSI) next = X_CTL_BIND_IMSI;
    if (target == X_CTL_CONNECTION_REMOVE) next = X_CTL_CONNECTION_REMOVE;
    if (target == X_CTL_CONNECT_FOUND) next = X_CTL_CONNECT_FOUND;
    if (target == X_CTL_CONNECT_OP) next = X_CTL_CONNECT_OP;
    if (target == X_CTL_DELETE_FOUND) next = X_CTL_DELETE_FOUND;
    if (target == X_CTL_DELETE_REMOVE) next = X_CTL_DELETE_REMOVE;
    if (target == X_CTL_HEADER_FOUND) next = X_CTL_HEADER_FOUND;
    if (target == X_CTL_HEADER_TOUCH) next = X_CTL_HEADER_TOUCH;
    if (target == X_CTL_IMSI) next = X_CTL_IMSI;
    if (target == X_CTL_SENDER_FOUND) next = X_CTL_SENDER_FOUND;
    if (target == X_CTL_SESSION) next = X_CTL_SESSION;
    if (target == X_CTL_STEER) next = X_CTL_STEER;
    if (target == X_FREE_WAIT) next = X_FREE_WAIT;
    if (target == X_INS_FREE_A) next = X_INS_FREE_A;
    if (target == X_INS_FREE_P) next = X_INS_FREE_P;
    if (target == X_INS_FREE_T) next = X_INS_FREE_T;
    if (target == X_INS_DONE) next = X_INS_DONE;
    if (target == X_INS_GUEST_LIVE) next = X_INS_GUEST_LIVE;
    if (target == X_INS_GUEST_HOME) next = X_INS_GUEST_HOME;
    if (target == X_INS_GUEST_FREE) next = X_INS_GUEST_FREE;
    if (target == X_INS_GUEST_PLACE) next = X_INS_GUEST_PLACE;
    if (target == X_INS_OVERFLOW_P) next = X_INS_OVERFLOW_P;
    if (target == X_INS_PLACE_HOME) next = X_INS_PLACE_HOME;
    if (target == X_INS_READ_A) next = X_INS_READ_A;
    if (target == X_INS_STASH_LIVE) next = X_INS_STASH_LIVE;
    if (target == X_KEY_CHECKED) next = X_KEY_CHECKED;
    if (target == X_KEY_DECIDE) next = X_KEY_DECIDE;
    if (target == X_KEY_WRITE) next = X_KEY_WRITE;
    if (target == X_MOVE_PICK) next = X_MOVE_PICK;
    if (target == X_CTL_HEADER_READ) next = X_CTL_HEADER_READ;
    if (target == X_KEY_READ) next = X_KEY_READ;
    if (target == X_KEY_READ_A) next = X_KEY_READ_A;
    if (target == X_LOOKUP_FOUND) next = X_LOOKUP_FOUND;
    if (target == X_LOOKUP_TOUCH) next = X_LOOKUP_TOUCH;
    if (target == X_PEND_PLACED) next = X_PEND_PLACED;
    if (target == X_RESPOND) next = X_RESPOND;
    if (target == X_SCRUB_HOME) next = X_SCRUB_HOME;
    if (target == X_SCRUB_LOWER) next = X_SCRUB_LOWER;
    if (target == X_DEEP_FREE) next = X_DEEP_FREE;
    if (target == X_DEEP_PLACE) next = X_DEEP_PLACE;
    if (target == X_DEEP_SYNC) next = X_DEEP_SYNC;
    if (target == X_RETURN_DONE) next = X_RETURN_DONE;
    if (target == X_INS_GUEST) next = X_INS_GUEST;
    if (target == X_INS_RELOCATE) next = X_INS_RELOCATE;
    if (target == X_DEEP_PLAN) next = X_DEEP_PLAN;
    return next;
  endfunction

  // head entry
  logic [3:0]     hx;
  entry_kind_t    cur_kind;
  logic [2:0]     cur_lane;
  logic [3:0]     cur_frame;
  logic [31:0]    cur_hash;
  fragment_kind_t cur_fragment;
  logic [79:0]    cur_fragment_id;
  logic           cur_dropped, cur_flushed;

  // intake: a request register for each lane, and the grant of the oldest
  logic                       grant_valid;
  logic                       grant_control;
  logic [LANE_BITS-1:0]       grant;
  engine_request_t            granted;
  logic                       intake_take;

  table_intake #(.TAPS(TAPS)) intake (
    .clk, .reset, .request, .request_valid, .request_ready,
    .take(intake_take), .grant_valid, .grant_control, .grant, .granted);

  // dispatch: key mix, one round a clock, then into the in-flight queue

  logic            ctl_full;
  logic            ctl_pop;
  logic [3:0]      ctl_head, ctl_tail;
  logic [4:0]      ctl_count;
  logic [9:0]      token_clock;
  logic [6:0]      tokens;
  logic            token_tick;
  logic            token_available;
  /* verilator lint_off UNUSEDSIGNAL */
  // the fields that steer the control states are registered at X_LOAD, which
  // keeps the queue read out of the state decisions
  request_kind_t   ctl_kind;
  logic [7:0]      ctl_message;
  logic            ctl_accepted, ctl_has_imsi, ctl_has_sender;
  logic [2:0]      ctl_fteid_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            ctl_load;

  logic            mixing;
  logic [2:0]      mix_round;
  logic [31:0]     mix_left, mix_right, mix_constant;
  entry_kind_t     mix_kind;
  logic            mix_reads;
  logic [2:0]      mix_lane;
  logic            mix_dropped;
  logic [3:0]      mix_frame;
  logic [31:0]     mix_hash;
  fragment_kind_t  mix_fragment;
  logic [79:0]     mix_fragment_id;
  logic            take_proposal;
  logic            scrub_turn;

  // in-flight queue
  logic [QUEUE-1:0]            q_valid;
  // per entry state in registers, the request itself in distributed RAM
  typedef struct packed {
    entry_kind_t    kind;
    logic [2:0]     lane;
    logic [3:0]     frame;
    logic [63:0]    mix;
    logic [31:0]    hash;
    fragment_kind_t fragment;
    logic [79:0]    fragment_id;
  } queued_t;

  queued_t                     q_data [QUEUE];
  queued_t                     q_head_data;
  logic [QUEUE-1:0][17:0]      q_bucket;
  logic [QUEUE-1:0]            q_reads;
  logic [QUEUE-1:0]            q_user;      // may take a pending queue
  logic                        ring_known;  // the allocation point was valid once since reset

  always_ff @(posedge clk) begin
    if (pending_next_valid) ring_known <= 1'b1;
    if (reset) ring_known <= 1'b0;
  end
  logic [QUEUE-1:0][1:0]       q_issued;
  logic [QUEUE-1:0]            q_dirty;
  logic [3:0]                  q_head, q_tail, q_issue;
  logic [4:0]                  q_count;
  logic [QUEUE-1:0]            q_flushed;
  logic [QUEUE-1:0]            q_dropped;   // control message without a token
  logic                        q_push, q_pop, q_replay;
  logic                        head_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [17:0] bucket_of(input logic [63:0] mix);
    return mix[17:0];
  endfunction

  function automatic logic [45:0] tag_of(input logic [63:0] mix);
    return mix[63:18];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign intake_take = grant_valid && !mixing && !take_proposal && !(grant_control && ctl_full) && !reset;
  assign take_proposal = proposal_valid && !mixing && !scrub_queued && (scrub_turn || !grant_valid) && !flushing;
  assign proposal_ready = take_proposal;
  assign ctl_load = intake_take && grant_control && token_available;

  // control rate: one bucket of 64 tokens for all lanes, a token every 600th clock,
  // added before any request of that clock takes one

  // the tick and the empty test are registered a clock ahead, and the count
  // gives up a taken token a clock late. The next take is at least five clocks
  // later, behind the mix, and the saturation test sees the token as gone.
  logic       token_spent;
  logic       tokens_left;
  logic [6:0] tokens_kept;

  assign token_available = tokens_left || token_tick;
  assign tokens_kept     = tokens - 7'(token_spent);

  always_ff @(posedge clk) begin
    logic [6:0] tokens_next;
    tokens_next  = (token_tick && tokens_kept != 7'd64) ? tokens_kept + 7'd1 : tokens_kept;
    tokens      <= tokens_next;
    tokens_left <= tokens_next != '0;
    token_spent <= ctl_load;
    token_clock <= token_tick ? '0 : token_clock + 10'd1;
    token_tick  <= 32'(token_clock) == TOKEN_PERIOD - 2;
    if (reset) begin
      token_clock <= '0;
      token_tick  <= 1'b0;
      tokens      <= 7'd64;
      tokens_left <= 1'b1;
      token_spent <= 1'b0;
    end
  end

  assign q_push = mixing && mix_round == 3'd4 && q_count != 5'(QUEUE);
  assign q_pop  = state == X_RESPOND || state == X_SCRUB_APPLY;
  assign q_replay = state == X_IDLE && head_ready && !write_pending && q_dirty[q_head] && !flushing && !q_flushed[q_head];

  always_ff @(posedge clk) begin
    accept_valid <= 1'b0;

    if (intake_take) begin
      /* verilator lint_off UNUSEDSIGNAL */
      engine_request_t r;
      /* verilator lint_on UNUSEDSIGNAL */
      r = granted;
      mixing        <= 1'b1;
      mix_round     <= '0;
      mix_left      <= r.key.address;
      mix_right     <= r.key.teid;
      mix_constant  <= FEISTEL_C0;
      mix_lane      <= r.lane;
      mix_frame     <= r.frame;
      mix_hash      <= r.flow_hash;
      mix_fragment  <= r.fragment;
      mix_fragment_id <= r.fragment_id;
      mix_dropped     <= grant_control && !token_available;
      case (r.kind)
        REQ_GTPU:  begin mix_kind <= E_LOOKUP;  mix_reads <= 1'b1; end
        REQ_GTPC:  begin mix_kind <= E_CONTROL; mix_reads <= token_available; end
        REQ_GTPC0: begin mix_kind <= E_CONTROL; mix_reads <= 1'b0; end
        default:   begin mix_kind <= E_HASH;    mix_reads <= 1'b0; end
      endcase
      accept_valid <= 1'b1;
      accept_lane  <= 3'(grant);
      accept_frame <= r.frame;
      scrub_turn   <= 1'b1;
    end else if (take_proposal) begin
      mixing       <= 1'b1;
      mix_round    <= 3'd4;
      mix_kind     <= E_SCRUB;
      mix_dropped  <= 1'b0;
      mix_reads    <= !proposal_stash || proposal_return;
      mix_left     <= '0;
      mix_right    <= {14'd0, proposal_bucket};
      mix_fragment <= FRAG_NONE;
      scrub_turn   <= 1'b0;
    end else if (mixing && mix_round != 3'd4) begin
      mix_round    <= mix_round + 3'd1;
      mix_left     <= mix_right;
      mix_right    <= mix_left ^ feistel_f(mix_right, mix_constant);
      mix_constant <= round_constant(2'(mix_round[1:0] + 2'd1));
    end else if (q_push) begin
      mixing <= 1'b0;
    end

    if (reset) begin
      mixing     <= 1'b0;
      scrub_turn <= 1'b0;
    end
  end

  // control messages wait in their own queue, in engine order, so that intake
  // goes on while one executes. The fields that the execute reads are kept in
  // distributed RAM and the six keys of each message in block RAM.

  typedef struct packed {
    request_kind_t kind;
    logic [7:0]    message;
    logic          accepted;
    logic [2:0]    fteid_count;
    logic          has_sender;
    logic          has_imsi;
    logic [3:0]    bearer;
    logic [23:0]   sequence_number;
    logic [11:0]   header_node;
    logic [11:0]   sender_node;
  } ctl_fields_t;

  (* ram_style = "distributed" *)
  ctl_fields_t ctl_store [QUEUE];
  ctl_fields_t ctl;

  assign ctl_full = ctl_count == 5'(QUEUE);
  assign ctl_pop  = state == X_RESPOND && cur_kind == E_CONTROL && !cur_dropped;

  // a message is written a clock after its take, from the lane register that
  // still holds it, so the take decision stays off the write enables of the
  // queue RAM. The queue counts it from the write.
  logic ctl_write;

  always_ff @(posedge clk) begin
    ctl_write <= ctl_load;
    if (reset) ctl_write <= 1'b0;
  end

  ctl_fields_t ctl_written;

  always_comb begin
    ctl_written.kind            = granted.kind;
    ctl_written.message         = granted.message;
    ctl_written.accepted        = granted.accepted;
    ctl_written.fteid_count     = granted.fteid_count;
    ctl_written.has_sender      = granted.has_sender;
    ctl_written.has_imsi        = granted.has_imsi;
    ctl_written.bearer          = granted.bearer;
    ctl_written.sequence_number = granted.sequence_number;
    ctl_written.header_node     = node_tag(granted.key.address);
    ctl_written.sender_node     = node_tag(granted.fteid[0].address);
  end

  always_ff @(posedge clk)
    if (ctl_write) ctl_store[ctl_tail] <= ctl_written;

  // the head entry stays put from its load until ctl_pop, and a full queue
  // takes no new message, so the execute and the prefetch read it in place
  assign ctl = ctl_store[ctl_head];

  always_ff @(posedge clk) begin
    if (ctl_write) ctl_tail <= ctl_tail + 4'd1;
    if (ctl_pop)   ctl_head <= ctl_head + 4'd1;
    ctl_count <= ctl_count + 5'(ctl_write) - 5'(ctl_pop);
    if (reset) begin
      ctl_head  <= '0;
      ctl_tail  <= '0;
      ctl_count <= '0;
    end
  end

  // key numbers: IMSI, F-TEIDs 0 to 3, header (as key_source)
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic key_t message_key(input engine_request_t r, input logic [2:0] number);
    case (number)
      3'd0:    return '{{4'hF, r.imsi[59:32]}, r.imsi[31:0]};
      3'd1:    return r.fteid[0];
      3'd2:    return r.fteid[1];
      3'd3:    return r.fteid[2];
      3'd4:    return r.fteid[3];
      default: return r.key;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // key store, a copy for each reader, eight words a slot. Key 0 is written in
  // the clock of ctl_write and keys 1 to 5 from key_staged in the five clocks
  // after it. The next ctl_write comes six clocks after this one at the
  // earliest, because its take waits for the mix of this message.
  (* ram_style = "block", no_rw_check *)
  logic [63:0] key_store_execute [8*QUEUE];
  (* ram_style = "block", no_rw_check *)
  logic [63:0] key_store_prefetch [8*QUEUE];

  logic [4:0][63:0] key_staged;
  logic [5:1]       key_turn;       // one-hot, key 1 to 5 being written
  logic [3:0]       key_slot;
  logic [2:0]       key_number;
  logic             key_writing;
  logic             key_store_write;
  logic [6:0]       key_store_address;
  logic [63:0]      key_store_data;
  logic [63:0]      key_read, key_word;     // the execute's read
  logic             key_read_valid, key_held;
  logic [3:0]       key_read_head;

  always_ff @(posedge clk) begin
    key_turn <= {key_turn[4:1], ctl_write};
    if (ctl_write) begin
      key_slot   <= ctl_tail;
      key_number <= 3'd1;
      for (int k = 0; k < 5; k++) key_staged[k] <= message_key(granted, 3'(k + 1));
    end else begin
      key_number <= key_number + 3'd1;
    end
    if (reset) key_turn <= '0;
  end

  assign key_writing       = key_turn != '0;
  assign key_store_write   = ctl_write || key_writing;
  assign key_store_address = ctl_write ? {ctl_tail, 3'd0} : {key_slot, key_number};

  always_comb begin
    key_store_data = ctl_write ? message_key(granted, 3'd0) : '0;
    for (int k = 1; k <= 5; k++)
      if (key_turn[k]) key_store_data = key_store_data | key_staged[k-1];
  end

  always_ff @(posedge clk) begin
    if (key_store_write) begin
      key_store_execute[key_store_address]  <= key_store_data;
      key_store_prefetch[key_store_address] <= key_store_data;
    end
  end

  // key of a message in the queue that is not yet in the store
  function automatic logic key_unwritten(input logic [3:0] slot, input logic [2:0] number);
    return key_writing && slot == key_slot && number >= key_number;
  endfunction

  // prefetch of the primary buckets of the control message at the head of that
  // queue: IMSI, F-TEID 0, F-TEIDs 1 to 3, header. The header comes last,
  // although an unknown header is bound before the F-TEIDs, because a known
  // header needs no bucket and most headers are known. A write to a
  // prefetched bucket, or a flush, marks it dirty, and the execute then reads
  // the bucket itself.

  localparam int PREFETCH = 6;

  logic                         pf_live;
  logic                         pf_start;
  logic                         pf_ahead;      // serves the message behind the head
  logic                         pf_head_done;  // the head has taken every key it reads from the prefetch
  logic                         pf_finished, pf_look, pf_look_ready, pf_start_ready;
  logic                         pf_next_live;  // mixing the first key of the message behind the head
  logic                         pf_next_done;  // and its mix waits in the mixer
  logic                         pf_next_start, pf_next_mixing;
  logic [PREFETCH-1:0]          pf_message_wanted;
  logic                         pf_returned;
  logic [3:0]                   pf_discard;    // answers due to the previous message's reads
  logic                         pf_next_read;  // pf_next_wanted holds the keys of that message
  logic [PREFETCH-1:0]          pf_next_wanted;
  logic [2:0]                   pf_next_key, pf_mix_key;
  logic [3:0]                   pf_slot;       // queue slot of the message read
  logic [PREFETCH-1:0]          pf_wanted, pf_mixed, pf_dirty;
  logic [2*PREFETCH-1:0]        pf_arrived;
  logic [2*PREFETCH-1:0]        pf_bad;
  logic [PREFETCH-1:0][63:0]    pf_mix;
  logic [2:0]                   pf_key, pf_issue_key;
  logic [2:0]                   pf_round;
  logic                         pf_issued;
  logic [31:0]                  pf_left, pf_right, pf_constant;
  logic [3:0]                   pf_outstanding;
  logic                         pf_issue_valid, pf_issue_taken;
  logic                         pf_answer;
  key_t                         pf_source;
  logic [PREFETCH-1:0]          pf_ready;
  logic [2:0]                   pf_checked;
  logic                         pf_serves, pf_arrived_clean;
  logic                         pf_behind;     // the message served has no key left to read
  logic                         pf_fetch_behind;
  logic [1:0]                   pf_fetch_ahead, pf_read_ahead, pf_word_ahead;  // slots behind the head
  logic [PREFETCH-1:0]          pf_fetch_mask;
  logic [2:0]                   pf_fetch_from, pf_fetch_key, pf_read_key, pf_word_key;
  logic                         pf_fetch_valid, pf_read_valid, pf_word_valid, pf_word_ready;
  logic [63:0]                  pf_read;

  (* ram_style = "distributed" *)
  logic [69:0] pf_even [8];
  (* ram_style = "distributed" *)
  logic [69:0] pf_odd [8];

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [PREFETCH-1:0] prefetch_wanted(input engine_request_t r);
    logic [PREFETCH-1:0] w;
    w[0] = r.has_imsi;
    w[1] = r.fteid_count != '0;
    w[2] = r.fteid_count > 3'd1;
    w[3] = r.fteid_count > 3'd2;
    w[4] = r.fteid_count > 3'd3;
    w[5] = r.kind == REQ_GTPC;
    return w;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [2:0] first_wanted(input logic [PREFETCH-1:0] wanted, input logic [2:0] from);
    logic [2:0] first;
    first = 3'(PREFETCH);
    for (int k = PREFETCH - 1; k >= 0; k--)
      if (wanted[k] && 3'(k) >= from) first = 3'(k);
    return first;
  endfunction

  (* ram_style = "distributed" *)
  logic [PREFETCH-1:0] ctl_wanted [QUEUE];

  always_ff @(posedge clk)
    if (ctl_write) ctl_wanted[ctl_tail] <= prefetch_wanted(granted);


  // SRAM port 0: execute, then flush, then lookup reads

  sram_req_t   ex_request;
  logic        ex_request_valid;
  logic        ex_request_taken;
  logic        flush_write_valid;
  logic [19:0] flush_pair;
  logic        issue_valid;
  sram_req_t   issue_request;
  logic        issue_taken;
  logic        out_free;
  logic [5:0]  read_outstanding;

  sram_req_t port_request;
  logic      port_staged;
  logic      replaying;

  assign ex_request_taken = ex_request_valid && out_free;
  assign issue_taken = issue_valid && out_free && !ex_request_valid && !flush_write_valid;
  assign pf_issue_taken = pf_issue_valid && out_free && !ex_request_valid && !flush_write_valid && !issue_valid;

  always_comb begin
    if (ex_request_valid)       port_request = ex_request;
    else if (flush_write_valid) port_request = '{1'b1, flush_pair, '0, '0};
    else if (issue_valid)       port_request = issue_request;
    else                        port_request = '{1'b0, pair_of(bucket_of(pf_mix[pf_issue_key]), pf_issued),
                                                 '0, {2'b10, pf_issue_key, pf_issued}};
  end

  table_port port (
    .clk, .reset,
    .request(port_request), .request_valid(ex_request_valid || flush_write_valid || issue_valid || pf_issue_valid),
    .request_ready(out_free),
    .sram_request(table_sram_request), .sram_request_valid(table_sram_request_valid),
    .sram_request_ready(table_sram_request_ready), .sram_response_valid(table_sram_response_valid),
    .sram_restart, .request_staged(port_staged), .replaying, .reads_outstanding(read_outstanding));

  // lookup reads, two pairs for each queued entry in queue order. The next read
  // waits in a register, so the queue state stays out of the port arbitration,
  // and it counts as issued from the clock it is loaded. A write taken while it
  // waits marks the entry dirty although the read follows the write, which
  // only costs a replay. The bucket comes from a distributed RAM copy of
  // q_bucket.
  logic [3:0]  issue_entry;
  logic        issue_odd;
  logic        issue_load;
  logic [17:0] issue_pair_bucket;
  (* ram_style = "distributed" *)
  logic [17:0] issue_bucket [QUEUE];

  always_ff @(posedge clk)
    if (q_push) issue_bucket[q_tail] <= mix_right[17:0];

  assign issue_load = (!issue_valid || issue_taken) && q_valid[q_issue] && q_reads[q_issue]
                   && q_issued[q_issue] != 2'd2 && !flushing && !flush_due;

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_valid       <= 1'b1;
      issue_entry       <= q_issue;
      issue_odd         <= 1'(q_issued[q_issue]);
      issue_pair_bucket <= issue_bucket[q_issue];
    end else if (issue_taken) begin
      issue_valid <= 1'b0;
    end
    if (reset) issue_valid <= 1'b0;
  end

  always_comb begin
    issue_request.write = 1'b0;
    issue_request.wdata = '0;
    issue_request.pair  = {1'b0, issue_pair_bucket, issue_odd};
    issue_request.tag   = {1'b0, issue_entry, issue_odd};
  end

  // read data by tag: 0 to 31 queue entries, 32 to 43 prefetch, 44 and 45 a
  // single read of the execute or the drain server, 48 to 63 insert steps
  logic [31:0]      read_valid;
  (* ram_style = "distributed" *)
  logic [69:0]      read_even [QUEUE];
  (* ram_style = "distributed" *)
  logic [69:0]      read_odd [QUEUE];
  logic [1:0][69:0] secondary;
  logic [31:0]      read_bad;
  logic [1:0]       secondary_valid;
  logic [1:0]       secondary_bad;

  // reads of an insert step: eight buckets by slot, tag 48 + 2 * slot + pair.
  // They are queued in slot order and issued back to back, and the step takes
  // each bucket as it is due.
  logic             burst_push;
  logic [2:0]       burst_push_slot;
  logic [17:0]      burst_push_bucket;
  (* ram_style = "distributed" *)
  logic [20:0]      burst_queue [8];
  logic [20:0]      burst_entry;
  logic [3:0]       burst_head, burst_tail;
  logic             burst_half;
  logic             burst_issue, burst_taken;
  logic             burst_returned;
  logic [4:0]       burst_outstanding;
  logic             burst_quiet, burst_ready;
  logic [15:0]      burst_arrived, burst_bad;
  (* ram_style = "distributed" *)
  logic [69:0]      burst_even [8];
  (* ram_style = "distributed" *)
  logic [69:0]      burst_odd [8];
  logic [2:0]       burst_pick;
  logic [69:0]      burst_read_even, burst_read_odd;
  logic             planning;

  // execute



  // response
  disposition_t   resp_disposition;
  logic [2:0]     resp_analyzer;
  logic [15:0]    resp_queue;

  // key under work
  key_op_t        key_op;
  // a key of the control message is read by its number (key_source) from the
  // head message; key_value holds only the connection and delete keys
  // (key_source 7)
  key_t           key_value;
  logic [2:0]     key_source;
  key_t           key_chosen;
  logic [63:0]    key_mix_value;
  logic [2:0]     key_round;
  logic [31:0]    key_left, key_right, key_constant;
  logic [17:0]    key_alternate;
  // bucket and tag are always those of the mix under work; a scrub writes by
  // scrub_bucket instead
  logic [17:0]    key_bucket;
  logic [45:0]    key_tag;
  slot_t [1:0]    primary_slots, alternate_slots, target_slots;
  logic           alternate_known;
  logic [17:0]    target_bucket;
  // a primary read with a parity failure counts as overflowed
  logic           primary_bad, target_bad;

  logic           found;
  logic [1:0]     found_where;      // 0 primary, 1 alternate, 2 stash
  logic [3:0]     found_index;
  slot_t          found_slot;
  logic           found_live;
  // matches already found not live, kept out of the probe that follows
  logic [1:0]     skip_primary, skip_alternate;
  // the probed slot's handle is a full session, loaded with found_slot by the
  // probe states, so the decisions after a probe need no handle decode
  logic           found_full;
  logic           key_session_full;

  logic [15:0]    bind_handle;
  logic [3:0]     bind_generation;
  logic           bind_pending;     // insert of a pending slot for a new queue
  logic           bind_delete;      // delete key, state 3
  slot_state_t    bind_state;
  logic           key_placed;
  logic           key_special;      // connection or delete key, session in the address
  logic [15:0]    key_session;
  logic [15:0]    check_handle;

  // free slot search
  slot_t [1:0]    free_slots;
  logic           free_found;
  logic           free_index;
  logic           free_position;

  // relocation
  logic [1:0]     relocate_step;    // home primary 0 and 1, then alternate 0 and 1
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t          resident;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]    home_bucket;
  logic           target_index;
  logic           target_checked;

  // second relocation: the targets that the first step read, by candidate
  (* ram_style = "distributed" *)
  logic [69:0]    deep_even [4];
  (* ram_style = "distributed" *)
  logic [69:0]    deep_odd [4];
  (* ram_style = "distributed" *)
  logic [17:0]    deep_buckets [4];
  logic [3:0]     deep_known;
  slot_t [1:0]    deep_slots;
  logic [17:0]    deep_target;
  logic           deep_index;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t          deep_second;
  slot_t          deep_planned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           deep_on_primary, deep_on_alternate;
  logic           deep_write;
  logic [1:0]     deep_raised;
  assign deep_raised = count_up(count_of(deep_slots));
  assign deep_planned = slot_t'(deep_index ? deep_odd[relocate_step] : deep_even[relocate_step]);

  // a stash entry on its way back through the insert order
  logic           returning;

  // overflow count update: the bucket's slots as last written, and the new count
  logic [17:0]    count_bucket;
  slot_t [1:0]    count_slots;
  logic [1:0]     count_value;
  exec_t          count_return;
  logic           remove_guest;

  // a live guest found by a lookup goes home when its primary has a free slot
  exec_t          move_return;
  logic           movable_guest;
  logic           move_index;

  // insert step 2: a guest of the primary goes home, or is dropped when stale
  logic           guest_index;
  logic           guest_stale;
  logic [17:0]    guest_home;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t          guest_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]     primary_lowered;
  assign movable_guest   = found_where == 2'd1 && found_slot.state != SLOT_PENDING;
  assign primary_lowered = count_down(count_of(primary_slots));

  logic [1:0]     home_lowered;
  assign home_lowered = count_down(count_of(target_slots));

  // stash search
  logic [3:0]     stash_index;
  logic [STASH_SIZE-1:0] stash_skip;   // entries found not live, or every entry but a scrub's
  logic           stash_pass;
  logic [STASH_SIZE-1:0] stash_left;     // bound entries not yet checked
  logic [STASH_SIZE-1:0] stash_empty, stash_bound, stash_bound_q;
  logic [3:0]     stash_first_empty, stash_first_bound;
  logic           stash_any_empty, stash_any_bound;

  // session
  logic [15:0]    session_handle;
  logic [2:0]     session_analyzer;
  logic           session_usable;
  session_op_t    sop_request;

  // control sequence
  logic [1:0]     fteid_index;
  logic           fteids_done;
  logic           binding_message;
  logic           create_message;
  // the PDN connection messages are decoded with the others in X_CTL_HEADER,
  // to keep the compares off the connection states' wide loads
  logic           create_accepted, delete_request, delete_accepted;
  logic           header_unknown;
  logic [2:0]     allocate_laps;
  logic [15:0]    delete_held;      // node tag and EBI saved in the delete key
  logic [15:0]    allocate_next;

  // bucket read
  logic [17:0]    read_bucket;

  // stash
  logic           stash_match;
  logic [3:0]     stash_match_index;
  logic [1:0]     stash_wait;       // clocks until the stash answers for the current mix
  /* verilator lint_off UNUSEDSIGNAL */
  logic           stash_entry_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  slot_t          stash_entry;
  slot_t          stash_entry_q;
  logic           stash_write;
  logic           stash_write_valid;
  logic [3:0]     stash_write_index;
  logic [63:0]    stash_write_mix;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t          stash_write_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]     stash_used, stash_used_q;

  always_comb begin
    bind_state = SLOT_BOUND;
    if (bind_pending) bind_state = SLOT_PENDING;
    if (bind_delete) bind_state = SLOT_SPARE;
  end

  // drain end server state, used by the execute's port and write sharing
  typedef enum logic [3:0] {
    D_IDLE, D_COUNT, D_COUNTED, D_SESSION, D_READ0, D_READ1, D_WAIT, D_MATCH, D_DECIDE, D_WRITE
  } drain_state_t;

  drain_state_t drain_state;
  logic         drain_wanted;
  logic         drain_take;
  logic [15:0]  drain_queue;
  logic [15:0]  drain_session;
  logic [17:0]  drain_bucket;
  logic         drain_map_want;
  logic         drain_map_done;
  logic [3:0]   drain_generation;
  slot_t [1:0]  drain_slots;
  logic [1:0]   drain_named;
  logic         stash_pending;
  logic [3:0]   stash_pending_index;

  localparam int FLIGHT = 16;
  logic [LANE_BITS-1:0] count_lane;
  logic                 count_flushing;
  logic                 flight_hit;
  logic                 flight_seen;

  // ordered path landing
  // a report lands in one register behind a registered ready. A logged
  // report is always served in its first clock there, so the ready promises
  // room for the next clock unless the landed report is a drain end.
  typedef struct packed {
    logic                 drain;
    logic [LANE_BITS-1:0] lane;
    logic [15:0]          queue_number;
    logic [15:0]          session;
    logic [17:0]          bucket;
  } report_t;

  report_t report_head;
  logic    report_valid, report_accept, report_take;
  logic    report_valid_next, report_drain_next;

  assign report_accept     = pending_report_valid && pending_report_ready;
  assign report_valid_next = report_accept || (report_valid && !report_take);
  assign report_drain_next = report_accept ? pending_report_drain : report_head.drain;

  always_ff @(posedge clk) begin
    if (report_accept)
      report_head <= '{pending_report_drain, LANE_BITS'(pending_report_lane), pending_report_queue,
                       pending_report_session, pending_report_bucket};
    report_valid         <= report_valid_next;
    pending_report_ready <= !(report_valid_next && report_drain_next);
    if (reset) begin
      report_valid         <= 1'b0;
      pending_report_ready <= 1'b0;
    end
  end

  table_stash stash (
    .clk, .reset, .clear(flushing),
    .mix(key_mix_value), .skip(stash_skip), .match(stash_match), .match_index(stash_match_index),
    .index(stash_index), .entry_valid(stash_entry_valid), .entry(stash_entry),
    .pending_queue(drain_queue), .pending_match(stash_pending), .pending_match_index(stash_pending_index),
    .scan_index(scrub_stash_index), .scan_valid(stash_read_valid), .scan_mix(stash_read_mix),
    .scan_entry(stash_read_slot),
    .write(stash_write), .write_valid(stash_write_valid), .write_index(stash_write_index),
    .write_mix(stash_write_mix), .write_handle(stash_write_slot.handle),
    .write_generation(stash_write_slot.generation), .write_state(stash_write_slot.state), .used(stash_used),
    .empty_entries(stash_empty), .bound_entries(stash_bound));

  // the insert's stash choice reads these a clock late, which is safe because
  // only the end of a key, a scrub or a drain end writes the stash, never
  // an insert in progress. STASH_USED is read a clock late too, to keep the
  // count's adders off the register read.
  always_ff @(posedge clk) begin
    stash_used_q      <= stash_used;
    stash_bound_q     <= stash_bound;
    stash_any_empty   <= |stash_empty;
    stash_any_bound   <= |stash_bound;
    stash_first_empty <= first_entry(stash_empty);
    stash_first_bound <= first_entry(stash_bound);
  end

  // the slot select follows the three compares, which is smaller than a
  // compare behind a select
  always_comb begin
    scrub_same[0] = stash_entry_q == scrub_expected;
    scrub_same[1] = primary_slots[0] == scrub_expected;
    scrub_same[2] = primary_slots[1] == scrub_expected;
  end

  assign key_bucket = bucket_of(key_mix_value);
  assign key_tag    = tag_of(key_mix_value);

  // the alternate bucket follows the mix by a clock, which every reader
  // leaves behind, and keeps the queue RAM read out of the alternate step
  always_ff @(posedge clk) key_alternate <= bucket_of(key_mix_value) ^ alternate_step(tag_of(key_mix_value));

  always_ff @(posedge clk) begin
    stash_entry_q       <= stash_entry;
  end

  assign deep_write = state == X_INS_FREE_T && !target_checked;

  always_ff @(posedge clk)
    if (deep_write) begin
      deep_even[relocate_step]    <= target_slots[0];
      deep_odd[relocate_step]     <= target_slots[1];
      deep_buckets[relocate_step] <= target_bucket;
    end

  // fragments
  logic         fragment_lookup, fragment_record, fragment_hit, fragment_is_key;
  logic [63:0]  fragment_mix;
  logic [31:0]  fragment_hash;
  logic [3:0]   fragment_analyzer;

  assign fragment_lookup = state == X_START && cur_fragment == FRAG_LATER;

  // the table answers in the third clock after the lookup, so X_FRAGMENT_READ
  // lasts two clocks
  logic fragment_read;

  always_ff @(posedge clk) fragment_read <= state == X_FRAGMENT_READ && !fragment_read;

  fragment_table fragments (
    .clk, .reset, .clear(flushing),
    .lookup(fragment_lookup), .lookup_id(cur_fragment_id),
    .hit(fragment_hit), .hit_is_key(fragment_is_key), .hit_mix(fragment_mix),
    .hit_hash(fragment_hash), .hit_analyzer(fragment_analyzer),
    .record(fragment_record), .record_id(cur_fragment_id),
    .record_is_key(cur_kind == E_LOOKUP), .record_mix(key_mix_value), .record_hash(cur_hash),
    .record_analyzer({resp_disposition == DISP_DISCARD, resp_analyzer}));

  // counters
  // the execute counts an event into a register, and the counter adds it in
  // the next clock, so the adders' enables stay off the state decisions
  struct packed {
    logic lookups, hits, inserts, insert_fails, relocations, alternate_reads;
    logic keys_moved, fragment_misses, control_drops, no_analyzer, map_full;
  } add_events;

  // A counter keeps its low COUNT_LOW bits in flip-flops and the rest in one
  // word of count_high, with a carry flag for a wrap of the low bits that
  // the word has not taken yet. A read adds the flag, so every counter reads
  // exactly in every clock. Slots 0 to 15 are the counters at 0x0400 to
  // 0x040F (slot 5, the stash level, has no counter) and slot 16 + a is the
  // fallback count of analyzer a.
  //
  // The words are updated in turn, one slot a clock, read on a clock without
  // a register request and written back on the next. Requests are at least
  // two clocks apart (one a SPI transaction), so a carry is taken within
  // 2 x COUNT_SLOTS + 1 clocks (45 at most). A counter takes at most two
  // events a clock and its low bits hold at most 1 after a wrap, so its next
  // wrap is at least 64 clocks later, and its first wrap after reset comes
  // after the words are cleared. These bounds are checked in simulation below.
  localparam int COUNT_LOW   = 7;
  localparam int COUNT_SLOTS = 16 + ANALYZERS;

  logic [COUNT_SLOTS-1:0][1:0]           count_events;
  logic [COUNT_SLOTS-1:0][COUNT_LOW-1:0] count_low, count_next;
  logic [COUNT_SLOTS-1:0]                count_wrap, count_carry, count_taken;
  logic [31-COUNT_LOW:0]                 count_high [32];
  logic [31-COUNT_LOW:0]                 count_word, count_update_word;
  logic [4:0]                            count_read_slot, count_port, count_visit, count_update_slot;
  logic                                  count_update_valid, count_update_carry, count_update_clear, count_clearing;
  logic [31:0]                           count_answer;

  always_comb begin
    count_events = '0;
    count_events[0]  = 2'(add_events.lookups);
    count_events[1]  = 2'(add_events.hits);
    count_events[2]  = 2'(add_events.inserts);
    count_events[3]  = 2'(add_events.insert_fails);
    count_events[4]  = 2'(add_events.relocations);
    count_events[6]  = 2'(add_events.alternate_reads);
    count_events[7]  = 2'(event_allocated);
    count_events[8]  = 2'(event_freed);
    count_events[9]  = 2'(event_aged[0]) + 2'(event_aged[1]);
    count_events[10] = 2'(add_events.map_full);
    count_events[11] = 2'(event_moved);
    count_events[12] = 2'(add_events.keys_moved);
    count_events[13] = 2'(add_events.fragment_misses);
    count_events[14] = 2'(add_events.control_drops);
    count_events[15] = 2'(add_events.no_analyzer);

    // a record released through a reserved session counts as fallback too
    for (int a = 0; a < ANALYZERS; a++)
      count_events[16 + a] = 2'(state == X_RESPOND && resp_disposition == DISP_FALLBACK && resp_analyzer == 3'(a))
                           + 2'(pending_fallback_valid && pending_fallback_analyzer == 3'(a));
  end

  // low bits and carries
  always_comb
    for (int c = 0; c < COUNT_SLOTS; c++) begin
      {count_wrap[c], count_next[c]} = {1'b0, count_low[c]} + (COUNT_LOW + 1)'(count_events[c]);
      count_taken[c]                 = count_update_valid && count_update_carry && count_update_slot == 5'(c);
    end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNT_SLOTS; c++) begin
      count_low[c] <= count_next[c];
      if (count_taken[c]) count_carry[c] <= 1'b0;
      if (count_wrap[c])  count_carry[c] <= 1'b1;
    end
    if (reset) begin
      count_low   <= '0;
      count_carry <= '0;
    end
  end

  // high words
  assign count_read_slot = reg_request.address[8] ? {1'b1, reg_request.address[7:4]}
                                                  : {1'b0, reg_request.address[3:0]};
  assign count_port      = reg_request.valid ? count_read_slot : count_visit;
  assign count_word      = (count_clearing ? '0 : count_high[count_port]) + (32 - COUNT_LOW)'(count_carry[count_port]);
  assign count_answer    = {count_word, count_low[count_read_slot]};

  // reset clears the words in one visit of the slots, and until then every
  // word reads as zero
  always_ff @(posedge clk) begin
    count_update_valid <= !reg_request.valid;
    if (!reg_request.valid) begin
      count_update_slot  <= count_visit;
      count_update_word  <= count_word;
      count_update_carry <= count_carry[count_port];
      count_update_clear <= count_clearing;
      count_visit        <= count_visit == 5'(COUNT_SLOTS - 1) ? '0 : count_visit + 5'd1;
    end

    if (count_update_valid && (count_update_clear || count_update_carry))
      count_high[count_update_slot] <= count_update_word;
    if (count_update_valid && count_update_clear && count_update_slot == 5'(COUNT_SLOTS - 1))
      count_clearing <= 1'b0;

    if (reset) begin
      count_update_valid <= 1'b0;
      count_visit        <= '0;
      count_clearing     <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // every slot against a plain 32-bit count in every clock, and the read
  // path on every visit and register read
  logic [COUNT_SLOTS-1:0][31:0] count_shadow;
  logic                         count_requested, count_started, count_read;

  assign count_read = reg_request.valid && !reg_request.write
                   && ((reg_request.address[15:4] == 12'h040 && reg_request.address[3:0] != 4'd5)
                    || (reg_request.address[15:8] == 8'h01 && reg_request.address[3:0] == 4'd8
                     && reg_request.address[7:4] < 4'(ANALYZERS)));

  always_ff @(posedge clk) begin
    count_requested <= reg_request.valid && !reset;
    for (int c = 0; c < COUNT_SLOTS; c++)
      count_shadow[c] <= count_shadow[c] + 32'(count_events[c]);
    if (reset) begin
      count_shadow  <= '0;
      count_started <= 1'b1;
    end

    if (!reset && count_started) begin
      if (reg_request.valid && count_requested)
        $error("table_engine: register requests in consecutive clocks");
      for (int c = 0; c < COUNT_SLOTS; c++) begin
        if (count_wrap[c] && count_carry[c] && !count_taken[c])
          $error("table_engine: counter slot %0d wrapped again before its high word took the carry", c);
        if (count_wrap[c] && count_clearing)
          $error("table_engine: counter slot %0d wrapped while the words were cleared", c);
        if ({(count_clearing ? '0 : count_high[c]) + (32 - COUNT_LOW)'(count_carry[c]), count_low[c]}
            != count_shadow[c])
          $error("table_engine: counter slot %0d holds %0d, counted %0d", c,
                 {(count_clearing ? '0 : count_high[c]) + (32 - COUNT_LOW)'(count_carry[c]), count_low[c]},
                 count_shadow[c]);
      end
      if (!reg_request.valid && {count_word, count_low[count_visit]} != count_shadow[count_visit])
        $error("table_engine: counter slot %0d visited as %0d, counted %0d", count_visit,
               {count_word, count_low[count_visit]}, count_shadow[count_visit]);
      if (count_read && count_answer != count_shadow[count_read_slot])
        $error("table_engine: counter slot %0d answered %0d, counted %0d", count_read_slot, count_answer,
               count_shadow[count_read_slot]);
    end
  end
`endif

  // hash steering of the head entry in two steps, ready a clock after its hash is loaded
  logic [3:0] hashed, hash_index;
  always_ff @(posedge clk) begin
    hash_index <= live_index((state == X_LOAD) ? q_head_data.hash[15:0] : cur_hash[15:0], usable_mask);
    hashed     <= live_select(hash_index, usable_mask);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic tag_match(input slot_t s, input logic [45:0] tag, input logic alternate);
    return s.state != SLOT_EMPTY && s.alternate == alternate && s.tag == tag;
  endfunction

  logic [1:0] primary_match, alternate_match;
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      primary_match[i]   <= tag_match(primary_slots[i], key_tag, 1'b0) && !skip_primary[i];
      alternate_match[i] <= tag_match(alternate_slots[i], key_tag, 1'b1) && !skip_alternate[i];
    end
  end

  function automatic logic is_binding(input logic [7:0] message);
    case (message)
      8'd32, 8'd33, 8'd34, 8'd35, 8'd95, 8'd96, 8'd97, 8'd98, 8'd211, 8'd212: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic slot_t emptied(input slot_t s, input logic keep_overflow);
    slot_t e;
    e = '0;
    e.overflow = keep_overflow ? s.overflow : 1'b0;
    return e;
  endfunction

  // overflow count: low bit in slot 0, high bit in slot 1; 3 stays until a flush
  function automatic logic [1:0] count_of(input slot_t [1:0] s);
    return {s[1].overflow, s[0].overflow};
  endfunction

  function automatic logic [1:0] count_up(input logic [1:0] c);
    return (c == 2'd3) ? c : c + 2'd1;
  endfunction

  function automatic logic [1:0] count_down(input logic [1:0] c);
    return (c == 2'd0 || c == 2'd3) ? c : c - 2'd1;
  endfunction

  function automatic logic [19:0] pair_of(input logic [17:0] bucket, input logic index);
    return {1'b0, bucket, index};
  endfunction

  function automatic logic [11:0] node_tag(input logic [31:0] a);
    return a[11:0] ^ a[23:12] ^ {4'h0, a[31:24]};
  endfunction

  function automatic logic [3:0] first_entry(input logic [STASH_SIZE-1:0] mask);
    logic [3:0] first;
    first = '0;
    for (int i = STASH_SIZE - 1; i >= 0; i--) if (mask[i]) first = 4'(i);
    return first;
  endfunction

  // the reserved handles are the lowest power of two, so a zero test of the high
  // bits replaces the compare and keeps it off a carry chain
  function automatic logic full_session(input logic [15:0] handle);
    return handle[15:$clog2(RESERVED_SESSIONS)] != '0;
  endfunction

  // a slot that names a session can be stale; reserved handles are aged by the scrubber
  function automatic logic needs_session_check(input slot_t s);
    return s.state == SLOT_BOUND && full_session(s.handle);
  endfunction

  // a stale guest must lower its primary's count when it goes, so an insert
  // takes it only through step 2
  function automatic logic free_if_stale(input slot_t s);
    return needs_session_check(s) && !s.alternate;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // sram write from execute, held until taken
  logic [19:0] write_pair;
  logic [69:0] write_value;

  // dirty marking of queued lookups whose bucket this write changes
  logic        write_marks;
  logic [17:0] write_bucket;
  assign write_marks  = write_pending && out_free;
  assign write_bucket = write_pair[18:1];


  always_comb begin
    ex_request_valid = 1'b0;
    ex_request = '0;
    if (write_pending) begin
      ex_request_valid = 1'b1;
      ex_request.write = 1'b1;
      ex_request.pair  = write_pair;
      ex_request.wdata = write_value;
    end else if (burst_issue) begin
      ex_request_valid = 1'b1;
      ex_request.pair  = pair_of(burst_entry[17:0], burst_half);
      ex_request.tag   = {2'b11, burst_entry[20:18], burst_half};
    end else if (state == X_READ0 || state == X_READ1) begin
      ex_request_valid = 1'b1;
      ex_request.pair  = pair_of(read_bucket, state == X_READ1);
      ex_request.tag   = (state == X_READ1) ? 6'd45 : 6'd44;
    end else if (drain_state == D_READ0 || drain_state == D_READ1) begin
      ex_request_valid = 1'b1;
      ex_request.pair  = pair_of(drain_bucket, drain_state == D_READ1);
      ex_request.tag   = (drain_state == D_READ1) ? 6'd45 : 6'd44;
    end
  end

  // the drain and resolve servers load sop_request while the execute is idle
  // and offer it in the next clock, in which the execute cannot be in X_SOP.
  // An offer the map does not take is made again at the next idle clock.
  // Their results come back before any later execute operation's, and
  // X_SOP_WAIT skips them.
  logic        side_want;
  logic        side_load;
  logic        side_go;
  logic        side_go_drain;
  logic        side_taken;
  logic        side_in_map;
  logic        side_done;
  logic        side_drain;    // the operation in the map is the drain server's
  session_op_t side_op;

  assign side_load    = side_want && !side_in_map && !side_go && state == X_IDLE;
  assign side_taken   = side_go && sop_ready[0];
  assign side_done    = sop_done && side_in_map;
  assign sop[0]       = sop_request;
  assign sop_valid[0] = state == X_SOP || side_go;

  // the map's result register also takes the results of the rebind pass, which
  // can follow in the next clock, so the execute's own result is captured as
  // it arrives, with its generation compares
  session_result_t sop_answer;
  logic            sop_same_found, sop_same_stash, sop_same_free;

  always_ff @(posedge clk) begin
    if (state == X_SOP_WAIT && sop_done && !side_in_map) begin
      sop_answer     <= sop_result;
      sop_same_found <= sop_result.entry.valid && sop_result.entry.generation == found_slot.generation;
      sop_same_stash <= sop_result.entry.valid && sop_result.entry.generation == stash_entry_q.generation;
      sop_same_free  <= sop_result.entry.valid && sop_result.entry.generation == free_slots[free_position].generation;
    end
  end

  always_ff @(posedge clk) begin
    side_go <= side_load;
    if (side_load) side_go_drain <= drain_map_want;
    if (side_taken) begin
      side_in_map <= 1'b1;
      side_drain  <= side_go_drain;
    end
    if (side_done) side_in_map <= 1'b0;
    if (reset) begin
      side_go     <= 1'b0;
      side_in_map <= 1'b0;
    end
  end

  // head readiness
  assign head_ready = q_valid[q_head]
                   && (!q_reads[q_head] || flushing || q_flushed[q_head]
                       || (read_valid[{q_head, 1'b0}] && read_valid[{q_head, 1'b1}]));

  assign check_handle    = key_special ? key_session : found_slot.handle;

  /* verilator lint_off UNUSEDSIGNAL */
  // a message's session comes only from a live bound slot of a full session
  function automatic logic session_slot(input logic is_found, input logic is_live, input slot_t s, input logic full);
    return is_found && is_live && s.state == SLOT_BOUND && full;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    response_valid  <= 1'b0;
    add_events      <= '0;
    irq_table_full  <= 1'b0;
    fragment_record <= 1'b0;
    stash_write     <= 1'b0;
    burst_push      <= 1'b0;
    pending_open_valid          <= 1'b0;
    pending_early_timeout_valid <= 1'b0;
    pending_drain_answer_valid  <= 1'b0;

    if (ex_request_taken && write_pending) write_pending <= 1'b0;
    if (stash_wait != '0) stash_wait <= stash_wait - 2'd1;


    case (state)
      // the head is taken in one clock and loaded in the next, to keep the wide
      // loads off the readiness logic
      // once the manager has cleared its queue states after reset, a user
      // frame starts only while the allocation point is known, which changes
      // only after this engine's own open or early timeout. A miss then never
      // waits for the manager in mid-request, where it would keep a drain end
      // off the ordered path while the manager waits for room on that path.
      X_IDLE: begin
        if (head_ready && !write_pending && !q_replay && !drain_wanted && drain_state == D_IDLE
            && (pending_next_valid || !ring_known || !q_user[q_head])) begin
          hx    <= q_head;
          state <= X_LOAD;
        end
      end

      X_LOAD: begin
        cur_kind        <= q_head_data.kind;
        cur_lane        <= q_head_data.lane;
        cur_frame       <= q_head_data.frame;
        cur_hash        <= q_head_data.hash;
        cur_fragment    <= q_head_data.fragment;
        cur_fragment_id <= q_head_data.fragment_id;
        cur_dropped     <= q_dropped[hx];
        cur_flushed     <= q_flushed[hx];
        ctl_kind        <= ctl.kind;
        ctl_message     <= ctl.message;
        ctl_accepted    <= ctl.accepted;
        ctl_has_imsi    <= ctl.has_imsi;
        ctl_has_sender  <= ctl.has_sender;
        ctl_fteid_count <= ctl.fteid_count;
        key_mix_value   <= q_head_data.mix;
        stash_wait      <= 2'd2;
        for (int i = 0; i < 2; i++) begin
          primary_slots[i] <= read_bad[{hx, 1'(i)}] ? slot_t'('0)
                            : slot_t'(i == 0 ? read_even[hx] : read_odd[hx]);
        end
        primary_bad      <= read_bad[{hx, 1'b0}] || read_bad[{hx, 1'b1}];
        alternate_known  <= 1'b0;
        skip_primary     <= '0;
        skip_alternate   <= '0;
        stash_skip       <= '0;
        remove_guest     <= 1'b0;
        resp_queue       <= '0;
        bind_pending     <= 1'b0;
        bind_delete      <= 1'b0;
        state            <= X_START;
      end

      X_START: begin
        if (cur_dropped) begin
          add_events.control_drops <= 1'b1;
          resp_disposition    <= disposition_t'(DISP_DISCARD);
          state               <= X_RESPOND;
        end else if ((flushing || cur_flushed) && cur_kind == E_SCRUB) begin
          // a change read before the flush is dropped, and it has no frame to answer
          scrub_unchanged <= 1'b0;
          state           <= X_SCRUB_APPLY;
        end else if (flushing || cur_flushed) begin
          state <= X_HASH;
        end else if (cur_fragment == FRAG_LATER) begin
          state <= X_FRAGMENT_READ;
        end else begin
          case (cur_kind)
            E_LOOKUP: begin
              key_special <= 1'b0;
              key_op      <= K_FIND;
              key_return  <= X_LOOKUP_FOUND;
              state       <= X_KEY_PROBE_P;
              add_events.lookups <= 1'b1;
            end
            E_CONTROL: state <= X_CTL_HEADER;
            E_SCRUB: begin
              stash_index   <= scrub_index;
              stash_skip    <= ~(STASH_SIZE'(1) << scrub_index);
              key_mix_value <= scrub_mix;
              stash_wait    <= 2'd2;
              state <= exec_t'(scrub_stash ? X_SCRUB_WAIT : X_SCRUB);
            end
            default: state <= X_HASH;
          endcase
        end
      end

      // hash steering: direct for frames without a key, fallback for GTP
      X_HASH: begin
        resp_disposition <= disposition_t'((cur_kind == E_HASH) ? DISP_DIRECT : DISP_FALLBACK);
        resp_analyzer    <= hashed[2:0];
        if (hashed[3]) resp_disposition <= disposition_t'(DISP_DISCARD);
        state <= X_RESPOND;
      end

      // a later fragment follows the decision of its first fragment
      X_FRAGMENT_READ: if (fragment_read) state <= X_FRAGMENT;
      X_FRAGMENT: begin
        if (!fragment_hit) begin
          add_events.fragment_misses <= 1'b1;
          state <= X_HASH;
        end else if (fragment_is_key) begin
          cur_kind      <= E_LOOKUP;
          cur_hash      <= fragment_hash;
          key_special   <= 1'b0;
          key_mix_value <= fragment_mix;
          stash_wait    <= 2'd2;
          read_bucket   <= bucket_of(fragment_mix);
          read_return   <= X_KEY_READ;
          key_op        <= K_FIND;
          key_return    <= X_LOOKUP_FOUND;
          add_events.lookups <= 1'b1;
          state         <= X_READ0;
        end else begin
          resp_disposition <= disposition_t'(fragment_analyzer[3] ? DISP_DISCARD : DISP_DIRECT);
          resp_analyzer    <= fragment_analyzer[2:0];
          state <= X_RESPOND;
        end
      end

      X_RESPOND: begin
        response_valid <= 1'b1;
        response.lane <= cur_lane;
        response.frame <= cur_frame;
        response.disposition <= resp_disposition;
        response.analyzer <= resp_analyzer;
        response.queue_number <= resp_queue;
        if (cur_fragment == FRAG_FIRST) fragment_record <= 1'b1;
        if (resp_disposition == DISP_DISCARD && !cur_dropped) add_events.no_analyzer <= 1'b1;
        state <= X_IDLE;
      end

      // lookup of a user key: a pending or draining key queues the frame, a
      // miss takes a queue unless a flush waits
      X_LOOKUP_FOUND: begin
        if (found && found_slot.state == SLOT_PENDING) begin
          resp_disposition <= DISP_PENDING;
          resp_queue       <= found_slot.handle;
          state            <= X_RESPOND;
        end else if (!found && !flush_request) begin
          state <= X_PEND_NEXT;
        end else begin
          state <= X_HASH;
        end
      end

      // the queue at the allocation point: free is taken, pending is timed out
      // early, anything else refuses and the frame goes by fallback
      X_PEND_NEXT: begin
        if (pending_next_valid) begin
          if (pending_next_state == 2'd0) begin
            bind_handle     <= pending_next_queue;
            bind_generation <= '0;
            bind_pending    <= 1'b1;
            key_op          <= K_BIND;
            key_return      <= X_PEND_PLACED;
            state           <= X_KEY_DECIDE;
          end else begin
            pending_early_timeout_valid <= pending_next_state == 2'd1;
            state <= X_HASH;
          end
        end
      end

      X_PEND_PLACED: begin
        bind_pending <= 1'b0;
        if (key_placed) begin
          pending_open_valid    <= 1'b1;
          pending_open_bucket   <= (found_where == 2'd1) ? key_alternate : key_bucket;
          pending_open_reserved <= cur_hash[5:0];
          resp_disposition      <= DISP_PENDING;
          resp_queue            <= bind_handle;
          state                 <= X_RESPOND;
        end else begin
          state <= X_HASH;
        end
      end
      // a hit resolves its session; a fallback slot also restarts its idle count
      X_LOOKUP_TOUCH: begin
        resp_analyzer    <= sop_answer.entry.analyzer;
        resp_disposition <= disposition_t'(!sop_answer.usable ? DISP_DISCARD
                          : !found_full ? DISP_FALLBACK : DISP_DIRECT);
        if (sop_answer.refused) begin
          state <= X_KEY_NEXT;
        end else begin
          add_events.hits <= 1'b1;
          state       <= exec_t'(movable_guest ? X_MOVE : X_RESPOND);
          move_return <= X_RESPOND;
          if (!found_full && found_slot.generation != '0) begin
            found_slot.generation <= '0;
            key_return  <= X_RESPOND;
            move_return <= X_KEY_WRITE;
            state       <= exec_t'(movable_guest ? X_MOVE : X_KEY_WRITE);
          end
        end
      end

      // scrubber change, applied only to an unchanged slot; the compare is
      // registered before the decision
      X_SCRUB_WAIT: if (stash_wait <= 2'd1) state <= X_SCRUB;
      X_SCRUB: begin
        scrub_unchanged <= scrub_stash ? stash_match && scrub_same[0]
                         : scrub_index[0] ? scrub_same[2] : scrub_same[1];
        state <= X_SCRUB_DECIDE;
      end

      X_SCRUB_DECIDE: begin
        state <= X_SCRUB_APPLY;
        if (scrub_return && scrub_stash) begin
          state <= X_RETURN_START;
        end else if (scrub_return && scrub_unchanged) begin
          read_bucket <= scrub_home_bucket;
          read_return <= X_SCRUB_HOME;
          state       <= X_READ0;
        end
      end

      // a live stash entry goes through insert steps 1 to 5 with its own
      // contents, from the primary bucket that the queue read, and is emptied
      // when a step places it
      X_RETURN_START: begin
        bind_handle     <= stash_entry_q.handle;
        bind_generation <= stash_entry_q.generation;
        bind_delete     <= stash_entry_q.state == SLOT_SPARE;
        found           <= 1'b0;
        found_live      <= 1'b0;
        key_op          <= K_BIND;
        key_return      <= X_RETURN_DONE;
        returning       <= scrub_unchanged;
        state           <= exec_t'(scrub_unchanged ? X_KEY_DECIDE : X_SCRUB_APPLY);
      end

      X_RETURN_DONE: begin
        returning       <= 1'b0;
        scrub_unchanged <= key_placed;
        state           <= X_SCRUB_APPLY;
      end

      // a return writes the key into its primary, then empties the alternate
      // slot. The compare with the expected slot is registered before the write.
      X_SCRUB_HOME: begin
        scrub_home_same <= target_slots[scrub_home_index] == scrub_home_expected;
        state           <= X_SCRUB_PLACE;
      end
      X_SCRUB_PLACE: begin
        if (scrub_home_same) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(scrub_home_bucket, scrub_home_index);
          write_value   <= {scrub_expected[69:2], 1'b0, target_slots[scrub_home_index].overflow};
          target_slots[scrub_home_index] <= {scrub_expected[69:2], 1'b0, target_slots[scrub_home_index].overflow};
          state         <= X_SCRUB_LAST;
        end else begin
          scrub_unchanged <= 1'b0;
          state           <= X_SCRUB_APPLY;
        end
      end
      X_SCRUB_LAST: if (!write_pending) state <= X_SCRUB_APPLY;
      X_SCRUB_APPLY: begin
        if (scrub_unchanged && scrub_stash) begin
          stash_write       <= 1'b1;
          stash_wait        <= 2'd3;
          stash_write_valid <= scrub_replacement.state != SLOT_EMPTY;
          stash_write_index <= scrub_index;
          stash_write_mix   <= key_mix_value;
          stash_write_slot  <= scrub_replacement;
        end else if (scrub_unchanged) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(scrub_bucket, scrub_index[0]);
          write_value   <= scrub_replacement;
        end
        state <= X_IDLE;
        if (scrub_unchanged && !scrub_stash && scrub_expected.alternate && scrub_replacement.state == SLOT_EMPTY) begin
          if (scrub_return) begin
            state <= X_SCRUB_LOWER;
          end else begin
            read_bucket <= scrub_home_bucket;
            read_return <= X_SCRUB_LOWER;
            state       <= X_READ0;
          end
        end
      end

      // a guest that left lowers the count of its primary, read into target_slots
      X_SCRUB_LOWER: begin
        count_bucket <= scrub_home_bucket;
        count_slots  <= target_slots;
        count_value  <= count_down(count_of(target_slots));
        count_return <= X_IDLE;
        state        <= X_COUNT;
      end

      // control messages: find or open the session
      X_CTL_HEADER: begin
        binding_message <= is_binding(ctl_message);
        create_message  <= ctl_kind == REQ_GTPC0 || ctl_message == 8'd32;
        create_accepted <= ctl_message == 8'd33 && ctl_accepted;
        delete_request  <= ctl_message == 8'd36;
        delete_accepted <= ctl_message == 8'd37 && ctl_accepted;
        header_unknown  <= 1'b1;
        fteid_index     <= '0;
        fteids_done     <= 1'b0;
        key_special     <= 1'b0;
        if (ctl_kind == REQ_GTPC0) begin
          state <= X_CTL_OPEN;
        end else begin
          add_events.lookups <= 1'b1;
          key_op     <= K_FIND;
          key_return <= X_CTL_HEADER_FOUND;
          state      <= X_KEY_PROBE_P;
        end
      end

      X_CTL_HEADER_FOUND: begin
        if (session_slot(found, found_live, found_slot, found_full)) begin
          header_unknown <= 1'b0;
          session_handle <= found_slot.handle;
          sop_request <= '{SOP_TOUCH, found_slot.handle, found_slot.generation};
          sop_return  <= X_CTL_SESSION;
          state       <= X_SOP;
        end else begin
          state <= X_CTL_OPEN;
        end
      end

      // a bound header key of a full session takes its session in one touch,
      // which refuses a slot of a freed session
      X_CTL_HEADER_TOUCH: begin
        if (sop_answer.refused) begin
          state <= X_KEY_NEXT;
        end else begin
          add_events.hits <= 1'b1;
          header_unknown <= 1'b0;
          session_handle <= found_slot.handle;
          move_return    <= X_CTL_HEADER_READ;
          state          <= exec_t'(movable_guest ? X_MOVE : X_CTL_SESSION);
        end
      end

      // the free slot search of a move uses the map port, so the session that
      // the touch answered is read again
      X_CTL_HEADER_READ: begin
        sop_request <= '{SOP_READ, session_handle, '0};
        sop_return  <= X_CTL_SESSION;
        state       <= X_SOP;
      end

      X_CTL_OPEN: begin
        if (create_message && ctl_has_imsi) begin
          key_source <= 3'd0;
          key_op     <= K_FIND;
          key_return <= X_CTL_IMSI;
          add_events.lookups <= 1'b1;
          state      <= X_KEY_MIX;
        end else begin
          state <= X_CTL_SENDER;
        end
      end

      X_CTL_IMSI: begin
        if (session_slot(found, found_live, found_slot, found_full)) begin
          session_handle <= found_slot.handle;
          sop_request <= '{SOP_TOUCH, found_slot.handle, found_slot.generation};
          sop_return  <= X_CTL_SESSION;
          state       <= X_SOP;
        end else begin
          state <= X_CTL_SENDER;
        end
      end

      X_CTL_SENDER: begin
        if (ctl_has_sender && ctl_fteid_count != '0) begin
          key_source <= 3'd1;
          key_op     <= K_FIND;
          key_return <= X_CTL_SENDER_FOUND;
          add_events.lookups <= 1'b1;
          state      <= X_KEY_MIX;
        end else begin
          state <= X_CTL_ALLOCATE;
        end
      end

      X_CTL_SENDER_FOUND: begin
        if (session_slot(found, found_live, found_slot, found_full)) begin
          session_handle <= found_slot.handle;
          sop_request <= '{SOP_TOUCH, found_slot.handle, found_slot.generation};
          sop_return  <= X_CTL_SESSION;
          state       <= X_SOP;
        end else begin
          state <= X_CTL_ALLOCATE;
        end
      end

      // round-robin from the last handle; after seven wraps in one scrubber pass
      // every allocation is refused until the pass ends
      X_CTL_ALLOCATE: begin
        if (!any_usable) begin
          state <= X_HASH;
        end else if (map_full || allocate_laps == 3'd7) begin
          add_events.map_full <= 1'b1;
          state <= X_HASH;
        end else begin
          session_handle <= allocate_next;
          allocate_next  <= (allocate_next == LAST_HANDLE) ? 16'(RESERVED_SESSIONS) : allocate_next + 16'd1;
          if (allocate_next == LAST_HANDLE) allocate_laps <= allocate_laps + 3'd1;
          sop_request    <= '{SOP_ALLOCATE, allocate_next, '0};
          sop_return     <= X_CTL_ALLOCATE_WAIT;
          state          <= X_SOP;
        end
      end

      X_CTL_ALLOCATE_WAIT: begin
        if (sop_answer.refused) state <= X_CTL_ALLOCATE;
        else state <= X_CTL_SESSION;
      end

      X_CTL_SESSION: begin
        session_analyzer   <= sop_answer.entry.analyzer;
        session_usable     <= sop_answer.usable;
        bind_handle        <= session_handle;
        bind_generation    <= sop_answer.entry.generation;
        if (!sop_answer.entry.valid) state <= X_HASH;
        else if (ctl_kind == REQ_GTPC && header_unknown) state <= X_CTL_BIND_HEADER;
        else if (binding_message && create_message && ctl_has_imsi) state <= X_CTL_BIND_IMSI;
        else state <= X_CTL_BIND_FTEID;
      end

      // bind the header key of an unknown session, the IMSI and the F-TEIDs
      X_CTL_BIND_HEADER: begin
        if (ctl_kind == REQ_GTPC && header_unknown) begin
          key_source <= 3'd5;
          key_op     <= K_BIND;
          key_return <= X_CTL_BIND_IMSI;
          add_events.lookups <= 1'b1;
          state      <= X_KEY_MIX;
        end else begin
          state <= X_CTL_BIND_IMSI;
        end
      end

      X_CTL_BIND_IMSI: begin
        if (binding_message && create_message && ctl_has_imsi) begin
          key_source <= 3'd0;
          key_op     <= K_BIND;
          key_return <= X_CTL_BIND_FTEID;
          add_events.lookups <= 1'b1;
          state      <= X_KEY_MIX;
        end else begin
          state <= X_CTL_BIND_FTEID;
        end
      end

      X_CTL_BIND_FTEID: begin
        if (binding_message && 3'(fteid_index) < ctl_fteid_count && !fteids_done) begin
          key_source  <= 3'(fteid_index) + 3'd1;
          fteid_index <= fteid_index + 2'd1;
          fteids_done <= fteid_index == 2'd3;
          key_op      <= K_BIND;
          key_return  <= X_CTL_BIND_FTEID;
          add_events.lookups <= 1'b1;
          state       <= X_KEY_MIX;
        end else begin
          fteids_done      <= 1'b0;
          resp_disposition <= disposition_t'(session_usable ? DISP_DIRECT : DISP_DISCARD);
          resp_analyzer    <= session_analyzer;
          state            <= X_RESPOND;
          if (create_accepted || delete_request || delete_accepted)
            state <= X_CTL_CONNECT;
        end
      end

      // PDN connections
      X_CTL_CONNECT: begin
        key_special <= 1'b1;
        key_source  <= 3'd7;
        key_session <= session_handle;
        key_session_full <= full_session(session_handle);
        if (create_accepted) begin
          key_value  <= '{{16'hE000, session_handle},
                         {16'd0, ctl_has_sender ? ctl.sender_node : 12'd0, ctl.bearer}};
          key_op     <= K_FIND;
          key_return <= X_CTL_CONNECT_FOUND;
          add_events.lookups <= 1'b1;
          state      <= X_KEY_MIX;
        end else if (delete_request) begin
          key_value       <= '{{16'hE000, session_handle}, {8'h01, ctl.sequence_number}};
          key_op          <= K_BIND;
          bind_handle     <= {ctl.header_node, ctl.bearer};
          bind_delete     <= 1'b1;
          key_return      <= X_CTL_STEER;
          add_events.lookups <= 1'b1;
          state           <= X_KEY_MIX;
        end else if (delete_accepted) begin
          key_value     <= '{{16'hE000, session_handle}, {8'h01, ctl.sequence_number}};
          key_op        <= K_FIND;
          key_return    <= X_CTL_DELETE_FOUND;
          add_events.lookups <= 1'b1;
          state         <= X_KEY_MIX;
        end else begin
          state <= X_CTL_STEER;
        end
      end

      // an accepted create session response adds a connection only for a new key
      X_CTL_CONNECT_FOUND: begin
        if (found && found_live) begin
          state <= X_CTL_STEER;
        end else begin
          key_op     <= K_BIND;
          key_return <= X_CTL_CONNECT_OP;
          state      <= X_KEY_DECIDE;
        end
      end

      X_CTL_CONNECT_OP: begin
        if (key_placed) begin
          sop_request <= '{SOP_CONNECT, session_handle, '0};
          sop_return  <= X_CTL_STEER;
          state       <= X_SOP;
        end else begin
          state <= X_CTL_STEER;
        end
      end

      // an accepted delete session response removes its delete key, then the connection key
      X_CTL_DELETE_FOUND: begin
        if (found && found_live) begin
          delete_held   <= found_slot.handle;
          key_op        <= K_REMOVE;
          key_return    <= X_CTL_DELETE_REMOVE;
          state         <= X_KEY_DECIDE;
        end else begin
          state <= X_CTL_STEER;
        end
      end

      X_CTL_DELETE_REMOVE: begin
        key_value     <= '{{16'hE000, session_handle}, {16'd0, delete_held}};
        key_op        <= K_REMOVE;
        key_return    <= X_CTL_CONNECTION_REMOVE;
        add_events.lookups <= 1'b1;
        state         <= X_KEY_MIX;
      end

      X_CTL_CONNECTION_REMOVE: begin
        if (found && found_live) begin
          sop_request <= '{SOP_DISCONNECT, session_handle, '0};
          sop_return  <= X_CTL_STEER;
          state       <= X_SOP;
        end else begin
          state <= X_CTL_STEER;
        end
      end

      // the message goes to the analyzer its session had when it was resolved
      X_CTL_STEER: begin
        resp_disposition <= disposition_t'(session_usable ? DISP_DIRECT : DISP_DISCARD);
        resp_analyzer    <= session_analyzer;
        state <= X_RESPOND;
      end

      // key: mix, probe the primary, the alternate when it overflowed, the stash

      X_KEY_MIX: begin
        skip_primary   <= '0;
        skip_alternate <= '0;
        stash_skip     <= '0;
        if (key_round == 3'd0 && pf_checked != key_source) begin
          // the prefetch state of a new key is registered, so its first clock waits
        end else if (key_round == 3'd0 && pf_serves) begin
          // a prefetched bucket is taken once it is in and no write waits
          if (pf_arrived_clean && !write_pending) begin
            key_mix_value    <= pf_mix[key_source];
            stash_wait       <= 2'd2;
            alternate_known  <= 1'b0;
            primary_slots[0] <= pf_bad[{key_source, 1'b0}] ? slot_t'('0) : slot_t'(pf_even[key_source]);
            primary_slots[1] <= pf_bad[{key_source, 1'b1}] ? slot_t'('0) : slot_t'(pf_odd[key_source]);
            primary_bad      <= pf_bad[{key_source, 1'b0}] || pf_bad[{key_source, 1'b1}];
            state            <= X_KEY_SETTLE;
          end
        end else if (key_round == 3'd0 && !key_held) begin
          // the key is not yet in key_word
        end else if (key_round == 3'd0) begin
          key_left     <= key_chosen.address;
          key_right    <= key_chosen.teid;
          key_round    <= 3'd1;
          key_constant <= FEISTEL_C0;
        end else if (key_round != 3'd5) begin
          key_round    <= key_round + 3'd1;
          key_left     <= key_right;
          key_right    <= key_left ^ feistel_f(key_right, key_constant);
          key_constant <= round_constant(key_round[1:0]);
        end else begin
          key_round     <= 3'd0;
          key_mix_value <= {key_left, key_right};
          stash_wait    <= 2'd2;
          alternate_known <= 1'b0;
          read_bucket   <= bucket_of({key_left, key_right});
          read_return   <= X_KEY_READ;
          state         <= X_READ0;
        end
      end

      X_KEY_READ: begin
        primary_slots  <= target_slots;
        primary_bad    <= target_bad;
        skip_primary   <= '0;
        skip_alternate <= '0;
        stash_skip     <= '0;
        state <= X_KEY_SETTLE;
      end

      // tag compares are registered, so a probe follows its bucket by a clock
      X_KEY_SETTLE: state <= exec_t'(alternate_known ? X_KEY_PROBE_A : X_KEY_PROBE_P);

      X_KEY_PROBE_P: begin
        found       <= 1'b0;
        found_live  <= 1'b0;
        found_slot  <= primary_match[0] ? primary_slots[0] : primary_slots[1];
        found_full  <= full_session(primary_match[0] ? primary_slots[0].handle : primary_slots[1].handle);
        state       <= X_KEY_LIVE;
        if (primary_match[0]) begin
          found <= 1'b1; found_where <= 2'd0; found_index <= 4'd0;
          if (key_return == X_LOOKUP_FOUND && primary_slots[0].state == SLOT_BOUND) begin
            sop_request <= '{SOP_TOUCH, primary_slots[0].handle, primary_slots[0].generation};
            sop_return  <= X_LOOKUP_TOUCH;
            state       <= X_SOP;
          end else if (key_return == X_CTL_HEADER_FOUND && needs_session_check(primary_slots[0])) begin
            sop_request <= '{SOP_TOUCH, primary_slots[0].handle, primary_slots[0].generation};
            sop_return  <= X_CTL_HEADER_TOUCH;
            state       <= X_SOP;
          end
        end else if (primary_match[1]) begin
          found <= 1'b1; found_where <= 2'd0; found_index <= 4'd1;
          if (key_return == X_LOOKUP_FOUND && primary_slots[1].state == SLOT_BOUND) begin
            sop_request <= '{SOP_TOUCH, primary_slots[1].handle, primary_slots[1].generation};
            sop_return  <= X_LOOKUP_TOUCH;
            state       <= X_SOP;
          end else if (key_return == X_CTL_HEADER_FOUND && needs_session_check(primary_slots[1])) begin
            sop_request <= '{SOP_TOUCH, primary_slots[1].handle, primary_slots[1].generation};
            sop_return  <= X_CTL_HEADER_TOUCH;
            state       <= X_SOP;
          end
        end else if (primary_bad || primary_slots[0].overflow || primary_slots[1].overflow) begin
          add_events.alternate_reads <= 1'b1;
          read_bucket <= key_alternate;
          read_return <= X_KEY_READ_A;
          state       <= X_READ0;
        end else if (stash_wait != '0) begin
          state <= X_KEY_PROBE_P;
        end else if (stash_match) begin
          found <= 1'b1; found_where <= 2'd2; found_index <= stash_match_index;
          stash_index <= stash_match_index;
          state <= X_KEY_STASH_READ;
        end else begin
          state <= X_KEY_DECIDE;
        end
      end

      // a stash entry is read a clock after its index is set
      X_KEY_STASH_READ: begin
        found_slot <= stash_entry;
        found_full <= full_session(stash_entry.handle);
        state      <= X_KEY_LIVE;
      end

      X_KEY_READ_A: begin
        alternate_slots <= target_slots;
        alternate_known <= 1'b1;
        state <= X_KEY_SETTLE;
      end

      // the matched slot is loaded whether or not a slot matched, to keep the
      // compares off its enable; found_slot is read only while found is set
      X_KEY_PROBE_A: begin
        state      <= X_KEY_LIVE;
        found_slot <= alternate_match[0] ? alternate_slots[0] : alternate_slots[1];
        found_full <= full_session(alternate_match[0] ? alternate_slots[0].handle : alternate_slots[1].handle);
        if (alternate_match[0]) begin
          found <= 1'b1; found_where <= 2'd1; found_index <= 4'd0;
        end else if (alternate_match[1]) begin
          found <= 1'b1; found_where <= 2'd1; found_index <= 4'd1;
        end else if (stash_wait != '0) begin
          state <= X_KEY_PROBE_A;
        end else if (stash_match) begin
          found <= 1'b1; found_where <= 2'd2; found_index <= stash_match_index;
          stash_index <= stash_match_index;
          state <= X_KEY_STASH_READ;
        end
      end

      X_KEY_LIVE: begin
        if (key_return == X_LOOKUP_FOUND && found && found_slot.state == SLOT_BOUND) begin
          sop_request <= '{SOP_TOUCH, found_slot.handle, found_slot.generation};
          sop_return  <= X_LOOKUP_TOUCH;
          state       <= X_SOP;
        end else if (key_return == X_CTL_HEADER_FOUND && found && found_slot.state == SLOT_BOUND && found_full) begin
          sop_request <= '{SOP_TOUCH, found_slot.handle, found_slot.generation};
          sop_return  <= X_CTL_HEADER_TOUCH;
          state       <= X_SOP;
        end else if (found && (found_slot.state == SLOT_BOUND || found_slot.state == SLOT_SPARE)
                     && (key_special ? key_session_full : found_full)) begin
          sop_request <= '{SOP_READ, check_handle, '0};
          sop_return  <= X_KEY_CHECKED;
          state       <= X_SOP;
        end else begin
          found_live  <= found && found_slot.state != SLOT_EMPTY;
          if (found && found_slot.state != SLOT_EMPTY) add_events.hits <= 1'b1;
          move_return <= X_KEY_DECIDE;
          state       <= exec_t'((found && movable_guest) ? X_MOVE : X_KEY_DECIDE);
        end
      end

      X_KEY_CHECKED: begin
        found_live <= sop_same_found;
        if (sop_same_found)
          add_events.hits <= 1'b1;
        move_return <= X_KEY_DECIDE;
        state <= exec_t'(!sop_same_found ? X_KEY_NEXT : movable_guest ? X_MOVE : X_KEY_DECIDE);
      end

      // a match that is not live is passed over, and the probe goes on from
      // the next place, in the stash from the next entry with the same mix
      X_KEY_NEXT: begin
        found      <= 1'b0;
        found_live <= 1'b0;
        if (found_where == 2'd2) stash_skip[found_index] <= 1'b1;
        else if (found_where == 2'd0) skip_primary[found_index[0]] <= 1'b1;
        else skip_alternate[found_index[0]] <= 1'b1;
        state <= X_KEY_SETTLE;
      end

      // move home: the primary's free slot takes the key, the guest slot is
      // emptied and the primary's count goes down. The found slot then names
      // the primary slot, with the bit of the count as it will stand.
      X_MOVE: begin
        move_index  <= found_index[0];
        free_slots  <= primary_slots;
        free_return <= X_MOVE_PICK;
        state       <= X_FREE_SLOT;
      end

      X_MOVE_PICK: begin
        if (!free_found) begin
          state <= resume(move_return);
        end else if (!write_pending) begin
          found_where   <= 2'd0;
          found_index   <= {3'd0, free_index};
          found_slot    <= {found_slot[69:2], 1'b0, primary_lowered[free_index]};
          write_pending <= 1'b1;
          write_pair    <= pair_of(key_bucket, free_index);
          write_value   <= {found_slot[69:2], 1'b0, primary_lowered[free_index]};
          count_bucket  <= key_bucket;
          count_value   <= primary_lowered;
          count_return  <= move_return;
          count_slots   <= primary_slots;
          count_slots[free_index]   <= {found_slot[69:2], 1'b0, primary_lowered[free_index]};
          primary_slots[free_index] <= {found_slot[69:2], 1'b0, primary_lowered[free_index]};
          if (free_index) primary_slots[0].overflow <= primary_lowered[0];
          else primary_slots[1].overflow <= primary_lowered[1];
          state         <= X_MOVE_EMPTY;
        end
      end

      X_MOVE_EMPTY: begin
        if (!write_pending) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(key_alternate, move_index);
          write_value   <= emptied(alternate_slots[move_index], 1'b1);
          alternate_slots[move_index] <= emptied(alternate_slots[move_index], 1'b1);
          state         <= X_COUNT;
        end
      end

      X_KEY_DECIDE: begin
        key_placed <= 1'b0;
        case (key_op)
          K_FIND: state <= resume(key_return);
          K_BIND: begin
            if (found && found_live && found_slot.state == SLOT_PENDING) begin
              key_placed <= 1'b1;
              state <= X_KEY_PEND_BIND;
            end else if (found && found_live && found_slot.handle == bind_handle
                && found_slot.generation == bind_generation && found_slot.state == bind_state) begin
              key_placed <= 1'b1;
              state <= resume(key_return);
            end else if (found) begin
              if (!key_special) add_events.keys_moved <= 1'b1;
              key_placed <= 1'b1;
              found_slot.handle     <= bind_handle;
              found_slot.generation <= bind_generation;
              found_slot.state      <= bind_state;
              state <= X_KEY_WRITE;
            end else if (primary_slots[0].state == SLOT_EMPTY || primary_slots[1].state == SLOT_EMPTY) begin
              found_where   <= 2'd0;
              found_index   <= {3'd0, primary_slots[0].state != SLOT_EMPTY};
              found_slot    <= '{key_tag, bind_handle, bind_generation, bind_state, 1'b0,
                                 primary_slots[0].state == SLOT_EMPTY ? primary_slots[0].overflow
                                                                      : primary_slots[1].overflow};
              key_placed    <= 1'b1;
              add_events.inserts <= !returning;
              state         <= X_KEY_WRITE;
            end else begin
              free_slots  <= primary_slots;
              free_return <= X_INS_FREE_P;
              state       <= X_FREE_SLOT;
            end
          end
          default: begin
            if (found && found_live) begin
              found_slot   <= emptied(found_slot, found_where != 2'd2);
              remove_guest <= found_where == 2'd1;
              state <= X_KEY_WRITE;
            end else begin
              state <= resume(key_return);
            end
          end
        endcase
      end

      // the queue of a pending or draining key takes the session
      X_KEY_PEND_BIND: if (pending_bind_ready) state <= resume(key_return);

      // write the found slot back in its place
      X_KEY_WRITE: begin
        if (!write_pending) begin
          if (found_where == 2'd2) begin
            stash_write       <= 1'b1;
            stash_wait        <= 2'd3;
            stash_write_valid <= found_slot.state != SLOT_EMPTY;
            stash_write_index <= found_index;
            stash_write_mix   <= key_mix_value;
            stash_write_slot  <= found_slot;
          end else begin
            write_pending <= 1'b1;
            write_pair    <= pair_of(found_where == 2'd1 ? key_alternate : key_bucket, found_index[0]);
            write_value   <= found_slot;
          end
          state <= resume(key_return);
          remove_guest <= 1'b0;
          if (remove_guest) begin
            count_bucket <= key_bucket;
            count_slots  <= primary_slots;
            count_value  <= count_down(count_of(primary_slots));
            count_return <= key_return;
            state        <= X_COUNT;
          end
        end
      end

      // insert: primary, alternate, move a resident to its own alternate, stash

      X_INS_FREE_P: begin
        if (free_found) begin
          found_where <= 2'd0;
          found_index <= {3'd0, free_index};
          found_slot  <= '{key_tag, bind_handle, bind_generation, bind_state,
                           1'b0, primary_slots[free_index].overflow};
          key_placed    <= 1'b1;
          add_events.inserts <= !returning;
          state <= X_KEY_WRITE;
        end else begin
          guest_index <= 1'b0;
          planning    <= 1'b1;
          plan_return <= X_INS_GUEST;
          state       <= X_PLAN;
        end
      end

      // guests of the primary in slot order; a bound one of a full session is
      // checked against the map through the free slot compare. A first pass
      // queues the reads of the guests' primaries and of the alternate bucket.
      X_INS_GUEST: if (planning) begin
        if (primary_slots[guest_index].alternate && primary_slots[guest_index].state != SLOT_EMPTY
            && primary_slots[guest_index].state != SLOT_PENDING) begin
          burst_push        <= 1'b1;
          burst_push_slot   <= {2'b00, guest_index};
          burst_push_bucket <= key_bucket ^ alternate_step(primary_slots[guest_index].tag);
        end
        guest_index <= 1'b1;
        state       <= exec_t'(guest_index ? X_INS_PLAN_A : X_INS_GUEST);
      end else begin
        guest_stale   <= 1'b0;
        guest_slot    <= primary_slots[guest_index];
        guest_home    <= key_bucket ^ alternate_step(primary_slots[guest_index].tag);
        free_slots    <= primary_slots;
        free_position <= guest_index;
        if (!primary_slots[guest_index].alternate || primary_slots[guest_index].state == SLOT_EMPTY
            || primary_slots[guest_index].state == SLOT_PENDING) begin
          guest_index <= 1'b1;
          state       <= exec_t'(guest_index ? X_INS_ALTERNATE : X_INS_GUEST);
        end else if (needs_session_check(primary_slots[guest_index])) begin
          sop_request <= '{SOP_READ, primary_slots[guest_index].handle, '0};
          sop_return  <= X_INS_GUEST_LIVE;
          state       <= X_SOP;
        end else begin
          state <= X_INS_GUEST_READ;
        end
      end

      X_INS_GUEST_LIVE: begin
        guest_stale <= !sop_same_free;
        state       <= X_INS_GUEST_READ;
      end

      X_INS_GUEST_READ: begin
        burst_pick  <= {2'b00, guest_index};
        read_return <= X_INS_GUEST_HOME;
        state       <= X_BURST_WAIT;
      end

      X_INS_GUEST_HOME: begin
        if (guest_stale) begin
          count_bucket <= guest_home;
          count_slots  <= target_slots;
          count_value  <= count_down(count_of(target_slots));
          count_return <= X_INS_GUEST_PLACE;
          state        <= X_COUNT;
        end else begin
          free_slots  <= target_slots;
          free_return <= X_INS_GUEST_FREE;
          state       <= X_FREE_SLOT;
        end
      end

      // a live guest takes the free slot of its primary with the bit of the
      // lowered count, and X_COUNT writes the other slot's bit
      X_INS_GUEST_FREE: begin
        if (!free_found) begin
          guest_index <= 1'b1;
          state       <= exec_t'(guest_index ? X_INS_ALTERNATE : X_INS_GUEST);
        end else if (!write_pending) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(guest_home, free_index);
          write_value   <= {guest_slot[69:2], 1'b0, home_lowered[free_index]};
          count_bucket  <= guest_home;
          count_value   <= home_lowered;
          count_return  <= X_INS_GUEST_PLACE;
          count_slots   <= target_slots;
          count_slots[free_index] <= {guest_slot[69:2], 1'b0, home_lowered[free_index]};
          state         <= X_COUNT;
        end
      end

      X_INS_GUEST_PLACE: begin
        found_where <= 2'd0;
        found_index <= {3'd0, guest_index};
        found_slot  <= '{key_tag, bind_handle, bind_generation, bind_state,
                         1'b0, primary_slots[guest_index].overflow};
        state       <= X_INS_DONE;
      end

      X_INS_PLAN_A: begin
        if (!alternate_known) begin
          burst_push        <= 1'b1;
          burst_push_slot   <= 3'd2;
          burst_push_bucket <= key_alternate;
        end
        planning    <= 1'b0;
        guest_index <= 1'b0;
        state       <= X_INS_GUEST;
      end

      X_INS_ALTERNATE: begin
        if (alternate_known) begin
          state <= X_INS_READ_A;
        end else begin
          burst_pick  <= 3'd2;
          read_return <= X_INS_READ_A;
          state       <= X_BURST_WAIT;
        end
      end

      X_INS_READ_A: begin
        if (!alternate_known) alternate_slots <= target_slots;
        alternate_known <= 1'b1;
        free_slots  <= alternate_known ? alternate_slots : target_slots;
        free_return <= X_INS_FREE_A;
        state       <= X_FREE_SLOT;
      end

      X_INS_FREE_A: begin
        if (free_found) begin
          found_where <= 2'd1;
          found_index <= {3'd0, free_index};
          found_slot  <= '{key_tag, bind_handle, bind_generation, bind_state,
                           1'b1, alternate_slots[free_index].overflow};
          state <= X_INS_OVERFLOW_A;
        end else begin
          relocate_step <= '0;
          deep_known    <= '0;
          planning      <= 1'b1;
          plan_return   <= X_INS_RELOCATE;
          state         <= X_PLAN;
        end
      end

      X_INS_OVERFLOW_A: begin
        count_bucket <= key_bucket;
        count_slots  <= primary_slots;
        count_value  <= count_up(count_of(primary_slots));
        count_return <= X_INS_DONE;
        state        <= X_COUNT;
      end

      X_INS_RELOCATE: begin
        resident    <= relocate_step[1] ? alternate_slots[relocate_step[0]] : primary_slots[relocate_step[0]];
        home_bucket <= relocate_step[1] ? key_alternate : key_bucket;
        state       <= X_INS_TARGET;
      end

      // a first pass queues the target reads, and the second takes them in turn
      X_INS_TARGET: begin
        if (resident.alternate || resident.state == SLOT_EMPTY || resident.state == SLOT_PENDING || planning) begin
          relocate_step <= relocate_step + 2'd1;
          state <= X_INS_RELOCATE;
          if (relocate_step == 2'd3) begin
            planning    <= 1'b0;
            plan_return <= X_DEEP_PLAN;
            deep_index  <= 1'b0;
            state       <= exec_t'(planning ? X_INS_RELOCATE : X_PLAN);
          end
          if (planning && !(resident.alternate || resident.state == SLOT_EMPTY || resident.state == SLOT_PENDING)) begin
            burst_push        <= 1'b1;
            burst_push_slot   <= {1'b0, relocate_step};
            burst_push_bucket <= home_bucket ^ alternate_step(resident.tag);
          end
        end else begin
          target_bucket <= home_bucket ^ alternate_step(resident.tag);
          burst_pick    <= {1'b0, relocate_step};
          read_return   <= X_INS_FREE_T;
          state         <= X_BURST_WAIT;
        end
      end

      X_INS_FREE_T: begin
        target_checked <= !target_checked;
        if (!target_checked) begin
          deep_known[relocate_step] <= 1'b1;
          free_slots  <= target_slots;
          free_return <= X_INS_FREE_T;
          state       <= X_FREE_SLOT;
        end else if (!free_found) begin
          relocate_step <= relocate_step + 2'd1;
          state <= X_INS_RELOCATE;
          if (relocate_step == 2'd3) begin
            plan_return <= X_DEEP_PLAN;
            deep_index  <= 1'b0;
            state       <= X_PLAN;
          end
        end else begin
          target_index <= free_index;
          state <= X_INS_MOVE;
        end
      end

      X_INS_MOVE: begin
        if (!write_pending) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(target_bucket, target_index);
          write_value   <= {resident[69:2], 1'b1, target_slots[target_index].overflow};
          add_events.relocations <= 1'b1;
          state <= X_INS_OVERFLOW_HOME;
        end
      end

      // the bucket the resident left counts it, and so does the new key's
      // primary when the key goes into its alternate bucket
      X_INS_OVERFLOW_HOME: begin
        count_bucket <= home_bucket;
        count_return <= X_INS_OVERFLOW_P;
        state        <= X_COUNT;
        if (relocate_step[1]) begin
          count_slots <= alternate_slots;
          count_value <= count_up(count_of(alternate_slots));
          {alternate_slots[1].overflow, alternate_slots[0].overflow} <= count_up(count_of(alternate_slots));
        end else begin
          count_slots <= primary_slots;
          count_value <= count_up(count_of(primary_slots));
          {primary_slots[1].overflow, primary_slots[0].overflow} <= count_up(count_of(primary_slots));
        end
      end

      X_INS_OVERFLOW_P: begin
        state <= X_INS_PLACE_HOME;
        if (relocate_step[1]) begin
          count_bucket <= key_bucket;
          count_slots  <= primary_slots;
          count_value  <= count_up(count_of(primary_slots));
          count_return <= X_INS_PLACE_HOME;
          state        <= X_COUNT;
        end
      end

      X_INS_PLACE_HOME: begin
        found_where <= {1'b0, relocate_step[1]};
        found_index <= {3'd0, relocate_step[0]};
        found_slot  <= '{key_tag, bind_handle, bind_generation, bind_state, relocate_step[1],
                         relocate_step[1] ? alternate_slots[relocate_step[0]].overflow
                                          : primary_slots[relocate_step[0]].overflow};
        state <= X_INS_DONE;
      end

      // the alternate buckets of the targets' residents are queued first, a
      // resident a clock, in the order that X_DEEP_NEXT takes them
      X_DEEP_PLAN: begin
        if (deep_known[relocate_step] && !deep_planned.alternate && deep_planned.state != SLOT_EMPTY
            && deep_planned.state != SLOT_PENDING) begin
          burst_push        <= 1'b1;
          burst_push_slot   <= {relocate_step, deep_index};
          burst_push_bucket <= deep_buckets[relocate_step] ^ alternate_step(deep_planned.tag);
        end
        deep_index <= !deep_index;
        if (deep_index) relocate_step <= relocate_step + 2'd1;
        if (deep_index && relocate_step == 2'd3) state <= X_DEEP_NEXT;
      end

      // two relocations: each candidate again with the target that the first
      // step read, and the residents of that target in slot order
      X_DEEP_NEXT: begin
        deep_index    <= 1'b0;
        deep_slots[0] <= slot_t'(deep_even[relocate_step]);
        deep_slots[1] <= slot_t'(deep_odd[relocate_step]);
        deep_target   <= deep_buckets[relocate_step];
        resident      <= relocate_step[1] ? alternate_slots[relocate_step[0]] : primary_slots[relocate_step[0]];
        home_bucket   <= relocate_step[1] ? key_alternate : key_bucket;
        if (deep_known[relocate_step]) begin
          state <= X_DEEP_RESIDENT;
        end else if (relocate_step == 2'd3) begin
          stash_pass <= 1'b0;
          state      <= X_INS_STASH;
        end else begin
          relocate_step <= relocate_step + 2'd1;
        end
      end

      X_DEEP_RESIDENT: begin
        deep_second       <= deep_slots[deep_index];
        deep_on_primary   <= deep_target == key_bucket;
        deep_on_alternate <= deep_target == key_alternate;
        state             <= X_DEEP_CHECK;
      end

      X_DEEP_CHECK: begin
        if (deep_second.alternate || deep_second.state == SLOT_EMPTY || deep_second.state == SLOT_PENDING) begin
          deep_index <= 1'b1;
          if (!deep_index) begin
            state <= X_DEEP_RESIDENT;
          end else if (relocate_step == 2'd3) begin
            stash_pass <= 1'b0;
            state      <= X_INS_STASH;
          end else begin
            relocate_step <= relocate_step + 2'd1;
            state         <= X_DEEP_NEXT;
          end
        end else begin
          target_bucket <= deep_target ^ alternate_step(deep_second.tag);
          burst_pick    <= {relocate_step, deep_index};
          read_return   <= X_DEEP_FREE;
          state         <= X_BURST_WAIT;
        end
      end

      X_DEEP_FREE: begin
        free_slots  <= target_slots;
        free_return <= X_DEEP_PLACE;
        state       <= X_FREE_SLOT;
      end

      // the resident goes to its alternate bucket with that bucket's bit
      X_DEEP_PLACE: begin
        if (!free_found) begin
          deep_index <= 1'b1;
          if (!deep_index) begin
            state <= X_DEEP_RESIDENT;
          end else if (relocate_step == 2'd3) begin
            stash_pass <= 1'b0;
            state      <= X_INS_STASH;
          end else begin
            relocate_step <= relocate_step + 2'd1;
            state         <= X_DEEP_NEXT;
          end
        end else if (!write_pending) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(target_bucket, free_index);
          write_value   <= {deep_second[69:2], 1'b1, target_slots[free_index].overflow};
          add_events.relocations <= 1'b1;
          state         <= X_DEEP_TARGET;
        end
      end

      // the candidate takes the resident's slot with the raised count's bit,
      // and X_COUNT writes the other slot's bit
      X_DEEP_TARGET: begin
        if (!write_pending) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(deep_target, deep_index);
          write_value   <= {resident[69:2], 1'b1, deep_raised[deep_index]};
          count_bucket  <= deep_target;
          count_value   <= deep_raised;
          count_return  <= X_DEEP_SYNC;
          count_slots   <= deep_slots;
          count_slots[deep_index] <= {resident[69:2], 1'b1, deep_raised[deep_index]};
          add_events.relocations <= 1'b1;
          state         <= X_COUNT;
        end
      end

      // a target can be the new key's primary or alternate bucket, whose
      // copies the count steps after this one read
      X_DEEP_SYNC: begin
        if (deep_on_primary) primary_slots <= count_slots;
        if (deep_on_alternate) alternate_slots <= count_slots;
        state <= X_INS_OVERFLOW_HOME;
      end

      // the first empty stash entry, else the first stale one; only bound
      // entries of full sessions are read and checked against the map. A
      // returning stash entry stops short of the stash.
      X_INS_STASH: begin
        if (returning) begin
          key_placed <= 1'b0;
          state      <= resume(key_return);
        end else if (!stash_pass) begin
          stash_pass  <= 1'b1;
          stash_left  <= stash_bound_q;
          stash_index <= stash_first_bound;
          state       <= X_INS_STASH_READ;
          if (stash_any_empty) begin
            found_where <= 2'd2;
            found_index <= stash_first_empty;
            found_slot  <= '{key_tag, bind_handle, bind_generation, bind_state,
                             1'b0, 1'b0};
            state <= X_INS_DONE;
          end else if (!stash_any_bound) begin
            irq_table_full <= 1'b1;
            add_events.insert_fails <= 1'b1;
            state <= resume(key_return);
          end
        end else begin
          sop_request <= '{SOP_READ, stash_entry_q.handle, '0};
          sop_return  <= X_INS_STASH_LIVE;
          state       <= X_SOP;
        end
      end
      X_INS_STASH_READ: state <= X_INS_STASH;

      X_INS_STASH_LIVE: begin
        if (!sop_same_stash) begin
          found_where <= 2'd2;
          found_index <= stash_index;
          found_slot  <= '{key_tag, bind_handle, bind_generation, bind_state,
                           1'b0, 1'b0};
          state <= X_INS_DONE;
        end else if ((stash_left & ~(STASH_SIZE'(1) << stash_index)) == '0) begin
          irq_table_full <= 1'b1;
          add_events.insert_fails <= 1'b1;
          state <= resume(key_return);
        end else begin
          stash_left  <= stash_left & ~(STASH_SIZE'(1) << stash_index);
          stash_index <= first_entry(stash_left & ~(STASH_SIZE'(1) << stash_index));
          state <= X_INS_STASH_READ;
        end
      end

      X_INS_DONE: begin
        key_placed    <= 1'b1;
        add_events.inserts <= !returning;
        state <= X_KEY_WRITE;
      end

      // free slot of a bucket: an empty one first, else a stale one

      X_FREE_SLOT: begin
        sop_return <= X_IDLE;
        free_found <= 1'b0;
        free_position <= 1'b0;
        if (free_slots[0].state == SLOT_EMPTY) begin
          free_found <= 1'b1; free_index <= 1'b0; state <= resume(free_return);
        end else if (free_slots[1].state == SLOT_EMPTY) begin
          free_found <= 1'b1; free_index <= 1'b1; state <= resume(free_return);
        end else if (!free_if_stale(free_slots[0]) && !free_if_stale(free_slots[1])) begin
          state <= resume(free_return);
        end else begin
          state <= X_FREE_WAIT;
        end
      end

      X_FREE_WAIT: begin
        if (sop_return == X_FREE_WAIT) begin
          sop_return <= X_IDLE;
          if (!sop_same_free) begin
            free_found <= 1'b1;
            free_index <= free_position;
            state <= resume(free_return);
          end else if (free_position) begin
            state <= resume(free_return);
          end else begin
            free_position <= 1'b1;
          end
        end else if (free_if_stale(free_slots[free_position])) begin
          sop_request <= '{SOP_READ, free_slots[free_position].handle, '0};
          sop_return  <= X_FREE_WAIT;
          state       <= X_SOP;
        end else if (free_position) begin
          state <= resume(free_return);
        end else begin
          free_position <= 1'b1;
        end
      end

      // write the slots whose count bit changes, slot 0 first
      X_COUNT: begin
        if (!write_pending) begin
          if (count_slots[0].overflow != count_value[0]) begin
            count_slots[0].overflow <= count_value[0];
            write_pending <= 1'b1;
            write_pair    <= pair_of(count_bucket, 1'b0);
            write_value   <= {count_slots[0][69:1], count_value[0]};
          end else if (count_slots[1].overflow != count_value[1]) begin
            count_slots[1].overflow <= count_value[1];
            write_pending <= 1'b1;
            write_pair    <= pair_of(count_bucket, 1'b1);
            write_value   <= {count_slots[1][69:1], count_value[1]};
          end else begin
            state <= resume(count_return);
          end
        end
      end

      // bucket read into target_slots

      X_READ0: if (ex_request_taken && !write_pending && !burst_issue) state <= X_READ1;
      X_READ1: if (ex_request_taken && !write_pending && !burst_issue) state <= X_READ_WAIT;
      X_READ_WAIT: begin
        if (secondary_valid == 2'b11) begin
          target_slots[0] <= secondary_bad[0] ? slot_t'('0) : slot_t'(secondary[0]);
          target_slots[1] <= secondary_bad[1] ? slot_t'('0) : slot_t'(secondary[1]);
          target_bad      <= secondary_bad[0] || secondary_bad[1];
          state <= resume(read_return);
        end
      end
      X_BURST_WAIT: begin
        if (!burst_push && burst_arrived[{burst_pick, 1'b0}] && burst_arrived[{burst_pick, 1'b1}]) begin
          target_slots[0] <= burst_bad[{burst_pick, 1'b0}] ? slot_t'('0) : slot_t'(burst_read_even);
          target_slots[1] <= burst_bad[{burst_pick, 1'b1}] ? slot_t'('0) : slot_t'(burst_read_odd);
          target_bad      <= burst_bad[{burst_pick, 1'b0}] || burst_bad[{burst_pick, 1'b1}];
          state <= resume(read_return);
        end
      end

      // the reads of a step are queued once the previous step's are answered
      X_PLAN: if (burst_ready && !write_pending) state <= resume(plan_return);

      // session map operation
      X_SOP: if (sop_ready[0]) state <= X_SOP_WAIT;
      X_SOP_WAIT: if (sop_done && !side_in_map) state <= resume(sop_return);

      default: state <= X_IDLE;
    endcase

    // drain end server. It holds the execute in X_IDLE from the clock it takes
    // a drain end until its write has gone, so that no request for the bucket
    // is between read and write-back, and it shares the execute's port, write
    // register and stash write.
    case (drain_state)
      D_IDLE: begin
        if (drain_take) begin
          drain_queue   <= report_head.queue_number;
          drain_session <= report_head.session;
          drain_bucket  <= report_head.bucket;
          count_lane    <= '0;
          drain_state   <= D_COUNT;
        end
      end

      // one lane of in-flight frames a clock, against their valid bits at the
      // take. The compare of a lane is registered (flight_seen) and judged in
      // the next clock. A flush cannot start before D_IDLE, so the flush state
      // of the first clock is kept for the decision.
      D_COUNT: begin
        pending_drain_answer_queue <= drain_queue;
        count_lane <= count_lane + LANE_BITS'(1);
        if (count_lane == '0) count_flushing <= flushing;
        if (count_lane == LANE_BITS'(TAPS - 1)) drain_state <= D_COUNTED;
        if (count_lane != '0 && flight_seen) begin
          pending_drain_answer_valid <= 1'b1;
          pending_drain_answer_done  <= 1'b0;
          drain_state <= D_IDLE;
        end
      end

      D_COUNTED: begin
        if (flight_seen) begin
          pending_drain_answer_valid <= 1'b1;
          pending_drain_answer_done  <= 1'b0;
          drain_state <= D_IDLE;
        end else if (count_flushing) begin
          // the flush leaves no slot that names the queue
          pending_drain_answer_valid <= 1'b1;
          pending_drain_answer_done  <= 1'b1;
          drain_state <= D_IDLE;
        end else begin
          pending_session_ask <= 1'b1;
          drain_state         <= D_SESSION;
        end
      end

      // the drain end carries the queue's session when it was sent, but a
      // binding that the manager took after that is not in it. The slot
      // takes the session that the manager gives now, with every binding
      // that the engine has handed over applied.
      D_SESSION: begin
        if (pending_session_valid) begin
          pending_session_ask <= 1'b0;
          drain_session       <= pending_session;
          drain_map_want      <= full_session(pending_session);
          drain_map_done      <= !full_session(pending_session);
          drain_generation    <= '0;
          drain_state         <= D_READ0;
        end
      end

      D_READ0: if (ex_request_taken && !write_pending && !burst_issue) drain_state <= D_READ1;
      D_READ1: if (ex_request_taken && !write_pending && !burst_issue) drain_state <= D_WAIT;

      D_WAIT: begin
        if (secondary_valid == 2'b11 && drain_map_done) begin
          drain_slots[0] <= secondary_bad[0] ? slot_t'('0) : slot_t'(secondary[0]);
          drain_slots[1] <= secondary_bad[1] ? slot_t'('0) : slot_t'(secondary[1]);
          stash_index    <= stash_pending_index;
          drain_state    <= D_MATCH;
        end
      end

      // the slot compares are registered a clock ahead, to keep them off the
      // path into write_value
      D_MATCH: begin
        for (int k = 0; k < 2; k++)
          drain_named[k] <= drain_slots[k].state == SLOT_PENDING && drain_slots[k].handle == drain_queue;
        drain_state <= D_DECIDE;
      end

      // rewrite the slot only while it still names the queue
      D_DECIDE: begin
        pending_drain_answer_valid <= 1'b1;
        pending_drain_answer_done  <= 1'b1;
        if (drain_named[0]) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(drain_bucket, 1'b0);
          write_value   <= {drain_slots[0].tag, drain_session, drain_generation, SLOT_BOUND,
                            drain_slots[0].alternate, drain_slots[0].overflow};
        end else if (drain_named[1]) begin
          write_pending <= 1'b1;
          write_pair    <= pair_of(drain_bucket, 1'b1);
          write_value   <= {drain_slots[1].tag, drain_session, drain_generation, SLOT_BOUND,
                            drain_slots[1].alternate, drain_slots[1].overflow};
        end else if (stash_pending) begin
          // a stash entry's primary bucket is the low part of its mix
          stash_write       <= 1'b1;
          stash_wait        <= 2'd3;
          stash_write_valid <= 1'b1;
          stash_write_index <= stash_index;
          stash_write_mix   <= {stash_entry.tag, drain_bucket};
          stash_write_slot  <= '{stash_entry.tag, drain_session, drain_generation, SLOT_BOUND, 1'b0, 1'b0};
        end
        drain_state <= D_WRITE;
      end

      D_WRITE: if (!write_pending) drain_state <= D_IDLE;

      default: drain_state <= D_IDLE;
    endcase

    // a full session's slot takes its current generation
    if (side_load) sop_request <= side_op;
    if (side_taken && side_go_drain) drain_map_want <= 1'b0;
    if (side_done && side_drain) begin
      drain_generation <= sop_result.entry.generation;
      drain_map_done   <= 1'b1;
    end


    if (flushing) begin
      allocate_next <= 16'(RESERVED_SESSIONS);
      allocate_laps <= '0;
    end
    if (scrub_pass_end) allocate_laps <= '0;

    if (reset) begin
      state          <= X_IDLE;
      drain_state    <= D_IDLE;
      drain_map_want <= 1'b0;
      pending_session_ask <= 1'b0;
      bind_pending   <= 1'b0;
      bind_delete    <= 1'b0;
      returning      <= 1'b0;
      write_pending  <= 1'b0;
      planning       <= 1'b0;
      stash_wait     <= '0;
      key_round      <= '0;
      sop_return     <= X_IDLE;
      free_return    <= X_INS_FREE_P;
      target_checked <= 1'b0;
      fteids_done    <= 1'b0;
      allocate_next  <= 16'(RESERVED_SESSIONS);
      allocate_laps  <= '0;
    end
  end

  // in-flight frames: the queue of every frame answered pending that its lane
  // has not yet handed over, by lane in response order

  logic [FLIGHT-1:0] flight_valid [TAPS];
  logic [FLIGHT-1:0] flight_taken [TAPS];
  logic [3:0]        flight_head  [TAPS];
  logic [3:0]        flight_tail  [TAPS];
  logic              flight_push;
  logic              report_logged;
  logic [LANE_BITS-1:0] push_lane, report_lane;

  assign flight_push   = state == X_RESPOND && resp_disposition == DISP_PENDING;
  assign push_lane     = LANE_BITS'(cur_lane);
  assign report_lane   = report_head.lane;
  assign report_logged = report_valid && !report_head.drain;

  // a drain end is taken only between requests of the execute, and logged
  // reports behind it wait because the path is in order
  assign drain_take = report_valid && report_head.drain && drain_wanted && drain_state == D_IDLE
                   && state == X_IDLE && !write_pending && !(flush_due && !flushing);
  assign report_take = report_logged || drain_take;

  // every entry position keeps its queue numbers in a small RAM addressed by
  // lane, so that a drain end compares one lane a clock without a multiplexer.
  // No entry is pushed while a drain end is counted, because the execute waits
  // in X_IDLE. The compares are kept as nets of their own, because abc
  // otherwise folds the valid bits into the equality trees.
  (* keep *) logic [FLIGHT-1:0] flight_same;

  for (genvar i = 0; i < FLIGHT; i++) begin : flight_entries
    (* ram_style = "distributed" *)
    logic [15:0] queues [TAPS];

    always_ff @(posedge clk)
      if (flight_push && flight_tail[push_lane] == 4'(i)) queues[push_lane] <= resp_queue;

    assign flight_same[i] = queues[count_lane] == drain_queue;
  end

  assign flight_hit = |(flight_taken[count_lane] & flight_same);

  always_ff @(posedge clk) flight_seen <= flight_hit;

  always_ff @(posedge clk) begin
    drain_wanted <= report_valid && report_head.drain && !drain_take && !(flush_due && !flushing);

    if (drain_take)
      for (int l = 0; l < TAPS; l++) flight_taken[l] <= flight_valid[l];

    if (flight_push) begin
      flight_valid[push_lane][flight_tail[push_lane]] <= 1'b1;
      flight_tail[push_lane] <= flight_tail[push_lane] + 4'd1;
    end
    if (report_logged) begin
      flight_valid[report_lane][flight_head[report_lane]] <= 1'b0;
      flight_head[report_lane] <= flight_head[report_lane] + 4'd1;
    end

    if (reset) begin
      drain_wanted <= 1'b0;
      for (int l = 0; l < TAPS; l++) begin
        flight_valid[l] <= '0;
        flight_head[l]  <= '0;
        flight_tail[l]  <= '0;
      end
    end
  end

  // bindings and flush
  assign pending_bind_valid   = state == X_KEY_PEND_BIND;
  assign pending_bind_queue   = found_slot.handle;
  assign pending_bind_session = bind_handle;

  // resolve server: the session of a release through the map port. A full
  // session is moved when stale, a reserved one placed when invalid or stale.

  typedef enum logic [1:0] {R_IDLE, R_ISSUE, R_WAIT} resolve_state_t;

  resolve_state_t resolve_state;
  logic [15:0]    resolve_session;

  // the ready is a register: it is set for the clock after one in which the
  // server is idle and takes nothing, or finishes its answer
  logic resolve_ready_next;

  assign resolve_ready_next = (resolve_state == R_IDLE && !(pending_resolve_valid && pending_resolve_ready))
                           || (resolve_state == R_WAIT && side_done && !side_drain);
  assign side_want = drain_map_want || resolve_state == R_ISSUE;
  always_comb begin
    side_op.kind       = SOP_READ;
    side_op.handle     = drain_session;
    side_op.generation = '0;
    if (!drain_map_want) begin
      side_op.kind   = SOP_TOUCH;
      side_op.handle = resolve_session;
      if (full_session(resolve_session)) side_op.kind = SOP_REBIND;
    end
  end

  always_ff @(posedge clk) begin
    pending_resolve_answer_valid <= 1'b0;
    pending_resolve_ready        <= !reset && resolve_ready_next;

    case (resolve_state)
      R_IDLE: begin
        if (pending_resolve_valid && pending_resolve_ready) begin
          resolve_session <= pending_resolve_session;
          resolve_state   <= R_ISSUE;
        end
      end
      R_ISSUE: if (side_taken && !side_go_drain) resolve_state <= R_WAIT;
      R_WAIT: begin
        if (side_done && !side_drain) begin
          pending_resolve_answer_valid <= 1'b1;
          pending_resolve_found        <= sop_result.entry.valid;
          pending_resolve_analyzer     <= sop_result.entry.analyzer;
          pending_resolve_live         <= sop_result.usable;
          resolve_state                <= R_IDLE;
        end
      end
      default: resolve_state <= R_IDLE;
    endcase

    if (reset) resolve_state <= R_IDLE;
  end

  // key of the head message by number, read from the execute's copy of the
  // key store in every clock. The word is in key_word two clocks after its
  // address, and key_held tells whether it is still the key of key_source.
  always_ff @(posedge clk)
    key_read <= key_store_execute[{ctl_head, key_source}];

  always_ff @(posedge clk) begin
    key_word       <= key_read;
    key_read_head  <= ctl_head;
    key_read_valid <= ctl_count != '0 && !key_unwritten(ctl_head, key_source);
    key_held       <= key_source >= 3'd6
                   || (key_read_valid && key_source == pf_checked && ctl_head == key_read_head);
  end

  assign key_chosen = (key_source >= 3'd6) ? key_value : key_word;

  // prefetch sequencer

  always_comb
    for (int k = 0; k < PREFETCH; k++) pf_ready[k] = pf_arrived[2*k +: 2] == 2'b11;

  // the store is read a key ahead of the mixer, at the next key that its
  // message wants. Once the message served has read its last key, and before
  // a start, the first key of the message after it is read. A read is tagged
  // with its key and its place behind the head, which a pop moves up. In the
  // clock after a message is written its wanted keys are not yet registered,
  // so an idle prefetch reads key 0 then.
  assign pf_fetch_behind = pf_next_live || (pf_live && pf_behind);
  assign pf_fetch_ahead  = 2'(pf_ahead) + 2'(pf_fetch_behind);
  assign pf_fetch_from   = (!pf_live || (pf_fetch_behind && !pf_next_live)) ? 3'd0
                         : pf_mix_key + 3'(pf_round != 3'd0);
  assign pf_fetch_mask   = (pf_live && !pf_fetch_behind) ? pf_wanted
                         : (!pf_live && key_turn[1]) ? '1 : pf_next_wanted;
  assign pf_fetch_key    = first_wanted(pf_fetch_mask, pf_fetch_from);
  assign pf_fetch_valid  = ctl_count > 5'(pf_fetch_ahead) && !key_unwritten(pf_slot, pf_fetch_key);
  assign pf_word_ready   = pf_word_valid && pf_word_key == pf_mix_key
                        && pf_word_ahead == 2'(pf_ahead || pf_next_live);

  always_ff @(posedge clk) begin
    pf_behind <= pf_live && !pf_start && first_wanted(pf_wanted, pf_key + 3'(pf_round != 3'd0)) == 3'(PREFETCH);
    if (reset) pf_behind <= 1'b0;
  end

  always_ff @(posedge clk)
    pf_read <= key_store_prefetch[{pf_slot, pf_fetch_key}];

  always_ff @(posedge clk) begin
    pf_source     <= pf_read;
    pf_read_key   <= pf_fetch_key;
    pf_word_key   <= pf_read_key;
    pf_read_ahead <= pf_fetch_ahead - 2'(ctl_pop);
    pf_word_ahead <= pf_read_ahead - 2'(ctl_pop);
    pf_read_valid <= pf_fetch_valid && !(ctl_pop && pf_fetch_ahead == '0);
    pf_word_valid <= pf_read_valid && !(ctl_pop && pf_read_ahead == '0);
    if (reset) begin
      pf_read_valid <= 1'b0;
      pf_word_valid <= 1'b0;
    end
  end

  // once the head message has taken its last F-TEID bucket, or is past its
  // F-TEID binds, the prefetch moves on to the message behind it. The move
  // waits a clock for pf_head_done, because pf_finished into the start's wide
  // enable was the longest path.
  assign pf_finished    = (state == X_CTL_BIND_FTEID
                           && !(binding_message && 3'(fteid_index) < ctl_fteid_count && !fteids_done))
                       || (state == X_KEY_MIX && key_return == X_CTL_BIND_FTEID && key_round == 3'd0
                           && pf_checked == key_source && pf_serves && pf_arrived_clean && !write_pending
                           && (fteids_done || 3'(fteid_index) == ctl_fteid_count));
  assign pf_look_ready  = pf_live && pf_next_live && pf_head_done && pf_issue_key == 3'(PREFETCH)
                       && !ctl_pop && !flushing && !flush_due && !pf_start;
  // the mixer is free once the head's keys are mixed. It then mixes the first
  // key of the message behind the head and holds the result until that
  // message takes over the prefetch, which stores it as its own first key.
  // The read address of the queue follows registers only, because a select
  // from the start conditions was the longest path.
  assign pf_next_start  = pf_live && !pf_ahead && !pf_next_live && pf_key == 3'(PREFETCH) && ctl_count > 5'd1
                       && !ctl_pop && !flushing && !flush_due;
  assign pf_next_mixing = pf_live && pf_next_live && pf_next_read && !pf_next_done && pf_next_key < 3'(PREFETCH);
  assign pf_mix_key     = pf_next_live ? pf_next_key : pf_key;
  assign pf_slot        = ctl_head + 4'(pf_fetch_ahead);
  assign pf_message_wanted = ctl_wanted[pf_slot];
  assign pf_start_ready = (!pf_live && ctl_count != '0 && pf_outstanding == '0 && !ctl_pop
                           && !flushing && !flush_due && !pf_start) || pf_look_ready;

  // the start is registered, because its many resets were the longest path
  // from the flush and pop logic. A pop in the start clock wins, and a flush
  // requested in that clock is met as if the start had come first.
  always_ff @(posedge clk) begin
    pf_start <= pf_start_ready;
    pf_look  <= pf_look_ready;
    if (reset) begin
      pf_start <= 1'b0;
      pf_look  <= 1'b0;
    end
  end
  assign pf_issue_valid = pf_live && pf_issue_key < 3'(PREFETCH) && pf_mixed[pf_issue_key]
                       && !flushing && !flush_due;
  assign pf_returned    = table_sram_response_valid && table_sram_response.tag[5:4] == 2'b10
                       && table_sram_response.tag[3:2] != 2'b11;
  assign pf_answer      = pf_returned && pf_discard == '0;

  always_ff @(posedge clk) begin
    // the keys the message behind the head wants are registered, a clock
    // after its read starts, to keep the queue read off the mixer's enables
    pf_next_read   <= pf_next_live;
    pf_next_wanted <= pf_message_wanted;

    if (pf_next_start) begin
      pf_next_live <= 1'b1;
      pf_next_done <= 1'b0;
      pf_next_key  <= '0;
    end

    // one key at a time, a round a clock
    if ((pf_live && pf_key < 3'(PREFETCH)) || pf_next_mixing) begin
      if (pf_round == 3'd0 && !(pf_next_mixing ? pf_next_wanted[pf_next_key] : pf_wanted[pf_key])) begin
        if (pf_next_mixing) pf_next_key <= pf_next_key + 3'd1;
        else pf_key <= pf_key + 3'd1;
      end else if (pf_round == 3'd0 && !pf_word_ready) begin
        // the key is not yet in pf_source
      end else if (pf_round == 3'd0) begin
        pf_left     <= pf_source.address;
        pf_right    <= pf_source.teid;
        pf_constant <= FEISTEL_C0;
        pf_round    <= 3'd1;
      end else if (pf_round != 3'd5) begin
        pf_round    <= pf_round + 3'd1;
        pf_left     <= pf_right;
        pf_right    <= pf_left ^ feistel_f(pf_right, pf_constant);
        pf_constant <= round_constant(pf_round[1:0]);
      end else if (pf_next_mixing) begin
        pf_next_done <= 1'b1;
      end else begin
        pf_mix[pf_key]   <= {pf_left, pf_right};
        pf_mixed[pf_key] <= 1'b1;
        pf_round         <= 3'd0;
        pf_key           <= pf_key + 3'd1;
      end
    end

    // a start comes after the mixer, so that it overrides a mix in progress
    if (pf_start) begin
      pf_live      <= 1'b1;
      pf_wanted    <= pf_message_wanted;
      pf_ahead     <= pf_look;
      pf_mixed     <= '0;
      pf_dirty     <= '0;
      pf_arrived   <= '0;
      pf_key       <= '0;
      pf_round     <= '0;
      pf_issue_key <= '0;
      pf_issued    <= 1'b0;
      pf_next_live <= 1'b0;
      pf_next_done <= 1'b0;
      if (pf_look && pf_next_done) begin
        pf_key   <= pf_next_key;
        pf_round <= 3'd5;
      end
    end

    // reads in key order, even pair first
    if (pf_issue_taken) begin
      pf_issued <= !pf_issued;
      if (pf_issued) pf_issue_key <= pf_issue_key + 3'd1;
    end else if (pf_live && pf_issue_key < 3'(PREFETCH) && pf_issue_key < pf_key && !pf_mixed[pf_issue_key]) begin
      pf_issue_key <= pf_issue_key + 3'd1;
    end

    if (pf_answer) begin
      pf_arrived[table_sram_response.tag[3:0]] <= 1'b1;
      pf_bad[table_sram_response.tag[3:0]]     <= |table_sram_response.parity_error;
    end

    // a key not yet mixed still holds an older message's mix
    for (int k = 0; k < PREFETCH; k++)
      if (write_marks && pf_mixed[k] && !pf_start && write_bucket == bucket_of(pf_mix[k])) pf_dirty[k] <= 1'b1;
    if (map_flush_start) pf_dirty <= '1;

    // the head's reads still due when the prefetch moves on, most often the
    // header's, are dropped by count, since the port answers in order
    pf_outstanding <= pf_outstanding + 4'(pf_issue_taken) - 4'(pf_returned);
    if (pf_returned && pf_discard != '0) pf_discard <= pf_discard - 4'd1;
    if (pf_look) pf_discard <= pf_outstanding - 4'(pf_returned);

    if (pf_finished) pf_head_done <= 1'b1;
    if (ctl_pop) begin
      pf_head_done <= 1'b0;
      pf_next_live <= 1'b0;
      pf_next_done <= 1'b0;
      pf_ahead     <= 1'b0;
      if (!pf_ahead) pf_live <= 1'b0;
    end
    if (reset) begin
      pf_live        <= 1'b0;
      pf_ahead       <= 1'b0;
      pf_head_done   <= 1'b0;
      pf_next_live   <= 1'b0;
      pf_next_done   <= 1'b0;
      pf_outstanding <= '0;
      pf_discard     <= '0;
    end
  end

  // whether the prefetch serves the execute's key; a write waiting or taken in
  // this clock keeps the bucket from use in the next
  always_ff @(posedge clk) begin
    pf_checked       <= key_source;
    pf_serves        <= key_source != 3'd7 && pf_live && !pf_ahead && pf_wanted[key_source] && !pf_dirty[key_source]
                     && !flush_due;
    pf_arrived_clean <= pf_ready[key_source] && !write_pending;
  end

  always_ff @(posedge clk) begin
    if (pf_answer && table_sram_response.tag[0]) pf_odd[table_sram_response.tag[3:1]] <= table_sram_response.rdata;
    if (pf_answer && !table_sram_response.tag[0]) pf_even[table_sram_response.tag[3:1]] <= table_sram_response.rdata;
  end

`ifndef SYNTHESIS
  // every key taken from the store must be the key of the message as the
  // intake gave it, from a read that met no write of its word
  engine_request_t ctl_shadow [QUEUE];
  logic [1:0]      key_met, pf_met;

  always_ff @(posedge clk) begin
    if (ctl_write) ctl_shadow[ctl_tail] <= granted;
    key_met <= {key_met[0], key_store_write && key_store_address == {ctl_head, key_source}};
    pf_met  <= {pf_met[0], key_store_write && key_store_address == {pf_slot, pf_fetch_key}};
    if (!reset && ctl_write && key_writing)
      $error("table_engine: control message written over the keys of the one before");
    if (!reset && state == X_KEY_MIX && key_round == 3'd0 && pf_checked == key_source && !pf_serves
        && key_held && key_source < 3'd6
        && (key_met[1] || key_word != message_key(ctl_shadow[ctl_head], key_source)))
      $error("table_engine: execute took key %0d of slot %0d wrong from the store", key_source, ctl_head);
    if (!reset && ((pf_live && pf_key < 3'(PREFETCH)) || pf_next_mixing) && pf_round == 3'd0
        && (pf_next_mixing ? pf_next_wanted[pf_next_key] : pf_wanted[pf_key]) && pf_word_ready
        && (pf_met[1] || pf_source != message_key(ctl_shadow[ctl_head + 4'(pf_ahead || pf_next_live)], pf_mix_key)))
      $error("table_engine: prefetch took key %0d of slot %0d wrong from the store", pf_mix_key,
             ctl_head + 4'(pf_ahead || pf_next_live));
  end
`endif

  // in-flight queue bookkeeping

  always_ff @(posedge clk) begin
    if (q_push) begin
      q_valid[q_tail]       <= 1'b1;
      q_bucket[q_tail]      <= mix_right[17:0];
      q_reads[q_tail]       <= mix_reads && !flushing && !flush_due;
      q_user[q_tail]        <= (mix_kind == E_LOOKUP || mix_fragment == FRAG_LATER) && !flushing && !flush_due;
      q_issued[q_tail]      <= '0;
      q_dirty[q_tail]       <= 1'b0;
      q_flushed[q_tail]     <= flushing || flush_due;
      q_dropped[q_tail]     <= mix_dropped;
      q_tail                <= q_tail + 4'd1;
    end

    if (issue_load) begin
      q_issued[q_issue] <= q_issued[q_issue] + 2'd1;
      if (q_issued[q_issue] == 2'd1) q_issue <= q_issue + 4'd1;
    end else if (q_issue != q_tail && (!q_valid[q_issue] || !q_reads[q_issue] || q_flushed[q_issue]
                                       || q_issued[q_issue] == 2'd2)) begin
      q_issue <= q_issue + 4'd1;
    end

    for (int e = 0; e < QUEUE; e++) begin
      logic [17:0] entry_bucket;
      entry_bucket = q_bucket[e];
      if (write_marks && q_valid[e] && q_reads[e] && q_issued[e] != '0 && entry_bucket == write_bucket)
        q_dirty[e] <= 1'b1;
      // a flush overwrites whatever was read before it
      if (map_flush_start && q_valid[e] && q_issued[e] != '0) q_dirty[e] <= 1'b1;
    end

    // a dirty head reads its bucket again
    if (q_replay) begin
      q_dirty[q_head]  <= 1'b0;
      q_issued[q_head] <= '0;
      q_issue          <= q_head;
    end

    if (q_pop) begin
      q_valid[q_head] <= 1'b0;
      q_head <= q_head + 4'd1;
    end

    q_count <= q_count + 5'(q_push) - 5'(q_pop);

    if (reset) begin
      q_valid <= '0;
      q_head  <= '0;
      q_tail  <= '0;
      q_issue <= '0;
      q_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (q_push) q_data[q_tail] <= '{mix_kind, mix_lane, mix_frame, {mix_left, mix_right}, mix_hash,
                                    mix_fragment, mix_fragment_id};
  end
  assign q_head_data = q_data[q_head];

  always_ff @(posedge clk) begin
    if (take_proposal) begin
      scrub_queued      <= 1'b1;
      scrub_stash       <= proposal_stash;
      scrub_index       <= proposal_index;
      scrub_mix         <= proposal_mix;
      scrub_bucket      <= proposal_bucket;
      scrub_expected    <= proposal_expected;
      scrub_replacement <= proposal_replacement;
      scrub_return        <= proposal_return;
      scrub_home_bucket   <= proposal_home_bucket;
      scrub_home_index    <= proposal_home_index;
      scrub_home_expected <= proposal_home_expected;
    end
    if (state == X_SCRUB_APPLY) scrub_queued <= 1'b0;
    if (reset) scrub_queued <= 1'b0;
  end

  // read data
  always_ff @(posedge clk) begin
    if (table_sram_response_valid && table_sram_response.tag[5:1] == 5'b10110)
      secondary[table_sram_response.tag[0]] <= table_sram_response.rdata;
    if (table_sram_response_valid && table_sram_response.tag[5:4] == 2'b11 && table_sram_response.tag[0])
      burst_odd[table_sram_response.tag[3:1]] <= table_sram_response.rdata;
    if (table_sram_response_valid && table_sram_response.tag[5:4] == 2'b11 && !table_sram_response.tag[0])
      burst_even[table_sram_response.tag[3:1]] <= table_sram_response.rdata;
    if (table_sram_response_valid && !table_sram_response.tag[5] && table_sram_response.tag[0])
      read_odd[table_sram_response.tag[4:1]] <= table_sram_response.rdata;
    if (table_sram_response_valid && !table_sram_response.tag[5] && !table_sram_response.tag[0])
      read_even[table_sram_response.tag[4:1]] <= table_sram_response.rdata;
  end

  always_ff @(posedge clk) begin
    if (table_sram_response_valid && !table_sram_response.tag[5]) begin
      read_valid[table_sram_response.tag[4:0]] <= 1'b1;
      read_bad[table_sram_response.tag[4:0]]   <= |table_sram_response.parity_error;
    end
    if (table_sram_response_valid && table_sram_response.tag[5:4] == 2'b11) begin
      burst_arrived[table_sram_response.tag[3:0]] <= 1'b1;
      burst_bad[table_sram_response.tag[3:0]]     <= |table_sram_response.parity_error;
    end
    if (table_sram_response_valid && table_sram_response.tag[5:1] == 5'b10110) begin
      secondary_valid[table_sram_response.tag[0]] <= 1'b1;
      secondary_bad[table_sram_response.tag[0]]   <= |table_sram_response.parity_error;
    end
    if (state == X_READ0 || drain_state == D_READ0) secondary_valid <= '0;
    if (burst_push) begin
      burst_arrived[{burst_push_slot, 1'b0}] <= 1'b0;
      burst_arrived[{burst_push_slot, 1'b1}] <= 1'b0;
    end
    if (q_replay || q_pop) begin
      read_valid[{q_head, 1'b0}] <= 1'b0;
      read_valid[{q_head, 1'b1}] <= 1'b0;
    end
    if (reset) begin
      read_valid      <= '0;
      secondary_valid <= '0;
      burst_arrived   <= '0;
    end
  end


  // execute read queue
  assign burst_entry     = burst_queue[burst_head[2:0]];
  assign burst_taken     = burst_issue && out_free && !write_pending;
  assign burst_returned  = table_sram_response_valid && table_sram_response.tag[5:4] == 2'b11;
  assign burst_ready     = burst_quiet && !burst_push;
  assign burst_read_even = burst_even[burst_pick];
  assign burst_read_odd  = burst_odd[burst_pick];

  always_ff @(posedge clk)
    if (burst_push) burst_queue[burst_tail[2:0]] <= {burst_push_slot, burst_push_bucket};

  // the queue's emptiness is registered from the next pointers, to keep the
  // compare off the port's request path
  always_ff @(posedge clk) begin
    logic [3:0] head_next, tail_next;
    tail_next = burst_tail + 4'(burst_push);
    head_next = burst_head + 4'(burst_taken && burst_half);

    // a write means that a step has succeeded, so the reads it did not issue
    // are dropped. The issued ones still count until they are answered.
    if (ex_request_taken && write_pending) head_next = burst_tail;

    burst_tail  <= tail_next;
    burst_head  <= head_next;
    burst_issue <= head_next != tail_next;
    if (burst_taken) burst_half <= !burst_half;
    if (ex_request_taken && write_pending) burst_half <= 1'b0;

    burst_outstanding <= burst_outstanding + 5'(burst_taken) - 5'(burst_returned);

    // a step queues its reads only once every older one is answered, so no
    // answer lands in a slot that has been queued again
    burst_quiet <= burst_outstanding == '0 && !burst_taken && !burst_issue && !burst_push;

    if (reset) begin
      burst_head        <= '0;
      burst_tail        <= '0;
      burst_issue       <= 1'b0;
      burst_half        <= 1'b0;
      burst_outstanding <= '0;
      burst_quiet       <= 1'b0;
    end
  end

  // flush: the pending queues drain first, then every table pair, the session
  // map, the stash and the fragment table are cleared

  always_ff @(posedge clk) begin
    map_flush_start <= 1'b0;
    pending_flush   <= 1'b0;
    if (reg_request.valid && reg_request.write && reg_request.address == 16'h0003 && reg_request.wdata[0])
      flush_request <= 1'b1;

    // the manager's timeout walk starts once no queue open is in flight. A
    // request that passed its lookup before the flush request may still open
    // one, and it has finished when the execute is idle. A flush written
    // during a table flush starts its walk when that one ends, because a walk
    // restarted meanwhile would hold the running table flush for 3.5 ms.
    if (flush_request && !flush_walk_sent && !flushing && state == X_IDLE) begin
      pending_flush   <= 1'b1;
      flush_walk_sent <= 1'b1;
    end
    if (flush_request && flush_walk_sent && pending_all_free) flush_due <= 1'b1;

    if (flush_due && !flushing && state == X_IDLE && drain_state == D_IDLE && !mixing && !write_pending
        && !issue_valid && !port_staged && !table_sram_request_valid && !replaying && read_outstanding == '0 && !map_flush_busy
        && !burst_issue) begin
      flush_request     <= 1'b0;
      flush_walk_sent   <= 1'b0;
      flush_due         <= 1'b0;
      flushing          <= 1'b1;
      flush_write_valid <= 1'b1;
      flush_pair        <= '0;
      map_flush_start   <= 1'b1;
    end

    if (flush_write_valid && out_free && !ex_request_valid) begin
      flush_pair <= flush_pair + 20'd1;
      if (flush_pair == 20'h7FFFF) flush_write_valid <= 1'b0;
    end

    // the flush ends once the manager has ended its clear after reset and its
    // flush walk has passed every queue, so no queue is opened before the
    // queue states are known and the walk times out none opened after it
    if (flushing && !flush_write_valid && !map_flush_start && !map_flush_busy && !pending_walking) flushing <= 1'b0;

    // the table in SRAM is not known after reset, so reset starts a flush
    if (reset) begin
      flush_request     <= 1'b1;
      flush_walk_sent   <= 1'b0;
      flush_due         <= 1'b0;
      flushing          <= 1'b0;
      flush_write_valid <= 1'b0;
      pending_flush     <= 1'b0;
    end
  end


  always_ff @(posedge clk)
    flush_busy <= reset || flush_request || flushing;

  // register file

  logic [31:0] read_value;
  logic        read_hit;
  logic [15:0] address;
  int          block_analyzer;

  assign address = reg_request.address;

  always_comb begin
    read_hit = 1'b1;
    read_value = '0;
    block_analyzer = int'(address[7:4]);
    if (address == 16'h0003) read_value = {30'd0, scrub_enable, flush_busy};
    else if (address == 16'h0006) read_value = {28'd0, age_limit};
    else if (address == 16'h0007) read_value = {16'd0, hold_time};
    else if (address == 16'h000C) read_value = {16'd0, age_period};
    else if (address[15:8] == 8'h01 && block_analyzer < ANALYZERS) begin
      case (address[3:0])
        4'd0: read_value = {24'd0, weight[block_analyzer], 3'd0, enable[block_analyzer]};
        4'd1: read_value = {24'd0, epoch[block_analyzer], live[block_analyzer], holding[block_analyzer],
                            usable[block_analyzer], analyzer_link[block_analyzer]};
        4'd2: read_value = {15'd0, sessions[block_analyzer]};
        4'd3: read_value = {12'd0, load[block_analyzer]};
        4'd8: read_value = count_answer;
        default: read_hit = 1'b0;
      endcase
    end else if (address[15:4] == 12'h040) begin
      if (address[3:0] == 4'd5) read_value = {27'd0, stash_used_q};
      else read_value = count_answer;
    end else begin
      read_hit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request.valid) begin
      reg_rdata <= (!reg_request.write && read_hit) ? read_value : 32'd0;
      if (reg_request.write) begin
        if (address == 16'h0003) scrub_enable <= reg_request.wdata[1];
        if (address == 16'h0006) age_limit    <= reg_request.wdata[3:0];
        if (address == 16'h0007) hold_time    <= reg_request.wdata[15:0];
        if (address == 16'h000C) age_period   <= reg_request.wdata[15:0];
        if (address[15:8] == 8'h01 && block_analyzer < ANALYZERS && address[3:0] == 4'd0) begin
          enable[block_analyzer] <= reg_request.wdata[0];
          if (weight_cost(reg_request.wdata[7:4]) != '0) weight[block_analyzer] <= reg_request.wdata[7:4];
        end
      end
    end
    if (reset) begin
      reg_rdata    <= '0;
      scrub_enable <= 1'b1;
      age_limit    <= 4'd4;
      hold_time    <= 16'd2000;
      age_period   <= 16'd60;
      enable       <= '1;
      for (int a = 0; a < ANALYZERS; a++) weight[a] <= 4'd1;
    end
  end

endmodule
