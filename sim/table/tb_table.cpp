#include <verilated.h>
#include "Vtable_engine.h"
// internal state, for the debug counters and for the generation wrap and flush tests
#include "Vtable_engine___024root.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "bits.h"
#include "keys.h"
#include "model.h"

#ifndef TAPS
#define TAPS 4
#endif
#ifndef ANALYZERS
#define ANALYZERS 4
#endif
#ifndef TOKEN_PERIOD
#define TOKEN_PERIOD 600
#endif
static const uint64_t RESET_CLOCKS = 4;

static const Layout request_layout{
    {"lane", 3}, {"frame", 4}, {"kind", 3}, {"address", 32}, {"teid", 32}, {"flow_hash", 32},
    {"message", 8}, {"accepted", 1}, {"fteid_count", 3}, {"fteid", 256}, {"has_sender", 1},
    {"has_imsi", 1}, {"imsi", 60}, {"bearer", 4}, {"sequence_number", 24}, {"fragment", 2},
    {"fragment_id", 80}};
static const Layout response_layout{{"lane", 3}, {"frame", 4}, {"disposition", 2}, {"analyzer", 3}, {"queue", 16}};
static const Layout sram_request_layout{{"write", 1}, {"pair", 20}, {"wdata", 70}, {"tag", 6}};
static const Layout sram_response_layout{{"rdata", 70}, {"parity_error", 2}, {"tag", 6}};

static int failures = 0;
#define CHECK(cond, ...)                      \
  do {                                        \
    if (!(cond)) {                            \
      failures++;                             \
      if (failures <= 20) {                   \
        std::printf("FAIL %s:%d: ", __FILE__, __LINE__); \
        std::printf(__VA_ARGS__);             \
        std::printf("\n");                    \
      }                                       \
    }                                         \
  } while (0)

// SRAM client port: accepts with a random stall, answers reads in order after a latency
struct SramPort {
  std::unordered_map<uint32_t, Wide70> *memory;
  std::set<uint32_t> *damaged;  // pairs that read with a parity error until written
  std::deque<std::pair<uint64_t, std::pair<Wide70, int>>> pending;  // due cycle, data, tag (bit 8 parity error)
  uint64_t last_due = 0;
  int latency_min = 20, latency_max = 30;
  int stall_percent = 10;
  bool ready = true;
  uint64_t reads = 0, writes = 0;
};

struct Subscriber;
struct Bench {
  VerilatedContext context;
  Vtable_engine *top;
  uint64_t cycle = 0;
  std::mt19937_64 random{1};
  std::unordered_map<uint32_t, Wide70> memory;
  std::set<uint32_t> damaged;
  SramPort table_port, scrub_port;
  Model model{ANALYZERS};

  // lane drivers
  std::deque<Request> lane_queue[TAPS];
  int lane_frame[TAPS] = {};
  std::deque<std::pair<Request, Decision>> expected;
  uint64_t responses = 0, accepted = 0;
  uint64_t outcome[4] = {};
  struct LoggedWrite {
    uint64_t request;  // index of the request on the table port
    uint32_t pair;
    Wide70 old;
  };
  std::deque<LoggedWrite> write_log;  // last table writes with the contents they replaced
  uint64_t table_requests = 0;
  struct Handed {
    Request request;
    uint64_t presented;
    uint64_t handed;
  };
  std::deque<Handed> handed[TAPS];  // in the engine's lane registers, not yet accepted
  uint64_t last_take[TAPS] = {};
  std::function<void(const Request &, const Decision &, const Decision &)> on_response;
  int link_state = (1 << ANALYZERS) - 1;
  int plant = -1;  // corrupt this expected decision, to show that the check fails
  bool flush_mode = false;  // requests taken while a flush runs go by hash and change nothing
  int tokens = 64;
  uint64_t token_ticks = 0;

  // stand-in for the pending queue manager, used by the pending test only
  struct Report {
    bool drain;
    int lane, queue, session, bucket;
  };
  struct Resolved {
    bool found;
    int analyzer;
    bool live;
  };
  bool pending_on = false;
  int ring_queue = 0, ring_state = 0, ring_hold = 0;
  std::vector<std::array<int, 3>> opens;  // queue, bucket, reserved session
  int early_timeouts = 0;
  std::vector<std::pair<int, int>> binds;          // queue, session
  std::deque<Report> ordered;
  std::vector<std::pair<int, int>> drain_answers;  // queue, done
  // the session that the manager gives for a drain end found done: the drain
  // end's own, unless a test names a later binding of the queue
  int drain_taken_session = 0;
  std::map<int, int> session_now;  // queue, session
  int session_delay = -1;
  int session_asks = 0;
  bool session_answered = false;
  std::deque<int> resolve_asks;
  std::vector<Resolved> resolved;
  int fallback_pulse = -1;
  int flush_pulses = 0;
  std::set<int> queues_held;

  // clocks each lane's head request waited for the engine, from its
  // presentation or the lane's previous take, whichever is later
  uint64_t presented[TAPS] = {};
  bool presenting[TAPS] = {};
  uint64_t longest_wait = 0;
  uint64_t waits = 0, wait_total = 0;

  Bench() : top(new Vtable_engine(&context)) {
    table_port.memory = &memory;
    scrub_port.memory = &memory;
    table_port.damaged = &damaged;
    scrub_port.damaged = &damaged;
    top->clk = 0;
    top->reset = 1;
    top->analyzer_link = link_state;
    top->table_sram_request_ready = 1;
    top->scrub_sram_request_ready = 1;
    // the allocation ring refuses every queue, so a missed G-PDU goes by fallback
    top->pending_next_valid = 1;
    top->pending_next_state = 2;
    top->pending_bind_ready = 1;
    top->pending_all_free = 1;
    top->pending_walking = 0;
    top->eval();
    for (int i = 0; i < 4; i++) step();
    top->reset = 0;
  }
  ~Bench() {
    top->final();
    delete top;
  }

  void drive_request(int lane, const Request &r) {
    uint32_t *words = top->request.data();
    int base = lane * request_layout.width();
    auto set = [&](const char *name, uint64_t value) {
      const Field &f = request_layout.field(name);
      int width = f.width;
      int low = base + f.low;
      while (width > 0) {
        int chunk = width > 64 ? 64 : width;
        set_bits(words, low, chunk, value);
        value = 0;
        low += chunk;
        width -= chunk;
      }
    };
    set("lane", r.lane);
    set("frame", r.frame);
    set("kind", r.kind);
    set("address", r.key.address);
    set("teid", r.key.teid);
    set("flow_hash", r.flow_hash);
    set("message", r.message);
    set("accepted", r.accepted);
    set("fteid_count", r.fteids.size());
    const Field &fteid = request_layout.field("fteid");
    for (int i = 0; i < 4; i++) {
      Key k = i < int(r.fteids.size()) ? r.fteids[i] : Key{};
      set_bits(words, base + fteid.low + 64 * i, 32, k.teid);
      set_bits(words, base + fteid.low + 64 * i + 32, 32, k.address);
    }
    set("has_sender", r.has_sender);
    set("has_imsi", r.has_imsi);
    set("imsi", r.imsi);
    set("bearer", r.bearer);
    set("sequence_number", r.sequence);
    set("fragment", r.fragment);
    const Field &id = request_layout.field("fragment_id");
    set_bits(words, base + id.low, 64, r.fragment_id_low);
    set_bits(words, base + id.low + 64, 16, r.fragment_id_high);
  }

  void sram_inputs(SramPort &port, bool table) {
    port.ready = (int(random() % 100) >= port.stall_percent);
    uint32_t *rsp = table ? top->table_sram_response.data() : top->scrub_sram_response.data();
    bool valid = false;
    if (!port.pending.empty() && port.pending.front().first <= cycle) {
      auto &p = port.pending.front();
      set70(rsp, sram_response_layout.field("rdata").low, p.second.first);
      set_bits(rsp, sram_response_layout.field("parity_error").low, 2, (p.second.second >> 8) ? 3 : 0);
      set_bits(rsp, sram_response_layout.field("tag").low, 6, p.second.second & 63);
      valid = true;
      port.pending.pop_front();
    }
    if (table) {
      top->table_sram_request_ready = port.ready;
      top->table_sram_response_valid = valid;
    } else {
      top->scrub_sram_request_ready = port.ready;
      top->scrub_sram_response_valid = valid;
    }
  }

  void sram_accept(SramPort &port, bool table) {
    bool valid = table ? top->table_sram_request_valid : top->scrub_sram_request_valid;
    if (!valid || !port.ready) return;
    if (table) table_requests++;
    const uint32_t *req = table ? top->table_sram_request.data() : top->scrub_sram_request.data();
    bool write = get_bits(req, sram_request_layout.field("write").low, 1);
    uint32_t pair = uint32_t(get_bits(req, sram_request_layout.field("pair").low, 20));
    int tag = int(get_bits(req, sram_request_layout.field("tag").low, 6));
    if (write) {
      if (table) {
        write_log.push_back({table_requests, pair, (*port.memory)[pair]});
        if (write_log.size() > 4) write_log.pop_front();
      }
      (*port.memory)[pair] = get70(req, sram_request_layout.field("wdata").low);
      port.damaged->erase(pair);
      port.writes++;
    } else {
      Wide70 data;
      auto it = port.memory->find(pair);
      if (it != port.memory->end()) data = it->second;
      uint64_t due = cycle + port.latency_min + random() % (port.latency_max - port.latency_min + 1);
      if (due <= port.last_due) due = port.last_due + 1;
      port.last_due = due;
      port.pending.push_back({due, {data, tag | (port.damaged->count(pair) ? 256 : 0)}});
      port.reads++;
    }
  }

