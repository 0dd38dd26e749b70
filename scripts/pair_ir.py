#!/usr/bin/env python3
"""Static drop of the pair's VDD and VSS grid, solved from its routed DEF."""
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# Pin the solver to one thread; its vector products gain nothing from more
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from power_sources import placements  # noqa: E402

SUPPLY_V = 0.7
NETS = ("VDD", "VSS")
# The kit's RC setup stops at M7 and V8. Sign-off gives M8 and M9 the M7 figure and V9 the V8
# figure, and so do we, so that both solve the same metal.
UPPER_LAYERS = {"M8": "M7", "M9": "M7", "V9": "V8"}
PIN_STEP_UM = 0.5    # an engine's pins draw in pieces of this length
VIA_STEP_UM = 0.5    # longer vias are cut into pieces of this length
BIN_UM = 10.0
CG_TOLERANCE = 1e-10
CG_ITERATIONS = 100000


class CheckError(Exception):
    pass


# KIT RESISTANCES

def resistances(rc_path, tech_lef):
    """Ohms a square of each routing layer, ohms a cut of each cut layer."""
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(tech_lef).read(), re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if "TYPE ROUTING" in body and width:
            widths[name] = float(width.group(1))
    text = open(rc_path).read()
    # set_layer_rc gives kilo-ohms a micron of a minimum-width wire, and kilo-ohms a cut
    per_um = dict(re.findall(r"set_layer_rc -layer (\S+) -resistance (\S+)", text))
    cuts = {layer: 1000 * float(value) for layer, value in re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", text)}
    sheets = {}
    for layer, value in per_um.items():
        if layer not in widths:
            raise CheckError(f"{tech_lef} gives no width for {layer}")
        sheets[layer] = 1000 * float(value) * widths[layer]
    for layer, below in UPPER_LAYERS.items():
        table = cuts if layer.startswith("V") else sheets
        if below not in table:
            raise CheckError(f"{rc_path} gives no resistance for {below}")
        table.setdefault(layer, table[below])
    return sheets, cuts


# LEF

def lef_macros(paths, wanted):
    """{macro: (width, height, {supply: [(layer, x0, y0, x1, y1)]}, has signal pins)}"""
    found = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", open(path).read(), re.M | re.S):
            if name not in wanted:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            supplies = {}
            for net, pin in re.findall(r"^\s*PIN (VDD|VSS)\n(.*?)^\s*END \1", body, re.M | re.S):
                shapes, layer = [], None
                for line in pin.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, *map(float, words[1:5])))
                supplies[net] = shapes
            signals = set(re.findall(r"^\s*PIN (\S+)", body, re.M)) - set(NETS)
            found[name] = (float(size.group(1)), float(size.group(2)), supplies, bool(signals))
    return found


def place(shape, x, y, orient, width, height):
    """A macro's rectangle at its place and orientation in the DEF."""
    if orient not in ("N", "S", "FN", "FS"):
        raise CheckError(f"orientation {orient} is not handled")
    layer, x0, y0, x1, y1 = shape
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return layer, x + x0, y + y0, x + x1, y + y1


# DEF

