#!/usr/bin/env python3
"""Drop maps of each supply net and a one-page summary, from a sign-off run's static IR files."""
import argparse
import contextlib
import csv
import hashlib
import io
import json
import math
import os
import re
import shutil
import sys
import tempfile
import textwrap
import tomllib

from def_floorplan import Floorplan, read_sizes
from picture import Canvas, ramp

LOAD_FACTOR = 1.25  # the specification's limit applies at 1.25 times the workload's power

# The chip's mesh adds its own drop to the block's, and the two together
# must stay within 2% at 1.25 times the grade's workload power. At the
# grade's current the mesh takes about 0.505% on VSS and 0.606% on VDD_HDR,
# which leaves the block these shares of the supply at that power.
BLOCK_SHARES_PCT = {"VSS": 1.49, "VDD_HDR": 1.39}
CHIP_SHARES_PCT = {"VSS": 0.505, "VDD_HDR": 0.606}

TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_tech.lef")
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BAD_CASE = os.path.join(ROOT, "tests", "cases", "ir_share_exceeded")
MIN_MAP_HEIGHT = 40
BAR_HEIGHT = 10
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REGION_NAMES = {"aon": "always-on strip", "hdr": "switched region"}

EMPTY = (228, 228, 228)
SRAM = (175, 175, 175)
EDGE = (60, 60, 60)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


# INPUTS
def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    limits = {}
    if "include" in config:
        include = config["include"]
        if not os.path.isfile(include):
            include = os.path.join(ROOT, include)
        with open(include, "rb") as handle:
            limits = tomllib.load(handle)
    sources = config.get("power", {}).get("sources")
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not sources or limit is None:
        raise SystemExit(f"{path}: no [power] sources, or no ir_drop_pct in the limits it includes")
    return sources, float(limit)


def read_period(path):
    """pix_clk's period in ns, as design.json sets it for every check of the grade."""
    clocks = json.load(open(path)).get("clocks", [])
    period = next((clock.get("period_ns") for clock in clocks if clock.get("port") == "pix_clk"), None)
    if period is None:
        raise SystemExit(f"{path}: no pix_clk period")
    return float(period)


