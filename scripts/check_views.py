#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("hdr_on", "hdr_off", "scan_shift")
CORNERS = {"slow_1p08V_125C": 1.08, "fast_1p32V_m40C": 1.32}
CLOCKS = ("pix_clk", "pm_clk")
FIXTURE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "views_faults")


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


def liberty(path):
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    pins, clock_to_output, periods = {}, {}, {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M):
        body = block(text, match.start())
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[match.group(1)] = direction.group(1) if direction else "none"
        # Late arcs only: the early ones carry an sdf_cond.
        for arc in re.finditer(r"timing\s*\(\s*\)", body):
            group = block(body, arc.start())
            if "rising_edge" not in group or "sdf_cond" in group:
                continue
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", group).group(1)
            first = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([\d.eE+-]+)", group)
            if first:
                clock_to_output[(match.group(1), related)] = float(first.group(1))
        period = re.search(r"minimum_period\s*;\s*rise_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([\d.eE+-]+)", body)
        if period:
            periods[match.group(1)] = float(period.group(1))
    return {"cells": cells, "voltage": float(voltage.group(1)) if voltage else None,
            "pins": pins, "clock_to_output": clock_to_output, "periods": periods}


# CHECKS
def check(folder, design, lef):
    failures = []
    expected = lef_pins(lef)
    if not expected:
        return [f"{lef}: no signal pins"]
    for mode in MODES:
        views = {}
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
            print(f"  {mode:10} pins {len(views['slow_1p08V_125C']['pins'])}, clock-to-output arcs {len(slow)},"
                  f" slowest {max(slow.values(), default=0):.3f} ns slow, {max(fast.values(), default=0):.3f} ns fast")
        path = os.path.join(folder, f"{design}_{mode}.sdc")
        if not os.path.exists(path):
            failures.append(f"{path}: missing")
            continue
        text = open(path).read()
        for clock in CLOCKS:
            if not re.search(rf"create_clock\b[^\n]*-name\s+{clock}\b", text):
                failures.append(f"{path}: no clock {clock}")
        if "set_input_delay" not in text or "set_output_delay" not in text:
            failures.append(f"{path}: no port delays")
    return failures


def self_test():
    failures = check(FIXTURE, "block", os.path.join(FIXTURE, "block.lef"))
    print("\n".join(f"  expected fault: {failure}" for failure in failures))
    wanted = ("pins missing", "no faster at the fast corner", "no shorter at the fast corner", "no clock pm_clk")
    unseen = [text for text in wanted if not any(text in failure for failure in failures)]
    if unseen:
        print(f"check_views self-test: FAIL, faults not found: {', '.join(unseen)}")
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
