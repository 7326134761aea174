#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan rules."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# outline sizing rounds the height to whole rows, so the synthesized
# utilization may sit this many points off the target
UTILIZATION_TOLERANCE = 1.0
MAX_PARTITION_CHANNEL = 12.0
ASPECT_RANGE = (1.5, 1.7)
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

PARTITION_EDGES = [("rx_*", "south"), ("*", "north")]
TOP_EDGES = [
    ("rx_*", "south"),
    ("res_*", "north"),
    ("clk_core", "north"),
    ("core_rst_n", "north"),
    ("reg_*", "west"),
    ("scan_*", "east"),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
# single-input cells that repair may put on a chain or port net
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


class Findings:
    def __init__(self):
        self.failed = 0

    def result(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        if not ok:
            self.failed += 1


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {
        "units": 1000.0,
        "die": None,
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "signal_layers": set(),
        "blockages": [],
    }
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
        }

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(2))
        direction = re.search(r"\+ DIRECTION (\S+)", match.group(2))
        use = re.search(r"\+ USE (\S+)", match.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        design["pins"][unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
        }

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", section.group(1)))

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for record in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        body = match.group(2)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
        design["nets"][unescape(match.group(1))] = connections
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)\b", body))

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for record in section.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
            if rect and "PLACEMENT" in record:
                design["blockages"].append(tuple(int(v) / scale for v in rect.groups()))
    return design


