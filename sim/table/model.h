#pragma once
#include <cstdint>
#include <map>
#include <vector>
#include <array>
#include <string>

struct Key {
  uint32_t address = 0;
  uint32_t teid = 0;
  uint64_t packed() const { return (uint64_t(address) << 32) | teid; }
  bool operator<(const Key &o) const { return packed() < o.packed(); }
};

enum Kind { REQ_HASH = 0, REQ_GTPU = 1, REQ_GTPC = 2, REQ_GTPC0 = 3 };
enum Disposition { DISP_DIRECT = 0, DISP_PENDING = 1, DISP_FALLBACK = 2, DISP_DISCARD = 3 };
enum Fragment { FRAG_NONE = 0, FRAG_FIRST = 1, FRAG_LATER = 2 };

struct Request {
  int lane = 0;
  int frame = 0;
  int kind = REQ_HASH;
  Key key;
  uint32_t flow_hash = 0;
  int message = 0;
  bool accepted = false;
  std::vector<Key> fteids;
  bool has_sender = false;
  bool has_imsi = false;
  uint64_t imsi = 0;
  int bearer = 0;
  uint32_t sequence = 0;
  int fragment = FRAG_NONE;
  uint64_t fragment_id_low = 0;   // bits 63:0 of the 80-bit identifier
  uint32_t fragment_id_high = 0;  // bits 79:64
};

struct Decision {
  int disposition = DISP_DIRECT;
  int analyzer = 0;
  int queue = 0;
  uint64_t lookups_after = 0, inserts_after = 0;  // model counts after the request, for debugging
};

const int RESERVED = 64;
const int SESSIONS = 65536;

inline int weight_cost(int weight) {
  switch (weight) {
    case 1: return 12;
    case 2: return 6;
    case 3: return 4;
    case 4: return 3;
    case 6: return 2;
    case 12: return 1;
    default: return 0;
  }
}

// the table here never fills, so tests that fill buckets check the counters
// directly and keep the model to keys that fit
class Model {
 public:
  struct Session {
    bool valid = false;
    int analyzer = 0, epoch = 0, generation = 0, connections = 0, idle = 0;
  };
  struct Slot {
    int handle = 0, generation = 0, state = 0;
  };
  struct Analyzer {
    bool in_service = true, enabled = true;
    int weight = 1, sessions = 0, epoch = 0;
    int load() const { return sessions * weight_cost(weight); }
  };
  struct FragmentEntry {
    bool valid = false;
    uint64_t id_low = 0;
    uint32_t id_high = 0;
    bool is_key = false;
    Key key;
    uint32_t hash = 0;
    int analyzer = -1;
  };

  std::vector<Analyzer> analyzers;
  std::vector<Session> sessions;
  std::map<Key, Slot> table;
  std::array<FragmentEntry, 64> fragments{};
  int next_handle = RESERVED;
  int laps = 0;
  std::map<std::string, uint64_t> counters;

  explicit Model(int count) : analyzers(count), sessions(SESSIONS) {}

  bool usable(int a) const { return analyzers[a].in_service && analyzers[a].enabled; }

  std::vector<int> live() const {
    std::vector<int> l;
    for (int a = 0; a < int(analyzers.size()); a++)
      if (usable(a)) l.push_back(a);
    return l;
  }

  int choose(uint32_t hash) const {
    auto l = live();
    if (l.empty()) return -1;
    return l[((hash & 0xFFFF) * l.size()) >> 16];
  }

  int least_loaded() const {
    int best = -1;
    for (int a = 0; a < int(analyzers.size()); a++)
      if (usable(a) && (best < 0 || analyzers[a].load() < analyzers[best].load())) best = a;
    return best;
  }

  bool stale(int handle) const {
    const Session &s = sessions[handle];
    return s.epoch != (analyzers[s.analyzer].epoch & 7);
  }

  // session of a handle, after placing or moving it; -1 when none
  int resolve(int handle) {
    Session &s = sessions[handle];
    if (handle < RESERVED) {
      if (!s.valid || stale(handle)) {
        int a = choose(uint32_t(handle) << 10);
        if (a >= 0) {
          if (s.valid) counters["REBIND_MOVES"]++;
          s.valid = true;
          s.analyzer = a;
          s.epoch = analyzers[a].epoch & 7;
        }
      }
    } else if (s.valid && stale(handle)) {
      int a = least_loaded();
      if (a >= 0) {
        analyzers[s.analyzer].sessions--;
        analyzers[a].sessions++;
        s.analyzer = a;
        s.epoch = analyzers[a].epoch & 7;
        counters["REBIND_MOVES"]++;
      }
    }
    if (!s.valid || stale(handle)) return -1;
    return s.analyzer;
  }