  void step() {
    // inputs for this clock
    for (int l = 0; l < TAPS; l++) {
      if (!lane_queue[l].empty()) {
        drive_request(l, lane_queue[l].front());
        top->request_valid |= (1u << l);
        if (!presenting[l]) presented[l] = cycle;
        presenting[l] = true;
      } else {
        top->request_valid &= ~(1u << l);
      }
    }
    sram_inputs(table_port, true);
    sram_inputs(scrub_port, false);
    top->analyzer_link = link_state;
    top->pending_all_free = queues_held.empty();
    if (pending_on) {
      top->pending_next_valid = ring_hold == 0;
      top->pending_next_queue = ring_queue;
      top->pending_next_state = ring_state;
      top->pending_report_valid = !ordered.empty();
      if (!ordered.empty()) {
        const Report &r = ordered.front();
        top->pending_report_drain = r.drain;
        top->pending_report_lane = r.lane;
        top->pending_report_queue = r.queue;
        top->pending_report_session = r.session;
        top->pending_report_bucket = r.bucket;
      }
      top->pending_resolve_valid = !resolve_asks.empty();
      if (!resolve_asks.empty()) top->pending_resolve_session = resolve_asks.front();
      top->pending_fallback_valid = fallback_pulse >= 0;
      top->pending_session_valid = session_delay == 0;
      if (session_delay == 0) {
        auto found = session_now.find(int(top->pending_drain_answer_queue));
        top->pending_session = found != session_now.end() ? found->second : drain_taken_session;
      }
      top->pending_fallback_analyzer = fallback_pulse < 0 ? 0 : fallback_pulse;
    }
    top->eval();

    // sample at the rising edge. A request handed to the engine waits in its
    // lane register there, and the model applies it when the engine accepts it,
    // which is engine order.
    if (top->accept_valid) {
      int lane = top->accept_lane;
      CHECK(lane < TAPS && !handed[lane].empty(), "accept pulse without a request");
      if (lane < TAPS && !handed[lane].empty()) {
        Handed h = handed[lane].front();
        handed[lane].pop_front();
        const Request &r = h.request;
        CHECK(r.frame == top->accept_frame, "accept lane %d frame %d, expected frame %d", lane, top->accept_frame,
              r.frame);
        // the lane that has waited longest goes first, ties to the lowest lane
        for (int j = 0; j < TAPS; j++)
          if (j != lane && !handed[j].empty() &&
              (handed[j].front().handed < h.handed || (handed[j].front().handed == h.handed && j < lane)))
            CHECK(false, "lane %d, handed at %lu, accepted before lane %d, handed at %lu", lane,
                  (unsigned long)h.handed, j, (unsigned long)handed[j].front().handed);
        // the request was taken in the clock before its accept pulse
        uint64_t take = cycle - 1;
        uint64_t start = std::max(h.presented, last_take[lane] + 1);
        last_take[lane] = take;
        longest_wait = std::max(longest_wait, take - start);
        wait_total += take - start;
        waits++;
        Decision d;
        bool dropped = false;
        if (r.kind == REQ_GTPC || r.kind == REQ_GTPC0) {
          uint64_t ticks = (take + 1 - RESET_CLOCKS) / TOKEN_PERIOD;
          tokens = int(std::min<uint64_t>(64, tokens + (ticks - token_ticks)));
          token_ticks = ticks;
          if (tokens == 0) dropped = true;
          else tokens--;
        }
        if (dropped) {
          d.disposition = DISP_DISCARD;
          model.counters["CONTROL_DROPS"]++;
        } else if (flush_mode) {
          d.analyzer = model.choose(r.flow_hash);
          d.disposition = d.analyzer < 0 ? DISP_DISCARD : (r.kind == REQ_HASH ? DISP_DIRECT : DISP_FALLBACK);
          if (d.disposition == DISP_FALLBACK) model.counters["FALLBACK" + std::to_string(d.analyzer)]++;
          if (d.disposition == DISP_DISCARD) model.counters["NO_ANALYZER"]++;
        } else {
          d = model.apply(r);
        }
        d.lookups_after = model.counters["LOOKUPS"];
        d.inserts_after = model.counters["INSERTS"];
        // the planted fault goes on the first decision from that request on that names an analyzer
        if (plant == 0 && d.disposition != DISP_DISCARD) {
          d.analyzer = (d.analyzer + 1) % ANALYZERS;
          plant = -1;
        } else if (plant > 0) {
          plant--;
        }
        expected.push_back({r, d});
      }
      accepted++;
    }
    for (int l = 0; l < TAPS; l++) {
      if (((top->request_valid >> l) & 1) && ((top->request_ready >> l) & 1)) {
        handed[l].push_back({lane_queue[l].front(), presented[l], cycle});
        lane_queue[l].pop_front();
        presenting[l] = false;
      }
    }
    if (top->response_valid) {
      uint32_t value = top->response;
      int lane = int(get_bits(&value, response_layout.field("lane").low, 3));
      int frame = int(get_bits(&value, response_layout.field("frame").low, 4));
      Decision got;
      got.disposition = int(get_bits(&value, response_layout.field("disposition").low, 2));
      got.analyzer = int(get_bits(&value, response_layout.field("analyzer").low, 3));
      got.queue = int(get_bits(&value, response_layout.field("queue").low, 16));
      CHECK(!expected.empty(), "response without a request");
      if (!expected.empty()) {
        auto e = expected.front();
        expected.pop_front();
        CHECK(e.first.lane == lane && e.first.frame == frame, "response lane %d frame %d, expected %d %d", lane,
              frame, e.first.lane, e.first.frame);
        bool same = got.disposition == e.second.disposition &&
                    (got.disposition == DISP_DISCARD || got.analyzer == e.second.analyzer);
#ifdef DEBUG_COUNTERS
        {
          static uint32_t model_lookups = 0, model_inserts = 0;
          uint32_t rtl_lookups = top->rootp->table_engine__DOT__count_lookups;
          uint32_t rtl_inserts = top->rootp->table_engine__DOT__count_inserts;
          uint32_t dl = uint32_t(e.second.lookups_after), di = uint32_t(e.second.inserts_after);
          if (rtl_lookups != dl || rtl_inserts != di)
            std::printf("cycle %lu lane %d frame %d kind %d message %d: lookups %u/%u inserts %u/%u\n",
                        (unsigned long)cycle, lane, frame, e.first.kind, e.first.message, rtl_lookups, dl, rtl_inserts, di);
          (void)model_lookups; (void)model_inserts;
        }
#endif
        if (on_response) on_response(e.first, e.second, got);
        else
          CHECK(same, "cycle %lu lane %d frame %d kind %d message %d key %08x:%08x: got %d/%d expected %d/%d",
                (unsigned long)cycle, lane, frame, e.first.kind, e.first.message, e.first.key.address,
                e.first.key.teid, got.disposition, got.analyzer, e.second.disposition, e.second.analyzer);
      }
      responses++;
      outcome[got.disposition & 3]++;
    }
    if (pending_on) {
      if (ring_hold) ring_hold--;
      if (top->pending_open_valid) {
        opens.push_back({ring_queue, int(top->pending_open_bucket), int(top->pending_open_reserved)});
        ring_queue++;
        queues_held.insert(ring_queue - 1);
        ring_hold = 8;
      }
      if (top->pending_early_timeout_valid) {
        early_timeouts++;
        ring_hold = 8;
      }
      if (top->pending_bind_valid && top->pending_bind_ready)
        binds.push_back({int(top->pending_bind_queue), int(top->pending_bind_session)});
      if (top->pending_report_valid && top->pending_report_ready) {
        if (top->pending_report_drain) drain_taken_session = ordered.front().session;
        ordered.pop_front();
      }
      // an ask is answered once, and a new one starts after the ask has fallen
      if (session_delay == 0) session_answered = true;
      if (session_delay >= 0) session_delay--;
      if (!top->pending_session_ask) session_answered = false;
      if (top->pending_session_ask && session_delay < 0 && !session_answered) {
        session_asks++;
        session_delay = 3;
      }
      if (top->pending_drain_answer_valid) {
        drain_answers.push_back({int(top->pending_drain_answer_queue), int(top->pending_drain_answer_done)});
        if (top->pending_drain_answer_done) queues_held.erase(int(top->pending_drain_answer_queue));
      }
      if (top->pending_resolve_valid && top->pending_resolve_ready) resolve_asks.pop_front();
      if (top->pending_resolve_answer_valid)
        resolved.push_back({bool(top->pending_resolve_found), int(top->pending_resolve_analyzer),
                            bool(top->pending_resolve_live)});
      fallback_pulse = -1;
    }
    flush_pulses += top->pending_flush;
    sram_accept(table_port, true);
    sram_accept(scrub_port, false);

    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    top->reg_request = 0;
    top->sram_restart = 0;
    cycle++;
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) step();
  }

  bool idle() const {
    for (int l = 0; l < TAPS; l++)
      if (!lane_queue[l].empty() || !handed[l].empty()) return false;
    return expected.empty();
  }

  bool drain(uint64_t limit = 20000000) {
    uint64_t start = cycle;
    while (!idle() && cycle - start < limit) step();
    CHECK(idle(), "engine did not drain: %zu responses outstanding", expected.size());
#ifdef DEBUG_COUNTERS
    if (!idle())
      std::printf("stuck: state %d key_return %d sop_return %d read_return %d free_return %d write_pending %d\n",
                  top->rootp->table_engine__DOT__state, top->rootp->table_engine__DOT__key_return,
                  top->rootp->table_engine__DOT__sop_return, top->rootp->table_engine__DOT__read_return,
                  top->rootp->table_engine__DOT__free_return, top->rootp->table_engine__DOT__write_pending);
    if (!idle())
      std::printf("port: outstanding %d history reads %d count %d replaying %d read_valid %x pending %zu\n",
                  top->rootp->table_engine__DOT__port__DOT__reads_outstanding,
                  top->rootp->table_engine__DOT__port__DOT__history_reads,
                  top->rootp->table_engine__DOT__port__DOT__history_count,
                  top->rootp->table_engine__DOT__port__DOT__replaying,
                  top->rootp->table_engine__DOT__read_valid, table_port.pending.size());
#endif
    return idle();
  }

  uint32_t reg_read(uint16_t address) {
    uint64_t value = 1ull << 49;  // valid
    value |= uint64_t(address) << 32;
    top->reg_request = value;
    step();
    step();
    return top->reg_rdata;
  }

  void reg_write(uint16_t address, uint32_t data) {
    uint64_t value = (1ull << 49) | (1ull << 48) | (uint64_t(address) << 32) | data;
    top->reg_request = value;
    step();
    step();
  }

  void send(int lane, Request r) {
    r.lane = lane;
    r.frame = lane_frame[lane];
    lane_frame[lane] = (lane_frame[lane] + 1) & 15;
    lane_queue[lane].push_back(r);
  }

  void wait_flush() {
    uint64_t start = cycle;
    while ((reg_read(0x0003) & 1) && cycle - start < 3000000) run(1000);
    CHECK(!(reg_read(0x0003) & 1), "flush did not finish");
  }

  void compare_counter(const char *name, uint16_t address) {
    uint32_t got = reg_read(address);
    uint32_t want = uint32_t(model.counters[name]);
    CHECK(got == want, "counter %s: %u, model %u", name, got, want);
  }

  void compare_counters() {
    compare_counter("LOOKUPS", 0x0400);
    compare_counter("HITS", 0x0401);
    compare_counter("INSERTS", 0x0402);
    compare_counter("SESSIONS_ALLOCATED", 0x0407);
    compare_counter("SESSIONS_FREED", 0x0408);
    compare_counter("KEYS_MOVED", 0x040C);
    compare_counter("FRAGMENT_MISSES", 0x040D);
    compare_counter("CONTROL_DROPS", 0x040E);
    compare_counter("NO_ANALYZER", 0x040F);
    for (int a = 0; a < ANALYZERS; a++) {
      uint32_t sessions = reg_read(0x0100 + 16 * a + 2);
      uint32_t load = reg_read(0x0100 + 16 * a + 3);
      CHECK(sessions == uint32_t(model.analyzers[a].sessions), "analyzer %d sessions %u, model %d", a, sessions,
            model.analyzers[a].sessions);
      CHECK(load == uint32_t(model.analyzers[a].load()), "analyzer %d load %u, model %d", a, load,
            model.analyzers[a].load());
      uint32_t fallback = reg_read(0x0100 + 16 * a + 8);
      CHECK(fallback == uint32_t(model.counters["FALLBACK" + std::to_string(a)]), "analyzer %d fallback %u, model %lu",
            a, fallback, (unsigned long)model.counters["FALLBACK" + std::to_string(a)]);
    }
  }
};

// subscriber traffic
struct Subscriber {
  uint64_t imsi;
  Key mme_control, sgw_control, sgw_user, enb_user;
  bool created = false;
};

static uint32_t node(std::mt19937_64 &random, int n) { return 0x0A000000u | uint32_t((n * 7919 + random() % 13) & 0xFFFF); }

static Request gtpc(int message, Key header, std::vector<Key> fteids, bool accepted = true) {
  Request r;
  r.kind = header.teid ? REQ_GTPC : REQ_GTPC0;
  r.key = header;
  r.message = message;
  r.fteids = fteids;
  r.accepted = accepted;
  r.flow_hash = key_hash(header);
  return r;
}

static Request gpdu(Key k) {
  Request r;
  r.kind = REQ_GTPU;
  r.key = k;
  r.flow_hash = key_hash(k);
  return r;
}

static int test_random(Bench &b, int subscribers, int rounds) {
  b.reg_write(0x0003, 0);  // scrubber off, so the table matches the ideal model
  std::vector<Subscriber> subs(subscribers);
  for (int i = 0; i < subscribers; i++) {
    auto &s = subs[i];
    s.imsi = 0x0010100000000000ull + i * 17 + (b.random() & 0xFFF);
    s.mme_control = {0xC0A80001u + (i % 3), uint32_t(0x1000 + i)};
    s.sgw_control = {0xC0A80101u, uint32_t(0x200000 + i * 3)};
    s.sgw_user = {0xC0A80201u, uint32_t(0x300000 + i * 5)};
    s.enb_user = {0xAC100001u + (i % 50), uint32_t(0x400000 + i * 7)};
  }
  uint32_t sequence = 1;
  for (int round = 0; round < rounds; round++) {
    int lane = int(b.random() % TAPS);
    auto &s = subs[b.random() % subscribers];
    int action = int(b.random() % 12);
    if (!s.created || action == 0) {
      Request csr = gtpc(32, Key{s.mme_control.address, 0}, {s.mme_control, s.enb_user});
      csr.has_sender = true;
      csr.has_imsi = true;
      csr.imsi = s.imsi;
      b.send(lane, csr);
      Request rsp = gtpc(33, s.mme_control, {s.sgw_control, s.sgw_user});
      rsp.has_sender = true;
      rsp.bearer = 5;
      b.send(lane, rsp);
      s.created = true;
    } else if (action < 7) {
      int count = 1 + int(b.random() % 4);
      for (int i = 0; i < count; i++) b.send(int(b.random() % TAPS), gpdu(b.random() & 1 ? s.sgw_user : s.enb_user));
    } else if (action < 9) {
      b.send(lane, gtpc(34, s.sgw_control, {s.enb_user}));
      b.send(lane, gtpc(35, s.mme_control, {}));
    } else if (action == 9) {
      Request del = gtpc(36, s.sgw_control, {});
      del.bearer = 5;
      del.sequence = sequence;
      b.send(lane, del);
      Request rsp = gtpc(37, s.mme_control, {});
      rsp.sequence = sequence++;
      b.send(lane, rsp);
      s.created = false;
    } else if (action == 10) {
      Request other;
      other.kind = REQ_HASH;
      other.flow_hash = uint32_t(b.random());
      b.send(lane, other);
    } else {
      b.send(lane, gtpc(170, s.sgw_control, {}));
    }
    // let the lanes run ahead a little, with bursts
    if (b.random() % 4 == 0) b.run(b.random() % 40);
  }
  b.drain(2000000);
  b.compare_counters();
  std::printf("random: %lu requests, %lu responses (direct %lu, fallback %lu, discard %lu), %lu cycles, "
              "table reads %lu writes %lu, lookups %u hits %u inserts %u sessions %u freed %u\n",
              (unsigned long)b.accepted, (unsigned long)b.responses, (unsigned long)b.outcome[DISP_DIRECT],
              (unsigned long)b.outcome[DISP_FALLBACK], (unsigned long)b.outcome[DISP_DISCARD], (unsigned long)b.cycle,
              (unsigned long)b.table_port.reads, (unsigned long)b.table_port.writes, b.reg_read(0x0400),
              b.reg_read(0x0401), b.reg_read(0x0402), b.reg_read(0x0407), b.reg_read(0x0408));
  return 0;
}


// keeps control messages within the token rate, for tests that need every one bound
static void pace(Bench &b, int messages) { b.run(uint64_t(messages) * TOKEN_PERIOD); }

static Key bucket_key(uint32_t bucket, uint64_t high, uint32_t step, bool imsi = false) {
  // a tag whose alternate step is exactly step, for a key that a frame can
  // carry, or for an IMSI key when imsi is set
  for (uint64_t salt = 0;; salt += 0x100000) {
    uint64_t tag = ((high + salt) & 0xFFFFFFFull) << 18;
    uint32_t low = step ^ uint32_t((tag >> 18) & 0x3FFFF) ^ uint32_t((tag >> 36) & 0x3FF);
    tag |= low & 0x3FFFF;
    Key k = key_unmix((tag << 18) | bucket);
    if (imsi ? (k.address >> 28) == 0xF : (k.address >> 28) < 0xE) return k;
  }
}

