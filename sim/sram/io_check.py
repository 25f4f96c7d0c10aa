#!/usr/bin/env python3
"""Check from a routed nextpnr netlist that every SRAM register sits in an
I/O cell and that the forwarded clock leaves through ODDRX1F, which
nextpnr reports as I/O logic mode IDDRX1_ODDRX1."""
import json
import sys

# 21 address, CE#, WE#, OE# and CEN#, then 36 DQ
EXPECTED = {"output": 21 + 4 + 36, "tristate": 36, "input": 36, "ODDRX1F": 1}
FABRIC_NAMES = ("address_q", "ce_n_q", "we_n_q", "oe_n_q", "cen_n_q", "dq_out_q", "dq_hiz_q", "dq_in_q")


def main(log_path, netlist_path):
    with open(log_path) as log:
        text = log.read()
    if "Failed to pack flipflop" in text:
        raise SystemExit(f"{log_path}: an I/O register was not packed")
    if "ERROR:" in text:
        raise SystemExit(f"{log_path}: nextpnr reported an error")
    with open(netlist_path) as netlist:
        design = json.load(netlist)
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    found = {key: 0 for key in EXPECTED}
    stray = []
    for name, cell in top["cells"].items():
        params = cell.get("parameters", {})
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            if params.get("OUTREG.OUTREGMODE") == "FF":
                found["output"] += 1
            if params.get("TSREG.OUTREGMODE") == "FF":
                found["tristate"] += 1
            if params.get("FF.INREGMODE") == "FF":
                found["input"] += 1
            if params.get("MODE") == "IDDRX1_ODDRX1":
                found["ODDRX1F"] += 1
        elif cell["type"] in ("TRELLIS_FF", "TRELLIS_SLICE") and any(n in name for n in FABRIC_NAMES):
            stray.append(name)
    print(f"{'register':10} {'expected':>8} {'in I/O cells':>12}")
    for key, count in EXPECTED.items():
        print(f"{key:10} {count:8} {found[key]:12}")
    if stray:
        raise SystemExit("registers left in the fabric: " + ", ".join(sorted(stray)[:8]))
    if found != EXPECTED:
        raise SystemExit("I/O register count differs from the SRAM interface")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: io_check.py PNR_LOG ROUTED_JSON")
    main(sys.argv[1], sys.argv[2])
