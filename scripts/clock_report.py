#!/usr/bin/env python3
import argparse
import os
import sys

from layout_run import RunError, run_corners, run_script
from report_text import Document, GeneratorError, read_log, write_document

LIMITS = {"clk_core": (595.0, 100.0), "rx_clk": (350.0, 80.0)}
PARTITION_BUDGET = (300.0, 230.0)
KINDS = ("buffer", "inverter", "gate", "other")


def parse(lines, name, corner, modes):
    reports = {}
    report = None
    done = False
    seen_corner = None
    mode = None
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "REPORT":
            continue
        try:
            if fields[1] == "corner" and len(fields) == 3:
                seen_corner = fields[2]
            elif fields[1] == "mode" and len(fields) == 3:
                mode = fields[2]
                report = {"sinks": {}, "entries": {}, "cells": {}, "slew": {}}
                reports[(mode, corner)] = report
            elif fields[1] == "DONE" and len(fields) == 2:
                done = True
            elif report is None:
                raise KeyError
            elif fields[1] == "sinks" and len(fields) == 12:
                clock, group = fields[2], fields[3]
                values = dict(zip(fields[4::2], fields[5::2]))
                report["sinks"].setdefault(clock, {})[group] = (
                    int(values["count"]), float(values["min"]), float(values["mean"]), float(values["max"]))
            elif fields[1] == "entry" and len(fields) == 8:
                report["entries"].setdefault(fields[2], {})[fields[3]] = (float(fields[5]), float(fields[7]))
            elif fields[1] == "cells" and len(fields) == 7 and fields[5] in KINDS:
                key = (fields[3], int(fields[4]), fields[5])
                report["cells"].setdefault(fields[2], {})[key] = int(fields[6])
            elif fields[1] == "slew" and len(fields) == 5:
                report["slew"][fields[2]] = (float(fields[3]), fields[4])
            elif fields[1] == "unclocked" and len(fields) == 5:
                raise GeneratorError(f"{name}: {fields[4]} clock pins of {fields[3]} have no rising arrival "
                                     f"of {fields[2]} in mode {mode}")
            elif fields[1] == "noload" and len(fields) == 4:
                raise GeneratorError(f"{name}: no cell behind {fields[3]} on {fields[2]}")
            else:
                raise KeyError
        except (KeyError, ValueError, IndexError):
            raise GeneratorError(f"{name}: unread line: {line.strip()}")
    if seen_corner != corner:
        raise GeneratorError(f"{name}: report is for corner {seen_corner}, not {corner}")
    if not done:
        raise GeneratorError(f"{name}: report not finished")
    for mode in modes:
        if (mode, corner) not in reports:
            raise GeneratorError(f"{name}: no report of mode {mode}")
    return reports


def run_corner(args, modes, corner):
    name = f"clock_report_{corner}"
    if args.logs:
        return parse(read_log(os.path.join(args.logs, f"{name}.log")), name, corner, modes)
    env = dict(os.environ)
    env.update({
        "FLAT_CORNER": corner,
        "FLAT_TOP": args.top,
        "FLAT_LIBS": " ".join(os.path.abspath(path) for lib_corner, path in args.lib if lib_corner == corner),
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_PORT_NETLIST": os.path.abspath(args.port_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef),
        "FLAT_PORT_SPEF": os.path.abspath(args.port_spef),
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_MODES": " ".join(modes),
    })
    for mode, top_sdc in modes.items():
        env[f"FLAT_TOP_SDC_{mode}"] = " ".join(os.path.abspath(path) for path in top_sdc.split())
    try:
        lines, _ = run_script(args.sta, "clock_report.tcl", env, args.work, name, args.timeout)
    except RunError as error:
        raise GeneratorError(str(error))
    return parse(lines, name, corner, modes)


def combined(groups):
    count = sum(group[0] for group in groups)
    mean = sum(group[0] * group[2] for group in groups) / count
    return count, min(group[1] for group in groups), mean, max(group[3] for group in groups)


