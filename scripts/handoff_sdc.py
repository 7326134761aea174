#!/usr/bin/env python3
"""Hand-off constraints with numbers: a level's sign-off constraints of one
mode, in which each port budget counts from the clock arrival at a register
of the final layout, written for one corner with that arrival as a number,
so that any SDC timer reads them without the procedures of sign-off.

An input delay counts from the reference register's clock arrival, so the
arrival is added to it. An output delay ends there, so it is subtracted. The
timer takes the early arrival for -min and the late one for -max, on inputs
and outputs alike."""
import argparse
import hashlib
import os
import re
import sys

from layout_run import RunError, run_corners, run_script

ARRIVAL_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+([^\[\]\s]+)\]\s*$")
ARRIVAL_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(min|max)\s+"
                          r"(-?[0-9.]+)\s+(.*)$")
FORBIDDEN = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|^\s*source\b")


class RewriteError(Exception):
    pass


def time_mode(args, mode, sdc, corner):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ)
    env.update({
        "LEVEL_CORNER": corner,
        "LEVEL_LIBS": " ".join(os.path.abspath(path) for lib_corner, path in args.lib if lib_corner == corner),
        "LEVEL_NETLIST": os.path.abspath(args.netlist),
        "LEVEL_TOP": args.level,
        "LEVEL_SPEF": os.path.abspath(args.spef),
        "LEVEL_SDC": os.path.abspath(sdc),
        "ENDPOINTS_FILE": os.path.join(work, "endpoints.txt"),
        "HANDOFF_WORK": work,
    })
    lines, log_path = run_script(args.sta, "handoff_sdc.tcl", env, work, "handoff_sdc", args.timeout)
    references = {}
    done = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "HANDOFF":
            continue
        if fields[1] == "reference" and len(fields) == 6:
            clock, pin = fields[2], fields[3]
            try:
                references[clock] = (None if pin == "-" else pin, float(fields[4]), float(fields[5]))
            except ValueError:
                raise RunError(f"{mode} {corner}: unread line: {line.strip()} ({log_path})")
        elif fields[1] == "DONE" and len(fields) == 2:
            done = True
        else:
            raise RunError(f"{mode} {corner}: unread line: {line.strip()} ({log_path})")
    if not done:
        raise RunError(f"{mode} {corner}: reference arrivals not finished ({log_path})")
    if not references:
        raise RunError(f"{mode} {corner}: no clock found ({log_path})")
    return references


def clock_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def arrival_block(indent, references, corner):
    block = [
        f"{indent}# Port budgets count from the clock arrival at one register of this layout,",
        f"{indent}# the one nearest the mean of the clock's registers, in ps at {corner}: early",
        f"{indent}# for -min and late for -max. Input delays add it and output delays subtract it.",
    ]
    clocks = sorted(references, key=clock_order)
    for clock in clocks:
        pin = references[clock][0]
        block.append(f"{indent}# {clock}: {pin if pin else 'no reference register, arrival 0'}")
    block.append(f"{indent}set_propagated_clock [all_clocks]")
    for side, index in (("early", 1), ("late", 2)):
        values = " ".join(f"{clock} {references[clock][index]:.4f}" for clock in clocks)
        block.append(f"{indent}array set {side}_arrival {{{values}}}")
    return block


