import json
import random
import sys
import tempfile
import traceback
from pathlib import Path

from . import build
from .core import CYCLE, MICROSECOND, RESET_FLUSH_TIME, SECOND, Model, ModelError
from .frames import parse_frame
from .hashing import alternate_bucket, choose_live, crc32, ip_hash, key_mix, key_unmix, split_mix
from .layout import GTP, NPB, register_address
from .sessions import SESSIONS, Analyzer, SessionMap
from .sram import Sram, parity
from .stimulus import run
from .sv import PackageError, parse_package
from .table import CHURN_OPTIONS, Table, overflow_count

CYCLES_PER_US = MICROSECOND // CYCLE
BUCKETS_PER_CHECK = (1 << NPB.BUCKET_BITS) // CHURN_OPTIONS["stash_checks"]
SGW = "10.2.0.2"
MME = "10.2.0.1"


def test_package_numbers():
    assert NPB.struct_width("slot_t") == 70
    assert NPB.struct_width("record_header_t") == 70
    assert GTP.GTPU_G_PDU == 255 and GTP.IE_FTEID == 87


def test_package_error():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "bad_pkg.sv"
        path.write_text("package bad_pkg;\n  localparam logic [3:0] TOO_BIG = 5'd17;\nendpackage\n")
        try:
            parse_package(path)
        except PackageError:
            return
    raise AssertionError("an oversized literal was accepted")


def test_hashes():
    assert crc32(b"123456789") == 0xCBF43926
    assert key_mix(0x0A000001, 0x12345678) == 0xC618DBB0B5CFB095
    assert key_unmix(key_mix(0xDEADBEEF, 7)) == (0xDEADBEEF, 7)
    assert ip_hash(1, 2, 17, 1000, 2152) == ip_hash(2, 1, 17, 2152, 1000)
    assert choose_live(0xFFFF, [0, 2, 5]) == 5 and choose_live(0, [1, 3]) == 1


def test_parser():
    frame = build.gtpu_frame("10.1.0.1", "10.0.0.2", 0x100, vlans=((0x88A8, 10), (0x8100, 20)))
    request = parse_frame(frame)
    assert request.kind == NPB.REQ_GTPU
    assert request.key == (build.ipv4_to_int("10.0.0.2"), 0x100)

    frame = build.gtpu_frame("2001:db8::1", "2001:db8::2", 0x200)
    value = int.from_bytes(build.address("2001:db8::2"), "big")
    folded = (value ^ value >> 32 ^ value >> 64 ^ value >> 96) & 0xFFFFFFFF
    assert parse_frame(frame).key == (folded, 0x200)

    request = parse_frame(create_request(5, "001010123456789", 0x11, 0x100))
    assert request.kind == NPB.REQ_GTPC0 and request.has_sender and request.has_imsi
    assert request.fteids == [(build.ipv4_to_int(MME), 0x11), (build.ipv4_to_int(SGW), 0x100)]
    assert request.imsi >> 56 == 0x0 and request.imsi & 0xF == 9


def create_request(sequence, imsi, control_teid, user_teid, sgw_user=SGW):
    return build.gtpc_frame(MME, SGW, GTP.GTPC_CREATE_SESSION_REQUEST, 0, sequence,
                            build.imsi(imsi), build.fteid(control_teid, MME, interface=10),
                            build.bearer_context(build.ebi(5), build.fteid(user_teid, sgw_user, interface=0)))


def create_response(sequence, control_teid, bearer, user_teid):
    return build.gtpc_frame(SGW, MME, GTP.GTPC_CREATE_SESSION_RESPONSE, control_teid, sequence, build.cause(16),
                            build.fteid(0x9000 + control_teid, SGW, interface=11),
                            build.bearer_context(build.ebi(bearer), build.fteid(user_teid, "10.0.0.9", interface=1)))


def sent(model, analyzer=None):
    return [record for record in model.output
            if record["type"] == "tx" and (analyzer is None or record["analyzer"] == analyzer)]


def register(model, group, name, index=0):
    return model.registers()[f"0x{register_address(group, name, index):04X}"]


