#!/usr/bin/env python3
# ==============================================================================
# compare_slacks.py  layout stage slacks against sign-off, by endpoint
# ==============================================================================
"""Compare the endpoint slacks and clock arrivals of a layout stage with sign-off.

Differences are the stage's figure minus sign-off's, so a positive one means
that the stage is optimistic. With "timers" as first argument it compares the
table of scripts/layout/timer_compare.tcl with that of the sign-off timer on
the same inputs, on sign-off's worst endpoints, and ends with a verdict.
"""

import argparse
import sys
from collections import defaultdict

MIN_JOINED = 0.95
PERCENTILES = (1, 5, 50, 95, 99)


class TableError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: not a number: {text!r}") from None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def read_stage(path):
    """Slacks {check: {endpoint: ps}}, sinks {clock: {pin: (slow, fast)}} and
    mean and reference arrivals of the stage table."""
    slacks = {"hold": {}, "setup": {}}
    sinks = defaultdict(dict)
    means = {}
    references = {}
    ended = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind == "slack" and len(fields) == 4:
                for check, text in zip(("hold", "setup"), fields[2:]):
                    if text != "-":
                        slacks[check][plain(fields[1])] = number(text, path, line_number)
            elif kind in ("sink", "mean", "reference") and len(fields) == 5:
                arrivals = tuple(None if text == "-" else number(text, path, line_number)
                                 for text in fields[3:])
                if kind == "sink":
                    sinks[fields[1]][plain(fields[2])] = arrivals
                elif kind == "mean":
                    means[fields[1]] = arrivals
                else:
                    references[fields[1]] = (plain(fields[2]), arrivals)
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise TableError(f"{path}:{line_number}: unparsed row: {line[:120]!r}")
    if not ended:
        raise TableError(f"{path}: no end row, the table is incomplete")
    if not slacks["hold"] or not slacks["setup"]:
        raise TableError(f"{path}: no hold or no setup slacks")
    return slacks, sinks, means, references


def read_signoff(path, side):
    """Worst slack (ps) of each endpoint on one side (min or max), sink arrivals
    {clock: {pin: ps}} and the reference pins of the port budgets."""
    slacks = {}
    sinks = defaultdict(dict)
    references = {}
    ended = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("min", "max"):
                    raise TableError(f"{path}:{line_number}: unparsed row: {line[:120]!r}")
                slack = 1000 * number(fields[4], path, line_number)
                if fields[1] == side:
                    endpoint = plain(fields[5])
                    slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            elif kind in ("sink", "reference"):
                if len(fields) != 4:
                    raise TableError(f"{path}:{line_number}: unparsed row: {line[:120]!r}")
                arrival = 1000 * number(fields[3], path, line_number)
                if kind == "sink":
                    sinks[fields[1]][plain(fields[2])] = arrival
                else:
                    references[fields[1]] = (plain(fields[2]), arrival)
            elif kind == "end":
                ended = True
            elif not kind:
                raise TableError(f"{path}:{line_number}: empty row")
    if not ended:
        raise TableError(f"{path}: no end row, the table is incomplete")
    if not slacks:
        raise TableError(f"{path}: no {side} slacks")
    return slacks, sinks, references


# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------
def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    ordered = sorted(values)
    row = [len(ordered), sum(ordered) / len(ordered)]
    row += [percentile(ordered, share) for share in PERCENTILES]
    return row + [ordered[-1]]


def stats_header(label):
    return "{:<32} {:>6} {:>7} {:>7} {:>7} {:>7} {:>7} {:>7} {:>7}".format(
        label, "count", "mean", "p1", "p5", "median", "p95", "p99", "worst")


def stats_line(label, values):
    if not values:
        return f"{label:<32} {0:>6}"
    count, mean, p1, p5, median, p95, p99, worst = summary(values)
    return (f"{label:<32} {count:>6} {mean:>7.1f} {p1:>7.1f} {p5:>7.1f} {median:>7.1f} "
            f"{p95:>7.1f} {p99:>7.1f} {worst:>7.1f}")


