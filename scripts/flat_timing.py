#!/usr/bin/env python3
import argparse
import os
import sys

from layout_run import RunError, run_corners, run_script


def run_mode(args, mode, top_sdc, port_sdc, corner):
    env = dict(os.environ)
    env.update({
        "FLAT_CORNER": corner,
        "FLAT_TOP": args.top,
        "FLAT_LIBS": " ".join(os.path.abspath(path) for lib_corner, path in args.lib if lib_corner == corner),
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_PORT_NETLIST": os.path.abspath(args.port_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef),
        "FLAT_PORT_SPEF": os.path.abspath(args.port_spef),
        "FLAT_TOP_SDC": " ".join(os.path.abspath(path) for path in top_sdc.split()),
        "FLAT_PORT_SDC": " ".join(os.path.abspath(path) for path in port_sdc.split()),
        "FLAT_INSTANCES": " ".join(args.instances),
        "FLAT_SEQ_DIR": os.path.abspath(args.seq_dir),
    })
    if args.endpoints:
        os.makedirs(args.endpoints, exist_ok=True)
        env["FLAT_ENDPOINTS"] = os.path.abspath(os.path.join(args.endpoints, f"endpoints_{mode}_{corner}.txt"))
    lines, log_path = run_script(args.sta, "flat_timing.tcl", env, args.work, f"flat_{mode}_{corner}", args.timeout)
    slacks = {}
    annotation = None
    exceptions = 0
    unclocked = None
    done = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "FLAT":
            continue
        if fields[1] == "slack" and len(fields) == 6:
            value = None if fields[4] == "none" else float(fields[4])
            slacks.setdefault(fields[2], {})[fields[3]] = (value, fields[5])
        elif fields[1] == "annotation" and len(fields) in (5, 6):
            annotation = (int(fields[2]), int(fields[4]), fields[5] if len(fields) == 6 else "")
        elif fields[1] == "exceptions" and len(fields) == 5 and fields[4]:
            exceptions += 1
        elif fields[1] == "unclocked" and len(fields) == 4:
            unclocked = (int(fields[2]), fields[3])
        elif fields[1] == "DONE":
            done = True
        else:
            raise RunError(f"flat {mode} {corner}: unread line: {line.strip()}")
    if not done:
        raise RunError(f"flat {mode} {corner}: report not finished ({log_path})")
    if annotation is None:
        raise RunError(f"flat {mode} {corner}: no parasitic annotation report ({log_path})")
    if unclocked is None:
        raise RunError(f"flat {mode} {corner}: no count of unclocked flops ({log_path})")
    if unclocked[0]:
        raise RunError(f"flat {mode} {corner}: {unclocked[0]} flops see no rising clock, such as {unclocked[1]}")
    if exceptions != len(args.instances):
        raise RunError(f"flat {mode} {corner}: partition exceptions replayed with its clocks found on "
                       f"{exceptions} of {len(args.instances)} copies")
    return slacks, annotation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--top", default="dmt_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--port-spef", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "TOP_SDC", "PORT_SDC"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--seq-dir", required=True, help="sequential libraries, clock gate arcs without the scan_en condition")
    parser.add_argument("--work", required=True)
    parser.add_argument("--endpoints", help="folder for every failing setup endpoint of each mode and corner")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--setup-margin", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "PS"),
                        help="least setup slack of every clock in that mode and corner, in place of 0")
    args = parser.parse_args()

    paths = [args.top_netlist, args.port_netlist, args.top_spef, args.port_spef]
    paths += [os.path.join(args.seq_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
              for vt in ("RVT", "LVT", "SLVT") for corner in args.corners]
    paths += [path for _, top_sdc, port_sdc in args.mode for path in (top_sdc + " " + port_sdc).split()]
    paths += [path for _, path in args.lib]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"CHECK FAIL: missing file {' '.join(missing)}")
        return 1

    jobs = [((mode, corner), run_mode, (args, mode, top_sdc, port_sdc, corner))
            for mode, top_sdc, port_sdc in args.mode for corner in args.corners]
    results, failures = run_corners(jobs)

    print(f"{'mode':6} {'corner':6} {'clock':10} {'setup ps':>9} {'hold ps':>9}  result  worst setup endpoint")
    for mode, _, _ in args.mode:
        for corner in args.corners:
            if (mode, corner) not in results:
                print(f"{mode:6} {corner:6} {'-':10} {'-':>9} {'-':>9}  FAIL    not timed")
                continue
            slacks, annotation = results[(mode, corner)]
            loaded, _, example = annotation
            if loaded:
                failures.append(f"{mode} {corner}: {loaded} loaded nets without parasitics, such as at {example}")
            # the lane clocks are alike, so they share a row that names the worst of them
            families = {}
            for clock, checks in slacks.items():
                family = "rx_clk_*" if clock.startswith("rx_clk_") else clock
                for check, (value, endpoint) in checks.items():
                    if value is None:
                        continue
                    kept = families.setdefault(family, {}).get(check)
                    if kept is None or value < kept[0]:
                        families[family][check] = (value, endpoint, clock)
            least = {"setup": 0.0, "hold": 0.0}
            for margin_mode, margin_corner, margin in args.setup_margin:
                if (margin_mode, margin_corner) == (mode, corner):
                    least["setup"] = float(margin)
            for family in sorted(families):
                setup = families[family].get("setup", (None, "-", family))
                hold = families[family].get("hold", (None, "-", family))
                good = all(value >= least[check] for check, (value, _, _) in (("setup", setup), ("hold", hold))
                           if value is not None)
                for check, (value, endpoint, clock) in (("setup", setup), ("hold", hold)):
                    if value is not None and value < least[check]:
                        failures.append(f"{mode} {corner} {clock} {check} {value:.1f} ps at {endpoint}"
                                        + (f", under the margin of {least[check]:g} ps" if least[check] else ""))
                text = [f"{value:9.1f}" if value is not None else f"{'-':>9}" for value, _, _ in (setup, hold)]
                print(f"{mode:6} {corner:6} {family:10} {text[0]} {text[1]}  {'pass' if good else 'FAIL':6}  {setup[1]}")
    if len(failures) > 6:
        failures = failures[:6] + [f"{len(failures) - 6} more"]
    print(f"both levels' netlists linked from {args.top}, the partition's parasitics read under "
          f"{', '.join(args.instances)}, clocks propagated, with the SDC's derates")
    if failures:
        print("CHECK FAIL: " + "; ".join(failures))
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
