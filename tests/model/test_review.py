import pytest

import builders as b
import messages as m
import reference as ref

LARGE = 1518
LARGE_GAP_US = LARGE * 8 / 50e6 * 1e6


def session_counts(run):
    counts = [0] * run.analyzers
    for handle in run.live_sessions():
        counts[ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))["analyzer"]] += 1
    return counts


def assert_sessions_consistent(run):
    counts = session_counts(run)
    assert counts == [run.counter("analyzer", "SESSIONS", a) for a in range(run.analyzers)]
    for analyzer in range(run.analyzers):
        assert run.counter("analyzer", "VIRTUAL_LOAD", analyzer) == 12 * counts[analyzer]
    return counts


def open_subscribers(run, start_us, count, spacing_us=1.0, tap=0):
    keys = []
    for number in range(count):
        user = (m.SGW_USER, 0x800000 + number)
        run.frame(start_us + spacing_us * number, tap,
                  m.create_request(number, (m.MME, 0x700000 + number), [(5, user)]), f"open{number}")
        keys.append(user)
    return keys


def release_case(run, direct_rate):
    """A 50 Mb/s key waits 20 ms for its binding, beside direct traffic on the same analyzer."""
    late = (m.SGW_USER, 0x51)
    events = []
    if direct_rate:
        loaded = (m.SGW_USER, 0x52)
        run.frame(5, 1, m.create_request(1, (m.MME, 0x61), [(5, loaded)]), "loaded-open")
        for number in range(3):
            run.frame(6 + number, 1, m.sender_only((m.MME, 0x70 + number), 10 + number))
        gap = (LARGE + 20) * 8 / direct_rate / 1e3
        events += [(time, "direct") for time in times_between(100, 45_000, gap)]
    events += [(time, "late") for time in times_between(100, 45_000, LARGE_GAP_US)]
    events.append((20_100.5, "bind"))
    late_ids, direct_ids = [], []
    for time, kind in sorted(events):
        if kind == "bind":
            run.frame(time, 3, m.create_request(2, (m.MME, 0x62), [(5, late)]), "late-open")
        elif kind == "late":
            late_ids.append(run.frame(time, 0, m.user(late, LARGE), f"late{len(late_ids)}"))
        else:
            tap = 1 + len(direct_ids) % 3
            direct_ids.append(run.frame(time, tap, m.user(loaded, LARGE), f"direct{len(direct_ids)}"))
    run.finish()
    return late_ids, direct_ids


def times_between(start, end, gap):
    times = []
    time = start
    while time < end:
        times.append(round(time, 2))
        time += gap
    return times


def test_r1_release_into_idle_analyzer(harness):
    """Design review R1: a 50 Mb/s key released after 20 ms into an idle analyzer, no drop, in order."""
    run = harness("4x4")
    late_ids, _ = release_case(run, 0)
    assert run.analyzer_of("late-open") == 0
    assert [i for i in run.sent_ids(0) if i.startswith("late") and i != "late-open"] == late_ids
    assert run.drops() == []
    assert run.counter("analyzer", "DROPS", 0) == 0
    assert run.counter("pending", "RECORD_DROPS") == 0
    assert run.counter("pending", "TIMEOUTS") == 0
    assert run.counter("pending", "RELEASED") >= 82
    assert all(run.path_of(i) == "release" for i in late_ids[:82])


def test_r1_release_into_loaded_analyzer(harness):
    """Design review R1: the same release into an analyzer carrying 0.9 Gb/s, no drop, in order."""
    run = harness("4x4")
    late_ids, direct_ids = release_case(run, 0.9)
    assert run.analyzer_of("late-open") == run.analyzer_of("loaded-open") == 0
    sent = run.sent_ids(0)
    assert [i for i in sent if i.startswith("late") and i != "late-open"] == late_ids
    for tap in (1, 2, 3):
        ids = [i for i in direct_ids if int(i[6:]) % 3 == tap - 1]
        assert [i for i in sent if i in set(ids)] == ids
    assert run.drops() == []
    assert run.counter("analyzer", "DROPS", 0) == 0
    assert run.counter("pending", "RECORD_DROPS") == 0
    assert run.counter("pending", "TIMEOUTS") == 0