// a session whose header key is bound, to bind further keys with modify bearer requests
static Key open_session(Bench &b, int index) {
  Key mme{0xC0A80001u, uint32_t(0x7000 + index)};
  Key sgw{0xC0A80101u, uint32_t(0x8000 + index)};
  Request csr = gtpc(32, Key{mme.address, 0}, {mme});
  csr.has_sender = true;
  b.send(0, csr);
  b.send(0, gtpc(33, mme, {sgw}));
  b.drain();
  return sgw;
}

static void bind_keys(Bench &b, Key header, const std::vector<Key> &keys) {
  for (size_t i = 0; i < keys.size(); i += 4) {
    std::vector<Key> group(keys.begin() + i, keys.begin() + std::min(keys.size(), i + 4));
    b.send(0, gtpc(34, header, group));
    pace(b, 1);
  }
}

static int test_buckets(Bench &b) {
  b.reg_write(0x0003, 0);
  Key header = open_session(b, 1);

  // relocation: two residents of B, the alternate of the next three full
  const uint32_t B = 0x01234;
  std::vector<Key> relocation = {bucket_key(B, 1, 0x111), bucket_key(B, 2, 0x222), bucket_key(B, 3, 0x333),
                                 bucket_key(B, 4, 0x333), bucket_key(B, 5, 0x333)};
  bind_keys(b, header, relocation);
  b.drain();
  if (getenv("TABLE_DEBUG")) {
    for (uint32_t bucket : {B, B ^ 0x111u, B ^ 0x222u, B ^ 0x333u})
      for (int i = 0; i < 2; i++) {
        Wide70 w = b.memory[2 * bucket + i];
        std::printf("bucket %05x slot %d: tag %012llx handle %u gen %u state %u alt %u overflow %u\n", bucket, i,
                    (unsigned long long)((w.low >> 24) | (uint64_t(w.high) << 40)), unsigned((w.low >> 8) & 0xFFFF),
                    unsigned((w.low >> 4) & 15), unsigned((w.low >> 2) & 3), unsigned((w.low >> 1) & 1), unsigned(w.low & 1));
      }
    for (auto &k : relocation) std::printf("key tag %012llx\n", (unsigned long long)(key_mix(k) >> 18));
  }
  CHECK(b.reg_read(0x0404) == 1, "relocations %u, expected 1", b.reg_read(0x0404));
  uint32_t alternate_before = b.reg_read(0x0406);
  for (auto &k : relocation) b.send(1, gpdu(k));
  b.drain();
  // k3 and k4 live in the alternate, k1 was moved to its own alternate
  CHECK(b.reg_read(0x0406) - alternate_before == 3, "alternate reads %u, expected 3",
        b.reg_read(0x0406) - alternate_before);

  // stash: every key shares one primary and one alternate
  const uint32_t C = 0x2A5A5;
  std::vector<Key> crowd;
  for (int i = 0; i < 20; i++) crowd.push_back(bucket_key(C, 100 + i, 0x4321));
  bind_keys(b, header, crowd);
  b.drain();
  CHECK(b.reg_read(0x0405) == 16, "stash entries %u, expected 16", b.reg_read(0x0405));
  CHECK(b.reg_read(0x0403) == 0, "insert fails %u before the table is full", b.reg_read(0x0403));
  for (auto &k : crowd) b.send(int(b.random() % TAPS), gpdu(k));
  b.drain();

  // one more key of that bucket finds the table full
  Key extra = bucket_key(C, 999, 0x4321);
  uint64_t irq = 0;
  b.on_response = nullptr;
  b.send(1 % TAPS, gtpc(34, header, {extra}));
  uint64_t start = b.cycle;
  while (!b.idle() && b.cycle - start < 100000) {
    b.step();
    irq += b.top->irq_table_full;
  }
  CHECK(b.reg_read(0x0403) == 1, "insert fails %u, expected 1", b.reg_read(0x0403));
  CHECK(irq == 1, "table full interrupt pulses %lu, expected 1", (unsigned long)irq);
  b.model.counters["INSERTS"]--;
  b.model.table.erase(extra);
  b.send(1 % TAPS, gpdu(extra));
  b.drain();
  b.compare_counters();
  std::printf("buckets: relocations %u, stash %u, insert fails %u, alternate reads %u\n", b.reg_read(0x0404),
              b.reg_read(0x0405), b.reg_read(0x0403), b.reg_read(0x0406));
  return 0;
}

static Request fragment(int kind, uint64_t id, int which, uint32_t hash) {
  Request r;
  r.kind = kind;
  r.flow_hash = hash;
  r.fragment = which;
  r.fragment_id_low = id;
  r.fragment_id_high = 0xC0A8;
  return r;
}

static int test_fragments(Bench &b) {
  b.reg_write(0x0003, 0);
  Key header = open_session(b, 2);
  Key user{0xC0A80201u, 0x55AA};
  bind_keys(b, header, {user});
  b.drain();
  for (int i = 0; i < 200; i++) {
    uint64_t id = (b.random() & 0xFFFFFFFFFFull) | (uint64_t(i) << 48);
    int lane = int(b.random() % TAPS);
    Request first = (i & 1) ? fragment(REQ_HASH, id, FRAG_FIRST, uint32_t(b.random())) : gpdu(user);
    first.fragment = FRAG_FIRST;
    first.fragment_id_low = id;
    first.fragment_id_high = 0xC0A8;
    b.send(lane, first);
    int laters = int(b.random() % 3);
    for (int j = 0; j < laters; j++) b.send(int(b.random() % TAPS), fragment(REQ_HASH, id, FRAG_LATER, uint32_t(b.random())));
    if (i % 7 == 0) b.send(lane, fragment(REQ_HASH, id ^ 0x5A5A0000ull, FRAG_LATER, uint32_t(b.random())));
    if (i % 5 == 0) b.run(b.random() % 50);
  }
  b.drain();
  b.compare_counters();
  std::printf("fragments: misses %u\n", b.reg_read(0x040D));
  return 0;
}



static std::vector<Subscriber> make_subscribers(Bench &b, int count, int base) {
  std::vector<Subscriber> subs(count);
  for (int i = 0; i < count; i++) {
    auto &s = subs[i];
    s.imsi = 0x0020200000000000ull + uint64_t(base + i) * 31;
    s.mme_control = {0xC0A80002u, uint32_t(0x10000 + base + i)};
    s.sgw_control = {0xC0A80102u, uint32_t(0x210000 + (base + i) * 3)};
    s.sgw_user = {0xC0A80202u, uint32_t(0x310000 + (base + i) * 5)};
    s.enb_user = {0xAC110001u + ((base + i) % 40), uint32_t(0x410000 + (base + i) * 7)};
  }
  return subs;
}

static void create(Bench &b, Subscriber &s, int lane) {
  Request csr = gtpc(32, Key{s.mme_control.address, 0}, {s.mme_control, s.enb_user});
  csr.has_sender = true;
  csr.has_imsi = true;
  csr.imsi = s.imsi;
  b.send(lane, csr);
  Request rsp = gtpc(33, s.mme_control, {s.sgw_control, s.sgw_user});
  rsp.has_sender = true;
  rsp.bearer = 5;
  b.send(lane, rsp);
  s.created = true;
  pace(b, 2);
}

// slot contents as the SRAM holds them
struct SlotView {
  uint64_t tag;
  int handle, state, alternate, overflow;
};

static SlotView slot_at(Bench &b, uint32_t bucket, int index) {
  Wide70 w;
  auto it = b.memory.find(2 * bucket + index);
  if (it != b.memory.end()) w = it->second;
  return {(w.low >> 24) | (uint64_t(w.high) << 40), int((w.low >> 8) & 0xFFFF), int((w.low >> 2) & 3),
          int((w.low >> 1) & 1), int(w.low & 1)};
}

static uint64_t key_tag(const Key &k) { return key_mix(k) >> 18; }

static void delete_session(Bench &b, const Subscriber &s, uint32_t sequence) {
  Request del = gtpc(36, s.sgw_control, {});
  del.bearer = 5;
  del.sequence = sequence;
  b.send(0, del);
  Request rsp = gtpc(37, s.mme_control, {});
  rsp.sequence = sequence;
  b.send(0, rsp);
  b.drain();
}

// insert step 5: the primary P and alternate A of n are full, the targets T and
// U of their residents are full, and of T's residents t0 finds its alternate
// F0 full and t1 finds F1 empty. t1 goes to F1, r0 to t1's slot, n to r0's.
static int test_relocate_two(Bench &b) {
  b.reg_write(0x0003, 0);
  Key header = open_session(b, 2);
  const uint32_t P = 0x05000, A = 0x05A00, T = 0x05111, U = 0x05822, F0 = 0x06111, F1 = 0x01111;
  Key f0 = bucket_key(F0, 11, 0x555), f1 = bucket_key(F0, 12, 0x555);
  Key t0 = bucket_key(T, 13, T ^ F0), t1 = bucket_key(T, 14, T ^ F1);
  Key u0 = bucket_key(U, 15, 0x333), u1 = bucket_key(U, 16, 0x333);
  Key r0 = bucket_key(P, 17, P ^ T), r1 = bucket_key(P, 18, P ^ T);
  Key a0 = bucket_key(A, 19, A ^ U), a1 = bucket_key(A, 20, A ^ U);
  Key n = bucket_key(P, 21, P ^ A);
  std::vector<Key> keys = {f0, f1, t0, t1, u0, u1, r0, r1, a0, a1};
  bind_keys(b, header, keys);
  b.drain();
  uint32_t relocations = b.reg_read(0x0404), stash = b.reg_read(0x0405);
  bind_keys(b, header, {n});
  b.drain();
  CHECK(b.reg_read(0x0404) - relocations == 2, "relocations %u, expected 2", b.reg_read(0x0404) - relocations);
  CHECK(b.reg_read(0x0405) == stash, "stash %u, expected %u", b.reg_read(0x0405), stash);

  SlotView far = slot_at(b, F1, 0), left = slot_at(b, T, 0), moved = slot_at(b, T, 1);
  SlotView placed = slot_at(b, P, 0), kept = slot_at(b, P, 1);
  CHECK(far.tag == key_tag(t1) && far.state == 1 && far.alternate == 1 && far.overflow == 0,
        "F1 slot 0: tag %012llx state %d alternate %d overflow %d", (unsigned long long)far.tag, far.state,
        far.alternate, far.overflow);
  CHECK(left.tag == key_tag(t0) && left.alternate == 0 && left.overflow == 1, "T slot 0: tag %012llx overflow %d",
        (unsigned long long)left.tag, left.overflow);
  CHECK(moved.tag == key_tag(r0) && moved.alternate == 1 && moved.overflow == 0,
        "T slot 1: tag %012llx alternate %d overflow %d", (unsigned long long)moved.tag, moved.alternate,
        moved.overflow);
  CHECK(placed.tag == key_tag(n) && placed.alternate == 0 && placed.overflow == 1,
        "P slot 0: tag %012llx alternate %d overflow %d", (unsigned long long)placed.tag, placed.alternate,
        placed.overflow);
  CHECK(kept.tag == key_tag(r1) && kept.overflow == 0, "P slot 1: tag %012llx overflow %d",
        (unsigned long long)kept.tag, kept.overflow);

  // r0 and t1 read their alternate bucket, and every key is found
  uint32_t alternate_before = b.reg_read(0x0406);
  keys.push_back(n);
  for (auto &k : keys) b.send(int(b.random() % TAPS), gpdu(k));
  b.drain();
  CHECK(b.reg_read(0x0406) - alternate_before == 2, "alternate reads %u, expected 2",
        b.reg_read(0x0406) - alternate_before);
  b.compare_counters();
  std::printf("relocate_two: relocations %u, stash %u, alternate reads %u\n", b.reg_read(0x0404) - relocations,
              b.reg_read(0x0405), b.reg_read(0x0406) - alternate_before);
  return 0;
}

// a key of a freed session in stash entry 0 and the same key bound again in a
// later entry: the lookup passes over entry 0 and finds the later one
static int test_stash_search(Bench &b) {
  b.reg_write(0x0003, 0);
  auto subs = make_subscribers(b, 2, 700);
  create(b, subs[0], 0);
  create(b, subs[1], 0);
  b.drain();
  const uint32_t C = 0x1B3C7;
  std::vector<Key> crowd;
  for (int i = 0; i < 7; i++) crowd.push_back(bucket_key(C, 300 + i, 0x2468));
  Key k = bucket_key(C, 399, 0x2468);
  bind_keys(b, subs[1].sgw_control, {crowd.begin(), crowd.begin() + 4});
  bind_keys(b, subs[0].sgw_control, {k});
  bind_keys(b, subs[1].sgw_control, {crowd.begin() + 4, crowd.end()});
  b.drain();
  CHECK(b.reg_read(0x0405) == 4, "stash %u, expected 4", b.reg_read(0x0405));
  delete_session(b, subs[0], 500);

  // the stale entry is passed over, and the key takes the first empty entry
  bind_keys(b, subs[1].sgw_control, {k});
  b.drain();
  CHECK(b.reg_read(0x0405) == 5, "stash %u after the new binding, expected 5", b.reg_read(0x0405));
  uint32_t inserts = b.reg_read(0x0402);
  bind_keys(b, subs[1].sgw_control, {k});
  b.drain();
  CHECK(b.reg_read(0x0402) == inserts, "key inserted again (inserts %u, expected %u)", b.reg_read(0x0402), inserts);
  CHECK(b.reg_read(0x0405) == 5, "stash %u after the repeated binding, expected 5", b.reg_read(0x0405));

  uint32_t hits = b.reg_read(0x0401);
  b.send(1 % TAPS, gpdu(k));
  b.drain(200000);
  CHECK(b.reg_read(0x0401) == hits + 1, "G-PDU of the key: hits %u, expected %u", b.reg_read(0x0401), hits + 1);
  b.compare_counters();
  std::printf("stash_search: stash %u, inserts %u\n", b.reg_read(0x0405), b.reg_read(0x0402));
  return 0;
}

