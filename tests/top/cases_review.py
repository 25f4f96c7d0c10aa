from cases import PGW_C, PGW_U, SGW_C, SGW_U, attach, create_request, create_response, downlink, message, \
    modify_request, subscriber, uplink
from stimulus import BYTE_NS, FCS, MAX_GOOD, MIN_GOOD, PREAMBLE, global_address, gpdu, register_address
from npbmodel import build  # noqa: E402

US = 1000

# pending traffic starts well clear of the flushes that follow the core reset
WARM_UP = 600 * US


def last_byte(case, ident):
    frame = case.frames[ident]
    return frame["time"] + (PREAMBLE + len(frame["data"]) // 2 + FCS) * BYTE_NS


def ending(case, tap, data, end):
    """A frame whose last byte reaches the tap port at the given time, or later when the port is busy."""
    return case.frame(tap, data, end - (PREAMBLE + len(data) + FCS) * BYTE_NS)


# S5/S8 exchange between the SGW and the PGW
def s5_teids(s, connection=0):
    number = s["mme_teid"] - 0x10000
    step = 0x100 * connection
    return {"sgw_s5c": 0x70000 + number + step, "sgw_s5u": 0x80000 + number + step,
            "pgw_s5c": s["pgw_teid"] + step, "pgw_s5u": s["s5u_teid"] + step, "ebi": 5 + connection,
            "sequence": 0x4000 + 4 * number + connection}


def s5_create_request(s, connection=0):
    t = s5_teids(s, connection)
    return build.gtpc_frame(SGW_C, PGW_C, 32, 0, t["sequence"], build.imsi(s["imsi"]),
                            build.fteid(t["sgw_s5c"], SGW_C, interface=6),
                            build.bearer_context(build.ebi(t["ebi"]),
                                                 build.fteid(t["sgw_s5u"], SGW_U, interface=4, instance=2)))


def s5_create_response(s, connection=0):
    t = s5_teids(s, connection)
    return build.gtpc_frame(PGW_C, SGW_C, 33, t["sgw_s5c"], t["sequence"], build.cause(16),
                            build.fteid(t["pgw_s5c"], PGW_C, interface=7),
                            build.bearer_context(build.ebi(t["ebi"]), build.cause(16),
                                                 build.fteid(t["pgw_s5u"], PGW_U, interface=5, instance=2)))


def s5_uplink(case, s, length, connection=0):
    return gpdu(case, SGW_U, PGW_U, s5_teids(s, connection)["pgw_s5u"], length)


def s5_downlink(case, s, length, connection=0):
    return gpdu(case, PGW_U, SGW_U, s5_teids(s, connection)["sgw_s5u"], length)


# cases
def drain_race(case):
    case.start()
    user_tap = 1
    offsets = [3000, 3600, 4300, 5000, 5800, 7000, 9000, 12000]
    people = [subscriber(300 + number) for number in range(len(offsets) + 2)]
    time = WARM_UP

    # short drains into an idle analyzer, the last frame swept across the drain end
    for s, offset in zip(people, offsets):
        case.frame(user_tap, uplink(case, s, 200), time)
        case.frame(user_tap, uplink(case, s, 300), time + 2 * US)
        case.frame(0, create_request(s), time + 6 * US)
        binding = last_byte(case, ending(case, 0, create_response(s), time + 16 * US))
        ending(case, user_tap, uplink(case, s, MIN_GOOD), binding + 500)
        ending(case, user_tap, uplink(case, s, MIN_GOOD), binding + 1200)
        ending(case, user_tap, uplink(case, s, 90), binding + offset)
        time = binding + 40 * US

    # long drains: four maximum frames wait, so the release waits for egress
    # room and the frames after the binding are answered pending until the
    # drain ends inside the stream of small frames
    for s in people[len(offsets):]:
        for _ in range(4):
            case.frame(user_tap, uplink(case, s, MAX_GOOD), time)
        case.frame(0, create_request(s), time + 40 * US)
        binding = last_byte(case, ending(case, 0, create_response(s), time + 55 * US))
        ending(case, user_tap, uplink(case, s, MIN_GOOD), binding + 500)
        ending(case, user_tap, uplink(case, s, MIN_GOOD), binding + 1200)
        for number in range(40):
            ending(case, user_tap, uplink(case, s, 70 + number), binding + 3 * US + number * 2 * US)
        time = binding + 120 * US

    case.require.append("path:release")
    case.require.append("nonzero:pending:RELEASED")
    case.finish(limit_us=3000)


def imsi_sessions(case):
    case.start()
    s11_tap, s5_tap = 0, 1
    others = [subscriber(600 + number) for number in range(case.analyzers - 1)]
    people = [subscriber(610 + number) for number in range(2)]
    time = attach(case, s11_tap, 2 * US, others, modify=False) + 10 * US

    def exchange(s, start):
        mine = [case.frame(s11_tap, create_request(s), start)]
        mine.append(case.frame(s5_tap, s5_create_request(s), start + 30 * US))
        mine.append(case.frame(s5_tap, s5_create_response(s), start + 60 * US))
        mine.append(case.frame(s11_tap, create_response(s), start + 90 * US))
        mine.append(case.frame(s11_tap, modify_request(s), start + 110 * US))
        mine.append(case.frame(s5_tap, s5_create_request(s, 1), start + 140 * US))
        mine.append(case.frame(s5_tap, s5_create_response(s, 1), start + 170 * US))
        return mine

    related = [exchange(s, time + number * 200 * US) for number, s in enumerate(people)]
    time += len(people) * 200 * US + 25 * US

    for round_number in range(4):
        for s, mine in zip(people, related):
            mine.append(case.frame(s11_tap, uplink(case, s, 100 + round_number), time))
            mine.append(case.frame(s11_tap, downlink(case, s, 110 + round_number), time + US))
            mine.append(case.frame(s5_tap, s5_uplink(case, s, 120 + round_number), time))
            mine.append(case.frame(s5_tap, s5_downlink(case, s, 130 + round_number), time + US))
            mine.append(case.frame(s5_tap, s5_uplink(case, s, 140 + round_number, connection=1), time + 2 * US))
            mine.append(case.frame(s5_tap, s5_downlink(case, s, 150 + round_number, connection=1), time + 3 * US))
            time += 5 * US
        for number, s in enumerate(others):
            case.frame(number % case.taps, uplink(case, s, 160 + round_number), time)
        time += 20 * US

    for mine in related:
        case.require.append("same:" + ",".join(mine))
    case.finish()


def release_during_link_loss(case):
    case.start()
    case.write(1 * US, global_address("HOLD_TIME"), 1000)
    people = [subscriber(500 + number) for number in range(case.analyzers)]
    attach(case, 0, 5 * US, people, modify=False)
    first, lost = 0, 1
    owner = people[lost]

    # sixteen maximum frames of the owner's downlink key wait for the modify bearer request
    time = WARM_UP
    for _ in range(16):
        case.frame(1, downlink(case, owner, MAX_GOOD), time)

    # the owner's uplink fills the egress queue of its analyzer from two taps,
    # so the draining queue waits for room until well past the loss
    time = case.free_at[case.tap_ports[1]]
    for _ in range(8):
        for tap in (0, 1):
            case.frame(tap, uplink(case, owner, MAX_GOOD), time)
    binding = last_byte(case, case.frame(0, modify_request(owner)))

    # the first loss starts the rebind pass, and the second extends it by a
    # full turn, so the release meets the stale session some 200 us before the pass does
    case.link(binding - 80 * US, first, False)
    case.link(binding + 10 * US, lost, False)
    case.read(binding + 40 * US, register_address("analyzer", "RELEASED", lost), label="released_to_lost", value=0)

    survivors = people[2:]
    for round_number in range(6):
        start = binding + round_number * 25 * US
        for number, s in enumerate(survivors):
            case.frame(2 % case.taps, uplink(case, s, 100 + round_number), start + number * US)
    case.read(binding + 150 * US, register_address("table", "REBIND_MOVES"), label="moved_by_release", value=2)
    time = binding + 350 * US
    for round_number in range(3):
        case.frame(1, downlink(case, owner, 200 + round_number), time)
        case.frame(0, uplink(case, owner, 210 + round_number), time + US)
        time += 10 * US
    case.read(binding + 420 * US, register_address("analyzer", "SESSIONS", lost), label="sessions_moved", value=0)
    for number, s in enumerate(people):
        case.frame(number % case.taps, uplink(case, s, 220), binding + 440 * US + number * US)
    case.require.append("path:release")
    case.require.append("nonzero:pending:RELEASED")
    case.finish(limit_us=3000)


def many_long_releases(case):
    case.start()
    timeout = 400
    case.write(1 * US, global_address("PENDING_TIMEOUT"), timeout)
    # new sessions only on analyzer 0, which also carries the bound traffic
    for number in range(1, case.analyzers):
        case.write(2 * US, register_address("analyzer", "CONFIG", number), 0x10)
    carrier = subscriber(700)
    attach(case, 0, 5 * US, [carrier], modify=False)
    keys = [subscriber(710 + number) for number in range(8)]
    schedule = []

    # eight keys of about 50 Mb/s each, opened 3 us apart and bound 45 us before their timeouts
    for number, s in enumerate(keys):
        tap = number % case.taps
        opened = WARM_UP + number * 3 * US
        time = opened
        while time < opened + (timeout - 45) * US:
            schedule.append((time, tap, s, case.rng.choice([300, 600, 1000, MAX_GOOD])))
            time += case.rng.randrange(110, 150) * US
        schedule.append((opened + (timeout - 48) * US, 0, s, "request"))
        schedule.append((opened + (timeout - 46) * US, 0, s, "response"))
        for later in (20, 70):
            schedule.append((opened + (timeout + later) * US, tap, s, case.rng.choice([300, 600, 1000])))

    # about 0.4 Gb/s of bound frames to the same analyzer throughout
    time = WARM_UP
    while time < WARM_UP + (timeout + 300) * US:
        schedule.append((time, case.taps - 1, carrier, 500))
        time += case.rng.randrange(9000, 12000)

    for time, tap, s, what in sorted(schedule, key=lambda item: item[0]):
        if what == "request":
            case.frame(tap, create_request(s), time)
        elif what == "response":
            case.frame(tap, create_response(s), time)
        else:
            case.frame(tap, uplink(case, s, what), time)

    case.exact += ["DROPS", "RECORD_DROPS", "EARLY_TIMEOUTS", "LOG_USED"]
    case.require.append("path:release")
    case.require.append("nonzero:pending:RELEASED")
    case.finish(limit_us=3000)


def control_rate_full_length(case):
    case.start()
    people = [subscriber(800 + number) for number in range(2 * case.analyzers)]
    time = attach(case, 0, 2 * US, people, modify=False) + 60 * US
    # the bucket is full again after 64 x 600 clocks
    time += 430 * US

    # every tap full of modify bearer requests with two F-TEIDs each, and a
    # bound G-PDU in every fourth place, for 1.5 ms
    end = time + 1500 * US
    for tap in range(case.taps):
        start = time + tap * 300
        number = 0
        while start < end:
            s = people[(number + tap) % len(people)]
            if number % 4 == 3:
                user = case.frame(tap, uplink(case, s, 128), start)
                if number % 40 == 3:
                    case.within(user, 40 * US)
            else:
                handover = 0x100000 * (1 + tap) + number
                case.frame(tap, message(s, 34, True,
                                        build.bearer_context(build.ebi(5),
                                                             build.fteid(s["enb_teid"] + handover, s["enb"],
                                                                         interface=0)),
                                        build.bearer_context(build.ebi(6),
                                                             build.fteid(s["enb_teid"] + handover + 0x8000,
                                                                         s["enb"], interface=0)),
                                        sequence=0x1000 + number * case.taps + tap), start)
            start = case.free_at[case.tap_ports[tap]]
            number += 1
    case.require.append("nonzero:table:CONTROL_DROPS")
    case.finish()


REVIEW_CASES = {
    "drain_race": drain_race,
    "imsi_sessions": imsi_sessions,
    "release_during_link_loss": release_during_link_loss,
    "many_long_releases": many_long_releases,
    "control_rate_full_length": control_rate_full_length,
}
