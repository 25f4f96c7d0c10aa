import zlib

from .layout import NPB, ROTATIONS, ROUND_CONSTANTS

MASK32 = 0xFFFFFFFF
BUCKET_MASK = (1 << NPB.BUCKET_BITS) - 1
TAG_MASK = (1 << NPB.TAG_BITS) - 1


def rotl32(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK32


def feistel_f(x, c):
    return rotl32(x, ROTATIONS[0]) ^ rotl32(x, ROTATIONS[1]) ^ ((x + c) & MASK32)


def key_mix(address, teid):
    left, right = address & MASK32, teid & MASK32
    for constant in ROUND_CONSTANTS:
        left, right = right, left ^ feistel_f(right, constant)
    return (left << 32) | right


def key_unmix(mix):
    left, right = mix >> 32, mix & MASK32
    for constant in reversed(ROUND_CONSTANTS):
        left, right = right ^ feistel_f(left, constant), left
    return left, right


def split_mix(mix):
    return mix & BUCKET_MASK, (mix >> NPB.BUCKET_BITS) & TAG_MASK


def alternate_step(tag):
    step = 0
    while tag:
        step ^= tag & BUCKET_MASK
        tag >>= NPB.BUCKET_BITS
    return step or 1


def alternate_bucket(bucket, tag):
    return bucket ^ alternate_step(tag)


def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def key_hash(address, teid):
    return crc32(address.to_bytes(4, "big") + teid.to_bytes(4, "big"))


def ip_hash(source, destination, protocol, source_port, destination_port):
    low = (source, source_port)
    high = (destination, destination_port)
    if high < low:
        low, high = high, low
    return crc32(low[0].to_bytes(4, "big") + high[0].to_bytes(4, "big") + bytes([protocol])
                 + low[1].to_bytes(2, "big") + high[1].to_bytes(2, "big"))


def mac_hash(source, destination, ethertype):
    low, high = sorted((bytes(source), bytes(destination)))
    return crc32(low + high + ethertype.to_bytes(2, "big"))


def choose_live(flow_hash, live):
    if not live:
        return None
    index = ((flow_hash & 0xFFFF) * len(live)) >> 16
    return live[index]
