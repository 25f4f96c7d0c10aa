#!/usr/bin/env python3
import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bench  # noqa: E402
import cases  # noqa: E402
from checker import judge  # noqa: E402

# wall-clock limit of one simulation; a case that runs past it fails
WALL_SECONDS = 900


def run(name, variant, corrupt=None):
    """Generate, simulate and judge one case; returns the problems and a summary."""
    case = cases.make(name, variant)
    directory = bench.BUILD / variant / "cases" / name
    directory.mkdir(parents=True, exist_ok=True)
    stimulus = directory / "stimulus.txt"
    stimulus.write_text(case.stimulus())
    meta = case.meta()
    (directory / "case.json").write_text(json.dumps(meta, indent=1))
    log = directory / "log.txt"
    if log.exists():
        log.unlink()
    status, seconds = bench.simulate(variant, stimulus, log, WALL_SECONDS, case.fast_flush)
    problems = []
    if status == "timeout":
        problems.append(f"simulation ran past {WALL_SECONDS} s")
    elif status != 0:
        problems.append(f"simulation exited with status {status}, see {log.with_suffix('.out')}")
    lines = log.read_text().splitlines() if log.exists() else []
    if corrupt:
        meta = corrupt(meta)
    found, info = judge(meta, lines, directory)
    problems += found
    info["wall_seconds"] = round(seconds, 1)
    report = directory / "result.txt"
    report.write_text("\n".join([f"{name} {variant}: {'FAIL' if problems else 'pass'}"] +
                                [f"{key}: {value}" for key, value in info.items()] + problems) + "\n")
    return problems, info


def main():
    parser = argparse.ArgumentParser(description="run top-level cases against the reference model")
    parser.add_argument("variant", choices=cases.VARIANTS)
    parser.add_argument("names", nargs="*", help="cases (default all)")
    args = parser.parse_args()
    failed = 0
    for name in args.names or list(cases.CASES):
        started = time.time()
        problems, info = run(name, args.variant)
        print(f"{name} {args.variant}: {'FAIL' if problems else 'pass'} ({time.time() - started:.0f} s, "
              f"{info.get('expected_frames', 0)} frames)")
        for problem in problems[:15]:
            print("  " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
