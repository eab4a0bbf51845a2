#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import glob
import gzip
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

LANES = [f"u_lane_{k}" for k in range(8)]
VOLTAGE = {"ss": 0.63, "ff": 0.77}
TEMPERATURE = {"ss": 100, "ff": 0}
DRIVING_CELL = ("BUFx4_ASAP7_75t_L", "Y")   # the constraints' port driver
SLEW_SPAN = 0.8                             # 10 to 90 percent of the swing


UNREAD = set()


class Unparsed(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LIBERTY
# Only what the glitch bound needs: input pin capacitances, and for each output pin the first
# row (fastest input slew) of every delay and transition table against load, in ps and fF.
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cells.update(read_library(path))
    return cells


def read_library(path):
    cells = {}
    templates = {}
    template = None
    cell = pin = table = None
    values = None
    scale = {"time": 1.0, "capacitance": 1.0}
    with opener(path) as lines:
        for raw in lines:
            line = raw.strip()
            if values is not None:
                values.append(line)
                if line.endswith(");") or line.endswith(")"):
                    table["first"] = first_row(values)
                    pin["tables"].append(table)
                    values = table = None
                continue
            match = re.match(r'time_unit\s*:\s*"?1(\w+)"?', line)
            if match:
                scale["time"] = {"ps": 1.0, "ns": 1e3}[match.group(1).lower()]
                continue
            match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if match:
                scale["capacitance"] = float(match.group(1)) * {"ff": 1.0, "pf": 1e3}[match.group(2).lower()]
                continue
            match = re.match(r"lu_table_template\s*\((\w+)\)", line)
            if match:
                template = templates.setdefault(match.group(1), {})
                continue
            if template is not None and cell is None:
                match = re.match(r"(variable_\d)\s*:\s*(\w+)", line)
                if match:
                    template[match.group(1)] = match.group(2)
                    continue
                match = re.match(r'(index_\d)\s*\("([^"]*)"\)', line)
                if match:
                    template[match.group(1)] = [float(v) for v in match.group(2).split(",")]
                    continue
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {})
                template = pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = cell.setdefault(match.group(1), {"direction": "", "capacitance": 0.0, "tables": []})
                continue
            if pin is None:
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match:
                pin["direction"] = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match:
                pin["function"] = match.group(1)
                continue
            match = re.match(r"(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([\d.eE+-]+)", line)
            if match:
                pin["capacitance"] = max(pin["capacitance"], float(match.group(2)) * scale["capacitance"])
                continue
            match = re.match(r"(\w+)\s*\((\w+)\)\s*\{", line)
            if match and match.group(1) in TABLES:
                table = {"edge": match.group(1), "template": templates.get(match.group(2), {})}
                continue
            if table is not None:
                match = re.match(r'(index_\d)\s*\("([^"]*)"\)', line)
                if match:
                    table[match.group(1)] = [float(v) for v in match.group(2).split(",")]
                    continue
                if line.startswith("values"):
                    values = [line]
                    if line.endswith(");") or line.endswith(")"):
                        table["first"] = first_row(values)
                        pin["tables"].append(table)
                        values = table = None
    for cell in cells.values():
        for pin in cell.values():
            for table in pin["tables"]:
                base = table.pop("template")
                for index in ("index_1", "index_2"):
                    table.setdefault(index, base.get(index))
                variables = [base.get("variable_1", "input_net_transition"), base.get("variable_2", "")]
                loads = None
                if variables[0] == "total_output_net_capacitance":
                    loads = table["index_1"]
                elif variables[1] == "total_output_net_capacitance":
                    loads = table["index_2"]
                table["loads"] = [value * scale["capacitance"] for value in loads] if loads else None
                table["first"] = [value * scale["time"] for value in table["first"]]
    return cells


def pin_of(cells, cell, pin):
    """A pin, or the bus that holds it."""
    pins = cells.get(cell, {})
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin)) or {}


def first_row(lines):
    rows = re.findall(r'"([^"]*)"', " ".join(lines).replace("\\", ""))
    return [float(v) for v in rows[0].split(",")]


def slope(loads, delays, load):
    if not loads or len(loads) < 2 or len(delays) != len(loads):
        return None
    position = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    return (delays[position] - delays[position - 1]) / (loads[position] - loads[position - 1])


def holding_resistance(cells, cell, pin, load):
    """Pull-up and pull-down resistance (kohm) of an output, from its transition tables at the load.

    For a single pole the 10 to 90 percent transition is ln(9) R C, so R is the slope of the
    transition against load over ln(9). The worst arc of each edge is taken."""
    resistance = {"rise_transition": None, "fall_transition": None}
    for table in pin_of(cells, cell, pin).get("tables", []):
        if table["edge"] not in resistance or table.get("loads") is None:
            continue
        value = slope(table["loads"], table["first"], load)
        if value is not None and value > 0:
            value /= math.log(9)
            edge = table["edge"]
            resistance[edge] = max(resistance[edge] or 0.0, value)
    return resistance["rise_transition"], resistance["fall_transition"]


def weakest_driver(cells):
    weakest = 0.0
    for name, cell in cells.items():
        if not name.endswith(("_L", "_SL")):
            continue
        for pin_name, pin in cell.items():
            if pin["direction"] != "output":
                continue
            rise, fall = holding_resistance(cells, name, pin_name, 1.0)
            weakest = max(weakest, rise or 0.0, fall or 0.0)
    return weakest


def liberty_files(platform, corner, extra):
    process = corner.upper()
    files = []
    for vt in ("LVT", "SLVT"):
        files += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_{process}_nldm_2*.lib*"))
    files.append(f"{platform}/lib/NLDM/fakeregfile_128x64.lib")
    files += [path for path in extra if path]
    for path in files:
        if not os.path.isfile(path):
            raise Unparsed(f"no Liberty file {path}")
    return files


