from collections import Counter

import builders as b
import messages as m
import reference as ref
from test_table import BUCKET, C, STEP_C, STEP_Y

ANALYZER_PORTS = ref.VARIANTS["4x4"]["analyzers"]
TAP_PORTS = ref.VARIANTS["4x4"]["taps"]


class Tally:
    def __init__(self, run):
        self.run = run
        self.expected = Counter()

    def add(self, group, name, index=0, amount=1):
        self.expected[(group, name, index)] += amount

    def table(self, lookups=0, hits=0, inserts=0):
        self.add("table", "LOOKUPS", amount=lookups)
        self.add("table", "HITS", amount=hits)
        self.add("table", "INSERTS", amount=inserts)

    def sent(self, analyzer, length):
        for group, index in (("analyzer", analyzer), ("port", ANALYZER_PORTS[analyzer])):
            self.add(group, "TX_FRAMES", index)
            self.add(group, "TX_BYTES", index, length)

    def frame(self, us, tap, data, lane=None, to=None, **options):
        """A good frame; ``lane`` names its lane counters, ``to`` the analyzer it is sent to."""
        self.run.frame(us, tap, data, **options)
        self.add("port", "RX_FRAMES", TAP_PORTS[tap])
        self.add("port", "RX_BYTES", TAP_PORTS[tap], len(data))
        for name in lane or ():
            self.add("lane", name, tap)
        if to is not None:
            self.sent(to, len(data))

    def check(self):
        wrong = []
        for group, (_, _, names) in ref.BLOCKS.items():
            count = {"analyzer": 4, "port": 8, "lane": 4}.get(group, 1)
            for index in range(count):
                for name in names:
                    if name in ("CONFIG", "STATE"):
                        continue
                    observed = self.run.counter(group, name, index)
                    if observed != self.expected[(group, name, index)]:
                        wrong.append(f"{group}[{index}].{name} = {observed}, "
                                     f"expected {self.expected[(group, name, index)]}")
        return wrong


