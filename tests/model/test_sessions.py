import pytest

import messages as m
import reference as ref


def open_sessions(run, start_us, count, first=0, tap=0):
    idents = []
    for number in range(first, first + count):
        key = (m.MME, 0x10000 + number)
        idents.append(run.frame(start_us + number - first, tap, m.sender_only(key, number), f"open{number}"))
    return idents


def predict(costs, count, loads=None, usable=None):
    loads = list(loads or [0] * len(costs))
    usable = usable if usable is not None else list(range(len(costs)))
    chosen = []
    for _ in range(count):
        best = min(usable, key=lambda a: (loads[a], a))
        loads[best] += costs[best]
        chosen.append(best)
    return chosen, loads


def test_least_loaded_for_weight_with_ties(harness):
    """Specification, Choice of analyzer: smallest virtual load among live analyzers, ties to the lowest."""
    weights = [1, 2, 3, 12]
    costs = [ref.COSTS[w] for w in weights]
    run = harness("4x4")
    for analyzer, weight in enumerate(weights):
        run.weight(1 + analyzer, analyzer, weight)
    idents = open_sessions(run, 10, 40)
    chosen, loads = predict(costs, 40)
    assert [run.decision(i)["analyzer"] for i in idents] == chosen
    for analyzer in range(4):
        assert run.counter("analyzer", "SESSIONS", analyzer) == chosen.count(analyzer)
        assert run.counter("analyzer", "VIRTUAL_LOAD", analyzer) == loads[analyzer]


def test_disabled_and_down_analyzers_get_no_session(harness):
    """Specification, Liveness: a disabled analyzer gets no new session, its sessions stay on it."""
    run = harness("2x6", links=[True, True, False, True, True, True])
    idents = open_sessions(run, 10, 10)
    chosen, loads = predict([12] * 6, 10, usable=[0, 1, 3, 4, 5])
    assert [run.decision(i)["analyzer"] for i in idents] == chosen
    run.weight(50, 1, 1, enable=0)
    more = open_sessions(run, 60, 8, first=10)
    chosen_more, loads = predict([12] * 6, 8, loads, usable=[0, 3, 4, 5])
    assert [run.decision(i)["analyzer"] for i in more] == chosen_more
    assert run.counter("analyzer", "SESSIONS", 1) == chosen.count(1)
    assert run.counter("analyzer", "SESSIONS", 2) == 0


def test_imsi_reuse_two_pdn_on_s5(harness):
    """Specification, Session of a message: a create session request reuses the session of its bound IMSI key."""
    run = harness("4x4")
    imsi = "001010000000042"
    open_sessions(run, 1, 1, first=900)
    first = m.create_request(1, (m.SGW, 0x5101), [(5, (m.SGW_USER, 0x5201))], imsi=imsi, node=m.PGW, source=m.SGW)
    second = m.create_request(2, (m.SGW, 0x5102), [(6, (m.SGW_USER, 0x5202))], imsi=imsi, node=m.PGW,
                              source=m.SGW)
    run.frame(10, 0, first, "internet")
    run.frame(20, 1, second, "ims")
    run.frame(30, 2, m.user((m.SGW_USER, 0x5201)), "internet-user")
    run.frame(31, 3, m.user((m.SGW_USER, 0x5202)), "ims-user")
    assert run.counter("table", "SESSIONS_ALLOCATED") == 2
    analyzers = {run.decision(i)["analyzer"] for i in ("internet", "ims", "internet-user", "ims-user")}
    assert analyzers == {1}
    assert run.decision("ims-user")["disposition"] == "direct"