# ------------------------------------------------------------------------------
# Comparisons
# ------------------------------------------------------------------------------
def compare_check(check, corner, stage, signoff, near, count):
    """Print the table of one check, and return the joined share."""
    joined = {name: (stage[name], slack) for name, slack in signoff.items() if name in stage}
    share = len(joined) / len(signoff)
    print(f"{check} at {corner}: {len(joined)} of {len(signoff)} sign-off endpoints joined "
          f"({100 * share:.1f}%), {len(stage)} in the stage table")
    if not joined:
        return share

    differences = {name: ours - theirs for name, (ours, theirs) in joined.items()}
    critical = [differences[name] for name, (_, theirs) in joined.items() if theirs < near]
    seen = [differences[name] for name, (ours, _) in joined.items() if ours < near]
    print("stage minus sign-off (ps), positive where the stage is optimistic")
    print(stats_header("endpoints"))
    print(stats_line("all", list(differences.values())))
    print(stats_line(f"sign-off slack < {near:g} ps", critical))
    print(stats_line(f"stage slack < {near:g} ps", seen))
    print(f"worst stage slack {min(ours for ours, _ in joined.values()):.1f} ps, "
          f"worst sign-off slack {min(theirs for _, theirs in joined.values()):.1f} ps")

    ranked = sorted(differences, key=differences.get, reverse=True)
    for label, names in (("", ranked), (f" with sign-off slack < {near:g} ps",
                                        [name for name in ranked if joined[name][1] < near])):
        print(f"most optimistic {count}{label}:")
        print(f"  {'stage':>8} {'sign-off':>8} {'diff':>7}  endpoint")
        for name in names[:count]:
            ours, theirs = joined[name]
            print(f"  {ours:>8.1f} {theirs:>8.1f} {differences[name]:>7.1f}  {name}")
    print()
    return share


def compare_clocks(sinks, means, references, signoff_sinks, signoff_references):
    """Sink arrivals, their means and the port budget references, at each corner."""
    for index, corner in enumerate(("slow", "fast")):
        signoff_corner = signoff_sinks[corner]
        for clock in sorted(sinks):
            theirs = signoff_corner.get(clock, {})
            pairs = [(arrivals[index], theirs[pin]) for pin, arrivals in sinks[clock].items()
                     if pin in theirs and arrivals[index] is not None]
            if not theirs:
                print(f"clock {clock} at {corner}: no sign-off sinks")
                continue
            print(f"clock {clock} at {corner}: {len(pairs)} of {len(theirs)} sign-off sinks joined")
            if not pairs:
                continue
            print("clock arrival, stage minus sign-off (ps)")
            print(stats_header("sinks"))
            print(stats_line("all", [ours - arrival for ours, arrival in pairs]))
            signoff_mean = sum(theirs.values()) / len(theirs)
            stage_mean = means.get(clock, (None, None))[index]
            stage_text = "-" if stage_mean is None else f"{stage_mean:.1f}"
            joined_mean = sum(ours for ours, _ in pairs) / len(pairs)
            print(f"mean arrival: stage {stage_text} ps (joined sinks {joined_mean:.1f}), "
                  f"sign-off {signoff_mean:.1f} ps")
            if clock in references:
                pin, arrivals = references[clock]
                print(f"stage reference {pin}: {arrivals[index]:.1f} ps")
            if clock in signoff_references[corner]:
                pin, arrival = signoff_references[corner][clock]
                stage_arrival = sinks[clock].get(pin, (None, None))[index]
                stage_text = "-" if stage_arrival is None else f"{stage_arrival:.1f}"
                print(f"sign-off reference {pin}: {arrival:.1f} ps, at the stage {stage_text} ps")
            print()


# ------------------------------------------------------------------------------
# Two timers on the same inputs
# ------------------------------------------------------------------------------
def read_timer(path, check):
    """Slacks (ps) of one check, from a timer_compare table or a sign-off
    sta.tsv, the worse of two rows for one endpoint."""
    side = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    ended = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind == check and len(fields) == 3:
                slack = number(fields[2], path, line_number)
            elif kind == "slack" and len(fields) == 7 and fields[1] in ("min", "max"):
                if fields[1] != side:
                    continue
                slack = 1000 * number(fields[4], path, line_number)
            elif kind == "end" and len(fields) == 1:
                ended = True
                continue
            elif kind in ("setup", "hold", "slack"):
                raise TableError(f"{path}:{line_number}: unparsed row: {line[:120]!r}")
            else:
                continue
            endpoint = plain(fields[5] if kind == "slack" else fields[1])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not ended:
        raise TableError(f"{path}: no end row, the table is incomplete")
    if not slacks:
        raise TableError(f"{path}: no {check} slacks")
    return slacks