def read_log(path, net):
    text = open(path).read()
    figures = {}
    for key, pattern in (("net", r"^Net\s*:\s*(\S+)"), ("watts", r"^Total power\s*:\s*(\S+) W"),
                         ("volts", r"^Supply voltage\s*:\s*(\S+) V")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit(f"{path}: no '{pattern}' line")
        figures[key] = match.group(1)
    if figures["net"] != net:
        raise SystemExit(f"{path}: the log is for net {figures['net']}, not {net}")
    return float(figures["watts"]), float(figures["volts"])


def read_voltages(path):
    pins = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise SystemExit(f"{path}:1: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                pins.append((row[0].replace("\\", ""), row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError as error:
                raise SystemExit(f"{path}:{number}: cannot read {','.join(row)} ({error})")
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return pins


def tap_currents(path, taps, pins):
    """Current into each tap: the sum over the segments that cross the edge of a square as wide as
    the tap's pin around its centre, which holds every node that the solver feeds there."""
    squares, widths = [], []
    for layer, x, y in taps:
        pin = next((pin for pin in pins if pin["layer"] == layer and pin["box"][0] <= x <= pin["box"][2]
                    and pin["box"][1] <= y <= pin["box"][3]), None)
        if pin is None:
            raise SystemExit(f"{path}: no supply pin of the DEF on {layer} at ({x}, {y})")
        half = (pin["box"][2] - pin["box"][0]) / 2
        squares.append((layer, x - half, y - half, x + half, y + half))
        widths.append(2 * half)
    amps = [0.0] * len(squares)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[6:7] != ["Current"]:
            raise SystemExit(f"{path}:1: header {header} has no Current column")
        for number, row in enumerate(reader, 2):
            try:
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                current = abs(float(row[6]))
            except (IndexError, ValueError) as error:
                raise SystemExit(f"{path}:{number}: cannot read {','.join(row)} ({error})")
            for index, (layer, x0, y0, x1, y1) in enumerate(squares):
                inside = [end[0] == layer and x0 <= end[1] <= x1 and y0 <= end[2] <= y1 for end in ends]
                if inside[0] != inside[1]:
                    amps[index] += current
    return amps, widths


def density_limits(path):
    """Each layer's DCCURRENTDENSITY AVERAGE in the technology LEF, in mA per um."""
    limits = {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body)
        if found:
            limits[name] = float(found.group(1))
    if not limits:
        raise SystemExit(f"ir_maps: {path} gives no DCCURRENTDENSITY AVERAGE")
    return limits


def read_report(path, def_file):
    report = json.load(open(path))
    checks = report["checks"]
    total = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
    # The DEF drawn here must be one that the run read, by content.
    layout = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
    if layout not in report["inputs"].values():
        sys.exit(f"ir_maps: {def_file} is not a layout that the run in {path} read")
    return {"power": total, "ir": checks["ir"]["status"], "def": layout[:8]}


# PLACES
def where(x, y, plan, srams):
    region = next((name for name, boxes in plan.regions.items()
                   if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)), None)
    text = REGION_NAMES.get(region, f"region {region}" if region else "outside the regions")
    row = [sram for sram in srams if sram[3] <= y <= sram[5]]
    west = max((sram for sram in row if sram[4] <= x), key=lambda sram: sram[4], default=None)
    east = min((sram for sram in row if sram[2] >= x), key=lambda sram: sram[2], default=None)
    inside = [sram for sram in row if sram[2] < x < sram[4]]
    if inside:
        return f"{text}, on SRAM ``{short(inside[0][0])}``"
    if west and east and east[2] - west[4] < 100:
        first, second = short(west[0]).split("."), short(east[0]).split(".")
        same = next((at for at, (a, b) in enumerate(zip(first, second)) if a != b), len(first))
        return f"{text}, in the channel between SRAMs ``{'.'.join(first)}`` and ``{'.'.join(second[same:])}``"
    gaps = ([(x - west[4], west[0])] if west else []) + ([(east[2] - x, east[0])] if east else [])
    gap, name = min(gaps, default=(None, None))
    if gap is not None and gap < 20:
        return f"{text}, {gap:.0f} um from SRAM ``{short(name)}``"
    return text


def short(name):
    return name.removeprefix("u_core.").removesuffix(".u_sram.u_macro")


def rail_extent(pins, plan):
    """The regions that hold at least 1% of the rail's pins, as one box."""
    boxes = [box for boxes in plan.regions.values() for box in boxes
             if sum(box[0] <= pin[2] <= box[2] and box[1] <= pin[3] <= box[3] for pin in pins) >= len(pins) / 100]
    if not boxes:
        raise SystemExit("no region holds the rail's pins")
    return min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes), boxes


