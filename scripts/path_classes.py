#!/usr/bin/env python3
"""Failing setup endpoints sorted by class, with the count, worst slack and
total negative slack of each class, from the endpoint files that
scripts/endpoints.tcl writes (slack, endpoint, startpoint, start clock).

Classes: scan inputs in func (from a scan_in port), SRAM read and compare
(from an SRAM's read data), top ports (from or to a port of the top),
partition boundary (from or to a port of a lone partition, or across a
partition copy's pins in flat timing), and internal paths by unit (the
level's first instance name, and the table's second)."""
import argparse
import re
import sys

SRAM = re.compile(r"u_sram\.u_ram/")
PORT_COPY = re.compile(r"^(u_port\d+)/")


def unit_of(name):
    name = re.sub(r"\[\d+\]", "", name.split("/")[0] if "/" in name else name)
    parts = name.split(".")
    if parts[0] == "u_table" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def classify(level, end, start):
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port and start.startswith("scan_in"):
        return "scan inputs in func"
    if SRAM.search(start):
        return "SRAM read and compare"
    start_copy = PORT_COPY.match(start)
    end_copy = PORT_COPY.match(end)
    if level == "partition":
        if start_port or end_port:
            return "partition boundary"
        return "internal " + unit_of(end)
    if start_port or end_port:
        return "top ports"
    if level == "flat" and (bool(start_copy) != bool(end_copy) or
                            (start_copy and end_copy and start_copy.group(1) != end_copy.group(1))):
        return "partition boundary"
    if end_copy:
        return "partition internal " + unit_of(end[len(end_copy.group(0)):])
    return "internal " + unit_of(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=3, required=True,
                        metavar=("NAME", "KIND", "FILE"), help="KIND is partition, top or flat")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    rows = []
    for name, kind, file_name in args.level:
        if kind not in ("partition", "top", "flat"):
            sys.exit(f"CHECK FAIL: unknown level kind {kind}")
        classes = {}
        try:
            lines = open(file_name).read().splitlines()
        except OSError as error:
            sys.exit(f"CHECK FAIL: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"CHECK FAIL: {file_name}:{number}: unread line: {line}")
            slack = float(fields[0])
            if slack >= 0:
                continue
            entry = classes.setdefault(classify(kind, fields[1], fields[2]), [0, 0.0, 0.0, ""])
            entry[0] += 1
            entry[2] += slack
            if slack < entry[1] or entry[0] == 1:
                entry[1] = slack
                entry[3] = fields[1]
        for cls, (count, worst, total, endpoint) in sorted(classes.items(), key=lambda item: item[1][1]):
            rows.append((name, cls, count, worst, total, endpoint))
        if not classes:
            rows.append((name, "none failing", 0, 0.0, 0.0, "-"))
    with open(args.output, "w") as out:
        out.write(f"{'timing':<14} {'class':<40} {'count':>6} {'worst ps':>9} {'TNS ps':>9}  worst endpoint\n")
        for name, cls, count, worst, total, endpoint in rows:
            out.write(f"{name:<14} {cls:<40} {count:>6} {worst:>9.1f} {total:>9.1f}  {endpoint}\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