def test_r2_link_back_during_pass(harness):
    """Design review R2: the link returns 200 us into the pass, old sessions leave and never come back."""
    run = harness("4x4")
    keys = open_subscribers(run, 10, 400, spacing_us=0.5)
    assert assert_sessions_consistent(run) == [100, 100, 100, 100]
    on_zero = [key for number, key in enumerate(keys) if number % 4 == 0]
    run.link(1000, 0, False)
    run.link(1200, 0, True)
    for number, key in enumerate(on_zero):
        run.frame(1011 + number * 0.5, 1, m.user(key), f"during{number}")
    run.advance(2000)
    assert assert_sessions_consistent(run)[0] == 0
    assert run.counter("table", "REBIND_MOVES") == 100
    assert run.counter("analyzer", "STATE", 0) >> 4 == 1
    run.advance(3300)
    assert run.counter("analyzer", "STATE", 0) & 0x2
    for number, key in enumerate(keys):
        run.frame(3400 + number * 0.2, 2, m.user(key), f"after{number}")
    for number in range(4):
        key = (m.SGW_USER, 0x900000 + number)
        run.frame(3500 + number, 3, m.create_request(900 + number, (m.MME, 0x910000 + number), [(5, key)]),
                  f"new{number}")
    run.finish()
    for number in range(len(on_zero)):
        assert run.analyzer_of(f"during{number}") != 0
    for number in range(len(keys)):
        assert run.analyzer_of(f"after{number}") != 0
    assert [run.analyzer_of(f"new{number}") for number in range(4)] == [0, 0, 0, 0]
    assert run.counter("table", "REBIND_MOVES") == 100


def test_r2_three_losses_2x6(harness):
    """Design review R2: three analyzers lost 100 us apart, each one's sessions on survivors within 1 ms."""
    run = harness("2x6")
    keys = open_subscribers(run, 10, 600, spacing_us=0.5)
    assert assert_sessions_consistent(run) == [100] * 6
    for analyzer in range(3):
        run.link(1000 + 100 * analyzer, analyzer, False)
    run.advance(2000)
    counts = assert_sessions_consistent(run)
    assert counts == [0, 0, 0, 200, 200, 200]
    # the pass reaches handles 64 to 663 in its first 3.7 us, so analyzer 0's sessions spread over 1 to 5
    # (120 each). The pass then wraps to those handles again only after both later losses, and moves
    # analyzers 1 and 2 together onto 3 to 5.
    assert run.counter("table", "REBIND_MOVES") == 100 + 2 * 120
    for number, key in enumerate(keys):
        run.frame(2100 + number * 0.2, number % 2, m.user(key), f"after{number}")
    run.finish()
    assert all(run.analyzer_of(f"after{number}") >= 3 for number in range(len(keys)))


def test_r2_each_loss_cleared_within_1ms(harness):
    """Design review R2: sampled 1 ms after each loss, the lost analyzer holds no session."""
    run = harness("2x6")
    open_subscribers(run, 10, 600, spacing_us=0.5)
    for analyzer in range(3):
        run.link(1000 + 100 * analyzer, analyzer, False)
    for analyzer in range(3):
        run.advance(2000 + 100 * analyzer)
        assert run.counter("analyzer", "SESSIONS", analyzer) == 0


