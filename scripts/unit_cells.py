#!/usr/bin/env python3
"""Count the top's standard cells by unit from its flat gate-level netlist."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E",
              "CLK", "ENA", "SE", "SI", "RESETN", "SETN"}
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SI", "SE"}
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BLOCKS = {"dmt_port", "fakeram7_256x256"}

UNITS = [
    (r"u_record_places\.", "record places and grant"),
    (r"u_table\.(iss_address[12]_q|iss_read_q)\[", "hash"),
    (r"u_table\.(u_write_queue\.|write[12]_data_q\[|u_write[12]_gate\.)", "write queue and forwarding"),
    (r"u_table\.(u_decide\.|g_bank\[\d\]\.(data_q|g_pair\.))", "decide and row compare"),
    (r"u_table\.g_bank\[\d\]\.g_half[12]\.u_sram\.", "SRAM bank registers"),
    (r"u_table\.u_stash\.", "stash and relocation"),
    (r"u_table\.u_aging\.", "aging"),
    (r"u_table\.u_result_fifo\.", "result path"),
    (r"u_table\.", "issue and pipeline"),
    (r"u_top_regs\.", "registers"),
    (r"u_reg_port\.", "register port"),
    (r"u_(core|reg|reg_core)_reset_sync\.", "reset synchronizers"),
]
CLOCK_UNIT = "clock muxes and tree"
SCAN_UNIT = "scan"
BOUNDARY_UNIT = "partition and SRAM pins"
UNLOADED_UNIT = "no load"
ORDER = [unit for _, unit in UNITS] + [CLOCK_UNIT, SCAN_UNIT, BOUNDARY_UNIT, UNLOADED_UNIT]

CLASSES = ["registers", "clock gates", "register inverters", "other inverters", "buffers", "ties", "logic"]

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"(input|output|inout|wire)\b")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
NET = re.compile(r"(" + IDENTIFIER + r")(\s*\[\d+\])?$")
CONSTANT = re.compile(r"\d+'[bhd][0-9a-fA-FxzXZ_]+$")


class NetlistError(Exception):
    pass


def split_nets(text, where):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"{where}: unclosed concatenation")
        text = text[1:-1]
    nets = []
    for token in text.split(","):
        token = token.strip()
        if not token or CONSTANT.match(token):
            continue
        match = NET.match(token)
        if not match:
            raise NetlistError(f"{where}: cannot read net '{token[:60]}'")
        nets.append(token.replace(" ", "").lstrip("\\"))
    return nets


def read_connections(body, where):
    pins = {}
    position = 0
    while True:
        found = CONNECTION.search(body, position)
        if not found:
            break
        separator = body[position:found.start()].strip()
        if separator != ("," if pins else ""):
            raise NetlistError(f"{where}: expected a comma before pin {found.group(1)}, found '{separator[:60]}'")
        depth = 1
        end = found.end()
        while depth:
            if end >= len(body):
                raise NetlistError(f"{where}: unbalanced parentheses on pin {found.group(1)}")
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        pins[found.group(1)] = split_nets(body[found.end():end - 1], f"{where} pin {found.group(1)}")
        position = end
    if body[position:].strip():
        raise NetlistError(f"{where}: unexpected text '{body[position:].strip()[:60]}'")
    if not pins:
        raise NetlistError(f"{where}: instance without named connections")
    return pins


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")

    # blank out comments, keeping line numbers
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    if not re.search(r"\bendmodule\s*$", text):
        raise NetlistError(f"{path}: no endmodule at the end, the file may be cut short")
    text = re.sub(r"\bendmodule\s*$", "", text)

    instances = {}
    line = 1
    for statement in text.split(";"):
        start = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
        line += statement.count("\n")
        statement = statement.strip()
        if not statement or statement.startswith("module ") or DECLARATION.match(statement):
            continue

        where = f"{path}:{start}"
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{where}: unparsed statement '{statement[:60]}'")
        cell, name, body = match.groups()
        if not LIBRARY_CELL.search(cell) and cell not in BLOCKS:
            raise NetlistError(f"{where}: unknown cell {cell}")
        # a spare cell's output, and a spare tie cell altogether, stays open
        # until an ECO uses it
        spare = name.lstrip("\\").startswith("spare_")
        pins = {} if spare and not body.strip() else read_connections(body, where)
        if LIBRARY_CELL.search(cell):
            unknown = set(pins) - OUTPUT_PINS - INPUT_PINS
            if unknown or not (set(pins) & OUTPUT_PINS or spare):
                raise NetlistError(f"{where}: pins of {cell} not known: {', '.join(sorted(pins))}")
        name = name.lstrip("\\")
        if name in instances:
            raise NetlistError(f"{where}: instance {name} appears twice")
        instances[name] = (cell, pins)

    if not instances:
        raise NetlistError(f"{path}: no instances")
    return instances


def unit_of(name, units=UNITS):
    for pattern, unit in units:
        if re.match(pattern, name):
            return unit
    return None


def ranked(votes, order=ORDER):
    return sorted(votes.items(), key=lambda item: (-item[1], order.index(item[0])))[0][0]


def attribute(instances, units_by_name=UNITS):
    order = [unit for _, unit in units_by_name] + [CLOCK_UNIT, SCAN_UNIT, BOUNDARY_UNIT, UNLOADED_UNIT]
    cells = {name: data for name, data in instances.items() if LIBRARY_CELL.search(data[0])}

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, nets in pins.items():
            for net in nets:
                if name in cells and pin_name in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append(name)

    # registers and clock gates keep their hierarchical names
    units = {}
    for name in cells:
        unit = unit_of(name, units_by_name)
        if unit:
            units[name] = unit
    if not units:
        raise NetlistError("no cell carries a name of the top's units; is this the top's netlist?")

    def unnamed_drivers(name, kinds):
        for pin_name, nets in instances[name][1].items():
            if name in cells and pin_name in OUTPUT_PINS:
                continue
            if kinds(pin_name):
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver not in units:
                        yield driver

    # Logic goes to the unit that most of its loads belong to, level by level
    # back from the registers. Ties go to the unit listed first.
    def spread_back(start, kinds):
        frontier = list(start)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for driver in unnamed_drivers(name, kinds):
                    votes[driver][units[name]] += 1
            frontier = sorted(votes)
            for driver in frontier:
                units[driver] = ranked(votes[driver], order)

    def data_pin(pin_name):
        return pin_name not in CLOCK_PINS and pin_name not in SCAN_PINS

    spread_back(sorted(units), data_pin)

    # clock and scan nets, from the pins that they reach
    for group, kinds in ((CLOCK_UNIT, CLOCK_PINS), (SCAN_UNIT, SCAN_PINS)):
        start = []
        if group == SCAN_UNIT:
            for net in sorted(drivers):
                if net.startswith("scan_out[") and drivers[net] not in units:
                    units[drivers[net]] = group
                    start.append(drivers[net])
        for name in sorted(instances):
            for driver in unnamed_drivers(name, lambda pin_name: pin_name in kinds):
                if driver not in units:
                    units[driver] = group
                    start.append(driver)
        spread_back(start, lambda pin_name: True)

    # cells that feed no register of the top, such as port buffers, by their driver
    frontier = sorted(name for name in units if name in cells)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for pin_name, nets in cells[name][1].items():
                if pin_name in OUTPUT_PINS:
                    for net in nets:
                        for sink in sinks[net]:
                            if sink in cells and sink not in units:
                                votes[sink][units[name]] += 1
        frontier = sorted(votes)
        for sink in frontier:
            units[sink] = ranked(votes[sink], order)

    # what is left only drives the partitions and SRAMs
    blocks = sorted(name for name in instances if name not in cells)
    for name in blocks:
        units[name] = BOUNDARY_UNIT
    spread_back(blocks, data_pin)
    for name in blocks:
        del units[name]

    for name, (cell, pins) in cells.items():
        outputs = [net for pin_name, nets in pins.items() if pin_name in OUTPUT_PINS for net in nets]
        if name not in units and not any(sinks[net] for net in outputs):
            units[name] = UNLOADED_UNIT

    missing = sorted(name for name in cells if name not in units)
    if missing:
        raise NetlistError(f"{len(missing)} cells reach no unit, such as {missing[0]}")
    return cells, units


def cell_class(name, cells, drivers):
    cell, pins = cells[name]
    base = LIBRARY_CELL.sub("", cell)
    if base.startswith(("DFF", "SDF")):
        return "registers"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(("INV", "CKINV")):
        source = drivers.get(pins["A"][0]) if pins.get("A") else None
        if source and source in cells and cell_class(source, cells, drivers) == "registers":
            return "register inverters"
        return "other inverters"
    if base.startswith(("BUF", "HB")):
        return "buffers"
    if base.startswith("TIE"):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, help="fail unless the netlist holds this many standard cells")
    arguments = parser.parse_args()

    try:
        instances = read_netlist(arguments.netlist)
        cells, units = attribute(instances)
    except NetlistError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1

    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin_name, nets in pins.items():
            if pin_name in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name

    table = collections.defaultdict(collections.Counter)
    for name in cells:
        table[units[name]][cell_class(name, cells, drivers)] += 1

    print(f"{'unit':28s} {'cells':>7s} " + " ".join(f"{heading:>18s}" for heading in CLASSES))
    total = collections.Counter()
    for unit in ORDER:
        if unit in table:
            row = table[unit]
            total.update(row)
            print(f"{unit:28s} {sum(row.values()):7d} " + " ".join(f"{row[heading]:18d}" for heading in CLASSES))
    print(f"{'total':28s} {sum(total.values()):7d} " + " ".join(f"{total[heading]:18d}" for heading in CLASSES))

    blocks = collections.Counter(cell for name, (cell, _) in instances.items() if name not in cells)
    for cell, count in sorted(blocks.items()):
        print(f"not counted: {count} x {cell}")

    if sum(total.values()) != len(cells):
        print(f"unit_cells: units add to {sum(total.values())}, the netlist holds {len(cells)} cells", file=sys.stderr)
        return 1
    if arguments.expect is not None and len(cells) != arguments.expect:
        print(f"unit_cells: {len(cells)} cells, expected {arguments.expect}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
