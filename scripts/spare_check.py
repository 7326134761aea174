#!/usr/bin/env python3
"""Check the spare cell groups of a final layout and write their list."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

from netlist import ParseError, expression_bits, read_modules

# logic cells of a group by kind, beside at least one tie cell
GROUP = {"NAND2": 2, "NOR2": 2, "INV": 2, "BUF": 1, "AOI22": 1, "OAI22": 1, "XOR2": 1, "SDFH": 1}
TIES = {"TIELO", "TIEHI"}
# every logic cell within this distance of a spare cell, in um
REACH = 15.0
# the largest grid pitch, on which no point of the rows lies further than
# pitch / sqrt(2) from a group
MAX_PITCH = 20.0
# the domain that a spare flop belongs to is that of most of these nearest flops
NEIGHBOURS = 8
# A group where lane and core regions meet may change sides between the first
# placement, which chose its clock, and the final one. Its flop then passes
# while its domain holds at least this share of the flops within the radius.
BORDER_SHARE = 0.25
BORDER_RADIUS = 10.0

SPARE = re.compile(r"^spare_(\d+)_\w+$")
KIND = re.compile(r"^([A-Z0-9]+?)x(?:p?\d+)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "REGION", "MASKSHIFT"}


class Findings:
    def __init__(self):
        self.failed = 0

    def result(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        if not ok:
            self.failed += 1


def kind_of(master):
    found = KIND.match(master)
    return found.group(1) if found else master


def read_lefs(paths):
    """macros (size, class, pin directions) and sites (size) of the LEF files"""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "class": "", "pins": {}}
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and (macro or site):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        macros[macro]["size"] = size
                    else:
                        sites[site] = size
                elif words[0] == "CLASS" and macro and pin is None:
                    macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro]["pins"][pin] = None
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ParseError(f"macro {name} has no size")
    return macros, sites


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """units, design name, rows and placed components of a DEF"""
    design = {"units": None, "name": None, "rows": [], "components": {}}
    declared = None
    inside = False
    record = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if inside:
                if text.startswith("END COMPONENTS"):
                    inside = False
                    continue
                record += " " + text
                if not record.rstrip().endswith(";"):
                    continue
                read_component(design, record.strip(), path)
                record = ""
                continue
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS":
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
                if not found:
                    raise ParseError(f"{path}:{number}: unread units: {text}")
                design["units"] = float(found.group(1))
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "ROW":
                found = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", text)
                if not found or found.group(7) != "1":
                    raise ParseError(f"{path}:{number}: unread row: {text}")
                design["rows"].append({
                    "site": found.group(2), "x": int(found.group(3)), "y": int(found.group(4)),
                    "orient": found.group(5), "count": int(found.group(6)), "step": int(found.group(8)),
                })
            elif words[0] == "COMPONENTS":
                found = re.match(r"^COMPONENTS (\d+) ;$", text)
                if not found:
                    raise ParseError(f"{path}:{number}: unread line: {text}")
                declared = int(found.group(1))
                inside = True
    if design["units"] is None or design["name"] is None:
        raise ParseError(f"{path}: no UNITS or DESIGN line")
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if inside or record:
        raise ParseError(f"{path}: COMPONENTS section does not end")
    if len(design["components"]) != declared:
        raise ParseError(f"{path}: {len(design['components'])} components read, {declared} declared")
    if not design["rows"]:
        raise ParseError(f"{path}: no rows")
    return design


def read_component(design, record, path):
    found = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", record)
    if not found:
        raise ParseError(f"{path}: unread component: {record[:80]}")
    place = None
    status = None
    for option in [part.strip() for part in found.group(3).split("+") if part.strip()]:
        words = option.split()
        if words[0] in ("PLACED", "FIXED", "COVER", "FIRM"):
            placed = re.match(r"^\S+ \( (-?\d+) (-?\d+) \) (\S+)$", option)
            if not placed:
                raise ParseError(f"{path}: unread placement: {record[:80]}")
            place = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            status = words[0]
        elif words[0] != "UNPLACED" and words[0] not in COMPONENT_OPTIONS:
            raise ParseError(f"{path}: unread component option {words[0]}: {record[:80]}")
    design["components"][unescape(found.group(1))] = {"master": found.group(2), "place": place, "status": status}


class Netlist:
    """drivers and loads of every net of the layout's top module"""

    def __init__(self, path, top, macros):
        modules = read_modules(path)
        if top not in modules:
            raise ParseError(f"{path}: no module {top}")
        module = modules[top]
        self.masters = {}
        self.pins = {}
        self.texts = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in module.directions.items():
            if port not in module.ports:
                continue
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit].append(("PORT", bit))
                elif direction == "output":
                    self.loads[bit].append(("PORT", bit))
                else:
                    raise ParseError(f"{path}: port {port} is {direction}")
        for master, name, pins in module.instances:
            if master not in macros:
                raise ParseError(f"{path}: no LEF view of {master} ({name})")
            self.masters[name] = master
            self.pins[name] = {}
            self.texts[name] = pins
            directions = macros[master]["pins"]
            for pin, text in pins.items():
                bits = expression_bits(module, text)
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for bit_pin, net in zip(names, bits):
                    if bit_pin not in directions:
                        raise ParseError(f"{path}: {name} ({master}) has no pin {bit_pin}")
                    if net is None:
                        continue
                    self.pins[name][bit_pin] = net
                    if directions[bit_pin] == "OUTPUT":
                        self.drivers[net].append((name, bit_pin))
                    else:
                        self.loads[net].append((name, bit_pin))
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.drivers[target].append(("ASSIGN", source))
                self.loads[source].append(("ASSIGN", target))
        self.macros = macros
        self.roots = {}

    def inputs(self, name):
        directions = self.macros[self.masters[name]]["pins"]
        return [pin for pin, direction in directions.items() if direction == "INPUT"]

    def clock_roots(self, net, depth=0):
        """input ports that reach a net, and whether a clock gate lies on the way"""
        if net in self.roots:
            return self.roots[net]
        if depth > 64:
            raise ParseError(f"clock path to {net} deeper than 64 cells")
        self.roots[net] = (frozenset(), False)
        ports = set()
        gated = False
        for name, pin in self.drivers.get(net, []):
            if name == "PORT":
                ports.add(pin)
                continue
            if name == "ASSIGN":
                upstream = [pin]
            else:
                master = self.masters[name]
                if master.startswith("ICG"):
                    gated = True
                    upstream = [self.pins[name].get("CLK")]
                elif SEQUENTIAL.match(master):
                    continue
                else:
                    upstream = [self.pins[name].get(input_pin) for input_pin in self.inputs(name)]
            for upstream_net in upstream:
                if upstream_net is not None:
                    found, behind_gate = self.clock_roots(upstream_net, depth + 1)
                    ports |= found
                    gated = gated or behind_gate
        self.roots[net] = (frozenset(ports), gated)
        return self.roots[net]

    def chain_next(self, net):
        """scan inputs and scan outputs that a net reaches through buffers and inverters"""
        reached = []
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "PORT":
                    if pin.startswith("scan_out"):
                        reached.append(("PORT", pin))
                elif name == "ASSIGN":
                    frontier.append(pin)
                elif pin == "SI" and self.masters[name].startswith("SDF"):
                    reached.append((name, pin))
                elif REPEATER.match(self.masters[name]) and "Y" in self.pins[name]:
                    frontier.append(self.pins[name]["Y"])
        return reached

    def chain_previous(self, net):
        """the flop or scan input ahead of a scan input net, through buffers and inverters"""
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            name, pin = drivers[0]
            if name == "PORT":
                return ("PORT", pin)
            if name == "ASSIGN":
                net = pin
                continue
            if SEQUENTIAL.match(self.masters[name]):
                return (name, pin)
            if not REPEATER.match(self.masters[name]) or "A" not in self.pins[name]:
                return (name, pin)
            net = self.pins[name]["A"]
        return None