def test_r5_weight_change_with_live_sessions(harness):
    """Design review R5: the virtual load is recomputed from the count at each weight write."""
    run = harness("4x4")
    subscribers = [m.Subscriber(number) for number in range(8)]
    for number, subscriber in enumerate(subscribers):
        run.frame(10 + 2 * number, 0, subscriber.create(), f"create{number}")
        run.frame(11 + 2 * number, 1, subscriber.created(), f"created{number}")
    assert [run.decision(f"create{n}")["analyzer"] for n in range(8)] == [0, 1, 2, 3] * 2
    run.weight(100, 0, 4)
    assert run.counter("analyzer", "VIRTUAL_LOAD", 0) == 2 * 3
    extra = [m.Subscriber(100 + number) for number in range(8)]
    loads = [6, 24, 24, 24]
    costs = [3, 12, 12, 12]
    expected = []
    for number, subscriber in enumerate(extra):
        run.frame(200 + 2 * number, 0, subscriber.create(), f"extra{number}")
        run.frame(201 + 2 * number, 1, subscriber.created(), f"extra-created{number}")
        best = min(range(4), key=lambda a: (loads[a], a))
        loads[best] += costs[best]
        expected.append(best)
    assert [run.decision(f"extra{n}")["analyzer"] for n in range(8)] == expected
    count = 2 + expected.count(0)
    assert run.counter("analyzer", "VIRTUAL_LOAD", 0) == 3 * count
    run.weight(300, 0, 1)
    assert run.counter("analyzer", "VIRTUAL_LOAD", 0) == 12 * count
    assert run.counter("analyzer", "SESSIONS", 0) == count
    time = 400
    for subscriber in subscribers + extra:
        run.frame(time, 0, m.delete_request(subscriber.next_sequence(), subscriber.sgw_control[1], 5))
        run.frame(time + 1, 1, m.delete_response(subscriber.sequence, subscriber.mme_control[1]))
        time += 2
    assert run.counter("table", "SESSIONS_FREED") == 16
    for analyzer in range(4):
        assert run.counter("analyzer", "SESSIONS", analyzer) == 0
        assert run.counter("analyzer", "VIRTUAL_LOAD", analyzer) == 0
    run.weight(500, 1, 2)
    final = [m.Subscriber(200 + number) for number in range(6)]
    for number, subscriber in enumerate(final):
        run.frame(600 + number, 0, subscriber.create(), f"final{number}")
    assert [run.decision(f"final{n}")["analyzer"] for n in range(6)] == [0, 1, 2, 3, 1, 0]


def pdn_subscriber(run, subscriber, start):
    run.frame(start, 0, subscriber.create(ebi=5), "create")
    run.frame(start + 10, 1, subscriber.created(ebi=5), "created")
    run.frame(start + 20, 0, m.message(b.MODIFY_BEARER_REQUEST, subscriber.next_sequence(), subscriber.sgw_control[1],
                                       m.SGW, m.MME, [m.bearer(5, subscriber.enb_user)]), "modify")
    run.frame(start + 30, 1, m.message(b.MODIFY_BEARER_RESPONSE, subscriber.sequence, subscriber.mme_control[1],
                                       m.MME, m.SGW, [b.cause_element(16)]), "modified")


def test_r6_two_connections_one_deleted(harness):
    """Design review R6: deleting one of two PDN connections keeps the other on its analyzer."""
    run = harness("4x4")
    run.frame(1, 0, m.sender_only((m.MME, 0x1), 1))
    subscriber = m.Subscriber(7)
    pdn_subscriber(run, subscriber, 10)
    ims_user = (m.SGW_USER, 0x3F0007)
    ims_enb = (m.ENB, 0x4F0007)
    run.frame(100, 0, m.create_request(subscriber.next_sequence(), subscriber.mme_control, [(6, ims_user)],
                                       teid=subscriber.sgw_control[1]), "create-ims")
    run.frame(110, 1, m.create_response(subscriber.sequence, subscriber.mme_control[1], None, [(6, ims_user)]),
              "created-ims")
    run.frame(120, 0, m.message(b.MODIFY_BEARER_REQUEST, subscriber.next_sequence(), subscriber.sgw_control[1],
                                m.SGW, m.MME, [m.bearer(6, ims_enb)]), "modify-ims")
    analyzer = run.decision("create")["analyzer"]
    assert analyzer == 1
    run.frame(200, 0, m.delete_request(subscriber.next_sequence(), subscriber.sgw_control[1], 5), "delete")
    run.frame(210, 1, m.delete_response(subscriber.sequence, subscriber.mme_control[1]), "deleted")
    for number in range(5):
        run.frame(300 + 10 * number, 2, m.user(ims_user), f"ims-up{number}")
        run.frame(305 + 10 * number, 3, m.user(ims_enb), f"ims-down{number}")
    run.finish()
    for number in range(5):
        for name in (f"ims-up{number}", f"ims-down{number}"):
            assert run.decision(name)["disposition"] == "direct"
            assert run.analyzer_of(name) == analyzer
    assert run.counter("table", "SESSIONS_FREED") == 0


