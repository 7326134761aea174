import os
import shlex
import subprocess
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class RunError(Exception):
    pass


def add_layout_arguments(parser):
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tree-fanout", type=int, default=64)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)


def missing_inputs(args):
    paths = [args.def_file, args.sdc] + args.lef + [path for _, path in args.lib]
    if args.spef:
        paths.append(args.spef)
    return [path for path in paths if not os.path.isfile(path)]


def run_layout_script(args, script, corner, name, extra_env=None):
    """lines that a Tcl script printed after loading the layout at one corner"""
    env = dict(os.environ)
    env.update({
        "CHECK_DEF": os.path.abspath(args.def_file),
        "CHECK_SPEF": os.path.abspath(args.spef) if args.spef else "",
        "CHECK_SDC": os.path.abspath(args.sdc),
        "CHECK_LEFS": " ".join(os.path.abspath(path) for path in args.lef),
        "CHECK_LIBS": " ".join(os.path.abspath(path) for lib_corner, path in args.lib if lib_corner == corner),
        "CHECK_CORNER": corner,
        "CHECK_TREE_FANOUT": str(args.tree_fanout),
        "CHECK_PROPAGATE": "auto",
        "CHECK_DERATES": "keep",
    })
    env.update(extra_env or {})
    return run_script(args.openroad, script, env, args.work, f"{name}_{corner}", args.timeout)


def run_script(tool, script, env, work, name, timeout):
    """lines that a Tcl script printed in the timer, which must exit cleanly"""
    os.makedirs(work, exist_ok=True)
    log_path = os.path.join(work, f"{name}.log")
    command = shlex.split(tool) + ["-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, script)]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise RunError(f"{name} timed out after {timeout} s ({log_path})")
    except OSError as error:
        raise RunError(f"{name}: timer did not start: {error}")
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    if status != 0:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        raise RunError(f"{name}: exit {status}, {(errors or ['no message'])[-1].strip()} ({log_path})")
    return lines, log_path


def run_corners(jobs, workers=2):
    """run (key, function, arguments) jobs two at a time; results by key, and the errors"""
    results = {}
    errors = []
    with ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [(key, pool.submit(function, *arguments)) for key, function, arguments in jobs]
        for key, future in futures:
            try:
                results[key] = future.result()
            except RunError as error:
                errors.append(str(error))
    return results, errors


def layout_notes(lines):
    """parasitics and clock mode that the loader reported"""
    notes = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "CHECK" and fields[1] in ("parasitics", "clocks", "derates"):
            notes[fields[1]] = fields[2]
    return notes
