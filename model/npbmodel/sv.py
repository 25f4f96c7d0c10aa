import re
from dataclasses import dataclass, field
from pathlib import Path


class PackageError(Exception):
    pass


@dataclass
class Field:
    name: str
    width: int
    low: int = 0


@dataclass
class Package:
    name: str
    params: dict = field(default_factory=dict)
    enums: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    structs: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)

    def __getattr__(self, name):
        params = self.__dict__.get("params", {})
        if name in params:
            return params[name]
        raise AttributeError(f"{self.__dict__.get('name')} has no parameter {name}")

    def layout(self, struct):
        try:
            return self.structs[struct]
        except KeyError:
            raise PackageError(f"{self.name}: no struct {struct}") from None

    def pack(self, struct, **values):
        fields = self.layout(struct)
        word = 0
        for name, value in values.items():
            if name not in fields:
                raise PackageError(f"{struct} has no field {name}")
            item = fields[name]
            if value < 0 or value >> item.width:
                raise PackageError(f"{struct}.{name} = {value} does not fit {item.width} bits")
            word |= value << item.low
        return word

    def unpack(self, struct, word):
        return {name: (word >> item.low) & ((1 << item.width) - 1)
                for name, item in self.layout(struct).items()}

    def struct_width(self, struct):
        return sum(item.width for item in self.layout(struct).values())


literal = re.compile(r"(\d+)?'([sS]?)([dhbDHB])([0-9a-fA-F_xzXZ]+)")
allowed = re.compile(r"^[0-9\s+\-*/()<>%|&^~]*$")


def evaluate(text, names, where):
    expr = text.strip()

    def number(match):
        base = {"d": 10, "h": 16, "b": 2}[match.group(3).lower()]
        digits = match.group(4).replace("_", "")
        try:
            value = int(digits, base)
        except ValueError:
            raise PackageError(f"{where}: bad literal {match.group(0)}") from None
        if match.group(1) and value >> int(match.group(1)):
            raise PackageError(f"{where}: literal {match.group(0)} overflows its width")
        return str(value)

    expr = literal.sub(number, expr)
    expr = re.sub(r"(?<![\w'])(\d[\d_]*)(?![\w'])", lambda m: m.group(1).replace("_", ""), expr)

    def name(match):
        if match.group(0) not in names:
            raise PackageError(f"{where}: unknown name {match.group(0)}")
        return str(names[match.group(0)])

    expr = re.sub(r"\b[A-Za-z_]\w*\b", name, expr)
    expr = expr.replace("/", "//")
    if not allowed.match(expr):
        raise PackageError(f"{where}: cannot evaluate {text!r}")
    try:
        return int(eval(expr, {"__builtins__": {}}, {}))
    except Exception as error:
        raise PackageError(f"{where}: cannot evaluate {text!r}: {error}") from None


def range_width(text, names, where):
    match = re.fullmatch(r"\s*\[([^:\]]+):([^\]]+)\]\s*", text)
    if not match:
        raise PackageError(f"{where}: bad range {text!r}")
    high = evaluate(match.group(1), names, where)
    low = evaluate(match.group(2), names, where)
    return high - low + 1


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def type_width(package, text, where):
    text = text.strip()
    match = re.fullmatch(r"(logic|bit)\s*(\[[^\]]+\])?", text)
    if match:
        return range_width(match.group(2), package.params, where) if match.group(2) else 1
    match = re.fullmatch(r"(\w+)\s*(\[[^\]]+\])?", text)
    if match and match.group(1) in package.widths:
        count = range_width(match.group(2), package.params, where) if match.group(2) else 1
        return package.widths[match.group(1)] * count
    if text in ("int", "integer"):
        return 32
    raise PackageError(f"{where}: unknown type {text!r}")


def parse_package(path):
    path = Path(path)
    try:
        source = strip_comments(path.read_text())
    except OSError as error:
        raise PackageError(f"cannot read {path}: {error}") from None
    head = re.search(r"\bpackage\s+(\w+)\s*;(.*)\bendpackage\b", source, re.S)
    if not head:
        raise PackageError(f"{path}: no package")
    package = Package(head.group(1))
    body = head.group(2)

    # functions are kept as text and removed before the declarations are read
    for match in re.finditer(r"\bfunction\b.*?\b(\w+)\s*\((.*?)\bendfunction\b", body, re.S):
        package.functions[match.group(1)] = match.group(0)
    body = re.sub(r"\bfunction\b.*?\bendfunction\b", "", body, flags=re.S)

    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        where = f"{path.name}: {statement[:60]}"
        if statement.startswith("localparam"):
            match = re.fullmatch(r"localparam\s+(.*?)\s*(\w+)\s*=\s*(.+)", statement)
            if not match:
                raise PackageError(f"{where}: unparsed localparam")
            kind, name, value = match.groups()
            number = evaluate(value, package.params, where)
            if kind:
                width = type_width(package, kind, where)
                if number < 0 or number >> width:
                    raise PackageError(f"{where}: value does not fit {width} bits")
            package.params[name] = number
        elif statement.startswith("typedef enum"):
            match = re.fullmatch(r"typedef enum\s+(logic|bit)\s*(\[[^\]]+\])?\s*\{(.*)\}\s*(\w+)", statement)
            if not match:
                raise PackageError(f"{where}: unparsed enum")
            width = range_width(match.group(2), package.params, where) if match.group(2) else 1
            members = {}
            for item in match.group(3).split(","):
                parts = item.split("=")
                if len(parts) != 2:
                    raise PackageError(f"{where}: enum member without a value")
                members[parts[0].strip()] = evaluate(parts[1], package.params, where)
            package.enums[match.group(4)] = members
            package.widths[match.group(4)] = width
            package.params.update(members)
        elif statement.startswith("typedef struct"):
            continue
        elif statement.startswith("}") or re.match(r"(logic|bit|\w+_t)\b", statement):
            continue
        else:
            raise PackageError(f"{where}: unparsed statement")

    for match in re.finditer(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", body, re.S):
        name = match.group(2)
        members = []
        for line in match.group(1).split(";"):
            line = " ".join(line.split())
            if not line:
                continue
            where = f"{path.name}: {name}: {line}"
            item = re.fullmatch(r"(.+?)\s+(\w+)", line)
            if not item:
                raise PackageError(f"{where}: unparsed struct member")
            members.append((item.group(2), type_width(package, item.group(1), where)))
        low = sum(width for _, width in members)
        package.widths[name] = low
        fields = {}
        for member, width in members:
            low -= width
            fields[member] = Field(member, width, low)
        package.structs[name] = fields
    return package


def case_table(package, function):
    text = package.functions.get(function)
    if text is None:
        raise PackageError(f"{package.name}: no function {function}")
    table = {}
    for match in re.finditer(r"^\s*([0-9]*'[dhb][0-9a-fA-F_]+|\d+)\s*:\s*return\s+([^;]+);", text, re.M):
        table[evaluate(match.group(1), {}, function)] = evaluate(match.group(2), package.params, function)
    if not table:
        raise PackageError(f"{package.name}: no case items in {function}")
    return table
