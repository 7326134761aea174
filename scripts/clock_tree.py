#!/usr/bin/env python3
import argparse
import sys

from layout_run import RunError, missing_inputs, run_corners, run_layout_script

LIMITS = {"clk_core": (595.0, 100.0), "rx_clk": (350.0, 80.0)}


def level_arguments(args, prefix):
    values = argparse.Namespace(**vars(args))
    values.def_file = getattr(args, f"{prefix}_def")
    values.sdc = getattr(args, f"{prefix}_sdc")
    values.spef = getattr(args, f"{prefix}_spef")
    values.lef = getattr(args, f"{prefix}_lef")
    values.lib = getattr(args, f"{prefix}_lib")
    return values


def read_level(values, corner, name):
    """per clock: flops (count, max, min), macro pins [(master, pin, arrival)], tree (buffers, largest fanout)"""
    lines, log_path = run_layout_script(values, "clock_tree.tcl", corner, name,
                                        {"CHECK_PROPAGATE": "always", "CHECK_DERATES": "none"})
    clocks = {}
    done = False
    notes = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "CHECK" and fields[1] == "parasitics":
            notes["parasitics"] = fields[2]
        if not fields or fields[0] != "CLOCKS":
            continue
        if fields[1] == "DONE":
            done = True
            continue
        clock = clocks.setdefault(fields[2], {"flops": None, "macros": [], "tree": None})
        if fields[1] == "flops" and len(fields) == 13:
            clock["flops"] = (int(fields[4]), float(fields[6]), float(fields[8]), fields[10], fields[12])
        elif fields[1] == "macro" and len(fields) == 6:
            clock["macros"].append((fields[3], fields[4], float(fields[5])))
        elif fields[1] == "tree" and len(fields) == 7:
            clock["tree"] = (int(fields[4]), int(fields[6]))
        else:
            raise RunError(f"{name} at {corner}: unread line: {line.strip()}")
    if not done:
        raise RunError(f"{name} at {corner}: report not finished ({log_path})")
    return clocks, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tree-fanout", type=int, default=64)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--partition", default="dmt_port")
    for prefix in ("port", "top"):
        parser.add_argument(f"--{prefix}-def", default="")
        parser.add_argument(f"--{prefix}-sdc", default="")
        parser.add_argument(f"--{prefix}-spef", default="")
        parser.add_argument(f"--{prefix}-lef", action="append", default=[])
        parser.add_argument(f"--{prefix}-lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    args = parser.parse_args()

    failures = []
    jobs = []
    for prefix, name in (("port", "partition"), ("top", "top")):
        values = level_arguments(args, prefix)
        if not values.def_file:
            failures.append(f"no {name} layout given")
            continue
        missing = missing_inputs(values)
        if missing:
            failures.append(f"{name}: missing file {' '.join(missing)}")
            continue
        jobs += [((name, corner), read_level, (values, corner, f"clocks_{name}")) for corner in args.corners]
    runs, errors = run_corners(jobs)
    failures += errors
    levels = {}
    for (name, corner), result in runs.items():
        levels.setdefault(name, {})[corner] = result
    if "partition" not in levels or len(levels["partition"]) != len(args.corners):
        print("CHECK FAIL: " + "; ".join(failures or ["partition not timed"]))
        return 1

    # every clock needs a tree before its figures mean anything
    untreed = []
    for name, corners in levels.items():
        clocks, _ = corners[args.corners[0]]
        for clock, data in sorted(clocks.items()):
            if data["tree"] is None:
                failures.append(f"{name}: no tree report for {clock}")
            elif data["tree"][1] > args.tree_fanout:
                untreed.append(f"{name} {clock} (a net of {data['tree'][1]} loads, {data['tree'][0]} buffers)")
    if untreed:
        failures.insert(0, "no clock tree built: " + ", ".join(untreed))

    partition = {corner: levels["partition"][corner][0] for corner in args.corners}
    figures = {}

    def record(level, clock, corner, sinks, latest, earliest, where):
        figures.setdefault((level, clock), {})[corner] = (sinks, latest[0], latest[0] - earliest, where)

    # partition on its own, from its own clock pins
    for corner in args.corners:
        for clock, data in partition[corner].items():
            if data["flops"] is None:
                failures.append(f"partition {clock} at {corner}: no flops")
                continue
            count, latest, earliest, latest_pin, _ = data["flops"]
            record("partition", clock, corner, count, (latest, latest_pin), earliest, latest_pin)

    # top: its own flops and SRAM pins, and each partition's flops through its clock pin
    estimated = False
    if "top" in levels and len(levels["top"]) == len(args.corners):
        for corner in args.corners:
            for clock, data in levels["top"][corner][0].items():
                sinks = []
                if data["flops"]:
                    count, latest, earliest, latest_pin, earliest_pin = data["flops"]
                    sinks += [(latest, latest_pin, count), (earliest, earliest_pin, 0)]
                for master, pin, arrival in data["macros"]:
                    if master == args.partition:
                        inner = partition[corner].get(pin.split("/")[-1])
                        if inner is None or inner["flops"] is None:
                            failures.append(f"top {clock} at {corner}: {pin} has no clock inside the partition")
                            continue
                        count, inner_latest, inner_earliest, inner_pin, _ = inner["flops"]
                        sinks += [(arrival + inner_latest, f"{pin.split('/')[0]}/{inner_pin}", count),
                                  (arrival + inner_earliest, pin, 0)]
                    else:
                        estimated = True
                        sinks.append((arrival, pin, 1))
                if sinks:
                    latest = max(sinks)
                    record("top", clock, corner, sum(sink[2] for sink in sinks), latest, min(sinks)[0], latest[1])
    else:
        failures.append("the top was not timed, so the hierarchy is not judged")

    def clock_order(key):
        level, clock = key
        number = clock.rsplit("_", 1)[-1]
        return (level != "partition", clock.startswith("rx_clk"), int(number) if number.isdigit() else 0, clock)

    header = "".join(f" {corner + ' insertion':>13} {corner + ' skew':>8}" for corner in args.corners)
    print(f"{'level':9} {'clock':10} {'sinks':>6}{header} {'limits':>9}  result  latest sink")
    misses = []
    for key in sorted(figures, key=clock_order):
        level, clock = key
        limits = LIMITS.get("rx_clk" if clock.startswith("rx_clk") else clock)
        values = ""
        good = True
        for corner in args.corners:
            if corner not in figures[key]:
                values += f" {'-':>13} {'-':>8}"
                good = False
                continue
            sinks, latest, skew, where = figures[key][corner]
            values += f" {latest:13.1f} {skew:8.1f}"
            if limits and (latest > limits[0] or skew > limits[1]):
                good = False
                misses.append(f"{level} {clock} at {corner} ({latest:.0f}/{skew:.0f} ps)")
        where = figures[key][args.corners[0]][3] if args.corners[0] in figures[key] else ""
        sinks = max(value[0] for value in figures[key].values())
        limit_text = f"{limits[0]:4.0f}/{limits[1]:<4.0f}" if limits else f"{'-':>9}"
        verdict = ("pass" if good else "FAIL") if limits else "-"
        print(f"{level:9} {clock:10} {sinks:6d}{values} {limit_text}  {verdict:6}  {where}")
    if misses:
        failures.append(f"{len(misses)} figures over their limits: " + ", ".join(misses[:4])
                        + (", ..." if len(misses) > 4 else ""))

    print("insertion: latest rising arrival from the block pin; skew: latest minus earliest; no derates; "
          "the latest sink is that of the first corner")
    print("top rows add the partition's own latency to the top's arrival at each partition clock pin")
    for name, corners in levels.items():
        parasitics = {corners[corner][1].get("parasitics", "unknown") for corner in corners}
        print(f"{name}: parasitics {', '.join(sorted(parasitics))}")
    if estimated:
        print("SRAM clock pins are timed on the macro's single view, so their figures are estimates")
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