def test_release_order():
    model = Model("4x4")
    time = 100
    for number in range(3):
        model.frame(time, 0, build.gtpu_frame("10.1.0.1", SGW, 0x100), f"early{number}")
        time += 200
    model.frame(time, 1, create_request(1, "001010123456789", 0x11, 0x100), "create")
    for number in range(2):
        time += 200
        model.frame(time, 0, build.gtpu_frame("10.1.0.1", SGW, 0x100), f"late{number}")
    model.run_out()
    user = [record["id"] for record in sent(model) if record["key"] == [build.ipv4_to_int(SGW), 0x100]]
    assert user == ["early0", "early1", "early2", "late0", "late1"], user
    assert len({record["analyzer"] for record in sent(model)}) == 1
    assert register(model, "pending", "RELEASED") == 3
    assert register(model, "table", "SESSIONS_ALLOCATED") == 1


def test_timeout():
    model = Model("2x6")
    model.write(10, register_address("global", "PENDING_TIMEOUT"), 100)
    for number in range(4):
        model.frame(100 + 20 * CYCLES_PER_US * number, 0, build.gtpu_frame("10.1.0.1", SGW, 0x300), number)
    model.run_out()
    records = sent(model)
    assert [record["path"] for record in records] == ["timeout"] * 4
    assert records[0]["time"] >= 100 * CYCLES_PER_US
    assert register(model, "pending", "TIMEOUTS") == 1
    assert register(model, "pending", "TIMEOUT_FRAMES") == 4
    model.frame(200 * CYCLES_PER_US, 0, build.gtpu_frame("10.1.0.1", SGW, 0x300), "after")
    model.run_out()
    assert sent(model)[-1]["path"] == "fallback" and sent(model)[-1]["analyzer"] == records[0]["analyzer"]


def test_connections():
    model = Model("4x4")
    time = 100

    def step(frame, ident):
        nonlocal time
        model.frame(time, 1, frame, ident)
        time += 500

    step(create_request(1, "001010123456789", 0x11, 0x100), "create")
    step(create_response(1, 0x11, 5, 0x500), "response5")
    step(create_response(2, 0x11, 6, 0x600), "response6")
    step(create_response(2, 0x11, 6, 0x600), "response6again")
    handle = next(h for h in range(NPB.RESERVED_SESSIONS, 70) if model.sessions.valid[h])
    assert model.sessions.connections[handle] == 2
    delete = build.gtpc_frame(MME, SGW, GTP.GTPC_DELETE_SESSION_REQUEST, 0x9011, 7, build.ebi(5))
    answer = build.gtpc_frame(SGW, MME, GTP.GTPC_DELETE_SESSION_RESPONSE, 0x11, 7, build.cause(16))
    step(delete, "delete")
    step(answer, "deleted")
    assert model.sessions.valid[handle] and model.sessions.connections[handle] == 1
    step(build.gtpc_frame(MME, SGW, GTP.GTPC_DELETE_SESSION_REQUEST, 0x9011, 8, build.ebi(6)), "delete6")
    step(build.gtpc_frame(SGW, MME, GTP.GTPC_DELETE_SESSION_RESPONSE, 0x11, 8, build.cause(16)), "deleted6")
    assert not model.sessions.valid[handle]
    assert register(model, "table", "SESSIONS_FREED") == 1


def test_link_loss():
    model = Model("4x4")
    time = 100
    for number in range(8):
        model.frame(time, 1, create_request(number, f"00101012345{number:04d}", 0x20 + number, 0x200 + number),
                    f"create{number}")
        time += 300
    assert [a.sessions for a in model.analyzers] == [2, 2, 2, 2]
    model.link(time, 0, False)
    model.run_out()
    model.advance((time + 2000 * CYCLES_PER_US) * CYCLE)
    assert model.analyzers[0].sessions == 0 and model.analyzers[0].epoch == 1
    assert sorted(a.sessions for a in model.analyzers[1:]) == [2, 3, 3]
    assert register(model, "table", "REBIND_MOVES") == 2
    model.write(time + 3000 * CYCLES_PER_US, register_address("analyzer", "CONFIG", 1), 0x41)
    assert model.analyzers[1].load == model.analyzers[1].sessions * 3