# SPEF
# Per net: total capacitance as written (ground plus coupling, without pins), coupling to each
# other net, and the connections with their direction and cell.
def read_spef(path):
    names = {}
    nets = {}
    unit = 1.0
    section = None
    net = None
    with opener(path) as lines:
        for number, raw in enumerate(lines, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
                continue
            if line == "*NAME_MAP":
                section = "names"
                continue
            if line == "*PORTS":
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                name = clean(names.get(words[1], words[1]))
                net = nets[name] = {"total": float(words[2]) * unit, "coupling": defaultdict(float), "conn": []}
                section = "conn"
                continue
            if line.startswith("*CONN"):
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if section == "names":
                if line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = value
                    continue
                section = None
            if section == "ports":
                if len(line.split()) >= 2:
                    continue
                section = None
            if section == "conn" and line.startswith(("*P", "*I")):
                words = line.split()
                kind, node, direction = words[0], words[1], words[2]
                cell = words[words.index("*D") + 1] if "*D" in words else None
                if kind == "*P":
                    net["conn"].append(("port", clean(names.get(node, node)), None, direction, None))
                else:
                    instance, pin = node.rsplit(":", 1)
                    net["conn"].append(("pin", clean(names.get(instance, instance)), pin, direction, cell))
                continue
            if section == "cap":
                words = line.split()
                if len(words) == 3:
                    continue
                if len(words) == 4:
                    net["coupling"][(node_of(words[1], names), node_of(words[2], names))] += float(words[3]) * unit
                    continue
                raise Unparsed(f"{path}:{number}: {line}")
            if section == "res":
                continue
            if section is None and line.startswith("*"):
                continue
            if section is None:
                continue
            raise Unparsed(f"{path}:{number}: {line}")
    if not nets:
        raise Unparsed(f"{path}: no nets")

    # coupling to a pin node belongs to the net on that pin
    on_pin = {}
    for name, net in nets.items():
        for kind, instance, pin, direction, cell in net["conn"]:
            on_pin[(instance, pin) if kind == "pin" else ("port", instance)] = name
    for name, net in nets.items():
        resolved = defaultdict(float)
        for nodes, value in net["coupling"].items():
            ends = []
            for kind, key in nodes:
                end = key if kind == "net" else on_pin.get(key)
                if end is None:
                    raise Unparsed(f"{path}: net {name} couples to {key}, which no net connects")
                ends.append(end)
            # a coupling entry may list the other net first
            other = ends[1] if ends[0] == name else ends[0]
            if name not in ends:
                raise Unparsed(f"{path}: coupling {nodes} listed under {name}, which it does not touch")
            if other != name:
                resolved[other] += value
        net["coupling"] = resolved
    return nets


def node_of(token, names):
    """('net', name) for a net's inner node or a port, ('pin', (instance, pin)) for a pin."""
    if ":" not in token:
        name = clean(names.get(token, token))
        return ("net", name)
    head, tail = token.rsplit(":", 1)
    head = clean(names.get(head, head))
    if tail.isdigit():
        return ("net", head)
    return ("pin", (head, tail))


# DEF WIRES
def read_def_wires(path, widths):
    """Rectangles (layer, x0, y0, x1, y1, net) of the routed signal wires on the given layers, in um."""
    shapes = []
    scale = 1000.0
    placements = {}
    joins = defaultdict(set)            # net: lane pins (instance, pin) or ("PIN", port)
    with opener(path) as lines:
        section = None
        net = None
        for raw in lines:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+vrf_lane\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match:
                    placements[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))
                continue
            if line.startswith("NETS") and not line.startswith("NETSX"):
                section = "nets"
                continue
            if line.startswith("SPECIALNETS") or line.startswith("END NETS"):
                section = None
                continue
            if section != "nets":
                continue
            if line.startswith("- "):
                net = clean(line.split()[1])
            for owner, pin in re.findall(r"\(\s*(u_lane_\d+|PIN)\s+(\S+)\s*\)", line):
                joins[net].add((owner, clean(pin)))
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)([^N]*?)(?=NEW|;|$)", line):
                layer = match.group(1)
                if layer not in widths:
                    continue
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
                if len(points) < 2:
                    continue
                half = widths[layer] / 2
                x, y = float(points[0][0]), float(points[0][1])
                for px, py in points[1:]:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    x0, x1 = sorted((x, nx))
                    y0, y1 = sorted((y, ny))
                    shapes.append((layer, x0 / scale - half, y0 / scale - half, x1 / scale + half, y1 / scale + half, net))
                    x, y = nx, ny
    return shapes, placements, joins


def rules_plane(path, upper, lower):
    """pF per um of an isolated wire on `upper` over a plane on `lower`, from the extraction rules."""
    with open(path) as rules:
        text = rules.read()
    block = re.search(rf"Metal {upper} OVER {lower}\nDIST count \d+ width (\S+)\n(.*?)END DIST", text, re.S)
    if not block:
        raise Unparsed(f"{path}: no table for metal {upper} over {lower}")
    rows = [line.split() for line in block.group(2).strip().splitlines()]
    return float(block.group(1)), float(rows[-1][2])


def rules_coupling(path, layer):
    """Largest coupling (fF per um) at each spacing over every lower plane, from the extraction rules."""
    with open(path) as rules:
        text = rules.read()
    best = {}
    for block in re.finditer(rf"Metal {layer} OVER \d+\nDIST count \d+ width \S+\n(.*?)END DIST", text, re.S):
        for line in block.group(1).strip().splitlines():
            distance, coupling = map(float, line.split()[:2])
            best[distance] = max(best.get(distance, 0.0), coupling * 1e3)
    if not best:
        raise Unparsed(f"{path}: no coupling table for metal {layer}")
    return sorted(best.items())


def coupling_at(table, gap):
    if gap <= table[0][0]:
        return table[0][1]
    for (d0, c0), (d1, c1) in zip(table, table[1:]):
        if gap <= d1:
            return c0 + (c1 - c0) * (gap - d0) / (d1 - d0)
    return 0.0


