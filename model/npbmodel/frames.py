from dataclasses import dataclass, field

from .hashing import ip_hash, key_hash, mac_hash
from .layout import GTP, NPB

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
VLAN_TPIDS = (0x8100, 0x88A8)
MAX_VLAN_TAGS = 2
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17
PROTOCOL_SCTP = 132
PORTED_PROTOCOLS = (PROTOCOL_TCP, PROTOCOL_UDP, PROTOCOL_SCTP)

BINDING_MESSAGES = frozenset(GTP.params[name] for name in (
    "GTPC_CREATE_SESSION_REQUEST", "GTPC_CREATE_SESSION_RESPONSE",
    "GTPC_MODIFY_BEARER_REQUEST", "GTPC_MODIFY_BEARER_RESPONSE",
    "GTPC_MODIFY_ACCESS_BEARERS_REQ", "GTPC_MODIFY_ACCESS_BEARERS_RSP",
    "GTPC_CREATE_BEARER_REQUEST", "GTPC_CREATE_BEARER_RESPONSE",
    "GTPC_UPDATE_BEARER_REQUEST", "GTPC_UPDATE_BEARER_RESPONSE"))


@dataclass
class Request:
    kind: int = NPB.REQ_HASH
    key: tuple = (0, 0)
    flow_hash: int = 0
    message: int = 0
    accepted: bool = False
    fteids: list = field(default_factory=list)
    has_sender: bool = False
    has_imsi: bool = False
    imsi: int = 0
    bearer: int = 0
    sequence_number: int = 0
    fragment: int = NPB.FRAG_NONE
    fragment_id: tuple = (0, 0, 0)
    lane_class: str = "other"
    fteid_overflow: bool = False

    def as_dict(self):
        return {
            "kind": self.kind, "key": list(self.key), "flow_hash": self.flow_hash,
            "message": self.message, "accepted": self.accepted,
            "fteids": [list(k) for k in self.fteids], "has_sender": self.has_sender,
            "has_imsi": self.has_imsi, "imsi": self.imsi, "bearer": self.bearer,
            "sequence_number": self.sequence_number, "fragment": self.fragment,
            "fragment_id": list(self.fragment_id), "lane_class": self.lane_class,
            "fteid_overflow": self.fteid_overflow,
        }


def word(data, offset, size):
    if offset + size > len(data):
        raise IndexError
    return int.from_bytes(data[offset:offset + size], "big")


def reserved_address(address):
    return address >> 28 in (0xE, 0xF)


def fold(address16):
    value = int.from_bytes(address16, "big")
    return (value ^ (value >> 32) ^ (value >> 64) ^ (value >> 96)) & 0xFFFFFFFF


def imsi_value(octets):
    padded = bytes(octets[:GTP.IMSI_MAX_BYTES]) + b"\xff" * (GTP.IMSI_MAX_BYTES - len(octets))
    return (int.from_bytes(padded[:-1], "big") << 4) | (padded[-1] & 0x0F)


def imsi_key(imsi):
    return (0xF << 28) | (imsi >> 32), imsi & 0xFFFFFFFF


def elements(data, start, end):
    offset = start
    while offset + GTP.IE_HEADER_BYTES <= end:
        kind = data[offset]
        length = word(data, offset + 1, 2)
        instance = data[offset + 3] & 0x0F
        value_start = offset + GTP.IE_HEADER_BYTES
        if value_start + length > end:
            return
        yield kind, instance, data[value_start:value_start + length]
        offset = value_start + length


def fteid_key(value):
    if len(value) < GTP.FTEID_ADDR_OFFSET:
        return None
    flags = value[0]
    teid = word(value, GTP.FTEID_TEID_OFFSET, 4)
    if flags >> GTP.FTEID_FLAG_V4 & 1:
        if len(value) < GTP.FTEID_ADDR_OFFSET + 4:
            return None
        return word(value, GTP.FTEID_ADDR_OFFSET, 4), teid
    if flags >> GTP.FTEID_FLAG_V6 & 1:
        if len(value) < GTP.FTEID_ADDR_OFFSET + 16:
            return None
        return fold(value[GTP.FTEID_ADDR_OFFSET:GTP.FTEID_ADDR_OFFSET + 16]), teid
    return None