def test_table_overflow():
    table = Table(Sram())
    bucket, step = 12345, 0x2F0F
    keys = []
    for high in range(1, 9):
        tag = (high << NPB.BUCKET_BITS) | (high ^ step)
        keys.append(key_unmix((tag << NPB.BUCKET_BITS) | bucket))
    for number, key in enumerate(keys):
        found, probe = table.lookup(key)
        assert found is None
        assert table.insert(probe, number + 100, 0, NPB.SLOT_BOUND) is not None
    for number, key in enumerate(keys):
        found, _ = table.lookup(key)
        assert found is not None and found.slot["handle"] == number + 100
    assert overflow_count(table.read_bucket(bucket)) == 2
    assert table.stash_used() == 4 and table.relocations == 0
    for address, word in table.sram.words.items():
        assert parity(word) == 0, hex(address)
    mix = key_mix(*keys[2])
    assert split_mix(mix)[0] == bucket and alternate_bucket(bucket, split_mix(mix)[1]) != bucket


def test_scrubber_return():
    model = Model("4x4")
    bucket, step = 4321, 0x1F0F
    keys = []
    for high in range(1, 6):
        tag = (high << NPB.BUCKET_BITS) | (high ^ step)
        keys.append(key_unmix((tag << NPB.BUCKET_BITS) | bucket))
    other = alternate_bucket(bucket, split_mix(key_mix(*keys[0]))[1])
    handles = [model.sessions.allocate() for _ in keys]
    for key, handle in zip(keys, handles):
        _, probe = model.table.lookup(key)
        model.table.insert(probe, handle, model.sessions.generation[handle], NPB.SLOT_BOUND)
    assert overflow_count(model.table.peek(bucket)) == 2 and model.table.stash_used() == 1

    # a stale primary slot is free, so the first alternate slot returns into it
    model.sessions.free(handles[0])
    model.scrub_bucket(other)
    primary, alternate = model.table.peek(bucket), model.table.peek(other)
    assert primary[0]["tag"] == split_mix(key_mix(*keys[2]))[1] and primary[0]["alternate"] == 0
    assert alternate[0]["state"] == NPB.SLOT_EMPTY and overflow_count(primary) == 1

    # the stash entry goes to its alternate bucket once a slot there is free
    model.scrub_stash()
    assert model.table.stash_used() == 0 and overflow_count(model.table.peek(bucket)) == 2
    for key, handle in zip(keys[1:], handles[1:]):
        found, _ = model.table.lookup(key, model.slot_live)
        assert found is not None and found.slot["handle"] == handle
    assert model.table.returns == 2 and model.table.relocations == 0


def key_at(bucket, step, number):
    high = number + 1
    tag = (high << NPB.BUCKET_BITS) | (high ^ step)
    return key_unmix((tag << NPB.BUCKET_BITS) | bucket)


def put(table, key, handle, state=NPB.SLOT_BOUND):
    found, probe = table.lookup(key)
    assert found is None
    return table.insert(probe, handle, 0, state)


def where(table, key):
    found, _ = table.lookup(key)
    return found.place, found.slot["alternate"]


def test_churn_two_relocations():
    table = Table(Sram(), **CHURN_OPTIONS)
    home, alternate = 1000, 1000 ^ 0x155
    target, beside = home ^ 0x1234, alternate ^ 0x2A000
    far = target ^ 0x0ABC
    assert len({home, alternate, target, beside, far, beside ^ 0x3001}) == 6
    residents = [key_at(home, 0x1234, n) for n in range(2)] + [key_at(alternate, 0x2A000, n) for n in range(2)]
    fillers = [key_at(target, 0x0ABC, n) for n in range(2)] + [key_at(beside, 0x3001, n) for n in range(2)]
    for number, key in enumerate(residents + fillers):
        assert put(table, key, 100 + number) is not None
    new = key_at(home, 0x155, 7)
    assert put(table, new, 200) is not None
    assert where(table, new) == (("bucket", home, 0), 0)
    assert where(table, residents[0]) == (("bucket", target, 0), 1)
    assert where(table, fillers[0]) == (("bucket", far, 0), 1)
    assert overflow_count(table.peek(home)) == 1 and overflow_count(table.peek(target)) == 1
    assert table.relocations == 2 and table.steps[3] == 1 and table.stash_used() == 0


