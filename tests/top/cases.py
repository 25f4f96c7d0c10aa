from stimulus import (MAX_GOOD, MIN_GOOD, Case, global_address, gpdu, raw_frame, register_address, tcp_frame,
                      udp_frame)
from npbmodel import build  # noqa: E402

US = 1000

SGW_C = "10.1.0.1"
SGW_U = "10.2.0.1"
PGW_C = "10.4.0.1"
PGW_U = "10.5.0.1"
SGW_U6 = "2001:db8:2::1"


def subscriber(number):
    return {
        "mme": f"10.0.{number // 200}.{1 + number % 200}",
        "enb": f"10.3.{number // 200}.{1 + number % 200}",
        "imsi": f"00101{number:010d}",
        "mme_teid": 0x10000 + number, "sgw_teid": 0x20000 + number, "s1u_teid": 0x30000 + number,
        "enb_teid": 0x40000 + number, "pgw_teid": 0x50000 + number, "s5u_teid": 0x60000 + number,
        "sequence": 0x100 + 4 * number,
    }


def create_request(subscriber):
    s = subscriber
    return build.gtpc_frame(s["mme"], SGW_C, 32, 0, s["sequence"], build.imsi(s["imsi"]),
                            build.fteid(s["mme_teid"], s["mme"], interface=10),
                            build.fteid(s["pgw_teid"], PGW_C, interface=7, instance=1),
                            build.bearer_context(build.ebi(5)))


def create_response(subscriber, ipv6=False):
    s = subscriber
    user = build.fteid(s["s1u_teid"], ipv6_address=SGW_U6, interface=1) if ipv6 else \
        build.fteid(s["s1u_teid"], SGW_U, interface=1)
    return build.gtpc_frame(SGW_C, s["mme"], 33, s["mme_teid"], s["sequence"], build.cause(16),
                            build.fteid(s["sgw_teid"], SGW_C, interface=11),
                            build.fteid(s["pgw_teid"], PGW_C, interface=7, instance=1),
                            build.bearer_context(build.ebi(5), user,
                                                 build.fteid(s["s5u_teid"], PGW_U, interface=5, instance=2)))


def modify_request(subscriber):
    s = subscriber
    return build.gtpc_frame(s["mme"], SGW_C, 34, s["sgw_teid"], s["sequence"] + 1,
                            build.bearer_context(build.ebi(5), build.fteid(s["enb_teid"], s["enb"], interface=0)))


def modify_response(subscriber):
    s = subscriber
    return build.gtpc_frame(SGW_C, s["mme"], 35, s["mme_teid"], s["sequence"] + 1, build.cause(16))


def uplink(case, subscriber, length=MIN_GOOD, ipv6=False):
    if ipv6:
        return gpdu(case, "2001:db8:3::1", SGW_U6, subscriber["s1u_teid"], length)
    return gpdu(case, subscriber["enb"], SGW_U, subscriber["s1u_teid"], length)


def downlink(case, subscriber, length=MIN_GOOD):
    return gpdu(case, SGW_U, subscriber["enb"], subscriber["enb_teid"], length)