def cross_coupling(args):
    """Top wires over each lane against the lane's own wires below, per pair of nets, in fF."""
    lef = open(args.tech_lef).read()
    widths, spacings = {}, {}
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        block = re.search(rf"LAYER {layer}\b(.*?)END {layer}", lef, re.S).group(1)
        widths[layer] = float(re.search(r"\bWIDTH\s+([\d.]+)\s*;", block).group(1))
        spacings[layer] = float(re.search(r"\bSPACING\s+([\d.]+)", block).group(1))
    top_all, placements, top_joins = read_def_wires(args.top_def, widths)
    lane_all, _, lane_joins = read_def_wires(args.lane_def, widths)
    top_shapes = [shape for shape in top_all if shape[0] == "M7"]
    lane_shapes = [shape for shape in lane_all if shape[0] in ("M5", "M6")]
    if set(placements) != set(LANES):
        raise Unparsed(f"{args.top_def}: lane placements {sorted(placements)}")
    if not top_shapes or not lane_shapes:
        raise Unparsed("no routed wires read from the DEF files")
    head = open(args.lane_def).read(200000)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = re.search(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", head)
    if not die:
        raise Unparsed(f"{args.lane_def}: no outline from the origin")
    width, height = int(die.group(1)) / scale, int(die.group(2)) / scale

    # per-area capacitance of an M7 wire to each lower layer, taken as a full plane
    area = {}
    for layer in ("M6", "M5"):
        rule_width, per_length = rules_plane(args.rules, 7, int(layer[1]))
        area[layer] = per_length * 1e3 / rule_width   # fF per um2

    # lane wires in 1 um rows of lane coordinates
    rows = defaultdict(list)
    for shape in lane_shapes:
        layer, x0, y0, x1, y1, net = shape
        grow = spacings[layer] / 2
        shape = (layer, x0 - grow, y0 - grow, x1 + grow, y1 + grow, net)
        for row in range(int(math.floor(shape[2])), int(math.floor(shape[4])) + 1):
            rows[row].append(shape)

    pairs = defaultdict(float)
    for instance, (ox, oy, orient) in placements.items():
        if orient not in ("N", "FN"):
            raise Unparsed(f"{instance}: orientation {orient}")
        for layer, x0, y0, x1, y1, net in top_shapes:
            if x1 <= ox or x0 >= ox + width or y1 <= oy or y0 >= oy + height:
                continue
            # into lane coordinates
            ly0, ly1 = y0 - oy, y1 - oy
            if orient == "N":
                lx0, lx1 = x0 - ox, x1 - ox
            else:
                lx0, lx1 = ox + width - x1, ox + width - x0
            lx0, lx1 = max(lx0, 0.0), min(lx1, width)
            ly0, ly1 = max(ly0, 0.0), min(ly1, height)
            seen = set()
            for row in range(int(math.floor(ly0)), int(math.floor(ly1)) + 1):
                for shape in rows.get(row, ()):
                    if id(shape) in seen:
                        continue
                    seen.add(id(shape))
                    llayer, sx0, sy0, sx1, sy1, lnet = shape
                    dx = min(lx1, sx1) - max(lx0, sx0)
                    dy = min(ly1, sy1) - max(ly0, sy0)
                    if dx > 0 and dy > 0:
                        pairs[(net, instance, lnet)] += dx * dy * area[llayer]
    over_total = sum(pairs.values())

    # lateral coupling across each lane's edge, on the layers that both levels route
    port_of = {net: pin for net, items in lane_joins.items() for owner, pin in items if owner == "PIN"}
    tables = {layer: rules_coupling(args.rules, int(layer[1])) for layer in ("M2", "M3", "M4", "M5", "M6")}
    reach = max(distance for table in tables.values() for distance, _ in table)
    edge = [shape for shape in lane_all if shape[0] in tables and
            (shape[1] < reach or shape[3] > width - reach or shape[2] < reach or shape[4] > height - reach)]
    for instance, (ox, oy, orient) in placements.items():
        for layer, x0, y0, x1, y1, net in top_all:
            if layer not in tables:
                continue
            if x1 < ox - reach or x0 > ox + width + reach or y1 < oy - reach or y0 > oy + height + reach:
                continue
            if orient == "N":
                tx0, tx1 = x0 - ox, x1 - ox
            else:
                tx0, tx1 = ox + width - x1, ox + width - x0
            ty0, ty1 = y0 - oy, y1 - oy
            for llayer, sx0, sy0, sx1, sy1, lnet in edge:
                if llayer != layer or (instance, port_of.get(lnet)) in top_joins.get(net, ()):
                    continue
                overlap_x, overlap_y = min(tx1, sx1) - max(tx0, sx0), min(ty1, sy1) - max(ty0, sy0)
                gap_x, gap_y = -overlap_x, -overlap_y
                if overlap_x > 0 and 0 < gap_y < reach:
                    pairs[(net, instance, lnet)] += overlap_x * coupling_at(tables[layer], gap_y)
                elif overlap_y > 0 and 0 < gap_x < reach:
                    pairs[(net, instance, lnet)] += overlap_y * coupling_at(tables[layer], gap_x)

    with open(args.output, "w") as out:
        out.write("# top_net lane_instance lane_net coupling_fF\n")
        for (net, instance, lnet), value in sorted(pairs.items()):
            out.write(f"{net} {instance} {lnet} {value:.5f}\n")
    total = sum(pairs.values())
    print(f"cross coupling: {len(pairs)} pairs, {total:.1f} fF in all, {over_total:.1f} fF of it from top M7 over "
          f"the lanes (M7 over M6 {area['M6']:.4f} and over M5 {area['M5']:.4f} fF/um2) and "
          f"{total - over_total:.1f} fF beside the lane edges within {reach:.3f} um")


# SLEWS FROM THE TIMER
def read_slews(paths):
    slews = {}
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Unparsed(f"no slews in {path}")
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if len(words) != 3:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                net, driver, slew = words
                driver = clean(driver)
                if slew != "-":
                    value = float(slew)
                    slews[driver] = min(slews.get(driver, value), value)
    return slews


# VICTIMS
class Net:
    __slots__ = ("name", "total", "coupling", "driver", "receivers", "pieces", "ports")

    def __init__(self, name):
        self.name = name
        self.total = 0.0
        self.coupling = defaultdict(float)
        self.driver = None          # (kind, name, cell, pin), kind cell or port
        self.receivers = []         # (instance path, pin, cell)
        self.pieces = []
        self.ports = []


def level_nets(spef, prefix):
    """Nets of one level under a path prefix, with their drivers and receivers."""
    nets = {}
    for name, entry in spef.items():
        net = Net(prefix + name)
        net.total = entry["total"]
        for other, value in entry["coupling"].items():
            net.coupling[prefix + other] += value
        net.pieces.append(prefix + name)
        for kind, instance, pin, direction, cell in entry["conn"]:
            if kind == "port":
                net.ports.append((instance, direction))
                if direction == "I":
                    net.driver = ("port", instance, DRIVING_CELL[0], DRIVING_CELL[1])
                continue
            path = prefix + instance
            if direction == "O":
                net.driver = ("cell", path, cell, pin)
            elif direction == "I":
                net.receivers.append((path, pin, cell))
            else:
                raise Unparsed(f"{name}: pin {instance}:{pin} of direction {direction}")
        nets[net.name] = net
    return nets


def add_cross(nets, cross, side, instance=None, alias=None):
    """Coupling to the other level's wires: side top gives top nets lane aggressors, side lane the reverse."""
    for top_net, lane, lane_net, value in cross:
        if side == "top":
            net = nets.get(top_net)
            if net is not None:
                net.coupling[f"{lane}/{lane_net}"] += value
                net.total += value
        elif side == "flat":
            inner = alias.get(f"{lane}/{lane_net}", f"{lane}/{lane_net}")
            for victim, aggressor in ((top_net, inner), (inner, top_net)):
                net = nets.get(victim)
                if net is not None and victim != aggressor:
                    net.coupling[aggressor] += value
                    net.total += value
        elif lane == instance:
            net = nets.get(lane_net)
            if net is not None:
                net.coupling[f"top/{top_net}"] += value
                net.total += value


def merge_flat(top, lanes):
    """Join each top net with the lane port nets it reaches, so that each flat net is one victim."""
    nets = dict(top)
    for lane_nets in lanes.values():
        nets.update(lane_nets)
    alias = {}
    for net in list(top.values()):
        keep = []
        for receiver in net.receivers:
            path, pin, cell = receiver
            if cell == "vrf_lane":
                inner = nets.pop(f"{path}/{pin}", None)
                if inner is None:
                    # an input that the lane leaves unread (test_mode) has no net inside
                    UNREAD.add(pin)
                    continue
                absorb(net, inner, alias)
            else:
                keep.append(receiver)
        net.receivers = keep
        if net.driver and net.driver[2] == "vrf_lane":
            path, pin = net.driver[1], net.driver[3]
            inner = nets.pop(f"{path}/{pin}", None)
            if inner is None:
                raise Unparsed(f"no lane net for {path}/{pin}")
            net.driver = inner.driver
            absorb(net, inner, alias)
    # aggressor names of absorbed nets point at the joined net
    for net in nets.values():
        if any(name in alias for name in net.coupling):
            joined = defaultdict(float)
            for name, value in net.coupling.items():
                joined[alias.get(name, name)] += value
            net.coupling = joined
        net.coupling.pop(net.name, None)
    return nets, alias


def absorb(net, inner, alias):
    net.total += inner.total
    for name, value in inner.coupling.items():
        net.coupling[name] += value
    net.receivers += inner.receivers
    net.pieces += inner.pieces
    alias[inner.name] = net.name


# GLITCH BOUND
def glitch(net, corner, cells, slew_of, thresholds, weakest):
    """Peak of a quiet net held low and held high, against the threshold, with all neighbours switching."""
    receiver_cap = 0.0
    drivers = [(net.driver[1], net.driver[3], net.driver[2])] if net.driver else []
    for path, pin, cell in net.receivers + drivers:
        if cell not in cells:
            raise Unparsed(f"{net.name}: cell {cell} of {path} is in no Liberty file read")
    for path, pin, cell in net.receivers:
        receiver_cap += pin_of(cells, cell, pin).get("capacitance", 0.0)
    total = net.total + receiver_cap
    if net.driver is None:
        return None
    kind, name, cell, pin = net.driver
    rise, fall = holding_resistance(cells, cell, pin, total)
    note = ""
    if rise is None or fall is None:
        rise = rise or weakest
        fall = fall or weakest
        note = "no delay arc, weakest driver taken"
    vdd = VOLTAGE[corner]
    result = []
    for held, resistance, threshold in (("low", fall, thresholds["low"]), ("high", rise, thresholds["high"])):
        tau = resistance * total
        peak = 0.0
        contributions = []
        quiet = 0.0
        for aggressor, value in net.coupling.items():
            slew = slew_of(aggressor)
            if slew is None:
                quiet += value
            if slew is None or value <= 0:
                continue
            ramp = slew / SLEW_SPAN
            share = vdd * value / total * (tau / ramp) * (1 - math.exp(-ramp / tau)) if tau > 0 else vdd * value / total
            peak += share
            contributions.append((share, aggressor, value, slew))
        result.append({"held": held, "peak": peak, "quiet": quiet, "threshold": threshold, "margin": threshold - peak,
                       "resistance": resistance, "tau": tau, "aggressors": sorted(contributions, reverse=True)})
    worst = min(result, key=lambda item: item["margin"])
    coupled = sum(v for v in net.coupling.values() if v > 0)
    return {"net": net.name, "corner": corner, "driver": f"{name}/{pin}" if kind == "cell" else name,
            "cell": cell, "total": total, "coupled": coupled, "share": coupled / total if total else 0.0,
            "ground": total - coupled, "receiver_cap": receiver_cap, "note": note, **worst}


# NAMED CLASSES
CLOCK_SINKS = {"CLK", "rclk", "wclk", "clk"}


def clock_nets(nets):
    """Nets of the clock trees: from every clock pin back through buffers, inverters and gates."""
    on_input = {}
    for net in nets.values():
        for path, pin, cell in net.receivers:
            on_input[(path, pin)] = net.name
    found = set()
    todo = [net for net in nets.values()
            if any(pin in CLOCK_SINKS for _, pin, _ in net.receivers)]
    while todo:
        net = todo.pop()
        if net.name in found:
            continue
        found.add(net.name)
        if net.driver is None or net.driver[0] != "cell":
            continue
        kind, path, cell, pin = net.driver
        source = {"GCLK": "CLK"}.get(pin, "A") if cell and cell.startswith(("BUF", "INV", "ICG")) else None
        upstream = on_input.get((path, source)) if source else None
        if upstream in nets:
            todo.append(nets[upstream])
    return found


def classes_of(net, clocks, lane_pins):
    found = []
    base = net.name.rsplit("/", 1)[-1]
    for path, pin, cell in net.receivers:
        if cell and cell.startswith("DFFASRHQN") and pin in ("RESETN", "SETN"):
            found.append("asynchronous reset")
        if re.search(r"reset_sync\.stage_1", path) and pin == "D":
            found.append("reset synchronizer input")
        if cell and cell.startswith("SDFH") and pin == "SE":
            found.append("scan_en")
        if cell and cell.startswith("ICG") and pin in ("ENA", "SE"):
            found.append(f"clock gate {pin}")
    if base in ("scan_en",) or any(piece.endswith("/scan_en") or piece == "scan_en" for piece in net.pieces):
        found.append("scan_en")
    if base in ("rst_n", "presetn", "spine_rst_n"):
        found.append("asynchronous reset")
    if net.name in clocks or any(piece in clocks for piece in net.pieces):
        found.append("clock")
    if lane_pins(net):
        found.append("lane input")
    return sorted(set(found))


def thresholds_of(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] in VOLTAGE:
                figures[words[0]] = {"low": float(words[2]), "high": float(words[3])}
    for corner in VOLTAGE:
        if corner not in figures:
            raise Unparsed(f"{path}: no noise threshold at {corner}")
    return figures


def analyse(args):
    thresholds = thresholds_of(args.thresholds)
    cross = []
    with open(args.cross) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4:
                raise Unparsed(f"{args.cross}:{number}: {line.strip()}")
            cross.append((words[0], words[1], words[2], float(words[3])))
    slews = {}
    for name, items in (("lane", args.lane_slews), ("top", args.top_slews), ("flat", args.flat_slews)):
        for corner in VOLTAGE:
            paths = [item.split(":", 1)[1] for item in items if item.startswith(corner + ":")]
            if paths:
                slews[(name, corner)] = read_slews(paths)

    rows = []
    for corner in ("ss", "ff"):
        lane_spef = read_spef(getattr(args, f"lane_spef_{corner}")) if args.level in ("lane", "flat") else None
        top_spef = read_spef(getattr(args, f"top_spef_{corner}")) if args.level in ("top", "flat") else None
        extra = [getattr(args, f"lane_lib_{corner}")] if args.level == "top" else []
        cells = read_liberty(liberty_files(args.platform, corner, extra))
        weakest = weakest_driver(cells)

        if args.level == "lane":
            driver_slew = slews[("lane", corner)]
            top_slew = slews[("top", corner)]
            top_drivers = driver_index(read_spef(getattr(args, f"top_spef_{corner}")), "")

            def slew_of(name):
                if name.startswith("top/"):
                    driver = top_drivers.get(name[4:])
                    return top_slew.get(driver) if driver else None
                return driver_slew.get(lane_drivers.get(name))

            victims = []
            for instance in LANES:
                nets = level_nets(lane_spef, "")
                lane_drivers = {name: driver_name(net) for name, net in nets.items()}
                add_cross(nets, cross, "lane", instance)
                victims += [(net, instance) for net in nets.values()]
            evaluate(victims, corner, cells, slew_of, thresholds[corner], weakest, rows,
                     lambda net: any(d == "I" for _, d in net.ports), keep_worst=True)
        elif args.level == "top":
            driver_slew = slews[("top", corner)]
            lane_slew = slews[("lane", corner)]
            nets = level_nets(top_spef, "")
            lane_drivers = driver_index(read_spef(getattr(args, f"lane_spef_{corner}")), "")
            top_drivers = {name: driver_name(net) for name, net in nets.items()}
            add_cross(nets, cross, "top")

            def slew_of(name):
                if name.startswith("u_lane_"):
                    return lane_slew.get(lane_drivers.get(name.split("/", 1)[1]))
                return driver_slew.get(top_drivers.get(name))

            evaluate([(net, "") for net in nets.values()], corner, cells, slew_of, thresholds[corner], weakest,
                     rows, lambda net: any(c == "vrf_lane" for _, _, c in net.receivers))
        else:
            driver_slew = slews[("flat", corner)]
            top = level_nets(top_spef, "")
            lanes = {}
            lane_inputs = set()
            for instance in LANES:
                lanes[instance] = level_nets(lane_spef, instance + "/")
                for net in lanes[instance].values():
                    if any(d == "I" for _, d in net.ports):
                        lane_inputs.add(net.name)
            nets, alias = merge_flat(top, lanes)
            add_cross(nets, cross, "flat", alias=alias)
            drivers = {name: driver_name(net) for name, net in nets.items()}

            def slew_of(name):
                return driver_slew.get(drivers.get(name))

            evaluate([(net, "") for net in nets.values()], corner, cells, slew_of, thresholds[corner], weakest,
                     rows, lambda net: any(piece in lane_inputs for piece in net.pieces))
    if UNREAD:
        print(f"lane inputs without a net inside the lane: {' '.join(sorted(UNREAD))}")
    report(args, rows)


def driver_name(net):
    if net.driver is None:
        return None
    kind, name, cell, pin = net.driver
    return f"{name}/{pin}" if kind == "cell" else name


def driver_index(spef, prefix):
    return {name: driver_name(net) for name, net in level_nets(spef, prefix).items()}


def evaluate(victims, corner, cells, slew_of, thresholds, weakest, rows, lane_pins, keep_worst=False):
    best = {}
    trees = clock_nets({net.name: net for net, _ in victims})
    for net, context in victims:
        if not net.receivers and not net.ports:
            continue
        if net.driver is None:
            if net.receivers:
                raise Unparsed(f"net {net.name} has receivers and no driver")
            continue
        row = glitch(net, corner, cells, slew_of, thresholds, weakest)
        if row is None:
            continue
        row["context"] = context
        row["classes"] = classes_of(net, trees, lane_pins)
        if keep_worst:
            key = net.name
            row["context"] = f"worst of 8 places, {context}"
            if key not in best or row["margin"] < best[key]["margin"]:
                best[key] = row
        else:
            rows.append(row)
    rows.extend(best.values())


def report(args, rows):
    rows.sort(key=lambda row: row["margin"])
    over = [row for row in rows if row["margin"] < 0]
    with open(args.report, "w") as out:
        out.write(f"{'victim':60s} {'corner':6s} {'held':4s} {'peak mV':>8s} {'limit mV':>8s} {'margin mV':>9s} "
                  f"{'total fF':>8s} {'coupled':>7s} {'R kohm':>6s}  driver, aggressors (fF, ps)\n")
        for row in rows:
            out.write(line_of(row) + "\n")
    by_corner = defaultdict(list)
    for row in rows:
        by_corner[row["corner"]].append(row)
    summary = {"level": args.level, "victims": len(rows), "over": len(over)}
    print(f"crosstalk {args.level}: {len(rows)} victim rows at SS and FF, report in {args.report}")
    for corner, items in sorted(by_corner.items()):
        shares = [row["share"] for row in items]
        quiet = sum(row["quiet"] for row in items) / max(sum(row["coupled"] for row in items), 1e-9)
        print(f"  {corner}: {len(items)} victims, worst margin {items[0]['margin'] * 1e3:+.1f} mV ({items[0]['net']}), "
              f"largest coupled share {max(shares) * 100:.1f}%, {sum(s > 0.3 for s in shares)} over 30%, "
              f"{sum(r['margin'] < 0 for r in items)} over the limit, {quiet * 100:.1f}% of the coupling to nets without an edge")
    print(f"twenty worst victims:")
    for row in rows[:20]:
        print("  " + line_of(row, aggressors=2))
    # named classes, every member
    classes = defaultdict(list)
    for row in rows:
        for name in row["classes"]:
            classes[name].append(row)
    with open(args.report + ".classes", "w") as out:
        for name in sorted(classes):
            for row in classes[name]:
                out.write(f"{name:26s} {line_of(row, aggressors=3)}\n")
    print("named classes (worst member, members at both corners):")
    for name in sorted(classes):
        worst = classes[name][0]
        print(f"  {name:26s} {len(classes[name]):6d}  worst {worst['margin'] * 1e3:+7.1f} mV at {worst['corner']} "
              f"on {worst['net']}")
    summary["classes"] = {name: {"members": len(items), "worst_mV": items[0]["margin"] * 1e3}
                          for name, items in classes.items()}
    summary["worst"] = [{"net": r["net"], "corner": r["corner"], "held": r["held"], "peak_mV": r["peak"] * 1e3,
                         "margin_mV": r["margin"] * 1e3, "total_fF": r["total"], "coupled_fF": r["coupled"],
                         "ground_fF": r["ground"], "receiver_fF": r["receiver_cap"], "resistance_kohm": r["resistance"],
                         "driver": r["driver"], "cell": r["cell"],
                         "aggressors": [(a, c, s) for _, a, c, s in r["aggressors"]]} for r in rows[:20]]
    with open(args.report + ".json", "w") as out:
        json.dump(summary, out, indent=1)
    if over:
        print(f"FAIL crosstalk {args.level}: {len(over)} victim rows over their noise limit, "
              f"worst {over[0]['net']} at {over[0]['corner']} {over[0]['margin'] * 1e3:+.1f} mV")
        sys.exit(1)
    print(f"PASS crosstalk {args.level}: every victim within its noise limit, "
          f"worst margin {rows[0]['margin'] * 1e3:+.1f} mV ({rows[0]['net']} at {rows[0]['corner']})")


def line_of(row, aggressors=4):
    parts = [f"{a} {c:.3f} {s:.1f}" for _, a, c, s in row["aggressors"][:aggressors]]
    more = len(row["aggressors"]) - aggressors
    context = f" [{row['context']}]" if row.get("context") else ""
    return (f"{row['net'] + context:60s} {row['corner']:6s} {row['held']:4s} {row['peak'] * 1e3:8.1f} "
            f"{row['threshold'] * 1e3:8.1f} {row['margin'] * 1e3:+9.1f} {row['total']:8.2f} {row['share'] * 100:6.1f}% "
            f"{row['resistance']:6.2f}  {row['driver']} ({row['cell']}); " + "; ".join(parts)
            + (f"; {more} more" if more > 0 else "") + (f"; {row['note']}" if row["note"] else ""))


# NOISE THRESHOLDS
# DC transfer of the first stage of common receivers: the input levels at unity gain on both
# sides. The lowest of them bounds a quiet-low glitch and the highest a quiet-high one.
RECEIVERS = [("INVx1", "A", {}), ("NAND2x1", "A", {"B": 1}), ("NOR2x1", "A", {"B": 0}), ("BUFx2", "A", {}),
             ("AND2x2", "A", {"B": 1}), ("AO22x1", "A1", {"A2": 1, "B1": 0, "B2": 0})]


def subcircuit(netlist, name):
    text = open(netlist).read()
    match = re.search(rf"^\.SUBCKT {name} (.*?)\n(.*?)^\.ENDS", text, re.S | re.M)
    if not match:
        raise Unparsed(f"{netlist}: no cell {name}")
    ports = match.group(1).split()
    body = []
    for line in match.group(2).splitlines():
        words = line.split()
        if not words or not words[0].startswith("MM"):
            continue
        # devices of the compiled model are N elements, and the fin count sets their width
        params = [w for w in words[6:] if not w.lower().startswith("w=")]
        body.append(" ".join(["N" + words[0][2:]] + words[1:6] + params))
    return ports, body


def spice_folder(work, pdk):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, ".spiceinit"), "w") as init:
        init.write(f"osdi {pdk}/models/osdi/bsimcmg.osdi\n")