def test_churn_returns():
    table = Table(Sram(), **CHURN_OPTIONS)
    home, other = 2000, 2000 ^ 0x777
    owners = [key_at(home, 0x111, n) for n in range(2)]
    guest = key_at(home, 0x777, 2)
    for number, key in enumerate(owners + [guest]):
        put(table, key, 100 + number)
    assert where(table, guest) == (("bucket", other, 0), 1) and overflow_count(table.peek(home)) == 1

    # a guest in the new key's primary goes back to its own primary, which has room again
    resident = key_at(other, 0x999, 3)
    put(table, resident, 110)
    found, _ = table.lookup(owners[0])
    table.remove(found)
    new = key_at(other, 0x5555, 4)
    put(table, new, 120)
    assert where(table, new) == (("bucket", other, 0), 0)
    assert where(table, guest) == (("bucket", home, 0), 0)
    assert overflow_count(table.peek(home)) == 0 and table.returns == 1

    # a hit in the alternate bucket moves home into an empty slot
    late = key_at(home, 0x2222, 5)
    put(table, late, 130)
    assert where(table, late) == (("bucket", home ^ 0x2222, 0), 1) and overflow_count(table.peek(home)) == 1
    found, _ = table.lookup(owners[1])
    table.remove(found)
    found, _ = table.lookup(late)
    assert found.place == ("bucket", home, 1) and table.hit_moves == 1
    assert table.peek(home ^ 0x2222)[0]["state"] == NPB.SLOT_EMPTY
    assert overflow_count(table.peek(home)) == 0
    assert where(table, late) == (("bucket", home, 1), 0) and table.hit_moves == 1


def test_churn_stash_and_empty_first():
    table = Table(Sram(), live=lambda handle, generation: handle != 101, **CHURN_OPTIONS)
    home, other = 3000, 3000 ^ 0x4321
    pending = [key_at(home, 0x1F, n) for n in range(2)] + [key_at(other, 0x2F, n) for n in range(2)]
    for number, key in enumerate(pending):
        put(table, key, 100 + number, NPB.SLOT_PENDING)
    new = key_at(home, 0x4321, 4)
    placed = put(table, new, 200)
    assert placed.place == ("stash", 0) and table.stash_used() == 1
    found, _ = table.lookup(pending[1])
    table.remove(found)
    assert table.reinsert_stash(0) and table.stash_used() == 0
    assert where(table, new) == (("bucket", home, 1), 0)

    # a stale bound slot 0 is passed over for an empty slot 1
    bucket = 5000
    first = key_at(bucket, 0x3F, 0)
    put(table, first, 101)
    chosen = key_at(bucket, 0x3F, 1)
    put(table, chosen, 102)
    assert where(table, chosen) == (("bucket", bucket, 1), 0)


def test_churn_stale_slots():
    dead = set()
    table = Table(Sram(), live=lambda handle, generation: handle not in dead, **CHURN_OPTIONS)
    home, other = 6000, 6000 ^ 0x0F0F
    owners = [key_at(home, 0x1111, n) for n in range(2)]
    guest = key_at(home, 0x0F0F, 2)
    resident = key_at(other, 0x2222, 3)
    for number, key in enumerate(owners + [guest, resident]):
        put(table, key, 100 + number)
    assert where(table, guest) == (("bucket", other, 0), 1) and overflow_count(table.peek(home)) == 1

    # a stale guest gives up its slot, and its own primary's count falls
    dead.add(102)
    new = key_at(other, 0x3333, 4)
    put(table, new, 110)
    assert where(table, new) == (("bucket", other, 0), 0)
    assert overflow_count(table.peek(home)) == 0 and table.drops == 1

    # a hit in the alternate bucket takes a stale slot of its primary
    late = key_at(home, 0x4444, 5)
    put(table, late, 120)
    assert where(table, late) == (("bucket", home ^ 0x4444, 0), 1)
    dead.add(101)
    found, _ = table.lookup(late)
    assert found.place == ("bucket", home, 1) and table.hit_moves == 1
    assert where(table, late) == (("bucket", home, 1), 0) and overflow_count(table.peek(home)) == 0


