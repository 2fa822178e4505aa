#!/usr/bin/env python3
# ==============================================================================
# spare_reserve.py  Spare cell share and reach on the final layout
# ==============================================================================
"""Measure the spare cells of a placed or routed DEF: their share of the
standard-cell area, that every input is tied, and the Manhattan distance from
each row site to the nearest free spare flop. The layout's own inventory must
list exactly the spares that the DEF holds."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

# Cells that are not logic: fill, decap and well taps
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_sizes(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and macro is None and len(words) == 2):
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, pins


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(int(v) for v in m.groups()[1:]) + (m.group(1),) for m in map(ROW.match, text.splitlines()) if m]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    components, unread = {}, []
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            unread.append(statement[:80])
            continue
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        nets[head[1].replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in PIN.findall(statement.split("+", 1)[0])]
    return units, rows, components, nets, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--inventory", required=True, help="the layout's spare inventory")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--min-share", type=float, default=1.0, help="least share of the standard-cell area (%%)")
    parser.add_argument("--max-share", type=float, default=3.0, help="largest share (%%)")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance to a free spare flop (um)")
    parser.add_argument("--cells", required=True, help="each cluster's cells as CELL:COUNT, ties aside")
    parser.add_argument("--flavour", required=True, help="the spares' flavour suffix, such as L")
    parser.add_argument("--leaf-flops", nargs=2, action="append", default=[], metavar=("CLOCK", "COUNT"),
                        help="least number of free spare flops within reach of a leaf of a clock")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures, lines = [], []
    try:
        sizes, directions = read_lef_sizes(args.lef)
        units, rows, components, nets, unread = read_def(args.def_file)
        inventory_text = Path(args.inventory).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare_reserve: FAIL cannot read the layout ({error})")
        return 1
    if unread:
        failures.append(f"{len(unread)} components not read, such as '{unread[0]}'")

    # Area
    spares = {name: c for name, c in components.items() if name.startswith(args.prefix)}
    missing = sorted({c[0] for c in components.values() if c[0] not in sizes})
    if missing:
        failures.append(f"no LEF size for {', '.join(missing[:3])}")
    area = lambda master: sizes.get(master, (0.0, 0.0))[0] * sizes.get(master, (0.0, 0.0))[1]
    logic_area = sum(area(c[0]) for name, c in components.items()
                     if not name.startswith(args.prefix) and not NOT_LOGIC.match(c[0])
                     and not c[0].startswith("fakeram"))
    spare_area = sum(area(c[0]) for c in spares.values())
    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    lines.append(f"standard cells without spares  {logic_area:10.1f} um2  "
                 f"{sum(1 for n, c in components.items() if not n.startswith(args.prefix) and not NOT_LOGIC.match(c[0]) and not c[0].startswith('fakeram')):7d} cells")
    lines.append(f"spare cells                    {spare_area:10.1f} um2  {len(spares):7d} cells  {share:.2f}%")
    if not spares:
        failures.append("no spare cells")
    elif not args.min_share <= share <= args.max_share:
        failures.append(f"spare share {share:.2f}% outside {args.min_share}% to {args.max_share}%")

    # Pins of every spare: inputs tied, outputs open
    connected = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                connected[instance][pin] = net
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in components and directions.get(components[instance][0], {}).get(pin) == "OUTPUT":
                drivers[net] = components[instance][0]
    floating, used, free_flops = [], [], []
    for name, (master, x, y, orient) in sorted(spares.items()):
        pins = directions.get(master, {})
        for pin, direction in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            net = connected[name].get(pin)
            if direction == "INPUT" and not TIE.match(master):
                if net is None or not TIE.match(drivers.get(net, "")):
                    floating.append(f"{name}/{pin}")
        outputs = [connected[name].get(p) for p, d in pins.items() if d == "OUTPUT"]
        loaded = [net for net in outputs if net is not None and len(nets[net]) > 1]
        tied = all(TIE.match(drivers.get(connected[name].get(p), "")) for p, d in pins.items()
                   if d == "INPUT" and p not in ("VDD", "VSS"))
        if loaded and not TIE.match(master):
            used.append(name)
        elif FLOP.match(master) and tied:
            width, height = sizes.get(master, (0.0, 0.0))
            free_flops.append((x / units + width / 2, y / units + height / 2, name))
    if floating:
        failures.append(f"{len(floating)} spare inputs not tied, such as {floating[0]}")
    lines.append(f"spares in use                  {len(used):7d}")
    lines.append(f"free spare flops               {len(free_flops):7d}")

    # Cells of each cluster against the plan
    plan = Counter()
    for entry in args.cells.split():
        cell, count = entry.split(":")
        plan[f"{cell}_ASAP7_75t_{args.flavour}"] = int(count)
    members = defaultdict(Counter)
    for name, component in spares.items():
        members[name[len(args.prefix):].split("_")[0]][component[0]] += 1
    unlike = [cluster for cluster, cells in sorted(members.items())
              if Counter({c: n for c, n in cells.items() if not TIE.match(c.split("_")[0])}) != plan
              or not all(c.endswith(f"_ASAP7_75t_{args.flavour}") for c in cells)
              or not any(c.startswith("TIELO") for c in cells) or not any(c.startswith("TIEHI") for c in cells)]
    if unlike:
        failures.append(f"{len(unlike)} clusters differ from the planned cells, such as {unlike[0]}")

    # Inventory against the layout
    listed, header = {}, []
    for line in inventory_text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "name":
            header = words
            continue
        listed[words[0]] = dict(zip(header, words))
    if not header or not {"name", "cell", "x_um", "y_um"} <= set(header):
        failures.append("inventory has no header with name, cell, x_um and y_um")
        listed = {}
    absent = sorted(set(spares) - set(listed))
    extra = sorted(set(listed) - set(spares))
    moved = [name for name in set(spares) & set(listed)
             if listed[name].get("cell") != spares[name][0]
             or abs(float(listed[name]["x_um"]) - spares[name][1] / units) > 0.001
             or abs(float(listed[name]["y_um"]) - spares[name][2] / units) > 0.001]
    if absent or extra or moved:
        failures.append(f"inventory differs from the layout: {len(absent)} spares unlisted, "
                        f"{len(extra)} listed but absent, {len(moved)} with another cell or place")

    # Free flops near a leaf of each clock, by the inventory's columns
    for clock, least in args.leaf_flops:
        distance = f"{clock}_um"
        if distance not in header:
            failures.append(f"inventory has no column {distance}")
            continue
        count = 0
        for _, _, name in free_flops:
            value = listed.get(name, {}).get(distance, "-")
            if value != "-" and float(value) <= args.reach:
                count += 1
        lines.append(f"free spare flops within {args.reach:g} um of a {clock} leaf {count:5d}")
        if count < int(least):
            failures.append(f"{count} free spare flops within {args.reach:g} um of a {clock} leaf, fewer than {least}")

    # Reach: every row site to the nearest free flop
    worst, worst_site = 0.0, None
    if free_flops:
        fx = numpy.array([f[0] for f in free_flops])
        fy = numpy.array([f[1] for f in free_flops])
        for x0, y0, count_x, count_y, step_x, step_y, site in rows:
            if count_y != 1:
                failures.append(f"row of site {site} is {count_y} high")
                continue
            if site not in sizes:
                failures.append(f"no LEF size for site {site}")
                break
            width, height = sizes[site]
            xs = x0 / units + width / 2 + numpy.arange(count_x) * step_x / units
            y = y0 / units + height / 2
            distance = (numpy.abs(xs[:, None] - fx[None, :]) + numpy.abs(y - fy)[None, :]).min(axis=1)
            index = int(distance.argmax())
            if distance[index] > worst:
                worst, worst_site = float(distance[index]), (float(xs[index]), y)
    else:
        failures.append("no free spare flop")
    if worst_site:
        lines.append(f"farthest site from a free flop {worst:10.2f} um at ({worst_site[0]:.2f}, {worst_site[1]:.2f})")
    if worst > args.reach:
        failures.append(f"a site lies {worst:.2f} um from the nearest free spare flop, over {args.reach} um")

    clusters = {re.match(rf"{re.escape(args.prefix)}([^_]+)_", name).group(1)
                for name in spares if re.match(rf"{re.escape(args.prefix)}([^_]+)_", name)}
    lines.append(f"clusters                       {len(clusters):7d}")
    lines.append("spare cells by cell:")
    for master, count in sorted(Counter(c[0] for c in spares.values()).items()):
        lines.append(f"  {master:<28} {count:5d}  {count * area(master):8.2f} um2")

    report = "\n".join(lines)
    verdict = "PASS" if not failures else "FAIL " + "; ".join(failures)
    Path(args.output).write_text(f"# Spare cells of {args.def_file}, from scripts/signoff/spare_reserve.py\n"
                                 f"{report}\nspare_reserve: {verdict}\n")
    print(report)
    print(f"spare_reserve: {verdict}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