def cell_connections(ports, pin, pin_node, ties, rest_prefix):
    """Nodes for the cell's ports: the supplies, the given pin, tied inputs and the rest by name."""
    connections = []
    for port in ports:
        if port == "VDD":
            connections.append("vdd")
        elif port == "VSS":
            connections.append("0")
        elif port == pin:
            connections.append(pin_node)
        elif port in ties:
            connections.append("vdd" if ties[port] else "0")
        else:
            connections.append(f"{rest_prefix}{port.lower()}")
    return connections


def deck_head(out, title, pdk, corner, cell, ports, body):
    out.write(f"{title}\n")
    out.write(f".include {pdk}/models/ngspice/7nm_{corner.upper()}.pm\n.temp {TEMPERATURE[corner]}\n")
    out.write(f".subckt {cell} {' '.join(ports)}\n" + "\n".join(body) + "\n.ends\n")


def unity_gain(path, vdd):
    # the first points of a stacked gate can carry a solver start-up value far outside the rails
    points = [tuple(map(float, line.split()[:2])) for line in open(path) if line.strip()]
    points = [(x, y) for x, y in points if -0.05 * vdd <= y <= 1.05 * vdd]
    gains = [((x0 + x1) / 2, (y1 - y0) / (x1 - x0)) for (x0, y0), (x1, y1) in zip(points, points[1:])]
    steep = [x for x, gain in gains if gain <= -1]
    if not steep or not (0 < steep[0] < steep[-1] < vdd):
        raise Unparsed(f"{path}: no unity-gain points")
    return steep[0], steep[-1]