// stash returns at the scrubber's checks: 16 entries of a crowd whose primary
// bucket holds two keys of a freed session. The first check within the pass
// returns entries 0 and 1 into those slots, and no later check finds room.
static int test_stash_return(Bench &b) {
  b.reg_write(0x0003, 0);
  auto subs = make_subscribers(b, 2, 800);
  create(b, subs[0], 0);
  create(b, subs[1], 0);
  b.drain();
  const uint32_t C = 0x31D0E;
  std::vector<Key> crowd;
  for (int i = 0; i < 20; i++) crowd.push_back(bucket_key(C, 500 + i, 0x1357));
  bind_keys(b, subs[0].sgw_control, {crowd.begin(), crowd.begin() + 2});
  bind_keys(b, subs[1].sgw_control, {crowd.begin() + 2, crowd.end()});
  b.drain();
  CHECK(b.reg_read(0x0405) == 16, "stash %u, expected 16", b.reg_read(0x0405));
  delete_session(b, subs[0], 600);
  uint32_t relocations = b.reg_read(0x0404), inserts = b.reg_read(0x0402);
  int handle = slot_at(b, C ^ 0x1357, 0).handle;

  b.reg_write(0x0003, 2);
  uint64_t start = b.cycle;
  while (b.reg_read(0x0405) == 16 && b.cycle - start < 1000000) b.run(1000);
  uint64_t returned = b.cycle - start;
  b.run(400000);
  CHECK(b.reg_read(0x0405) == 14, "stash %u after the checks, expected 14", b.reg_read(0x0405));
  CHECK(b.reg_read(0x0402) == inserts, "inserts %u after the returns, expected %u", b.reg_read(0x0402), inserts);
  CHECK(b.reg_read(0x0404) == relocations, "relocations %u after the returns, expected %u", b.reg_read(0x0404),
        relocations);
  for (int i = 0; i < 2; i++) {
    SlotView s = slot_at(b, C, i);
    CHECK(s.tag == key_tag(crowd[4 + i]) && s.state == 1 && s.alternate == 0 && s.handle == handle,
          "C slot %d: tag %012llx state %d alternate %d handle %d, expected entry %d's key", i,
          (unsigned long long)s.tag, s.state, s.alternate, s.handle, i);
  }

  b.reg_write(0x0003, 0);
  for (int i = 2; i < 20; i++) b.send(int(b.random() % TAPS), gpdu(crowd[i]));
  b.drain(200000);
  b.compare_counters();
  std::printf("stash_return: stash %u, first return %lu clocks after the scrubber started\n", b.reg_read(0x0405),
              (unsigned long)returned);
  return 0;
}

// design review S9: P holds two keys and counts one guest g in its alternate.
// P's slot 0, which holds the count bit, then fails parity. The lookup of g
// reads the alternate all the same, finds g and moves it into the slot taken
// as empty, and g is not inserted a second time.
static int test_parity_guest(Bench &b) {
  b.reg_write(0x0003, 0);
  Key header = open_session(b, 3);
  const uint32_t P = 0x0C0DE, A = P ^ 0x0F0F;
  Key p0 = bucket_key(P, 31, 0x0F0F), p1 = bucket_key(P, 32, 0x0F0F), g = bucket_key(P, 33, 0x0F0F);
  bind_keys(b, header, {p0, p1, g});
  b.drain();
  CHECK(slot_at(b, P, 0).overflow == 1 && slot_at(b, P, 1).overflow == 0, "P count %d, expected 1",
        slot_at(b, P, 0).overflow | slot_at(b, P, 1).overflow << 1);
  CHECK(slot_at(b, A, 0).tag == key_tag(g) && slot_at(b, A, 0).alternate == 1, "g is not a guest in A slot 0");

  b.damaged.insert(2 * P);
  uint32_t inserts = b.reg_read(0x0402), alternate_before = b.reg_read(0x0406);
  bind_keys(b, header, {g});
  b.drain();
  CHECK(b.reg_read(0x0402) == inserts, "g inserted again (inserts %u, expected %u)", b.reg_read(0x0402), inserts);
  CHECK(b.reg_read(0x0406) - alternate_before == 1, "alternate reads %u, expected 1",
        b.reg_read(0x0406) - alternate_before);
  CHECK(slot_at(b, P, 0).tag == key_tag(g) && slot_at(b, P, 0).alternate == 0 && slot_at(b, A, 0).state == 0,
        "g not moved into P slot 0");
  b.send(0, gpdu(g));
  b.send(1 % TAPS, gpdu(p1));
  b.drain(200000);
  b.compare_counters();
  std::printf("parity_guest: inserts %u, alternate reads %u\n", b.reg_read(0x0402) - inserts,
              b.reg_read(0x0406) - alternate_before);
  return 0;
}

static void place_slot(Bench &b, uint32_t bucket, int index, uint64_t tag, uint32_t contents) {
  Wide70 w;
  w.low = (tag << 24) | contents;
  w.high = uint32_t(tag >> 40);
  b.memory[2 * bucket + index] = w;
}

// live fallback slots (reserved session 0) written straight into the SRAM
// and the stash, as the top-level testbench fills the table
static void place_fallback(Bench &b, uint32_t bucket, int index, uint64_t tag) {
  place_slot(b, bucket, index, tag, 1u << 2);
}

// stash contents are handle, generation and state, 22 bits
static void fill_stash(Bench &b, uint64_t mix, uint32_t contents) {
  auto *root = b.top->rootp;
  root->table_engine__DOT__stash__DOT__valid = 0xFFFF;
  for (int i = 0; i < 16; i++) {
    uint64_t m = mix | uint64_t(i);
    set_bits(root->table_engine__DOT__stash__DOT__mixes.data(), 64 * i, 64, m);
    set_bits(root->table_engine__DOT__stash__DOT__contents.data(), 22 * i, 22, contents);
    uint32_t *entry = root->table_engine__DOT__stash__DOT__entry_words[i].data();
    set_bits(entry, 0, 22, contents);
    set_bits(entry, 22, 46, m >> 18);
    uint32_t *scan = root->table_engine__DOT__stash__DOT__scan_words[i].data();
    set_bits(scan, 0, 22, contents);
    set_bits(scan, 22, 64, m);
  }
}

static void fill_stash_fallback(Bench &b, uint64_t mix) { fill_stash(b, mix, 1); }

// a failed insert at a full table of fallback slots: the primary P and
// alternate A of n hold residents whose targets are all T, both residents of T
// have their alternate in F, F is full and so is the stash. n reads A, T four
// times and F eight times after its lookup, and is not inserted.
//
// A message that binds one key takes at most 70 clocks when the key goes into
// its primary. A failed insert adds three read round trips (steps 3, 4 and 5,
// 32 clocks each at this SRAM's slowest answer), 16 clocks to issue the pairs
// of step 5, 6 clocks to take each of its 13 buckets and 20 for the key's
// lookup and the first queue, 210 clocks. Reads one bucket after another
// would add at least 10 more round trips of 22 clocks.
static const uint64_t FAILED_INSERT_BOUND = 70 + 210;
static const uint64_t FAILED_MESSAGE_BOUND = 70 + 4 * 210;

static int test_insert_clocks(Bench &b) {
  b.reg_write(0x0003, 0);
  Key header = open_session(b, 4);
  const uint32_t P = 0x09000, A = 0x09A00, T = 0x09111, F = 0x0E111;
  for (int i = 0; i < 2; i++) {
    place_fallback(b, F, i, key_tag(bucket_key(F, 41 + i, 0x777)));
    place_fallback(b, T, i, key_tag(bucket_key(T, 43 + i, T ^ F)));
    place_fallback(b, P, i, key_tag(bucket_key(P, 45 + i, P ^ T)));
    place_fallback(b, A, i, key_tag(bucket_key(A, 47 + i, A ^ T)));
  }
  fill_stash_fallback(b, 0x5A5A5A5A5A500000ull);
  b.run(10);
  CHECK(b.reg_read(0x0405) == 16, "stash %u, expected 16", b.reg_read(0x0405));

  // clocks from the message's presentation to its response, on an idle engine
  auto measure = [&](const std::vector<Key> &keys) -> uint64_t {
    b.run(2000);
    uint64_t responses = b.responses, start = b.cycle;
    b.send(0, gtpc(34, header, keys));
    while (b.responses == responses && b.cycle - start < 100000) b.step();
    return b.cycle - start;
  };

  Key plain = bucket_key(0x0A0A0, 50, 0x999);
  uint64_t inserted = measure({plain});

  std::vector<Key> doomed;
  for (int i = 0; i < 4; i++) doomed.push_back(bucket_key(P, 51 + i, P ^ A));
  uint32_t fails = b.reg_read(0x0403);
  uint64_t failed = measure({doomed[0]});
  CHECK(b.reg_read(0x0403) == fails + 1, "insert fails %u, expected %u", b.reg_read(0x0403), fails + 1);
  b.model.table.erase(doomed[0]);
  b.model.counters["INSERTS"]--;
  uint64_t four = measure(doomed);
  CHECK(b.reg_read(0x0403) == fails + 5, "insert fails %u, expected %u", b.reg_read(0x0403), fails + 5);
  CHECK(b.reg_read(0x0404) == 0, "relocations %u, expected 0", b.reg_read(0x0404));
  CHECK(b.reg_read(0x0405) == 16, "stash %u after the failed inserts, expected 16", b.reg_read(0x0405));
  for (auto &k : doomed) b.model.table.erase(k);
  b.model.counters["INSERTS"] -= 4;

  CHECK(failed <= FAILED_INSERT_BOUND, "failed insert took %lu clocks, bound %lu", (unsigned long)failed,
        (unsigned long)FAILED_INSERT_BOUND);
  CHECK(four <= FAILED_MESSAGE_BOUND, "four failed inserts took %lu clocks, bound %lu", (unsigned long)four,
        (unsigned long)FAILED_MESSAGE_BOUND);
  b.send(1 % TAPS, gpdu(plain));
  b.drain(200000);
  b.compare_counters();
  std::printf("insert_clocks: inserted %lu clocks, failed %lu clocks, four failed %lu clocks\n",
              (unsigned long)inserted, (unsigned long)failed, (unsigned long)four);
  return 0;
}

// slot contents of a live bound key of the session that k is bound to
static uint32_t live_contents(Bench &b, const Key &k) {
  uint64_t mix = key_mix(k);
  uint32_t bucket = uint32_t(mix & 0x3FFFF);
  for (uint32_t place : {bucket, bucket ^ alternate_step(mix >> 18)})
    for (int i = 0; i < 2; i++) {
      auto it = b.memory.find(2 * place + i);
      if (it == b.memory.end()) continue;
      const Wide70 &w = it->second;
      if (((w.low >> 24) | (uint64_t(w.high) << 40)) == (mix >> 18)) return uint32_t(w.low & 0xFFFFFC);
    }
  CHECK(false, "key %08x:%08x not found in the SRAM", k.address, k.teid);
  return 0;
}

// the primary P and alternate A of a key hold residents whose targets are
// T[0] to T[3] in candidate order, and the residents of T[c] have their
// alternate in F[2c] and F[2c + 1]. Every slot is full and counts 3, except
// slot 0 of F[7] when last_free is set.
static void fill_relocations(Bench &b, uint32_t P, uint32_t A, const uint32_t *T, const uint32_t *F,
                             uint32_t contents, bool last_free, uint64_t high) {
  for (int i = 0; i < 2; i++) {
    place_slot(b, P, i, key_tag(bucket_key(P, high++, P ^ T[i])), contents | 1);
    place_slot(b, A, i, key_tag(bucket_key(A, high++, A ^ T[2 + i])), contents | 1);
  }
  for (int c = 0; c < 4; c++)
    for (int i = 0; i < 2; i++)
      place_slot(b, T[c], i, key_tag(bucket_key(T[c], high++, T[c] ^ F[2 * c + i])), contents | 1);
  for (int f = 0; f < 8; f++)
    for (int i = 0; i < 2; i++) {
      if (last_free && f == 7 && i == 0) b.memory.erase(2 * F[f]);
      else place_slot(b, F[f], i, key_tag(bucket_key(F[f], high++, 0x777)), contents | 1);
    }
}

// a create session request with an unknown header key, an IMSI and four
// F-TEIDs, sender first: the header, the IMSI and the sender are looked up to
// find the session, and all six are bound to the new one. Key j has primary
// P[j] and alternate A[j].
static Request binding_request(const uint32_t *P, const uint32_t *A, uint64_t high, std::vector<Key> &keys) {
  keys.clear();
  for (int j = 0; j < 6; j++) keys.push_back(bucket_key(P[j], high + j, P[j] ^ A[j], j == 1));
  Request r = gtpc(32, keys[0], {keys[2], keys[3], keys[4], keys[5]});
  r.has_sender = true;
  r.has_imsi = true;
  r.imsi = (uint64_t(keys[1].address & 0x0FFFFFFF) << 32) | keys[1].teid;
  return r;
}

