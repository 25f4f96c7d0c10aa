#!/usr/bin/env python3
"""Unit outputs of npb_top that do not come from a register, combinational
paths from a unit's inputs to its outputs, and register read data that reach
the host port without a register that gathers one region, in a yosys JSON
netlist that keeps every module."""

import argparse
import json
import re
import sys
import threading
from collections import defaultdict
from pathlib import Path

from regions import region_of_cell

# instance paths below npb_top
SHELL_UNITS = (
    ("sram", "sram_controller"),
    ("host", "host_port"),
    ("management", "mdio_master"),
    ("status_unit", "shell_status"),
)
PORTS = 8

MODULE_NAME = re.compile(r"^\\?([A-Za-z_][A-Za-z0-9_]*)\$npb_top\.(\S+)$")

# the host port's read data input, one 32-bit word a region
READ_INPUT = ("host", "reg_rdata")
READ_WORD = 32

# read regions by the instance path of a register; a register outside them
# counts as a region of its own
READ_REGIONS = (
    (re.compile(r"^(port|presence)\[[0-3]\]\."), "ports 0 to 3"),
    (re.compile(r"^(port|presence)\[[4-7]\]\."), "ports 4 to 7"),
    (re.compile(r"^sram\."), "sram"),
    (re.compile(r"^host\."), "host"),
    (re.compile(r"^management\."), "management"),
    (re.compile(r"^status_unit\."), "status"),
    (re.compile(r"^core\.lanes\[\d+\]\."), "lanes"),
    (re.compile(r"^core\.engine\."), "engine"),
    (re.compile(r"^core\.pending\."), "pending"),
    (re.compile(r"^core\.crossbar\."), "crossbar"),
    (re.compile(r"^core\.queues\[\d+\]\."), "queues"),
)

# combinational arcs of the primitives, output to the inputs it follows
LUT_INPUTS = ("A", "B", "C", "D")
CARRY_ARCS = {
    "S0": ("A0", "B0", "C0", "D0", "CIN"),
    "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
}

REGISTER_CELLS = {"TRELLIS_FF", "IDDRX1F", "ODDRX1F"}
LOGIC_CELLS = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "$_TBUF_", "DCCA", "MULT18X18D"}
MULTIPLIER_REGISTERS = ("REG_OUTPUT_CLK", "REG_PIPELINE_CLK")
MULTIPLIER_CONTROL = re.compile(r"^(CLK|CE|RST)\d$")
SOURCE_CELLS = {"EHXPLLL", "TRELLIS_IO"}
IGNORED_CELLS = {"$scopeinfo"}


class CheckError(Exception):
    pass


def run_deep(function, *args):
    # the combinational cones nest deeper than the default stack allows
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    result = {}

    def body():
        try:
            result["value"] = function(*args)
        except BaseException as error:
            result["error"] = error

    thread = threading.Thread(target=body)
    thread.start()
    thread.join()
    if "error" in result:
        raise result["error"]
    return result["value"]


# netlist

def load_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error}") from error
    try:
        design = json.loads(text)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not valid JSON ({error})") from error
    if not isinstance(design, dict) or not isinstance(design.get("modules"), dict) or not design["modules"]:
        raise CheckError(f"{path}: no modules section")
    return design


def unit_list(analyzers):
    taps = 8 - analyzers
    units = [(f"port[{port}].unit", "ethernet_port") for port in range(PORTS)]
    units += list(SHELL_UNITS)
    units += [(f"core.lanes[{lane}].parser", "parser_lane") for lane in range(taps)]
    units += [("core.engine", "table_engine"), ("core.pending", "pending_manager"),
              ("core.crossbar", "egress_crossbar")]
    units += [(f"core.queues[{analyzer}].queue", "egress_queue") for analyzer in range(analyzers)]
    return units


def find_units(design, analyzers):
    by_path = {}
    for name in design["modules"]:
        match = MODULE_NAME.match(name)
        if match:
            by_path[match.group(2)] = (match.group(1), name)
    found = []
    missing = []
    for path, kind in unit_list(analyzers):
        entry = by_path.get(path)
        if entry is None or entry[0] != kind:
            missing.append(f"{path} ({kind})")
        else:
            found.append((path, kind, entry[1]))
    if missing:
        raise CheckError("no module for unit " + ", ".join(missing))
    return found


def bit_name(port, index, width):
    return port if width == 1 else f"{port}[{index}]"


