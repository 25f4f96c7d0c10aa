MASK32 = 0xFFFFFFFF
BUCKET_BITS = 18
TAG_BITS = 46
BUCKET_MASK = (1 << BUCKET_BITS) - 1
FEISTEL = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834)
COSTS = {1: 12, 2: 6, 3: 4, 4: 3, 6: 2, 12: 1}
RESERVED_SESSIONS = 64
STASH_ENTRIES = 16
CONNECTION_BASE = 0xE0000000
DELETE_FLAG = 0x01000000
CYCLES_PER_US = 90

VARIANTS = {
    "4x4": {"taps": [0, 1, 4, 5], "analyzers": [2, 3, 6, 7]},
    "2x6": {"taps": [0, 4], "analyzers": [1, 2, 3, 5, 6, 7]},
}

# register map, typed from the register map chapter
GLOBAL = {"RESET": 0x0002, "CONTROL": 0x0003, "PENDING_TIMEOUT": 0x0005, "AGE_LIMIT": 0x0006,
          "HOLD_TIME": 0x0007, "AGE_PERIOD": 0x000C}
BLOCKS = {
    "analyzer": (0x0100, 16, ["CONFIG", "STATE", "SESSIONS", "VIRTUAL_LOAD", "TX_FRAMES", "TX_BYTES",
                              "DROPS", "RELEASED", "FALLBACK"]),
    "port": (0x0200, 16, ["RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_LENGTH", "RX_OVERRUNS",
                          "TX_FRAMES", "TX_BYTES", "RX_PARTIAL"]),
    "lane": (0x0300, 16, ["FRAMES", "BAD", "FULL", "GTPU", "GTPC", "OTHER", "FRAGMENTS", "FTEID_OVERFLOW"]),
    "table": (0x0400, 0, ["LOOKUPS", "HITS", "INSERTS", "INSERT_FAILS", "RELOCATIONS", "STASH",
                          "ALTERNATE_READS", "SESSIONS_ALLOCATED", "SESSIONS_FREED", "SESSIONS_AGED",
                          "SESSION_MAP_FULL", "REBIND_MOVES", "KEYS_MOVED", "FRAGMENT_MISSES",
                          "CONTROL_DROPS", "NO_ANALYZER"]),
    "pending": (0x0500, 0, ["QUEUES", "ENQUEUED", "RELEASED", "TIMEOUTS", "TIMEOUT_FRAMES",
                            "EARLY_TIMEOUTS", "RECORD_DROPS", "LOG_USED"]),
}


def register(group, name, index=0):
    if group == "global":
        return GLOBAL[name]
    base, stride, names = BLOCKS[group]
    return base + stride * index + names.index(name)