// the worst binding message, a create session request of six keys at a full
// table whose slots and stash entries all hold live keys of full sessions.
// The keys share P and A, and every count is 3, so each key reads A in its
// lookups and fails after steps 4 and 5 (four targets, eight buckets), then
// reads the map for both slots of P, A and each of the 12, and for all 16
// stash entries, 44 map reads a key. The same message is measured first with
// fallback slots, which need no map read, and then with six keys that each
// take the last choice of step 5 in buckets of their own.
//
// Bound at this SRAM's slowest answer: 70 clocks for a message that binds one
// key into its primary (as insert_clocks), 42 for each of the three lookups
// that look for the session (a round trip of 32 for the alternate and the
// probe), 10 for the allocation, and for each key 210 for the failed insert
// with fallback slots (as insert_clocks) and 10 for each of its 44 map reads
// (the offer, the map's five stages and result, and at most three states of
// the execute around the read), 4,106 clocks. Reads one bucket after another, as
// in 9d8be9a, add about 300 clocks a key.
static const uint64_t BINDING_MESSAGE_BOUND = 70 + 3 * 42 + 10 + 6 * (210 + 44 * 10);

static int test_binding_clocks(Bench &b) {
  b.reg_write(0x0003, 0);
  Key session_key = open_session(b, 6);
  uint32_t live = live_contents(b, session_key);

  auto measure = [&](const Request &r) -> uint64_t {
    b.run(2000);
    uint64_t responses = b.responses, start = b.cycle;
    b.send(0, r);
    while (b.responses == responses && b.cycle - start < 200000) b.step();
    return b.cycle - start;
  };
  auto forget = [&](const std::vector<Key> &keys) {
    for (auto &k : keys) b.model.table.erase(k);
    b.model.counters["INSERTS"] -= keys.size();
  };

  // failed inserts, first with fallback slots, which need no map read
  const uint32_t P = 0x09000, A = 0x09A00, T = 0x09111, F = 0x0E111;
  const uint32_t same_p[6] = {P, P, P, P, P, P}, same_a[6] = {A, A, A, A, A, A};
  const uint32_t targets[4] = {T, T, T, T}, far[8] = {F, F, F, F, F, F, F, F};
  std::vector<Key> keys;

  fill_relocations(b, P, A, targets, far, 1u << 2, false, 100);
  fill_stash_fallback(b, 0x5A5A5A5A5A500000ull);
  b.run(10);
  uint32_t fails = b.reg_read(0x0403), relocations = b.reg_read(0x0404);
  uint64_t fallback = measure(binding_request(same_p, same_a, 200, keys));
  CHECK(b.reg_read(0x0403) == fails + 6, "insert fails %u, expected %u", b.reg_read(0x0403), fails + 6);
  forget(keys);

  fill_relocations(b, P, A, targets, far, live, false, 300);
  fill_stash(b, 0x5A5A5A5A5A500000ull, (live >> 2) & 0x3FFFFF);
  b.run(10);
  uint64_t failed = measure(binding_request(same_p, same_a, 400, keys));
  CHECK(b.reg_read(0x0403) == fails + 12, "insert fails %u, expected %u", b.reg_read(0x0403), fails + 12);
  CHECK(b.reg_read(0x0404) == relocations, "relocations %u, expected %u", b.reg_read(0x0404), relocations);
  CHECK(b.reg_read(0x0405) == 16, "stash %u after the failed inserts, expected 16", b.reg_read(0x0405));
  forget(keys);

  // every key placed by the last choice of step 5, each in buckets of its own
  uint32_t primaries[6], alternates[6];
  for (int j = 0; j < 6; j++) {
    uint32_t base = 0x20000 + 0x1000 * uint32_t(j);
    uint32_t own_targets[4], own_far[8];
    for (int c = 0; c < 4; c++) own_targets[c] = base + 0x100 * uint32_t(c + 1) + 0x11;
    for (int f = 0; f < 8; f++) own_far[f] = base + 0x805 + 0x10 * uint32_t(f);
    primaries[j] = base;
    alternates[j] = base + 0xA00;
    fill_relocations(b, primaries[j], alternates[j], own_targets, own_far, live, true, 500 + 100 * j);
  }
  b.run(10);
  uint64_t placed = measure(binding_request(primaries, alternates, 1200, keys));
  CHECK(b.reg_read(0x0403) == fails + 12, "insert fails %u, expected %u", b.reg_read(0x0403), fails + 12);
  CHECK(b.reg_read(0x0404) == relocations + 12, "relocations %u, expected %u", b.reg_read(0x0404),
        relocations + 12);
  for (int j = 0; j < 6; j++)
    CHECK(slot_at(b, alternates[j], 1).tag == key_tag(keys[j]), "key %d not in slot 1 of its alternate bucket", j);

  CHECK(failed <= BINDING_MESSAGE_BOUND, "binding message took %lu clocks, bound %lu", (unsigned long)failed,
        (unsigned long)BINDING_MESSAGE_BOUND);
  for (int j : {0, 2, 3, 4, 5}) b.send(j % TAPS, gpdu(keys[j]));
  b.drain(200000);
  b.compare_counters();
  std::printf("binding_clocks: failed with fallback slots %lu clocks, failed %lu clocks, "
              "placed at step 5 %lu clocks\n",
              (unsigned long)fallback, (unsigned long)failed, (unsigned long)placed);
  return 0;
}

static int test_flush(Bench &b) {
  b.reg_write(0x0003, 0);
  auto subs = make_subscribers(b, 150, 0);
  for (int i = 0; i < int(subs.size()); i++) create(b, subs[i], i % TAPS);
  b.drain();

  // during the flush every GTP frame goes by fallback and binds nothing
  uint64_t checked = b.responses;
  b.flush_mode = true;
  b.reg_write(0x0003, 1);
  CHECK(b.reg_read(0x0003) & 1, "flush not busy after the write");
  for (int i = 0; i < 400; i++) {
    auto &s = subs[b.random() % subs.size()];
    b.send(int(b.random() % TAPS), gpdu(s.sgw_user));
    if (i % 50 == 0) create(b, s, 0);
    b.run(5);
  }
  b.drain();
  checked = b.responses - checked;
  b.wait_flush();
  b.flush_mode = false;
  for (int a = 0; a < ANALYZERS; a++)
    CHECK(b.reg_read(0x0100 + 16 * a + 2) == 0, "analyzer %d sessions %u after the flush", a,
          b.reg_read(0x0100 + 16 * a + 2));
  CHECK(b.reg_read(0x0405) == 0, "stash %u after the flush", b.reg_read(0x0405));

  // the model starts again from an empty table
  auto counters = b.model.counters;
  int count = int(b.model.analyzers.size());
  auto analyzers = b.model.analyzers;
  b.model = Model(count);
  b.model.counters = counters;
  for (int a = 0; a < count; a++) {
    b.model.analyzers[a] = analyzers[a];
    b.model.analyzers[a].sessions = 0;
  }
  for (auto &s : subs) s.created = false;
  for (int i = 0; i < 600; i++) {
    auto &s = subs[b.random() % subs.size()];
    if (!s.created) create(b, s, int(b.random() % TAPS));
    else b.send(int(b.random() % TAPS), gpdu(b.random() & 1 ? s.sgw_user : s.enb_user));
  }
  b.drain();
  b.compare_counters();
  std::printf("flush: %lu frames checked during the flush, sessions allocated %u\n", (unsigned long)checked,
              b.reg_read(0x0407));
  return 0;
}

static int test_link(Bench &b, int subscribers) {
  b.reg_write(0x0003, 0);
  b.reg_write(0x0007, 1000);

  // STATE: link up, live and in service; a disabled analyzer is in service but not live
  CHECK((b.reg_read(0x0111) & 0xF) == 0xB, "analyzer 1 state %x, expected b", b.reg_read(0x0111));
  b.reg_write(0x0110, 0x10);
  CHECK((b.reg_read(0x0111) & 0xF) == 0x9, "disabled analyzer 1 state %x, expected 9", b.reg_read(0x0111));
  b.reg_write(0x0110, 0x11);
  auto subs = make_subscribers(b, subscribers, 0);
  for (int i = 0; i < int(subs.size()); i++) create(b, subs[i], i % TAPS);
  b.drain();
  b.compare_counters();

  // invariant checks from here: nothing to a lost analyzer once its loss is filtered,
  // and a session on a survivor keeps its analyzer while the pass moves others.
  // The model is not told of the loss, so it still knows the survivors' sessions.
  int lost = 1;
  uint64_t filtered_at = ~0ull;
  uint64_t wrong = 0, checked = 0, strayed = 0;
  b.on_response = [&](const Request &r, const Decision &expected, const Decision &got) {
    checked++;
    if (filtered_at != ~0ull && b.cycle > filtered_at + 16 && got.disposition != DISP_DISCARD && got.analyzer == lost) {
      wrong++;
      std::printf("frame to analyzer %d at %ld clocks after the filtered loss, kind %d key %08x:%08x\n", lost,
                  long(b.cycle - filtered_at), r.kind, r.key.address, r.key.teid);
    }
    if (expected.analyzer != lost && got.disposition != DISP_DISCARD && got.analyzer != expected.analyzer) {
      if (strayed++ < 5)
        std::printf("frame of a survivor's session to analyzer %d, expected %d, key %08x:%08x\n", got.analyzer,
                    expected.analyzer, r.key.address, r.key.teid);
    }
  };
  int before = b.model.analyzers[lost].sessions;
  uint32_t moves_before = b.reg_read(0x040B);
  auto traffic = [&](int frames) {
    for (int i = 0; i < frames; i++) {
      auto &s = subs[b.random() % subs.size()];
      b.send(int(b.random() % TAPS), gpdu(b.random() & 1 ? s.sgw_user : s.enb_user));
    }
  };
  traffic(200);
  b.run(100);
  uint64_t loss = b.cycle;
  b.link_state &= ~(1 << lost);
  filtered_at = loss + 90;
  uint64_t emptied = 0;
  while (b.cycle - loss < 400000) {
    traffic(8);
    b.run(40);
    if (b.reg_read(0x0100 + 16 * lost + 2) == 0 && b.cycle > filtered_at) {
      emptied = b.cycle;
      break;
    }
  }
  uint64_t drain_start = b.cycle;
  b.drain();
  if (getenv("TABLE_DEBUG")) std::printf("loss at %lu, emptied at %lu, drain %lu to %lu\n", (unsigned long)loss,
    (unsigned long)emptied, (unsigned long)drain_start, (unsigned long)b.cycle);
  CHECK(emptied != 0, "sessions of the lost analyzer not moved");
  uint32_t moves = b.reg_read(0x040B) - moves_before;
  CHECK(moves == uint32_t(before), "rebind moves %u, sessions on the lost analyzer %d", moves, before);
  CHECK(wrong == 0, "%lu frames to the lost analyzer after its loss", (unsigned long)wrong);
  CHECK(strayed == 0, "%lu frames of sessions on survivors sent elsewhere during the pass", (unsigned long)strayed);
  uint32_t state = b.reg_read(0x0100 + 16 * lost + 1);
  CHECK((state & 0x7) == 0 && (state >> 4) == 1, "lost analyzer state %x", state);
  std::printf("link: %d sessions moved in %lu clocks after the loss (%.1f us at 90 MHz), %lu frames checked\n",
              before, (unsigned long)(emptied - loss), (emptied - loss) / 90.0, (unsigned long)checked);

  // recovery: hold time, then only new sessions
  uint64_t up = b.cycle;
  b.link_state |= 1 << lost;
  b.run(200);
  CHECK(b.reg_read(0x0100 + 16 * lost + 1) & 4, "recovered analyzer not in hold time");
  traffic(100);
  b.drain();
  CHECK(wrong == 0, "%lu frames to the analyzer in hold time", (unsigned long)wrong);
  while (!(b.reg_read(0x0100 + 16 * lost + 1) & 2) && b.cycle - up < 20000) b.run(100);
  uint64_t live_after = b.cycle - up;
  CHECK(live_after >= 90 + 1000 * CYCLES_PER_US, "in service %lu clocks after the link came up", (unsigned long)live_after);
  filtered_at = ~0ull;
  int on_lost = 0;
  b.on_response = [&](const Request &r, const Decision &, const Decision &got) {
    if (r.kind == REQ_GTPU && got.analyzer == lost) on_lost++;
  };
  traffic(300);
  b.drain();
  CHECK(on_lost == 0, "%d old frames on the recovered analyzer", on_lost);
  auto fresh = make_subscribers(b, 8, int(subs.size()) + 1000);
  int new_on_lost = 0;
  b.on_response = [&](const Request &r, const Decision &, const Decision &got) {
    if (r.kind == REQ_GTPC0 && got.analyzer == lost) new_on_lost++;
  };
  for (auto &s : fresh) create(b, s, 0);
  b.drain();
  CHECK(new_on_lost == 8, "%d of 8 new sessions on the recovered, least loaded analyzer", new_on_lost);

  // two more losses 100 us apart during one pass
  if (ANALYZERS > 3) {
    int first = 2, second = 3;
    uint32_t moves_start = b.reg_read(0x040B);
    uint64_t t0 = b.cycle;
    uint64_t filtered_first = t0 + 90, filtered_second = ~0ull - 100;
    uint64_t bad = 0;
    b.on_response = [&](const Request &, const Decision &, const Decision &got) {
      if (got.disposition == DISP_DISCARD) return;
      if (b.cycle > filtered_first + 16 && got.analyzer == first) bad++;
      if (b.cycle > filtered_second + 16 && got.analyzer == second) bad++;
    };
    b.link_state &= ~(1 << first);
    uint64_t done = 0;
    while (b.cycle - t0 < 600000) {
      if (b.cycle - t0 >= 900 && (b.link_state >> second & 1)) {
        b.link_state &= ~(1 << second);
        filtered_second = b.cycle + 90;
      }
      traffic(4);
      b.run(40);
      if (b.cycle - t0 > 1000 && b.reg_read(0x0100 + 16 * first + 2) == 0 && b.reg_read(0x0100 + 16 * second + 2) == 0) {
        done = b.cycle;
        break;
      }
    }
    b.drain();
    CHECK(done != 0, "sessions of two lost analyzers not moved");
    CHECK(bad == 0, "%lu frames to an analyzer after its loss", (unsigned long)bad);
    std::printf("link: two losses 900 clocks apart, %u moves, last session moved %lu clocks after the second loss\n",
                b.reg_read(0x040B) - moves_start, (unsigned long)(done - t0 - 900));
    CHECK(done - t0 - 900 < 90000, "rebind took %lu clocks after the second loss", (unsigned long)(done - t0 - 900));
  }
  CHECK(emptied - loss < 90000, "rebind took %lu clocks", (unsigned long)(emptied - loss));
  return 0;
}

