#!/usr/bin/env python3
"""Writes copies of the kit's sequential Liberty files for the project's own
timing runs, in which the clock gates' falling clock arc holds no condition.

The kit's integrated clock gates time GCLK's fall from CLK under the
condition (ENA) + (!ENA * SE), beside an unconditional arc. With scan_en
held at 1 by case analysis that condition is true, and the timer then uses
the conditional arc alone, so GCLK never rises and the flops behind every
clock gate lose their clock in shift mode. Without that condition the
timer keeps both edges in every mode."""
import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
FALL = re.compile(r"^\s*timing_type\s*:\s*combinational_fall\s*;")
WHEN = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def patch(lines):
    out = []
    cell = None
    group = None
    depth = 0
    changed = 0
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
        if group is None and cell and cell.startswith("ICG") and TIMING.match(line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                if any(FALL.match(item) for item in group):
                    kept = [item for item in group if not WHEN.match(item)]
                    changed += len(group) - len(kept)
                    group = kept
                out.extend(group)
                group = None
            continue
        out.append(line)
    if group is not None:
        raise ValueError("a timing group of a clock gate does not close")
    return out, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        try:
            with open(path) as stream:
                lines = stream.readlines()
            out, changed = patch(lines)
        except (OSError, ValueError) as error:
            print(f"CHECK FAIL: {path}: {error}")
            return 1
        if changed == 0:
            print(f"CHECK FAIL: {path}: no conditional falling arc of a clock gate found")
            return 1
        with open(os.path.join(args.out, os.path.basename(path)), "w") as stream:
            stream.writelines(out)
        print(f"{os.path.basename(path)}: condition taken off {changed} falling arcs of clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