def compare_timers(argv):
    parser = argparse.ArgumentParser(
        prog="compare_slacks.py timers",
        description="Layout timer against the sign-off timer on the same inputs")
    parser.add_argument("layout", help="table of scripts/layout/timer_compare.tcl in the layout tool")
    parser.add_argument("signoff", help="the same table from OpenROAD, or the sign-off sta.tsv")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--worst", type=int, default=100, help="sign-off endpoints compared")
    parser.add_argument("--limit", type=float, default=10, help="largest |difference| (ps) that passes")
    args = parser.parse_args(argv)

    try:
        ours = read_timer(args.layout, args.check)
        theirs = read_timer(args.signoff, args.check)
    except (OSError, TableError) as error:
        print(f"compare_slacks: {error}")
        print("timer_compare: FAIL")
        return 1

    worst = sorted(theirs, key=lambda name: (theirs[name], name))[:args.worst]
    print(f"{args.check} slack of {len(worst)} worst sign-off endpoints, layout minus sign-off (ps)")
    print(f"{'layout':>9} {'sign-off':>9} {'diff':>7}  endpoint")
    missing = []
    differences = []
    for name in worst:
        if name not in ours:
            missing.append(name)
            print(f"{'-':>9} {theirs[name]:>9.1f} {'-':>7}  {name}")
            continue
        difference = ours[name] - theirs[name]
        differences.append(difference)
        print(f"{ours[name]:>9.1f} {theirs[name]:>9.1f} {difference:>7.1f}  {name}")

    faults = []
    if len(worst) < args.worst:
        faults.append(f"sign-off table has {len(worst)} endpoints, under {args.worst}")
    if missing:
        faults.append(f"{len(missing)} endpoints missing from the layout table")
    if differences:
        largest = max(abs(value) for value in differences)
        print(f"max |difference| {largest:.1f} ps over {len(differences)} endpoints "
              f"(layout from {min(differences):+.1f} to {max(differences):+.1f} ps), limit {args.limit:g} ps")
        over = sum(abs(value) > args.limit for value in differences)
        if over:
            faults.append(f"{over} endpoints differ by more than {args.limit:g} ps")
    for fault in faults:
        print(f"compare_slacks: {fault}")
    print(f"timer_compare: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    if sys.argv[1:2] == ["timers"]:
        return compare_timers(sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stage", help="table of scripts/layout/stage_slacks.tcl")
    parser.add_argument("--hold", required=True, help="sign-off sta.tsv at the fast corner")
    parser.add_argument("--setup", required=True, help="sign-off sta.tsv at the slow corner")
    parser.add_argument("--hold-near", type=float, default=30,
                        help="sign-off hold slack (ps) under which an endpoint is near-critical")
    parser.add_argument("--setup-near", type=float, default=60,
                        help="sign-off setup slack (ps) under which an endpoint is near-critical")
    parser.add_argument("--count", type=int, default=10, help="optimistic endpoints listed")
    args = parser.parse_args()

    try:
        slacks, sinks, means, references = read_stage(args.stage)
        hold, fast_sinks, fast_references = read_signoff(args.hold, "min")
        setup, slow_sinks, slow_references = read_signoff(args.setup, "max")
    except (OSError, TableError) as error:
        print(f"compare_slacks: {error}", file=sys.stderr)
        return 1

    print(f"compare_slacks: {args.stage}")
    print()
    shares = [compare_check("hold", "FF", slacks["hold"], hold, args.hold_near, args.count),
              compare_check("setup", "SS", slacks["setup"], setup, args.setup_near, args.count)]
    compare_clocks(sinks, means, references, {"slow": slow_sinks, "fast": fast_sinks},
                   {"slow": slow_references, "fast": fast_references})

    if min(shares) < MIN_JOINED:
        print(f"compare_slacks: FAIL, under {100 * MIN_JOINED:.0f}% of the sign-off endpoints joined",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