static int test_restart(Bench &b, int rounds) {
  b.reg_write(0x0003, 0);
  auto subs = make_subscribers(b, 200, 0);
  int restarts = 0;
  for (int round = 0; round < rounds; round++) {
    auto &s = subs[b.random() % subs.size()];
    int lane = int(b.random() % TAPS);
    if (!s.created) create(b, s, lane);
    else if (b.random() % 3) b.send(lane, gpdu(b.random() & 1 ? s.sgw_user : s.enb_user));
    else b.send(lane, gtpc(34, s.sgw_control, {s.enb_user}));
    if (round % 40 == 39) {
      // SRAM domain reset: responses in flight and the last few writes are lost
      b.run(b.random() % 30);
      b.table_port.stall_percent = 100;
      b.scrub_port.stall_percent = 100;
      b.run(3);
      b.table_port.pending.clear();
      b.scrub_port.pending.clear();
      // only writes among the last 32 requests can be lost
      int undo = int(b.random() % 4);
      for (int i = 0; i < undo && !b.write_log.empty(); i++) {
        auto w = b.write_log.back();
        b.write_log.pop_back();
        if (w.request + 32 > b.table_requests) b.memory[w.pair] = w.old;
      }
      b.run(20);
      // the controller is not ready in the clock of the restart pulse
      b.top->sram_restart = 1;
      b.step();
      b.table_port.stall_percent = 10;
      b.scrub_port.stall_percent = 10;
      restarts++;
    }
  }
  b.drain();
  b.compare_counters();
  std::printf("restart: %d SRAM restarts, %lu requests\n", restarts, (unsigned long)b.accepted);
  return 0;
}

static int test_rate(Bench &b) {
  b.reg_write(0x0003, 0);
  auto subs = make_subscribers(b, 64, 0);
  for (int i = 0; i < int(subs.size()); i++) create(b, subs[i], i % TAPS);
  b.drain();
  struct Result { const char *name; double per_request; };
  std::vector<Result> results;
  auto measure = [&](const char *name, std::function<Request(int)> make, int frames) {
    uint64_t start_responses = b.responses;
    uint64_t start = b.cycle;
    int sent = 0;
    while (b.responses - start_responses < uint64_t(frames)) {
      for (int l = 0; l < TAPS; l++)
        if (b.lane_queue[l].size() < 4 && sent < frames) {
          b.send(l, make(sent));
          sent++;
        }
      b.step();
    }
    double per = double(b.cycle - start) / frames;
    results.push_back({name, per});
    std::printf("rate: %-34s %.2f clocks a request, %.2f M requests a second at 90 MHz\n", name, per, 90.0 / per);
  };
  measure("G-PDU, random bound keys", [&](int) { auto &s = subs[b.random() % subs.size()]; return gpdu(s.sgw_user); }, 4000);
  measure("G-PDU, one key back to back", [&](int) { return gpdu(subs[0].sgw_user); }, 4000);
  measure("other frames, hash", [&](int) { Request r; r.kind = REQ_HASH; r.flow_hash = uint32_t(b.random()); return r; }, 4000);
  measure("G-PDU with 1 in 40 modify bearer", [&](int i) {
    auto &s = subs[b.random() % subs.size()];
    return (i % 40 == 0) ? gtpc(34, s.sgw_control, {s.enb_user}) : gpdu(s.sgw_user);
  }, 4000);
  b.drain();
  b.compare_counters();
  return 0;
}

// create session requests and responses back to back from every lane, within the
// token bucket; a lane's request must never wait longer than limit clocks
static int test_control(Bench &b, int pairs, uint64_t limit) {
  b.reg_write(0x0003, 0);
  auto subs = make_subscribers(b, pairs * TAPS, 0);
  b.run(64 * TOKEN_PERIOD);
  b.longest_wait = 0;
  b.waits = 0;
  b.wait_total = 0;
  uint64_t start = b.cycle, start_responses = b.responses;
  for (int i = 0; i < pairs; i++)
    for (int l = 0; l < TAPS; l++) {
      auto &s = subs[i * TAPS + l];
      Request csr = gtpc(32, Key{s.mme_control.address, 0}, {s.mme_control, s.enb_user});
      csr.has_sender = true;
      csr.has_imsi = true;
      csr.imsi = s.imsi;
      b.send(l, csr);
      Request rsp = gtpc(33, s.mme_control, {s.sgw_control, s.sgw_user});
      rsp.has_sender = true;
      rsp.bearer = 5;
      b.send(l, rsp);
    }
  uint64_t messages = uint64_t(pairs) * TAPS * 2;
  while (b.waits < messages && b.cycle - start < 1000000) b.step();
  uint64_t intake = b.cycle - start;
  uint64_t longest = b.longest_wait;
  double mean = b.waits ? double(b.wait_total) / double(b.waits) : 0.0;
  b.drain();
  double executed = double(b.cycle - start) / double(b.responses - start_responses);
  for (auto &s : subs) b.send(int(b.random() % TAPS), gpdu(b.random() & 1 ? s.sgw_user : s.enb_user));
  b.drain();
  b.compare_counters();
  CHECK(b.reg_read(0x040E) == 0, "%u control messages dropped within the token bucket", b.reg_read(0x040E));
  CHECK(longest <= limit, "a lane waited %lu clocks, limit %lu", (unsigned long)longest, (unsigned long)limit);
  std::printf("control: %lu messages from %d lanes taken in %lu clocks, longest wait %lu clocks, mean %.1f, "
              "%.1f clocks a message executed\n", (unsigned long)messages, TAPS, (unsigned long)intake,
              (unsigned long)longest, mean, executed);
  return 0;
}

// the scrubber clears slots of freed sessions within one sweep; ageing frees idle sessions
static int test_scrub(Bench &b) {
  b.reg_write(0x0006, 0);  // no ageing yet
  auto subs = make_subscribers(b, 120, 0);
  for (int i = 0; i < int(subs.size()); i++) create(b, subs[i], i % TAPS);
  b.drain();
  uint32_t sequence = 100;
  for (int i = 0; i < 60; i++) {
    Request del = gtpc(36, subs[i].sgw_control, {});
    del.bearer = 5;
    del.sequence = sequence;
    b.send(0, del);
    Request rsp = gtpc(37, subs[i].mme_control, {});
    rsp.sequence = sequence++;
    b.send(0, rsp);
  }
  b.drain();
  auto bound_slots = [&](bool live_only) {
    int count = 0;
    for (auto &m : b.memory) {
      uint64_t low = m.second.low;
      int state = int((low >> 2) & 3), handle = int((low >> 8) & 0xFFFF), generation = int((low >> 4) & 15);
      if (state != 1 || handle < RESERVED) continue;
      bool live = b.model.sessions[handle].valid && b.model.sessions[handle].generation == generation;
      if (!live_only || !live) {
        count++;
        if (getenv("TABLE_DEBUG") && live_only)
          std::printf("stale pair %05x handle %d generation %d (map %d valid %d)\n", m.first, handle, generation,
                      b.model.sessions[handle].generation, b.model.sessions[handle].valid);
      }
    }
    return count;
  };
  int stale_before = bound_slots(true);
  CHECK(stale_before > 0, "no stale slots to scrub");
  b.reg_write(0x0003, 2);
#ifdef DEBUG_COUNTERS
  std::printf("scrubber at bucket %05x, behind %d\n", b.top->rootp->table_engine__DOT__scrub__DOT__bucket,
              b.top->rootp->table_engine__DOT__scrub__DOT__behind);
#endif
  // the scaled clock gives 34 clocks a bucket, fewer than a bucket takes, so allow two seconds
  b.run(uint64_t(CYCLES_PER_US) * 2000000);
#ifdef DEBUG_COUNTERS
  std::printf("scrubber at bucket %05x, behind %d\n", b.top->rootp->table_engine__DOT__scrub__DOT__bucket,
              b.top->rootp->table_engine__DOT__scrub__DOT__behind);
#endif
  int stale_after = bound_slots(true);
  CHECK(stale_after == 0, "%d stale slots left after a sweep (%d before)", stale_after, stale_before);
  std::printf("scrub: %d stale slots before the sweep, %d after\n", stale_before, stale_after);
  for (auto it = b.model.table.begin(); it != b.model.table.end();)
    it = b.model.live_slot(it->first, it->second) ? std::next(it) : b.model.table.erase(it);

  // traffic after the sweep still matches
  for (int i = 0; i < 300; i++) {
    auto &s = subs[b.random() % subs.size()];
    b.send(int(b.random() % TAPS), gpdu(b.random() & 1 ? s.sgw_user : s.enb_user));
  }
  b.drain();

  // idle sessions age out after AGE_LIMIT sweeps of AGE_PERIOD seconds
  b.on_response = [](const Request &, const Decision &, const Decision &) {};
  uint32_t live_sessions = 0;
  for (int a = 0; a < ANALYZERS; a++) live_sessions += b.reg_read(0x0100 + 16 * a + 2);
  b.reg_write(0x000C, 1);
  b.reg_write(0x0006, 2);
  b.run(uint64_t(CYCLES_PER_US) * 3200000);
  uint32_t left = 0;
  for (int a = 0; a < ANALYZERS; a++) left += b.reg_read(0x0100 + 16 * a + 2);
  uint32_t aged = b.reg_read(0x0409);
  CHECK(left == 0 && aged == live_sessions, "after ageing %u sessions left, %u aged of %u", left, aged, live_sessions);
  std::printf("scrub: %u sessions aged out\n", aged);
  return 0;
}


// many keys into a few sessions, to load the table
static int test_fill(Bench &b, int keys) {
  b.reg_write(0x0003, 0);
  std::vector<Key> headers;
  for (int i = 0; i < 8; i++) headers.push_back(open_session(b, 100 + i));
  std::vector<Key> all;
  for (int i = 0; i < keys; i++) all.push_back(Key{0x0A000000u + uint32_t(b.random() % 50000), uint32_t(b.random())});
  for (size_t i = 0; i < all.size(); i += 4) {
    std::vector<Key> group(all.begin() + i, all.begin() + std::min(all.size(), i + 4));
    b.send(int(i / 4) % TAPS, gtpc(34, headers[(i / 4) % headers.size()], group));
  }
  b.drain();
  for (int i = 0; i < 4000; i++) b.send(int(b.random() % TAPS), gpdu(all[b.random() % all.size()]));
  b.drain();
  b.compare_counters();
  std::printf("fill: %d keys, inserts %u, relocations %u, stash %u, insert fails %u\n", keys, b.reg_read(0x0402),
              b.reg_read(0x0404), b.reg_read(0x0405), b.reg_read(0x0403));
  return 0;
}

// rebind pass alone: every stale session is moved in handle order to the live
// analyzer of least load, checked against the model session by session
static int test_rebind(Bench &b, int subscribers) {
  b.reg_write(0x0003, 0);
  b.reg_write(0x0007, 1000);
  static const int weights[6] = {1, 3, 2, 4, 6, 12};
  for (int a = 0; a < ANALYZERS; a++) {
    b.reg_write(0x0100 + 16 * a, uint32_t(weights[a] << 4) | 1);
    b.model.analyzers[a].weight = weights[a];
  }
  auto subs = make_subscribers(b, subscribers, 0);
  for (int i = 0; i < int(subs.size()); i++) create(b, subs[i], i % TAPS);
  b.drain();
  b.compare_counters();

  auto check_pass = [&](const char *event) {
    uint32_t moves_before = b.reg_read(0x040B);
    uint64_t model_before = b.model.counters["REBIND_MOVES"];
    for (int handle = 0; handle < SESSIONS; handle++)
      if (b.model.sessions[handle].valid && b.model.stale(handle)) b.model.resolve(handle);
    uint32_t expected = uint32_t(b.model.counters["REBIND_MOVES"] - model_before);
    uint64_t start = b.cycle;
    while (b.reg_read(0x040B) - moves_before < expected && b.cycle - start < 400000) b.run(200);
    uint64_t last = b.cycle - start;
    b.run(40000);
    uint32_t moves = b.reg_read(0x040B) - moves_before;
    CHECK(moves == expected, "%s: rebind moves %u, model %u", event, moves, expected);
    b.compare_counters();
    for (int i = 0; i < int(subs.size()); i++) b.send(i % TAPS, gpdu(subs[i].sgw_user));
    b.drain();
    std::printf("rebind: %s, %u moves, last within %lu clocks\n", event, moves, (unsigned long)last);
  };
  auto lose = [&](int analyzer) {
    b.link_state &= ~(1 << analyzer);
    b.model.analyzers[analyzer].in_service = false;
    b.model.analyzers[analyzer].epoch++;
  };

  lose(1);
  check_pass("analyzer 1 lost");

  // a weight change between passes forms the loads again
  b.reg_write(0x0100, uint32_t(6 << 4) | 1);
  b.model.analyzers[0].weight = 6;
  lose(2 % ANALYZERS);
  check_pass("weight of analyzer 0 changed, analyzer 2 lost");

  // the recovered analyzer takes sessions again
  b.link_state |= 1 << 1;
  uint64_t up = b.cycle;
  while (!(b.reg_read(0x0100 + 16 * 1 + 1) & 2) && b.cycle - up < 40000) b.run(100);
  CHECK(b.reg_read(0x0100 + 16 * 1 + 1) & 2, "analyzer 1 not in service after its hold time");
  b.model.analyzers[1].in_service = true;
  lose(ANALYZERS - 1);
  check_pass("analyzer 1 back, last analyzer lost");
  return 0;
}

