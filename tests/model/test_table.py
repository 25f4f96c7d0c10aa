import pytest

import messages as m
import reference as ref

BUCKET = 1000
STEP_C = 0x00155
STEP_Y = 0x2A000
STEP_Z = 0x01234
C = BUCKET ^ STEP_C
Z = BUCKET ^ STEP_Z


def bind(run, us, key, sequence=1):
    run.frame(us, 0, m.sender_only(key, sequence))


def slots(run, bucket):
    return run.slot(bucket, 0), run.slot(bucket, 1)


def holds(slot, key):
    mix = ref.key_mix(*key)
    return slot["state"] != ref.EMPTY and slot["tag"] == ref.tag_of(mix)


def test_primary_then_alternate_and_lookups(harness):
    """Specification, Insert and Lookup: lower free primary slot, then the alternate with its overflow count."""
    (first, second, third), _ = ref.keys_in(BUCKET, STEP_C, 3)
    run = harness("4x4")
    for number, key in enumerate((first, second, third)):
        bind(run, 10 + number, key, number)
    primary0, primary1 = slots(run, BUCKET)
    assert holds(primary0, first) and primary0["alternate"] == 0
    assert holds(primary1, second) and primary1["alternate"] == 0
    alternate0, alternate1 = slots(run, C)
    assert holds(alternate0, third) and alternate0["alternate"] == 1
    assert alternate1["state"] == ref.EMPTY
    assert ref.overflow_count(primary0, primary1) == 1
    assert run.counter("table", "INSERTS") == 3
    assert run.counter("table", "LOOKUPS") == 6
    assert run.counter("table", "HITS") == 0

    for number, key in enumerate((first, second, third)):
        run.frame(20 + number, 1, m.user(key), f"user{number}")
    assert run.counter("table", "LOOKUPS") == 9
    assert run.counter("table", "HITS") == 3
    assert run.counter("table", "ALTERNATE_READS") == 1
    assert [run.decision(f"user{n}")["disposition"] for n in range(3)] == ["direct"] * 3
    assert [run.decision(f"user{n}")["analyzer"] for n in range(3)] == [0, 1, 2]


def test_overflow_count_two_bits(harness):
    """Specification, Lookup: the overflow bits of slots 0 and 1 are the low and high bit of the count."""
    keys, _ = ref.keys_in(BUCKET, STEP_C, 4)
    run = harness("4x4")
    for number, key in enumerate(keys):
        bind(run, 10 + number, key, number)
    primary0, primary1 = slots(run, BUCKET)
    assert (primary0["overflow"], primary1["overflow"]) == (0, 1)
    assert ref.overflow_count(primary0, primary1) == 2


def relocation_setup(run, fill_alternates):
    """Primary full of A keys, alternate C full of D keys, with the A keys' own alternates full when asked."""
    serial = 0
    a_keys, serial = ref.keys_in(BUCKET, STEP_Z if fill_alternates else STEP_Y, 2, serial)
    d_keys, serial = ref.keys_in(C, C ^ Z, 2, serial)
    z_keys, serial = ref.keys_in(Z, STEP_Y, 2, serial)
    sequence = 1
    for key in a_keys + d_keys + (z_keys if fill_alternates else []):
        bind(run, 10 + sequence, key, sequence)
        sequence += 1
    return a_keys, d_keys, serial


def test_relocation_from_primary(harness):
    """Specification, Insert step 3: primary slot 0 moves to its own alternate, the new key takes its slot."""
    run = harness("4x4")
    a_keys, d_keys, serial = relocation_setup(run, fill_alternates=False)
    new, _ = ref.key_in(BUCKET, STEP_C, serial)
    assert ref.overflow_count(*slots(run, BUCKET)) == 0
    bind(run, 50, new, 50)
    y = BUCKET ^ STEP_Y
    primary0, primary1 = slots(run, BUCKET)
    assert holds(primary0, new) and primary0["alternate"] == 0
    assert holds(primary1, a_keys[1])
    moved = run.slot(y, 0)
    assert holds(moved, a_keys[0]) and moved["alternate"] == 1
    assert ref.overflow_count(primary0, primary1) == 1
    assert run.counter("table", "RELOCATIONS") == 1
    assert run.counter("table", "STASH") == 0
    for number, key in enumerate(a_keys + d_keys + [new]):
        run.frame(60 + number, 1, m.user(key), f"user{number}")
        assert run.decision(f"user{number}")["disposition"] == "direct"


