import ipaddress

from cases import SGW_U, create_request, create_response, subscriber, uplink
from stimulus import BYTE_NS, FCS, PREAMBLE, global_address, register_address
from npbmodel.hashing import choose_live, key_hash
from npbmodel.layout import NPB

US = 1000
TIMEOUT_TICK_US = 8


def uplink_hash(s):
    return key_hash(int(ipaddress.IPv4Address(SGW_U)), s["s1u_teid"])


def reserved_analyzer(flow_hash, analyzers):
    return choose_live((flow_hash & (NPB.RESERVED_SESSIONS - 1)) << 10, list(range(analyzers)))


def fallback_analyzer(flow_hash, analyzers):
    return choose_live(flow_hash, list(range(analyzers)))


def start_on_time_base(case):
    """Start the case clock on the first core clock after the power-up reset.

    Case times are then time base times, and the 8 us timeout ticks fall at
    known case times. The fast flush ends some 12 us after the reset, so the
    case must wait for CONTROL[0] before its first GTP frame."""
    case.start(poll=False)
    board = case.before.index("Z 1000 1")
    case.before[board:board + 1] = ["O 0 core", "Z 1000 1", "Y 1000 core 100000"]
    case.poll(1 * US, global_address("CONTROL"), 1, 0, 1000)


def tick_ns(case, number):
    """Case time of the time base's 8 us tick of the given number, on the core clock's own rate."""
    return round(number * TIMEOUT_TICK_US * US * (1 + case.ppm["ref"] * 1e-6))


def binding_at_timeout(case):
    start_on_time_base(case)
    case.write(20 * US, global_address("PENDING_TIMEOUT"), 40)

    # one subscriber a step, each with a session on the next analyzer in turn
    # and an uplink key whose reserved session lies on another analyzer
    ends = [47 * US + 100 * number for number in range(41)]
    people = []
    number = 1800
    while len(people) < len(ends):
        s = subscriber(number)
        number += 1
        home = len(people) % case.analyzers
        if reserved_analyzer(uplink_hash(s), case.analyzers) != home:
            people.append((s, home))

    # keys 32 us apart, so no other key's frames, bindings or timeouts come
    # within 12 us of a key's timeout. The frames are queued in time order,
    # because a port that is still busy delays every later frame.
    schedule = []
    for order, ((s, home), end) in enumerate(zip(people, ends)):
        tick = 13 + 4 * order
        opened = tick_ns(case, tick) + 300
        response = create_response(s)
        for tap in (0, 1):
            for _ in range(3):
                schedule.append((opened, tap, s, "record"))
        schedule.append((opened + 28 * US, 0, s, "request"))
        schedule.append((tick_ns(case, tick) + end - (PREAMBLE + len(response) + FCS) * BYTE_NS, 0, s, "response"))
        for tap in (0, 1, 0):
            schedule.append((opened + 100 * US, tap, s, "later"))

    sent = {id(s): {"record": [], "related": []} for s, _ in people}
    for time, tap, s, what in sorted(schedule, key=lambda item: item[0]):
        if what == "record":
            frame = uplink(case, s)
        elif what == "request":
            frame = create_request(s)
        elif what == "response":
            frame = create_response(s)
        else:
            frame = uplink(case, s, 70 + len(sent[id(s)]["related"]))
        sent[id(s)]["record" if what == "record" else "related"].append(case.frame(tap, frame, time))

    # the timeout and the binding may land in either order, so the records
    # leave either analyzer. Every later frame must go to the session's.
    for s, home in people:
        for ident in sent[id(s)]["record"]:
            case.either_analyzer(ident, [home, reserved_analyzer(uplink_hash(s), case.analyzers)])
        related = sent[id(s)]["related"]
        case.together(related)
        case.require.append(f"analyzer:{related[1]}:{home}")

    # the records of a key split between the two analyzers in a way that
    # depends on clocks, so their counters are free
    for analyzer, port in enumerate(case.analyzer_ports):
        for name in ("TX_FRAMES", "TX_BYTES", "RELEASED", "FALLBACK"):
            case.loose.append(("analyzer", name, analyzer))
        for name in ("TX_FRAMES", "TX_BYTES"):
            case.loose.append(("port", name, port))
    for name in ("RELEASED", "TIMEOUT_FRAMES", "TIMEOUTS"):
        case.loose.append(("pending", name, 0))
    # a binding that comes after the drain end rewrites a fallback slot and counts a move
    case.loose.append(("table", "KEYS_MOVED", 0))
    case.require.append("path:timeout")
    case.finish(limit_us=3000)


def records_before_flush(case):
    case.start()
    # the flush after power-up is shortened, but this flush runs in full
    if case.fast_flush:
        case.fast_flush = "reset"
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 30000)

    # a key whose fallback analyzer is also that of its reserved session, so
    # that every frame of it leaves one analyzer port
    number = 1900
    while True:
        s = subscriber(number)
        flow_hash = uplink_hash(s)
        if fallback_analyzer(flow_hash, case.analyzers) == reserved_analyzer(flow_hash, case.analyzers):
            break
        number += 1

    time = 100 * US
    waiting = [case.frame(0, uplink(case, s, 200), time) for _ in range(3)]
    flush = time + 30 * US
    control = global_address("CONTROL")
    case.write(flush, control, 0x3)
    later = [case.frame(0, uplink(case, s, 200), flush + 20 * US) for _ in range(2)]
    case.together(waiting + later, ordered=True)

    # the records may leave while the flush runs or after it
    case.poll(flush + 40 * US, control, 0x1, 0, 12000)
    case.poll(flush + 40 * US, register_address("pending", "QUEUES"), 0xFFFFFFFF, 0, 1000)
    case.require.append("path:timeout")
    case.finish()


# 524,288 table pairs of two SRAM clocks each, 707,789 core clocks
TABLE_FLUSH_NS = 7864320


def flush_during_flush(case):
    case.start()
    # the flush after power-up is shortened, but both host flushes run in full
    if case.fast_flush:
        case.fast_flush = "reset"
    control = global_address("CONTROL")

    # no queue and no traffic, so the first flush's queue drain ends within a
    # few clocks of the write and its table flush starts then. Each write keeps
    # the scrubber enabled (CONTROL[1])
    first = 20 * US
    case.read(first - 10 * US, register_address("pending", "QUEUES"), label="queues_before", value=0)
    case.write(first, control, 0x3)
    # a write while that table flush runs asks for one more full flush, whose
    # table flush starts a few clocks after the running one has ended
    second = first + TABLE_FLUSH_NS - 352 * US
    case.write(second, control, 0x3)

    # both table flushes in full: CONTROL[0] reads 1 shortly before 2 x 7.86 ms
    # after the first write and 0 some 70 us after the second table flush has
    # ended (15.73 ms). A flush walk restarted by the second write would hold
    # the first table flush 3.15 ms longer, and both would end 3.1 ms late
    case.read(first + 15600 * US, control, label="flushing_second", value=1, mask=0x1)
    case.read(first + 15800 * US, control, label="flushed_twice", value=0, mask=0x1)
    case.finish()


ORDER_CASES = {
    "binding_at_timeout": binding_at_timeout,
    "records_before_flush": records_before_flush,
    "flush_during_flush": flush_during_flush,
}
