#!/usr/bin/env python3
# ==============================================================================
# reset_x.py  Control outputs after reset, netlist and RTL, from all X
# ==============================================================================
"""Start the netlist and the RTL from unknown state in a four-state simulation
and require every control output to be known once each reset has acted."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = "tests/signoff/reset_x_tb.sv"


def run(args, name, sources, out):
    log = out / f"reset_x_{name}.log"
    command = (shlex.split(args.sim) + ["--top", "reset_x_tb", BENCH, *args.rams.split(), *sources,
                                        "-v", args.cells, f"+reset_cycles={args.cycles}"])
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    verdict = re.search(r"^RESET_X (PASS|FAIL) (.*)$", text, re.M)
    unknown = re.findall(r"^unknown .*$", text, re.M)
    passed = status == 0 and verdict is not None and verdict.group(1) == "PASS"
    line = f"{name:<8} {'PASS' if passed else 'FAIL'} {verdict.group(2) if verdict else 'no result (see ' + str(log) + ')'}"
    return passed, [line] + [f"  {item}" for item in unknown]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="RTL files, in order")
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--rams", required=True, help="RAM models")
    parser.add_argument("--cycles", type=int, default=8, help="reset length in cycles of each clock")
    parser.add_argument("--out", required=True, help="report folder")
    args = parser.parse_args()

    out = Path(args.out)
    if not Path(args.netlist).is_file():
        print(f"reset_x: FAIL missing {args.netlist}")
        return 1
    start = time.time()
    lines = []
    passed = True
    for name, sources in (("netlist", [args.netlist]), ("rtl", args.rtl.split())):
        ok, text = run(args, name, sources, out)
        passed = passed and ok
        lines += text
    lines.append(f"reset_x: {'PASS' if passed else 'FAIL'} netlist and RTL, reset {args.cycles} cycles, "
                 f"{time.time() - start:.0f} s")
    report = "\n".join([f"Control outputs from an all-X start ({args.netlist})", ""] + lines)
    (out / "reset_x.txt").write_text(report + "\n")
    print(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