def relocation(run):
    run.frame(1, 0, m.sender_only((m.MME, 0x1), 1))
    subscriber = m.Subscriber(9)
    pdn_subscriber(run, subscriber, 10)
    analyzer = run.decision("create")["analyzer"]
    new_sgw = b.ip4("10.2.0.12")
    new_mme = (m.MME, 0x1A0009)
    new_control = (new_sgw, 0x2A0009)
    new_user = (b.ip4("10.5.0.12"), 0x3A0009)
    new_enb = (b.ip4("10.4.0.7"), 0x4A0009)
    run.frame(100, 0, m.create_request(200, new_mme, [(5, new_user)], imsi=subscriber.imsi, node=new_sgw),
              "relocate")
    run.frame(110, 1, m.create_response(200, new_mme[1], new_control, [(5, new_user)], node=m.MME, source=new_sgw),
              "relocated")
    run.frame(120, 0, m.message(b.MODIFY_BEARER_REQUEST, 201, new_control[1], new_sgw, m.MME,
                                [m.bearer(5, new_enb)]), "modify-new")
    run.frame(130, 1, m.message(b.MODIFY_BEARER_RESPONSE, 201, new_mme[1], m.MME, new_sgw, [b.cause_element(16)]),
              "modified-new")
    allocated = run.counter("table", "SESSIONS_ALLOCATED")
    run.frame(200, 0, m.delete_request(202, subscriber.sgw_control[1], 5), "delete-old")
    run.frame(210, 1, m.delete_response(202, subscriber.mme_control[1]), "deleted-old")
    for number in range(5):
        run.frame(300 + 10 * number, 2, m.user(new_user), f"up{number}")
        run.frame(305 + 10 * number, 3, m.user(new_enb), f"down{number}")
    run.frame(400, 0, m.message(b.RELEASE_ACCESS_BEARERS_REQUEST, 203, new_control[1], new_sgw, m.MME), "release")
    run.finish()
    return analyzer, allocated


def test_r6_sgw_relocation_session_follows(harness):
    """Design review R6: the create session request to the new SGW joins the subscriber's session."""
    run = harness("4x4")
    analyzer, allocated = relocation(run)
    assert analyzer == 1
    for name in ("relocate", "relocated", "modify-new", "modified-new", "delete-old", "deleted-old"):
        assert run.analyzer_of(name) == analyzer, name
    assert allocated == 2


def test_r6_sgw_relocation_traffic_stays(harness):
    """Design review R6: after an SGW relocation the subscriber's traffic stays on its analyzer."""
    run = harness("4x4")
    analyzer, _ = relocation(run)
    assert run.counter("table", "SESSIONS_FREED") == 0
    for number in range(5):
        for name in (f"up{number}", f"down{number}"):
            assert run.decision(name)["disposition"] == "direct", name
            assert run.analyzer_of(name) == analyzer, name
    assert run.analyzer_of("release") == analyzer


def r7_subscriber(run, subscriber, start, tap):
    s = subscriber
    frames = []

    def send(offset, frame, name, tap_number=tap):
        ident = f"s{s.number}-{name}"
        run.frame(start + offset, tap_number, frame, ident)
        frames.append(ident)

    sgw, mme = s.sgw_control[1], s.mme_control[1]
    voice_up = (m.SGW_USER, 0x500000 + s.number)
    voice_down = (m.ENB, 0x600000 + s.number)
    enb_again = (m.ENB, 0x700000 + s.number)
    send(0, s.create(), "create")
    send(1, s.created(), "created")
    send(2, m.message(b.MODIFY_BEARER_REQUEST, s.next_sequence(), sgw, m.SGW, m.MME, [m.bearer(5, s.enb_user)]),
         "modify")
    send(3, m.message(b.MODIFY_BEARER_RESPONSE, s.sequence, mme, m.MME, m.SGW, [b.cause_element(16)]), "modified")
    send(4, s.uplink(), "up")
    send(5, s.downlink(), "down")
    send(6, m.message(b.RELEASE_ACCESS_BEARERS_REQUEST, s.next_sequence(), sgw, m.SGW, m.MME), "release")
    send(7, m.message(b.RELEASE_ACCESS_BEARERS_RESPONSE, s.sequence, mme, m.MME, m.SGW, [b.cause_element(16)]),
         "released")
    send(8, m.message(b.DOWNLINK_DATA_NOTIFICATION, s.next_sequence(), mme, m.MME, m.SGW, [b.ebi_element(5)]),
         "notify")
    send(9, m.message(b.DOWNLINK_DATA_NOTIFICATION_ACK, s.sequence, sgw, m.SGW, m.MME, [b.cause_element(16)]),
         "notified")
    send(10, m.message(b.MODIFY_BEARER_REQUEST, s.next_sequence(), sgw, m.SGW, m.MME, [m.bearer(5, enb_again)]),
         "service")
    send(11, m.user(enb_again), "down-again")
    send(12, m.message(b.CREATE_BEARER_REQUEST, s.next_sequence(), mme, m.MME, m.SGW, [m.bearer(0, voice_up)]),
         "bearer")
    send(13, m.message(b.CREATE_BEARER_RESPONSE, s.sequence, sgw, m.SGW, m.MME,
                       [b.cause_element(16), m.bearer(6, voice_down)]), "bearer-done")
    for number in range(4):
        send(14 + number, m.user(voice_up, 200), f"voice-up{number}", tap_number=(tap + number) % 4)
        send(14.5 + number, m.user(voice_down, 200), f"voice-down{number}", tap_number=(tap + number + 1) % 4)
    send(20, m.user(s.enb_user, message=b.END_MARKER), "end-marker")
    first, later = b.fragments(m.SGW_USER, s.sgw_user[1], identification=s.number)
    send(21, first, "first-fragment")
    send(21.2, later, "later-fragment")
    return frames


