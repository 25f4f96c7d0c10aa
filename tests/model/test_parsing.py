import pytest

import builders as b
import reference as ref
from npbmodel.frames import parse_frame

REQ_HASH, REQ_GTPU, REQ_GTPC, REQ_GTPC0 = 0, 1, 2, 3
FRAG_NONE, FRAG_FIRST, FRAG_LATER = 0, 1, 2
SGW = "10.2.0.2"
MME = "10.2.0.1"
ENB = "10.4.0.1"


def parse(frame):
    return parse_frame(frame)


@pytest.mark.parametrize("tags", [(), ((0x8100, 10),), ((0x88A8, 10), (0x8100, 20)), ((0x8100, 1), (0x8100, 2))])
def test_vlan_tags_skipped(tags):
    """Specification, Parser lane: at most two tags of TPID 0x8100 or 0x88A8 are skipped."""
    request = parse(b.user_frame(SGW, 0x77, tags=tags))
    assert request.kind == REQ_GTPU
    assert tuple(request.key) == (b.ip4(SGW), 0x77)


def test_third_vlan_tag_is_the_ethertype():
    """Specification, Parser lane: a third tag's TPID is taken as the EtherType."""
    tags = ((0x8100, 1), (0x88A8, 2), (0x8100, 3))
    frame = b.user_frame(SGW, 0x77, tags=tags)
    request = parse(frame)
    assert request.kind == REQ_HASH
    assert request.flow_hash == ref.mac_pair_hash(b.ROUTER, b.STATION, 0x8100)


def test_ipv6_key_is_folded():
    """Data formats, Keys and hashes: an IPv6 address is folded by XOR of its four words."""
    destination = "2001:db8:1:2::9"
    request = parse(b.user_frame(destination, 0xABCD, source="2001:db8::1"))
    assert request.kind == REQ_GTPU
    assert tuple(request.key) == (ref.ipv6_fold(b.ip6(destination)), 0xABCD)
    assert request.flow_hash == ref.key_hash(ref.ipv6_fold(b.ip6(destination)), 0xABCD)


def test_ipv4_options_and_short_header():
    """Specification, Parser lane: IPv4 of at least 5 header words is IP, any other is hashed on the MAC pair."""
    packet = b.udp_datagram(b.GTPU_PORT, b.GTPU_PORT, b.gtpu_message(0x55, bytes(20)))
    with_options = b.ethernet(b.ETHERTYPE_IPV4, b.ipv4_packet("10.1.0.1", SGW, b.UDP, packet, options=bytes(4)))
    assert parse(with_options).kind == REQ_GTPU
    assert tuple(parse(with_options).key) == (b.ip4(SGW), 0x55)
    short = bytearray(b.ethernet(b.ETHERTYPE_IPV4, b.ipv4_packet("10.1.0.1", SGW, b.UDP, packet)))
    short[14] = 0x44
    request = parse(bytes(short))
    assert request.kind == REQ_HASH
    assert request.flow_hash == ref.mac_pair_hash(b.ROUTER, b.STATION, 0x0800)


@pytest.mark.parametrize("message, kind", [(b.G_PDU, REQ_GTPU), (b.END_MARKER, REQ_GTPU), (b.ECHO_REQUEST, REQ_HASH),
                                           (26, REQ_HASH)])
def test_gtpu_message_types(message, kind):
    """Specification, Parser lane: GTP-U is G-PDU (255) or End Marker (254) on destination port 2152."""
    assert parse(b.user_frame(SGW, 0x99, message=message)).kind == kind


def test_gtpu_needs_version_one_and_pt():
    """Specification, Parser lane: GTP-U needs version 1 with PT set."""
    frame = bytearray(b.user_frame(SGW, 0x99))
    gtp = 14 + 20 + 8
    assert frame[gtp] == 0x30
    frame[gtp] = 0x20
    assert parse(bytes(frame)).kind == REQ_HASH
    frame[gtp] = 0x50
    assert parse(bytes(frame)).kind == REQ_HASH


