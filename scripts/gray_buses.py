#!/usr/bin/env python3
import argparse
import sys

from layout_run import add_layout_arguments, layout_notes, missing_inputs, run_corners, run_layout_script

PARASITICS = {"extracted": "extracted", "placement": "estimated from placement"}
SIDES = {"write": "wr_gray_q > core meta_q", "read": "rd_gray_q > lane meta_q"}


def parse(lines, log_path):
    bits = {}
    storage = {}
    problems = []
    done = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "GRAY":
            continue
        if fields[1] == "bit" and len(fields) == 15:
            direction, lane, bit = fields[2], int(fields[3]), int(fields[4])
            late, early, launch_late, launch_early = (float(fields[i]) for i in (6, 8, 10, 12))
            bits.setdefault((direction, lane), {})[bit] = (late, early, late - launch_late, early - launch_early)
        elif fields[1] == "storage" and len(fields) == 11:
            storage[int(fields[2])] = (float(fields[8]), int(fields[4]), int(fields[6]), fields[10])
        elif fields[1] in ("missing", "nopath") and len(fields) == 5:
            problems.append(f"{fields[2]} lane {fields[3]} bit {fields[4]}: "
                            + ("no synchronizer" if fields[1] == "missing" else "no timing path"))
        elif fields[1] == "DONE":
            done = True
        else:
            problems.append(f"unread line: {line.strip()}")
    if not done:
        problems.append(f"report not finished ({log_path})")
    return bits, storage, problems


def main():
    parser = argparse.ArgumentParser()
    add_layout_arguments(parser)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--delay-limit", type=float, default=800.0)
    parser.add_argument("--skew-limit", type=float, default=300.0)
    parser.add_argument("--storage-limit", type=float, default=1000.0)
    args = parser.parse_args()

    missing = missing_inputs(args)
    if missing:
        print(f"CHECK FAIL: missing file {' '.join(missing)}")
        return 1

    results = {}
    notes = {}
    runs, failures = run_corners([(corner, run_layout_script, (args, "gray_buses.tcl", corner, "gray"))
                                  for corner in args.corners])
    for corner, (lines, log_path) in sorted(runs.items()):
        notes[corner] = layout_notes(lines)
        bits, storage, problems = parse(lines, log_path)
        failures += [f"{corner}: {problem}" for problem in problems]
        results[corner] = (bits, storage)

    if len(results) != len(args.corners):
        print("CHECK FAIL: " + "; ".join(failures))
        return 1

    # one row a bus: worst delay over its bits, and the spread of their arrivals
    buses = sorted({key for bits, _ in results.values() for key in bits}, key=lambda key: (key[1], key[0] != "write"))
    expected = [(direction, lane) for lane in range(args.lanes) for direction in SIDES]
    for key in expected:
        if key not in buses:
            failures.append(f"{key[0]} bus of lane {key[1]} not found")
    rows = []
    for direction, lane in buses:
        cells = []
        width = None
        for corner in args.corners:
            bits = results[corner][0].get((direction, lane), {})
            if not bits:
                failures.append(f"{corner}: {direction} bus of lane {lane} has no bits")
                cells.append((float("nan"), float("nan")))
                continue
            if width is not None and width != len(bits):
                failures.append(f"{direction} bus of lane {lane}: {width} bits at one corner, {len(bits)} at another")
            width = len(bits)
            delay = max(value[2] for value in bits.values())
            skew = max(value[0] for value in bits.values()) - min(value[1] for value in bits.values())
            cells.append((delay, skew))
            if delay > args.delay_limit:
                failures.append(f"{corner}: lane {lane} {direction} bus delay {delay:.0f} ps over {args.delay_limit:.0f}")
            if skew > args.skew_limit:
                failures.append(f"{corner}: lane {lane} {direction} bus skew {skew:.0f} ps over {args.skew_limit:.0f}")
        rows.append((direction, lane, width, cells))
    widths = {row[2] for row in rows}
    if len(widths) > 1:
        failures.append(f"buses differ in width: {sorted(w for w in widths if w)}")

    copies = args.instances or [""]
    header = "".join(f" {corner + ' delay':>9} {corner + ' skew':>8}" for corner in args.corners)
    print(f"{'bus':52} {'bits':>4}{header}  result")
    for copy_index, instance in enumerate(copies):
        for direction, lane, width, cells in rows:
            if instance:
                name = f"{instance} lane {lane} (top lane {copy_index * args.lanes + lane}) {SIDES[direction]}"
            else:
                name = f"lane {lane} {SIDES[direction]}"
            values = "".join(f" {delay:9.1f} {skew:8.1f}" for delay, skew in cells)
            good = all(delay <= args.delay_limit and skew <= args.skew_limit for delay, skew in cells)
            print(f"{name:52} {width or 0:4d}{values}  {'pass' if good else 'FAIL'}")
    print(f"delay: source clock pin to synchronizer D, worst bit, limit {args.delay_limit:.0f} ps; "
          f"skew: latest minus earliest arrival at the D pins, launch clock included, limit {args.skew_limit:.0f} ps")

    print()
    header = "".join(f" {corner + ' worst':>9}" for corner in args.corners)
    print(f"{'buffer storage into the core side':52} {'regs':>4}{header}  result")
    for lane in sorted({lane for _, storage in results.values() for lane in storage}):
        worst = []
        for corner in args.corners:
            storage = results[corner][1]
            if lane not in storage or storage[lane][2] == 0:
                failures.append(f"{corner}: no storage paths in lane {lane}")
                worst.append(float("nan"))
                continue
            worst.append(storage[lane][0])
            if storage[lane][0] > args.storage_limit:
                failures.append(f"{corner}: lane {lane} storage path {storage[lane][0]:.0f} ps over {args.storage_limit:.0f}")
        count = results[args.corners[0]][1].get(lane, (0, 0))[1]
        good = all(value <= args.storage_limit for value in worst)
        print(f"{'lane ' + str(lane) + ' mem_q > core side':52} {count:4d}" + "".join(f" {value:9.1f}" for value in worst)
              + f"  {'pass' if good else 'FAIL'}")
    print(f"storage: worst of the 50 paths of least slack in each lane, limit {args.storage_limit:.0f} ps")

    for corner in args.corners:
        print(f"{corner}: parasitics {PARASITICS.get(notes[corner].get('parasitics'), 'unknown')}, "
              f"clocks {notes[corner].get('clocks', 'unknown')}")
    if args.instances:
        print(f"the top's {len(copies) * len(rows)} buses lie inside the partition, whose one layout serves "
              f"{', '.join(copies)}, so each copy repeats its figures")
    if any(notes[corner].get("clocks") != "propagated" for corner in args.corners):
        print("no clock tree is built, so arrivals count from ideal clocks")
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
