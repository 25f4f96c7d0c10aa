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

  // SRAM client 1
  output sram_req_t            sram_request,
  output logic                 sram_request_valid,
  input  logic                 sram_request_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sram_rsp_t            sram_response,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 sram_response_valid,
  input  logic                 sram_restart,

  input  reg_request_t         reg_request,
  output logic [31:0]          reg_rdata,
  output logic                 irq_pending_overflow
);

  localparam int ACTIVE      = ACTIVE_QUEUES;
  localparam int LOG_UNITS   = LOG_SIZE / 2;
  localparam int QUEUE_BITS  = $clog2(QUEUES);
  localparam int MARK_BITS   = $clog2(MARKS);
  localparam int TIMEOUT_MAX = 30000;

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
  } active_t;

  typedef struct packed {
    logic        drain;
    logic [2:0]  lane;
    logic [15:0] queue_number;
    logic [15:0] session;
    logic [17:0] bucket;
  } report_t;

  function automatic logic [18:0] pair_add(input logic [18:0] pair, input logic [18:0] count);
    logic [19:0] sum;
    sum = {1'b0, pair} + {1'b0, count};
    return (sum >= 20'(LOG_SIZE)) ? 19'(sum - 20'(LOG_SIZE)) : sum[18:0];
  endfunction

  function automatic logic [18:0] record_pairs(input logic [10:0] length);
    logic [11:0] data_pairs;
    logic [11:0] rounded;
    data_pairs = (12'(length) + 12'd7) >> 3;
    rounded    = (data_pairs + 12'd2) & ~12'd1;
    return 19'(rounded);
  endfunction

  function automatic logic [15:0] queue_next(input logic [15:0] queue);
    return (queue == 16'(QUEUES - 1)) ? 16'd0 : queue + 16'd1;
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

  // registers
  logic [14:0] timeout_us;
  logic [31:0] count_queues;
  logic [31:0] count_enqueued;
  logic [31:0] count_released;
  logic [31:0] count_timeouts;
  logic [31:0] count_timeout_frames;
  logic [31:0] count_early_timeouts;
  logic [31:0] count_record_drops;
  logic [31:0] count_analyzer_released [ANALYZERS];
  logic [19:0] log_used;

  // queue states and reserved sessions
  // one block RAM a bank. Every bank output is registered before the bank
  // select, because the block RAM clock-to-output time leaves no room for
  // the select in the same clock. A read takes three clocks.
  localparam int INFO_BANK  = 2048;
  localparam int INFO_BANKS = (QUEUES + INFO_BANK - 1) / INFO_BANK;

  logic [QUEUE_BITS-1:0] info_address;
  queue_info_t info_read;
  logic        info_write;
  logic [15:0] info_write_queue;
  queue_info_t info_write_data;
  queue_info_t info_bank_read [INFO_BANKS];
  logic [4:0]  info_select [2];

  for (genvar b = 0; b < INFO_BANKS; b++) begin : info_banks
    queue_info_t memory [INFO_BANK];
    queue_info_t output_data;

    always_ff @(posedge clk) begin
      output_data       <= memory[11'(16'(info_address))];
      info_bank_read[b] <= output_data;
      if (info_write && info_write_queue[15:11] == 5'(b))
        memory[info_write_queue[10:0]] <= info_write_data;
    end
  end

  always_ff @(posedge clk) begin
    info_select[0] <= 5'(16'(info_address) >> 11);
    info_select[1] <= info_select[0];
    info_read      <= info_bank_read[info_select[1]];
  end

  // active set
  // distributed RAM: its read feeds most sequencer decisions, and a block
  // RAM's clock-to-output time did not leave room for them at 120 MHz
  (* ram_style = "distributed" *)
  active_t     active [ACTIVE];
  logic [5:0]  active_index;
  active_t     entry;
  logic        active_write;
  logic [5:0]  active_write_index;
  active_t     active_write_data;
  logic [ACTIVE-1:0] active_used;
  logic [5:0]  active_free;
  logic        active_room;

  // the read is registered, so an entry is looked at no earlier than the
  // second clock after active_index is set. A write in the clock of the
  // read is passed through after the register. With the bypass in front of
  // it, synthesis registers the RAM address instead and the read stays in
  // the path.
  logic        entry_used;
  active_t     entry_read;
  logic        entry_bypass;
  active_t     entry_written;

  always_ff @(posedge clk) begin
    entry_read    <= active[active_index];
    entry_bypass  <= active_write && active_write_index == active_index;
    entry_written <= active_write_data;
    entry_used    <= active_used[active_index];
  end

  assign entry = entry_bypass ? entry_written : entry_read;

  // the sweep reads its own copy of the fields it needs
  typedef struct packed {
    logic        nonempty;
    logic [17:0] head;
    logic        analyzer_known;
    logic [2:0]  analyzer;
  } scan_t;

  scan_t active_scan [ACTIVE];

  // the compares on an entry come from a third copy of its key fields, read
  // in the same clock as the entry
  typedef struct packed {
    logic [15:0] queue_number;
    logic [17:0] head;
    logic [17:0] tail;
  } key_t;

  (* ram_style = "distributed" *)
  key_t active_key [ACTIVE];

  always_ff @(posedge clk)
    if (active_write) begin
      active[active_write_index]      <= active_write_data;
      active_key[active_write_index]  <= '{queue_number: active_write_data.queue_number,
                                           head: active_write_data.head, tail: active_write_data.tail};
      active_scan[active_write_index] <= '{nonempty: active_write_data.nonempty, head: active_write_data.head,
                                           analyzer_known: active_write_data.analyzer_known,
                                           analyzer: active_write_data.analyzer};
    end

  // registered, so both lag active_used by a clock. S_ACTIVATE_LOOK looks
  // at them three clocks after the last change.
  always_ff @(posedge clk) begin
    active_room <= 1'b0;
    for (int i = ACTIVE - 1; i >= 0; i--)
      if (!active_used[i]) begin
        active_free <= 6'(i);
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

  pending_sram_port port (
    .clk, .reset,
    .stream_request, .stream_valid, .stream_ready,
    .sequence_request, .sequence_valid, .sequence_ready,
    .sram_request, .sram_request_valid, .sram_request_ready,
    .sram_response_valid, .sram_restart);

  // responses: tag 0 to the sequencer, 1 and 2 to the staging buffers
  logic        response_got;
  logic [69:0] response_data;
  logic        fill_valid;
  logic        fill_buffer;
  logic [63:0] fill_data;

  assign fill_valid  = sram_response_valid && (sram_response.tag[5] ^ sram_response.tag[4]);
  assign fill_buffer = sram_response.tag[5];
  assign fill_data   = {sram_response.rdata[66:35], sram_response.rdata[31:0]};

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

  assign pending_fallback_valid    = started && started_fallback;
  assign pending_fallback_analyzer = started_analyzer;

  // copy start events for the sequencer
  logic [21:0] start_fifo [4];
  logic [1:0]  start_head;
  logic [1:0]  start_tail;
  logic [2:0]  start_count;
  logic        start_pop;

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
    end
  end

  // bindings
  logic [31:0] bind_fifo [8];
  logic [2:0]  bind_head;
  logic [2:0]  bind_tail;
  logic [3:0]  bind_count;
  logic        bind_pop;

  assign pending_bind_ready = !reset && bind_count != 4'd8;

  always_ff @(posedge clk) begin
    if (pending_bind_valid && pending_bind_ready)
      bind_fifo[bind_tail] <= {pending_bind_queue, pending_bind_session};
    if (reset) begin
      bind_head  <= '0;
      bind_tail  <= '0;
      bind_count <= '0;
    end else begin
      if (pending_bind_valid && pending_bind_ready)
        bind_tail <= bind_tail + 3'd1;
      if (bind_pop)
        bind_head <= bind_head + 3'd1;
      bind_count <= bind_count + 4'(pending_bind_valid && pending_bind_ready) - 4'(bind_pop);
    end
  end

  // drain answers; at most one drain end is outstanding for each active entry
  logic [16:0] answer_fifo [ACTIVE];
  logic [5:0]  answer_head;
  logic [5:0]  answer_tail;
  logic [6:0]  answer_count;
  logic        answer_pop;

  always_ff @(posedge clk) begin
    if (pending_drain_answer_valid)
      answer_fifo[answer_tail] <= {pending_drain_answer_queue, pending_drain_answer_done};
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
    end
  end

  // ordered path toward the engine
  report_t     report_fifo [16];
  logic [3:0]  report_head;
  logic [3:0]  report_tail;
  logic [4:0]  report_count;
  logic        report_push;
  report_t     report_push_data;
  logic        report_room;
  report_t     report_out;

  assign report_room            = report_count < 5'd14;
  assign report_out             = report_fifo[report_head];
  assign pending_report_valid   = !reset && report_count != '0;
  assign pending_report_drain   = report_out.drain;
  assign pending_report_lane    = report_out.lane;
  assign pending_report_queue   = report_out.queue_number;
  assign pending_report_session = report_out.session;
  assign pending_report_bucket  = report_out.bucket;

  always_ff @(posedge clk) begin
    if (report_push)
      report_fifo[report_tail] <= report_push_data;
    if (reset) begin
      report_head  <= '0;
      report_tail  <= '0;
      report_count <= '0;
    end else begin
      if (report_push)
        report_tail <= report_tail + 4'd1;
      if (pending_report_valid && pending_report_ready)
        report_head <= report_head + 4'd1;
      report_count <= report_count + 5'(report_push) - 5'(pending_report_valid && pending_report_ready);
    end
  end

  // log
  logic [18:0] log_write;
  logic [18:0] log_tail;
  logic [17:0] tail_unit;
  logic [18:0] tail_pairs;
  logic [18:0] tail_after;
  logic [19:0] used_after;

  assign tail_unit = log_tail[18:1];

  logic [7:0] space_ok;

  assign space_ok = 8'(release_space_ok);

  // release choice: a sweep over the active set finds the head record that
  // entered the log first among queues whose egress queue has room
  logic [5:0]  scan_index;
  scan_t       scan_entry;
  logic [17:0] scan_distance;
  logic        scan_eligible;
  logic        best_found;
  logic [5:0]  best_index;
  logic [17:0] best_distance;
  logic        choice_valid;
  logic [5:0]  choice_index;
  logic        choice_take;

  // the sweep ends at the highest entry in use, since entries are taken
  // lowest first. It is registered. An entry taken in the last clock is
  // found by the next round, and one freed is not eligible.
  logic [5:0] scan_last;

  always_ff @(posedge clk) begin
    scan_last <= '0;
    for (int i = 0; i < ACTIVE; i++)
      if (active_used[i])
        scan_last <= 6'(i);
  end

  assign scan_entry = active_scan[scan_index];

  // three registered steps: read, distance, compare
  logic        read_valid;
  logic        read_last;
  logic [5:0]  read_index;
  logic        read_used;
  scan_t       read_entry;
  logic        measure_valid;
  logic        measure_last;
  logic [5:0]  measure_index;
  logic        measure_eligible;
  logic [17:0] measure_distance;
  logic        measure_better;

  assign scan_distance  = (read_entry.head >= tail_unit) ? read_entry.head - tail_unit
                                                        : read_entry.head + 18'(LOG_UNITS) - tail_unit;
  assign scan_eligible  = read_used && read_entry.nonempty
                          && (!read_entry.analyzer_known || space_ok[read_entry.analyzer]);
  assign measure_better = measure_eligible && (!best_found || measure_distance < best_distance);

  always_ff @(posedge clk) begin
    read_entry       <= scan_entry;
    read_index       <= scan_index;
    read_used        <= active_used[scan_index];
    read_last        <= scan_index == scan_last;
    measure_index    <= read_index;
    measure_last     <= read_last;
    measure_eligible <= scan_eligible;
    measure_distance <= scan_distance;
    if (reset || choice_take) begin
      scan_index    <= '0;
      read_valid    <= 1'b0;
      measure_valid <= 1'b0;
      best_found    <= 1'b0;
      choice_valid  <= 1'b0;
    end else begin
      scan_index    <= (scan_index == scan_last) ? 6'd0 : scan_index + 6'd1;
      read_valid    <= 1'b1;
      measure_valid <= read_valid;
      if (measure_valid) begin
        if (measure_better) begin
          best_found    <= 1'b1;
          best_index    <= measure_index;
          best_distance <= measure_distance;
        end
        if (measure_last) begin
          choice_valid <= best_found || measure_eligible;
          choice_index <= measure_better ? measure_index : best_index;
          best_found   <= 1'b0;
        end
      end
    end
  end

  // timeout marks: at the end of every microsecond u that is a multiple of
  // 8, the count of queues created so far is kept. The queues counted by a
  // mark and not by the one before were created after u - 8 and by u, and
  // are due at the first tick at or after u + timeout. This is exact when
  // the timeout is a multiple of 8 us and at most 7 us late otherwise.
  logic [15:0]          mark_memory [MARKS];
  logic [MARK_BITS-1:0] mark_head;
  logic [MARK_BITS-1:0] mark_tail;
  logic [MARK_BITS:0]   mark_count;
  logic [15:0]          mark_read;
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

  // registered: mark_settle already holds it low for two clocks after a pop
  always_ff @(posedge clk)
    mark_due <= !reset && mark_count != '0 && mark_settle == '0 && !mark_pop
                && (tick_us - mark_time) >= timeout_rounded;

  // the block RAM output is slow, so the compare is registered as well.
  // mark_settle covers both clocks.
  always_ff @(posedge clk) begin
    mark_read    <= mark_memory[mark_head];
    mark_reached <= checked == mark_read;
    if (mark_push)
      mark_memory[mark_tail] <= created;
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
        mark_settle <= 2'd2;
      else if (mark_settle != '0)
        mark_settle <= mark_settle - 2'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && mark_push && mark_count == (MARK_BITS+1)'(MARKS))
      $error("pending_manager: timeout marks overflow");
`endif

  // record stream into the log
  logic [18:0]   task_pair;
  typedef enum logic [1:0] {W_IDLE, W_HEADER, W_DATA, W_DISCARD} stream_state_t;
  stream_state_t stream_state;
  logic [18:0]   stream_pair;
  record_header_t stream_header;
  logic          stream_start;
  logic          stream_discard;

  always_comb begin
    stream_request       = '0;
    stream_request.write = 1'b1;
    stream_request.pair  = LOG_PAIR_BASE + 20'(stream_pair);
    if (stream_state == W_HEADER)
      stream_request.wdata = stream_header;
    else
      stream_request.wdata = {3'd0, pending_data.data[63:32], 3'd0, pending_data.data[31:0]};
    stream_valid  = stream_state == W_HEADER || (stream_state == W_DATA && pending_valid);
    pending_ready = !reset && ((stream_state == W_DATA && stream_ready) || stream_state == W_DISCARD);
  end

  always_ff @(posedge clk) begin
    if (reset)
      stream_state <= W_IDLE;
    else begin
      case (stream_state)
        W_IDLE:
          if (stream_start) begin
            stream_state <= stream_discard ? W_DISCARD : W_HEADER;
            stream_pair  <= task_pair;
          end
        W_HEADER:
          if (stream_ready) begin
            stream_state <= W_DATA;
            stream_pair  <= pair_add(stream_pair, 19'd1);
          end
        default:
          if (pending_valid && pending_ready) begin
            stream_pair <= pair_add(stream_pair, 19'd1);
            if (pending_data.last)
              stream_state <= W_IDLE;
          end
      endcase
    end
  end

  // sequencer
  typedef enum logic [5:0] {
    S_IDLE, S_ISSUE, S_WAIT_READ, S_WAIT_RESOLVE, S_INFO_READ, S_INFO_WAIT,
    S_REFRESH, S_REFRESH_LOOK, S_OPEN, S_EARLY, S_EARLY_LOOK,
    S_START, S_START_APPLY, S_ANSWER, S_ANSWER_LOOK, S_ANSWER_APPLY,
    S_BIND, S_BIND_LOOK, S_BIND_ACTIVE, S_BIND_WRITE,
    S_ENQUEUE, S_ENQUEUE_LOOK, S_ENQUEUE_STREAM, S_ENQUEUE_CHECK, S_ENQUEUE_TAIL, S_ENQUEUE_LINK, S_ENQUEUE_FINISH, S_ENQUEUE_DISCARD,
    S_SEARCH, S_SEARCH_WAIT, S_SEARCH_LOOK, S_DROP,
    S_TAIL, S_TAIL_INFO, S_TAIL_WAIT, S_TAIL_LOOK, S_TAIL_CHECK, S_TAIL_RESOLVED, S_TAIL_ADVANCE,
    S_TIMEOUT, S_TIMEOUT_LOOK, S_FLUSH, S_FLUSH_LOOK,
    S_ACTIVATE, S_ACTIVATE_LOOK, S_ACTIVATE_APPLY,
    S_STAGE, S_STAGE_LOOK, S_STAGE_PICK, S_STAGE_WAIT, S_STAGE_RESUME, S_STAGE_RESOLVED, S_STAGE_DATA, S_STAGE_POP
  } sequence_state_t;

  // the sequencer state and its return state are kept one-hot, so that
  // every branch and every load enable below decodes a single bit. state is
  // the encoding, for the testbench.
  localparam int STATES = int'(S_STAGE_POP) + 1;

  function automatic logic [STATES-1:0] hot(input sequence_state_t value);
    return STATES'(1) << value;
  endfunction

  logic [STATES-1:0] state_hot;
  /* verilator lint_off UNUSEDSIGNAL */
  sequence_state_t   state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STATES-1:0] return_hot;

  always_comb begin
    state = S_IDLE;
    for (int i = 0; i < STATES; i++)
      if (state_hot[i])
        state = sequence_state_t'(i);
  end

  // descriptors and tail headers of the last queues enqueued are kept in a
  // small cache, so back-to-back frames of one key need no SRAM read. An entry
  // is filled at each open and each enqueue, and cleared when a binding or a
  // dropped record rewrites its descriptor.
  typedef struct packed {
    logic              valid;
    logic [15:0]       queue_number;
    queue_descriptor_t descriptor;
    logic              header_valid;
    logic [17:0]       header_unit;
    record_header_t    header;
  } cache_t;

  cache_t      cache [16];
  logic [3:0]  cache_index;
  /* verilator lint_off UNUSEDSIGNAL */
  cache_t      cached;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cache_write;
  logic [3:0]  cache_write_index;
  cache_t      cache_write_data;

  // registered like the active set
  cache_t      cached_read;
  logic        cached_bypass;
  cache_t      cached_written;

  always_ff @(posedge clk) begin
    cached_read    <= cache[cache_index];
    cached_bypass  <= cache_write && cache_write_index == cache_index;
    cached_written <= cache_write_data;
  end

  assign cached = cached_bypass ? cached_written : cached_read;

  always_ff @(posedge clk)
    if (cache_write)
      cache[cache_write_index] <= cache_write_data;

  logic [15:0]  alloc;
  queue_state_t alloc_state;
  logic         next_valid;
  logic         open_held;
  logic [17:0]  open_bucket;
  logic [5:0]   open_reserved;
  logic         early_held;

  logic         clearing;
  logic [15:0]  clear_pointer;
  logic [15:0]  activate_pointer;
  logic [15:0]  waiting_count;
  logic [15:0]  timeout_pointer;
  logic [15:0]  search_pointer;
  logic [15:0]  search_left;
  logic         flushing;
  logic         flush_yield;
  logic         rewind_held;
  logic [15:0]  rewind_queue_held;
  logic [15:0]  flush_pointer;
  logic         tail_dirty;
  logic         dropping;
  logic [18:0]  task_need;
  logic         log_fits;
  logic [1:0]   turn;
  logic [6:0]   resolve_hold;

  // operands of the task in progress
  logic [15:0]       task_queue;
  logic [15:0]       task_session;
  logic              task_flag;
  queue_info_t       task_info;
  queue_descriptor_t task_descriptor;
  record_header_t    task_header;
  logic [10:0]       task_length;
  logic [2:0]        task_source;
  logic [7:0]        task_words;
  logic [5:0]        task_index;

  // the header of a queue's next record is read while its current record
  // is staged
  logic              prefetch_valid;
  logic [5:0]        prefetch_entry;
  logic [15:0]       prefetch_queue;
  logic [17:0]       prefetch_unit;
  logic              prefetch_got;
  logic              prefetch_outstanding;
  record_header_t    prefetch_header;
  logic              prefetch_hit;
  logic              prefetch_link;
  logic [18:0]       prefetch_link_next;
  logic              stage_cached;
  logic              tail_cached;
  logic              stage_yielded;
  logic [5:0]        stage_index;
  logic [15:0]       stage_session;
  logic              stage_found;
  logic [2:0]        stage_analyzer;
  logic              stage_live;
  logic              stage_prefetch;
  logic              stage_cache;
  record_header_t    stage_header;

  logic              resolve_got;
  logic              resolve_found;
  logic [2:0]        resolve_analyzer;
  logic              resolve_live;
  logic              resolve_asked;
  logic              sequence_held;
  queue_descriptor_t response_descriptor;
  record_header_t    response_header;

  assign response_descriptor = response_data;
  assign response_header     = response_data;

  function automatic logic [15:0] ring_rank(input logic [15:0] queue, input logic [15:0] origin);
    return (queue >= origin) ? queue - origin : queue + 16'(QUEUES) - origin;
  endfunction

  function automatic sram_req_t read_pair(input logic [19:0] pair);
    return '{write: 1'b0, pair: pair, wdata: '0, tag: 6'd0};
  endfunction

  function automatic sram_req_t write_pair(input logic [19:0] pair, input logic [69:0] data);
    return '{write: 1'b1, pair: pair, wdata: data, tag: 6'd0};
  endfunction

  function automatic logic [19:0] descriptor_pair(input logic [15:0] queue);
    return DESCRIPTOR_PAIR_BASE + 20'(queue);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic report_t drain_report(input active_t value);
    return '{drain: 1'b1, lane: 3'd0, queue_number: value.queue_number, session: value.session,
             bucket: value.bucket};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // an entry whose records have all begun their copy sends a drain end
  // unless one is already on its way
  function automatic active_t drain_check(input active_t value, output logic send);
    active_t result;
    result = value;
    send = 1'b0;
    if (value.valid && !value.nonempty && value.staging == '0 && !value.drain_sent) begin
      send = 1'b1;
      result.drain_sent   = 1'b1;
      result.logged_since = 1'b0;
    end
    return result;
  endfunction

  // the tail step comes from registers. task_header holds the record at the
  // tail for at least two clocks before S_TAIL_ADVANCE or S_STAGE_POP, and
  // log_tail and log_used do not change in between.
  always_ff @(posedge clk) begin
    tail_pairs <= record_pairs(task_header.length);
    tail_after <= pair_add(log_tail, tail_pairs);
    used_after <= log_used - 20'(tail_pairs);
  end

  logic enqueue_possible;
  logic stage_possible;
  logic activate_possible;
  logic [1:0] pick;

  assign enqueue_possible  = pending_valid && pending_data.first && report_room;
  assign stage_possible    = choice_valid && load_ready && resolve_hold == '0 && start_count == '0;
  assign activate_possible = waiting_count != '0 && active_room && report_room;

  // the three bulk tasks take turns so that none starves the others
  always_comb begin
    logic [2:0] want;
    logic [1:0] order [3];
    want = {activate_possible, stage_possible, enqueue_possible};
    case (turn)
      2'd1:    order = '{2'd1, 2'd2, 2'd0};
      2'd2:    order = '{2'd2, 2'd0, 2'd1};
      default: order = '{2'd0, 2'd1, 2'd2};
    endcase
    pick = 2'd3;
    for (int k = 2; k >= 0; k--)
      if (want[order[k]])
        pick = order[k];
  end

  // reserved-session tests, registered. Both sessions are set at least two
  // clocks before the test.
  logic task_reserved;
  logic resolve_reserved;

  always_ff @(posedge clk) begin
    task_reserved    <= task_session < 16'(RESERVED_SESSIONS);
    resolve_reserved <= pending_resolve_session < 16'(RESERVED_SESSIONS);
  end

  // compares with the task's queue, registered with the read like the entry
  // compares
  /* verilator lint_off UNUSEDSIGNAL */
  cache_t cache_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   cache_task_hit;
  logic   cache_header_hit;

  assign cache_next = (cache_write && cache_write_index == cache_index) ? cache_write_data : cache[cache_index];

  always_ff @(posedge clk) begin
    cache_task_hit   <= cache_next.valid && cache_next.queue_number == task_queue;
    cache_header_hit <= cache_next.header_valid && cache_next.queue_number == task_queue;
  end

  // entry compares, registered with the entry. Their other operands do not
  // change in the clock before a compare is used.
  key_t key;
  logic key_single;
  logic key_task;
  logic key_header;
  logic key_at_tail;
  logic key_prefetch;
  logic key_prefetch_tail;

  always_comb begin
    key = active_key[active_index];
    if (active_write && active_write_index == active_index)
      key = '{queue_number: active_write_data.queue_number, head: active_write_data.head,
              tail: active_write_data.tail};
  end

  always_ff @(posedge clk) begin
    key_single        <= key.head == key.tail;
    key_task          <= key.queue_number == task_queue;
    key_header        <= key.queue_number == task_header.queue_number;
    key_at_tail       <= key.head == tail_unit;
    key_prefetch      <= key.queue_number == prefetch_queue && key.head == prefetch_unit;
    key_prefetch_tail <= key.tail == prefetch_unit;
  end

  assign prefetch_hit = prefetch_valid && prefetch_entry == active_index && key_prefetch;

  assign pending_next_queue    = alloc;
  // a free queue that the timeout walker has not yet passed is refused, so
  // that the ring never laps the walker
  assign pending_next_state    = (16'(created - checked) == 16'(QUEUES) && alloc_state == Q_FREE)
                                 ? Q_WAITING : alloc_state;
  assign pending_next_valid    = next_valid && !reset && !pending_open_valid && !pending_early_timeout_valid;
  assign sequence_valid        = sequence_held;
  assign pending_resolve_valid = resolve_asked && !reset;

  always_ff @(posedge clk) begin
    logic              send;
    logic              live;
    logic              rewind;
    logic [15:0]       rewind_queue;
    logic              waiting_up;
    logic              waiting_down;
    active_t           updated;
    queue_descriptor_t descriptor;
    record_header_t    header;

    send         = 1'b0;
    live         = 1'b0;
    rewind       = 1'b0;
    rewind_queue = '0;
    waiting_up   = 1'b0;
    waiting_down = 1'b0;
    updated      = entry;
    descriptor   = task_descriptor;
    header       = task_header;

    info_write   <= 1'b0;
    cache_write  <= 1'b0;
    active_write <= 1'b0;
    report_push  <= 1'b0;
    record_drop  <= '0;
    irq_pending_overflow <= 1'b0;
    stream_start <= 1'b0;
    load_valid   <= 1'b0;
    start_pop    <= 1'b0;
    bind_pop     <= 1'b0;
    answer_pop   <= 1'b0;
    choice_take  <= 1'b0;
    mark_pop     <= 1'b0;

    // handshakes
    if (sequence_held && sequence_ready)
      sequence_held <= 1'b0;
    if (sram_response_valid && sram_response.tag[5:4] == 2'd0) begin
      response_got  <= 1'b1;
      response_data <= sram_response.rdata;
    end
    if (sram_response_valid && sram_response.tag[5:4] == 2'd3) begin
      prefetch_got         <= 1'b1;
      prefetch_outstanding <= 1'b0;
      prefetch_header      <= sram_response.rdata;
    end
    if (pending_resolve_valid && pending_resolve_ready)
      resolve_asked <= 1'b0;
    if (pending_resolve_answer_valid) begin
      resolve_got      <= 1'b1;
      resolve_found    <= pending_resolve_found;
      resolve_analyzer <= pending_resolve_analyzer;
      resolve_live     <= pending_resolve_live;
    end

    if (pending_open_valid) begin
      open_held     <= 1'b1;
      open_bucket   <= pending_open_bucket;
      open_reserved <= pending_open_reserved;
      next_valid    <= 1'b0;
    end
    if (pending_early_timeout_valid) begin
      early_held <= 1'b1;
      next_valid <= 1'b0;
    end
    if (pending_flush) begin
      flushing      <= 1'b1;
      flush_pointer <= '0;
    end
    if (resolve_hold != '0)
      resolve_hold <= resolve_hold - 7'd1;

    if (started) begin
      for (int a = 0; a < ANALYZERS; a++)
        if (started_analyzer == 3'(a))
          count_analyzer_released[a] <= count_analyzer_released[a] + 32'd1;
      if (started_fallback)
        count_timeout_frames <= count_timeout_frames + 32'd1;
      else
        count_released <= count_released + 32'd1;
    end

    log_fits <= {1'b0, log_used} + 20'(task_need) <= 21'(LOG_SIZE);
    if (state_hot[S_IDLE])
      flush_yield <= 1'b0;

    unique case (1'b1)
      state_hot[S_IDLE]:
        if (stage_yielded) begin
          stage_yielded    <= 1'b0;
          active_index     <= stage_index;
          task_session     <= stage_session;
          task_flag        <= 1'b1;
          stage_cached     <= 1'b0;
          resolve_got      <= 1'b1;
          resolve_found    <= stage_found;
          resolve_analyzer <= stage_analyzer;
          resolve_live     <= stage_live;
          return_hot       <= hot(S_STAGE_RESUME);
          state_hot        <= hot(S_INFO_WAIT);
        end else if (clearing) begin
          // every queue is free after reset
          info_write       <= 1'b1;
          info_write_queue <= clear_pointer;
          info_write_data  <= '0;
          clear_pointer    <= clear_pointer + 16'd1;
          if (clear_pointer == 16'(QUEUES - 1))
            clearing <= 1'b0;
        end else if (open_held)
          state_hot    <= hot(S_OPEN);
        else if (early_held) begin
          info_address <= alloc[QUEUE_BITS-1:0];
          state_hot    <= hot(S_EARLY);
        end else if (!next_valid) begin
          info_address <= alloc[QUEUE_BITS-1:0];
          state_hot    <= hot(S_REFRESH);
        end else if (start_count != '0 && report_room) begin
          {task_index, task_queue} <= start_fifo[start_head];
          active_index <= start_fifo[start_head][21:16];
          start_pop    <= 1'b1;
          state_hot    <= hot(S_START);
        end else if (answer_count != '0 && report_room) begin
          {task_queue, task_flag} <= answer_fifo[answer_head];
          answer_pop   <= 1'b1;
          info_address <= QUEUE_BITS'(answer_fifo[answer_head][16:1]);
          state_hot    <= hot(S_ANSWER);
        end else if (bind_count != '0) begin
          {task_queue, task_session} <= bind_fifo[bind_head];
          bind_pop     <= 1'b1;
          info_address <= QUEUE_BITS'(bind_fifo[bind_head][31:16]);
          state_hot    <= hot(S_BIND);
        end else if (flushing && !flush_yield) begin
          // a flush step gives the next turn to any other task
          flush_yield  <= 1'b1;
          info_address <= flush_pointer[QUEUE_BITS-1:0];
          state_hot    <= hot(S_FLUSH);
        end else if (mark_due && !mark_pop) begin
          info_address <= timeout_pointer[QUEUE_BITS-1:0];
          state_hot    <= hot(S_TIMEOUT);
        end else if (pick == 2'd0) begin
          turn         <= 2'd1;
          task_queue   <= pending_queue_number;
          task_length  <= pending_data.length;
          task_source  <= pending_data.source;
          task_need    <= record_pairs(pending_data.length);
          cache_index  <= pending_queue_number[3:0];
          info_address <= pending_queue_number[QUEUE_BITS-1:0];
          state_hot    <= hot(S_ENQUEUE);
        end else if (pick == 2'd1) begin
          turn         <= 2'd2;
          active_index <= choice_index;
          choice_take  <= 1'b1;
          return_hot   <= hot(S_STAGE);
          state_hot    <= hot(S_INFO_WAIT);
        end else if (pick == 2'd2) begin
          turn         <= 2'd0;
          task_queue   <= activate_pointer;
          info_address <= activate_pointer[QUEUE_BITS-1:0];
          state_hot    <= hot(S_ACTIVATE);
        end else if (tail_dirty) begin
          if (log_used == '0)
            tail_dirty <= 1'b0;
          else begin
            dropping <= 1'b0;
            state_hot <= hot(S_TAIL);
          end
        end

      // request, response and resolve steps shared by the tasks
      state_hot[S_ISSUE]:
        if (!sequence_held)
          state_hot <= return_hot;
      state_hot[S_WAIT_READ]:
        if (!sequence_held && response_got)
          state_hot <= return_hot;
      state_hot[S_INFO_READ]:
        state_hot <= hot(S_INFO_WAIT);
      state_hot[S_INFO_WAIT]:
        state_hot <= return_hot;
      state_hot[S_WAIT_RESOLVE]:
        if (resolve_got && !resolve_asked)
          state_hot <= return_hot;

      // allocation point
      state_hot[S_REFRESH]: begin
        return_hot <= hot(S_REFRESH_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_REFRESH_LOOK]: begin
        alloc_state <= info_read.state;
        if (!open_held && !early_held && !pending_open_valid && !pending_early_timeout_valid)
          next_valid <= 1'b1;
        state_hot <= hot(S_IDLE);
      end

      state_hot[S_OPEN]: begin
        open_held        <= 1'b0;
        info_write       <= 1'b1;
        info_write_queue <= alloc;
        info_write_data  <= '{nonempty: 1'b0, state: Q_PENDING, tag: open_reserved};
        sequence_held    <= 1'b1;
        sequence_request <= write_pair(descriptor_pair(alloc),
                                       queue_descriptor_t'{head: '0, tail: '0,
                                                           session: {10'd0, open_reserved},
                                                           bucket: open_bucket});
        cache_write       <= 1'b1;
        cache_write_index <= alloc[3:0];
        cache_write_data  <= '{valid: 1'b1, queue_number: alloc,
                               descriptor: '{head: '0, tail: '0, session: {10'd0, open_reserved},
                                             bucket: open_bucket},
                               header_valid: 1'b0, header_unit: '0, header: '0};
        alloc            <= queue_next(alloc);
        created          <= created + 16'd1;
        count_queues     <= count_queues + 32'd1;
        next_valid       <= 1'b0;
        return_hot       <= hot(S_IDLE);
        state_hot        <= hot(S_ISSUE);
      end

      state_hot[S_EARLY]: begin
        return_hot <= hot(S_EARLY_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_EARLY_LOOK]: begin
        early_held <= 1'b0;
        if (info_read.state == Q_PENDING) begin
          info_write           <= 1'b1;
          info_write_queue     <= alloc;
          info_write_data      <= '{nonempty: info_read.nonempty, state: Q_WAITING, tag: info_read.tag};
          count_early_timeouts <= count_early_timeouts + 32'd1;
          irq_pending_overflow <= 1'b1;
          rewind       = 1'b1;
          rewind_queue = alloc;
        end
        next_valid <= 1'b0;
        state_hot  <= hot(S_IDLE);
      end

      // the copy of a record has begun
      state_hot[S_START]:
        state_hot <= hot(S_START_APPLY);
      state_hot[S_START_APPLY]: begin
        if (entry_used && key_task) begin
          updated.staging = entry.staging - 2'd1;
          updated = drain_check(updated, send);
          active_write       <= 1'b1;
          active_write_index <= active_index;
          active_write_data  <= updated;
          report_push        <= send;
          report_push_data   <= drain_report(updated);
        end
        state_hot <= hot(S_IDLE);
      end

      // drain answer
      state_hot[S_ANSWER]: begin
        return_hot <= hot(S_ANSWER_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_ANSWER_LOOK]: begin
        task_info    <= info_read;
        active_index <= info_read.tag;
        return_hot   <= hot(S_ANSWER_APPLY);
        state_hot    <= hot((info_read.state == Q_ACTIVE) ? S_INFO_WAIT : S_IDLE);
      end
      state_hot[S_ANSWER_APPLY]: begin
        if (key_task) begin
          if (task_flag) begin
            info_write         <= 1'b1;
            info_write_queue   <= task_queue;
            info_write_data    <= '0;
            active_write       <= 1'b1;
            active_write_index <= active_index;
            active_write_data  <= '0;
            active_used[active_index] <= 1'b0;
            count_queues       <= count_queues - 32'd1;
          end else begin
            updated.drain_sent = 1'b0;
            if (entry.logged_since)
              updated = drain_check(updated, send);
            updated.logged_since = 1'b0;
            active_write       <= 1'b1;
            active_write_index <= active_index;
            active_write_data  <= updated;
            report_push        <= send;
            report_push_data   <= drain_report(updated);
          end
        end
        state_hot <= hot(S_IDLE);
      end

      // binding
      state_hot[S_BIND]: begin
        return_hot <= hot(S_BIND_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_BIND_LOOK]: begin
        task_info    <= info_read;
        active_index <= info_read.tag;
        case (info_read.state)
          Q_FREE:   state_hot <= hot(S_IDLE);
          Q_ACTIVE: begin
            return_hot <= hot(S_BIND_ACTIVE);
            state_hot <= hot(S_INFO_WAIT);
          end
          default: begin
            sequence_held    <= 1'b1;
            sequence_request <= read_pair(descriptor_pair(task_queue));
            response_got     <= 1'b0;
            return_hot       <= hot(S_BIND_WRITE);
            state_hot        <= hot(S_WAIT_READ);
          end
        endcase
      end
      state_hot[S_BIND_ACTIVE]: begin
        updated.session        = task_session;
        updated.analyzer_known = 1'b0;
        active_write       <= 1'b1;
        active_write_index <= active_index;
        active_write_data  <= updated;
        state_hot          <= hot(S_IDLE);
      end
      state_hot[S_BIND_WRITE]: begin
        descriptor         = response_descriptor;
        descriptor.session = task_session;
        cache_write        <= 1'b1;
        cache_write_index  <= task_queue[3:0];
        cache_write_data   <= '0;
        sequence_held    <= 1'b1;
        sequence_request <= write_pair(descriptor_pair(task_queue), descriptor);
        if (task_info.state == Q_PENDING) begin
          info_write       <= 1'b1;
          info_write_queue <= task_queue;
          info_write_data  <= '{nonempty: task_info.nonempty, state: Q_WAITING, tag: task_info.tag};
          rewind       = 1'b1;
          rewind_queue = task_queue;
        end
        return_hot <= hot(S_IDLE);
        state_hot <= hot(S_ISSUE);
      end

      // a lane frame into the log
      state_hot[S_ENQUEUE]: begin
        return_hot <= hot(S_ENQUEUE_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_ENQUEUE_LOOK]: begin
        task_info <= info_read;
        if (!log_fits) begin
          search_pointer <= timeout_pointer;
          search_left    <= created - checked;
          state_hot      <= hot(S_SEARCH);
        end else begin
          task_pair      <= log_write;
          stream_header  <= '{length: task_length, next: '0, has_next: 1'b0, queue_number: task_queue,
                              source: task_source, arrival: now_us, spare: '0};
          stream_start   <= 1'b1;
          stream_discard <= info_read.state == Q_FREE;
          active_index   <= info_read.tag;
          if (info_read.state == Q_FREE)
            state_hot       <= hot(S_ENQUEUE_DISCARD);
          else begin
            task_descriptor <= cached.descriptor;
            task_flag       <= cache_task_hit;
            if (info_read.state != Q_ACTIVE && !cache_task_hit) begin
              sequence_held    <= 1'b1;
              sequence_request <= read_pair(descriptor_pair(task_queue));
              response_got     <= 1'b0;
            end
            state_hot <= hot(S_ENQUEUE_STREAM);
          end
        end
      end
      state_hot[S_ENQUEUE_DISCARD]:
        if (!stream_start && stream_state == W_IDLE) begin
          report_push      <= 1'b1;
          report_push_data <= '{drain: 1'b0, lane: task_source, queue_number: task_queue, session: '0, bucket: '0};
          state_hot        <= hot(S_IDLE);
        end
      state_hot[S_ENQUEUE_STREAM]:
        if (!stream_start && stream_state == W_IDLE && !sequence_held
            && (task_info.state == Q_ACTIVE || task_flag || response_got)) begin
          if (task_info.state == Q_ACTIVE) begin
            live       = entry.nonempty;
            descriptor = '{head: entry.head, tail: entry.tail, session: entry.session, bucket: entry.bucket};
          end else begin
            live       = task_info.nonempty;
            descriptor = task_flag ? task_descriptor : response_descriptor;
          end
          task_flag       <= live;
          task_descriptor <= descriptor;
          tail_cached     <= cache_header_hit && cached.header_unit == descriptor.tail;
          state_hot       <= hot(S_ENQUEUE_CHECK);
        end
      state_hot[S_ENQUEUE_CHECK]:
        if (task_flag && tail_cached) begin
          task_header <= cached.header;
          state_hot   <= hot(S_ENQUEUE_LINK);
        end else if (task_flag) begin
          sequence_held    <= 1'b1;
          sequence_request <= read_pair(LOG_PAIR_BASE + 20'({task_descriptor.tail, 1'b0}));
          response_got     <= 1'b0;
          return_hot       <= hot(S_ENQUEUE_TAIL);
          state_hot        <= hot(S_WAIT_READ);
        end else
          state_hot <= hot(S_ENQUEUE_FINISH);
      state_hot[S_ENQUEUE_TAIL]: begin
        task_header <= response_header;
        state_hot   <= hot(S_ENQUEUE_LINK);
      end
      state_hot[S_ENQUEUE_LINK]: begin
        header          = task_header;
        header.next     = task_pair;
        header.has_next = 1'b1;
        sequence_held    <= 1'b1;
        sequence_request <= write_pair(LOG_PAIR_BASE + 20'({task_descriptor.tail, 1'b0}), header);
        return_hot       <= hot(S_ENQUEUE_FINISH);
        state_hot        <= hot(S_ISSUE);
      end
      state_hot[S_ENQUEUE_FINISH]: begin
        if (task_info.state == Q_ACTIVE) begin
          if (!entry.nonempty)
            updated.head = task_pair[18:1];
          updated.tail     = task_pair[18:1];
          updated.nonempty = 1'b1;
          if (entry.drain_sent)
            updated.logged_since = 1'b1;
          // a prefetched tail header misses this link, so it is patched
          if (entry.nonempty && prefetch_queue == task_queue && key_prefetch_tail) begin
            prefetch_link      <= 1'b1;
            prefetch_link_next <= task_pair;
          end
          active_write       <= 1'b1;
          active_write_index <= active_index;
          active_write_data  <= updated;
          state_hot          <= hot(S_IDLE);
        end else begin
          descriptor.tail = task_pair[18:1];
          if (!task_flag)
            descriptor.head = task_pair[18:1];
          sequence_held    <= 1'b1;
          sequence_request <= write_pair(descriptor_pair(task_queue), descriptor);
          info_write       <= 1'b1;
          info_write_queue <= task_queue;
          info_write_data  <= '{nonempty: 1'b1, state: task_info.state, tag: task_info.tag};
          return_hot       <= hot(S_IDLE);
          state_hot        <= hot(S_ISSUE);
        end
        cache_write       <= 1'b1;
        cache_write_index <= task_queue[3:0];
        cache_write_data  <= '{valid: task_info.state != Q_ACTIVE, queue_number: task_queue, descriptor: descriptor,
                               header_valid: 1'b1, header_unit: task_pair[18:1], header: stream_header};
        report_push      <= 1'b1;
        report_push_data <= '{drain: 1'b0, lane: task_source, queue_number: task_queue, session: '0, bucket: '0};
        count_enqueued   <= count_enqueued + 32'd1;
        log_write        <= pair_add(task_pair, task_need);
        log_used         <= log_used + 20'(task_need);
      end

      // full log: time out the oldest pending queue early, then drop the
      // oldest records until the frame fits. Every pending queue is at or
      // after the timeout pointer.
      state_hot[S_SEARCH]:
        if (search_left == '0)
          state_hot    <= hot(S_DROP);
        else begin
          info_address <= search_pointer[QUEUE_BITS-1:0];
          state_hot    <= hot(S_SEARCH_WAIT);
        end
      state_hot[S_SEARCH_WAIT]: begin
        return_hot <= hot(S_SEARCH_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_SEARCH_LOOK]:
        if (info_read.state == Q_PENDING) begin
          info_write           <= 1'b1;
          info_write_queue     <= search_pointer;
          info_write_data      <= '{nonempty: info_read.nonempty, state: Q_WAITING, tag: info_read.tag};
          count_early_timeouts <= count_early_timeouts + 32'd1;
          irq_pending_overflow <= 1'b1;
          rewind       = 1'b1;
          rewind_queue = search_pointer;
          state_hot      <= hot(S_DROP);
        end else begin
          search_pointer <= queue_next(search_pointer);
          search_left    <= search_left - 16'd1;
          state_hot      <= hot(S_SEARCH);
        end
      state_hot[S_DROP]:
        if (log_fits || log_used == '0) begin
          info_address <= task_queue[QUEUE_BITS-1:0];
          state_hot    <= hot(S_ENQUEUE);
        end else if (report_room) begin
          dropping <= 1'b1;
          state_hot <= hot(S_TAIL);
        end

      // record at the log tail: skipped when dead, dropped when the log is full
      state_hot[S_TAIL]: begin
        sequence_held    <= 1'b1;
        sequence_request <= read_pair(LOG_PAIR_BASE + 20'(log_tail));
        response_got     <= 1'b0;
        return_hot       <= hot(S_TAIL_INFO);
        state_hot        <= hot(S_WAIT_READ);
      end
      state_hot[S_TAIL_INFO]: begin
        task_header  <= response_header;
        info_address <= response_header.queue_number[QUEUE_BITS-1:0];
        state_hot    <= hot(S_TAIL_WAIT);
      end
      state_hot[S_TAIL_WAIT]: begin
        return_hot <= hot(S_TAIL_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_TAIL_LOOK]: begin
        task_info    <= info_read;
        active_index <= info_read.tag;
        if (info_read.state == Q_FREE || (info_read.state != Q_ACTIVE && !info_read.nonempty))
          state_hot <= hot(S_TAIL_ADVANCE);
        else if (info_read.state == Q_ACTIVE) begin
          return_hot <= hot(S_TAIL_CHECK);
          state_hot <= hot(S_INFO_WAIT);
        end
        else begin
          sequence_held    <= 1'b1;
          sequence_request <= read_pair(descriptor_pair(task_header.queue_number));
          response_got     <= 1'b0;
          return_hot       <= hot(S_TAIL_CHECK);
          state_hot        <= hot(S_WAIT_READ);
        end
      end
      state_hot[S_TAIL_CHECK]: begin
        if (task_info.state == Q_ACTIVE) begin
          descriptor = '{head: entry.head, tail: entry.tail, session: entry.session, bucket: entry.bucket};
          live = entry_used && entry.nonempty && key_header && key_at_tail;
        end else begin
          descriptor = response_descriptor;
          live = descriptor.head == tail_unit;
        end
        task_descriptor <= descriptor;
        if (!live)
          state_hot  <= hot(S_TAIL_ADVANCE);
        else if (!dropping) begin
          tail_dirty <= 1'b0;
          state_hot  <= hot(S_IDLE);
        end else begin
          resolve_asked <= 1'b1;
          resolve_got   <= 1'b0;
          pending_resolve_session <= descriptor.session;
          return_hot              <= hot(S_TAIL_RESOLVED);
          state_hot               <= hot(S_WAIT_RESOLVE);
        end
      end
      state_hot[S_TAIL_RESOLVED]:
        if (!resolve_found && !resolve_reserved) begin
          resolve_asked <= 1'b1;
          resolve_got   <= 1'b0;
          pending_resolve_session <= {10'd0, (task_info.state == Q_ACTIVE) ? entry.reserved : task_info.tag};
          state_hot               <= hot(S_WAIT_RESOLVE);
        end else begin
          for (int a = 0; a < ANALYZERS; a++)
            if (resolve_found && resolve_live && resolve_analyzer == 3'(a))
              record_drop[a] <= 1'b1;
          count_record_drops   <= count_record_drops + 32'd1;
          irq_pending_overflow <= 1'b1;
          cache_write          <= 1'b1;
          cache_write_index    <= task_header.queue_number[3:0];
          cache_write_data     <= '0;
          if (task_info.state == Q_ACTIVE) begin
            if (key_single)
              updated.nonempty = 1'b0;
            else
              updated.head = task_header.next[18:1];
            updated = drain_check(updated, send);
            active_write       <= 1'b1;
            active_write_index <= active_index;
            active_write_data  <= updated;
            report_push        <= send;
            report_push_data   <= drain_report(updated);
            state_hot          <= hot(S_TAIL_ADVANCE);
          end else if (descriptor.head == descriptor.tail) begin
            info_write       <= 1'b1;
            info_write_queue <= task_header.queue_number;
            info_write_data  <= '{nonempty: 1'b0, state: task_info.state, tag: task_info.tag};
            state_hot        <= hot(S_TAIL_ADVANCE);
          end else begin
            descriptor.head = task_header.next[18:1];
            sequence_held    <= 1'b1;
            sequence_request <= write_pair(descriptor_pair(task_header.queue_number), descriptor);
            return_hot       <= hot(S_TAIL_ADVANCE);
            state_hot        <= hot(S_ISSUE);
          end
        end
      state_hot[S_TAIL_ADVANCE]: begin
        log_tail <= tail_after;
        log_used <= used_after;
        // the fit is registered, so it is looked at one clock later
        return_hot <= hot(S_DROP);
        state_hot <= hot(dropping ? S_INFO_WAIT : S_IDLE);
      end

      // timeouts, one queue a step
      state_hot[S_TIMEOUT]:
        if (mark_reached) begin
          mark_pop <= 1'b1;
          state_hot <= hot(S_IDLE);
        end else begin
          return_hot <= hot(S_TIMEOUT_LOOK);
          state_hot <= hot(S_INFO_READ);
        end
      state_hot[S_TIMEOUT_LOOK]: begin
        if (info_read.state == Q_PENDING) begin
          info_write       <= 1'b1;
          info_write_queue <= timeout_pointer;
          info_write_data  <= '{nonempty: info_read.nonempty, state: Q_WAITING, tag: info_read.tag};
          count_timeouts   <= count_timeouts + 32'd1;
          rewind       = 1'b1;
          rewind_queue = timeout_pointer;
        end
        timeout_pointer <= queue_next(timeout_pointer);
        checked         <= checked + 16'd1;
        state_hot       <= hot(S_IDLE);
      end

      state_hot[S_FLUSH]: begin
        return_hot <= hot(S_FLUSH_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_FLUSH_LOOK]: begin
        if (info_read.state == Q_PENDING) begin
          info_write       <= 1'b1;
          info_write_queue <= flush_pointer;
          info_write_data  <= '{nonempty: info_read.nonempty, state: Q_WAITING, tag: info_read.tag};
          count_timeouts   <= count_timeouts + 32'd1;
          rewind       = 1'b1;
          rewind_queue = flush_pointer;
        end
        flush_pointer <= flush_pointer + 16'd1;
        if (flush_pointer == 16'(QUEUES - 1))
          flushing <= 1'b0;
        state_hot <= hot(S_IDLE);
      end

      // a waiting queue enters the active set
      state_hot[S_ACTIVATE]: begin
        return_hot <= hot(S_ACTIVATE_LOOK);
        state_hot <= hot(S_INFO_READ);
      end
      state_hot[S_ACTIVATE_LOOK]: begin
        task_info  <= info_read;
        task_index <= active_free;
        // the turn was given on the registered room, which may have been a
        // clock old
        if (!active_room || waiting_count == '0)
          state_hot <= hot(S_IDLE);
        else begin
          if (activate_pointer == task_queue)
            activate_pointer <= queue_next(task_queue);
          if (info_read.state == Q_WAITING) begin
            sequence_held    <= 1'b1;
            sequence_request <= read_pair(descriptor_pair(task_queue));
            response_got     <= 1'b0;
            return_hot       <= hot(S_ACTIVATE_APPLY);
            state_hot        <= hot(S_WAIT_READ);
          end else
            state_hot <= hot(S_IDLE);
        end
      end
      state_hot[S_ACTIVATE_APPLY]: begin
        descriptor = response_descriptor;
        updated = '{valid: 1'b1, queue_number: task_queue, head: descriptor.head, tail: descriptor.tail,
                    nonempty: task_info.nonempty, session: descriptor.session,
                    reserved: task_info.tag, bucket: descriptor.bucket, drain_sent: 1'b0,
                    logged_since: 1'b0, staging: 2'd0, analyzer_known: 1'b0, analyzer: 3'd0};
        updated = drain_check(updated, send);
        active_write       <= 1'b1;
        active_write_index <= task_index;
        active_write_data  <= updated;
        active_used[task_index] <= 1'b1;
        report_push        <= send;
        report_push_data   <= drain_report(updated);
        info_write         <= 1'b1;
        info_write_queue   <= task_queue;
        info_write_data    <= '{nonempty: task_info.nonempty, state: Q_ACTIVE, tag: task_index};
        waiting_down = 1'b1;
        state_hot          <= hot(S_IDLE);
      end

      // release: resolve the session, read the head record into a staging
      // buffer and pop it from the queue
      state_hot[S_STAGE]:
        if (!entry_used || !entry.nonempty)
          state_hot        <= hot(S_IDLE);
        else begin
          task_session     <= entry.session;
          resolve_asked    <= 1'b1;
          resolve_got      <= 1'b0;
          pending_resolve_session <= entry.session;
          cache_index      <= entry.queue_number[3:0];
          return_hot       <= hot(S_STAGE_LOOK);
          state_hot        <= hot(S_INFO_WAIT);
        end
      state_hot[S_STAGE_LOOK]: begin
        stage_prefetch <= prefetch_hit;
        stage_cache    <= cached.header_valid && cached.queue_number == entry.queue_number
                          && cached.header_unit == entry.head && key_single;
        stage_header   <= cached.header;
        state_hot      <= hot(S_STAGE_PICK);
      end
      state_hot[S_STAGE_PICK]: begin
        // the head header comes from the prefetch, from the cache when the
        // head is the record just logged, or from the SRAM
        prefetch_valid <= 1'b0;
        task_flag      <= stage_prefetch;
        stage_cached   <= 1'b0;
        if (!stage_prefetch && stage_cache) begin
          stage_cached <= 1'b1;
          task_header  <= stage_header;
        end else if (!stage_prefetch) begin
          sequence_held    <= 1'b1;
          sequence_request <= read_pair(LOG_PAIR_BASE + 20'({entry.head, 1'b0}));
          response_got     <= 1'b0;
        end
        state_hot <= hot(S_STAGE_WAIT);
      end
      state_hot[S_STAGE_WAIT]:
        if (task_flag && !prefetch_got && resolve_got && !resolve_asked && enqueue_possible) begin
          // a lane frame is logged while the prefetched header is on its
          // way, and the staging resumes afterwards
          stage_yielded    <= 1'b1;
          stage_index      <= active_index;
          stage_session    <= task_session;
          stage_found      <= resolve_found;
          stage_analyzer   <= resolve_analyzer;
          stage_live       <= resolve_live;
          task_queue       <= pending_queue_number;
          task_length      <= pending_data.length;
          task_source      <= pending_data.source;
          task_need        <= record_pairs(pending_data.length);
          cache_index      <= pending_queue_number[3:0];
          info_address     <= pending_queue_number[QUEUE_BITS-1:0];
          state_hot        <= hot(S_ENQUEUE);
        end else if (stage_cached) begin
          if (resolve_got && !resolve_asked)
            state_hot <= hot(S_STAGE_RESOLVED);
        end else if (resolve_got && !resolve_asked
                     && (task_flag ? prefetch_got : response_got && !sequence_held)) begin
          header = task_flag ? prefetch_header : response_header;
          if (task_flag && prefetch_link) begin
            header.next     = prefetch_link_next;
            header.has_next = 1'b1;
          end
          // a prefetched tail header can miss a link written after it was read
          if (task_flag && !header.has_next && !key_single) begin
            task_flag        <= 1'b0;
            sequence_held    <= 1'b1;
            sequence_request <= read_pair(LOG_PAIR_BASE + 20'({entry.head, 1'b0}));
            response_got     <= 1'b0;
          end else begin
            task_header <= header;
            state_hot   <= hot(S_STAGE_RESOLVED);
          end
        end
      state_hot[S_STAGE_RESUME]:
        // the logged frame may have dropped the record the prefetch holds
        if (entry_used && entry.nonempty && key_prefetch)
          state_hot <= hot(S_STAGE_WAIT);
        else
          state_hot <= hot(S_IDLE);
      state_hot[S_STAGE_RESOLVED]: begin
        if (!resolve_found && !task_reserved) begin
          // the session was freed: the rest of the queue goes to its reserved session
          updated.session = {10'd0, entry.reserved};
          task_session    <= {10'd0, entry.reserved};
          resolve_asked   <= 1'b1;
          resolve_got     <= 1'b0;
          pending_resolve_session <= {10'd0, entry.reserved};
          return_hot              <= hot(S_STAGE_RESOLVED);
          state_hot               <= hot(S_WAIT_RESOLVE);
        end else if (!resolve_found || !resolve_live) begin
          updated.analyzer_known = 1'b0;
          resolve_hold <= 7'(CYCLES_PER_US);
          state_hot    <= hot(S_IDLE);
        end else begin
          updated.analyzer_known = 1'b1;
          updated.analyzer       = resolve_analyzer;
          if (space_ok[resolve_analyzer]) begin
            load_valid    <= 1'b1;
            load_length   <= task_header.length;
            load_source   <= task_header.source;
            load_analyzer <= resolve_analyzer;
            load_fallback <= task_reserved;
            load_entry    <= active_index;
            load_queue    <= entry.queue_number;
            task_words    <= 8'((12'(task_header.length) + 12'd7) >> 3);
            task_pair     <= pair_add({entry.head, 1'b0}, 19'd1);
            task_flag     <= load_buffer;
            state_hot     <= hot(S_STAGE_DATA);
            if (task_header.has_next && !prefetch_outstanding) begin
              prefetch_link        <= 1'b0;
              prefetch_valid       <= 1'b1;
              prefetch_entry       <= active_index;
              prefetch_queue       <= entry.queue_number;
              prefetch_unit        <= task_header.next[18:1];
              prefetch_got         <= 1'b0;
              prefetch_outstanding <= 1'b1;
              sequence_held        <= 1'b1;
              sequence_request     <= '{write: 1'b0, pair: LOG_PAIR_BASE + 20'(task_header.next), wdata: '0,
                                        tag: 6'b110000};
            end
          end else
            state_hot <= hot(S_IDLE);
        end
        active_write       <= 1'b1;
        active_write_index <= active_index;
        active_write_data  <= updated;
      end
      state_hot[S_STAGE_DATA]:
        if (!sequence_held || sequence_ready) begin
          if (task_words == '0) begin
            if (!sequence_held)
              state_hot <= hot(S_STAGE_POP);
          end else begin
            sequence_held    <= 1'b1;
            sequence_request <= '{write: 1'b0, pair: LOG_PAIR_BASE + 20'(task_pair), wdata: '0,
                                  tag: {task_flag, !task_flag, 4'd0}};
            task_pair        <= pair_add(task_pair, 19'd1);
            task_words       <= task_words - 8'd1;
          end
        end
      state_hot[S_STAGE_POP]: begin
        updated.staging = entry.staging + 2'd1;
        if (key_single)
          updated.nonempty = 1'b0;
        else
          updated.head = task_header.next[18:1];
        active_write       <= 1'b1;
        active_write_index <= active_index;
        active_write_data  <= updated;
        // a record popped at the log tail moves the tail past it. When the
        // queue's next record follows at once, the new tail is live and
        // needs no check.
        if (key_at_tail) begin
          log_tail <= tail_after;
          log_used <= used_after;
          tail_dirty <= !(updated.nonempty && {updated.head, 1'b0} == tail_after);
        end else
          tail_dirty <= 1'b1;
        state_hot <= hot(S_IDLE);
      end

      default: state_hot <= hot(S_IDLE);
    endcase

    // the activation pointer stays at or before the oldest waiting queue. A
    // queue that became waiting is applied one clock later to keep the ring
    // compare out of the state decode.
    rewind_held  <= rewind;
    rewind_queue_held <= rewind_queue;
    waiting_up = rewind_held;
    if (rewind_held && (waiting_count == '0
                        || ring_rank(rewind_queue_held, alloc) < ring_rank(activate_pointer, alloc)))
      activate_pointer <= rewind_queue_held;
    waiting_count <= waiting_count + 16'(waiting_up) - 16'(waiting_down);

    // the published state of the allocation point follows every write to it
    if (info_write && info_write_queue == alloc)
      alloc_state <= info_write_data.state;

    if (reset) begin
      state_hot        <= hot(S_IDLE);
      alloc            <= '0;
      alloc_state      <= Q_FREE;
      next_valid       <= 1'b0;
      open_held        <= 1'b0;
      early_held       <= 1'b0;
      clearing         <= 1'b1;
      clear_pointer    <= '0;
      activate_pointer <= '0;
      waiting_count    <= '0;
      timeout_pointer  <= '0;
      created          <= '0;
      checked          <= '0;
      flushing         <= 1'b0;
      flush_yield      <= 1'b0;
      rewind_held      <= 1'b0;
      stage_yielded    <= 1'b0;
      flush_pointer    <= '0;
      tail_dirty       <= 1'b0;
      dropping         <= 1'b0;
      turn             <= '0;
      resolve_hold     <= '0;
      active_used      <= '0;
      log_write        <= '0;
      log_tail         <= '0;
      log_used         <= '0;
      sequence_held    <= 1'b0;
      response_got     <= 1'b0;
      resolve_got      <= 1'b0;
      resolve_asked    <= 1'b0;
      prefetch_valid   <= 1'b0;
      prefetch_got     <= 1'b0;
      prefetch_outstanding <= 1'b0;
      prefetch_link    <= 1'b0;
      count_queues     <= '0;
      count_enqueued   <= '0;
      count_released   <= '0;
      count_timeouts   <= '0;
      count_timeout_frames <= '0;
      count_early_timeouts <= '0;
      count_record_drops   <= '0;
      for (int a = 0; a < ANALYZERS; a++)
        count_analyzer_released[a] <= '0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && pending_valid && pending_data.first && 32'(pending_data.source) >= TAPS)
      $error("pending_manager: frame from tap %0d", pending_data.source);
`endif

  // register file
  always_ff @(posedge clk) begin
    if (reg_request.valid) begin
      reg_rdata <= '0;
      if (!reg_request.write) begin
        if (reg_request.address == 16'h0005)
          reg_rdata <= {17'd0, timeout_us};
        else if (reg_request.address[15:4] == 12'h050)
          case (reg_request.address[3:0])
            4'd0: reg_rdata <= count_queues;
            4'd1: reg_rdata <= count_enqueued;
            4'd2: reg_rdata <= count_released;
            4'd3: reg_rdata <= count_timeouts;
            4'd4: reg_rdata <= count_timeout_frames;
            4'd5: reg_rdata <= count_early_timeouts;
            4'd6: reg_rdata <= count_record_drops;
            4'd7: reg_rdata <= {12'd0, log_used};
            default: ;
          endcase
        else
          for (int a = 0; a < ANALYZERS; a++)
            if (reg_request.address == 16'h0107 + 16'(16 * a))
              reg_rdata <= count_analyzer_released[a];
      end else if (reg_request.address == 16'h0005) begin
        if (reg_request.wdata[14:0] == '0)
          timeout_us <= 15'd1;
        else if (reg_request.wdata[14:0] > 15'(TIMEOUT_MAX))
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
