from collections import deque
from dataclasses import dataclass, field

from .layout import NPB
from .sv import PackageError

LOG_PAIRS = NPB.LOG_PAIRS
LOG_PAIR_BASE = NPB.PENDING_BASE // 2
DESCRIPTOR_PAIR_BASE = NPB.DESCRIPTOR_BASE // 2
UNIT_PAIRS = NPB.LOG_UNIT_WORDS // 2
HEADER = NPB.layout("record_header_t")
WORD_BYTES = 4
PAIR_BYTES = 2 * WORD_BYTES

if LOG_PAIR_BASE + LOG_PAIRS != DESCRIPTOR_PAIR_BASE or \
        DESCRIPTOR_PAIR_BASE + NPB.PENDING_QUEUES != (NPB.PENDING_BASE + NPB.PENDING_WORDS) // 2:
    raise PackageError("npb_pkg: log and descriptors do not fill the pending region")


def data_pairs(length):
    return (length + PAIR_BYTES - 1) // PAIR_BYTES


def record_pairs(length):
    pairs = 1 + data_pairs(length)
    return -(-pairs // UNIT_PAIRS) * UNIT_PAIRS


@dataclass
class Record:
    serial: int
    offset: int
    pairs: int
    length: int
    queue: int
    frame: dict
    released: bool = False


@dataclass
class Queue:
    number: int
    key: tuple
    flow_hash: int
    created: int               # microsecond tick
    serial: int
    state: str = "pending"     # pending, waiting, active, done or dropped
    session: int = None        # target session while draining
    timed_out: bool = False
    bucket: int = 0
    records: deque = field(default_factory=deque)


class Log:
    def __init__(self, sram):
        self.sram = sram
        self.head = 0              # pairs written since reset
        self.tail = 0              # first pair still in use
        self.records = deque()
        self.serial = 0
        self.peak = 0

    @property
    def used(self):
        return self.head - self.tail

    def fits(self, length):
        return self.used + record_pairs(length) <= LOG_PAIRS

    def write(self, queue, frame, data, tick, previous):
        length = len(data)
        offset = self.head % LOG_PAIRS
        header = NPB.pack("record_header_t", length=length, next=0, has_next=0, queue_number=queue.number,
                          source=frame["tap"], arrival=tick % (1 << HEADER["arrival"].width))
        self.sram.write_pair(LOG_PAIR_BASE + offset, header)
        padded = bytes(data) + bytes(-length % PAIR_BYTES)
        for index in range(0, len(padded), PAIR_BYTES):
            even = int.from_bytes(padded[index:index + WORD_BYTES], "big")
            odd = int.from_bytes(padded[index + WORD_BYTES:index + PAIR_BYTES], "big")
            pair = (offset + 1 + index // PAIR_BYTES) % LOG_PAIRS
            self.sram.write_pair(LOG_PAIR_BASE + pair, (even << 35) | odd)
        if previous is not None:
            value, _ = self.sram.read_pair(LOG_PAIR_BASE + previous.offset)
            fields = NPB.unpack("record_header_t", value)
            fields.update(next=offset, has_next=1)
            self.sram.write_pair(LOG_PAIR_BASE + previous.offset, NPB.pack("record_header_t", **fields))
        record = Record(self.serial, offset, record_pairs(length), length, queue.number, frame)
        self.serial += 1
        self.head += record.pairs
        self.peak = max(self.peak, self.used)
        self.records.append(record)
        return record

    def read(self, record):
        value, _ = self.sram.read_pair(LOG_PAIR_BASE + record.offset)
        header = NPB.unpack("record_header_t", value)
        data = bytearray()
        for index in range(1, 1 + data_pairs(header["length"])):
            value, _ = self.sram.read_pair(LOG_PAIR_BASE + (record.offset + index) % LOG_PAIRS)
            data += ((value >> 35) & 0xFFFFFFFF).to_bytes(4, "big") + (value & 0xFFFFFFFF).to_bytes(4, "big")
        return header, bytes(data[:header["length"]])

    def retire(self, record):
        record.released = True
        while self.records and self.records[0].released:
            self.tail += self.records.popleft().pairs
        if not self.records:
            self.tail = self.head