// pending interface against the stand-in manager: queues taken in ring order,
// early timeout and refusal, binding of a pending key, drain ends busy and
// done, a drain end whose slot is gone, a pending slot in the stash, resolves,
// a released fallback record and the flush. A planted fault expects the wrong
// queue for the first frame.
static int test_pending(Bench &b) {
  b.reg_write(0x0003, 0);
  b.pending_on = true;
  int planted = b.plant;
  b.plant = -1;

  struct Want {
    int disposition, analyzer, queue;
  };
  // answers expected for each key, since lanes are answered in engine order
  std::map<Key, std::deque<Want>> wants;
  b.on_response = [&](const Request &r, const Decision &model, const Decision &got) {
    if (r.kind != REQ_GTPU || wants[r.key].empty()) {
      CHECK(got.disposition == model.disposition && (got.disposition == DISP_DISCARD || got.analyzer == model.analyzer),
            "kind %d message %d: got %d/%d expected %d/%d", r.kind, r.message, got.disposition, got.analyzer,
            model.disposition, model.analyzer);
      return;
    }
    Want w = wants[r.key].front();
    wants[r.key].pop_front();
    CHECK(got.disposition == w.disposition && (w.analyzer < 0 || got.analyzer == w.analyzer) &&
              (w.queue < 0 || got.queue == w.queue),
          "G-PDU %08x:%08x: got %d/%d queue %d, expected %d/%d queue %d", r.key.address, r.key.teid, got.disposition,
          got.analyzer, got.queue, w.disposition, w.analyzer, w.queue);
  };
  auto wait_until = [&](const std::function<bool()> &done, const char *what) {
    uint64_t start = b.cycle;
    while (!done() && b.cycle - start < 20000) b.step();
    CHECK(done(), "%s: not seen within 20000 clocks", what);
    return done();
  };

  auto subs = make_subscribers(b, 4, 500);
  create(b, subs[0], 0);
  b.drain();
  Key k1 = subs[1].sgw_user, k2 = subs[2].sgw_user, k3 = subs[3].sgw_user;
  int bucket1 = int(key_mix(k1) & 0x3FFFF), bucket2 = int(key_mix(k2) & 0x3FFFF);
  int reserved1 = int(key_hash(k1) & 63), reserved2 = int(key_hash(k2) & 63);

  // misses take queues in ring order, later frames join them
  for (int i = 0; i < 3; i++) {
    wants[k1].push_back({DISP_PENDING, -1, planted >= 0 && i == 0 ? 1 : 0});
    b.send(0, gpdu(k1));
  }
  for (int i = 0; i < 2; i++) {
    wants[k2].push_back({DISP_PENDING, -1, 1});
    b.send(1 % TAPS, gpdu(k2));
  }
  b.drain();
  CHECK(b.opens.size() == 2, "%zu queues opened, expected 2", b.opens.size());
  if (b.opens.size() == 2) {
    CHECK(b.opens[0] == (std::array<int, 3>{0, bucket1, reserved1}), "open 0: queue %d bucket %05x reserved %d",
          b.opens[0][0], b.opens[0][1], b.opens[0][2]);
    CHECK(b.opens[1] == (std::array<int, 3>{1, bucket2, reserved2}), "open 1: queue %d bucket %05x reserved %d",
          b.opens[1][0], b.opens[1][1], b.opens[1][2]);
  }

  // a pending queue at the allocation point is timed out early, a waiting one refuses
  b.ring_state = 1;
  wants[k3].push_back({DISP_FALLBACK, b.model.choose(key_hash(k3)), -1});
  b.send(0, gpdu(k3));
  b.drain();
  b.ring_state = 2;
  wants[k3].push_back({DISP_FALLBACK, b.model.choose(key_hash(k3)), -1});
  b.send(0, gpdu(k3));
  b.drain();
  CHECK(b.early_timeouts == 1 && b.opens.size() == 2, "early timeouts %d, queues opened %zu", b.early_timeouts,
        b.opens.size());
  b.ring_state = 0;

  // the create session response binds k1, whose queue takes the session
  create(b, subs[1], 0);
  b.drain();
  int session1 = b.model.table[k1].handle;
  int analyzer1 = b.model.sessions[session1].analyzer;
  CHECK(b.binds.size() == 1 && b.binds[0] == std::make_pair(0, session1), "bindings %zu, first queue %d session %d",
        b.binds.size(), b.binds.empty() ? -1 : b.binds[0].first, b.binds.empty() ? -1 : b.binds[0].second);

  // three frames of k1 are in flight on lane 0, so the drain end is busy
  b.ordered.push_back({true, 0, 0, session1, bucket1});
  if (wait_until([&] { return b.drain_answers.size() == 1; }, "first drain answer"))
    CHECK(b.drain_answers[0] == std::make_pair(0, 0), "drain end of queue 0: queue %d done %d",
          b.drain_answers[0].first, b.drain_answers[0].second);

  // once they are logged the slot is rewritten for the session
  for (int i = 0; i < 3; i++) b.ordered.push_back({false, 0, 0, 0, 0});
  b.ordered.push_back({true, 0, 0, session1, bucket1});
  if (wait_until([&] { return b.drain_answers.size() == 2; }, "second drain answer"))
    CHECK(b.drain_answers[1] == std::make_pair(0, 1), "drain end of queue 0: queue %d done %d",
          b.drain_answers[1].first, b.drain_answers[1].second);
  wants[k1].push_back({DISP_DIRECT, analyzer1, -1});
  b.send(1 % TAPS, gpdu(k1));
  b.drain();

  // a queue that timed out leaves a fallback slot of its reserved session
  for (int i = 0; i < 2; i++) b.ordered.push_back({false, 1 % TAPS, 1, 0, 0});
  b.ordered.push_back({true, 0, 1, reserved2, bucket2});
  if (wait_until([&] { return b.drain_answers.size() == 3; }, "third drain answer"))
    CHECK(b.drain_answers[2] == std::make_pair(1, 1), "drain end of queue 1: queue %d done %d",
          b.drain_answers[2].first, b.drain_answers[2].second);
  wants[k2].push_back({DISP_FALLBACK, b.model.choose(uint32_t(reserved2) << 10), -1});
  b.send(0, gpdu(k2));
  b.drain();

  // a drain end whose slot no longer names its queue is done and writes nothing
  b.ordered.push_back({true, 0, 9, reserved1, bucket1});
  if (wait_until([&] { return b.drain_answers.size() == 4; }, "fourth drain answer"))
    CHECK(b.drain_answers[3] == std::make_pair(9, 1), "drain end of queue 9: queue %d done %d",
          b.drain_answers[3].first, b.drain_answers[3].second);
  wants[k1].push_back({DISP_DIRECT, analyzer1, -1});
  b.send(0, gpdu(k1));
  b.drain();

  // resolves: a live session, a handle never allocated, a reserved session placed by hash
  b.resolve_asks = {session1, 5000, 9};
  if (wait_until([&] { return b.resolved.size() == 3; }, "three resolve answers")) {
    CHECK(b.resolved[0].found && b.resolved[0].live && b.resolved[0].analyzer == analyzer1,
          "resolve %d: found %d live %d analyzer %d", session1, b.resolved[0].found, b.resolved[0].live,
          b.resolved[0].analyzer);
    CHECK(!b.resolved[1].found, "resolve 5000: found");
    CHECK(b.resolved[2].found && b.resolved[2].live && b.resolved[2].analyzer == b.model.choose(9u << 10),
          "resolve 9: found %d live %d analyzer %d", b.resolved[2].found, b.resolved[2].live, b.resolved[2].analyzer);
  }

  // a record released through a reserved session counts in FALLBACK
  uint32_t fallback = b.reg_read(0x0100 + 16 * 1 + 8);
  b.fallback_pulse = 1;
  b.step();
  CHECK(b.reg_read(0x0100 + 16 * 1 + 8) == fallback + 1, "released fallback record not counted");

  // with its buckets and the relocation targets full of fallback slots of
  // another tag, a missed key's pending slot goes to the stash, and its drain
  // end rewrites the stash entry
  Key k4 = Key{0xC0A80203u, 0x00777001u};
  uint64_t mix4 = key_mix(k4);
  uint32_t bucket4 = uint32_t(mix4 & 0x3FFFF);
  uint32_t alternate4 = bucket4 ^ alternate_step(mix4 >> 18);
  uint64_t filler = 0x2AAAAAAAAAAAull;
  Wide70 fallback_slot;
  fallback_slot.low = (filler << 24) | (1u << 2);
  fallback_slot.high = uint32_t(filler >> 40);
  for (uint32_t bucket : {bucket4, alternate4, bucket4 ^ alternate_step(filler), alternate4 ^ alternate_step(filler)})
    for (uint32_t slot = 0; slot < 2; slot++) b.memory[2 * bucket + slot] = fallback_slot;
  uint32_t stash_before = b.reg_read(0x0405);
  wants[k4].push_back({DISP_PENDING, -1, 2});
  b.send(0, gpdu(k4));
  b.drain();
  CHECK(b.reg_read(0x0405) == stash_before + 1, "stash holds %u entries, expected %u", b.reg_read(0x0405),
        stash_before + 1);
  CHECK(b.opens.size() == 3 && b.opens[2][1] == int(bucket4), "pending slot in the stash opened with bucket %05x",
        b.opens.size() == 3 ? b.opens[2][1] : -1);
  b.ordered.push_back({false, 0, 2, 0, 0});
  b.ordered.push_back({true, 0, 2, session1, int(bucket4)});
  if (wait_until([&] { return b.drain_answers.size() == 5; }, "fifth drain answer"))
    CHECK(b.drain_answers[4] == std::make_pair(2, 1), "drain end of queue 2: queue %d done %d",
          b.drain_answers[4].first, b.drain_answers[4].second);
  wants[k4].push_back({DISP_DIRECT, analyzer1, -1});
  b.send(1 % TAPS, gpdu(k4));
  b.drain();

  // a flush times every queue out and clears the slots
  int flushes = b.flush_pulses;
  b.reg_write(0x0003, 1);
  b.wait_flush();
  CHECK(b.flush_pulses == flushes + 1, "%d flush pulses, expected 1", b.flush_pulses - flushes);
  wants[k1].push_back({DISP_PENDING, -1, 3});
  b.send(0, gpdu(k1));
  b.drain();
  size_t missing = 0;
  for (auto &w : wants) missing += w.second.size();
  CHECK(missing == 0, "%zu answers missing", missing);
  std::printf("pending: %zu queues opened, %zu bindings, %zu drain answers, %zu resolves\n", b.opens.size(),
              b.binds.size(), b.drain_answers.size(), b.resolved.size());
  return 0;
}

// the session map held full but for handle 64, so that every allocation wraps
// the pointer once; entry h is half h[0] of word h >> 1 in bank (h >> 1)[14:11]
static void hold_map_full(Bench &b) {
  auto *root = b.top->rootp;
  VlUnpacked<QData, 2048> *banks[16] = {
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__0__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__1__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__2__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__3__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__4__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__5__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__6__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__7__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__8__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__9__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__10__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__11__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__12__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__13__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__14__KET____DOT__memory,
      &root->table_engine__DOT__map__DOT__store__DOT__g_bank__BRA__15__KET____DOT__memory};
  const QData valid = 1ull << 17;
  for (int handle = RESERVED + 1; handle < SESSIONS; handle++) {
    int word = handle >> 1;
    QData &entry = (*banks[word >> 11])[word & 2047];
    entry |= (handle & 1) ? valid << 18 : valid;
    b.model.sessions[handle].valid = true;
  }
}

static void delete_session(Bench &b, Subscriber &s, uint32_t sequence) {
  Request del = gtpc(36, s.sgw_control, {});
  del.bearer = 5;
  del.sequence = sequence;
  b.send(0, del);
  Request rsp = gtpc(37, s.mme_control, {});
  rsp.sequence = sequence;
  b.send(0, rsp);
  pace(b, 2);
}

