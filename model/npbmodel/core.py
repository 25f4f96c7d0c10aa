import heapq
import math
from collections import deque
from fractions import Fraction

from .egress import CYCLE, Egress, words
from .frames import BINDING_MESSAGES, imsi_key, parse_frame
from .hashing import choose_live, key_unmix
from .layout import GTP, NPB, REGISTERS, VARIANTS, register_address, register_field, register_limit, register_reset
from .pending import DESCRIPTOR_PAIR_BASE, LOG_PAIRS, UNIT_PAIRS, Log, Queue
from .sessions import CONNECTIONS_MAX, EPOCH_COUNTER, GENERATIONS, IDLE_MAX, SESSIONS, Analyzer, SessionMap
from .sram import Sram
from .table import BUCKETS, Table, movable

MICROSECOND = 9000
SECOND = 1_000_000 * MICROSECOND
LINK_FILTER = NPB.LINK_FILTER_US * MICROSECOND
TIMEOUT_TICK = NPB.TIMEOUT_TICK_US * MICROSECOND
CORE_RESET_CYCLES = 16
# the flush writes the table's pairs through the SRAM, two SRAM clocks a pair
# (707,789 core clocks). After a core reset the session map clears itself
# first, one word of two sessions a core clock, and the table flush follows.
SRAM_MHZ = Fraction(400, 3)
FLUSH_TIME = math.ceil(2 * (2 * BUCKETS) * (MICROSECOND // CYCLE) / SRAM_MHZ) * CYCLE
RESET_FLUSH_TIME = SESSIONS // 2 * CYCLE + FLUSH_TIME
GTP_KINDS = (NPB.REQ_GTPU, NPB.REQ_GTPC, NPB.REQ_GTPC0)
DELETE_KEY_STATE = NPB.SLOT_SPARE
BEARER_BITS = 4
TIMEOUT_MAX = register_limit("PENDING_TIMEOUT")
WRITE_MASKS = {name: (1 << register_field(register, meaning)) - 1 for name, register, meaning in (
    ("timeout", "PENDING_TIMEOUT", "timeout"), ("age_limit", "AGE_LIMIT", "sweeps"),
    ("hold", "HOLD_TIME", "recovery hold time"), ("age_period", "AGE_PERIOD", "seconds"),
    ("weight", "CONFIG", "weight"))}
CONNECTION_BASE = NPB.CONNECTION_BASE
DELETE_FLAG = NPB.DELETE_FLAG
COUNTER_MASK = 0xFFFFFFFF
STATUS_COUNTERS = {"fcs": "RX_FCS_ERRORS", "length": "RX_LENGTH", "overrun": "RX_OVERRUNS"}


class ModelError(Exception):
    pass


def node_tag(address):
    return (address & 0xFFF) ^ (address >> 12 & 0xFFF) ^ (address >> 24 & 0xFF)


# node tag and EBI of one PDN connection, as the connection key's TEID and the delete key's handle field
def connection_held(address, bearer):
    node = 0 if address is None else node_tag(address)
    return node << BEARER_BITS | bearer & ((1 << BEARER_BITS) - 1)


def connection_key(handle, held):
    return CONNECTION_BASE | handle, held


def delete_key(handle, sequence):
    return CONNECTION_BASE | handle, DELETE_FLAG | sequence


def special_key(key):
    return key[0] >> 28 == CONNECTION_BASE >> 28


def fragment_index(identifier):
    source, destination, identification = identifier
    value = source << 48 | destination << 16 | identification
    index = 0
    while value:
        index ^= value & (NPB.FRAGMENT_ENTRIES - 1)
        value >>= NPB.FRAGMENT_ENTRIES.bit_length() - 1
    return index


class Model:
    def __init__(self, variant="4x4", links=None, control_rate=False, origin=0, flush=False, table_options=None,
                 table_flush_time=FLUSH_TIME, drain_traced=False):
        if variant not in VARIANTS:
            raise ModelError(f"unknown variant {variant}")
        self.variant = variant
        self.tap_ports = VARIANTS[variant]["tap_ports"]
        self.analyzer_ports = VARIANTS[variant]["analyzer_ports"]
        count = len(self.analyzer_ports)
        links = [True] * count if links is None else list(links)
        if len(links) != count:
            raise ModelError(f"links needs {count} entries")

        self.origin = origin
        self.now = origin
        self.sram = Sram()
        self.table_options = dict(table_options or {})
        self.table = Table(self.sram, self.session_live, **self.table_options)
        self.analyzers = [Analyzer(number, link=up, live_link=up) for number, up in enumerate(links)]
        self.sessions = SessionMap(self.analyzers)
        self.egress = [Egress(number) for number in range(count)]
        self.log = Log(self.sram)

        self.queues = {}
        self.next_queue = 0
        self.queue_serial = 0
        self.pending_order = deque()
        self.waiting = []
        self.active = {}
        self.copy_free = 0

        self.timeout_us = register_reset("PENDING_TIMEOUT")
        self.age_limit = register_reset("AGE_LIMIT")
        self.age_period = register_reset("AGE_PERIOD")
        self.next_age_sweep = origin + SECOND
        self.hold_us = register_reset("HOLD_TIME")
        self.scrubber = True
        self.control_rate = control_rate
        self.tokens = NPB.CONTROL_TOKEN_DEPTH
        self.token_ticks = 0
        self.link_change = [None] * count
        self.pass_remaining = 0
        self.pass_position = 0
        self.pass_next = 0
        self.scrub_bucket_visits = 0
        self.fragments = [None] * NPB.FRAGMENT_ENTRIES
        self.flush_end = origin + RESET_FLUSH_TIME if flush else origin
        self.table_flush_time = table_flush_time
        self.drain_traced = drain_traced
        self.flush_draining = False

        self.counters = {}
        self.output = []
        self.tx_index = [0] * count
        self.discards = 0

    # counters
    def count(self, group, name, index=0, amount=1):
        address = register_address(group, name, index)
        self.counters[address] = (self.counters.get(address, 0) + amount) & COUNTER_MASK

    def emit(self, record):
        self.output.append(record)

    # table liveness
    def session_live(self, handle, generation):
        return bool(self.sessions.valid[handle]) and self.sessions.generation[handle] == generation

    def slot_live(self, key, slot):
        if slot["state"] == NPB.SLOT_PENDING:
            queue = self.queues.get(slot["handle"])
            return queue is not None and queue.key == tuple(key)
        if slot["state"] == NPB.SLOT_EMPTY:
            return False
        handle = key[0] & (SESSIONS - 1) if special_key(key) else slot["handle"]
        if handle < NPB.RESERVED_SESSIONS:
            return True
        return self.session_live(handle, slot["generation"])

    def find(self, key):
        alternate = self.table.alternate_reads
        found, probe = self.table.lookup(key, self.slot_live)
        self.count("table", "LOOKUPS")
        if self.table.alternate_reads != alternate:
            self.count("table", "ALTERNATE_READS")
        if found is not None:
            self.count("table", "HITS")
        return found, probe

    def live(self, found):
        return found is not None

    def store(self, found, probe, **fields):
        if found is not None:
            self.table.update(found, **fields)
            return found
        placed = self.table.insert(probe, fields.get("handle", 0), fields.get("generation", 0), fields["state"])
        if placed is None:
            self.count("table", "INSERT_FAILS")
            return None
        self.count("table", "INSERTS")
        return placed

    # time
    def advance(self, until):
        while True:
            events = []
            for number, changed in enumerate(self.link_change):
                if changed is not None:
                    events.append((changed + LINK_FILTER, 0, "link", number))
            for analyzer in self.analyzers:
                if analyzer.hold_until is not None:
                    events.append((analyzer.hold_until, 1, "hold", analyzer.number))
            if self.pass_remaining:
                events.append((self.pass_next, 2, "pass", None))
            events.append((self.scrub_time(), 3, "scrub", None))
            events.append((self.next_age_sweep, 3, "age", None))
            deadline = self.timeout_deadline()
            if deadline is not None:
                events.append((deadline, 4, "timeout", None))
            for egress in self.egress:
                end = egress.next_end()
                if end is not None:
                    events.append((end, 5, "sent", egress.number))
            if self.copy_wait():
                events.append((self.copy_free, 6, "copy", None))
            events.sort()
            time, _, kind, number = events[0]
            if time > until:
                break
            self.now = max(self.now, time)
            horizon = min(until, events[1][0]) if len(events) > 1 else until
            if kind == "link":
                self.link_settled(number)
            elif kind == "hold":
                self.analyzers[number].hold_until = None
            elif kind == "pass":
                self.pass_run(horizon)
            elif kind == "scrub":
                self.scrub_step()
                continue
            elif kind == "age":
                self.age_sweep()
            elif kind == "timeout":
                while self.timeout_deadline() is not None and self.timeout_deadline() <= self.now:
                    self.time_out(self.pending_order[0], early=False)
            elif kind == "copy":
                pass
            else:
                self.transmitted(number)
            self.release()
        self.now = max(self.now, until)

    def idle(self):
        return not self.queues and all(not egress.frames for egress in self.egress)

    def run_out(self):
        while not self.idle():
            times = [end for end in (egress.next_end() for egress in self.egress) if end is not None]
            deadline = self.timeout_deadline()
            if deadline is not None:
                times.append(deadline)
            if self.copy_wait():
                times.append(self.copy_free)
            if not times:
                break
            self.advance(min(times))

    def tick(self):
        return (self.now - self.origin) // MICROSECOND

    # stimulus
    def frame(self, time, tap, data, ident=None, status="good", drop=None):
        self.advance(time * CYCLE)
        if not 0 <= tap < len(self.tap_ports):
            raise ModelError(f"no tap {tap} in variant {self.variant}")
        if drop not in (None, "full", "control"):
            raise ModelError(f"unknown drop reason {drop}")
        port = self.tap_ports[tap]
        if status != "good":
            if status not in STATUS_COUNTERS:
                raise ModelError(f"unknown frame status {status}")
            self.count("port", STATUS_COUNTERS[status], port)
            self.count("lane", "BAD", tap)
            return
        self.count("port", "RX_FRAMES", port)
        self.count("port", "RX_BYTES", port, len(data))
        if drop == "full":
            self.count("lane", "FULL", tap)
            return
        if drop == "control":
            # an older trace's drop at the lane, before the engine
            self.count("table", "CONTROL_DROPS")
            self.emit({"type": "lane_drop", "id": ident, "tap": tap, "time": time, "reason": "control"})
            return
        frame = {"id": ident, "tap": tap, "data": bytes(data), "time": time}
        request = parse_frame(data)
        self.count("lane", "FRAMES", tap)
        frame["key"] = list(request.key) if request.kind in (NPB.REQ_GTPU, NPB.REQ_GTPC) else None

        if request.lane_class == "gtpu":
            self.count("lane", "GTPU", tap)
        elif request.lane_class == "gtpc":
            self.count("lane", "GTPC", tap)
        if request.fragment == NPB.FRAG_LATER:
            self.count("lane", "FRAGMENTS", tap)
        elif request.kind == NPB.REQ_HASH:
            self.count("lane", "OTHER", tap)
        if request.fteid_overflow:
            self.count("lane", "FTEID_OVERFLOW", tap)

        if self.control_rate and request.kind in (NPB.REQ_GTPC, NPB.REQ_GTPC0) and not self.take_token(time):
            self.count("table", "CONTROL_DROPS")
            self.decide(frame, "discard", None)
            self.emit({"type": "lane_drop", "id": ident, "tap": tap, "time": time, "reason": "control"})
            self.release()
            return
        if self.flushing():
            self.flush_steer(frame, request)
            self.release()
            return

        if request.fragment == NPB.FRAG_LATER:
            self.later_fragment(frame, request)
        elif request.kind == NPB.REQ_GTPU:
            self.user_frame(frame, request.key, request.flow_hash)
        elif request.kind in (NPB.REQ_GTPC, NPB.REQ_GTPC0):
            self.control(frame, request)
        else:
            self.send(frame, choose_live(request.flow_hash, self.sessions.live_analyzers()), "direct")

        if request.fragment == NPB.FRAG_FIRST:
            if request.kind == NPB.REQ_GTPU:
                decision = ("key", request.key, request.flow_hash)
            else:
                decision = ("analyzer", frame.get("analyzer"), None)
            self.fragments[fragment_index(request.fragment_id)] = (request.fragment_id, decision)
        self.release()

    def flushing(self):
        return self.now < self.flush_end

    # while the table is cleared nothing is looked up or bound
    def flush_steer(self, frame, request):
        analyzer = choose_live(request.flow_hash, self.sessions.live_analyzers())
        if request.kind in GTP_KINDS and request.fragment != NPB.FRAG_LATER:
            self.send(frame, analyzer, "fallback")
        else:
            self.send(frame, analyzer, "direct")

    def take_token(self, time):
        ticks = (time - self.origin // CYCLE) // NPB.CONTROL_TOKEN_CLOCKS
        self.tokens = min(NPB.CONTROL_TOKEN_DEPTH, self.tokens + ticks - self.token_ticks)
        self.token_ticks = ticks
        if not self.tokens:
            return False
        self.tokens -= 1
        return True

    def link(self, time, number, up):
        self.advance(time * CYCLE)
        analyzer = self.analyzers[number]
        analyzer.link = bool(up)
        self.link_change[number] = self.now if analyzer.link != analyzer.live_link else None

    def write(self, time, address, data):
        self.advance(time * CYCLE)
        data &= 0xFFFFFFFF
        analyzers = REGISTERS["analyzer"]
        if address == register_address("global", "PENDING_TIMEOUT"):
            self.timeout_us = min(max(data, 1), TIMEOUT_MAX)
        elif address == register_address("global", "AGE_LIMIT"):
            self.age_limit = data & WRITE_MASKS["age_limit"]
        elif address == register_address("global", "HOLD_TIME"):
            self.hold_us = max(data & WRITE_MASKS["hold"], NPB.HOLD_TIME_MIN)
        elif address == register_address("global", "AGE_PERIOD"):
            self.age_period = data & WRITE_MASKS["age_period"]
        elif address == register_address("global", "RESET") and data & 1:
            self.core_reset()
        elif address == register_address("global", "CONTROL"):
            self.scrubber = bool(data & 2)
            if data & 1 and not self.flushing() and not self.flush_draining:
                self.flush()
        elif analyzers["base"] <= address < analyzers["base"] + analyzers["stride"] * len(self.analyzers):
            number, offset = divmod(address - analyzers["base"], analyzers["stride"])
            if offset == analyzers["fields"]["CONFIG"][0]:
                analyzer = self.analyzers[number]
                analyzer.enabled = bool(data & 1)
                self.sessions.set_weight(analyzer, data >> 4 & WRITE_MASKS["weight"])
        self.release()

    # steering
    def send(self, frame, analyzer, path, disposition=None):
        disposition = disposition or ("fallback" if path == "fallback" else "direct")
        if analyzer is None:
            self.discards += 1
            self.count("table", "NO_ANALYZER")
            self.decide(frame, "discard", None)
            return
        frame["analyzer"] = analyzer
        self.decide(frame, disposition, analyzer)
        if path == "fallback":
            self.count("analyzer", "FALLBACK", analyzer)
        self.enqueue(frame, analyzer, path, frame["data"])

    def decide(self, frame, disposition, analyzer, queue=None):
        self.emit({"type": "decision", "id": frame["id"], "tap": frame["tap"], "time": frame["time"],
                   "disposition": disposition, "analyzer": analyzer, "queue": queue})

    def enqueue(self, frame, analyzer, path, data):
        egress = self.egress[analyzer]
        entry = {"frame": frame, "path": path, "data": data, "time": self.now // CYCLE}
        if path in ("release", "timeout") or egress.fits(len(data)):
            egress.push(entry, len(data), self.now)
            return
        self.count("analyzer", "DROPS", analyzer)
        self.emit({"type": "egress_drop", "analyzer": analyzer, "id": frame["id"], "tap": frame["tap"],
                   "time": self.now // CYCLE, "reason": "full"})

    def transmitted(self, number):
        _, entry = self.egress[number].pop()
        frame = entry["frame"]
        port = self.analyzer_ports[number]
        length = len(entry["data"])
        self.count("analyzer", "TX_FRAMES", number)
        self.count("analyzer", "TX_BYTES", number, length)
        self.count("port", "TX_FRAMES", port)
        self.count("port", "TX_BYTES", port, length)
        self.emit({"type": "tx", "analyzer": number, "port": port, "index": self.tx_index[number],
                   "id": frame["id"], "tap": frame["tap"], "path": entry["path"], "key": frame["key"],
                   "time": entry["time"], "data": entry["data"].hex()})
        self.tx_index[number] += 1

    def session_analyzer(self, handle):
        return self.sessions.resolve(handle)

    def hit(self, found):
        handle = found.slot["handle"]
        if handle < NPB.RESERVED_SESSIONS:
            if found.slot["generation"]:
                self.table.update(found, generation=0)
            self.sessions.reserved_session(handle)
        else:
            self.sessions.idle[handle] = 0
        return handle

    # user plane
    def user_frame(self, frame, key, flow_hash):
        frame["key"] = list(key)
        found, probe = self.find(key)
        if self.live(found) and found.slot["state"] == NPB.SLOT_BOUND:
            handle = self.hit(found)
            analyzer = self.session_analyzer(handle)
            reserved = handle < NPB.RESERVED_SESSIONS
            self.send(frame, analyzer, "fallback" if reserved else "direct")
            return
        if self.live(found) and found.slot["state"] == NPB.SLOT_PENDING:
            if not self.append(self.queues[found.slot["handle"]], frame):
                self.user_frame(frame, key, flow_hash)
            return

        queue = None if self.flush_draining else self.new_queue(key, flow_hash)
        if queue is None:
            self.send(frame, choose_live(flow_hash, self.sessions.live_analyzers()), "fallback")
            return
        placed = self.store(found, probe, handle=queue.number, generation=0, state=NPB.SLOT_PENDING)
        if placed is None:
            self.drop_queue(queue)
            self.send(frame, choose_live(flow_hash, self.sessions.live_analyzers()), "fallback")
            return
        queue.bucket = placed.place[1] if placed.place[0] == "bucket" else probe.bucket
        if not self.append(queue, frame):
            self.user_frame(frame, key, flow_hash)

    def later_fragment(self, frame, request):
        entry = self.fragments[fragment_index(request.fragment_id)]
        match = entry[1] if entry is not None and entry[0] == request.fragment_id else None
        if match is None:
            self.count("table", "FRAGMENT_MISSES")
            self.send(frame, choose_live(request.flow_hash, self.sessions.live_analyzers()), "direct")
        elif match[0] == "key":
            self.user_frame(frame, match[1], match[2])
        else:
            self.send(frame, match[1], "direct")

    # control plane
    def bound_session(self, key):
        found, probe = self.find(key)
        if self.live(found) and found.slot["state"] == NPB.SLOT_BOUND:
            handle = found.slot["handle"]
            if handle >= NPB.RESERVED_SESSIONS:
                self.sessions.idle[handle] = 0
                self.sessions.resolve(handle)
                return handle
        return None

    def open_session(self, request):
        create = request.message == GTP.GTPC_CREATE_SESSION_REQUEST
        if create and request.has_imsi:
            handle = self.bound_session(imsi_key(request.imsi))
            if handle is not None:
                return handle
        if request.has_sender:
            handle = self.bound_session(request.fteids[0])
            if handle is not None:
                return handle
        handle = self.sessions.allocate()
        if handle is None:
            if self.sessions.least_loaded() is not None:
                self.count("table", "SESSION_MAP_FULL")
            return None
        self.count("table", "SESSIONS_ALLOCATED")
        return handle

    def control(self, frame, request):
        handle = None
        if request.kind == NPB.REQ_GTPC:
            handle = self.bound_session(request.key)
        if handle is None:
            handle = self.open_session(request)
            if handle is None:
                self.send(frame, choose_live(request.flow_hash, self.sessions.live_analyzers()), "fallback")
                return
            if request.kind == NPB.REQ_GTPC:
                self.bind(request.key, handle)

        message = request.message
        if message in BINDING_MESSAGES:
            if message == GTP.GTPC_CREATE_SESSION_REQUEST and request.has_imsi:
                self.bind(imsi_key(request.imsi), handle)
            for key in request.fteids:
                self.bind(key, handle)
        if message == GTP.GTPC_CREATE_SESSION_RESPONSE and request.accepted:
            sender = request.fteids[0][0] if request.has_sender else None
            self.add_connection(handle, connection_held(sender, request.bearer))
        elif message == GTP.GTPC_DELETE_SESSION_REQUEST:
            self.bind(delete_key(handle, request.sequence_number), handle,
                      stored=connection_held(request.key[0], request.bearer), state=DELETE_KEY_STATE)
        elif message == GTP.GTPC_DELETE_SESSION_RESPONSE and request.accepted:
            analyzer = self.session_analyzer(handle)
            self.remove_connection(handle, request.sequence_number)
            self.send(frame, analyzer, "direct")
            return
        self.send(frame, self.session_analyzer(handle), "direct")

    def bind(self, key, handle, stored=None, state=NPB.SLOT_BOUND):
        generation = self.sessions.generation[handle]
        value = handle if stored is None else stored
        found, probe = self.find(key)
        if self.live(found):
            slot = found.slot
            if slot["state"] == NPB.SLOT_PENDING:
                queue = self.queues[slot["handle"]]
                queue.timed_out = False
                self.start_drain(queue, handle)
                return True
            if slot["handle"] == value and slot["generation"] == generation and slot["state"] == state:
                return True
            if not special_key(key):
                self.count("table", "KEYS_MOVED")
        placed = self.store(found, probe, handle=value, generation=generation, state=state)
        return placed is not None

    def add_connection(self, handle, held):
        key = connection_key(handle, held)
        found, probe = self.find(key)
        if self.live(found):
            return
        if self.store(found, probe, handle=handle, generation=self.sessions.generation[handle],
                      state=NPB.SLOT_BOUND) is None:
            return
        if self.sessions.connections[handle] < CONNECTIONS_MAX:
            self.sessions.connections[handle] += 1

    def remove_connection(self, handle, sequence):
        found, _ = self.find(delete_key(handle, sequence))
        if not self.live(found):
            return
        held = found.slot["handle"]
        self.table.remove(found)
        found, _ = self.find(connection_key(handle, held))
        if not self.live(found):
            return
        self.table.remove(found)
        connections = self.sessions.connections[handle]
        if connections == CONNECTIONS_MAX or connections == 0:
            return
        self.sessions.connections[handle] = connections - 1
        if connections == 1:
            self.sessions.free(handle)
            self.count("table", "SESSIONS_FREED")

    # pending queues
    def new_queue(self, key, flow_hash):
        number = self.next_queue
        if number in self.queues:
            oldest = self.queues[number]
            if oldest.state == "pending":
                self.time_out(oldest, early=True)
            return None
        self.next_queue = (number + 1) % NPB.PENDING_QUEUES
        queue = Queue(number, tuple(key), flow_hash, self.tick(), self.queue_serial)
        self.queue_serial += 1
        self.queues[number] = queue
        self.pending_order.append(queue)
        self.note(queue, "open")
        return queue

    def note(self, queue, event):
        self.emit({"type": "queue", "event": event, "queue": queue.number,
                   "key": list(queue.key) if queue.key else None, "time": self.now // CYCLE})

    def drop_queue(self, queue):
        self.note(queue, "dropped")
        queue.state = "dropped"
        del self.queues[queue.number]
        self.next_queue = queue.number

    def write_descriptor(self, queue):
        reserved = queue.flow_hash & (NPB.RESERVED_SESSIONS - 1)
        head = queue.records[0].offset if queue.records else 0
        tail = queue.records[-1].offset if queue.records else 0
        self.sram.write_pair(DESCRIPTOR_PAIR_BASE + queue.number, NPB.pack(
            "queue_descriptor_t", head=head // UNIT_PAIRS, tail=tail // UNIT_PAIRS,
            session=reserved if queue.session is None else queue.session, bucket=queue.bucket))

    def append(self, queue, frame):
        data = frame["data"]
        if not self.log.fits(len(data)):
            # making room can time out or empty this very queue
            self.log_full(len(data))
            if self.queues.get(queue.number) is not queue:
                return False
        previous = queue.records[-1] if queue.records else None
        record = self.log.write(queue, frame, data, self.tick(), previous)
        queue.records.append(record)
        self.write_descriptor(queue)
        self.count("pending", "ENQUEUED")
        self.decide(frame, "pending", None, queue.number)
        self.release()
        return True

    def log_full(self, length):
        for queue in self.pending_order:
            if queue.state == "pending":
                self.time_out(queue, early=True)
                break
        while not self.log.fits(length) and self.log.records:
            record = self.log.records[0]
            queue = self.queues[record.queue]
            queue.records.remove(record)
            self.log.retire(record)
            self.count("pending", "RECORD_DROPS")
            analyzer = self.queue_analyzer(queue)
            frame = record.frame
            if analyzer is not None:
                self.count("analyzer", "DROPS", analyzer)
            self.emit({"type": "egress_drop", "analyzer": analyzer, "id": frame["id"], "tap": frame["tap"],
                       "time": self.now // CYCLE, "reason": "log"})
        self.release()

    def timeout_deadline(self):
        while self.pending_order and self.pending_order[0].state != "pending":
            self.pending_order.popleft()
        if not self.pending_order:
            return None
        # the manager checks for timeouts on a coarse tick
        due = (self.pending_order[0].created + self.timeout_us) * MICROSECOND
        return self.origin + -(-due // TIMEOUT_TICK) * TIMEOUT_TICK

    def time_out(self, queue, early):
        reserved = queue.flow_hash & (NPB.RESERVED_SESSIONS - 1)
        self.count("pending", "EARLY_TIMEOUTS" if early else "TIMEOUTS")
        self.note(queue, "early_timeout" if early else "timeout")
        queue.timed_out = True
        self.start_drain(queue, reserved)

    def start_drain(self, queue, handle):
        queue.session = handle
        if queue.state == "pending":
            if not queue.timed_out:
                self.note(queue, "bind")
            queue.state = "waiting"
            heapq.heappush(self.waiting, (queue.serial, queue.number))
        self.write_descriptor(queue)

    def queue_analyzer(self, queue):
        handle = queue.session
        if handle is None:
            return self.sessions.reserved_analyzer(queue.flow_hash & (NPB.RESERVED_SESSIONS - 1))
        if handle < NPB.RESERVED_SESSIONS:
            if self.sessions.reserved_session(handle) is None:
                return None
        elif not self.sessions.valid[handle]:
            queue.session = handle = queue.flow_hash & (NPB.RESERVED_SESSIONS - 1)
            queue.timed_out = True
            if self.sessions.reserved_session(handle) is None:
                return None
        return self.session_analyzer(handle)

    def release(self):
        while True:
            while len(self.active) < NPB.ACTIVE_QUEUES and self.waiting:
                serial, number = heapq.heappop(self.waiting)
                queue = self.queues[number]
                queue.state = "active"
                self.active[serial] = queue
            empty = [queue for queue in self.active.values() if not queue.records]
            for queue in empty:
                self.finish_queue(queue)
            if empty:
                continue

            # one record at a time through the copy, which writes a word a clock
            if self.now < self.copy_free:
                return
            # the oldest head record with room in its analyzer's egress queue goes first
            chosen = None
            for queue in sorted(self.active.values(), key=lambda q: q.records[0].serial):
                analyzer = self.queue_analyzer(queue)
                if analyzer is not None and self.egress[analyzer].release_fits(queue.records[0].length):
                    chosen = queue, analyzer
                    break
            if chosen is None:
                return
            queue, analyzer = chosen
            record = queue.records.popleft()
            _, data = self.log.read(record)
            self.log.retire(record)
            self.write_descriptor(queue)
            self.count("analyzer", "RELEASED", analyzer)
            if queue.timed_out:
                self.count("pending", "TIMEOUT_FRAMES")
                self.count("analyzer", "FALLBACK", analyzer)
            else:
                self.count("pending", "RELEASED")
            self.enqueue(record.frame, analyzer, "timeout" if queue.timed_out else "release", data)
            self.copy_free = self.now + words(len(data)) * CYCLE

    def copy_wait(self):
        return self.copy_free > self.now and any(queue.records for queue in self.active.values())

    def finish_queue(self, queue):
        self.active.pop(queue.serial, None)
        self.note(queue, "done")
        if queue.key is not None:
            found, _ = self.table.lookup(queue.key, self.slot_live)
            if found is None or found.slot["state"] != NPB.SLOT_PENDING or found.slot["handle"] != queue.number:
                raise ModelError(f"pending slot of queue {queue.number} lost")
            handle = queue.session
            generation = 0 if handle < NPB.RESERVED_SESSIONS else self.sessions.generation[handle]
            self.table.update(found, handle=handle, generation=generation, state=NPB.SLOT_BOUND)
        queue.state = "done"
        del self.queues[queue.number]
        if self.flush_draining and not self.queues and not self.drain_traced:
            self.clear_table()

    # analyzer health
    def link_settled(self, number):
        analyzer = self.analyzers[number]
        self.link_change[number] = None
        if analyzer.link:
            analyzer.live_link = True
            analyzer.hold_until = self.now + self.hold_us * MICROSECOND if self.hold_us else None
            return
        was_live = analyzer.live_link and analyzer.hold_until is None
        analyzer.live_link = False
        analyzer.hold_until = None
        if was_live:
            analyzer.epoch = (analyzer.epoch + 1) % EPOCH_COUNTER
            if not self.pass_remaining:
                self.pass_next = self.now
            self.pass_remaining = SESSIONS

    def pass_run(self, horizon):
        sessions = self.sessions
        while self.pass_remaining and self.pass_next <= horizon:
            for _ in range(2):
                handle = self.pass_position
                self.pass_position = (handle + 1) % SESSIONS
                self.pass_remaining -= 1
                if sessions.valid[handle] and sessions.stale(handle):
                    sessions.rebind(handle)
                if not self.pass_remaining:
                    return
            self.pass_next += CYCLE
        self.now = max(self.now, min(self.pass_next - CYCLE, horizon))

    # scrubber
    def scrub_time(self):
        return self.origin + self.scrub_bucket_visits * SECOND // BUCKETS

    def scrub_step(self):
        bucket = self.scrub_bucket_visits % BUCKETS
        self.scrub_bucket_visits += 1
        if not self.scrubber or self.flushing():
            return
        self.scrub_bucket(bucket)
        if bucket == BUCKETS - 1:
            self.scrub_stash()
            self.sessions.laps = 0
        elif self.table.stash_reinsert and (bucket + 1) % (BUCKETS // self.table.stash_checks) == 0:
            for index, entry in enumerate(self.table.stash):
                if entry is not None and self.slot_live(key_unmix(entry[0]), entry[1]):
                    self.table.reinsert_stash(index)

    def age_sweep(self):
        seconds = (self.next_age_sweep - self.origin) // SECOND
        self.next_age_sweep += SECOND
        if not self.age_period or seconds % self.age_period:
            return
        sessions = self.sessions
        for handle in range(NPB.RESERVED_SESSIONS, SESSIONS):
            if not sessions.valid[handle]:
                continue
            sessions.idle[handle] = min(sessions.idle[handle] + 1, IDLE_MAX)
            if self.age_limit and sessions.idle[handle] >= self.age_limit:
                sessions.free(handle, aged=True)
                self.count("table", "SESSIONS_AGED")

    def scrub_bucket(self, bucket):
        pair = 2 * bucket
        words = self.sram.words
        if 2 * pair not in words and 2 * pair + 2 not in words:
            return
        table = self.table
        for index in (0, 1):
            slot = table.peek(bucket)[index]
            if not movable(slot):
                continue
            changed = self.scrub_slot(table.slot_key(bucket, slot), slot)
            if changed == "clear":
                table.clear(bucket, index, scrubber=True)
                continue
            if changed is not None:
                table.write_slot(bucket, index, changed)
            if slot["alternate"]:
                table.return_home(bucket, index)

    def scrub_slot(self, key, slot):
        if not self.slot_live(key, slot):
            return "clear"
        if special_key(key) or slot["handle"] >= NPB.RESERVED_SESSIONS:
            return None
        idle = min(slot["generation"] + 1, GENERATIONS - 1)
        if self.age_limit and idle >= self.age_limit:
            return "clear"
        return dict(slot, generation=idle)

    def scrub_stash(self):
        stash = self.table.stash
        for index, entry in enumerate(stash):
            if entry is None or not movable(entry[1]):
                continue
            changed = self.scrub_slot(key_unmix(entry[0]), entry[1])
            if changed == "clear":
                stash[index] = None
                continue
            if changed is not None:
                entry[1].update(changed)
            if self.table.stash_reinsert:
                self.table.reinsert_stash(index)
            else:
                self.table.return_stash(index)

    # core soft reset
    def core_reset(self):
        for egress in self.egress:
            for _, _, entry in egress.frames:
                frame = entry["frame"]
                self.emit({"type": "egress_drop", "analyzer": egress.number, "id": frame["id"], "tap": frame["tap"],
                           "time": self.now // CYCLE, "reason": "reset"})
        for queue in self.queues.values():
            for record in queue.records:
                self.emit({"type": "egress_drop", "analyzer": None, "id": record.frame["id"],
                           "tap": record.frame["tap"], "time": self.now // CYCLE, "reason": "reset"})
        links = [analyzer.link for analyzer in self.analyzers]
        output, tx_index, now = self.output, self.tx_index, self.now
        self.__init__(self.variant, links, self.control_rate, origin=now + CORE_RESET_CYCLES * CYCLE, flush=True,
                      table_options=self.table_options, table_flush_time=self.table_flush_time,
                      drain_traced=self.drain_traced)
        self.output, self.tx_index = output, tx_index

    # flush
    # every queue drains first, and the table is cleared once the last one is
    # freed. The design frees its last queue later than the model, so a trace
    # of a run gives that moment (drained) and the model waits for it.
    def flush(self):
        self.flush_draining = True
        for queue in list(self.queues.values()):
            if queue.state == "pending":
                self.time_out(queue, early=False)
        if not self.queues and not self.drain_traced:
            self.clear_table()

    def drained(self, time):
        self.advance(time * CYCLE)
        if self.flush_draining:
            self.clear_table()
        self.release()

    def clear_table(self):
        self.flush_draining = False
        for queue in self.queues.values():
            queue.key = None
        self.table.flush()
        self.sessions.flush()
        self.fragments = [None] * NPB.FRAGMENT_ENTRIES
        self.flush_end = self.now + self.table_flush_time

    # registers
    def registers(self):
        values = dict(self.counters)
        for number, analyzer in enumerate(self.analyzers):
            in_service = analyzer.live_link and analyzer.hold_until is None
            values[register_address("analyzer", "STATE", number)] = (
                int(analyzer.link) | int(analyzer.usable) << 1 | int(analyzer.hold_until is not None) << 2
                | int(in_service) << 3 | analyzer.epoch << 4)
            values[register_address("analyzer", "SESSIONS", number)] = analyzer.sessions
            values[register_address("analyzer", "VIRTUAL_LOAD", number)] = analyzer.load
        table = {"RELOCATIONS": self.table.relocations, "STASH": self.table.stash_used(),
                 "REBIND_MOVES": self.sessions.moves}
        for name, value in table.items():
            values[register_address("table", name)] = value & COUNTER_MASK
        values[register_address("pending", "QUEUES")] = len(self.queues)
        values[register_address("pending", "LOG_USED")] = self.log.used
        for group in ("analyzer", "port", "lane", "table", "pending"):
            block = REGISTERS[group]
            count = {"analyzer": len(self.analyzers), "port": 8, "lane": len(self.tap_ports)}.get(group, 1)
            for index in range(count):
                for name, (offset, kind) in block["fields"].items():
                    if kind == "RO":
                        values.setdefault(block["base"] + block["stride"] * index + offset, 0)
        return {f"0x{address:04X}": value for address, value in sorted(values.items())}

    def state(self):
        return {
            "sessions": sum(self.sessions.valid[NPB.RESERVED_SESSIONS:]),
            "queues": len(self.queues), "draining": len(self.waiting) + len(self.active),
            "log_used": self.log.used, "log_peak": self.log.peak, "log_pairs": LOG_PAIRS,
            "discards": self.discards,
            "analyzers": [{"number": a.number, "link": a.link, "live": a.live_link and a.hold_until is None,
                           "enabled": a.enabled, "weight": a.weight, "sessions": a.sessions, "load": a.load,
                           "epoch": a.epoch, "egress_peak_words": self.egress[a.number].peak}
                          for a in self.analyzers],
        }
