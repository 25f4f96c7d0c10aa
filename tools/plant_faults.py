#!/usr/bin/env python3
"""Planted-fault check: draw fault rows into the committed table, or apply each
row to a copy of the tree and require that its check fails."""

import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "faults.csv"
FIELDS = ["id", "path", "anchor", "operator", "check", "note"]

# fixed operator list: name -> (applies, mutate)
SWAPS = {
    "eq-ne": [("==", "!="), ("!=", "==")],
    "bit-flip": [("1'b1", "1'b0"), ("1'b0", "1'b1")],
    "and-or": [("&&", "||"), ("||", "&&")],
    "plus-minus": [(" + ", " - "), (" - ", " + ")],
    "lpf-iotype": [("LVCMOS25", "LVCMOS33"), ("LVCMOS18", "LVCMOS25"), ("LVCMOS33", "LVCMOS25")],
}


def swap_first(line, pairs):
    best = None
    for old, new in pairs:
        position = line.find(old)
        if position >= 0 and (best is None or position < best[0]):
            best = (position, old, new)
    if best is None:
        return None
    position, old, new = best
    return line[:position] + new + line[position + len(old):]


def invert_condition(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    start = match.end() - 1
    depth = 0
    for index in range(start, len(line)):
        if line[index] == "(":
            depth += 1
        elif line[index] == ")":
            depth -= 1
            if depth == 0:
                inner = line[start + 1:index]
                return line[:start] + "(!(" + inner + "))" + line[index + 1:]
    return None


def halve_frequency(line):
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([0-9.]+)\s*MHZ", line, re.I)
    if not match:
        return None
    value = float(match.group(1)) / 2
    return line[:match.start(1)] + f"{value:g}" + line[match.end(1):]


def mutate(line, operator):
    if operator in SWAPS:
        return swap_first(line, SWAPS[operator])
    if operator == "invert-condition":
        return invert_condition(line)
    if operator == "lpf-frequency":
        return halve_frequency(line)
    raise SystemExit(f"unknown operator {operator}")


def code_part(line):
    return line.split("//", 1)[0]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"bad table row {row}")
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def locate(root, row):
    path = root / row["path"]
    if not path.exists():
        raise RuntimeError(f"fault {row['id']}: file {row['path']} is gone")
    lines = path.read_text().split("\n")
    hits = [index for index, text in enumerate(lines) if text.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"fault {row['id']}: anchor found {len(hits)} times in {row['path']}")
    return path, lines, hits[0]


def draw(args):
    rows = read_table()
    known = {(row["path"], row["anchor"], row["operator"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = 0
    for spec in args.draw:
        pattern, operators, check, count = spec.split("|")
        operators = operators.split(",")
        files = sorted(ROOT.glob(pattern))
        candidates = []
        for path in files:
            lines = path.read_text().split("\n")
            anchors = [text.strip() for text in lines]
            for text in lines:
                anchor = text.strip()
                if not anchor or anchors.count(anchor) != 1:
                    continue
                for operator in operators:
                    source = code_part(text) if path.suffix == ".sv" else text
                    if mutate(source, operator) is not None:
                        candidates.append((path, anchor, operator))
        generator.shuffle(candidates)
        taken = 0
        for path, anchor, operator in candidates:
            key = (str(path.relative_to(ROOT)), anchor, operator)
            if key in known:
                continue
            rows.append({"id": str(next_id), "path": key[0], "anchor": anchor, "operator": operator,
                         "check": check, "note": ""})
            known.add(key)
            next_id += 1
            taken += 1
            added += 1
            if taken == int(count):
                break
    write_table(rows)
    print(f"drew {added} rows; table has {len(rows)}")


def plant(row, work, args):
    """One row on its own copy of the tree: whether its check failed, and the lines to print."""
    copy = work / f"fault{row['id']}"
    if copy.exists():
        shutil.rmtree(copy)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    for name in tracked.stdout.split("\n"):
        if name and (ROOT / name).is_file():
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
    try:
        path, lines, index = locate(copy, row)
    except RuntimeError as error:
        return False, [f"FAULT-ERROR {error}"]
    source = lines[index]
    changed = mutate(code_part(source) if path.suffix == ".sv" else source, row["operator"])
    if changed is None:
        return False, [f"FAULT-ERROR fault {row['id']}: operator {row['operator']} no longer applies"]
    if path.suffix == ".sv" and "//" in source:
        changed += "//" + source.split("//", 1)[1]
    lines[index] = changed
    path.write_text("\n".join(lines))
    command = row["check"].replace("{src}", str(copy))
    result = subprocess.run(command, shell=True, cwd=copy, capture_output=True, text=True,
                            timeout=args.timeout)
    if result.returncode != 0:
        report = (True, [f"fault {row['id']} caught: {row['path']}: {row['operator']} by `{row['check']}`"])
    else:
        report = (False, [f"FAULT-MISSED {row['id']}: {row['path']}: {row['operator']} on `{row['anchor']}`",
                          result.stdout[-2000:]])
    if not args.keep:
        shutil.rmtree(copy)
    return report


def run(args):
    rows = read_table()
    if not rows:
        print("no planted faults in the table", file=sys.stderr)
        return 1
    work = Path(args.work)
    chosen = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["note"].startswith("equivalent"):
            print(f"fault {row['id']}: listed as equivalent, not run ({row['note']})")
            continue
        chosen.append(row)

    # rows run side by side, each on its own copy; a time-out raises and fails the run
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        reports = list(pool.map(lambda row: plant(row, work, args), chosen))
    caught = missed = 0
    for found, lines in reports:
        for line in lines:
            print(line)
        if found:
            caught += 1
        else:
            missed += 1
    print(f"faults: {caught} passed, {missed} failed")
    return 0 if missed == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("draw", nargs="+", help="glob|operators|check|count")
    running = commands.add_parser("run")
    running.add_argument("--work", required=True)
    running.add_argument("--only", nargs="*")
    running.add_argument("--keep", action="store_true")
    running.add_argument("--timeout", type=int, default=1200)
    running.add_argument("--jobs", type=int, default=1, help="rows at once")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
