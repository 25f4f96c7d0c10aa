import random

import pytest

import builders as b
import reference as ref
from npbmodel import frames as model_frames
from npbmodel import hashing as model_hashing

SGW = "10.2.0.2"
MME = "10.2.0.1"


def sample_keys(count, seed=1):
    generator = random.Random(seed)
    keys = [(0, 0), (0xFFFFFFFF, 0xFFFFFFFF), (0x0A000001, 0x12345678), (0x80000000, 1)]
    keys += [(generator.getrandbits(32), generator.getrandbits(32)) for _ in range(count)]
    return keys


def create_request(sequence, sender_teid, user_teid, imsi=None, node=SGW):
    elements = [b.fteid_element(sender_teid, MME, interface=10)]
    if imsi:
        elements.insert(0, b.imsi_element(imsi))
    elements.append(b.bearer_context_element(b.ebi_element(5), b.fteid_element(user_teid, "10.3.0.1", interface=4)))
    return b.control_frame(MME, node, b.CREATE_SESSION_REQUEST, 0, sequence, elements)


def test_key_mix_matches_feistel():
    """Data formats, Keys and hashes: four Feistel rounds with the package constants."""
    for key in sample_keys(2000):
        assert model_hashing.key_mix(*key) == ref.key_mix(*key), key


def test_key_mix_is_invertible():
    """Data formats, Keys and hashes: the mix is invertible, so bucket and tag name the key exactly."""
    mixes = set()
    for key in sample_keys(2000, seed=2):
        mix = ref.key_mix(*key)
        assert ref.key_unmix(mix) == key
        assert model_hashing.key_unmix(mix) == key
        mixes.add(mix)
    assert len(mixes) == len(set(sample_keys(2000, seed=2)))


def test_alternate_bucket_is_symmetric():
    """Data formats, Keys and hashes: each bucket is the alternate of the other."""
    generator = random.Random(3)
    tags = [generator.getrandbits(46) for _ in range(3000)]
    tags += [0, (1 << 18) | 1, (5 << 36) | (5 << 18)]
    for tag in tags:
        bucket = generator.getrandbits(18)
        other = ref.alternate_of(bucket, tag)
        assert other != bucket
        assert model_hashing.alternate_bucket(bucket, tag) == other
        assert ref.alternate_of(other, tag) == bucket
    assert model_hashing.alternate_step(0) == 1
    assert model_hashing.alternate_step((3 << 36) | (3 << 18)) == 1


def test_crc_is_the_ethernet_fcs():
    """Data formats, Keys and hashes: CRC-32 of the Ethernet FCS."""
    assert ref.crc32(b"123456789") == 0xCBF43926
    generator = random.Random(4)
    for _ in range(50):
        data = bytes(generator.getrandbits(8) for _ in range(generator.randrange(1, 40)))
        assert model_hashing.crc32(data) == ref.crc32(data)


def test_flow_hash_of_gtp_key():
    """Data formats, Keys and hashes: GTP by key hashes address then TEID."""
    frame = b.user_frame(SGW, 0x01020304)
    assert model_frames.parse_frame(frame).flow_hash == ref.key_hash(b.ip4(SGW), 0x01020304)


@pytest.mark.parametrize("protocol, ported", [(b.UDP, True), (b.TCP, True), (132, True), (1, False)])
def test_flow_hash_of_five_tuple_both_directions(protocol, ported):
    """Data formats, Keys and hashes: low and high by address then port, so both directions hash alike."""
    forward = b.plain_frame("10.9.0.7", "10.9.0.3", protocol, 40000, 80)
    backward = b.plain_frame("10.9.0.3", "10.9.0.7", protocol, 80, 40000)
    ports = (80, 40000) if ported else (0, 0)
    expected = ref.crc32(b.ip4("10.9.0.3").to_bytes(4, "big") + b.ip4("10.9.0.7").to_bytes(4, "big")
                         + bytes([protocol]) + ports[0].to_bytes(2, "big") + ports[1].to_bytes(2, "big"))
    assert model_frames.parse_frame(forward).flow_hash == expected
    assert model_frames.parse_frame(backward).flow_hash == expected


