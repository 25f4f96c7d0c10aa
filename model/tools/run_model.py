#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from npbmodel.core import ModelError  # noqa: E402
from npbmodel.stimulus import run  # noqa: E402
from npbmodel.sv import PackageError  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="run the reference model on a JSON-lines stimulus")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output", help="expected-output file (default standard output)")
    parser.add_argument("--arrival", action="store_true", help="frames in per-tap arrival order, no engine trace")
    args = parser.parse_args()
    try:
        with open(args.stimulus) as source:
            output = run(source, arrival=args.arrival)
    except (OSError, ModelError, PackageError) as error:
        print(f"run_model: {error}", file=sys.stderr)
        return 1
    target = open(args.output, "w") if args.output else sys.stdout
    with target:
        for record in output:
            target.write(json.dumps(record, separators=(",", ":")) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
