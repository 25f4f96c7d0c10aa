import heapq

from cases import PGW_U, SGW_C, SGW_U, attach, create_request, create_response, modify_request, modify_response, \
    subscriber
from stimulus import MAX_GOOD, MIN_GOOD, global_address, register_address, wire_ns
from npbmodel import build  # noqa: E402

US = 1000

# measured stretch of line rate, after the first frames have filled the pipeline
WARM_UP = 100 * US
WINDOW = 2000 * US
# the counter reads at the window end take up to 40 us, so the traffic runs on past them
TAIL = 50 * US

# the specification's control rate, one token every 600 core clocks
CONTROL_RATE = 150000

# latency probes through the idle analyzer, each bound by the specification's 40 us
PROBES = 10
PROBE_GAP = 40 * US
LATENCY_LIMIT = 40 * US

PENDING_TIMEOUT_US = 400

REBIND_SESSIONS = 600

# 64-byte pending mix: 1 Gb/s of the taps' frames pending, each key bound by a
# message that comes 10 to 100 us after its first frame
PENDING_FRAMES_PER_SECOND = 1e9 / wire_ns(MIN_GOOD)
KEY_WAIT = (10 * US, 100 * US)
# the last frame of a key reaches its tap at least this long before the message that binds it
BIND_MARGIN = 5 * US
# keys that have one frame only, the others share the rest of the pending frames
SINGLE_KEYS = 0.3
PENDING_SAMPLE = 100 * US
# a record leaves the box within its key's wait plus 402 us (Budgets, Record lifetime)
RECORD_LIFETIME = KEY_WAIT[1] + 402 * US

def gpdu(case, source, destination, teid, length):
    """A G-PDU of any length from the minimum frame up, its inner packet cut to 10 bytes to fit 60."""
    serial = case.next_serial()
    inner = bytes([0x45]) + serial.to_bytes(4, "big") + bytes(5)
    return build.sized(build.gtpu_frame(source, destination, teid, payload=inner, identification=serial & 0xFFFF),
                       length)


def uplink(case, s, length):
    return gpdu(case, s["enb"], SGW_U, s["s1u_teid"], length)


def downlink(case, s, length):
    return gpdu(case, SGW_U, s["enb"], s["enb_teid"], length)


def bound_people(case, per_analyzer, first=3000):
    """Subscribers bound one after another, so that subscriber i is on analyzer i modulo the analyzers."""
    people = [subscriber(first + number) for number in range(per_analyzer * case.analyzers)]
    end = attach(case, 0, 2 * US, people, modify=False)
    return people, end + 30 * US


def line(case, tap, start, end, length, people, period=0):
    """Frames on one tap, back to back or one a period, each to the next analyzer in turn."""
    time = start + tap * 300
    number = 0
    while time < end:
        case.frame(tap, uplink(case, people[(number + tap) % len(people)], length), time)
        time = max(case.free_at[case.tap_ports[tap]], time + period)
        number += 1


def counters(case, time, label):
    """Frame counts of every tap and analyzer port, for the rate over the window."""
    for tap, port in enumerate(case.tap_ports):
        case.read(time, register_address("port", "RX_FRAMES", port), label=f"{label}_rx_tap{tap}")
    for number, port in enumerate(case.analyzer_ports):
        case.read(time, register_address("port", "TX_FRAMES", port), label=f"{label}_tx_analyzer{number}")


def no_drops(case, time, control=True):
    for tap in range(case.taps):
        case.read(time, register_address("lane", "FULL", tap), label=f"full_lane{tap}", value=0)
        case.read(time, register_address("port", "RX_OVERRUNS", case.tap_ports[tap]), label=f"overruns_tap{tap}",
                  value=0)
    for number in range(case.analyzers):
        case.read(time, register_address("analyzer", "DROPS", number), label=f"drops_analyzer{number}", value=0)
    case.read(time, register_address("pending", "RECORD_DROPS"), label="record_drops", value=0)
    case.read(time, register_address("pending", "EARLY_TIMEOUTS"), label="early_timeouts", value=0)
    if control:
        case.read(time, register_address("table", "CONTROL_DROPS"), label="control_drops", value=0)
    case.exact += ["DROPS", "RECORD_DROPS", "EARLY_TIMEOUTS"]


def line_rate(case, length):
    case.start()
    people, start = bound_people(case, 4)
    end = start + WARM_UP + WINDOW
    for tap in range(case.taps):
        line(case, tap, start, end + TAIL, length, people)
    counters(case, start + WARM_UP, "window_start")
    counters(case, end, "window_end")
    return people, end + TAIL


