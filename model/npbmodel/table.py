from dataclasses import dataclass, field

from .hashing import alternate_bucket, key_mix, key_unmix, split_mix
from .layout import NPB

SLOT_FIELDS = NPB.layout("slot_t")
BUCKETS = 1 << NPB.BUCKET_BITS
TABLE_PAIR = NPB.TABLE_BASE // 2
OVERFLOW_MAX = 3


def unpack_slot(value):
    return {name: (value >> item.low) & ((1 << item.width) - 1) for name, item in SLOT_FIELDS.items()}


def pack_slot(slot):
    return NPB.pack("slot_t", **slot)


def empty_slot(overflow=0):
    return {"tag": 0, "handle": 0, "generation": 0, "state": NPB.SLOT_EMPTY, "alternate": 0, "overflow": overflow}


# pending slots stay, because a pending queue records the bucket of its slot
def movable(slot):
    return slot["state"] not in (NPB.SLOT_EMPTY, NPB.SLOT_PENDING)


# slot 0 holds the low bit of the bucket's overflow count, slot 1 the high bit
def overflow_count(slots):
    return slots[0]["overflow"] | slots[1]["overflow"] << 1


@dataclass
class Probe:
    key: tuple
    mix: int
    bucket: int
    tag: int
    primary: list = None
    alternate: list = None
    damaged: bool = False     # a slot of the primary failed parity


@dataclass
class Found:
    key: tuple
    place: tuple              # ("bucket", bucket, index) or ("stash", index)
    slot: dict = field(default_factory=dict)


# the defaults give the table specified before run 2026-12-22-table-churn, these the one specified
# since, which the RTL builds and the top-level checker replays
CHURN_OPTIONS = {"depth": 2, "insert_returns": True, "hit_returns": True, "stash_reinsert": True,
                 "stash_checks": 64, "empty_first": True, "hit_free": True, "guest_drop": True}