def test_flow_hash_same_address_ordered_by_port():
    """Data formats, Keys and hashes: equal addresses are ordered by port."""
    forward = b.plain_frame("10.9.0.7", "10.9.0.7", b.UDP, 5000, 53)
    backward = b.plain_frame("10.9.0.7", "10.9.0.7", b.UDP, 53, 5000)
    expected = ref.five_tuple_hash(b.ip4("10.9.0.7"), b.ip4("10.9.0.7"), b.UDP, 53, 5000)
    address = b.ip4("10.9.0.7").to_bytes(4, "big")
    assert expected == ref.crc32(address + address + bytes([b.UDP]) + (53).to_bytes(2, "big")
                                 + (5000).to_bytes(2, "big"))
    assert model_frames.parse_frame(forward).flow_hash == expected
    assert model_frames.parse_frame(backward).flow_hash == expected


def test_flow_hash_of_mac_pair_after_tags():
    """Data formats, Keys and hashes: low MAC, high MAC and the EtherType after any VLAN tags."""
    first, second = bytes.fromhex("020000000009"), bytes.fromhex("020000000003")
    forward = b.ethernet(0x0806, bytes(28), tags=((0x8100, 5),), destination=first, source=second)
    backward = b.ethernet(0x0806, bytes(28), destination=second, source=first)
    expected = ref.crc32(second + first + (0x0806).to_bytes(2, "big"))
    assert model_frames.parse_frame(forward).flow_hash == expected
    assert model_frames.parse_frame(backward).flow_hash == expected


@pytest.mark.parametrize("links, disabled", [
    ([True] * 4, []), ([True, False, True, True], []), ([False, True, False, True], [3]),
    ([True] * 4, [0, 2])])
def test_hash_steering_over_live_analyzers(harness, links, disabled):
    """Data formats, Keys and hashes: the i-th live analyzer with i = (h[15:0] * n) >> 16."""
    run = harness("4x4", links=links)
    for analyzer in disabled:
        run.weight(1, analyzer, 1, enable=0)
    live = [number for number, up in enumerate(links) if up and number not in disabled]
    expected = {}
    for number in range(64):
        frame = b.plain_frame(f"10.50.{number}.1", "10.60.0.1", b.UDP, 1000 + number, 2000)
        ident = run.frame(10 + number, number % 4, frame)
        flow_hash = ref.five_tuple_hash(b.ip4(f"10.50.{number}.1"), b.ip4("10.60.0.1"), b.UDP, 1000 + number, 2000)
        expected[ident] = ref.hash_steer(flow_hash, live)
    run.finish()
    for ident, analyzer in expected.items():
        assert run.decision(ident)["analyzer"] == analyzer, ident
    assert len(set(expected.values())) == len(live)


def test_no_live_analyzer_discards(harness):
    """Data formats, Keys and hashes: with no live analyzer the frame is discarded and counted."""
    run = harness("4x4", links=[False] * 4)
    ident = run.frame(10, 0, b.plain_frame("10.1.1.1", "10.1.1.2"))
    run.finish()
    assert run.decision(ident)["disposition"] == "discard"
    assert run.counter("table", "NO_ANALYZER") == 1


def test_bound_slot_layout_with_parity(harness):
    """Data formats, Session table slot: tag, handle, generation, state and flags in a word pair."""
    run = harness("4x4")
    run.frame(10, 0, create_request(1, 0x1111, 0x2222))
    mix = ref.key_mix(b.ip4(MME), 0x1111)
    slot = run.slot(ref.bucket_of(mix), 0)
    assert slot["tag"] == ref.tag_of(mix)
    assert slot["state"] == ref.BOUND and slot["alternate"] == 0
    handle = slot["handle"]
    assert handle >= ref.RESERVED_SESSIONS
    entry = ref.unpack(ref.SESSION_FIELDS, run.session_word(handle))
    assert entry["valid"] == 1 and slot["generation"] == entry["generation"]
    assert entry["analyzer"] == 0 and entry["connections"] == 0 and entry["idle"] == 0
    user = ref.key_mix(b.ip4("10.3.0.1"), 0x2222)
    assert run.slot(ref.bucket_of(user), 0)["tag"] == ref.tag_of(user)
    assert run.slot(ref.bucket_of(user), 0)["handle"] == handle
    for address, word in run.model.sram.words.items():
        assert ref.parity_ok(word), hex(address)


