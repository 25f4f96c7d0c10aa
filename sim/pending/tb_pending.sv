module tb_pending;
  import npb_pkg::*;

  parameter int TAPS          = 4;
  parameter int ANALYZERS     = 4;
  parameter int QUEUES        = 64;
  parameter int LOG_SIZE      = 4096;
  parameter int CYCLES_PER_US = 90;

  localparam int KEYS = 128;

  logic clk = 1'b0;
  logic reset = 1'b1;
  longint now = 0;

  always #5 clk = ~clk;
  always @(posedge clk) now <= now + 1;

  // device under test
  stream64_t            pending_data;
  logic                 pending_valid;
  logic                 pending_ready;
  logic [15:0]          pending_queue_number;
  stream64_t            release_data;
  logic                 release_valid;
  logic                 release_ready;
  logic [2:0]           release_analyzer;
  logic [ANALYZERS-1:0] release_space_ok;
  logic [ANALYZERS-1:0] record_drop;
  logic                 pending_next_valid;
  logic [15:0]          pending_next_queue;
  logic [1:0]           pending_next_state;
  logic                 pending_open_valid;
  logic [17:0]          pending_open_bucket;
  logic [5:0]           pending_open_reserved;
  logic                 pending_early_timeout_valid;
  logic                 pending_bind_valid;
  logic [15:0]          pending_bind_queue;
  logic [15:0]          pending_bind_session;
  logic                 pending_bind_ready;
  logic                 pending_report_valid;
  logic                 pending_report_drain;
  logic [2:0]           pending_report_lane;
  logic [15:0]          pending_report_queue;
  logic [15:0]          pending_report_session;
  logic [17:0]          pending_report_bucket;
  logic                 pending_report_ready;
  logic                 pending_drain_answer_valid;
  logic [15:0]          pending_drain_answer_queue;
  logic                 pending_drain_answer_done;
  logic                 pending_session_ask;
  logic                 pending_session_valid;
  logic [15:0]          pending_session;
  logic                 pending_resolve_valid;
  logic [15:0]          pending_resolve_session;
  logic                 pending_resolve_ready;
  logic                 pending_resolve_answer_valid;
  logic                 pending_resolve_found;
  logic [2:0]           pending_resolve_analyzer;
  logic                 pending_resolve_live;
  logic                 pending_fallback_valid;
  logic [2:0]           pending_fallback_analyzer;
  logic                 pending_flush;
  logic                 pending_all_free;
  logic                 pending_walking;
  sram_req_t            sram_request;
  logic                 sram_request_valid;
  logic                 sram_request_ready;
  sram_rsp_t            sram_response;
  logic                 sram_response_valid;
  logic                 sram_restart;
  reg_request_t         reg_request;
  logic [31:0]          reg_rdata;
  logic                 irq_pending_overflow;

  pending_manager #(
    .TAPS(TAPS), .ANALYZERS(ANALYZERS), .CYCLES_PER_US(CYCLES_PER_US), .QUEUES(QUEUES), .LOG_SIZE(LOG_SIZE)
  ) dut (.*);

  // results
  int passed = 0;
  int failed = 0;
  bit break_expectation;
  bit trace;
  bit profile;
  string case_filter;
  string test_name;

  function automatic void check(input bit condition, input string message);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s: %s (cycle %0d)", test_name, message, now);
    end
  endfunction

  // frames
  typedef struct {
    int     tap;
    int     key;
    int     length;
    string  name;
    longint decided;
    int     disposition;   // 0 direct, 1 pending, 2 fallback
    int     queue;
    int     outputs;
    int     analyzer;
    longint left;
  } frame_t;

  frame_t frames [$];
  int     output_order [$];

  function automatic byte frame_byte(input int id, input int index);
    if (index < 4)
      return byte'(id >> (8 * (3 - index)));
    return byte'(id * 5 + index * 13);
  endfunction

  // keys and sessions of the stand-in engine
  typedef enum int {K_UNBOUND, K_PENDING, K_BOUND} key_state_t;
  key_state_t key_state   [KEYS];
  int         key_queue   [KEYS];
  int         key_session [KEYS];
  bit         key_flushed [KEYS];
  bit         session_valid [int];
  int         session_analyzer [int];
  int         next_session;
  bit         no_live_analyzer;

  function automatic int reserved_of(input int key);
    return (key * 11 + 5) % 64;
  endfunction

  function automatic int analyzer_of(input int session);
    if (session < 64)
      return session % ANALYZERS;
    return session_analyzer[session];
  endfunction

  // engine request list in engine order
  typedef struct {
    longint at;
    bit     binding;
    int     frame;
    int     key;
    int     session;
  } request_t;

  request_t requests [$];
  int       inflight [TAPS][$];
  int       handover [TAPS][$];
  longint   handover_ready [TAPS][$];
  int       handover_delay_max;
  int       reports_logged;
  int       drain_ends;
  int       drain_busy;
  int       fallback_pulses [8];
  int       drop_pulses [8];
  int       irq_pulses;

  function automatic void add_request(input request_t request);
    int position;
    position = requests.size();
    while (position > 0 && requests[position - 1].at > request.at)
      position--;
    requests.insert(position, request);
  endfunction

  function automatic int new_frame(input int tap, input int key, input int length, input string name,
                                   input longint at);
    frame_t   frame;
    request_t request;
    frame = '{tap: tap, key: key, length: length, name: name, decided: -1, disposition: -1, queue: -1,
              outputs: 0, analyzer: -1, left: -1};
    frames.push_back(frame);
    request = '{at: at, binding: 1'b0, frame: frames.size() - 1, key: key, session: 0};
    add_request(request);
    return frames.size() - 1;
  endfunction

  function automatic void new_bind(input int key, input int session, input longint at);
    request_t request;
    request = '{at: at, binding: 1'b1, frame: -1, key: key, session: session};
    add_request(request);
  endfunction

  function automatic int open_session(input int analyzer);
    int session;
    session = next_session++;
    session_valid[session]    = 1'b1;
    session_analyzer[session] = analyzer;
    return session;
  endfunction

  function automatic void deliver(input int id, input int analyzer);
    if (trace)
      $display("%0d deliver frame %0d to %0d", now, id, analyzer);
    frames[id].outputs++;
    frames[id].analyzer = analyzer;
    frames[id].left     = now;
    output_order.push_back(id);
  endfunction

  // a drain end being served, from its take to its answer, as in the engine.
  // A drain end is taken only with no binding on its way.
  bit   drain_serving;
  bit   bind_outstanding;
  bit   hold_drain_ends;
  logic report_ready_random;
  logic drain_take_now;

  assign pending_report_ready = report_ready_random
                                && !(pending_report_valid && pending_report_drain
                                     && (drain_serving || pending_bind_valid || bind_outstanding
                                         || hold_drain_ends));
  assign drain_take_now = pending_report_valid && pending_report_ready && pending_report_drain;

  // stand-in engine: one request a clock, in engine order
  bit          bind_busy;
  logic [15:0] bind_queue_held;
  logic [15:0] bind_session_held;
  int          bind_backlog_queue [$];
  int          bind_backlog_session [$];

  always @(posedge clk) begin
    pending_open_valid          <= 1'b0;
    pending_early_timeout_valid <= 1'b0;
    if (reset) begin
      pending_bind_valid <= 1'b0;
    end else begin
      if (pending_bind_valid && pending_bind_ready) begin
        pending_bind_valid <= 1'b0;
        bind_backlog_queue.pop_front();
        bind_backlog_session.pop_front();
      end
      // the binding on the port stays first in the backlog until it is taken
      if ((!pending_bind_valid || pending_bind_ready) && bind_backlog_queue.size() != 0) begin
        pending_bind_valid   <= 1'b1;
        pending_bind_queue   <= 16'(bind_backlog_queue[0]);
        pending_bind_session <= 16'(bind_backlog_session[0]);
      end

      // the engine executes no request while its drain end server runs
      if (requests.size() != 0 && requests[0].at <= now && !drain_serving && !drain_take_now) begin
        request_t request;
        bit       taken;
        request = requests[0];
        taken = 1'b1;
        if (request.binding) begin
          case (key_state[request.key])
            K_PENDING: begin
              key_session[request.key] = request.session;
              bind_backlog_queue.push_back(key_queue[request.key]);
              bind_backlog_session.push_back(request.session);
            end
            default: begin
              key_state[request.key]   = K_BOUND;
              key_session[request.key] = request.session;
            end
          endcase
        end else begin
          int id;
          int key;
          id  = request.frame;
          key = request.key;
          frames[id].decided = now;
          if (trace)
            $display("%0d decide frame %0d key %0d tap %0d state %0d next %0d %0d %0d", now, id, key, frames[id].tap, key_state[key], pending_next_valid, pending_next_queue, pending_next_state);
          case (key_state[key])
            K_BOUND: begin
              frames[id].disposition = key_session[key] < 64 ? 2 : 0;
              deliver(id, analyzer_of(key_session[key]));
            end
            K_PENDING: begin
              frames[id].disposition = 1;
              frames[id].queue = key_queue[key];
              inflight[frames[id].tap].push_back(key_queue[key]);
              handover[frames[id].tap].push_back(id);
              handover_ready[frames[id].tap].push_back(now + 1 + longint'($urandom_range(handover_delay_max)));
            end
            // the allocation point is published a clock after the open
            // that takes it, as the table engine's steps allow
            default:
              if (!pending_next_valid || pending_open_valid || pending_early_timeout_valid)
                taken = 1'b0;
              else if (pending_next_state == 2'd0) begin
                pending_open_valid    <= 1'b1;
                pending_open_bucket   <= 18'(key * 977);
                pending_open_reserved <= 6'(reserved_of(key));
                key_state[key] = K_PENDING;
                key_queue[key] = int'(pending_next_queue);
                key_session[key] = reserved_of(key);
                frames[id].disposition = 1;
                frames[id].queue = key_queue[key];
                inflight[frames[id].tap].push_back(key_queue[key]);
                handover[frames[id].tap].push_back(id);
                handover_ready[frames[id].tap].push_back(now + 1 + longint'($urandom_range(handover_delay_max)));
              end else begin
                if (pending_next_state == 2'd1)
                  pending_early_timeout_valid <= 1'b1;
                frames[id].disposition = 2;
                deliver(id, analyzer_of(reserved_of(key)));
              end
          endcase
        end
        if (taken)
          void'(requests.pop_front());
      end
      bind_outstanding = bind_backlog_queue.size() != 0;
    end
  end

  // ordered path: logged reports and drain ends. Like the engine, the stand-in
  // serves one drain end at a time and takes it only when every binding it
  // has made is with the manager. A drain end found done asks the manager for
  // the queue's session, which must be the key's newest binding, or its
  // reserved session.
  int     answer_queue [$];
  bit     answer_done [$];
  longint answer_time [$];
  int     report_hold;
  int     ask_key;
  int     ask_queue;
  int     ask_report_session;
  int     session_answers;
  int     session_late;
  int     answers_from_fifo;

  // drain sessions answered from a binding not yet applied
  always @(posedge clk)
    if (!reset && dut.ask_look && dut.ask_match != '0)
      answers_from_fifo++;

  always @(posedge clk) begin
    pending_drain_answer_valid <= 1'b0;
    if (reset) begin
      report_ready_random  <= 1'b0;
      pending_session_ask  <= 1'b0;
      drain_serving = 1'b0;
      report_hold = 0;
    end else begin
      if (pending_report_valid && pending_report_ready) begin
        if (!pending_report_drain) begin
          int lane;
          lane = int'(pending_report_lane);
          reports_logged++;
          if (trace)
            $display("%0d logged lane %0d queue %0d", now, lane, pending_report_queue);
          if (lane >= TAPS || inflight[lane].size() == 0)
            check(1'b0, $sformatf("logged report for lane %0d with nothing in flight", lane));
          else begin
            check(inflight[lane][0] == int'(pending_report_queue),
                  $sformatf("logged report of lane %0d names queue %0d, expected %0d", lane,
                            pending_report_queue, inflight[lane][0]));
            void'(inflight[lane].pop_front());
          end
        end else begin
          int count;
          int queue;
          queue = int'(pending_report_queue);
          if (trace)
            $display("%0d drain end queue %0d session %0d", now, queue, pending_report_session);
          count = 0;
          drain_ends++;
          drain_serving = 1'b1;
          for (int l = 0; l < TAPS; l++)
            foreach (inflight[l][i])
              if (inflight[l][i] == queue)
                count++;
          if (count == 0) begin
            ask_key   = -1;
            ask_queue = queue;
            for (int k = 0; k < KEYS; k++)
              if (key_state[k] == K_PENDING && key_queue[k] == queue && key_flushed[k]) begin
                key_state[k]   = K_UNBOUND;
                key_flushed[k] = 1'b0;
              end else if (key_state[k] == K_PENDING && key_queue[k] == queue)
                ask_key = k;
            if (ask_key >= 0) begin
              ask_report_session = int'(pending_report_session);
              pending_session_ask        <= 1'b1;
              pending_drain_answer_queue <= 16'(queue);
            end else begin
              answer_queue.push_back(queue);
              answer_done.push_back(1'b1);
              answer_time.push_back(now + 2 + longint'($urandom_range(6)));
            end
          end else begin
            drain_busy++;
            answer_queue.push_back(queue);
            answer_done.push_back(1'b0);
            answer_time.push_back(now + 2 + longint'($urandom_range(6)));
          end
        end
      end
      if (pending_session_valid) begin
        session_answers++;
        if (int'(pending_session) != ask_report_session)
          session_late++;
        if (trace)
          $display("%0d session of queue %0d: %0d", now, ask_queue, pending_session);
        // a queue whose session was freed goes on through a reserved session
        check(int'(pending_session) == key_session[ask_key]
              || (int'(pending_session) < 64 && key_session[ask_key] >= 64
                  && !(session_valid.exists(key_session[ask_key]) && session_valid[key_session[ask_key]])),
              $sformatf("queue %0d of key %0d drains to session %0d, its newest binding is %0d", ask_queue,
                        ask_key, pending_session, key_session[ask_key]));
        key_state[ask_key]   = K_BOUND;
        key_session[ask_key] = int'(pending_session);
        pending_session_ask <= 1'b0;
        answer_queue.push_back(ask_queue);
        answer_done.push_back(1'b1);
        answer_time.push_back(now + 2 + longint'($urandom_range(6)));
      end
      if (answer_time.size() != 0 && answer_time[0] <= now) begin
        pending_drain_answer_valid <= 1'b1;
        pending_drain_answer_queue <= 16'(answer_queue.pop_front());
        pending_drain_answer_done  <= answer_done.pop_front();
        void'(answer_time.pop_front());
        drain_serving = 1'b0;
      end
      // a drain end waits a few clocks now and then, as behind a busy bucket,
      // and while a drain end is served or a binding is on its way
      if (report_hold > 0) begin
        report_hold--;
        report_ready_random <= 1'b0;
      end else if (pending_report_valid && pending_report_drain && $urandom_range(3) == 0) begin
        report_hold = int'($urandom_range(12));
        report_ready_random <= 1'b0;
      end else
        report_ready_random <= $urandom_range(7) != 0;
    end
  end

  // session map port
  longint resolve_due;
  bit     resolve_busy;
  int     resolve_session;
  int     resolve_delay_min;
  int     resolve_delay_spread;

  always @(posedge clk) begin
    pending_resolve_answer_valid <= 1'b0;
    if (reset) begin
      pending_resolve_ready <= 1'b0;
      resolve_busy = 1'b0;
    end else begin
      if (pending_resolve_valid && pending_resolve_ready) begin
        check(!resolve_busy, "second resolve before the answer");
        resolve_busy    = 1'b1;
        resolve_session = int'(pending_resolve_session);
        resolve_due     = now + resolve_delay_min + longint'($urandom_range(resolve_delay_spread));
      end
      if (resolve_busy && resolve_due <= now) begin
        resolve_busy = 1'b0;
        pending_resolve_answer_valid <= 1'b1;
        pending_resolve_live         <= !no_live_analyzer;
        if (resolve_session < 64) begin
          pending_resolve_found    <= !no_live_analyzer;
          pending_resolve_analyzer <= 3'(resolve_session % ANALYZERS);
        end else begin
          pending_resolve_found    <= session_valid.exists(resolve_session) && session_valid[resolve_session];
          pending_resolve_analyzer <= session_analyzer.exists(resolve_session)
                                      ? 3'(session_analyzer[resolve_session]) : 3'd0;
        end
      end
      pending_resolve_ready <= !resolve_busy && $urandom_range(3) != 0;
    end
  end

  always @(posedge clk)
    if (!reset) begin
      if (pending_fallback_valid)
        fallback_pulses[pending_fallback_analyzer]++;
      for (int a = 0; a < ANALYZERS; a++)
        if (record_drop[a])
          drop_pulses[a]++;
      if (irq_pending_overflow)
        irq_pulses++;
    end

  // lanes handing pending frames over, one frame at a time on the port
  int handover_lane;
  int handover_word;
  bit handover_active;
  int handover_turn;

  always @(posedge clk) begin
    if (reset) begin
      pending_valid   <= 1'b0;
      handover_active = 1'b0;
      handover_turn   = 0;
    end else begin
      if (pending_valid && pending_ready) begin
        handover_word++;
        if (pending_data.last) begin
          void'(handover[handover_lane].pop_front());
          void'(handover_ready[handover_lane].pop_front());
          handover_active = 1'b0;
        end
      end
      if (!handover_active)
        for (int k = 0; k < TAPS; k++) begin
          int lane;
          lane = (handover_turn + k) % TAPS;
          if (!handover_active && handover[lane].size() != 0 && handover_ready[lane][0] <= now) begin
            handover_active = 1'b1;
            handover_lane   = lane;
            handover_word   = 0;
            handover_turn   = (lane + 1) % TAPS;
          end
        end
      if (handover_active && $urandom_range(9) != 0) begin
        int id;
        int words;
        stream64_t word;
        id    = handover[handover_lane][0];
        words = (frames[id].length + 7) / 8;
        word  = '0;
        for (int b = 0; b < 8; b++)
          if (handover_word * 8 + b < frames[id].length)
            word.data[63 - 8 * b -: 8] = frame_byte(id, handover_word * 8 + b);
        word.first  = handover_word == 0;
        word.last   = handover_word == words - 1;
        word.bytes  = 3'(frames[id].length % 8);
        word.length = 11'(frames[id].length);
        word.source = 3'(frames[id].tap);
        pending_data         <= word;
        pending_queue_number <= 16'(frames[id].queue);
        pending_valid        <= 1'b1;
      end else
        pending_valid <= 1'b0;
    end
  end

  // crossbar and egress queues: a release is granted only with room, and
  // once granted it must send a word every clock
  int  occupancy [8];
  bit  block [8];
  bit  granted;
  int  grant_wait;
  int  release_id;
  int  release_word;
  int  release_target;
  int  started_while_blocked;
  int  line_clock;

  always @(posedge clk) begin
    if (reset) begin
      release_ready    <= 1'b0;
      release_space_ok <= '0;
      granted    = 1'b0;
      grant_wait = 0;
      for (int a = 0; a < 8; a++)
        occupancy[a] = 0;
    end else begin
      line_clock++;
      if (line_clock % 6 == 0)
        for (int a = 0; a < 8; a++)
          if (occupancy[a] > 0)
            occupancy[a]--;

      if (granted) begin
        if (!release_valid)
          check(1'b0, "release paused inside a record");
        else begin
          if (release_word == 0) begin
            release_id = int'(release_data.data[63:32]);
            if (release_id < 0 || release_id >= frames.size())
              check(1'b0, $sformatf("released record carries unknown frame %0d", release_id));
            else begin
              check(int'(release_data.length) == frames[release_id].length, "released length");
              check(int'(release_data.source) == frames[release_id].tap, "released source tap");
              check(release_data.first, "first word marked");
              if (block[release_target])
                started_while_blocked++;
              deliver(release_id, release_target);
            end
          end
          if (release_id >= 0 && release_id < frames.size()) begin
            bit good;
            good = 1'b1;
            for (int b = 0; b < 8; b++)
              if (release_word * 8 + b < frames[release_id].length
                  && release_data.data[63 - 8 * b -: 8] != frame_byte(release_id, release_word * 8 + b))
                good = 1'b0;
            if (!good)
              check(1'b0, $sformatf("data of frame %0d word %0d: %h", release_id, release_word,
                                    release_data.data));
          end
          occupancy[release_target]++;
          release_word++;
          if (release_data.last) begin
            if (release_id >= 0 && release_id < frames.size())
              check(release_word == (frames[release_id].length + 7) / 8, "last word position");
            granted = 1'b0;
            release_ready <= 1'b0;
          end
        end
      end else if (release_valid && release_data.first && release_space_ok[release_analyzer]) begin
        grant_wait++;
        if (grant_wait >= 2) begin
          granted        = 1'b1;
          grant_wait     = 0;
          release_word   = 0;
          release_target = int'(release_analyzer);
          release_ready <= 1'b1;
        end
      end else
        grant_wait = 0;

      for (int a = 0; a < ANALYZERS; a++)
        release_space_ok[a] <= occupancy[a] <= 2 * MAX_FRAME_WORDS && !block[a];
    end
  end

  // SRAM client port: latency 20 to 30 clocks, in order, with stalls and
  // restarts that lose what had not reached the pins
  logic [69:0] memory [int];
  longint      pair_reads;
  longint      pair_writes;
  typedef struct {
    longint    due;
    sram_rsp_t response;
  } response_t;
  response_t   responses [$];
  longint      last_due;
  int          undo_pair [$];
  logic [69:0] undo_value [$];
  bit          undo_existed [$];
  longint      undo_time [$];
  int          sram_down;
  int          restarts;
  bit          bad_pair [int];
  int          corrupt_queue;
  int          corrupt_header_left;
  int          corrupt_descriptor_left;
  int          corrupt_prefetch_left;
  int          misname_header_left;
  int          misname_pair;
  bit          bad_prefetch [int];
  int          prefetch_faults;

  // The port issues a request into output registers of its own, so the
  // header write chosen for a fault is picked when the manager hands it to
  // the port and marked when the SRAM takes it, a few clocks later.
  int planted_header_pair = -1;
  int planted_prefetch_pair = -1;
  int planted_misname_pair = -1;
  int restart_quiet = 0;

  always @(posedge clk) begin
    if (!reset && dut.stream_state.name() == "W_HEADER" && dut.stream_valid && dut.stream_ready
        && int'(dut.stream_header.queue_number) == corrupt_queue) begin
      if (corrupt_header_left > 0) begin
        corrupt_header_left--;
        if (corrupt_header_left == 0)
          planted_header_pair = int'(dut.stream_request.pair);
      end
      if (corrupt_prefetch_left > 0) begin
        corrupt_prefetch_left--;
        if (corrupt_prefetch_left == 0)
          planted_prefetch_pair = int'(dut.stream_request.pair);
      end
      if (misname_header_left > 0) begin
        misname_header_left--;
        if (misname_header_left == 0)
          planted_misname_pair = int'(dut.stream_request.pair);
      end
    end
  end

  always @(posedge clk) begin
    sram_response_valid <= 1'b0;
    sram_restart        <= 1'b0;
    if (reset) begin
      sram_request_ready <= 1'b0;
      responses.delete();
      last_due = 0;
      sram_down = 0;
      restart_quiet = 0;
    end else begin
      if (restart_quiet > 0)
        restart_quiet--;
      if (sram_down > 0) begin
        sram_down--;
        if (sram_down == 0) begin
          sram_restart <= 1'b1;
          restart_quiet = 2;
        end
      end else if (sram_request_valid && sram_request_ready) begin
        int pair;
        pair = int'(sram_request.pair);
        if (sram_request.write)
          pair_writes++;
        else
          pair_reads++;
        if (sram_request.write) begin
          // a write leaves the pair good, unless it is the header or the
          // descriptor chosen for a parity error
          bad_pair.delete(pair);
          if (pair == planted_header_pair) begin
            bad_pair[pair] = 1'b1;
            planted_header_pair = -1;
          end
          if (pair == planted_prefetch_pair) begin
            bad_prefetch[pair] = 1'b1;
            planted_prefetch_pair = -1;
          end
          if (pair == planted_misname_pair) begin
            misname_pair = pair;
            planted_misname_pair = -1;
          end
          if (corrupt_descriptor_left > 0 && pair == int'(DESCRIPTOR_BASE >> 1) + corrupt_queue) begin
            corrupt_descriptor_left--;
            if (corrupt_descriptor_left == 0)
              bad_pair[pair] = 1'b1;
          end
          undo_pair.push_back(pair);
          undo_existed.push_back(memory.exists(pair));
          undo_value.push_back(memory.exists(pair) ? memory[pair] : '0);
          undo_time.push_back(now);
          memory[pair] = sram_request.wdata;
          // the planted header names the next queue, with good parity
          if (pair == misname_pair) begin
            record_header_t header;
            header = record_header_t'(sram_request.wdata);
            header.queue_number = header.queue_number + 16'd1;
            memory[pair] = 70'(header);
          end
        end else begin
          response_t response;
          longint due;
          due = now + 20 + longint'($urandom_range(10));
          if (due <= last_due)
            due = last_due + 1;
          last_due = due;
          response.due = due;
          response.response.rdata = memory.exists(pair) ? memory[pair] : 70'h0;
          if (pair == misname_pair)
            misname_pair = -1;
          response.response.parity_error = bad_pair.exists(pair) ? 2'b10 : 2'b00;
          // a header marked so reads bad once, and only through the prefetch
          if (bad_prefetch.exists(pair) && sram_request.tag[5:4] == 2'b11) begin
            response.response.parity_error = 2'b10;
            bad_prefetch.delete(pair);
            prefetch_faults++;
          end
          response.response.tag = sram_request.tag;
          responses.push_back(response);
        end
      end
      while (undo_time.size() != 0 && undo_time[0] + 6 < now) begin
        void'(undo_time.pop_front());
        void'(undo_pair.pop_front());
        void'(undo_value.pop_front());
        void'(undo_existed.pop_front());
      end
      if (responses.size() != 0 && responses[0].due <= now && sram_down == 0) begin
        sram_response_valid <= 1'b1;
        sram_response       <= responses[0].response;
        void'(responses.pop_front());
      end
      // like the SRAM controller, no request is taken on the restart clock
      // or the clock after it
      sram_request_ready <= sram_down == 0 && restart_quiet == 0 && $urandom_range(9) != 0;
    end
  end

  // the SRAM domain resets: writes of the last clocks never reach the pins,
  // and reads in flight are lost
  task automatic sram_reset_now();
    responses.delete();
    while (undo_pair.size() != 0) begin
      int pair;
      pair = undo_pair.pop_back();
      if (undo_existed.pop_back())
        memory[pair] = undo_value.pop_back();
      else begin
        memory.delete(pair);
        void'(undo_value.pop_back());
      end
      void'(undo_time.pop_back());
    end
    sram_down = 40;
    restarts++;
  endtask

  // register bus
  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    @(posedge clk);
    reg_request <= '{valid: 1'b1, write: 1'b1, address: address, wdata: value};
    @(posedge clk);
    reg_request <= '0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk);
    reg_request <= '{valid: 1'b1, write: 1'b0, address: address, wdata: '0};
    @(posedge clk);
    reg_request <= '0;
    @(posedge clk);
    value = reg_rdata;
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input int value);
    logic [31:0] got;
    register_read(address, got);
    check(got == 32'(value), $sformatf("%s reads %0d, expected %0d", name, got, value));
  endtask

  localparam logic [15:0] R_TIMEOUT        = 16'h0005;
  localparam logic [15:0] R_QUEUES         = 16'h0500;
  localparam logic [15:0] R_ENQUEUED       = 16'h0501;
  localparam logic [15:0] R_RELEASED       = 16'h0502;
  localparam logic [15:0] R_TIMEOUTS       = 16'h0503;
  localparam logic [15:0] R_TIMEOUT_FRAMES = 16'h0504;
  localparam logic [15:0] R_EARLY          = 16'h0505;
  localparam logic [15:0] R_DROPS          = 16'h0506;
  localparam logic [15:0] R_LOG_USED       = 16'h0507;

  function automatic logic [15:0] analyzer_released(input int analyzer);
    return 16'h0107 + 16'(16 * analyzer);
  endfunction

  // test control
  task automatic start_test(input string name);
    test_name = name;
    reset = 1'b1;
    hold_drain_ends = 1'b0;
    frames.delete();
    output_order.delete();
    requests.delete();
    bind_backlog_queue.delete();
    bind_backlog_session.delete();
    answer_queue.delete();
    answer_done.delete();
    answer_time.delete();
    memory.delete();
    undo_pair.delete();
    undo_value.delete();
    undo_existed.delete();
    undo_time.delete();
    session_valid.delete();
    session_analyzer.delete();
    bad_pair.delete();
    corrupt_queue           = -1;
    corrupt_header_left     = 0;
    corrupt_descriptor_left = 0;
    corrupt_prefetch_left   = 0;
    misname_header_left     = 0;
    misname_pair            = -1;
    prefetch_faults         = 0;
    bad_prefetch.delete();
    for (int l = 0; l < TAPS; l++) begin
      inflight[l].delete();
      handover[l].delete();
      handover_ready[l].delete();
    end
    for (int k = 0; k < KEYS; k++) begin
      key_state[k]   = K_UNBOUND;
      key_queue[k]   = -1;
      key_session[k] = -1;
      key_flushed[k] = 1'b0;
    end
    for (int a = 0; a < 8; a++) begin
      fallback_pulses[a] = 0;
      drop_pulses[a]     = 0;
      block[a]           = 1'b0;
    end
    next_session          = 100;
    no_live_analyzer      = 1'b0;
    handover_delay_max    = 40;
    resolve_delay_min     = 3;
    resolve_delay_spread  = 5;
    reports_logged        = 0;
    drain_ends            = 0;
    drain_busy            = 0;
    irq_pulses            = 0;
    restarts              = 0;
    started_while_blocked = 0;
    reg_request   <= '0;
    pending_flush <= 1'b0;
    repeat (5) @(posedge clk);
    reset = 1'b0;
    // the manager clears its queue states after reset
    repeat (QUEUES + 20) @(posedge clk);
  endtask

  function automatic longint us(input real value);
    return longint'(value * CYCLES_PER_US);
  endfunction

  function automatic bit idle();
    bit busy;
    busy = requests.size() != 0 || pending_valid || answer_time.size() != 0 || bind_backlog_queue.size() != 0
           || pending_report_valid || release_valid || granted || dut.tail_dirty
           || pending_drain_answer_valid || dut.answer_count != 0 || !dut.quiet;
    for (int l = 0; l < TAPS; l++)
      busy = busy || handover[l].size() != 0 || inflight[l].size() != 0;
    for (int k = 0; k < KEYS; k++)
      busy = busy || key_state[k] == K_PENDING;
    return !busy;
  endfunction

  task automatic run_until_idle(input longint limit);
    longint quiet;
    longint start;
    quiet = 0;
    start = now;
    while (quiet < 200 && now - start < limit) begin
      @(posedge clk);
      quiet = idle() ? quiet + 1 : 0;
    end
    check(quiet >= 200, $sformatf("traffic finished within %0d clocks", limit));
  endtask

  task automatic run_to(input longint at);
    while (now < at)
      @(posedge clk);
  endtask

  // every frame answered pending leaves exactly once, and nothing else repeats
  function automatic void check_delivery(input bit drops_allowed);
    int missing;
    int repeated;
    missing = 0;
    repeated = 0;
    foreach (frames[i]) begin
      if (frames[i].outputs > 1)
        repeated++;
      if (frames[i].outputs == 0 && frames[i].decided >= 0) begin
        missing++;
        if (trace)
          $display("missing frame %0d %s key %0d queue %0d disposition %0d", i, frames[i].name, frames[i].key,
                   frames[i].queue, frames[i].disposition);
      end
    end
    check(repeated == 0, $sformatf("%0d frames delivered twice", repeated));
    if (!drops_allowed)
      check(missing == 0, $sformatf("%0d frames never delivered", missing));
  endfunction

  // frames of one key from one tap leave in the order the engine took them
  function automatic void check_key_order();
    int bad;
    bad = 0;
    for (int k = 0; k < KEYS; k++)
      for (int t = 0; t < TAPS; t++) begin
        longint last_decided;
        last_decided = -1;
        foreach (output_order[i]) begin
          int id;
          id = output_order[i];
          if (frames[id].key == k && frames[id].tap == t) begin
            // the planted fault expects the reverse order
            if (break_expectation ? last_decided >= 0 && frames[id].decided > last_decided
                                  : frames[id].decided < last_decided)
              bad++;
            last_decided = frames[id].decided;
          end
        end
      end
    check(bad == 0, $sformatf("%0d frames left ahead of an earlier frame of their key and tap", bad));
  endfunction

  function automatic int find(input string name, input int occurrence);
    int seen;
    seen = 0;
    foreach (frames[i])
      if (frames[i].name == name) begin
        if (seen == occurrence)
          return i;
        seen++;
      end
    return -1;
  endfunction

  function automatic void check_order(input int key, input int tap, input string names [$]);
    int  position [$];
    bit  good;
    foreach (output_order[i]) begin
      int id;
      id = output_order[i];
      if (frames[id].key == key && frames[id].tap == tap)
        foreach (names[n])
          if (frames[id].name == names[n])
            position.push_back(n);
    end
    good = 1'b1;
    for (int i = 1; i < position.size(); i++)
      if (position[i] < position[i - 1])
        good = 1'b0;
    check(good, $sformatf("order of %p on tap %0d", names, tap));
  endfunction

  function automatic void check_same_analyzer(input string names [$], input longint after);
    int analyzer;
    bit good;
    analyzer = -1;
    good = 1'b1;
    foreach (frames[i])
      foreach (names[n])
        if (frames[i].name == names[n] && frames[i].decided >= after && frames[i].outputs != 0) begin
          if (analyzer < 0)
            analyzer = frames[i].analyzer;
          else if (frames[i].analyzer != analyzer)
            good = 1'b0;
        end
    check(good, $sformatf("%p on one analyzer", names));
  endfunction

  int keys_of_case [string];

  function automatic int case_key(input string name);
    if (!keys_of_case.exists(name))
      keys_of_case[name] = keys_of_case.size();
    return keys_of_case[name];
  endfunction

  `include "murphi_cases.svh"

  // queue creation and enqueue of several keys, then bindings that release
  // in arrival order while new frames keep joining the tail
  task automatic test_basic();
    int        session [3];
    logic [31:0] value;
    int        released;
    start_test("basic");
    for (int i = 0; i < 12; i++)
      void'(new_frame(i % TAPS, i % 3, 60 + 37 * i, $sformatf("F%0d", i), now + 10 + 25 * i));
    run_to(now + 3000);
    expect_register("QUEUES", R_QUEUES, 3);
    expect_register("ENQUEUED", R_ENQUEUED, 12);
    check(reports_logged == 12, "one logged report a frame");
    for (int k = 0; k < 3; k++)
      session[k] = open_session(k + 1);
    new_bind(0, session[0], now + 5);
    for (int i = 12; i < 40; i++)
      void'(new_frame(i % TAPS, i % 3, 60 + (41 * i) % 500, $sformatf("F%0d", i), now + 8 + 30 * (i - 12)));
    new_bind(1, session[1], now + 300);
    new_bind(2, session[2], now + 500);
    run_until_idle(200000);
    check_delivery(1'b0);
    check_key_order();
    for (int k = 0; k < 3; k++) begin
      string names [$];
      foreach (frames[i])
        if (frames[i].key == k)
          names.push_back(frames[i].name);
      check_same_analyzer(names, 0);
    end
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
    released = 0;
    foreach (frames[i])
      if (frames[i].disposition == 1)
        released++;
    expect_register("RELEASED", R_RELEASED, released);
    register_read(analyzer_released(2), value);
    check(value != 0, "analyzer RELEASED counts");
    expect_register("TIMEOUTS", R_TIMEOUTS, 0);
  endtask

  // a key that is never bound times out and leaves through its reserved session
  task automatic test_timeout();
    int first;
    int frames_pending;
    longint created;
    start_test("timeout");
    register_write(R_TIMEOUT, 40);
    expect_register("PENDING_TIMEOUT", R_TIMEOUT, 40);
    created = now + 10;
    first = new_frame(0, 7, 300, "T0", created);
    for (int i = 1; i < 6; i++)
      void'(new_frame(i % TAPS, 7, 64 + 200 * i, $sformatf("T%0d", i), created + 30 * i));
    run_until_idle(us(400));
    check_delivery(1'b0);
    check_key_order();
    check(frames[first].left >= frames[first].decided + us(40), "first record held for the timeout");
    check(frames[first].left <= frames[first].decided + us(40 + 8) + 400, "first record released near the timeout");
    frames_pending = 0;
    foreach (frames[i])
      if (frames[i].disposition == 1)
        frames_pending++;
    expect_register("TIMEOUTS", R_TIMEOUTS, 1);
    expect_register("TIMEOUT_FRAMES", R_TIMEOUT_FRAMES, frames_pending);
    check(fallback_pulses[reserved_of(7) % ANALYZERS] == frames_pending, "FALLBACK pulse per timed-out record");
    check(frames[first].analyzer == reserved_of(7) % ANALYZERS, "timed-out records on the reserved analyzer");
    // the key is now on its fallback session, and later frames follow the records
    void'(new_frame(0, 7, 64, "T9", now + 5));
    run_until_idle(2000);
    check_same_analyzer('{"T0", "T1", "T2", "T3", "T4", "T5", "T9"}, 0);
    expect_register("QUEUES", R_QUEUES, 0);
    register_write(R_TIMEOUT, 32000);
    expect_register("PENDING_TIMEOUT clamps", R_TIMEOUT, 30000);
    register_write(R_TIMEOUT, 0);
    expect_register("PENDING_TIMEOUT floor", R_TIMEOUT, 1);
  endtask

  // a full log times out the oldest pending queue early and drops records
  task automatic test_log_full();
    logic [31:0] drops;
    logic [31:0] early;
    logic [31:0] enqueued;
    int delivered_pending;
    int total_drops;
    start_test("log_full");
    for (int i = 0; i < 30; i++)
      void'(new_frame(i % TAPS, i % 3, 1518, $sformatf("L%0d", i), now + 10 + 200 * i));
    run_until_idle(us(40000));
    register_read(R_DROPS, drops);
    register_read(R_EARLY, early);
    register_read(R_ENQUEUED, enqueued);
    check(early >= 1, "an early timeout for the full log");
    check(drops >= 1, "records dropped from the full log");
    check(enqueued == 30, "every frame logged");
    delivered_pending = 0;
    foreach (frames[i])
      if (frames[i].disposition == 1 && frames[i].outputs == 1)
        delivered_pending++;
    check(delivered_pending + int'(drops) == 30, $sformatf("%0d released and %0d dropped of 30",
                                                           delivered_pending, drops));
    check(irq_pulses == int'(drops) + int'(early), "one overflow pulse per drop and early timeout");
    total_drops = 0;
    for (int a = 0; a < ANALYZERS; a++)
      total_drops += drop_pulses[a];
    check(total_drops == int'(drops), "each dropped record counted on an analyzer");
    check_delivery(1'b1);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  // with every queue taken, the queue at the allocation point is timed out
  // early and the frame that asked goes by fallback
  task automatic test_pool_full();
    int first_extra;
    int second_extra;
    int late;
    start_test("pool_full");
    register_write(R_TIMEOUT, 300);
    for (int k = 0; k < QUEUES; k++)
      void'(new_frame(k % TAPS, k, 64, $sformatf("P%0d", k), now + 10 + 4 * k));
    while (requests.size() != 0 || reports_logged != QUEUES)
      @(posedge clk);
    expect_register("QUEUES", R_QUEUES, QUEUES);
    check(pending_next_state == 2'd1, "allocation point pending with a full pool");
    first_extra = new_frame(0, QUEUES, 64, "X0", now + 2);
    second_extra = new_frame(1, QUEUES + 1, 64, "X1", now + 40);
    run_to(now + 200);
    check(frames[first_extra].disposition == 2, "frame refused a queue goes by fallback");
    check(frames[second_extra].disposition == 2, "frame behind a waiting queue goes by fallback");
    expect_register("EARLY_TIMEOUTS", R_EARLY, 1);
    run_until_idle(us(2000));
    check_delivery(1'b0);
    check(frames[find("P0", 0)].analyzer == reserved_of(0) % ANALYZERS, "early queue released on its reserved session");
    expect_register("TIMEOUTS", R_TIMEOUTS, QUEUES - 1);
    expect_register("QUEUES", R_QUEUES, 0);
    check(pending_next_state == 2'd0, "allocation point free again");
    late = new_frame(2, QUEUES + 2, 64, "X2", now + 2);
    run_to(now + 100);
    check(frames[late].disposition == 1, "a freed queue is taken again");
  endtask

  // a release waits while its egress queue holds two maximum frames
  task automatic test_pacing();
    int session;
    start_test("pacing");
    for (int i = 0; i < 16; i++)
      void'(new_frame(i % TAPS, 3, 1518, $sformatf("R%0d", i), now + 10 + 20 * i));
    run_to(now + 3000);
    session = open_session(1);
    block[1] = 1'b1;
    new_bind(3, session, now + 5);
    run_to(now + 3000);
    check(started_while_blocked == 0, "no record started while the egress queue had no room");
    check(output_order.size() == 0, "nothing released toward a full egress queue");
    block[1] = 1'b0;
    run_until_idle(100000);
    check_delivery(1'b0);
    check_key_order();
    expect_register("analyzer RELEASED", analyzer_released(1), 16);
  endtask

  // the SRAM domain resets in the middle of a release and of enqueues
  task automatic test_restart();
    int session;
    start_test("restart");
    for (int i = 0; i < 24; i++)
      void'(new_frame(i % TAPS, 4 + i % 2, 64 + 61 * i, $sformatf("S%0d", i), now + 10 + 40 * i));
    run_to(now + 500);
    sram_reset_now();
    run_to(now + 800);
    session = open_session(2);
    new_bind(4, session, now + 5);
    new_bind(5, open_session(3), now + 5);
    for (int step = 0; step < 6; step++) begin
      run_to(now + 150 + 37 * step);
      sram_reset_now();
    end
    run_until_idle(200000);
    check(restarts == 7, "restarts applied");
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("RELEASED", R_RELEASED, 24);

    // restarts at random points of enqueues, releases and drain ends
    for (int i = 0; i < 60; i++)
      void'(new_frame(i % TAPS, 10 + i % 4, 60 + (i * 89) % 1400, $sformatf("V%0d", i), now + 10 + 30 * i));
    for (int k = 0; k < 4; k++)
      new_bind(10 + k, open_session(k), now + 400 + 300 * k);
    for (int step = 0; step < 16; step++) begin
      run_to(now + 40 + longint'($urandom_range(300)));
      sram_reset_now();
    end
    run_until_idle(400000);
    check(restarts == 23, "random restarts applied");
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("ENQUEUED", R_ENQUEUED, 84);
  endtask

  // a binding that reaches the manager after its queue's drain end was sent:
  // the drain end carries the reserved session of the timeout, and the slot
  // must take the binding's session. The drain end is held on the path until
  // the binding is with the manager, which has not applied it yet in the
  // first round and has in the second.
  task automatic test_late_binding();
    int     session;
    int     key;
    int     late_before;
    int     last;
    longint limit;
    start_test("late_binding");
    register_write(R_TIMEOUT, 8);
    for (int round = 0; round < 2; round++) begin
      key = 20 + round;
      hold_drain_ends = 1'b1;
      void'(new_frame(0, key, 200, $sformatf("L%0d", round), now + 10));
      limit = now + us(100);
      while (!(pending_report_valid && pending_report_drain) && now < limit)
        @(posedge clk);
      check(pending_report_valid && pending_report_drain, "drain end of the timed-out queue on the path");
      late_before = session_late;
      session = open_session(1);
      new_bind(key, session, now + 1);
      // round 0 lets the drain end go in the clock after the binding is handed
      // over, round 1 once the manager has applied it
      if (round == 0) begin
        run_to(now + 2);
        while (pending_bind_valid || bind_outstanding)
          @(posedge clk);
      end else
        run_to(now + 300);
      hold_drain_ends = 1'b0;
      run_until_idle(us(200));
      check(session_late == late_before + 1, "the drain end takes the later binding's session");
      check(key_state[key] == K_BOUND && key_session[key] == session, "the key is bound to the binding's session");
      last = new_frame(0, key, 64, $sformatf("M%0d", round), now + 5);
      run_until_idle(2000);
      check(frames[last].analyzer == 1, "a later frame goes to the binding's analyzer");
    end
    check_delivery(1'b0);
    expect_register("TIMEOUTS", R_TIMEOUTS, 2);
  endtask

  // the session given by a binding is freed while its queue drains
  task automatic test_freed_session();
    int session;
    logic [31:0] value;
    start_test("freed_session");
    for (int i = 0; i < 8; i++)
      void'(new_frame(0, 9, 1518, $sformatf("D%0d", i), now + 10 + 30 * i));
    run_to(now + 1500);
    session = open_session(1);
    block[1] = 1'b1;
    new_bind(9, session, now + 5);
    run_to(now + 400);
    session_valid[session] = 1'b0;
    block[1] = 1'b0;
    run_until_idle(100000);
    check_delivery(1'b0);
    check_key_order();
    register_read(R_TIMEOUT_FRAMES, value);
    check(value != 0, "records after the session was freed go to the reserved session");
    check(frames[find("D7", 0)].analyzer == reserved_of(9) % ANALYZERS, "last record on the reserved analyzer");
    expect_register("TIMEOUTS", R_TIMEOUTS, 0);
  endtask

  always @(posedge clk)
    if (trace && !reset) begin
      if (dut.load_valid && dut.load_ready)
        $display("%0d load buffer %0d length %0d queue %0d filled %0d %0d", now, dut.load_buffer,
                 dut.load_length, dut.load_queue, dut.copy.filled[0], dut.copy.filled[1]);
      if (sram_restart)
        $display("%0d sram restart", now);
      if ($test$plusargs("trace_sram") && sram_request_valid && sram_request_ready)
        $display("%0d sram %s pair %h tag %h replay %0d down %0d", now, sram_request.write ? "write" : "read",
                 sram_request.pair, sram_request.tag, dut.port.replaying, sram_down);
      if ($test$plusargs("trace_sram") && sram_response_valid)
        $display("%0d response tag %h", now, sram_response.tag);
      if (dut.started)
        $display("%0d copy started queue %0d", now, dut.started_queue);
    end

  // clocks spent in each release state, printed with +profile
  longint state_clocks [64];

  longint stage_sources [3];
  longint owner_clocks [8];
  longint walk_clocks [32];
  longint enqueue_clocks [32];

  always @(posedge clk)
    if (!reset && profile) begin
      owner_clocks[dut.owner]++;
      walk_clocks[int'(dut.walk_state)]++;
      enqueue_clocks[int'(dut.enqueue_state)]++;
    end

  always @(posedge clk)
    if (!reset) begin
      state_clocks[int'(dut.release_state)]++;
      if (profile && dut.release_state.name() == "R_STAGE_PICK")
        stage_sources[dut.stage_prefetch ? 0 : dut.stage_cache ? 1 : 2]++;
    end


  // a table flush times out every pending queue, and their drain ends
  // write no slot
  task automatic test_flush();
    int frames_pending;
    start_test("flush");
    for (int i = 0; i < 9; i++)
      void'(new_frame(i % TAPS, 20 + i % 3, 200 + 50 * i, $sformatf("H%0d", i), now + 10 + 30 * i));
    run_to(now + 1500);
    expect_register("QUEUES", R_QUEUES, 3);
    check(!pending_all_free, "queues held but every queue shown free");
    for (int k = 20; k < 23; k++)
      key_flushed[k] = 1'b1;
    @(posedge clk);
    pending_flush <= 1'b1;
    @(posedge clk);
    pending_flush <= 1'b0;
    // the flush visits every queue, 45,056 in the full build
    run_until_idle(us(5000));
    check_delivery(1'b0);
    check_key_order();
    frames_pending = 0;
    foreach (frames[i])
      if (frames[i].disposition == 1)
        frames_pending++;
    expect_register("TIMEOUTS", R_TIMEOUTS, 3);
    expect_register("TIMEOUT_FRAMES", R_TIMEOUT_FRAMES, frames_pending);
    expect_register("QUEUES", R_QUEUES, 0);
    check(pending_all_free, "every queue freed but not shown free");
    for (int k = 20; k < 23; k++)
      check(key_state[k] == K_UNBOUND, "no slot written at a flushed drain end");
    check(frames[find("H0", 0)].analyzer == reserved_of(20) % ANALYZERS, "flushed queue on its reserved session");
  endtask

  // with no live analyzer a release waits, and goes on when one is back
  task automatic test_no_analyzer();
    int session;
    start_test("no_analyzer");
    for (int i = 0; i < 6; i++)
      void'(new_frame(i % TAPS, 30, 300, $sformatf("N%0d", i), now + 10 + 30 * i));
    run_to(now + 1200);
    no_live_analyzer = 1'b1;
    session = open_session(2);
    new_bind(30, session, now + 5);
    run_to(now + 3000);
    check(output_order.size() == 0, "nothing released without a live analyzer");
    expect_register("QUEUES", R_QUEUES, 1);
    no_live_analyzer = 1'b0;
    run_until_idle(20000);
    check_delivery(1'b0);
    check_key_order();
    check_same_analyzer('{"N0", "N1", "N2", "N3", "N4", "N5"}, 0);
    check(frames[find("N0", 0)].analyzer == 2, "released to the session's analyzer once it is live");
    expect_register("QUEUES", R_QUEUES, 0);
  endtask

  // a header or a descriptor read with bad parity drops the rest of its
  // queue, and the log walk goes on past it
  task automatic test_parity();
    logic [31:0] drops;
    int session;
    start_test("parity");
    // the last record of key 40 gets a bad header
    corrupt_queue       = int'(pending_next_queue);
    corrupt_header_left = 5;
    for (int i = 0; i < 5; i++)
      void'(new_frame(0, 40, 300 + 100 * i, $sformatf("P%0d", i), now + 10 + 40 * i));
    for (int i = 0; i < 4; i++)
      void'(new_frame(1, 41, 200 + 50 * i, $sformatf("Q%0d", i), now + 30 + 40 * i));
    run_to(now + 1500);
    check(frames[find("P0", 0)].queue == corrupt_queue, "key 40 on the planted queue");
    check(corrupt_header_left == 0, "bad header planted");
    session = open_session(1);
    new_bind(40, session, now + 5);
    new_bind(41, open_session(2), now + 5);
    run_until_idle(100000);
    check_delivery(1'b1);
    check_key_order();
    for (int i = 0; i < 4; i++)
      check(frames[find($sformatf("P%0d", i), 0)].outputs == 1, $sformatf("P%0d released", i));
    check(frames[find("P4", 0)].outputs == 0, "record with a bad header dropped");
    for (int i = 0; i < 4; i++)
      check(frames[find($sformatf("Q%0d", i), 0)].outputs == 1, $sformatf("Q%0d released", i));
    register_read(R_DROPS, drops);
    check(drops == 1, $sformatf("RECORD_DROPS reads %0d, expected 1", drops));
    check(drop_pulses[1] == 1, "drop counted on the session's analyzer");
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);

    // key 42's descriptor goes bad after its last frame, so the binding
    // finds no records; key 43 behind it is released as usual
    // the open writes the descriptor once and every frame once more
    corrupt_queue           = int'(pending_next_queue);
    corrupt_descriptor_left = 4;
    for (int i = 0; i < 3; i++)
      void'(new_frame(2 % TAPS, 42, 400, $sformatf("B%0d", i), now + 10 + 40 * i));
    for (int i = 0; i < 3; i++)
      void'(new_frame(3 % TAPS, 43, 500, $sformatf("C%0d", i), now + 30 + 40 * i));
    run_to(now + 1500);
    check(frames[find("B0", 0)].queue == corrupt_queue, "key 42 on the planted queue");
    check(corrupt_descriptor_left == 0, "bad descriptor planted");
    new_bind(42, open_session(3), now + 5);
    new_bind(43, open_session(0), now + 5);
    run_until_idle(100000);
    check_delivery(1'b1);
    check_key_order();
    for (int i = 0; i < 3; i++) begin
      check(frames[find($sformatf("B%0d", i), 0)].outputs == 0, $sformatf("B%0d dropped", i));
      check(frames[find($sformatf("C%0d", i), 0)].outputs == 1, $sformatf("C%0d released", i));
    end
    register_read(R_DROPS, drops);
    check(drops == 2, $sformatf("RECORD_DROPS reads %0d, expected 2", drops));
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);

    // later frames go through the log as usual
    for (int i = 0; i < 6; i++)
      void'(new_frame(i % TAPS, 44, 64 + 90 * i, $sformatf("E%0d", i), now + 10 + 30 * i));
    new_bind(44, open_session(2), now + 600);
    run_until_idle(100000);
    for (int i = 0; i < 6; i++)
      check(frames[find($sformatf("E%0d", i), 0)].outputs == 1, $sformatf("E%0d released", i));
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  // queues of one analyzer, all active behind a full egress queue, release
  // their records in log order once it drains
  task automatic test_release_order();
    int previous;
    int bad;
    start_test("release_order");
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 6; k++)
        void'(new_frame(k % TAPS, 60 + k, 200 + (k * 37 + r * 53) % 1200, $sformatf("O%0d_%0d", k, r),
                        now + 10 + 300 * (6 * r + k)));
    run_to(now + 7500);
    block[1] = 1'b1;
    for (int k = 0; k < 6; k++)
      new_bind(60 + k, open_session(1), now + 5 + 20 * k);
    run_to(now + 3000);
    check(output_order.size() == 0, "nothing released while the egress queue is blocked");
    block[1] = 1'b0;
    run_until_idle(200000);
    check_delivery(1'b0);
    check_key_order();
    bad = 0;
    previous = -1;
    foreach (output_order[i]) begin
      if (previous >= 0 && frames[output_order[i]].decided < frames[previous].decided)
        bad++;
      previous = output_order[i];
    end
    check(output_order.size() == 24, "every record released");
    check(bad == 0, $sformatf("%0d records released ahead of an older record of the same analyzer", bad));
  endtask

  // 64-byte frames of many keys: clocks per enqueue with the queues open, and
  // clocks per record released, printed for the rate of design review row C14
  task automatic test_rate();
    int     keys;
    int     count;
    longint start;
    longint enqueue_clocks;
    longint release_clocks;
    int     delivered;
    longint reads [3];
    longint writes [3];
    start_test("rate");
    keys = 48;
    for (int k = 0; k < keys; k++)
      void'(new_frame(k % TAPS, 70 + k, 64, $sformatf("A%0d", k), now + 10 + 20 * k));
    run_to(now + 20 * keys + 2000);
    count = 8 * keys;
    start = now;
    reads[0]  = pair_reads;
    writes[0] = pair_writes;
    for (int i = 0; i < count; i++)
      void'(new_frame(i % TAPS, 70 + (i * 7) % keys, 64, $sformatf("B%0d", i), now + 2 + i));
    while (reports_logged < keys + count && now - start < 200000)
      @(posedge clk);
    enqueue_clocks = now - start;
    check(reports_logged == keys + count, "every frame logged");
    start = now;
    reads[1]  = pair_reads;
    writes[1] = pair_writes;
    for (int k = 0; k < keys; k++)
      new_bind(70 + k, open_session(k % ANALYZERS), now + 2);
    run_until_idle(400000);
    release_clocks = now - start - 200;
    reads[2]  = pair_reads;
    writes[2] = pair_writes;
    delivered = 0;
    foreach (frames[i])
      if (frames[i].outputs == 1)
        delivered++;
    check(delivered == keys + count, "every record released");
    check_delivery(1'b0);
    check_key_order();
    $display("rate: %0d enqueues of 64 bytes in %0d clocks, %0.1f clocks each", count, enqueue_clocks,
             real'(enqueue_clocks) / count);
    $display("rate: %0d records of 64 bytes released in %0d clocks, %0.1f clocks each", keys + count,
             release_clocks, real'(release_clocks) / (keys + count));
    $display("rate: SRAM words a 64-byte enqueue %0.2f (reads %0.2f, writes %0.2f)",
             2.0 * (reads[1] - reads[0] + writes[1] - writes[0]) / count, 2.0 * (reads[1] - reads[0]) / count,
             2.0 * (writes[1] - writes[0]) / count);
    $display("rate: SRAM words a record released %0.2f (reads %0.2f, writes %0.2f)",
             2.0 * (reads[2] - reads[1] + writes[2] - writes[1]) / (keys + count),
             2.0 * (reads[2] - reads[1]) / (keys + count), 2.0 * (writes[2] - writes[1]) / (keys + count));
  endtask

  // a binding of an active queue part way through its release: every
  // record staged after the binding is applied goes to the new session's
  // analyzer, also when an answer for the old session is at hand
  bit rebind_watch;
  bit rebind_applied;
  int rebind_queue;
  int rebind_loads;
  int rebind_wrong;

  always @(posedge clk)
    if (!reset && rebind_watch) begin
      if (dut.release_state.name() == "R_BIND_ACTIVE" && int'(dut.release_queue) == rebind_queue)
        rebind_applied = 1'b1;
      if (rebind_applied && dut.load_valid && int'(dut.load_queue) == rebind_queue) begin
        rebind_loads++;
        if (dut.load_analyzer != 3'd2)
          rebind_wrong++;
      end
    end

  task automatic test_rebind();
    int delivered;
    longint start;
    start_test("rebind");
    for (int i = 0; i < 40; i++)
      void'(new_frame(i % TAPS, 20, 64, $sformatf("R%0d", i), now + 10 + 20 * i));
    run_to(now + 1500);
    rebind_queue   = frames[find("R0", 0)].queue;
    rebind_applied = 1'b0;
    rebind_loads   = 0;
    rebind_wrong   = 0;
    rebind_watch   = 1'b1;
    new_bind(20, open_session(1), now + 5);
    start = now;
    delivered = 0;
    while (delivered < 10 && now - start < 20000) begin
      @(posedge clk);
      delivered = 0;
      foreach (frames[i])
        if (frames[i].outputs != 0)
          delivered++;
    end
    new_bind(20, open_session(2), now + 1);
    run_until_idle(100000);
    rebind_watch = 1'b0;
    check(rebind_applied, "binding of the active queue applied");
    check(rebind_loads >= 10, $sformatf("%0d records staged after the binding", rebind_loads));
    check(rebind_wrong == 0, $sformatf("%0d records staged after the binding went to the old analyzer", rebind_wrong));
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
  endtask

  // lock holds in the concurrent mix, by machine and by release job
  bit     mix_measure;
  longint mix_clocks;
  longint mix_busy;
  longint mix_held [3];
  longint mix_grants [3];
  longint mix_job_held [5];
  longint mix_job_grants [5];
  int     mix_job;
  longint mix_enqueued;
  longint mix_started;
  longint mix_answered;
  longint mix_stage_wait;
  longint mix_stage_wanted;

  always @(posedge clk)
    if (!reset && mix_measure) begin
      mix_clocks++;
      if (dut.owner != '0)
        mix_busy++;
      if (dut.grant[2]) begin
        mix_job = dut.job_start ? 0 : dut.job_answer ? 1 : dut.job_bind ? 2 : dut.job_stage ? 3 : 4;
        mix_job_grants[mix_job]++;
      end
      for (int m = 0; m < 3; m++) begin
        if (dut.owner[m])
          mix_held[m]++;
        if (dut.grant[m])
          mix_grants[m]++;
      end
      if (dut.owner[2])
        mix_job_held[mix_job]++;
      if (dut.enqueue_counted)
        mix_enqueued++;
      if (dut.started)
        mix_started++;
      if (dut.release_state.name() == "R_STAGE" && dut.entry.valid && dut.entry.nonempty) begin
        mix_stage_wanted++;
        if (dut.key_answer)
          mix_answered++;
      end
      if (dut.choice_valid && dut.release_hot[0] && !dut.owner[2])
        mix_stage_wait++;
    end

  // 1 Gb/s of 64-byte pending frames, one every 60 clocks over the taps, while
  // earlier keys are bound at 150,000 a second (one every 600 clocks). A key
  // opens 10 to 100 us before its binding and its last frame comes at least
  // 5 us before it, and 30% of the keys have one frame. The lock holds of the
  // three machines are summed for each frame in the middle of the mix.
  localparam int MIX_KEYS       = 100;
  localparam int MIX_SLOT       = 60;
  localparam int MIX_BIND       = 600;
  localparam int MIX_HOLD_LIMIT = 60;

  task automatic test_rate_mix();
    longint open_at [MIX_KEYS];
    longint bind_at [MIX_KEYS];
    bit     single [MIX_KEYS];
    int     count [MIX_KEYS];
    longint base;
    longint last_bind;
    int     slots;
    int     sent;
    int     singles;
    logic [31:0] value;
    real    enqueue_hold;
    real    release_hold;
    real    walk_hold;
    longint life;
    longint lag;
    longint quarter_lag [4];
    string  jobs [5];
    jobs = '{"start", "answer", "bind", "stage", "activate"};
    start_test("rate_mix");
    // the engine answers a session map read in 13.4 clocks on average in
    // the top-level mix, since the read waits for a clock with the engine idle
    resolve_delay_min    = 6;
    resolve_delay_spread = 16;
    base = now + 100;
    for (int k = 0; k < MIX_KEYS; k++) begin
      bind_at[k] = base + us(100) + MIX_BIND * k;
      open_at[k] = bind_at[k] - us(10) - longint'($urandom_range(int'(us(90))));
      single[k]  = $urandom_range(99) < 30;
      count[k]   = 0;
      new_bind(k, open_session(k % ANALYZERS), bind_at[k]);
    end
    last_bind = bind_at[MIX_KEYS - 1];

    // slots in time order, the first frame of a newly opened key first
    slots = 0;
    sent  = 0;
    for (longint t = base; t < last_bind - us(5); t += MIX_SLOT) begin
      int live [$];
      int fresh;
      int key;
      fresh = -1;
      for (int k = 0; k < MIX_KEYS; k++)
        if (open_at[k] <= t && bind_at[k] >= t + us(5) && !(single[k] && count[k] != 0)) begin
          live.push_back(k);
          if (count[k] == 0 && (fresh < 0 || open_at[k] < open_at[fresh]))
            fresh = k;
        end
      key = fresh;
      if (key < 0 && live.size() != 0)
        key = live[$urandom_range(live.size() - 1)];
      // no key open: the next one opens early
      if (key < 0)
        for (int k = 0; k < MIX_KEYS && key < 0; k++)
          if (count[k] == 0 && bind_at[k] >= t + us(5)) begin
            key       = k;
            open_at[k] = t;
            single[k] = 1'b0;
          end
      if (key >= 0) begin
        void'(new_frame(slots % TAPS, key, 64, $sformatf("X%0d", slots), t));
        count[key]++;
        sent++;
      end
      slots++;
    end
    singles = 0;
    for (int k = 0; k < MIX_KEYS; k++)
      if (count[k] == 1)
        singles++;

    // measured from 50 us after the first binding to the last one
    run_to(bind_at[0] + us(50));
    mix_clocks     = 0;
    mix_busy       = 0;
    mix_enqueued   = 0;
    mix_started    = 0;
    mix_answered   = 0;
    mix_stage_wait   = 0;
    mix_stage_wanted = 0;
    mix_held       = '{0, 0, 0};
    mix_grants     = '{0, 0, 0};
    mix_job_held   = '{0, 0, 0, 0, 0};
    mix_job_grants = '{0, 0, 0, 0, 0};
    mix_measure    = 1'b1;
    run_to(last_bind);
    mix_measure = 1'b0;

    run_to(last_bind + us(200));
    register_read(R_QUEUES, value);
    check(value == 0, $sformatf("QUEUES reads %0d 200 us after the last binding", value));
    run_until_idle(us(3000));
    check_delivery(1'b0);
    check_key_order();
    expect_register("LOG_USED", R_LOG_USED, 0);

    life = 0;
    lag  = 0;
    for (int q = 0; q < 4; q++)
      quarter_lag[q] = 0;
    foreach (frames[i])
      if (frames[i].left >= 0) begin
        int q;
        q = frames[i].key * 4 / MIX_KEYS;
        if (frames[i].left - bind_at[frames[i].key] > quarter_lag[q])
          quarter_lag[q] = frames[i].left - bind_at[frames[i].key];
        if (frames[i].left - frames[i].decided > life)
          life = frames[i].left - frames[i].decided;
        if (frames[i].left - bind_at[frames[i].key] > lag)
          lag = frames[i].left - bind_at[frames[i].key];
      end

    enqueue_hold = real'(mix_held[1]) / mix_enqueued;
    walk_hold    = real'(mix_held[0]) / mix_enqueued;
    release_hold = real'(mix_held[2]) / mix_started;
    $display("rate_mix: %0d frames of 64 bytes over %0d keys (%0d with one frame), one every %0d clocks, a binding every %0d clocks",
             sent, MIX_KEYS, singles, MIX_SLOT, MIX_BIND);
    $display("rate_mix: %0d clocks measured, %0d enqueued, %0d released, lock held %0.1f%% (walk %0.1f%%, enqueue %0.1f%%, release %0.1f%%)",
             mix_clocks, mix_enqueued, mix_started, 100.0 * mix_busy / mix_clocks, 100.0 * mix_held[0] / mix_clocks,
             100.0 * mix_held[1] / mix_clocks, 100.0 * mix_held[2] / mix_clocks);
    for (int j = 0; j < 5; j++)
      $display("rate_mix: release %s: %0d grants, %0.1f clocks each, %0.1f clocks a record", jobs[j], mix_job_grants[j],
               mix_job_grants[j] == 0 ? 0.0 : real'(mix_job_held[j]) / mix_job_grants[j],
               real'(mix_job_held[j]) / mix_started);
    $display("rate_mix: walk %0d grants, %0.1f clocks each; enqueue %0d grants, %0.1f clocks each", mix_grants[0],
             real'(mix_held[0]) / mix_grants[0], mix_grants[1], real'(mix_held[1]) / mix_grants[1]);
    $display("rate_mix: %0d of %0d stagings with the session map answer at hand, %0d clocks with a choice and the release at rest",
             mix_answered, mix_stage_wanted, mix_stage_wait);
    $display("rate_mix: longest record life %0.1f us, last record %0.1f us after its binding (by quarter of the keys %0.1f, %0.1f, %0.1f, %0.1f)",
             real'(life) / CYCLES_PER_US, real'(lag) / CYCLES_PER_US, real'(quarter_lag[0]) / CYCLES_PER_US,
             real'(quarter_lag[1]) / CYCLES_PER_US, real'(quarter_lag[2]) / CYCLES_PER_US,
             real'(quarter_lag[3]) / CYCLES_PER_US);
    $display("rate_mix: lock held %0.1f clocks a frame (enqueue %0.1f, release %0.1f a record, walk %0.1f)",
             enqueue_hold + release_hold + walk_hold, enqueue_hold, release_hold, walk_hold);
    check(mix_enqueued > 0 && mix_started > 0, "frames enqueued and released in the measured part");
  endtask

  // the damaged reads the parity test leaves out: a tail header at an
  // enqueue, a descriptor at activation and in the tail walk, and a
  // prefetched header
  task automatic test_parity_paths();
    logic [31:0] drops;
    start_test("parity_paths");

    // the third record of key 50 gets a bad header, and sixteen new queues
    // push its queue out of the cache, so the next frame reads that header
    corrupt_queue       = int'(pending_next_queue);
    corrupt_header_left = 3;
    for (int i = 0; i < 3; i++)
      void'(new_frame(0, 50, 300, $sformatf("G%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    for (int k = 0; k < 16; k++)
      void'(new_frame(1, 51 + k, 100, $sformatf("H%0d", k), now + 10 + 30 * k));
    run_to(now + 2000);
    void'(new_frame(0, 50, 400, "G3", now + 10));
    run_to(now + 1500);
    check(frames[find("H15", 0)].queue % 16 == corrupt_queue % 16, "cache entry of key 50 reused");
    register_read(R_DROPS, drops);
    check(drops == 1, $sformatf("RECORD_DROPS reads %0d after the bad tail header, expected 1", drops));
    for (int k = 0; k < 17; k++)
      new_bind(50 + k, open_session(k % ANALYZERS), now + 5 + 10 * k);
    run_until_idle(100000);
    check_delivery(1'b1);
    check_key_order();
    for (int i = 0; i < 3; i++)
      check(frames[find($sformatf("G%0d", i), 0)].outputs == 0, $sformatf("G%0d behind the bad tail dropped", i));
    check(frames[find("G3", 0)].outputs == 1, "the queue starts again at the new record");
    for (int k = 0; k < 16; k++)
      check(frames[find($sformatf("H%0d", k), 0)].outputs == 1, $sformatf("H%0d released", k));
    expect_register("RECORD_DROPS", R_DROPS, 1);
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);

    // key 70's descriptor is written bad by its binding, so the activation
    // reads it bad
    corrupt_queue           = int'(pending_next_queue);
    corrupt_descriptor_left = 5;
    for (int i = 0; i < 3; i++)
      void'(new_frame(2 % TAPS, 70, 500, $sformatf("J%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    new_bind(70, open_session(2), now + 5);
    run_until_idle(100000);
    check(corrupt_descriptor_left == 0, "bad descriptor planted by the binding");
    for (int i = 0; i < 3; i++)
      check(frames[find($sformatf("J%0d", i), 0)].outputs == 0, $sformatf("J%0d dropped at activation", i));
    expect_register("RECORD_DROPS", R_DROPS, 2);
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);

    // key 80's record comes to the log tail with a bad descriptor when key
    // 79's record ahead of it is released, so the tail walk drops it. Key
    // 81's record behind it is released meanwhile.
    corrupt_queue           = (int'(pending_next_queue) + 1) % QUEUES;
    corrupt_descriptor_left = 2;
    void'(new_frame(1, 79, 300, "P0", now + 10));
    void'(new_frame(0, 80, 300, "K0", now + 60));
    void'(new_frame(1, 81, 300, "L0", now + 110));
    run_to(now + 1500);
    new_bind(79, open_session(1), now + 5);
    new_bind(81, open_session(1), now + 10);
    run_to(now + 3000);
    check(frames[find("P0", 0)].outputs == 1, "P0 released");
    check(frames[find("L0", 0)].outputs == 1, "L0 released");
    expect_register("RECORD_DROPS", R_DROPS, 3);
    new_bind(80, open_session(3), now + 5);
    run_until_idle(100000);
    check(frames[find("K0", 0)].outputs == 0, "K0 dropped by the tail walk");
    expect_register("RECORD_DROPS", R_DROPS, 3);
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);

    // the prefetched header of key 90's second record reads bad once, and
    // the header read again is good
    corrupt_queue         = int'(pending_next_queue);
    corrupt_prefetch_left = 2;
    for (int i = 0; i < 4; i++)
      void'(new_frame(3 % TAPS, 90, 600, $sformatf("M%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    new_bind(90, open_session(1), now + 5);
    run_until_idle(100000);
    check(prefetch_faults == 1, $sformatf("%0d bad prefetch reads, expected 1", prefetch_faults));
    for (int i = 0; i < 4; i++)
      check(frames[find($sformatf("M%0d", i), 0)].outputs == 1, $sformatf("M%0d released", i));
    check_key_order();
    expect_register("RECORD_DROPS", R_DROPS, 3);
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
    check(irq_pulses == 3, $sformatf("%0d overflow pulses, expected 3", irq_pulses));
  endtask

  // time from each take of the allocation point to the next one published
  bit     ring_measure;
  bit     ring_waiting;
  longint ring_taken_at;
  int     ring_waits [$];

  always @(posedge clk)
    if (reset || !ring_measure)
      ring_waiting = 1'b0;
    else if (pending_open_valid || pending_early_timeout_valid) begin
      ring_waiting  = 1'b1;
      ring_taken_at = now;
    end else if (ring_waiting && pending_next_valid) begin
      ring_waits.push_back(int'(now - ring_taken_at));
      ring_waiting = 1'b0;
    end

  // new keys one 64-byte frame time apart, while 1518-byte records of other
  // keys are logged and released. The next allocation point must be
  // published in the clock after every take.
  localparam int RING_BOUND = 1;

  task automatic test_ring();
    int fresh;
    int length;
    int worst;
    int late;
    real total;
    start_test("ring");
    // the small build's log takes 200-byte frames without filling
    fresh  = (QUEUES >= 128) ? 80 : 40;
    length = (LOG_SIZE >= 65536) ? 1518 : 200;
    for (int i = 0; i < 64; i++)
      void'(new_frame(i % TAPS, i % 16, length, $sformatf("S%0d", i), now + 10 + 150 * i));
    run_to(now + 2700);
    for (int k = 0; k < 16; k++)
      new_bind(k, open_session(k % ANALYZERS), now + 300 + 400 * k);
    ring_waits.delete();
    ring_measure = 1'b1;
    for (int k = 0; k < fresh; k++) begin
      void'(new_frame(k % TAPS, 40 + k, 64, $sformatf("N%0d", k), now + 600 + 60 * k));
      void'(new_frame((k + 1) % TAPS, 40 + k, length, $sformatf("M%0d", k), now + 630 + 60 * k));
    end
    run_to(now + 600 + 60 * fresh + 2000);
    ring_measure = 1'b0;
    worst = 0;
    late  = 0;
    total = 0;
    foreach (ring_waits[i]) begin
      total += ring_waits[i];
      if (ring_waits[i] > worst)
        worst = ring_waits[i];
      if (ring_waits[i] > RING_BOUND)
        late++;
    end
    $display("ring: %0d takes, next allocation point after %0.1f clocks on average, %0d at most, %0d over %0d",
             ring_waits.size(), ring_waits.size() == 0 ? 0.0 : total / ring_waits.size(), worst, late, RING_BOUND);
    check(ring_waits.size() == fresh, $sformatf("%0d takes of the allocation point, expected %0d",
                                                ring_waits.size(), fresh));
    check(late == 0, $sformatf("%0d takes without the next allocation point %0d clock later, the worst after %0d",
                               late, RING_BOUND, worst));
    for (int k = 0; k < fresh; k++)
      new_bind(40 + k, open_session(k % ANALYZERS), now + 5 + 3 * k);
    run_until_idle(us(3000));
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
    expect_register("RECORD_DROPS", R_DROPS, 0);
  endtask

  // lock waits of the walk, enqueue and release machines: clocks and grants
  // to the other machines from a machine's request to its own grant, and for
  // the walk also from the clock its request became urgent (allocation point
  // not published)
  bit     lock_measure;
  bit     lock_waiting [3];
  longint lock_since [3];
  int     lock_others [3];
  int     lock_worst_clocks [3];
  int     lock_worst_others [3];
  int     lock_grants [3];
  bit     lock_urgent;
  longint lock_urgent_since;
  int     lock_urgent_others;
  int     lock_urgent_worst_clocks;
  int     lock_urgent_worst_others;
  int     lock_urgent_waits;
  int     lock_all_three;

  always @(posedge clk)
    if (reset || !lock_measure) begin
      for (int m = 0; m < 3; m++)
        lock_waiting[m] = 1'b0;
      lock_urgent = 1'b0;
    end else begin
      if (dut.want == 3'b111)
        lock_all_three++;
      for (int m = 0; m < 3; m++)
        if (dut.grant[m]) begin
          lock_grants[m]++;
          if (lock_waiting[m]) begin
            if (int'(now - lock_since[m]) > lock_worst_clocks[m])
              lock_worst_clocks[m] = int'(now - lock_since[m]);
            if (lock_others[m] > lock_worst_others[m])
              lock_worst_others[m] = lock_others[m];
          end
          if (m == 0 && lock_urgent) begin
            lock_urgent_waits++;
            if (int'(now - lock_urgent_since) > lock_urgent_worst_clocks)
              lock_urgent_worst_clocks = int'(now - lock_urgent_since);
            if (lock_urgent_others > lock_urgent_worst_others)
              lock_urgent_worst_others = lock_urgent_others;
          end
          if (m == 0)
            lock_urgent = 1'b0;
          lock_waiting[m] = 1'b0;
          for (int o = 0; o < 3; o++)
            if (o != m && lock_waiting[o])
              lock_others[o]++;
          // a grant in the first two clocks was picked from requests
          // registered before the walk became urgent
          if (m != 0 && lock_urgent && now - lock_urgent_since >= 2)
            lock_urgent_others++;
        end else if (dut.want[m] && !lock_waiting[m] && !dut.owner[m]) begin
          lock_waiting[m] = 1'b1;
          lock_since[m]   = now;
          lock_others[m]  = 0;
        end else if (lock_waiting[m] && !dut.want[m] && !dut.wanted[m]) begin
          // a registered request withdrawn before its grant
          lock_waiting[m] = 1'b0;
        end
      if (lock_waiting[0] && dut.ring_urgent && !lock_urgent) begin
        lock_urgent        = 1'b1;
        lock_urgent_since  = now;
        lock_urgent_others = 0;
      end
    end

  // new keys one 64-byte frame time apart, frames of open queues and the
  // releases of bound ones, so that all three machines ask for the lock at
  // once. An urgent walk gets the lock once the step in progress ends, within
  // the 180 clocks the allocation point allows, and no machine waits for more
  // than one step of each of the others.
  localparam int LOCK_URGENT_CLOCKS = 180;

  task automatic test_lock_wait();
    int fresh;
    int length;
    string names [3];
    names = '{"walk", "enqueue", "release"};
    start_test("lock_wait");
    fresh  = (QUEUES >= 128) ? 80 : 40;
    length = (LOG_SIZE >= 65536) ? 1518 : 200;
    for (int i = 0; i < 64; i++)
      void'(new_frame(i % TAPS, i % 16, length, $sformatf("S%0d", i), now + 10 + 150 * i));
    run_to(now + 2700);
    for (int m = 0; m < 3; m++) begin
      lock_worst_clocks[m] = 0;
      lock_worst_others[m] = 0;
      lock_grants[m]       = 0;
    end
    lock_urgent_worst_clocks = 0;
    lock_urgent_worst_others = 0;
    lock_urgent_waits        = 0;
    lock_all_three           = 0;
    lock_measure = 1'b1;
    for (int k = 0; k < 16; k++)
      new_bind(k, open_session(k % ANALYZERS), now + 300 + 60 * k);
    for (int k = 0; k < fresh; k++) begin
      void'(new_frame(k % TAPS, 40 + k, 64, $sformatf("N%0d", k), now + 600 + 60 * k));
      void'(new_frame((k + 1) % TAPS, 40 + k, length, $sformatf("M%0d", k), now + 630 + 60 * k));
      // each round shifts the third frame, so that some round lines the three machines up
      void'(new_frame((k + 2) % TAPS, k % 16, 64, $sformatf("T%0d", k), now + 600 + 60 * k + (7 * k) % 60));
    end
    run_to(now + 600 + 60 * fresh + 2000);
    lock_measure = 1'b0;
    for (int m = 0; m < 3; m++)
      $display("lock_wait: %s granted %0d times, waited %0d clocks and %0d other grants at most", names[m],
               lock_grants[m], lock_worst_clocks[m], lock_worst_others[m]);
    $display("lock_wait: %0d urgent walk waits, %0d clocks and %0d other grants at most, %0d clocks with all three asking",
             lock_urgent_waits, lock_urgent_worst_clocks, lock_urgent_worst_others, lock_all_three);
    check(lock_all_three > 0, "the three machines never asked for the lock in one clock");
    check(lock_urgent_waits > 0, "no urgent walk waited for the lock");
    check(lock_urgent_worst_others == 0, $sformatf("an urgent walk waited behind %0d steps of other machines",
                                                   lock_urgent_worst_others));
    check(lock_urgent_worst_clocks <= LOCK_URGENT_CLOCKS,
          $sformatf("an urgent walk waited %0d clocks for the lock, bound %0d", lock_urgent_worst_clocks,
                    LOCK_URGENT_CLOCKS));
    for (int m = 0; m < 3; m++)
      check(lock_worst_others[m] <= 2, $sformatf("the %s machine waited behind %0d steps of the others", names[m],
                                                 lock_worst_others[m]));
    for (int k = 0; k < fresh; k++)
      new_bind(40 + k, open_session(k % ANALYZERS), now + 5 + 3 * k);
    run_until_idle(us(3000));
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  // a tail header that names another queue, and a bad tail header of a queue
  // that is draining: the enqueue writes no link and the queue starts again
  // at the new record, one RECORD_DROPS for the queue, and the new record and
  // those after it are released in order
  task automatic test_tail_restart();
    int session;
    start_test("tail_restart");

    // key 20's third record header is written naming another queue, and
    // sixteen new queues push key 20 out of the descriptor cache
    corrupt_queue       = int'(pending_next_queue);
    misname_header_left = 3;
    for (int i = 0; i < 3; i++)
      void'(new_frame(0, 20, 300, $sformatf("A%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    check(misname_header_left == 0, "misnamed header planted");
    for (int k = 0; k < 16; k++)
      void'(new_frame(1, 21 + k, 100, $sformatf("B%0d", k), now + 10 + 30 * k));
    run_to(now + 2000);
    for (int i = 3; i < 6; i++)
      void'(new_frame(0, 20, 400, $sformatf("A%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    expect_register("RECORD_DROPS", R_DROPS, 1);
    for (int k = 0; k < 17; k++)
      new_bind(20 + k, open_session(k % ANALYZERS), now + 5 + 10 * k);
    run_until_idle(100000);
    check_delivery(1'b1);
    check_key_order();
    for (int i = 0; i < 3; i++)
      check(frames[find($sformatf("A%0d", i), 0)].outputs == 0, $sformatf("A%0d behind the misnamed tail dropped", i));
    for (int i = 3; i < 6; i++)
      check(frames[find($sformatf("A%0d", i), 0)].outputs == 1, $sformatf("A%0d after the restart released", i));
    for (int k = 0; k < 16; k++)
      check(frames[find($sformatf("B%0d", k), 0)].outputs == 1, $sformatf("B%0d released", k));
    check(irq_pulses == 1, $sformatf("%0d overflow pulses, expected 1", irq_pulses));
    expect_register("RECORD_DROPS", R_DROPS, 1);
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);

    // key 40 is bound and waits for egress room when its tail header goes
    // bad; its next frame restarts the queue while it is active
    corrupt_queue       = int'(pending_next_queue);
    corrupt_header_left = 4;
    for (int i = 0; i < 4; i++)
      void'(new_frame(2 % TAPS, 40, 600, $sformatf("C%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    check(corrupt_header_left == 0, "bad header planted");
    session = open_session(1);
    block[1] = 1'b1;
    new_bind(40, session, now + 5);
    for (int k = 0; k < 16; k++)
      void'(new_frame(3 % TAPS, 41 + k, 100, $sformatf("D%0d", k), now + 200 + 30 * k));
    run_to(now + 2500);
    for (int i = 4; i < 7; i++)
      void'(new_frame(2 % TAPS, 40, 500, $sformatf("C%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    expect_register("RECORD_DROPS", R_DROPS, 2);
    block[1] = 1'b0;
    for (int k = 0; k < 16; k++)
      new_bind(41 + k, open_session(k % ANALYZERS), now + 5 + 10 * k);
    run_until_idle(100000);
    check_delivery(1'b1);
    check_key_order();
    for (int i = 4; i < 7; i++)
      check(frames[find($sformatf("C%0d", i), 0)].outputs == 1, $sformatf("C%0d after the restart released", i));
    for (int i = 0; i < 4; i++)
      if (frames[find($sformatf("C%0d", i), 0)].outputs != 0)
        $display("tail_restart: C%0d, staged before the restart, was released", i);
    check(key_state[40] == K_BOUND, "key 40 bound once its queue drained");
    check(irq_pulses == 2, $sformatf("%0d overflow pulses, expected 2", irq_pulses));
    expect_register("RECORD_DROPS", R_DROPS, 2);
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  // enqueue steps whose reads ahead of the lock were overtaken, seen at
  // E_CHECK when neither the descriptor nor the header comes from the cache.
  // The state of each set's queue is taken when the set is filled.
  int ahead_state [2];
  bit ahead_busy [2];
  int stale_both;
  int activated_ahead;
  int moved_after_activation;
  int activated_queue [int];
  int empty_ahead;
  int empty_tail_ahead;
  int empty_descriptor_lost;

  always @(posedge clk)
    if (reset) begin
      ahead_busy = '{1'b0, 1'b0};
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (dut.set_busy[k] && !ahead_busy[k])
          ahead_state[k] = int'(dut.state_shadow[int'(dut.set_desc_pair[k]) - int'(DESCRIPTOR_BASE >> 1)]);
        ahead_busy[k] = dut.set_busy[k];
      end
      if (dut.enqueue_state.name() == "E_CHECK" && dut.enqueue_set_held && !dut.enqueue_live
          && int'(dut.enqueue_info.state) != 3) begin
        empty_ahead++;
        if (int'(dut.set_tail[dut.enqueue_set]) != 0)
          empty_tail_ahead++;
        if (dut.set_desc_stale[dut.enqueue_set])
          empty_descriptor_lost++;
      end
      if (dut.enqueue_state.name() == "E_CHECK" && dut.enqueue_set_held && dut.enqueue_live
          && !dut.enqueue_cached) begin
        int  set;
        int  queue;
        bit  active;
        set    = int'(dut.enqueue_set);
        queue  = int'(dut.enqueue_queue);
        active = int'(dut.enqueue_info.state) == 3;
        if (!active && int'(dut.set_desc[set]) == 3 && dut.set_desc_stale[set] && int'(dut.set_tail[set]) == 3
            && dut.set_tail_stale[set] && dut.set_tail_unit[set] != dut.enqueue_descriptor.tail)
          stale_both++;
        if (active && activated_queue.exists(queue) && int'(dut.set_tail[set]) != 0
            && dut.set_tail_unit[set] != dut.enqueue_descriptor.tail) begin
          moved_after_activation++;
          activated_queue.delete(queue);
        end else if (active && int'(dut.set_desc[set]) != 0 && ahead_state[set] == 2) begin
          activated_ahead++;
          activated_queue[queue] = 1;
        end
      end
    end

  task automatic wait_enqueue_look(input int queue);
    longint limit;
    limit = now + 2000;
    while (!(dut.enqueue_state.name() == "E_LOOK" && int'(dut.enqueue_queue) == queue) && now < limit)
      @(posedge clk);
    check(now < limit, $sformatf("enqueue of queue %0d took the lock", queue));
  endtask

  // sixteen keys whose queues cover every cache entry, kept pending so that
  // one frame of the right key evicts a queue from the cache
  int filler_key [16];

  task automatic open_fillers(input int first_key);
    int ids [16];
    for (int k = 0; k < 16; k++)
      ids[k] = new_frame(k % TAPS, first_key + k, 64, $sformatf("Z%0d", k), now + 10 + 30 * k);
    run_to(now + 1200);
    foreach (ids[k])
      filler_key[frames[ids[k]].queue % 16] = first_key + k;
  endtask

  // design review S1, first case: F1 and F2 of an uncached pending queue with
  // tail R0 both read the descriptor and R0 ahead. F1 links R1 after R0, and
  // a binding that arrives while F1 holds the lock clears the cache entry and
  // writes the descriptor. F2 must read both again and link from R1.
  task automatic test_ahead_stale();
    int trials;
    int hits;
    start_test("ahead_stale");
    handover_delay_max = 0;
    stale_both = 0;
    trials = 40;
    open_fillers(100);
    for (int t = 0; t < trials; t++) begin
      int first;
      int queue;
      first = new_frame(0, t, 72 + 8 * (t % 4), $sformatf("A%0d", t), now + 5);
      run_to(now + 200);
      queue = frames[first].queue;
      void'(new_frame(1 % TAPS, filler_key[queue % 16], 64, $sformatf("Y%0d", t), now + 5));
      run_to(now + 150);
      void'(new_frame(0, t, 64 + 8 * (t % 3), $sformatf("F1_%0d", t), now + 5));
      void'(new_frame(1 % TAPS, t, 120 + 8 * (t % 5), $sformatf("F2_%0d", t), now + 6));
      wait_enqueue_look(queue);
      new_bind(t, open_session(t % ANALYZERS), now + 1);
      run_to(now + 700);
    end
    hits = stale_both;
    for (int k = 0; k < 16; k++)
      new_bind(100 + k, open_session(k % ANALYZERS), now + 5 + 10 * k);
    run_until_idle(us(4000));
    $display("ahead_stale: %0d of %0d trials with both reads ahead written before the lock and a new tail", hits,
             trials);
    check(hits > 0, "no enqueue found its descriptor and tail header read ahead both written");
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
    expect_register("RECORD_DROPS", R_DROPS, 0);
  endtask

  // design review S1, second case: F6 of a waiting queue reads ahead, and the
  // queue enters the active set before F6 takes the lock, so F6 links after
  // the active entry's tail R5 and moves it. F7, read ahead with tail R5
  // before F6 was logged, must link from F6's record R6. The queue's cache
  // entry is taken by an open of the queue sixteen places on, made while F6
  // holds the lock, so that F7 reads R6 under the lock. The keys of one block
  // of sixteen queues are opened in a row, and the sixteen opens of a block
  // open the queues of the next. The egress queue is held so that the queue
  // stays active.
  task automatic test_ahead_activated();
    int trials;
    int hits;
    int evicted;
    start_test("ahead_activated");
    handover_delay_max = 0;
    activated_ahead        = 0;
    moved_after_activation = 0;
    activated_queue.delete();
    trials  = 0;
    evicted = 0;
    for (int k = 0; k < 16; k++)
      void'(new_frame(k % TAPS, k, 64, $sformatf("R1_%0d", k), now + 10 + 30 * k));
    run_to(now + 1000);
    for (int b = 0; b < 3; b++) begin
      for (int k = 16 * b; k < 16 * b + 16; k++)
        for (int i = 2; i <= 5; i++)
          void'(new_frame(i % TAPS, k, 64 + 16 * i, $sformatf("R%0d_%0d", i, k), now + 10 + 30 * (4 * (k % 16) + i)));
      run_to(now + 2400);
      for (int k = 16 * b; k < 16 * b + 16; k++) begin
        int  analyzer;
        int  queue;
        int  next;
        longint limit;
        analyzer = k % ANALYZERS;
        queue    = frames[find($sformatf("R1_%0d", k), 0)].queue;
        block[analyzer] = 1'b1;
        new_bind(k, open_session(analyzer), now + 5);
        limit = now + 2000;
        while (!(dut.release_state.name() == "R_BIND_WRITE" && int'(dut.release_queue) == queue) && now < limit)
          @(posedge clk);
        check(now < limit, $sformatf("binding of queue %0d written", queue));
        void'(new_frame(0, k, 96, $sformatf("F6_%0d", k), now + 1));
        void'(new_frame(1 % TAPS, k, 136, $sformatf("F7_%0d", k), now + 2));
        wait_enqueue_look(queue);
        next = new_frame(0, k + 16, 64, $sformatf("R1_%0d", k + 16), now + 1);
        run_to(now + 800);
        if (frames[next].queue % 16 == queue % 16)
          evicted++;
        block[analyzer] = 1'b0;
        run_to(now + 600);
        trials++;
      end
    end
    hits = moved_after_activation;
    for (int k = 48; k < 64; k++)
      new_bind(k, open_session(k % ANALYZERS), now + 5 + 10 * k);
    run_until_idle(us(4000));
    $display("ahead_activated: %0d of %0d trials read ahead while waiting and active at the lock, %0d followed by an enqueue that read ahead a tail that had moved (%0d opens on the cache entry)",
             activated_ahead, trials, hits, evicted);
    check(evicted == trials, $sformatf("%0d of %0d opens on the queue's cache entry", evicted, trials));
    check(hits > 0, "no queue entered the active set between a read ahead and its lock with a later frame read ahead");
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
    expect_register("RECORD_DROPS", R_DROPS, 0);
  endtask

  // design review S2: the first frame of a new queue. When it reaches the
  // intake before the walk has applied the open, nothing is read ahead. When
  // its cache entry was taken by another queue's frame, its descriptor is
  // read ahead, and its tail header, which does not exist, is not.
  task automatic test_fresh_queue();
    int trials;
    start_test("fresh_queue");
    handover_delay_max = 0;
    trials = 24;
    empty_ahead           = 0;
    empty_tail_ahead      = 0;
    empty_descriptor_lost = 0;
    for (int t = 0; t < trials; t++)
      void'(new_frame(t % TAPS, 30 + t, 64, $sformatf("N%0d", t), now + 10 + 60 * t));
    run_to(now + 60 * trials + 400);
    $display("fresh_queue: %0d new queues at one a 64-byte frame time, %0d read ahead, %0d tail headers, %0d descriptors lost",
             trials, empty_ahead, empty_tail_ahead, empty_descriptor_lost);
    check(empty_ahead == 0, $sformatf("%0d new queues read ahead before their open was applied", empty_ahead));
    for (int t = 0; t < trials; t++)
      new_bind(30 + t, open_session(t % ANALYZERS), now + 5 + 5 * t);
    run_until_idle(us(2000));

    open_fillers(100);
    empty_ahead           = 0;
    empty_tail_ahead      = 0;
    empty_descriptor_lost = 0;
    for (int t = 0; t < trials; t++) begin
      int queue;
      int id;
      queue = int'(pending_next_queue);
      void'(new_frame(0, filler_key[queue % 16], 64, $sformatf("Y%0d", t), now + 5));
      void'(new_frame(0, filler_key[(queue + 8) % 16], 64, $sformatf("X%0d", t), now + 6));
      id = new_frame(0, t, 64 + 8 * (t % 4), $sformatf("K%0d", t), now + 7);
      run_to(now + 400);
      check(frames[id].queue == queue, $sformatf("K%0d opened queue %0d", t, queue));
    end
    $display("fresh_queue: %0d new queues out of the cache, %0d read ahead, %0d tail headers, %0d descriptors lost",
             trials, empty_ahead, empty_tail_ahead, empty_descriptor_lost);
    check(empty_ahead == trials, $sformatf("%0d new queues read ahead, expected %0d", empty_ahead, trials));
    check(empty_tail_ahead == 0, $sformatf("%0d tail headers of empty queues read ahead", empty_tail_ahead));
    for (int t = 0; t < trials; t++)
      new_bind(t, open_session(t % ANALYZERS), now + 5 + 5 * t);
    for (int k = 0; k < 16; k++)
      new_bind(100 + k, open_session(k % ANALYZERS), now + 200 + 10 * k);
    run_until_idle(us(4000));
    check_delivery(1'b0);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  // the 2x6 mix of design review S2: every 64-byte frame a new key, one
  // every 60 clocks from alternating taps, and the keys bound in another
  // order. SRAM words of the manager a frame, logged and released.
  task automatic test_new_keys();
    int     count;
    int     order [$];
    longint reads [3];
    longint writes [3];
    start_test("new_keys");
    count = 96;
    reads[0]  = pair_reads;
    writes[0] = pair_writes;
    empty_ahead      = 0;
    empty_tail_ahead = 0;
    for (int k = 0; k < count; k++)
      void'(new_frame(k % TAPS, k, 64, $sformatf("W%0d", k), now + 10 + 60 * k));
    run_to(now + 60 * count + 400);
    reads[1]  = pair_reads;
    writes[1] = pair_writes;
    for (int k = 0; k < count; k++)
      order.push_back(k);
    order.shuffle();
    foreach (order[i])
      new_bind(order[i], open_session(i % ANALYZERS), now + 5 + 60 * i);
    run_until_idle(us(4000));
    reads[2]  = pair_reads;
    writes[2] = pair_writes;
    check_delivery(1'b0);
    check_key_order();
    $display("new_keys: %0d frames, %0d read ahead, %0d tail headers", count, empty_ahead, empty_tail_ahead);
    $display("new_keys: SRAM words a frame logged %0.2f (reads %0.2f, writes %0.2f)",
             2.0 * (reads[1] - reads[0] + writes[1] - writes[0]) / count, 2.0 * (reads[1] - reads[0]) / count,
             2.0 * (writes[1] - writes[0]) / count);
    $display("new_keys: SRAM words a frame bound and released %0.2f (reads %0.2f, writes %0.2f)",
             2.0 * (reads[2] - reads[1] + writes[2] - writes[1]) / count, 2.0 * (reads[2] - reads[1]) / count,
             2.0 * (writes[2] - writes[1]) / count);
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  // an active queue X restarts at a new record N after a damaged tail header
  // while Y, on the same analyzer, holds older records. The analyzer's egress
  // queue gets room at a swept time around the restart, and every record of
  // Y must leave before N.
  int restarts_active;

  always @(posedge clk)
    if (!reset && dut.enqueue_state.name() == "E_FINISH" && dut.enqueue_restart && int'(dut.enqueue_info.state) == 3)
      restarts_active++;

  task automatic test_restart_sweep();
    int trials;
    int early;
    start_test("restart_sweep");
    handover_delay_max = 0;
    restarts_active = 0;
    trials = (QUEUES >= 128) ? 40 : 24;
    early  = 0;
    for (int t = 0; t < trials; t++) begin
      int analyzer;
      int x;
      int y;
      int restart;
      analyzer = t % ANALYZERS;
      x = 2 * t;
      y = 2 * t + 1;
      block[analyzer] = 1'b1;
      corrupt_queue       = int'(pending_next_queue);
      corrupt_header_left = 3;
      for (int i = 0; i < 3; i++)
        void'(new_frame(0, x, 64 + 32 * i, $sformatf("C%0d_%0d", i, t), now + 5 + 20 * i));
      for (int i = 0; i < 3; i++)
        void'(new_frame(1 % TAPS, y, 80 + 16 * i, $sformatf("Y%0d_%0d", i, t), now + 70 + 20 * i));
      run_to(now + 400);
      new_bind(x, open_session(analyzer), now + 5);
      new_bind(y, open_session(analyzer), now + 10);
      run_to(now + 400);
      restart = new_frame(0, x, 88, $sformatf("N%0d", t), now + 5);
      run_to(now + 5 + (t % 20) * 4);
      block[analyzer] = 1'b0;
      run_until_idle(us(200));
      if (frames[restart].outputs == 1)
        for (int i = 0; i < 3; i++) begin
          int id;
          id = find($sformatf("Y%0d_%0d", i, t), 0);
          if (frames[id].outputs == 1 && frames[id].left > frames[restart].left)
            early++;
        end
      check(frames[restart].outputs == 1, $sformatf("N%0d released", t));
      for (int i = 0; i < 3; i++)
        check(frames[find($sformatf("Y%0d_%0d", i, t), 0)].outputs == 1, $sformatf("Y%0d_%0d released", i, t));
    end
    $display("restart_sweep: %0d restarts of an active queue in %0d trials, %0d records of Y left after N",
             restarts_active, trials, early);
    check(restarts_active > 0, "no active queue restarted");
    check(early == 0, $sformatf("%0d older records left after the restarted queue's new record", early));
    check_delivery(1'b1);
    check_key_order();
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  // a flush that starts while a flush step moves its pointer still starts
  // from queue 0, so the queues behind the pointer are timed out
  task automatic test_flush_restart();
    start_test("flush_restart");
    @(posedge clk);
    pending_flush <= 1'b1;
    @(posedge clk);
    pending_flush <= 1'b0;
    run_to(now + 2000);
    for (int i = 0; i < 3; i++)
      void'(new_frame(i % TAPS, 100 + i, 200, $sformatf("X%0d", i), now + 10 + 30 * i));
    run_to(now + 1000);
    check(frames[find("X2", 0)].queue < int'(dut.flush_pointer), "queues opened behind the flush pointer");
    for (int k = 100; k < 103; k++)
      key_flushed[k] = 1'b1;
    while (!(dut.walk_state.name() == "W_INFO" && dut.walk_wait == '0 && dut.walk_job.name() == "J_FLUSH"))
      @(posedge clk);
    pending_flush <= 1'b1;
    @(posedge clk);
    pending_flush <= 1'b0;
    run_to(now + 3000);
    expect_register("TIMEOUTS", R_TIMEOUTS, 3);
    run_until_idle(us(5000));
    check_delivery(1'b0);
    for (int i = 0; i < 3; i++)
      check(frames[find($sformatf("X%0d", i), 0)].analyzer == reserved_of(100 + i) % ANALYZERS,
            $sformatf("X%0d on its reserved session", i));
    expect_register("QUEUES", R_QUEUES, 0);
  endtask

  // records released away from the log tail during a flush: the tail walk
  // still gets its turns, so LOG_USED is back to zero long before the flush
  // has passed every queue
  task automatic test_flush_tail();
    longint limit;
    start_test("flush_tail");
    @(posedge clk);
    pending_flush <= 1'b1;
    @(posedge clk);
    pending_flush <= 1'b0;
    run_to(now + 2000);
    for (int i = 0; i < 6; i++)
      void'(new_frame(0, 50 + i % 2, 300 + 40 * i, $sformatf("W%0d", i), now + 10 + 40 * i));
    run_to(now + 1500);
    check(frames[find("W0", 0)].queue < int'(dut.flush_pointer), "queues opened behind the flush pointer");
    new_bind(51, open_session(1), now + 5);
    run_to(now + 3000);
    new_bind(50, open_session(2), now + 5);
    limit = now + 50000;
    while (now < limit && !(output_order.size() == 6 && key_state[50] == K_BOUND && key_state[51] == K_BOUND))
      @(posedge clk);
    run_to(now + 2000);
    check_delivery(1'b0);
    check_key_order();
    check(dut.flushing, "flush still running at the check");
    expect_register("QUEUES", R_QUEUES, 0);
    expect_register("LOG_USED", R_LOG_USED, 0);
  endtask

  initial begin
    string only;
    reg_request   = '0;
    pending_flush = 1'b0;
    pending_valid = 1'b0;
    break_expectation = $test$plusargs("break");
    trace = $test$plusargs("trace");
    profile = $test$plusargs("profile");
    if (!$value$plusargs("case=%s", case_filter))
      case_filter = "";
    if (!$value$plusargs("only=%s", only))
      only = "";
    if (only == "" || only == "basic")         test_basic();
    if (only == "" || only == "timeout")       test_timeout();
    if (only == "" || only == "log_full")      test_log_full();
    if (only == "" || only == "pool_full")     test_pool_full();
    if (only == "" || only == "pacing")        test_pacing();
    if (only == "" || only == "restart")       test_restart();
    if (only == "" || only == "freed_session") test_freed_session();
    if (only == "" || only == "late_binding")  test_late_binding();
    if (only == "" || only == "flush")         test_flush();
    if (only == "" || only == "no_analyzer")   test_no_analyzer();
    if (only == "" || only == "parity")        test_parity();
    if (only == "" || only == "flush_tail")    test_flush_tail();
    if (only == "" || only == "flush_restart") test_flush_restart();
    if (only == "" || only == "release_order") test_release_order();
    if (only == "" || only == "rate")          test_rate();
    if (only == "" || only == "rate_mix")      test_rate_mix();
    if (only == "" || only == "rebind")        test_rebind();
    if (only == "" || only == "ring")          test_ring();
    if (only == "" || only == "parity_paths")  test_parity_paths();
    if (only == "" || only == "lock_wait")     test_lock_wait();
    if (only == "" || only == "tail_restart")  test_tail_restart();
    if (only == "" || only == "ahead_stale")   test_ahead_stale();
    if (only == "" || only == "ahead_activated") test_ahead_activated();
    if (only == "" || only == "restart_sweep") test_restart_sweep();
    if (only == "" || only == "fresh_queue")   test_fresh_queue();
    if (only == "" || only == "new_keys")      test_new_keys();
    if (only == "" || only == "murphi")        run_murphi_cases();
    if ($test$plusargs("profile"))
      $display("staged headers: %0d prefetched, %0d cached, %0d read", stage_sources[0], stage_sources[1],
               stage_sources[2]);
    if ($test$plusargs("profile"))
      for (int i = 0; i < 64; i++)
        if (state_clocks[i] != 0)
          $display("state %0d: %0d clocks", i, state_clocks[i]);
    if ($test$plusargs("profile")) begin
      for (int i = 0; i < 8; i++)
        if (owner_clocks[i] != 0)
          $display("owner %0d: %0d clocks", i, owner_clocks[i]);
      for (int i = 0; i < 32; i++)
        if (walk_clocks[i] != 0)
          $display("walk state %0d: %0d clocks", i, walk_clocks[i]);
      for (int i = 0; i < 32; i++)
        if (enqueue_clocks[i] != 0)
          $display("enqueue state %0d: %0d clocks", i, enqueue_clocks[i]);
    end
    $display("drain sessions asked: %0d, of which %0d differ from their drain end and %0d came from the bind FIFO",
             session_answers, session_late, answers_from_fifo);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "pending testbench failed");
    $finish;
  end

endmodule