class Module:
    def __init__(self, name, body, submodules):
        self.name = name
        self.ports = body.get("ports", {})
        self.cells = body.get("cells", {})
        self.inputs = {}
        self.pure_inputs = set()
        self.drivers = {}
        self.input_bits = []

        for port, entry in self.ports.items():
            direction = entry.get("direction")
            if direction not in ("input", "output", "inout"):
                raise CheckError(f"{name}: port {port} has direction {direction!r}")
            if direction in ("input", "inout"):
                for index, bit in enumerate(entry["bits"]):
                    if isinstance(bit, int) and bit not in self.inputs:
                        self.inputs[bit] = len(self.input_bits)
                        self.input_bits.append((port, index, len(entry["bits"])))
                    if direction == "input":
                        self.pure_inputs.add(bit)

        for cell_name, cell in self.cells.items():
            kind = cell.get("type")
            if kind in IGNORED_CELLS:
                continue
            if kind not in REGISTER_CELLS | LOGIC_CELLS | SOURCE_CELLS | {"DP16KD"} and kind not in submodules:
                raise CheckError(f"{name}: cell {cell_name} has unknown type {kind}")
            directions = cell.get("port_directions")
            if not isinstance(directions, dict):
                raise CheckError(f"{name}: cell {cell_name} ({kind}) has no port directions")
            for pin, bits in cell.get("connections", {}).items():
                if directions.get(pin) not in ("output", "inout"):
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int) and bit not in self.pure_inputs:
                        if bit in self.drivers and directions.get(pin) == "output":
                            other = self.drivers[bit]
                            raise CheckError(f"{name}: net {bit} driven by {other[0]}.{other[1]} and {cell_name}.{pin}")
                        self.drivers[bit] = (cell_name, pin, index)


def lut_table(cell):
    try:
        return int(str(cell["parameters"]["INIT"]), 2)
    except (KeyError, ValueError) as error:
        raise CheckError(f"LUT4 with INIT {cell.get('parameters', {}).get('INIT')!r}") from error


def lut_inputs_used(cell):
    table = lut_table(cell)
    return [name for position, name in enumerate(LUT_INPUTS)
            if any(((table >> entry) & 1) != ((table >> (entry ^ (1 << position))) & 1) for entry in range(16))]


class Origin:
    """What drives a net, seen through wiring and module ports."""

    __slots__ = ("kind", "cell_type", "cell", "source", "port")

    def __init__(self, kind, cell_type="", cell="", source="", port=None):
        self.kind = kind
        self.cell_type = cell_type
        self.cell = cell
        self.source = source
        self.port = port

    def registered(self):
        return self.kind in ("register", "constant")


