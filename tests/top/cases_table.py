from cases import message, subscriber
from cases_corner import scrub_visit
from cases_coverage import placed_attach, placed_key, placed_response, placed_uplink
from stimulus import global_address, gpdu, register_address
from npbmodel import build  # noqa: E402
from npbmodel.core import connection_held, connection_key  # noqa: E402
from npbmodel.frames import parse_frame  # noqa: E402
from npbmodel.hashing import key_mix, split_mix  # noqa: E402
from npbmodel.sessions import FIRST_HANDLE  # noqa: E402
from npbmodel.table import BUCKETS, CHURN_OPTIONS  # noqa: E402

US = 1000

# buckets from 200,000 on are read by the scrubber some 760 ms after reset,
# long after every case has ended. SPARE holds the other bucket of keys whose
# second bucket does not matter
SPARE = 240000

# key layouts, name: (primary bucket, alternate bucket), bound in this order
HIT_MOVE_HOME = {
    "owner0": (201000, SPARE), "owner1": (201000, SPARE + 1), "guest": (201000, 201500),
    "owner2": (100, SPARE + 2), "owner3": (100, SPARE + 3), "guest2": (100, 202000),
}

INSERT_GUEST_MOVE = {
    "owner0": (203000, SPARE), "owner1": (203000, SPARE + 1), "stuck": (203000, 203500),
    "owner2": (204000, SPARE + 2), "owner3": (204000, SPARE + 3), "guest": (204000, 203500),
    "newcomer": (203500, SPARE + 4),
}

INSERT_GUEST_DROP = {
    "owner0": (205000, SPARE), "owner1": (205000, SPARE + 1), "guest": (205000, 205500),
    "resident": (205500, SPARE + 2), "newcomer": (205500, SPARE + 3),
}

# the scrubbed guest lies in bucket 160, which the scrubber reads some 600 us into the run
GUEST_REMOVAL = {
    "owner2": (206000, SPARE + 2), "owner3": (206000, SPARE + 3), "guest": (206000, 160),
}

# every first relocation target is bucket 207000, whose slot 0 can move on to 207500
TWO_RELOCATIONS = {
    "target0": (207000, 207500), "target1": (207000, SPARE),
    "home0": (208000, 207000), "home1": (208000, 207000),
    "other0": (208600, 207000), "other1": (208600, 207000),
    "newcomer": (208000, 208600),
}

# two full buckets whose keys all have the other as alternate, so nothing can move
STASH_RETURN = {
    "home0": (209000, 209700), "home1": (209000, 209700),
    "other0": (209700, 209000), "other1": (209700, 209000),
    "stashed0": (209000, 209700), "stashed1": (209000, 209700),
}

# the scrubber's first stash check follows bucket 4,095
STASH_CHECK = scrub_visit(BUCKETS // CHURN_OPTIONS["stash_checks"] - 1)


def placed(layout, first=1):
    return {name: placed_key(primary, alternate, serial)
            for serial, (name, (primary, alternate)) in enumerate(layout.items(), first)}


def buckets_of(key):
    return split_mix(key_mix(*key))


def delete(case, s, time):
    case.frame(0, message(s, 36, True, build.ebi(5), sequence=3), time)
    case.frame(0, message(s, 37, False, build.cause(16), sequence=3), time + 5 * US)
    return time + 12 * US


def uplinks(case, people, keys, names, time, length=90):
    for name in names:
        placed_uplink(case, people, keys, name, length, time)
        time += 2 * US
    return time


# a never-bound key of a primary bucket, whose lookup reads the alternate bucket
# only while the primary's overflow count is not zero. Its pending queue times
# out after 100 us, so the counters are read only after a longer quiet time
PROBE_QUIET_US = 200


def probe(case, primary, serial, time):
    address, teid = placed_key(primary, SPARE + 50 + serial, 40 + serial)
    case.frame(1 % case.taps, gpdu(case, "10.3.9.1", address, teid, 96), time)
    return time + 2 * US


def alternate_reads(case, time, label, value):
    case.read(time, register_address("table", "ALTERNATE_READS"), label=label, value=value)


def hit_move_home(case, layout=HIT_MOVE_HOME):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    keys = placed(layout)
    people, time = placed_attach(case, keys, 2000, 5 * US)

    # guests behind full primaries
    time = uplinks(case, people, keys, ["guest", "guest2"], time + 20 * US)
    alternate_reads(case, time + 5 * US, "alternate_reads_guests", 2)

    # move into a stale slot
    time = delete(case, people["owner1"], time + 10 * US)
    time = delete(case, people["owner3"], time)
    time = uplinks(case, people, keys, ["guest", "guest", "owner0"], time + 20 * US)
    alternate_reads(case, time + 5 * US, "alternate_reads_moved", 3)

    # move into a slot that the scrubber emptied
    visit = scrub_visit(layout["owner3"][0])
    assert time + 20 * US < visit
    time = uplinks(case, people, keys, ["guest2", "guest2", "owner2"], visit + 40 * US)
    time = probe(case, layout["guest"][0], 1, time)
    time = probe(case, layout["guest2"][0], 2, time)
    alternate_reads(case, time + 5 * US, "alternate_reads_after", 4)
    case.table_events = {"hit_move": 2, "count_fall": 2}
    case.finish(quiet_us=PROBE_QUIET_US, limit_us=3000)


def insert_guest_move(case, layout=INSERT_GUEST_MOVE):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    keys = placed(layout)
    first = {name: key for name, key in keys.items() if name != "newcomer"}
    people, time = placed_attach(case, first, 2100, 5 * US)

    # the newcomer's primary holds two guests. The first one's primary is full,
    # so it stays, and the second moves into owner3's stale slot
    time = delete(case, people["owner3"], time + 10 * US)
    more, time = placed_attach(case, {"newcomer": keys["newcomer"]}, 2150, time + 10 * US)
    people.update(more)
    time = uplinks(case, people, keys, ["newcomer", "guest", "stuck", "owner0", "owner2"], time + 20 * US)
    time = probe(case, layout["guest"][0], 1, time)
    alternate_reads(case, time + 5 * US, "alternate_reads", 1)
    case.table_events = {"guest_move": 1, "count_fall": 1}
    case.finish(quiet_us=PROBE_QUIET_US, limit_us=3000)


def insert_guest_drop(case, layout=INSERT_GUEST_DROP):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)
    keys = placed(layout)
    first = {name: key for name, key in keys.items() if name != "newcomer"}
    people, time = placed_attach(case, first, 2200, 5 * US)
    time = uplinks(case, people, keys, ["guest"], time + 20 * US)

    # stale guest dropped by the newcomer
    time = delete(case, people["guest"], time + 10 * US)
    more, time = placed_attach(case, {"newcomer": keys["newcomer"]}, 2250, time + 10 * US)
    people.update(more)
    time = uplinks(case, people, keys, ["newcomer", "resident", "owner0", "owner1"], time + 20 * US)
    time = probe(case, layout["guest"][0], 1, time)
    alternate_reads(case, time + 5 * US, "alternate_reads", 1)
    case.table_events = {"guest_drop": 1, "count_fall": 1}
    case.finish(quiet_us=PROBE_QUIET_US, limit_us=3000)


