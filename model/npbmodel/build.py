import ipaddress
import struct

from .frames import ETHERTYPE_IPV4, ETHERTYPE_IPV6, PROTOCOL_UDP
from .layout import GTP

MIN_FRAME = 60


def mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


def address(text):
    return ipaddress.ip_address(text).packed


def ethernet(payload, ethertype, destination="02:00:00:00:00:02", source="02:00:00:00:00:01", vlans=()):
    frame = mac(destination) + mac(source)
    for tpid, vid in vlans:
        frame += struct.pack(">HH", tpid, vid)
    frame += struct.pack(">H", ethertype) + payload
    return frame + bytes(max(0, MIN_FRAME - len(frame)))


def ipv4(payload, source, destination, protocol=PROTOCOL_UDP, identification=0, more=False, offset=0, ttl=64):
    flags = (0x2000 if more else 0) | (offset & 0x1FFF)
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), identification, flags,
                         ttl, protocol, 0, address(source), address(destination))
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    header = header[:10] + struct.pack(">H", ~total & 0xFFFF) + header[12:]
    return header + payload


def ipv6(payload, source, destination, next_header=PROTOCOL_UDP, hop_limit=64):
    return struct.pack(">IHBB16s16s", 6 << 28, len(payload), next_header, hop_limit,
                       address(source), address(destination)) + payload


def udp(payload, source_port, destination_port):
    return struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload


def gtpu(teid, payload=b"", message=None):
    message = GTP.GTPU_G_PDU if message is None else message
    flags = (GTP.GTPU_VERSION << 5) | 0x10
    return struct.pack(">BBHI", flags, message, len(payload), teid) + payload


def element(kind, value, instance=0):
    return struct.pack(">BHB", kind, len(value), instance & 0x0F) + value


def fteid(teid, ipv4_address=None, ipv6_address=None, interface=10, instance=0):
    flags = interface & 0x3F
    value = b""
    if ipv4_address:
        flags |= 1 << GTP.FTEID_FLAG_V4
        value += address(ipv4_address)
    if ipv6_address:
        flags |= 1 << GTP.FTEID_FLAG_V6
        value += address(ipv6_address)
    return element(GTP.IE_FTEID, bytes([flags]) + struct.pack(">I", teid) + value, instance)


def imsi(digits):
    nibbles = [int(d) for d in digits] + ([0xF] if len(digits) % 2 else [])
    octets = bytes(nibbles[i] | (nibbles[i + 1] << 4) for i in range(0, len(nibbles), 2))
    return element(GTP.IE_IMSI, octets)


def cause(value):
    return element(GTP.IE_CAUSE, bytes([value, 0]))


def ebi(value, instance=0):
    return element(GTP.IE_EBI, bytes([value & 0x0F]), instance)


def bearer_context(*elements, instance=0):
    return element(GTP.IE_BEARER_CONTEXT, b"".join(elements), instance)


def gtpc(message, teid, sequence, *elements):
    body = b"".join(elements)
    if teid is None:
        flags = GTP.GTPC_VERSION << 5
        return struct.pack(">BBH", flags, message, 4 + len(body)) + struct.pack(">I", sequence << 8) + body
    flags = (GTP.GTPC_VERSION << 5) | 0x08
    return struct.pack(">BBHI", flags, message, 8 + len(body), teid) + struct.pack(">I", sequence << 8) + body


def gtpu_frame(source, destination, teid, payload=b"\x45" + bytes(39), message=None, vlans=(), identification=0):
    packet = udp(gtpu(teid, payload, message), GTP.UDP_PORT_GTPU, GTP.UDP_PORT_GTPU)
    if ":" in destination:
        return ethernet(ipv6(packet, source, destination), ETHERTYPE_IPV6, vlans=vlans)
    return ethernet(ipv4(packet, source, destination, identification=identification), ETHERTYPE_IPV4, vlans=vlans)


def gtpc_frame(source, destination, message, teid, sequence, *elements, source_port=None, vlans=()):
    packet = udp(gtpc(message, teid, sequence, *elements), source_port or GTP.UDP_PORT_GTPC, GTP.UDP_PORT_GTPC)
    if ":" in destination:
        return ethernet(ipv6(packet, source, destination), ETHERTYPE_IPV6, vlans=vlans)
    return ethernet(ipv4(packet, source, destination), ETHERTYPE_IPV4, vlans=vlans)


def sized(frame, length):
    return frame + bytes(max(0, length - len(frame)))


def ipv4_to_int(text):
    return int.from_bytes(address(text), "big")
