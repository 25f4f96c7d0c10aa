#!/usr/bin/env python3
"""Write constraints/npb.lpf from the Trellis I/O database (LFE5U-85F, CABGA554)."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

DEVICE_DIR = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F")
PACKAGE = "CABGA554"

IO_TYPE = {7: "LVCMOS25", 6: "LVCMOS25", 2: "LVCMOS25", 3: "LVCMOS25",
           0: "LVCMOS18", 1: "LVCMOS18", 4: "LVCMOS33"}

# port number: bank and receive clock pin function
PORT_CLOCK = {0: (7, "PCLKT7_0"), 1: (7, "PCLKT7_1"), 2: (6, "PCLKT6_0"), 3: (6, "PCLKT6_1"),
              4: (2, "PCLKT2_0"), 5: (2, "PCLKT2_1"), 6: (3, "PCLKT3_0"), 7: (3, "PCLKT3_1")}

# pin pairs of one port after the clock pair, nearest first; pairs share
# an I/O tile half, so each pair holds signals of one clock only
PORT_PAIRS = [("rgmii_rxd[{0}]", "rgmii_rxd[{0}]", "rx", 0, 1),
              ("rgmii_rxd[{0}]", "rgmii_rxd[{0}]", "rx", 2, 3),
              ("rgmii_txd[{0}]", "rgmii_txd[{0}]", "tx", 0, 1),
              ("rgmii_txd[{0}]", "rgmii_txd[{0}]", "tx", 2, 3),
              ("rgmii_tx_ctl[{p}]", "phy_int_n[{p}]", "tx", None, None),
              ("rgmii_txc[{p}]", "phy_link[{p}]", "tx90", None, None)]

SRAM_CLOCK_PIN = "PCLKT0_0"
SRAM_CONTROL = ([f"sram_address[{i}]" for i in range(21)] +
                ["sram_ce_n", "sram_we_n", "sram_adv_ld", "sram_oe_n", "sram_cen_n", "sram_zz"] +
                [f"sram_bw_n[{i}]" for i in range(4)])
SRAM_DATA = [f"sram_dq[{i}]" for i in range(36)]

HOST = ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "host_irq_n", "board_reset_n",
        "status_led_n[0]", "status_led_n[1]", "status_led_n[2]", "status_led_n[3]"]

PULL_UP = ("phy_int_n", "mdio", "spi_cs_n", "board_reset_n")


class PinError(Exception):
    pass


def load_pins(device_dir):
    database = json.loads((device_dir / "iodb.json").read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = []
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PinError(f"pin {name} has no bank in the database")
        meta = metadata[key]
        pins.append({"name": name, "row": key[0], "col": key[1], "pio": key[2],
                     "bank": meta["bank"], "function": meta.get("function", "")})
    return pins


def pairs_of_bank(pins, bank):
    """Complete A/B and C/D pairs of a bank, keyed by (row, col, half)."""
    halves = defaultdict(dict)
    for pin in pins:
        if pin["bank"] == bank:
            half = "AB" if pin["pio"] in "AB" else "CD"
            halves[(pin["row"], pin["col"], half)][pin["pio"]] = pin
    return {key: [p[k] for k in sorted(p)] for key, p in halves.items() if len(p) == 2}


def by_function(pins, function):
    found = [p for p in pins if p["function"] == function]
    if len(found) != 1:
        raise PinError(f"expected one pin with function {function}, found {len(found)}")
    return found[0]


def assign(pins):
    placement = {}

    def place(signal, pin):
        if signal in placement:
            raise PinError(f"{signal} placed twice")
        if pin["name"] in {p["name"] for p in placement.values()}:
            raise PinError(f"pin {pin['name']} used twice")
        placement[signal] = pin

    # side banks: oscillator, ports, management
    reference = by_function(pins, "ULC_GPLL0T_IN")
    if reference["name"] != "C2" or reference["bank"] != 7:
        raise PinError("oscillator pin is not C2 in bank 7")
    place("ref_clk", reference)

    for bank, ports in ((7, (0, 1)), (6, (2, 3)), (2, (4, 5)), (3, (6, 7))):
        free = pairs_of_bank(pins, bank)
        clock_row = None
        for port in ports:
            clock_bank, function = PORT_CLOCK[port]
            clock = by_function(pins, function)
            if clock["bank"] != bank or clock_bank != bank:
                raise PinError(f"{function} is not in bank {bank}")
            half = "AB" if clock["pio"] in "AB" else "CD"
            pair = free.pop((clock["row"], clock["col"], half))
            place(f"rgmii_rxc[{port}]", clock)
            place(f"rgmii_rx_ctl[{port}]", pair[1])
            clock_row = clock["row"]
        reference_key = (reference["row"], reference["col"], "AB")
        if bank == 7:
            place("mdc[0]", free.pop(reference_key)[1])
        nearest = sorted(free, key=lambda k: (abs(k[0] - clock_row), k[0], k[2]))
        for index, role in enumerate(PORT_PAIRS):
            for port in ports:
                half = "CD" if port % 2 == 0 else "AB"
                key = next(k for k in nearest if k[2] == half and k in free)
                first, second = free.pop(key)
                a, b = role[3], role[4]
                if a is None:
                    place(role[0].format(p=port), first)
                    place(role[1].format(p=port), second)
                else:
                    place(role[0].format(4 * port + a), first)
                    place(role[1].format(4 * port + b), second)
        rest = sorted((pin for key in sorted(free, key=lambda k: (abs(k[0] - clock_row), k[0], k[2]))
                       for pin in free[key]), key=lambda p: (abs(p["row"] - clock_row), p["row"], p["pio"]))
        if bank == 7:
            extra = ["mdio[0]"]
        elif bank == 2:
            extra = ["mdc[1]", "mdio[1]"]
        elif bank == 6:
            extra = ["phy_reset_n[0]"] + [f"port_led_n[{i}]" for i in range(4)]
        else:
            extra = ["phy_reset_n[1]"] + [f"port_led_n[{i}]" for i in range(4, 8)]
        if len(rest) < len(extra):
            raise PinError(f"bank {bank} is short of pins")
        for signal, pin in zip(extra, rest):
            place(signal, pin)

    # top banks: sram, clock first with its partner left unused
    sram_pairs = {}
    for bank in (0, 1):
        sram_pairs.update(pairs_of_bank(pins, bank))
    clock = by_function(pins, SRAM_CLOCK_PIN)
    centre = clock["col"]
    del sram_pairs[(clock["row"], clock["col"], "AB")]
    place("sram_clk", clock)
    ordered = [pin for key in sorted(sram_pairs, key=lambda k: (abs(k[1] - centre), k[1]))
               for pin in sram_pairs[key]]
    signals = SRAM_CONTROL + SRAM_DATA
    if len(ordered) < len(signals):
        raise PinError("top banks are short of pins")
    for signal, pin in zip(signals, ordered):
        place(signal, pin)

    # bottom bank: host port, reset and status
    bottom = sorted((p for p in pins if p["bank"] == 4), key=lambda p: (p["col"], p["pio"]))
    if len(bottom) < len(HOST):
        raise PinError("bank 4 is short of pins")
    for signal, pin in zip(HOST, bottom):
        place(signal, pin)

    return placement


def frequency_lines():
    lines = ["# clocks",
             'FREQUENCY PORT "ref_clk" 25.000000 MHz;']
    lines += [f'FREQUENCY PORT "rgmii_rxc[{p}]" 125.000000 MHz;' for p in range(8)]
    lines += [f'FREQUENCY NET "rx_clk[{p}]" 125.000000 MHz;' for p in range(8)]
    lines += ['FREQUENCY NET "core_clk" 90.000000 MHz;',
              'FREQUENCY NET "tx_clk" 125.000000 MHz;',
              'FREQUENCY NET "tx_clk_90" 125.000000 MHz;',
              'FREQUENCY NET "sram_core_clk" 133.333333 MHz;',
              'FREQUENCY NET "sram_forward_clk" 133.333333 MHz;',
              'FREQUENCY PORT "spi_sclk" 25.000000 MHz;']
    return lines


def group_of(signal):
    base = signal.split("[")[0]
    if base.startswith("rgmii") or base.startswith("phy_") or base in ("mdc", "mdio", "port_led_n", "ref_clk"):
        index = signal[signal.index("[") + 1:-1] if "[" in signal else None
        if base in ("rgmii_rxd", "rgmii_txd"):
            return f"port {int(index) // 4}"
        if base in ("rgmii_rxc", "rgmii_rx_ctl", "rgmii_txc", "rgmii_tx_ctl", "phy_int_n", "phy_link"):
            return f"port {index}"
        return "management"
    if base.startswith("sram"):
        return "sram"
    return "host"


def write_lpf(placement, path):
    lines = ["# generated by constraints/make_lpf.py from the Trellis I/O database; do not edit", ""]
    lines += frequency_lines()
    groups = defaultdict(list)
    for signal in placement:
        groups[group_of(signal)].append(signal)
    order = [f"port {p}" for p in range(8)] + ["management", "sram", "host"]

    def sort_key(signal):
        base, _, index = signal.partition("[")
        return (base, int(index[:-1]) if index else -1)

    for group in order:
        lines += ["", f"# {group}"]
        for signal in sorted(groups[group], key=sort_key):
            pin = placement[signal]
            attributes = [f"IO_TYPE={IO_TYPE[pin['bank']]}"]
            if signal.split("[")[0] in PULL_UP:
                attributes.append("PULLMODE=UP")
            lines.append(f'LOCATE COMP "{signal}" SITE "{pin["name"]}";')
            lines.append(f'IOBUF PORT "{signal}" {" ".join(attributes)};')
    path.write_text("\n".join(lines) + "\n")


def check(placement):
    expected = (["ref_clk", "board_reset_n"] +
                [f"rgmii_{n}[{p}]" for n in ("rxc", "rx_ctl", "txc", "tx_ctl") for p in range(8)] +
                [f"rgmii_{n}[{i}]" for n in ("rxd", "txd") for i in range(32)] +
                [f"{n}[{p}]" for n in ("phy_int_n", "phy_link", "port_led_n") for p in range(8)] +
                [f"{n}[{s}]" for n in ("phy_reset_n", "mdc", "mdio") for s in range(2)] +
                SRAM_CONTROL + SRAM_DATA + ["sram_clk"] + HOST[:5] + HOST[6:])
    missing = sorted(set(expected) - set(placement))
    extra = sorted(set(placement) - set(expected))
    if missing or extra:
        raise PinError(f"missing {missing} extra {extra}")
    wanted_bank = {"ref_clk": 7, "mdc[0]": 7, "mdio[0]": 7, "mdc[1]": 2, "mdio[1]": 2,
                   "phy_reset_n[0]": 6, "phy_reset_n[1]": 3}
    for p in range(8):
        bank = PORT_CLOCK[p][0]
        for name in ("rxc", "rx_ctl", "txc", "tx_ctl"):
            wanted_bank[f"rgmii_{name}[{p}]"] = bank
        for i in range(4):
            wanted_bank[f"rgmii_rxd[{4 * p + i}]"] = bank
            wanted_bank[f"rgmii_txd[{4 * p + i}]"] = bank
        wanted_bank[f"phy_int_n[{p}]"] = bank
        wanted_bank[f"phy_link[{p}]"] = bank
        wanted_bank[f"port_led_n[{p}]"] = 6 if p < 4 else 3
    for signal in SRAM_CONTROL + SRAM_DATA + ["sram_clk"]:
        wanted_bank[signal] = (0, 1)
    for signal in HOST:
        wanted_bank[signal] = 4
    for signal, bank in wanted_bank.items():
        actual = placement[signal]["bank"]
        if actual not in (bank if isinstance(bank, tuple) else (bank,)):
            raise PinError(f"{signal} is in bank {actual}, not {bank}")
    for p in range(8):
        function = placement[f"rgmii_rxc[{p}]"]["function"]
        if not function.startswith("PCLKT"):
            raise PinError(f"rgmii_rxc[{p}] is not on a PCLKT pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--device-dir", type=Path, default=DEVICE_DIR)
    parser.add_argument("--output", type=Path, default=Path(__file__).with_name("npb.lpf"))
    parser.add_argument("--table", type=Path, help="also write the pin table as reStructuredText")
    args = parser.parse_args()
    try:
        placement = assign(load_pins(args.device_dir))
        check(placement)
    except (PinError, OSError, KeyError, ValueError) as error:
        print(f"make_lpf: {error}", file=sys.stderr)
        return 1
    write_lpf(placement, args.output)
    if args.table:
        rows = sorted(placement.items(), key=lambda item: (item[1]["bank"], item[1]["row"],
                                                           item[1]["col"], item[1]["pio"]))
        width = max(len(s) for s in placement) + 2
        rule = f"{'=' * 6}  {'=' * 5}  {'=' * width}  {'=' * 12}"
        text = [rule, f"{'Bank':6}  {'Pin':5}  {'Signal':{width}}  {'Function':12}", rule]
        for signal, pin in rows:
            text.append(f"{pin['bank']:<6}  {pin['name']:5}  {signal:{width}}  {pin['function'] or '':12}")
        text.append(rule)
        args.table.write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