def cell_box(design, macros, name):
    component = design["components"][name]
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return x / units, y / units, x / units + width, y / units + height


def center(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class Buckets:
    """points in square bins, for the nearest within a bounded distance"""

    def __init__(self, points, size):
        self.size = size
        self.bins = defaultdict(list)
        for point in points:
            self.bins[(int(point[0] // size), int(point[1] // size))].append(point)

    def nearest(self, x, y, limit):
        best = math.inf
        span = int(math.ceil(limit / self.size))
        column, row = int(x // self.size), int(y // self.size)
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for point in self.bins.get((i, j), ()):
                    best = min(best, math.hypot(point[0] - x, point[1] - y))
        return best


def flop_domain(netlist, name, clocks):
    net = netlist.pins[name].get("CLK")
    if net is None:
        return None, False
    ports, gated = netlist.clock_roots(net)
    roots = ports & clocks
    return (next(iter(roots)) if len(roots) == 1 else None), gated


def check_groups(findings, design, netlist, spares):
    groups = defaultdict(Counter)
    for name in spares:
        groups[int(SPARE.match(name).group(1))][kind_of(netlist.masters[name])] += 1
    bad = []
    for index, kinds in sorted(groups.items()):
        wrong = [f"{kinds.get(kind, 0)} {kind} of {count}" for kind, count in GROUP.items() if kinds.get(kind, 0) != count]
        wrong += [f"{kind} is no spare kind" for kind in kinds if kind not in GROUP and kind not in TIES]
        if sum(kinds[kind] for kind in TIES) == 0:
            wrong.append("no tie cell")
        if wrong:
            bad.append(f"group {index} has {', '.join(wrong)}")
    total = Counter()
    for kinds in groups.values():
        total.update(kinds)
    findings.result("groups", bool(groups) and not bad,
                    f"{len(groups)} groups, cells {dict(sorted(total.items()))}" + (f"; {'; '.join(bad[:4])}" if bad else ""))
    in_def = {name for name in design["components"] if SPARE.match(name)}
    findings.result("views", in_def == set(spares),
                    f"{len(in_def)} spare cells in the DEF, {len(spares)} in the netlist"
                    + (f", differing {sorted(in_def ^ set(spares))[:4]}" if in_def != set(spares) else ""))


def check_placement(findings, design, macros, spares):
    rows = defaultdict(list)
    for row in design["rows"]:
        rows[row["y"]].append(row)
    bad = []
    for name in spares:
        component = design["components"].get(name)
        if component is None or component["place"] is None:
            bad.append(f"{name} not placed")
            continue
        if component["status"] not in ("FIXED", "FIRM"):
            bad.append(f"{name} {component['status']}, not fixed")
        x, y, orient = component["place"]
        on_row = [row for row in rows.get(y, [])
                  if row["x"] <= x < row["x"] + row["count"] * row["step"] and (x - row["x"]) % row["step"] == 0]
        if not on_row:
            bad.append(f"{name} off the rows' sites")
        elif on_row[0]["orient"] != orient:
            bad.append(f"{name} {orient} in a row of {on_row[0]['orient']}")

    # overlaps, found among the cells of each row band
    bands = defaultdict(list)
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        box = cell_box(design, macros, name)
        for band in range(int(box[1] // 1.0), int(math.ceil(box[3] / 1.0))):
            bands[band].append((name, box))
    overlaps = set()
    for name in spares:
        if design["components"].get(name, {}).get("place") is None:
            continue
        box = cell_box(design, macros, name)
        for band in range(int(box[1] // 1.0), int(math.ceil(box[3] / 1.0))):
            for other, other_box in bands[band]:
                if other != name and box[0] < other_box[2] - 1e-6 and other_box[0] < box[2] - 1e-6 \
                        and box[1] < other_box[3] - 1e-6 and other_box[1] < box[3] - 1e-6:
                    overlaps.add(f"{name} over {other}")
    bad += sorted(overlaps)
    findings.result("placement", not bad,
                    f"{len(spares)} spare cells fixed on row sites, {len(overlaps)} overlaps"
                    + (f"; {'; '.join(bad[:4])}" if bad else ""))


def check_coverage(findings, design, macros, sites, spares):
    spare_points = [center(cell_box(design, macros, name)) for name in spares
                    if design["components"].get(name, {}).get("place")]
    if not spare_points:
        findings.result("coverage", False, "no placed spare cells")
        findings.result("pitch", False, "no placed spare groups")
        return
    buckets = Buckets(spare_points, REACH)
    worst = 0.0
    far = []
    logic = 0
    for name, component in design["components"].items():
        if name in spares or component["place"] is None:
            continue
        if macros[component["master"]]["class"] != "CORE":
            continue
        logic += 1
        distance = buckets.nearest(*center(cell_box(design, macros, name)), REACH)
        if distance > REACH:
            far.append(name)
        else:
            worst = max(worst, distance)
    findings.result("coverage", not far,
                    f"{logic} logic cells, the farthest covered one {worst:.1f} um from a spare cell (limit {REACH:.0f})"
                    + (f", {len(far)} farther {far[:3]}" if far else ""))

    # every point of the rows, on a 1 um raster
    groups = {int(SPARE.match(name).group(1)) for name in spares}
    limit = MAX_PITCH / math.sqrt(2)
    units = design["units"]
    worst = 0.0
    where = None
    samples = 0
    for row in design["rows"]:
        width = row["count"] * row["step"] / units
        x0 = row["x"] / units
        y = row["y"] / units + sites[row["site"]][1] / 2
        for step in range(int(math.ceil(width)) + 1):
            x = x0 + min(step, width)
            distance = buckets.nearest(x, y, MAX_PITCH)
            samples += 1
            if distance > worst:
                worst = distance
                where = (x, y)
    findings.result("pitch", worst <= limit,
                    f"{len(groups)} groups; every point of the rows ({samples} sampled) lies within {worst:.1f} um "
                    f"of a spare cell, where a grid of {MAX_PITCH:.0f} um leaves at most {limit:.1f}"
                    + (f", worst at ({where[0]:.1f}, {where[1]:.1f})" if worst > limit else ""))


def check_flops(findings, design, macros, netlist, spares, domains, clocks):
    flops = [name for name in spares if kind_of(netlist.masters[name]) == "SDFH"]
    functional = []
    for name, master in netlist.masters.items():
        if name in spares or not master.startswith("SDF") or not design["components"].get(name, {}).get("place"):
            continue
        domain, _ = flop_domain(netlist, name, clocks)
        if domain in domains:
            functional.append((center(cell_box(design, macros, name)), domain))
    if not functional:
        findings.result("clocks", False, f"no functional flops on {sorted(domains)}")
        return {}

    found = {}
    wrong = []
    border = []
    counts = Counter()
    for name in flops:
        domain, gated = flop_domain(netlist, name, clocks)
        found[name] = domain
        counts[domain or "none"] += 1
        if not design["components"].get(name, {}).get("place"):
            wrong.append(f"{name} not placed")
            continue
        x, y = center(cell_box(design, macros, name))
        distances = sorted((math.hypot(point[0] - x, point[1] - y), other) for point, other in functional)
        votes = Counter(item[1] for item in distances[:NEIGHBOURS])
        expected = [d for d, count in votes.items() if count == max(votes.values())]
        around = Counter(item[1] for item in distances if item[0] <= BORDER_RADIUS)
        share = around[domain] / sum(around.values()) if around else 0.0
        if gated:
            wrong.append(f"{name} behind a clock gate")
        elif domain is None:
            wrong.append(f"{name} on no single clock")
        elif domain not in expected and share >= BORDER_SHARE:
            border.append(f"{name} on {domain} ({share:.0%} of the flops within {BORDER_RADIUS:.0f} um)")
        elif domain not in expected:
            wrong.append(f"{name} on {domain} among flops of {dict(votes)}, {share:.0%} within {BORDER_RADIUS:.0f} um")
    findings.result("clocks", not wrong,
                    f"spare flops by domain {dict(sorted(counts.items()))}, each that of most of its {NEIGHBOURS} nearest "
                    f"flops or of at least {BORDER_SHARE:.0%} of those within {BORDER_RADIUS:.0f} um"
                    + (f"; {'; '.join(wrong[:4])}" if wrong else ""))
    for line in border:
        print(f"note clocks: on a border, {line}")

    broken = []
    for name in flops:
        si = netlist.pins[name].get("SI")
        output = netlist.pins[name].get("QN") or netlist.pins[name].get("Q")
        previous = netlist.chain_previous(si) if si else None
        following = netlist.chain_next(output) if output else []
        if previous is None:
            broken.append(f"{name} SI not driven")
            continue
        if not (previous[0] == "PORT" and previous[1].startswith("scan_in")) \
                and not (previous[0] != "PORT" and netlist.masters[previous[0]].startswith("SDF")):
            broken.append(f"{name} SI driven by {previous[0]}/{previous[1]}, neither a scan flop nor a scan input")
            continue
        if len(following) != 1:
            broken.append(f"{name} output reaches {len(following)} scan inputs or outputs")
            continue
        for neighbour, _ in (previous, following[0]):
            if neighbour != "PORT" and netlist.masters[neighbour].startswith("SDF"):
                other, _ = flop_domain(netlist, neighbour, clocks)
                if other != found[name]:
                    broken.append(f"{name} on {found[name]} next to {neighbour} on {other}")
    findings.result("chains", not broken,
                    f"{len(flops)} spare flops between scan flops or ports of their own domain"
                    + (f"; {'; '.join(broken[:4])}" if broken else ""))
    return found


def check_ties(findings, netlist, spares):
    untied = []
    loaded = []
    for name in spares:
        master = netlist.masters[name]
        kind = kind_of(master)
        group = SPARE.match(name).group(1)
        if kind in TIES:
            continue
        pins = ["D"] if kind == "SDFH" else netlist.inputs(name)
        for pin in pins:
            net = netlist.pins[name].get(pin)
            drivers = netlist.drivers.get(net, []) if net else []
            if len(drivers) != 1 or drivers[0][0] not in spares or kind_of(netlist.masters[drivers[0][0]]) not in TIES \
                    or SPARE.match(drivers[0][0]).group(1) != group:
                untied.append(f"{name}/{pin}")
        if kind == "SDFH":
            continue
        for pin, direction in netlist.macros[master]["pins"].items():
            if direction == "OUTPUT" and netlist.loads.get(netlist.pins[name].get(pin)):
                loaded.append(f"{name}/{pin}")
    findings.result("ties", not untied,
                    "every input of a spare gate and each spare flop's D on a tie cell of its group"
                    + (f"; {len(untied)} not {untied[:4]}" if untied else ""))
    findings.result("outputs", not loaded,
                    "no spare gate drives a load" + (f"; {len(loaded)} do {loaded[:4]}" if loaded else ""))


def write_list(path, design, macros, netlist, spares, domains, source):
    units = design["units"]
    lines = [f"# spare cells of {design['name']} from {source}, written by scripts/spare_check.py",
             "# group instance type x_um y_um orientation clock_domain"]
    for name in sorted(spares, key=lambda n: (int(SPARE.match(n).group(1)), n)):
        x, y, orient = design["components"][name]["place"]
        lines.append(f"{SPARE.match(name).group(1)} {name} {netlist.masters[name]} {x / units:.3f} {y / units:.3f} "
                     f"{orient} {domains.get(name, '-')}")
    with open(path + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def break_layout(args, design, macros, netlist, spares, clocks):
    """a copy of the layout with one fault of the given kind"""
    with open(os.path.join(args.layout, "final.v")) as stream:
        verilog = stream.read()
    with open(os.path.join(args.layout, "final.def")) as stream:
        layout = stream.read()
    first = min(int(SPARE.match(name).group(1)) for name in spares)

    def statement(name):
        found = re.search(rf"^\s*\S+\s+\\?{re.escape(name)}\s*\(.*?\);\n", verilog, re.S | re.M)
        if not found:
            raise ParseError(f"no statement of {name} in the netlist")
        return found

    def rewire(name, pin, text):
        found = statement(name)
        old = re.sub(rf"\.{pin}\((.*?)\)", lambda _: f".{pin}({text})", found.group(0), count=1)
        return verilog[:found.start()] + old + verilog[found.end():]

    if args.break_kind == "missing":
        name = f"spare_{first}_xor2"
        found = statement(name)
        verilog = verilog[:found.start()] + verilog[found.end():]
        layout, removed = re.subn(rf"^\s*- {re.escape(name)} .*?;\n", "", layout, count=1, flags=re.M)
        count = int(re.search(r"^COMPONENTS (\d+) ;", layout, re.M).group(1))
        layout = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", layout, count=1, flags=re.M)
    elif args.break_kind == "domain":
        # the clock of the fewest flops around the spare flop
        name = f"spare_{first}_flop"
        domain, _ = flop_domain(netlist, name, clocks)
        x, y = center(cell_box(design, macros, name))
        near = Counter()
        sources = {}
        for flop, master in netlist.masters.items():
            if not master.startswith("SDF") or flop in spares or not design["components"].get(flop, {}).get("place"):
                continue
            other, _ = flop_domain(netlist, flop, clocks)
            if other is None or other == domain:
                continue
            fx, fy = center(cell_box(design, macros, flop))
            near[other] += math.hypot(fx - x, fy - y) <= BORDER_RADIUS
            sources.setdefault(other, flop)
        if not sources:
            raise ParseError("no flop on another clock to take a wrong clock from")
        other = min(sources, key=lambda clock: (near[clock], clock))
        verilog = rewire(name, "CLK", netlist.texts[sources[other]]["CLK"].strip())
    elif args.break_kind == "untied":
        name = f"spare_{first}_nand2_0"
        verilog = rewire(name, "A", netlist.texts[f"spare_{first}_flop"]["SI"].strip())
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "final.v"), "w") as stream:
        stream.write(verilog)
    with open(os.path.join(args.out, "final.def"), "w") as stream:
        stream.write(layout)
    print(f"{args.out}: {args.break_kind} case from {args.layout}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="folder with final.def and final.v")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--domains", nargs="+", required=True, help="clocks that a spare flop may take")
    parser.add_argument("--clocks", nargs="+", required=True, help="every functional clock port of the level")
    parser.add_argument("--list", help="the spare list, written when every rule passes")
    parser.add_argument("--break", dest="break_kind", choices=["missing", "domain", "untied"],
                        help="write a copy of the layout with this fault to --out instead of checking")
    parser.add_argument("--out")
    args = parser.parse_args()

    findings = Findings()
    def_file = os.path.join(args.layout, "final.def")
    netlist_file = os.path.join(args.layout, "final.v")
    try:
        macros, sites = read_lefs(args.lef)
        design = read_def(def_file)
        for component in design["components"].values():
            if component["master"] not in macros:
                raise ParseError(f"{def_file}: no LEF view of {component['master']}")
        for row in design["rows"]:
            if row["site"] not in sites:
                raise ParseError(f"{def_file}: no LEF site {row['site']}")
        netlist = Netlist(netlist_file, design["name"], macros)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {type(error).__name__} {error}")
        if args.list and os.path.exists(args.list):
            os.remove(args.list)
        return 1
    clocks = set(args.clocks)
    domains = set(args.domains)
    spares = {name for name in netlist.masters if SPARE.match(name)}

    if args.break_kind:
        if not args.out or not spares:
            print("FAIL inputs: --break needs --out and a layout with spare cells")
            return 1
        try:
            break_layout(args, design, macros, netlist, spares, clocks)
        except (OSError, ParseError) as error:
            print(f"FAIL inputs: {error}")
            return 1
        return 0

    print(f"spare cells of {design['name']} in {args.layout}")
    check_groups(findings, design, netlist, spares)
    check_placement(findings, design, macros, spares)
    check_coverage(findings, design, macros, sites, spares)
    flop_domains = check_flops(findings, design, macros, netlist, spares, domains, clocks)
    check_ties(findings, netlist, spares)
    area = sum(macros[netlist.masters[name]]["size"][0] * macros[netlist.masters[name]]["size"][1] for name in spares)
    print(f"note area: {len(spares)} spare cells, {area:.2f} um2")

    if findings.failed:
        if args.list and os.path.exists(args.list):
            os.remove(args.list)
        print(f"FAIL spares: {findings.failed} rules failed")
        return 1
    if args.list:
        folder = os.path.basename(os.path.normpath(args.layout))
        write_list(args.list, design, macros, netlist, spares, flop_domains, f"{folder}/final.def and {folder}/final.v")
        print(f"list: {args.list}")
    print("PASS spares: every rule passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
