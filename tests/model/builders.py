import struct

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
UDP = 17
TCP = 6
GTPU_PORT = 2152
GTPC_PORT = 2123
STATION = bytes.fromhex("0a0000000001")
ROUTER = bytes.fromhex("0a0000000002")

# message and element codes of TS 29.274 and TS 29.281
G_PDU = 255
END_MARKER = 254
CREATE_SESSION_REQUEST = 32
CREATE_SESSION_RESPONSE = 33
MODIFY_BEARER_REQUEST = 34
MODIFY_BEARER_RESPONSE = 35
DELETE_SESSION_REQUEST = 36
DELETE_SESSION_RESPONSE = 37
CREATE_BEARER_REQUEST = 95
CREATE_BEARER_RESPONSE = 96
RELEASE_ACCESS_BEARERS_REQUEST = 170
RELEASE_ACCESS_BEARERS_RESPONSE = 171
DOWNLINK_DATA_NOTIFICATION = 176
DOWNLINK_DATA_NOTIFICATION_ACK = 177
ECHO_REQUEST = 1
IE_IMSI = 1
IE_CAUSE = 2
IE_EBI = 73
IE_FTEID = 87
IE_BEARER_CONTEXT = 93


def ip4(text):
    parts = [int(part) for part in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def ip6(text):
    head, _, tail = text.partition("::")
    left = [int(group, 16) for group in head.split(":") if group]
    right = [int(group, 16) for group in tail.split(":") if group]
    groups = left + [0] * (8 - len(left) - len(right)) + right
    value = 0
    for group in groups:
        value = (value << 16) | group
    return value


def as_ipv4(address):
    return ip4(address) if isinstance(address, str) else address


def pad(frame, length=60):
    return frame + bytes(max(0, length - len(frame)))


def ethernet(ethertype, payload, tags=(), destination=ROUTER, source=STATION):
    header = destination + source
    for tpid, vid in tags:
        header += struct.pack(">HH", tpid, vid)
    return pad(header + struct.pack(">H", ethertype) + payload)


def ipv4_packet(source, destination, protocol, payload, identification=0, more_fragments=False, offset=0,
                options=b""):
    words = 5 + len(options) // 4
    flags = (0x2000 if more_fragments else 0) | offset
    header = struct.pack(">BBHHHBBHII", 0x40 | words, 0, 4 * words + len(payload), identification, flags, 64,
                         protocol, 0, as_ipv4(source), as_ipv4(destination)) + options
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return header[:10] + struct.pack(">H", total ^ 0xFFFF) + header[12:] + payload


def ipv6_packet(source, destination, protocol, payload):
    return (struct.pack(">IHBB", 0x60000000, len(payload), protocol, 64)
            + ip6(source).to_bytes(16, "big") + ip6(destination).to_bytes(16, "big") + payload)


def udp_datagram(source_port, destination_port, payload):
    return struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload


def gtpu_message(teid, payload, message=G_PDU):
    return struct.pack(">BBHI", 0x30, message, len(payload), teid) + payload


def information_element(kind, value, instance=0):
    return struct.pack(">BHB", kind, len(value), instance) + value


def fteid_element(teid, ipv4=None, ipv6=None, interface=10, instance=0):
    flags = interface
    value = b""
    if ipv4 is not None:
        flags |= 0x80
        value += as_ipv4(ipv4).to_bytes(4, "big")
    if ipv6 is not None:
        flags |= 0x40
        value += ip6(ipv6).to_bytes(16, "big")
    return information_element(IE_FTEID, bytes([flags]) + teid.to_bytes(4, "big") + value, instance)


def imsi_element(digits):
    nibbles = [int(digit) for digit in digits]
    if len(nibbles) % 2:
        nibbles.append(0xF)
    octets = bytes(nibbles[i] | nibbles[i + 1] << 4 for i in range(0, len(nibbles), 2))
    return information_element(IE_IMSI, octets)


def cause_element(value):
    return information_element(IE_CAUSE, bytes([value, 0]))


def ebi_element(value):
    return information_element(IE_EBI, bytes([value]))


def bearer_context_element(*elements, instance=0):
    return information_element(IE_BEARER_CONTEXT, b"".join(elements), instance)


def gtpc_message(message, teid, sequence, elements=(), with_teid=True):
    body = b"".join(elements)
    if with_teid:
        return struct.pack(">BBHI", 0x48, message, 8 + len(body), teid) + (sequence << 8).to_bytes(4, "big") + body
    return struct.pack(">BBH", 0x40, message, 4 + len(body)) + (sequence << 8).to_bytes(4, "big") + body


def user_frame(destination, teid, source="10.200.0.1", length=64, message=G_PDU, tags=(), identification=0):
    """A G-PDU of ``length`` bytes with FCS, outer IPv4 or IPv6 by the form of ``destination``."""
    inner = bytes([0x45]) + bytes(max(0, length - 4 - 14 - 28 - 8 - 1 - 4 * len(tags)
                                      - (20 if isinstance(destination, str) and ":" in destination else 0)))
    packet = udp_datagram(GTPU_PORT, GTPU_PORT, gtpu_message(teid, inner, message))
    if isinstance(destination, str) and ":" in destination:
        return ethernet(ETHERTYPE_IPV6, ipv6_packet(source, destination, UDP, packet), tags)
    return ethernet(ETHERTYPE_IPV4, ipv4_packet(source, destination, UDP, packet, identification), tags)


def control_frame(source, destination, message, teid, sequence, elements=(), with_teid=True, tags=(),
                  source_port=GTPC_PORT, destination_port=GTPC_PORT):
    packet = udp_datagram(source_port, destination_port,
                          gtpc_message(message, teid, sequence, elements, with_teid))
    if isinstance(destination, str) and ":" in destination:
        return ethernet(ETHERTYPE_IPV6, ipv6_packet(source, destination, UDP, packet), tags)
    return ethernet(ETHERTYPE_IPV4, ipv4_packet(source, destination, UDP, packet), tags)


def plain_frame(source, destination, protocol=UDP, source_port=1000, destination_port=2000, length=64):
    payload = udp_datagram(source_port, destination_port, bytes(max(0, length - 4 - 14 - 20 - 8)))
    if protocol != UDP:
        payload = struct.pack(">HH", source_port, destination_port) + payload[4:]
    return ethernet(ETHERTYPE_IPV4, ipv4_packet(source, destination, protocol, payload))


def fragments(destination, teid, identification, split=48, source="10.200.0.1", length=200):
    """The first and a later fragment of one G-PDU."""
    inner = bytes([0x45]) + bytes(length)
    datagram = udp_datagram(GTPU_PORT, GTPU_PORT, gtpu_message(teid, inner))
    first = ethernet(ETHERTYPE_IPV4, ipv4_packet(source, destination, UDP, datagram[:split], identification,
                                                 more_fragments=True))
    later = ethernet(ETHERTYPE_IPV4, ipv4_packet(source, destination, UDP, datagram[split:], identification,
                                                 offset=split // 8))
    return first, later
