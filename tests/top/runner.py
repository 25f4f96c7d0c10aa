#!/usr/bin/env python3
import argparse
import fcntl
import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bench  # noqa: E402
import cases  # noqa: E402
from checker import judge  # noqa: E402

# wall-clock limit of one simulation; a case that runs past it fails
WALL_SECONDS = 900
# the full-length cases of a release simulate up to 16 ms of traffic
LONG_WALL_SECONDS = 3600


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
    info["status"] = status
    report = directory / "result.txt"
    report.write_text("\n".join([f"{name} {variant}: {'FAIL' if problems else 'pass'}"] +
                                [f"{key}: {value}" for key, value in info.items()] + problems) + "\n")
    return problems, info


def coverage_failures(name, variant, problems, info):
    """Reasons why a coverage run of a case does not count: a crash, a time-out or no data."""
    directory = bench.BUILD / variant / "cases" / name
    reasons = [problem for problem in problems if "verilator" in problem or "E line" in problem]
    if info.get("status") != 0:
        reasons.append(f"simulation status {info.get('status', 'missing')}")
    if not (directory / "coverage.dat").exists():
        reasons.append(f"no coverage data in {directory}")
    return reasons


LCOV_RECORDS = ("TN", "SF", "DA", "LF", "LH", "BRDA", "BRF", "BRH", "FN", "FNDA", "FNF", "FNH")


def coverage_table(info_path):
    """Per-file line coverage of the RTL from an lcov file; returns the table and the uncovered lines."""
    counts = {}
    current = None
    for number, line in enumerate(Path(info_path).read_text().splitlines(), 1):
        if line == "end_of_record":
            current = None
            continue
        kind, _, value = line.partition(":")
        if kind not in LCOV_RECORDS:
            raise ValueError(f"{info_path}:{number}: unparsed line {line!r}")
        if kind == "SF":
            current = counts.setdefault(str(Path(value).resolve().relative_to(bench.ROOT.resolve()))
                                        if Path(value).is_absolute() else value, {})
        elif kind == "DA":
            if current is None:
                raise ValueError(f"{info_path}:{number}: DA outside a source record")
            source_line, count = value.split(",")[:2]
            current[int(source_line)] = current.get(int(source_line), 0) + int(count)
    expected = [path for path in bench.sources() if path.startswith("rtl/")]
    rows = []
    uncovered = {}
    total_lines = total_hit = 0
    for path in expected:
        lines = counts.get(path)
        if not lines:
            rows.append(f"| {path} | 0 | 0 | no coverage points |")
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        rows.append(f"| {path} | {len(lines)} | {hit} | {100.0 * hit / len(lines):.1f} % |")
        uncovered[path] = sorted(line for line, count in lines.items() if count == 0)
    if total_lines == 0:
        raise ValueError(f"{info_path}: no line of the RTL has coverage data")
    total = 100.0 * total_hit / total_lines
    table = ["| File | Lines | Hit | Coverage |", "|---|---|---|---|"] + rows + \
            [f"| total | {total_lines} | {total_hit} | {total:.1f} % |"]
    return table, uncovered, total


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser(description="run top-level cases against the reference model")
    parser.add_argument("variant", nargs="?", choices=cases.VARIANTS)
    parser.add_argument("names", nargs="*", help="cases (default all)")
    parser.add_argument("--netlist", action="store_true", help="run on the synthesized netlist")
    parser.add_argument("--limit", type=int, default=WALL_SECONDS, help="wall-clock limit of each simulation, s")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once")
    parser.add_argument("--coverage", action="store_true",
                        help="coverage run (NPB_TOP_COVERAGE=1): fail only on a crash or missing data")
    parser.add_argument("--coverage-table", metavar="INFO", help="print the RTL line coverage of an lcov file")
    args = parser.parse_args()

    if args.coverage_table:
        table, uncovered, total = coverage_table(args.coverage_table)
        print("\n".join(table))
        print(f"\nrelease figure 90 %: {'met' if total >= 90.0 else 'not met'}")
        print("\n## Lines without a hit\n")
        for path, lines in uncovered.items():
            if lines:
                print(f"{path}: {ranges(lines)}")
        return 0
    if args.variant is None:
        parser.error("a variant is required")
    if args.coverage and not bench.COVERAGE:
        parser.error("--coverage needs NPB_TOP_COVERAGE=1")

    names = args.names or list(cases.CASES)
    if args.coverage or args.jobs > 1:
        # build once before the cases start side by side
        try:
            bench.netlist_binary(args.variant) if args.netlist else bench.binary(args.variant)
        except bench.BenchError as error:
            print(error)
            return 1
    failed = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        started = time.time()
        futures = [(name, pool.submit(run, name, args.variant, netlist=args.netlist, limit_seconds=args.limit))
                   for name in names]
        for name, future in futures:
            problems, info = future.result()
            broken = coverage_failures(name, args.variant, problems, info) if args.coverage else []
            verdict = "FAIL" if problems else "pass"
            print(f"{name} {args.variant}: {verdict} ({info.get('wall_seconds', 0):.0f} s, "
                  f"{info.get('expected_frames', 0)} frames)" + (" CRASH" if broken else ""))
            for problem in (broken if args.coverage else problems)[:15]:
                print("  " + problem)
            failed += bool(broken) if args.coverage else bool(problems)
        print(f"{len(names)} cases, {failed} {'without coverage data' if args.coverage else 'failed'}, "
              f"{time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