class Tracer:
    def __init__(self, design):
        self.design = design
        self.modules = {}
        self.summaries = {}
        self.submodules = {name for name, body in design["modules"].items()
                           if not body.get("attributes", {}).get("blackbox")}

    def module(self, name):
        if name not in self.modules:
            body = self.design["modules"].get(name)
            if body is None:
                raise CheckError(f"module {name} is instantiated but not in the netlist")
            self.modules[name] = Module(name, body, self.submodules)
        return self.modules[name]

    # per output bit of a module: its origin and the mask of input bits on a
    # combinational path to it
    def summary(self, name):
        if name in self.summaries:
            return self.summaries[name]
        module = self.module(name)
        state = {"depends": {}, "origin": {}, "busy": set()}
        result = {}
        for port, entry in module.ports.items():
            if entry["direction"] == "input":
                continue
            for index, bit in enumerate(entry["bits"]):
                origin = self.origin(module, state, bit, output_port=True)
                result[(port, index)] = (origin, self.depends(module, state, bit, output_port=True))
        self.summaries[name] = result
        return result

    def origin(self, module, state, bit, output_port=False):
        if bit in ("0", "1", "x", "z"):
            return Origin("constant", "constant")
        if bit in module.inputs and not (output_port and bit in module.drivers):
            port, index, width = module.input_bits[module.inputs[bit]]
            return Origin("input", "input", source=bit_name(port, index, width), port=(port, index))
        if bit in state["origin"]:
            return state["origin"][bit]
        driver = module.drivers.get(bit)
        if driver is None:
            origin = Origin("undriven", "undriven")
        else:
            origin = self.cell_origin(module, state, *driver)
        state["origin"][bit] = origin
        return origin

    def cell_origin(self, module, state, cell_name, pin, index):
        cell = module.cells[cell_name]
        kind = cell["type"]
        where = cell.get("attributes", {}).get("src", "")
        if kind in REGISTER_CELLS:
            return Origin("register", kind, cell_name, where)
        if kind == "DP16KD":
            side = pin[2] if pin.startswith("DO") else ""
            mode = cell.get("parameters", {}).get(f"REGMODE_{side}", "NOREG")
            if mode == "OUTREG":
                return Origin("register", "DP16KD OUTREG", cell_name, where)
            return Origin("logic", f"DP16KD {mode}", cell_name, where)
        if kind == "$_TBUF_":
            # a tristate whose data and enable both come from registers packs
            # into the output and tristate registers of its I/O cell; an
            # inverter before the enable is passed, because the cell's T input
            # is active low and the flat synthesis folds it into the pad
            enable = self.through_inverter(module, cell["connections"]["E"][0])
            parts = [self.origin(module, state, net) for net in (cell["connections"]["A"][0], enable)]
            if all(part.registered() for part in parts):
                return Origin("register", "$_TBUF_ of registers", cell_name, where)
            return Origin("logic", "$_TBUF_", cell_name, where)
        if kind == "MULT18X18D" and self.multiplier_registered(cell):
            return Origin("register", "MULT18X18D output register", cell_name, where)
        if kind in LOGIC_CELLS or kind in SOURCE_CELLS:
            return Origin("logic", kind, cell_name, where)

        # a child module: its own origin, or the parent net behind a wire
        child = self.summary(kind)
        origin, _ = child[(pin, index)]
        if origin.kind == "input":
            port, port_index = origin.port
            return self.origin(module, state, cell["connections"][port][port_index])
        return Origin(origin.kind, origin.cell_type, f"{cell_name}.{origin.cell}", origin.source)

    @staticmethod
    def through_inverter(module, bit):
        driver = module.drivers.get(bit)
        if driver is None or module.cells[driver[0]]["type"] != "LUT4":
            return bit
        cell = module.cells[driver[0]]
        used = lut_inputs_used(cell)
        if len(used) != 1:
            return bit
        table = lut_table(cell)
        position = LUT_INPUTS.index(used[0])
        inverted = all(((table >> entry) & 1) != ((entry >> position) & 1) for entry in range(16))
        return cell["connections"][used[0]][0] if inverted else bit

    @staticmethod
    def multiplier_registered(cell):
        return any(cell.get("parameters", {}).get(name, "NONE") != "NONE" for name in MULTIPLIER_REGISTERS)

    def depends(self, module, state, bit, output_port=False):
        if bit in ("0", "1", "x", "z"):
            return 0
        if bit in module.inputs and not (output_port and bit in module.drivers):
            return 1 << module.inputs[bit]
        memo = state["depends"]
        if bit in memo:
            return memo[bit]
        driver = module.drivers.get(bit)
        if driver is None:
            memo[bit] = 0
            return 0
        if bit in state["busy"]:
            raise CheckError(f"{module.name}: combinational loop through net {bit}")
        state["busy"].add(bit)
        mask = 0
        for net in self.arc_inputs(module, *driver):
            mask |= self.depends(module, state, net)
        state["busy"].discard(bit)
        memo[bit] = mask
        return mask

    def arc_inputs(self, module, cell_name, pin, index):
        cell = module.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in REGISTER_CELLS or kind == "DP16KD" or kind in SOURCE_CELLS:
            return []
        if kind == "LUT4":
            return [connections[name][0] for name in lut_inputs_used(cell)]
        if kind == "CCU2C":
            return [connections[name][0] for name in CARRY_ARCS[pin]]
        if kind == "TRELLIS_DPR16X4":
            return [bit for name, bits in connections.items() if name.startswith("RAD") for bit in bits]
        if kind == "$_TBUF_":
            return [connections["A"][0], connections["E"][0]]
        if kind == "DCCA":
            return [connections["CLKI"][0]]
        if kind == "MULT18X18D":
            if self.multiplier_registered(cell):
                return []
            # input registers, if any, are not taken into account
            return [bits[0] for name, bits in connections.items()
                    if cell["port_directions"].get(name) == "input" and not MULTIPLIER_CONTROL.match(name)]

        child_module = self.module(kind)
        _, mask = self.summary(kind)[(pin, index)]
        nets = []
        position = 0
        while mask:
            if mask & 1:
                port, port_index, _ = child_module.input_bits[position]
                nets.append(connections[port][port_index])
            mask >>= 1
            position += 1
        return nets


