#!/usr/bin/env python3
"""Counts the buffers, hold buffers and inverters of a final netlist, and
where the hold buffers lead: a scan input, an SRAM pin, a partition pin, an
output port or another cell pin."""
import argparse
import collections
import re
import sys

from netlist import ParseError, read_modules

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
MACROS = {"fakeram7_256x256", "dmt_port"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        modules = read_modules(args.netlist)
    except (OSError, ParseError) as error:
        print(f"FAIL {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL {args.netlist}: no module {args.top}")
        return 1
    top = modules[args.top]

    loads = collections.defaultdict(list)
    drives = {}
    for master, name, pins in top.instances:
        for pin, text in pins.items():
            text = text.strip()
            if pin in ("Y", "QN", "Q"):
                drives[(name, pin)] = text
            else:
                for net in text.strip("{}").split(","):
                    loads[net.strip()].append((master, name, pin))
    outputs = {bit for port in top.ports if top.directions.get(port) == "output" for bit in top.bits(port)}

    def destination(name, depth=0):
        net = drives.get((name, "Y"))
        if net is None or depth > 20:
            return "unknown"
        if net in outputs:
            return "output port"
        kinds = []
        for master, other, pin in loads[net]:
            if BUFFER.match(master) and other.startswith("hold"):
                kinds.append(destination(other, depth + 1))
            elif master == "fakeram7_256x256":
                kinds.append("SRAM pin")
            elif master == "dmt_port":
                kinds.append("partition pin")
            elif pin == "SI":
                kinds.append("scan input")
            else:
                kinds.append("cell pin")
        return min(kinds, key=["scan input", "SRAM pin", "partition pin", "output port", "cell pin", "unknown"].index) \
            if kinds else "unknown"

    counts = collections.Counter()
    hold = collections.Counter()
    for master, name, _ in top.instances:
        if master in MACROS:
            counts["macros"] += 1
            continue
        counts["cells"] += 1
        if BUFFER.match(master):
            counts["buffers"] += 1
            if name.startswith("hold"):
                counts["hold buffers"] += 1
                hold[destination(name)] += 1
        elif INVERTER.match(master):
            counts["inverters"] += 1
    if counts["cells"] == 0:
        print(f"FAIL {args.netlist}: no standard cells in {args.top}")
        return 1
    for key in ("cells", "buffers", "hold buffers", "inverters", "macros"):
        print(f"{key:24} {counts[key]:7d}")
    for key, value in hold.most_common():
        print(f"  hold buffers to {key:14} {value:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