def test_gtpu_on_source_port_only_is_not_gtp():
    """Specification, Parser lane: GTP-U is recognised by its UDP destination port."""
    packet = b.udp_datagram(b.GTPU_PORT, 40000, b.gtpu_message(0x99, bytes(20)))
    frame = b.ethernet(b.ETHERTYPE_IPV4, b.ipv4_packet("10.1.0.1", SGW, b.UDP, packet))
    assert parse(frame).kind == REQ_HASH


def test_gtpc_with_teid():
    """Specification, Parser lane: REQ_GTPC has the T flag and a non-zero header TEID."""
    frame = b.control_frame(MME, SGW, b.MODIFY_BEARER_REQUEST, 0x1234, 7,
                            [b.bearer_context_element(b.ebi_element(5), b.fteid_element(0x500, ENB, interface=0))])
    request = parse(frame)
    assert request.kind == REQ_GTPC
    assert tuple(request.key) == (b.ip4(SGW), 0x1234)
    assert request.sequence_number == 7
    assert [tuple(key) for key in request.fteids] == [(b.ip4(ENB), 0x500)]
    assert request.flow_hash == ref.key_hash(b.ip4(SGW), 0x1234)


def test_gtpc_on_source_port():
    """Specification, Parser lane: GTPv2-C is UDP source or destination port 2123."""
    frame = b.control_frame(SGW, MME, b.MODIFY_BEARER_RESPONSE, 0x4321, 7, [b.cause_element(16)],
                            destination_port=33000)
    assert parse(frame).kind == REQ_GTPC


def test_gtpc_without_t_flag_is_hashed():
    """Specification, Parser lane: GTPv2-C without the T flag is REQ_HASH."""
    frame = b.control_frame(MME, SGW, b.ECHO_REQUEST, 0, 9, with_teid=False)
    request = parse(frame)
    assert request.kind == REQ_HASH
    assert request.flow_hash == ref.five_tuple_hash(b.ip4(MME), b.ip4(SGW), b.UDP, b.GTPC_PORT, b.GTPC_PORT)


def test_zero_teid_other_than_create_is_hashed():
    """Specification, Parser lane: a message with a zero TEID other than a create session request is REQ_HASH."""
    frame = b.control_frame(MME, SGW, b.MODIFY_BEARER_REQUEST, 0, 9)
    assert parse(frame).kind == REQ_HASH
    create = b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 9, [b.fteid_element(0x11, MME)])
    request = parse(create)
    assert request.kind == REQ_GTPC0
    assert request.has_sender and tuple(request.fteids[0]) == (b.ip4(MME), 0x11)
    assert request.flow_hash == ref.key_hash(b.ip4(MME), 0x11)


def test_reserved_node_address_is_hashed():
    """Specification, Parser lane: no key is formed from an address in 224.0.0.0/4 or 240.0.0.0/4."""
    assert parse(b.user_frame("239.1.1.1", 0x10)).kind == REQ_HASH
    assert parse(b.user_frame("240.0.0.9", 0x10)).kind == REQ_HASH
    assert parse(b.control_frame(MME, "224.0.0.5", b.MODIFY_BEARER_REQUEST, 0x99, 1)).kind == REQ_HASH


def test_fteid_order_top_level_first():
    """Specification, Parser lane: top-level F-TEIDs in message order, then those in bearer contexts."""
    elements = [b.bearer_context_element(b.ebi_element(5), b.fteid_element(0x30, "10.3.0.3", interface=4)),
                b.fteid_element(0x10, "10.1.0.1", interface=10),
                b.fteid_element(0x20, "10.1.0.2", interface=7, instance=1),
                b.bearer_context_element(b.ebi_element(6), b.fteid_element(0x40, "10.3.0.4", interface=4))]
    request = parse(b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 1, elements))
    assert [tuple(key) for key in request.fteids] == [(b.ip4("10.1.0.1"), 0x10), (b.ip4("10.1.0.2"), 0x20),
                                                      (b.ip4("10.3.0.3"), 0x30), (b.ip4("10.3.0.4"), 0x40)]
    assert request.has_sender
    assert not request.fteid_overflow


