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
from npbmodel.table import BUCKETS, Table  # noqa: E402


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
    table = Table(Sram(), stash_size=args.stash, depth=args.depth, overflow_bits=args.overflow_bits,
                  stash_return=args.stash_return)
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


def churn(table, inserted, absent, failed, rounds, generator, marks):
    # remove a random resident and insert a fresh key, keeping the table full
    rows = []
    present = set(inserted)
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
        if number in marks:
            row = snapshot(table, inserted, absent, len(inserted), failed)
            row["churn"] = number
            rows.append(row)
    return rows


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
    for bucket in range(BUCKETS):
        word = table.sram.words.get(4 * bucket, None)
        if word is not None and table.overflowed(bucket, table.read_bucket(bucket)):
            overflow += 1
    table.bucket_reads -= BUCKETS
    return {
        "keys": count, "load": round(count / (2 * BUCKETS), 4), "insert_fails": failed,
        "lost_keys": misses, "relocations": table.relocations, "stash": table.stash_used(),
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
    parser.add_argument("--overflow-bits", type=int, default=0,
                        help="a saturating count of keys away per bucket in place of the sticky bit, for comparison only")
    parser.add_argument("--stash-return", action="store_true",
                        help="move a stash entry into a bucket slot as it frees, for comparison only")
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
        rows += churn(table, inserted, absent, failed, args.churn, random.Random(args.seed + 2), marks)
    header = ("churn", "keys", "load", "insert_fails", "lost_keys", "relocations", "stash",
              "hit_reads", "hit_alternate", "miss_reads", "overflow_buckets")
    print(f"pattern {args.pattern}, seed {args.seed}, stash {args.stash}, depth {args.depth}, "
          f"overflow bits {args.overflow_bits or 'sticky'}, stash return {'on' if args.stash_return else 'off'}, "
          f"{len(absent)} absent keys, {time.time() - started:.0f} s")
    print(" ".join(f"{name:>16}" for name in header))
    for row in rows:
        print(" ".join(f"{row.get(name, 0):>16}" for name in header))
    if args.json:
        Path(args.json).write_text(json.dumps({"pattern": args.pattern, "seed": args.seed, "stash": args.stash,
                                               "depth": args.depth, "overflow_bits": args.overflow_bits,
                                               "stash_return": args.stash_return,
                                               "rows": rows}, indent=1))
    if any(row["lost_keys"] for row in rows):
        print("table_figures: inserted keys were not found again", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