# register read path

def read_region(name):
    for pattern, region in READ_REGIONS:
        if pattern.search(name):
            return region
    return name


class ReadPath:
    """Walks back from the host port's read data input across module levels."""

    def __init__(self, tracer, design):
        self.tracer = tracer
        self.design = design
        self.parents = defaultdict(list)
        for name, body in design["modules"].items():
            for cell_name, cell in body.get("cells", {}).items():
                if cell.get("type") in tracer.submodules:
                    self.parents[cell["type"]].append((name, cell_name))
        self.top = "npb_top" if "npb_top" in design["modules"] else "\\npb_top"
        if self.top not in design["modules"]:
            raise CheckError("no module npb_top")

    def parent(self, module_name):
        places = self.parents.get(module_name, [])
        if len(places) != 1:
            raise CheckError(f"module {module_name} has {len(places)} instances, not one")
        return places[0]

    def path(self, module_name):
        if module_name == self.top:
            return ""
        match = MODULE_NAME.match(module_name)
        if match is None:
            raise CheckError(f"module {module_name} has no instance path")
        return match.group(2) + "."

    def step(self, module_name, bit):
        """What drives a net, seen through wiring and module ports, as (kind,
        module, cell or port, net); kind is constant, register, logic, input
        or undriven."""
        while True:
            if bit in ("0", "1", "x", "z"):
                return ("constant", module_name, "", bit)
            module = self.tracer.module(module_name)
            driver = module.drivers.get(bit)
            if driver is None:
                if bit not in module.inputs:
                    return ("undriven", module_name, "", bit)
                port, index, _ = module.input_bits[module.inputs[bit]]
                if module_name == self.top:
                    return ("input", module_name, port, bit)
                module_name, cell_name = self.parent(module_name)
                bit = self.tracer.module(module_name).cells[cell_name]["connections"][port][index]
                continue
            cell_name, pin, index = driver
            kind = module.cells[cell_name]["type"]
            if kind in self.tracer.submodules:
                bit = self.tracer.module(kind).ports[pin]["bits"][index]
                module_name = kind
                continue
            state = {"depends": {}, "origin": {}, "busy": set()}
            origin = self.tracer.cell_origin(module, state, cell_name, pin, index)
            return (origin.kind, module_name, cell_name, bit)

    def cone(self, module_name, cell_name):
        """The registers, and whatever else ends a path, behind the data input
        of a register, through logic and module ports, and the logic cells
        passed on the way."""
        cell = self.tracer.module(module_name).cells[cell_name]
        if "DI" not in cell["connections"]:
            raise CheckError(f"{self.path(module_name)}{cell_name}: {cell['type']} in the read path has no DI")
        stack = [(module_name, cell["connections"]["DI"][0])]
        seen = set()
        sources = set()
        logic = set()
        while stack:
            module_name, bit = stack.pop()
            if (module_name, bit) in seen:
                continue
            seen.add((module_name, bit))
            kind, where, name, net = self.step(module_name, bit)
            if kind == "constant":
                continue
            module = self.tracer.module(where)
            if kind == "logic" and module.cells[name]["type"] in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "$_TBUF_"):
                logic.add(self.path(where) + name)
                stack.extend((where, source) for source in self.tracer.arc_inputs(module, *module.drivers[net]))
            elif kind == "logic":
                sources.add((module.cells[name]["type"], self.path(where) + name))
            else:
                sources.add((kind, self.path(where) + name))
        return sources, logic

    def place(self, module_name):
        return self.path(module_name).rstrip(".") or "npb_top"