# key mix
def rotl(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK32


def round_function(x, c):
    return rotl(x, 5) ^ rotl(x, 11) ^ ((x + c) & MASK32)


def key_mix(address, teid):
    left, right = address, teid
    for c in FEISTEL:
        left, right = right, left ^ round_function(right, c)
    return (left << 32) | right


def key_unmix(mix):
    left, right = mix >> 32, mix & MASK32
    for c in reversed(FEISTEL):
        left, right = right ^ round_function(left, c), left
    return left, right


def bucket_of(mix):
    return mix & BUCKET_MASK


def tag_of(mix):
    return mix >> BUCKET_BITS


def alternate_step(tag):
    step = (tag & BUCKET_MASK) ^ ((tag >> 18) & BUCKET_MASK) ^ (tag >> 36)
    return step or 1


def alternate_of(bucket, tag):
    return bucket ^ alternate_step(tag)


def usable_address(address):
    return address >> 28 not in (0xE, 0xF) and address >> 24 not in (0, 127)


def key_in(bucket, step, serial=0):
    """A key whose primary is ``bucket`` and whose alternate is ``bucket ^ step``."""
    upper = serial
    while True:
        middle = (upper * 0x9E37 + 0x155) & BUCKET_MASK
        high = (upper >> 8) & 0x3FF
        low = step ^ middle ^ high
        tag = (high << 36) | (middle << 18) | low
        key = key_unmix((tag << BUCKET_BITS) | bucket)
        if usable_address(key[0]):
            return key, upper + 1
        upper += 1


def keys_in(bucket, step, count, serial=0):
    keys = []
    for _ in range(count):
        key, serial = key_in(bucket, step, serial)
        keys.append(key)
    return keys, serial


# flow hash
def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
    return value ^ 0xFFFFFFFF


def key_hash(address, teid):
    return crc32(address.to_bytes(4, "big") + teid.to_bytes(4, "big"))


def five_tuple_hash(source, destination, protocol, source_port=0, destination_port=0):
    ends = sorted([(source, source_port), (destination, destination_port)])
    (low, low_port), (high, high_port) = ends
    return crc32(low.to_bytes(4, "big") + high.to_bytes(4, "big") + bytes([protocol])
                 + low_port.to_bytes(2, "big") + high_port.to_bytes(2, "big"))


def mac_pair_hash(first, second, ethertype):
    low, high = sorted([bytes(first), bytes(second)])
    return crc32(low + high + ethertype.to_bytes(2, "big"))


def hash_steer(flow_hash, live):
    live = sorted(live)
    if not live:
        return None
    return live[((flow_hash & 0xFFFF) * len(live)) >> 16]


def reserved_analyzer(session, live):
    return hash_steer(session << 10, live)


def ipv6_fold(value):
    return (value ^ (value >> 32) ^ (value >> 64) ^ (value >> 96)) & MASK32


# slot, stored as two 36-bit words with even parity in bit 35
SLOT_FIELDS = (("tag", 24, 46), ("handle", 8, 16), ("generation", 4, 4), ("state", 2, 2),
               ("alternate", 1, 1), ("overflow", 0, 1))
HEADER_FIELDS = (("length", 59, 11), ("next", 40, 19), ("has_next", 39, 1), ("queue_number", 23, 16),
                 ("source", 20, 3), ("arrival", 4, 16), ("spare", 0, 4))
DESCRIPTOR_FIELDS = (("head", 52, 18), ("tail", 34, 18), ("session", 18, 16), ("bucket", 0, 18))
SESSION_FIELDS = (("valid", 17, 1), ("analyzer", 14, 3), ("epoch", 11, 3), ("generation", 7, 4),
                  ("connections", 4, 3), ("idle", 0, 4))
EMPTY, BOUND, PENDING = 0, 1, 2
PENDING_WORD_BASE = 0x100000
DESCRIPTOR_WORD_BASE = 0x1EA000
LOG_PAIRS = 479232


def unpack(fields, value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in fields}


def pack(fields, **values):
    word = 0
    for name, low, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < 1 << width, name
        word |= value << low
    return word


def parity_ok(word):
    return bin(word & ((1 << 36) - 1)).count("1") % 2 == 0


def join_pair(even, odd):
    return ((even & ((1 << 35) - 1)) << 35) | (odd & ((1 << 35) - 1))


def slot_words(bucket, index):
    return 4 * bucket + 2 * index, 4 * bucket + 2 * index + 1


def overflow_count(slot0, slot1):
    return slot0["overflow"] | slot1["overflow"] << 1


def frame_words(data):
    padded = bytes(data) + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]


def connection_key(handle, bearer):
    return CONNECTION_BASE | handle, bearer


def delete_key(handle, sequence):
    return CONNECTION_BASE | handle, DELETE_FLAG | sequence


def imsi_key(imsi):
    return 0xF0000000 | (imsi >> 32), imsi & MASK32


def imsi_value(octets):
    octets = bytes(octets[:8]) + b"\xff" * (8 - min(len(octets), 8))
    return int.from_bytes(octets[:7], "big") << 4 | (octets[7] & 0x0F)