def thresholds(args):
    spice_folder(args.work, args.pdk)
    lines = []
    for corner in ("ss", "ff"):
        vdd = VOLTAGE[corner]
        low, high = [], []
        for vt, suffix in (("L", "L"), ("SL", "SL")):
            netlist = f"{args.pdk}/netlist/asap7sc7p5t_28_{vt}.cdl"
            for base, pin, others in RECEIVERS:
                cell = f"{base}_ASAP7_75t_{suffix}"
                ports, body = subcircuit(netlist, cell)
                deck = os.path.join(args.work, f"dc_{cell}_{corner}.sp")
                connections = cell_connections(ports, pin, "in", others, "")
                output = [p for p in ports if p not in ("VDD", "VSS", pin) and p not in others][0].lower()
                # a buffer's first stage is its inner inverter, whose output is the node after the input
                probe = output
                if base.startswith(("BUF", "AND", "AO")):
                    inner = [w for w in body if f" {pin} " in f" {w} "]
                    probe = "x1." + inner[0].split()[1]
                with open(deck, "w") as out:
                    deck_head(out, f"{cell} transfer at {corner}", args.pdk, corner, cell, ports, body)
                    out.write(f"vdd vdd 0 {vdd}\nvin in 0 0\nx1 {' '.join(connections)} {cell}\n")
                    out.write(f".control\ndc vin 0 {vdd} 0.0005\nwrdata {os.path.basename(deck)}.out v({probe})\n")
                    out.write(".endc\n.end\n")
                run = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=args.work, capture_output=True,
                                     text=True, timeout=120)
                if run.returncode != 0 or not os.path.isfile(deck + ".out"):
                    raise Unparsed(f"ngspice failed on {cell} at {corner}: {run.stdout[-300:]}")
                vil, vih = unity_gain(deck + ".out", vdd)
                low.append((vil, cell))
                high.append((vdd - vih, cell))
                lines.append(f"# {cell} {corner} vil {vil:.4f} vih {vih:.4f}")
        lines.append(f"{corner} {vdd} {min(low)[0]:.4f} {min(high)[0]:.4f}")
        print(f"noise limit at {corner} ({vdd} V): {min(low)[0] * 1e3:.0f} mV above ground ({min(low)[1]}), "
              f"{min(high)[0] * 1e3:.0f} mV below the supply ({min(high)[1]})")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