def test_fteid_ipv6_fold_and_v4_preferred():
    """Specification, Parser lane: F-TEID address IPv4 when V4 is set, else the IPv6 fold."""
    elements = [b.fteid_element(0x10, ipv6="2001:db8::10"),
                b.fteid_element(0x20, ipv4="10.1.0.2", ipv6="2001:db8::20")]
    request = parse(b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 1, elements))
    assert [tuple(key) for key in request.fteids] == [(ref.ipv6_fold(b.ip6("2001:db8::10")), 0x10),
                                                      (b.ip4("10.1.0.2"), 0x20)]


def test_sender_needs_instance_zero():
    """Specification, Parser lane: the sender F-TEID is the first top-level F-TEID when its instance is 0."""
    elements = [b.fteid_element(0x10, "10.1.0.1", instance=1), b.fteid_element(0x20, "10.1.0.2")]
    request = parse(b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 1, elements))
    assert not request.has_sender
    assert len(request.fteids) == 2


def test_reserved_fteid_not_kept_and_no_sender():
    """Specification, Parser lane: an F-TEID in 224/4 or 240/4 is not kept, a first one not kept leaves no sender."""
    elements = [b.fteid_element(0x10, "230.1.0.1"), b.fteid_element(0x20, "10.1.0.2"),
                b.fteid_element(0x30, "250.0.0.1")]
    request = parse(b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 1, elements))
    assert not request.has_sender
    assert [tuple(key) for key in request.fteids] == [(b.ip4("10.1.0.2"), 0x20)]


def test_more_than_four_fteids(harness):
    """Specification, Parser lane: the first four F-TEID keys are kept and FTEID_OVERFLOW counts the message."""
    elements = [b.fteid_element(0x10 + n, f"10.1.0.{n + 1}") for n in range(3)]
    elements.append(b.bearer_context_element(b.ebi_element(5), b.fteid_element(0x20, "10.3.0.1"),
                                             b.fteid_element(0x21, "10.3.0.2")))
    frame = b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 1, elements)
    request = parse(frame)
    assert request.fteid_overflow
    assert [tuple(key) for key in request.fteids] == [(b.ip4("10.1.0.1"), 0x10), (b.ip4("10.1.0.2"), 0x11),
                                                      (b.ip4("10.1.0.3"), 0x12), (b.ip4("10.3.0.1"), 0x20)]
    run = harness("4x4")
    run.frame(10, 1, frame, "create")
    run.frame(11, 1, b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 2, elements[:3]), "small")
    run.frame(20, 0, b.user_frame("10.3.0.1", 0x20), "kept")
    run.frame(21, 0, b.user_frame("10.3.0.2", 0x21), "dropped")
    assert run.counter("lane", "FTEID_OVERFLOW", 1) == 1
    assert run.decision("kept")["disposition"] == "direct"
    assert run.decision("dropped")["disposition"] == "pending"


@pytest.mark.parametrize("digits", ["001010123456789", "31026000000001", "2620112345678", "00101"])
def test_imsi_value(digits):
    """Specification, Parser lane: imsi is octets 1 to 7 and the low digit of octet 8, missing octets 0xFF."""
    element = b.imsi_element(digits)
    octets = element[4:]
    request = parse(b.control_frame(MME, SGW, b.CREATE_SESSION_REQUEST, 0, 1, [element, b.fteid_element(1, MME)]))
    assert request.has_imsi
    assert request.imsi == ref.imsi_value(octets)
    padded = octets + b"\xff" * (8 - len(octets))
    assert request.imsi >> 52 == padded[0]
    assert request.imsi & 0xF == padded[7] & 0xF


def test_imsi_only_from_create_session_request():
    """Specification, Parser lane: the IMSI is taken from create session requests only."""
    elements = [b.imsi_element("001010123456789"), b.cause_element(16)]
    request = parse(b.control_frame(SGW, MME, b.CREATE_SESSION_RESPONSE, 0x11, 1, elements))
    assert not request.has_imsi


@pytest.mark.parametrize("cause, accepted", [(15, False), (16, True), (17, True), (63, True), (64, False)])
def test_cause_accepted_range(cause, accepted):
    """Specification, Parser lane: the first top-level Cause with a value, accepted for 16 to 63."""
    frame = b.control_frame(SGW, MME, b.DELETE_SESSION_RESPONSE, 0x11, 1, [b.cause_element(cause)])
    assert parse(frame).accepted is accepted


