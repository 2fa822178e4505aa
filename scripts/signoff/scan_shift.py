#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Shift simulation through the scan chains of a netlist
# ==============================================================================
"""Read the chain list of the layout and shift a random pattern through
every chain of the netlist in test mode, comparing it at scan_out."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = "tests/signoff/scan_shift_tb.sv"
CHAINS = 16


def read_chains(path):
    lengths = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)$", line)
        if header:
            current = int(header.group(1))
            lengths[current] = [int(header.group(3)), 0]
        elif line.startswith("  ") and current is not None:
            lengths[current][1] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layout")
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--rams", required=True, help="RAM models")
    parser.add_argument("--out", required=True, help="report folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            print(f"scan_shift: FAIL missing {path}")
            return 1
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        print(f"scan_shift: FAIL {args.chains} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        return 1
    for index, (stated, listed) in chains.items():
        if stated != listed:
            print(f"scan_shift: FAIL chain {index} states {stated} flops and lists {listed}")
            return 1

    start = time.time()
    log = out / "scan_shift.log"
    command = (shlex.split(args.sim) + ["--top", "scan_shift_tb", BENCH, *args.rams.split(), args.netlist,
                                        "-v", args.cells, f"+seed={args.seed}"]
               + [f"+length{index}={chains[index][0]}" for index in range(CHAINS)])
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    table = re.findall(r"^chain .*mismatches.*$", text, re.M)
    details = re.findall(r"^chain \d+ edge .*$", text, re.M)
    passed = status == 0 and re.search(r"^SCAN PASS", text, re.M) and len(table) == CHAINS
    verdict = re.search(r"^SCAN (?:PASS|FAIL) (.*)$", text, re.M)
    summary = (f"scan_shift: {'PASS' if passed else 'FAIL'} "
               f"{verdict.group(1) if verdict else 'no result (see ' + str(log) + ')'}, "
               f"{time.time() - start:.0f} s")
    report = "\n".join([f"Scan shift at 200 MHz, test_mode = 1, scan_en = 1 ({args.netlist}, {args.chains})", "",
                        *table, *details, "", summary])
    (out / "scan_shift.txt").write_text(report + "\n")
    print(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