# CLOCK TREES AT NOMINAL COUPLING
# A copy of a SPEF in which every coupling entry in a clock net's own section is grounded on the
# clock net's node. Read with a factor, the data nets keep their coupling to the clock and the
# tree keeps its extracted capacitance, so the slack tells the data's share from the tree's.
def quiet_clocks(args):
    nets = level_nets(read_spef(args.spef), "")
    clocks = clock_nets(nets)
    names = {}
    current = None
    pins = set()
    section = None
    grounded = 0
    with opener(args.spef) as lines, open(args.output, "w") as out:
        for raw in lines:
            words = raw.split()
            if words[:1] == ["*NAME_MAP"]:
                section = "names"
            elif words[:1] == ["*D_NET"]:
                current = clean(names.get(words[1], words[1]))
                index = words[1]
                pins = set()
                section = "conn"
            elif words[:1] in (["*CAP"], ["*RES"], ["*END"]):
                section = words[0][1:].lower()
            elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "conn" and words[:1] == ["*I"]:
                pins.add(words[1])
            elif section == "cap" and len(words) == 4 and current in clocks:
                own = words[1] if words[1] == index or words[1].startswith(index + ":") or words[1] in pins else words[2]
                raw = f"{words[0]} {own} {words[3]}\n"
                grounded += 1
            out.write(raw)
    print(f"{args.spef}: {len(clocks)} clock nets, {grounded} coupling entries grounded on them")


# SIMULATED PEAKS
# The worst victims of a glitch report in ngspice: the driver cell from the PDK's netlist
# with its inputs set to hold the output, the victim as one node with its grounded and receiver
# capacitance, and each switching aggressor a ramp of its timer slew through its coupling.
def holding_inputs(cells, cell, pin, level):
    function = pin_of(cells, cell, pin).get("function")
    inputs = sorted(name for name, entry in cells[cell].items() if entry["direction"] == "input")
    if not function:
        return None
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    for values in range(2 ** len(inputs)):
        assignment = {name: bool(values >> index & 1) for index, name in enumerate(inputs)}
        try:
            value = eval(expression, {}, dict(assignment))
        except NameError:
            return None          # a state variable (IQN) of a sequential cell
        if value == (level == "high"):
            return assignment
    return None


def spice(args):
    summary = json.load(open(args.report))
    corner = args.corner
    vdd = VOLTAGE[corner]
    cells = read_liberty(liberty_files(args.platform, corner, []))
    spice_folder(args.work, args.pdk)
    done = 0
    print(f"{'victim':22s} {'driver cell':22s} {'held':4s} {'bound mV':>9s} {'simulated mV':>13s} {'ratio':>6s}")
    for row in summary["worst"]:
        if done == args.count:
            break
        if row["corner"] != corner:
            continue
        cell = row["cell"]
        pin = row["driver"].rsplit("/", 1)[1]
        assignment = holding_inputs(cells, cell, pin, row["held"])
        if assignment is None:
            print(f"{row['net']:22s} {cell:22s} skipped, no combinational function to hold its output")
            continue
        vt = "SL" if cell.endswith("_SL") else "L"
        ports, body = subcircuit(f"{args.pdk}/netlist/asap7sc7p5t_28_{vt}.cdl", cell)
        connections = cell_connections(ports, pin, "victim", assignment, "open_")
        switching = sum(coupling for _, coupling, _ in row["aggressors"])
        grounded = row["total_fF"] - switching
        start = 10.0
        deck = os.path.join(args.work, f"glitch_{done + 1}.sp")
        end = start + 6 * max([slew / SLEW_SPAN for _, _, slew in row["aggressors"]] + [row["resistance_kohm"] * row["total_fF"]])
        with open(deck, "w") as out:
            deck_head(out, f"{row['net']} held {row['held']} at {corner}", args.pdk, corner, cell, ports, body)
            out.write(f"vdd vdd 0 {vdd}\nx1 {' '.join(connections)} {cell}\n")
            out.write(f"cground victim 0 {grounded:.4f}f\n")
            low, high = (0, vdd) if row["held"] == "low" else (vdd, 0)
            for index, (name, coupling, slew) in enumerate(row["aggressors"]):
                ramp = slew / SLEW_SPAN
                out.write(f"* {name}\nva{index} a{index} 0 pwl(0 {low} {start}p {low} {start + ramp:.2f}p {high})\n")
                out.write(f"cc{index} victim a{index} {coupling:.4f}f\n")
            extreme = "max" if row["held"] == "low" else "min"
            out.write(f".control\ntran 0.05p {end:.1f}p\nmeas tran rest find v(victim) at={start / 2}p\n")
            out.write(f"meas tran peak {extreme} v(victim)\n.endc\n.end\n")
        run = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=args.work, capture_output=True,
                             text=True, timeout=300)
        found = dict(re.findall(r"^(rest|peak)\s*=\s*(\S+)", run.stdout, re.M))
        if run.returncode != 0 or len(found) != 2:
            raise Unparsed(f"ngspice failed on {deck}: {run.stdout[-300:]}")
        simulated = abs(float(found["peak"]) - float(found["rest"])) * 1e3
        print(f"{row['net']:22s} {cell:22s} {row['held']:4s} {row['peak_mV']:9.1f} {simulated:13.1f} "
              f"{simulated / row['peak_mV']:6.2f}")
        done += 1
    if done < args.count:
        raise Unparsed(f"only {done} victims at {corner} could be simulated")


