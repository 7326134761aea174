import re

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "wand", "wor",
                "tri0", "tri1"}
IGNORED = {"parameter", "localparam", "timeunit", "timeprecision"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """bit names of a declared signal, most significant first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top_level(text, separator):
    """split at a separator outside braces, brackets, parentheses and escaped names"""
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "{[(":
            depth += 1
        elif char in "}])":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current).strip())
    return parts


def net_name(token):
    return token.strip().lstrip("\\").strip()


def expression_bits(module, text):
    """bit nets of a connection, most significant first; constants as '0' and '1', open as None"""
    text = text.strip()
    if not text:
        return [None]
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in split_top_level(text[1:-1], ","):
            bits += expression_bits(module, part)
        return bits
    constant = CONSTANT.match(text.replace(" ", ""))
    if constant:
        width = int(constant.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["x"] * width
        value = int(digits, base)
        return [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
    if text.startswith("\\"):
        return [net_name(text)]
    found = re.match(r"^([A-Za-z_]\w*)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", text)
    if found:
        name, first, last = found.group(1), int(found.group(2)), found.group(3)
        if last is None:
            return [f"{name}[{first}]"]
        last = int(last)
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]
    if re.match(r"^[A-Za-z_]\w*$", text):
        return module.bits(text)
    raise ParseError(f"module {module.name}: unread connection: {text[:60]}")


def read_modules(path):
    """modules of a structural netlist by name; an instance is (master, name, {pin: text})"""
    with open(path) as stream:
        text = strip_comments(stream.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
        module = Module(net_name(match.group(1)))
        parts = split_top_level(match.group(2), ";")
        if parts[-1]:
            raise ParseError(f"{path}: module {module.name}: text after the last statement: {parts[-1][:60]}")
        header = parts[0].strip()
        if header.startswith("(") and header.endswith(")"):
            header = header[1:-1]
        declared = None
        direction = None
        for item in split_top_level(header, ","):
            words = item.split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
                found = RANGE.search(item)
                declared = (int(found.group(1)), int(found.group(2))) if found else None
            if not words:
                continue
            name = net_name(RANGE.sub(" ", item).split()[-1])
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if declared:
                    module.ranges[name] = declared
        for statement in [part for part in parts[1:-1] if part]:
            first = statement.split(None, 1)[0]
            if first in IGNORED:
                continue
            if first in DECLARATIONS:
                declared = RANGE.search(statement)
                names = RANGE.sub(" ", statement.split(None, 1)[1])
                for name in split_top_level(names, ","):
                    name = net_name(name.replace("wire ", "").replace("reg ", ""))
                    if not name:
                        continue
                    if declared:
                        module.ranges[name] = (int(declared.group(1)), int(declared.group(2)))
                    if first in ("input", "output", "inout"):
                        module.directions[name] = first
                continue
            if first == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise ParseError(f"{path}: module {module.name}: unread statement: {statement[:80]}")
            pins = {}
            for connection in split_top_level(found.group(4), ","):
                if not connection:
                    continue
                pin = re.match(r"^\.\s*(\\\S+|\w+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    raise ParseError(f"{path}: instance {net_name(found.group(3))}: unread pin: {connection[:60]}")
                pins[net_name(pin.group(1))] = pin.group(2)
            module.instances.append((net_name(found.group(1)), net_name(found.group(3)), pins))
        modules[module.name] = module
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def read_def_components(path):
    """(instance, master) pairs of a DEF's COMPONENTS section, checked against its count"""
    components = []
    expected = None
    with open(path) as stream:
        inside = False
        pending = ""
        for line in stream:
            if not inside:
                found = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    expected = int(found.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                raise ParseError(f"{path}: unread component: {' '.join(fields)[:80]}")
            components.append((fields[1], fields[2]))
    if expected is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise ParseError(f"{path}: {len(components)} components read, {expected} declared")
    return components
