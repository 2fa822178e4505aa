#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout held to the floorplan and scan targets
# ============================================================================
"""Placed layout held to the floorplan and scan rules."""

import argparse
import fnmatch
import glob
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}
SIDES = [("vec_*", "west"), ("cfg_*", "west"), ("res_*", "east"),
         ("scan_*", "south"), ("clk_*", "south"), ("rst_*", "south"),
         ("test_mode", "south")]
FIELD_RAM = "fakeram7_2048x39"
WEIGHT_RAM = "fakeram7_256x256"
FLUSH_UM = 0.06
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ASPECT = 1.3

# Scan flops, taps and repair buffers add up to 8 points after the floorplan
PLACED_UTILIZATION_GROWTH = 8.0


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_flow_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        x0 = float(x) / units
        layout["rows"].append((x0, float(y) / units, x0 + int(count) * float(step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"][plain(name)] = {
                "master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+", item):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", item).groups()
            layout["components"][plain(name)] = {"master": master, "x": None, "y": None, "orient": None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for item in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        words = item.split()
        if not words:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        layout["pins"][plain(words[0])] = {
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, body = match.groups()
        head = body.split("+")[0]
        connections = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))
        layout["nets"][plain(name)] = {"connections": connections, "layers": layers}
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def result(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            for problem in problems[1:6]:
                print(f"     {problem}")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def index_key(name):
    return tuple(int(number) for number in re.findall(r"\d+", name))


def check_outline(report, layout, settings, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    frozen = (int(settings["CORE_SITES"]) * SITE_WIDTH, int(settings["CORE_ROWS"]) * ROW_HEIGHT)
    problems = []
    if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        problems.append(f"core is {width:.3f} x {height:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f}")
    if abs(aspect - ASPECT) > 0.02:
        problems.append(f"core is {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, specified {ASPECT}")
    report.result("outline", problems, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")


def check_utilization(report, layout, masters, settings, core):
    used = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        if "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / area
    start = float(settings["CORE_UTILIZATION"])
    problems = []
    if start != 52.0:
        problems.append(f"flow starts at {start}% utilization, the specification's start is 52%")
    if not start <= utilization <= start + PLACED_UTILIZATION_GROWTH:
        problems.append(f"placed utilization {utilization:.1f}% outside {start:.0f} to "
                        f"{start + PLACED_UTILIZATION_GROWTH:.0f}%")
    report.result("utilization", problems, f"{utilization:.1f}% placed (start {start:.0f}%)")


def check_keepouts(report, layout, masters, settings, macros):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    zones = [(b[0] - halo_x + 0.001, b[1] - halo_y + 0.001, b[2] + halo_x - 0.001, b[3] + halo_y - 0.001)
             for b in macros.values()]
    problems = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = box_of(component, masters)
        for zone in zones:
            if box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                problems.append(f"{name} inside a macro keep-out at ({box[0]:.2f}, {box[1]:.2f})")
                break
    report.result("keep-outs", problems, f"halo {halo_x} x {halo_y} um around {len(macros)} macros clear")


def check_macros(report, layout, masters, settings, core):
    problems = []
    field = sorted((name for name, c in layout["components"].items() if c["master"] == FIELD_RAM),
                   key=index_key)
    weight = [name for name, c in layout["components"].items() if c["master"] == WEIGHT_RAM]
    boxes = {name: box_of(layout["components"][name], masters) for name in field + weight}
    if len(field) != 8 or len(weight) != 1:
        problems.append(f"found {len(field)} field RAMs and {len(weight)} weight RAMs, expected 8 and 1")
        report.result("macros", problems, "")
        return boxes

    for name in field + weight:
        if abs(boxes[name][3] - core[3]) > FLUSH_UM:
            problems.append(f"{name} top at {boxes[name][3]:.3f}, core top at {core[3]:.3f}")

    channel_target = float(settings["FIELD_CHANNEL"])
    gap_target = float(settings.get("RAM_PAIR_GAP", 0.0))
    row = sorted(field, key=lambda name: boxes[name][0])
    for bank in range(4):
        near, far = row[2 * bank], row[2 * bank + 1]
        if near != field[bank] or far != field[bank + 4]:
            problems.append(f"pair {bank} holds {near} and {far}, expected bank {bank} of each half")
        if DEF_ORIENT.get(layout["components"][near]["orient"]) != "MY":
            problems.append(f"{near} is {DEF_ORIENT.get(layout['components'][near]['orient'])}, expected MY")
        if DEF_ORIENT.get(layout["components"][far]["orient"]) != "R0":
            problems.append(f"{far} is {DEF_ORIENT.get(layout['components'][far]['orient'])}, expected R0")
        channel = boxes[far][0] - boxes[near][2]
        if abs(channel - channel_target) > 0.1:
            problems.append(f"channel of pair {bank} is {channel:.3f} um, target {channel_target}")
        if bank:
            gap = boxes[near][0] - boxes[row[2 * bank - 1]][2]
            if not gap_target <= gap < gap_target + 0.1:
                problems.append(f"pair {bank} stands {gap:.3f} um from pair {bank - 1}, "
                                f"target {gap_target}")

    name = weight[0]
    if DEF_ORIENT.get(layout["components"][name]["orient"]) != "R0":
        problems.append(f"{name} is {DEF_ORIENT.get(layout['components'][name]['orient'])}, expected R0")
    if abs(boxes[name][2] - core[2]) > FLUSH_UM:
        problems.append(f"{name} right edge at {boxes[name][2]:.3f}, core right at {core[2]:.3f}")
    if boxes[name][0] <= boxes[row[-1]][2]:
        problems.append(f"{name} is not east of the field RAM row")

    report.result("macros", problems,
                  f"field row {boxes[row[0]][0]:.2f} to {boxes[row[-1]][2]:.2f} um in 4 MY/R0 pairs, "
                  f"weight RAM at ({boxes[name][0]:.2f}, {boxes[name][1]:.2f}) R0")
    return boxes


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, layout, settings):
    problems = []
    counts = {}
    top_signal = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {"M9"}:
                problems.append(f"supply pin {name} on {sorted(set(pin['layers']))}, expected M9")
            continue
        if pin["at"] is None:
            problems.append(f"pin {name} is not placed")
            continue
        for layer in pin["layers"]:
            if not re.fullmatch(r"M\d+", layer) or int(layer[1:]) > top_signal:
                problems.append(f"pin {name} on {layer}, signals stay on M1 to M{top_signal}")
        side = side_of(pin["at"], layout["die"])
        wanted = next((s for pattern, s in SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            problems.append(f"pin {name} belongs to no interface")
        elif side != wanted:
            problems.append(f"pin {name} on the {side} edge, expected {wanted}")
        counts[side] = counts.get(side, 0) + 1
    report.result("pins", problems, ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_layers(report, layout, settings):
    problems = []
    top = settings["MAX_ROUTING_LAYER"]
    if top != "M7":
        problems.append(f"flow routes signals up to {top}, the specification allows M1 to M7")
    for name, net in layout["nets"].items():
        high = [layer for layer in net["layers"] if not re.fullmatch(r"M[1-7]|V[1-6]", layer)]
        if high:
            problems.append(f"net {name} routed on {sorted(high)}")
    routed = sum(1 for net in layout["nets"].values() if net["layers"])
    report.result("routing layers", problems, f"signals on M1 to {top}, {routed} nets routed so far")


def clock_root(net_name, layout, masters, drivers, seen=None):
    seen = seen or set()
    if net_name in seen or net_name not in layout["nets"]:
        return None
    seen.add(net_name)
    driver = drivers.get(net_name)
    if driver is None:
        return None
    instance, pin = driver
    if instance == "PIN":
        return pin
    component = layout["components"][instance]
    for through in ("CLK", "A"):
        source = component.get("pins", {}).get(through)
        if source:
            return clock_root(source, layout, masters, drivers, seen)
    return None


def loads_through_buffers(net_name, layout, through=("BUF", "HB")):
    ends = []
    for instance, pin in layout["nets"].get(net_name, {}).get("connections", []):
        component = layout["components"].get(instance)
        if component is not None and component["master"].startswith(through) and pin == "A":
            ends += loads_through_buffers(component["pins"].get("Y"), layout, through)
        elif component is None or pin != "Y":
            ends.append((instance, pin))
    return ends


def check_chains(report, layout, masters, settings, chain_file):
    problems = []
    drivers = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                continue
            component = layout["components"].get(instance)
            if component is None:
                continue
            component.setdefault("pins", {})[pin] = net_name
            if masters.get(component["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net_name] = (instance, pin)

    # Spare flops join a chain only when a change puts them to use
    spare = settings.get("SPARE_PREFIX", "")
    scan_flops = {name for name, c in layout["components"].items()
                  if c["master"].startswith("SDF") and not (spare and name.startswith(spare))}
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    chains = []
    count = int(settings["SCAN_CHAINS"])
    for index in range(count):
        port = f"scan_in[{index}]"
        net_name = next((n for n, net in layout["nets"].items() if ("PIN", port) in net["connections"]), None)
        chain = []
        visited = set()
        while net_name is not None:
            ends = loads_through_buffers(net_name, layout)
            if ("PIN", f"scan_out[{index}]") in ends:
                break
            following = [i for i, p in ends if p == "SI" and i in scan_flops]
            if len(following) != 1:
                problems.append(f"chain {index} breaks after {len(chain)} flops on net {net_name}")
                chain = None
                break
            flop = following[0]
            if flop in visited:
                problems.append(f"chain {index} loops at {flop}")
                chain = None
                break
            visited.add(flop)
            chain.append(flop)
            net_name = layout["components"][flop].get("pins", {}).get("QN")
        else:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
            chain = None
        chains.append(chain or [])

    on_chain = [flop for chain in chains for flop in chain]
    if len(on_chain) != len(set(on_chain)):
        problems.append("a flop stands on two chains")
    missing = scan_flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    roots = []
    for index, chain in enumerate(chains):
        clocks = {clock_root(layout["components"][flop]["pins"].get("CLK"), layout, masters, drivers)
                  for flop in chain}
        roots.append(clocks)
        wanted = {"clk_cfg"} if index == 0 else {"clk_core"}
        if chain and clocks != wanted:
            problems.append(f"chain {index} holds flops of {sorted(str(c) for c in clocks)}, expected {sorted(wanted)}")
        for flop in chain:
            if any(fnmatch.fnmatchcase(flop, pattern) for pattern in excluded):
                problems.append(f"synchroniser flop {flop} stands on chain {index}")

    # Synchroniser flops sample a reset pin, or its first flop, as data
    synchronisers = set()
    for port in settings.get("RESET_PORTS", "").split():
        net_name = next((n for n, net in layout["nets"].items() if ("PIN", port) in net["connections"]), None)
        first = {i for i, p in loads_through_buffers(net_name, layout, ("BUF", "HB", "INV")) if p == "D"}
        synchronisers |= first
        for flop in first:
            output = layout["components"][flop].get("pins", {}).get("QN")
            synchronisers |= {i for i, p in loads_through_buffers(output, layout, ("BUF", "HB", "INV")) if p == "D"}
    for flop in sorted(synchronisers):
        if flop in scan_flops or flop in on_chain:
            problems.append(f"synchroniser flop {flop} is scanned")
    if not synchronisers:
        problems.append("no reset synchroniser found")

    core_lengths = [len(chain) for chain in chains[1:]]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk_core chains from {min(core_lengths)} to {max(core_lengths)} flops")

    if chain_file:
        listed = []
        with open(chain_file) as handle:
            for line in handle:
                if line.startswith("chain "):
                    listed.append([])
                elif line.startswith("  ") and listed:
                    listed[-1].append(line.strip())
        if listed != chains:
            problems.append(f"{chain_file} differs from the chains traced in the layout")

    lengths = ", ".join(str(len(chain)) for chain in chains)
    report.result("scan chains", problems, f"{len(chains)} chains, clk_cfg on chain 0, lengths {lengths}, "
                                           f"{len(synchronisers)} synchroniser flops unscanned")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--flow", default="flow/flow.mk")
    parser.add_argument("--chains")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_flow_settings(args.flow)
        platform = os.environ.get("PLATFORM_DIR",
                                  os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
        lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in (FIELD_RAM, WEIGHT_RAM)]
        masters = read_lef_masters(lefs)
        layout = read_def(args.def_file)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    xs = [row[0] for row in layout["rows"]] + [row[2] for row in layout["rows"]]
    ys = [row[1] for row in layout["rows"]]
    height = max(masters[c["master"]]["size"][1] for c in layout["components"].values()
                 if c["master"].startswith("TAPCELL"))
    core = (min(xs), min(ys), max(xs), max(ys) + height)

    check_outline(report, layout, settings, core)
    check_utilization(report, layout, masters, settings, core)
    macros = check_macros(report, layout, masters, settings, core)
    check_keepouts(report, layout, masters, settings, macros)
    check_pins(report, layout, settings)
    check_layers(report, layout, settings)
    check_chains(report, layout, masters, settings, args.chains)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
