#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from npbmodel.layout import REGISTERS, register_address  # noqa: E402

TIMING_REGISTERS = [("pending", "LOG_USED"), ("pending", "RECORD_DROPS"), ("pending", "EARLY_TIMEOUTS")]


class InputError(Exception):
    pass


def read(path):
    records = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            record = json.loads(line)
        except json.JSONDecodeError as error:
            raise InputError(f"{path} line {number}: {error}") from None
        if not isinstance(record, dict) or "type" not in record:
            raise InputError(f"{path} line {number}: record without a type")
        records.append(record)
    return records


def sent(records, path):
    frames = defaultdict(list)
    for record in records:
        if record["type"] != "tx":
            continue
        for name in ("analyzer", "id", "tap", "data"):
            if name not in record:
                raise InputError(f"{path}: tx record without {name}")
        frames[record["analyzer"]].append(record)
    return frames


def registers(records):
    values = {}
    for record in records:
        if record["type"] == "registers":
            values = {int(address, 16): value for address, value in record["values"].items()}
    return values


def ident(record):
    return json.dumps(record["id"], sort_keys=True)


def subsequence(frames, wanted):
    return [ident(record) for record in frames if ident(record) in wanted]


def compare(expected, observed, exact, counters):
    problems = []
    expected_frames = sent(expected, "expected")
    observed_frames = sent(observed, "observed")
    for analyzer in sorted(set(expected_frames) | set(observed_frames), key=str):
        want = expected_frames.get(analyzer, [])
        got = observed_frames.get(analyzer, [])
        missing = Counter((ident(r), r["data"]) for r in want) - Counter((ident(r), r["data"]) for r in got)
        extra = Counter((ident(r), r["data"]) for r in got) - Counter((ident(r), r["data"]) for r in want)
        for (name, _), count in missing.items():
            problems.append(f"analyzer {analyzer}: frame {name} expected and not sent ({count})")
        for (name, _), count in extra.items():
            problems.append(f"analyzer {analyzer}: frame {name} sent and not expected ({count})")

        # order within a key from one tap, and within direct frames of one tap
        groups = defaultdict(set)
        for record in want:
            if record.get("key") is not None:
                groups[("key", tuple(record["key"]), record["tap"])].add(ident(record))
            if record.get("path") in ("direct", "fallback"):
                groups[("direct", record["tap"])].add(ident(record))
        for group, members in sorted(groups.items(), key=str):
            if subsequence(want, members) != subsequence(got, members):
                problems.append(f"analyzer {analyzer}: order differs for {group[0]} group {group[1:]}")

    want_values, got_values = registers(expected), registers(observed)
    if counters:
        if not got_values:
            raise InputError("observed output has no registers record (use --frames-only to skip counters)")
        skip = set() if exact else {register_address(group, name) for group, name in TIMING_REGISTERS}
        if not exact:
            block = REGISTERS["analyzer"]
            skip |= {block["base"] + block["stride"] * index + block["fields"]["DROPS"][0] for index in range(8)}
        for address in sorted(want_values):
            if address in skip or address not in got_values:
                continue
            if want_values[address] != got_values[address]:
                problems.append(f"register 0x{address:04X}: expected {want_values[address]}, "
                                f"read {got_values[address]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="compare analyzer output with the model's expected output")
    parser.add_argument("expected", help="run_model.py output")
    parser.add_argument("observed", help="tx records and optionally a registers record, same format")
    parser.add_argument("--exact", action="store_true", help="also compare the timing-dependent counters")
    parser.add_argument("--frames-only", action="store_true", help="compare frames and not counters")
    args = parser.parse_args()
    try:
        expected, observed = read(args.expected), read(args.observed)
        if not any(record["type"] == "registers" for record in expected):
            raise InputError(f"{args.expected}: no registers record, not a complete model output")
        problems = compare(expected, observed, args.exact, not args.frames_only)
    except InputError as error:
        print(f"compare_output: {error}", file=sys.stderr)
        return 1
    for problem in problems:
        print(problem)
    count = sum(len(frames) for frames in sent(expected, "expected").values())
    print(f"{count} expected frames, {len(problems)} differences")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
