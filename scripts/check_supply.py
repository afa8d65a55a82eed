#!/usr/bin/env python3
import argparse
import bisect
import csv
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

SUPPLY_VOLTS = 1.2
DROP_LIMIT_PCT = 1.6  # 2 % at 1.25 times the workload's power, since drop is linear in current
DENSITY_LIMIT_PCT = 70.0
IR_TARGET_SCALE = 1.25
REPORT_TOLERANCE_PCT = 0.01
BUCKET = 10000  # DEF units a side of the squares that index instance outlines
REACH = 10.0  # um from a via array's pad to a node that the solver gives it
ARRAY_BUCKET = 20000  # DEF units a side of the squares that index via arrays, over REACH and half an array
RECT = r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"]
FIXTURE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "supply_overload")


# The sign-off run's constraints take the pix_clk period from the design
# description.
def pix_period():
    clocks = json.load(open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design.json")))["clocks"]
    period = next((clock["period_ns"] for clock in clocks if clock["port"] == "pix_clk"), None)
    if period is None:
        raise SystemExit("no pix_clk period in design.json")
    return float(period)


# LEF
def blocks(text, keyword):
    return re.findall(rf"^\s*{keyword}\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)


def boxes_by_layer(body):
    parts = re.split(r"\bLAYER\s+(\S+)\s*;", body)
    return {layer: [tuple(map(float, box)) for box in re.findall(RECT, shapes)]
            for layer, shapes in zip(parts[1::2], parts[2::2])}


def make_via(boxes, lef):
    routing = sorted((layer for layer in boxes if lef["kind"].get(layer) == "ROUTING"), key=lef["order"].index)
    cut = [layer for layer in boxes if lef["kind"].get(layer) == "CUT"]
    if len(routing) != 2 or len(cut) != 1:
        return None
    pads = [(layer, box) for layer in routing for box in boxes[layer]]
    return routing[0], routing[1], cut[0], len(boxes[cut[0]]), pads


def read_lef(paths):
    lef = {"kind": {}, "limit": {}, "order": [], "vias": {}, "macros": {}}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for name, body in blocks(text, "LAYER"):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body)
            lef["kind"][name] = kind.group(1) if kind else ""
            lef["limit"][name] = float(limit.group(1)) if limit else None
            lef["order"].append(name)
        for name, body in blocks(text, "VIA"):
            lef["vias"][name] = make_via(boxes_by_layer(body), lef)
        for name, body in blocks(text, "MACRO"):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            narrowest = defaultdict(lambda: 1e9)
            for _, pin in blocks(body, "PIN"):
                supply = re.search(r"\bUSE\s+(POWER|GROUND)\b", pin)
                for layer, boxes in boxes_by_layer(pin).items() if supply else ():
                    for x0, y0, x1, y1 in boxes:
                        narrowest[layer] = round(min(abs(x1 - x0), abs(y1 - y0), narrowest[layer]), 4)
            kind = "SRAM" if re.search(r"\bCLASS\s+BLOCK\b", body) else "cell"
            lef["macros"][name] = (float(size.group(1)), float(size.group(2)), dict(narrowest), kind)
    return lef


# DEF
class Layout:
    def __init__(self, lef):
        self.lef, self.units, self.use, self.errors = lef, 1000, {}, []
        self.vias = {name: via for name, via in lef["vias"].items() if via}
        self.wires, self.placed, self.outlines = defaultdict(lambda: defaultdict(list)), {}, defaultdict(list)
        self.arrays = defaultdict(list)
        self.instances = []

    def add_via_definition(self, words):
        text = " ".join(words)
        numbers = {key: [int(value) for value in values.split()]
                   for key, values in re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL) ([-\d ]+)", text)}
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers and "CUTSIZE" in numbers and not re.search(r"\+ (ORIGIN|OFFSET) ", text):
            (rows, columns), (width, height) = numbers.get("ROWCOL", [1, 1]), numbers["CUTSIZE"]
            spacing, enclosure = numbers.get("CUTSPACING", [0, 0]), numbers.get("ENCLOSURE", [0, 0, 0, 0])
            half = ((columns * width + (columns - 1) * spacing[0]) / 2, (rows * height + (rows - 1) * spacing[1]) / 2)
            pads = [tuple(value / self.units for value in (-half[0] - x, -half[1] - y, half[0] + x, half[1] + y))
                    for x, y in (enclosure[:2], enclosure[2:])]
            boxes = {layers[1]: pads[:1], layers[2]: [()] * (rows * columns), layers[3]: pads[1:]}
            self.vias[words[1]] = make_via(boxes, self.lef)
        if not self.vias.get(words[1]):
            self.errors.append(f"via {words[1]}: only generated vias without ORIGIN or OFFSET are read")

    def add_component(self, words):
        if words[2] not in self.lef["macros"] or "(" not in words:
            self.errors.append(f"{words[1]}: master {words[2]} is in no LEF or is not placed")
            return
        at = words.index("(")
        width, height = self.lef["macros"][words[2]][:2]
        width, height = (height, width) if words[at + 4] in ("E", "W", "FE", "FW") else (width, height)
        x, y = int(words[at + 1]), int(words[at + 2])
        box = (x, y, x + round(width * self.units), y + round(height * self.units), words[2])
        self.instances.append((words[1].replace("\\", ""),) + box)
        for column in range(x // BUCKET, box[2] // BUCKET + 1):
            for row in range(y // BUCKET, box[3] // BUCKET + 1):
                self.outlines[(column, row)].append(box)

    def add_wire(self, kind, net, layer, axis, centre, start, end, width, shape):
        self.wires[(kind, net, layer, axis)][centre].append((start, end, width, shape))

    def add_special_net(self, words):
        net, layer, width, shape, last, in_path, index = words[1], None, 0, "", None, False, 2
        while words[index] != ";":
            word, index = words[index], index + 1
            if word == "NEW" or word == "+" and words[index] in ("ROUTED", "FIXED", "COVER"):
                index += word == "+"
                layer, width, shape, last, in_path = words[index], int(words[index + 1]), "", None, True
                index += 2
            elif word == "+" and words[index] in ("SHAPE", "STYLE", "MASK"):
                shape, index = words[index + 1] if words[index] == "SHAPE" else shape, index + 2
            elif word == "+":
                self.use[net] = words[index + 1] if words[index] == "USE" else self.use.get(net)
                if words[index] in ("RECT", "POLYGON", "VIA"):
                    self.errors.append(f"{net}: + {words[index]} shapes are not read")
                in_path = False
            elif word == "(" and in_path:
                point = tuple(last[axis] if value == "*" else int(value)
                              for axis, value in enumerate(words[index:index + 2]))
                if last and last[0] != point[0] and last[1] != point[1]:
                    self.errors.append(f"{net}: diagonal wire on {layer} from {last} to {point}")
                elif last and last[1] == point[1]:
                    self.add_wire("wire", net, layer, "H", point[1], *sorted((last[0], point[0])), width, shape)
                elif last:
                    self.add_wire("wire", net, layer, "V", point[0], *sorted((last[1], point[1])), width, shape)
                last, index = point, words.index(")", index) + 1
            elif word == "(":
                index = words.index(")", index) + 1
            elif in_path and word in self.vias and last:
                bottom, top, cut, cuts, pads = self.vias[word]
                key = (net, bottom, top) + last
                self.placed[key] = max(self.placed.get(key, (cut, 0)), (cut, cuts), key=lambda via: via[1])
                outline = {}
                for pad_layer, box in pads:
                    x0, y0, x1, y1 = (round(value * self.units) + last[axis % 2] for axis, value in enumerate(box))
                    outline[pad_layer] = (x0, y0, x1, y1)
                self.arrays[(net, bottom, top, last[0] // ARRAY_BUCKET, last[1] // ARRAY_BUCKET)].append((outline, key))
                for pad_layer, box in pads:
                    x0, y0, x1, y1 = (round(value * self.units) + last[axis % 2] for axis, value in enumerate(box))
                    self.add_wire("pad", net, pad_layer, "H", (y0 + y1) / 2, x0, x1, y1 - y0, "via metal")
                    self.add_wire("pad", net, pad_layer, "V", (x0 + x1) / 2, y0, y1, x1 - x0, "via metal")
            elif in_path:
                self.errors.append(f"{net}: cannot read '{word}' in the wiring of {layer}")

    def find_wire(self, kind, net, layer, axis, across, low, high):
        centres, shapes, reach = self.lookup.get((kind, net, layer, axis), ([], {}, 0))
        best = None
        for at in range(bisect.bisect_left(centres, min(across) - reach), len(centres)):
            if centres[at] > max(across) + reach:
                break
            for start, end, width, shape in shapes[centres[at]]:
                inside = all(abs(centres[at] - value) <= width / 2 for value in across)
                if inside and start - width / 2 <= low and high <= end + width / 2:
                    best = max(best or (0, ""), (width, shape, (kind, layer, axis, centres[at], start, end)))
        return best

    def cover(self, net, layer, x0, y0, x1, y1):
        """Wires of the net on the layer that together hold the segment along its main axis, and
        their narrowest extent across that axis; None where a gap is left."""
        along_x = abs(x1 - x0) >= abs(y1 - y0)
        low, high = sorted((x0, x1) if along_x else (y0, y1))
        rects = []
        for axis in ("H", "V"):
            for centre, items in self.wires.get(("wire", net, layer, axis), {}).items():
                for start, end, width, _ in items:
                    box = (start, centre - width / 2, end, centre + width / 2) if axis == "H" else \
                        (centre - width / 2, start, centre + width / 2, end)
                    span = (box[0], box[2]) if along_x else (box[1], box[3])
                    inside_across = all((box[1] <= y <= box[3]) if along_x else (box[0] <= x <= box[2])
                                        for x, y in ((x0, y0), (x1, y1)))
                    if inside_across and span[1] >= low and span[0] <= high:
                        rects.append((span[0], span[1], (box[3] - box[1]) if along_x else (box[2] - box[0]), box))
        reached, used = low, []
        for start, end, width, box in sorted(rects):
            if start > reached:
                break
            if end > reached:
                reached = end
                used.append((width, box))
        if reached < high or len(used) < 2:
            return None
        return min(width for width, _ in used), tuple(box for _, box in used)

    def pin_width(self, x, y, layer):
        masters = [self.lef["macros"][name][2:] for left, bottom, right, top, name
                   in self.outlines.get((x // BUCKET, y // BUCKET), ()) if left <= x <= right and bottom <= y <= top]
        widths = [(narrowest[layer], kind) for narrowest, kind in masters if layer in narrowest]
        return min(widths) if widths else None


def read_def(path, lef):
    layout, section, words = Layout(lef), None, []
    readers = {"VIAS": layout.add_via_definition, "COMPONENTS": layout.add_component,
               "SPECIALNETS": layout.add_special_net}
    for line in open(path):
        line_words = line.split()
        if line_words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout.units = int(line_words[3])
        elif line_words[:1] == ["END"] and line_words[1:2] == [section]:
            section, words = None, []
        elif line_words[:1] and line_words[0] in readers:
            section = line_words[0]
        elif section and line_words:
            words += line_words
            if words[-1] == ";":
                if words[0] == "-":
                    readers[section](words)
                words = []
    for centres in layout.wires.values():
        for centre, items in centres.items():
            centres[centre] = merge_collinear(items)
    layout.lookup = {key: (sorted(centres), centres, max(item[2] for items in centres.values() for item in items) / 2)
                     for key, centres in layout.wires.items()}
    return layout


def merge_collinear(items):
    """Wires of one width and shape on one centre line that touch or overlap are one wire, such as
    a ground strap, its bridge across the domain boundary and the strap beyond."""
    merged = []
    for start, end, width, shape in sorted(items, key=lambda item: (item[2], item[3], item[0])):
        last = merged[-1] if merged else None
        if last and last[2:] == (width, shape) and start <= last[1]:
            merged[-1] = (last[0], max(last[1], end), width, shape)
        else:
            merged.append((start, end, width, shape))
    return merged


# DROP
def worst_drop(path, ground):
    worst, rows, unread = None, 0, []
    with open(path) as handle:
        reader = csv.reader(handle)
        unread += [] if next(reader, [])[5:6] == ["Voltage"] else ["header"]
        for row in reader:
            try:
                drop = float(row[5]) if ground else SUPPLY_VOLTS - float(row[5])
            except (IndexError, ValueError):
                unread.append(",".join(row))
                continue
            rows += 1
            if not worst or drop > worst[0]:
                worst = (drop, row[0], row[3], row[4])
    return worst, rows, unread


def reported_drop(report, net):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    text = next((item.get("text", "") for item in items if item.get("name") == f"drop/{net}"), "")
    match = re.match(r"\s*([\d.]+) %", text)
    return float(match.group(1)) if match else None


# CURRENT DENSITY
def via_array(net, lower, upper, ends, layout):
    """The placed via whose pads lie nearest the two nodes, within REACH of each: the solver's
    nodes on an SRAM pin or a strap can stand a few um off the array."""
    def off(box, x, y):
        return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) if box else float("inf")
    (lx, ly), (ux, uy) = ends
    best, nearest = None, 2 * REACH * layout.units
    column, row = lx // ARRAY_BUCKET, ly // ARRAY_BUCKET
    nearby = (item for dx in (-1, 0, 1) for dy in (-1, 0, 1)
              for item in layout.arrays.get((net, lower, upper, column + dx, row + dy), ()))
    for outline, key in nearby:
        low, high = off(outline.get(lower), lx, ly), off(outline.get(upper), ux, uy)
        if low <= REACH * layout.units and high <= REACH * layout.units and low + high <= nearest:
            best, nearest = key, low + high
            if not nearest:
                break
    return best


def carrier(row, net, layout):
    layer0, layer1, units = row[0], row[3], layout.units
    x0, y0, x1, y1 = (round(float(row[column]) * units) for column in (1, 2, 4, 5))
    if layer0 != layer1:
        order = layout.lef["order"].index
        lower, upper = sorted((layer0, layer1), key=order)
        # The analysis moves each end of a via to the nearest node of its own layer, so the via
        # stands at a corner of the box that the two nodes span; under a wide strap it splits an
        # array into parts at nodes inside the array's pads.
        corners = {(net, lower, upper, x, y) for x in (x0, x1) for y in (y0, y1)}
        keys = [key for key in corners if key in layout.placed]
        ends = ((x0, y0), (x1, y1)) if order(layer0) < order(layer1) else ((x1, y1), (x0, y0))
        key = min(keys, key=lambda key: layout.placed[key][1]) if keys else via_array(net, lower, upper, ends, layout)
        return ("via", key) + layout.placed[key] if key else None
    # A segment of a strap, a rail or a via's pad, both ends inside it: diagonal links inside a
    # wide strap count along the strap's axis
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    for axis in (("H", "V") if along_x else ("V", "H")):
        across, along = ((y0, y1), (x0, x1)) if axis == "H" else ((x0, x1), (y0, y1))
        found = layout.find_wire("wire", net, layer0, axis, across, min(along), max(along)) or \
            layout.find_wire("pad", net, layer0, axis, across, min(along), max(along))
        if found:
            return ("wire", layer0, found[0] / units, found[1], found[2], along)
    # Segments off the DEF's wiring run through the supply pins of cells and SRAMs, which the DEF
    # does not hold, so they take the narrowest supply-pin width of the master's LEF.
    ends = [layout.pin_width(x0, y0, layer0), layout.pin_width(x1, y1, layer0)]
    if all(ends):
        return ("pin", layer0, min(ends)[0], f"{min(ends)[1]} supply pin")
    # A segment across the joint of two wires, such as a ground strap, its bridge over the domain
    # boundary and the strap beyond, takes the narrowest cross-section of the wires on its way
    joint = layout.cover(net, layer0, x0, y0, x1, y1)
    if joint:
        width, wires = joint
        return ("wire", layer0, width / units, "joint", ("joint", layer0, "H" if along_x else "V", wires, 0, 0),
                (x0, x1) if along_x else (y0, y1))
    return None


def check_density(path, net, layout):
    """Each via array takes the sum of its parts' currents over its cuts. Each wire takes, at
    every point along it, the sum of the currents of its segments that pass that point, over its
    width; a segment on a cell's or SRAM's supply pin takes its own current."""
    limits, worst, counts, over, on_pins = layout.lef["limit"], {}, Counter(), Counter(), Counter()
    unmatched, unread = [], []
    arrays, wires, over_by_kind = defaultdict(float), defaultdict(list), Counter()
    rail_nodes = defaultdict(list)

    def judge(layer, milliamps, size, kind, where):
        percent = 100 * milliamps / size / limits[layer]
        counts[layer] += 1
        over[layer] += percent > DENSITY_LIMIT_PCT
        over_by_kind[(layer, kind or "via")] += percent > DENSITY_LIMIT_PCT
        if percent > worst.get(layer, (-1,))[0]:
            worst[layer] = (percent, milliamps / size, "mA/um" if kind else "mA/cut",
                            f"{where} on {size:g} um {kind}" if kind else f"{where} on {size} cuts")

    with open(path) as handle:
        reader = csv.reader(handle)
        unread += [] if next(reader, [])[6:7] == ["Current"] else ["header"]
        for row in reader:
            try:
                found, milliamps = carrier(row, net, layout), abs(float(row[6])) * 1000
            except (IndexError, ValueError):
                unread.append(",".join(row))
                continue
            for node in (tuple(row[0:3]), tuple(row[3:6])):
                if node[0] == "Metal1":
                    rail_nodes[node].append(milliamps)
            layer = found and (found[2] if found[0] == "via" else found[1])
            if not found or not limits.get(layer):
                (unread if found else unmatched).append(",".join(row))
                continue
            if found[0] == "via":
                arrays[found[1:]] += milliamps
            elif found[0] == "wire":
                _, layer, width, kind, wire, along = found
                sign = 1 if along[1] >= along[0] else -1
                wires[(layer, width, kind, wire)].append((min(along), max(along), sign * milliamps))
            else:
                _, layer, width, kind = found
                on_pins[kind] += 1
                where = f"({row[1]}, {row[2]})" + (f" to ({row[4]}, {row[5]})" if row[1:3] != row[4:6] else "")
                judge(layer, milliamps, width, kind, where)

    for (key, cut, cuts), milliamps in arrays.items():
        judge(cut, milliamps, cuts, "", f"({key[3] / layout.units:.4f}, {key[4] / layout.units:.4f})")
    for (layer, width, kind, wire), parts in wires.items():
        events = sorted([(low, current) for low, high, current in parts] +
                        [(high, -current) for low, high, current in parts])
        total, last = 0.0, None
        for at, step in events:
            if last is not None and at > last:
                _, _, axis, centre, _, _ = wire
                centre = centre if wire[0] != "joint" else (centre[0][1] + centre[0][3] if axis == "H" else centre[0][0] + centre[0][2]) / 2
                a, b = (last, at) if axis == "H" else (centre, centre)
                c, d = (centre, centre) if axis == "H" else (last, at)
                judge(layer, abs(total), width, kind,
                      f"({a / layout.units:.4f}, {c / layout.units:.4f}) to ({b / layout.units:.4f}, {d / layout.units:.4f})")
            total, last = total + step, at
    # Whatever the rows' directions, a node takes in or gives out at least its largest row less
    # all the others: current that leaves the rows there, into the cells hung on that node.
    unbalanced = sorted((max(0.0, 2 * max(currents) - sum(currents)), node) for node, currents in rail_nodes.items())
    return worst, counts, over, unmatched, unread, +on_pins, +over_by_kind, unbalanced


# RAIL BOUND
# Along a followpin, between two stacks of its net, the current is at most the difference of
# the stacks' voltages over the rail's resistance between them, plus all that the cells on that
# stretch draw; beyond the last stack, all that the cells there draw. A cell's own supply pin
# carries at most the cell's current.
def rail_bound(folder, net, layout, watts):
    units, failures = layout.units, []
    rails = [(centre, start, end, width) for centre, items in layout.wires.get(("wire", net, "Metal1", "H"), {}).items()
             for start, end, width, shape in items if shape == "FOLLOWPIN"]
    stacks = defaultdict(list)
    for key in layout.placed:
        if key[0] == net and key[1:3] == ("Metal1", "Metal2"):
            stacks[key[4]].append(key[3])
    volts = {}
    with open(os.path.join(folder, "ir", f"{net}.voltage.csv")) as handle:
        for row in csv.DictReader(handle):
            volts[row["Instance"].replace("\\", "")] = float(row["Voltage"])
    on_rail = defaultdict(list)
    rail_rows = {centre for centre, _, _, _ in rails}
    for name, x0, y0, x1, y1, master in layout.instances:
        if layout.lef["macros"][master][3] != "cell":
            continue
        for edge in (y0, y1):
            if edge in rail_rows:
                on_rail[edge].append((x0, x1, name, master))
    for cells in on_rail.values():
        cells.sort()
    limit, resistance = layout.lef["limit"]["Metal1"], 0.135
    worst, over, undecided, pins = (0.0, ""), 0, [], (0.0, "")
    for centre, start, end, width in rails:
        cells = [cell for cell in on_rail[centre] if cell[1] > start and cell[0] < end]
        xs = sorted(x for x in stacks[centre] if start <= x <= end)
        if not xs:
            if cells:
                undecided.append(f"rail at y {centre / units:.2f} from x {start / units:.2f} has cells and no stack")
            continue

        def load(a, b):
            return sum(1000 * watts.get(name, 0.0) / SUPPLY_VOLTS for x0, x1, name, _ in cells if x1 > a and x0 < b)

        def stack_volts(x):
            near = [(0 if x0 <= x <= x1 else min(abs(x - x0), abs(x - x1)), name) for x0, x1, name, _ in cells if name in volts]
            near = [item for item in near if item[0] <= 10 * units]
            return volts[min(near)[1]] if near else None

        stretches = [(start, xs[0], None), (xs[-1], end, None)] + [(a, b, True) for a, b in zip(xs, xs[1:])]
        for a, b, between in stretches:
            milliamps = load(a, b)
            if between:
                va, vb = stack_volts(a), stack_volts(b)
                if va is None or vb is None:
                    undecided.append(f"no cell voltage within 10 um of a stack at ({(a if va is None else b) / units:.2f},"
                                     f" {centre / units:.2f})")
                    continue
                milliamps += 1000 * abs(va - vb) / (resistance * (b - a) / width)
            percent = 100 * milliamps / (width / units) / limit
            over += percent > DENSITY_LIMIT_PCT
            if percent > worst[0]:
                worst = (percent, f"({a / units:.2f} to {b / units:.2f}, {centre / units:.2f}), {milliamps:.3f} mA")
        for x0, x1, name, master in cells:
            narrowest = layout.lef["macros"][master][2].get("Metal1")
            if narrowest:
                percent = 100 * 1000 * watts.get(name, 0.0) / SUPPLY_VOLTS / narrowest / limit
                pins = max(pins, (percent, f"{name} ({master}, {narrowest} um)"))
    print(f"  {net:8} followpins: worst {worst[0]:.1f} % at {worst[1]}, {over} stretches over {DENSITY_LIMIT_PCT:g} %;"
          f" cell supply pins: worst {pins[0]:.1f} % in {pins[1]}")
    if over:
        failures.append(f"{net}: {over} followpin stretches over {DENSITY_LIMIT_PCT:g} % by the rail bound,"
                        f" worst {worst[0]:.1f} %")
    if pins[0] > DENSITY_LIMIT_PCT:
        failures.append(f"{net}: a cell's supply pin over {DENSITY_LIMIT_PCT:g} % by its own current, {pins[0]:.1f} %")
    if undecided:
        failures.append(f"{net}: rail bound undecided at {len(undecided)} places, e.g. {undecided[:2]}")
    return failures, worst[0], pins[0]


def instance_watts(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return {row["instance"]: float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t")}


def largest_cell_milliamps(folder, cell_masters):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    cells = [float(row["total_w"]) for row in rows if row["cell"] in cell_masters]
    return 1000 * max(cells) / SUPPLY_VOLTS if cells else None


def run(folder, def_path, lef_paths):
    layout = read_def(def_path, read_lef(lef_paths))
    failures, drops = [], []
    if layout.errors:
        failures.append(f"{len(layout.errors)} DEF statements not read, e.g. {layout.errors[:3]}")
    report_path = os.path.join(folder, "report.json")
    report = json.load(open(report_path)) if os.path.exists(report_path) else {}
    failures += [] if report else [f"no {report_path} to cross-check the drop against"]
    supplies = sorted(net for net, use in layout.use.items() if use in ("POWER", "GROUND"))
    files = {os.path.basename(path) for path in glob.glob(os.path.join(folder, "ir", "*.csv"))}
    expected = {f"{net}.{kind}.csv" for net in supplies for kind in ("voltage", "current")}
    failures += [f"ir/{name} is missing" for name in sorted(expected - files)]
    failures += [f"ir/{name} is for no supply net of the DEF" for name in sorted(files - expected)]

    print(f"STATIC DROP (limit {DROP_LIMIT_PCT} % of {SUPPLY_VOLTS} V at the workload's power)")
    for net in (net for net in supplies if f"{net}.voltage.csv" in files):
        worst, rows, unread = worst_drop(os.path.join(folder, "ir", f"{net}.voltage.csv"), layout.use[net] == "GROUND")
        if unread or not worst:
            failures.append(f"{net}: {len(unread)} voltage rows not read of {rows + len(unread)}, e.g. {unread[:3]}")
            continue
        percent, in_report = 100 * worst[0] / SUPPLY_VOLTS, reported_drop(report, net)
        drops.append(percent)
        verdict = "pass" if percent <= DROP_LIMIT_PCT else "FAIL"
        print(f"  {net:8} {1000 * worst[0]:6.2f} mV {percent:6.3f} %  {verdict}  at {worst[1]} ({worst[2]}, {worst[3]})"
              f" of {rows} pins, report.json {in_report} %")
        if percent > DROP_LIMIT_PCT:
            failures.append(f"{net}: drop {percent:.3f} % over {DROP_LIMIT_PCT} %")
        if in_report is None or abs(in_report - percent) > REPORT_TOLERANCE_PCT:
            failures.append(f"{net}: report.json gives {in_report} % for the drop, the voltages {percent:.4f} %")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not drops or figure is None or abs(figure - max(drops)) > REPORT_TOLERANCE_PCT:
        failures.append(f"report.json's ir_drop_pct {figure} is not the worst net's drop")

    classes = {}

    def by_class(name, percent, where):
        if percent > classes.get(name, (-1.0,))[0]:
            classes[name] = (percent, where)

    largest = largest_cell_milliamps(folder, {name for name, macro in layout.lef["macros"].items() if macro[3] == "cell"})
    print(f"CURRENT DENSITY (limit {DENSITY_LIMIT_PCT:g} % of the LEF's DCCURRENTDENSITY AVERAGE)")
    print(f"  {'net':8} {'layer':9} {'segments':>8} {'worst':>16} {'of limit':>8} {'over':>5}  where")
    for net in (net for net in supplies if f"{net}.current.csv" in files):
        path = os.path.join(folder, "ir", f"{net}.current.csv")
        worst, counts, over, unmatched, unread, on_pins, over_by_kind, unbalanced = check_density(path, net, layout)
        for layer in sorted(worst, key=layout.lef["order"].index):
            percent, density, unit, where = worst[layer]
            print(f"  {net:8} {layer:9} {counts[layer]:8d} {density:9.3f} {unit:6} {percent:7.1f} % {over[layer]:5d}"
                  f"  {where}")
            if layer.startswith(("Via", "TopVia")):
                by_class("vias", percent, f"{net} {layer}")
            elif layer != "Metal1":
                by_class("straps", percent, f"{net} {layer}")
            if over[layer]:
                kinds = ", ".join(f"{count} on {kind}" for (on, kind), count in sorted(over_by_kind.items()) if on == layer)
                failures.append(f"{net}: {over[layer]} {layer} segments over {DENSITY_LIMIT_PCT:g} %,"
                                f" worst {percent:.1f} % ({kinds})")
        if largest is not None and unbalanced:
            beyond = [gap for gap, _ in unbalanced if gap > largest]
            gap, node = unbalanced[-1]
            print(f"  {net:8} {len(beyond)} Metal1 nodes where the rows leave more current than the largest cell"
                  f" draws ({1000 * largest:.0f} uA), up to {1000 * gap:.0f} uA at ({node[1]}, {node[2]})")
        if on_pins:
            counted = " and ".join(f"{count} segments on {kind}s" for kind, count in sorted(on_pins.items()))
            print(f"  {net:8} {counted}, which the DEF does not hold, take the narrowest supply-pin width of their"
                  " master's LEF")
        for kind, rows in (("unmatched", unmatched), ("not read", unread)):
            if rows:
                failures.append(f"{net}: {len(rows)} current rows {kind}, e.g. {' | '.join(rows[:3])}")
    watts = instance_watts(folder)
    print("RAIL BOUND (Metal1 followpins from the stacks' voltages and the cells' power, cell supply pins"
          " from the cells' power)")
    if watts is None:
        failures.append("no power/instances.tsv for the rail bound")
    else:
        for net in (net for net in supplies if f"{net}.voltage.csv" in files):
            found, followpins, pins = rail_bound(folder, net, layout, watts)
            failures += found
            by_class("followpins", followpins, f"{net} rail bound")
            by_class("cell pins", pins, f"{net} rail bound")

    # Static current scales with power, so the figures at the IR target's
    # scale are the workload's times 1.25.
    print(f"CURRENT DENSITY BY CLASS (worst net, % of the DC limit at the workload's power and at"
          f" {IR_TARGET_SCALE:g} times it)")
    for name in ("followpins", "cell pins", "straps", "vias"):
        if name not in classes:
            failures.append(f"no current density figure for {name}")
            continue
        percent, where = classes[name]
        print(f"  {name:11} {percent:6.1f} % {IR_TARGET_SCALE * percent:6.1f} %  {where}")
    return failures


def self_test():
    failures = run(FIXTURE, os.path.join(FIXTURE, "grid.def"), LEFS)
    print("\n".join(f"  expected fault: {failure}" for failure in failures))
    expected = [r"VDD: 1 Metal5 segments over 70 %", r"VDD: 1 current rows unmatched, e\.g\. Metal5,20\.0000,45\.0000",
                r"VDD: 1 followpin stretches over 70 % by the rail bound, worst 137\.1 %"]
    if len(failures) != 3 or not all(re.match(pattern, failure) for pattern, failure in zip(expected, failures)):
        print("check_supply self-test: FAIL, wanted one strap over the limit, one unmatched segment and one rail"
              " stretch over the limit")
        return 1
    print("check_supply self-test: 1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check static drop and supply current density of a sign-off run.")
    parser.add_argument("folder", nargs="?", help="sign-off output folder, holding report.json and ir/")
    parser.add_argument("def_file", nargs="?", help="the routed layout's DEF")
    parser.add_argument("--lef", action="append", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--self-test", action="store_true", help="run on the fixture, which must fail")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    if not args.def_file:
        parser.error("give the sign-off folder and the DEF")
    print(f"check_supply: pix_clk {pix_period():g} ns")
    failures = run(args.folder, args.def_file, args.lef or LEFS)
    print("check_supply: " + ("FAIL\n" + "\n".join(f"  {failure}" for failure in failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