def read_netlist_masters(path, macros):
    masters = defaultdict(int)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) in macros:
                masters[match.group(1)] += 1
    return masters


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def box(design, macros, name):
    component = design["components"][name]
    x, y, orientation = component["place"]
    width, height = macros[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_edge(design, name):
    x, y = design["pins"][name]["place"]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def expected_edge(name, rules):
    for pattern, edge in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def is_std_cell(macros, master):
    return macros.get(master, {}).get("class", "").startswith("CORE")


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


class Connectivity:
    """Drivers and loads of every net, by the LEF pin directions."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design["pins"].get(pin, {})
            return "OUTPUT" if port.get("direction") == "INPUT" else "INPUT"
        master = self.design["components"][inst]["master"]
        return self.macros.get(master, {}).get("pins", {}).get(pin, "INPUT")

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def clock_ports(self, net, clocks, seen=None, depth=0):
        seen = set() if seen is None else seen
        if net in seen or depth > 16:
            return set()
        seen.add(net)
        found = set()
        for inst, pin in self.design["nets"].get(net, []):
            if self.direction(inst, pin) != "OUTPUT":
                continue
            if inst == "PIN":
                if pin in clocks:
                    found.add(pin)
                continue
            master = self.master(inst)
            if master.startswith("ICG"):
                inputs = ["CLK"]
            elif SEQUENTIAL.match(master):
                continue
            else:
                inputs = [p for p, d in self.macros.get(master, {}).get("pins", {}).items() if d == "INPUT"]
            for input_pin in inputs:
                upstream = self.net_of.get((inst, input_pin))
                if upstream:
                    found |= self.clock_ports(upstream, clocks, seen, depth + 1)
        return found

    def next_on_chain(self, net, scan_out, depth=0):
        """The scan flop or scan output that a chain net reaches through buffers."""
        reached = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN" and pin == scan_out:
                reached.append(("PIN", pin))
            elif inst != "PIN" and pin == "SI" and self.master(inst).startswith("SDF"):
                reached.append((inst, None))
            elif inst != "PIN" and depth < 64 and self.direction(inst, pin) == "INPUT":
                master = self.master(inst)
                if REPEATER.match(master):
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        reached += self.next_on_chain(output, scan_out, depth + 1)
        return reached

    def reaches(self, net, target, depth=0):
        """Whether a net reaches an (instance, pin) directly or through buffers."""
        for inst, pin in self.design["nets"].get(net, []):
            if (inst, pin) == target:
                return True
            if inst != "PIN" and depth < 64 and self.direction(inst, pin) == "INPUT":
                if REPEATER.match(self.master(inst)):
                    output = self.net_of.get((inst, "Y"))
                    if output and self.reaches(output, target, depth + 1):
                        return True
        return False

    def trace_chain(self, scan_in, scan_out):
        net = self.net_of.get(("PIN", scan_in))
        flops = []
        while net is not None and len(flops) <= len(self.design["components"]):
            reached = self.next_on_chain(net, scan_out)
            flops_reached = [inst for inst, _ in reached if inst != "PIN"]
            if any(inst == "PIN" for inst, _ in reached) and not flops_reached:
                return flops, None
            if len(flops_reached) != 1:
                return flops, f"after {len(flops)} flops the chain reaches {len(flops_reached)} scan inputs"
            flops.append(flops_reached[0])
            net = self.net_of.get((flops_reached[0], "QN"))
        return flops, "the chain does not reach its scan output"


def check_utilization(findings, design, macros, settings, netlist, top, partition_boxes):
    margin = float(settings["CORE_MARGIN"])
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    masters = read_netlist_masters(netlist, macros)
    if not masters:
        findings.result("utilization", False, f"no cells of the LEF views in {netlist}")
        return
    cells = sum(n * macros[m]["size"][0] * macros[m]["size"][1] for m, n in masters.items() if is_std_cell(macros, m))
    blocks = sum(
        n * macros[m]["size"][0] * macros[m]["size"][1]
        for m, n in masters.items()
        if not is_std_cell(macros, m) and m != "dmt_port"
    )
    available = core_area - sum((b[2] - b[0]) * (b[3] - b[1]) for b in partition_boxes)
    target = float(settings["CORE_UTILIZATION"])
    value = 100.0 * (cells + blocks) / available
    what = "top cells and SRAMs over the core outside the partitions" if top else "cells over the core"
    findings.result(
        "utilization",
        abs(value - target) <= UTILIZATION_TOLERANCE,
        f"synthesized {what} {value:.1f}% (target {target:.0f}%)",
    )
    placed = sum(
        macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
        for c in design["components"].values()
        if c["master"] in macros and c["master"] != "dmt_port" and not is_physical(c["master"])
    )
    print(f"note utilization: placed {100.0 * placed / available:.1f}% with scan and repair")


def check_pins(findings, design, rules, top_layer):
    wrong = []
    unplaced = []
    high = []
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            unplaced.append(name)
            continue
        edge = expected_edge(name, rules)
        if edge and pin_edge(design, name) != edge:
            wrong.append(f"{name} on {pin_edge(design, name)}")
        if pin["layer"] and layer_index(pin["layer"]) > layer_index(top_layer):
            high.append(f"{name} on {pin['layer']}")
    findings.result("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:4]}")
    findings.result("pin sides", not wrong, f"{len(wrong)} on a wrong edge {wrong[:4]}")
    findings.result("pin layers", not high, f"{len(high)} above {top_layer} {high[:4]}")


def check_layers(findings, design, settings, top_signal, top_supply):
    max_routing = settings.get("MAX_ROUTING_LAYER", "")
    findings.result(
        "routing layers",
        layer_index(max_routing) != -1 and layer_index(max_routing) <= layer_index(top_signal),
        f"signals routed up to {max_routing or 'an unset layer'} (limit {top_signal})",
    )
    high = sorted(layer for layer in design["signal_layers"] if layer_index(layer) > layer_index(top_signal))
    findings.result("signal wires", not high, f"signal wires on {high or 'allowed layers only'}")
    high = sorted(layer for layer in design["special_layers"] if layer_index(layer) > layer_index(top_supply))
    findings.result(
        "supply layers",
        bool(design["special_layers"]) and not high,
        f"grid on {sorted(design['special_layers'])} (limit {top_supply})",
    )


def check_partitions(findings, design, macros, settings, partition_lef):
    margin = float(settings["CORE_MARGIN"])
    core_south = design["die"][1] + margin
    ports = {}
    for name, component in design["components"].items():
        if component["master"] == "dmt_port":
            ports[int(re.search(r"u_port(\d+)", name).group(1))] = name
    findings.result("partition count", sorted(ports) == [0, 1, 2, 3], f"found {sorted(ports)}")
    if sorted(ports) != [0, 1, 2, 3]:
        return []
    boxes = [box(design, macros, ports[i]) for i in range(4)]
    in_order = all(boxes[i][2] <= boxes[i + 1][0] for i in range(3))
    findings.result("partition order", in_order, "u_port0 to u_port3 from west to east")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(3)]
    findings.result(
        "partition channels",
        all(0 <= c <= MAX_PARTITION_CHANNEL for c in channels),
        f"{', '.join(f'{c:.2f}' for c in channels)} um (limit {MAX_PARTITION_CHANNEL:.0f})",
    )
    south = [b[1] for b in boxes]
    findings.result(
        "partition south edges",
        all(abs(s - core_south) < 0.001 for s in south),
        f"at {', '.join(f'{s:.3f}' for s in south)} um, core edge {core_south:.3f} um",
    )
    orientations = [design["components"][ports[i]]["place"][2] for i in range(4)]
    findings.result("partition orientation", all(o == "N" for o in orientations), f"{orientations}")

    # every std cell outside the partitions and the channels between them
    inside = 0
    for component in design["components"].values():
        if not is_std_cell(macros, component["master"]) or component["place"] is None:
            continue
        x, y, _ = component["place"]
        if boxes[0][0] <= x < boxes[3][2] and boxes[0][1] <= y < max(b[3] for b in boxes):
            inside += 1
    findings.result("partition keep-out", inside == 0, f"{inside} cells over the partitions or their channels")

    # lane pins straight below the partition pins
    if partition_lef:
        offsets = read_pin_offsets(partition_lef)
        misplaced = []
        for port in range(4):
            for lane in range(4):
                top_lane = 4 * port + lane
                for pin, x in offsets.items():
                    if not re.match(rf"rx_\w+_{lane}(\[\d+\])?$", pin):
                        continue
                    top_pin = re.sub(rf"_{lane}(\[|$)", rf"_{top_lane}\1", pin, count=1)
                    if top_pin not in design["pins"] or design["pins"][top_pin]["place"] is None:
                        misplaced.append(top_pin)
                        continue
                    if abs(design["pins"][top_pin]["place"][0] - (boxes[port][0] + x)) > 0.001:
                        misplaced.append(top_pin)
        findings.result("lane pins below partitions", not misplaced, f"{len(misplaced)} off {misplaced[:4]}")
    return boxes


def read_pin_offsets(path):
    offsets = {}
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["RECT"] and pin and pin not in offsets:
                offsets[pin] = (float(words[1]) + float(words[3])) / 2
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return offsets


def check_srams(findings, design, macros, settings):
    margin = float(settings["CORE_MARGIN"])
    core_north = design["die"][3] - margin
    banks = {}
    for name, component in design["components"].items():
        if component["master"] == "fakeram7_256x256":
            banks[int(re.search(r"bank\D*(\d+)", name).group(1))] = name
    findings.result("SRAM count", sorted(banks) == list(range(8)), f"found banks {sorted(banks)}")
    if sorted(banks) != list(range(8)):
        return
    boxes = {i: box(design, macros, banks[i]) for i in banks}
    tops = [boxes[i][3] for i in range(8)]
    findings.result(
        "SRAM row",
        all(abs(t - core_north) < 0.001 for t in tops) and len({b[1] for b in boxes.values()}) == 1,
        f"top edges at {min(tops):.3f} to {max(tops):.3f} um, core edge {core_north:.3f} um",
    )
    order = sorted(range(8), key=lambda i: boxes[i][0])
    findings.result("SRAM order", order == list(range(8)), f"west to east {order}")
    center = (design["die"][0] + design["die"][2]) / 2
    halves = all(boxes[i][2] <= center for i in range(4)) and all(boxes[i][0] >= center for i in range(4, 8))
    findings.result("SRAM halves", halves, "banks 0 to 3 west of the centre, 4 to 7 east")
    bad = []
    channels = []
    for first in range(0, 8, 2):
        if design["components"][banks[first]]["place"][2] != "FN":
            bad.append(f"bank {first} {design['components'][banks[first]]['place'][2]}")
        if design["components"][banks[first + 1]]["place"][2] != "N":
            bad.append(f"bank {first + 1} {design['components'][banks[first + 1]]['place'][2]}")
        channels.append(boxes[first + 1][0] - boxes[first][2])
    findings.result("SRAM orientation", not bad, f"first of each pair MY, second R0 {bad}")
    wanted = float(settings["MACRO_CHANNEL"])
    findings.result(
        "SRAM pin channels",
        all(abs(c - wanted) <= 0.1 for c in channels),
        f"{', '.join(f'{c:.2f}' for c in channels)} um (setting {wanted:.0f})",
    )
    covered = 0
    for first in range(0, 8, 2):
        x0, x1 = boxes[first][2], boxes[first + 1][0]
        if any(b[0] <= x0 + 0.01 and b[2] >= x1 - 0.01 for b in design["blockages"]):
            covered += 1
    findings.result("SRAM channel keep-out", covered == 4, f"{covered} of 4 pin channels under a placement blockage")


def check_scan(findings, design, macros, settings, first_chain, partitions):
    connectivity = Connectivity(design, macros)
    domains = settings["SCAN_DOMAINS"].split()
    clocks = set(domains)
    first_stage = settings.get("SCAN_SYNC_FIRST", "")
    exclude = settings.get("SCAN_EXCLUDE", "").split()
    on_chains = set()
    for offset, domain in enumerate(domains):
        chain = first_chain + offset
        flops, error = connectivity.trace_chain(f"scan_in[{chain}]", f"scan_out[{chain}]")
        if error or not flops:
            findings.result(f"scan chain {chain}", False, error or "no flops")
            continue
        on_chains.update(flops)
        seen = defaultdict(int)
        for flop in flops:
            net = connectivity.net_of.get((flop, "CLK"))
            roots = connectivity.clock_ports(net, clocks) if net else set()
            seen[",".join(sorted(roots)) or "none"] += 1
        ends_on_first_stage = bool(first_stage) and first_stage in flops[-1]
        findings.result(
            f"scan chain {chain}",
            list(seen) == [domain] and not ends_on_first_stage,
            f"{len(flops)} flops on {dict(seen)}, expected {domain}"
            + (f", ends on synchronizer stage {flops[-1]}" if ends_on_first_stage else ""),
        )
    ports = len([name for name in design["pins"] if name.startswith("scan_in[")])
    findings.result(
        "scan chain count",
        ports == first_chain + len(domains),
        f"{len(domains)} chains of this level from scan_in[{first_chain}], {ports} scan inputs",
    )

    loose = []
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("SDF") and name not in on_chains:
            loose.append(name)
        elif master.startswith("DFF") and not any(fnmatch.fnmatchcase(name, p) for p in exclude):
            loose.append(name)
    findings.result("scan coverage", not loose, f"{len(loose)} flops off the chains {loose[:3]}")

    # partition chains pass through the top ports of their bits
    if partitions:
        missing = []
        for port in range(4):
            for chain in range(8):
                bit = 8 * port + chain
                block = f"u_port{port}"
                source = connectivity.net_of.get(("PIN", f"scan_in[{bit}]"))
                if not source or not connectivity.reaches(source, (block, f"scan_in[{chain}]")):
                    missing.append(f"scan_in[{bit}]")
                source = connectivity.net_of.get((block, f"scan_out[{chain}]"))
                if not source or not connectivity.reaches(source, ("PIN", f"scan_out[{bit}]")):
                    missing.append(f"scan_out[{bit}]")
        findings.result("partition scan ports", not missing, f"{len(missing)} bits not wired to their partition {missing[:4]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--partition-lef", help="the partition's view, for a top")
    args = parser.parse_args()

    findings = Findings()
    try:
        settings = read_config(args.config)
        macros = read_lefs(args.lef + ([args.partition_lef] if args.partition_lef else []))
        design = read_def(args.def_file)
        top = "PARTITION_CHANNEL" in settings
        print(f"level {settings.get('DESIGN_NAME', '?')} from {args.def_file}")

        partition_boxes = []
        if top:
            partition_boxes = check_partitions(findings, design, macros, settings, args.partition_lef)
            check_srams(findings, design, macros, settings)
            x0, y0, x1, y1 = design["die"]
            aspect = (x1 - x0) / (y1 - y0)
            findings.result(
                "aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.3f}"
            )
        check_utilization(findings, design, macros, settings, args.netlist, top, partition_boxes)
        check_pins(findings, design, TOP_EDGES if top else PARTITION_EDGES, "M7" if top else "M5")
        check_layers(findings, design, settings, "M7" if top else "M5", "M9" if top else "M5")
        check_scan(findings, design, macros, settings, int(settings.get("SCAN_FIRST_CHAIN", "0")), top)
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {type(error).__name__} {error}")
        return 1

    print(f"{'FAIL' if findings.failed else 'PASS'} floorplan: {findings.failed} rules failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
