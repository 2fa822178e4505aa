#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Shift simulation through the scan chains of a netlist
# ==============================================================================
"""Read the chain list of the layout and shift a random pattern through
every chain of the netlist in test mode, comparing it at scan_out and
counting the rising edges at the clock pin of every RAM macro."""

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
RAMS = 9
RAM_CLOCK = "clk"
PROBE_BITS = 32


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


def find_rams(netlist, models):
    """Instance names of the RAM models' modules in a flat netlist."""
    names = set()
    for model in models:
        names.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / model).read_text(), re.M))
    if not names:
        return names, []
    instance = re.compile(r"^[ \t]*(?:" + "|".join(sorted(names)) + r")[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    return names, instance.findall(Path(netlist).read_text())


def write_ram_probe(path, netlist, rams, bench="scan_shift"):
    """Module BENCH_rams, which drives ram_clk from the RAM clock pins below
    the instance dut of the testbench BENCH_tb."""
    # An escaped name needs the space before the next dot of the path
    lines = ["// " + "=" * 76,
             f"// {path.name}  RAM clock pins of {Path(netlist).name}",
             "// " + "=" * 76,
             "",
             f"module {bench}_rams (",
             f"  output wire [{PROBE_BITS - 1}:0] ram_clk",
             ");",
             ""]
    for index, name in enumerate(rams):
        reference = f"{name} " if name.startswith("\\") else name
        lines.append(f"  assign ram_clk[{index}] = {bench}_tb.dut.{reference}.{RAM_CLOCK};")
    if len(rams) < PROBE_BITS:
        lines.append(f"  assign ram_clk[{PROBE_BITS - 1}:{len(rams)}] = '0;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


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
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            print(f"scan_shift: FAIL missing {path}")
            return 1
    for path in args.rams.split():
        if not (ROOT / path).is_file():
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

    # RAM macros of the netlist
    models, rams = find_rams(args.netlist, args.rams.split())
    if len(rams) != RAMS:
        print(f"scan_shift: FAIL {args.netlist} holds {len(rams)} instances of {' '.join(sorted(models))}, "
              f"not {RAMS}")
        return 1
    probe = out / "scan_shift_rams.sv"
    write_ram_probe(probe, args.netlist, rams)
    names = [name.lstrip("\\") for name in rams]

    start = time.time()
    log = out / "scan_shift.log"
    command = (shlex.split(args.sim) + ["--top", "scan_shift_tb", BENCH, str(probe.resolve()), *args.rams.split(),
                                        args.netlist, "-v", args.cells, f"+seed={args.seed}"]
               + [f"+length{index}={chains[index][0]}" for index in range(CHAINS)]
               + [f"+rams={len(names)}"] + [f"+ram{index}={name}" for index, name in enumerate(names)])
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    table = re.findall(r"^chain .*mismatches.*$", text, re.M)
    details = re.findall(r"^chain \d+ edge .*$", text, re.M)
    pass_line = re.search(r"^SCAN PASS \d+ chains, \d+ RAM clocks, (\d+) shifts", text, re.M)

    # Each RAM line must name the macro in netlist order and count every shift edge
    clocks = [(name, int(rises), int(edges), int(unknown)) for name, rises, edges, unknown
              in re.findall(r"^ram (\S+) clk rises (\d+) of (\d+) shift edges, unknown (\d+)$", text, re.M)]
    late = [name for name, rises, edges, unknown in clocks if rises != edges or unknown != 0]
    clocks_good = ([name for name, *_ in clocks] == names and not late and pass_line is not None
                   and all(edges == int(pass_line.group(1)) for _, _, edges, _ in clocks))
    width = max(len(name) for name in names)
    ram_table = [f"ram {name:<{width}}  clk rises {rises:4d} of {edges:4d} shift edges, unknown {unknown:4d}"
                 for name, rises, edges, unknown in clocks]

    passed = status == 0 and pass_line is not None and len(table) == CHAINS and clocks_good
    verdict = re.search(r"^SCAN (?:PASS|FAIL) (.*)$", text, re.M)
    summary = (f"scan_shift: {'PASS' if passed else 'FAIL'} "
               f"{verdict.group(1) if verdict else 'no result (see ' + str(log) + ')'}"
               f"{' (' + ', '.join(late) + ')' if late else ''}, "
               f"{time.time() - start:.0f} s")
    report = "\n".join([f"Scan shift at 200 MHz, test_mode = 1, scan_en = 1 ({args.netlist}, {args.chains})", "",
                        *table, *details, "", *ram_table, "", summary])
    (out / "scan_shift.txt").write_text(report + "\n")
    print(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
