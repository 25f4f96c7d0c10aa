import ipaddress

from cases import SGW_C, SGW_U, attach, create_request, create_response, message, subscriber, uplink
from cases_coverage import placed_attach, placed_key, placed_uplink
from stimulus import BYTE_NS, FCS, MAX_GOOD, MIN_GOOD, PREAMBLE, global_address, gpdu, register_address, wire_ns
from npbmodel import build  # noqa: E402
from npbmodel.hashing import BUCKET_MASK, key_hash, key_mix  # noqa: E402

US = 1000

# pending traffic starts well clear of the flushes that follow the core reset
WARM_UP = 600 * US

# the scrubber reads bucket b at b/262,144 of the second after the core reset,
# which is released some 12.7 us before the time origin of a case
BUCKET_NS = 1000000 * US / (BUCKET_MASK + 1)
RESET_BEFORE_START = 12700


def scrub_visit(bucket):
    return int(bucket * BUCKET_NS) - RESET_BEFORE_START


def key_hash_of(address, teid):
    return key_hash(int(ipaddress.IPv4Address(address)), teid)


def last_byte(case, ident):
    frame = case.frames[ident]
    return frame["time"] + (PREAMBLE + len(frame["data"]) // 2 + FCS) * BYTE_NS


def delete_request(s, sequence, ebi=5):
    return build.gtpc_frame(s["mme"], SGW_C, 36, s["sgw_teid"], sequence, build.ebi(ebi))


def delete_response(s, sequence, *extra):
    return build.gtpc_frame(SGW_C, s["mme"], 37, s["mme_teid"], sequence, build.cause(16), *extra)


def delete_key_bucket(handle, sequence):
    return key_mix(0xE0000000 | handle, 0x01000000 | sequence) & BUCKET_MASK


def sequence_for(handle, low, high, taken, start=0x10000):
    """A sequence number whose delete key for the handle has its primary bucket in [low, high)."""
    for sequence in range(start, 0xFFFFFF):
        bucket = delete_key_bucket(handle, sequence)
        if low <= bucket < high and bucket not in taken:
            taken.add(bucket)
            return sequence, bucket
    raise ValueError(f"no sequence number puts the delete key of {handle} in buckets {low} to {high}")


# cases
def inflight_overflow(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 300)
    people = [subscriber(900 + number) for number in range(48)]

    # 64-byte G-PDUs of unbound keys at line rate on every tap, faster than
    # the pending queue manager logs them, so the lane buffers fill with
    # frames answered pending and later frames are discarded at ingress
    start = 20 * US
    end = start + 80 * US
    for tap in range(case.taps):
        time = start + tap * 150
        while time < end:
            case.frame(tap, uplink(case, people[case.rng.randrange(len(people))], MIN_GOOD), time)
            time = case.free_at[case.tap_ports[tap]]

    # bindings of a third of the keys land while the lanes are full, the rest time out
    time = start + 30 * US
    for s in people[:16]:
        case.frame(0, create_request(s), time)
        case.frame(0, create_response(s), time + 2 * US)
        time += 5 * US
    time = end + 400 * US
    for number, s in enumerate(people):
        case.frame(number % case.taps, uplink(case, s, 100), time)
        time += 2 * US

    case.full_drops = True
    # with two taps the pending queue manager now keeps up with this load, so
    # the lanes fill only in the 4x4 variant
    if case.taps == 4:
        for tap in range(case.taps):
            case.require.append(f"nonzero:lane:FULL:{tap}")
    case.require.append("path:release")
    case.require.append("path:timeout")
    # the last keys time out 300 us after their frames, so the registers are
    # read only after a quiet time longer than the timeout
    case.finish(quiet_us=400, limit_us=3000)


def flushed_queue(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 300)
    owner, newcomer = subscriber(950), subscriber(951)
    # handle 64 is live before the flush
    attach(case, 0, 5 * US, [subscriber(952)], modify=False)

    # the flush times out the owner's queue early in its walk, and its four
    # records drain before the walk has passed every queue
    time = 40 * US
    for length in (300, 310, 320, 330):
        case.frame(1, uplink(case, owner, length), time)
    flush = case.free_at[case.tap_ports[1]] + 10 * US
    control = global_address("CONTROL")
    case.write(flush, control, 0x3)
    case.poll(flush, register_address("pending", "QUEUES"), 0xFFFFFFFF, 0, 100)
    case.read(flush, register_address("pending", "TIMEOUTS"), label="timed_out_by_flush", value=1)
    case.poll(flush, control, 0x1, 0, 3000)

    # the table flush cleared the slot that the drain end wrote, so the owner's
    # key queues again after the flush, beside the newcomer, which takes handle
    # 64 with generation 0 again
    time = flush + 400 * US
    time = attach(case, 0, time, [newcomer], modify=False) + 20 * US
    for round_number in range(3):
        case.frame(1, uplink(case, owner, 100 + round_number), time)
        case.frame(1, uplink(case, newcomer, 110 + round_number), time + US)
        time += 5 * US
    case.read(time + 10 * US, register_address("pending", "QUEUES"), label="owner_queued_again", value=1)
    case.poll(time + 10 * US, register_address("pending", "QUEUES"), 0xFFFFFFFF, 0, 1000)
    case.require.append("path:timeout")
    case.finish()


def freed_session_reserved(case):
    case.start()
    case.xfail = ("a draining queue whose session is freed sends its later records through reserved session "
                  "flow_hash[5:0], not the freed handle's low bits s[5:0] (Key states)")
    # sixteen sessions first, so that the owner takes handle 80 and its
    # reserved session 80[5:0] = 16 is the second sixteenth of the ring
    others = [subscriber(960 + number) for number in range(16)]
    time = attach(case, 0, 5 * US, others, spacing=6 * US, modify=False) + 10 * US
    owner = dict(subscriber(980))
    # a TEID whose flow hash names a reserved session on neither the owner's
    # analyzer nor the analyzer of reserved session 16
    owner_analyzer = 0 if case.analyzers == 4 else 4
    spec_analyzer = 16 * case.analyzers >> 6
    for teid in range(owner["s1u_teid"], owner["s1u_teid"] + 4096):
        reserved = key_hash_of(SGW_U, teid) & 63
        if (reserved * case.analyzers >> 6) not in (owner_analyzer, spec_analyzer):
            owner["s1u_teid"] = teid
            break
    else:
        raise ValueError("no TEID with a flow hash apart from both analyzers")
    hash_analyzer = (key_hash_of(SGW_U, owner["s1u_teid"]) & 63) * case.analyzers >> 6

    # sixteen maximum frames of the owner wait for the binding
    time += 10 * US
    for _ in range(16):
        case.frame(1, uplink(case, owner, MAX_GOOD), time)

    # the first session's analyzer, which is the owner's too, gets sixteen
    # maximum frames from two taps, so the release waits for egress room
    # until well after the session has been freed by its delete exchange
    flooder = others[0] if case.analyzers == 4 else others[4]
    flood_taps = (0, 1) if case.taps == 2 else (2, 3)
    time = case.free_at[case.tap_ports[1]] + 10 * US
    for tap in flood_taps:
        for _ in range(8):
            case.frame(tap, uplink(case, flooder, MAX_GOOD), time)
    time = max(case.free_at[case.tap_ports[tap]] for tap in flood_taps) - 30 * US
    case.frame(0, create_request(owner), time)
    binding = last_byte(case, case.frame(0, create_response(owner)))
    case.frame(0, delete_request(owner, 0x5000), binding + 2 * US)
    case.frame(0, delete_response(owner, 0x5000), binding + 6 * US)
    case.read(binding + 400 * US, register_address("analyzer", "FALLBACK", hash_analyzer),
              label="nothing_on_flow_hash_reserved", value=0)
    case.read(binding + 400 * US, register_address("analyzer", "FALLBACK", spec_analyzer),
              label="records_on_reserved_16", value=16)
    case.require.append("path:timeout")
    case.finish()


def active_set_full(case):
    case.start()
    timeout = 2000
    wait = 400
    case.write(1 * US, global_address("PENDING_TIMEOUT"), timeout)
    # new sessions only on analyzer 0, which carries no direct load
    for number in range(1, case.analyzers):
        case.write(2 * US, register_address("analyzer", "CONFIG", number), 0x10)
    owner = subscriber(1000)
    attach(case, 0, 5 * US, [owner], modify=False)

    # 64 keys of about 13 Mb/s each, opened 3 us apart, each bound after
    # waiting 400 us by one of 16 modify bearer requests of four F-TEIDs
    keys = [0x900000 + number for number in range(64)]
    opened = [WARM_UP + number * 3 * US for number in range(64)]
    schedule = []
    for number, teid in enumerate(keys):
        time = opened[number]
        while time < opened[number] + (wait + 400) * US:
            schedule.append((time, number % case.taps, ("user", teid, case.rng.choice([300, 400, 500, 600, 700]))))
            time += case.rng.randrange(250, 350) * US
    for group in range(16):
        contexts = [build.bearer_context(build.ebi(5 + index), build.fteid(keys[4 * group + index], SGW_U, interface=1))
                    for index in range(4)]
        schedule.append((opened[4 * group] + wait * US, 0, ("bind", group, contexts)))

    frames = []
    bound = {}
    for time, tap, (kind, first, rest) in sorted(schedule, key=lambda item: item[0]):
        if kind == "bind":
            ident = case.frame(tap, message(owner, 34, True, *rest, sequence=0x40 + first), time)
            for index in range(4):
                bound[keys[4 * first + index]] = last_byte(case, ident)
        else:
            frames.append((first, case.frame(tap, gpdu(case, owner["enb"], SGW_U, first, rest), time)))

    # every record leaves the log within the wait of its key and then spends
    # at most 197 us in the egress queue, 8 us more for the timeout tick
    for teid, ident in frames:
        wait_ns = bound[teid] - opened[keys.index(teid)]
        length = len(case.frames[ident]["data"]) // 2
        case.within(ident, wait_ns + 205 * US + 2 * wire_ns(length))

    case.exact += ["DROPS", "RECORD_DROPS", "EARLY_TIMEOUTS", "LOG_USED"]
    # frames after a binding go through the log until the drain end, which
    # trails the model's by more than its slack while the set stays full
    case.loose += [("pending", "ENQUEUED", 0), ("pending", "RELEASED", 0), ("analyzer", "RELEASED", 0)]
    case.require.append("path:release")
    case.require.append("nonzero:pending:RELEASED")
    case.finish(limit_us=4000)


def full_table_churn(case):
    case.start()
    people = [subscriber(1100 + number) for number in range(40)]
    seeded = people[:case.analyzers]
    time = attach(case, 0, 2 * US, seeded, modify=False) + 20 * US
    # every bucket and the stash hold live fallback slots
    case.fill_table(time)
    time += 20 * US

    # at the control rate, one create exchange and one delete exchange of an
    # older subscriber every 27 us, and G-PDUs of both spaced for the lookup budget
    created = list(seeded)
    for number, s in enumerate(people[case.analyzers:]):
        case.frame(0, create_request(s), time)
        case.frame(0, create_response(s), time + 7 * US)
        old = created[number % len(created)]
        case.frame(0, delete_request(old, 0x8000 + number), time + 14 * US)
        case.frame(0, delete_response(old, 0x8000 + number), time + 20 * US)
        created.append(s)
        case.frame(1 % case.taps, uplink(case, s, 100), time + 10 * US)
        case.frame(1 % case.taps, uplink(case, old, 101), time + 17 * US)
        time += 27 * US
    case.read(time + 20 * US, register_address("table", "SESSIONS_FREED"), label="sessions_freed", value=0)
    case.read(time + 20 * US, register_address("table", "INSERTS"), label="inserts_after_fill")
    case.read(time + 20 * US, global_address("IRQ_STATUS"), label="table_full_irq", value=0x2, mask=0x2)
    case.require.append("path:fallback")
    case.require.append("nonzero:table:INSERT_FAILS")
    case.require.append("nonzero:table:SESSIONS_ALLOCATED")
    case.finish()


def delete_key_scrub(case):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    # handles are taken in creation order from 64, one a create session request
    handle = 64
    taken = set()
    first_bucket, last_bucket = 200, 500
    offsets = [-3000, -2000, -1000, -500, 0, 500, 1000, 2000, 3000]

    # live delete keys that the scrubber visits while their accepted response arrives
    live = [subscriber(1200 + number) for number in range(len(offsets))]
    time = 5 * US
    plans = []
    for s in live:
        case.frame(0, create_request(s), time)
        case.frame(0, create_response(s), time + 4 * US)
        sequence, bucket = sequence_for(handle, first_bucket, last_bucket, taken)
        plans.append((s, sequence, bucket))
        handle += 1
        time += 10 * US

    # stale delete keys: a second delete request frees the session first, and
    # the late response to the first one arrives while the scrubber clears it
    stale = [subscriber(1250 + number) for number in range(len(offsets))]
    stale_plans = []
    for s in stale:
        case.frame(0, create_request(s), time)
        case.frame(0, create_response(s), time + 4 * US)
        sequence, bucket = sequence_for(handle, first_bucket, last_bucket, taken)
        stale_plans.append((s, sequence, bucket))
        handle += 1
        time += 10 * US

    # stale bound slots in slot 0 of low buckets, into which a new key is
    # inserted as the scrubber clears them
    targets = sorted(set(range(first_bucket, last_bucket, 7)) - taken)[:len(offsets)]
    leaving_keys = {f"leaving{n}": placed_key(bucket, 100000 + n, n + 1) for n, bucket in enumerate(targets)}
    arriving_keys = {f"arriving{n}": placed_key(bucket, 110000 + n, n + 20) for n, bucket in enumerate(targets)}
    leaving, time = placed_attach(case, leaving_keys, 1300, time)
    for n, name in enumerate(leaving_keys):
        s = leaving[name]
        case.frame(0, delete_request(s, 0x7000 + n), time)
        case.frame(0, delete_response(s, 0x7000 + n), time + 4 * US)
        time += 10 * US

    for s, sequence, bucket in stale_plans:
        case.frame(0, delete_request(s, sequence), time)
        case.frame(0, delete_request(s, sequence + 1), time + 4 * US)
        case.frame(0, delete_response(s, sequence + 1), time + 8 * US)
        time += 12 * US
    assert time + 20 * US < scrub_visit(first_bucket) - 40 * US, "setup runs past the first scrubber visit"

    # the racing frames go out in time order, so that none waits behind a later one
    races = []
    for (s, sequence, bucket), offset in zip(plans, offsets):
        visit = scrub_visit(bucket)
        races.append((visit - 40 * US, delete_request(s, sequence)))
        races.append((visit + offset, delete_response(s, sequence)))
        races.append((visit + 30 * US, delete_response(s, sequence, build.element(3, b"\x02"))))
    for (s, sequence, bucket), offset in zip(stale_plans, offsets):
        races.append((scrub_visit(bucket) + offset, delete_response(s, sequence)))
    arriving = {}
    for n, (name, bucket) in enumerate(zip(arriving_keys, targets)):
        s = subscriber(1350 + n)
        arriving[name] = s
        visit = scrub_visit(bucket)
        address, teid = arriving_keys[name]
        races.append((visit + offsets[n] - 4 * US, create_request(s)))
        races.append((visit + offsets[n], build.gtpc_frame(SGW_C, s["mme"], 33, s["mme_teid"], s["sequence"],
                                                           build.cause(16),
                                                           build.fteid(s["sgw_teid"], SGW_C, interface=11),
                                                           build.bearer_context(build.ebi(5),
                                                                                build.fteid(teid, address,
                                                                                            interface=1)))))
    for time, data in sorted(races, key=lambda item: item[0]):
        case.frame(0, data, time)

    # every key that should be bound is still found once the scrubber has passed
    time = scrub_visit(last_bucket) + 60 * US
    for name in arriving_keys:
        placed_uplink(case, arriving, arriving_keys, name, 90, time)
        time += 2 * US
    for name in leaving_keys:
        placed_uplink(case, leaving, leaving_keys, name, 91, time)
        time += 2 * US
    case.read(time + 10 * US, register_address("table", "SESSIONS_FREED"), label="sessions_freed",
              value=len(live) + len(stale) + len(leaving_keys))
    case.poll(time + 10 * US, register_address("pending", "QUEUES"), 0xFFFFFFFF, 0, 1000)
    case.finish(limit_us=3000)


CORNER_CASES = {
    "inflight_overflow": inflight_overflow,
    "flushed_queue": flushed_queue,
    "freed_session_reserved": freed_session_reserved,
    "active_set_full": active_set_full,
    "full_table_churn": full_table_churn,
    "delete_key_scrub": delete_key_scrub,
}
