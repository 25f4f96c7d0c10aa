#!/usr/bin/env python3
"""Print the final Fmax of every clock in nextpnr logs; fail on any error,
failed clock or log without a timing summary."""
import re
import sys

LINE = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def final_figures(path):
    with open(path) as log:
        text = log.read()
    if "ERROR:" in text:
        raise SystemExit(f"{path}: nextpnr reported an error")
    figures = {}
    for clock, fmax, verdict, target in LINE.findall(text):
        figures[clock.replace("$glbnet$", "")] = (float(fmax), verdict, float(target))
    if not figures:
        raise SystemExit(f"{path}: no timing summary")
    return figures


def main(paths):
    if not paths:
        raise SystemExit("usage: fmax.py LOG...")
    failed = False
    print(f"{'log':40} {'clock':32} {'Fmax MHz':>9} {'target':>7}")
    for path in paths:
        for clock, (fmax, verdict, target) in sorted(final_figures(path).items()):
            print(f"{path[-40:]:40} {clock:32} {fmax:9.2f} {target:7.2f} {verdict}")
            failed |= verdict != "PASS"
    if failed:
        raise SystemExit("a clock missed its target")


if __name__ == "__main__":
    main(sys.argv[1:])
