#!/usr/bin/env python3
"""Check nextpnr-ecp5 reports: every clock meets its constraint, no hold
violation, and the routed delays of the asynchronous pins stay in bounds."""

import argparse
import json
import re
import sys
from pathlib import Path

# routed delay limits in ns, derived in the pin chapter of the documentation
ASYNC_INPUT_LIMIT = 11.1
ASYNC_OUTPUT_LIMIT = 11.1
ASYNC_INPUTS = re.compile(r"^(phy_link|phy_int_n|mdio)\[\d\]$")
ASYNC_OUTPUTS = re.compile(r"^(port_led_n|phy_reset_n|status_led_n|mdc|mdio|host_irq_n)(\[\d\])?$")

# clock crossings, derived in the clocking chapter (Routed delay of the
# crossings): a Gray pointer within one period of the faster clock, a bit into
# a synchronizer within one period of its destination, and data sampled after
# a synchronized pointer or toggle within two destination periods. Each entry
# is a name, whether the pattern is of the net, of its driver cell or of
# either, or of the data input of its sink flip-flop, the pattern, the limit
# in ns and the fewest nets a whole design has. The delays come from
# crossing_delays.py, run by nextpnr after routing, because the detailed
# timing report lists only part of the nets.
# A register's output net may take the name of a later user after packing,
# but its cell keeps the register's name, so the pointers match either. The
# reply queue's read pointer does not cross, because the controller credits
# its reads and leaves the queue's full flag unused, so synthesis removes its
# synchronizer.
CORE, SRAM, LINE, SPI = 1000 / 90, 1000 / 133.33, 8.0, 40.0
CROSSINGS = [
    ("port FIFO pointers", "either",
     r"_buffer\.(fifo\.write_gray|fifo\.read_gray|frames_gray)(\[\d+\]|_TRELLIS_FF_Q(_\d+)?)$", LINE, 8 * 40),
    ("SRAM queue pointers", "either",
     r"sram\.(command|reply)_queue\.(write_gray|read_gray)(\[\d+\]|_TRELLIS_FF_Q(_\d+)?)$", SRAM, 15),
    ("clock presence", "net", r"presence\[\d\]\.monitor\.divider\[2\]$", LINE, 8),
    ("receive FIFO data", "sink", r"rx_buffer\.fifo\.ram_data_TRELLIS_FF_Q(_\d+)?$", 2 * CORE, 8 * 36),
    ("SRAM command queue data", "driver", r"sram\.command_queue\.storage\.\d+\.\d+\$DPRAM_COMB\d$", 2 * SRAM, 36),
    ("SRAM reply queue data", "driver", r"sram\.reply_queue\.storage\.\d+\.\d+\$DPRAM_COMB\d$", 2 * CORE, 36),
    ("SPI word", "net", r"(^|\.)host\.word\[\d+\]$", 2 * CORE, 32),
    ("SPI word toggle", "net", r"(^|\.)host\.word_toggle$", CORE, 1),
    ("SPI read data", "net", r"(^|\.)host\.read_data\[\d+\]$", SPI, 32),
    ("SRAM reset handshake to sram_core_clk", "net", r"sram\.(bridge\.a_request|sram_reset_seen)$", SRAM, 2),
    ("SRAM reset handshake to core_clk", "net", r"sram\.bridge\.b_(request|acknowledge)$", CORE, 2),
]


class ReportError(Exception):
    pass


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: {error}") from error


def clock_results(report, path, frequency=None):
    if "fmax" not in report or not report["fmax"]:
        raise ReportError(f"{path}: no fmax section")
    results = []
    for clock, entry in sorted(report["fmax"].items()):
        achieved = float(entry["achieved"])
        target = float(frequency) if frequency else float(entry["constraint"])
        results.append((clock, achieved, target, achieved >= target))
    return results


def hold_violations(log_path):
    text = Path(log_path).read_text(errors="replace")
    if "Max frequency for clock" not in text:
        raise ReportError(f"{log_path}: no timing summary in the log")
    if "Program finished normally" not in text and "Info: Program finished normally." not in text:
        raise ReportError(f"{log_path}: nextpnr did not finish normally")
    match = re.search(r"(\d+) Hold/min time violations", text)
    return int(match.group(1)) if match else 0


def worst(endpoint):
    delay = endpoint["delay"]
    return float(max(delay)) if isinstance(delay, list) else float(delay)


def pad_cells(netlist_path):
    """Top-level port of each pad cell, from the routed netlist."""
    design = load(netlist_path)
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    net_of_bit = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if bit not in net_of_bit or not net.get("hide_name"):
                net_of_bit[bit] = name
    pads = {}
    for name, cell in top["cells"].items():
        bits = cell["connections"].get("B", [])
        if cell["type"] == "TRELLIS_IO" and bits:
            pads[name] = net_of_bit.get(bits[0], "")
    return pads


def async_pin_delays(report, path, pads):
    """Worst routed delay of each asynchronous pin's net: pad to its first cell, or flop to pad."""
    if "detailed_net_timings" not in report:
        raise ReportError(f"{path}: no detailed_net_timings; run nextpnr with --detailed-timing-report")
    found = {}
    for net in report["detailed_net_timings"]:
        endpoints = net.get("endpoints", [])
        pin = pads.get(net.get("driver", ""), "")
        if ASYNC_INPUTS.match(pin) and endpoints:
            found[("in", pin)] = max(found.get(("in", pin), 0.0), max(worst(e) for e in endpoints))
        for endpoint in endpoints:
            pin = pads.get(endpoint.get("cell", ""), "")
            if ASYNC_OUTPUTS.match(pin):
                found[("out", pin)] = max(found.get(("out", pin), 0.0), worst(endpoint))
    return found


