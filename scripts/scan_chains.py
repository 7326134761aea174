#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

from layout_run import RunError, run_script
from netlist import ParseError, expression_bits, read_modules

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
FOLLOWED = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


class Connectivity:
    """loads and drivers of every net of one module"""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.outputs = {}
        for index, (master, name, pins) in enumerate(module.instances):
            if master in modules:
                sub = modules[master]
                for pin, text in pins.items():
                    nets = expression_bits(module, text)
                    ports = sub.bits(pin)
                    if len(nets) != len(ports):
                        raise TraceError(f"{name}.{pin}: {len(nets)} bits for {len(ports)}")
                    for net, port in zip(nets, ports):
                        if sub.directions.get(pin) == "input":
                            self.loads.setdefault(net, []).append(("block", index, port))
                        else:
                            self.outputs[(index, port)] = net
                continue
            for pin, text in pins.items():
                nets = expression_bits(module, text)
                if len(nets) != 1:
                    # a macro's bus takes no part in a chain
                    continue
                if pin in OUTPUT_PINS:
                    self.outputs[(index, pin)] = nets[0]
                else:
                    self.loads.setdefault(nets[0], []).append(("cell", index, pin))
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.loads.setdefault(source, []).append(("assign", target, None))
        self.output_ports = {bit for port, direction in module.directions.items() if direction == "output"
                             for bit in module.bits(port)}

    def next_elements(self, net):
        """chain elements reached from a net through buffers, inverters and assignments, with their parity"""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if net in self.output_ports and net.startswith("scan_out"):
                found.append(("port", net, parity))
            for kind, reference, pin in self.loads.get(net, []):
                if kind == "assign":
                    frontier.append((reference, parity))
                    continue
                master, name, _ = self.module.instances[reference]
                if kind == "block":
                    if pin.startswith("scan_in"):
                        found.append(("block", (reference, pin), parity))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", reference, parity))
                elif pin == "A" and FOLLOWED.match(master) and (reference, "Y") in self.outputs:
                    frontier.append((self.outputs[(reference, "Y")], parity ^ bool(INVERTING.match(master))))
        return found


def trace_module(modules, name, chains, inner):
    """each chain from scan_in[k]: (length, inversions, end port, own flops in order)"""
    module = modules[name]
    links = Connectivity(module, modules)
    results = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        flops = []
        visited = set()
        while True:
            elements = links.next_elements(net)
            if len(elements) != 1:
                where = flops[-1] if flops else net
                what = "ends nowhere" if not elements else f"forks into {len(elements)}"
                raise TraceError(f"{name} chain {chain} {what} after {where}")
            kind, reference, step = elements[0]
            parity ^= step
            if kind == "port":
                results[chain] = (length, parity, reference, flops)
                break
            if kind == "flop":
                if reference in visited:
                    raise TraceError(f"{name} chain {chain} loops at {module.instances[reference][1]}")
                visited.add(reference)
                master, flop_name, _ = module.instances[reference]
                flops.append(flop_name)
                length += 1
                if (reference, "QN") in links.outputs:
                    net = links.outputs[(reference, "QN")]
                    parity ^= 1
                elif (reference, "Q") in links.outputs:
                    net = links.outputs[(reference, "Q")]
                else:
                    raise TraceError(f"{name} chain {chain}: {flop_name} drives nothing")
                continue
            index, port = reference
            block = module.instances[index]
            inner_chain = int(re.search(r"\[(\d+)\]", port).group(1))
            if block[0] not in inner or inner_chain not in inner[block[0]]:
                raise TraceError(f"{name} chain {chain} enters {block[1]}.{port}, which holds no traced chain")
            inner_length, inner_parity, inner_end, _ = inner[block[0]][inner_chain]
            length += inner_length
            parity ^= inner_parity
            if (index, inner_end) not in links.outputs:
                raise TraceError(f"{name} chain {chain}: {block[1]}.{inner_end} drives nothing")
            net = links.outputs[(index, inner_end)]
    return results, links


def netlist_of(path, args, work, name):
    """a netlist for the simulator, written from a DEF where one is given"""
    if not path.endswith(".def"):
        return path
    output = os.path.abspath(os.path.join(work, f"{name}.v"))
    env = dict(os.environ)
    # a macro view that is absent and needed stops the DEF reader with an error of its own
    lefs = [os.path.abspath(lef) for lef in args.lef if os.path.isfile(lef)]
    env.update({"CHECK_DEF": os.path.abspath(path), "CHECK_NETLIST": output, "CHECK_LEFS": " ".join(lefs)})
    run_script(args.openroad, "def_netlist.tcl", env, work, f"{name}_netlist", args.timeout)
    if not os.path.isfile(output):
        raise RunError(f"no netlist written from {path}")
    return output


