#!/usr/bin/env python3
"""Break a final layout down into cells, area and power by class and unit."""

import argparse
import collections
import gzip
import json
import math
import os
import re
import statistics
import sys
import tomllib

import unit_cells
from netlist import ParseError, read_def_components, read_modules

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_NAMES = {"FILLER": "fill", "TAPCELL": "tap", "DECAP": "decap"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PARTITION = "dmt_port"
SRAM = "fakeram7_256x256"

PARTITION_UNITS = [
    (r"gen_lane\[\d+\]\.u_lane_rx\.", "lane capture, gearbox, lock"),
    (r"gen_lane\[\d+\]\.u_buffer\.", "elastic buffers"),
    (r"gen_lane\[\d+\]\.u_watchdog\.", "lane watchdogs"),
    (r"u_align\.", "deskew and alignment"),
    (r"u_descrambler\.", "descrambler"),
    (r"u_framer\.", "framer"),
    (r"u_record_fifo\.", "record FIFO"),
    (r"u_regs\.", "registers"),
    (r"(gen_lane\[\d+\]\.)?u_(core|rx)_reset_sync\.", "reset synchronizers"),
    (r"gen_lane\[\d+\]\.", "lane ready flags"),
]
UNITS_BY_LEVEL = {"dmt_port": PARTITION_UNITS, "dmt_top": unit_cells.UNITS}
LAST_UNITS = [unit_cells.CLOCK_UNIT, unit_cells.SCAN_UNIT, unit_cells.BOUNDARY_UNIT, unit_cells.UNLOADED_UNIT]

# class, power group, and the rule that puts a cell in it, in the order in which the rules apply
CLASSES = [
    ("spare cells", "logic", "spare_*, whatever their master"),
    ("flops", "flops", "master DFF* or SDF* (scan flops, and the reset synchronizers, which are not scanned)"),
    ("clock gates", "clock", "master ICG*"),
    ("clock tree", "clock", "drives a clock net: clkbuf_* of the tree builder, sram_clock_* of the flow"),
    ("clock muxes", "clock", "drives a clock net and is in the synthesized netlist"),
    ("ties", "logic", "master TIEHI* or TIELO*"),
    ("QN inverters", "logic", "synthesized inverter whose input is a flop's QN"),
    ("logic", "logic", "any other cell of the synthesized netlist, its buffers included"),
    ("scan-enable tree", "buffers", "scan_en_root and the added buffers and inverters behind it"),
    ("hold repair", "buffers", "hold* of a step in which endpoints failed hold"),
    ("hold padding, no failing endpoint", "buffers", "hold* of a step that found no endpoint failing hold"),
    ("design repair, placement", "buffers", "rebuffer* that the placed DEF holds (timing-driven placement)"),
    ("setup repair", "buffers", "rebuffer* added later, split*, clone* (setup repair)"),
    ("logic rebuilt in setup repair", "logic", "remap*"),
    ("ECO edits", "logic", "eco<N>_*, from a functional ECO's script"),
    ("scan-in delay cells", "buffers", "scan_in_delay_*, the fixed hold delay at each chain's input"),
    ("scan clock delay", "buffers", "scan_clk_delay_*, the shift-mode balance of scan_clk"),
    ("port buffers", "buffers", "input*, output*, port_buffer*, scan_out_buffer_*"),
    ("design repair", "buffers", "load_slew*, max_cap*, max_fanout*, fanout*, wire* (repair_design)"),
]
CLASS_GROUP = {name: group for name, group, _ in CLASSES}
REPORT_ORDER = ["flops", "clock gates", "clock tree", "clock muxes", "QN inverters", "ties", "logic",
                "logic rebuilt in setup repair", "ECO edits", "spare cells", "design repair, placement",
                "design repair", "setup repair", "hold repair", "hold padding, no failing endpoint",
                "scan-in delay cells", "port buffers", "scan-enable tree", "scan clock delay"]
HOLD_CLASSES = {"hold repair", "hold padding, no failing endpoint", "scan-in delay cells"}

NAMED_CLASSES = [
    (re.compile(r"^remap\d+$"), "logic rebuilt in setup repair"),
    (re.compile(r"^eco\d+_"), "ECO edits"),
    (re.compile(r"^scan_in_delay_\d+_\d+$"), "scan-in delay cells"),
    (re.compile(r"^scan_clk_delay_"), "scan clock delay"),
    (re.compile(r"^(input\d+|output\d+|port_buffer\d+|scan_out_buffer_\d+)$"), "port buffers"),
    (re.compile(r"^(load_slew|max_cap|max_fanout|fanout|wire)\d+$"), "design repair"),
    (re.compile(r"^(split|clone)\d+$"), "setup repair"),
]
HOLD_NAME = re.compile(r"^hold(\d+)$")
REBUFFER_NAME = re.compile(r"^rebuffer\d+$")
TREE_NAME = re.compile(r"^(clkbuf_|sram_clock_)")
REGISTER_KIND = re.compile(r"\$_([A-Z]+)_")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REPAIR_MESSAGES = [
    ("hold_failing", re.compile(r"RSZ-0046\] Found (\d+) endpoints with hold violations")),
    ("hold_clean", re.compile(r"RSZ-0033\] No hold violations found")),
    ("hold_buffers", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("violations", re.compile(r"RSZ-003[456]\] Found (\d+) \w+ violations")),
    ("violations", re.compile(r"RSZ-0037\] Found (\d+) long wires")),
    ("design_buffers", re.compile(r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets")),
]
LONG_NET_PF = 0.010
ENERGY_SAMPLES = 20


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need(path)) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    if len(words) < 5 or words[2] != "BY":
                        raise BreakdownError(f"{path}: unread SIZE of {macro}: {line.strip()}")
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words == ["END", macro]:
                    macro = None
    if not sizes:
        raise BreakdownError("no cell sizes in the LEF files")
    return sizes


def def_components(path):
    return [(name.replace("\\", ""), master) for name, master in read_def_components(need(path))]


def read_ports(path):
    ports = set()
    with open(need(path)) as stream:
        for line in stream:
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", line)
            if not found:
                continue
            name = found.group(4).lstrip("\\")
            if found.group(2) is None:
                ports.add(name)
                continue
            high, low = int(found.group(2)), int(found.group(3))
            ports.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    if not ports:
        raise BreakdownError(f"{path}: no ports")
    return ports


def read_power(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            if any(math.isnan(value) or value < 0 for value in values) \
                    or abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
                raise BreakdownError(f"{path}:{number}: power out of range or not adding up")
            rows[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_groups(path):
    """the power run's clock and sequential groups, and its clock sources"""
    groups = {"clock": set(), "sequential": set()}
    sources = []
    finished = False
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                sources.append(words[1])
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
    if not finished or not sources:
        raise BreakdownError(f"{path}: the run did not finish or names no clock")
    return groups, sources


def read_activity(path):
    density = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            try:
                density[found.group(1).replace("\\", "")] = float(found.group(2))
            except (AttributeError, ValueError):
                raise BreakdownError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if not density:
        raise BreakdownError(f"{path}: no activity")
    return density


def read_wire_capacitance(path):
    """wire capacitance of each net in pF, from a SPEF without pin capacitance"""
    names = {}
    wires = {}
    unit = None
    pins_included = True
    in_map = False
    with open(need(path)) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*DESIGN_FLOW"):
                pins_included = "PIN_CAP NONE" not in line
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or unit is None:
                    raise BreakdownError(f"{path}: unparsed line '{line.strip()[:80]}'")
                wires[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * unit
            elif in_map:
                found = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if found:
                    names[found.group(1)] = found.group(2)
                else:
                    in_map = False
    if pins_included or not wires:
        raise BreakdownError(f"{path}: pin capacitance included, or no nets")
    return wires


def read_nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as stream:
        for line in stream:
            found = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)\s*;", line)
            if found:
                return float(found.group(1))
    raise BreakdownError(f"{path}: no nom_voltage")


def read_macro_power(path):
    """macro_mw of a sign-off configuration's [power] tables, its includes followed"""
    with open(need(path), "rb") as stream:
        variables = tomllib.load(stream).get("vars", {})
    macro_mw = {}
    pending = [path]
    while pending:
        with open(need(pending.pop(0)), "rb") as stream:
            config = tomllib.load(stream)
        macro_mw.update(config.get("power", {}).get("macro_mw", {}))
        include = config.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            for key, value in variables.items():
                name = name.replace(f"${key}", str(value))
            pending.append(name)
    return macro_mw


def read_steps(logs):
    """what the repair reports in each step's log, in flow order"""
    steps = []
    for path in logs:
        step = collections.Counter()
        with open(need(path)) as stream:
            for line in stream:
                if "RSZ-00" not in line:
                    continue
                for key, pattern in REPAIR_MESSAGES:
                    found = pattern.search(line)
                    if not found:
                        continue
                    numbers = [int(value) for value in found.groups()]
                    if key in ("hold_failing", "hold_clean"):
                        step["hold_repairs"] += 1
                    if key == "design_buffers":
                        step["design_nets"] += numbers[1]
                    if key != "hold_clean":
                        step[key] += numbers[0]
        steps.append((os.path.splitext(os.path.basename(path))[0], step))
    return steps


def read_signoff_figures(path):
    with open(need(path)) as stream:
        figures = json.load(stream).get("figures", {})
    wanted = ["cell_area_um2", "placed_cells", "power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "macro_power_mw", "leakage_power_mw"]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return figures


class Layout:
    def __init__(self, args):
        self.sizes = read_lef_sizes(args.lef)

        # cells, fill and macros of the final DEF
        self.masters = {}
        self.cells = {}
        self.physical = collections.Counter()
        self.physical_area = collections.Counter()
        self.macros = collections.Counter()
        for name, master in def_components(args.def_file):
            if master not in self.sizes:
                raise BreakdownError(f"{args.def_file}: {name} is of cell {master}, which no LEF gives")
            self.masters[name] = master
            kind = PHYSICAL.match(master)
            if kind:
                self.physical[PHYSICAL_NAMES[kind.group(1)]] += 1
                self.physical_area[PHYSICAL_NAMES[kind.group(1)]] += self.sizes[master]
            elif KIT_CELL.match(master):
                self.cells[name] = master
            elif master in (PARTITION, SRAM):
                self.macros[master] += 1
            else:
                raise BreakdownError(f"{args.def_file}: {name} is of cell {master}, neither a kit cell nor a block")

        # connections of the final netlist, which must hold the same cells
        try:
            self.instances = unit_cells.read_netlist(need(args.netlist))
        except unit_cells.NetlistError as error:
            raise BreakdownError(str(error))
        listed = {name for name, (cell, _) in self.instances.items() if KIT_CELL.match(cell)}
        if listed != set(self.cells):
            differing = sorted(listed ^ set(self.cells))
            raise BreakdownError(f"the netlist and the DEF differ in {len(differing)} cells, such as {differing[0]}")
        for name, master in self.cells.items():
            if self.instances[name][0] != master:
                raise BreakdownError(f"{name} is {master} in the DEF and {self.instances[name][0]} in the netlist")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if name in self.cells and pin in unit_cells.OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

        # names that synthesis and placement gave
        try:
            synthesized = read_modules(need(args.synth))
        except ParseError as error:
            raise BreakdownError(str(error))
        if len(synthesized) != 1:
            raise BreakdownError(f"{args.synth}: {len(synthesized)} modules, expected one")
        self.level, module = synthesized.popitem()
        if self.level not in UNITS_BY_LEVEL:
            raise BreakdownError(f"{args.synth}: no units are known for module {self.level}")
        self.synthesized = {name for _, name, _ in module.instances}
        self.placed = {name for name, _ in def_components(args.placed)}

    def base(self, name):
        return KIT_CELL.match(self.cells[name]).group(1)

    def area(self, names):
        return sum(self.sizes[self.cells[name]] for name in names)

    def is_flop(self, name):
        return name in self.cells and self.base(name).startswith(("DFF", "SDF"))

    def outputs(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin in unit_cells.OUTPUT_PINS for net in nets]

    def clock_network(self, sources):
        """cells that drive a clock, traced forward from the clock ports"""
        reached = set()
        frontier = list(sources)
        seen = set(frontier)
        while frontier:
            for name, pin in self.loads.get(frontier.pop(), []):
                if name not in self.cells or self.is_flop(name):
                    continue
                if self.base(name).startswith("ICG") and pin != "CLK":
                    continue
                reached.add(name)
                for net in self.outputs(name):
                    if net not in seen:
                        seen.add(net)
                        frontier.append(net)
        return reached

    def scan_enable_tree(self):
        tree = set()
        frontier = ["scan_en_root"] if "scan_en_root" in self.cells else []
        while frontier:
            name = frontier.pop()
            tree.add(name)
            for net in self.outputs(name):
                for load, _ in self.loads.get(net, []):
                    if load in self.cells and load not in tree and load not in self.synthesized \
                            and self.base(load).startswith(("BUF", "INV", "HB")) and not HOLD_NAME.match(load):
                        frontier.append(load)
        return tree

    def split_hold(self, steps):
        """hold buffers by step: repair numbers its cells from one counter over the whole flow, so in
        index order each step's buffers follow the last step's, as many as its log inserted"""
        holds = sorted((int(HOLD_NAME.match(name).group(1)), name) for name in self.cells if HOLD_NAME.match(name))
        self.hold_steps = [(name, step["hold_failing"], step["hold_buffers"]) for name, step in steps
                           if step["hold_repairs"] or step["hold_buffers"]]
        self.hold_split = sum(count for _, _, count in self.hold_steps) == len(holds)
        hold_class = {}
        position = 0
        for _, failing, count in self.hold_steps if self.hold_split else []:
            for _, name in holds[position:position + count]:
                hold_class[name] = "hold repair" if failing else "hold padding, no failing endpoint"
            position += count
        return hold_class if self.hold_split else {name: "hold repair" for _, name in holds}

    def classify(self, clock_sources, steps):
        self.clock_cells = self.clock_network(clock_sources)
        scan_enable = self.scan_enable_tree()
        hold_class = self.split_hold(steps)
        self.classes = {name: self.class_of(name, scan_enable, hold_class) for name in self.cells}

    def class_of(self, name, scan_enable, hold_class):
        base = self.base(name)
        if name.startswith("spare_"):
            return "spare cells"
        if base.startswith(("DFF", "SDF")):
            return "flops"
        if base.startswith("ICG"):
            return "clock gates"
        if name in self.clock_cells:
            if TREE_NAME.match(name):
                return "clock tree"
            if name in self.synthesized:
                return "clock muxes"
            raise BreakdownError(f"cannot classify {name} ({self.cells[name]}): it drives a clock net, "
                                 "and is neither a tree cell nor synthesized")
        if base.startswith("TIE"):
            return "ties"
        if name in self.synthesized:
            if base.startswith(("INV", "CKINV")):
                driver = self.drivers.get(self.instances[name][1].get("A", [None])[0])
                if driver and driver[1] == "QN" and self.is_flop(driver[0]):
                    return "QN inverters"
            return "logic"
        if name in scan_enable:
            return "scan-enable tree"
        if name in hold_class:
            return hold_class[name]
        if REBUFFER_NAME.match(name):
            return "design repair, placement" if name in self.placed else "setup repair"
        for pattern, kind in NAMED_CLASSES:
            if pattern.match(name):
                return kind
        raise BreakdownError(f"cannot classify {name} ({self.cells[name]}): not synthesized and no known repair name")


class Report:
    def __init__(self):
        self.lines = []
        self.figures = {}

    def heading(self, text):
        self.lines += ["", text, ""]

    def text(self, *sentences):
        self.lines.append(" ".join(sentences))

    def table(self, headings, rows):
        widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
        for row in [headings] + rows:
            cells = [str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                     for index, value in enumerate(row)]
            self.lines.append("  ".join(cells).rstrip())


def mw(watts):
    return watts * 1e3


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def cells_by_class(layout, signoff, args, report):
    classes = layout.classes
    count = collections.Counter(classes.values())
    area = collections.Counter()
    for name, kind in classes.items():
        area[kind] += layout.sizes[layout.cells[name]]
    total = sum(area.values())
    report.heading("Cells and cell area by class")
    rows = [[kind, f"{count[kind]:,}", f"{area[kind]:,.1f}", share(area[kind], total)]
            for kind in REPORT_ORDER if count[kind]]
    rows.append(["total", f"{len(classes):,}", f"{total:,.1f}", "100.0%"])
    report.table(["class", "cells", "area um2", "share"], rows)

    report.lines.append("")
    report.text("Sign-off's cell_area_um2 counts every placed cell but fill, decap and tap, each by its LEF size,",
                "and gives the macros apart. Left out here as there:")
    for kind in ("fill", "tap", "decap"):
        report.lines.append(f"  {kind}: {layout.physical[kind]:,} cells, {layout.physical_area[kind]:,.1f} um2")
    for macro, number in sorted(layout.macros.items()):
        report.lines.append(f"  {macro}: {number} instances, {number * layout.sizes[macro]:,.1f} um2")
    report.text(f"Sign-off: {signoff['placed_cells']:,} cells, {signoff['cell_area_um2']:,.2f} um2. "
                f"This breakdown: {len(classes):,} cells, {total:,.2f} um2.")
    if abs(total - signoff["cell_area_um2"]) > 0.01 or signoff["placed_cells"] != len(classes):
        raise BreakdownError(f"{len(classes)} cells of {total:.3f} um2, where sign-off gives "
                             f"{signoff['placed_cells']} of {signoff['cell_area_um2']:.3f} um2")

    report.heading("Rules, applied in this order")
    for kind, _, rule in CLASSES:
        report.lines.append(f"  {kind}: {rule}")
    report.text("A cell that no rule takes fails the breakdown.",
                f"Synthesized netlist {args.synth}, placed DEF {args.placed}.")
    report.figures["cells"] = len(classes)
    report.figures["cell_area_um2"] = total
    report.figures["classes"] = {kind: {"cells": count[kind], "area_um2": area[kind]}
                                 for kind in REPORT_ORDER if count[kind]}


def repair_steps(layout, steps, report):
    report.heading("Hold buffers by step")
    if layout.hold_split:
        report.text("Repair numbers its cells from one counter over the flow, so each step's hold buffers",
                    "are the next ones in index order, as many as its log gives.")
        report.lines.append("")
        report.table(["step", "endpoints failing hold", "hold buffers", "class"],
                     [[step, f"{failing:,}", f"{count:,}",
                       "hold repair" if failing else "hold padding, no failing endpoint"]
                      for step, failing, count in layout.hold_steps])
    else:
        report.text(f"The logs insert {sum(count for _, _, count in layout.hold_steps):,} hold buffers and the layout",
                    "holds another number, so they are not split by step and all count as hold repair.")

    # the pin at the end of each hold buffer's chain
    def protected(name, depth=0):
        kinds = []
        for net in layout.outputs(name):
            loads = layout.loads.get(net, [])
            if not loads:
                kinds.append("output port")
            for load, pin in loads:
                if load in layout.cells and HOLD_NAME.match(load) and depth < 20:
                    kinds.append(protected(load, depth + 1))
                elif load not in layout.cells:
                    kinds.append("SRAM pin" if layout.instances[load][0] == SRAM else "partition pin")
                else:
                    kinds.append("scan input" if pin == "SI" else "cell pin")
        order = ["scan input", "SRAM pin", "partition pin", "output port", "cell pin"]
        return min(kinds, key=order.index) if kinds else "cell pin"

    ends = collections.Counter(protected(name) for name in layout.cells if HOLD_NAME.match(name))
    if ends:
        report.lines.append("")
        report.text("Hold buffers by the pin at the end of their chain:",
                    ", ".join(f"{kind} {number:,}" for kind, number in ends.most_common()) + ".")
    report.figures["hold_steps"] = [list(item) for item in layout.hold_steps]
    report.figures["hold_ends"] = dict(ends)

    rows = [[step, f"{counts['violations']:,}", f"{counts['design_nets']:,}", f"{counts['design_buffers']:,}",
             f"{max(counts['design_nets'] - counts['violations'], 0):,}"]
            for step, counts in steps if counts["design_nets"] or counts["violations"]]
    report.heading("Design repair by step")
    report.text("From the flow logs. A net may break more than one limit, so the nets buffered beyond the",
                "violations found are the fewest nets that were buffered with no limit broken. The repair inside",
                "timing-driven placement reports only its area, and its buffers are the class",
                "design repair, placement.")
    if rows:
        report.lines.append("")
        report.table(["step", "violations found", "nets buffered", "buffers", "nets beyond violations"], rows)
    report.figures["steps"] = {step: dict(counts) for step, counts in steps}


def cells_by_unit(layout, units, unit_order, report):
    area = collections.defaultdict(collections.Counter)
    count = collections.Counter()
    for name, kind in layout.classes.items():
        group = "hold" if kind in HOLD_CLASSES else CLASS_GROUP[kind]
        size = layout.sizes[layout.cells[name]]
        area[units[name]][group] += size
        area[units[name]]["total"] += size
        if kind == "QN inverters":
            area[units[name]]["QN"] += size
        count[units[name]] += 1
    columns = ["flops", "clock", "logic", "QN", "buffers", "hold"]
    report.heading("Cells and area by unit (um2)")
    report.table(["unit", "cells", "area", "flops", "clock", "logic", "of it QN inverters", "buffers", "hold"],
                 [[unit, f"{count[unit]:,}", f"{area[unit]['total']:,.1f}"] +
                  [f"{area[unit][key]:,.1f}" for key in columns]
                  for unit in unit_order if count[unit]])
    report.lines.append("")
    report.text("Logic takes the synthesized cells, ties, rebuilt logic, edits and spare cells; buffers the repair,",
                "port, scan-enable and scan clock buffers; hold the hold buffers and scan-in delay cells. A cell",
                "belongs to a unit by its name, or to the unit that most of its loads belong to.")
    report.figures["units"] = {unit: {"cells": count[unit], **{key: area[unit][key] for key in columns}}
                               for unit in unit_order if count[unit]}


def power_by_class(layout, power, report):
    parts = {kind: [0.0, 0.0, 0.0] for kind in REPORT_ORDER}
    for name, kind in layout.classes.items():
        for index in range(3):
            parts[kind][index] += power[name][index + 1]
    own = sum(sum(values) for values in parts.values())
    report.heading("Power by class on the sign-off workload at TT (mW)")
    digits = [3, 3, 4]
    rows = [[kind] + [f"{mw(value):.{places}f}" for value, places in zip(parts[kind], digits)] +
            [f"{mw(sum(parts[kind])):.3f}", share(sum(parts[kind]), own)]
            for kind in REPORT_ORDER if kind in layout.classes.values()]
    sums = [sum(values[index] for values in parts.values()) for index in range(3)]
    rows.append(["own cells"] + [f"{mw(value):.{places}f}" for value, places in zip(sums, digits)] +
                [f"{mw(own):.3f}", "100.0%"])
    report.table(["class", "internal", "switching", "leakage", "total", "share"], rows)
    report.figures["power_by_class_mw"] = {kind: [mw(value) for value in parts[kind]]
                                           for kind in REPORT_ORDER if kind in layout.classes.values()}
    return parts, own


def power_parts(layout, power, parts, own, signoff, groups, macro_mw, args, report):
    group_power = collections.Counter()
    for kind, values in parts.items():
        group_power[{"flops": "sequential", "clock": "clock"}.get(CLASS_GROUP[kind], "combinational")] += sum(values)

    srams = [name for name, master in layout.masters.items() if master == SRAM]
    partitions = [name for name, master in layout.masters.items() if master == PARTITION]
    sram_liberty = sum(sum(power[name][1:]) for name in srams)
    sram_added = len(srams) * macro_mw.get(SRAM, 0.0) / 1e3
    partition_each = 0.0
    partition_figures = None
    if partitions:
        if not args.partition_report:
            raise BreakdownError(f"{layout.level} holds {len(partitions)} partitions, and no partition report is given")
        if any(sum(power[name][1:]) for name in partitions):
            raise BreakdownError("the power run gives the partitions power of their own")
        partition_figures = read_signoff_figures(args.partition_report)
        partition_each = macro_mw.get(PARTITION, partition_figures["power_mw"]) / 1e3
    macros = sram_liberty + sram_added + len(partitions) * partition_each
    total = own + macros
    error = 100.0 * abs(mw(total) - signoff["power_mw"]) / signoff["power_mw"]

    report.heading("Power in parts that add up to the total (mW)")
    rows = [["own cells, clock network", f"{mw(group_power['clock']):.3f}"],
            ["own cells, flops", f"{mw(group_power['sequential']):.3f}"],
            ["own cells, combinational", f"{mw(group_power['combinational']):.3f}"]]
    if srams:
        rows.append([f"{len(srams)} SRAMs, Liberty", f"{mw(sram_liberty):.3f}"])
        rows.append([f"{len(srams)} SRAMs, added {macro_mw.get(SRAM, 0.0):g} mW each", f"{mw(sram_added):.3f}"])
    if partitions:
        rows.append([f"{len(partitions)} partitions, {mw(partition_each):.3f} each",
                     f"{mw(len(partitions) * partition_each):.3f}"])
    rows += [["total", f"{mw(total):.3f}"], ["sign-off power_mw", f"{signoff['power_mw']:.3f}"]]
    report.table(["part", "mW"], rows)
    report.lines.append("")
    report.text(f"Each instance counts its power in the power run ({args.power}).")
    if srams:
        report.text(f"An SRAM counts its Liberty power there plus the macro_mw of the configuration's [power] table",
                    f"({macro_mw.get(SRAM, 0.0):g} mW), so the SRAMs' share is an overestimate.")
    if partitions:
        report.text("A partition, which no macro_mw names and the power run gives nothing, counts its own",
                    f"sign-off run's power_mw ({args.partition_report}).")
    report.text(f"The parts add up to {mw(total):.3f} mW against sign-off's {signoff['power_mw']:.3f} mW",
                f"({error:.3f}%).")

    report.heading("Groups against sign-off's figures (mW)")
    rows = []
    for group, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw")):
        mine = mw(group_power[group])
        rows.append([group, f"{mine:.3f}", f"{signoff[key]:.3f}", f"{mine - signoff[key]:+.4f}"])
    rows.append(["macros", f"{mw(macros):.3f}", f"{signoff['macro_power_mw']:.3f}",
                 f"{mw(macros) - signoff['macro_power_mw']:+.4f}"])
    report.table(["group", "breakdown", "sign-off", "difference"], rows)
    clock = {name for name, kind in layout.classes.items() if CLASS_GROUP[kind] == "clock"}
    flops = {name for name, kind in layout.classes.items() if kind == "flops"}
    report.lines.append("")
    report.text("Sign-off's clock group is every cell with a clock on an output, and its sequential group every",
                "register. Cells in another group here than in the power run's:",
                f"clock {len(clock ^ groups['clock'])},",
                f"sequential {len(flops ^ (groups['sequential'] & set(layout.cells)))}.")

    # leakage by threshold voltage
    leakage = collections.Counter()
    cells = collections.Counter()
    for name, master in layout.cells.items():
        vt = THRESHOLDS[KIT_CELL.match(master).group(2)]
        leakage[vt] += power[name][3]
        cells[vt] += 1
    report.heading("Leakage by threshold voltage (mW)")
    rows = [[vt, f"{cells[vt]:,}", f"{mw(leakage[vt]):.4f}"] for vt in ("RVT", "LVT", "SLVT")]
    if srams:
        rows.append(["SRAMs, Liberty", f"{len(srams)}", f"{mw(sum(power[name][3] for name in srams)):.4f}"])
    if partitions:
        rows.append(["partitions, own run", f"{len(partitions)}",
                     f"{len(partitions) * partition_figures['leakage_power_mw']:.4f}"])
    report.table(["threshold", "cells", "leakage"], rows)

    report.figures.update({
        "power_mw": mw(total), "signoff_power_mw": signoff["power_mw"], "power_error_pct": error,
        "parts_mw": {"clock": mw(group_power["clock"]), "sequential": mw(group_power["sequential"]),
                     "combinational": mw(group_power["combinational"]), "own": mw(own),
                     "sram_liberty": mw(sram_liberty), "sram_added": mw(sram_added),
                     "partitions": mw(len(partitions) * partition_each)},
        "leakage_by_vt_mw": {vt: mw(leakage[vt]) for vt in ("RVT", "LVT", "SLVT")},
        "cells_by_vt": dict(cells)})


def flop_clock_pins(layout, power, density, report):
    """each flop's clock pin power, estimated from flops whose output never toggled"""
    flops = [name for name, kind in layout.classes.items() if kind == "flops"]
    samples = collections.defaultdict(list)
    for name in flops:
        rate = density.get(f"{name}.CLK")
        if rate is None:
            raise BreakdownError(f"no activity for {name}.CLK")
        if power[name][2] == 0 and rate > 0:
            samples[layout.cells[name]].append(power[name][1] / rate)
    pooled = [value for values in samples.values() for value in values]
    if not pooled:
        raise BreakdownError("no flop with a quiet output to take the clock pin's energy from")
    energy = {master: statistics.median(values) for master, values in samples.items()
              if len(values) >= ENERGY_SAMPLES}
    fallback = statistics.median(pooled)
    pins = {name: energy.get(layout.cells[name], fallback) * density[f"{name}.CLK"] for name in flops}
    internal = sum(power[name][1] for name in flops)
    report.heading("Flop clock pins (estimate)")
    report.text(f"The flops' clock pins take about {mw(sum(pins.values())):.3f} mW of their {mw(internal):.3f} mW",
                "internal power. Each pin is its clock's toggle rate times an energy per clock edge: the median over",
                f"the flops of its master whose output never toggled on the workload ({len(pooled):,} flops), or over",
                f"all of these ({fallback * 1e15:.2f} fJ) for a master with fewer than {ENERGY_SAMPLES}. Energies:",
                ", ".join(f"{master} {value * 1e15:.2f} fJ" for master, value in sorted(energy.items())) + ".")
    report.figures["flop_clock_pins_mw"] = mw(sum(pins.values()))
    return pins


def enable_registers(layout, power, units, unit_order, pins, report):
    flops = {name for name, kind in layout.classes.items() if kind == "flops"}

    def gated(name):
        net = layout.instances[name][1]["CLK"][0]
        for _ in range(64):
            driver = layout.drivers.get(net)
            if driver is None:
                return False
            cell = layout.base(driver[0])
            if cell.startswith("ICG"):
                return True
            if not cell.startswith(("BUF", "INV", "CKINV", "HB")):
                return False
            net = layout.instances[driver[0]][1]["A"][0]
        raise BreakdownError(f"the clock of {name} passes more than 64 buffers")

    # the hold path of an enable: a cell at the flop's D that takes its own output, directly or through its inverter
    def feedback_cell(name):
        own = set(layout.instances[name][1].get("QN", []))
        for net in list(own):
            for load, _ in layout.loads.get(net, []):
                if layout.classes.get(load) == "QN inverters":
                    own.update(layout.outputs(load))
        driver = layout.drivers.get(layout.instances[name][1]["D"][0])
        if driver is None or driver[0] in flops:
            return None
        inputs = {net for pin, nets in layout.instances[driver[0]][1].items()
                  if pin not in unit_cells.OUTPUT_PINS for net in nets}
        return driver[0] if inputs & own else None

    categories = ["enable, ungated", "enable, gated", "no enable, gated", "no enable, ungated"]
    bits = collections.defaultdict(collections.Counter)
    flop_power = collections.Counter()
    pin_power = collections.Counter()
    feedback = collections.defaultdict(set)
    for name in flops:
        kind = REGISTER_KIND.search(name)
        if not kind:
            raise BreakdownError(f"flop {name} carries no register kind in its name")
        category = "enable" if kind.group(1).endswith("E") else "no enable"
        category += ", gated" if gated(name) else ", ungated"
        bits[units[name]][category] += 1
        if category == categories[0]:
            flop_power[units[name]] += sum(power[name][1:])
            pin_power[units[name]] += pins[name]
            cell = feedback_cell(name)
            if cell:
                feedback[units[name]].add(cell)
    all_flops = sum(sum(power[name][1:]) for name in flops)

    report.heading("Register bits by enable and clock gate (power in mW, area in um2)")
    rows = []
    for unit in unit_order:
        if bits[unit]:
            rows.append([unit] + [f"{bits[unit][category]:,}" for category in categories] +
                        [f"{mw(flop_power[unit]):.3f}", f"{mw(pin_power[unit]):.3f}", share(flop_power[unit], all_flops),
                         f"{len(feedback[unit]):,}", f"{layout.area(feedback[unit]):,.1f}"])
    every = set().union(*feedback.values())
    totals = collections.Counter()
    for counter in bits.values():
        totals.update(counter)
    rows.append(["total"] + [f"{totals[category]:,}" for category in categories] +
                [f"{mw(sum(flop_power.values())):.3f}", f"{mw(sum(pin_power.values())):.3f}",
                 share(sum(flop_power.values()), all_flops), f"{len(every):,}", f"{layout.area(every):,.1f}"])
    report.table(["unit"] + categories + ["ungated power", "of it clock pins", "of flop power", "feedback cells", "area"],
                 rows)
    report.lines.append("")
    report.text("A register has an enable when the kind in its synthesized name ends in E ($_DFFE_PP_, $_SDFFE_PP0P_),",
                "and a clock gate covers it when its clock pin's net comes from an ICG through buffers alone. The",
                "power columns are the flops with an enable and no clock gate: their whole power, its clock pins",
                f"(estimate above) and its share of the flops' {mw(all_flops):.3f} mW. A feedback cell drives such a",
                "flop's D pin and takes the flop's own output, directly or through its QN inverter: the hold path of",
                "the enable, which may merge other logic. In all",
                f"{len(every):,} feedback cells, {layout.area(every):,.1f} um2,",
                f"{mw(sum(sum(power[name][1:]) for name in every)):.3f} mW.")
    report.figures.update({"enable_bits": dict(totals), "enable_ungated_mw": mw(sum(flop_power.values())),
                           "enable_ungated_clock_pins_mw": mw(sum(pin_power.values())),
                           "enable_feedback_cells": len(every), "enable_feedback_area_um2": layout.area(every)})


def power_by_unit(layout, power, units, unit_order, own, report):
    totals = collections.defaultdict(collections.Counter)
    for name, kind in layout.classes.items():
        totals[units[name]]["hold" if kind in HOLD_CLASSES else CLASS_GROUP[kind]] += sum(power[name][1:])
    columns = ["flops", "clock", "logic", "buffers", "hold"]
    report.heading("Own cells' power by unit (mW)")
    report.table(["unit"] + columns + ["total", "share"],
                 [[unit] + [f"{mw(totals[unit][key]):.3f}" for key in columns] +
                  [f"{mw(sum(totals[unit].values())):.3f}", share(sum(totals[unit].values()), own)]
                  for unit in unit_order if totals[unit]])
    report.figures["unit_power_mw"] = {unit: {key: mw(value) for key, value in row.items()}
                                       for unit, row in totals.items()}


def wire_power(layout, power, density, args, report):
    wires = read_wire_capacitance(args.spef)
    volts = read_nominal_voltage(args.liberty)
    ports = read_ports(args.netlist)
    watts = collections.Counter()
    nets = collections.Counter()
    capacitance = collections.Counter()
    for net, wire in wires.items():
        driver = layout.drivers.get(net)
        if driver is None:
            loads = layout.loads.get(net, [])
            if net in ports or not any(layout.instances[name][0] == PARTITION for name, _ in loads) \
                    or any(layout.instances[name][0] == SRAM for name, _ in loads):
                continue
            # a partition's bus pin has no bit name here, so the toggle rate is read at a cell that the net feeds
            driver = next(((name, pin) for name, pin in loads if name in layout.cells), None)
            if driver is None:
                continue
            kind = "from partition outputs"
        else:
            kind = "clock" if CLASS_GROUP[layout.classes[driver[0]]] == "clock" else "data"
            if wire >= LONG_NET_PF:
                kind += f", {LONG_NET_PF * 1e3:.0f} fF or more"
        rate = density.get(f"{driver[0]}.{driver[1]}")
        if rate is None:
            raise BreakdownError(f"no activity for {driver[0]}.{driver[1]} on net {net}")
        watts[kind] += 0.5 * wire * 1e-12 * volts * volts * rate
        nets[kind] += 1
        capacitance[kind] += wire
    switching = sum(power[name][2] for name in layout.cells)
    counted = sum(value for kind, value in watts.items() if kind != "from partition outputs")
    report.heading("Wire switching power (estimate)")
    report.table(["nets", "count", "wire fF", "mW"],
                 [[kind, f"{nets[kind]:,}", f"{capacitance[kind] * 1e3:,.0f}", f"{mw(watts[kind]):.3f}"]
                  for kind in sorted(nets)])
    report.lines.append("")
    report.text(f"Each net counts 0.5 C V2 at {volts} V times its driver's toggle rate, C being the extracted wire",
                f"capacitance of the power run. The own cells' wires take {mw(counted):.3f} mW of their",
                f"{mw(switching):.3f} mW switching power. Nets from ports and SRAM outputs are left out.")
    if nets["from partition outputs"]:
        report.text("The partitions count as their own runs, which load each output with the constraints' pin load,",
                    "so the top's wires from the partitions' outputs",
                    f"({mw(watts['from partition outputs']):.3f} mW) are in no total.")
    report.figures["wire_power_mw"] = {kind: mw(value) for kind, value in watts.items()}
    report.figures["wire_nets"] = dict(nets)


def breakdown(args):
    for path in [args.signoff_config, args.def_file, args.netlist, args.synth, args.placed, args.power, args.groups,
                 args.activity, args.spef, args.report, args.liberty] + args.logs + args.lef:
        need(path)
    if not args.logs:
        raise BreakdownError("no flow logs given")

    layout = Layout(args)
    signoff = read_signoff_figures(args.report)
    groups, sources = read_groups(args.groups)
    steps = read_steps(args.logs)
    layout.classify(sources, steps)

    power = read_power(args.power)
    missing = sorted(set(layout.masters) ^ set(power))
    if missing:
        raise BreakdownError(f"the layout and {args.power} differ in {len(missing)} instances, such as {missing[0]}")

    try:
        _, units = unit_cells.attribute(layout.instances, UNITS_BY_LEVEL[layout.level])
    except unit_cells.NetlistError as error:
        raise BreakdownError(str(error))
    unit_order = [unit for _, unit in UNITS_BY_LEVEL[layout.level]] + LAST_UNITS

    report = Report()
    report.lines.append(f"Breakdown of {args.config} ({layout.level}), build {args.run}")
    report.figures.update({"run": args.run, "config": args.config, "level": layout.level})
    cells_by_class(layout, signoff, args, report)
    repair_steps(layout, steps, report)
    cells_by_unit(layout, units, unit_order, report)
    parts, own = power_by_class(layout, power, report)
    power_parts(layout, power, parts, own, signoff, groups, read_macro_power(args.signoff_config), args, report)
    density = read_activity(args.activity)
    pins = flop_clock_pins(layout, power, density, report)
    enable_registers(layout, power, units, unit_order, pins, report)
    power_by_unit(layout, power, units, unit_order, own, report)
    wire_power(layout, power, density, args, report)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--run", required=True, help="name of the build, such as release8")
    parser.add_argument("--config", required=True, help="sign-off configuration, such as dmt_top_eco1")
    parser.add_argument("--signoff-config", required=True, help="its TOML file, for the macros' added power")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist that the layout started from")
    parser.add_argument("--placed", required=True, help="placed DEF of the same layout")
    parser.add_argument("--logs", nargs="+", default=[], help="the layout steps' logs in flow order")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--groups", required=True, help="clocks.log of the sign-off power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off run")
    parser.add_argument("--spef", required=True, help="parasitics of the sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--partition-report", help="report.json of the partition's sign-off run, for a top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block")
    parser.add_argument("--liberty", required=True, help="a typical Liberty file, for the supply voltage")
    parser.add_argument("--output", required=True, help="folder of the report")
    args = parser.parse_args()

    try:
        report = breakdown(args)
    except (BreakdownError, ParseError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"CHECK FAIL: breakdown {args.config}: {error}")
        return 1
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "breakdown.txt"), "w") as stream:
        stream.write("\n".join(report.lines) + "\n")
    with open(os.path.join(args.output, "figures.json"), "w") as stream:
        json.dump(report.figures, stream, indent=1, sort_keys=True)
    print("\n".join(report.lines))
    if report.figures["power_error_pct"] > 0.1:
        print(f"CHECK FAIL: breakdown {args.config}: the parts add up to {report.figures['power_mw']:.3f} mW, "
              f"sign-off gives {report.figures['signoff_power_mw']:.3f} mW")
        return 1
    print(f"CHECK PASS: breakdown {args.config} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
