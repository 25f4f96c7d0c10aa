#!/usr/bin/env python3
"""Judge nextpnr timing reports of the lane out of context, one per seed."""

import argparse
import json
import sys
from pathlib import Path


def judge(path):
    """Return a result line and whether every clock met its constraint."""
    report = json.loads(Path(path).read_text())
    clocks = report.get("fmax") or {}
    if not clocks:
        return f"{path}: no clock in the report", False
    met = all(clock["achieved"] >= clock["constraint"] for clock in clocks.values())
    used = report.get("utilization", {})
    parts = [f"{name} {clock['achieved']:.2f} MHz of {clock['constraint']}" for name, clock in clocks.items()]
    parts += [f"{cell} {used[cell]['used']}" for cell in ("TRELLIS_COMB", "DP16KD") if cell in used]
    return f"{path}: " + ", ".join(parts) + ("" if met else ", FAIL"), met


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    passed = True
    for path in args.reports:
        try:
            line, met = judge(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            line, met = f"{path}: unreadable ({error})", False
        print(line)
        passed = passed and met
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
