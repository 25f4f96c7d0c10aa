#!/usr/bin/env python3
"""Check a routed nextpnr-ecp5 netlist (--write JSON): every region cell sits
in its floorplan region, and every RGMII pin has its DDR register in its own
I/O logic cell on the right global clock."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from regions import FIXED_TYPES, TIE_PORTS, group_regions, region_of_cell, region_of_location  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/([\w.]+)$")


class Netlist:
    def __init__(self, path):
        design = json.loads(Path(path).read_text())
        top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
        self.cells = top["cells"]
        self.net_of_bit = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_of_bit or not net.get("hide_name")):
                    self.net_of_bit[bit] = name
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, port)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def bel(self, cell):
        match = BEL.match(self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", ""))
        return (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None


def check_floorplan(netlist, failures):
    names = [name for name, cell in netlist.cells.items() if cell["type"] not in FIXED_TYPES]
    ties = []
    for name in names:
        for port in TIE_PORTS:
            driver = netlist.drivers.get(netlist.bit(name, port))
            if driver is not None and netlist.cells[driver[0]]["type"] == "TRELLIS_COMB":
                ties.append((name, driver[0]))
    regions, _ = group_regions(names, ties, region_of_cell)
    placed, outside = {}, {}
    for name in names:
        cell = netlist.cells[name]
        region = regions[name]
        if region is None:
            continue
        bel = netlist.bel(name)
        if bel is None:
            failures.append(f"cell {name} is not placed")
            continue
        placed[region] = placed.get(region, 0) + 1
        if region_of_location(bel[0], bel[1], cell["type"] == "DP16KD") != region:
            outside.setdefault(region, []).append(f"{name} at ({bel[0]}, {bel[1]})")
    if not placed:
        failures.append("no region cells found")
    for region, count in sorted(placed.items()):
        print(f"check_routed: region {region}: {count} cells, {len(outside.get(region, []))} outside")
    for region, cells in sorted(outside.items()):
        for cell in cells[:5]:
            print(f"check_routed: outside {region}: {cell}")
        failures.append(f"{len(cells)} cells outside region {region}")


def pad_names(netlist):
    """Top-level port name of each I/O tile site, from the pad cells."""
    pads = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        bel = netlist.bel(name)
        pad_bit = netlist.bit(name, "B")
        if bel and pad_bit is not None and bel[2].startswith("PIO"):
            pads[(bel[0], bel[1], bel[2][-1])] = (netlist.net_of_bit.get(pad_bit, ""), name)
    return pads


def clock_source(netlist, cell):
    """Name of the clock net of an I/O logic cell and the pad or PLL behind its buffer."""
    bit = netlist.bit(cell, "CLK")
    if bit is None:
        return None, None
    net = netlist.net_of_bit.get(bit, "")
    driver = netlist.drivers.get(bit)
    if driver is None or netlist.cells[driver[0]]["type"] != "DCCA":
        return net, None
    source_bit = netlist.bit(driver[0], "CLKI")
    source = netlist.drivers.get(source_bit)
    if source is None:
        return net, None
    source_cell = netlist.cells[source[0]]
    if source_cell["type"] == "TRELLIS_IO":
        return net, netlist.net_of_bit.get(netlist.bit(source[0], "B"), "")
    return net, netlist.net_of_bit.get(source_bit, "")


def check_rgmii(netlist, failures):
    pads = pad_names(netlist)
    logic = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            bel = netlist.bel(name)
            if bel and bel[2].startswith("IOLOGIC") or bel and bel[2].startswith("SIOLOGIC"):
                pad = pads.get((bel[0], bel[1], bel[2][-1]))
                if pad:
                    logic[pad[0]] = name
    expected = {}
    for p in range(8):
        expected[f"rgmii_rx_ctl[{p}]"] = ("RXDATA", f"rgmii_rxc[{p}]")
        expected[f"rgmii_tx_ctl[{p}]"] = ("TXDATA", "tx_clk")
        expected[f"rgmii_txc[{p}]"] = ("TXDATA", "tx_clk_90")
        for i in range(4):
            expected[f"rgmii_rxd[{4 * p + i}]"] = ("RXDATA", f"rgmii_rxc[{p}]")
            expected[f"rgmii_txd[{4 * p + i}]"] = ("TXDATA", "tx_clk")
    good = 0
    for pin, (data, clock) in sorted(expected.items()):
        cell = logic.get(pin)
        if cell is None:
            failures.append(f"{pin} has no I/O logic cell")
            continue
        used = [netlist.bit(cell, f"{data}{i}") is not None for i in (0, 1)]
        net, source = clock_source(netlist, cell)
        if not all(used):
            failures.append(f"{pin} I/O logic does not use {data}0 and {data}1")
        elif source != clock:
            failures.append(f"{pin} I/O logic clock is {net} from {source}, expected a buffer of {clock}")
        else:
            good += 1
    print(f"check_routed: {good} of {len(expected)} rgmii pins with their ddr register in the i/o cell")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    failures = []
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"check_routed: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 2
    check_floorplan(netlist, failures)
    check_rgmii(netlist, failures)
    for failure in failures[:40]:
        print(f"check_routed: FAIL {failure}")
    if failures:
        print(f"check_routed: {len(failures)} failures")
        return 1
    print("check_routed: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