def test_churn_guest_cap():
    table = Table(Sram(), **dict(CHURN_OPTIONS, guest_cap=True))
    home = 7000
    owners = [key_at(home, 0x100, n) for n in range(2)]
    guests = [key_at(home, 0x200 + n, 2 + n) for n in range(3)]
    for number, key in enumerate(owners + guests):
        put(table, key, 100 + number)
    assert overflow_count(table.peek(home)) == 3

    # a fourth guest would leave the count unable to fall, so the key goes to the stash
    extra = key_at(home, 0x300, 6)
    placed = put(table, extra, 110)
    assert placed.place == ("stash", 0) and overflow_count(table.peek(home)) == 3
    found, _ = table.lookup(guests[0])
    table.remove(found)
    assert overflow_count(table.peek(home)) == 2


def test_churn_stash_check_in_pass():
    model = Model("4x4", table_options=CHURN_OPTIONS)
    handle = model.sessions.allocate()
    key = key_at(777, 0x55, 0)
    mix = key_mix(*key)
    slot = {"tag": split_mix(mix)[1], "handle": handle, "generation": model.sessions.generation[handle],
            "state": NPB.SLOT_BOUND, "alternate": 0, "overflow": 0}
    model.table.stash[3] = (mix, slot)
    model.scrub_bucket_visits = BUCKETS_PER_CHECK - 2
    model.scrub_step()
    assert model.table.stash_used() == 1
    model.scrub_step()
    assert model.table.stash_used() == 0
    found, _ = model.table.lookup(key, model.slot_live)
    assert found.place == ("bucket", 777, 0)


def test_fragments():
    model = Model("4x4")
    inner = build.udp(build.gtpu(0x700, bytes(60)), GTP.UDP_PORT_GTPU, GTP.UDP_PORT_GTPU)
    first = build.ethernet(build.ipv4(inner[:48], "10.1.0.1", SGW, identification=99, more=True), 0x0800)
    later = build.ethernet(build.ipv4(inner[48:], "10.1.0.1", SGW, identification=99, offset=6), 0x0800)
    model.frame(100, 0, first, "first")
    model.frame(300, 0, later, "later")
    model.frame(500, 1, create_request(1, "001010123456780", 0x31, 0x700), "create")
    model.run_out()
    user = [record["id"] for record in sent(model) if record["id"] in ("first", "later")]
    assert user == ["first", "later"], user
    assert register(model, "pending", "ENQUEUED") == 2
    assert register(model, "lane", "FRAGMENTS") == 1 and register(model, "table", "FRAGMENT_MISSES") == 0


def test_control_rate():
    model = Model("2x6", control_rate=True)
    for number in range(NPB.CONTROL_TOKEN_DEPTH + 6):
        model.frame(100 + number, 0, create_request(number, f"0010101234{number:05d}", 0x40 + number, 0x900 + number),
                    number)
    assert register(model, "table", "CONTROL_DROPS") == 6
    assert register(model, "table", "SESSIONS_ALLOCATED") == NPB.CONTROL_TOKEN_DEPTH


