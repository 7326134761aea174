#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

SIGNAL = re.compile(r"^XRESET signal (\S+) unknown (\d+) first_ns (\S+) last_unknown_ns (\S+)$")
WINDOW = re.compile(r"^XRESET window_ns (\S+) (\S+) samples (\d+)$")
READS = re.compile(r"^XRESET reads (\d+) of (\d+) unknown_read_data (\d+)$")


def run_one(name, inputs, command, work, timeout):
    """rows of one simulation, and the reasons it failed"""
    missing = [path for path in inputs.split() if not os.path.isfile(path)]
    if missing:
        return [], [f"{name}: missing file {' '.join(missing)}"]
    log_path = os.path.join(work, f"{name}.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return [], [f"{name}: timed out after {timeout} s ({log_path})"]
    except OSError as error:
        return [], [f"{name}: simulator did not start: {error}"]
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log]
    if status != 0:
        return [], [f"{name}: simulator exit {status} ({log_path})"]
    if "XRESET DONE" not in lines:
        return [], [f"{name}: the harness did not finish ({log_path})"]

    rows = []
    failures = []
    window = None
    reads = None
    for line in lines:
        if not line.startswith("XRESET ") or line == "XRESET DONE":
            continue
        found = SIGNAL.match(line)
        if found:
            signal, unknown, first = found.group(1), int(found.group(2)), float(found.group(3))
            rows.append((name, signal, unknown, "-" if first < 0 else f"{first:.1f}"))
            if unknown:
                failures.append(f"{name}: {signal} unknown in {unknown} samples from {first:.1f} ns")
            continue
        found = WINDOW.match(line)
        if found:
            window = (float(found.group(1)), float(found.group(2)), int(found.group(3)))
            continue
        found = READS.match(line)
        if found:
            reads = tuple(int(value) for value in found.groups())
            continue
        failures.append(f"{name}: unread line: {line}")
    if window is None or reads is None or not rows:
        failures.append(f"{name}: harness summary incomplete ({log_path})")
        return rows, failures
    if window[2] == 0:
        failures.append(f"{name}: no samples taken")
    if reads[0] != reads[1]:
        failures.append(f"{name}: {reads[1] - reads[0]} of {reads[1]} register reads got no acknowledge")
    if reads[2]:
        failures.append(f"{name}: read data unknown in {reads[2]} acknowledged samples")
    rows.append((name, f"register reads {reads[0]}/{reads[1]}", reads[2], "-"))
    print(f"{name}: window {window[0]:.1f} to {window[1]:.1f} ns, {window[2]} core cycles sampled")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "INPUTS", "COMMAND"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    rows = []
    failures = []
    for name, inputs, command in args.run:
        run_rows, run_failures = run_one(name, inputs, command, args.work, args.timeout)
        rows += run_rows
        failures += run_failures

    print(f"{'run':14} {'output':26} {'unknown':>8} {'first unknown ns':>17}  result")
    for name, signal, unknown, first in rows:
        print(f"{name:14} {signal:26} {unknown:8d} {first:>17}  {'FAIL' if unknown else 'pass'}")
    print("scan_out is not checked, since it carries flop contents in functional mode")
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
