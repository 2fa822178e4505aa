#!/usr/bin/env python3
# ==============================================================================
# drop_output.py  turn output ports of a netlist into wires
# ==============================================================================
"""Copy a flat Verilog netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def drop(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"drop_output: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_output: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, found = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if not found:
            raise SystemExit(f"drop_output: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as copy:
        copy.write(drop(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
