from dataclasses import dataclass, field

from .hashing import alternate_bucket, key_mix, key_unmix, split_mix
from .layout import NPB

SLOT_FIELDS = NPB.layout("slot_t")
BUCKETS = 1 << NPB.BUCKET_BITS
TABLE_PAIR = NPB.TABLE_BASE // 2


def unpack_slot(value):
    return {name: (value >> item.low) & ((1 << item.width) - 1) for name, item in SLOT_FIELDS.items()}


def pack_slot(slot):
    return NPB.pack("slot_t", **slot)


def empty_slot(overflow=0):
    return {"tag": 0, "handle": 0, "generation": 0, "state": NPB.SLOT_EMPTY, "alternate": 0, "overflow": overflow}


@dataclass
class Probe:
    key: tuple
    mix: int
    bucket: int
    tag: int
    primary: list = None
    alternate: list = None


@dataclass
class Found:
    key: tuple
    place: tuple              # ("bucket", bucket, index) or ("stash", index)
    slot: dict = field(default_factory=dict)


class Table:
    def __init__(self, sram, live=None, stash_size=NPB.STASH_SIZE, depth=1, overflow_bits=0, stash_return=False):
        # every argument after live is for measurements of alternatives only
        self.sram = sram
        self.live = live
        self.depth = depth
        self.overflow_limit = (1 << overflow_bits) - 1
        self.overflow_counts = {}
        self.stash_return = stash_return
        self.stash = [None] * stash_size
        self.lookups = 0
        self.bucket_reads = 0
        self.alternate_reads = 0
        self.inserts = 0
        self.insert_fails = 0
        self.relocations = 0
        self.parity_errors = 0

    def read_bucket(self, bucket):
        self.bucket_reads += 1
        slots = []
        for index in (0, 1):
            value, errors = self.sram.read_pair(TABLE_PAIR + 2 * bucket + index)
            # a slot that failed parity reads as empty
            slots.append(empty_slot() if errors else unpack_slot(value))
            self.parity_errors += bin(errors).count("1")
        return slots

    def write_slot(self, bucket, index, slot, slots=None):
        self.sram.write_pair(TABLE_PAIR + 2 * bucket + index, pack_slot(slot))
        if slots is not None:
            slots[index] = dict(slot)

    def slot_key(self, bucket, slot):
        primary = alternate_bucket(bucket, slot["tag"]) if slot["alternate"] else bucket
        return key_unmix((slot["tag"] << NPB.BUCKET_BITS) | primary)

    def free(self, slot):
        if slot["state"] == NPB.SLOT_EMPTY:
            return True
        if slot["state"] != NPB.SLOT_BOUND or slot["handle"] < NPB.RESERVED_SESSIONS or self.live is None:
            return False
        return not self.live(slot["handle"], slot["generation"])

    # a matching slot that is no longer live counts as a miss
    def lookup(self, key, live=None):
        self.lookups += 1
        mix = key_mix(*key)
        bucket, tag = split_mix(mix)
        probe = Probe(key, mix, bucket, tag)
        probe.primary = self.read_bucket(bucket)
        for index, slot in enumerate(probe.primary):
            if slot["state"] != NPB.SLOT_EMPTY and not slot["alternate"] and slot["tag"] == tag:
                if live is None or live(key, slot):
                    return Found(key, ("bucket", bucket, index), slot), probe
        if self.overflowed(bucket, probe.primary):
            self.alternate_reads += 1
            other = alternate_bucket(bucket, tag)
            probe.alternate = self.read_bucket(other)
            for index, slot in enumerate(probe.alternate):
                if slot["state"] != NPB.SLOT_EMPTY and slot["alternate"] and slot["tag"] == tag:
                    if live is None or live(key, slot):
                        return Found(key, ("bucket", other, index), slot), probe
        for index, entry in enumerate(self.stash):
            if entry is not None and entry[0] == mix:
                if live is None or live(key, entry[1]):
                    return Found(key, ("stash", index), entry[1]), probe
        return None, probe

    # insert after a missed lookup
    def insert(self, probe, handle, generation, state):
        self.inserts += 1
        bucket, tag = probe.bucket, probe.tag
        new = {"tag": tag, "handle": handle, "generation": generation, "state": state, "alternate": 0, "overflow": 0}
        primary = probe.primary
        index = self.free_index(bucket, primary)
        if index is not None:
            return self.place(bucket, index, new, primary, alternate=0)

        other = alternate_bucket(bucket, tag)
        if probe.alternate is None:
            probe.alternate = self.read_bucket(other)
        secondary = probe.alternate
        index = self.free_index(other, secondary)
        if index is not None:
            self.set_overflow(bucket, primary)
            return self.place(other, index, new, secondary, alternate=1)

        # move one resident to its own alternate bucket
        for home, slots in ((bucket, primary), (other, secondary)):
            for index in (0, 1):
                resident = slots[index]
                if resident["alternate"] or resident["state"] != NPB.SLOT_BOUND:
                    continue
                target = alternate_bucket(home, resident["tag"])
                target_slots = self.read_bucket(target)
                free = self.free_index(target, target_slots)
                if free is None:
                    continue
                moved = dict(resident)
                self.place(target, free, moved, target_slots, alternate=1)
                self.set_overflow(home, slots)
                self.relocations += 1
                if home != bucket:
                    self.set_overflow(bucket, primary)
                return self.place(home, index, new, slots, alternate=int(home != bucket))

        if self.depth > 1:
            placed = self.relocate_two(probe, new, ((bucket, primary), (other, secondary)))
            if placed is not None:
                return placed

        for index, entry in enumerate(self.stash):
            if entry is None or self.free(entry[1]):
                slot = dict(new)
                self.stash[index] = (probe.mix, slot)
                return Found(probe.key, ("stash", index), slot)
        self.inserts -= 1
        self.insert_fails += 1
        return None

    def relocate_two(self, probe, new, homes):
        bucket = probe.bucket
        for home, slots in homes:
            for index in (0, 1):
                resident = slots[index]
                if resident["alternate"] or resident["state"] != NPB.SLOT_BOUND:
                    continue
                target = alternate_bucket(home, resident["tag"])
                target_slots = self.read_bucket(target)
                for inner in (0, 1):
                    second = target_slots[inner]
                    if second["alternate"] or second["state"] != NPB.SLOT_BOUND:
                        continue
                    far = alternate_bucket(target, second["tag"])
                    far_slots = self.read_bucket(far)
                    free = self.free_index(far, far_slots)
                    if free is None:
                        continue
                    self.place(far, free, dict(second), far_slots, alternate=1)
                    self.set_overflow(target, target_slots)
                    self.place(target, inner, dict(resident), target_slots, alternate=1)
                    self.set_overflow(home, slots)
                    self.relocations += 2
                    if home != bucket:
                        self.set_overflow(bucket, probe.primary)
                    return self.place(home, index, new, slots, alternate=int(home != bucket))
        return None

    def free_index(self, bucket, slots):
        for index, slot in enumerate(slots):
            if self.free(slot):
                return index
        return None

    def place(self, bucket, index, slot, slots, alternate):
        slot = dict(slot)
        slot["alternate"] = alternate
        slot["overflow"] = slots[0]["overflow"] if index == 0 else 0
        self.write_slot(bucket, index, slot, slots)
        key = self.slot_key(bucket, slot)
        return Found(key, ("bucket", bucket, index), slots[index])

    def overflowed(self, bucket, slots):
        if self.overflow_limit:
            return self.overflow_counts.get(bucket, 0) > 0
        return slots[0]["overflow"]

    def set_overflow(self, bucket, slots):
        if self.overflow_limit:
            count = self.overflow_counts.get(bucket, 0)
            self.overflow_counts[bucket] = min(count + 1, self.overflow_limit)
            return
        if not slots[0]["overflow"]:
            slot = dict(slots[0])
            slot["overflow"] = 1
            self.write_slot(bucket, 0, slot, slots)

    # update and removal
    def update(self, found, **changes):
        if found.place[0] == "stash":
            found.slot.update(changes)
            return
        _, bucket, index = found.place
        value, _ = self.sram.read_pair(TABLE_PAIR + 2 * bucket + index)
        slot = unpack_slot(value)
        slot.update(changes)
        self.write_slot(bucket, index, slot)
        found.slot.update(changes)

    def remove(self, found):
        if found.place[0] == "stash":
            self.stash[found.place[1]] = None
            return
        _, bucket, index = found.place
        value, _ = self.sram.read_pair(TABLE_PAIR + 2 * bucket + index)
        slot = unpack_slot(value)
        if self.overflow_limit and slot["alternate"]:
            # a saturated count stays, since it no longer knows how many keys are away
            primary = alternate_bucket(bucket, slot["tag"])
            count = self.overflow_counts.get(primary, 0)
            if 0 < count < self.overflow_limit:
                self.overflow_counts[primary] = count - 1
        self.write_slot(bucket, index, empty_slot(slot["overflow"] if index == 0 else 0))
        if self.stash_return:
            self.return_from_stash(bucket, index)

    def return_from_stash(self, bucket, index):
        for number, entry in enumerate(self.stash):
            if entry is None or entry[1]["state"] != NPB.SLOT_BOUND:
                continue
            primary, tag = split_mix(entry[0])
            if bucket not in (primary, alternate_bucket(primary, tag)):
                continue
            slots = self.read_bucket(bucket)
            if bucket != primary:
                self.set_overflow(primary, self.read_bucket(primary))
            self.place(bucket, index, dict(entry[1]), slots, alternate=int(bucket != primary))
            self.stash[number] = None
            return

    def stash_used(self):
        return sum(entry is not None for entry in self.stash)

    def flush(self):
        self.sram.words = {address: word for address, word in self.sram.words.items()
                           if not NPB.TABLE_BASE <= address < NPB.TABLE_BASE + 4 * BUCKETS}
        self.stash = [None] * len(self.stash)
