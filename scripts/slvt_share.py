#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import KIT_CELL, ParseError, read_def_components, read_modules

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_NAMES = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def masters_of(path, top):
    if path.endswith(".def"):
        return [master for _, master in read_def_components(path)]
    modules = read_modules(path)
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return [master for master, _, _ in modules[top].instances]


def count(masters):
    flavours = {name: 0 for name in FLAVOURS.values()}
    excluded = {}
    for master in masters:
        found = KIT_CELL.match(master)
        if found and not PHYSICAL.match(master):
            flavours[FLAVOURS[found.group(2)]] += 1
        else:
            kind = PHYSICAL_NAMES[PHYSICAL.match(master).group(1)] if found else "macro " + master
            excluded[kind] = excluded.get(kind, 0) + 1
    return flavours, excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("MODULE", "FILE"), required=True)
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    failures = []
    rows = []
    notes = []
    for top, path in args.level:
        if not os.path.isfile(path):
            failures.append(f"{top}: missing file {path}")
            continue
        try:
            flavours, excluded = count(masters_of(path, top))
        except ParseError as error:
            failures.append(str(error))
            continue
        total = sum(flavours.values())
        if total == 0:
            failures.append(f"{top}: no standard cells in {path}")
            continue
        share = 100.0 * flavours["SLVT"] / total
        verdict = "pass" if share <= args.limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{top}: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")
        rows.append((top, total, flavours, share, verdict, path))
        notes.append(f"{top}: excluded " + (", ".join(f"{kind} {n}" for kind, n in sorted(excluded.items())) or "none"))

    print(f"{'level':10} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SRAM':>5} {'SLVT %':>7} {'limit':>6}  result  source")
    for top, total, flavours, share, verdict, path in rows:
        print(f"{top:10} {total:7d} {flavours['LVT']:7d} {flavours['RVT']:7d} {flavours['SLVT']:7d} "
              f"{flavours['SRAM']:5d} {share:7.1f} {args.limit:6.1f}  {verdict:6}  {path}")
    print("taps, fillers, decaps and macros are not counted")
    for note in notes:
        print(note)
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
