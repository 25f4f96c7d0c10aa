module pending_manager
  import npb_pkg::*;
#(
  parameter int TAPS          = 4,
  parameter int ANALYZERS     = 4,
  parameter int CYCLES_PER_US = 90,
  parameter int QUEUES        = PENDING_QUEUES,
  parameter int LOG_SIZE      = LOG_PAIRS,
  parameter int MARKS         = 4096
) (
  input  logic                 clk,
  input  logic                 reset,

  // lane frames for the log, through the crossbar
  // the last word's byte count follows from the length
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream64_t            pending_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 pending_valid,
  output logic                 pending_ready,
  input  logic [15:0]          pending_queue_number,

  // released records, through the crossbar
  output stream64_t            release_data,
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [2:0]           release_analyzer,
  input  logic [ANALYZERS-1:0] release_space_ok,
  output logic [ANALYZERS-1:0] record_drop,

  // allocation ring
  output logic                 pending_next_valid,
  output logic [15:0]          pending_next_queue,
  output logic [1:0]           pending_next_state,
  input  logic                 pending_open_valid,
  input  logic [17:0]          pending_open_bucket,
  input  logic [5:0]           pending_open_reserved,
  input  logic                 pending_early_timeout_valid,

  // bindings
  input  logic                 pending_bind_valid,
  input  logic [15:0]          pending_bind_queue,
  input  logic [15:0]          pending_bind_session,
  output logic                 pending_bind_ready,

  // ordered path: logged reports and drain ends
  output logic                 pending_report_valid,
  output logic                 pending_report_drain,
  output logic [2:0]           pending_report_lane,
  output logic [15:0]          pending_report_queue,
  output logic [15:0]          pending_report_session,
  output logic [17:0]          pending_report_bucket,
  input  logic                 pending_report_ready,
  input  logic                 pending_drain_answer_valid,
  input  logic [15:0]          pending_drain_answer_queue,
  input  logic                 pending_drain_answer_done,
  // the queue's session when the engine finds a drain end done
  input  logic                 pending_session_ask,
  output logic                 pending_session_valid,
  output logic [15:0]          pending_session,

  // session of a release, through the session map port
  output logic                 pending_resolve_valid,
  output logic [15:0]          pending_resolve_session,
  input  logic                 pending_resolve_ready,
  input  logic                 pending_resolve_answer_valid,
  input  logic                 pending_resolve_found,
  input  logic [2:0]           pending_resolve_analyzer,
  input  logic                 pending_resolve_live,
  output logic                 pending_fallback_valid,
  output logic [2:0]           pending_fallback_analyzer,

  input  logic                 pending_flush,
  output logic                 pending_all_free,
  output logic                 pending_walking,

  // SRAM client 1
  output sram_req_t            sram_request,
  output logic                 sram_request_valid,
  input  logic                 sram_request_ready,
  input  sram_rsp_t            sram_response,
  input  logic                 sram_response_valid,
  input  logic                 sram_restart,

  input  reg_request_t         reg_request,
  output logic [31:0]          reg_rdata,
  output logic                 irq_pending_overflow
);

  localparam int ACTIVE      = ACTIVE_QUEUES;
  localparam int LOG_UNITS   = LOG_SIZE / 2;
  localparam int MARK_BITS   = $clog2(MARKS);
  localparam int TIMEOUT_MAX = 30000;
  // pairs of the longest record, kept free at the tail while the reader
  // copies a record that its pop has already freed
  localparam int READ_RESERVE = 258;

  localparam logic [19:0] LOG_PAIR_BASE        = 20'(PENDING_BASE >> 1);
  localparam logic [19:0] DESCRIPTOR_PAIR_BASE = 20'(DESCRIPTOR_BASE >> 1);

  typedef enum logic [1:0] {
    Q_FREE    = 2'd0,
    Q_PENDING = 2'd1,
    Q_WAITING = 2'd2,
    Q_ACTIVE  = 2'd3
  } queue_state_t;

  // tag is the reserved session, or the active entry of an active queue
  typedef struct packed {
    logic         nonempty;
    queue_state_t state;
    logic [5:0]   tag;
  } queue_info_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] queue_number;
    logic [17:0] head;
    logic [17:0] tail;
    logic        nonempty;
    logic [15:0] session;
    logic [5:0]  reserved;
    logic [17:0] bucket;
    logic        drain_sent;
    logic        logged_since;
    logic [1:0]  staging;
    logic        analyzer_known;
    logic [2:0]  analyzer;
    logic        head_linked;
    logic [18:0] head_next;
  } active_t;

  typedef struct packed {
    logic        drain;
    logic [2:0]  lane;
    logic [15:0] queue_number;
    logic [15:0] session;
    logic [17:0] bucket;
  } report_t;

  // the wrap is taken from the sign of a second subtract, so that a sum
  // costs two carry chains rather than three
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [18:0] pair_add(input logic [18:0] pair, input logic [18:0] count);
    logic [19:0] sum;
    logic [20:0] over;
    sum  = {1'b0, pair} + {1'b0, count};
    over = {1'b0, sum} - 21'(LOG_SIZE);
    return over[20] ? sum[18:0] : over[18:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [18:0] pair_next(input logic [18:0] pair);
    return (pair == 19'(LOG_SIZE - 1)) ? 19'd0 : pair + 19'd1;
  endfunction

  // the header pair and the data pairs, rounded up to a 4-word unit, which
  // is twice the number of 16-byte steps in length + 23
  function automatic logic [18:0] record_pairs(input logic [10:0] length);
    logic [7:0] units;
    units = 8'((12'(length) + 12'd23) >> 4);
    return 19'({units, 1'b0});
  endfunction

  function automatic logic [15:0] queue_next(input logic [15:0] queue);
    return (queue == 16'(QUEUES - 1)) ? 16'd0 : queue + 16'd1;
  endfunction

  function automatic logic [15:0] ring_rank(input logic [15:0] queue, input logic [15:0] origin);
    logic [16:0] difference;
    difference = {1'b0, queue} - {1'b0, origin};
    return difference[16] ? difference[15:0] + 16'(QUEUES) : difference[15:0];
  endfunction

  // machines, also the low bits of their SRAM tags
  localparam int WALK    = 0;
  localparam int ENQUEUE = 1;
  localparam int RELEASE = 2;

  function automatic sram_req_t read_pair(input logic [19:0] pair, input logic [1:0] machine);
    return '{1'b0, pair, '0, {4'd0, machine}};
  endfunction

  function automatic sram_req_t write_pair(input logic [19:0] pair, input logic [69:0] data);
    return '{1'b1, pair, data, 6'd0};
  endfunction

  // both bases are aligned, so the log base is set rather than added and
  // the descriptor base is added to the top eight bits only
  if (LOG_PAIR_BASE[18:0] != '0 || DESCRIPTOR_PAIR_BASE[11:0] != '0) begin : base_alignment
    $error("pending_manager: SRAM region bases not aligned");
  end

  function automatic logic [19:0] descriptor_pair(input logic [15:0] queue);
    return {DESCRIPTOR_PAIR_BASE[19:12] + 8'(queue[15:12]), queue[11:0]};
  endfunction

  function automatic logic [19:0] log_pair(input logic [18:0] pair);
    return LOG_PAIR_BASE | 20'(pair);
  endfunction

  function automatic logic [19:0] unit_pair(input logic [17:0] unit);
    return log_pair({unit, 1'b0});
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic queue_info_t info_with(input queue_info_t info, input queue_state_t state);
    return '{info.nonempty, state, info.tag};
  endfunction

  function automatic report_t drain_report(input active_t value);
    return '{1'b1, 3'd0, value.queue_number, value.session, value.bucket};
  endfunction

  // an entry whose records have all begun their copy sends a drain end
  // unless one is already on its way
  function automatic logic drain_due(input active_t value);
    return value.valid && !value.nonempty && value.staging == '0 && !value.drain_sent;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic active_t drain_check(input active_t value);
    active_t result;
    result = value;
    if (drain_due(value)) begin
      result.drain_sent   = 1'b1;
      result.logged_since = 1'b0;
    end
    return result;
  endfunction

  // time base
  logic [6:0]  cycle_count;
  logic        microsecond;
  logic [15:0] now_us;

  always_ff @(posedge clk) begin
    microsecond <= 1'b0;
    if (32'(cycle_count) == CYCLES_PER_US - 1) begin
      cycle_count <= '0;
      microsecond <= 1'b1;
    end else begin
      cycle_count <= cycle_count + 7'd1;
    end
    if (microsecond)
      now_us <= now_us + 16'd1;
    if (reset) begin
      cycle_count <= '0;
      microsecond <= 1'b0;
      now_us      <= '0;
    end
  end

  // lock over the queue states, the active set, the cache, the log pointers
  // and the SRAM sequence channel. Each machine holds it from its grant
  // until it is at rest again, and the next grant goes out in that clock.
  // Requests are registered, so a grant can find its machine with nothing
  // to do, and it then gives the lock back at once. The data reads of a
  // staged record use the sequence channel without the lock, in clocks
  // when the owner has no request on it.
  logic [2:0] want;
  logic [2:0] wanted;
  logic [2:0] owner;
  logic [2:0] grant;
  logic [2:0] done;
  logic       walk_done;
  logic       enqueue_done;
  logic       release_done;

  // a machine gives the lock back by being at rest in any clock after its
  // grant
  assign done = {release_done, enqueue_done, walk_done};

  logic [1:0] turn;
  logic       handover;
  logic       ring_urgent;
  logic       walk_flush_only;

  assign handover = owner == '0 || (owner & done) != '0;

  always_ff @(posedge clk) begin
    logic [2:0] pick;
    logic [2:0] asking;
    logic [1:0] order [3];
    case (turn)
      2'd1:    order = '{2'd1, 2'd2, 2'd0};
      2'd2:    order = '{2'd2, 2'd0, 2'd1};
      default: order = '{2'd0, 2'd1, 2'd2};
    endcase
    // a flush step waits for a clock in which neither other machine asks
    asking = wanted;
    if (walk_flush_only && !ring_urgent && (wanted[ENQUEUE] || wanted[RELEASE]))
      asking[WALK] = 1'b0;
    pick = '0;
    for (int k = 2; k >= 0; k--)
      if (asking[order[k]])
        pick = 3'b001 << order[k];
    // the engine stalls while the allocation point is not published
    if (wanted[WALK] && ring_urgent)
      pick = 3'b001;
    wanted <= want & ~(handover ? pick : 3'b000);
    grant <= '0;
    if (handover) begin
      owner <= pick;
      grant <= pick;
      for (int m = 0; m < 3; m++)
        if (pick[m])
          turn <= (m == 2) ? 2'd0 : 2'(m + 1);
    end
    if (reset) begin
      wanted <= '0;
      owner  <= '0;
      grant  <= '0;
      turn   <= '0;
    end
  end

  // queue states and reserved sessions
  // one block RAM a bank. Every bank output is registered before the bank
  // select, because the block RAM clock-to-output time leaves no room for
  // the select in the same clock. A read takes three clocks.
  localparam int INFO_BANK  = 2048;
  localparam int INFO_BANKS = (QUEUES + INFO_BANK - 1) / INFO_BANK;

  logic [15:0] info_address;
  queue_info_t info_read;
  logic        info_write;
  logic [15:0] info_write_queue;
  queue_info_t info_write_data;
  queue_info_t info_bank_read [INFO_BANKS];
  logic [4:0]  info_select [2];

  // the read used by a machine is the one taken in the first clock after
  // it sets the address, and no write to that queue falls in that clock,
  // so the collision logic is left out
  for (genvar b = 0; b < INFO_BANKS; b++) begin : info_banks
    (* no_rw_check *)
    queue_info_t memory [INFO_BANK];
    queue_info_t output_data;

    always_ff @(posedge clk) begin
      output_data       <= memory[info_address[10:0]];
      info_bank_read[b] <= output_data;
      if (info_write && info_write_queue[15:11] == 5'(b))
        memory[info_write_queue[10:0]] <= info_write_data;
    end
  end

  // the state is also decoded in the clock of the bank select
  logic info_free;
  logic info_pending;
  logic info_waiting;
  logic info_active;

  always_ff @(posedge clk) begin
    queue_info_t selected;
    selected = info_bank_read[info_select[1]];
    info_select[0] <= info_address[15:11];
    info_select[1] <= info_select[0];
    info_read      <= selected;
    info_free      <= selected.state == Q_FREE;
    info_pending   <= selected.state == Q_PENDING;
    info_waiting   <= selected.state == Q_WAITING;
    info_active    <= selected.state == Q_ACTIVE;
  end

  // every queue is free and every active entry empty after reset
  if (QUEUES < ACTIVE_QUEUES) begin : clear_length
    $error("pending_manager: the clear after reset is shorter than the active set");
  end

  logic        clearing;
  logic [15:0] clear_pointer;

  always_ff @(posedge clk) begin
    if (clearing) begin
      clear_pointer <= clear_pointer + 16'd1;
      if (clear_pointer == 16'(QUEUES - 1))
        clearing <= 1'b0;
    end
    if (reset) begin
      clearing      <= 1'b1;
      clear_pointer <= '0;
    end
  end

  // active set
  // a block RAM addressed from the owner select, with its output registered
  // again. The RAM misses a write in the clock of its address and the
  // register misses one in the clock after, so both are passed through.
  // An entry is in use exactly when its valid bit is set, and one not in
  // use is never marked nonempty, so the sweep needs no use flag.
  (* ram_style = "block", no_rw_check *)
  active_t     active [ACTIVE];
  logic [5:0]  active_address;
  logic [5:0]  active_index;
  active_t     entry;
  logic        active_write;
  logic [5:0]  active_write_index;
  active_t     active_write_data;
  logic [ACTIVE-1:0] active_used;
  logic [5:0]  active_free;
  logic        active_room;

  active_t     entry_read;
  logic        entry_bypass;
  active_t     entry_written;

  active_t     entry_memory;
  logic        early_bypass;
  active_t     early_written;
  logic        late_bypass;

  assign late_bypass = active_write && active_write_index == active_index;

  always_ff @(posedge clk) begin
    entry_memory  <= active[active_address];
    early_bypass  <= active_write && active_write_index == active_address;
    early_written <= active_write_data;
    entry_read    <= entry_memory;
    entry_bypass  <= late_bypass || early_bypass;
    entry_written <= late_bypass ? active_write_data : early_written;
  end

  assign entry = entry_bypass ? entry_written : entry_read;

  // the sweep reads its own copy of the fields it needs
  typedef struct packed {
    logic        nonempty;
    logic [17:0] head;
    logic        analyzer_known;
    logic [2:0]  analyzer;
  } scan_t;

  // four banks of sixteen, so that the sweep reads four entries a clock
  localparam int LANES = 4;
  localparam int ROWS  = ACTIVE / LANES;

  logic [3:0] scan_row;
  scan_t      scan_read [LANES];

  always_ff @(posedge clk)
    if (active_write)
      active[active_write_index] <= active_write_data;

  for (genvar l = 0; l < LANES; l++) begin : scan_banks
    scan_t memory [ROWS];

    always_ff @(posedge clk)
      if (active_write && active_write_index[1:0] == 2'(l))
        memory[active_write_index[5:2]] <= '{active_write_data.nonempty, active_write_data.head,
                                             active_write_data.analyzer_known, active_write_data.analyzer};

    assign scan_read[l] = memory[scan_row];
  end

  // first free entry, in two registered steps of eight, so both lag
  // active_used by two clocks
  logic [7:0] group_room;
  logic [2:0] group_free [8];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_room[g] <= 1'b0;
      for (int i = 7; i >= 0; i--)
        if (!active_used[8 * g + i]) begin
          group_free[g] <= 3'(i);
          group_room[g] <= 1'b1;
        end
    end
    active_room <= 1'b0;
    for (int g = 7; g >= 0; g--)
      if (group_room[g]) begin
        active_free <= {3'(g), group_free[g]};
        active_room <= 1'b1;
      end
  end

  // SRAM client port
  sram_req_t stream_request;
  logic      stream_valid;
  logic      stream_ready;
  sram_req_t sequence_request;
  logic      sequence_valid;
  logic      sequence_ready;
  sram_req_t machine_request;
  logic      machine_valid;

  // data reads of a staged record, outside the lock and after the lock
  // owner's requests on the sequence channel
  logic        reader_busy;
  logic [18:0] reader_pair;
  logic [7:0]  reader_words;
  logic        reader_buffer;
  logic        reader_take;
  sram_req_t   reader_request;

  assign reader_request = '{1'b0, log_pair(reader_pair), '0, {reader_buffer, !reader_buffer, 4'd0}};

  // header at the log tail, read outside the lock for the tail walk. The
  // tail moves only under the lock, and a move or any write to the pair
  // makes the copy useless.
  logic        tail_fetch_wanted;
  logic        tail_fetch_busy;
  logic        tail_fetch_got;
  logic        tail_fetch_stale;
  logic        tail_fetch_hit;
  logic        tail_fetch_take;
  logic        tail_fetch_used;
  logic        tail_fetch_usable;
  logic [18:0] tail_fetch_pair;
  logic [69:0] tail_fetch_data;
  logic        tail_fetch_bad;
  sram_req_t   tail_fetch_request;
  logic        front_offer;
  sram_req_t   front_request;

  // writes that reached the SRAM port, registered, for the reads made
  // outside the lock
  logic        port_write;
  logic [19:0] port_write_pair;

  assign reader_take = reader_busy && !machine_valid && !tail_fetch_wanted && !front_offer && sequence_ready;

  assign tail_fetch_request = '{1'b0, log_pair(tail_fetch_pair), '0, 6'b000100};
  assign tail_fetch_take    = tail_fetch_wanted && !machine_valid && sequence_ready;
  assign tail_fetch_usable  = tail_fetch_got && !tail_fetch_stale;

  logic        port_issue_write;
  logic [19:0] port_issue_pair;

  pending_sram_port port (
    .clk, .reset,
    .stream_request, .stream_valid, .stream_ready,
    .sequence_request, .sequence_valid, .sequence_ready,
    .sram_request, .sram_request_valid, .sram_request_ready,
    .sram_response_valid, .sram_restart,
    .issue_write(port_issue_write), .issue_pair(port_issue_pair));

  // responses: tag[5:4] 0 to the machines by tag[1:0], or with tag[2] set
  // to the tail header read, or with tag[1:0] 3 to the early reads. 1 and 2
  // go to the staging buffers, 3 to the head headers.
  logic        fill_valid;
  logic        fill_buffer;
  logic [63:0] fill_data;
  logic [2:0]  response_to;
  logic        response_bad;

  assign fill_valid   = sram_response_valid && (sram_response.tag[5] ^ sram_response.tag[4]);
  assign fill_buffer  = sram_response.tag[5];
  assign fill_data    = {sram_response.rdata[66:35], sram_response.rdata[31:0]};
  assign response_bad = sram_response.parity_error != '0;

  always_comb begin
    response_to = '0;
    if (sram_response_valid && sram_response.tag[5:2] == 4'd0)
      response_to = 3'b001 << sram_response.tag[1:0];
  end

  // release copy
  logic        load_valid;
  logic        load_ready;
  logic        load_buffer;
  logic [10:0] load_length;
  logic [2:0]  load_source;
  logic [2:0]  load_analyzer;
  logic        load_fallback;
  logic [5:0]  load_entry;
  logic [15:0] load_queue;
  logic        started;
  logic [5:0]  started_entry;
  logic [15:0] started_queue;
  logic [2:0]  started_analyzer;
  logic        started_fallback;

  pending_copy #(.ANALYZERS(ANALYZERS)) copy (
    .clk, .reset,
    .load_valid, .load_length, .load_source, .load_analyzer, .load_fallback, .load_entry,
    .load_queue, .load_ready, .load_buffer,
    .fill_valid, .fill_buffer, .fill_data,
    .release_data, .release_valid, .release_ready, .release_analyzer, .release_space_ok,
    .started, .started_entry, .started_queue, .started_analyzer, .started_fallback);

  // fallback event to the engine, registered off the crossbar's ready
  always_ff @(posedge clk) begin
    pending_fallback_valid    <= started && started_fallback && !reset;
    pending_fallback_analyzer <= started_analyzer;
  end

  // copy start events
  logic [21:0] start_fifo [4];
  logic [1:0]  start_head;
  logic [1:0]  start_tail;
  logic [2:0]  start_count;
  logic        start_pop;
  logic        start_any;

  always_ff @(posedge clk) begin
    if (started)
      start_fifo[start_tail] <= {started_entry, started_queue};
    if (reset) begin
      start_head  <= '0;
      start_tail  <= '0;
      start_count <= '0;
    end else begin
      if (started)
        start_tail <= start_tail + 2'd1;
      if (start_pop)
        start_head <= start_head + 2'd1;
      start_count <= start_count + 3'(started) - 3'(start_pop);
      start_any   <= start_count + 3'(started) - 3'(start_pop) != '0;
    end
    if (reset)
      start_any <= 1'b0;
  end

  // bindings
  logic [31:0] bind_fifo [8];
  logic [2:0]  bind_head;
  logic [2:0]  bind_tail;
  logic [3:0]  bind_count;
  logic        bind_pop;
  logic        bind_any;
  logic        bind_open;
  logic        session_hold;

  always_ff @(posedge clk) begin
    logic [3:0] count;
    count = bind_count + 4'(pending_bind_valid && pending_bind_ready) - 4'(bind_pop);
    if (pending_bind_valid && pending_bind_ready)
      bind_fifo[bind_tail] <= {pending_bind_queue, pending_bind_session};
    if (reset) begin
      bind_head          <= '0;
      bind_tail          <= '0;
      bind_count         <= '0;
      bind_any           <= 1'b0;
      pending_bind_ready <= 1'b0;
    end else begin
      if (pending_bind_valid && pending_bind_ready)
        bind_tail <= bind_tail + 3'd1;
      if (bind_pop)
        bind_head <= bind_head + 3'd1;
      bind_count         <= count;
      bind_any           <= count != '0;
      pending_bind_ready <= count != 4'd8;
    end
  end

  // drain answers; at most one drain end is outstanding for each active entry
  // the FIFO is a block RAM read at the head after its pop, with the output
  // registered again, so a read serves the take two clocks later. An answer
  // can be taken two clocks after its write, and when its write met its own
  // read, the answer is taken from a copy of the write instead.
  (* ram_style = "block", no_rw_check *)
  logic [16:0] answer_fifo [ACTIVE];
  logic [5:0]  answer_head;
  logic [5:0]  answer_tail;
  logic [6:0]  answer_count;
  logic        answer_pop;
  logic        answer_any;
  logic [16:0] answer_read;
  logic [16:0] answer_front;
  logic [1:0]  answer_met;
  logic [16:0] answer_written [2];
  logic [16:0] answer_take;

  assign answer_take = answer_met[1] ? answer_written[1] : answer_front;

  always_ff @(posedge clk) begin
    if (pending_drain_answer_valid)
      answer_fifo[answer_tail] <= {pending_drain_answer_queue, pending_drain_answer_done};
    answer_read       <= answer_fifo[answer_head + 6'(answer_pop)];
    answer_front      <= answer_read;
    answer_met        <= {answer_met[0], pending_drain_answer_valid && answer_tail == answer_head + 6'(answer_pop)};
    answer_written[0] <= {pending_drain_answer_queue, pending_drain_answer_done};
    answer_written[1] <= answer_written[0];
    if (reset) begin
      answer_head  <= '0;
      answer_tail  <= '0;
      answer_count <= '0;
    end else begin
      if (pending_drain_answer_valid)
        answer_tail <= answer_tail + 6'd1;
      if (answer_pop)
        answer_head <= answer_head + 6'd1;
      answer_count <= answer_count + 7'(pending_drain_answer_valid) - 7'(answer_pop);
      answer_any   <= answer_count + 7'(pending_drain_answer_valid) - 7'(answer_pop) != '0;
    end
    if (reset)
      answer_any <= 1'b0;
  end

  // ordered path toward the engine
  // the output register holds one report beyond the FIFO
  report_t     report_fifo [16];
  logic [3:0]  report_head;
  logic [3:0]  report_tail;
  logic [4:0]  report_count;
  logic        report_push;
  report_t     report_push_data;
  logic        report_room;
  report_t     report_out;
  logic        report_pop;

  assign report_pop             = report_count != '0 && (!pending_report_valid || pending_report_ready);
  assign pending_report_drain   = report_out.drain;
  assign pending_report_lane    = report_out.lane;
  assign pending_report_queue   = report_out.queue_number;
  assign pending_report_session = report_out.session;
  assign pending_report_bucket  = report_out.bucket;

  always_ff @(posedge clk) begin
    if (report_push)
      report_fifo[report_tail] <= report_push_data;
    if (report_pop)
      report_out <= report_fifo[report_head];
    if (reset) begin
      report_head          <= '0;
      report_tail          <= '0;
      report_count         <= '0;
      pending_report_valid <= 1'b0;
    end else begin
      if (report_push)
        report_tail <= report_tail + 4'd1;
      if (report_pop)
        report_head <= report_head + 4'd1;
      if (pending_report_ready)
        pending_report_valid <= 1'b0;
      if (report_pop)
        pending_report_valid <= 1'b1;
      report_count <= report_count + 5'(report_push) - 5'(report_pop);
      report_room  <= report_count + 5'(report_push) - 5'(report_pop) < 5'd14;
    end
    if (reset)
      report_room <= 1'b1;
  end

  // log pointers
  // the tail is moved by the walk and by the release, the write point and
  // the fill level by the enqueue. Each move happens under the lock.
  logic [18:0] log_write;
  logic [18:0] log_tail;
  logic [19:0] log_used;
  logic [17:0] tail_unit;
  logic [10:0] tail_length;
  logic [18:0] tail_pairs;
  logic [18:0] tail_after;
  logic [19:0] used_after;
  logic        tail_advance;
  logic        log_append;
  logic [18:0] append_need;
  logic        log_fits;
  logic        log_spare;
  logic        log_empty;
  logic        tail_ready;

  assign tail_unit = log_tail[18:1];

  // the tail step comes from registers. The owner's header holds the
  // record at the tail for at least three clocks before it advances.
  always_ff @(posedge clk) begin
    tail_pairs <= record_pairs(tail_length);
    tail_after <= pair_add(log_tail, tail_pairs);
    used_after <= log_used - 20'(tail_pairs);
    log_fits   <= {1'b0, log_used} + 21'(append_need) <= 21'(LOG_SIZE);
    log_spare  <= {1'b0, log_used} + 21'(append_need) <= 21'(LOG_SIZE) - 21'(READ_RESERVE);
    log_empty  <= log_used == '0;
  end

  always_ff @(posedge clk) begin
    if (tail_advance) begin
      log_tail <= tail_after;
      log_used <= used_after;
    end
    if (log_append)
      log_used <= log_used + 20'(append_need);
    if (reset) begin
      log_tail <= '0;
      log_used <= '0;
    end
  end

  logic [7:0] space_ok;

  assign space_ok = 8'(release_space_ok);

  // release choice: a sweep over the active set finds the head record that
  // entered the log first among queues whose egress queue has room
  logic [7:0]  scan_space;
  logic        best_found;
  logic [5:0]  best_index;
  logic [17:0] best_distance;
  logic        choice_valid;
  logic [5:0]  choice_index;
  logic        choice_take;
  logic        scan_restart;
  logic        scan_start;
  logic [17:0] scan_tail;
  logic        merge_pending;
  logic        merge_ready;
  logic        merging;
  logic        parked;
  logic [5:0]  merge_index;
  logic        release_popped;
  logic        release_rescan;

  // the sweep ends at the row of the highest entry in use, since entries
  // are taken lowest first. It is found in two registered steps of eight.
  // An entry taken in the last clocks is found by the next round, and one
  // freed is not eligible.
  logic [3:0] scan_last;
  logic [7:0] group_used;
  logic [2:0] group_last [8];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_used[g] <= 1'b0;
      group_last[g] <= '0;
      for (int i = 0; i < 8; i++)
        if (active_used[8 * g + i]) begin
          group_last[g] <= 3'(i);
          group_used[g] <= 1'b1;
        end
    end
    scan_last <= '0;
    for (int g = 0; g < 8; g++)
      if (group_used[g])
        scan_last <= {3'(g), group_last[g][2]};
  end

  // the room of the egress queues and the log tail are sampled once a
  // round. Room that came and went during a round would otherwise let a
  // later record win over an older one of the same analyzer, and distances
  // taken from two tails do not compare.
  assign scan_start = !merging && !parked && scan_row == '0;

  always_ff @(posedge clk)
    if (scan_start) begin
      scan_space <= space_ok;
      scan_tail  <= tail_unit;
    end

  // registered steps: read four entries, distance, two pairs, one of four,
  // compare with the best of the round
  logic             read_valid;
  logic             read_last;
  logic [3:0]       read_row;
  logic [LANES-1:0] read_use;
  logic [17:0]      read_tail;
  scan_t            read_entry [LANES];
  logic             measure_valid;
  logic             measure_last;
  logic [3:0]       measure_row;
  logic [LANES-1:0] measure_eligible;
  logic [17:0]      measure_distance [LANES];
  logic             pair_valid;
  logic             pair_last;
  logic [1:0]       pair_eligible;
  logic [17:0]      pair_distance [2];
  logic [5:0]       pair_index [2];
  logic             quad_valid;
  logic             quad_last;
  logic             quad_eligible;
  logic [17:0]      quad_distance;
  logic [5:0]       quad_index;
  logic             quad_better;
  logic [17:0]      measure_tail;
  logic [17:0]      pair_tail;
  logic [17:0]      quad_tail;
  logic             choice_made;
  logic [17:0]      choice_tail;
  logic [17:0]      choice_distance;
  logic             sweep_done;
  logic             sweep_at_tail;

  assign quad_better = quad_eligible && (!best_found || quad_distance < best_distance);

  // the entry being staged is skipped by the round that starts at its
  // choice, and read once more after its pop as the round's last entry.
  // A staging that ends without a pop restarts the sweep instead.
  for (genvar l = 0; l < LANES; l++) begin : scan_lanes
    scan_t       lane_entry;
    logic [18:0] difference;

    assign lane_entry = read_entry[l];
    assign difference = {1'b0, lane_entry.head} - {1'b0, read_tail};

    always_ff @(posedge clk) begin
      read_entry[l]       <= scan_read[l];
      read_use[l]         <= merging ? merge_index[1:0] == 2'(l)
                                     : !(merge_pending && merge_index == {scan_row, 2'(l)});
      measure_distance[l] <= difference[18] ? difference[17:0] + 18'(LOG_UNITS) : difference[17:0];
      measure_eligible[l] <= read_use[l] && lane_entry.nonempty
                             && (!lane_entry.analyzer_known || scan_space[lane_entry.analyzer]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic second;
      second = measure_eligible[2 * p + 1]
               && (!measure_eligible[2 * p] || measure_distance[2 * p + 1] < measure_distance[2 * p]);
      pair_eligible[p] <= measure_eligible[2 * p] || measure_eligible[2 * p + 1];
      pair_distance[p] <= second ? measure_distance[2 * p + 1] : measure_distance[2 * p];
      pair_index[p]    <= {measure_row, 1'(p), second};
    end
    begin
      logic second;
      second = pair_eligible[1] && (!pair_eligible[0] || pair_distance[1] < pair_distance[0]);
      quad_eligible <= pair_eligible != '0;
      quad_distance <= second ? pair_distance[1] : pair_distance[0];
      quad_index    <= second ? pair_index[1] : pair_index[0];
    end
    read_row     <= scan_row;
    read_last    <= merging || (!parked && scan_row == scan_last && !merge_pending);
    read_tail    <= scan_start ? tail_unit : scan_tail;
    measure_row  <= read_row;
    measure_last <= read_last;
    pair_last    <= measure_last;
    quad_last    <= pair_last;
    measure_tail <= read_tail;
    pair_tail    <= measure_tail;
    quad_tail    <= pair_tail;
    choice_made  <= 1'b0;

    if (release_popped)
      merge_ready <= 1'b1;
    if (choice_take) begin
      merge_pending <= 1'b1;
      merge_ready   <= 1'b0;
      merge_index   <= choice_index;
    end
    if (release_rescan || reset) begin
      merge_pending <= 1'b0;
      merge_ready   <= 1'b0;
    end

    // the active set holds no entry until the clear after reset has ended
    if (reset || clearing || scan_restart) begin
      scan_row      <= '0;
      merging       <= 1'b0;
      parked        <= 1'b0;
      read_valid    <= 1'b0;
      measure_valid <= 1'b0;
      pair_valid    <= 1'b0;
      quad_valid    <= 1'b0;
      best_found    <= 1'b0;
      choice_valid  <= 1'b0;
    end else begin
      measure_valid <= read_valid;
      pair_valid    <= measure_valid;
      quad_valid    <= pair_valid;
      if (merging) begin
        merging       <= 1'b0;
        merge_pending <= 1'b0;
        read_valid    <= 1'b1;
        scan_row      <= '0;
      end else if (parked) begin
        read_valid <= 1'b0;
        if (merge_ready) begin
          parked   <= 1'b0;
          merging  <= 1'b1;
          scan_row <= merge_index[5:2];
        end
      end else begin
        read_valid <= 1'b1;
        if (scan_row == scan_last && merge_pending)
          parked <= 1'b1;
        else
          scan_row <= (scan_row == scan_last) ? 4'd0 : scan_row + 4'd1;
      end
      if (quad_valid) begin
        if (quad_better) begin
          best_found    <= 1'b1;
          best_index    <= quad_index;
          best_distance <= quad_distance;
        end
        if (quad_last) begin
          choice_valid    <= best_found || quad_eligible;
          choice_index    <= quad_better ? quad_index : best_index;
          choice_distance <= quad_better ? quad_distance : best_distance;
          choice_tail     <= quad_tail;
          choice_made     <= 1'b1;
          best_found      <= 1'b0;
        end
      end
    end
  end

  // a choice whose head is at the log tail shows that the record there is
  // live, so the tail walk has no header to read. A head that has since
  // been popped lies behind the tail, so it never matches.
  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk) begin
    logic [18:0] sum;
    logic [19:0] over;
    sum  = {1'b0, choice_tail} + {1'b0, choice_distance};
    over = {1'b0, sum} - 20'(LOG_UNITS);
    sweep_done    <= choice_made;
    sweep_at_tail <= choice_made && choice_valid && (over[19] ? sum[17:0] : over[17:0]) == tail_unit;
    if (reset) begin
      sweep_done    <= 1'b0;
      sweep_at_tail <= 1'b0;
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // timeout marks: at the end of every microsecond u that is a multiple of
  // 8, the count of queues created so far is kept. The queues counted by a
  // mark and not by the one before were created after u - 8 and by u, and
  // are due at the first tick at or after u + timeout. This is exact when
  // the timeout is a multiple of 8 us and at most 7 us late otherwise.
  logic [14:0]          timeout_us;
  logic [8:0]           mark_memory [MARKS];
  logic [MARK_BITS-1:0] mark_head;
  logic [MARK_BITS-1:0] mark_tail;
  logic [MARK_BITS:0]   mark_count;
  logic [8:0]           mark_read;
  logic [8:0]           mark_value;
  logic [15:0]          mark_time;
  logic [1:0]           mark_settle;
  logic                 mark_push;
  logic                 mark_pop;
  logic [15:0]          created;
  logic [15:0]          checked;
  logic [15:0]          tick_us;
  logic [15:0]          timeout_rounded;
  logic                 mark_due;
  logic                 mark_reached;

  assign mark_push       = microsecond && now_us[2:0] == 3'd0;
  assign tick_us         = {now_us[15:3], 3'd0};
  assign timeout_rounded = ({1'b0, timeout_us} + 16'd7) & ~16'd7;

  // registered: mark_settle already holds it low for three clocks after a pop
  always_ff @(posedge clk)
    mark_due <= !reset && mark_count != '0 && mark_settle == '0 && !mark_pop
                && (tick_us - mark_time) >= timeout_rounded;

  // the block RAM output is slow, so it is registered again before the
  // compare, and the compare is registered as well. mark_settle covers the
  // three clocks. A mark keeps only the low 9 bits of the count, which is
  // exact because the walk opens far fewer than 512 queues in 8 us and
  // the compare is made only against the oldest mark not yet reached.
  always_ff @(posedge clk) begin
    mark_read    <= mark_memory[mark_head];
    mark_value   <= mark_read;
    mark_reached <= checked[8:0] == mark_value;
    if (mark_push)
      mark_memory[mark_tail] <= created[8:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_head   <= '0;
      mark_tail   <= '0;
      mark_count  <= '0;
      mark_settle <= '0;
      mark_time   <= '0;
    end else begin
      if (mark_push)
        mark_tail <= mark_tail + 1'b1;
      if (mark_pop) begin
        mark_head <= mark_head + 1'b1;
        mark_time <= mark_time + 16'd8;
      end
      mark_count <= mark_count + (MARK_BITS+1)'(mark_push) - (MARK_BITS+1)'(mark_pop);
      if (mark_pop || (mark_push && mark_count == '0))
        mark_settle <= 2'd3;
      else if (mark_settle != '0)
        mark_settle <= mark_settle - 2'd1;
    end
  end

`ifndef SYNTHESIS
  logic [15:0] mark_last;

  always_ff @(posedge clk) begin
    if (!reset && mark_push && mark_count == (MARK_BITS+1)'(MARKS))
      $error("pending_manager: timeout marks overflow");
    if (!reset && mark_push && created - mark_last >= 16'd512)
      $error("pending_manager: %0d queues opened in one mark", created - mark_last);
    if (mark_push)
      mark_last <= created;
    if (reset)
      mark_last <= '0;
  end
`endif

  // descriptors and tail headers of the last queues enqueued are kept in a
  // small cache, so back-to-back frames of one key need no SRAM read. An entry
  // is filled at each open and each enqueue, and cleared when a binding or a
  // dropped record rewrites its descriptor. A cached header is the queue's
  // tail record as it was written, so only its length, tap and arrival are
  // kept, and its unit is the descriptor's tail.
  typedef struct packed {
    logic [10:0] length;
    logic [2:0]  source;
    logic [15:0] arrival;
  } tail_header_t;

  typedef struct packed {
    logic              valid;
    logic [15:0]       queue_number;
    queue_descriptor_t descriptor;
    logic              header_valid;
    tail_header_t      header;
    logic              active;
  } cache_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic record_header_t cached_header(input cache_t value);
    return '{value.header.length, '0, 1'b0, value.queue_number, value.header.source, value.header.arrival, '0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  cache_t      cache [16];
  logic [3:0]  cache_index;
  /* verilator lint_off UNUSEDSIGNAL */
  cache_t      cached;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cache_write;
  logic [3:0]  cache_write_index;
  cache_t      cache_write_data;

  // a write is not passed through the read register: every cache write
  // falls at least four clocks before the next use of the cache
  always_ff @(posedge clk)
    cached <= cache[cache_index];

  always_ff @(posedge clk)
    if (cache_write)
      cache[cache_write_index] <= cache_write_data;

  // head headers of active queues
  // the header of an entry's head record is read when the queue is
  // activated and when its previous record is staged, and kept with its
  // unit in a block RAM beside the active set. A link written to a head
  // record after such a read is missing from the copy, so the enqueue keeps
  // that link in the active entry too. A kept header that still has no link
  // on an entry with more than one record is read again at its staging.
  typedef struct packed {
    logic [17:0] unit;
    logic        bad;
    logic [10:0] length;
    logic [18:0] next;
    logic        has_next;
    logic [15:0] queue_number;
    logic [2:0]  source;
  } head_t;

  localparam int FETCHES = 8;

  (* ram_style = "block", no_rw_check *)
  head_t       head_store [ACTIVE];
  head_t       head_memory;
  head_t       head_kept;
  logic        head_write;
  logic [5:0]  head_write_index;
  head_t       head_write_data;
  logic        head_collided_early;
  logic        head_collided;
  logic [ACTIVE-1:0] head_fetching;
  logic [23:0] fetch_fifo [FETCHES];
  logic [2:0]  fetch_head;
  logic [2:0]  fetch_tail;
  logic [3:0]  fetch_count;
  logic        fetch_room;
  logic        fetch_push;
  logic [5:0]  fetch_push_index;
  logic [17:0] fetch_push_unit;
  logic        fetch_response;

  // header reads of head records, answered in order
  assign fetch_response = sram_response_valid && sram_response.tag[5:4] == 2'd3;
  assign fetch_room     = fetch_count < 4'(FETCHES);

  // arrival and spare are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  record_header_t fetched_header;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fetched_header = sram_response.rdata;

  always_ff @(posedge clk) begin
    head_write       <= fetch_response;
    head_write_index <= fetch_fifo[fetch_head][23:18];
    head_write_data  <= '{fetch_fifo[fetch_head][17:0], response_bad, fetched_header.length, fetched_header.next,
                          fetched_header.has_next, fetched_header.queue_number, fetched_header.source};
    if (fetch_push)
      fetch_fifo[fetch_tail] <= {fetch_push_index, fetch_push_unit};
    if (reset) begin
      fetch_head    <= '0;
      fetch_tail    <= '0;
      fetch_count   <= '0;
      head_fetching <= '0;
      head_write    <= 1'b0;
    end else begin
      if (fetch_push) begin
        fetch_tail                      <= fetch_tail + 3'd1;
        head_fetching[fetch_push_index] <= 1'b1;
      end
      if (fetch_response)
        fetch_head <= fetch_head + 3'd1;
      if (head_write)
        head_fetching[head_write_index] <= 1'b0;
      fetch_count <= fetch_count + 4'(fetch_push) - 4'(fetch_response);
    end
  end

  // read beside the active set. A read that meets a write to its entry is
  // not used, since the block RAM has no collision logic.
  always_ff @(posedge clk) begin
    if (head_write)
      head_store[head_write_index] <= head_write_data;
    head_memory         <= head_store[active_address];
    head_collided_early <= head_write && head_write_index == active_address;
    head_kept           <= head_memory;
    head_collided       <= head_collided_early || (head_write && head_write_index == active_index);
  end

  // allocation ring and queue counts
  // the queues found free after the allocation point are counted, so that
  // an open publishes the next point at once and the walk applies it later.
  // A free queue stays free until it is opened, so the count needs no
  // watch on the state writes.
  localparam int OPENS = 4;

  logic [15:0]  alloc;
  queue_state_t alloc_state;
  logic         alloc_known;
  logic [1:0]   free_ahead;
  logic [15:0]  scan_queue;
  logic         scan_blocked;
  logic         refresh_scan;
  logic [15:0]  opened;
  logic [2:0]   open_count;
  logic [1:0]   open_head;
  logic [1:0]   open_tail;
  logic [15:0]  open_queue;
  logic [17:0]  open_bucket [OPENS];
  logic [15:0]  open_number [OPENS];
  logic         fresh_open;
  logic [15:0]  fresh_open_queue;
  logic [5:0]   open_reserved [OPENS];
  logic         early_held;
  logic [15:0]  activate_pointer;
  logic [15:0]  waiting_count;
  logic         waiting_any;
  logic         tail_dirty;
  logic         room_wanted;
  logic         room_done;

  // per-machine outputs toward the shared ports
  logic [15:0]       walk_info_address, enqueue_info_address, release_info_address;
  logic              walk_info_write, enqueue_info_write, release_info_write;
  logic [15:0]       walk_info_queue, enqueue_info_queue, release_info_queue;
  queue_info_t       walk_info_data, enqueue_info_data, release_info_data;
  logic [5:0]        walk_index, enqueue_index, release_index;
  logic              walk_active_write, enqueue_active_write, release_active_write;
  active_t           walk_active_data, enqueue_active_data, release_active_data;
  logic              walk_cache_write, enqueue_cache_write, release_cache_write;
  cache_t            walk_cache_data, enqueue_cache_data;
  logic [3:0]        walk_cache_index, enqueue_cache_index, release_cache_index;
  logic              walk_report, enqueue_report, release_report;
  report_t           walk_report_data, enqueue_report_data, release_report_data;
  sram_req_t         walk_request, enqueue_request, release_request;
  logic              walk_held, enqueue_held, release_held;
  logic              walk_resolve, release_resolve;
  logic [15:0]       walk_resolve_session, release_resolve_session;
  logic              walk_rewind, release_rewind;
  logic [15:0]       walk_rewind_queue, release_rewind_queue;
  logic              walk_drop, enqueue_drop, release_drop;
  logic [ANALYZERS-1:0] walk_record_drop, release_record_drop;
  logic              walk_advance, release_advance;
  /* verilator lint_off UNUSEDSIGNAL */
  record_header_t    walk_header, release_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              walk_overflow;
  logic              queue_opened, queue_freed;
  logic              release_dirty_write, release_dirty;
  logic              walk_dirty_clear;
  logic              release_waiting_down;

  // a write that moves a head, adds an entry or changes what is known of
  // its analyzer starts the sweep again, so that the choice of the round
  // before is not used. Copy starts and drain answers change none of these.
  // Enqueues move only tails, except for the restart after a damaged tail
  // header, which moves the head to the newest record.
  logic enqueue_head_moved;

  assign enqueue_head_moved = enqueue_active_write && enqueue_drop;
  assign scan_restart       = choice_take || walk_active_write || release_rescan || enqueue_head_moved;

  // shared ports, driven by the lock owner. A machine's request and write
  // data registers are cleared in every clock that it does not hold the
  // lock, so the ports take the OR of the three. A machine writes no
  // earlier than the clock after its grant, by which time the previous
  // owner's registers are clear.
  always_comb begin
    info_address = owner[RELEASE] ? release_info_address
                 : owner[ENQUEUE] ? enqueue_info_address : walk_info_address;
    machine_request  = walk_request | enqueue_request | release_request;
    machine_valid    = walk_held || enqueue_held || release_held;
    sequence_request = machine_valid ? machine_request : tail_fetch_wanted ? tail_fetch_request
                     : front_offer ? front_request : reader_request;
    sequence_valid   = machine_valid || tail_fetch_wanted || front_offer || reader_busy;
  end

  always_comb begin
    info_write       = clearing || walk_info_write || enqueue_info_write || release_info_write;
    info_write_queue = clearing ? clear_pointer : walk_info_queue | enqueue_info_queue | release_info_queue;
    info_write_data  = walk_info_data | enqueue_info_data | release_info_data;

    active_write       = clearing || walk_active_write || enqueue_active_write || release_active_write;
    active_write_index = clearing ? clear_pointer[5:0] : release_active_write ? release_index
                       : enqueue_active_write ? enqueue_index : walk_index;
    active_write_data  = walk_active_data | enqueue_active_data | release_active_data;

    cache_write       = walk_cache_write || enqueue_cache_write || release_cache_write;
    cache_write_index = enqueue_cache_write ? enqueue_cache_index : walk_cache_write ? walk_cache_index
                      : release_cache_index;
    cache_write_data  = walk_cache_data | enqueue_cache_data;

    report_push      = walk_report || enqueue_report || release_report;
    report_push_data = walk_report_data | enqueue_report_data | release_report_data;

    tail_advance = walk_advance || release_advance;
    tail_length  = owner[RELEASE] ? release_header.length : walk_header.length;
  end

  // session map answers for the release
  localparam int ANSWER_AGE = CYCLES_PER_US;

  typedef struct packed {
    logic        valid;
    logic [5:0]  index;
    logic [15:0] session;
    logic        found;
    logic [2:0]  analyzer;
    logic        live;
  } answer_t;

  logic [15:0] session_copy [ACTIVE];
  logic        ahead_target_valid;
  answer_t     ahead_answer;
  logic [6:0]  ahead_age;
  answer_t     last_answer;
  logic [6:0]  last_age;
  logic        stage_answered;
  logic        use_ahead;
  answer_t     stage_answer;
  logic [6:0]  stage_age;

  // session map request
  // only the lock owner asks, so the walk and the release never ask at once.
  // The answer ahead of a staging asks without the lock, so one request is
  // out at a time: the ahead read goes only when no machine has asked, and a
  // machine's request waits while the ahead read is out. A machine's flag
  // falls with the handshake of its own request.
  logic        ahead_ask;
  logic        ahead_sent;
  logic        ahead_in_port;
  logic [5:0]  ahead_target;
  logic [15:0] ahead_target_session;
  logic        ahead_load;
  logic        resolve_machine_taken;

  assign resolve_machine_taken = pending_resolve_valid && pending_resolve_ready && !ahead_in_port;

  always_ff @(posedge clk) begin
    if (pending_resolve_ready)
      pending_resolve_valid <= 1'b0;
    if (!pending_resolve_valid && !ahead_sent && (walk_resolve || release_resolve)) begin
      pending_resolve_valid   <= 1'b1;
      pending_resolve_session <= release_resolve ? release_resolve_session : walk_resolve_session;
      ahead_in_port           <= 1'b0;
    end else if (ahead_load) begin
      pending_resolve_valid   <= 1'b1;
      pending_resolve_session <= ahead_target_session;
      ahead_in_port           <= 1'b1;
    end
    if (reset) begin
      pending_resolve_valid <= 1'b0;
      ahead_in_port         <= 1'b0;
    end
  end

  // the cache read address is registered after the owner select, because
  // it fans out to every distributed RAM cell. The active-set block RAM
  // registers its own address, and active_index follows it. An entry is
  // therefore looked at no earlier than the third clock after its index is
  // set.
  assign active_address = owner[RELEASE] ? release_index : owner[ENQUEUE] ? enqueue_index : walk_index;

  always_ff @(posedge clk) begin
    active_index <= active_address;
    cache_index  <= owner[RELEASE] ? release_cache_index : enqueue_cache_index;
  end

  // reserved-session tests, registered. The session is set at least two
  // clocks before the test.
  logic resolve_reserved;

  always_ff @(posedge clk)
    resolve_reserved <= pending_resolve_session < 16'(RESERVED_SESSIONS);

  // entry compares, registered a clock after the entry, so they are used no
  // earlier than the fourth clock after the index is set. Their other
  // operands do not change in the clock before a compare is used.
  logic        key_single;
  logic        key_task;
  logic        key_header;
  logic        key_at_tail;
  logic        key_kept;
  logic        key_answer;
  logic [15:0] release_queue;
  logic [15:0] enqueue_queue;

  always_ff @(posedge clk) begin
    key_single         <= entry.head == entry.tail;
    key_task           <= entry.queue_number == release_queue;
    key_header         <= entry.queue_number == walk_header.queue_number;
    key_at_tail        <= entry.head == tail_unit;
    key_kept           <= head_kept.unit == entry.head && !head_collided;
    key_answer         <= stage_answer.valid && stage_answer.index == release_index
                          && stage_answer.session == entry.session;
  end

  // published allocation point
  // an open is applied here in its own clock, so that the next point is out
  // in the clock after it. Other changes arrive a clock late, and each of
  // them only refuses or withdraws the point for that clock, or offers an
  // early timeout that the walk then finds needless. The engine does not
  // look in the clock of its own open or early timeout, where the queue just
  // taken is still shown. A free queue that the timeout walker has not yet
  // passed is refused, so that the ring never laps the walker.
  always_ff @(posedge clk) begin
    if (pending_open_valid) begin
      pending_next_queue <= queue_next(alloc);
      pending_next_state <= (16'(opened + 16'd1 - checked) == 16'(QUEUES)) ? Q_WAITING : Q_FREE;
      pending_next_valid <= free_ahead != '0 && open_count < 3'(OPENS - 1) && !early_held
                            && !pending_early_timeout_valid;
    end else begin
      pending_next_queue <= alloc;
      pending_next_state <= (16'(opened - checked) == 16'(QUEUES) && alloc_state == Q_FREE) ? Q_WAITING : alloc_state;
      pending_next_valid <= alloc_known && open_count != 3'(OPENS) && !early_held && !pending_early_timeout_valid;
    end
    if (reset)
      pending_next_valid <= 1'b0;
  end

  // waiting queues and the activation pointer
  // the pointer stays at or before the oldest waiting queue. A queue that
  // became waiting is applied two clocks after its state write, with the
  // ring ranks registered in between. No activation step falls in those
  // clocks, because both come from machines holding the lock.
  logic        rewind;
  logic [15:0] rewind_queue;
  logic        rewind_late;
  logic [15:0] rewind_late_queue;
  logic [15:0] rewind_rank;
  logic [15:0] pointer_rank;
  logic        activate_step;

  assign rewind       = walk_rewind || release_rewind;
  assign rewind_queue = walk_rewind ? walk_rewind_queue : release_rewind_queue;

  always_ff @(posedge clk) begin
    rewind_late       <= rewind;
    rewind_late_queue <= rewind_queue;
    rewind_rank       <= ring_rank(rewind_queue, alloc);
    pointer_rank      <= ring_rank(activate_pointer, alloc);
    if (activate_step)
      activate_pointer <= queue_next(activate_pointer);
    if (rewind_late && (!waiting_any || rewind_rank < pointer_rank))
      activate_pointer <= rewind_late_queue;
    waiting_count <= waiting_count + 16'(rewind_late) - 16'(release_waiting_down);
    waiting_any   <= waiting_count + 16'(rewind_late) - 16'(release_waiting_down) != '0;
    if (reset) begin
      rewind_late      <= 1'b0;
      activate_pointer <= '0;
      waiting_count    <= '0;
      waiting_any      <= 1'b0;
    end
  end

  // tail walk request. Records given up after a damaged read stay in the
  // log, so giving them up asks for the walk as well. The header at the
  // tail is read only after a sweep has ended without finding the record
  // there at the head of an active queue. The sweep's answer is taken only
  // in clocks well clear of any tail move.
  logic tail_swept;
  logic tail_moved;

  always_ff @(posedge clk) begin
    tail_moved <= tail_advance;
    if (sweep_done)
      tail_swept <= 1'b1;
    if (sweep_at_tail && !owner[WALK] && !tail_advance && !tail_moved && !release_dirty_write && !enqueue_drop)
      tail_dirty <= 1'b0;
    if (release_dirty_write)
      tail_dirty <= release_dirty;
    if (release_dirty_write || tail_advance || enqueue_drop)
      tail_swept <= 1'b0;
    if (enqueue_drop)
      tail_dirty <= 1'b1;
    if (walk_dirty_clear)
      tail_dirty <= 1'b0;
    // the walk's drops for room can end on a dead record
    if (walk_advance)
      tail_dirty <= 1'b1;
    if (reset) begin
      tail_dirty <= 1'b0;
      tail_swept <= 1'b0;
      tail_moved <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    tail_fetch_hit <= port_write && port_write_pair == log_pair(tail_fetch_pair);
    if (tail_fetch_hit)
      tail_fetch_stale <= 1'b1;
    if (tail_fetch_take) begin
      tail_fetch_wanted <= 1'b0;
      tail_fetch_busy   <= 1'b1;
    end
    if (sram_response_valid && sram_response.tag == 6'b000100) begin
      tail_fetch_busy <= 1'b0;
      tail_fetch_got  <= 1'b1;
      tail_fetch_data <= sram_response.rdata;
      tail_fetch_bad  <= response_bad;
    end
    // no read while the walk holds the lock, since a tail step under way
    // either moves the tail or ends the walk
    if (tail_dirty && !log_empty && !tail_fetch_wanted && !tail_fetch_busy && !tail_fetch_usable
        && !tail_advance && !tail_fetch_used && !owner[WALK] && tail_swept) begin
      tail_fetch_wanted <= 1'b1;
      tail_fetch_got    <= 1'b0;
      tail_fetch_stale  <= 1'b0;
      tail_fetch_pair   <= log_tail;
    end
    if (tail_advance || tail_fetch_used) begin
      tail_fetch_got   <= 1'b0;
      tail_fetch_stale <= 1'b1;
    end
    if (reset) begin
      tail_fetch_wanted <= 1'b0;
      tail_fetch_busy   <= 1'b0;
      tail_fetch_got    <= 1'b0;
      tail_fetch_stale  <= 1'b0;
      tail_fetch_hit    <= 1'b0;
    end
  end

  // counters
  logic [15:0] count_queues;
  logic        walk_timeout;
  logic        walk_early;
  logic        enqueue_counted;

  always_ff @(posedge clk) begin
    count_queues         <= count_queues + 16'(queue_opened) - 16'(queue_freed);
    pending_all_free     <= count_queues == '0 && open_count == '0 && !queue_opened && !pending_open_valid;
    record_drop          <= walk_record_drop | release_record_drop;
    irq_pending_overflow <= walk_overflow || enqueue_drop || release_drop;
    if (reset) begin
      count_queues         <= '0;
      pending_all_free     <= 1'b0;
      record_drop          <= '0;
      irq_pending_overflow <= 1'b0;
    end
  end

  // event counters
  // the block and analyzer counters are kept in distributed RAM at the
  // register offset in the block, and at 8 + analyzer. One adder visits
  // each in turn and adds the events seen since its last visit, a clock
  // after it reads the count. A round takes 8 + ANALYZERS clocks, so a
  // count reads at most 10 + ANALYZERS clocks behind its events, and at
  // most 8 + ANALYZERS events, fewer than 16, wait for a visit.
  localparam int COUNTERS = 16;
  localparam int VISIT    = 8 + ANALYZERS;

  if (VISIT > 15) begin : counter_round
    $error("pending_manager: more analyzers than the counter round can visit");
  end

  logic [COUNTERS-1:0]      counter_event;
  logic [COUNTERS-1:0][3:0] counter_pending;
  logic [3:0]               counter_turn;
  logic [31:0]              counter_memory [COUNTERS];
  logic [31:0]              counter_copy [COUNTERS];
  logic [3:0]               counter_slot;
  logic [31:0]              counter_value;
  logic [3:0]               counter_added;
  logic                     counter_clear;
  logic [31:0]              counter_sum;

  always_comb begin
    counter_event    = '0;
    counter_event[1] = enqueue_counted;
    counter_event[2] = started && !started_fallback;
    counter_event[3] = walk_timeout;
    counter_event[4] = started && started_fallback;
    counter_event[5] = walk_early;
    counter_event[6] = walk_drop || enqueue_drop || release_drop;
    for (int a = 0; a < ANALYZERS; a++)
      counter_event[8 + a] = started && started_analyzer == 3'(a);
  end

  // the events are registered once more, to keep the copy's start, which
  // follows the crossbar's ready, off the counter adders
  logic [COUNTERS-1:0] counter_late;

  always_ff @(posedge clk)
    counter_late <= (reset || clearing) ? '0 : counter_event;

  // the counts are cleared in the clear after reset
  assign counter_sum = counter_clear ? 32'd0 : counter_value + 32'(counter_added);

  always_ff @(posedge clk) begin
    counter_slot  <= counter_turn;
    counter_value <= counter_memory[counter_turn];
    counter_added <= counter_pending[counter_turn];
    counter_clear <= reset || clearing;
    counter_memory[counter_slot] <= counter_sum;
    counter_copy[counter_slot]   <= counter_sum;
  end

  always_ff @(posedge clk) begin
    counter_turn <= (counter_turn == 4'(VISIT - 1)) ? 4'd0 : counter_turn + 4'd1;
    for (int i = 0; i < COUNTERS; i++)
      counter_pending[i] <= ((4'(i) == counter_turn) ? 4'd0 : counter_pending[i]) + 4'(counter_late[i]);
    if (reset || clearing)
      counter_pending <= '0;
    if (reset)
      counter_turn <= '0;
  end

  // walk: allocation point, timeouts, flush, log tail and log-full drops
  typedef enum logic [4:0] {
    W_IDLE, W_INFO, W_EXPIRE, W_TIMEOUT, W_ISSUE, W_READ, W_RESOLVE,
    W_SEARCH, W_DROP, W_TAIL, W_TAIL_INFO, W_TAIL_LOOK, W_TAIL_CHECK, W_TAIL_DECIDE, W_TAIL_RESOLVED, W_ADVANCE,
    W_SETTLE, W_RING, W_TAIL_FETCHED
  } walk_state_t;

  typedef enum logic [2:0] {J_REFRESH, J_EARLY, J_TIMEOUT, J_FLUSH, J_SEARCH} walk_job_t;

  // one-hot, so that every branch and load enable decodes one bit.
  // walk_state is the encoding, for the testbench.
  localparam int WALK_STATES = int'(W_TAIL_FETCHED) + 1;

  function automatic logic [WALK_STATES-1:0] walk_at(input walk_state_t value);
    return WALK_STATES'(1) << value;
  endfunction

  logic [WALK_STATES-1:0] walk_hot;
  logic [WALK_STATES-1:0] walk_return;
  /* verilator lint_off UNUSEDSIGNAL */
  walk_state_t walk_state;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    walk_state = W_IDLE;
    for (int i = 0; i < WALK_STATES; i++)
      if (walk_hot[i])
        walk_state = walk_state_t'(i);
  end

  walk_job_t         walk_job;
  logic [1:0]        walk_wait;
  logic              walk_got;
  logic              walk_bad;
  logic [69:0]       walk_data;
  logic              walk_asked;
  logic              walk_found;
  logic              walk_live;
  logic [2:0]        walk_analyzer;
  /* verilator lint_off UNUSEDSIGNAL */
  queue_info_t       walk_info;
  /* verilator lint_on UNUSEDSIGNAL */
  queue_descriptor_t walk_descriptor;
  logic              walk_at_head;
  logic              walk_single;
  logic              dropping;
  logic              walk_work;
  logic              resyncing;
  logic              flushing;
  logic              flush_yield;
  logic              flush_restarted;
  logic [15:0]       flush_pointer;
  logic [15:0]       timeout_pointer;
  logic [15:0]       search_pointer;
  logic [15:0]       search_left;

  // the walk's other work is registered, so it may ask for the lock once
  // with nothing left to do
  always_ff @(posedge clk) begin
    walk_work       <= room_wanted || flushing || (mark_due && !mark_pop)
                       || (tail_dirty && !reader_busy && (log_empty || tail_fetch_usable));
    walk_flush_only <= flushing && !room_wanted && !(mark_due && !mark_pop)
                       && !(tail_dirty && !reader_busy && (log_empty || tail_fetch_usable));
  end

  // the tail waits while the reader copies a record, since a record popped
  // at the tail frees its space before the reads are issued
  // registered: it falls only under the lock, or when a sweep finds the
  // tail live, and a tail step on a live tail only ends the walk
  always_ff @(posedge clk)
    tail_ready <= tail_dirty && !log_empty && !reader_busy && tail_fetch_usable;

  assign want[WALK] = walk_hot[W_IDLE] && !clearing && (ring_urgent || walk_work);
  assign walk_advance = walk_hot[W_ADVANCE];
  assign walk_done    = owner[WALK] && !grant[WALK] && walk_hot[W_IDLE];

  always_ff @(posedge clk)
    walk_single <= walk_descriptor.head == walk_descriptor.tail;

  always_ff @(posedge clk) begin
    logic              send;
    logic              expire;
    logic              open_take;
    logic              scan_free;
    logic              scan_other;
    active_t           updated;
    queue_descriptor_t descriptor;
    record_header_t    header;

    send       = 1'b0;
    open_take  = 1'b0;
    scan_free  = 1'b0;
    scan_other = 1'b0;
    updated    = entry;
    descriptor = walk_descriptor;
    header     = walk_data;

    walk_info_write  <= 1'b0;
    walk_active_write <= 1'b0;
    walk_cache_write <= 1'b0;
    walk_report      <= 1'b0;
    walk_rewind      <= 1'b0;
    walk_drop        <= 1'b0;
    walk_record_drop <= '0;
    walk_overflow    <= 1'b0;
    walk_timeout     <= 1'b0;
    walk_early       <= 1'b0;
    walk_dirty_clear <= 1'b0;
    queue_opened     <= 1'b0;
    fresh_open       <= 1'b0;
    tail_fetch_used  <= 1'b0;
    room_done        <= 1'b0;
    mark_pop         <= 1'b0;

    if (walk_held && sequence_ready && owner[WALK])
      walk_held <= 1'b0;
    if (response_to[WALK]) begin
      walk_got  <= 1'b1;
      walk_data <= sram_response.rdata;
      walk_bad  <= response_bad;
    end
    if (resolve_machine_taken && walk_resolve)
      walk_resolve <= 1'b0;
    if (pending_resolve_answer_valid && walk_asked && !ahead_sent) begin
      walk_asked    <= 1'b0;
      walk_found    <= pending_resolve_found;
      walk_analyzer <= pending_resolve_analyzer;
      walk_live     <= pending_resolve_live;
    end

    // an open moves the allocation point to the queue after it at once. A
    // queue read for the count that becomes the allocation point meanwhile
    // gives the allocation point's state.
    if (pending_open_valid) begin
      alloc       <= queue_next(alloc);
      alloc_state <= Q_FREE;
      alloc_known <= free_ahead != '0;
      opened      <= opened + 16'd1;
      if (free_ahead == '0) begin
        refresh_scan <= 1'b0;
        scan_blocked <= 1'b0;
      end
    end
    if (pending_early_timeout_valid)
      early_held <= 1'b1;

    unique case (1'b1)
      walk_hot[W_IDLE]:
        if (grant[WALK]) begin
          walk_job <= J_REFRESH;
          if (ring_urgent) begin
            walk_hot <= walk_at(W_RING);
          end else if (room_wanted) begin
            search_pointer <= timeout_pointer;
            search_left    <= created - checked;
            walk_hot       <= walk_at(W_SEARCH);
          end else if (flushing && !(flush_yield && (mark_due || tail_ready))) begin
            // a flush step gives the next turn to a due timeout or to the
            // tail walk. The flush takes 45,056 turns, and without the tail
            // walk LOG_USED would stay high for all of them.
            flush_yield       <= 1'b1;
            flush_restarted   <= 1'b0;
            walk_job          <= J_FLUSH;
            walk_info_address <= flush_pointer;
            walk_return       <= walk_at(W_EXPIRE);
            walk_hot          <= walk_at(W_INFO);
          end else if (mark_due && !mark_pop) begin
            flush_yield       <= 1'b0;
            walk_job          <= J_TIMEOUT;
            walk_info_address <= timeout_pointer;
            walk_hot          <= walk_at(W_TIMEOUT);
          end else if (tail_ready) begin
            flush_yield     <= 1'b0;
            dropping        <= 1'b0;
            walk_hot        <= walk_at(W_TAIL_FETCHED);
          end else if (log_empty) begin
            walk_dirty_clear <= tail_dirty;
            resyncing        <= 1'b0;
          end
        end

      // opens waiting for the walk, an early timeout, the state of the
      // allocation point and the count of free queues after it, in one turn.
      // The states are read while the descriptor write of an open waits for
      // the channel.
      walk_hot[W_RING]:
        if (open_count != '0 && !walk_held) begin
          open_take        = 1'b1;
          walk_info_write  <= 1'b1;
          walk_info_queue  <= open_queue;
          walk_info_data   <= '{1'b0, Q_PENDING, open_reserved[open_head]};
          descriptor        = '{'0, '0, {10'd0, open_reserved[open_head]}, open_bucket[open_head]};
          walk_held        <= 1'b1;
          walk_request     <= write_pair(descriptor_pair(open_queue), descriptor);
          walk_cache_write <= 1'b1;
          walk_cache_index <= open_queue[3:0];
          walk_cache_data  <= '{1'b1, open_queue, descriptor, 1'b0, '0, 1'b0};
          open_queue       <= queue_next(open_queue);
          created          <= created + 16'd1;
          queue_opened     <= 1'b1;
          fresh_open       <= 1'b1;
          fresh_open_queue <= open_queue;
        end else if (early_held) begin
          walk_job          <= J_EARLY;
          walk_info_address <= alloc;
          walk_return       <= walk_at(W_EXPIRE);
          walk_hot          <= walk_at(W_INFO);
        end else if (!alloc_known || (free_ahead != 2'd3 && !scan_blocked)) begin
          // an open in this clock makes the queue read the allocation point
          walk_job          <= J_REFRESH;
          refresh_scan      <= alloc_known && !(pending_open_valid && free_ahead == '0);
          walk_info_address <= alloc_known ? scan_queue : alloc;
          walk_return       <= walk_at(W_EXPIRE);
          walk_hot          <= walk_at(W_INFO);
        end else if (open_count == '0 && !walk_held) begin
          walk_hot <= walk_at(W_IDLE);
        end

      // request, response and resolve steps
      // a flush step has written nothing while it waits for the state, so it
      // gives the lock back when another machine asks and is taken again
      // later
      walk_hot[W_INFO]:
        if (walk_job == J_FLUSH && (wanted[ENQUEUE] || wanted[RELEASE]))
          walk_hot <= walk_at(W_IDLE);
        else if (walk_wait == '0)
          walk_hot <= walk_return;
        else
          walk_wait <= walk_wait - 2'd1;
      walk_hot[W_ISSUE]:
        if (!walk_held) begin
          walk_hot <= walk_return;
        end
      walk_hot[W_READ]:
        if (!walk_held && walk_got)
          walk_hot <= walk_return;
      walk_hot[W_RESOLVE]:
        if (!walk_resolve && !walk_asked)
          walk_hot <= walk_return;

      // one queue looked at: allocation point, early timeout, timeout,
      // flush step or the search for the oldest pending queue
      // the ring jobs leave the descriptor write of an open to finish
      // behind them
      walk_hot[W_EXPIRE]: if (!walk_held || walk_job == J_REFRESH || walk_job == J_EARLY) begin
        expire = info_pending && walk_job != J_REFRESH;
        if (expire) begin
          walk_info_write   <= 1'b1;
          walk_info_queue   <= walk_info_address;
          walk_info_data    <= info_with(info_read, Q_WAITING);
          walk_rewind       <= 1'b1;
          walk_rewind_queue <= walk_info_address;
          if (walk_job == J_EARLY || walk_job == J_SEARCH) begin
            walk_early    <= 1'b1;
            walk_overflow <= 1'b1;
          end else
            walk_timeout <= 1'b1;
        end
        walk_hot <= walk_at(W_IDLE);
        case (walk_job)
          J_EARLY: begin
            early_held  <= 1'b0;
            alloc_state <= queue_state_t'(expire ? Q_WAITING : info_read.state);
            walk_hot    <= walk_at(W_RING);
          end
          J_REFRESH: begin
            if (!refresh_scan || (pending_open_valid && free_ahead == '0)) begin
              alloc_state <= info_read.state;
              alloc_known <= 1'b1;
            end else if (info_free)
              scan_free = 1'b1;
            else
              scan_other = 1'b1;
            walk_hot <= walk_at(W_RING);
          end
          J_TIMEOUT: begin
            timeout_pointer <= queue_next(timeout_pointer);
            checked         <= checked + 16'd1;
          end
          J_FLUSH:
            if (!flush_restarted) begin
              flush_pointer <= flush_pointer + 16'd1;
              if (flush_pointer == 16'(QUEUES - 1))
                flushing <= 1'b0;
            end
          default: begin
            if (expire)
              walk_hot <= walk_at(W_DROP);
            else begin
              search_pointer <= queue_next(search_pointer);
              search_left    <= search_left - 16'd1;
              walk_hot       <= walk_at(W_SEARCH);
            end
          end
        endcase
      end

      walk_hot[W_TIMEOUT]:
        if (mark_reached) begin
          mark_pop   <= 1'b1;
          walk_hot <= walk_at(W_IDLE);
        end else begin
          walk_wait   <= 2'd1;
          walk_return <= walk_at(W_EXPIRE);
          walk_hot    <= walk_at(W_INFO);
        end

      // full log: time out the oldest pending queue early, then drop the
      // oldest records until the frame fits. Every pending queue is at or
      // after the timeout pointer.
      walk_hot[W_SEARCH]:
        if (search_left == '0)
          walk_hot <= walk_at(W_DROP);
        else begin
          walk_job          <= J_SEARCH;
          walk_info_address <= search_pointer;
          walk_return       <= walk_at(W_EXPIRE);
          walk_hot          <= walk_at(W_INFO);
        end
      walk_hot[W_DROP]:
        if (log_fits || log_empty) begin
          room_done  <= 1'b1;
          walk_hot <= walk_at(W_IDLE);
        end else if (report_room && !reader_busy) begin
          dropping   <= 1'b1;
          walk_hot <= walk_at(W_TAIL);
        end

      // record at the log tail: skipped when dead, dropped when the log is full
      walk_hot[W_TAIL]: begin
        walk_held   <= 1'b1;
        walk_request <= read_pair(log_pair(log_tail), 2'(WALK));
        walk_got    <= 1'b0;
        walk_return <= walk_at(W_TAIL_INFO);
        walk_hot    <= walk_at(W_READ);
      end
      walk_hot[W_TAIL_FETCHED]: begin
        walk_data       <= tail_fetch_data;
        walk_bad        <= tail_fetch_bad;
        tail_fetch_used <= 1'b1;
        walk_hot        <= walk_at(W_TAIL_INFO);
      end
      walk_hot[W_TAIL_INFO]: begin
        // a header with bad parity, or one read while looking for the next
        // record after such a header, is skipped one unit at a time until a
        // record is found that is the head of its queue
        if (walk_bad || header.queue_number >= 16'(QUEUES))
          resyncing <= 1'b1;
        if (walk_bad || header.queue_number >= 16'(QUEUES) || resyncing)
          header.length = '0;
        walk_header       <= header;
        walk_info_address <= (walk_bad || header.queue_number >= 16'(QUEUES)) ? 16'd0 : header.queue_number;
        walk_return       <= walk_at(walk_state_t'((walk_bad || header.queue_number >= 16'(QUEUES))
                                                 ? W_ADVANCE : W_TAIL_LOOK));
        walk_hot          <= walk_at(W_INFO);
      end
      walk_hot[W_TAIL_LOOK]: begin
        walk_info  <= info_read;
        walk_index <= info_read.tag;
        if (info_free || (!info_active && !info_read.nonempty))
          walk_hot <= walk_at(W_ADVANCE);
        else if (info_active) begin
          walk_return <= walk_at(W_TAIL_CHECK);
          walk_hot    <= walk_at(W_SETTLE);
        end else begin
          walk_held    <= 1'b1;
          walk_request <= read_pair(descriptor_pair(walk_header.queue_number), 2'(WALK));
          walk_got     <= 1'b0;
          walk_return  <= walk_at(W_TAIL_CHECK);
          walk_hot     <= walk_at(W_READ);
        end
      end
      // of an active queue only the session is used
      walk_hot[W_TAIL_CHECK]: begin
        descriptor = walk_data;
        walk_descriptor <= descriptor;
        if (walk_info.state == Q_ACTIVE) begin
          walk_descriptor.session <= entry.session;
          walk_at_head            <= entry.valid && entry.nonempty && key_header && key_at_tail;
        end else
          walk_at_head <= !walk_bad && descriptor.head == tail_unit;
        walk_hot <= walk_at(W_TAIL_DECIDE);
      end
      walk_hot[W_TAIL_DECIDE]: begin
        walk_info_queue <= walk_header.queue_number;
        walk_info_data  <= '{1'b0, walk_info.state, walk_info.tag};
        if (walk_info.state != Q_ACTIVE && walk_bad) begin
          // a descriptor with bad parity drops the queue's records
          walk_info_write <= 1'b1;
          walk_drop       <= 1'b1;
          walk_overflow   <= 1'b1;
          walk_hot        <= walk_at(W_ADVANCE);
        end else if (!walk_at_head && resyncing) begin
          // the head moved past the tail: go on one unit at a time
          walk_header.length <= '0;
          walk_return        <= walk_at(W_ADVANCE);
          walk_hot           <= walk_at(W_INFO);
        end else if (!walk_at_head)
          walk_hot <= walk_at(W_ADVANCE);
        else if (!dropping) begin
          resyncing        <= 1'b0;
          walk_dirty_clear <= 1'b1;
          walk_hot         <= walk_at(W_IDLE);
        end else begin
          resyncing            <= 1'b0;
          walk_resolve         <= 1'b1;
          walk_asked           <= 1'b1;
          walk_resolve_session <= walk_descriptor.session;
          walk_return          <= walk_at(W_TAIL_RESOLVED);
          walk_hot             <= walk_at(W_RESOLVE);
        end
      end
      walk_hot[W_TAIL_RESOLVED]:
        if (!walk_found && !resolve_reserved) begin
          walk_resolve         <= 1'b1;
          walk_asked           <= 1'b1;
          walk_resolve_session <= {10'd0, (walk_info.state == Q_ACTIVE) ? entry.reserved : walk_info.tag};
          walk_hot             <= walk_at(W_RESOLVE);
        end else begin
          for (int a = 0; a < ANALYZERS; a++)
            if (walk_found && walk_live && walk_analyzer == 3'(a))
              walk_record_drop[a] <= 1'b1;
          walk_drop        <= 1'b1;
          walk_overflow    <= 1'b1;
          walk_cache_write <= 1'b1;
          walk_cache_index <= walk_header.queue_number[3:0];
          walk_cache_data  <= '0;
          if (walk_info.state == Q_ACTIVE) begin
            if (key_single)
              updated.nonempty = 1'b0;
            else
              updated.head = walk_header.next[18:1];
            updated.head_linked = 1'b0;
            send    = drain_due(updated);
            updated = drain_check(updated);
            walk_active_write <= 1'b1;
            walk_active_data  <= updated;
            walk_report       <= send;
            walk_report_data  <= drain_report(updated);
            walk_hot          <= walk_at(W_ADVANCE);
          end else if (walk_single) begin
            walk_info_write <= 1'b1;
            walk_hot        <= walk_at(W_ADVANCE);
          end else begin
            descriptor.head = walk_header.next[18:1];
            walk_held    <= 1'b1;
            walk_request <= write_pair(descriptor_pair(walk_header.queue_number), descriptor);
            walk_return  <= walk_at(W_ADVANCE);
            walk_hot     <= walk_at(W_ISSUE);
          end
        end
      walk_hot[W_ADVANCE]: begin
        // the fit is registered, so it is looked at one clock later
        walk_return <= walk_at(W_DROP);
        if (dropping)
          walk_hot <= walk_at(W_SETTLE);
        else begin
          walk_hot <= walk_at(W_IDLE);
        end
      end
      walk_hot[W_SETTLE]:
        if (walk_wait == '0)
          walk_hot <= walk_return;
        else
          walk_wait <= walk_wait - 2'd1;

      default: walk_hot <= walk_at(W_IDLE);
    endcase

    // a flush that starts during a flush step starts from queue 0. It is
    // applied after the step's own pointer update, and that step then leaves
    // the pointer alone.
    if (pending_flush) begin
      flushing        <= 1'b1;
      flush_restarted <= 1'b1;
      flush_pointer   <= '0;
    end

    // the clear after reset counts as well, so that no queue is opened
    // before the queue states are known
    pending_walking <= flushing || pending_flush || clearing;
    if (reset)
      pending_walking <= 1'b0;

    // opens waiting for the walk
    if (open_take)
      open_head <= open_head + 2'd1;
    if (pending_open_valid) begin
      open_bucket[open_tail]   <= pending_open_bucket;
      open_number[open_tail]   <= alloc;
      open_reserved[open_tail] <= pending_open_reserved;
      open_tail                <= open_tail + 2'd1;
    end
    open_count <= open_count + 3'(pending_open_valid) - 3'(open_take);

    // free queues after the allocation point. The first queue not yet
    // counted follows the allocation point when the count is zero.
    free_ahead <= free_ahead - 2'(pending_open_valid && free_ahead != '0) + 2'(scan_free);
    if (scan_free || (pending_open_valid && free_ahead == '0))
      scan_queue <= queue_next(scan_queue);
    if (scan_other)
      scan_blocked <= 1'b1;

    // the published state follows every write to its queue
    if (info_write && info_write_queue == alloc && !pending_open_valid)
      alloc_state <= info_write_data.state;

    // wait count of W_INFO and W_SETTLE
    if (!walk_hot[W_INFO] && !walk_hot[W_TIMEOUT] && !walk_hot[W_SETTLE])
      walk_wait <= 2'd2;

    if (!owner[WALK]) begin
      walk_request     <= '0;
      walk_info_queue  <= '0;
      walk_info_data   <= '0;
      walk_active_data <= '0;
      walk_cache_data  <= '0;
      walk_report_data <= '0;
    end

    if (reset) begin
      walk_hot        <= walk_at(W_IDLE);
      walk_held       <= 1'b0;
      walk_got        <= 1'b0;
      walk_bad        <= 1'b0;
      walk_resolve    <= 1'b0;
      walk_asked      <= 1'b0;
      alloc           <= '0;
      alloc_state     <= Q_FREE;
      alloc_known     <= 1'b0;
      free_ahead      <= '0;
      scan_queue      <= 16'd1;
      scan_blocked    <= 1'b0;
      refresh_scan    <= 1'b0;
      opened          <= '0;
      open_count      <= '0;
      open_head       <= '0;
      open_tail       <= '0;
      open_queue      <= '0;
      early_held      <= 1'b0;
      timeout_pointer <= '0;
      created         <= '0;
      checked         <= '0;
      flushing        <= 1'b0;
      flush_yield     <= 1'b0;
      flush_restarted <= 1'b0;
      flush_pointer   <= '0;
      dropping        <= 1'b0;
      resyncing       <= 1'b0;
      walk_header     <= '0;
    end
  end

  // enqueue: a lane frame into the log, its link and descriptor, and its
  // logged report. The frame is written past the write point before the
  // lock is taken, and the record is committed or left there afterwards.
  typedef enum logic [4:0] {
    E_IDLE, E_WAIT, E_FIT, E_ROOM, E_STREAM, E_LOCK, E_INFO, E_LOOK, E_SETTLE, E_DESCRIPTOR, E_CHECK,
    E_READ, E_TAIL, E_LINK, E_ISSUE, E_FINISH, E_EARLY
  } enqueue_state_t;

  typedef enum logic [1:0] {W_STREAM_IDLE, W_HEADER, W_DATA} stream_state_t;

  // one-hot, so that every branch and load enable decodes one bit.
  // enqueue_state is the encoding, for the testbench.
  localparam int ENQUEUE_STATES = int'(E_EARLY) + 1;

  function automatic logic [ENQUEUE_STATES-1:0] enqueue_at(input enqueue_state_t value);
    return ENQUEUE_STATES'(1) << value;
  endfunction

  logic [ENQUEUE_STATES-1:0] enqueue_hot;
  logic [ENQUEUE_STATES-1:0] enqueue_return;
  /* verilator lint_off UNUSEDSIGNAL */
  enqueue_state_t            enqueue_state;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    enqueue_state = E_IDLE;
    for (int i = 0; i < ENQUEUE_STATES; i++)
      if (enqueue_hot[i])
        enqueue_state = enqueue_state_t'(i);
  end
  logic [1:0]        enqueue_wait;
  logic              enqueue_got;
  logic              enqueue_bad;
  logic [69:0]       enqueue_data;
  logic [18:0]       enqueue_pair;
  logic              enqueue_live;
  logic              enqueue_cached;
  logic              enqueue_set;
  logic              enqueue_set_held;
  logic              enqueue_early;
  logic              enqueue_restart;
  logic              enqueue_tail_match;
  queue_info_t       enqueue_info;
  queue_descriptor_t enqueue_descriptor;
  record_header_t    enqueue_header;
  logic              enqueue_locked;
  logic              ring_held;
  logic              cache_task_hit;
  logic              cache_header_hit;
  stream_state_t     stream_state;
  logic [18:0]       stream_pair;
  record_header_t    stream_header;
  logic              stream_start;

  // an open or early timeout is applied before any frame or binding that
  // may name its queue, also when the grant was asked for before it
  assign ring_held      = open_count != '0 || early_held;
  assign ring_urgent    = ring_held || !alloc_known || (free_ahead != 2'd3 && !scan_blocked);
  assign want[ENQUEUE]  = enqueue_hot[E_LOCK] && report_room && !ring_held;
  assign enqueue_locked = !(enqueue_hot[E_IDLE] || enqueue_hot[E_WAIT] || enqueue_hot[E_FIT] || enqueue_hot[E_ROOM]
                            || enqueue_hot[E_STREAM] || enqueue_hot[E_LOCK]);
  assign enqueue_done   = owner[ENQUEUE] && !grant[ENQUEUE] && !enqueue_locked;
  assign log_append     = enqueue_hot[E_FINISH];

  // the tail header read names the enqueue's queue, registered a clock
  // after the response
  /* verilator lint_off UNUSEDSIGNAL */
  record_header_t enqueue_tail;
  /* verilator lint_on UNUSEDSIGNAL */

  assign enqueue_tail = enqueue_data;

  always_ff @(posedge clk)
    enqueue_tail_match <= enqueue_tail.queue_number == enqueue_queue;

  // compares with the enqueue's queue, a clock after the cache read. The
  // cache address follows the grant by a clock, so they are ready a clock
  // before E_LOOK.
  always_ff @(posedge clk) begin
    cache_task_hit   <= cached.valid && cached.queue_number == enqueue_queue;
    cache_header_hit <= cached.header_valid && cached.queue_number == enqueue_queue;
  end

  // lane intake
  // two words are held between the crossbar and the record stream, and the
  // ready toward the lanes comes from the registered fill alone. This keeps
  // the SRAM ready and the stream state out of the lanes' read enables,
  // which are placed far from the SRAM client port.
  (* ram_style = "logic" *)
  stream64_t   intake_data   [2];
  (* ram_style = "logic" *)
  logic [15:0] intake_number [2];
  logic        intake_head;
  logic        intake_tail;
  logic [1:0]  intake_count;
  logic        intake_room;
  logic        intake_valid;
  logic        intake_push;
  logic        intake_pop;
  // the byte count follows from the length
  /* verilator lint_off UNUSEDSIGNAL */
  stream64_t   intake_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] intake_queue_number;

  assign pending_ready       = intake_room;
  assign intake_push         = pending_valid && pending_ready;
  assign intake_pop          = stream_state == W_DATA && intake_valid && stream_ready;
  assign intake_word         = intake_data[intake_head];
  assign intake_queue_number = intake_number[intake_head];

  always_ff @(posedge clk) begin
    logic [1:0] count;
    count = intake_count + 2'(intake_push) - 2'(intake_pop);
    if (intake_push) begin
      intake_data[intake_tail]   <= pending_data;
      intake_number[intake_tail] <= pending_queue_number;
    end
    intake_count <= count;
    intake_valid <= count != 2'd0;
    intake_room  <= count != 2'd2;
    if (intake_push)
      intake_tail <= !intake_tail;
    if (intake_pop)
      intake_head <= !intake_head;
    if (reset) begin
      intake_head  <= 1'b0;
      intake_tail  <= 1'b0;
      intake_count <= '0;
      intake_valid <= 1'b0;
      intake_room  <= 1'b0;
    end
  end

  // new queues
  // the last queue opened at each value of the low six bits, until its
  // first record is logged. Its frames have the descriptor read ahead but
  // not the tail header, since the queue holds no record. A wrong mark costs
  // a read under the lock or a lost read, never a wrong link.
  logic        fresh_clear;
  logic        enqueue_fresh;
  logic [10:0] fresh_table [64];
  logic [10:0] front_fresh_entry;

  always_ff @(posedge clk) begin
    if (clearing)
      fresh_table[clear_pointer[5:0]] <= '0;
    else if (fresh_open)
      fresh_table[fresh_open_queue[5:0]] <= {1'b1, fresh_open_queue[15:6]};
    else if (fresh_clear)
      fresh_table[enqueue_queue[5:0]] <= '0;
    front_fresh_entry <= fresh_table[intake_queue_number[5:0]];
    enqueue_fresh     <= fresh_table[enqueue_queue[5:0]] == {1'b1, enqueue_queue[15:6]};
  end

  // early reads
  // the descriptor and the tail header of a frame's queue are read while
  // earlier frames are logged, two frames ahead at most. The lock is not
  // held, so a write to either pair after the read has been offered makes
  // the copy useless, and the enqueue then reads under the lock as before.
  // A queue whose cache entry is present, or marked active, is not read.
  typedef enum logic [1:0] {F_NONE, F_WANTED, F_ISSUED, F_GOT} fetch_state_t;

  logic              front_seen;
  logic              front_look;
  logic [15:0]       front_queue;
  /* verilator lint_off UNUSEDSIGNAL */
  cache_t            front_cached;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              front_has_set;
  logic              front_head_set;
  logic [1:0]        set_busy;
  fetch_state_t      set_desc [2];
  fetch_state_t      set_tail [2];
  logic [1:0]        set_desc_stale;
  logic [1:0]        set_tail_stale;
  logic [1:0]        set_desc_bad;
  logic [1:0]        set_tail_bad;
  logic [1:0]        set_fresh;
  logic [19:0]       set_desc_pair [2];
  logic [19:0]       set_tail_pair [2];
  (* ram_style = "logic" *)
  logic [17:0]       set_tail_unit [2];
  (* ram_style = "logic" *)
  queue_descriptor_t set_descriptor [2];
  (* ram_style = "logic" *)
  logic [69:0]       set_tail_data [2];
  logic              front_take;
  logic              set_release;
  logic              set_release_index;
  logic [1:0]        set_free;

  assign front_take = front_offer && !machine_valid && !tail_fetch_wanted && sequence_ready;

  always_comb
    for (int k = 0; k < 2; k++)
      set_free[k] = !set_busy[k] && set_desc[k] != F_ISSUED && set_tail[k] != F_ISSUED;

  // a set being given back offers nothing more
  logic pick_valid;
  logic pick_set;
  logic pick_tail;

  always_comb begin
    pick_valid = 1'b0;
    pick_set   = 1'b0;
    pick_tail  = 1'b0;
    for (int k = 1; k >= 0; k--)
      if (set_busy[k] && !(set_release && set_release_index == 1'(k))
          && (set_desc[k] == F_WANTED || set_tail[k] == F_WANTED)) begin
        pick_valid = 1'b1;
        pick_set   = 1'(k);
        pick_tail  = set_desc[k] != F_WANTED;
      end
  end

  always_ff @(posedge clk)
    front_cached <= cache[intake_queue_number[3:0]];

  // a frame that reaches the intake before the walk has applied its queue's
  // open is not read ahead, because the walk writes the descriptor and the
  // cache entry before the enqueue can take the lock. An open still counts
  // for two clocks after the walk takes it, until the cache entry can be read.
  logic        front_opening;
  logic        fresh_open_late;
  logic [15:0] fresh_open_late_queue;

  always_ff @(posedge clk) begin
    fresh_open_late       <= fresh_open && !reset;
    fresh_open_late_queue <= fresh_open_queue;
  end

  always_comb begin
    front_opening = (fresh_open && fresh_open_queue == front_queue)
                    || (fresh_open_late && fresh_open_late_queue == front_queue);
    for (int i = 0; i < OPENS; i++)
      if (3'(2'(i) - open_head) < open_count && open_number[i] == front_queue)
        front_opening = 1'b1;
  end

  always_ff @(posedge clk) begin
    logic front_hit;
    logic chosen;
    logic response_set;
    /* verilator lint_off UNUSEDSIGNAL */
    queue_descriptor_t response_descriptor;
    /* verilator lint_on UNUSEDSIGNAL */

    port_write      <= port_issue_write;
    port_write_pair <= port_issue_pair;
    for (int k = 0; k < 2; k++) begin
      if (port_write && port_write_pair == set_desc_pair[k])
        set_desc_stale[k] <= 1'b1;
      if (port_write && port_write_pair == set_tail_pair[k])
        set_tail_stale[k] <= 1'b1;
    end

    // one look at each frame as it reaches the head of the intake
    if (intake_pop && intake_word.first) begin
      front_seen <= 1'b0;
      front_look <= 1'b0;
    end else if (intake_valid && intake_word.first && !front_seen && !front_look) begin
      front_look  <= 1'b1;
      front_queue <= intake_queue_number;
    end else if (front_look) begin
      front_hit = (front_cached.queue_number == front_queue && (front_cached.valid || front_cached.active))
                  || front_opening;
      chosen    = !set_free[0];
      set_fresh[chosen] <= front_fresh_entry == {1'b1, front_queue[15:6]};
      front_look     <= 1'b0;
      front_seen     <= 1'b1;
      front_has_set  <= !front_hit && set_free != '0;
      front_head_set <= chosen;
      if (!front_hit && set_free != '0) begin
        set_busy[chosen]       <= 1'b1;
        set_desc[chosen]       <= F_WANTED;
        set_tail[chosen]       <= F_NONE;
        set_desc_stale[chosen] <= 1'b0;
        set_tail_stale[chosen] <= 1'b0;
        set_desc_pair[chosen]  <= descriptor_pair(front_queue);
        set_tail_pair[chosen]  <= '1;
      end
    end

    // responses: tag 3 with the set and the kind in bits 3 and 2
    response_set        = sram_response.tag[3];
    response_descriptor = sram_response.rdata;
    if (sram_response_valid && sram_response.tag[5:4] == 2'd0 && sram_response.tag[1:0] == 2'd3) begin
      if (!sram_response.tag[2]) begin
        set_desc[response_set]       <= F_GOT;
        set_descriptor[response_set] <= sram_response.rdata;
        set_desc_bad[response_set]   <= response_bad;
        if (set_busy[response_set] && !response_bad && !set_fresh[response_set]) begin
          set_tail[response_set]      <= F_WANTED;
          set_tail_unit[response_set] <= response_descriptor.tail;
          set_tail_pair[response_set] <= unit_pair(response_descriptor.tail);
          set_tail_stale[response_set] <= 1'b0;
        end
      end else begin
        set_tail[response_set]      <= F_GOT;
        set_tail_data[response_set] <= sram_response.rdata;
        set_tail_bad[response_set]  <= response_bad;
      end
    end

    // one request offered at a time
    if (front_take)
      front_offer <= 1'b0;
    if ((!front_offer || front_take) && pick_valid) begin
      front_offer   <= 1'b1;
      front_request <= '{1'b0, pick_tail ? set_tail_pair[pick_set] : set_desc_pair[pick_set], '0,
                         {2'b00, pick_set, pick_tail, 2'b11}};
      if (pick_tail)
        set_tail[pick_set] <= F_ISSUED;
      else
        set_desc[pick_set] <= F_ISSUED;
    end

    // the enqueue gives a set back when its frame is done. Reads not yet
    // offered are dropped, and one on its way is awaited before reuse.
    if (set_release) begin
      set_busy[set_release_index] <= 1'b0;
      if (set_desc[set_release_index] == F_WANTED)
        set_desc[set_release_index] <= F_NONE;
      if (set_tail[set_release_index] == F_WANTED)
        set_tail[set_release_index] <= F_NONE;
    end

    if (reset) begin
      front_seen  <= 1'b0;
      front_look  <= 1'b0;
      front_offer <= 1'b0;
      port_write  <= 1'b0;
      set_busy    <= '0;
      set_desc[0] <= F_NONE;
      set_desc[1] <= F_NONE;
      set_tail[0] <= F_NONE;
      set_tail[1] <= F_NONE;
    end
  end

  // a clock late: the operands are set at E_LOOK, and a read under the lock
  // that replaces an early one holds the step until it has been taken
  logic descriptor_here;

  always_ff @(posedge clk)
    descriptor_here <= enqueue_info.state == Q_ACTIVE || enqueue_cached
                       || (enqueue_early ? set_desc[enqueue_set] == F_GOT : enqueue_got);

  // record stream into the log
  always_comb begin
    stream_request       = '0;
    stream_request.write = 1'b1;
    stream_request.pair  = log_pair(stream_pair);
    if (stream_state == W_HEADER)
      stream_request.wdata = stream_header;
    else
      stream_request.wdata = {3'd0, intake_word.data[63:32], 3'd0, intake_word.data[31:0]};
    stream_valid = stream_state == W_HEADER || (stream_state == W_DATA && intake_valid);
  end

  always_ff @(posedge clk) begin
    if (reset)
      stream_state <= W_STREAM_IDLE;
    else begin
      case (stream_state)
        W_STREAM_IDLE:
          if (stream_start) begin
            stream_state <= W_HEADER;
            stream_pair  <= enqueue_pair;
          end
        W_HEADER:
          if (stream_ready) begin
            stream_state <= W_DATA;
            stream_pair  <= pair_next(stream_pair);
          end
        default:
          if (intake_pop) begin
            stream_pair <= pair_next(stream_pair);
            if (intake_word.last)
              stream_state <= W_STREAM_IDLE;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    logic              live;
    active_t           updated;
    queue_descriptor_t descriptor;
    record_header_t    header;

    live       = 1'b0;
    updated    = entry;
    descriptor = enqueue_descriptor;
    header     = enqueue_header;

    enqueue_info_write   <= 1'b0;
    enqueue_active_write <= 1'b0;
    enqueue_cache_write  <= 1'b0;
    enqueue_report       <= 1'b0;
    enqueue_drop         <= 1'b0;
    enqueue_counted      <= 1'b0;
    stream_start         <= 1'b0;
    set_release          <= 1'b0;
    fresh_clear          <= 1'b0;

    if (enqueue_held && sequence_ready && owner[ENQUEUE])
      enqueue_held <= 1'b0;
    if (response_to[ENQUEUE]) begin
      enqueue_got  <= 1'b1;
      enqueue_data <= sram_response.rdata;
      enqueue_bad  <= response_bad;
    end
    if (room_done)
      room_wanted <= 1'b0;

    unique case (1'b1)
      enqueue_hot[E_IDLE]: begin
        if (enqueue_set_held) begin
          set_release       <= 1'b1;
          set_release_index <= enqueue_set;
          enqueue_set_held  <= 1'b0;
        end
        if (intake_valid && intake_word.first && front_seen && !clearing) begin
          enqueue_set_held    <= front_has_set;
          enqueue_set         <= front_head_set;
          enqueue_queue       <= intake_queue_number;
          stream_header       <= '{intake_word.length, '0, 1'b0, intake_queue_number, intake_word.source,
                                   now_us, '0};
          append_need         <= record_pairs(intake_word.length);
          enqueue_cache_index <= intake_queue_number[3:0];
          enqueue_hot         <= enqueue_at(E_WAIT);
        end
      end
      enqueue_hot[E_WAIT]:
        enqueue_hot <= enqueue_at(E_FIT);
      enqueue_hot[E_FIT]:
        if (!log_fits) begin
          // the walk makes room, and the fit is checked again afterwards
          room_wanted   <= 1'b1;
          enqueue_hot <= enqueue_at(E_ROOM);
        end else if (reader_busy && !log_spare) begin
          enqueue_hot <= enqueue_at(E_WAIT);
        end else begin
          enqueue_pair  <= log_write;
          stream_start  <= 1'b1;
          enqueue_hot <= enqueue_at(E_STREAM);
        end
      enqueue_hot[E_ROOM]:
        if (!room_wanted)
          enqueue_hot <= enqueue_at(E_WAIT);
      enqueue_hot[E_STREAM]:
        if (!stream_start && stream_state == W_STREAM_IDLE)
          enqueue_hot <= enqueue_at(E_LOCK);
      enqueue_hot[E_LOCK]:
        if (grant[ENQUEUE] && report_room && !ring_held) begin
          enqueue_info_address <= enqueue_queue;
          enqueue_return       <= enqueue_at(E_LOOK);
          enqueue_hot          <= enqueue_at(E_INFO);
        end

      enqueue_hot[E_INFO]:
        if (enqueue_wait == '0)
          enqueue_hot <= enqueue_return;
        else
          enqueue_wait <= enqueue_wait - 2'd1;
      enqueue_hot[E_ISSUE]:
        if (!enqueue_held)
          enqueue_hot <= enqueue_at(E_IDLE);
      enqueue_hot[E_READ]:
        if (!enqueue_held && enqueue_got)
          enqueue_hot <= enqueue_return;

      // a frame for a queue that is free is reported and left behind the
      // write point
      enqueue_hot[E_LOOK]: begin
        enqueue_info  <= info_read;
        enqueue_index <= info_read.tag;
        if (info_free) begin
          enqueue_report      <= 1'b1;
          enqueue_report_data <= '{1'b0, stream_header.source, enqueue_queue, '0, '0};
          enqueue_hot         <= enqueue_at(E_IDLE);
        end else begin
          enqueue_cached     <= cache_task_hit;
          enqueue_early      <= 1'b0;
          if (!info_active && !cache_task_hit) begin
            if (enqueue_set_held && set_desc[enqueue_set] != F_NONE && !set_desc_stale[enqueue_set])
              enqueue_early <= 1'b1;
            else begin
              enqueue_held    <= 1'b1;
              enqueue_request <= read_pair(descriptor_pair(enqueue_queue), 2'(ENQUEUE));
              enqueue_got     <= 1'b0;
            end
          end
          enqueue_hot <= enqueue_at(E_SETTLE);
        end
      end
      enqueue_hot[E_SETTLE]:
        if (enqueue_wait == '0)
          enqueue_hot <= enqueue_at(E_DESCRIPTOR);
        else
          enqueue_wait <= enqueue_wait - 2'd1;
      enqueue_hot[E_DESCRIPTOR]:
        if (enqueue_early && set_desc_stale[enqueue_set]) begin
          // a write met the early read: read under the lock
          enqueue_early   <= 1'b0;
          enqueue_held    <= 1'b1;
          enqueue_request <= read_pair(descriptor_pair(enqueue_queue), 2'(ENQUEUE));
          enqueue_got     <= 1'b0;
        end else if (!enqueue_held && descriptor_here) begin
          // of an active queue only the tail is used
          enqueue_restart <= 1'b0;
          descriptor = enqueue_cached ? cached.descriptor : enqueue_early ? set_descriptor[enqueue_set] : enqueue_data;
          if (enqueue_info.state == Q_ACTIVE) begin
            live            = entry.nonempty;
            descriptor.tail = entry.tail;
          end else begin
            live       = enqueue_info.nonempty;
            // a descriptor with bad parity drops the queue's records
            if (!enqueue_cached && (enqueue_early ? set_desc_bad[enqueue_set] : enqueue_bad)) begin
              enqueue_restart <= live;
              live = 1'b0;
            end
          end
          enqueue_live       <= live;
          enqueue_descriptor <= descriptor;
          enqueue_cached     <= cache_header_hit && cached.descriptor.tail == descriptor.tail;
          enqueue_hot        <= enqueue_at(E_CHECK);
        end
      enqueue_hot[E_CHECK]: begin
        enqueue_header  <= cached_header(cached);
        enqueue_request <= read_pair(unit_pair(enqueue_descriptor.tail), 2'(ENQUEUE));
        enqueue_return  <= enqueue_at(E_TAIL);
        if (enqueue_live && enqueue_cached)
          enqueue_hot <= enqueue_at(E_LINK);
        else if (enqueue_live && enqueue_set_held && set_tail[enqueue_set] != F_NONE && !set_tail_stale[enqueue_set]
                 && set_tail_unit[enqueue_set] == enqueue_descriptor.tail)
          enqueue_hot <= enqueue_at(E_EARLY);
        else if (enqueue_live) begin
          enqueue_held  <= 1'b1;
          enqueue_got   <= 1'b0;
          enqueue_hot <= enqueue_at(E_READ);
        end else
          enqueue_hot <= enqueue_at(E_FINISH);
      end
      enqueue_hot[E_TAIL]: begin
        enqueue_header <= enqueue_data;
        if (enqueue_bad || !enqueue_tail_match) begin
          // a tail header with bad parity, or one of another queue, cannot be
          // linked: the queue starts again at the new record and its older
          // records are dropped
          enqueue_live    <= 1'b0;
          enqueue_restart <= 1'b1;
          enqueue_hot     <= enqueue_at(E_FINISH);
        end else
          enqueue_hot <= enqueue_at(E_LINK);
      end
      // the tail header read ahead of the lock
      enqueue_hot[E_EARLY]:
        if (set_tail_stale[enqueue_set]) begin
          enqueue_held  <= 1'b1;
          enqueue_got   <= 1'b0;
          enqueue_hot <= enqueue_at(E_READ);
        end else if (set_tail[enqueue_set] == F_GOT) begin
          enqueue_data  <= set_tail_data[enqueue_set];
          enqueue_bad   <= set_tail_bad[enqueue_set];
          enqueue_got   <= 1'b1;
          enqueue_hot <= enqueue_at(E_READ);
        end
      enqueue_hot[E_LINK]: begin
        header          = enqueue_header;
        header.next     = enqueue_pair;
        header.has_next = 1'b1;
        enqueue_held    <= 1'b1;
        enqueue_request <= write_pair(unit_pair(enqueue_descriptor.tail), header);
        enqueue_got     <= 1'b1;
        enqueue_return  <= enqueue_at(E_FINISH);
        enqueue_hot     <= enqueue_at(E_READ);
      end
      enqueue_hot[E_FINISH]: begin
        if (enqueue_info.state == Q_ACTIVE) begin
          if (!entry.nonempty || enqueue_restart)
            updated.head = enqueue_pair[18:1];
          if (!entry.nonempty || enqueue_restart)
            updated.head_linked = 1'b0;
          else if (key_single) begin
            updated.head_linked = 1'b1;
            updated.head_next   = enqueue_pair;
          end
          updated.tail     = enqueue_pair[18:1];
          updated.nonempty = 1'b1;
          if (entry.drain_sent)
            updated.logged_since = 1'b1;
          enqueue_active_write <= 1'b1;
          enqueue_active_data  <= updated;
          enqueue_hot          <= enqueue_at(E_IDLE);
        end else begin
          descriptor.tail = enqueue_pair[18:1];
          if (!enqueue_live)
            descriptor.head = enqueue_pair[18:1];
          enqueue_held       <= 1'b1;
          enqueue_request    <= write_pair(descriptor_pair(enqueue_queue), descriptor);
          enqueue_info_write <= 1'b1;
          enqueue_info_queue <= enqueue_queue;
          enqueue_info_data  <= '{1'b1, enqueue_info.state, enqueue_info.tag};
          enqueue_hot        <= enqueue_at(E_ISSUE);
        end
        enqueue_drop        <= enqueue_restart;
        fresh_clear         <= enqueue_fresh;
        enqueue_cache_write <= 1'b1;
        enqueue_cache_data  <= '{enqueue_info.state != Q_ACTIVE, enqueue_queue,
                                 '{descriptor.head, enqueue_pair[18:1], descriptor.session, descriptor.bucket},
                                 1'b1, '{stream_header.length, stream_header.source, stream_header.arrival},
                                 enqueue_info.state == Q_ACTIVE};
        enqueue_report      <= 1'b1;
        enqueue_report_data <= '{1'b0, stream_header.source, enqueue_queue, '0, '0};
        enqueue_counted     <= 1'b1;
        log_write           <= pair_add(enqueue_pair, append_need);
      end

      default: enqueue_hot <= enqueue_at(E_IDLE);
    endcase

    if (!enqueue_hot[E_INFO] && !enqueue_hot[E_SETTLE])
      enqueue_wait <= 2'd2;

    if (!owner[ENQUEUE]) begin
      enqueue_request     <= '0;
      enqueue_info_queue  <= '0;
      enqueue_info_data   <= '0;
      enqueue_active_data <= '0;
      enqueue_cache_data  <= '0;
      enqueue_report_data <= '0;
    end

    if (reset) begin
      enqueue_hot     <= enqueue_at(E_IDLE);
      enqueue_held    <= 1'b0;
      enqueue_got     <= 1'b0;
      enqueue_bad     <= 1'b0;
      enqueue_restart <= 1'b0;
      enqueue_set_held <= 1'b0;
      room_wanted     <= 1'b0;
      log_write       <= '0;
      append_need     <= '0;
    end
  end

  // release: activation, staging and copy of head records, drain ends,
  // drain answers and bindings
  typedef enum logic [4:0] {
    R_IDLE, R_INFO, R_SETTLE, R_ISSUE, R_READ, R_RESOLVE,
    R_START, R_ANSWER_LOOK, R_ANSWER_APPLY, R_BIND_LOOK, R_BIND_ACTIVE, R_BIND_WRITE,
    R_ACTIVATE_LOOK, R_ACTIVATE_APPLY,
    R_STAGE, R_STAGE_LOOK, R_STAGE_PICK, R_STAGE_WAIT, R_STAGE_CHECK, R_STAGE_RESOLVED, R_DAMAGED,
    R_STAGE_DATA, R_STAGE_POP
  } release_state_t;

  // one-hot, so that every branch and load enable decodes one bit.
  // release_state is the encoding, for the testbench.
  localparam int RELEASE_STATES = int'(R_STAGE_POP) + 1;

  function automatic logic [RELEASE_STATES-1:0] release_at(input release_state_t value);
    return RELEASE_STATES'(1) << value;
  endfunction

  logic [RELEASE_STATES-1:0] release_hot;
  logic [RELEASE_STATES-1:0] release_return;
  /* verilator lint_off UNUSEDSIGNAL */
  release_state_t release_state;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    release_state = R_IDLE;
    for (int i = 0; i < RELEASE_STATES; i++)
      if (release_hot[i])
        release_state = release_state_t'(i);
  end

  logic [1:0]        release_wait;
  logic              release_got;
  logic              release_bad;
  logic [69:0]       release_data_read;
  logic              release_asked;
  logic              release_found;
  logic              release_live;
  logic [2:0]        release_analyzer_found;
  logic              release_flag;
  logic              release_damaged;
  logic              release_match;
  logic              release_turn;
  logic              release_reserved;
  logic              release_room;
  logic              release_freed;
  logic              release_usable;
  logic [15:0]       release_session;
  queue_info_t       release_info;
  logic              stage_prefetch;
  record_header_t    kept_header;
  logic              kept_match;
  logic              kept_bad;
  logic              stage_cache;
  logic              stage_cached;
  record_header_t    stage_header;
  logic [6:0]        resolve_hold;
  logic              hold_clear;
  logic              stage_possible;
  logic              activate_possible;

  // session map answers ahead of the lock
  // the session of the sweep's choice is read from the session map before
  // the release asks for the lock, and while a record is staged the best
  // entry of the round that leaves it out is read. The last answer that a
  // staging used is kept as well, for the next record of the same queue.
  // An answer serves a staging of its entry while the entry holds the
  // session it was read for, and for 1 us after it came.
  always_ff @(posedge clk)
    if (active_write)
      session_copy[active_write_index] <= active_write_data.session;

  // session of the queue whose drain end the engine finds done. The drain
  // end carries the entry's session when it was sent, and a binding that
  // the release takes after that is not in it. While the engine asks, no
  // binding is started, and once the one being applied has been written the
  // answer is the newest binding of the queue still in the bind FIFO, or else
  // the session of the queue's active entry. Drain ends are answered in the
  // order they were sent, so the entry asked about is the head of a FIFO of
  // the entries whose drain ends were sent. Every drain end is pushed with a
  // write of its entry, so the entry is the active write's.
  logic [5:0]  drain_entries [ACTIVE];
  logic [6:0]  drain_entry_head;
  logic [6:0]  drain_entry_tail;
  logic [5:0]  drain_entry;
  logic [7:0]  bind_live;
  logic        bind_job;
  logic [1:0]  bind_settle;
  logic [1:0]  hold_age;
  logic        ask_look;
  logic [7:0]  ask_match;
  logic [2:0]  ask_head;
  logic [15:0] ask_copy;

  assign bind_open = bind_any && !session_hold;

  always_ff @(posedge clk) begin
    if (report_push && report_push_data.drain)
      drain_entries[drain_entry_tail[5:0]] <= active_write_index;
    drain_entry <= drain_entries[drain_entry_head[5:0]];
    if (reset) begin
      drain_entry_head <= '0;
      drain_entry_tail <= '0;
    end else begin
      if (report_push && report_push_data.drain)
        drain_entry_tail <= drain_entry_tail + 7'd1;
      if (pending_drain_answer_valid)
        drain_entry_head <= drain_entry_head + 7'd1;
    end
  end

  // a binding is being applied from its pop until its entry or descriptor is
  // written and the session copy has followed
  always_ff @(posedge clk) begin
    if (pending_bind_valid && pending_bind_ready)
      bind_live[bind_tail] <= 1'b1;
    if (bind_pop)
      bind_live[bind_head] <= 1'b0;
    if (bind_pop)
      bind_job <= 1'b1;
    else if (bind_job && release_hot[R_IDLE]) begin
      bind_job    <= 1'b0;
      bind_settle <= 2'd3;
    end else if (bind_settle != '0)
      bind_settle <= bind_settle - 2'd1;
    if (reset) begin
      bind_live   <= '0;
      bind_job    <= 1'b0;
      bind_settle <= '0;
    end
  end

  // a job chosen before the hold may still start a binding in the hold's
  // first clock, so the answer waits two clocks and for that binding
  always_ff @(posedge clk) begin
    logic       found;
    logic [2:0] newest;
    pending_session_valid <= 1'b0;
    ask_look              <= 1'b0;
    if (pending_session_ask && !session_hold && !pending_session_valid) begin
      session_hold <= 1'b1;
      hold_age     <= '0;
    end
    if (session_hold && hold_age != 2'd3)
      hold_age <= hold_age + 2'd1;
    if (session_hold && hold_age >= 2'd2 && !bind_pop && !bind_job && bind_settle == '0 && !ask_look) begin
      ask_look <= 1'b1;
      for (int k = 0; k < 8; k++)
        ask_match[k] <= bind_live[k] && bind_fifo[k][31:16] == pending_drain_answer_queue;
      ask_head <= bind_head;
      ask_copy <= session_copy[drain_entry];
    end
    if (ask_look) begin
      found  = 1'b0;
      newest = ask_head;
      for (int r = 0; r < 8; r++)
        if (ask_match[3'(ask_head + 3'(r))]) begin
          found  = 1'b1;
          newest = 3'(ask_head + 3'(r));
        end
      pending_session       <= found ? bind_fifo[newest][15:0] : ask_copy;
      pending_session_valid <= 1'b1;
      session_hold          <= 1'b0;
    end
    if (reset) begin
      session_hold          <= 1'b0;
      pending_session_valid <= 1'b0;
      ask_look              <= 1'b0;
    end
  end

  assign ahead_load = !pending_resolve_valid && !ahead_sent && ahead_ask && !walk_asked && !release_asked && !clearing;

  always_ff @(posedge clk) begin
    logic [5:0] target;
    logic       ahead_match;
    logic       last_match;
    logic       ahead_fresh;
    logic       ahead_here;
    logic       last_here;
    target = merge_pending ? best_index : choice_index;
    ahead_target_valid   <= merge_pending ? parked && !read_valid && !measure_valid && !pair_valid && !quad_valid
                                            && best_found
                                          : choice_valid;
    ahead_target         <= target;
    ahead_target_session <= session_copy[target];

    ahead_match = ahead_answer.index == ahead_target && ahead_answer.session == ahead_target_session;
    last_match  = last_answer.valid && last_answer.index == ahead_target && last_answer.session == ahead_target_session
                  && 32'(last_age) < ANSWER_AGE;
    ahead_fresh = 32'(ahead_age) < ANSWER_AGE;
    ahead_here  = ahead_answer.valid && ahead_match && ahead_fresh;
    last_here   = last_match;
    ahead_ask      <= ahead_target_valid && hold_clear && !ahead_load && !ahead_sent && !ahead_here && !last_here;
    use_ahead      <= ahead_here;
    stage_answered <= !merge_pending && ahead_target_valid && (ahead_here || last_here);

    if (ahead_load) begin
      ahead_sent           <= 1'b1;
      ahead_answer.valid   <= 1'b0;
      ahead_answer.index   <= ahead_target;
      ahead_answer.session <= ahead_target_session;
    end
    if (pending_resolve_answer_valid && ahead_sent) begin
      ahead_sent            <= 1'b0;
      ahead_answer.valid    <= 1'b1;
      ahead_answer.found    <= pending_resolve_found;
      ahead_answer.analyzer <= pending_resolve_analyzer;
      ahead_answer.live     <= pending_resolve_live;
      ahead_age             <= '0;
    end else if (32'(ahead_age) < ANSWER_AGE)
      ahead_age <= ahead_age + 7'd1;
    if (reset) begin
      ahead_sent         <= 1'b0;
      ahead_answer.valid <= 1'b0;
      ahead_ask          <= 1'b0;
      stage_answered     <= 1'b0;
    end
  end

  // registered: only the release itself clears them, well before its next
  // grant
  always_ff @(posedge clk) begin
    stage_possible    <= choice_valid && load_ready && hold_clear && !start_any && !scan_restart && !reader_busy
                         && !head_fetching[choice_index] && stage_answered;
    activate_possible <= waiting_any && active_room && report_room;
  end

  // the job of a grant is chosen a clock ahead, to keep the choice off the
  // grant path. Work leaves the FIFOs only through the release, so the job
  // is still there at the grant. A round that ends meanwhile can withdraw
  // the choice, so a staging looks at the choice once more.
  logic job_start;
  logic job_answer;
  logic job_bind;
  logic job_stage;
  logic job_activate;

  always_ff @(posedge clk) begin
    logic stage;
    logic earlier;
    stage   = stage_possible && !scan_restart && (!release_turn || !activate_possible);
    earlier = (start_any || answer_any) && report_room;
    job_start    <= start_any && report_room;
    job_answer   <= !(start_any && report_room) && answer_any && report_room;
    job_bind     <= !earlier && bind_open;
    job_stage    <= !earlier && !bind_open && stage;
    job_activate <= !earlier && !bind_open && !stage && activate_possible;
  end

  assign want[RELEASE]     = release_hot[R_IDLE] && !clearing && !ring_held
                             && ((start_any && report_room)
                                 || (answer_any && report_room) || bind_open
                                 || stage_possible || activate_possible);
  assign release_done         = owner[RELEASE] && !grant[RELEASE] && release_hot[R_IDLE];
  assign release_advance      = release_hot[R_STAGE_POP] && key_at_tail;
  assign release_waiting_down = release_hot[R_ACTIVATE_APPLY];
  assign activate_step        = release_hot[R_ACTIVATE_LOOK] && active_room && waiting_any
                                && activate_pointer == release_queue;

  // the room of the resolved analyzer is looked at a clock late, and the
  // copy checks it again before the first word
  always_ff @(posedge clk) begin
    release_reserved <= release_session < 16'(RESERVED_SESSIONS);
    release_room     <= space_ok[release_analyzer_found];
    release_freed    <= !release_found && !release_reserved;
    release_usable   <= release_found && release_live;
  end

  always_ff @(posedge clk) begin
    logic              send;
    active_t           updated;
    queue_descriptor_t descriptor;
    record_header_t    header;

    send       = 1'b0;
    updated    = entry;
    descriptor = release_data_read;
    header     = release_data_read;

    release_info_write   <= 1'b0;
    release_active_write <= 1'b0;
    release_rescan       <= 1'b0;
    release_popped       <= 1'b0;
    fetch_push           <= 1'b0;
    release_cache_write  <= 1'b0;
    release_report       <= 1'b0;
    release_rewind       <= 1'b0;
    release_drop         <= 1'b0;
    release_record_drop  <= '0;
    release_dirty_write  <= 1'b0;
    queue_freed          <= 1'b0;
    load_valid           <= 1'b0;
    start_pop            <= 1'b0;
    bind_pop             <= 1'b0;
    answer_pop           <= 1'b0;
    choice_take          <= 1'b0;

    if (release_held && sequence_ready && owner[RELEASE])
      release_held <= 1'b0;
    if (response_to[RELEASE]) begin
      release_got       <= 1'b1;
      release_data_read <= sram_response.rdata;
      release_bad       <= response_bad;
    end
    if (resolve_machine_taken && release_resolve)
      release_resolve <= 1'b0;
    if (32'(stage_age) < ANSWER_AGE)
      stage_age <= stage_age + 7'd1;
    if (32'(last_age) < ANSWER_AGE)
      last_age <= last_age + 7'd1;
    if (pending_resolve_answer_valid && release_asked && !ahead_sent) begin
      stage_age              <= '0;
      release_asked          <= 1'b0;
      release_found          <= pending_resolve_found;
      release_analyzer_found <= pending_resolve_analyzer;
      release_live           <= pending_resolve_live;
    end
    if (resolve_hold != '0)
      resolve_hold <= resolve_hold - 7'd1;
    hold_clear <= resolve_hold <= 7'd1;

    unique case (1'b1)
      release_hot[R_IDLE]:
        if (grant[RELEASE] && !ring_held) begin
          if (job_start) begin
            {release_index, release_queue} <= start_fifo[start_head];
            start_pop     <= 1'b1;
            release_hot <= release_at(R_SETTLE);
            release_return <= release_at(R_START);
          end else if (job_answer) begin
            {release_queue, release_flag} <= answer_take;
            answer_pop           <= 1'b1;
            release_info_address <= answer_take[16:1];
            release_return       <= release_at(R_ANSWER_LOOK);
            release_hot          <= release_at(R_INFO);
          end else if (job_bind) begin
            {release_queue, release_session} <= bind_fifo[bind_head];
            bind_pop             <= 1'b1;
            release_info_address <= bind_fifo[bind_head][31:16];
            release_return       <= release_at(R_BIND_LOOK);
            release_hot          <= release_at(R_INFO);
          end else if (job_stage && choice_valid) begin
            release_turn   <= 1'b1;
            release_index  <= choice_index;
            choice_take    <= 1'b1;
            stage_answer   <= use_ahead ? ahead_answer : last_answer;
            stage_age      <= use_ahead ? ahead_age : last_age;
            release_return <= release_at(R_STAGE);
            release_hot    <= release_at(R_SETTLE);
          end else if (job_activate) begin
            release_turn         <= 1'b0;
            release_queue        <= activate_pointer;
            release_info_address <= activate_pointer;
            release_return       <= release_at(R_ACTIVATE_LOOK);
            release_hot          <= release_at(R_INFO);
          end
        end

      // request, response and resolve steps
      release_hot[R_INFO]:
        if (release_wait == '0)
          release_hot <= release_return;
        else
          release_wait <= release_wait - 2'd1;
      release_hot[R_SETTLE]:
        if (release_wait == '0)
          release_hot <= release_return;
        else
          release_wait <= release_wait - 2'd1;
      release_hot[R_ISSUE]:
        if (!release_held) begin
          release_hot <= release_at(R_IDLE);
        end
      release_hot[R_READ]:
        if (!release_held && release_got)
          release_hot <= release_return;
      release_hot[R_RESOLVE]:
        if (!release_resolve && !release_asked)
          release_hot <= release_return;

      // the copy of a record has begun
      release_hot[R_START]: begin
        if (entry.valid && key_task) begin
          updated.staging = entry.staging - 2'd1;
          send    = drain_due(updated);
          updated = drain_check(updated);
          release_active_write <= 1'b1;
          release_active_data  <= updated;
          release_report       <= send;
          release_report_data  <= drain_report(updated);
        end
        release_hot <= release_at(R_IDLE);
      end

      // drain answer
      release_hot[R_ANSWER_LOOK]: begin
        release_info  <= info_read;
        release_index <= info_read.tag;
        if (info_active) begin
          release_return <= release_at(R_ANSWER_APPLY);
          release_hot    <= release_at(R_SETTLE);
        end else begin
          release_hot <= release_at(R_IDLE);
        end
      end
      release_hot[R_ANSWER_APPLY]: begin
        if (key_task) begin
          if (release_flag) begin
            release_info_write   <= 1'b1;
            release_info_queue   <= release_queue;
            release_info_data    <= '0;
            release_active_write <= 1'b1;
            release_active_data  <= '0;
            active_used[release_index] <= 1'b0;
            queue_freed          <= 1'b1;
          end else begin
            updated.drain_sent = 1'b0;
            if (entry.logged_since) begin
              send    = drain_due(updated);
              updated = drain_check(updated);
            end
            updated.logged_since = 1'b0;
            release_active_write <= 1'b1;
            release_active_data  <= updated;
            release_report       <= send;
            release_report_data  <= drain_report(updated);
          end
        end
        release_hot <= release_at(R_IDLE);
      end

      // binding
      release_hot[R_BIND_LOOK]: begin
        release_info    <= info_read;
        release_index   <= info_read.tag;
        release_request <= read_pair(descriptor_pair(release_queue), 2'(RELEASE));
        if (info_free)
          release_hot <= release_at(R_IDLE);
        else if (info_active) begin
          release_return <= release_at(R_BIND_ACTIVE);
          release_hot    <= release_at(R_SETTLE);
        end else begin
          release_held   <= 1'b1;
          release_got    <= 1'b0;
          release_return <= release_at(R_BIND_WRITE);
          release_hot    <= release_at(R_READ);
        end
      end
      release_hot[R_BIND_ACTIVE]: begin
        updated.session        = release_session;
        updated.analyzer_known = 1'b0;
        release_active_write <= 1'b1;
        release_rescan       <= 1'b1;
        release_active_data  <= updated;
        release_hot          <= release_at(R_IDLE);
      end
      release_hot[R_BIND_WRITE]: begin
        // a descriptor with bad parity drops the queue's records
        descriptor.session   = release_session;
        release_cache_write  <= 1'b1;
        release_cache_index  <= release_queue[3:0];
        release_held         <= 1'b1;
        release_request      <= write_pair(descriptor_pair(release_queue), descriptor);
        release_info_queue   <= release_queue;
        release_info_data    <= '{release_info.nonempty && !release_bad,
                                  queue_state_t'((release_info.state == Q_PENDING) ? Q_WAITING : release_info.state),
                                  release_info.tag};
        release_info_write   <= release_info.state == Q_PENDING || release_bad;
        release_drop         <= release_bad && release_info.nonempty;
        release_dirty_write  <= release_bad && release_info.nonempty;
        release_dirty        <= 1'b1;
        release_rewind       <= release_info.state == Q_PENDING;
        release_rewind_queue <= release_queue;
        release_hot          <= release_at(R_ISSUE);
      end

      // a waiting queue enters the active set
      release_hot[R_ACTIVATE_LOOK]: begin
        release_info  <= info_read;
        release_index <= active_free;
        // the turn was given on the registered room, which may have been a
        // clock old
        release_request <= read_pair(descriptor_pair(release_queue), 2'(RELEASE));
        release_return  <= release_at(R_ACTIVATE_APPLY);
        if (!active_room || !waiting_any || !info_waiting)
          release_hot <= release_at(R_IDLE);
        else begin
          release_held  <= 1'b1;
          release_got   <= 1'b0;
          release_hot <= release_at(R_READ);
        end
      end
      release_hot[R_ACTIVATE_APPLY]: begin
        updated              = '0;
        updated.valid        = 1'b1;
        updated.queue_number = release_queue;
        updated.head         = descriptor.head;
        updated.tail         = descriptor.tail;
        updated.nonempty     = release_info.nonempty && !release_bad;
        updated.session      = descriptor.session;
        updated.reserved     = release_info.tag;
        updated.bucket       = descriptor.bucket;
        send    = drain_due(updated);
        updated = drain_check(updated);
        release_active_write <= 1'b1;
        release_rescan       <= 1'b1;
        release_active_data  <= updated;
        active_used[release_index] <= 1'b1;
        release_report       <= send;
        release_report_data  <= drain_report(updated);
        release_drop         <= release_bad && release_info.nonempty;
        release_dirty_write  <= release_bad && release_info.nonempty;
        release_dirty        <= 1'b1;
        release_info_write   <= 1'b1;
        release_info_queue   <= release_queue;
        release_info_data    <= '{release_info.nonempty, Q_ACTIVE, release_index};
        release_request      <= '{1'b0, unit_pair(descriptor.head), '0, 6'b110000};
        release_hot          <= release_at(R_IDLE);
        if (updated.nonempty && fetch_room) begin
          release_held     <= 1'b1;
          fetch_push       <= 1'b1;
          fetch_push_index <= release_index;
          fetch_push_unit  <= descriptor.head;
          release_hot      <= release_at(R_ISSUE);
        end
      end

      // release: resolve the session, read the head record into a staging
      // buffer and pop it from the queue
      release_hot[R_STAGE]:
        if (!entry.valid || !entry.nonempty) begin
          release_rescan <= 1'b1;
          release_hot    <= release_at(R_IDLE);
        end else begin
          release_queue           <= entry.queue_number;
          release_session         <= entry.session;
          release_resolve_session <= entry.session;
          release_cache_index     <= entry.queue_number[3:0];
          if (key_answer) begin
            release_found          <= stage_answer.found;
            release_analyzer_found <= stage_answer.analyzer;
            release_live           <= stage_answer.live;
          end else begin
            release_resolve <= 1'b1;
            release_asked   <= 1'b1;
          end
          release_return          <= release_at(R_STAGE_LOOK);
          release_hot             <= release_at(R_SETTLE);
        end
      release_hot[R_STAGE_LOOK]: begin
        stage_prefetch <= key_kept;
        kept_header    <= '{head_kept.length, entry.head_linked ? entry.head_next : head_kept.next,
                            head_kept.has_next || entry.head_linked, head_kept.queue_number, head_kept.source,
                            16'd0, 4'd0};
        kept_match     <= head_kept.queue_number == entry.queue_number;
        kept_bad       <= head_kept.bad;
        stage_cache    <= cached.header_valid && cached.queue_number == entry.queue_number
                          && cached.descriptor.tail == entry.head && key_single;
        stage_header   <= cached_header(cached);
        release_hot    <= release_at(R_STAGE_PICK);
      end
      release_hot[R_STAGE_PICK]: begin
        // the head header comes from the kept copy, from the cache when the
        // head is the record just logged, or from the SRAM
        release_flag   <= stage_prefetch;
        stage_cached   <= 1'b0;
        if (!stage_prefetch && stage_cache) begin
          stage_cached   <= 1'b1;
          release_header <= stage_header;
        end else if (!stage_prefetch) begin
          release_held    <= 1'b1;
          release_request <= read_pair(unit_pair(entry.head), 2'(RELEASE));
          release_got     <= 1'b0;
        end
        release_hot <= release_at(R_STAGE_WAIT);
      end
      release_hot[R_STAGE_WAIT]:
        if (stage_cached) begin
          if (!release_resolve && !release_asked)
            release_hot <= release_at(R_STAGE_RESOLVED);
        end else if (!release_resolve && !release_asked && (release_flag || release_got && !release_held)) begin
          header = release_flag ? kept_header : release_data_read;
          release_header  <= header;
          release_match   <= release_flag ? kept_match : header.queue_number == release_queue;
          release_damaged <= release_flag ? kept_bad : release_bad;
          release_hot     <= release_at(R_STAGE_CHECK);
        end
      release_hot[R_STAGE_CHECK]:
        // a kept header can miss a link written after it was read, and one
        // with bad parity is read again
        if (release_flag && ((!release_header.has_next && !key_single) || release_damaged)) begin
          release_flag    <= 1'b0;
          release_held    <= 1'b1;
          release_request <= read_pair(unit_pair(entry.head), 2'(RELEASE));
          release_got     <= 1'b0;
          release_hot     <= release_at(R_STAGE_WAIT);
        end else if (release_damaged || !release_match)
          release_hot <= release_at(R_DAMAGED);
        else
          release_hot <= release_at(R_STAGE_RESOLVED);
      release_hot[R_STAGE_RESOLVED]: begin
        // the copy is set up whether or not it is loaded, so that only the
        // handshakes depend on the decision. release_freed and
        // release_usable are registered from the answer.
        load_length    <= release_header.length;
        load_source    <= release_header.source;
        load_analyzer  <= release_analyzer_found;
        load_fallback  <= release_reserved;
        load_entry     <= release_index;
        load_queue     <= release_queue;
        release_request <= '{1'b0, log_pair(release_header.next), '0, 6'b110000};
        if (release_freed) begin
          // the session was freed: the rest of the queue goes to its reserved session
          updated.session = {10'd0, entry.reserved};
          release_session         <= {10'd0, entry.reserved};
          release_resolve         <= 1'b1;
          release_asked           <= 1'b1;
          release_resolve_session <= {10'd0, entry.reserved};
          release_return          <= release_at(R_STAGE_RESOLVED);
          release_hot             <= release_at(R_RESOLVE);
        end else if (!release_usable) begin
          updated.analyzer_known = 1'b0;
          last_answer.valid      <= 1'b0;
          resolve_hold   <= 7'(CYCLES_PER_US);
          hold_clear     <= 1'b0;
          release_rescan <= 1'b1;
          release_hot    <= release_at(R_IDLE);
        end else begin
          updated.analyzer_known = 1'b1;
          updated.analyzer       = release_analyzer_found;
          last_answer <= '{1'b1, release_index, release_session, release_found, release_analyzer_found, release_live};
          last_age    <= stage_age;
          if (release_room && !reader_busy) begin
            load_valid    <= 1'b1;
            reader_busy   <= 1'b1;
            reader_pair   <= {entry.head, 1'b1};
            reader_words  <= 8'((12'(release_header.length) + 12'd7) >> 3);
            reader_buffer <= load_buffer;
            release_hot <= release_at(R_STAGE_DATA);
            if (release_header.has_next && fetch_room) begin
              release_held     <= 1'b1;
              fetch_push       <= 1'b1;
              fetch_push_index <= release_index;
              fetch_push_unit  <= release_header.next[18:1];
            end
          end else begin
            release_rescan <= 1'b1;
            release_hot    <= release_at(R_IDLE);
          end
        end
        release_active_write <= 1'b1;
        release_active_data  <= updated;
      end

      // a head header with bad parity, or one of another queue after the
      // walk has skipped a damaged record: the rest of the queue is dropped
      // and its records are left for the tail walk
      release_hot[R_DAMAGED]:
        if (!release_found && !release_reserved) begin
          release_resolve         <= 1'b1;
          release_asked           <= 1'b1;
          release_resolve_session <= {10'd0, entry.reserved};
          release_return          <= release_at(R_DAMAGED);
          release_hot             <= release_at(R_RESOLVE);
        end else begin
          for (int a = 0; a < ANALYZERS; a++)
            if (release_found && release_live && release_analyzer_found == 3'(a))
              release_record_drop[a] <= 1'b1;
          release_drop    <= 1'b1;
          updated.nonempty = 1'b0;
          send    = drain_due(updated);
          updated = drain_check(updated);
          release_active_write <= 1'b1;
          release_rescan       <= 1'b1;
          release_active_data  <= updated;
          release_report       <= send;
          release_report_data  <= drain_report(updated);
          release_dirty_write  <= 1'b1;
          release_dirty        <= 1'b1;
          release_hot          <= release_at(R_IDLE);
        end

      // the prefetch read goes out, and the entry written by the step
      // before settles, before the pop
      release_hot[R_STAGE_DATA]:
        if (release_wait != '0)
          release_wait <= release_wait - 2'd1;
        else if (!release_held)
          release_hot <= release_at(R_STAGE_POP);
      release_hot[R_STAGE_POP]: begin
        updated.staging = entry.staging + 2'd1;
        if (key_single)
          updated.nonempty = 1'b0;
        else
          updated.head = release_header.next[18:1];
        updated.head_linked = 1'b0;
        release_active_write <= 1'b1;
        release_popped       <= 1'b1;
        release_active_data  <= updated;
        // a record popped at the log tail moves the tail past it. When the
        // queue's next record follows at once, the new tail is live and
        // needs no check. A pop elsewhere leaves the record at the tail as
        // it was, so the walk's last finding stands.
        release_dirty_write <= key_at_tail;
        release_dirty       <= !(updated.nonempty && {updated.head, 1'b0} == tail_after);
        release_hot         <= release_at(R_IDLE);
      end

      default: release_hot <= release_at(R_IDLE);
    endcase

    if (!release_hot[R_INFO] && !release_hot[R_SETTLE] && !release_hot[R_STAGE_DATA])
      release_wait <= 2'd2;

    if (reader_take) begin
      reader_pair  <= pair_next(reader_pair);
      reader_words <= reader_words - 8'd1;
      if (reader_words == 8'd1)
        reader_busy <= 1'b0;
    end

    if (!owner[RELEASE]) begin
      release_request     <= '0;
      release_info_queue  <= '0;
      release_info_data   <= '0;
      release_active_data <= '0;
      release_report_data <= '0;
    end

    if (reset) begin
      release_hot          <= release_at(R_IDLE);
      release_held         <= 1'b0;
      release_got          <= 1'b0;
      release_bad          <= 1'b0;
      release_resolve      <= 1'b0;
      release_asked        <= 1'b0;
      release_turn         <= 1'b0;
      last_answer.valid    <= 1'b0;
      resolve_hold         <= '0;
      active_used          <= '0;
      release_header       <= '0;
      reader_busy          <= 1'b0;
    end
  end

  // every machine at rest, for the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic quiet;
  /* verilator lint_on UNUSEDSIGNAL */

  assign quiet = owner == '0 && walk_hot[W_IDLE] && enqueue_hot[E_IDLE] && release_hot[R_IDLE]
                 && !reader_busy && !clearing && counter_pending == '0 && counter_late == '0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && pending_valid && pending_data.first && 32'(pending_data.source) >= TAPS)
      $error("pending_manager: frame from tap %0d", pending_data.source);

  // the info banks have no collision logic, so a state read used by a
  // machine must not have met a write to its queue
  logic [2:0] info_collided;
  logic       info_used;

  assign info_used = (walk_hot[W_EXPIRE] && (!walk_held || walk_job == J_REFRESH || walk_job == J_EARLY))
                     || walk_hot[W_TAIL_LOOK] || enqueue_state == E_LOOK
                     || release_hot[R_ANSWER_LOOK] || release_hot[R_BIND_LOOK] || release_hot[R_ACTIVATE_LOOK];

  always_ff @(posedge clk) begin
    info_collided <= {info_collided[1:0], info_write && info_write_queue == info_address};
    if (!reset && info_used && info_collided[2])
      $error("pending_manager: queue state read met a write to queue %0d", info_address);
  end

  // the engine takes the allocation point at most once a publication
  logic ring_taken;

  always_ff @(posedge clk) begin
    ring_taken <= !reset && (pending_open_valid || pending_early_timeout_valid);
    if (!reset && ring_taken && (pending_open_valid || pending_early_timeout_valid))
      $error("pending_manager: allocation point taken in the clock after an open or early timeout");
  end

  // the engine opens only a free queue, and the queues counted free after
  // the allocation point are free
  queue_state_t state_shadow [QUEUES];

  always_ff @(posedge clk) begin
    if (info_write)
      state_shadow[info_write_queue] <= info_write_data.state;
    if (!reset && !clearing) begin
      if (pending_open_valid && state_shadow[alloc] != Q_FREE)
        $error("pending_manager: queue %0d opened in state %0d", alloc, state_shadow[alloc]);
      if (alloc_known && !pending_open_valid && !(info_write && info_write_queue == alloc) && !walk_info_write
          && alloc_state != state_shadow[alloc])
        $error("pending_manager: allocation point %0d published as %0d, state %0d", alloc, alloc_state,
               state_shadow[alloc]);
      for (int k = 1; k <= 3; k++)
        if (k <= int'(free_ahead) && state_shadow[16'((32'(alloc) + k) % QUEUES)] != Q_FREE)
          $error("pending_manager: queue %0d counted free in state %0d", 16'((32'(alloc) + k) % QUEUES),
                 state_shadow[16'((32'(alloc) + k) % QUEUES)]);
      if (16'((32'(alloc) + 32'(free_ahead) + 1) % QUEUES) != scan_queue)
        $error("pending_manager: count of free queues out of step");
    end
  end

  // the cache read has no write pass-through, so no cache write may fall
  // in the three clocks before a use of its entry
  logic [2:0]      cache_written;
  logic [2:0][3:0] cache_written_index;
  logic            cache_used;

  assign cache_used = enqueue_state == E_LOOK || enqueue_state == E_DESCRIPTOR || enqueue_state == E_CHECK
                      || release_hot[R_STAGE_LOOK];

  always_ff @(posedge clk) begin
    cache_written       <= {cache_written[1:0], cache_write};
    cache_written_index <= {cache_written_index[1:0], cache_write_index};
    for (int k = 0; k < 3; k++)
      if (!reset && cache_used && cache_written[k] && cache_written_index[k] == cache_index)
        $error("pending_manager: cache entry %0d used %0d clocks after its write", cache_index, k + 1);
  end

  // the shared ports take the OR of the machines' registers, which must
  // equal the registers of the machine that drives them
  always_ff @(posedge clk)
    if (!reset) begin
      if (machine_valid && machine_request != (release_held ? release_request
                                                 : enqueue_held ? enqueue_request : walk_request))
        $error("pending_manager: SRAM request of more than one machine");
      if (info_write && !clearing
          && {info_write_queue, info_write_data}
             != (release_info_write ? {release_info_queue, release_info_data}
                 : enqueue_info_write ? {enqueue_info_queue, enqueue_info_data}
                 : {walk_info_queue, walk_info_data}))
        $error("pending_manager: queue state write of more than one machine");
      if (active_write && !clearing
          && active_write_data != (release_active_write ? release_active_data
                                   : enqueue_active_write ? enqueue_active_data : walk_active_data))
        $error("pending_manager: active entry write of more than one machine");
      if (report_push && report_push_data != (release_report ? release_report_data
                                              : enqueue_report ? enqueue_report_data : walk_report_data))
        $error("pending_manager: report of more than one machine");
      if (cache_write && cache_write_data != (enqueue_cache_write ? enqueue_cache_data
                                              : walk_cache_write ? walk_cache_data : '0))
        $error("pending_manager: cache write of more than one machine");
    end
`endif

`ifndef SYNTHESIS
  // the decisions taken a clock ahead still hold when they are used
  always_ff @(posedge clk)
    if (!reset) begin
      if (release_hot[R_IDLE] && grant[RELEASE] && !ring_held
          && ((job_start && !start_any) || (job_answer && !answer_any) || (job_bind && !bind_any)
              || (job_stage && choice_valid && scan_restart)))
        $error("pending_manager: release job gone at its grant (%b%b%b%b)", job_start, job_answer, job_bind,
               job_stage);
      if (walk_hot[W_TAIL_FETCHED] && !tail_fetch_usable)
        $error("pending_manager: tail header used after its read became useless");
      if (report_push && report_push_data.drain && (!active_write || clearing))
        $error("pending_manager: drain end sent without a write of its entry");
      if (pending_drain_answer_valid && drain_entry_head == drain_entry_tail)
        $error("pending_manager: drain answer with no drain end outstanding");
      if (enqueue_state == E_DESCRIPTOR && !enqueue_held && descriptor_here
          && !(enqueue_early && set_desc_stale[enqueue_set])
          && !(enqueue_info.state == Q_ACTIVE || enqueue_cached
               || (enqueue_early ? set_desc[enqueue_set] == F_GOT : enqueue_got)))
        $error("pending_manager: descriptor used before it came");
    end
`endif

`ifndef SYNTHESIS
  // the drain answer taken is the head, and a read that met a write of the
  // head is never used
  always_ff @(posedge clk)
    if (!reset && release_hot[R_IDLE] && grant[RELEASE] && !ring_held && !job_start && job_answer
        && answer_take != answer_fifo[answer_head])
      $error("pending_manager: drain answer taken from a stale read");
`endif

  // register file
  logic        block_read;
  logic [31:0] counter_word;

  assign block_read   = reg_request.address[15:3] == 13'h00A0;
  assign counter_word = counter_copy[block_read ? {1'b0, reg_request.address[2:0]}
                                                : {1'b1, reg_request.address[6:4]}];

  always_ff @(posedge clk) begin
    if (reg_request.valid) begin
      reg_rdata <= '0;
      if (!reg_request.write) begin
        if (reg_request.address == 16'h0005)
          reg_rdata <= {17'd0, timeout_us};
        else if (block_read)
          case (reg_request.address[2:0])
            3'd0:    reg_rdata <= {16'd0, count_queues};
            3'd7:    reg_rdata <= {12'd0, log_used};
            default: reg_rdata <= counter_word;
          endcase
        else if (reg_request.address[15:7] == 9'h002 && reg_request.address[3:0] == 4'h7
                 && 32'(reg_request.address[6:4]) < ANALYZERS)
          reg_rdata <= counter_word;
      end else if (reg_request.address == 16'h0005) begin
        if (reg_request.wdata == '0)
          timeout_us <= 15'd1;
        else if (reg_request.wdata > 32'(TIMEOUT_MAX))
          timeout_us <= 15'(TIMEOUT_MAX);
        else
          timeout_us <= reg_request.wdata[14:0];
      end
    end
    if (reset) begin
      reg_rdata  <= '0;
      timeout_us <= 15'(TIMEOUT_MAX);
    end
  end

endmodule
