# nextpnr-ecp5 --pre-place script, run after floorplan.py: the fill of each
# region by cells of its rule, counting two LUT bels lost for each RAMW cell

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from regions import FIXED_TYPES, REGIONS, region_of_cell, region_of_location

names = list(REGIONS) + ["core"]
bels = {name: {"TRELLIS_COMB": 0, "TRELLIS_FF": 0, "TRELLIS_RAMW": 0, "DP16KD": 0} for name in names}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    owner = region_of_location(location.x, location.y, kind == "DP16KD")
    if owner is not None and kind in bels[owner]:
        bels[owner][kind] += 1

cells = {name: {"TRELLIS_COMB": 0, "TRELLIS_FF": 0, "TRELLIS_RAMW": 0, "DP16KD": 0} for name in names}
for name, cell in ctx.cells:
    if cell.type in FIXED_TYPES:
        continue
    region = region_of_cell(name)
    if cell.type in cells[region]:
        cells[region][cell.type] += 1

for name in names:
    used = cells[name]["TRELLIS_COMB"] + 2 * cells[name]["TRELLIS_RAMW"]
    total = bels[name]["TRELLIS_COMB"]
    print(f"region_fill: {name} comb {cells[name]['TRELLIS_COMB']} ramw {cells[name]['TRELLIS_RAMW']} "
          f"ff {cells[name]['TRELLIS_FF']}/{bels[name]['TRELLIS_FF']} dp16kd {cells[name]['DP16KD']}/{bels[name]['DP16KD']} "
          f"lut bels {total} fill {100.0 * used / max(total, 1):.1f}%")
if sum(cells[name]["TRELLIS_COMB"] for name in names) == 0:
    raise RuntimeError("region_fill: no cells counted")

# a measurement only: stop before placement
sys.stdout.flush()
os._exit(0)
