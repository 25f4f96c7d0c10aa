#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

SRAM_CLOCK = 133.33e6
FLOOR = 0.70
MEASURED = 0.8979

MESSAGES = 150000
KEYS_PER_MESSAGE = 6
CONTROL_LINE_BYTES = 170
SCRUB_BUCKETS = 262144
RETURN_CHECKS = SCRUB_BUCKETS // 4

FRAME_LINE_BITS = {64: 84 * 8, 1518: 1538 * 8}
PENDING_WORDS = {64: 44, 1518: 772}
PENDING_SLOT_WORDS = 2


def figures(path, row):
    data = json.loads(Path(path).read_text())
    chosen = data["rows"][row]
    return {
        "hit": 4 * chosen["traffic_reads"] + 2 * chosen["traffic_writes"],
        "hit_buckets": chosen["traffic_reads"],
        "miss": 4 * chosen["insert_lookup"],
        "miss_buckets": chosen["insert_lookup"],
        "insert": 4 * chosen["insert_reads"] + 2 * chosen["insert_writes"],
        "guests": chosen["away_keys"],
        "saturated": chosen["saturated"],
    }


def costs(table):
    hit, miss, insert = table["hit"], table["miss"], table["insert"]
    return {
        "key bind": miss + insert,
        # header, IMSI and sender probes to find the session, then six keys bound
        "binding message, worst": 8 * miss + 6 * insert,
        "create session request": 7 * miss + 5 * insert,
        "new pending key": miss + insert - PENDING_SLOT_WORDS,
        "hit": hit,
    }


def control(table, cost):
    clears = MESSAGES * KEYS_PER_MESSAGE
    parts = {
        "messages": MESSAGES * cost["binding message, worst"],
        "clears": clears * 2,
        "guest clears": clears * table["guests"] * 8,
        "scrubber reads": SCRUB_BUCKETS * 4,
        "return checks": RETURN_CHECKS * 4,
    }
    return parts, sum(parts.values())


def mixes(cost, control_words):
    control_bits = MESSAGES * CONTROL_LINE_BYTES * 8
    rows = []
    for name, line, pending_size in (("4x4, 1 Gb/s of 1518-byte pending", 4e9, 1518),
                                     ("4x4, 1 Gb/s of 64-byte pending", 4e9, 64),
                                     ("2x6, 1 Gb/s of 64-byte pending", 2e9, 64)):
        bound = (line - 1e9 - control_bits) / FRAME_LINE_BITS[64]
        pending = 1e9 / FRAME_LINE_BITS[pending_size]
        lookups = bound * cost["hit"] + pending * cost["new pending key"]
        pending_words = pending * PENDING_WORDS[pending_size]
        total = lookups + pending_words + control_words
        rows.append({"mix": name, "bound": bound, "pending": pending, "lookups": lookups,
                     "pending_words": pending_words, "control": control_words, "total": total,
                     "floor": total / (FLOOR * SRAM_CLOCK), "measured": total / (MEASURED * SRAM_CLOCK)})
    return rows


def main():
    parser = argparse.ArgumentParser(description="SRAM words a second of the budget's mixes from table_costs figures")
    parser.add_argument("json", help="output of table_costs.py")
    parser.add_argument("--row", type=int, default=-1, help="row of the run to take")
    parser.add_argument("--miss-buckets", type=float, help="buckets a missed lookup, in place of the run's")
    args = parser.parse_args()

    table = figures(args.json, args.row)
    if args.miss_buckets is not None:
        table["miss"] = 4 * args.miss_buckets
        table["miss_buckets"] = args.miss_buckets
    cost = costs(table)
    parts, control_words = control(table, cost)

    print(f"hit {table['hit_buckets']:.4f} buckets, {table['hit']:.2f} words; miss {table['miss_buckets']:.4f} "
          f"buckets, {table['miss']:.2f} words; insert beyond its lookup {table['insert']:.2f} words; "
          f"guests {table['guests']:.4f}; saturated {table['saturated']:.4f}")
    for name, words in cost.items():
        print(f"{name:24} {words:7.2f} words")
    for name, words in parts.items():
        print(f"control, {name:16} {words / 1e6:7.2f}M")
    print(f"control, total            {control_words / 1e6:7.2f}M")
    print(f"{'mix':34} {'bound/s':>9} {'lookups':>8} {'pending':>8} {'control':>8} {'total':>8} "
          f"{'of 70%':>7} {'of 89.79%':>9}")
    for row in mixes(cost, control_words):
        print(f"{row['mix']:34} {row['bound'] / 1e6:8.3f}M {row['lookups'] / 1e6:7.2f}M "
              f"{row['pending_words'] / 1e6:7.2f}M {row['control'] / 1e6:7.2f}M {row['total'] / 1e6:7.2f}M "
              f"{100 * row['floor']:6.1f}% {100 * row['measured']:8.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