def test_pending_record_descriptor_and_slot_layout(harness):
    """Data formats, Pending log record: header pair, frame words, 4-word units, descriptor."""
    run = harness("4x4")
    key = (b.ip4(SGW), 0x4242)
    first = b.user_frame(SGW, 0x4242, length=100)
    second = b.user_frame(SGW, 0x4242, length=64)
    run.frame(20, 1, first, "first")
    run.frame(30.5, 2, second, "second")
    queue = run.decision("first")["queue"]
    assert run.decision("second")["queue"] == queue

    mix = ref.key_mix(*key)
    slot = run.slot(ref.bucket_of(mix), 0)
    assert (slot["state"], slot["handle"], slot["generation"]) == (ref.PENDING, queue, 0)

    words = [run.word(ref.PENDING_WORD_BASE + offset) for offset in range(64)]
    assert all(ref.parity_ok(word) for word in words)
    header = ref.unpack(ref.HEADER_FIELDS, ref.join_pair(words[0], words[1]))
    data = first
    assert len(data) == 96
    units = 1 + (len(data) + 7) // 8
    units += units % 2
    assert header == {"length": len(data), "next": units, "has_next": 1, "queue_number": queue, "source": 1,
                      "arrival": 20, "spare": 0}
    body = [word & ((1 << 35) - 1) for word in words[2:2 + 2 * ((len(data) + 7) // 8)]]
    assert body == ref.frame_words(data)
    second_header = ref.unpack(ref.HEADER_FIELDS, ref.join_pair(words[2 * units], words[2 * units + 1]))
    assert second_header["length"] == len(second) and second_header["has_next"] == 0
    assert second_header["source"] == 2 and second_header["arrival"] == 30

    address = ref.DESCRIPTOR_WORD_BASE + 2 * queue
    descriptor = ref.unpack(ref.DESCRIPTOR_FIELDS, ref.join_pair(run.word(address), run.word(address + 1)))
    assert descriptor == {"head": 0, "tail": units // 2, "session": ref.key_hash(*key) & 63,
                          "bucket": ref.bucket_of(mix)}


@pytest.mark.parametrize("weight", sorted(ref.COSTS))
def test_weight_costs(harness, weight):
    """Specification, Choice of analyzer: each session adds weight_cost(weight) to the virtual load."""
    run = harness("4x4")
    for analyzer in (1, 2, 3):
        run.weight(1, analyzer, 1, enable=0)
    run.weight(2, 0, weight)
    for number in range(5):
        run.frame(10 + number, 0, create_request(number, 0x100 + number, 0x900 + number))
    assert run.counter("analyzer", "SESSIONS", 0) == 5
    assert run.counter("analyzer", "VIRTUAL_LOAD", 0) == 5 * ref.COSTS[weight]


def test_weight_outside_table_is_ignored(harness):
    """Specification, Choice of analyzer: a weight outside the table is ignored, the enable is taken."""
    run = harness("4x4")
    run.weight(1, 0, 3)
    run.frame(10, 0, create_request(1, 0x100, 0x900))
    run.weight(20, 0, 5, enable=0)
    assert run.counter("analyzer", "VIRTUAL_LOAD", 0) == 4
    run.frame(30, 0, create_request(2, 0x101, 0x901))
    run.frame(31, 0, create_request(3, 0x102, 0x902))
    run.frame(32, 0, create_request(4, 0x103, 0x903))
    assert [run.counter("analyzer", "SESSIONS", a) for a in range(4)] == [1, 1, 1, 1]