# DELAY WITH COUPLING
def slack(args):
    figures = {}
    for path in args.logs:
        if not os.path.isfile(path):
            raise Unparsed(f"no timing log {path}")
        found = [line.split() for line in open(path) if line.startswith("RESULT ")]
        if len(found) != 1:
            raise Unparsed(f"{path}: no timing result")
        words = found[0]
        figures[(words[1], words[2], words[3])] = (float(words[5]), float(words[7]))
    signoff = {}
    for level, path in (("lane", args.signoff_lane), ("top", args.signoff_top)):
        if path and os.path.isfile(path):
            signoff[level] = json.load(open(path))["figures"]
    failed = 0
    print(f"{'level':5s} {'mode':5s} {'corner':6s} {'setup ps':>9s} {'hold ps':>9s} {'sign-off setup':>15s} {'sign-off hold':>14s}")
    for (level, mode, corner), (setup, hold) in sorted(figures.items()):
        reference = signoff.get("top" if level == "flat" else level, {})
        before = [reference.get(f"{kind}_slack_{mode}_{corner.upper()}_ns") for kind in ("setup", "hold")]
        before = [f"{value * 1e3:+.1f}" if value is not None else "-" for value in before]
        verdict = "" if setup >= 0 and hold >= 0 else "  NEGATIVE"
        failed += bool(verdict)
        print(f"{level:5s} {mode:5s} {corner:6s} {setup:+9.1f} {hold:+9.1f} {before[0]:>15s} {before[1]:>14s}{verdict}")
    levels = " and ".join(sorted({key[0] for key in figures}))
    if failed:
        print(f"FAIL crosstalk delay, {levels}: {failed} of {len(figures)} runs with negative slack, "
              f"coupling counted twice late and never early")
        sys.exit(1)
    print(f"PASS crosstalk delay, {levels}: {len(figures)} runs without negative slack")


# REPAIR
# Drivers of the victims over their limit on one level's own extraction, each sized to the
# smallest drive of its kind and threshold whose bound holds the margin at both corners, or else
# to the one that lowers the bound most. With --buffers, a net whose driver has no such size gets
# the smallest buffer of the driver's threshold that holds the margin, at the driver, where that
# lowers the bound more. Ports, blocks and the cells that the flow holds keep their drivers, and a
# register takes only a size whose clock pin loads the tree as its own does. An input port's buffer
# is held at the size that the budgets assume at the port, but its net may get a buffer behind it.
FAMILY = re.compile(r"^(?P<kind>[A-Za-z0-9]+?)x(?P<size>[0-9]+)(?P<tail>f?)_ASAP7_75t_(?P<vt>L|SL)$")
# Latches and clock gates keep their size and get no buffer, since the trees are balanced before
# the repair. A register may take a stronger size whose clock pin capacitance is within
# REGISTER_CLOCK_LOAD of its own at both corners (SDFHx2 and x3 are 2% under x1, x4 is 31% over),
# but never a buffer, which would add a cell for each of the spine's many register victims.
CLOCKED = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")
REGISTERS = ("SDF", "DFF")
REGISTER_CLOCK_LOAD = 0.05


def same_clock_load(cells, master, other):
    for corner in cells:
        pins = [pin for pin, data in cells[corner][master].items() if pin in ("CLK", "CLKN")]
        if not pins:
            return False
        for pin in pins:
            own = cells[corner][master][pin]["capacitance"]
            if pin not in cells[corner][other] or own <= 0:
                return False
            if abs(cells[corner][other][pin]["capacitance"] - own) > REGISTER_CLOCK_LOAD * own:
                return False
    return True


def sizes_of(cells, master, pin, barred):
    match = FAMILY.match(master)
    if not match:
        return []
    found = []
    for name in cells:
        other = FAMILY.match(name)
        if not other or other["kind"] != match["kind"] or other["vt"] != match["vt"] or name == master:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in barred):
            continue
        if pin not in cells[name]:
            continue
        if (int(other["size"]), other["tail"]) <= (int(match["size"]), match["tail"]):
            continue
        found.append((int(other["size"]), other["tail"], name))
    return [name for _, _, name in sorted(found)]


def read_sizes(paths):
    """Instance to its newest master, from the size files of earlier rounds in order."""
    sizes = {}
    for path in paths:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 3:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                if words[0] == "buffer":
                    continue
                name, master, size = words[:3]
                if sizes.get(name, master) != master:
                    raise Unparsed(f"{path}:{number}: {name} is a {sizes[name]}, not a {master}")
                sizes[name] = size
    return sizes


def sized_netlist(args):
    """The netlist with the sizes of one round put in, for the next round's timing."""
    sizes = read_sizes([args.sizes])
    done = set()
    with open(args.netlist) as lines, open(args.output, "w") as out:
        for line in lines:
            match = re.match(r"^(\s*)(\w+)(\s+)(\\\S+ |\w+)(\s*\(.*)$", line, re.S)
            if match:
                name = match.group(4).strip().lstrip("\\")
                if name in sizes:
                    line = match.group(1) + sizes[name] + match.group(3) + match.group(4) + match.group(5)
                    done.add(name)
            out.write(line)
    missing = sorted(set(sizes) - done)
    if missing:
        raise Unparsed(f"{args.netlist}: no instance {missing[0]} ({len(missing)} of {len(sizes)} sizes not found)")
    print(f"sized netlist: {len(done)} instances take their new size")