def rewrite(sdc, references, corner):
    """the sign-off constraints' text with the reference pins of at_mean_arrival replaced by arrivals"""
    with open(sdc) as stream:
        lines = stream.read().splitlines()
    arrival_variables = set()
    sources = 0
    delays = 0
    out = []
    for number, line in enumerate(lines, 1):
        where = f"{sdc}:{number}"
        if ARRIVAL_SOURCE.match(line):
            sources += 1
            out += arrival_block(re.match(r"\s*", line).group(0), references, corner)
            continue
        match = ARRIVAL_SET.match(line)
        if match:
            indent, variable, clock = match.groups()
            arrival_variables.add(variable)
            out.append(f"{indent}set {variable} {clock}")
            continue
        match = ARRIVAL_DELAY.match(line)
        if match:
            indent, command, variable, side, value, rest = match.groups()
            if variable not in arrival_variables:
                raise RewriteError(f"{where}: ${variable} is not set from at_mean_arrival")
            if re.search(r"(^|\s)-(min|max|clock|reference_pin)\b", rest):
                raise RewriteError(f"{where}: a delay must name one side and no other clock")
            sign = "+" if command == "set_input_delay" else "-"
            arrival = "early_arrival" if side == "min" else "late_arrival"
            out.append(f"{indent}{command} -clock ${variable} -{side} [expr {{{value} {sign} ${arrival}(${variable})}}] {rest}")
            delays += 1
            continue
        if FORBIDDEN.search(line) or any(f"${variable}" in line for variable in arrival_variables):
            raise RewriteError(f"{where}: unread use of the sign-off procedures: {line.strip()}")
        out.append(line)
    if sources != 1:
        raise RewriteError(f"{sdc}: the sign-off procedures are sourced {sources} times, not once")
    if not delays:
        raise RewriteError(f"{sdc}: no port delay counts from at_mean_arrival")
    return out, delays


def inputs_digest(args, paths):
    """of every input and of the scripts, so that unchanged files are not written again"""
    hasher = hashlib.sha256(repr((args.level, args.mode, args.lib, args.corners)).encode())
    scripts = os.path.dirname(os.path.abspath(__file__))
    for path in paths + [os.path.join(scripts, name) for name in ("handoff_sdc.py", "handoff_sdc.tcl", "level_timing.tcl")]:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--level", required=True, help="the level's module, dmt_port or dmt_top")
    parser.add_argument("--layout", required=True, help="the configuration's layout folder")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="timing views of the blocks, for a top")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--output", required=True, help="folder for LEVEL.MODE.CORNER.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.netlist = os.path.join(args.layout, "final.v")
    args.spef = os.path.join(args.layout, "final.spef")

    paths = [args.netlist, args.spef] + [sdc for _, sdc in args.mode] + [path for _, path in args.lib]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"CHECK FAIL: missing file {' '.join(missing)}")
        return 1

    outputs = [os.path.join(args.output, f"{args.level}.{mode}.{corner}.sdc")
               for mode, _ in args.mode for corner in args.corners]
    stamp = os.path.join(args.output, "inputs.sha")
    digest = inputs_digest(args, paths)
    if all(os.path.isfile(path) for path in outputs + [stamp]):
        with open(stamp) as stream:
            if stream.read().strip() == digest:
                print(f"{args.output}: up to date")
                return 0
    for path in outputs + [stamp]:
        if os.path.exists(path):
            os.remove(path)

    jobs = [((mode, corner), time_mode, (args, mode, sdc, corner)) for mode, sdc in args.mode for corner in args.corners]
    results, failures = run_corners(jobs, args.jobs)
    os.makedirs(args.output, exist_ok=True)
    layout = os.path.basename(os.path.normpath(args.layout))
    for mode, sdc in args.mode:
        for corner in args.corners:
            if (mode, corner) not in results:
                continue
            references = results[(mode, corner)]
            try:
                text, delays = rewrite(sdc, references, corner)
            except (OSError, RewriteError) as error:
                failures.append(str(error))
                continue
            path = os.path.join(args.output, f"{args.level}.{mode}.{corner}.sdc")
            header = [f"# generated by scripts/handoff_sdc.py from {sdc} and the final layout of {layout}",
                      f"# at {corner}; do not edit"]
            with open(path, "w") as stream:
                stream.write("\n".join(header + text) + "\n")
            arrivals = ", ".join(f"{clock} {values[1]:.1f}/{values[2]:.1f}"
                                 for clock, values in sorted(references.items(), key=lambda item: clock_order(item[0]))
                                 if values[0])
            print(f"{os.path.basename(path)}: {delays} delay lines, arrivals early/late {arrivals}")
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    with open(stamp, "w") as stream:
        stream.write(digest + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
