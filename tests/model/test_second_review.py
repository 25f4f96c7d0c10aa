import pytest

import messages as m
import reference as ref
from test_review import release_case

WORD_BYTES = 8
MAXIMUM_FRAME_WORDS = 190


def held_before_each_release(run, analyzer):
    """Egress words held when each release record starts, rebuilt from the transmit records."""
    held = []
    ends = []
    link_free = 0
    for record in run.tx(analyzer):
        length = len(record["data"]) // 2
        entered = record["time"]
        if record["path"] in ("release", "timeout"):
            held.append(sum(words for end, words in ends if end > entered))
        start = max(entered, link_free)
        link_free = start + (max(length, 60) + 24) * 8 * 90 / 1000
        ends.append((link_free, -(-length // WORD_BYTES)))
    return held


def test_c1_imsi_key_across_s11_and_s5(harness):
    """Design review C1: S11 and S5/S8 tapped together, one subscriber, one session, one analyzer."""
    run = harness("4x4")
    run.frame(1, 0, m.sender_only((m.MME, 0x1), 1))
    imsi = "001010000000777"
    sgw_s5 = (m.SGW, 0x5500)
    sgw_s5_user = (m.SGW_USER, 0x5501)
    pgw_control = (m.PGW, 0x6600)
    pgw_user = (m.PGW_USER, 0x6601)
    sgw_s1_user = (m.SGW_USER, 0x4401)
    run.frame(10, 0, m.create_request(1, (m.MME, 0x4400), [(5, sgw_s1_user)], imsi=imsi), "s11-create")
    run.frame(20, 1, m.create_request(2, sgw_s5, [(5, sgw_s5_user)], imsi=imsi, node=m.PGW, source=m.SGW),
              "s5-create")
    run.frame(30, 2, m.create_response(2, sgw_s5[1], pgw_control, [(5, pgw_user)], node=m.SGW, source=m.PGW),
              "s5-created")
    run.frame(40, 3, m.user(pgw_user), "s5-up")
    run.frame(41, 3, m.user(sgw_s5_user), "s5-down")
    run.frame(42, 0, m.user(sgw_s1_user), "s1-up")
    run.finish()
    names = ("s11-create", "s5-create", "s5-created", "s5-up", "s5-down", "s1-up")
    assert {run.analyzer_of(name) for name in names} == {1}
    assert all(run.decision(name)["disposition"] == "direct" for name in names)
    assert run.counter("table", "SESSIONS_ALLOCATED") == 2


def test_c2_release_waits_for_two_frames(harness):
    """Specification, Release: a record starts only while the egress queue holds at most 380 words."""
    run = harness("4x4")
    release_case(run, 0)
    held = held_before_each_release(run, 0)
    assert len(held) >= 82
    assert max(held) <= 2 * MAXIMUM_FRAME_WORDS


def test_c2_release_beside_bound_traffic_drops_nothing(harness):
    """Design review C2: a release beside 0.9 Gb/s of bound frames drops none of them."""
    run = harness("4x4")
    _, direct_ids = release_case(run, 0.9)
    assert len(direct_ids) > 3000
    assert run.drops() == []
    assert run.counter("analyzer", "TX_FRAMES", 0) == len(run.tx(0))


def test_c3_fallback_key_moved_by_pass_and_aged(harness):
    """Design review C3: a timed-out key lives on a reserved session, moved by the pass and aged by the scrubber."""
    key = (m.SGW_USER, 0xC3)
    reserved = ref.key_hash(*key) & 63
    first = ref.reserved_analyzer(reserved, [0, 1, 2, 3])
    survivors = [a for a in range(4) if a != first]
    second = ref.reserved_analyzer(reserved, survivors)
    run = harness("4x4")
    run.write(1, "PENDING_TIMEOUT", 100)
    run.write(2, "AGE_LIMIT", 1)
    run.frame(10, 0, m.user(key), "early0")
    run.frame(20, 1, m.user(key), "early1")
    run.advance(150)
    assert run.counter("pending", "TIMEOUTS") == 1
    run.frame(200, 2, m.user(key), "bound")
    assert run.decision("bound")["disposition"] == "fallback"
    assert run.decision("bound")["analyzer"] == first
    run.link(300, first, False)
    run.advance(700)
    assert run.counter("table", "REBIND_MOVES") == 1
    run.frame(800, 3, m.user(key), "moved")
    assert run.decision("moved")["disposition"] == "fallback"
    assert run.decision("moved")["analyzer"] == second
    run.advance(2_100_000)
    run.frame(2_100_010, 0, m.user(key), "aged")
    assert run.decision("aged")["disposition"] == "pending"
    run.finish()
    assert [run.path_of(name) for name in ("early0", "early1", "bound", "moved")] == ["timeout"] * 2 + ["fallback"] * 2
    assert run.counter("pending", "TIMEOUT_FRAMES") == 3
    assert run.counter("analyzer", "FALLBACK", first) == 3
    assert run.counter("analyzer", "FALLBACK", second) == 2
    assert run.counter("analyzer", "SESSIONS", second) == 0


def test_c4_five_thousand_new_keys(harness):
    """Design review C4: 5,000 unbound 64-byte keys within 3.4 ms all get their own pending queue."""
    run = harness("4x4")
    idents = []
    for number in range(5000):
        key = (m.SGW_USER, 0xC40000 + number)
        idents.append(run.frame(10 + 0.68 * number, number % 4, m.user(key)))
    queues = {run.decision(ident)["queue"] for ident in idents}
    assert all(run.decision(ident)["disposition"] == "pending" for ident in idents)
    assert len(queues) == 5000
    assert run.counter("pending", "QUEUES") == 5000
    assert run.counter("pending", "ENQUEUED") == 5000
    assert run.counter("pending", "EARLY_TIMEOUTS") == 0
    assert run.counter("table", "INSERT_FAILS") == 0


def test_c5_retransmitted_delete_response(harness):
    """Design review C5: a retransmitted accepted delete session response changes nothing."""
    run = harness("4x4")
    subscriber = m.Subscriber(55)
    run.frame(10, 0, subscriber.create(ebi=5), "create")
    run.frame(20, 1, subscriber.created(ebi=5), "created")
    run.frame(30, 0, m.create_request(90, subscriber.mme_control, [(6, (m.SGW_USER, 0x7777))],
                                      teid=subscriber.sgw_control[1]))
    run.frame(40, 1, m.create_response(90, subscriber.mme_control[1], subscriber.sgw_control, [(6, (m.SGW_USER, 0x7777))]))
    run.frame(50, 0, m.delete_request(91, subscriber.sgw_control[1], 6))
    run.frame(60, 1, m.delete_response(91, subscriber.mme_control[1]), "deleted")
    handle = run.live_sessions()[0]
    before = ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))
    assert before["connections"] == 1
    lookups = run.counter("table", "LOOKUPS")
    for number in range(3):
        run.frame(70 + number, 1, m.delete_response(91, subscriber.mme_control[1]), f"again{number}")
    assert ref.unpack(ref.SESSION_FIELDS, run.session_word(handle)) == before
    assert run.counter("table", "SESSIONS_FREED") == 0
    assert run.counter("table", "LOOKUPS") == lookups + 3 * 2
    run.frame(100, 2, subscriber.uplink(), "user")
    assert run.decision("user")["disposition"] == "direct"
    assert run.decision("user")["analyzer"] == run.decision("create")["analyzer"]


def test_queue_pool_full_times_out_the_oldest(harness):
    """Specification, Storage: a new key at a pending allocation point times that queue out early."""
    run = harness("2x6")
    total = 45056
    for number in range(total):
        run.frame(10 + 0.5 * number, number % 2, m.user((m.SGW_USER, 0xD00000 + number)))
    assert run.counter("pending", "QUEUES") == total
    oldest = (m.SGW_USER, 0xD00000)
    extra = (m.SGW_USER, 0xE00000)
    run.frame(22_600, 0, m.user(extra), "extra")
    assert run.counter("pending", "EARLY_TIMEOUTS") == 1
    assert run.counter("pending", "TIMEOUTS") == 0
    decision = run.decision("extra")
    assert decision["disposition"] == "fallback"
    assert decision["analyzer"] == ref.hash_steer(ref.key_hash(*extra), range(6))
    run.frame(22_610, 1, m.user(extra), "extra-again")
    assert run.decision("extra-again")["disposition"] == "pending"
    run.advance(22_700)
    run.frame(22_710, 0, m.user(oldest), "oldest-again")
    assert run.decision("oldest-again")["disposition"] == "fallback"
    assert run.decision("oldest-again")["analyzer"] == ref.reserved_analyzer(ref.key_hash(*oldest) & 63, range(6))


def test_log_full_drops_oldest_records(harness):
    """Specification, Log full: the oldest pending queue is timed out early, then the oldest records go."""
    run = harness("4x4")
    key = (m.SGW_USER, 0xF00)
    reserved = ref.reserved_analyzer(ref.key_hash(*key) & 63, range(4))
    gap = (1518 + 20) * 8 / 1000
    idents = {tap: [] for tap in range(4)}
    for number in range(int(12_000 / gap)):
        for tap in range(4):
            idents[tap].append(run.frame(10 + number * gap + 0.01 * tap, tap, m.user(key, 1518)))
    run.finish()
    enqueued = run.counter("pending", "ENQUEUED")
    dropped = run.counter("pending", "RECORD_DROPS")
    assert enqueued == sum(len(ids) for ids in idents.values())
    assert run.counter("pending", "EARLY_TIMEOUTS") == 1
    assert run.counter("pending", "TIMEOUTS") == 0
    assert dropped > 0
    assert run.counter("pending", "TIMEOUT_FRAMES") + dropped == enqueued
    assert run.counter("analyzer", "DROPS", reserved) == dropped
    assert len(run.tx(reserved)) == enqueued - dropped
    sent = run.sent_ids(reserved)
    for tap in range(4):
        ids = set(idents[tap])
        assert [ident for ident in sent if ident in ids] == [ident for ident in idents[tap] if ident in set(sent)]
