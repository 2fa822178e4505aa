#!/usr/bin/env python3
# ==============================================================================
# vt_share.py  threshold-voltage shares of a netlist or DEF
# ==============================================================================
"""Count standard cells by threshold flavour and hold SLVT to a share."""

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s+\\?([\w.$\[\]]+)")
DEF_CELL = re.compile(r"^\s*-\s+\\?(\S+)\s+(\w+_ASAP7_75t_(SL|L|R|SRAM))\b")


def count(path, exclude=None):
    opener = gzip.open if path.endswith(".gz") else open
    is_def = re.search(r"\.def(\.gz)?$", path) is not None
    flavours, excluded = Counter(), 0
    with opener(path, "rt") as netlist:
        for line in netlist:
            match = (DEF_CELL if is_def else VERILOG_CELL).match(line)
            if not match:
                continue
            name, cell, flavour = (match.group(1), match.group(2), match.group(3)) if is_def else \
                                  (match.group(3), match.group(1), match.group(2))
            if PHYSICAL.match(cell):
                continue
            if exclude and name.startswith(exclude):
                excluded += 1
                continue
            flavours[FLAVOURS[flavour]] += 1
    return flavours, excluded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--output", help="also write the table here")
    parser.add_argument("--exclude", help="instance name prefix of cells left out, such as spare cells")
    args = parser.parse_args()

    flavours, excluded = count(args.netlist, args.exclude)
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: no standard cells found in {args.netlist}", file=sys.stderr)
        return 1

    lines = [f"{'flavour':<8} {'cells':>8} {'share':>8}"]
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour]:
            lines.append(f"{flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>7.1f}%")
    lines.append(f"{'total':<8} {total:>8}")
    if args.exclude:
        lines.append(f"{excluded} cells named {args.exclude}* left out")
    slvt = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if slvt <= args.max_slvt else "FAIL"
    lines.append(f"SLVT share {slvt:.1f}% against at most {args.max_slvt:g}%: {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as report:
            report.write(text + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