def line_rate_64(case):
    _, end = line_rate(case, MIN_GOOD)
    no_drops(case, end + 100 * US)
    case.require.append("every_analyzer")
    case.finish()


def line_rate_1518(case):
    people, end = line_rate(case, MAX_GOOD)

    # the last analyzer idle but for the probes, the other taps at line rate over the other analyzers
    start = end
    probe_end = start + 60 * US + PROBES * PROBE_GAP
    others = [s for number, s in enumerate(people) if number % case.analyzers != case.analyzers - 1]
    idle = [s for number, s in enumerate(people) if number % case.analyzers == case.analyzers - 1]
    for tap in range(case.taps - 1):
        line(case, tap, start, probe_end, MAX_GOOD, others)
    for number in range(PROBES):
        probe = case.frame(case.taps - 1, uplink(case, idle[number % len(idle)], MAX_GOOD),
                           start + 60 * US + number * PROBE_GAP)
        case.within(probe, LATENCY_LIMIT)
    no_drops(case, probe_end + 100 * US)
    case.require.append("every_analyzer")
    case.finish()


def control_mix(case, rate):
    """Pending 1518-byte frames at line rate on tap 0, binding messages at the given rate and bound 64-byte
    frames on the other taps."""
    case.start()
    people, time = bound_people(case, 2)

    # the attach took tokens, and the bucket is full again after 64 x 600 clocks
    start = time + 430 * US
    end = start + WARM_UP + WINDOW
    spacing = 1e9 / rate

    # four messages a new subscriber: create session request and response, modify bearer request and response
    builders = (create_request, create_response, modify_request, modify_response)
    # every pending frame waits at least 30 us for the message that binds its key, so the messages run on
    # past the window until the last pending frame is bound
    lead = 30 * US
    count = 4 * (int((end + TAIL + lead - start) // (4 * spacing)) + 2)
    messages = [int(start + number * spacing) for number in range(count)]
    subscribers = [subscriber(5000 + index) for index in range(count // 4)]
    control_taps = list(range(1, case.taps))

    time = start
    number = 0
    while time < end + TAIL:
        s = subscribers[int((time + lead - start) // (4 * spacing)) + 1]
        frame = uplink(case, s, MAX_GOOD) if number % 2 == 0 else downlink(case, s, MAX_GOOD)
        case.frame(0, frame, time)
        time = case.free_at[case.tap_ports[0]]
        number += 1

    # messages in turn over the control taps, and 64-byte bound frames in every gap
    queues = {tap: [] for tap in control_taps}
    for index, when in enumerate(messages):
        queues[control_taps[index % len(control_taps)]].append((when, builders[index % 4](subscribers[index // 4])))
    for tap in control_taps:
        port = case.tap_ports[tap]
        time = start + tap * 300
        filled = 0
        for when, message in queues[tap]:
            while max(time, case.free_at[port]) < when:
                case.frame(tap, uplink(case, people[(filled + tap) % len(people)], MIN_GOOD), time)
                filled += 1
            case.frame(tap, message, time)

    for time, label in ((start + WARM_UP, "window_start"), (end, "window_end")):
        counters(case, time, label)
        for tap in control_taps:
            case.read(time, register_address("lane", "GTPC", tap), label=f"{label}_messages_lane{tap}")
        for name in ("ENQUEUED", "RELEASED"):
            case.read(time, register_address("pending", name), label=f"{label}_pending_{name.lower()}")
        case.read(time, register_address("table", "CONTROL_DROPS"), label=f"{label}_control_drops")
    case.require.append("path:release")
    case.require.append("every_analyzer")
    return end + TAIL


def control_rate_with_user(case):
    end = control_mix(case, CONTROL_RATE)
    no_drops(case, end + 200 * US)
    case.require.append("nonzero:pending:RELEASED")
    case.finish(limit_us=3000)


def control_above_rate(case):
    end = control_mix(case, 2 * CONTROL_RATE)
    # queues whose binding message was dropped time out soon after the window
    case.write(1 * US, global_address("PENDING_TIMEOUT"), PENDING_TIMEOUT_US)
    time = end + PENDING_TIMEOUT_US * US + 200 * US
    no_drops(case, time, control=False)
    case.require.append("nonzero:table:CONTROL_DROPS")
    case.require.append("path:timeout")
    case.finish(limit_us=3000)


def rebind_full_length(case):
    case.start()
    lost = 1
    people, time = bound_people(case, 8)

    # many more sessions, each opened by a create session request just under the control rate
    for number in range(REBIND_SESSIONS):
        case.frame(number % case.taps, create_request(subscriber(6000 + number)), time + number * 7 * US)
    start = time + REBIND_SESSIONS * 7 * US + 30 * US

    # 64-byte bound frames on every tap. Four taps at line rate cannot be lossless on three survivors,
    # so the 4x4 variant runs each tap at 70% (2.8 Gb/s in all) and the 2x6 variant at line rate.
    loss = start + 200 * US
    end = loss + 1100 * US
    period = 960 if case.taps == 4 else 0
    for tap in range(case.taps):
        line(case, tap, start, end, MIN_GOOD, people, period)

    sessions = register_address("analyzer", "SESSIONS", lost)
    case.read(loss - 10 * US, sessions, label="sessions_before_loss")
    case.link(loss, lost, False)
    case.poll(loss, sessions, 0xFFFFFFFF, 0, 1000)
    case.read(loss + 1000 * US, sessions, label="sessions_1ms_after_loss", value=0)
    case.read(loss + 1010 * US, register_address("table", "REBIND_MOVES"), label="rebind_moves")
    no_drops(case, end + 100 * US)
    case.require.append("every_analyzer")
    case.finish()


def s5_uplink(case, s, length):
    return gpdu(case, SGW_U, PGW_U, s["s5u_teid"], length)


def second_downlink(case, s, length):
    return gpdu(case, SGW_U, s["enb"], s["enb_teid"] + 0x8000, length)


def modify_two_bearers(s):
    """Modify bearer request that moves both bearers to the eNodeB, so it binds two downlink keys."""
    return build.gtpc_frame(s["mme"], SGW_C, 34, s["sgw_teid"], s["sequence"] + 1,
                            build.bearer_context(build.ebi(5), build.fteid(s["enb_teid"], s["enb"], interface=0)),
                            build.bearer_context(build.ebi(6), build.fteid(s["enb_teid"] + 0x8000, s["enb"],
                                                                           interface=0)))


def pending_mix_64(case):
    """Every tap at line rate with 64-byte frames, 1 Gb/s of them pending, binding messages at the control rate
    spread over the taps, and bound frames in every other place."""
    case.start()
    people, time = bound_people(case, 4)
    analyzer_people = [[s for number, s in enumerate(people) if number % case.analyzers == analyzer]
                       for analyzer in range(case.analyzers)]

    # the attach took tokens, and the bucket is full again after 64 x 600 clocks
    start = time + 430 * US
    end = start + WARM_UP + WINDOW
    traffic_end = end + TAIL
    spacing = 1e9 / CONTROL_RATE

    # create session request and response, modify bearer request and response for each new subscriber, in turn
    # over every tap. Sessions go to the least loaded analyzer, so subscriber j lands on analyzer j modulo the
    # analyzers once the bound people have evened the loads.
    count = 4 * (int((traffic_end + KEY_WAIT[1] + 20 * US - start) // (4 * spacing)) + 1)
    subscribers = [subscriber(7000 + index) for index in range(count // 4)]
    builders = (create_request, create_response, modify_two_bearers, modify_response)
    inbox = {tap: [] for tap in range(case.taps)}
    keys = []
    for index in range(count):
        number = index // 4
        s = subscribers[number]
        when = int(start + index * spacing)
        inbox[index % case.taps].append((when, builders[index % 4](s), number % case.analyzers))
        binders = {1: (uplink, s5_uplink), 2: (downlink, second_downlink)}.get(index % 4, ())
        for make in binders:
            wait = case.rng.uniform(*KEY_WAIT)
            keys.append({"bind": when, "opens": when - wait, "make": make, "subscriber": s,
                         "analyzer": number % case.analyzers, "single": case.rng.random() < SINGLE_KEYS,
                         "frames": 0})
    for tap in inbox:
        inbox[tap].reverse()
    keys.sort(key=lambda key: key["opens"])

    # taps in time order, so that the keys and the analyzers' shares are chosen as the frames arrive
    offered = [0] * case.analyzers
    turn = [0] * case.analyzers
    pending = 0
    waiting = 0
    live = []
    heap = [(start + tap * 300, tap) for tap in range(case.taps)]
    while heap:
        time, tap = heapq.heappop(heap)
        port = case.tap_ports[tap]
        time = max(time, case.free_at[port])
        messages = inbox[tap]
        if time >= traffic_end:
            while messages:
                when, message, analyzer = messages.pop()
                case.frame(tap, message, when)
            continue
        if messages and messages[-1][0] <= time:
            when, message, analyzer = messages.pop()
            case.frame(tap, message, time)
            offered[analyzer] += wire_ns(len(message))
        elif pending < (time - start) * PENDING_FRAMES_PER_SECOND / 1e9:
            while waiting < len(keys) and keys[waiting]["opens"] <= time:
                live.append(keys[waiting])
                waiting += 1
            live = [key for key in live if key["bind"] >= time + BIND_MARGIN and
                    not (key["single"] and key["frames"])]
            fresh = [key for key in live if not key["frames"]]
            if fresh:
                key = fresh[0]
            elif live:
                key = case.rng.choice(live)
            else:
                # no key is open, so the next one opens early
                while keys[waiting]["bind"] < time + BIND_MARGIN:
                    waiting += 1
                key = keys[waiting]
                key["single"] = False
                live.append(key)
                waiting += 1
            ident = case.frame(tap, key["make"](case, key["subscriber"], MIN_GOOD), time)
            case.within(ident, RECORD_LIFETIME)
            key["frames"] += 1
            offered[key["analyzer"]] += wire_ns(MIN_GOOD)
            pending += 1
        else:
            analyzer = offered.index(min(offered))
            group = analyzer_people[analyzer]
            case.frame(tap, uplink(case, group[turn[analyzer] % len(group)], MIN_GOOD), time)
            turn[analyzer] += 1
            offered[analyzer] += wire_ns(MIN_GOOD)
        heapq.heappush(heap, (case.free_at[port], tap))

    for time, label in ((start + WARM_UP, "window_start"), (end, "window_end")):
        counters(case, time, label)
        for tap in range(case.taps):
            case.read(time, register_address("lane", "GTPC", tap), label=f"{label}_messages_lane{tap}")
        for name in ("ENQUEUED", "RELEASED"):
            case.read(time, register_address("pending", name), label=f"{label}_pending_{name.lower()}")
    last = case.last_time()
    sample = start
    while sample < last + 100 * US:
        case.read(sample, register_address("pending", "QUEUES"), label=f"queues_at_{(sample - start) // US}us")
        case.read(sample, register_address("pending", "LOG_USED"), label=f"log_used_at_{(sample - start) // US}us")
        sample += PENDING_SAMPLE

    time = last + 200 * US
    no_drops(case, time)
    case.read(time, register_address("pending", "QUEUES"), label="queues_at_end", value=0)
    case.read(time, register_address("pending", "TIMEOUTS"), label="timeouts_at_end", value=0)
    case.exact.append("LOG_USED")
    case.require.append("path:release")
    case.require.append("every_analyzer")
    case.require.append("nonzero:pending:RELEASED")
    case.finish(limit_us=3000)


def release_after_flush(case):
    """Pending queues of uplink and downlink keys released by their binding messages, then frames of the bound
    keys, all at least 2 us apart so that the arrival order is the engine's order. On the netlist the traffic
    waits for the flush after power-up, which the netlist runs in full."""
    case.start()
    time = 20 * US
    if case.netlist:
        time = 8600 * US
        case.read(time - 100 * US, global_address("CONTROL"), label="flush_over", value=0, mask=1)
    people = [subscriber(7900 + number) for number in range(case.analyzers)]
    user_tap = 1 % case.taps

    # uplink keys pend until the create session response, downlink keys until the modify bearer request
    for s in people:
        for length in (120, 121, 122):
            case.frame(user_tap, uplink(case, s, length), time)
            time += 2 * US
        case.frame(user_tap, downlink(case, s, 123), time)
        time += 2 * US
    time = attach(case, 0, time + 25 * US, people) + 25 * US

    # every key bound by now, so these go direct
    for s in people:
        case.frame(user_tap, uplink(case, s, 130), time)
        case.frame(user_tap, downlink(case, s, 131), time + 2 * US)
        time += 4 * US
    case.read(time + 20 * US, register_address("pending", "QUEUES"), label="queues_at_end", value=0)
    case.require.append("path:release")
    case.require.append("every_analyzer")
    case.require.append("nonzero:pending:RELEASED")
    case.finish(limit_us=3000)


RELEASE_CASES = {
    "line_rate_64": line_rate_64,
    "line_rate_1518": line_rate_1518,
    "control_rate_with_user": control_rate_with_user,
    "control_above_rate": control_above_rate,
    "rebind_full_length": rebind_full_length,
    "pending_mix_64": pending_mix_64,
    "release_after_flush": release_after_flush,
}
