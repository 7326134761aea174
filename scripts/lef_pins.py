#!/usr/bin/env python3
"""Compare two LEF abstracts of one macro: outline size and every pin's
shapes, layer by layer. Fails on any difference or on a file without pins."""
import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"CHECK FAIL: {error}")
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        sys.exit(f"CHECK FAIL: {path}: no macro or no size")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        body = match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(fields[1:5])))
        direction = re.search(r"DIRECTION (\S+) ;", body)
        pins[match.group(1)] = (direction.group(1) if direction else "", sorted(shapes))
    if not pins:
        sys.exit(f"CHECK FAIL: {path}: no pins read")
    return macro.group(1), size.groups(), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()
    name_a, size_a, pins_a = read_abstract(args.reference)
    name_b, size_b, pins_b = read_abstract(args.other)
    problems = []
    if name_a != name_b:
        problems.append(f"macro {name_a} against {name_b}")
    if size_a != size_b:
        problems.append(f"size {' x '.join(size_a)} against {' x '.join(size_b)}")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            problems.append(f"pin {pin} missing")
        elif pin not in pins_a:
            problems.append(f"pin {pin} added")
        elif pins_a[pin] != pins_b[pin]:
            problems.append(f"pin {pin} differs")
    print(f"{name_b}: {' x '.join(size_b)} um, {len(pins_b)} pins against {len(pins_a)} in {args.reference}")
    if problems:
        sys.exit(f"CHECK FAIL: {len(problems)} differences: {', '.join(problems[:5])}")
    print("CHECK PASS")


if __name__ == "__main__":
    main()