  static bool special(const Key &k) { return (k.address >> 28) == 0xE; }

  static uint32_t node_tag(uint32_t a) { return (a & 0xFFF) ^ ((a >> 12) & 0xFFF) ^ ((a >> 24) & 0xFF); }

  // node tag and EBI of a PDN connection, the connection key's TEID and the delete key's handle
  static int held(uint32_t address, int bearer) { return int(node_tag(address) << 4 | uint32_t(bearer & 15)); }

  bool live_slot(const Key &k, const Slot &slot) const {
    if (slot.state != 1 && slot.state != 3) return false;
    int handle = special(k) ? int(k.address & 0xFFFF) : slot.handle;
    if (handle < RESERVED) return true;
    return sessions[handle].valid && sessions[handle].generation == slot.generation;
  }

  Slot *find(const Key &k) {
    counters["LOOKUPS"]++;
    auto it = table.find(k);
    if (it == table.end()) return nullptr;
    if (live_slot(k, it->second)) counters["HITS"]++;
    return &it->second;
  }

  bool live(const Key &k, Slot *slot) const { return slot && live_slot(k, *slot); }

  void bind(const Key &k, int handle, int stored = -1, int state = 1) {
    int generation = sessions[handle].generation;
    int value = stored < 0 ? handle : stored;
    Slot *slot = find(k);
    if (live(k, slot)) {
      if (slot->handle == value && slot->generation == generation && slot->state == state) return;
      if (!special(k)) counters["KEYS_MOVED"]++;
    }
    if (!live(k, slot)) counters["INSERTS"]++;
    if (!slot) slot = &table[k];
    slot->handle = value;
    slot->generation = generation;
    slot->state = state;
  }

  int bound_session(const Key &k) {
    Slot *slot = find(k);
    if (live(k, slot) && slot->handle >= RESERVED) {
      sessions[slot->handle].idle = 0;
      return slot->handle;
    }
    return -1;
  }

  int allocate() {
    if (least_loaded() < 0) return -1;
    int total = 0;
    for (auto &a : analyzers) total += a.sessions;
    if (total == SESSIONS - RESERVED || laps == 7) {
      counters["SESSION_MAP_FULL"]++;
      return -1;
    }
    int handle = next_handle;
    for (;;) {
      bool wrap = handle == SESSIONS - 1;
      next_handle = wrap ? RESERVED : handle + 1;
      if (wrap) laps++;
      if (!sessions[handle].valid) break;
      if (laps == 7) {
        counters["SESSION_MAP_FULL"]++;
        return -1;
      }
      handle = next_handle;
    }
    int a = least_loaded();
    Session &s = sessions[handle];
    s.valid = true;
    s.analyzer = a;
    s.epoch = analyzers[a].epoch & 7;
    s.connections = 0;
    s.idle = 0;
    analyzers[a].sessions++;
    counters["SESSIONS_ALLOCATED"]++;
    return handle;
  }

  void free_session(int handle) {
    Session &s = sessions[handle];
    analyzers[s.analyzer].sessions--;
    s.valid = false;
    s.generation = (s.generation + 1) & 15;
    s.connections = 0;
    s.idle = 0;
  }

  static Key imsi_key(uint64_t imsi) {
    return Key{uint32_t(0xF0000000u | ((imsi >> 32) & 0x0FFFFFFF)), uint32_t(imsi)};
  }

  static bool binding(int message) {
    switch (message) {
      case 32: case 33: case 34: case 35: case 95: case 96: case 97: case 98: case 211: case 212:
        return true;
      default:
        return false;
    }
  }

  static int fold(uint64_t low, uint32_t high) {
    int result = 0;
    for (int i = 0; i < 14; i++) {
      int bit = 6 * i;
      uint32_t group = 0;
      for (int b = 0; b < 6; b++) {
        int n = bit + b;
        uint32_t v = n < 64 ? uint32_t((low >> n) & 1) : n < 80 ? ((high >> (n - 64)) & 1) : 0;
        group |= v << b;
      }
      result ^= group;
    }
    return result;
  }

  Decision send(int analyzer, int disposition) {
    Decision d;
    if (analyzer < 0) {
      d.disposition = DISP_DISCARD;
      counters["NO_ANALYZER"]++;
      return d;
    }
    d.disposition = disposition;
    d.analyzer = analyzer;
    if (disposition == DISP_FALLBACK) counters["FALLBACK" + std::to_string(analyzer)]++;
    return d;
  }

