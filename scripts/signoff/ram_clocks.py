#!/usr/bin/env python3
# ==============================================================================
# ram_clocks.py  RAM clock pins with test_mode or scan_en alone
# ==============================================================================
"""Simulate the netlist once with test_mode high and scan_en low (capture)
and once with scan_en high and test_mode low, and require every RAM clock pin
to rise on every clock edge and never be unknown."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import RAMS, find_rams, write_ram_probe

ROOT = Path(__file__).resolve().parents[2]
BENCH = "tests/signoff/ram_clocks_tb.sv"

# Run name, test_mode, scan_en
RUNS = (("capture", 1, 0),
        ("scan_en", 0, 1))


def run(args, name, test_mode, scan_en, probe, names, out):
    log = out / f"ram_clocks_{name}.log"
    command = (shlex.split(args.sim) + ["--top", "ram_clocks_tb", BENCH, str(probe.resolve()), *args.rams.split(),
                                        args.netlist, "-v", args.cells, f"+test_mode={test_mode}",
                                        f"+scan_en={scan_en}", f"+edges={args.edges}", f"+rams={len(names)}"]
               + [f"+ram{index}={ram}" for index, ram in enumerate(names)])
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

    # One line per RAM in netlist order, each with the full edge count
    clocks = re.findall(r"^ram (\S+) clk rises (\d+) of (\d+) edges, unknown (\d+)$", text, re.M)
    late = [ram for ram, rises, edges, unknown in clocks
            if int(rises) != args.edges or int(edges) != args.edges or int(unknown) != 0]
    verdict = re.search(r"^CLOCKS (PASS|FAIL) (.*)$", text, re.M)
    passed = (status == 0 and verdict is not None and verdict.group(1) == "PASS"
              and [ram for ram, *_ in clocks] == names and not late)

    width = max(len(ram) for ram in names)
    lines = [f"{label}: {'PASS' if passed else 'FAIL'} "
             f"{verdict.group(2) if verdict else 'no result (see ' + str(log) + ')'}"
             f"{'' if status == 0 else f', exit {status}'}"]
    lines += [f"  ram {ram:<{width}}  clk rises {int(rises):4d} of {int(edges):4d} edges, unknown {int(unknown):4d}"
              for ram, rises, edges, unknown in clocks]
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
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.cells] + [str(ROOT / model) for model in args.rams.split()]:
        if not Path(path).is_file():
            print(f"ram_clocks: FAIL missing {path}")
            return 1

    # RAM macros of the netlist, found as for the shift test
    models, rams = find_rams(args.netlist, args.rams.split())
    if len(rams) != RAMS:
        print(f"ram_clocks: FAIL {args.netlist} holds {len(rams)} instances of {' '.join(sorted(models))}, "
              f"not {RAMS}")
        return 1
    probe = out / "ram_clocks_rams.sv"
    write_ram_probe(probe, args.netlist, rams, bench="ram_clocks")
    names = [name.lstrip("\\") for name in rams]

    start = time.time()
    lines = []
    failed = []
    for name, test_mode, scan_en in RUNS:
        passed, text = run(args, name, test_mode, scan_en, probe, names, out)
        if not passed:
            failed.append(name)
        lines += text + [""]
    verdict = "PASS" if not failed else "FAIL"
    detail = f"{len(RUNS)} runs" if not failed else f"{len(failed)} of {len(RUNS)} runs ({', '.join(failed)})"
    lines.append(f"ram_clocks: {verdict} {detail}, {RAMS} RAM clocks, {args.edges} edges each, "
                 f"{time.time() - start:.0f} s")
    report = "\n".join([f"RAM clock pins at 200 MHz, idle inputs, resets deasserted ({args.netlist})", ""] + lines)
    (out / "ram_clocks.txt").write_text(report + "\n")
    print(report)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
