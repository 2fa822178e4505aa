#!/usr/bin/env python3
# ==============================================================================
# ram_clocks.py  Clock pins with test_mode or scan_en alone
# ==============================================================================
"""Simulate the netlist once with test_mode high and scan_en low (capture)
and once with scan_en high and test_mode low, and require the clock pin of
every RAM, clock gate and register to rise on every clock edge and never be
unknown."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

from scan_shift import RAM_CLOCK, RAMS, find_rams

ROOT = Path(__file__).resolve().parents[2]
BENCH = "tests/signoff/ram_clocks_tb.sv"
CELL_CLOCK = "CLK"
WORST = 10

# Run name, test_mode, scan_en
RUNS = (("capture", 1, 0),
        ("scan_en", 0, 1))

# Sequential cells of the kit: flops and latches, and the integrated clock gate
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(([^;]*)\);", re.M)


def find_clock_pins(netlist, cells, exclude=None):
    """Clock gates and registers of a flat netlist, in netlist order, the
    clocked cells that neither pattern matches, and the count of instances
    left out by name."""
    models = re.findall(r"^\s*module\s+(\w+)\s*\(([^)]*)\)", Path(cells).read_text(), re.M)
    clocked = {name for name, ports in models if CELL_CLOCK in re.findall(r"\w+", ports)}
    gates, registers, others, excluded = [], [], set(), 0
    for cell, name, connections in STATEMENT.findall(Path(netlist).read_text()):
        clock = re.search(rf"\.{CELL_CLOCK}\(\s*\\?([^\s)]*)", connections)
        # A spare flop counts once a change has put its clock pin on a clock
        if (exclude and name.lstrip("\\").startswith(exclude) and cell in clocked
                and clock is not None and clock.group(1).startswith(exclude)):
            excluded += 1
        elif GATE.match(cell) and cell in clocked:
            gates.append(name)
        elif REGISTER.match(cell) and cell in clocked:
            registers.append(name)
        elif cell in clocked or GATE.match(cell) or REGISTER.match(cell):
            others.add(cell)
    return gates, registers, others, excluded


def write_pin_probe(path, netlist, pins):
    """Module ram_clocks_pins, which counts the clock pins below the instance
    dut of ram_clocks_tb."""
    # An escaped name needs the space before the next dot of the path
    lines = ["// " + "=" * 76,
             f"// {path.name}  Clock pins of {Path(netlist).name}",
             "// " + "=" * 76,
             "",
             "module ram_clocks_pins (",
             "  input bit counting",
             ");",
             "",
             f"  localparam int PINS = {len(pins)};",
             "",
             "  wire [PINS-1:0] clk_pin;",
             ""]
    for index, (_, name, pin) in enumerate(pins):
        reference = f"{name} " if name.startswith("\\") else name
        lines.append(f"  assign clk_pin[{index}] = ram_clocks_tb.dut.{reference}.{pin};")
    lines += ["",
              "  clock_pin_count #(.PINS(PINS)) count (.clk_pin(clk_pin), .counting(counting));",
              "",
              "endmodule",
              ""]
    path.write_text("\n".join(lines))


def group(name):
    """Top-level instance of a flat name, without its generate index."""
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def run(args, name, test_mode, scan_en, probe, pins, out):
    log = out / f"ram_clocks_{name}.log"
    command = shlex.split(args.sim) + ["--top", "ram_clocks_tb", BENCH, str(probe.resolve()), *args.rams.split(),
                                       args.netlist, "-v", args.cells, f"+test_mode={test_mode}",
                                       f"+scan_en={scan_en}", f"+edges={args.edges}"]
    label = f"{name:<8} test_mode = {test_mode}, scan_en = {scan_en}"
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
        except OSError as error:
            return False, [f"{label}: FAIL simulator did not start ({error})"]
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            # Whole process group, with the simulator's children
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False, [f"{label}: FAIL no result after {args.timeout} s (see {log})"]
    text = log.read_text(errors="replace")

    # One line per pin, by index, each with the full edge count
    counts = {}
    repeated = 0
    for index, rises, edges, unknown in re.findall(r"^pin (\d+) rises (\d+) of (\d+) edges, unknown (\d+)$",
                                                   text, re.M):
        repeated += int(index) in counts
        counts[int(index)] = (int(rises), int(edges), int(unknown))
    missing = len(pins) - len(set(counts) & set(range(len(pins))))
    late = [index for index, (rises, edges, unknown) in counts.items()
            if rises != args.edges or edges != args.edges or unknown != 0]
    verdict = re.search(r"^CLOCKS (PASS|FAIL) (.*)$", text, re.M)
    passed = (status == 0 and verdict is not None and verdict.group(1) == "PASS"
              and len(counts) == len(pins) and not missing and not repeated and not late)

    lines = [f"{label}: {'PASS' if passed else 'FAIL'} "
             f"{verdict.group(2) if verdict else 'no result (see ' + str(log) + ')'}"
             f"{'' if status == 0 else f', exit {status}'}"]
    if missing or repeated or len(counts) != len(pins):
        lines.append(f"  {len(pins)} pins probed, {len(counts)} reported, {missing} missing, {repeated} repeated")

    # RAMs one by one, then the other pins that missed an edge, worst first
    rams = [(index, name) for index, (kind, name, _) in enumerate(pins) if kind == "ram"]
    width = max(len(name) for _, name in rams)
    for index, name in rams:
        if index in counts:
            rises, edges, unknown = counts[index]
            lines.append(f"  ram {name:<{width}}  clk rises {rises:4d} of {edges:4d} edges, unknown {unknown:4d}")
    kinds = Counter(kind for kind, _, _ in pins)
    missed = Counter(pins[index][0] for index in late)
    lines.append(f"  missed an edge: {missed['ram']} of {kinds['ram']} RAM, {missed['gate']} of {kinds['gate']} gate "
                 f"and {missed['register']:,} of {kinds['register']:,} register clock pins")
    if late:
        groups = Counter(group(pins[index][1]) for index in late)
        lines.append("  missed by instance: " + ", ".join(f"{name} {count:,}" for name, count in groups.most_common()))
    worst = sorted((index for index in late if pins[index][0] != "ram"),
                   key=lambda index: (counts[index][0], -counts[index][2], index))
    if worst:
        width = max(len(pins[index][1]) for index in worst[:WORST])
        for index in worst[:WORST]:
            kind, name, pin = pins[index]
            rises, edges, unknown = counts[index]
            lines.append(f"  {kind:<8} {name:<{width}}  {pin} rises {rises:4d} of {edges:4d} edges, "
                         f"unknown {unknown:4d}")
        if len(worst) > WORST:
            lines.append(f"  and {len(worst) - WORST:,} more")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--rams", required=True, help="RAM models")
    parser.add_argument("--out", required=True, help="report folder")
    parser.add_argument("--edges", type=int, default=64, help="clock edges counted in each run")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for each run")
    parser.add_argument("--exclude", help="instance name prefix of flops left out, such as tied spare flops")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.cells] + [str(ROOT / model) for model in args.rams.split()]:
        if not Path(path).is_file():
            print(f"ram_clocks: FAIL missing {path}")
            return 1

    # RAM macros, found as for the shift test
    models, rams = find_rams(args.netlist, args.rams.split())
    if len(rams) != RAMS:
        print(f"ram_clocks: FAIL {args.netlist} holds {len(rams)} instances of {' '.join(sorted(models))}, "
              f"not {RAMS}")
        return 1

    # Clock gates and registers, by the kit's cell names
    gates, registers, others, excluded = find_clock_pins(args.netlist, args.cells, args.exclude)
    if others:
        print(f"ram_clocks: FAIL {args.netlist} holds clocked cells outside the counted kinds: "
              f"{' '.join(sorted(others))}")
        return 1
    if not gates or not registers:
        print(f"ram_clocks: FAIL {args.netlist} holds {len(gates)} clock gates and {len(registers)} registers")
        return 1
    pins = ([("ram", name, RAM_CLOCK) for name in rams] + [("gate", name, CELL_CLOCK) for name in gates]
            + [("register", name, CELL_CLOCK) for name in registers])
    probe = out / "ram_clocks_pins.sv"
    write_pin_probe(probe, args.netlist, pins)
    pins = [(kind, name.lstrip("\\"), pin) for kind, name, pin in pins]

    start = time.time()
    lines = []
    failed = []
    for name, test_mode, scan_en in RUNS:
        passed, text = run(args, name, test_mode, scan_en, probe, pins, out)
        if not passed:
            failed.append(name)
        lines += text + [""]
    verdict = "PASS" if not failed else "FAIL"
    detail = f"{len(RUNS)} runs" if not failed else f"{len(failed)} of {len(RUNS)} runs ({', '.join(failed)})"
    lines.append(f"ram_clocks: {verdict} {detail}, {len(rams)} RAM, {len(gates)} gate and {len(registers):,} "
                 f"register clock pins, {args.edges} edges each, {time.time() - start:.0f} s"
                 + (f", {excluded} named {args.exclude}* left out" if args.exclude else ""))
    report = "\n".join([f"Clock pins at 200 MHz, idle inputs, resets deasserted ({args.netlist})", ""] + lines)
    (out / "ram_clocks.txt").write_text(report + "\n")
    print(report)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