def simulate(args, sim_command, netlists, cycles, chains, work):
    """bits into and out of every chain at each cycle, chain 0 first"""
    command = shlex.split(sim_command.replace("NETLISTS", " ".join(netlists))) + [f"+shift_cycles={cycles}"]
    log_path = os.path.join(work, "shift.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise RunError(f"shift simulation timed out after {args.timeout} s ({log_path})")
    except OSError as error:
        raise RunError(f"simulator did not start: {error}")
    if status != 0:
        raise RunError(f"simulator exit {status} ({log_path})")
    samples = []
    done = False
    with open(log_path, errors="replace") as log:
        for line in log:
            fields = line.split()
            if not fields or fields[0] != "SCAN":
                continue
            if fields[1:] == ["DONE"]:
                done = True
            elif len(fields) == 4 and len(fields[2]) == len(fields[3]) == chains:
                samples.append((fields[2][::-1].lower(), fields[3][::-1].lower()))
            else:
                raise RunError(f"unread line: {line.strip()}")
    if not done or len(samples) != cycles:
        raise RunError(f"{len(samples)} of {cycles} shift cycles seen ({log_path})")
    return samples


def measure(samples, chain, longest):
    """delay and inversion at which the chain output repeats its input, and the cycles that disagree"""
    inputs = [sample[0][chain] for sample in samples]
    outputs = [sample[1][chain] for sample in samples]
    for delay in range(1, longest + 1):
        compared = [(inputs[cycle - delay], outputs[cycle]) for cycle in range(delay, len(samples))]
        if any(bit_out not in "01" for _, bit_out in compared):
            continue
        for inverted in (0, 1):
            if all((bit_in == bit_out) != bool(inverted) for bit_in, bit_out in compared):
                return delay, inverted, len(compared)
    unknown = sum(bit not in "01" for bit in outputs[longest:])
    return None, None, unknown


def check_level(args, top, chains_wanted, paths, sim_command):
    """rows of one level's table, its notes and the reasons it failed"""
    work = os.path.join(args.work, top)
    os.makedirs(work, exist_ok=True)
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        return [], [], [f"{top}: missing file {' '.join(missing)}"]

    try:
        netlists = [netlist_of(path, args, work, f"netlist_{index}") for index, path in enumerate(paths)]
        modules = {}
        for path in netlists:
            modules.update(read_modules(path))
        if top not in modules:
            raise TraceError(f"no module {top} in the netlists")
        inner = {}
        if top != args.partition and any(master == args.partition for master, _, _ in modules[top].instances):
            if args.partition not in modules:
                raise TraceError(f"{args.partition} is instantiated but not among the netlists")
            inner[args.partition], _ = trace_module(modules, args.partition, args.partition_chains, {})
        chains, _ = trace_module(modules, top, chains_wanted, inner)
    except (ParseError, TraceError, RunError) as error:
        return [], [], [f"{top}: {error}"]

    # every flop of each level is on a chain, but the synchronizers left out by design
    failures = []
    notes = []
    for name in [top] + list(inner):
        module = modules[name]
        traced = set()
        for _, _, _, flops in (chains if name == top else inner[name]).values():
            traced.update(flops)
        scan = [flop for master, flop, _ in module.instances if SCAN_FLOP.match(master)]
        plain = [flop for master, flop, _ in module.instances if PLAIN_FLOP.match(master)]
        off_chain = [flop for flop in scan if flop not in traced]
        unexpected = [flop for flop in plain if not fnmatch.fnmatch(flop, args.unscanned)]
        notes.append(f"{name}: {len(scan)} scan flops, {len(traced)} on chains, "
                     f"{len(plain) - len(unexpected)} unscanned synchronizers")
        if off_chain:
            failures.append(f"{name}: {len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
        if unexpected:
            failures.append(f"{name}: {len(unexpected)} flops not scanned, such as {unexpected[0]}")

    longest = max(length for length, _, _, _ in chains.values())
    cycles = longest + args.margin
    try:
        samples = simulate(args, sim_command, netlists, cycles, chains_wanted, work)
    except RunError as error:
        return [], notes, failures + [f"{top}: {error}"]

    rows = []
    for chain in range(chains_wanted):
        length, parity, _, _ = chains[chain]
        delay, inverted, compared = measure(samples, chain, cycles - args.margin // 2)
        if delay is None:
            failures.append(f"{top} chain {chain}: scan_out never repeats scan_in ({compared} unknown samples)")
            rows.append((top, chain, length, None, None, None, False))
            continue
        if delay != length:
            failures.append(f"{top} chain {chain}: {delay} shifts for {length} flops")
        elif inverted != parity:
            failures.append(f"{top} chain {chain}: inversion {inverted} against {parity} by the netlist")
        rows.append((top, chain, length, delay, inverted, compared, delay == length and inverted == parity))
    return rows, notes, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("MODULE", "CHAINS", "NETLISTS", "SIM_COMMAND"),
                        help="netlists or DEFs, the level's own first; NETLISTS in the command stands for them")
    parser.add_argument("--partition", default="dmt_port")
    parser.add_argument("--partition-chains", type=int, default=8)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--unscanned", default="*reset_sync*")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    rows = []
    notes = []
    failures = []
    for top, chains, paths, sim_command in args.level:
        level_rows, level_notes, level_failures = check_level(args, top, int(chains), paths.split(), sim_command)
        rows += level_rows
        notes += level_notes
        failures += level_failures

    print(f"{'level':9} {'chain':>5} {'length':>7} {'shifted':>8} {'inverts':>8} {'compared':>9}  result")
    for top, chain, length, delay, inverted, compared, good in rows:
        if delay is None:
            print(f"{top:9} {chain:5d} {length:7d} {'-':>8} {'-':>8} {'-':>9}  FAIL")
        else:
            print(f"{top:9} {chain:5d} {length:7d} {delay:8d} {'yes' if inverted else 'no':>8} {compared:9d}  "
                  f"{'pass' if good else 'FAIL'}")
    print("length and inversion are traced in the netlist; shifted and inverts are read from the simulation")
    for line in dict.fromkeys(notes):
        print(line)
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