def attach(case, tap, time, subscribers, spacing=10 * US, modify=True, again=False):
    """Create session request and response, then modify bearer, for each subscriber; returns the end time."""
    for s in subscribers:
        if again:
            s = dict(s, sequence=s["sequence"] + 0x8000)
        case.frame(tap, create_request(s), time)
        case.frame(tap, create_response(s, s.get("ipv6", False)), time + spacing // 2)
        if modify:
            case.frame(tap, modify_request(s), time + spacing)
            case.frame(tap, modify_response(s), time + spacing + spacing // 2)
        time += 2 * spacing
    return case.free_at[case.tap_ports[tap]]


def flows(case, count):
    result = []
    for number in range(count):
        kind = number % 5
        if kind == 0:
            result.append(("udp", f"192.168.{number}.1", f"172.16.{number % 7}.9", 1024 + number, 53))
        elif kind == 1:
            result.append(("tcp", f"192.168.{number}.2", f"172.17.{number % 5}.3", 40000 + number, 443))
        elif kind == 2:
            result.append(("udp6", f"2001:db8:{number:x}::1", "2001:db8:ffff::2", 5000 + number, 5001))
        elif kind == 3:
            result.append(("vlan", f"192.168.{number}.3", "172.18.0.1", 7000 + number, 8000))
        else:
            result.append(("raw", f"02:00:00:00:{number:02x}:01", "02:00:00:00:99:02", 0, 0))
    return result


def flow_frame(case, flow, length=MIN_GOOD):
    kind, source, destination, source_port, destination_port = flow
    if kind == "udp":
        return udp_frame(case, source, destination, source_port, destination_port, length)
    if kind == "tcp":
        return tcp_frame(case, source, destination, source_port, destination_port, length)
    if kind == "udp6":
        return udp_frame(case, source, destination, source_port, destination_port, max(length, 70))
    if kind == "vlan":
        vlans = ((0x8100, 100 + source_port % 50),) if source_port % 2 else ((0x88A8, 10), (0x8100, 20))
        return udp_frame(case, source, destination, source_port, destination_port, length, vlans=vlans)
    return raw_frame(case, length=length, source=source, destination=destination)


# cases
def length_limits(case):
    case.start()
    time = 2 * US
    every = flows(case, 24)
    for tap in range(case.taps):
        for flow in every[tap::case.taps]:
            case.frame(tap, flow_frame(case, flow, MIN_GOOD), time)
            case.frame(tap, flow_frame(case, flow, MAX_GOOD))
            case.frame(tap, flow_frame(case, flow, 61 + tap))
    case.require.append("every_analyzer")
    case.finish()


def bad_frames(case):
    case.start()
    for tap in range(case.taps):
        time = 2 * US
        for number, flow in enumerate(flows(case, 5)):
            case.frame(tap, flow_frame(case, flow, 64 + 17 * number), time)
            case.frame(tap, flow_frame(case, flow, 100 + number), status="fcs")
            case.frame(tap, raw_frame(case)[:20 + number])
            case.frame(tap, flow_frame(case, flow, MAX_GOOD + 1 + 40 * number))
            case.frame(tap, flow_frame(case, flow, MAX_GOOD), status="fcs")
            time = case.free_at[case.tap_ports[tap]]
    case.finish()


def flow_hash(case):
    case.start()
    every = flows(case, 40)
    for tap in range(case.taps):
        time = 2 * US + tap * 300
        for round_number in range(3):
            for flow in every:
                case.frame(tap, flow_frame(case, flow, MIN_GOOD + case.rng.randrange(0, 200)), time)
                time = case.free_at[case.tap_ports[tap]] + case.rng.randrange(0, 400)
    # fragments of one datagram, and GTPv2-C without a TEID in its header
    for tap in range(case.taps):
        serial = case.next_serial()
        first = build.ethernet(build.ipv4(build.udp(serial.to_bytes(4, "big") + bytes(60), 3000, 4000),
                                          f"10.9.{tap}.1", "10.9.9.9", identification=0x4000 + tap, more=True),
                               0x0800)
        later = build.ethernet(build.ipv4(serial.to_bytes(4, "big") + bytes(60), f"10.9.{tap}.1", "10.9.9.9",
                                          identification=0x4000 + tap, offset=9), 0x0800)
        case.frame(tap, first)
        case.frame(tap, later)
        echo = build.gtpc_frame(f"10.8.{tap}.1", "10.8.9.9", 1, None, 0x700 + tap, build.element(3, b"\x01"))
        case.frame(tap, echo)
    case.require.append("every_analyzer")
    case.finish()


def gtpu_bound(case):
    case.start()
    people = [subscriber(number) for number in range(2 * case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    for round_number in range(6):
        for number, s in enumerate(people):
            tap = number % case.taps
            length = case.rng.choice([MIN_GOOD, 128, 300, 600, 1000, MAX_GOOD])
            case.frame(tap, uplink(case, s, length), time)
        time += 4 * US
    case.require.append("every_analyzer")
    case.finish()


def gtpc_session(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers + 1)]
    people[1]["ipv6"] = True
    time = attach(case, 0, 2 * US, people) + 25 * US
    for round_number in range(4):
        for number, s in enumerate(people):
            tap = (number + round_number) % case.taps
            case.frame(tap, uplink(case, s, 90 + round_number, ipv6=s.get("ipv6", False)), time)
            case.frame(tap, downlink(case, s, 70 + round_number), time + US)
        time += 30 * US
    # end marker of the last subscriber's uplink key
    s = people[-1]
    case.frame(0, gpdu(case, s["enb"], SGW_U, s["s1u_teid"], message=254), time)
    case.require.append("every_analyzer")
    case.finish()


def control_then_user_later(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people)
    time += 100 * US
    for s in people:
        for tap in range(case.taps):
            case.frame(tap, uplink(case, s, 200), time)
        time += 25 * US
    case.finish()


def user_before_control(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = 2 * US
    for s in people:
        tap = 1 % case.taps
        for _ in range(3):
            case.frame(tap, uplink(case, s, 120), time)
            time += 2 * US
    time = attach(case, 0, time + 25 * US, people, modify=False) + 25 * US
    for s in people:
        case.frame(1 % case.taps, uplink(case, s, 130), time)
        time += 2 * US
    case.require.append("path:release")
    case.finish(limit_us=3000)


def user_between_control(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    # downlink keys are bound only by the modify bearer request that follows
    for s in people:
        case.frame(1 % case.taps, downlink(case, s, 150), time)
        case.frame(1 % case.taps, uplink(case, s, 150), time + US)
        time += 3 * US
    time += 25 * US
    for s in people:
        case.frame(0, modify_request(s), time)
        case.frame(0, modify_response(s), time + US)
        time += 3 * US
    time += 100 * US
    for s in people:
        case.frame(1 % case.taps, downlink(case, s, 160), time)
        time += 2 * US
    case.require.append("path:release")
    case.finish(limit_us=3000)


def control_long_after_user(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 200)
    people = [subscriber(number) for number in range(case.analyzers)]
    time = 20 * US
    for s in people:
        case.frame(1 % case.taps, uplink(case, s, 100), time)
        case.frame(1 % case.taps, uplink(case, s, 101), time + US)
        time += 4 * US
    # the queues time out at 200 us and the keys fall back; the binding comes long after
    time = attach(case, 0, time + 300 * US, people, modify=False) + 25 * US
    for s in people:
        case.frame(1 % case.taps, uplink(case, s, 102), time)
        time += 2 * US
    case.require.append("path:timeout")
    case.finish(limit_us=3000)


def control_burst(case):
    case.start()
    people = [subscriber(number) for number in range(2 * case.analyzers)]
    # one message every microsecond, inside the token bucket of 64
    time = attach(case, 0, 2 * US, people, spacing=2 * US, modify=False) + 25 * US
    for number, s in enumerate(people):
        case.frame(1 % case.taps, uplink(case, s, 100), time + number * 2 * US)
    case.require.append("every_analyzer")
    case.finish()


def two_taps_one_key(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    # close together, order free between the taps
    for round_number in range(8):
        for s in people:
            for tap in (0, 1):
                case.frame(tap, uplink(case, s, 80 + round_number), time)
        time = max(case.free_at[case.tap_ports[0]], case.free_at[case.tap_ports[1]])
    # then more than the cross-tap window apart, in engine order
    time += 25 * US
    for round_number in range(4):
        tap = round_number % 2
        for s in people:
            case.frame(tap, uplink(case, s, 100 + round_number), time)
        time += 25 * US
    case.finish()


def busy_egress(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    # every tap at line rate toward analyzer 0's subscriber, 20 KB in all, under the 24 KB queue
    busy = people[0]
    per_tap = max(1, 20000 // (1000 * case.taps))
    for tap in range(case.taps):
        for _ in range(per_tap):
            case.frame(tap, uplink(case, busy, 1000), time)
    # and light traffic to the others at the same time
    for number, s in enumerate(people[1:]):
        tap = number % case.taps
        case.frame(tap, uplink(case, s, 64))
    case.finish()


def lane_backpressure(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    reset = register_address("global", "RESET")
    # lookups stop while the SRAM domain is held, so the lane buffers fill and drop at ingress
    case.write(time + 10 * US, reset, 0x2)
    case.write(time + 90 * US, reset, 0x0)
    case.full_drops = True
    # the engine stalls with the SRAM domain and the lanes drain their backlog after it
    case.order_stalls.append((time + 10 * US, time + 240 * US))
    for tap in range(case.taps):
        start = time
        while start < time + 120 * US:
            s = people[case.rng.randrange(len(people))]
            case.frame(tap, uplink(case, s, case.rng.choice([64, 128, 256])), start)
            start = case.free_at[case.tap_ports[tap]]
    case.finish()


def r10_burst(case):
    case.start()
    people = [subscriber(number) for number in range(2)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    idle, busy = people
    # first session on analyzer 0 (idle), second on analyzer 1 (busy): 18 KB of 1518-byte frames to the busy one
    per_tap = 12 // case.taps
    for tap in range(case.taps):
        for _ in range(per_tap):
            case.frame(tap, uplink(case, busy, MAX_GOOD), time)
    last = case.taps - 1
    bound = case.frame(last, uplink(case, idle, MAX_GOOD))
    case.within(bound, 40 * US)
    case.finish()


def link_loss(case):
    case.start()
    case.write(1 * US, global_address("HOLD_TIME"), 1000)
    people = [subscriber(number) for number in range(2 * case.analyzers)]
    time = attach(case, 0, 5 * US, people, spacing=8 * US, modify=False) + 25 * US

    def traffic(start, who):
        for number, s in enumerate(who):
            case.frame(1 % case.taps, uplink(case, s, 100), start + number * 2 * US)
        return start + len(who) * 2 * US

    time = traffic(time, people) + 20 * US
    lost = 1
    sessions = register_address("analyzer", "SESSIONS", lost)
    loss = time
    case.link(loss, lost, False)
    # back once the pass is over; the hold time keeps it out of service past the read
    case.link(loss + 450 * US, lost, True)
    case.read(loss + 1010 * US, sessions, label="sessions_moved", value=0)
    traffic(loss + 1030 * US, people)
    time = loss + 1490 * US
    case.read(time, register_address("analyzer", "STATE", lost), label="back_in_service", value=0xB, mask=0xF)
    newcomers = [subscriber(100 + number) for number in range(case.analyzers)]
    time = attach(case, 0, time + 10 * US, newcomers, modify=False) + 25 * US
    traffic(time, people + newcomers)
    case.finish()


def traffic_mix(case, people, start, end, taps=None, user=True):
    for tap in (range(case.taps) if taps is None else taps):
        time = start + tap * 700
        for flow in flows(case, 6) * 100:
            if time >= end:
                break
            if not user or case.rng.random() < 0.5:
                case.frame(tap, flow_frame(case, flow, case.rng.choice([64, 200, 500])), time)
            else:
                case.frame(tap, uplink(case, people[case.rng.randrange(len(people))], 128), time)
            time = case.free_at[case.tap_ports[tap]] + case.rng.randrange(200, 3000)


def pdn_connections(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False)
    s = people[1]
    ims_teid, ims_pgw = s["s1u_teid"] + 0x800, s["pgw_teid"] + 0x800
    # a second PDN connection on the same control TEIDs, then the first one deleted
    time += 10 * US
    case.frame(0, build.gtpc_frame(s["mme"], SGW_C, 32, s["sgw_teid"], s["sequence"] + 2, build.imsi(s["imsi"]),
                                   build.fteid(s["mme_teid"], s["mme"], interface=10),
                                   build.fteid(ims_pgw, PGW_C, interface=7, instance=1),
                                   build.bearer_context(build.ebi(6))), time)
    case.frame(0, build.gtpc_frame(SGW_C, s["mme"], 33, s["mme_teid"], s["sequence"] + 2, build.cause(16),
                                   build.fteid(s["sgw_teid"], SGW_C, interface=11),
                                   build.fteid(ims_pgw, PGW_C, interface=7, instance=1),
                                   build.bearer_context(build.ebi(6), build.fteid(ims_teid, SGW_U, interface=1))),
               time + 5 * US)
    time += 30 * US
    for round_number in range(3):
        case.frame(1 % case.taps, uplink(case, s, 100 + round_number), time)
        case.frame(1 % case.taps, gpdu(case, s["enb"], SGW_U, ims_teid, 100 + round_number), time + US)
        time += 5 * US
    case.frame(0, build.gtpc_frame(s["mme"], SGW_C, 36, s["sgw_teid"], s["sequence"] + 3, build.ebi(5)), time)
    case.frame(0, build.gtpc_frame(SGW_C, s["mme"], 37, s["mme_teid"], s["sequence"] + 3, build.cause(16)),
               time + 5 * US)
    # a repeated response changes nothing
    case.frame(0, build.gtpc_frame(SGW_C, s["mme"], 37, s["mme_teid"], s["sequence"] + 3, build.cause(16),
                                   build.element(3, b"\x02")), time + 10 * US)
    time += 40 * US
    for round_number in range(3):
        case.frame(1 % case.taps, gpdu(case, s["enb"], SGW_U, ims_teid, 200 + round_number), time)
        for other in people:
            if other is not s:
                case.frame(1 % case.taps, uplink(case, other, 200 + round_number), time + US)
        time += 10 * US
    case.finish()


def weights(case):
    case.start()
    config = [register_address("analyzer", "CONFIG", number) for number in range(case.analyzers)]
    case.write(1 * US, config[0], 0x41)
    people = [subscriber(number) for number in range(3 * case.analyzers)]
    time = attach(case, 0, 10 * US, people[:case.analyzers * 2], modify=False)
    # weight back to 1 with live sessions, and analyzer 1 disabled for new sessions
    case.write(time + 10 * US, config[0], 0x11)
    case.write(time + 15 * US, config[1], 0x10)
    case.write(time + 20 * US, config[2], 0x71)
    time = attach(case, 0, time + 30 * US, people[case.analyzers * 2:], modify=False) + 25 * US
    for number, s in enumerate(people):
        case.frame(1 % case.taps, uplink(case, s, 80), time + number * 2 * US)
    case.require.append("every_analyzer")
    case.finish()


def gpdu_fragments(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    for number, s in enumerate(people):
        serial = case.next_serial()
        inner = bytes([0x45, 0, 0, 120]) + serial.to_bytes(4, "big") + bytes(112)
        packet = build.udp(build.gtpu(s["s1u_teid"], inner), 2152, 2152)
        identification = 0x5000 + serial
        tap = number % case.taps
        first = build.ethernet(build.ipv4(packet[:64], s["enb"], SGW_U, identification=identification, more=True),
                               0x0800)
        later = build.ethernet(build.ipv4(packet[64:], s["enb"], SGW_U, identification=identification, offset=8),
                               0x0800)
        case.frame(tap, first, time)
        case.frame(tap, later)
        case.frame(tap, uplink(case, s, 90))
        time += 4 * US
    # a later fragment whose first fragment never came goes by its own hash
    orphan = build.ethernet(build.ipv4(bytes(48), "10.7.0.1", SGW_U, identification=0x7777, offset=8), 0x0800)
    case.frame(0, orphan, time + 10 * US)
    case.finish()


def reset_core(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    reset = register_address("global", "RESET")
    hold = global_address("HOLD_TIME")
    # user frames only before the reset, since it unbinds every key
    traffic_mix(case, people, time, time + 45 * US, taps=range(1, case.taps))
    traffic_mix(case, people, time + 45 * US, time + 100 * US, taps=range(1, case.taps), user=False)
    case.mark(time + 50 * US, "core")
    case.write(time + 50 * US, reset, 0x1)
    case.held(time + 50 * US, "core", "W", hold, 1234)
    case.wait_release(time + 50 * US, "core")
    case.frame_now(time + 50 * US, 0, flow_frame(case, flows(case, 1)[0], 64))
    case.read(time + 50 * US, hold, label="hold_time_after_reset", value=1234)
    case.allow_loss("core", 40 * US, 5 * US)
    case.allow_cut("core", 2 * US)
    # flush after the core reset, then bind again
    case.poll(time + 60 * US, global_address("CONTROL"), 1, 0, 3000)
    time += 200 * US
    time = attach(case, 0, time, people, modify=False, again=True) + 25 * US
    traffic_mix(case, people, time, time + 60 * US)
    case.meta_resets = {"core": 1}
    case.finish()


def reset_sram(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    reset = register_address("global", "RESET")
    traffic_mix(case, people, time, time + 80 * US)
    case.write(time + 30 * US, reset, 0x2)
    case.mark(time + 30 * US, "sram")
    case.write(time + 36 * US, reset, 0x0)
    case.wait_release(time + 36 * US, "sram")
    case.frame_now(time + 36 * US, case.taps - 1, uplink(case, people[-1], 64))
    case.finish()


def reset_tx(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    reset = register_address("global", "RESET")
    traffic_mix(case, people, time, time + 100 * US)
    case.write(time + 40 * US, reset, 0x4)
    case.mark(time + 40 * US, "tx")
    case.write(time + 70 * US, reset, 0x0)
    case.wait_release(time + 70 * US, "tx")
    case.frame_now(time + 70 * US, 0, uplink(case, people[0], 64))
    case.allow_loss("tx", 40 * US, 2 * US)
    case.allow_truncated = "tx"
    case.finish()


def reset_rx(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    reset = register_address("global", "RESET")
    port = case.tap_ports[1]
    traffic_mix(case, people, time, time + 100 * US)
    case.write(time + 40 * US, reset, 1 << (8 + port))
    case.mark(time + 40 * US, f"rx{port}")
    case.write(time + 60 * US, reset, 0x0)
    case.wait_release(time + 60 * US, f"rx{port}")
    case.frame_now(time + 60 * US, 1, uplink(case, people[0], 64))
    case.allow_loss(f"rx{port}", 2 * US, 1 * US)
    case.partial_ports.append(port)
    case.finish()


def rxc_stop(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    port = case.tap_ports[1]
    traffic_mix(case, people, time, time + 120 * US)
    # stop the receive clock inside a frame, then run it again
    stop = case.frames[case.port_order[port][-12]]["time"] + 3 * US
    case.clock(stop, port, False)
    case.mark(stop, f"rx{port}")
    case.clock(stop + 30 * US, port, True)
    case.wait_release(stop + 30 * US, f"rx{port}")
    case.frame_now(stop + 30 * US, 1, uplink(case, people[0], 64))
    case.allow_loss(f"rx{port}", 2 * US, 1 * US)
    case.partial_ports.append(port)
    case.finish()


def reset_board(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 25 * US
    traffic_mix(case, people, time, time + 25 * US, taps=range(1, case.taps))
    traffic_mix(case, people, time + 25 * US, time + 60 * US, taps=range(1, case.taps), user=False)
    case.board_reset(time + 30 * US, 0)
    case.mark(time + 30 * US, "core")
    case.board_reset(time + 35 * US, 1)
    # the first word after the board reset, held until the core is out of reset
    case.held(time + 35 * US, "core", "R", global_address("ID"), label="first_word", value=0x4E504231)
    case.frame_now(time + 35 * US, 0, flow_frame(case, flows(case, 1)[0], 64))
    case.write(time + 40 * US, global_address("HOLD_TIME"), 4321)
    case.read(time + 40 * US, global_address("HOLD_TIME"), label="write_after_reset", value=4321)
    case.allow_loss("base", 40 * US, 20 * US)
    case.allow_cut("base", 2 * US)
    case.allow_truncated = "base"
    case.poll(time + 50 * US, global_address("CONTROL"), 1, 0, 3000)
    time += 200 * US
    time = attach(case, 0, time, people, modify=False, again=True) + 25 * US
    traffic_mix(case, people, time, time + 40 * US)
    case.meta_resets = {"core": 1, "base": 1}
    case.finish()


def first_spi_word(case):
    case.start(poll=False)
    hold = global_address("HOLD_TIME")
    case.write(40 * US, hold, 1500)
    case.read(40 * US, hold, label="first_write", value=1500)
    case.read(40 * US, global_address("ID"), label="identity", value=0x4E504231)
    case.read(40 * US, global_address("VARIANT"), label="variant",
              value=case.taps | (case.analyzers << 4), mask=0xFF)
    for tap in range(case.taps):
        case.frame(tap, flow_frame(case, flows(case, 3)[tap % 3], 64), 60 * US)
    case.finish()


def message(subscriber, kind, towards_sgw=True, *elements, sequence=0):
    """A GTPv2-C message of a subscriber's S11 association, by the header TEID of its receiver."""
    s = subscriber
    if towards_sgw:
        return build.gtpc_frame(s["mme"], SGW_C, kind, s["sgw_teid"], s["sequence"] + sequence, *elements)
    return build.gtpc_frame(SGW_C, s["mme"], kind, s["mme_teid"], s["sequence"] + sequence, *elements)


def full_table(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people[:1], modify=False) + 20 * US
    # every bucket and the stash hold live fallback slots of another tag
    case.fill_table(time)
    time += 20 * US
    for number, s in enumerate(people[1:]):
        case.frame(0, create_request(s), time)
        case.frame(0, create_response(s), time + 5 * US)
        time += 15 * US
    time += 10 * US
    # a failed insert reads 13 buckets in three round trips, so the misses
    # are spaced to stay within the lookup budget
    for round_number in range(3):
        for number, s in enumerate(people):
            case.frame(number % case.taps, uplink(case, s, 100 + round_number), time + number * 1500)
            case.frame((number + 1) % case.taps, downlink(case, s, 90 + round_number), time + number * 1500 + 700)
        time += len(people) * 1500 + 10 * US
    case.read(time + 20 * US, register_address("table", "INSERT_FAILS"), label="insert_fails")
    case.require.append("path:fallback")
    case.require.append("nonzero:table:INSERT_FAILS")
    case.finish()


def pending_timeouts(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    people = [subscriber(number) for number in range(2 * case.analyzers)]
    time = 20 * US
    # queues opened 30 us apart time out in turn, and frames that come while
    # they drain or after go behind them
    for group in range(2):
        for s in people[group::2]:
            for tap in range(min(2, case.taps)):
                case.frame(tap, uplink(case, s, 100 + tap), time)
            time += 3 * US
        time += 30 * US
    time += 200 * US
    for s in people:
        case.frame(1 % case.taps, uplink(case, s, 120), time)
        time += 2 * US
    case.require.append("path:timeout")
    case.finish(limit_us=3000)


def pending_store_full(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 30000)
    # 1518-byte frames of pending keys at line rate on two taps until the log
    # overflows; early timeouts and record drops follow. Four taps would need
    # more SRAM writes than the SRAM gives. Two are still twice the pending
    # rate of the budgets, and the early timeouts drain beside the writes, so
    # the lanes may drop frames at ingress (FULL).
    people = [subscriber(1000 + number) for number in range(64)]
    end = 2 * US + 16000 * US
    for tap in range(2):
        time = 2 * US + tap * 300
        number = tap
        while time < end:
            case.frame(tap, uplink(case, people[number % len(people)], MAX_GOOD), time)
            time = case.free_at[case.tap_ports[tap]]
            number += 2
    case.full_drops = True
    case.exact += ["RECORD_DROPS", "EARLY_TIMEOUTS"]
    case.require.append("nonzero:pending:RECORD_DROPS")
    # every queue times out, early or 30 ms after it opened, and the run ends
    # once all have drained
    case.poll(end, register_address("pending", "QUEUES"), 0xFFFF, 0, limit_us=40000)
    case.finish(limit_us=45000)


def link_flap(case):
    case.start()
    case.write(1 * US, global_address("HOLD_TIME"), 1000)
    people = [subscriber(number) for number in range(2 * case.analyzers)]
    time = attach(case, 0, 5 * US, people, modify=False) + 25 * US
    lost = 1

    def traffic(start):
        for number, s in enumerate(people):
            case.frame(number % case.taps, uplink(case, s, 100), start + number * US)
        return start + len(people) * US

    time = traffic(time) + 20 * US
    loss = time
    # lost, and back 200 us later while the rebind pass still runs
    case.link(loss, lost, False)
    case.link(loss + 200 * US, lost, True)
    traffic(loss + 40 * US)
    traffic(loss + 120 * US)
    traffic(loss + 250 * US)
    # the pass has ended; the analyzer is back but still in its hold time
    case.read(loss + 420 * US, register_address("analyzer", "SESSIONS", lost), label="sessions_moved", value=0)
    traffic(loss + 440 * US)
    case.finish()


def three_losses(case):
    case.start()
    case.write(1 * US, global_address("HOLD_TIME"), 1000)
    people = [subscriber(number) for number in range(case.analyzers + 3)]
    time = attach(case, 0, 5 * US, people, spacing=8 * US, modify=False) + 25 * US

    def traffic(start):
        for number, s in enumerate(people):
            case.frame(number % case.taps, uplink(case, s, 110), start + number * US // 2)

    traffic(time)
    first = time + 40 * US
    lost = [0, 2, 4] if case.analyzers == 6 else [0, 1, 2]
    for order, analyzer in enumerate(lost):
        loss = first + order * 100 * US
        case.link(loss, analyzer, False)
        traffic(loss + 50 * US)
        case.read(loss + 1010 * US, register_address("analyzer", "SESSIONS", analyzer),
                  label=f"sessions_moved_{analyzer}", value=0)
    traffic(first + 1240 * US)
    case.finish()


def stale_lookups(case):
    case.start()
    case.write(1 * US, global_address("HOLD_TIME"), 1000)
    people = [subscriber(number) for number in range(3 * case.analyzers)]
    time = attach(case, 0, 5 * US, people, spacing=8 * US, modify=False) + 25 * US
    # the second loss extends the pass to a full turn from about entry 18,000,
    # so the pass reaches the sessions (handles from 64) only some 260 us later
    # and the lookups in between meet them stale first
    case.link(time, 3, False)
    second = time + 100 * US
    case.link(second, 2, False)
    start = second + 30 * US
    for round_number in range(3):
        for number, s in enumerate(people):
            case.frame(number % case.taps, uplink(case, s, 100 + round_number), start + number * US)
        start += (len(people) + 10) * US
    case.read(second + 420 * US, register_address("table", "REBIND_MOVES"), label="rebind_moves")
    for number, s in enumerate(people):
        case.frame(number % case.taps, uplink(case, s, 140), second + 440 * US + number * US)
    case.finish()


def bearer_idle(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people) + 25 * US
    user_tap = 1 % case.taps
    for number, s in enumerate(people):
        voice_sgw, voice_enb = s["s1u_teid"] + 0x1000, s["enb_teid"] + 0x1000
        mine = []

        def control(kind, towards_sgw, *elements, sequence=0):
            nonlocal time
            mine.append(case.frame(0, message(s, kind, towards_sgw, *elements, sequence=sequence), time))
            time += 6 * US

        def user(frame, tap=user_tap):
            nonlocal time
            mine.append(case.frame(tap, frame, time))
            time += 2 * US

        # idle mode and back
        control(170, True, sequence=2)
        control(171, False, build.cause(16), sequence=2)
        user(downlink(case, s, 100))
        control(176, False, build.ebi(5), sequence=3)
        control(177, True, build.cause(16), sequence=3)
        control(34, True, build.bearer_context(build.ebi(5), build.fteid(s["enb_teid"], s["enb"], interface=0)),
                sequence=4)
        control(35, False, build.cause(16), sequence=4)
        # a dedicated bearer for voice
        control(95, False, build.bearer_context(build.ebi(6), build.fteid(voice_sgw, SGW_U, interface=1)),
                sequence=5)
        control(96, True, build.cause(16),
                build.bearer_context(build.ebi(6), build.cause(16), build.fteid(voice_enb, s["enb"], interface=0)),
                sequence=5)
        time += 10 * US
        for round_number in range(3):
            user(gpdu(case, s["enb"], SGW_U, voice_sgw, 80 + round_number))
            user(gpdu(case, SGW_U, s["enb"], voice_enb, 70 + round_number), tap=0)
        # a fragmented voice G-PDU and the end marker of the default bearer
        serial = case.next_serial()
        inner = bytes([0x45, 0, 0, 120]) + serial.to_bytes(4, "big") + bytes(112)
        packet = build.udp(build.gtpu(voice_sgw, inner), 2152, 2152)
        identification = 0x6000 + serial
        user(build.ethernet(build.ipv4(packet[:64], s["enb"], SGW_U, identification=identification, more=True),
                            0x0800))
        user(build.ethernet(build.ipv4(packet[64:], s["enb"], SGW_U, identification=identification, offset=8),
                            0x0800))
        user(gpdu(case, s["enb"], SGW_U, s["s1u_teid"], message=254))
        case.require.append("same:" + ",".join(mine))
    case.require.append("every_analyzer")
    case.finish()


def control_rate(case):
    case.start()
    people = [subscriber(number) for number in range(case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 60 * US
    # the bucket is full again after 64 x 600 clocks
    time += 430 * US
    per_tap = 120 // case.taps
    for tap in range(case.taps):
        start = time + tap * 250
        for number in range(per_tap):
            s = people[(number + tap) % len(people)]
            kind = (170, 171, 176, 177)[number % 4]
            sequence = 0x10 + number * case.taps + tap
            towards_sgw = kind in (170, 177)
            elements = (build.cause(16),) if kind in (171, 177) else (build.ebi(5),) if kind == 176 else ()
            case.frame(tap, message(s, kind, towards_sgw, *elements, sequence=sequence), start)
            user_frame = case.frame(tap, uplink(case, people[number % len(people)], 128), start + 600)
            if number % 6 == 5:
                case.within(user_frame, 40 * US)
            start += 2 * US if case.taps == 2 else 1500
    case.require.append("nonzero:table:CONTROL_DROPS")
    case.finish()


def weight_live(case):
    case.start()
    config = [register_address("analyzer", "CONFIG", number) for number in range(case.analyzers)]
    people = [subscriber(number) for number in range(2 * case.analyzers)]
    time = attach(case, 0, 5 * US, people, modify=False)

    def delete(who, start):
        for s in who:
            case.frame(0, message(s, 36, True, build.ebi(5), sequence=3), start)
            case.frame(0, message(s, 37, False, build.cause(16), sequence=3), start + 5 * US)
            start += 15 * US
        return start

    # weight raised with live sessions, half of them deleted, weight lowered,
    # the rest deleted: every load must return to zero without underflow
    case.write(time + 10 * US, config[0], 0x41)
    time = delete(people[0::2], time + 20 * US)
    case.write(time + 10 * US, config[0], 0x11)
    case.write(time + 12 * US, config[1], 0xC1)
    time = delete(people[1::2], time + 20 * US)
    case.read(time + 10 * US, register_address("analyzer", "VIRTUAL_LOAD", 0), label="load_after_deletes", value=0)
    case.read(time + 10 * US, register_address("analyzer", "VIRTUAL_LOAD", 1), label="load_after_deletes_1",
              value=0)
    newcomers = [subscriber(200 + number) for number in range(2 * case.analyzers)]
    time = attach(case, 0, time + 20 * US, newcomers, modify=False) + 25 * US
    for number, s in enumerate(newcomers):
        case.frame(number % case.taps, uplink(case, s, 90), time + number * 2 * US)
    case.require.append("every_analyzer")
    case.finish()


CASES = {
    "length_limits": length_limits,
    "bad_frames": bad_frames,
    "flow_hash": flow_hash,
    "gtpu_bound": gtpu_bound,
    "gtpc_session": gtpc_session,
    "control_then_user_later": control_then_user_later,
    "user_before_control": user_before_control,
    "user_between_control": user_between_control,
    "control_long_after_user": control_long_after_user,
    "control_burst": control_burst,
    "two_taps_one_key": two_taps_one_key,
    "busy_egress": busy_egress,
    "pdn_connections": pdn_connections,
    "weights": weights,
    "gpdu_fragments": gpdu_fragments,
    "lane_backpressure": lane_backpressure,
    "r10_burst": r10_burst,
    "link_loss": link_loss,
    "reset_core": reset_core,
    "reset_sram": reset_sram,
    "reset_tx": reset_tx,
    "reset_rx": reset_rx,
    "rxc_stop": rxc_stop,
    "reset_board": reset_board,
    "first_spi_word": first_spi_word,
    "full_table": full_table,
    "pending_timeouts": pending_timeouts,
    "link_flap": link_flap,
    "three_losses": three_losses,
    "stale_lookups": stale_lookups,
    "bearer_idle": bearer_idle,
    "control_rate": control_rate,
    "weight_live": weight_live,
}

# cases for rows of the design review table, written from the specification
from cases_review import REVIEW_CASES  # noqa: E402

CASES.update(REVIEW_CASES)

# session map and health cases, and cases for lines the others leave unrun
from cases_session import SESSION_CASES  # noqa: E402
from cases_coverage import COVERAGE_CASES  # noqa: E402

CASES.update(SESSION_CASES)
CASES.update(COVERAGE_CASES)

# corner cases of the open review rows and of states the other cases leave out
from cases_corner import CORNER_CASES  # noqa: E402

CASES.update(CORNER_CASES)

# session table steps, each case with the table events it must reach
from cases_table import TABLE_CASES  # noqa: E402

CASES.update(TABLE_CASES)

# state that must not outlive a reset, and power-up with arbitrary SRAM contents
from cases_reset import RESET_CASES  # noqa: E402

CASES.update(RESET_CASES)

# the stash return waits 15.6 ms for the scrubber's first stash check
STASH_RETURN = {"stash_return": CASES.pop("stash_return")}

# per-key order and bindings across a timeout or a flush
from cases_order import ORDER_CASES  # noqa: E402

CASES.update(ORDER_CASES)

# two host flushes in full, 15.8 ms: 800 s of wall time a variant alone and up
# to 870 s beside two other runs, too close to the 900 s limit of every landing
FLUSH_DURING_FLUSH = {"flush_during_flush": CASES.pop("flush_during_flush")}

# cases too long for every landing, run by make test-top-long
LONG_CASES = {
    "pending_store_full": pending_store_full,
    **STASH_RETURN,
    **FLUSH_DURING_FLUSH,
}

# full-length rate runs of a release
from cases_release import RELEASE_CASES  # noqa: E402

LONG_CASES.update(RELEASE_CASES)

VARIANTS = ("4x4", "2x6")


def make(name, variant, netlist=False):
    case = Case(name, variant, fast_flush=not netlist)
    case.netlist = netlist
    {**CASES, **LONG_CASES}[name](case)
    return case
