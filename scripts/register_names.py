#!/usr/bin/env python3
"""Give the registers of a synthesized netlist the names that the same
registers have in an earlier synthesis.

Synthesis appends a tag for the kind of cell it inferred to each register's
name (``q[3]$_DFF_P_``, ``q[3]$_SDFF_PP0_``). A synthesis of changed RTL can
infer other kinds for registers that did not change, and the equivalence
check pairs registers by their whole names. Registers of the earlier netlist
that keep their name up to the tag take its tag; new registers keep theirs.
"""
import argparse
import re
import sys

REGISTER = re.compile(r"^(\s*)((?:SDF|DFF|ASYNC|DHL|DLL)\w*_ASAP7_75t_\w+)(\s+)\\(\S+?)(\$_[A-Z0-9]+_[A-Z0-9]*_?)(\s)")


def registers(lines):
    names = {}
    for number, line in enumerate(lines, 1):
        match = REGISTER.match(line)
        if match:
            base, tag = match.group(4), match.group(5)
            if base in names:
                raise ValueError(f"line {number}: register {base} appears twice")
            names[base] = tag
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--like", required=True, help="earlier netlist whose register names are kept")
    parser.add_argument("netlist", help="netlist rewritten in place")
    args = parser.parse_args()

    with open(args.like) as stream:
        earlier = registers(stream.read().splitlines())
    with open(args.netlist) as stream:
        lines = stream.read().splitlines(keepends=True)
    current = registers([line.rstrip("\n") for line in lines])
    if not earlier or not current:
        print(f"CHECK FAIL: no registers read from {args.like if not earlier else args.netlist}")
        return 1

    renamed = 0
    for index, line in enumerate(lines):
        match = REGISTER.match(line)
        if not match:
            continue
        base, tag = match.group(4), match.group(5)
        if base in earlier and earlier[base] != tag:
            lines[index] = line[:match.start(5)] + earlier[base] + line[match.end(5):]
            renamed += 1
    with open(args.netlist, "w") as stream:
        stream.writelines(lines)
    kept = sum(1 for base in current if base in earlier)
    print(f"register names: {renamed} of {kept} registers also in {args.like} took its tag, "
          f"{len(current) - kept} are new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