def crossing_delays(report):
    """Worst routed delay of each clock-crossing net, by crossing. A net is
    taken by its own name, by the name of its driver cell or by a sink."""
    found = {name: {} for name, *_ in CROSSINGS}
    for name, net in report["nets"].items():
        net = dict(net, net=name)
        if not net.get("endpoints"):
            continue
        for name, field, pattern, _, _ in CROSSINGS:
            if field == "sink":
                for endpoint in net["endpoints"]:
                    if endpoint.get("port") in ("DI", "M") and re.search(pattern, endpoint.get("cell", "")):
                        found[name][f"{net['net']} -> {endpoint['cell']}"] = worst(endpoint)
                continue
            fields = ("net", "driver") if field == "either" else (field,)
            if any(re.search(pattern, net.get(each, "")) for each in fields):
                found[name][net["net"]] = max(worst(e) for e in net["endpoints"])
    return found


def check_crossings(report, path):
    lines, failures = [], []
    if "nets" not in report:
        raise ReportError(f"{path}: no nets section")
    crossings = crossing_delays(report)
    for name, _, _, limit, fewest in CROSSINGS:
        nets = crossings[name]
        if len(nets) < fewest:
            raise ReportError(f"{path}: found {len(nets)} nets of {name}, expected at least {fewest}")
        slow = {net: delay for net, delay in nets.items() if delay > limit}
        for net, delay in sorted(slow.items()):
            failures.append(f"crossing net {net} routed delay {delay:.2f} ns above {limit:.2f} ns")
        lines.append(f"  {'ok  ' if not slow else 'FAIL'} crossing {name}: {len(nets)} nets, worst "
                     f"{max(nets.values()):.2f} ns, limit {limit:.2f} ns")
    return lines, failures


def check_one(path, log_path, frequency, pins, netlist_path=None, crossings_path=None):
    report = load(path)
    failures = []
    lines = [f"report {path}"]
    for clock, achieved, target, ok in clock_results(report, path, frequency):
        lines.append(f"  {'ok  ' if ok else 'FAIL'} {clock:40s} {achieved:8.2f} MHz  target {target:8.2f} MHz")
        if not ok:
            failures.append(f"{clock} at {achieved:.2f} MHz below {target:.2f} MHz")
    if log_path:
        holds = hold_violations(log_path)
        lines.append(f"  {'ok  ' if holds == 0 else 'FAIL'} hold violations: {holds}")
        if holds:
            failures.append(f"{holds} hold violations")
    if pins:
        if netlist_path is None:
            raise ReportError(f"{path}: the pin checks need the routed netlist (--netlist)")
        delays = async_pin_delays(report, path, pad_cells(netlist_path))
        inputs = sorted(k for k in delays if k[0] == "in")
        outputs = sorted(k for k in delays if k[0] == "out")
        if len(inputs) != 18 or len(outputs) != 19:
            raise ReportError(f"{path}: found {len(inputs)} asynchronous inputs and {len(outputs)} outputs, "
                              "expected 18 and 19")
        for key in inputs + outputs:
            limit = ASYNC_INPUT_LIMIT if key[0] == "in" else ASYNC_OUTPUT_LIMIT
            if delays[key] > limit:
                failures.append(f"{key[1]} routed delay {delays[key]:.2f} ns above {limit} ns")
        if crossings_path is None:
            raise ReportError(f"{path}: the crossing checks need the routed delays (--crossings)")
        crossing_lines, crossing_failures = check_crossings(load(crossings_path), crossings_path)
        lines += crossing_lines
        failures += crossing_failures
        worst_in = max(delays[k] for k in inputs)
        worst_out = max(delays[k] for k in outputs)
        lines.append(f"  {'ok  ' if worst_in <= ASYNC_INPUT_LIMIT else 'FAIL'} asynchronous inputs: "
                     f"worst {worst_in:.2f} ns, limit {ASYNC_INPUT_LIMIT} ns")
        lines.append(f"  {'ok  ' if worst_out <= ASYNC_OUTPUT_LIMIT else 'FAIL'} asynchronous outputs: "
                     f"worst {worst_out:.2f} ns, limit {ASYNC_OUTPUT_LIMIT} ns")
    utilization = report.get("utilization", {})
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "DCCA", "EHXPLLL"):
        if kind in utilization:
            used, available = utilization[kind]["used"], utilization[kind]["available"]
            lines.append(f"  {kind:13s} {used:6d} of {available:6d}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--log", help="nextpnr log of a single report")
    parser.add_argument("--netlist", help="routed netlist (nextpnr --write) of a single report")
    parser.add_argument("--crossings", help="routed delays of the crossing nets (crossing_delays.py) of a single report")
    parser.add_argument("--frequency", type=float, help="one target for every clock instead of the constraints")
    parser.add_argument("--io-checks", action="store_true",
                        help="also check asynchronous pins and clock crossings (whole design)")
    parser.add_argument("--summary", action="store_true", help="several reports, logs beside them")
    args = parser.parse_args()
    failed = False
    try:
        for path in args.reports:
            log_path = args.log if not args.summary else str(Path(path).with_name("nextpnr.log"))
            netlist_path = args.netlist if not args.summary else str(Path(path).with_name("routed.json"))
            crossings_path = args.crossings if not args.summary else str(Path(path).with_name("crossings.json"))
            lines, failures = check_one(path, log_path, args.frequency, args.io_checks, netlist_path,
                                        crossings_path)
            print("\n".join(lines))
            for failure in failures:
                print(f"  failure: {failure}")
            failed = failed or bool(failures)
    except (ReportError, KeyError, ValueError, OSError) as error:
        print(f"check_report: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
