#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("hdr_on", "hdr_off", "scan_shift")
CORNERS = {"slow_1p08V_125C": 1.08, "fast_1p32V_m40C": 1.32}
CLOCKS = ("pix_clk", "pm_clk")
ARRIVAL_TOLERANCE_NS = 0.01
ARRIVAL_TOLERANCE_PCT = 1.0
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
FIXTURE = os.path.join(ROOT, "tests", "cases", "views_faults")
# An ECO's run of the checks names its own design description.
DESIGN_FILE = os.environ.get("DESIGN_JSON") or os.path.join(ROOT, "design.json")
# Scan shift runs both clocks at a test period of its own.
SHIFT_PERIOD_NS = 40.0
PERIOD_TOLERANCE_NS = 0.0005


# CLOCK PERIODS
def design_periods():
    """Each clock's period from the design description, where the grade sets it once."""
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in json.load(open(DESIGN_FILE))["clocks"]}
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing:
        raise SystemExit(f"check_views: FAIL {DESIGN_FILE} gives no period for {', '.join(missing)}")
    return clocks


def mode_periods(mode, clocks):
    if mode == "scan_shift":
        return {clock: SHIFT_PERIOD_NS for clock in CLOCKS}
    return {clock: clocks[clock] for clock in CLOCKS}


# LEF
def lef_pins(path):
    pins, name, body = {}, None, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            name, body = words[1], []
        elif name and words[:2] == ["END", name]:
            text = "".join(body)
            if not re.search(r"\bUSE\s+(POWER|GROUND)\b", text):
                direction = re.search(r"\bDIRECTION\s+(\w+)", text)
                pins[name] = direction.group(1).lower() if direction else "none"
            name = None
        elif name:
            body.append(line)
    return pins