def check_read_path(tracer, design):
    unit, port = READ_INPUT
    walker = ReadPath(tracer, design)
    names = [name for name in design["modules"] if name.endswith(f"$npb_top.{unit}")]
    if len(names) != 1:
        raise CheckError(f"no module for the read unit {unit}")
    module = tracer.module(names[0])
    entry = module.ports.get(port)
    if entry is None or entry.get("direction") != "input":
        raise CheckError(f"{unit} has no input {port}")
    width = len(entry["bits"])
    if width == 0 or width % READ_WORD:
        raise CheckError(f"{unit}.{port} has {width} bits, not whole {READ_WORD}-bit words")
    parent, cell_name = walker.parent(names[0])
    connection = tracer.module(parent).cells[cell_name]["connections"][port]

    words = []
    for word in range(width // READ_WORD):
        registers = set()
        regions = set()
        problems = defaultdict(int)
        for index in range(word * READ_WORD, (word + 1) * READ_WORD):
            kind, where, name, _ = walker.step(parent, connection[index])
            if kind == "constant":
                continue
            if kind != "register":
                cell_type = tracer.module(where).cells[name]["type"] if kind == "logic" else kind
                problems[f"not from a register: {cell_type} in {walker.place(where)}"] += 1
                continue
            register = walker.path(where) + name
            registers.add(register.rsplit(".", 1)[0] if "." in register else "npb_top")
            sources, logic = walker.cone(where, name)
            for source_kind, source in sources:
                if source_kind != "register":
                    problems[f"register behind {source_kind} in {source.rsplit('.', 1)[0]}"] += 1
                else:
                    regions.add(read_region(source))

            # the OR in front of the register, and the register, must be placed
            # in the floorplan region of the words they gather
            if logic:
                source_places = {region_of_cell(source) for _, source in sources}
                for cell in sorted(logic | {register}):
                    place = region_of_cell(cell)
                    if source_places != {place}:
                        problems[f"{cell.rsplit('.', 1)[0] if '.' in cell else 'npb_top'} is placed in "
                                 f"floorplan region {place}, its words come from "
                                 f"{', '.join(sorted(source_places))}"] += 1
        if len(regions) > 1:
            problems["register gathers " + ", ".join(sorted(regions))] += 1
        words.append({"word": word, "registers": sorted(registers), "regions": sorted(regions),
                      "problems": dict(problems)})
    return words


# waivers

def load_waivers(path):
    waivers = {}
    if path is None:
        return waivers
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}") from error
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3:
            raise CheckError(f"{path}:{number}: a waiver is a unit, a port and a written reason")
        waivers[(fields[0], fields[1])] = (fields[2], number)
    return waivers


# report

def describe_inputs(bits):
    # input bits grouped by port, a whole bus by its name alone
    by_port = defaultdict(set)
    widths = {}
    for port, index, width in bits:
        by_port[port].add(index)
        widths[port] = width
    parts = []
    for port in sorted(by_port):
        count = len(by_port[port])
        parts.append(port if count == widths[port] else f"{port} ({count} of {widths[port]})")
    return ", ".join(parts)


def check_unit(tracer, path, kind, module_name):
    module = tracer.module(module_name)
    summary = tracer.summary(module_name)
    findings = []
    for port, entry in module.ports.items():
        if entry["direction"] == "input":
            continue
        width = len(entry["bits"])
        failing = []
        drivers = defaultdict(int)
        inputs = set()
        first = None
        for index in range(width):
            origin, mask = summary[(port, index)]
            if origin.registered():
                continue
            failing.append(index)
            label = origin.cell_type if origin.kind != "input" else "wire"
            drivers[label] += 1
            position = 0
            while mask:
                if mask & 1:
                    inputs.add(module.input_bits[position])
                mask >>= 1
                position += 1
            if first is None:
                first = origin
        if failing:
            findings.append({
                "port": port,
                "bits": len(failing),
                "width": width,
                "drivers": dict(drivers),
                "inputs": inputs,
                "cell": first.cell,
                "source": first.source,
            })
    return findings