def test_r7_subscriber_messages_by_key(harness):
    """Design review R7: idle transition, dedicated bearer, end marker and fragments on the subscriber's analyzer."""
    run = harness("4x4")
    subscribers = [m.Subscriber(20 + number) for number in range(8)]
    frames = {}
    for number, subscriber in enumerate(subscribers):
        frames[subscriber.number] = r7_subscriber(run, subscriber, 100 + 40 * number, number % 4)
    run.finish()
    places = set()
    for subscriber in subscribers:
        home = run.analyzer_of(f"s{subscriber.number}-create")
        places.add(home)
        for ident in frames[subscriber.number]:
            assert run.analyzer_of(ident) == home, ident
            assert run.decision(ident)["disposition"] == "direct", ident
    assert places == {0, 1, 2, 3}
    assert run.counter("pending", "ENQUEUED") == 0
    assert sum(run.counter("lane", "FRAGMENTS", lane) for lane in range(4)) == 8
    assert run.counter("table", "FRAGMENT_MISSES") == 0


def test_r8_direct_frame_after_bind_keeps_order(harness):
    """Design review R8: frames answered pending around the binding leave before the next direct frame."""
    run = harness("4x4")
    key = (m.SGW_USER, 0x88)
    run.frame(10, 0, m.user(key, LARGE), "f1")
    run.frame(30, 0, m.user(key, LARGE), "f2")
    run.frame(100, 2, m.create_request(1, (m.MME, 0x89), [(5, key)]), "bind")
    run.frame(100.5, 0, m.user(key, LARGE), "f3")
    run.frame(101.2, 1, m.user(key, LARGE), "f4")
    run.frame(105, 0, m.user(key, LARGE), "f5")
    run.frame(125, 1, m.user(key, LARGE), "f6")
    run.finish()
    analyzer = run.analyzer_of("bind")
    sent = [i for i in run.sent_ids(analyzer) if i.startswith("f")]
    assert [i for i in sent if i in ("f1", "f2", "f3", "f5")] == ["f1", "f2", "f3", "f5"]
    assert sent.index("f4") < sent.index("f6")
    assert sent.index("f1") < sent.index("f6")
    assert sorted(sent) == ["f1", "f2", "f3", "f4", "f5", "f6"]


def test_r13_lookups_meet_the_pass(harness):
    """Design review R13: lookups of stale sessions during the pass, each session moved exactly once."""
    run = harness("4x4")
    keys = open_subscribers(run, 10, 4000, spacing_us=0.25)
    assert assert_sessions_consistent(run) == [1000] * 4
    on_zero = [key for number, key in enumerate(keys) if number % 4 == 0]
    run.link(2000, 0, False)
    for number, key in enumerate(reversed(on_zero[-200:])):
        run.frame(2010.05 + 0.05 * number, 1 + number % 3, m.user(key), f"stale{number}")
    run.advance(3000)
    counts = assert_sessions_consistent(run)
    assert counts[0] == 0 and sum(counts) == 4000
    assert run.counter("table", "REBIND_MOVES") == 1000
    run.finish()
    assert all(run.analyzer_of(f"stale{number}") != 0 for number in range(200))