def test_connection_counting_and_repeated_delete_response(harness):
    """Specification, PDN connections: counted with connection keys, a repeated response changes nothing."""
    run = harness("4x4")
    subscriber = m.Subscriber(3)
    run.frame(10, 0, subscriber.create(ebi=5), "create")
    run.frame(20, 1, subscriber.created(ebi=5), "created5")
    run.frame(30, 0, m.create_request(40, subscriber.mme_control, [(6, (m.SGW_USER, 0x7006))],
                                      teid=subscriber.sgw_control[1]), "create6")
    run.frame(40, 1, m.create_response(40, subscriber.mme_control[1], subscriber.sgw_control, [(6, (m.SGW_USER, 0x7006))]),
              "created6")
    run.frame(41, 1, m.create_response(40, subscriber.mme_control[1], subscriber.sgw_control, [(6, (m.SGW_USER, 0x7006))]),
              "created6-again")
    handle = run.live_sessions()[0]
    entry = ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))
    assert entry["connections"] == 2

    run.frame(50, 0, m.delete_request(60, subscriber.sgw_control[1], 5), "delete5")
    run.frame(60, 1, m.delete_response(60, subscriber.mme_control[1]), "deleted5")
    run.frame(70, 1, m.delete_response(60, subscriber.mme_control[1]), "deleted5-again")
    entry = ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))
    assert entry["valid"] == 1 and entry["connections"] == 1
    assert run.counter("table", "SESSIONS_FREED") == 0
    run.frame(80, 2, m.user((m.SGW_USER, 0x7006)), "ims")
    assert run.decision("ims")["disposition"] == "direct"
    assert run.decision("ims")["analyzer"] == run.decision("create")["analyzer"]

    run.frame(90, 0, m.delete_request(61, subscriber.sgw_control[1], 6), "delete6")
    run.frame(100, 1, m.delete_response(61, subscriber.mme_control[1], cause=15), "refused6")
    assert ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))["valid"] == 1
    run.frame(110, 1, m.delete_response(61, subscriber.mme_control[1], cause=16), "deleted6")
    entry = ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))
    assert entry["valid"] == 0 and entry["generation"] == 1
    assert run.counter("table", "SESSIONS_FREED") == 1
    assert run.decision("deleted6")["analyzer"] == run.decision("create")["analyzer"]
    assert run.counter("analyzer", "SESSIONS", 0) == 0
    assert run.counter("analyzer", "VIRTUAL_LOAD", 0) == 0


def test_ageing_frees_idle_sessions(harness):
    """Specification, Ageing: each sweep increments idle, a hit clears it, AGE_LIMIT frees the session."""
    run = harness("4x4")
    run.write(1, "AGE_PERIOD", 1)
    run.write(2, "AGE_LIMIT", 2)
    quiet, busy = (m.MME, 0x9001), (m.MME, 0x9002)
    run.frame(10, 0, m.sender_only(quiet, 1))
    run.frame(11, 0, m.sender_only(busy, 2))
    run.frame(1_500_000, 1, m.user(busy), "busy")
    assert run.decision("busy")["disposition"] == "direct"
    run.advance(2_100_000)
    assert run.counter("table", "SESSIONS_AGED") == 1
    run.frame(2_200_000, 1, m.user(quiet), "quiet")
    assert run.decision("quiet")["disposition"] == "pending"
    run.frame(2_200_010, 1, m.user(busy), "busy-again")
    assert run.decision("busy-again")["disposition"] == "direct"
    run.advance(3_100_000)
    assert run.counter("table", "SESSIONS_AGED") == 1
    run.advance(4_100_000)
    assert run.counter("table", "SESSIONS_AGED") == 2
    assert sum(run.counter("analyzer", "SESSIONS", a) for a in range(4)) == 0


def test_age_period_zero_stops_sweeps(harness):
    """Register map, AGE_PERIOD: 0 stops the sweeps."""
    run = harness("4x4")
    run.write(1, "AGE_PERIOD", 0)
    run.write(2, "AGE_LIMIT", 1)
    run.frame(10, 0, m.sender_only((m.MME, 0x9001), 1))
    run.advance(2_100_000)
    assert run.counter("table", "SESSIONS_AGED") == 0
    assert run.counter("analyzer", "SESSIONS", 0) == 1


def test_age_limit_zero_never_frees(harness):
    """Register map, AGE_LIMIT: 0 never frees a session."""
    run = harness("4x4")
    run.write(1, "AGE_PERIOD", 1)
    run.write(2, "AGE_LIMIT", 0)
    run.frame(10, 0, m.sender_only((m.MME, 0x9001), 1))
    run.advance(3_100_000)
    assert run.counter("table", "SESSIONS_AGED") == 0
    handle = run.live_sessions()[0]
    assert ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))["idle"] == 3


def test_full_session_map_refuses_and_steers_by_fallback(harness):
    """Specification, Allocation: with no invalid entry the allocation is refused and SESSION_MAP_FULL counts it."""
    run = harness("4x4")
    handles = (1 << 16) - ref.RESERVED_SESSIONS
    for number in range(handles):
        run.frame(10 + number * 0.2, number % 4, m.sender_only((m.MME, 0x100000 + number), number & 0xFFFF))
    assert run.counter("table", "SESSIONS_ALLOCATED") == handles
    sender = (m.MME, 0x100000 + handles)
    run.frame(20_000, 0, m.sender_only(sender, 1), "refused")
    assert run.counter("table", "SESSION_MAP_FULL") == 1
    assert run.counter("table", "SESSIONS_ALLOCATED") == handles
    decision = run.decision("refused")
    assert decision["disposition"] == "fallback"
    assert decision["analyzer"] == ref.hash_steer(ref.key_hash(*sender), range(4))
    assert [run.counter("analyzer", "SESSIONS", a) for a in range(4)] == [handles // 4] * 4
