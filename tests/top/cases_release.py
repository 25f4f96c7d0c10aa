from cases import SGW_U, attach, create_request, create_response, modify_request, modify_response, subscriber
from stimulus import MAX_GOOD, MIN_GOOD, global_address, register_address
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


RELEASE_CASES = {
    "line_rate_64": line_rate_64,
    "line_rate_1518": line_rate_1518,
    "control_rate_with_user": control_rate_with_user,
    "control_above_rate": control_above_rate,
    "rebind_full_length": rebind_full_length,
}