# LIBERTY
def block(text, start):
    """Text of the group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in text.split(",")]


def at_load(loads, delays, load):
    """Linear in the load, as a timer reads a table, beyond its ends too."""
    index = max(1, min(len(loads) - 1, sum(1 for point in loads if point < load)))
    low, high = loads[index - 1], loads[index]
    return delays[index - 1] + (load - low) * (delays[index] - delays[index - 1]) / (high - low)


def liberty(path):
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    loads = {name: numbers(index) for name, index in re.findall(
        r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?variable_2\s*:\s*total_output_net_capacitance;[^}]*?index_2\s*\(\s*\"([^\"]+)\"", text)}
    pins, clock_to_output, periods, tables, own_loads, checks = {}, {}, {}, {}, {}, {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M):
        body = block(text, match.start())
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[match.group(1)] = direction.group(1) if direction else "none"
        # An output's own capacitance is the block's wire on it, which
        # the timer adds to the load at the chip.
        own = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M)
        own_loads[match.group(1)] = float(own.group(1)) if own else 0.0
        # Late arcs only: the early ones carry an sdf_cond.
        for arc in re.finditer(r"timing\s*\(\s*\)", body):
            group = block(body, arc.start())
            if "rising_edge" not in group:
                continue
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group).group(1)
            # Rows are the clock pin's slew, the first at zero, as the
            # views are written with the ports undriven.
            edges = {edge: (template, numbers(row)) for edge, template, row in re.findall(
                r"cell_(rise|fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", group)}
            side = "early" if "sdf_cond" in group else "late"
            tables[(match.group(1), related, side)] = [(loads.get(template), row) for template, row in edges.values()]
            if side == "late" and "rise" in edges:
                clock_to_output[(match.group(1), related)] = edges["rise"][1][0]
        # Input checks at zero slew on both pins, the first entry.
        for arc in re.finditer(r"timing\s*\(\s*\)", body):
            group = block(body, arc.start())
            kind = re.search(r"timing_type\s*:\s*(setup|hold)_rising\s*;", group)
            if kind:
                related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group).group(1)
                firsts = [float(value) for value in re.findall(
                    r"(?:rise|fall)_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([\d.eE+-]+)", group)]
                if firsts:
                    checks[(match.group(1), related, kind.group(1))] = max(firsts)
        period = re.search(r"minimum_period\s*;\s*rise_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([\d.eE+-]+)", body)
        if period:
            periods[match.group(1)] = float(period.group(1))
    return {"cells": cells, "voltage": float(voltage.group(1)) if voltage else None,
            "pins": pins, "clock_to_output": clock_to_output, "periods": periods, "tables": tables,
            "own_loads": own_loads, "checks": checks}


# FLAT TIMING
def compare_arrivals(path, view, sdc):
    """Model clock-to-output at the SDC's port load, and input setup and
    hold, against the flat timing of the same session, without derates."""
    arrivals = os.path.join(os.path.dirname(path), os.path.basename(path)[:-len(".lib")] + ".flat.tsv")
    if not os.path.exists(arrivals):
        return [f"{arrivals}: missing"], 0, 0.0
    port_loads = {port: float(load) for load, port in re.findall(
        r"set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports\s+\{([^}]+)\}\]", sdc)}
    failures, compared, worst = [], 0, 0.0

    # An input can have paths in two groups, to data pins and to the clear
    # pins of flops, and so two lines of one kind: the model keeps the
    # larger check and the later or earlier arrival.
    flat_values = {}
    for line in open(arrivals):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            failures.append(f"{arrivals}: unread line {line.strip()!r}")
            continue
        flat_values.setdefault(tuple(fields[:3]), []).append(float(fields[3]))
    for (port, clock, kind), values in flat_values.items():
        flat = min(values) if kind == "min" else max(values)
        if kind in ("setup", "hold"):
            model = view["checks"].get((port, clock, kind))
            if model is None:
                failures.append(f"{path}: no {kind} check of {port} against {clock}, where the flat timing has one")
                continue
            compared += 1
            worst = max(worst, abs(model - flat))
            if abs(model - flat) > max(ARRIVAL_TOLERANCE_NS, ARRIVAL_TOLERANCE_PCT / 100 * abs(flat)):
                failures.append(f"{path}: {kind} of {port} against {clock} reads {model:.3f} ns in the model and"
                                f" {flat:.3f} ns flat")
            continue
        side = "late" if kind == "max" else "early"
        table = view["tables"].get((port, clock, side))
        if not table or any(loads is None for loads, _ in table):
            failures.append(f"{path}: no {side} arc from {clock} to {port}, where the flat timing has one")
            continue
        if port not in port_loads:
            failures.append(f"{path}: no load on {port} in the SDC")
            continue
        load = port_loads[port] + view["own_loads"].get(port, 0.0)
        delays = [at_load(loads, row, load) for loads, row in table]
        model = max(delays) if side == "late" else min(delays)
        compared += 1
        worst = max(worst, abs(model - flat))
        if abs(model - flat) > max(ARRIVAL_TOLERANCE_NS, ARRIVAL_TOLERANCE_PCT / 100 * flat):
            failures.append(f"{path}: {side} {clock} to {port} reads {model:.3f} ns in the model and"
                            f" {flat:.3f} ns flat")
    if compared == 0:
        failures.append(f"{arrivals}: nothing compared")
    return failures, compared, worst


# CHECKS
def check(folder, design, lef):
    failures = []
    expected = lef_pins(lef)
    if not expected:
        return [f"{lef}: no signal pins"]
    clocks = design_periods()
    print(f"check_views: pix_clk {clocks['pix_clk']:g} ns, pm_clk {clocks['pm_clk']:g} ns from"
          f" {os.path.relpath(DESIGN_FILE, ROOT)};"
          f" both {SHIFT_PERIOD_NS:g} ns in scan_shift")
    for mode in MODES:
        views = {}
        periods = mode_periods(mode, clocks)
        sdc_path = os.path.join(folder, f"{design}_{mode}.sdc")
        sdc = open(sdc_path).read() if os.path.exists(sdc_path) else ""
        if not sdc:
            failures.append(f"{sdc_path}: missing or empty")
        for clock in CLOCKS:
            found = re.search(rf"create_clock\b[^\n]*-name\s+{clock}\b[^\n]*", sdc)
            period = re.search(r"-period\s+([\d.eE+-]+)", found.group(0)) if found else None
            if sdc and not found:
                failures.append(f"{sdc_path}: no clock {clock}")
            elif sdc and not period:
                failures.append(f"{sdc_path}: no period on clock {clock}")
            elif sdc and abs(float(period.group(1)) - periods[clock]) > PERIOD_TOLERANCE_NS:
                failures.append(f"{sdc_path}: {clock} period {float(period.group(1)):g} ns, expected"
                                f" {periods[clock]:g} ns")
        if sdc and ("set_input_delay" not in sdc or "set_output_delay" not in sdc):
            failures.append(f"{sdc_path}: no port delays")
        for corner, volts in CORNERS.items():
            path = os.path.join(folder, f"{design}_{mode}_{corner}.lib")
            if not os.path.exists(path):
                failures.append(f"{path}: missing")
                continue
            view = views[corner] = liberty(path)
            if view["cells"] != [design]:
                failures.append(f"{path}: cells {view['cells']}, expected only {design}")
            if view["voltage"] != volts:
                failures.append(f"{path}: nominal voltage {view['voltage']}, expected {volts}")
            missing = sorted(set(expected) - set(view["pins"]))
            extra = sorted(set(view["pins"]) - set(expected))
            turned = sorted(pin for pin in set(expected) & set(view["pins"]) if expected[pin] != view["pins"][pin])
            for label, names in (("pins missing", missing), ("pins not in the LEF", extra), ("directions differ", turned)):
                if names:
                    failures.append(f"{path}: {len(names)} {label}, first {names[0]}")
            if not view["clock_to_output"]:
                failures.append(f"{path}: no clock-to-output arc")
            found, compared, worst = compare_arrivals(path, view, sdc)
            failures += found
            print(f"  {mode:10} {corner:16} {compared} port timings against the model, worst difference"
                  f" {1000 * worst:.1f} ps")
        # A fast view written with the slow corner loaded keeps the slow
        # clock-to-output, so every arc must be faster at the fast corner.
        if len(views) == 2:
            slow, fast = views["slow_1p08V_125C"]["clock_to_output"], views["fast_1p32V_m40C"]["clock_to_output"]
            if set(slow) != set(fast):
                failures.append(f"{mode}: the corners' views hold different clock-to-output arcs")
            late = sorted(arc for arc in set(slow) & set(fast) if fast[arc] >= slow[arc])
            if late:
                pin, clock = late[0]
                failures.append(f"{mode}: {len(late)} clock-to-output arcs no faster at the fast corner,"
                                f" first {clock} to {pin} ({fast[late[0]]:.3f} against {slow[late[0]]:.3f} ns)")
            slow_periods = views["slow_1p08V_125C"]["periods"]
            fast_periods = views["fast_1p32V_m40C"]["periods"]
            for clock in CLOCKS:
                if clock not in slow_periods or clock not in fast_periods:
                    failures.append(f"{mode}: no minimum period on {clock} at both corners")
                elif fast_periods[clock] >= slow_periods[clock]:
                    failures.append(f"{mode}: minimum period of {clock} no shorter at the fast corner"
                                    f" ({fast_periods[clock]:.3f} against {slow_periods[clock]:.3f} ns)")
                if slow_periods.get(clock, 0.0) > periods[clock] + PERIOD_TOLERANCE_NS:
                    failures.append(f"{mode}: minimum period of {clock} {slow_periods[clock]:.3f} ns at the slow"
                                    f" corner, over its {periods[clock]:g} ns period")
            print(f"  {mode:10} pins {len(views['slow_1p08V_125C']['pins'])}, clock-to-output arcs {len(slow)},"
                  f" slowest {max(slow.values(), default=0):.3f} ns slow, {max(fast.values(), default=0):.3f} ns fast")
    return failures


def self_test():
    failures = check(FIXTURE, "block", os.path.join(FIXTURE, "block.lef"))
    print("\n".join(f"  expected fault: {failure}" for failure in failures))
    wanted = ("pins missing", "no faster at the fast corner", "no shorter at the fast corner", "no clock pm_clk",
              "ns in the model and 2.520 ns flat", "setup of a_in[0]", "block_hdr_off.sdc: pix_clk period",
              "at the slow corner, over its")
    unseen = [text for text in wanted if not any(text in failure for failure in failures)]
    if unseen:
        print(f"check_views self-test: FAIL, faults not found: {', '.join(unseen)}")
        return 1
    # Only the one SDC with a wrong period may be flagged: any other means
    # that the fixture was made for another period and must be generated
    # again.
    periods = [failure for failure in failures if " period " in failure and "minimum period" not in failure]
    if len(periods) != 1:
        print(f"check_views self-test: FAIL, {len(periods)} SDC periods flagged where one is wrong"
              f" (run tests/cases/views_faults/generate.sh after a change of period)")
        return 1
    print("check_views self-test: 1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off Liberty and SDC views against the LEF.")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("folder", nargs="?")
    parser.add_argument("design", nargs="?")
    parser.add_argument("lef", nargs="?")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not (arguments.folder and arguments.design and arguments.lef):
        parser.error("folder, design and LEF are needed")
    failures = check(arguments.folder, arguments.design, arguments.lef)
    print("check_views: " + ("FAIL\n" + "\n".join(f"  {failure}" for failure in failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
