#!/usr/bin/env python3
# ==============================================================================
# power.py  Idle and full-load power of the final netlist
# ==============================================================================
"""Simulate the workload on the netlist, record the activity of its load and
idle windows, and hold idle standard-cell power to a share of full load."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = "tb/douz_gme_tb.sv"
SCOPE = "douz_gme_tb.dut"


def fail(message):
    print(f"power: FAIL {message}")
    return 1


def command(sim, args, extra):
    return shlex.split(sim) + ["--top", "douz_gme_tb", args.bench, *args.rams.split(), args.netlist,
                               "-v", args.cells, "+test=workload", *extra]


def start(sim, args, log, extra):
    stream = open(log, "w")
    stream.write("# " + shlex.join(command(sim, args, extra)) + "\n")
    stream.flush()
    return subprocess.Popen(command(sim, args, extra), stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)


def figures_of(log):
    text = Path(log).read_text()
    return text, {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.M)}


def group_power(report):
    """Total and macro power in watts from a report_power table."""
    rows = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Total", "Macro"):
            try:
                rows[fields[0]] = float(fields[4])
            except ValueError:
                pass
    annotated = re.search(r"^unannotated\s+(\d+)", Path(report).read_text(), re.M)
    total_pins = sum(int(n) for n in re.findall(r"^\w+\s+(\d+)$", Path(report).read_text(), re.M))
    return rows, (int(annotated.group(1)) if annotated else None), total_pins


def ram_clock_toggles(saif):
    """Toggle count of the clock pin of every RAM macro that the simulator
    dumped, by instance name."""
    toggles = {}
    ram = None
    for line in Path(saif).read_text().splitlines():
        match = re.match(r"^\(INSTANCE\s+(\S+)", line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            ram = name if name.endswith("u_ram") else None
            continue
        match = re.match(r"^\(clk \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\)(?: \(TC (\d+)\))?", line)
        if ram is not None and match:
            toggles[ram] = (int(match.group(2) or 0), int(match.group(1)))
            ram = None
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--sim-one", required=True, help="simulator command on one thread")
    parser.add_argument("--pnr", required=True, help="layout tool command")
    parser.add_argument("--activity", required=True,
                        help="simulator options that record {saif} for {scope} from {from_ps} to {to_ps}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="kit cell models")
    parser.add_argument("--rams", required=True, help="RAM models")
    parser.add_argument("--limit", type=float, required=True, help="largest idle share in percent")
    parser.add_argument("--bench", default=BENCH, help="testbench file")
    parser.add_argument("--block-idle-max-mw", type=float,
                        help="largest idle power of the whole block, macros included")
    parser.add_argument("--block-load-max-mw", type=float,
                        help="largest full-load power of the whole block, macros included")
    parser.add_argument("--ram-clocks", action="store_true",
                        help="count the RAM clock edges of each window; none may fall in the idle window")
    parser.add_argument("--reuse", action="store_true",
                        help="judge the activity of an earlier run again, without simulating")
    args = parser.parse_args()

    if not all(key in args.activity for key in ("{saif}", "{scope}", "{from_ps}", "{to_ps}")):
        return fail("the simulator has no activity options (SIM_ACTIVITY in the tools include)")
    out = Path(os.environ["OWN_DIR"])
    work = out / "power"
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, os.environ["OWN_DB"]):
        if not Path(path).is_file():
            return fail(f"missing {path}")
    began = time.time()

    # Workload and its windows
    if args.reuse:
        status = 0 if (work / "workload.log").is_file() else 1
    else:
        status = start(args.sim, args, work / "workload.log", []).wait()
    if not (work / "workload.log").is_file():
        return fail(f"no workload run in {work}")
    text, figures = figures_of(work / "workload.log")

    # The run must be clean up to the end of the idle window. What the bench
    # finds after it does not change the activity, and is only reported.
    names = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
    if any(name not in figures for name in names):
        return fail(f"the workload printed no load and idle windows (see {work / 'workload.log'})")
    windows_text = text[: text.index("FIGURE idle_end_ns")]
    if re.search(r"^(ERROR|BENCH FAIL)", windows_text, re.M):
        return fail(f"the workload fails on the netlist within its windows (see {work / 'workload.log'})")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    bench = "BENCH PASS" if status == 0 and verdicts == ["PASS"] else "BENCH FAIL after the windows"

    # Activity of each window
    # Recording runs on one thread and slows the whole run, so both windows
    # are simulated side by side, each stopping at the end of its window.
    windows = {"load": (figures["load_start_ns"], figures["load_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    runs = {}
    for window, (begin, end) in windows.items():
        if args.reuse:
            continue
        options = args.activity.format(saif=work / f"{window}_nets.saif", scope=SCOPE,
                                       from_ps=round(begin * 1000), to_ps=round(end * 1000))
        runs[window] = start(args.sim_one, args, work / f"{window}.log", shlex.split(options))
    for window, run in runs.items():
        run.wait()
        raw = work / f"{window}_nets.saif"
        again = figures_of(work / f"{window}.log")[1]
        if not raw.is_file() or again.get("load_start_ns") != figures["load_start_ns"]:
            return fail(f"no activity for the {window} window (see {work / (window + '.log')})")
        pins = subprocess.run([sys.executable, str(ROOT / "scripts/signoff/saif_pins.py"), str(raw),
                               args.netlist, str(work / f"{window}.saif")], cwd=ROOT)
        if pins.returncode != 0:
            return fail(f"no pin activity for the {window} window")
        raw.unlink()

    # Power of both windows
    log = out / "power.log"
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.pnr) + ["-exit", "scripts/signoff/power.tcl"],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        return fail(f"report_power did not run (see {log})")

    standard = {}
    lines = [f"{'window':<7} {'from_ns':>10} {'to_ns':>10} {'total_mw':>10} {'macro_mw':>10} {'cells_mw':>10} {'pins_unannotated':>17}"]
    for window, (begin, end) in windows.items():
        rows, unannotated, total_pins = group_power(out / f"power_{window}.rpt")
        if "Total" not in rows or "Macro" not in rows:
            return fail(f"no power table in {out / f'power_{window}.rpt'}")
        if unannotated is None or unannotated > 0.05 * max(total_pins, 1):
            return fail(f"{window} window: activity on fewer than 95% of the pins")
        standard[window] = 1000.0 * (rows["Total"] - rows["Macro"])
        lines.append(f"{window:<7} {begin:>10.1f} {end:>10.1f} {1000 * rows['Total']:>10.3f} "
                     f"{1000 * rows['Macro']:>10.3f} {standard[window]:>10.3f} {unannotated:>17d}")

    share = 100.0 * standard["idle"] / standard["load"]
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines.append(f"power: {'PASS' if share <= args.limit else 'FAIL'} idle {standard['idle']:.3f} mW is "
                 f"{share:.1f}% of full load {standard['load']:.3f} mW (standard cells, at most {args.limit:g}%), "
                 f"{time.time() - began:.0f} s")

    # Whole block, macros included
    for window, bound in (("idle", args.block_idle_max_mw), ("load", args.block_load_max_mw)):
        if bound is None:
            continue
        total = 1000.0 * group_power(out / f"power_{window}.rpt")[0]["Total"]
        passed = total <= bound
        verdict = verdict if passed else "FAIL"
        lines.append(f"power: {'PASS' if passed else 'FAIL'} block {window} {total:.3f} mW, macros included "
                     f"(at most {bound:g} mW)")

    # RAM clock edges of each window, from the activity that the power rests on
    if args.ram_clocks:
        for window in windows:
            toggles = ram_clock_toggles(work / f"{window}.saif")
            if len(toggles) != len(re.findall(r"^\s*fakeram\w+\s", Path(args.netlist).read_text(), re.M)):
                verdict = "FAIL"
                lines.append(f"power: FAIL {window} window: clock activity of {len(toggles)} RAMs in the activity")
                continue
            edges = sum(count for count, _ in toggles.values()) // 2
            unknown = sum(1 for _, time_x in toggles.values() if time_x > 0)
            passed = window != "idle" or (edges == 0 and unknown == 0)
            verdict = verdict if passed else "FAIL"
            label = "INFO" if window != "idle" else "PASS" if passed else "FAIL"
            lines.append(f"power: {label} {window} window: "
                         f"{edges} RAM clock edges on {len(toggles)} RAMs, {unknown} with an unknown clock"
                         + (" (none allowed)" if window == "idle" else ""))
    if verdict == "FAIL":
        lines.append("power: FAIL")
    text = "\n".join(lines)
    print(f"workload on the netlist: {bench}")
    (out / "power.txt").write_text(f"Standard-cell power at TT, macros excluded ({args.netlist})\n"
                                   f"workload on the netlist: {bench}\n\n{text}\n")
    print(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