# MAPS
def draw_map(pins, drops, taps, worst, plan, srams, full_scale, text, path):
    """Bins two rows square, so that each holds a supply rail. A map fewer than MIN_MAP_HEIGHT
    bins tall, such as the always-on strip, draws each bin over as many pixel rows as it needs."""
    x0, y0, x1, y1, boxes = rail_extent(pins, plan)
    size = 2 * plan.row_height
    repeat = max(1, math.ceil(MIN_MAP_HEIGHT * size / (y1 - y0)))
    width = math.ceil((x1 - x0) / size - 1e-6)
    height = math.ceil((y1 - y0) / size - 1e-6) * repeat

    def column(x):
        return min(width - 1, max(0, int((x - x0) / size)))

    def row(y):
        return min(height - 1, max(0, height - 1 - int((y - y0) / size * repeat)))

    def rows_of(y):
        top = height - repeat * (1 + int((y - y0) / size))
        return max(0, top), min(height - 1, top + repeat - 1)

    canvas = Canvas(width, height + 6 + BAR_HEIGHT + 4, WHITE)
    canvas.fill(0, 0, width - 1, height - 1, EMPTY)
    for _, _, left, bottom, right, top in srams:
        if right > x0 and left < x1 and top > y0 and bottom < y1:
            canvas.fill(column(left), row(top), column(right), row(bottom), SRAM)
    binned = {}
    for pin, drop in zip(pins, drops):
        key = (column(pin[2]), rows_of(pin[3]))
        binned[key] = max(binned.get(key, 0.0), drop)
    for (x, (top, bottom)), drop in binned.items():
        canvas.fill(x, top, x, bottom, ramp(drop / full_scale))
    for box in boxes:
        canvas.outline(column(box[0]), row(box[3]), column(box[2]), row(box[1]), EDGE)

    for _, x, y in taps:
        canvas.fill(column(x) - 3, row(y) - 3, column(x) + 3, row(y) + 3, BLACK)
        canvas.fill(column(x) - 2, row(y) - 2, column(x) + 2, row(y) + 2, WHITE)
    x, y = column(worst[2]), row(worst[3])
    canvas.fill(x - 5, y, x + 5, y, BLACK)
    canvas.fill(x, y - 5, x, y + 5, BLACK)

    top = height + 6
    for x in range(width):
        canvas.fill(x, top, x, top + BAR_HEIGHT - 1, ramp(x / (width - 1)))
    for quarter in range(5):
        x = min(width - 1, quarter * width // 4)
        canvas.fill(x, top + BAR_HEIGHT, x, top + BAR_HEIGHT + 3, BLACK)
    canvas.save(path, text)
    return size, repeat


# SUMMARY
def wrap(text, indent=""):
    """A paragraph written across several source lines, refilled; a comment keeps its marker."""
    text = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\u00a0"), " ".join(text.split()))
    words = re.sub(r"(\d) (V|mV|mA|um)\b", "\\1\u00a0\\2", text).split(" ")
    if words[0] == "..":
        words, indent = words[1:], "   "
    paragraph = textwrap.fill(" ".join(words), 76, initial_indent=indent, subsequent_indent=indent).replace("\u00a0", " ")
    return "..\n" + paragraph if text.startswith("..") else paragraph


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:{width}}" for cell, width in zip(line, widths)).rstrip() for line in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder, holding report.json and ir/")
    parser.add_argument("def_file", help="the routed layout's DEF")
    parser.add_argument("out", help="folder for ir_drop.rst and its maps")
    parser.add_argument("lef", nargs="+", help="cell and SRAM LEFs")
    parser.add_argument("--run", required=True, help="the run's name, as the summary gives it")
    parser.add_argument("--config", default="signoff/teignmouth_hdr_165.toml")
    parser.add_argument("--design", default="design.json", help="the design file that sets the pix_clk period")
    parser.add_argument("--tech-lef", default=TECH_LEF, help="the technology LEF, for the layers' DC limits")
    args = parser.parse_args()
    return summarize(args)