def connection_of(response, handle):
    request = parse_frame(response)
    sender = request.fteids[0][0] if request.has_sender else None
    return connection_key(handle, connection_held(sender, request.bearer))


def guest_removal(case, layout=GUEST_REMOVAL):
    case.start()
    case.write(1 * US, global_address("PENDING_TIMEOUT"), 100)

    # the holder's session takes the third handle, and the owners fill the
    # primary bucket of its connection key, which then becomes a guest
    holder = placed_key(SPARE + 9, SPARE + 10, 1)
    response = placed_response(subscriber(2302), *holder)
    primary, _ = buckets_of(connection_of(response, FIRST_HANDLE + 2))
    keys = placed({"owner0": (primary, SPARE), "owner1": (primary, SPARE + 1)})
    keys["holder"] = holder
    keys.update(placed(layout, 10))
    people, time = placed_attach(case, {name: keys[name] for name in ("owner0", "owner1", "holder")}, 2300, 5 * US)
    more, time = placed_attach(case, {name: keys[name] for name in layout}, 2310, time)
    people.update(more)

    # removal by the delete exchange
    time = delete(case, people["holder"], time + 10 * US)
    time = probe(case, primary, 1, time + 10 * US)

    # scrubber clear of a stale guest
    time = delete(case, people["guest"], time + 10 * US)
    visit = scrub_visit(layout["guest"][1])
    assert time + 20 * US < visit
    time = uplinks(case, people, keys, ["owner0", "owner2", "owner3"], visit + 40 * US)
    time = probe(case, layout["guest"][0], 2, time)
    alternate_reads(case, time + 5 * US, "alternate_reads", 1)
    case.table_events = {"engine_guest_removal": 1, "scrubber_guest_clear": 1, "count_fall": 2}
    case.finish(quiet_us=PROBE_QUIET_US, limit_us=3000)


def two_relocations(case, layout=TWO_RELOCATIONS):
    case.start()
    keys = placed(layout)
    people, time = placed_attach(case, keys, 2400, 5 * US)
    relocations = register_address("table", "RELOCATIONS")
    case.read(time + 10 * US, relocations, label="relocations", value=2)
    case.read(time + 10 * US, register_address("table", "STASH"), label="stash_used", value=0)

    # home0 now lives in bucket 207000 and target0 in 207500, both as guests
    time = uplinks(case, people, keys, list(keys), time + 30 * US)
    alternate_reads(case, time + 5 * US, "alternate_reads", 2)
    case.table_events = {"two_relocations": 1}
    case.finish()


def stash_return(case, layout=STASH_RETURN):
    case.start()
    keys = placed(layout)
    people, time = placed_attach(case, keys, 2500, 5 * US)
    stash = register_address("table", "STASH")
    case.read(time + 10 * US, stash, label="stash_before", value=2)
    time = uplinks(case, people, keys, ["stashed0", "stashed1"], time + 20 * US)

    # one slot of each bucket goes stale. At the stash check stashed0 takes
    # home1's slot, and stashed1, finding its primary full again, other0's
    time = delete(case, people["home1"], time + 10 * US)
    time = delete(case, people["other0"], time)
    assert time + 100 * US < STASH_CHECK
    time = STASH_CHECK + 300 * US
    case.read(time, stash, label="stash_after", value=0)
    time = uplinks(case, people, keys, ["stashed0", "stashed1", "home0", "other1"], time + 10 * US)
    alternate_reads(case, time + 5 * US, "alternate_reads", 1)
    case.table_events = {"stash_insert": 2, "stash_return": 2}
    case.finish(limit_us=3000)


LAYOUTS = {
    "hit_move_home": HIT_MOVE_HOME,
    "insert_guest_move": INSERT_GUEST_MOVE,
    "insert_guest_drop": INSERT_GUEST_DROP,
    "guest_removal": GUEST_REMOVAL,
    "two_relocations": TWO_RELOCATIONS,
    "stash_return": STASH_RETURN,
}

TABLE_CASES = {
    "hit_move_home": hit_move_home,
    "insert_guest_move": insert_guest_move,
    "insert_guest_drop": insert_guest_drop,
    "guest_removal": guest_removal,
    "two_relocations": two_relocations,
    "stash_return": stash_return,
}
