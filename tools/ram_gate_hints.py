#!/usr/bin/env python3
# ============================================================================
# ram_gate_hints.py  RAM clock gates in the synthesis stages
# ============================================================================
"""Copy the stage netlists that synthesis writes as hints for the equivalence
checker, with the RAM clock gates of the ECO netlist added to each stage: a
gate of the RTL's cell in front of every RAM, enabled by the RAM's chip enable,
with the root gates' test enable, named as in the patched RTL. The hints then
lead from the patched RTL to the ECO netlist. The checker believes nothing in
them, so a wrong edit can only cost a proof, never make one."""

import argparse
import re
import shutil
import sys
from pathlib import Path

RAM = re.compile(r"^(\s*)(fakeram7_\w+)\s+(\\\S+|\w+)\s+\((.*)\);\s*$")
ROOT_GATE = re.compile(r"^\s*ICG\w+\s+\S+\s+\(.*\.SE\(([^()]*)\)")


def pin(connections, name):
    match = re.search(rf"\.{name}\(((?:[^()]|\([^()]*\))*)\)", connections)
    return match.group(1) if match else None


def edit(text, gate_cell, path):
    """The stage's text with a gate in front of each RAM, and the count."""
    lines = text.split("\n")
    test_enables = {match.group(1) for match in map(ROOT_GATE.match, lines) if match}
    if len(test_enables) != 1:
        sys.exit(f"ram_gate_hints: FAIL {path}: root gate test enables {sorted(test_enables)}")
    test_enable = test_enables.pop()

    out = []
    wires = []
    count = 0
    for line in lines:
        match = RAM.match(line)
        if not match:
            out.append(line)
            continue
        indent, cell, name, connections = match.groups()
        wrapper = re.fullmatch(r"\\?(.*)u_ram", name)
        clock = pin(connections, "clk")
        enable = pin(connections, "ce_in")
        if not wrapper or clock is None or enable is None:
            sys.exit(f"ram_gate_hints: FAIL {path}: RAM {name} has no wrapper, clock or chip enable")
        gated = f"\\{wrapper.group(1)}ram_clk "
        gate = f"\\{wrapper.group(1)}u_ram_gate.u_icg "
        wires.append(f"{indent}wire {gated};")
        out.append(f"{indent}{gate_cell} {gate} (.GCLK({gated}),.CLK({clock}),.ENA({enable}),.SE({test_enable}));")
        out.append(line.replace(f".clk({clock})", f".clk({gated})", 1))
        count += 1

    # The new wires go in front of the first instance, after the declarations
    first = next(i for i, line in enumerate(out) if RAM.match(line) or " u_ram_gate.u_icg " in line)
    while first > 0 and not out[first - 1].strip().startswith(("wire", "input", "output", "reg")):
        first -= 1
    return "\n".join(out[:first] + wires + out[first:]), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", help="stage folder of a synthesis")
    parser.add_argument("--output", required=True)
    parser.add_argument("--gate-cell", required=True, help="the clock gate cell of the RTL")
    parser.add_argument("--rams", type=int, required=True, help="RAMs expected in each stage")
    args = parser.parse_args()

    source = Path(args.stages)
    ladder = source / "ladder.txt"
    if not ladder.is_file():
        sys.exit(f"ram_gate_hints: FAIL no {ladder}")
    target = Path(args.output)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    stages = [line.split("\t")[2] for line in ladder.read_text().splitlines()
              if line.startswith("stage\t")]
    for stage in stages:
        path = target / stage
        text, count = edit(path.read_text(), args.gate_cell, path)
        if count != args.rams:
            sys.exit(f"ram_gate_hints: FAIL {path}: {count} RAMs, {args.rams} expected")
        path.write_text(text)
    print(f"ram_gate_hints: {args.rams} RAM gates added to each of {len(stages)} stages in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