def require(report, clock, groups, where):
    sinks = report["sinks"].get(clock)
    if not sinks:
        raise GeneratorError(f"{where}: no sinks of {clock}")
    for group in groups:
        if group not in sinks:
            raise GeneratorError(f"{where}: no {group} sinks of {clock}")
    return sinks


def verdict(limits, insertion, skew):
    if limits is None:
        return "no limit"
    return "meets" if insertion <= limits[0] and skew <= limits[1] else "over"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--top", default="dmt_top")
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--port-netlist", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--port-spef", default="")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "TOP_SDC"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", default="")
    parser.add_argument("--logs", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top-level", default="dmt_top", help="the layout folder of the top, as dmt_top_eco1")
    parser.add_argument("--port-build", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        modes = dict(args.mode)
        for mode in ("func", "shift"):
            if mode not in modes:
                raise GeneratorError(f"no constraints given for mode {mode}")
        if not args.logs:
            paths = [args.top_netlist, args.port_netlist, args.top_spef, args.port_spef]
            paths += [path for top_sdc in modes.values() for path in top_sdc.split()]
            paths += [path for _, path in args.lib]
            missing = [path or "(not given)" for path in paths if not path or not os.path.isfile(path)]
            if missing:
                raise GeneratorError(f"missing file {' '.join(missing)}")
            if not args.work:
                raise GeneratorError("no work folder given")

        runs, errors = run_corners([(corner, run_corner, (args, modes, corner)) for corner in args.corners])
        if errors:
            raise GeneratorError("; ".join(errors))
        reports = {key: report for corner in args.corners for key, report in runs[corner].items()}
        text = render(args, reports)
    except GeneratorError as error:
        print(f"CHECK FAIL: {error}")
        return 1
    write_document(args.output, text)
    print(f"wrote {args.output}")
    return 0




def sink_label(group):
    return {"top": "top registers", "sram": "SRAM clock pins"}.get(group, f"{group} registers")


def entry_latency(report, clock, pin, where):
    entries = report["entries"].get(clock, {})
    if pin not in entries:
        raise GeneratorError(f"{where}: no latency at {pin}")
    return entries[pin][1]


def merge_copies(rows, instances):
    """rows of (key, clock, side, kind, counts); partition copies with equal counts share one row"""
    merged = []
    for key, clock, side, kind, counts in rows:
        for row in merged:
            if row[0] == key and row[3] == kind and row[4] == counts and side in instances and row[2][0] in instances:
                if clock not in row[1]:
                    row[1].append(clock)
                row[2].append(side)
                break
        else:
            merged.append([key, [clock], [side], kind, counts])
    return merged


def render(args, reports):
    corners = args.corners
    instances = args.instances
    lanes = len(instances) * args.lanes
    document = Document("Clock report" if args.top_level in ("dmt_top", "dmt_top_eco1") else f"Clock report of {args.top_level}")
    document.paragraph(
        f"This report is generated by ``scripts/clock_report.py`` (``make doc-clocks``) from the final "
        f"layout of ``{args.top_level}`` in build ``{args.build}``, with the partition's netlist and parasitics "
        f"from build ``{args.port_build}``, at commit ``{args.commit}``. It must not be edited by hand.")
    document.paragraph(
        "Both levels' final netlists are linked from the top, and the partition's extracted parasitics are "
        f"read under each of {', '.join(instances)}. Clocks are propagated from the top's pins through the "
        "top's constraints of each mode, without the variation derates, because insertion delay and skew "
        "are properties of the tree. Insertion delay is the latest rising arrival at a register clock pin "
        "or an SRAM clock pin, and skew is the latest minus the earliest arrival over every such pin of the "
        "clock. The limits are those of the specification (*Clocks*, Clock latency budget). The SRAM clock "
        "pins are timed on the macro's single typical view, so their figures are estimates. In shift mode "
        "``scan_en`` is left free, because the kit's clock gate has only a falling arc under its enabled "
        "condition, and with ``scan_en`` held at 1 the timer would give the gated flops no rising arrival.")

    # core clock
    document.section("Core clock")
    document.paragraph(
        "``clk_core`` reaches the top's registers, the eight SRAM clock pins and the core registers of the "
        "four partitions. The first table takes every one of these pins together, and the second gives each "
        "group on its own.")
    rows = []
    groups = {}
    for corner in corners:
        sinks = require(reports[("func", corner)], "clk_core", ["top", "sram"] + instances, f"func {corner}")
        groups[corner] = sinks
        count, earliest, mean, latest = combined(list(sinks.values()))
        skew = latest - earliest
        rows.append([corner, count, earliest, mean, latest, skew, "595 / 100",
                     verdict(LIMITS["clk_core"], latest, skew)])
    document.table(["Corner", "Sinks", "Minimum ps", "Mean ps", "Maximum ps", "Skew ps", "Limits ps", "Result"],
                   rows)

    rows = []
    for corner in corners:
        for group in ["top", "sram"] + instances:
            count, earliest, mean, latest = groups[corner][group]
            rows.append([corner, sink_label(group), count, earliest, mean, latest, latest - earliest])
    document.table(["Corner", "Sinks", "Pins", "Minimum ps", "Mean ps", "Maximum ps", "Spread ps"], rows)

    document.paragraph(
        "A partition's clock pin is a boundary of the hierarchy with no timing point of its own, so its "
        "latency is read at the input of the cell behind it, the partition's clock mux. The budget allows "
        f"{PARTITION_BUDGET[0]:.0f} ps from the top's pin to the partition's pin and {PARTITION_BUDGET[1]:.0f} ps "
        "from there to the latest register inside.")
    rows = []
    for instance in instances:
        row = [f"``{instance}/clk_core``"]
        good = True
        for corner in corners:
            pin = entry_latency(reports[("func", corner)], "clk_core", f"{instance}/clk_core", f"func {corner}")
            inside = groups[corner][instance][3] - pin
            row += [pin, inside]
            good = good and pin <= PARTITION_BUDGET[0] and inside <= PARTITION_BUDGET[1]
        rows.append(row + ["meets" if good else "over"])
    header = ["Pin"]
    for corner in corners:
        header += [f"{corner} at pin ps", f"{corner} inside ps"]
    document.table(header + ["Result"], rows)

    # lane clocks
    document.section("Lane clocks")
    document.paragraph(
        "Each ``rx_clk_N`` reaches the lane's capture, gearbox, lock and buffer write side inside the "
        "partition that the table names. Its latency at that partition's pin is given beside the insertion "
        f"delay. The limits are {LIMITS['rx_clk'][0]:.0f} ps of insertion delay and "
        f"{LIMITS['rx_clk'][1]:.0f} ps of skew.")
    rows = []
    for lane in range(lanes):
        clock = f"rx_clk_{lane}"
        instance = instances[lane // args.lanes]
        pin = f"{instance}/rx_clk_{lane % args.lanes}"
        row = [f"``{clock}``", f"``{pin}``"]
        good = True
        count = None
        for corner in corners:
            report = reports[("func", corner)]
            sinks = require(report, clock, [instance], f"func {corner}")
            if set(sinks) != {instance}:
                raise GeneratorError(f"func {corner}: {clock} reaches {', '.join(sorted(sinks))}")
            count, earliest, _, latest = sinks[instance]
            row += [entry_latency(report, clock, pin, f"func {corner}"), latest, latest - earliest]
            good = good and verdict(LIMITS["rx_clk"], latest, latest - earliest) == "meets"
        rows.append(row[:2] + [count] + row[2:] + ["meets" if good else "over"])
    header = ["Clock", "Partition pin", "Sinks"]
    for corner in corners:
        header += [f"{corner} at pin ps", f"{corner} insertion ps", f"{corner} skew ps"]
    document.table(header + ["Result"], rows)

    # register and scan clocks
    document.section("Register and scan clocks")
    document.paragraph(
        "``reg_clk`` clocks only the top's register port in functional mode. ``scan_clk`` is defined in "
        "shift mode only, where it reaches every flop of both levels and the SRAM clock pins through each "
        "level's clock muxes. The specification sets no insertion or skew limit on either clock.")
    rows = []
    for corner in corners:
        sinks = require(reports[("func", corner)], "reg_clk", ["top"], f"func {corner}")
        count, earliest, mean, latest = combined(list(sinks.values()))
        rows.append(["``reg_clk``", "func", corner, "all", count, earliest, mean, latest, latest - earliest])
    for corner in corners:
        sinks = require(reports[("shift", corner)], "scan_clk", ["top", "sram"] + instances, f"shift {corner}")
        for group in ["top", "sram"] + instances:
            count, earliest, mean, latest = sinks[group]
            rows.append(["``scan_clk``", "shift", corner, sink_label(group), count, earliest, mean, latest,
                         latest - earliest])
        count, earliest, mean, latest = combined(list(sinks.values()))
        rows.append(["``scan_clk``", "shift", corner, "all", count, earliest, mean, latest, latest - earliest])
    document.table(["Clock", "Mode", "Corner", "Sinks", "Pins", "Minimum ps", "Mean ps", "Maximum ps", "Skew ps"],
                   rows)

    document.paragraph(
        "Each partition takes ``scan_clk`` at its own pin, and the top's tree reaches the four pins at "
        "these latencies:")
    rows = []
    for instance in instances:
        row = [f"``{instance}/scan_clk``"]
        for corner in corners:
            row.append(entry_latency(reports[("shift", corner)], "scan_clk", f"{instance}/scan_clk",
                                     f"shift {corner}"))
        rows.append(row)
    document.table(["Pin"] + [f"{corner} at pin ps" for corner in corners], rows)

    # slew
    document.section("Clock slew")
    document.paragraph(
        "The slew is read at every pin of every clock tree, from the clock's pin through buffers, "
        "inverters, clock gates and muxes to the register and SRAM clock pins. The constraints set no "
        "transition limit on clock paths, and the specification gives none.")
    rows = []
    for mode in ("func", "shift"):
        for corner in corners:
            slews = reports[(mode, corner)]["slew"]
            if not slews:
                raise GeneratorError(f"{mode} {corner}: no clock slew")
            clock, (value, pin) = max(slews.items(), key=lambda item: item[1][0])
            rows.append([mode, corner, value, f"``{clock}``", f"``{pin}``"])
    document.table(["Mode", "Corner", "Worst slew ps", "Clock", "Pin"], rows)

    # tree cells
    document.section("Clock tree cells")
    document.paragraph(
        "Cells are counted by their level in the tree, from the clock pin of the level that holds them, so "
        "a partition's first level is the cell behind its own clock pin. Buffers include the hold and "
        "repair buffers that sit on clock nets, and the other cells are the clock muxes. Counts are those "
        "of the functional mode for the functional clocks and of shift mode for ``scan_clk``, at "
        f"{corners[0]}. Partition copies with the same counts share a row.")
    listed = [("func", "clk_core"), ("func", "reg_clk")]
    listed += [("func", f"rx_clk_{lane}") for lane in range(lanes)] + [("shift", "scan_clk")]
    depth = 0
    for mode, clock in listed:
        cells = reports[(mode, corners[0])]["cells"].get(clock)
        if not cells:
            raise GeneratorError(f"{mode} {corners[0]}: no tree cells on {clock}")
        depth = max(depth, max(level for _, level, _ in cells))
    flat = []
    for mode, clock in listed:
        cells = reports[(mode, corners[0])]["cells"][clock]
        for side in ["top"] + instances:
            for kind in KINDS:
                counts = [cells.get((side, level, kind), 0) for level in range(1, depth + 1)]
                if sum(counts):
                    key = clock
                    if clock.startswith("rx_clk_"):
                        key = f"rx_clk lane {int(clock[7:]) % args.lanes}"
                    flat.append((key, clock, side, kind, counts))
    rows = []
    for _, clocks, sides, kind, counts in merge_copies(flat, instances):
        rows.append([", ".join(f"``{clock}``" for clock in clocks), ", ".join(sides), kind] + counts + [sum(counts)])
    document.table(["Clock", "Hierarchy", "Cell"] + [f"L{level}" for level in range(1, depth + 1)] + ["Total"], rows)
    return document.text()


if __name__ == "__main__":
    sys.exit(main())
