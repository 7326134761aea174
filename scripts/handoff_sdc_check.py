#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_run import RunError, run_corners, run_script

FORBIDDEN = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|^\s*source\b")


def time_level(args, mode, corner, sdc, role):
    work = os.path.join(args.work, f"{mode}_{corner}")
    env = dict(os.environ)
    env.update({
        "LEVEL_CORNER": corner,
        "LEVEL_LIBS": " ".join(os.path.abspath(path) for lib_corner, path in args.lib if lib_corner == corner),
        "LEVEL_NETLIST": os.path.abspath(args.netlist),
        "LEVEL_TOP": args.level,
        "LEVEL_SPEF": os.path.abspath(args.spef),
        "LEVEL_SDC": os.path.abspath(sdc),
        "ENDPOINTS_FILE": os.path.join(work, f"endpoints_{role}.txt"),
    })
    lines, log_path = run_script(args.sta, "handoff_timing.tcl", env, work, role, args.timeout)
    slacks = {}
    ports = {}
    procedures = None
    done = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "HANDOFF":
            continue
        try:
            if fields[1] == "slack" and len(fields) == 4 and fields[2] in ("setup", "hold"):
                slacks[fields[2]] = number(fields[3])
                continue
            if fields[1] == "port" and len(fields) == 5:
                ports[fields[2]] = {"setup": number(fields[3]), "hold": number(fields[4])}
                continue
        except ValueError:
            raise RunError(f"{role} {mode} {corner}: unread line: {line.strip()} ({log_path})")
        if fields[1] == "procedures" and len(fields) == 3 and fields[2] in ("loaded", "absent"):
            procedures = fields[2]
        elif fields[1] == "DONE" and len(fields) == 2:
            done = True
        else:
            raise RunError(f"{role} {mode} {corner}: unread line: {line.strip()} ({log_path})")
    if not done or len(slacks) != 2 or not ports or procedures is None:
        raise RunError(f"{role} {mode} {corner}: report not finished ({log_path})")
    expected = "loaded" if role == "signoff" else "absent"
    if procedures != expected:
        raise RunError(f"{role} {mode} {corner}: the sign-off procedures are {procedures} ({log_path})")
    return slacks, ports


def number(field):
    return None if field == "none" else float(field)


def difference(before, after):
    """after - before, 0 where neither is timed, None where only one is"""
    if before is None or after is None:
        return 0.0 if before is None and after is None else None
    return after - before


def text(value):
    return f"{value:9.2f}" if value is not None else f"{'none':>9}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--level", required=True, help="the level's module, dmt_port or dmt_top")
    parser.add_argument("--layout", required=True, help="the configuration's layout folder")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_SDC"))
    parser.add_argument("--handoff", required=True, help="folder of LEVEL.MODE.CORNER.sdc")
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="timing views of the blocks, for a top")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.netlist = os.path.join(args.layout, "final.v")
    args.spef = os.path.join(args.layout, "final.spef")

    handoff = {(mode, corner): os.path.join(args.handoff, f"{args.level}.{mode}.{corner}.sdc")
               for mode, _ in args.mode for corner in args.corners}
    paths = [args.netlist, args.spef] + [sdc for _, sdc in args.mode] + list(handoff.values())
    paths += [path for _, path in args.lib]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"CHECK FAIL: missing file {' '.join(missing)}")
        return 1

    failures = []
    for path in handoff.values():
        with open(path) as stream:
            for line_number, line in enumerate(stream, 1):
                if FORBIDDEN.search(line):
                    failures.append(f"{os.path.basename(path)}:{line_number} needs the sign-off procedures")
                    break

    jobs = []
    for mode, sdc in args.mode:
        for corner in args.corners:
            jobs.append(((mode, corner, "signoff"), time_level, (args, mode, corner, sdc, "signoff")))
            jobs.append(((mode, corner, "handoff"), time_level, (args, mode, corner, handoff[(mode, corner)], "handoff")))
    results, errors = run_corners(jobs, args.jobs)
    failures += errors

    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'hand-off':>9} {'diff':>7} {'ports':>6} "
          f"{'worst':>7}  result  port")
    for mode, _ in args.mode:
        for corner in args.corners:
            reference = results.get((mode, corner, "signoff"))
            timed = results.get((mode, corner, "handoff"))
            if reference is None or timed is None:
                print(f"{mode:6} {corner:6} {'-':6} {'-':>9} {'-':>9} {'-':>7} {'-':>6} {'-':>7}  FAIL    not timed")
                continue
            (slacks_before, ports_before), (slacks_after, ports_after) = reference, timed
            if set(ports_before) != set(ports_after):
                failures.append(f"{mode} {corner}: the two runs list different ports")
            for check in ("setup", "hold"):
                before, after = slacks_before[check], slacks_after[check]
                worst = difference(before, after)
                good = worst is not None and abs(worst) <= args.tolerance
                if not good:
                    failures.append(f"{mode} {corner} {check}: hand-off {text(after).strip()} ps against "
                                    f"sign-off {text(before).strip()} ps")
                # each port's own slack, so that a budget off the critical path counts too
                port_worst, port_name, timed_ports = 0.0, "-", 0
                for port in sorted(set(ports_before) & set(ports_after)):
                    change = difference(ports_before[port][check], ports_after[port][check])
                    timed_ports += ports_before[port][check] is not None
                    if port_worst is not None and (change is None or abs(change) > abs(port_worst)):
                        port_worst, port_name = change, port
                ports_good = port_worst is not None and abs(port_worst) <= args.tolerance
                if not ports_good:
                    before_port = text(ports_before[port_name][check]).strip()
                    after_port = text(ports_after[port_name][check]).strip()
                    failures.append(f"{mode} {corner} {check} at port {port_name}: hand-off {after_port} ps "
                                    f"against sign-off {before_port} ps")
                shown = f"{port_worst:7.2f}" if port_worst is not None else f"{'-':>7}"
                change_text = f"{worst:7.2f}" if worst is not None else f"{'-':>7}"
                print(f"{mode:6} {corner:6} {check:6} {text(before)} {text(after)} {change_text} {timed_ports:6} "
                      f"{shown}  {'pass' if good and ports_good else 'FAIL':6}  {port_name}")
    print(f"worst slack of {args.level} and of each timed port, from "
          f"{os.path.basename(os.path.normpath(args.layout))}'s final netlist and parasitics, under the sign-off "
          f"constraints with their procedures and under the hand-off constraints alone, within {args.tolerance:g} ps")
    if failures:
        if len(failures) > 6:
            failures = failures[:6] + [f"{len(failures) - 6} more"]
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
