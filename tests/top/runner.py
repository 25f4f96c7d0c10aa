#!/usr/bin/env python3
import argparse
import fcntl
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


def run(name, variant, corrupt=None, netlist=False, limit_seconds=WALL_SECONDS):
    """Generate, simulate and judge one case; returns the problems and a summary."""
    case = cases.make(name, variant, netlist=netlist)
    directory = (bench.BUILD / "netlist" / variant if netlist else bench.BUILD / variant) / "cases" / name
    directory.mkdir(parents=True, exist_ok=True)
    # another session running the same case waits here rather than overwrite its files
    with open(directory / "case.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return run_locked(name, variant, case, directory, corrupt, netlist, limit_seconds)


def run_locked(name, variant, case, directory, corrupt, netlist, limit_seconds):
    stimulus = directory / "stimulus.txt"
    stimulus.write_text(case.stimulus())
    meta = case.meta()
    (directory / "case.json").write_text(json.dumps(meta, indent=1))
    log = directory / "log.txt"
    if log.exists():
        log.unlink()
    try:
        status, seconds = bench.simulate(variant, stimulus, log, limit_seconds, case.fast_flush, netlist)
    except bench.BenchError as error:
        return [str(error)], {}
    problems = []
    if status == "timeout":
        problems.append(f"simulation ran past {limit_seconds} s")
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
    parser.add_argument("--netlist", action="store_true", help="run on the synthesized netlist")
    parser.add_argument("--limit", type=int, default=WALL_SECONDS, help="wall-clock limit of each simulation, s")
    args = parser.parse_args()
    failed = 0
    for name in args.names or list(cases.CASES):
        started = time.time()
        problems, info = run(name, args.variant, netlist=args.netlist, limit_seconds=args.limit)
        print(f"{name} {args.variant}: {'FAIL' if problems else 'pass'} ({time.time() - started:.0f} s, "
              f"{info.get('expected_frames', 0)} frames)")
        for problem in problems[:15]:
            print("  " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