class Table:
    def __init__(self, sram, live=None, stash_size=NPB.STASH_SIZE, depth=1, overflow="count",
                 home_returns=True, stash_returns=True, insert_returns=False, hit_returns=False,
                 stash_reinsert=False, stash_checks=1, empty_first=False, hit_free=False, guest_drop=False,
                 guest_cap=False):
        if depth not in (1, 2) or overflow not in ("count", "sticky"):
            raise ValueError("depth is 1 or 2, overflow is count or sticky")
        self.sram = sram
        self.live = live
        self.depth = depth
        self.overflow = overflow
        self.home_returns = home_returns
        self.stash_returns = stash_returns
        self.insert_returns = insert_returns
        self.hit_returns = hit_returns
        self.stash_reinsert = stash_reinsert
        self.stash_checks = stash_checks
        self.empty_first = empty_first
        self.hit_free = hit_free
        self.guest_drop = guest_drop
        self.guest_cap = guest_cap
        self.stash = [None] * stash_size
        self.lookups = 0
        self.bucket_reads = 0
        self.alternate_reads = 0
        self.inserts = 0
        self.insert_fails = 0
        self.relocations = 0
        self.returns = 0
        self.hit_moves = 0
        self.drops = 0
        self.parity_errors = 0
        self.steps = [0] * 6
        self.scrub_reads = 0

    def read_bucket(self, bucket):
        self.bucket_reads += 1
        return self.peek(bucket)

    # a read that the lookup statistics do not see (scrubber, count updates)
    def peek(self, bucket):
        return self.read_checked(bucket)[0]

    # a slot that failed parity reads as empty
    def read_checked(self, bucket):
        slots = []
        damaged = False
        for index in (0, 1):
            value, errors = self.sram.read_pair(TABLE_PAIR + 2 * bucket + index)
            slots.append(empty_slot() if errors else unpack_slot(value))
            self.parity_errors += bin(errors).count("1")
            damaged |= errors != 0
        return slots, damaged

    def write_slot(self, bucket, index, slot, slots=None):
        self.sram.write_pair(TABLE_PAIR + 2 * bucket + index, pack_slot(slot))
        if slots is not None:
            slots[index] = dict(slot)

    def slot_key(self, bucket, slot):
        return key_unmix(self.slot_mix(bucket, slot))

    def slot_mix(self, bucket, slot):
        primary = alternate_bucket(bucket, slot["tag"]) if slot["alternate"] else bucket
        return (slot["tag"] << NPB.BUCKET_BITS) | primary

    def free(self, slot):
        if slot["state"] == NPB.SLOT_EMPTY:
            return True
        # a slot away from its primary must go through the overflow count, so only an empty one is free
        if slot["alternate"]:
            return False
        return self.stale_bound(slot)

    def stale_bound(self, slot):
        if slot["state"] != NPB.SLOT_BOUND or slot["handle"] < NPB.RESERVED_SESSIONS or self.live is None:
            return False
        return not self.live(slot["handle"], slot["generation"])

    def stash_free(self, entry):
        return entry is None or self.stale_bound(entry[1])

    # a matching slot that is no longer live counts as a miss
    def lookup(self, key, live=None):
        self.lookups += 1
        mix = key_mix(*key)
        bucket, tag = split_mix(mix)
        probe = Probe(key, mix, bucket, tag)
        self.bucket_reads += 1
        probe.primary, probe.damaged = self.read_checked(bucket)
        for index, slot in enumerate(probe.primary):
            if slot["state"] != NPB.SLOT_EMPTY and not slot["alternate"] and slot["tag"] == tag:
                if live is None or live(key, slot):
                    return Found(key, ("bucket", bucket, index), slot), probe
        # a damaged bucket has lost a count bit, so the lookup takes its count as 3
        if probe.damaged or overflow_count(probe.primary):
            self.alternate_reads += 1
            other = alternate_bucket(bucket, tag)
            probe.alternate = self.read_bucket(other)
            for index, slot in enumerate(probe.alternate):
                if slot["state"] != NPB.SLOT_EMPTY and slot["alternate"] and slot["tag"] == tag:
                    if live is None or live(key, slot):
                        if self.hit_returns and slot["state"] != NPB.SLOT_PENDING:
                            found = self.move_home(probe, other, index)
                            if found is not None:
                                return found, probe
                        return Found(key, ("bucket", other, index), slot), probe
        for index, entry in enumerate(self.stash):
            if entry is not None and entry[0] == mix:
                if live is None or live(key, entry[1]):
                    return Found(key, ("stash", index), entry[1]), probe
        return None, probe

    # a hit in the alternate bucket goes home when its primary has an empty slot, or a stale one with hit_free
    def move_home(self, probe, other, index):
        free = None
        for number, slot in enumerate(probe.primary):
            if slot["state"] == NPB.SLOT_EMPTY:
                free = number
                break
        if free is None and self.hit_free:
            free = self.free_index(probe.primary)
        if free is None:
            return None
        slot = probe.alternate[index]
        placed = self.place(probe.bucket, free, slot, probe.primary, alternate=0)
        self.write_slot(other, index, empty_slot(slot["overflow"]), probe.alternate)
        self.lower_count(probe.bucket, probe.primary)
        self.hit_moves += 1
        return Found(probe.key, placed.place, placed.slot)

    # insert after a missed lookup
    def insert(self, probe, handle, generation, state):
        new = {"tag": probe.tag, "handle": handle, "generation": generation, "state": state,
               "alternate": 0, "overflow": 0}
        placed = self.place_key(probe, new)
        if placed is None:
            self.insert_fails += 1
            return None
        self.inserts += 1
        return placed

    def place_key(self, probe, new, stash=True):
        bucket, tag = probe.bucket, probe.tag
        primary = probe.primary
        index = self.free_index(primary)
        if index is not None:
            self.steps[0] += 1
            return self.place(bucket, index, new, primary, alternate=0)

        if self.insert_returns:
            placed = self.return_resident(bucket, new, primary)
            if placed is not None:
                self.steps[5] += 1
                return placed

        other = alternate_bucket(bucket, tag)
        if probe.alternate is None:
            probe.alternate = self.read_bucket(other)
        secondary = probe.alternate
        index = self.free_index(secondary)
        if index is not None and self.room({bucket: (primary, 1)}):
            self.steps[1] += 1
            self.raise_count(bucket, primary)
            return self.place(other, index, new, secondary, alternate=1)

        # move one resident to its own alternate bucket
        targets = []
        for home, slots in ((bucket, primary), (other, secondary)):
            for index in (0, 1):
                resident = slots[index]
                if resident["alternate"] or not movable(resident):
                    continue
                target = alternate_bucket(home, resident["tag"])
                target_slots = self.read_bucket(target)
                targets.append((home, slots, index, target, target_slots))
                free = self.free_index(target_slots)
                if free is None or not self.room(self.raised(bucket, primary, (home, slots))):
                    continue
                self.steps[2] += 1
                self.place(target, free, dict(resident), target_slots, alternate=1)
                self.raise_count(home, slots)
                self.relocations += 1
                if home != bucket:
                    self.raise_count(bucket, primary)
                return self.place(home, index, new, slots, alternate=int(home != bucket))

        if self.depth > 1:
            placed = self.relocate_two(probe, new, targets)
            if placed is not None:
                self.steps[3] += 1
                return placed

        if not stash:
            return None
        order = list(enumerate(self.stash))
        if self.empty_first:
            order.sort(key=lambda item: item[1] is not None)
        for index, entry in order:
            if self.stash_free(entry):
                self.steps[4] += 1
                slot = dict(new)
                self.stash[index] = (probe.mix, slot)
                return Found(probe.key, ("stash", index), slot)
        return None

    # a guest of the primary goes back to its own primary when that has room, and the new key takes its slot
    def return_resident(self, bucket, new, primary):
        for index in (0, 1):
            resident = primary[index]
            if not resident["alternate"] or not movable(resident):
                continue
            stale = self.stale_bound(resident)
            if stale and not self.guest_drop:
                continue
            home = alternate_bucket(bucket, resident["tag"])
            home_slots = self.read_bucket(home)
            # a stale guest is dropped, which its own primary's count must see
            if stale:
                self.lower_count(home, home_slots)
                self.drops += 1
                return self.place(bucket, index, new, primary, alternate=0)
            free = self.free_index(home_slots)
            if free is None:
                continue
            self.place(home, free, dict(resident), home_slots, alternate=0)
            self.lower_count(home, home_slots)
            self.returns += 1
            return self.place(bucket, index, new, primary, alternate=0)
        return None

    # the target buckets of the first step are kept, not read again
    def relocate_two(self, probe, new, targets):
        bucket = probe.bucket
        for home, slots, index, target, target_slots in targets:
            resident = slots[index]
            for inner in (0, 1):
                second = target_slots[inner]
                if second["alternate"] or not movable(second):
                    continue
                far = alternate_bucket(target, second["tag"])
                far_slots = self.read_bucket(far)
                free = self.free_index(far_slots)
                if free is None or not self.room(self.raised(bucket, probe.primary, (home, slots),
                                                              (target, target_slots))):
                    continue
                self.place(far, free, dict(second), far_slots, alternate=1)
                self.raise_count(target, target_slots)
                self.place(target, inner, dict(resident), target_slots, alternate=1)
                self.raise_count(home, slots)
                self.relocations += 2
                if home != bucket:
                    self.raise_count(bucket, probe.primary)
                return self.place(home, index, new, slots, alternate=int(home != bucket))
        return None

    # with guest_cap no bucket takes a fourth guest, so that its count stays exact
    def room(self, raises):
        return not self.guest_cap or all(overflow_count(slots) + count <= OVERFLOW_MAX
                                          for slots, count in raises.values())

    def raised(self, bucket, primary, *moves):
        raises = {}
        for home, slots in moves:
            raises[home] = (slots, raises.get(home, (slots, 0))[1] + 1)
        if moves[0][0] != bucket:
            raises[bucket] = (primary, raises.get(bucket, (primary, 0))[1] + 1)
        return raises

    def free_index(self, slots):
        if self.empty_first:
            for index, slot in enumerate(slots):
                if slot["state"] == NPB.SLOT_EMPTY:
                    return index
        for index, slot in enumerate(slots):
            if self.free(slot):
                return index
        return None

    # a slot written into a bucket keeps the overflow bit already in its place
    def place(self, bucket, index, slot, slots, alternate):
        slot = dict(slot)
        slot["alternate"] = alternate
        slot["overflow"] = self.peek(bucket)[index]["overflow"]
        self.write_slot(bucket, index, slot, slots)
        key = self.slot_key(bucket, slot)
        return Found(key, ("bucket", bucket, index), slots[index])

    def overflowed(self, bucket, slots):
        return overflow_count(slots) != 0

    # the sticky form is one bit in slot 0, cleared only by a flush
    def raise_count(self, bucket, slots=None):
        count = overflow_count(self.peek(bucket))
        limit = OVERFLOW_MAX if self.overflow == "count" else 1
        self.set_count(bucket, min(count + 1, limit), slots)

    # a saturated count stays, since it no longer knows how many keys are away
    def lower_count(self, bucket, slots=None):
        count = overflow_count(self.peek(bucket))
        if self.overflow == "count" and 0 < count and (count < OVERFLOW_MAX or self.guest_cap):
            self.set_count(bucket, count - 1, slots)

    def set_count(self, bucket, count, slots=None):
        current = self.peek(bucket)
        for index in (0, 1):
            bit = count >> index & 1
            if current[index]["overflow"] != bit:
                self.write_slot(bucket, index, dict(current[index], overflow=bit))
            if slots is not None:
                slots[index] = dict(slots[index], overflow=bit)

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
        self.clear(bucket, index)

    # emptying a slot away from its primary lowers the primary's count
    # scrub_reads counts the bucket reads of the scrubber's changes beyond its own pass
    def clear(self, bucket, index, scrubber=False):
        slot = self.peek(bucket)[index]
        self.write_slot(bucket, index, empty_slot(slot["overflow"]))
        self.scrub_reads += scrubber
        if slot["state"] != NPB.SLOT_EMPTY and slot["alternate"]:
            self.scrub_reads += scrubber
            self.lower_count(alternate_bucket(bucket, slot["tag"]))

    # scrubber return of a live slot from its alternate bucket, when its primary has a free slot
    def return_home(self, bucket, index):
        if not self.home_returns:
            return False
        slot = self.peek(bucket)[index]
        primary = alternate_bucket(bucket, slot["tag"])
        slots = self.peek(primary)
        self.scrub_reads += 1
        free = self.free_index(slots)
        if free is None:
            return False
        self.scrub_reads += 2
        self.place(primary, free, slot, slots, alternate=0)
        self.write_slot(bucket, index, empty_slot(slot["overflow"]))
        self.lower_count(primary)
        self.returns += 1
        return True

    # scrubber return of a stash entry to its primary, else to its alternate bucket
    def return_stash(self, number):
        if not self.stash_returns:
            return False
        mix, slot = self.stash[number]
        primary, tag = split_mix(mix)
        slots = self.peek(primary)
        self.scrub_reads += 1
        free = self.free_index(slots)
        if free is not None:
            self.scrub_reads += 1
            self.place(primary, free, slot, slots, alternate=0)
        else:
            other = alternate_bucket(primary, tag)
            others = self.peek(other)
            self.scrub_reads += 1
            free = self.free_index(others)
            if free is None:
                return False
            self.scrub_reads += 2
            self.place(other, free, slot, others, alternate=1)
            self.raise_count(primary)
        self.stash[number] = None
        self.returns += 1
        return True

    # a stash entry goes back through the insert order, short of the stash
    def reinsert_stash(self, number):
        mix, slot = self.stash[number]
        if not movable(slot):
            return False
        bucket, tag = split_mix(mix)
        probe = Probe(key_unmix(mix), mix, bucket, tag)
        probe.primary = self.read_bucket(bucket)
        new = dict(slot, tag=tag, alternate=0, overflow=0)
        steps = list(self.steps)
        placed = self.place_key(probe, new, stash=False)
        self.steps = steps
        if placed is None:
            return False
        self.stash[number] = None
        self.returns += 1
        return True

    def stash_used(self):
        return sum(entry is not None for entry in self.stash)

    def flush(self):
        self.sram.words = {address: word for address, word in self.sram.words.items()
                           if not NPB.TABLE_BASE <= address < NPB.TABLE_BASE + 4 * BUCKETS}
        self.stash = [None] * len(self.stash)