def test_relocation_into_alternate_bucket(harness):
    """Specification, Insert step 3: the new key takes a moved resident's slot in its alternate bucket."""
    serial = 0
    a_keys, serial = ref.keys_in(BUCKET, STEP_Z, 2, serial)
    z_keys, serial = ref.keys_in(Z, STEP_Y, 2, serial)
    d_keys, serial = ref.keys_in(C, 0x0ABCD, 2, serial)
    new, serial = ref.key_in(BUCKET, STEP_C, serial)
    run = harness("4x4")
    for number, key in enumerate(a_keys + z_keys + d_keys):
        bind(run, 10 + number, key, number)
    bind(run, 50, new, 50)
    alternate0, alternate1 = slots(run, C)
    assert holds(alternate0, new) and alternate0["alternate"] == 1
    assert holds(alternate1, d_keys[1])
    moved = run.slot(C ^ 0x0ABCD, 0)
    assert holds(moved, d_keys[0]) and moved["alternate"] == 1
    assert ref.overflow_count(*slots(run, BUCKET)) == 1
    assert ref.overflow_count(*slots(run, C)) == 1
    assert run.counter("table", "RELOCATIONS") == 1
    for number, key in enumerate(a_keys + z_keys + d_keys + [new]):
        run.frame(60 + number, 1, m.user(key), f"user{number}")
        assert run.decision(f"user{number}")["disposition"] == "direct", number


def stuck_table(run):
    serial = 0
    a_keys, serial = ref.keys_in(BUCKET, STEP_Z, 2, serial)
    z_keys, serial = ref.keys_in(Z, STEP_Y, 2, serial)
    d_keys, serial = ref.keys_in(C, C ^ Z, 2, serial)
    for number, key in enumerate(a_keys + z_keys + d_keys):
        bind(run, 10 + number, key, number)
    return serial


def test_stash_then_full_table(harness):
    """Specification, Insert steps 4 and full table: 16 stash entries, then fallback steering and INSERT_FAILS."""
    run = harness("4x4")
    serial = stuck_table(run)
    extra, serial = ref.keys_in(BUCKET, STEP_C, 17, serial)
    for number, key in enumerate(extra[:16]):
        bind(run, 100 + number, key, 100 + number)
    assert run.counter("table", "STASH") == 16
    assert run.counter("table", "RELOCATIONS") == 0
    assert run.counter("table", "INSERT_FAILS") == 0
    assert len(run.stash()) == 16

    last = extra[16]
    run.frame(200, 2, m.user(last), "full")
    decision = run.decision("full")
    assert decision["disposition"] == "fallback"
    assert decision["analyzer"] == ref.hash_steer(ref.key_hash(*last), [0, 1, 2, 3])
    assert run.counter("table", "INSERT_FAILS") == 1
    assert run.counter("pending", "QUEUES") == 0
    assert run.counter("table", "STASH") == 16

    run.frame(210, 2, m.user(extra[5]), "stashed")
    assert run.decision("stashed")["disposition"] == "direct"
    run.finish()
    assert run.path_of("full") == "fallback"
    assert run.counter("analyzer", "FALLBACK", decision["analyzer"]) == 1


def test_pending_slots_are_never_moved(harness):
    """Specification, Insert step 3: residents that are pending are not candidates."""
    serial = 0
    pending, serial = ref.keys_in(BUCKET, STEP_Y, 2, serial)
    d_keys, serial = ref.keys_in(C, C ^ Z, 2, serial)
    z_keys, serial = ref.keys_in(Z, STEP_Y, 2, serial)
    new, serial = ref.key_in(BUCKET, STEP_C, serial)
    run = harness("4x4")
    for number, key in enumerate(d_keys + z_keys):
        bind(run, 10 + number, key, number)
    run.frame(20, 1, m.user(pending[0]))
    run.frame(21, 1, m.user(pending[1]))
    bind(run, 30, new, 30)
    primary0, primary1 = slots(run, BUCKET)
    assert primary0["state"] == primary1["state"] == ref.PENDING
    assert run.counter("table", "RELOCATIONS") == 0
    assert run.counter("table", "STASH") == 1


def test_overflow_count_falls_when_scrubber_clears(harness):
    """Specification, Insert and Scrubber: clearing a slot with alternate set lowers its primary's count."""
    keys, _ = ref.keys_in(BUCKET, STEP_C, 3)
    run = harness("4x4")
    run.write(1, "AGE_PERIOD", 1)
    run.write(2, "AGE_LIMIT", 1)
    for number, key in enumerate(keys):
        bind(run, 10 + number, key, number)
    assert ref.overflow_count(*slots(run, BUCKET)) == 1
    run.advance(2_000_000)
    assert run.counter("table", "SESSIONS_AGED") == 3
    assert run.slot(C, 0)["state"] == ref.EMPTY
    assert ref.overflow_count(*slots(run, BUCKET)) == 0


def test_stale_alternate_slot_is_not_reused(harness):
    """Specification, Table layout: a slot in its alternate bucket is free only once empty."""
    far = 200000
    step = far ^ 7
    keys, serial = ref.keys_in(7, step, 3)
    run = harness("4x4")
    run.write(1, "AGE_PERIOD", 1)
    run.write(2, "AGE_LIMIT", 1)
    for number, key in enumerate(keys):
        bind(run, 10 + number, key, number)
    assert holds(run.slot(far, 0), keys[2]) and run.slot(far, 0)["alternate"] == 1
    run.advance(1_000_100)
    assert run.counter("table", "SESSIONS_AGED") == 3
    resident, _ = ref.key_in(far, 0x10, serial)
    bind(run, 1_000_200, resident, 99)
    assert run.slot(far, 0)["state"] == ref.BOUND and holds(run.slot(far, 0), keys[2])
    assert holds(run.slot(far, 1), resident)