def test_flush_and_descriptor():
    model = Model("4x4")
    frame = build.gtpu_frame("10.1.0.1", SGW, 0x800)
    model.frame(100, 0, frame, "waiting")
    queue = model.queues[0]
    value, errors = model.sram.read_pair(NPB.DESCRIPTOR_BASE // 2 + queue.number)
    descriptor = NPB.unpack("queue_descriptor_t", value)
    assert errors == 0
    assert descriptor["session"] == parse_frame(frame).flow_hash & (NPB.RESERVED_SESSIONS - 1)
    assert descriptor["bucket"] == split_mix(key_mix(*parse_frame(frame).key))[0]
    model.frame(300, 1, create_request(1, "001010123456781", 0x51, 0x801), "create")
    model.write(500, register_address("global", "CONTROL"), 3)
    model.run_out()
    assert register(model, "pending", "TIMEOUTS") == 1
    assert sum(a.sessions for a in model.analyzers) == 0
    assert sent(model)[-1]["path"] in ("timeout", "direct")


def test_flush_queue_drain():
    # the waiting key's record leaves ahead of its later frame, a new key takes
    # no queue, and the table is cleared once the last queue is freed, or where
    # a trace says so
    for traced in (False, True):
        model = Model("4x4", drain_traced=traced)
        model.write(10, register_address("global", "PENDING_TIMEOUT"), 30000)
        model.frame(100, 0, build.gtpu_frame("10.1.0.1", SGW, 0x800), "early")
        model.write(500, register_address("global", "CONTROL"), 3)
        assert not model.queues and register(model, "pending", "TIMEOUTS") == 1
        assert model.flush_draining == traced and model.flushing() != traced
        model.frame(501, 0, build.gtpu_frame("10.1.0.1", SGW, 0x800), "late")
        model.frame(502, 1, build.gtpu_frame("10.1.0.2", SGW, 0x900), "new")
        assert not model.queues and register(model, "pending", "ENQUEUED") == 1
        if traced:
            # the slot written at the drain end survives until the table flush
            key = parse_frame(build.gtpu_frame("10.1.0.1", SGW, 0x800)).key
            assert model.table.lookup(key, model.slot_live)[0] is not None
            model.drained(600)
            assert not model.flush_draining and model.flushing()
        model.run_out()
        order = [record["id"] for record in sent(model)]
        assert sorted(order) == ["early", "late", "new"] and order.index("early") < order.index("late")
        assert sum(a.sessions for a in model.analyzers) == 0


def test_ageing():
    model = Model("4x4")
    model.write(1, register_address("global", "AGE_PERIOD"), 1)
    model.write(2, register_address("global", "AGE_LIMIT"), 1)
    model.write(3, register_address("global", "PENDING_TIMEOUT"), 100)
    model.frame(100, 1, create_request(1, "001010123456789", 0x11, 0x100), "create")
    frame = build.gtpu_frame("10.1.0.1", "10.9.0.2", 0x777)
    model.frame(200, 0, frame, "first")
    model.advance(SECOND + SECOND // 10)
    assert register(model, "table", "SESSIONS_AGED") == 1
    assert sum(a.sessions for a in model.analyzers) == 0
    model.frame((SECOND + SECOND // 5) // CYCLE, 0, frame, "second")
    model.run_out()
    assert [record["path"] for record in sent(model) if record["id"] in ("first", "second")] == ["timeout"] * 2
    assert register(model, "pending", "TIMEOUTS") == 2


def test_core_reset():
    model = Model("4x4")
    model.frame(100, 1, create_request(1, "001010123456789", 0x11, 0x100), "create")
    model.frame(300, 0, build.gtpu_frame("10.1.0.1", SGW, 0x100), "before")
    model.frame(400, 0, build.gtpu_frame("10.1.0.1", SGW, 0x300), "waiting")
    model.write(500, register_address("global", "RESET"), 1)
    model.frame(1000, 0, build.gtpu_frame("10.1.0.1", SGW, 0x100), "flushing")
    model.frame(1000 + RESET_FLUSH_TIME // CYCLE, 0, build.gtpu_frame("10.1.0.1", SGW, 0x100), "after")
    model.run_out()
    assert register(model, "table", "SESSIONS_ALLOCATED") == 0
    assert register(model, "pending", "ENQUEUED") == 1
    assert [(record["id"], record["path"]) for record in sent(model)][-2:] == [("flushing", "fallback"),
                                                                               ("after", "timeout")]


def test_allocation_laps():
    analyzers = [Analyzer(0)]
    sessions = SessionMap(analyzers)
    ring = SESSIONS - NPB.RESERVED_SESSIONS
    for number in range(NPB.ALLOCATION_LAPS * ring):
        handle = sessions.allocate()
        assert handle == NPB.RESERVED_SESSIONS + number % ring, (number, handle)
        sessions.free(handle)
    assert sessions.laps == NPB.ALLOCATION_LAPS
    assert sessions.allocate() is None and sessions.full == 1
    sessions.laps = 0
    assert sessions.allocate() == NPB.RESERVED_SESSIONS

    # the search that makes the seventh wrap still allocates
    sessions.laps = NPB.ALLOCATION_LAPS - 1
    sessions.next_handle = SESSIONS - 1
    sessions.valid[SESSIONS - 1] = 1
    assert sessions.allocate() == NPB.RESERVED_SESSIONS + 1
    assert sessions.laps == NPB.ALLOCATION_LAPS and sessions.allocate() is None


def test_stimulus():
    gpdu = build.gtpu_frame("10.1.0.1", SGW, 0x900).hex()
    lines = [json.dumps({"type": "config", "variant": "4x4", "start": 5000}),
             json.dumps({"type": "frame", "time": 6000, "tap": 0, "id": "flushing", "data": gpdu}),
             json.dumps({"type": "frame", "time": 5000 + RESET_FLUSH_TIME // CYCLE, "tap": 0, "id": "after", "data": gpdu})]
    lines += [json.dumps({"type": "frame", "time": 800_000 + number, "tap": 1, "id": f"control{number}",
                          "data": create_request(number, f"0010101234{number:05d}", 0x40 + number,
                                                 0x900 + number).hex()})
              for number in range(NPB.CONTROL_TOKEN_DEPTH + 3)]
    output = run(lines)
    decisions = {record["id"]: record["disposition"] for record in output if record["type"] == "decision"}
    assert decisions["flushing"] == "fallback" and decisions["after"] == "pending"
    assert [decisions[f"control{number}"] for number in range(NPB.CONTROL_TOKEN_DEPTH - 1, NPB.CONTROL_TOKEN_DEPTH + 3)] \
        == ["direct", "discard", "discard", "discard"]
    values = output[-2]["values"]
    assert values[f"0x{register_address('table', 'CONTROL_DROPS'):04X}"] == 3
    assert values[f"0x{register_address('lane', 'FRAMES', 1):04X}"] == NPB.CONTROL_TOKEN_DEPTH + 3
    output = run([json.dumps({"type": "config", "flush": False}), lines[1]])
    assert [record["disposition"] for record in output if record["type"] == "decision"] == ["pending"]
    for bad in ([lines[0], json.dumps({"type": "frame", "time": 4999, "tap": 0, "data": gpdu})],
                [json.dumps({"type": "config", "flush": 1})], ["{"]):
        try:
            run(bad)
        except ModelError:
            continue
        raise AssertionError(f"accepted {bad}")


def random_traffic(seed, variant, events):
    generator = random.Random(seed)
    model = Model(variant)
    model.write(1, register_address("global", "PENDING_TIMEOUT"), generator.choice([50, 200, 2000]))
    time = 100
    user = []
    for number in range(events):
        time += generator.randint(1, 400)
        choice = generator.random()
        subscriber = generator.randrange(40)
        tap = generator.randrange(len(model.tap_ports))
        if choice < 0.6:
            model.frame(time, tap, build.gtpu_frame("10.1.0.1", SGW, 0x1000 + subscriber), number)
            user.append((number, tap, subscriber))
        elif choice < 0.75:
            model.frame(time, tap, create_request(number, f"0010100000{subscriber:05d}", 0x100 + subscriber,
                                                  0x1000 + subscriber), number)
        elif choice < 0.85:
            model.frame(time, tap, create_response(number, 0x100 + subscriber, 5 + subscriber % 3, 0x5000), number)
        elif choice < 0.95:
            model.frame(time, tap, build.ethernet(bytes(46), 0x0806, source=f"02:00:00:00:00:{subscriber:02x}"),
                        number)
        elif choice < 0.98:
            analyzer = generator.randrange(len(model.analyzers))
            model.link(time, analyzer, not model.analyzers[analyzer].link)
        else:
            analyzer = generator.randrange(len(model.analyzers))
            model.write(time, register_address("analyzer", "CONFIG", analyzer),
                        1 | generator.choice([1, 2, 3, 4, 6, 12, 5]) << 4)
    model.run_out()
    return model, user


def test_random_traffic():
    for seed, variant in ((1, "4x4"), (2, "2x6")):
        model, user = random_traffic(seed, variant, 800)
        place = {record["id"]: (record["analyzer"], record["index"]) for record in sent(model)}
        last = {}
        for number, tap, subscriber in user:
            if number in place:
                analyzer, index = place[number]
                assert last.get((subscriber, tap, analyzer), -1) < index, (seed, number)
                last[(subscriber, tap, analyzer)] = index
        counts = [0] * len(model.analyzers)
        for handle in range(NPB.RESERVED_SESSIONS, len(model.sessions.valid)):
            if model.sessions.valid[handle]:
                counts[model.sessions.analyzer[handle]] += 1
        assert counts == [a.sessions for a in model.analyzers]
        assert all(a.load == a.sessions * a.cost for a in model.analyzers)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