def summarize(args):
    """Writes the summary and maps; returns 1 when a rail's drop at LOAD_FACTOR exceeds its block share."""
    sources, limit_pct = read_config(args.config)
    period = read_period(args.design)
    print(f"ir_maps: run made at pix_clk {period:g} ns ({1000 / period:.1f} MHz), read from {args.design}")
    missing_shares = [net for net in BLOCK_SHARES_PCT if net not in sources]
    if missing_shares:
        raise SystemExit(f"ir_maps: {args.config} gives no taps for {', '.join(missing_shares)}, whose shares are checked")
    folder = os.path.join(args.signoff, "ir")
    inputs = [os.path.join(args.signoff, "report.json"), args.def_file] + args.lef + \
        [os.path.join(folder, f"{net}.{kind}") for net in sources for kind in ("log", "voltage.csv", "current.csv")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"ir_maps: missing {', '.join(missing)}")
    report = read_report(inputs[0], args.def_file)
    plan = Floorplan(args.def_file, read_sizes(args.lef))
    srams = [item for item in plan.instances if not item[1].startswith("sg13g2_")]
    logs = {net: read_log(os.path.join(folder, f"{net}.log"), net) for net in sources}
    voltages = {net: read_voltages(os.path.join(folder, f"{net}.voltage.csv")) for net in sources}
    supply_pins = [pin for pin in plan.pins if pin["use"] in ("POWER", "GROUND")]
    limits = density_limits(args.tech_lef)
    supply = max(volts for _, volts in logs.values())
    full_scale = supply * limit_pct / 100
    os.makedirs(args.out, exist_ok=True)

    rails, places, figures, tap_rows, share_rows, exceeded = [], [], [], [], [], []
    for net, taps in sources.items():
        watts, volts = logs[net]
        pins = voltages[net]
        drops = [abs(volts - pin[4]) for pin in pins]
        at = max(range(len(pins)), key=drops.__getitem__)
        worst, drop = pins[at], drops[at]
        milliamps = 1000 * watts / supply
        amps, widths = tap_currents(os.path.join(folder, f"{net}.current.csv"), taps, supply_pins)
        per_tap = [1000 * value for value in amps]
        if abs(sum(per_tap) - milliamps) > 0.01 * milliamps:
            raise SystemExit(f"ir_maps: {net}'s taps carry {sum(per_tap):.2f} mA in all, its log gives {milliamps:.2f} mA")
        for (layer, x, y), current, width in zip(taps, per_tap, widths):
            if layer not in limits:
                raise SystemExit(f"ir_maps: {args.tech_lef} gives {layer} no DCCURRENTDENSITY AVERAGE")
            density = current * LOAD_FACTOR / width
            tap_rows.append([net, layer, f"{x:.2f}, {y:.2f}", f"{current:.2f}", f"{current * LOAD_FACTOR:.2f}",
                             f"{width:.2f}", f"{density:.2f} ({100 * density / limits[layer]:.1f}%)"])
        picture = f"ir_drop_{net}.png"
        text = {"Title": f"Static drop of {net}, teignmouth_hdr",
                "Source": f"sign-off run {args.run}, layout DEF {report['def']}",
                "Software": "scripts/ir_maps.py"}
        size, stretch = draw_map(pins, drops, taps, worst, plan, srams, full_scale, text, os.path.join(args.out, picture))
        rails.append([net, f"{milliamps:.3g}", f"{milliamps * LOAD_FACTOR:.3g}",
                      f"{1000 * drop:.2f} ({100 * drop / supply:.3f}%)",
                      f"{1000 * drop * LOAD_FACTOR:.2f} ({100 * drop * LOAD_FACTOR / supply:.3f}%)",
                      f"{1000 * sum(drops) / len(drops):.2f}", f"{len(pins):,}"])
        at_load_pct = 100 * drop * LOAD_FACTOR / supply
        if net in BLOCK_SHARES_PCT:
            verdict = "pass" if at_load_pct <= BLOCK_SHARES_PCT[net] else "FAIL"
            if verdict == "FAIL":
                exceeded.append(f"{net} {at_load_pct:.3f}% (share {BLOCK_SHARES_PCT[net]:g}%)")
            share_rows.append([net, f"{at_load_pct:.3f}", f"{CHIP_SHARES_PCT[net]:g}", f"{BLOCK_SHARES_PCT[net]:g}", verdict])
            print(f"ir_maps: {net} share: {at_load_pct:.3f}% at {LOAD_FACTOR:g} times, at most {BLOCK_SHARES_PCT[net]:g}%: {verdict}")
        places.append([net, f"``{worst[0]}``", f"{worst[2]:.2f}, {worst[3]:.2f}", worst[1],
                       where(worst[2], worst[3], plan, srams)])
        taller = f" Its height is drawn at {stretch:g} times the scale of its width, so that the strip can be read." \
            if stretch > 1 else ""
        caption = wrap(f"{net}: {len(pins):,} pins in bins of {size:.2f} um, worst {1000 * drop:.2f} mV.{taller}", "   ")
        figures.append(f".. figure:: {picture}\n   :alt: static drop map of {net}\n\n{caption}")
        print(f"ir_maps: {net} worst {1000 * drop:.2f} mV at {worst[0]} ({worst[2]}, {worst[3]}), "
              f"{milliamps:.1f} mA, map {picture}")

    status = "passed" if report["ir"] == "pass" else f"ended {report['ir']}"
    pages = [
        wrap(f""".. Written by scripts/ir_maps.py (make ir-maps) from the static IR files of sign-off run {args.run}.
        Rerun it rather than edit this file."""),
        "==============\nStatic IR drop\n==============",
        wrap(f"""teignmouth_hdr takes two supplies and a ground. VDD_HDR feeds the switched region and VDD_AON the
        always-on strip along the south edge, and VSS returns the current of both. Each net enters at four taps
        on TopMetal1. The figures and maps below are read from the static IR files of sign-off run {args.run},
        on the layout DEF whose checksum begins {report['def']}. The run was made with pix_clk at {period:g} ns,
        as {os.path.basename(args.design)} sets it. The analysis loads every cell with its power in
        the workload run ({report['power']}) and holds each tap at its ideal voltage. Sign-off's IR check
        {status} in that run."""),
        "Drop and current\n================",
        table(["rail", "current (mA)", f"x {LOAD_FACTOR:g} (mA)", "worst drop (mV)", f"x {LOAD_FACTOR:g} (mV)", "mean drop (mV)",
               "pins"], rails),
        wrap(f"""The specification limits the static drop of each rail to {limit_pct * LOAD_FACTOR:g}% of {supply:g} V at
        {LOAD_FACTOR:g} times the peak workload's power. The grid is a resistor network fed at ideal taps, so its
        drop is linear in the load current, and the columns at {LOAD_FACTOR:g} times are the run's own figures
        multiplied by {LOAD_FACTOR:g}. Sign-off checks the same limit at the workload's power, as {limit_pct:g}%
        ({1000 * full_scale:.1f} mV). A rail's current is the power that the analysis placed on it, to the three digits
        that the rail's log gives, over {supply:g} V."""),
        "Block shares\n============",
        table(["rail", f"drop at x {LOAD_FACTOR:g} (%)", "chip's mesh (%)", "block's share (%)", "result"], share_rows),
        wrap(f"""The chip's mesh adds its own drop to the block's, and the two together must stay within
        {limit_pct * LOAD_FACTOR:g}% at {LOAD_FACTOR:g} times the workload's power. The mesh's part is the
        chip's figure at the grade's current, and the block's share is what it leaves. The script fails when a
        rail's drop exceeds its share, beside sign-off's own check."""),
        "Current per tap\n===============",
        table(["rail", "layer", "centre x, y (um)", "current (mA)", f"x {LOAD_FACTOR:g} (mA)", "pin width (um)",
               f"x {LOAD_FACTOR:g} (mA/um, of limit)"], tap_rows),
        wrap(f"""A tap's current is the sum of the currents in the current file's segments that cross the edge of a
        square as wide as the tap's pin around its centre. The four taps of each rail add up to its current above
        within 1%, or the script stops. Each pin spans its strap's width, and the last column gives the tap's
        current at {LOAD_FACTOR:g} times over that width against the layer's DC limit in the technology LEF.
        The solver's current file carries a strap's current across each Metal5 crossing in a single lateral
        link between via nodes, so it gives no density of its own at a tap."""),
        "Worst drop\n==========",
        table(["rail", "supply pin of", "x, y (um)", "layer", "where"], places),
        wrap("""The layer is the one that the voltage file gives for the pin's node."""),
        "Maps\n====",
        wrap(f"""Each map bins the rail's pin voltages in squares of two rows and shows the largest drop in each, on one
        scale for every rail, from 0 (blue) to {1000 * full_scale:.1f} mV (red). The bar under each map gives that
        scale, with a tick every {250 * full_scale:.1f} mV. White squares mark the taps and a black cross the worst
        pin. Light grey bins hold no pin of the rail, and the SRAMs are a darker grey."""),
    ] + figures + [
        "Current density\n===============",
        wrap("""The project's supply check covers the current density of the grid. ``make handoff`` writes its
        report (``supply.rpt``) into the hand-off's ``ir`` folder, beside a copy of this summary."""),
    ]
    summary = "\n\n".join(pages) + "\n"
    with open(os.path.join(args.out, "ir_drop.rst"), "w") as handle:
        handle.write(summary)
    print(f"ir_maps: summary written to {os.path.join(args.out, 'ir_drop.rst')}")
    if exceeded:
        print(f"ir_maps: FAIL, drop over the block's share: {', '.join(exceeded)}")
        return 1
    return 0


def self_test():
    """The committed bad case passes sign-off's 1.6% but exceeds the VSS share, so it must fail."""
    out = tempfile.mkdtemp(prefix="ir_maps_")
    # The bad case's own lines are indented, so that its expected FAIL is
    # not read as the real run's verdict.
    printed = io.StringIO()
    try:
        args = argparse.Namespace(signoff=os.path.join(BAD_CASE, "signoff"), def_file=os.path.join(BAD_CASE, "layout.def"),
                                  out=out, lef=[os.path.join(BAD_CASE, "cells.lef")], run="ir_share_exceeded",
                                  config=os.path.join(BAD_CASE, "config.toml"), design=os.path.join(BAD_CASE, "design.json"),
                                  tech_lef=TECH_LEF)
        with contextlib.redirect_stdout(printed):
            status = summarize(args)
        summary = open(os.path.join(out, "ir_drop.rst")).read()
    finally:
        shutil.rmtree(out)
        for line in printed.getvalue().splitlines():
            print(f"  bad case: {line}")
    if status != 1 or "FAIL" not in summary or "6.06 ns" not in summary:
        print("ir_maps self-test: FAIL, the bad case's VSS share was not caught")
        return 1
    print("ir_maps self-test: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    sys.exit(main())
