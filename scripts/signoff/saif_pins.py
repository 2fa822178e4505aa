#!/usr/bin/env python3
# ==============================================================================
# saif_pins.py  Net activity of a flat netlist onto cell pins
# ==============================================================================
"""Rewrite a net-level SAIF of a flat netlist as pin activity of its cells.

The timer annotates a SAIF entry only where it names a pin of the instance
that holds it, so the simulator's net toggles are copied onto every cell pin
on the net. Instances that the simulator dumped itself (the RAM macros) are
kept as they are.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*)$")
SPECIAL = re.compile(r"([.\[\]$/\\])")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_saif(path, scope):
    """Durations of the nets directly under the scope and the raw text of
    every instance below it."""
    text = open(path).read()
    header = text[: text.index("(INSTANCE")]
    nets = {}
    kept = []
    depth_of_scope = len(scope)
    pattern = re.compile(r"\(INSTANCE\s+(\S+)|\(NET\b|\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)(?:\s+\(TC\s+(\d+)\))?(?:\s+\(IG\s+(\d+)\))?\s*\)|\)")
    names = []
    level = 0
    inner_start = None
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("(INSTANCE"):
            names.append((unescape(match.group(1)), level))
            level += 1
            if len(names) == depth_of_scope + 1 and [n for n, _ in names[:depth_of_scope]] == scope:
                inner_start = match.start()
        elif token.startswith("(NET"):
            level += 1
        elif token == ")":
            level -= 1
            if names and names[-1][1] == level:
                names.pop()
                if len(names) == depth_of_scope and inner_start is not None:
                    kept.append(text[inner_start : match.end()])
                    inner_start = None
        elif match.group(2):
            if [n for n, _ in names] == scope:
                values = tuple(int(v) if v else 0 for v in match.groups()[2:7])
                nets[unescape(match.group(2))] = values
    return header, nets, kept


def parse_netlist(path, top):
    """Cell instances of the top module with their pin-to-net connections."""
    cells = []
    statement = ""
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                in_top = stripped.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if stripped.startswith("endmodule"):
                break
            if stripped.startswith(("input", "output", "inout", "wire", "assign")) or not stripped:
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                match = CELL.match(statement)
                statement = ""
                if not match:
                    continue
                master, name, body = match.groups()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*|\{[^}]*\})\s*\)", body):
                    pins[pin.group(1)] = pin.group(2)
                cells.append((master, net_name(name), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="net-level SAIF from the simulator")
    parser.add_argument("netlist", help="the flat netlist that was simulated")
    parser.add_argument("output", help="pin-level SAIF to write")
    parser.add_argument("--scope", default="douz_gme_tb/dut", help="instance path of the netlist")
    parser.add_argument("--top", default="douz_gme", help="top module of the netlist")
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets, kept = parse_saif(args.saif, scope)
    if not nets:
        print(f"saif_pins: no nets under {args.scope} in {args.saif}", file=sys.stderr)
        return 1
    cells = parse_netlist(args.netlist, args.top)
    if not cells:
        print(f"saif_pins: no cells of {args.top} in {args.netlist}", file=sys.stderr)
        return 1

    kept_names = set()
    for block in kept:
        kept_names.add(unescape(block.split()[1]))

    written = 0
    missing = 0
    with open(args.output, "w") as out:
        out.write(header)
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n")
        for net, (t0, t1, tx, tc, ig) in nets.items():
            out.write(f"({escape(net)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG {ig}))\n")
        out.write(")\n")
        for block in kept:
            out.write(block + "\n")
        for master, name, pins in cells:
            if name in kept_names:
                continue
            entries = []
            for pin, net in pins.items():
                net = net_name(net)
                if net.startswith("{") or not net:
                    continue
                if net in nets:
                    t0, t1, tx, tc, ig = nets[net]
                    entries.append(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG {ig}))")
                    written += 1
                elif not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    missing += 1
            if entries:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")
    print(f"saif_pins: {len(cells)} cells, {written} pins annotated, {missing} pins on nets without activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
