#!/usr/bin/env python3
"""Check that a testbench log fails only for the reason of its known miss."""

import argparse
import re
import sys
from pathlib import Path


def problems(text, fail, summary, required):
    found = []
    fails = [line for line in text.splitlines() if line.startswith("FAIL")]
    if not fails:
        found.append("no FAIL line")
    for line in fails:
        if not re.search(fail, line):
            found.append(f"other failure: {line}")
    if not re.search(summary, text, re.MULTILINE):
        found.append(f"no line matching {summary!r}")
    for pattern in required:
        if not re.search(pattern, text, re.MULTILINE):
            found.append(f"no line matching {pattern!r}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--fail", required=True, help="pattern that every FAIL line must match")
    parser.add_argument("--summary", required=True, help="pattern of the testbench's closing line")
    parser.add_argument("--line", action="append", default=[], help="pattern of a line that must be present")
    args = parser.parse_args()
    try:
        text = Path(args.log).read_text(errors="replace")
    except OSError as error:
        print(f"known_miss: {error}", file=sys.stderr)
        return 2
    found = problems(text, args.fail, args.summary, args.line)
    for problem in found:
        print(f"{args.log}: {problem}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
