#!/usr/bin/env python3
# ==============================================================================
# module_cells.py  Cells, area and register cones by module
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
CLOCK_PORTS = ("clk_core", "clk_cfg")
SCAN_PINS = ("SI", "SE")
FILL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COPY_NAME = re.compile(r"\$_\w*?_(clone\w*|inv)$")
BUFFER_NAMES = (("hold buffer", re.compile(r"^hold\d+$")),
                ("port buffer", re.compile(r"^(input|output)\d+$")),
                ("scan enable", re.compile(r"^scan_en_")),
                ("repair buffer",
                 re.compile(r"^(rebuffer|split|clone|load_slew|max_length|max_cap|wire|fanout)\d+$")))
MODULES = ("lanes", "u_solver", "u_project", "u_monomial", "u_recip", "u_resid", "u_res_out",
           "u_weight_map", "u_cfg_regs", "u_seq", "u_field_buf", "u_vec_in", "u_weight_ram",
           "resets", "gates", "ports", "unloaded")
SUBMODULES = ("u_solver.", "lanes.", "gates.")
CLASSES = ("register", "copy", "clock gate", "clock", "hold buffer", "repair buffer", "port buffer",
           "scan enable", "combinational", "RAM", "fill")
FAMILIES = (("register", ("register",)), ("copy", ("copy",)), ("clock", ("clock gate", "clock")),
            ("buffer", ("hold buffer", "repair buffer", "port buffer", "scan enable")),
            ("logic", ("combinational",)))


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Library views
# ------------------------------------------------------------------------------
def default_liberty(corner):
    folder = os.path.join(PLATFORM, "lib/NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz"))
        files.append(f"{folder}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    return files + [f"{folder}/fakeram7_2048x39.lib", f"{folder}/fakeram7_256x256.lib"]


def default_lef():
    folder = os.path.join(PLATFORM, "lef")
    return [f"{folder}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
           [f"{folder}/fakeram7_2048x39.lef", f"{folder}/fakeram7_256x256.lef"]


def read_text(path):
    if not os.path.exists(path):
        raise NetlistError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


LIBERTY_ITEM = re.compile(r"^\s*(cell|pin|bus|ff|latch|clock_gating_integrated_cell|direction|area"
                          r"|clock)\s*[(:]\s*\"?([^\")\s;]*)", re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(read_text(path)):
            key, value = match.groups()
            if key == "cell":
                cell = cells.setdefault(value, {"area": None, "pins": {}, "kind": "comb", "clock": set()})
                pin = None
            elif cell is None:
                continue
            elif key == "area" and cell["area"] is None:
                cell["area"] = float(value)
            elif key in ("pin", "bus"):
                pin = value
            elif key == "direction" and pin is not None:
                cell["pins"][pin] = value
            elif key in ("ff", "latch") and cell["kind"] == "comb":
                cell["kind"] = "seq"
            elif key == "clock_gating_integrated_cell":
                cell["kind"] = "icg"
            elif key == "clock" and value == "true" and pin is not None:
                cell["clock"].add(pin)
    for name, cell in cells.items():
        if name.startswith("fakeram"):
            cell["kind"] = "ram"
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
PIN_CONNECTION = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = plain(part)
        if part and not re.match(r"^\d+'[bhdo]", part):
            names.append(part)
    return names


def port_bits(statement):
    match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                     statement, re.S)
    direction, bus, high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = plain(name)
        if not name:
            continue
        if bus:
            step = 1 if int(low) <= int(high) else -1
            bits += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
        else:
            bits.append(name)
    return direction, bits


class Netlist:
    def __init__(self, path, cells, sizes):
        self.path = path
        self.names, self.types, self.kinds, self.areas = [], [], [], []
        self.inputs, self.outputs = [], []
        self.driver = {}
        self.sinks = defaultdict(list)
        self.in_ports, self.out_ports = set(), set()
        self.parse(read_text(path), cells, sizes)

    def parse(self, text, cells, sizes):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;(.*)\bendmodule", text, re.S)
        if not body:
            raise NetlistError(f"{self.path}: no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                direction, bits = port_bits(statement)
                (self.in_ports if direction == "input" else self.out_ports).update(bits)
            elif word in ("wire", "reg", "supply0", "supply1"):
                continue
            elif word == "assign":
                raise NetlistError(f"{self.path}: assign statements are not read: {statement[:120]}")
            else:
                self.add_instance(statement, cells, sizes)
        for port in self.in_ports:
            if port in self.driver:
                raise NetlistError(f"{self.path}: input port {port} is driven by a cell")
            self.driver[port] = -1

    def add_instance(self, statement, cells, sizes):
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{self.path}: unparsed statement: {statement[:120]}")
        cell_type, name, connections = match.groups()
        name = plain(name)
        cell = cells.get(cell_type)
        index = len(self.names)
        inputs, outputs = [], []
        pins = PIN_CONNECTION.findall(connections)
        if len(pins) != len(re.findall(r"\.\s*[A-Za-z_]\w*\s*\(", connections)):
            raise NetlistError(f"{self.path}: unparsed connections of {name}")
        for pin, expression in pins:
            nets = net_names(expression)
            if not nets:
                continue
            if cell is None:
                raise NetlistError(f"{self.path}: {cell_type} ({name}) has pins but no Liberty view")
            direction = cell["pins"].get(pin)
            if direction is None:
                raise NetlistError(f"{self.path}: {cell_type} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = index
                    outputs.append(net)
                else:
                    self.sinks[net].append((index, pin))
                    inputs.append((pin, net))
        if cell is not None and cell["area"] is not None:
            area = cell["area"]
        elif cell_type in sizes:
            area = sizes[cell_type]
        else:
            raise NetlistError(f"{self.path}: no area for {cell_type}")
        if cell is None:
            kind = "fill" if FILL_CELL.match(cell_type) else "comb"
        else:
            kind = cell["kind"]
        self.names.append(name)
        self.types.append(cell_type)
        self.kinds.append(kind)
        self.areas.append(area)
        self.inputs.append(inputs)
        self.outputs.append(outputs)

    def clock_pins(self, index, cells):
        cell = cells.get(self.types[index])
        return cell["clock"] if cell else set()


# ------------------------------------------------------------------------------
# Hierarchy keys
# ------------------------------------------------------------------------------
def register_name(name):
    return re.sub(r"\$_\w*$", "", name)


def group_of(name):
    name = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", register_name(name))
    return re.sub(r"\[\d+\]$", "[*]", name)


def modules_of(name):
    parts = register_name(name).split(".")
    top = parts[0]
    if top.startswith("g_lane["):
        slot = parts[2] if len(parts) > 3 and parts[2].startswith("g_slot[") else "own"
        return "lanes", "lanes." + slot
    if name.endswith("u_ram_gate.u_icg"):
        return "gates", "gates.ram"
    if top.startswith("u_gate_"):
        return "gates", "gates.root"
    if top.startswith("u_rst_"):
        return "resets", "resets"
    if top == "u_solver":
        return top, "u_solver." + parts[1] if len(parts) > 2 else "u_solver.own"
    return top, top


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------
class Attribution:
    """Endpoint groups of every cell, by fan-out up to registers, RAMs and ports."""

    def __init__(self, netlist, cells, clock_ports):
        self.netlist = netlist
        self.cells = cells
        self.group_ids = {}
        self.group_names = []
        self.group_modules = []
        self.set_ids = {}
        self.sets = []
        count = len(netlist.names)
        self.endpoint = [netlist.kinds[i] in ("seq", "icg", "ram") for i in range(count)]
        self.own_group = [self.group_id(netlist.names[i]) if self.endpoint[i] else None
                          for i in range(count)]
        self.clock_nets = self.find_clock_nets(clock_ports)
        self.classes = [self.class_of(i) for i in range(count)]
        self.cell_set = self.fan_out_sets()

    def group_id(self, name, port=False):
        key = ("port " + re.sub(r"\[\d+\]$", "[*]", name)) if port else group_of(name)
        if key not in self.group_ids:
            self.group_ids[key] = len(self.group_names)
            self.group_names.append(key)
            self.group_modules.append(("ports", "ports") if port else modules_of(name))
        return self.group_ids[key]

    def intern(self, members):
        members = frozenset(members)
        if members not in self.set_ids:
            self.set_ids[members] = len(self.sets)
            self.sets.append(members)
        return self.set_ids[members]

    def find_clock_nets(self, clock_ports):
        netlist = self.netlist
        nets = set()
        pending = [port for port in clock_ports if port in netlist.in_ports]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for index, pin in netlist.sinks.get(net, ()):
                kind = netlist.kinds[index]
                if kind == "comb" or (kind == "icg" and pin in netlist.clock_pins(index, self.cells)):
                    pending += netlist.outputs[index]
        return nets

    def class_of(self, index):
        netlist = self.netlist
        name, kind = netlist.names[index], netlist.kinds[index]
        if kind == "fill":
            return "fill"
        if kind == "ram":
            return "RAM"
        if kind == "icg":
            return "clock gate"
        if COPY_NAME.search(name):
            return "copy"
        if kind == "seq":
            return "register"
        outputs = netlist.outputs[index]
        if outputs and all(net in self.clock_nets for net in outputs):
            return "clock"
        for cls, pattern in BUFFER_NAMES:
            if pattern.match(name):
                return cls
        return "combinational"

    def fan_out_sets(self):
        netlist = self.netlist
        count = len(netlist.names)
        result = [None] * count
        empty = self.intern(())
        for index in range(count):
            if self.endpoint[index]:
                result[index] = self.intern((self.own_group[index],))
            elif netlist.kinds[index] == "fill":
                result[index] = empty
        state = [0] * count
        for start in range(count):
            if result[start] is not None:
                continue
            stack = [start]
            while stack:
                index = stack[-1]
                if state[index] == 0:
                    state[index] = 1
                    for net in netlist.outputs[index]:
                        for sink, _ in netlist.sinks.get(net, ()):
                            if result[sink] is None:
                                if state[sink] == 1:
                                    raise NetlistError(f"combinational loop through {netlist.names[sink]}")
                                stack.append(sink)
                    continue
                stack.pop()
                if result[index] is not None:
                    continue
                members = set()
                for net in netlist.outputs[index]:
                    if net in netlist.out_ports:
                        members.add(self.group_id(net, port=True))
                    for sink, _ in netlist.sinks.get(net, ()):
                        members |= self.sets[result[sink]]
                result[index] = self.intern(members)
        return result

    def modules(self, index, level):
        members = self.sets[self.cell_set[index]]
        if not members:
            return ["unloaded"]
        return sorted({self.group_modules[group][level] for group in members})

    def groups(self, index):
        members = self.sets[self.cell_set[index]]
        return sorted(self.group_names[group] for group in members) or ["unloaded"]

    def write_tsv(self, path):
        netlist = self.netlist
        with open(path, "w") as handle:
            handle.write("instance\tcell\tclass\tarea\tmodule\tsubmodule\tgroup\n")
            for index, name in enumerate(netlist.names):
                if self.classes[index] == "fill":
                    continue
                handle.write("\t".join((name, netlist.types[index], self.classes[index],
                                        f"{netlist.areas[index]:.5f}", " ".join(self.modules(index, 0)),
                                        " ".join(self.modules(index, 1)),
                                        " ".join(self.groups(index)))) + "\n")


# ------------------------------------------------------------------------------
# Tallies
# ------------------------------------------------------------------------------
def tally(attribution, level):
    """Cells and area by key: own, shared (split equally) and registers."""
    netlist = attribution.netlist
    rows = defaultdict(lambda: defaultdict(float))
    shared = defaultdict(float)
    for index in range(len(netlist.names)):
        cls = attribution.classes[index]
        if cls == "fill":
            continue
        area = netlist.areas[index]
        if level == "group":
            keys = attribution.groups(index)
        else:
            keys = attribution.modules(index, level)
        share = 1.0 / len(keys)
        for key in keys:
            row = rows[key]
            if cls in ("register", "copy") and netlist.kinds[index] == "seq":
                row["registers"] += 1
                row["register_area"] += area
            part = "own" if len(keys) == 1 else "shared"
            row[part + "_cells"] += share
            row[part + "_area"] += area * share
            row["cells"] += share
            row["area"] += area * share
        if len(keys) > 1:
            shared["cells"] += 1
            shared["area"] += area
    return rows, shared


def order(keys):
    known = [key for key in MODULES if key in keys]
    rest = sorted(key for key in keys if key not in known)
    return known + rest


def print_modules(title, rows, shared, keys):
    print(title)
    print(f"{'module':24} {'cells':>10} {'area um2':>11} {'registers':>9} {'reg area':>9} "
          f"{'shared cells':>12} {'shared area':>11}")
    total = defaultdict(float)
    for key in keys:
        row = rows.get(key, {})
        print(f"{key:24} {row.get('cells', 0):10.1f} {row.get('area', 0):11.3f} "
              f"{row.get('registers', 0):9.0f} {row.get('register_area', 0):9.3f} "
              f"{row.get('shared_cells', 0):12.1f} {row.get('shared_area', 0):11.3f}")
        for name in ("cells", "area", "registers", "register_area"):
            total[name] += row.get(name, 0)
    print(f"{'total':24} {total['cells']:10.1f} {total['area']:11.3f} {total['registers']:9.0f} "
          f"{total['register_area']:9.3f}")
    print(f"cells that reach two or more of these: {shared['cells']:.0f} cells, {shared['area']:.3f} um2\n")


def print_difference(rows_old, rows_new, keys):
    print(f"{'module':24} {'cells old':>10} {'cells new':>10} {'diff':>8} {'area old':>10} "
          f"{'area new':>10} {'diff':>9} {'regs old':>8} {'regs new':>8}")
    sums = [0.0] * 6
    for key in keys:
        old, new = rows_old.get(key, {}), rows_new.get(key, {})
        values = (old.get("cells", 0), new.get("cells", 0), old.get("area", 0), new.get("area", 0),
                  old.get("registers", 0), new.get("registers", 0))
        sums = [a + b for a, b in zip(sums, values)]
        print(f"{key:24} {values[0]:10.1f} {values[1]:10.1f} {values[1] - values[0]:8.1f} "
              f"{values[2]:10.3f} {values[3]:10.3f} {values[3] - values[2]:9.3f} "
              f"{values[4]:8.0f} {values[5]:8.0f}")
    print(f"{'total':24} {sums[0]:10.1f} {sums[1]:10.1f} {sums[1] - sums[0]:8.1f} {sums[2]:10.3f} "
          f"{sums[3]:10.3f} {sums[3] - sums[2]:9.3f} {sums[4]:8.0f} {sums[5]:8.0f}\n")


def print_classes(attribution):
    netlist = attribution.netlist
    counts = defaultdict(lambda: [0, 0.0])
    for index in range(len(netlist.names)):
        counts[attribution.classes[index]][0] += 1
        counts[attribution.classes[index]][1] += netlist.areas[index]
    print(f"{'class':16} {'cells':>8} {'area um2':>11}")
    for cls in CLASSES:
        if cls in counts:
            print(f"{cls:16} {counts[cls][0]:8d} {counts[cls][1]:11.3f}")
    cells = sum(value[0] for key, value in counts.items() if key != "fill")
    area = sum(value[1] for key, value in counts.items() if key != "fill")
    print(f"{'total, no fill':16} {cells:8d} {area:11.3f}\n")


# ------------------------------------------------------------------------------
# Fan-in cones
# ------------------------------------------------------------------------------
def cones(attribution, cells):
    """Combinational fan-in of each register's data pins, back to registers, RAMs and ports."""
    netlist = attribution.netlist
    result = {}
    for index, name in enumerate(netlist.names):
        if netlist.kinds[index] not in ("seq", "icg") or attribution.classes[index] == "copy":
            continue
        clocks = netlist.clock_pins(index, cells)
        pending = [net for pin, net in netlist.inputs[index] if pin not in clocks and pin not in SCAN_PINS]
        seen_nets, members, sources = set(), set(), set()
        while pending:
            net = pending.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                sources.add("undriven")
            elif driver < 0:
                sources.add("port " + re.sub(r"\[\d+\]$", "[*]", net))
            elif attribution.endpoint[driver] or netlist.kinds[driver] == "ram":
                sources.add(group_of(netlist.names[driver]))
            elif driver not in members:
                members.add(driver)
                pending += [input_net for _, input_net in netlist.inputs[driver]]
        result[register_name(name)] = (members, sources)
    return result


def group_cones(attribution, bit_cones):
    netlist = attribution.netlist
    groups = defaultdict(lambda: [set(), set(), 0])
    for name, (members, sources) in bit_cones.items():
        entry = groups[group_of(name)]
        entry[0] |= members
        entry[1] |= sources
        entry[2] += 1
    return {key: (len(value[0]), sum(netlist.areas[i] for i in value[0]), value[1], value[2])
            for key, value in groups.items()}


def bit_cones(first, old, second, new):
    """Cells and area of the cone of every register bit that both netlists hold."""
    rows = []
    for name in sorted(set(old) & set(new)):
        area_old = sum(first.netlist.areas[i] for i in old[name][0])
        area_new = sum(second.netlist.areas[i] for i in new[name][0])
        rows.append((name, len(old[name][0]), area_old, len(new[name][0]), area_new))
    return rows


def write_bits(path, rows):
    with open(path, "w") as handle:
        handle.write("register\tcells_old\tarea_old\tcells_new\tarea_new\n")
        for name, cells_old, area_old, cells_new, area_new in rows:
            handle.write(f"{name}\t{cells_old}\t{area_old:.4f}\t{cells_new}\t{area_new:.4f}\n")


def print_bits(rows, limit):
    print(f"Register bits whose cones grew most, of {len(rows)} in both netlists")
    print(f"{'register bit':52} {'cells old':>9} {'cells new':>9} {'area old':>9} {'area new':>9}")
    grown = sorted(rows, key=lambda row: row[2] - row[4])[:limit]
    for name, cells_old, area_old, cells_new, area_new in grown:
        print(f"{name:52} {cells_old:9d} {cells_new:9d} {area_old:9.3f} {area_new:9.3f}")
    print()


def read_power(path):
    """Register and logic power of each group; the clock network is left out."""
    power = defaultdict(lambda: [0.0, 0.0])
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "group" or fields[2] in ("clock", "clock gate"):
                continue
            if len(fields) != 7:
                raise NetlistError(f"{path}: unparsed line {line.strip()}")
            power[fields[1]][0 if fields[2] == "register" else 1] += float(fields[6])
    return power


def read_module_power(path):
    power = defaultdict(float)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("module", "submodule", "class"):
                power[(fields[0], fields[1], fields[2])] += float(fields[6])
    return power


def print_module_power(old, new):
    families = FAMILIES + (("total", sum((members for _, members in FAMILIES), ())),)
    print("Power by module and class, mW (old, new, difference)")
    print(f"{'module':24} " + " ".join(f"{name:>20}" for name, _ in families))
    for kind in ("module", "submodule", "class"):
        keys = order({key for table in (old, new) for (level, key, _) in table if level == kind})
        if kind == "submodule":
            keys = [key for key in keys if key.startswith(SUBMODULES)]
        for key in keys:
            cells = []
            for _, members in families:
                before = sum(old.get((kind, key, member), 0.0) for member in members) * 1e3
                after = sum(new.get((kind, key, member), 0.0) for member in members) * 1e3
                cells.append(f"{before:6.3f} {after:6.3f} {after - before:+6.3f}")
            print(f"{key:24} " + " ".join(cells))
        print()


def power_total(power, key):
    return sum(power.get(key, (0.0, 0.0)))


def print_cones(title, keys, rows_old, rows_new, cones_old, cones_new, power_old, power_new, limit):
    print(title)
    print(f"{'register group':48} {'bits':>4} {'attr old':>9} {'attr new':>9} {'diff':>8} "
          f"{'cone cells':>15} {'cone area':>17}" +
          (f" {'register uW':>17} {'logic uW':>17}" if power_old else ""))
    for key in keys[:limit]:
        old, new = rows_old.get(key, {}), rows_new.get(key, {})
        cone_old = cones_old.get(key, (0, 0.0, set(), 0))
        cone_new = cones_new.get(key, (0, 0.0, set(), 0))
        line = (f"{key:48} {max(cone_old[3], cone_new[3]):4d} {old.get('area', 0):9.3f} "
                f"{new.get('area', 0):9.3f} {new.get('area', 0) - old.get('area', 0):8.3f} "
                f"{cone_old[0]:7d}/{cone_new[0]:<7d} {cone_old[1]:8.2f}/{cone_new[1]:<8.2f}")
        if power_old:
            old_power, new_power = power_old.get(key, (0.0, 0.0)), power_new.get(key, (0.0, 0.0))
            line += (f" {old_power[0] * 1e6:8.1f}/{new_power[0] * 1e6:<8.1f}"
                     f" {old_power[1] * 1e6:8.1f}/{new_power[1] * 1e6:<8.1f}")
        print(line)
        sources = sorted(cone_new[2] | cone_old[2])
        print(f"{'':6}from {', '.join(sources[:6])}{' ...' if len(sources) > 6 else ''}")
    print()


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def load(path, cells, sizes, clock_ports):
    netlist = Netlist(path, cells, sizes)
    return Attribution(netlist, cells, clock_ports)


def report(attribution, label):
    netlist = attribution.netlist
    print(f"{label}: {netlist.path}")
    area = sum(a for a, kind in zip(netlist.areas, netlist.kinds) if kind != "fill")
    print(f"instances {len(netlist.names)}, of which fill {netlist.kinds.count('fill')}, "
          f"area without fill {area:.3f} um2\n")
    print_classes(attribution)
    rows, shared = tally(attribution, 0)
    print_modules("By module", rows, shared, order(rows))
    sub_rows, sub_shared = tally(attribution, 1)
    keys = [key for key in order(sub_rows) if key.startswith(SUBMODULES)]
    print_modules("u_solver, lanes and gates one level down", sub_rows, sub_shared, keys)
    return rows, sub_rows


def main():
    parser = argparse.ArgumentParser(description="Cells, area and register cones by module")
    parser.add_argument("netlist")
    parser.add_argument("--compare", metavar="NETLIST", help="second netlist, against the first")
    parser.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
    parser.add_argument("--liberty", nargs="+", help="Liberty views (default: the kit's at --corner)")
    parser.add_argument("--lef", nargs="+", help="LEF views for cells without Liberty")
    parser.add_argument("--clocks", nargs="+", default=list(CLOCK_PORTS))
    parser.add_argument("--tsv", help="attribution of the first netlist")
    parser.add_argument("--compare-tsv", help="attribution of the second netlist")
    parser.add_argument("--bits", help="fan-in cone of each register bit in both netlists")
    parser.add_argument("--power", nargs=2, metavar=("OLD", "NEW"),
                        help="summaries of module_power.tcl for the two layouts")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty or default_liberty(args.corner))
        sizes = read_lef_sizes(args.lef or default_lef())
        first = load(args.netlist, cells, sizes, args.clocks)
        if args.tsv:
            first.write_tsv(args.tsv)
        rows_old, sub_old = report(first, "netlist")
        if not args.compare:
            return 0
        second = load(args.compare, cells, sizes, args.clocks)
        if args.compare_tsv:
            second.write_tsv(args.compare_tsv)
        rows_new, sub_new = report(second, "compared with")
    except NetlistError as error:
        print(f"module_cells: FAIL {error}", file=sys.stderr)
        return 1

    print("Difference by module")
    print_difference(rows_old, rows_new, order(set(rows_old) | set(rows_new)))
    keys = [key for key in order(set(sub_old) | set(sub_new)) if key.startswith(SUBMODULES)]
    print_difference(sub_old, sub_new, keys)

    old_cones, new_cones = cones(first, cells), cones(second, cells)
    bits = bit_cones(first, old_cones, second, new_cones)
    if args.bits:
        write_bits(args.bits, bits)
    print_bits(bits, args.count)
    old_groups, new_groups = group_cones(first, old_cones), group_cones(second, new_cones)
    group_old, _ = tally(first, "group")
    group_new, _ = tally(second, "group")
    power_old, power_new = (read_power(args.power[0]), read_power(args.power[1])) if args.power else ({}, {})
    if args.power:
        print_module_power(read_module_power(args.power[0]), read_module_power(args.power[1]))
    def added_area(key):
        return group_new.get(key, {}).get("area", 0) - group_old.get(key, {}).get("area", 0)

    keys = sorted(set(group_old) | set(group_new), key=added_area, reverse=True)
    print_cones("Register groups by added area (attributed area in um2, cone cells and area old/new)",
                keys, group_old, group_new, old_groups, new_groups, power_old, power_new, args.count)
    if power_old:
        keys = sorted(set(power_old) | set(power_new),
                      key=lambda key: power_total(power_old, key) - power_total(power_new, key))
        print_cones("Register groups by added power, without the clock network", keys, group_old, group_new,
                    old_groups, new_groups, power_old, power_new, args.count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
