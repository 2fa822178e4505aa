#!/usr/bin/env python3
# ==============================================================================
# run.py  continuous-integration steps and their tally
# ==============================================================================
"""Run the CI steps, log each under build/ci, and print a tally."""

import argparse
import os
import subprocess
import sys
import threading
import time

SIGNOFF_CONFIG = "signoff/douz_gme.toml"

# The sign-off command's function checks read only the RTL, the benches and
# the design description, so they run beside the other steps, which run in
# order.
PARALLEL = {"function"}

# name, command, steps it needs, time-out in seconds
STEPS = [
    ("function", ["signoff", "run", SIGNOFF_CONFIG, "--only", "lock,design,bench,coverage,mutants",
                  "-j", "8", "--out", "build/ci/function"], [], 1800),
    ("gate-bench", ["make", "gate_bench", "GATE_TEST=+test=ram_test_enable"], [], 600),
    ("reset-bench", ["make", "reset_bench"], [], 900),
    ("smoke-bench", ["make", "smoke_bench"], [], 900),
    ("model", ["python3", "-m", "pytest", "-q", "tests/model"], [], 300),
    ("cases", ["sh", "-c", "python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases"], [], 300),
    ("synthesis", ["make", "synth"], [], 600),
    ("placement", ["make", "place"], ["synthesis"], 900),
    ("placed", ["make", "check_placed"], ["placement"], 300),
    ("layout", ["make", "check_layout"], ["placement"], 300),
    ("vt-share", ["make", "vt"], ["placement"], 60),
    ("equivalence", ["make", "equiv"], ["placement"], 900),
    ("early", ["make", "early"], ["placement"], 600),
]


def run_step(name, command, timeout, log_dir):
    log_path = os.path.join(log_dir, f"{name}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            passed = result.returncode == 0
            note = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            passed = False
            note = f"timed out after {timeout} s"
        except OSError as error:
            passed = False
            note = f"could not start: {error}"
    seconds = time.monotonic() - start
    return passed, note, seconds, log_path


def tail(path, lines=25):
    with open(path, errors="replace") as log:
        return log.readlines()[-lines:]


def report(name, passed, note, seconds, log_path, lock):
    with lock:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {note}, {seconds:.0f} s, log {log_path}", flush=True)
        if not passed:
            sys.stdout.writelines("      " + line for line in tail(log_path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="comma-separated step names")
    parser.add_argument("--log-dir", default="build/ci")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    chosen = set(args.only.split(",")) if args.only else None
    results = {}
    lock = threading.Lock()
    threads = []

    def background(name, command, timeout):
        passed, note, seconds, log_path = run_step(name, command, timeout, args.log_dir)
        results[name] = passed
        report(name, passed, note, seconds, log_path, lock)

    steps = [step for step in STEPS if chosen is None or step[0] in chosen]
    for name, command, needs, timeout in steps:
        if name not in PARALLEL:
            continue
        with lock:
            print(f"....  {name:<12} {' '.join(command)}", flush=True)
        thread = threading.Thread(target=background, args=(name, command, timeout))
        thread.start()
        threads.append(thread)

    for name, command, needs, timeout in steps:
        if name in PARALLEL:
            continue
        failed_needs = [need for need in needs if results.get(need) is False]
        if failed_needs:
            results[name] = False
            with lock:
                print(f"FAIL  {name:<12} not run: {', '.join(failed_needs)} failed", flush=True)
            continue
        with lock:
            print(f"....  {name:<12} {' '.join(command)}", flush=True)
        passed, note, seconds, log_path = run_step(name, command, timeout, args.log_dir)
        results[name] = passed
        report(name, passed, note, seconds, log_path, lock)

    for thread in threads:
        thread.join()
    passed = sum(1 for value in results.values() if value)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 and len(results) == len(steps) else 1


if __name__ == "__main__":
    sys.exit(main())
