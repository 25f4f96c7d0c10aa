# nextpnr --pre-route script for a routed netlist read back with --no-pack
# --no-place: writes the routed delay to every sink of each net that a clock
# crossing of check_report.py names by net, driver or sink cell, then ends the
# run before the router touches the restored routes. The detailed timing
# report lists only part of the nets, so the crossings are read here.
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from check_report import CROSSINGS  # noqa: E402

patterns = [re.compile(pattern) for _, _, pattern, _, _ in CROSSINGS]
nets = {}
routed = 0
for name, net in ctx.nets:
    routed += len(net.wires) > 0
    driver = net.driver.cell.name if net.driver.cell is not None else ""
    users = list(net.users)
    if not any(p.search(name) or p.search(driver) or any(p.search(u.cell.name) for u in users) for p in patterns):
        continue
    nets[name] = {
        "driver": driver,
        "endpoints": [{"cell": u.cell.name, "port": u.port,
                       "delay": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, u))} for u in users],
    }

if routed == 0:
    print("crossing_delays: the netlist holds no routes", flush=True)
    os._exit(1)
with open(os.environ["NPB_CROSSINGS_OUT"], "w") as out:
    json.dump({"routed_nets": routed, "nets": nets}, out, indent=0)
print(f"crossing_delays: {len(nets)} of {routed} routed nets written", flush=True)
os._exit(0)
