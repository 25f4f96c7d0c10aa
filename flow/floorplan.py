# nextpnr-ecp5 --pre-place script: applies the regions of regions.py

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from regions import CORE_BOX, FIXED_TYPES, REGIONS, TIE_PORTS, group_regions, region_of_cell, region_of_location


def build_regions():
    # each region starts as one tile and gets its bels one by one, so that a
    # shell region can hand its spare block rams to the core
    for name in list(REGIONS) + ["core"]:
        x0, y0 = REGIONS[name][0][:2] if name in REGIONS else (CORE_BOX[0], 6)
        ctx.createRectangularRegion(name, x0, y0, x0, y0)
    block_rams = {name: 0 for name in list(REGIONS) + ["core"]}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        is_block_ram = ctx.getBelType(bel) == "DP16KD"
        owner = region_of_location(location.x, location.y, is_block_ram)
        if owner is None:
            continue
        ctx.addBelToRegion(owner, bel)
        if is_block_ram:
            block_rams[owner] += 1
    for name, count in block_rams.items():
        print(f"floorplan: region {name} holds {count} block RAMs")


def packer_ties():
    ties = []
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            if port_name not in TIE_PORTS or port.net is None:
                continue
            driver = port.net.driver.cell
            if driver is not None and driver.type == "TRELLIS_COMB":
                ties.append((name, driver.name))
    return ties


def constrain_cells():
    # a packed group must lie in one region, or the legalizer cannot place it
    # the wrapped maps can be walked by a for statement only, not by a comprehension
    names = []
    for name, cell in ctx.cells:
        if cell.type not in FIXED_TYPES:
            names.append(name)
    regions, moved = group_regions(names, packer_ties(), region_of_cell)
    counts = {name: 0 for name in list(REGIONS) + ["core"]}
    for name, region in regions.items():
        if region is not None:
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
    for region, count in counts.items():
        print(f"floorplan: {count} cells in region {region}")
    print(f"floorplan: {moved} cells take the region of their packed group")
    if counts["ports_left"] == 0 or counts["ports_right"] == 0:
        raise RuntimeError("floorplan: no port cells matched; cell names have changed")


build_regions()
constrain_cells()
