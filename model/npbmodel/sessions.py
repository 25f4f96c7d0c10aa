from dataclasses import dataclass

from .hashing import choose_live
from .layout import COSTS, NPB, SESSION_ENTRY, register_field

SESSIONS = 1 << NPB.layout("slot_t")["handle"].width
GENERATIONS = 1 << SESSION_ENTRY["generation"][1]
EPOCH_BITS = SESSION_ENTRY["epoch"][1]
EPOCH_COUNTER = 1 << register_field("STATE", "down-epoch")
CONNECTIONS_MAX = (1 << SESSION_ENTRY["connections"][1]) - 1
IDLE_MAX = (1 << SESSION_ENTRY["idle"][1]) - 1
LOAD_MASK = (1 << register_field("VIRTUAL_LOAD", "virtual load")) - 1
FIRST_HANDLE = NPB.RESERVED_SESSIONS


@dataclass
class Analyzer:
    number: int
    link: bool = True
    live_link: bool = True
    hold_until: int = None
    enabled: bool = True
    weight: int = 1
    sessions: int = 0
    load: int = 0
    epoch: int = 0

    @property
    def cost(self):
        return COSTS[self.weight]

    @property
    def usable(self):
        return self.live_link and self.hold_until is None and self.enabled


class SessionMap:
    def __init__(self, analyzers):
        self.analyzers = analyzers
        self.valid = bytearray(SESSIONS)
        self.analyzer = bytearray(SESSIONS)
        self.epoch = bytearray(SESSIONS)
        self.generation = bytearray(SESSIONS)
        self.connections = bytearray(SESSIONS)
        self.idle = bytearray(SESSIONS)
        self.next_handle = FIRST_HANDLE
        self.laps = 0
        self.allocated = 0
        self.freed = 0
        self.aged = 0
        self.full = 0
        self.moves = 0

    def word(self, handle):
        return sum(getattr(self, name)[handle] << low for name, (low, _) in SESSION_ENTRY.items())

    def live_analyzers(self):
        return [a.number for a in self.analyzers if a.usable]

    def least_loaded(self, exclude=None):
        best = None
        for a in self.analyzers:
            if not a.usable or a.number == exclude:
                continue
            if best is None or a.load < best.load:
                best = a
        return best

    def reserved(self, handle):
        return handle < NPB.RESERVED_SESSIONS

    # binding of one session to one analyzer
    def attach(self, handle, analyzer):
        self.analyzer[handle] = analyzer.number
        self.epoch[handle] = analyzer.epoch % (1 << EPOCH_BITS)
        if not self.reserved(handle):
            analyzer.sessions += 1
            analyzer.load = (analyzer.load + analyzer.cost) & LOAD_MASK

    def detach(self, handle):
        if self.reserved(handle):
            return
        analyzer = self.analyzers[self.analyzer[handle]]
        analyzer.sessions -= 1
        analyzer.load = (analyzer.load - analyzer.cost) & LOAD_MASK

    def allocate(self):
        analyzer = self.least_loaded()
        if analyzer is None:
            return None
        # once the pointer has wrapped seven times since the last scrubber pass ended, nothing is allocated
        if self.laps >= NPB.ALLOCATION_LAPS:
            self.full += 1
            return None
        handle = self.next_handle
        laps = self.laps
        for _ in range(SESSIONS - FIRST_HANDLE):
            if not self.valid[handle]:
                break
            handle += 1
            if handle == SESSIONS:
                handle = FIRST_HANDLE
                laps += 1
        else:
            self.full += 1
            return None
        self.laps = laps
        self.next_handle = handle + 1
        if self.next_handle == SESSIONS:
            self.next_handle = FIRST_HANDLE
            self.laps += 1
        self.valid[handle] = 1
        self.connections[handle] = 0
        self.idle[handle] = 0
        self.attach(handle, analyzer)
        self.allocated += 1
        return handle

    def free(self, handle, aged=False):
        if not self.valid[handle] or self.reserved(handle):
            return
        self.detach(handle)
        self.valid[handle] = 0
        self.generation[handle] = (self.generation[handle] + 1) % GENERATIONS
        if aged:
            self.aged += 1
        else:
            self.freed += 1

    def reserved_analyzer(self, handle):
        return choose_live(handle << 10, self.live_analyzers())

    def reserved_session(self, handle):
        if not self.valid[handle]:
            chosen = self.reserved_analyzer(handle)
            if chosen is None:
                return None
            self.valid[handle] = 1
            self.attach(handle, self.analyzers[chosen])
        return handle

    def stale(self, handle):
        analyzer = self.analyzers[self.analyzer[handle]]
        return self.epoch[handle] != analyzer.epoch % (1 << EPOCH_BITS)

    def resolve(self, handle):
        if self.valid[handle] and self.stale(handle):
            self.rebind(handle)
        if not self.valid[handle] or self.stale(handle):
            return None
        return self.analyzer[handle]

    def rebind(self, handle):
        if self.reserved(handle):
            chosen = self.reserved_analyzer(handle)
            survivor = None if chosen is None else self.analyzers[chosen]
        else:
            survivor = self.least_loaded()
        if survivor is None:
            return False
        self.detach(handle)
        self.attach(handle, survivor)
        self.moves += 1
        return True

    def set_weight(self, analyzer, weight):
        if weight not in COSTS:
            return
        analyzer.weight = weight
        analyzer.load = (analyzer.sessions * analyzer.cost) & LOAD_MASK

    def flush(self):
        for name in ("valid", "analyzer", "epoch", "connections", "idle"):
            setattr(self, name, bytearray(SESSIONS))
        for analyzer in self.analyzers:
            analyzer.sessions = 0
            analyzer.load = 0
        self.next_handle = FIRST_HANDLE
        self.laps = 0
