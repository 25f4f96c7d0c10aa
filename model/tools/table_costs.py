#!/usr/bin/env python3
import argparse
import json
import random
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import table_figures  # noqa: E402
import npbmodel.table as table_module  # noqa: E402
from npbmodel import hashing  # noqa: E402
from npbmodel.layout import NPB  # noqa: E402
from npbmodel.table import CHURN_OPTIONS, OVERFLOW_MAX  # noqa: E402

FULL_KEYS = 1 << NPB.BUCKET_BITS


# A smaller table keeps the hash and the tag and takes the low bits of the mix as its bucket. Only the
# table's own names are replaced, so key_mix and the slot layout stay those of the device.
def shrink(bits):
    mask = (1 << bits) - 1

    def split_mix(mix):
        return mix & mask, (mix >> NPB.BUCKET_BITS) & hashing.TAG_MASK

    def alternate_bucket(bucket, tag):
        step = 0
        while tag:
            step ^= tag & mask
            tag >>= bits
        return bucket ^ (step or 1)

    table_module.split_mix = split_mix
    table_module.alternate_bucket = alternate_bucket
    table_module.BUCKETS = 1 << bits
    table_figures.BUCKETS = 1 << bits


class Costs(table_figures.Figures):
    def reset_phase(self):
        super().reset_phase()
        self.words = Counter()
        self.lookup_reads = 0
        self.worst = None
        self.move_count = 0
        self.move_writes = 0

    def insert(self, key, number):
        table = self.table
        phase = self.phase
        reads = table.bucket_reads
        further = phase["insert_reads"]
        writes = phase["insert_writes"]
        steps = list(table.steps)
        if not super().insert(key, number):
            return False
        further = phase["insert_reads"] - further
        lookup = table.bucket_reads - reads - further
        pairs = phase["insert_writes"] - writes
        words = 4 * (lookup + further) + 2 * pairs
        step = next(name for name, now, before in zip(table_figures.STEPS, table.steps, steps) if now != before)
        self.lookup_reads += lookup
        self.words[words] += 1
        if self.worst is None or words > self.worst["words"]:
            self.worst = {"words": words, "lookup": lookup, "further": further, "pairs": pairs, "step": step}
        return True

    def traffic(self, key):
        moves = self.table.hit_moves
        writes = self.phase["traffic_writes"]
        super().traffic(key)
        if self.table.hit_moves != moves:
            self.move_count += 1
            self.move_writes += self.phase["traffic_writes"] - writes

    def snapshot(self, inserted, absent, failed):
        inserts = max(self.phase["inserts"], 1)
        words = sorted(self.words.elements())
        extra = {
            "insert_lookup": round(self.lookup_reads / inserts, 4),
            "insert_words": round(sum(words) / inserts, 3),
            "insert_words_p99": words[int(0.99 * (len(words) - 1))] if words else 0,
            "insert_worst": self.worst,
            "insert_words_histogram": dict(sorted(self.words.items())),
            "hit_move_pairs": round(self.move_writes / self.move_count, 3) if self.move_count else 0,
            "hit_move_share": round(self.move_count / max(self.phase["traffic"], 1), 5),
        }
        row = super().snapshot(inserted, absent, failed)
        return dict(row, **extra)


def saturate(table, buckets):
    for bucket in range(buckets):
        table.set_count(bucket, OVERFLOW_MAX)


def main():
    parser = argparse.ArgumentParser(description="SRAM words an insert of the chosen session table under churn")
    parser.add_argument("--bits", type=int, default=NPB.BUCKET_BITS, help="bucket bits of the table")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--turnovers", type=float, default=2.0)
    parser.add_argument("--rows", type=float, default=1.0, help="rows a turnover")
    parser.add_argument("--traffic", type=int, default=28, help="lookups of random live keys a churn round")
    parser.add_argument("--rate", type=int, default=150000,
                        help="replacements a second at 262,144 keys, scaled to the table so that a pass takes "
                             "the same share of a turnover")
    parser.add_argument("--removal", choices=("engine", "freed"), default="engine")
    parser.add_argument("--saturate", action="store_true", help="every overflow count set to 3 after the fill")
    parser.add_argument("--absent", type=int, default=20000)
    parser.add_argument("--json", help="write the rows to this file")
    args = parser.parse_args()

    if args.bits != NPB.BUCKET_BITS:
        shrink(args.bits)
    buckets = 1 << args.bits
    keys_total = buckets
    scrub_rate = max(round(args.rate * keys_total / FULL_KEYS), 1)
    options = argparse.Namespace(stash=NPB.STASH_SIZE, overflow="count", returns="both", guest_cap=False,
                                 removal=args.removal, scrub_rate=scrub_rate, **CHURN_OPTIONS)
    generator = random.Random(args.seed)
    keys = table_figures.random_keys(keys_total, generator)
    present = set(keys)
    absent = [key for key in table_figures.random_keys(args.absent + 100, random.Random(args.seed + 1))
              if key not in present][:args.absent]
    started = time.time()
    costs = Costs(options)

    # fill
    inserted = []
    failed = 0
    for number, key in enumerate(keys, 1):
        if costs.insert(key, number):
            inserted.append(key)
        else:
            failed += 1
    rows = [dict(costs.snapshot(inserted, absent, failed), churn=0, seconds=round(time.time() - started))]
    if args.saturate:
        saturate(costs.table, buckets)

    # churn, as in table_figures
    generator = random.Random(args.seed + 2)
    rounds = int(args.turnovers * keys_total)
    step = max(int(keys_total / args.rows), 1)
    position = 0.0
    bucket = 0
    rate = buckets / scrub_rate
    for number in range(1, rounds + 1):
        costs.round = number
        costs.phase["rounds"] += 1
        index = generator.randrange(len(inserted))
        inserted[index], inserted[-1] = inserted[-1], inserted[index]
        victim = inserted.pop()
        costs.remove(victim)
        present.discard(victim)
        while True:
            key = (generator.getrandbits(32), generator.getrandbits(32))
            if key not in present:
                break
        if costs.insert(key, number):
            inserted.append(key)
            present.add(key)
        else:
            failed += 1
        for _ in range(args.traffic):
            costs.traffic(inserted[generator.randrange(len(inserted))])
        position += rate
        while bucket < position:
            costs.scrub(bucket % buckets)
            bucket += 1
        if number % step == 0 or number == rounds:
            row = dict(costs.snapshot(inserted, absent, failed), churn=number, seconds=round(time.time() - started))
            rows.append(row)
            print(f"turnover {number / keys_total:8.2f} saturated {row['saturated']:.4f} "
                  f"overflow {row['overflow_buckets']:.4f} miss {row['miss_reads']:.4f} hit {row['hit_reads']:.4f} "
                  f"guests {row['away_keys']:.4f} insert {row['insert_words']:.2f} words "
                  f"(lookup {row['insert_lookup']:.3f}, further {row['insert_reads']:.3f}, "
                  f"pairs {row['insert_writes']:.3f}) fails {row['phase_fails']} {row['seconds']} s", flush=True)

    print(f"bits {args.bits}, {keys_total} keys, seed {args.seed}, traffic {args.traffic}, removal {args.removal}, "
          f"{scrub_rate} rounds a pass, saturate {args.saturate}, {time.time() - started:.0f} s")
    if args.json:
        Path(args.json).write_text(json.dumps(dict(vars(args), keys=keys_total, scrub_rate=scrub_rate, rows=rows),
                                              indent=1))
    if any(row["lost_keys"] for row in rows):
        print("table_costs: inserted keys were not found again", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