// design review C8: with the scrubber off no pass ends, so the allocator stops
// after seven wraps of its pointer, and a slot of a freed handle never becomes
// live again; allocation resumes once a scrubber pass has ended
static int test_generation_wrap(Bench &b) {
  b.reg_write(0x0003, 0);
  auto subs = make_subscribers(b, 12, 700);
  create(b, subs[0], 0);
  b.drain();
  int handle = b.model.table[subs[0].sgw_user].handle;
  CHECK(handle == RESERVED, "first session on handle %d, expected %d", handle, RESERVED);
  Key old = subs[0].sgw_user;
  delete_session(b, subs[0], 0x100);
  b.drain();
  hold_map_full(b);

  // each create session request wraps the pointer once and takes handle 64
  int allocated = 0, refused = 0;
  uint32_t full_before = b.reg_read(0x040A);
  for (int i = 1; i < 12; i++) {
    create(b, subs[i], 0);
    b.drain(40000000);
    bool bound = b.model.table.count(subs[i].sgw_user) && b.model.table[subs[i].sgw_user].handle == RESERVED;
    if (bound) {
      allocated++;
      delete_session(b, subs[i], 0x100 + i);
      b.drain();
    } else {
      refused++;
    }
    // the old slot stays in the table, since the scrubber is off, and never matches
    b.send(1 % TAPS, gpdu(old));
    b.drain();
  }
  uint32_t laps = b.top->rootp->table_engine__DOT__allocate_laps;
  uint32_t full = b.reg_read(0x040A) - full_before;
  std::printf("generation_wrap: %d allocations of handle %d after the first, %d refused, SESSION_MAP_FULL %u, "
              "laps %u, %lu cycles\n", allocated, RESERVED, refused, full, laps, (unsigned long)b.cycle);
  CHECK(allocated == 6, "%d allocations within seven wraps, expected 6", allocated);
  // a refused request binds nothing, so its response finds no session and is refused too
  CHECK(refused == 5 && full == 10, "%d create exchanges refused, SESSION_MAP_FULL %u, expected 5 and 10", refused,
        full);
  CHECK(laps == 7, "allocator wraps %u, expected 7", laps);
  CHECK(b.model.sessions[RESERVED].generation == 7, "handle %d at generation %d, expected 7", RESERVED,
        b.model.sessions[RESERVED].generation);
  b.compare_counters();

  // a scrubber pass ends within two seconds of turning it on, and the next
  // create session request takes handle 64 again
  b.reg_write(0x0003, 2);
  b.run(uint64_t(CYCLES_PER_US) * 2100000);
  CHECK(b.top->rootp->table_engine__DOT__allocate_laps == 0, "allocator wraps %u after a scrubber pass",
        b.top->rootp->table_engine__DOT__allocate_laps);
  b.model.laps = 0;
  for (auto it = b.model.table.begin(); it != b.model.table.end();)
    it = b.model.live_slot(it->first, it->second) ? std::next(it) : b.model.table.erase(it);
  Subscriber late = make_subscribers(b, 1, 800)[0];
  create(b, late, 0);
  b.drain(40000000);
  CHECK(b.model.table.count(late.sgw_user) && b.model.table[late.sgw_user].handle == RESERVED,
        "no allocation after the scrubber pass");
  CHECK(b.reg_read(0x040A) - full_before == 10, "SESSION_MAP_FULL %u after the pass, expected 10",
        b.reg_read(0x040A) - full_before);
  b.compare_counters();
  return 0;
}

// a flush waits for the manager to free every queue: meanwhile a frame of a
// pending key is still queued, a missed key takes no queue, and the drain ends
// are served. The table flush then clears their slots, and after it both keys
// are unbound.
static int test_flush_drain(Bench &b) {
  b.reg_write(0x0003, 0);
  b.pending_on = true;
  std::map<Key, std::deque<int>> wants;
  b.on_response = [&](const Request &r, const Decision &model, const Decision &got) {
    if (r.kind != REQ_GTPU || wants[r.key].empty()) {
      CHECK(got.disposition == model.disposition && (got.disposition == DISP_DISCARD || got.analyzer == model.analyzer),
            "kind %d message %d: got %d/%d expected %d/%d", r.kind, r.message, got.disposition, got.analyzer,
            model.disposition, model.analyzer);
      return;
    }
    int queue = wants[r.key].front();
    wants[r.key].pop_front();
    CHECK(got.disposition == DISP_PENDING && got.queue == queue, "G-PDU %08x:%08x: got %d queue %d, expected "
          "pending on queue %d", r.key.address, r.key.teid, got.disposition, got.queue, queue);
  };
  auto subs = make_subscribers(b, 3, 900);
  create(b, subs[0], 0);
  b.drain();
  Key bound = subs[1].sgw_user, waiting = subs[2].sgw_user;
  int bucket_bound = int(key_mix(bound) & 0x3FFFF), bucket_waiting = int(key_mix(waiting) & 0x3FFFF);
  int reserved_waiting = int(key_hash(waiting) & 63);
  for (int i = 0; i < 2; i++) {
    wants[bound].push_back(0);
    b.send(0, gpdu(bound));
    wants[waiting].push_back(1);
    b.send(1 % TAPS, gpdu(waiting));
  }
  b.drain();
  for (int i = 0; i < 2; i++) {
    b.ordered.push_back({false, 0, 0, 0, 0});
    b.ordered.push_back({false, 1 % TAPS, 1, 0, 0});
  }
  create(b, subs[1], 0);
  b.drain();
  int session = b.model.table[bound].handle;
  CHECK(b.binds.size() == 1, "%zu bindings, expected 1", b.binds.size());

  // no table pair is written while the manager holds a queue
  int flushes = b.flush_pulses;
  size_t opened = b.opens.size();
  b.reg_write(0x0003, 1);
  b.run(2000);
  CHECK(b.flush_pulses == flushes + 1, "%d flush pulses, expected 1", b.flush_pulses - flushes);
  CHECK(!b.top->rootp->table_engine__DOT__flushing && (b.reg_read(0x0003) & 1),
        "table flush started while queues were held");
  Key fresh = make_subscribers(b, 1, 950)[0].sgw_user;
  wants[waiting].push_back(1);
  b.send(1 % TAPS, gpdu(waiting));
  b.send(0, gpdu(fresh));
  b.drain();
  CHECK(b.opens.size() == opened, "%zu queues opened while the flush waited", b.opens.size() - opened);
  b.ordered.push_back({false, 1 % TAPS, 1, 0, 0});
  b.ordered.push_back({true, 0, 0, session, bucket_bound});
  b.ordered.push_back({true, 0, 1, reserved_waiting, bucket_waiting});
  uint64_t start = b.cycle;
  while (b.drain_answers.size() < 2 && b.cycle - start < 4000000) b.step();
  bool during = b.top->rootp->table_engine__DOT__flushing;
  CHECK(!during, "table flush started before the drain ends");
  CHECK(b.drain_answers.size() == 2, "%zu drain answers, expected 2", b.drain_answers.size());
  if (b.drain_answers.size() == 2) {
    CHECK(b.drain_answers[0] == std::make_pair(0, 1), "drain end of queue 0: queue %d done %d",
          b.drain_answers[0].first, b.drain_answers[0].second);
    CHECK(b.drain_answers[1] == std::make_pair(1, 1), "drain end of queue 1: queue %d done %d",
          b.drain_answers[1].first, b.drain_answers[1].second);
  }
  b.wait_flush();
  for (int bucket : {bucket_bound, bucket_waiting})
    for (int slot = 0; slot < 2; slot++) {
      int state = int((b.memory[2 * bucket + slot].low >> 2) & 3);
      CHECK(state == 0, "bucket %05x slot %d in state %d after the flush", bucket, slot, state);
    }

  // both keys are unbound and take new queues
  b.model = Model(ANALYZERS);
  wants[bound].push_back(2);
  b.send(0, gpdu(bound));
  wants[waiting].push_back(3);
  b.send(1 % TAPS, gpdu(waiting));
  b.drain();
  size_t missing = 0;
  for (auto &w : wants) missing += w.second.size();
  CHECK(missing == 0, "%zu answers missing", missing);
  std::printf("flush_drain: drain answers %s the table flush, %zu queues opened\n", during ? "during" : "before",
              b.opens.size());
  return 0;
}

// a lane with sixteen frames of one queue answered pending and none logged
// yet, the most a lane buffer holds: every drain end is busy until the last
// report has reached the engine, and then done
static int test_flight_full(Bench &b) {
  b.reg_write(0x0003, 0);
  b.pending_on = true;
  b.on_response = [&](const Request &r, const Decision &model, const Decision &got) {
    if (r.kind != REQ_GTPU) {
      CHECK(got.disposition == model.disposition && (got.disposition == DISP_DISCARD || got.analyzer == model.analyzer),
            "kind %d message %d: got %d/%d expected %d/%d", r.kind, r.message, got.disposition, got.analyzer,
            model.disposition, model.analyzer);
      return;
    }
  };
  auto subs = make_subscribers(b, 2, 950);
  create(b, subs[0], 0);
  b.drain();
  Key k = subs[1].sgw_user;
  int bucket = int(key_mix(k) & 0x3FFFF);
  uint64_t pending_before = b.outcome[DISP_PENDING];
  for (int i = 0; i < 16; i++) b.send(0, gpdu(k));
  b.drain();
  CHECK(b.outcome[DISP_PENDING] - pending_before == 16, "%lu of 16 frames answered pending",
        (unsigned long)(b.outcome[DISP_PENDING] - pending_before));
  create(b, subs[1], 1 % TAPS);
  b.drain();
  int session = b.model.table[k].handle;
  int analyzer = b.model.sessions[session].analyzer;

  auto drain_answer = [&](int expected_done, const char *what) {
    size_t before = b.drain_answers.size();
    b.ordered.push_back({true, 0, 0, session, bucket});
    uint64_t start = b.cycle;
    while (b.drain_answers.size() == before && b.cycle - start < 20000) b.step();
    CHECK(b.drain_answers.size() == before + 1, "%s: no drain answer", what);
    if (b.drain_answers.size() == before + 1)
      CHECK(b.drain_answers.back() == std::make_pair(0, expected_done), "%s: queue %d done %d, expected done %d",
            what, b.drain_answers.back().first, b.drain_answers.back().second, expected_done);
  };
  drain_answer(0, "sixteen in flight");
  for (int i = 0; i < 15; i++) b.ordered.push_back({false, 0, 0, 0, 0});
  drain_answer(0, "one in flight");
  b.ordered.push_back({false, 0, 0, 0, 0});
  drain_answer(1, "none in flight");

  // the slot is bound now, and the next frame goes direct
  uint64_t direct_before = b.outcome[DISP_DIRECT];
  b.send(0, gpdu(k));
  b.drain();
  CHECK(b.outcome[DISP_DIRECT] == direct_before + 1, "frame after the drain end not direct");
  std::printf("flight_full: %zu drain answers, session %d on analyzer %d\n", b.drain_answers.size(), session,
              analyzer);
  return 0;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string test = "random";
  uint64_t seed = 1;
  int count = 2000;
  int plant = -1;
  uint64_t limit = 60;
  // table port answers, in clocks after a pair is taken
  int latency_min = 20, latency_max = 30;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+test=", 6)) test = argv[i] + 6;
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = std::strtoull(argv[i] + 6, nullptr, 0);
    if (!std::strncmp(argv[i], "+count=", 7)) count = std::atoi(argv[i] + 7);
    if (!std::strncmp(argv[i], "+plant=", 7)) plant = std::atoi(argv[i] + 7);
    if (!std::strncmp(argv[i], "+limit=", 7)) limit = std::strtoull(argv[i] + 7, nullptr, 0);
    if (!std::strncmp(argv[i], "+latency=", 9) &&
        (std::sscanf(argv[i] + 9, "%d:%d", &latency_min, &latency_max) != 2 || latency_min < 1 ||
         latency_max < latency_min)) {
      std::printf("bad option %s, expected +latency=min:max\n", argv[i]);
      return 2;
    }
  }
  Bench b;
  b.random.seed(seed);
  b.table_port.latency_min = latency_min;
  b.table_port.latency_max = latency_max;
  b.plant = plant;
  b.wait_flush();

  if (test == "random") {
    test_random(b, 200, count);
  } else if (test == "buckets") {
    test_buckets(b);
  } else if (test == "fragments") {
    test_fragments(b);
  } else if (test == "flush") {
    test_flush(b);
  } else if (test == "link") {
    test_link(b, count > 600 ? count : 600);
  } else if (test == "restart") {
    test_restart(b, count);
  } else if (test == "fill") {
    test_fill(b, count);
  } else if (test == "scrub") {
    test_scrub(b);
  } else if (test == "control") {
    test_control(b, count > 64 ? 32 / TAPS : count, limit);
  } else if (test == "rate") {
    test_rate(b);
  } else if (test == "pending") {
    test_pending(b);
  } else if (test == "rebind") {
    test_rebind(b, count);
  } else if (test == "generation_wrap") {
    test_generation_wrap(b);
  } else if (test == "flush_drain") {
    test_flush_drain(b);
  } else if (test == "flight_full") {
    test_flight_full(b);
  } else if (test == "relocate_two") {
    test_relocate_two(b);
  } else if (test == "stash_search") {
    test_stash_search(b);
  } else if (test == "stash_return") {
    test_stash_return(b);
  } else if (test == "parity_guest") {
    test_parity_guest(b);
  } else if (test == "insert_clocks") {
    test_insert_clocks(b);
  } else if (test == "binding_clocks") {
    test_binding_clocks(b);
  } else {
    std::printf("unknown test %s\n", test.c_str());
    return 2;
  }
  std::printf("%s %s: %d failures\n", test.c_str(), failures ? "FAILED" : "passed", failures);
  return failures ? 1 : 0;
}
