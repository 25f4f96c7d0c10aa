import re
from pathlib import Path

from .sv import PackageError, case_table, parse_package

root = Path(__file__).resolve().parents[2]

NPB = parse_package(root / "rtl/pkg/npb_pkg.sv")
GTP = parse_package(root / "rtl/pkg/gtp_pkg.sv")
COSTS = case_table(NPB, "weight_cost")


def rotations():
    text = NPB.functions.get("feistel_f", "")
    found = [int(n) for n in re.findall(r"rotl32\s*\(\s*x\s*,\s*(\d+)\s*\)", text)]
    if len(found) != 2:
        raise PackageError("npb_pkg: feistel_f rotations not found")
    return tuple(found)


ROTATIONS = rotations()
ROUND_CONSTANTS = [NPB.params[name] for name in sorted(n for n in NPB.params if re.fullmatch(r"FEISTEL_C\d+", n))]
if not ROUND_CONSTANTS:
    raise PackageError("npb_pkg: no FEISTEL constants")


CONTENTS = {}


def parse_registers(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PackageError(f"cannot read {path}: {error}") from None
    sections = re.split(r"\n([^\n]+)\n-{3,}\n", text)
    blocks = {}
    for title, body in zip(sections[1::2], sections[2::2]):
        group = title.split()[0].lower()
        fields = {}
        single = re.search(r"[Bb]lock at (?:``)?(0x[0-9A-Fa-f]+)(?:\s*\+\s*(\d+)\w)?", body)
        rows = re.finditer(r"^(0x[0-9A-Fa-f]+|\d+)\s+([A-Z][A-Z0-9_]+)\s+(RO|RW|W1C|WO)\b(.*(?:\n {8,}\S.*)*)",
                           body, re.M)
        for match in rows:
            fields[match.group(2)] = (int(match.group(1), 0), match.group(3))
            CONTENTS[match.group(2)] = " ".join(match.group(4).split())
        if not fields:
            continue
        if group == "global":
            blocks[group] = {"base": 0, "stride": 0, "fields": fields}
        elif single:
            blocks[group] = {"base": int(single.group(1), 16),
                             "stride": int(single.group(2) or 0),
                             "fields": fields}
        else:
            raise PackageError(f"registers: section {title!r} has no block address")
    for needed in ("global", "analyzer", "port", "lane", "table", "pending"):
        if needed not in blocks:
            raise PackageError(f"registers: no {needed} block")
    return blocks


REGISTERS = parse_registers(root / "doc/registers.rst")


def register_address(group, name, index=0):
    block = REGISTERS[group]
    return block["base"] + block["stride"] * index + block["fields"][name][0]


def parse_variants(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PackageError(f"cannot read {path}: {error}") from None
    variants = {}
    for match in re.finditer(r"^(\dx\d)\s+((?:\d+:\d+,?\s*)+?)\s{2,}((?:\d+:\d+,?\s*)+)$", text, re.M):
        taps = [int(item.split(":")[1]) for item in match.group(2).replace(" ", "").split(",") if item]
        analyzers = [int(item.split(":")[1]) for item in match.group(3).replace(" ", "").split(",") if item]
        variants[match.group(1)] = {"tap_ports": taps, "analyzer_ports": analyzers}
    if set(variants) != {"4x4", "2x6"}:
        raise PackageError("formats: variant port table not found")
    return variants


VARIANTS = parse_variants(root / "doc/formats.rst")


def register_field(name, meaning):
    text = CONTENTS.get(name, "")
    match = re.search(r"\[(\d+)(?::(\d+))?\]\s*" + re.escape(meaning), text)
    if not match:
        raise PackageError(f"registers: no field {meaning!r} in {name}")
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) else high
    return high - low + 1


def register_reset(name):
    match = re.search(r"\(reset ([\d,]+)\)", CONTENTS.get(name, ""))
    if not match:
        raise PackageError(f"registers: no reset value for {name}")
    return int(match.group(1).replace(",", ""))


def register_limit(name):
    match = re.search(r"values below ([\d,]+)|1 to ([\d,]+)", CONTENTS.get(name, ""))
    if not match:
        raise PackageError(f"registers: no limit for {name}")
    return int((match.group(1) or match.group(2)).replace(",", ""))


def parse_session_entry(path):
    text = Path(path).read_text()
    section = re.search(r"Session map entry\n-+\n(.*?)\n\S[^\n]*\n-{3,}\n", text, re.S)
    if not section:
        raise PackageError("formats: no session map entry section")
    fields = {}
    for match in re.finditer(r"^([a-z]+)\s+(\d+)(?::(\d+))?\s+\S", section.group(1), re.M):
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
        fields[match.group(1)] = (low, high - low + 1)
    for needed in ("valid", "analyzer", "epoch", "generation", "connections", "idle"):
        if needed not in fields:
            raise PackageError(f"formats: session map entry has no {needed}")
    return fields


SESSION_ENTRY = parse_session_entry(root / "doc/formats.rst")