def test_cause_first_top_level_only():
    """Specification, Parser lane: only the first top-level Cause counts, not one inside a bearer context."""
    frame = b.control_frame(SGW, MME, b.CREATE_SESSION_RESPONSE, 0x11, 1,
                            [b.bearer_context_element(b.ebi_element(5), b.cause_element(16)),
                             b.cause_element(64), b.cause_element(16)])
    assert not parse(frame).accepted


def test_ebi_of_create_response_and_delete_request():
    """Specification, Parser lane: the first EBI of the first bearer context, or the first top-level EBI."""
    response = b.control_frame(SGW, MME, b.CREATE_SESSION_RESPONSE, 0x11, 1,
                               [b.cause_element(16), b.ebi_element(9),
                                b.bearer_context_element(b.ebi_element(6), b.ebi_element(7)),
                                b.bearer_context_element(b.ebi_element(8))])
    assert parse(response).bearer == 6
    request = b.control_frame(MME, SGW, b.DELETE_SESSION_REQUEST, 0x22, 3,
                              [b.bearer_context_element(b.ebi_element(7)), b.ebi_element(5), b.ebi_element(6)])
    assert parse(request).bearer == 5


def test_ipv4_fragments(harness):
    """Specification, Fragment table: a later fragment follows its first fragment's key."""
    first, later = b.fragments(SGW, 0x700, identification=77)
    assert parse(first).kind == REQ_GTPU and parse(first).fragment == FRAG_FIRST
    assert parse(later).fragment == FRAG_LATER
    assert parse(later).flow_hash == ref.five_tuple_hash(b.ip4("10.200.0.1"), b.ip4(SGW), b.UDP)

    run = harness("4x4")
    run.frame(10, 0, b.control_frame(MME, "10.2.0.9", b.CREATE_SESSION_REQUEST, 0, 1,
                                     [b.fteid_element(0x11, MME), b.bearer_context_element(
                                         b.ebi_element(5), b.fteid_element(0x700, SGW, interface=4))]), "create")
    run.frame(20, 0, first, "first")
    run.frame(21, 0, later, "later")
    orphan = b.fragments(SGW, 0x700, identification=78)[1]
    run.frame(22, 1, orphan, "orphan")
    run.finish()
    assert run.analyzer_of("first") == run.analyzer_of("later") == run.analyzer_of("create")
    assert run.sent_ids(run.analyzer_of("first")).index("first") < run.sent_ids(run.analyzer_of("first")).index("later")
    assert run.counter("lane", "FRAGMENTS", 0) == 1
    assert run.counter("lane", "FRAGMENTS", 1) == 1
    assert run.counter("table", "FRAGMENT_MISSES") == 1
    orphan_hash = ref.five_tuple_hash(b.ip4("10.200.0.1"), b.ip4(SGW), b.UDP)
    assert run.analyzer_of("orphan") == ref.hash_steer(orphan_hash, [0, 1, 2, 3])


def test_later_fragment_of_pending_key_joins_queue(harness):
    """Specification, Fragment table: a later fragment is handled as a G-PDU of its key, pending rules too."""
    first, later = b.fragments(SGW, 0x701, identification=90)
    run = harness("4x4")
    run.frame(10, 2, first, "first")
    run.frame(11, 2, later, "later")
    assert run.decision("first")["disposition"] == "pending"
    assert run.decision("later")["disposition"] == "pending"
    assert run.decision("later")["queue"] == run.decision("first")["queue"]
    run.frame(50, 0, b.control_frame(MME, "10.2.0.9", b.CREATE_SESSION_REQUEST, 0, 1,
                                     [b.fteid_element(0x11, MME), b.bearer_context_element(
                                         b.ebi_element(5), b.fteid_element(0x701, SGW, interface=4))]), "create")
    run.finish()
    analyzer = run.analyzer_of("create")
    assert [ident for ident in run.sent_ids(analyzer) if ident in ("first", "later")] == ["first", "later"]
    assert run.path_of("later") == "release"
