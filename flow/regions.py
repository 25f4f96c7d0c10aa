# tile coordinates of the LFE5U-85F: x 0 to 126, y 0 to 95, block ram rows at
# y 22, 46, 70 and 82; the regions are the same in both variants

import re

REGIONS = {
    "ports_left":  [(1, 1, 14, 94)],
    "ports_right": [(112, 1, 125, 94)],
    "sram":        [(15, 1, 111, 5)],
    "host":        [(100, 86, 111, 94)],
}

# the core takes the rest of this box
CORE_BOX = (15, 1, 111, 94)

# block rams that a shell region keeps, in the rows beside its ports' pins,
# where the placer puts their transmit FIFOs; the others go to the core
SHELL_BLOCK_RAMS = {
    "ports_left": lambda x, y: x <= 6 and (y in (22, 70) or (x, y) == (6, 46)),
    "ports_right": lambda x, y: x >= 118 and y in (22, 70, 82),
    "sram": lambda x, y: False,
    "host": lambda x, y: False,
}

MEMBERS = [
    (r"^(port|presence)\[[0-3]\]\.", "ports_left"),
    (r"^(port|presence)\[[4-7]\]\.", "ports_right"),
    (r"^sram\.", "sram"),
    (r"^host\.", "host"),
    (r"^core\.", "core"),
]


def inside_xy(x, y, rectangles):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def inside(location, rectangles):
    return inside_xy(location.x, location.y, rectangles)


# io cells and clock resources stay where the pins and the clock network put them
FIXED_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA")


# every movable cell has a region. The annealing refinement swaps a cell with
# the occupant of its target bel without testing the occupant's region, so a
# cell without one can push a region cell out of its region, after which the
# refinement searches forever for a bel of that region near it. Cells outside
# the shell hierarchies (status, management, register mux, reset glue) are put
# in the core, the one region wide enough for the strict legalizer of HeAP,
# which searches only within half a region's width of the solver's location.
def region_of_cell(name):
    for pattern, region in MEMBERS:
        if re.search(pattern, name):
            return region
    return "core"


def region_of_location(x, y, block_ram=False):
    for name, rectangles in REGIONS.items():
        if inside_xy(x, y, rectangles):
            if block_ram and not SHELL_BLOCK_RAMS[name](x, y):
                return "core"
            return name
    if inside_xy(x, y, [CORE_BOX]):
        return "core"
    return None


def group_regions(names, ties, region):
    """Give each packed group one region: the most common among its named
    members, the core on a tie. ties lists (cell, cell) pairs that the packer
    keeps together; region maps a cell name to its region or None."""
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for a, b in ties:
        parent[find(a)] = find(b)
    groups = {}
    for name in parent:
        groups.setdefault(find(name), []).append(name)
    result = {name: region(name) for name in names}
    moved = 0
    for members in groups.values():
        named = [result[m] for m in members if result.get(m) is not None]
        if not named:
            continue
        best = max(set(named), key=lambda r: (named.count(r), r == "core"))
        for member in members:
            if member in result and result[member] != best:
                result[member] = best
                moved += 1
    return result, moved


# packer ties: a flip-flop fed through DI, carry neighbours, wide multiplexers
TIE_PORTS = ("DI", "FCI", "FXA", "FXB")