def parse_gtpc(data, start, end, request, node):
    flags = data[start]
    teid_flag = flags >> 3 & 1
    message = data[start + 1]
    length = word(data, start + 2, 2)
    end = min(end, start + 4 + length)
    if teid_flag:
        teid = word(data, start + 4, 4)
        sequence = word(data, start + 8, 3)
        body = start + GTP.GTPC_HEADER_BYTES_T
    else:
        teid = 0
        sequence = word(data, start + 4, 3)
        body = start + GTP.GTPC_HEADER_BYTES
    request.message = message
    request.sequence_number = sequence

    top, nested = [], []
    top_ebi = bearer_ebi = None
    first_context = True
    cause_seen = False
    for kind, instance, value in elements(data, body, end):
        if kind == GTP.IE_FTEID:
            key = fteid_key(value)
            if key is not None and reserved_address(key[0]):
                key = None
            top.append((key, instance))
        elif kind == GTP.IE_IMSI and not request.has_imsi and message == GTP.GTPC_CREATE_SESSION_REQUEST:
            request.has_imsi = True
            request.imsi = imsi_value(value)
        elif kind == GTP.IE_CAUSE and value and not cause_seen:
            cause_seen = True
            request.accepted = GTP.CAUSE_ACCEPTED_FIRST <= value[0] <= GTP.CAUSE_ACCEPTED_LAST
        elif kind == GTP.IE_EBI and value and top_ebi is None:
            top_ebi = value[0] & 0x0F
        elif kind == GTP.IE_BEARER_CONTEXT:
            for inner_kind, _, inner in elements(value, 0, len(value)):
                if inner_kind == GTP.IE_FTEID:
                    key = fteid_key(inner)
                    if key is not None and not reserved_address(key[0]):
                        nested.append(key)
                elif inner_kind == GTP.IE_EBI and inner and first_context and bearer_ebi is None:
                    bearer_ebi = inner[0] & 0x0F
            first_context = False

    request.has_sender = bool(top) and top[0][1] == 0 and top[0][0] is not None
    keys = [key for key, _ in top if key is not None] + nested
    request.fteid_overflow = len(keys) > NPB.MAX_FTEIDS
    request.fteids = keys[:NPB.MAX_FTEIDS]
    if message == GTP.GTPC_CREATE_SESSION_RESPONSE and bearer_ebi is not None:
        request.bearer = bearer_ebi
    elif message == GTP.GTPC_DELETE_SESSION_REQUEST and top_ebi is not None:
        request.bearer = top_ebi

    if not teid_flag or reserved_address(node):
        return
    if teid:
        request.kind = NPB.REQ_GTPC
        request.key = (node, teid)
        request.flow_hash = key_hash(node, teid)
    elif message == GTP.GTPC_CREATE_SESSION_REQUEST:
        request.kind = NPB.REQ_GTPC0
        if request.has_sender:
            request.flow_hash = key_hash(*request.fteids[0])


def parse_frame(data):
    data = bytes(data)
    request = Request()
    try:
        parse_layers(data, request)
    except IndexError:
        pass
    return request


def parse_layers(data, request):
    destination_mac, source_mac = data[0:6], data[6:12]
    offset = 12
    ethertype = word(data, offset, 2)
    tags = 0
    while ethertype in VLAN_TPIDS and tags < MAX_VLAN_TAGS:
        offset += 4
        tags += 1
        ethertype = word(data, offset, 2)
    offset += 2
    request.flow_hash = mac_hash(source_mac, destination_mac, ethertype)

    if ethertype == ETHERTYPE_IPV4:
        if data[offset] >> 4 != 4 or data[offset] & 0x0F < 5:
            return
        header = (data[offset] & 0x0F) * 4
        total = word(data, offset + 2, 2)
        identification = word(data, offset + 4, 2)
        fragment_word = word(data, offset + 6, 2)
        protocol = data[offset + 9]
        source = word(data, offset + 12, 4)
        destination = word(data, offset + 16, 4)
        more = fragment_word >> 13 & 1
        fragment_offset = fragment_word & 0x1FFF
        request.fragment_id = (source, destination, identification)
        end = min(len(data), offset + total)
        payload = offset + header
        if fragment_offset:
            request.fragment = NPB.FRAG_LATER
            request.lane_class = "fragment"
            request.flow_hash = ip_hash(source, destination, protocol, 0, 0)
            return
        if more:
            request.fragment = NPB.FRAG_FIRST
    elif ethertype == ETHERTYPE_IPV6:
        if data[offset] >> 4 != 6:
            return
        payload_length = word(data, offset + 4, 2)
        protocol = data[offset + 6]
        source = fold(data[offset + 8:offset + 24])
        destination = fold(data[offset + 24:offset + 40])
        if len(data) < offset + 40:
            raise IndexError
        payload = offset + 40
        end = min(len(data), payload + payload_length)
    else:
        return

    ports = (0, 0)
    if protocol in PORTED_PROTOCOLS and payload + 4 <= end:
        ports = (word(data, payload, 2), word(data, payload + 2, 2))
    request.flow_hash = ip_hash(source, destination, protocol, *ports)
    if protocol != PROTOCOL_UDP or payload + 8 > end:
        return

    gtp = payload + 8
    source_port, destination_port = ports
    if destination_port == GTP.UDP_PORT_GTPU:
        if gtp + GTP.GTPU_HEADER_BYTES > end:
            return
        flags = data[gtp]
        message = data[gtp + 1]
        if flags >> 5 != GTP.GTPU_VERSION or not flags >> 4 & 1:
            return
        if message not in (GTP.GTPU_G_PDU, GTP.GTPU_END_MARKER):
            return
        teid = word(data, gtp + 4, 4)
        request.lane_class = "gtpu"
        request.message = message
        if reserved_address(destination):
            return
        request.kind = NPB.REQ_GTPU
        request.message = message
        request.key = (destination, teid)
        request.flow_hash = key_hash(destination, teid)
    elif GTP.UDP_PORT_GTPC in (destination_port, source_port):
        if gtp + GTP.GTPC_HEADER_BYTES > end or data[gtp] >> 5 != GTP.GTPC_VERSION:
            return
        request.lane_class = "gtpc"
        parse_gtpc(data, gtp, end, request, destination)
