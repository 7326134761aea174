#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {args.top}")

    head = f"module {args.top} ({', '.join(ports)});"
    open(args.output, "w").write(text[:header.start()] + head + body + text[end:])


if __name__ == "__main__":
    main()