def glue_logic(design):
    # logic cells of the levels that hold the units, by the named nets they drive
    result = []
    for name in ("npb_top", "npb_core$npb_top.core"):
        body = design["modules"].get(name) or design["modules"].get("\\" + name)
        if body is None:
            raise CheckError(f"no module {name}")
        named = {}
        for net, entry in body.get("netnames", {}).items():
            if entry.get("hide_name") or "_LUT4_" in net or "_CCU2C_" in net:
                continue
            for bit in entry["bits"]:
                named.setdefault(bit, net.split("[")[0])
        count = 0
        nets = set()
        for cell in body["cells"].values():
            if cell["type"] not in ("LUT4", "CCU2C"):
                continue
            count += 1
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    nets.update(named[bit] for bit in bits if bit in named)
        result.append((name.split("$")[0], count, sorted(nets)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="write_json of the synthesis that keeps every module")
    parser.add_argument("--analyzers", type=int, required=True, choices=(4, 6))
    parser.add_argument("--waivers", help="unit, port and reason, one a line")
    parser.add_argument("--report", help="write the report here as well")
    parser.add_argument("--verbose", action="store_true", help="name the first driving cell of each port")
    arguments = parser.parse_args()

    try:
        design = load_netlist(arguments.netlist)
        units = find_units(design, arguments.analyzers)
        waivers = load_waivers(arguments.waivers)
        tracer = Tracer(design)
        results = run_deep(lambda: [(path, kind, check_unit(tracer, path, kind, name)) for path, kind, name in units])
        read_words = run_deep(check_read_path, tracer, design)
        glue = glue_logic(design)
    except CheckError as error:
        print(f"check_boundaries: {error}", file=sys.stderr)
        return 2
    except (KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"check_boundaries: {arguments.netlist}: malformed netlist ({type(error).__name__}: {error})",
              file=sys.stderr)
        return 2

    lines = []
    totals = {"unregistered": 0, "feedthrough": 0, "waived": 0}
    used_waivers = set()
    summary_rows = []
    for path, kind, findings in results:
        unregistered = feedthrough = waived = 0
        if findings:
            lines.append(f"{path} ({kind})")
        for finding in findings:
            key = (path, finding["port"])
            mark = ""
            if key in waivers:
                used_waivers.add(key)
                waived += 1
                mark = f"  waived: {waivers[key][0]}"
            else:
                unregistered += 1
                if finding["inputs"]:
                    feedthrough += 1
            drivers = ", ".join(f"{label} x{count}" if len(finding["drivers"]) > 1 else label
                                for label, count in sorted(finding["drivers"].items()))
            width = f"{finding['bits']}" if finding["bits"] == finding["width"] else f"{finding['bits']} of {finding['width']}"
            depends = describe_inputs(finding["inputs"]) or "-"
            lines.append(f"  {finding['port']:<30} {width:>10}  {drivers:<24} from inputs: {depends}{mark}")
            if arguments.verbose:
                if finding["cell"]:
                    lines.append(f"  {'':<30} {'':>10}  cell {finding['cell']}  {finding['source']}")
        summary_rows.append((path, len(findings), unregistered, feedthrough, waived))
        totals["unregistered"] += unregistered
        totals["feedthrough"] += feedthrough
        totals["waived"] += waived

    unit, port = READ_INPUT
    lines.append("")
    lines.append(f"register read data into {unit}.{port}, one register for each region")
    read_failures = 0
    for word in read_words:
        mark = "" if not word["problems"] else "  FAIL"
        read_failures += bool(word["problems"])
        lines.append(f"  word {word['word']}  gathers {', '.join(word['regions']) or '-'}"
                     f"  registers in {', '.join(word['registers']) or '-'}{mark}")
        for problem, count in sorted(word["problems"].items()):
            if problem.startswith("register gathers"):
                lines.append(f"    {problem}")
            else:
                counted = "cell" if "floorplan region" in problem else "bit"
                lines.append(f"    {problem} ({count} {counted}{'' if count == 1 else 's'})")

    lines.append("")
    lines.append("logic outside the units, not counted in the result")
    for name, count, nets in glue:
        lines.append(f"  {name:<28} {count:>5} LUT4 and CCU2C  driving {', '.join(nets) or '-'}")

    lines.append("")
    lines.append(f"{'unit':<28} {'ports':>6} {'unregistered':>13} {'feed-through':>13} {'waived':>7}")
    for path, ports, unregistered, feedthrough, waived in summary_rows:
        lines.append(f"{path:<28} {ports:>6} {unregistered:>13} {feedthrough:>13} {waived:>7}")

    stale = sorted(set(waivers) - used_waivers)
    for unit, port in stale:
        lines.append(f"waiver for {unit} {port} (line {waivers[(unit, port)][1]}) matches no finding")

    status = 0
    if totals["unregistered"] or stale or read_failures:
        status = 1
        lines.append(f"FAIL: {totals['unregistered']} unit output ports not from a register, "
                     f"{totals['feedthrough']} of them on a combinational path from a unit input, "
                     f"{totals['waived']} waived, {len(stale)} stale waivers, "
                     f"{read_failures} of {len(read_words)} read data words not registered for one region")
    else:
        lines.append(f"PASS: every output of {len(results)} units comes from a register, "
                     f"{totals['waived']} waived, and each of {len(read_words)} read data words "
                     f"comes from a register of one region")

    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    else:
        sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