def read_def(path):
    """Vias, and the wires and placed vias of VDD and VSS, in um."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        raise CheckError(f"{path}: expected UNITS DISTANCE MICRONS 1000")
    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        if statement.strip():
            name, via = read_via(statement)
            vias[name] = via

    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no SPECIALNETS")
    first_line = text[:section.start(1)].count("\n") + 1
    wires = {net: [] for net in NETS}
    placed = {net: [] for net in NETS}
    net = None
    for number, line in enumerate(section.group(1).splitlines(), first_line):
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
            continue
        words = line.replace(";", " ").split()
        if net not in NETS or not words or words[:2] == ["+", "USE"]:
            continue
        segment = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) (.*?)\s*;?\s*$", line)
        end = segment and re.fullmatch(r"\( (-?\d+) (-?\d+) \)", segment.group(5))
        if end:
            layer, width, x0, y0 = segment.group(1), int(segment.group(2)) / 1000, int(segment.group(3)) / 1000, int(segment.group(4)) / 1000
            x1, y1 = int(end.group(1)) / 1000, int(end.group(2)) / 1000
            if x0 != x1 and y0 != y1:
                raise CheckError(f"{path} line {number}: a slanted wire")
            wires[net].append((layer, x0, y0, x1, y1, width))
        elif segment and segment.group(5) in vias:
            placed[net].append((segment.group(5), int(segment.group(3)) / 1000, int(segment.group(4)) / 1000))
        else:
            raise CheckError(f"{path} line {number}: special wiring of {net} not read: {line.strip()}")
    for net in NETS:
        if not wires[net]:
            raise CheckError(f"{path} has no special wiring for {net}")
    return vias, wires, placed


def read_via(statement):
    """(name, via) of a VIAS statement: its layers, cuts and the box of its cut array."""
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name:
        raise CheckError(f"VIAS statement not read: {statement.strip()[:80]}")
    name = name.group(1)
    if "+ VIARULE" in statement:
        fields = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL) ([^+]+)", statement))
        other = set(re.findall(r"\+ (\w+)", statement)) - set(fields) - {"VIARULE"}
        if other or len(fields) != 5:
            raise CheckError(f"via {name}: fields not read ({', '.join(sorted(other)) or 'some missing'})")
        bottom, cut, top = fields["LAYERS"].split()
        cut_x, cut_y = (int(value) / 1000 for value in fields["CUTSIZE"].split())
        space_x, space_y = (int(value) / 1000 for value in fields["CUTSPACING"].split())
        rows, columns = (int(value) for value in fields["ROWCOL"].split())
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        return name, {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "box": (-half_x, -half_y, half_x, half_y)}
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not rects or len(rects) != statement.count("+"):
        raise CheckError(f"via {name} not read")
    cut_layers = sorted({layer for layer, *_ in rects if layer.startswith("V")})
    metals = sorted({layer for layer, *_ in rects if layer.startswith("M")}, key=lambda layer: int(layer[1:]))
    if len(cut_layers) != 1 or len(metals) != 2:
        raise CheckError(f"via {name}: layers not read")
    boxes = [[int(value) / 1000 for value in rect[1:]] for rect in rects if rect[0] == cut_layers[0]]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return name, {"bottom": metals[0], "cut": cut_layers[0], "top": metals[1], "cuts": len(boxes), "box": box}


# POWER OF EACH INSTANCE

def run_loads(folder, engine_report, engines):
    """Watts of each instance that sign-off's ir check drew in a whole run, checked against the
    run's figures and the engine's own run."""
    script = f"{folder}/ir/VDD.tcl"
    try:
        text = open(script).read()
        pair = json.load(open(f"{folder}/report.json"))["figures"]
        engine_mw = json.load(open(engine_report))["figures"]["power_mw"]
    except (OSError, KeyError) as error:
        raise CheckError(f"power figures missing: {error}")
    listed = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not listed:
        raise CheckError(f"{script} holds no power of its instances")
    values = re.findall(r'"([^"]*)"', listed.group(1))
    loads = {name.replace("\\", ""): float(watts) for name, watts in zip(values[0::2], values[1::2])}
    for engine in engines:
        if abs(loads.get(engine, 0) * 1e3 - engine_mw) > 1e-3 * engine_mw:
            raise CheckError(f"{script} draws {engine} at {loads.get(engine, 0) * 1e3:.4g} mW, its own run gives {engine_mw:.4g} mW")
    own = sum(watts for name, watts in loads.items() if name not in engines)
    expected = (pair["power_mw"] - pair["macro_power_mw"]) / 1e3
    if abs(own - expected) > 0.01 * expected:
        raise CheckError(f"{script} sums the pair's cells to {own * 1e6:.4g} uW, {folder}/report.json to {expected * 1e6:.4g} uW")
    return loads


def read_loads(path):
    loads = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t"):
                loads[row["instance"]] = float(row["power_w"])
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"power of the instances not read from {path}: {error}")
    return loads


def write_loads(path, loads, folder, record):
    with open(path, "w") as stream:
        stream.write(f"# Generated by scripts/pair_ir.py --write-loads from {folder} (runs/{record}): the watts that sign-off's\n"
                     "# ir check drew at each logic cell and engine of the pair.\ninstance\tpower_w\n")
        for name in sorted(loads):
            stream.write(f"{name}\t{loads[name]:.6e}\n")


# NETWORK

class Network:
    """Wires as chains of resistors between the points where something attaches to them."""

    def __init__(self, wires, sheets, ideal_boxes=()):
        self.wires = wires
        self.sheets = sheets
        self.parent = []
        self.attached = defaultdict(list)
        self.resistors = []
        self.bins = defaultdict(list)
        self.ideal = set()
        for index, (layer, *_) in enumerate(wires):
            if layer not in sheets:
                raise CheckError(f"no sheet resistance for {layer}")
            left, bottom, right, top = self.box(index)
            if any(layer == other and left >= x0 - 1e-6 and bottom >= y0 - 1e-6 and right <= x1 + 1e-6 and top <= y1 + 1e-6
                   for other, x0, y0, x1, y1 in ideal_boxes):
                self.ideal.add(index)
            for column in range(int(left // BIN_UM), int(right // BIN_UM) + 1):
                for row in range(int(bottom // BIN_UM), int(top // BIN_UM) + 1):
                    self.bins[(layer, column, row)].append(index)

    def box(self, index):
        _, x0, y0, x1, y1, width = self.wires[index]
        if y0 == y1:
            return min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2
        return x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)

    def node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def root(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[second] = first

    def attach(self, index, x, y):
        _, x0, y0, x1, y1, _ = self.wires[index]
        node = self.node()
        self.attached[index].append((x if y0 == y1 and x0 != x1 else y, node))
        return node

    def point(self, layer, x, y):
        """One node at the point on every wire of the layer under it, or None."""
        under = []
        for index in self.bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), ()):
            left, bottom, right, top = self.box(index)
            if left - 1e-6 <= x <= right + 1e-6 and bottom - 1e-6 <= y <= top + 1e-6:
                under.append(index)
        if not under:
            return None
        node = self.attach(under[0], x, y)
        for index in under[1:]:
            self.join(node, self.attach(index, x, y))
        return node

    def join_overlaps(self):
        """Wires of one layer that touch or overlap join at the middle of their overlap."""
        done = set()
        for members in self.bins.values():
            for position, first in enumerate(members):
                for second in members[position + 1:]:
                    if (first, second) in done:
                        continue
                    done.add((first, second))
                    a, b = self.box(first), self.box(second)
                    left, bottom, right, top = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
                    if left <= right + 1e-6 and bottom <= top + 1e-6:
                        x, y = (left + right) / 2, (bottom + top) / 2
                        self.join(self.attach(first, x, y), self.attach(second, x, y))

    def chain(self):
        for index, points in self.attached.items():
            layer, *_, width = self.wires[index]
            points.sort()
            for (start, first), (end, second) in zip(points, points[1:]):
                if end - start < 1e-9 or index in self.ideal:
                    self.join(first, second)
                else:
                    self.resistors.append((first, second, self.sheets[layer] * (end - start) / width))

    def place_vias(self, vias, placed, cut_ohms):
        """Each via joins the wires above and below it, or the via stacked on it at the same
        point. A long via is cut into pieces along its length. Returns the via ends on no metal."""
        landings = {}

        def landing(layer, x, y):
            key = (layer, round(x, 4), round(y, 4))
            if key not in landings:
                node = self.point(layer, x, y)
                landings[key] = [self.node() if node is None else node, 0, node is not None]
            landings[key][1] += 1
            return landings[key][0]

        for name, x, y in placed:
            via = vias[name]
            if via["cut"] not in cut_ohms:
                raise CheckError(f"no resistance for the cut layer {via['cut']}")
            left, bottom, right, top = via["box"]
            pieces = max(1, math.ceil(max(right - left, top - bottom) / VIA_STEP_UM))
            for piece in range(pieces):
                share = (piece + 0.5) / pieces
                if right - left >= top - bottom:
                    px, py = x + left + share * (right - left), y + (bottom + top) / 2
                else:
                    px, py = x + (left + right) / 2, y + bottom + share * (top - bottom)
                self.resistors.append((landing(via["bottom"], px, py), landing(via["top"], px, py),
                                       cut_ohms[via["cut"]] * pieces / via["cuts"]))
        return sum(1 for _, users, wired in landings.values() if users == 1 and not wired)


def solve(first, second, value, loads, size):
    """Drop (V) at every node, node 0 being the feed, by conjugate gradients with a diagonal
    preconditioner."""
    diagonal = np.bincount(first, value, size) + np.bincount(second, value, size)
    # Node 0 and nodes without a resistor keep their drop of 0
    diagonal[0] = 1.0
    diagonal[diagonal == 0] = 1.0
    inner = (first != 0) & (second != 0)
    a, b, g = first[inner], second[inner], value[inner]

    def product(vector):
        result = diagonal * vector - np.bincount(a, g * vector[b], size) - np.bincount(b, g * vector[a], size)
        result[0] = 0.0
        return result

    drop = np.zeros(size)
    residual = loads.copy()
    residual[0] = 0.0
    target = CG_TOLERANCE * np.linalg.norm(residual)
    direction = residual / diagonal
    rho = residual @ direction
    for iteration in range(CG_ITERATIONS):
        norm = np.linalg.norm(residual)
        if norm <= target:
            return drop, iteration
        if not np.isfinite(norm):
            break
        step = product(direction)
        alpha = rho / (direction @ step)
        drop += alpha * direction
        residual -= alpha * step
        preconditioned = residual / diagonal
        rho, previous = residual @ preconditioned, rho
        direction = preconditioned + (rho / previous) * direction
    raise CheckError(f"the solver did not converge in {iteration + 1} iterations "
                     f"(residual {np.linalg.norm(residual):.3g} A, wanted {target:.3g} A)")


def analyse(net, wires, vias, placed, sheets, cuts, sources, engine_pins, cell_pins, one_node=False, ideal_straps=False):
    """Rows (name, x, y, drop in V) of every load of one net, and figures of the solve."""
    ideal_boxes = [shape for _, shapes, _ in engine_pins for shape in shapes] if ideal_straps else ()
    network = Network(wires, sheets, ideal_boxes)
    feed = network.node()
    dangling = network.place_vias(vias, placed, cuts)

    # FEED POINTS
    for layer, x, y in sources:
        node = network.point(layer, x, y)
        if node is None:
            raise CheckError(f"{net}: the feed point {layer} ({x:g}, {y:g}) lies on no wire of {net}")
        network.join(feed, node)

    # LOADS
    loads = []
    for engine, shapes, amperes in engine_pins:
        length = sum(max(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in shapes)
        tie = network.node() if one_node else None
        if one_node:
            loads.append((tie, amperes, engine, None, None))
        for layer, x0, y0, x1, y1 in shapes:
            span = max(x1 - x0, y1 - y0)
            pieces = max(1, math.ceil(span / PIN_STEP_UM))
            # Sign-off ties an engine's one node to the middle and both ends of each strap
            shares = (0.0, 0.5, 1.0) if one_node else [(piece + 0.5) / pieces for piece in range(pieces)]
            for share in shares:
                px, py = ((x0 + x1) / 2, y0 + share * (y1 - y0)) if y1 - y0 >= x1 - x0 else (x0 + share * (x1 - x0), (y0 + y1) / 2)
                node = network.point(layer, px, py)
                if node is None:
                    raise CheckError(f"{net}: the pin of {engine} on {layer} at ({px:g}, {py:g}) lies under no wire of {net}")
                if one_node:
                    network.join(tie, node)
                else:
                    loads.append((node, amperes * span / length / pieces, engine, px, py))
    for name, (layer, x, y), amperes in cell_pins:
        node = network.point(layer, x, y)
        if node is None:
            raise CheckError(f"{net}: the pin of {name} on {layer} at ({x:g}, {y:g}) lies on no wire of {net}")
        loads.append((node, amperes, name, x, y))

    network.join_overlaps()
    network.chain()

    # CONNECTED PIECES
    roots = [network.root(node) for node in range(len(network.parent))]
    index = {roots[feed]: 0}
    for root in roots:
        index.setdefault(root, len(index))
    size = len(index)
    first = np.array([index[roots[a]] for a, _, _ in network.resistors])
    second = np.array([index[roots[b]] for _, b, _ in network.resistors])
    value = 1.0 / np.array([ohms for _, _, ohms in network.resistors])
    keep = first != second
    first, second, value = first[keep], second[keep], value[keep]
    pieces = list(range(size))

    def piece(node):
        while pieces[node] != node:
            pieces[node] = pieces[pieces[node]]
            node = pieces[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        low, high = sorted((piece(a), piece(b)))
        pieces[high] = low
    current = np.zeros(size)
    for node, amperes, *_ in loads:
        current[index[roots[node]]] += amperes
    cut_off = [(name, x, y, amperes) for node, amperes, name, x, y in loads if amperes > 0 and piece(index[roots[node]]) != 0]
    if cut_off:
        name, x, y, _ = cut_off[0]
        where = f" at ({x:g}, {y:g})" if x is not None else ""
        raise CheckError(f"{net}: {len(cut_off)} loads ({sum(row[3] for row in cut_off) * 1e3:.3g} mA) hang on metal "
                         f"that reaches no feed point, such as {name}{where}")

    drop, iterations = solve(first, second, value, current, size)
    feeding = (first == 0) | (second == 0)
    fed = value[feeding] @ drop[first[feeding] + second[feeding]]
    if abs(fed - current[1:].sum()) > 1e-6 * current.sum():
        raise CheckError(f"{net}: the feed points give {fed * 1e3:.6g} mA for {current[1:].sum() * 1e3:.6g} mA of load")
    rows = [(name, x, y, drop[index[roots[node]]]) for node, _, name, x, y in loads]
    return rows, {"nodes": size, "resistors": len(value), "iterations": iterations, "dangling": dangling, "amperes": current.sum()}


# MAIN

def worst(rows):
    if not rows:
        return "no load"
    name, x, y, volts = max(rows, key=lambda row: row[3])
    where = f" ({x:.2f}, {y:.2f})" if x is not None else ""
    return f"{100 * volts / SUPPLY_V:.3f}% ({volts * 1e3:.2f} mV) at {name}{where}"


def check(arguments):
    limit = tomllib.load(open(arguments.limits, "rb"))["limits"]["ir_drop_pct"]
    sources = tomllib.load(open(arguments.sources, "rb"))["power"]["sources"]
    sheets, cuts = resistances(arguments.rc, arguments.tech_lef)
    vias, wires, placed = read_def(arguments.def_path)
    components = placements(arguments.def_path)
    unplaced = sorted(name for name, where in components.items() if where is None)
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    masters = {master for master, *_ in components.values()}
    macros = lef_macros([arguments.engine_lef], {arguments.engine}) | lef_macros(arguments.cell_lefs, masters - {arguments.engine})
    unknown = sorted(masters - set(macros))
    if unknown:
        raise CheckError(f"no LEF holds {', '.join(unknown[:3])}")
    engines = sorted(name for name, (master, *_) in components.items() if master == arguments.engine)
    if not engines:
        raise CheckError(f"{arguments.def_path} places no {arguments.engine}")

    # POWER
    if arguments.run:
        loads = run_loads(arguments.run, arguments.engine_report, engines)
    else:
        loads = read_loads(arguments.loads)
    logic = {name for name, (master, *_) in components.items() if macros[master][3]}
    missing, strange = sorted(logic - set(loads)), sorted(set(loads) - set(components))
    if missing or strange:
        raise CheckError(f"the power of the instances does not fit the DEF: {len(missing)} logic cells or engines without power "
                         f"({', '.join(missing[:2])}), {len(strange)} instances not in the DEF ({', '.join(strange[:2])})")
    if arguments.write_loads:
        write_loads(arguments.write_loads, loads, arguments.run, arguments.record)
        print(f"pair_ir: {len(loads)} instances written to {arguments.write_loads}")
        return 0
    print(f"pair_ir: {', '.join(f'{name} {loads[name] * 1e3:.3f} mW' for name in engines)}, "
          f"the pair's cells {sum(loads[name] for name in logic - set(engines)) * 1e6:.1f} uW "
          f"({arguments.loads or arguments.run + '/ir/VDD.tcl'})")
    print(f"pair_ir: ohms a square {', '.join(f'{layer} {sheets[layer]:.3f}' for layer in sorted(sheets))}; "
          f"ohms a cut {', '.join(f'{layer} {cuts[layer]:g}' for layer in sorted(cuts))}")

    worst_share = 0.0
    for net in NETS:
        if not sources.get(net):
            raise CheckError(f"{arguments.sources} gives no feed point for {net}")
        engine_pins, cell_pins = [], []
        for name in engines:
            master, x, y, orient = components[name]
            width, height, supplies, _ = macros[master]
            if not supplies.get(net):
                raise CheckError(f"{arguments.engine_lef} gives {master} no {net} pin")
            shapes = sorted({place(shape, x, y, orient, width, height) for shape in supplies[net]})
            # The abstract repeats the ends of each strap as short boxes inside it
            shapes = [shape for shape in shapes if not any(
                other != shape and other[0] == shape[0] and other[1] <= shape[1] and other[2] <= shape[2]
                and other[3] >= shape[3] and other[4] >= shape[4] for other in shapes)]
            engine_pins.append((name, shapes, loads[name] / SUPPLY_V))
        for name in sorted(logic - set(engines)):
            master, x, y, orient = components[name]
            width, height, supplies, _ = macros[master]
            if not supplies.get(net):
                raise CheckError(f"{master} has no {net} pin")
            layer, x0, y0, x1, y1 = place(supplies[net][0], x, y, orient, width, height)
            cell_pins.append((name, (layer, (x0 + x1) / 2, (y0 + y1) / 2), loads[name] / SUPPLY_V))

        common = (net, wires[net], vias, placed[net], sheets, cuts, sources[net], engine_pins, cell_pins)
        rows, facts = analyse(*common, one_node=arguments.one_node)
        print(f"pair_ir: {net}: {facts['nodes']} nodes, {facts['resistors']} resistors, {facts['iterations']} iterations, "
              f"{facts['amperes'] * 1e3:.2f} mA, {facts['dangling']} via ends on no metal")
        draw = "drawn at one node per engine" if arguments.one_node else "with the engines' straps"
        print(f"{net} {draw}: engines' pins {worst([row for row in rows if row[0] in engines])}; "
              f"pair's cells {worst([row for row in rows if row[0] not in engines])}")
        if arguments.voltages:
            with open(arguments.voltages.replace("NET", net), "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["Instance", "X location", "Y location", "Voltage"])
                for name, x, y, volts in rows:
                    if x is not None:
                        writer.writerow([name, f"{x:.4f}", f"{y:.4f}", f"{SUPPLY_V - volts if net == 'VDD' else volts:.7f}"])

        # The engine's own run is fed at the same pads and counts the drop along its straps, so
        # the pair's share is solved with the metal on the engines' pins taken as ideal.
        if not arguments.one_node:
            rows, _ = analyse(*common, ideal_straps=True)
        share = 100 * max(row[3] for row in rows) / SUPPLY_V
        worst_share = max(worst_share, share)
        judged = "as sign-off draws it" if arguments.one_node else "pair's grid"
        print(f"{'FAIL' if share > limit else 'PASS'} {net} {judged} {worst(rows)}, limit {limit:g}%")
    return 1 if worst_share > limit else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--engine", default="vega_sqs")
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc", required=True, help="the kit's set_layer_rc script")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--loads", help="watts of each instance, as --write-loads writes them")
    parser.add_argument("--run", help="folder of the pair's whole sign-off run")
    parser.add_argument("--engine-report", help="report.json of the engine's whole sign-off run")
    parser.add_argument("--write-loads", help="write the watts of --run to this file and stop")
    parser.add_argument("--record", help="the run record that --run belongs to")
    parser.add_argument("--one-node", action="store_true", help="draw each engine's whole current at one node, as sign-off does")
    parser.add_argument("--voltages", help="write the voltage at every load here; NET stands for the net")
    arguments = parser.parse_args()
    if bool(arguments.loads) == bool(arguments.run) or bool(arguments.run) != bool(arguments.engine_report) \
            or bool(arguments.write_loads) and not (arguments.run and arguments.record):
        parser.error("give --loads, or --run with --engine-report (and --record with --write-loads)")
    try:
        for path in (arguments.def_path, arguments.engine_lef, arguments.tech_lef, arguments.rc, arguments.sources,
                     arguments.limits, *arguments.cell_lefs):
            open(path).close()
        return check(arguments)
    except OSError as error:
        print(f"FAIL pair_ir: input missing: {error}")
    except CheckError as error:
        print(f"FAIL pair_ir: {error}")
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL pair_ir: {type(error).__name__} {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
