#!/usr/bin/env python3
import argparse
import json
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from npbmodel.layout import NPB  # noqa: E402
from npbmodel.sram import Sram  # noqa: E402
from npbmodel.table import BUCKETS, Table, movable  # noqa: E402


def random_keys(count, generator):
    keys = set()
    while len(keys) < count:
        keys.add((generator.getrandbits(32), generator.getrandbits(32)))
    return list(keys)


def sequential_keys(count, generator):
    # a few nodes handing out TEIDs in order, as real gateways do
    nodes = [0x0A000000 | generator.getrandbits(16) for _ in range(16)]
    return [(nodes[index % len(nodes)], 0x1000 + index // len(nodes)) for index in range(count)]


def measure(keys, absent, checkpoints, args):
    table = Table(Sram(), stash_size=args.stash, depth=args.depth)
    rows = []
    failed = 0
    inserted = []
    marks = set(checkpoints)
    for number, key in enumerate(keys, 1):
        if insert(table, key, number):
            inserted.append(key)
        else:
            failed += 1
        if number in marks:
            rows.append(snapshot(table, inserted, absent, number, failed))
    return table, inserted, failed, rows


def insert(table, key, number):
    found, probe = table.lookup(key)
    if found is not None:
        raise SystemExit(f"table_figures: key {key} found before insertion")
    return table.insert(probe, handle=number & 0xFFFF, generation=0, state=NPB.SLOT_BOUND) is not None


def churn(table, inserted, absent, failed, rounds, generator, marks, scrub_rate):
    # remove a random resident and insert a fresh key, keeping the table full
    rows = []
    present = set(inserted)
    scrubber = Scrubber(table, BUCKETS / scrub_rate if scrub_rate else 0)
    for number in range(1, rounds + 1):
        index = generator.randrange(len(inserted))
        inserted[index], inserted[-1] = inserted[-1], inserted[index]
        victim = inserted.pop()
        found, _ = table.lookup(victim)
        if found is None:
            raise SystemExit(f"table_figures: key {victim} lost")
        table.remove(found)
        present.discard(victim)
        while True:
            key = (generator.getrandbits(32), generator.getrandbits(32))
            if key not in present:
                break
        if insert(table, key, number):
            inserted.append(key)
            present.add(key)
        else:
            failed += 1
        scrubber.step()
        if number in marks:
            row = snapshot(table, inserted, absent, len(inserted), failed)
            row["churn"] = number
            rows.append(row)
    return rows


class Scrubber:
    """Returns of keys from their alternate bucket and from the stash, at a fixed number of buckets a round."""

    def __init__(self, table, buckets_per_round):
        self.table = table
        self.rate = buckets_per_round
        self.position = 0.0
        self.bucket = 0

    def step(self):
        if not self.rate:
            return
        self.position += self.rate
        while self.bucket < self.position:
            bucket = self.bucket % BUCKETS
            for index in (0, 1):
                slot = self.table.peek(bucket)[index]
                if movable(slot) and slot["alternate"]:
                    self.table.return_home(bucket, index)
            if bucket == BUCKETS - 1:
                for number, entry in enumerate(self.table.stash):
                    if entry is not None:
                        self.table.return_stash(number)
            self.bucket += 1


def snapshot(table, inserted, absent, count, failed):
    reads, lookups = table.bucket_reads, table.lookups
    alternate = table.alternate_reads
    misses = 0
    for key in inserted:
        found, _ = table.lookup(key)
        if found is None:
            misses += 1
    hit_reads = (table.bucket_reads - reads) / len(inserted)
    hit_alternate = (table.alternate_reads - alternate) / len(inserted)
    reads = table.bucket_reads
    for key in absent:
        found, _ = table.lookup(key)
        if found is not None:
            raise SystemExit(f"table_figures: absent key {key} found")
    miss_reads = (table.bucket_reads - reads) / len(absent)
    overflow = 0
    words = table.sram.words
    for bucket in range(BUCKETS):
        if (4 * bucket in words or 4 * bucket + 2 in words) and table.overflowed(bucket, table.peek(bucket)):
            overflow += 1
    return {
        "keys": count, "load": round(count / (2 * BUCKETS), 4), "insert_fails": failed,
        "lost_keys": misses, "relocations": table.relocations, "returns": table.returns,
        "stash": table.stash_used(),
        "hit_reads": round(hit_reads, 4), "hit_alternate": round(hit_alternate, 4),
        "miss_reads": round(miss_reads, 4), "overflow_buckets": round(overflow / BUCKETS, 4),
    }


def main():
    parser = argparse.ArgumentParser(description="bucket reads and insert failures of the session table")
    parser.add_argument("--keys", type=int, default=BUCKETS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--absent", type=int, default=20000)
    parser.add_argument("--pattern", choices=("random", "sequential"), default="random")
    parser.add_argument("--churn", type=int, default=0, help="replacements of one key after the fill")
    parser.add_argument("--stash", type=int, default=NPB.STASH_SIZE, help="stash entries, for comparison only")
    parser.add_argument("--depth", type=int, choices=(1, 2), default=1,
                        help="relocation steps, for comparison only")
    parser.add_argument("--scrub-rate", type=int, default=150000,
                        help="churn rounds a second against the scrubber's one pass a second, 0 for no returns")
    parser.add_argument("--json", help="write the rows to this file")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    make = random_keys if args.pattern == "random" else sequential_keys
    keys = make(args.keys, generator)
    present = set(keys)
    absent = [key for key in random_keys(args.absent + 100, random.Random(args.seed + 1)) if key not in present]
    absent = absent[:args.absent]
    checkpoints = sorted({args.keys // 4, args.keys // 2, 3 * args.keys // 4, args.keys})
    started = time.time()
    table, inserted, failed, rows = measure(keys, absent, checkpoints, args)
    if args.churn:
        marks = {args.churn // 4, args.churn // 2, 3 * args.churn // 4, args.churn}
        rows += churn(table, inserted, absent, failed, args.churn, random.Random(args.seed + 2), marks,
                      args.scrub_rate)
    header = ("churn", "keys", "load", "insert_fails", "lost_keys", "relocations", "returns", "stash",
              "hit_reads", "hit_alternate", "miss_reads", "overflow_buckets")
    scrub = f"{args.scrub_rate} churn rounds to a scrubber pass" if args.churn and args.scrub_rate else "no scrubber"
    print(f"pattern {args.pattern}, seed {args.seed}, stash {args.stash}, depth {args.depth}, {scrub}, "
          f"{len(absent)} absent keys, {time.time() - started:.0f} s")
    print(" ".join(f"{name:>16}" for name in header))
    for row in rows:
        print(" ".join(f"{row.get(name, 0):>16}" for name in header))
    if args.json:
        Path(args.json).write_text(json.dumps({"pattern": args.pattern, "seed": args.seed, "stash": args.stash,
                                               "depth": args.depth, "scrub_rate": args.scrub_rate,
                                               "rows": rows}, indent=1))
    if any(row["lost_keys"] for row in rows):
        print("table_figures: inserted keys were not found again", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