def mixed_scenario(harness):
    run = harness("4x4")
    t = Tally(run)
    run.write(1, "PENDING_TIMEOUT", 100)
    gtpc, gtpu = ("FRAMES", "GTPC"), ("FRAMES", "GTPU")

    # subscriber S on analyzer 0
    s = m.Subscriber(1)
    t.frame(10, 0, s.create(), gtpc, to=0)
    t.table(lookups=5, inserts=3)
    t.add("table", "SESSIONS_ALLOCATED")
    t.frame(20, 1, s.created(), gtpc, to=0)
    t.table(lookups=4, hits=2, inserts=2)
    t.frame(30, 2, s.uplink(), gtpu, to=0)
    t.table(lookups=1, hits=1)

    # pending key released by a modify bearer request
    waiting = (m.ENB, 0x4444)
    for us in (40, 50):
        t.frame(us, 3, m.user(waiting, 1000), gtpu)
        t.add("pending", "ENQUEUED")
    t.table(lookups=2, hits=1, inserts=1)
    modify = m.message(b.MODIFY_BEARER_REQUEST, 3, s.sgw_control[1], m.SGW, m.MME, [m.bearer(5, waiting)])
    t.frame(60, 0, modify, gtpc, to=0)
    t.table(lookups=2, hits=2)
    t.sent(0, 996)
    t.sent(0, 996)
    t.add("pending", "RELEASED", amount=2)
    t.add("analyzer", "RELEASED", 0, 2)
    t.frame(100, 1, m.user(waiting, 1000), gtpu, to=0)
    t.table(lookups=1, hits=1)

    # hashed frames
    plain = b.plain_frame("10.77.0.1", "10.77.0.2", b.UDP, 1234, 80)
    t.frame(110, 2, plain, ("FRAMES", "OTHER"),
            to=ref.hash_steer(ref.five_tuple_hash(b.ip4("10.77.0.1"), b.ip4("10.77.0.2"), b.UDP, 1234, 80),
                              range(4)))
    arp = b.ethernet(0x0806, bytes(28))
    t.frame(120, 3, arp, ("FRAMES", "OTHER"), to=ref.hash_steer(ref.mac_pair_hash(b.ROUTER, b.STATION, 0x0806),
                                                                 range(4)))

    # bad and dropped frames
    for us, tap, status, name in ((130, 0, "fcs", "RX_FCS_ERRORS"), (131, 1, "length", "RX_LENGTH"),
                                  (132, 2, "overrun", "RX_OVERRUNS")):
        run.frame(us, tap, plain, status=status)
        t.add("port", name, TAP_PORTS[tap])
        t.add("lane", "BAD", tap)
    t.frame(140, 3, plain, ("FULL",), drop="full")
    t.frame(150, 0, m.Subscriber(99).create(), drop="control")
    t.add("table", "CONTROL_DROPS")

    # five F-TEIDs in one message
    keys = [(b.ip4(f"10.66.0.{n}"), 0x6600 + n) for n in range(5)]
    crowded = m.message(b.MODIFY_BEARER_REQUEST, 4, s.sgw_control[1], m.SGW, m.MME, [m.fteid(k) for k in keys])
    t.frame(160, 1, crowded, gtpc + ("FTEID_OVERFLOW",), to=0)
    t.table(lookups=5, hits=1, inserts=4)

    # fragments
    first, later = b.fragments(m.SGW_USER, s.sgw_user[1], identification=5)
    t.frame(170, 2, first, gtpu, to=0)
    t.frame(171, 2, later, ("FRAMES", "FRAGMENTS"), to=0)
    t.table(lookups=2, hits=2)
    orphan = b.fragments(m.SGW_USER, s.sgw_user[1], identification=6)[1]
    t.frame(172, 3, orphan, ("FRAMES", "FRAGMENTS"),
            to=ref.hash_steer(ref.five_tuple_hash(b.ip4("10.200.0.1"), m.SGW_USER, b.UDP), range(4)))
    t.add("table", "FRAGMENT_MISSES")

    # timeout to a reserved session, then the key is moved to subscriber T
    subscriber_t = m.Subscriber(2)
    late = subscriber_t.sgw_user
    reserved = ref.reserved_analyzer(ref.key_hash(*late) & 63, range(4))
    t.frame(300, 0, m.user(late), gtpu)
    t.table(lookups=1, inserts=1)
    t.add("pending", "ENQUEUED")
    run.advance(450)
    t.add("pending", "TIMEOUTS")
    t.add("pending", "TIMEOUT_FRAMES")
    t.add("analyzer", "RELEASED", reserved)
    t.add("analyzer", "FALLBACK", reserved)
    t.sent(reserved, 60)
    t.frame(500, 1, m.user(late), gtpu, to=reserved)
    t.table(lookups=1, hits=1)
    t.add("analyzer", "FALLBACK", reserved)
    t.frame(600, 0, subscriber_t.create(), gtpc, to=1)
    t.table(lookups=5, hits=1, inserts=2)
    t.add("table", "SESSIONS_ALLOCATED")
    t.add("table", "KEYS_MOVED")
    t.frame(610, 2, m.user(late), gtpu, to=1)
    t.table(lookups=1, hits=1)

    # subscriber S deleted
    t.frame(700, 0, m.delete_request(20, s.sgw_control[1], 5), gtpc, to=0)
    t.table(lookups=2, hits=1, inserts=1)
    t.frame(710, 1, m.delete_response(20, s.mme_control[1]), gtpc, to=0)
    t.table(lookups=3, hits=3)
    t.add("table", "SESSIONS_FREED")

    # one relocation and one alternate read
    serial = 0
    a_keys, serial = ref.keys_in(BUCKET, STEP_Y, 2, serial)
    d_keys, serial = ref.keys_in(C, 0x3C3C, 2, serial)
    new, serial = ref.key_in(BUCKET, STEP_C, serial)
    for number, (key, analyzer) in enumerate(zip(a_keys + d_keys + [new], [0, 2, 3, 0, 1])):
        t.frame(800 + number, 0, m.sender_only(key, 30 + number), gtpc, to=analyzer)
        t.table(lookups=2, inserts=1)
        t.add("table", "SESSIONS_ALLOCATED")
    t.add("table", "RELOCATIONS")
    t.frame(850, 1, m.user(a_keys[0]), gtpu, to=0)
    t.table(lookups=1, hits=1)
    t.add("table", "ALTERNATE_READS")

    # ageing frees T and the five sessions above
    run.write(900, "AGE_PERIOD", 1)
    run.write(901, "AGE_LIMIT", 1)
    run.advance(1_000_100)
    t.add("table", "SESSIONS_AGED", amount=6)

    # a link loss moves U, then no analyzer is live
    t.frame(1_000_200, 0, m.sender_only((m.MME, 0x7777), 40), gtpc, to=0)
    t.table(lookups=2, inserts=1)
    t.add("table", "SESSIONS_ALLOCATED")
    run.link(1_000_300, 0, False)
    run.advance(1_001_000)
    t.add("table", "REBIND_MOVES", amount=1 + (reserved == 0))
    for analyzer in (1, 2, 3):
        run.weight(1_001_010, analyzer, 1, enable=0)
    t.frame(1_001_100, 2, plain, ("FRAMES", "OTHER"))
    t.add("table", "NO_ANALYZER")
    run.finish()

    t.add("analyzer", "SESSIONS", 1)
    t.add("analyzer", "VIRTUAL_LOAD", 1, 12)
    return run, t


def test_counters_on_mixed_scenario(harness):
    """Register map and Specification, Statistics: every modelled counter after a mixed run."""
    run, tally = mixed_scenario(harness)
    assert run.drops() == []
    assert tally.check() == []


def test_counter_check_reports_a_wrong_value(harness):
    """The comparison above names a counter whose expected value is off by one."""
    _, tally = mixed_scenario(harness)
    tally.add("table", "KEYS_MOVED")
    assert tally.check() == ["table[0].KEYS_MOVED = 1, expected 2"]