def repair(args):
    thresholds = thresholds_of(args.thresholds)
    margin = args.margin / 1e3
    slews = {"ss": read_slews(args.slews_ss), "ff": read_slews(args.slews_ff)}
    changed = read_sizes(args.changes)
    held = set()
    if args.held:
        with open(args.held) as lines:
            held = {clean(line.strip()) for line in lines if line.strip()}
    spef = read_spef(args.spef)
    cells = {corner: read_liberty(liberty_files(args.platform, corner, [getattr(args, f"lib_{corner}")]))
             for corner in ("ss", "ff")}
    weakest = {corner: weakest_driver(cells[corner]) for corner in cells}
    nets = level_nets(spef, "")
    for net in nets.values():
        if net.driver and net.driver[0] == "cell" and net.driver[1] in changed:
            kind, name, cell, pin = net.driver
            net.driver = (kind, name, changed[name], pin)
        net.receivers = [(path, pin, changed.get(path, cell)) for path, pin, cell in net.receivers]
    drivers = {name: driver_name(net) for name, net in nets.items()}
    port_buffers = {path for net in nets.values() if any(direction == "I" for _, direction in net.ports)
                    for path, _, _ in net.receivers}

    def worst(net):
        rows = [glitch(net, corner, cells[corner], lambda name: slews[corner].get(drivers.get(name)),
                       thresholds[corner], weakest[corner]) for corner in ("ss", "ff")]
        return min(row["margin"] for row in rows)

    def first_holding(net, choices, driver_of):
        """The first choice whose bound holds the margin, or else the one that lowers it most."""
        original = net.driver
        best = None
        for choice in choices:
            net.driver = driver_of(choice)
            after = worst(net)
            if best is None or after > best[1] + 1e-6 or after >= margin:
                best = (choice, after)
            if after >= margin:
                break
        net.driver = original
        return best

    victims = 0
    buffered = []
    resized = []
    short = []
    kept = []
    for net in nets.values():
        if net.driver is None or (not net.receivers and not net.ports):
            continue
        before = worst(net)
        if before >= 0:
            continue
        victims += 1
        kind, name, cell, pin = net.driver
        register = kind == "cell" and cell.startswith(REGISTERS)
        port_buffer = kind == "cell" and name in held and name in port_buffers
        if kind == "cell" and ((name in held and not port_buffer) or (cell.startswith(CLOCKED) and not register)):
            kept.append((net.name, name, cell, before))
            continue
        candidates = sizes_of(cells["ss"], cell, pin, args.dont_use) if kind == "cell" and not port_buffer else []
        candidates = [size for size in candidates if size in cells["ff"]]
        if register:
            candidates = [size for size in candidates if same_clock_load(cells, cell, size)]
        best = first_holding(net, candidates, lambda size: (kind, name, size, pin))
        if kind == "cell" and args.buffers and (best is None or best[1] < margin) and cell in cells["ss"] \
                and not cell.startswith("vrf_lane") and not register:
            # no size of its kind holds the margin: a buffer at the driver takes the net over
            vt = cell.rsplit("_", 1)[-1]
            found = first_holding(net, [b for b in args.buffers if b.endswith("_" + vt)],
                                  lambda buffer: ("cell", "glitch_buffer", buffer, "Y"))
            if found and found[1] > before + 0.005 and (best is None or found[1] > best[1] + 0.005):
                buffered.append((net.name, found[0], before, found[1], name))
                if found[1] < 0:
                    short.append(net.name)
                continue
        if best is None or best[1] < before + 0.005:
            kept.append((net.name, name, cell, before))
            continue
        resized.append((name, cell, best[0], before, best[1], net.name))
        if best[1] < 0:
            short.append(net.name)
    with open(args.output, "w") as out:
        out.write("# generated by scripts/crosstalk.py repair: instance, master, new master, "
                  "worst margin before and after (mV), victim net\n")
        for name, cell, size, before, after, victim in resized:
            out.write(f"{name} {cell} {size} {before * 1e3:+.1f} {after * 1e3:+.1f} {victim}\n")
        for victim, buffer, before, after, driver in buffered:
            out.write(f"buffer {victim} {buffer} {before * 1e3:+.1f} {after * 1e3:+.1f} {driver}\n")
    with open(args.output + ".kept", "w") as out:
        out.write("# victims over their limit whose driver keeps its size: net, driver, cell, worst margin (mV)\n")
        for victim, name, cell, before in sorted(kept, key=lambda row: row[3]):
            out.write(f"{victim} {name} {cell} {before * 1e3:+.1f}\n")
    print(f"glitch repair: {victims} victims over their limit, {len(resized)} drivers sized and {len(buffered)} "
          f"buffered ({len(resized) + len(buffered) - len(short)} to within the margin of {args.margin:.0f} mV, "
          f"{len(short)} still over), "
          f"{len(kept)} kept (no stronger size of their kind, a port, block or macro, or no gain)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cross = commands.add_parser("cross")
    cross.add_argument("--top-def", required=True)
    cross.add_argument("--lane-def", required=True)
    cross.add_argument("--tech-lef", required=True)
    cross.add_argument("--rules", required=True)
    cross.add_argument("--output", required=True)
    limits = commands.add_parser("thresholds")
    limits.add_argument("--pdk", required=True)
    limits.add_argument("--work", required=True)
    limits.add_argument("--output", required=True)
    victims = commands.add_parser("glitch")
    victims.add_argument("--level", choices=("lane", "top", "flat"), required=True)
    victims.add_argument("--platform", required=True)
    for corner in ("ss", "ff"):
        victims.add_argument(f"--lane-spef-{corner}")
        victims.add_argument(f"--top-spef-{corner}")
        victims.add_argument(f"--lane-lib-{corner}")
    victims.add_argument("--lane-slews", nargs="*", default=[])
    victims.add_argument("--top-slews", nargs="*", default=[])
    victims.add_argument("--flat-slews", nargs="*", default=[])
    victims.add_argument("--cross", required=True)
    victims.add_argument("--thresholds", required=True)
    victims.add_argument("--report", required=True)
    simulated = commands.add_parser("spice")
    simulated.add_argument("--report", required=True)
    simulated.add_argument("--platform", required=True)
    simulated.add_argument("--pdk", required=True)
    simulated.add_argument("--work", required=True)
    simulated.add_argument("--corner", default="ff")
    simulated.add_argument("--count", type=int, default=5)
    quiet = commands.add_parser("quiet-clocks")
    quiet.add_argument("--spef", required=True)
    quiet.add_argument("--output", required=True)
    sized = commands.add_parser("repair")
    sized.add_argument("--platform", required=True)
    sized.add_argument("--spef", required=True)
    sized.add_argument("--lib-ss", default="")
    sized.add_argument("--lib-ff", default="")
    sized.add_argument("--slews-ss", nargs="+", required=True)
    sized.add_argument("--slews-ff", nargs="+", required=True)
    sized.add_argument("--thresholds", required=True)
    sized.add_argument("--dont-use", nargs="*", default=[])
    sized.add_argument("--changes", nargs="*", default=[])
    sized.add_argument("--held", default="")
    sized.add_argument("--buffers", nargs="*", default=[])
    sized.add_argument("--margin", type=float, default=10.0)
    sized.add_argument("--output", required=True)
    resized = commands.add_parser("sized-netlist")
    resized.add_argument("--netlist", required=True)
    resized.add_argument("--sizes", required=True)
    resized.add_argument("--output", required=True)
    delays = commands.add_parser("slack")
    delays.add_argument("--logs", nargs="+", required=True)
    delays.add_argument("--signoff-lane")
    delays.add_argument("--signoff-top")
    args = parser.parse_args()
    for name, value in vars(args).items():
        if isinstance(value, str) and name not in ("signoff_lane", "signoff_top") and not (args.command == "repair" and name in ("lib_ss", "lib_ff", "held") and not value) and ("spef" in name or "lib" in name or name == "report" and args.command == "spice" or name in ("cross", "thresholds", "top_def",
                                                                                     "lane_def", "tech_lef", "rules")):
            if not os.path.isfile(value):
                print(f"FAIL crosstalk: no file {value} ({name})")
                sys.exit(2)
    try:
        {"cross": cross_coupling, "thresholds": thresholds, "glitch": analyse, "slack": slack, "spice": spice, "quiet-clocks": quiet_clocks, "repair": repair, "sized-netlist": sized_netlist}[args.command](args)
    except (Unparsed, subprocess.TimeoutExpired) as error:
        print(f"FAIL crosstalk {getattr(args, 'level', args.command)}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