  Decision user_frame(const Key &k, uint32_t hash) {
    Slot *slot = find(k);
    if (live(k, slot)) {
      int handle = slot->handle;
      if (handle < RESERVED) {
        slot->generation = 0;
        return send(resolve(handle), DISP_FALLBACK);
      }
      sessions[handle].idle = 0;
      return send(resolve(handle), DISP_DIRECT);
    }
    return send(choose(hash), DISP_FALLBACK);
  }

  Decision control(const Request &r) {
    int handle = -1;
    if (r.kind == REQ_GTPC) handle = bound_session(r.key);
    if (handle < 0) {
      bool create = r.kind == REQ_GTPC0 || r.message == 32;
      if (create && r.has_imsi) handle = bound_session(imsi_key(r.imsi));
      if (handle < 0 && r.has_sender && !r.fteids.empty()) handle = bound_session(r.fteids[0]);
      if (handle < 0) handle = allocate();
      if (handle < 0) return send(choose(r.flow_hash), DISP_FALLBACK);
      if (r.kind == REQ_GTPC) bind(r.key, handle);
    }
    int analyzer = resolve(handle);
    if (binding(r.message)) {
      bool create = r.kind == REQ_GTPC0 || r.message == 32;
      if (create && r.has_imsi) bind(imsi_key(r.imsi), handle);
      for (auto &k : r.fteids) bind(k, handle);
    }
    uint32_t sender = r.has_sender && !r.fteids.empty() ? r.fteids[0].address : 0;
    Key connection{0xE0000000u | uint32_t(handle), uint32_t(held(sender, r.bearer))};
    if (r.message == 33 && r.accepted) {
      Slot *slot = find(connection);
      if (!live(connection, slot)) {
        counters["INSERTS"]++;
        if (!slot) slot = &table[connection];
        *slot = Slot{handle, sessions[handle].generation, 1};
        if (sessions[handle].connections < 7) sessions[handle].connections++;
      }
    } else if (r.message == 36) {
      bind(Key{0xE0000000u | uint32_t(handle), 0x01000000u | r.sequence}, handle, held(r.key.address, r.bearer), 3);
    } else if (r.message == 37 && r.accepted) {
      Key del{0xE0000000u | uint32_t(handle), 0x01000000u | r.sequence};
      Slot *slot = find(del);
      if (live(del, slot)) {
        int saved = slot->handle;
        table.erase(del);
        Key conn{0xE0000000u | uint32_t(handle), uint32_t(saved)};
        Slot *c = find(conn);
        if (live(conn, c)) {
          table.erase(conn);
          int n = sessions[handle].connections;
          if (n != 7 && n != 0) {
            sessions[handle].connections = n - 1;
            if (n == 1) {
              free_session(handle);
              counters["SESSIONS_FREED"]++;
            }
          }
        }
      }
    }
    return send(analyzer, DISP_DIRECT);
  }

  Decision apply(const Request &r) {
    Decision d;
    if (r.fragment == FRAG_LATER) {
      FragmentEntry &e = fragments[fold(r.fragment_id_low, r.fragment_id_high)];
      if (!e.valid || e.id_low != r.fragment_id_low || e.id_high != r.fragment_id_high) {
        counters["FRAGMENT_MISSES"]++;
        d = send(choose(r.flow_hash), DISP_DIRECT);
      } else if (e.is_key) {
        d = user_frame(e.key, e.hash);
      } else {
        d = send(e.analyzer, DISP_DIRECT);
      }
    } else if (r.kind == REQ_GTPU) {
      d = user_frame(r.key, r.flow_hash);
    } else if (r.kind == REQ_GTPC || r.kind == REQ_GTPC0) {
      d = control(r);
    } else {
      d = send(choose(r.flow_hash), DISP_DIRECT);
    }
    if (r.fragment == FRAG_FIRST) {
      FragmentEntry &e = fragments[fold(r.fragment_id_low, r.fragment_id_high)];
      e.valid = true;
      e.id_low = r.fragment_id_low;
      e.id_high = r.fragment_id_high;
      e.is_key = r.kind == REQ_GTPU;
      e.key = r.key;
      e.hash = r.flow_hash;
      e.analyzer = d.disposition == DISP_DISCARD ? -1 : d.analyzer;
    }
    return d;
  }
};
