import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

STAGES = ["place", "clock", "groute", "route", "eco", "final"]
PHYSICAL_CELLS = "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SIM_TIMEOUT_S = 1800
CHAINS = 10
DESIGN_FILE = Path("design.json")
PERIOD_TOLERANCE_NS = 0.0005

# Exit codes: a fault found, or a check that could not run. Both fail.
FOUND = 1
NOT_RUN = 2


class CheckError(Exception):
    """The check could not run."""


# LATEST NETLIST
def write_netlist(def_file, netlist):
    netlist.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, NETLIST_DEF=str(def_file), NETLIST_OUT=str(netlist), PHYSICAL_CELLS=PHYSICAL_CELLS)
    log = netlist.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                                 "scripts/write_netlist.tcl"], stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"could not write a netlist from {def_file} (see {log})")


def latest_netlist(build_dir, work_dir):
    """The netlist of the stage whose DEF the flow wrote last; a later stage wins a tie."""
    written = []
    for order, stage in enumerate(STAGES):
        def_file = build_dir / f"{stage}.def"
        if def_file.exists():
            written.append((def_file.stat().st_mtime, order, stage, def_file))
    if not written:
        raise CheckError(f"no placed or later layout in {build_dir}")
    _, _, stage, def_file = max(written)
    netlist = build_dir / f"{stage}.v"
    if netlist.exists() and netlist.stat().st_mtime >= def_file.stat().st_mtime:
        return netlist, stage
    netlist = work_dir / f"{stage}.v"
    if not netlist.exists() or netlist.stat().st_mtime < def_file.stat().st_mtime:
        write_netlist(def_file, netlist)
    return netlist, stage


# NETLIST
def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def sv_name(name):
    """A name as a hierarchical reference takes it: escaped unless it is a plain identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin -> connection as written
        self.start = start
        self.end = end

    def net(self, pin):
        return clean_name(self.pins.get(pin, ""))


class Netlist:
    STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.loads = defaultdict(list)
        self._drivers = None
        for match in self.STATEMENT.finditer(self.text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            name = clean_name(match.group(2))
            pins = {pin: connection.strip() for pin, connection in self.PIN.findall(match.group(3))}
            instance = Instance(cell, name, pins, match.start(), match.end())
            self.instances[name] = instance
            for pin, connection in pins.items():
                if connection and not connection.startswith("{"):
                    self.loads[clean_name(connection)].append((instance, pin))
        if not self.instances:
            raise CheckError(f"no cell read from {path}")

    def cells(self, prefix="", cell_pattern=".*"):
        pattern = re.compile(cell_pattern)
        return [instance for name, instance in sorted(self.instances.items())
                if name.startswith(prefix) and pattern.fullmatch(instance.cell)]

    def match(self, pattern):
        """Instances named by a pattern whose only wildcard is *."""
        expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        return [instance for name, instance in sorted(self.instances.items()) if expression.match(name)]

    def drivers(self):
        if self._drivers is None:
            self._drivers = {}
            for instance in self.instances.values():
                for pin, connection in instance.pins.items():
                    if pin in OUTPUT_PINS and connection and not connection.startswith("{"):
                        self._drivers[clean_name(connection)] = (instance, pin)
        return self._drivers

    def clock_root(self, net):
        """The port or cell output that a clock pin's net comes from, through the tree's buffers and
        inverters and through clock gates."""
        drivers = self.drivers()
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            instance, pin = drivers[net]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.net("A")
            elif CLOCK_GATE.match(instance.cell):
                net = instance.net("CLK")
            else:
                return f"{instance.name}/{pin}"
        return net

    def scan_flops(self):
        return self.cells(cell_pattern=r"sg13g2_sdf\w+")

    def chain(self, number):
        """Flops of one chain in shift order, from scan_in through buffers, inverters (timing
        repair splits a flop's output with inverter pairs) and the input gate."""
        flops = []
        seen = set()
        net = f"scan_in[{number}]"
        while True:
            found = []
            frontier = [net]
            while frontier:
                for instance, pin in self.loads[frontier.pop()]:
                    if pin == "SCD" and instance.cell.startswith("sg13g2_sdf"):
                        found.append(instance)
                    elif pin == "A" and (BUFFER.match(instance.cell) or
                                         (not flops and instance.name.startswith("u_aon.u_in_gate."))):
                        frontier.append(instance.net("X"))
                    elif pin == "A" and INVERTER.match(instance.cell):
                        frontier.append(instance.net("Y"))
            if len(found) != 1 or found[0].name in seen:
                return flops
            flops.append(found[0])
            seen.add(found[0].name)
            net = found[0].net("Q")


# SPARE CELLS
# Spares are named spare_<region>_<position>_<role>. Grid and chan modules
# stand in the switched domain, strip modules and the bank in the always-on
# one.
SPARE_DOMAINS = {"grid": "switched", "chan": "switched", "strip": "always-on", "bank": "always-on"}
SPARE_NAME = re.compile(r"spare_(grid_r\d\dc\d\d|chan_(?:lb[0-5]|tn[0-3])t[12]|strip_s0[1-9]|bank_cfg)_(\w+)")
TIES = r"sg13g2_tie(lo|hi)"


def spare_parts(name):
    """Region and role of a spare, or None for a name outside the spare set's pattern."""
    found = SPARE_NAME.fullmatch(name)
    return (found.group(1).split("_")[0], found.group(2)) if found else None


# FAULTS
def pin_edit(netlist, instance, pin, connection):
    found = netlist.match(instance) if isinstance(instance, str) else [instance]
    if len(found) != 1:
        raise CheckError(f"{instance} matches {len(found)} cells, not one")
    if pin not in found[0].pins:
        raise CheckError(f"{found[0].name} has no pin {pin}")
    return found[0], pin, connection


def chain_position(netlist, name):
    """Chain and position of a flop named by a fault case that gives no position."""
    for chain in range(CHAINS):
        for position, flop in enumerate(netlist.chain(chain)):
            if flop.name == name:
                return {"chain": chain, "position": position}
    raise CheckError(f"{name} is on no traced chain")


def apply_fault(netlist, fault, out_path):
    """Write a copy of the netlist with the fault's edits; return a line that says what changed."""
    kind = fault.get("kind")
    if kind in ("scan_hold", "scan_skip") and "instance" in fault:
        fault = dict(fault, **chain_position(netlist, fault["instance"]))
    if kind in ("scan_hold", "scan_skip"):
        flops = netlist.chain(fault["chain"])
        position = fault["position"]
        last = len(flops) - (2 if kind == "scan_skip" else 1)
        if position > last:
            raise CheckError(f"chain {fault['chain']} traces to {len(flops)} flops, not past {last}")
        target = flops[position]
        where = f"{target.name} (flop {position} of chain {fault['chain']})"
    if kind == "scan_hold":
        edits = [pin_edit(netlist, target, "SCD", target.pins["Q"] + " ")]
        change = f"scan input of {where} taken from its own output"
    elif kind == "scan_skip":
        following = flops[position + 1]
        edits = [pin_edit(netlist, following, "SCD", target.pins["SCD"] + " "),
                 pin_edit(netlist, target, "SCD", "1'b0")]
        change = f"{where} taken off its chain: its scan input tied low, {following.name} shifts from the flop before"
    elif kind == "tie_pin":
        edits = [pin_edit(netlist, fault["instance"], fault["pin"], f"1'b{fault['value']}")]
        change = f"{edits[0][0].name} pin {fault['pin']} tied to {fault['value']}"
    elif kind == "connect_pin":
        if fault["net"] not in netlist.loads:
            raise CheckError(f"no net {fault['net']} in {netlist.path}")
        edits = [pin_edit(netlist, fault["instance"], fault["pin"], sv_name(fault["net"]))]
        change = f"{edits[0][0].name} pin {fault['pin']} moved to net {fault['net']}"
    else:
        raise CheckError(f"fault kind {kind!r} is not a netlist edit")

    # Later statements first, so that earlier offsets hold
    text = netlist.text
    for target in sorted({edit[0] for edit in edits}, key=lambda instance: instance.start, reverse=True):
        statement = text[target.start:target.end]
        for _, pin, connection in (edit for edit in edits if edit[0] is target):
            statement, count = re.subn(r"\." + pin + r"\s*\(((?:[^()]|\([^()]*\))*)\)",
                                       lambda _: f".{pin}({connection})", statement)
            if count != 1:
                raise CheckError(f"could not edit pin {pin} of {target.name}")
        text = text[:target.start] + statement + text[target.end:]
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text(text)
    return change


# ECO GATE TABLE
# One line a cell whose pins the ECO connects: cell, master, function and
# its pins as PIN=NET. Spares among them are the used spares.
GATE_COLUMNS = ["cell", "master", "function", "pins"]


class Gate:
    def __init__(self, cell, master, function, pins):
        self.cell = cell
        self.master = master
        self.function = function
        self.pins = pins

    def is_spare(self):
        return spare_parts(self.cell) is not None

    def domain(self):
        return SPARE_DOMAINS[spare_parts(self.cell)[0]] if self.is_spare() else None


def read_gates(path, netlist):
    """The gate table, every cell found in the netlist as the master that the table names; none without a table."""
    if path is None:
        return []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the gate table {path}: {error}")
    if not lines or lines[0].split("\t") != GATE_COLUMNS:
        raise CheckError(f"{path} does not start with the columns {' '.join(GATE_COLUMNS)}")
    gates = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(GATE_COLUMNS):
            raise CheckError(f"{path} line {number}: {len(fields)} columns, {len(GATE_COLUMNS)} expected")
        cell, master, function, pins = fields
        connections = {}
        for pin in pins.split():
            name, equals, net = pin.partition("=")
            if not equals or not name or not net:
                raise CheckError(f"{path} line {number}: {pin!r} is not PIN=NET")
            connections[name] = net
        instance = netlist.instances.get(cell)
        if instance is None:
            raise CheckError(f"{path} line {number}: no cell {cell} in {netlist.path}")
        if instance.cell != master:
            raise CheckError(f"{path} line {number}: {cell} is {instance.cell} in {netlist.path}, not {master}")
        gates.append(Gate(cell, master, function, connections))
    if not gates:
        raise CheckError(f"no cell in the gate table {path}")
    return gates


def used_spare_flops(gates):
    return [gate for gate in gates if gate.is_spare() and re.fullmatch(r"sg13g2_sdf\w+", gate.master)]


# DESIGN AND ECO OPTIONS
# Release 2.3's checks take design.json and no gate table; an ECO's run
# names its own description, whose model is the ECO's patched copy, and
# its gate table.
def add_design_options(parser, gates=True):
    parser.add_argument("--design", type=Path, default=DESIGN_FILE, help="design description")
    if gates:
        parser.add_argument("--gates", type=Path, help="gate table of an ECO, naming the used spares")


def use_design(path):
    global DESIGN_FILE
    DESIGN_FILE = Path(path)
    if not DESIGN_FILE.exists():
        raise CheckError(f"no design description {DESIGN_FILE}")


def design_model():
    """The reference model that the design description names."""
    try:
        model = Path(json.loads(DESIGN_FILE.read_text())["model"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the model of {DESIGN_FILE}: {error}")
    if not model.exists():
        raise CheckError(f"no model {model}, which {DESIGN_FILE} names")
    return model


def read_fault(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read fault {path}: {error}")


# CLOCKS
def clock_periods():
    """Each clock's period from the design description, where the grade sets it once."""
    try:
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in json.loads(DESIGN_FILE.read_text())["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the clock periods of {DESIGN_FILE}: {error}")
    for port in ("pix_clk", "pm_clk"):
        if port not in clocks:
            raise CheckError(f"{DESIGN_FILE} gives no period for {port}")
    return clocks


def write_clocks(work_dir, clocks):
    (work_dir / "clocks.svh").write_text(
        f"// written by scripts/netlist_sim.py from {DESIGN_FILE}\n"
        f"localparam real PIX_PERIOD_NS = {clocks['pix_clk']};\n"
        f"localparam real PM_PERIOD_NS = {clocks['pm_clk']};\n")


def ran_at(name, log_path, clocks=None):
    """Print the periods that the bench says it ran at; where clocks are given, they must be those."""
    text = Path(log_path).read_text(errors="replace")
    found = re.search(r"^clocks: pix_clk ([\d.]+) ns, pm_clk ([\d.]+) ns", text, re.M)
    if not found:
        raise CheckError(f"the bench printed no clock periods (see {log_path})")
    ran = {"pix_clk": float(found.group(1)), "pm_clk": float(found.group(2))}
    print(f"{name}: pix_clk {ran['pix_clk']:g} ns, pm_clk {ran['pm_clk']:g} ns")
    for port, period in ran.items():
        if clocks is not None and abs(period - clocks[port]) > PERIOD_TOLERANCE_NS:
            raise CheckError(f"the bench ran {port} at {period:g} ns, not at {clocks[port]:g} ns as {DESIGN_FILE} sets")
    return ran


# SIMULATION
def simulate(work_dir, sources, top, plusargs, log_path):
    """Run one bench on the netlist; return the exit code and the seconds taken."""
    template = os.environ.get("NETLIST_SIM")
    if not template:
        raise CheckError("NETLIST_SIM is not set (run the check through make)")
    command = template.format(include=shlex.quote(str(work_dir)),
                              sources=" ".join(shlex.quote(str(source)) for source in sources),
                              top=top, plusargs=" ".join(shlex.quote(arg) for arg in plusargs))
    write_clocks(work_dir, clock_periods())
    (work_dir / "command.txt").write_text(command + "\n")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {SIM_TIMEOUT_S} s (see {log_path})")
    return result.returncode, time.monotonic() - start


def bench_result(log_path, status):
    """PASS only with exit 0 and a last RESULT line that says PASS; the FAIL lines come back for the report."""
    lines = Path(log_path).read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith("RESULT ")]
    failures = [line for line in lines if line.startswith("FAIL ")]
    if not results:
        return False, f"the bench gave no result (exit {status}, see {log_path})", failures
    word, _, verdict = results[-1][len("RESULT "):].partition(" ")
    passed = status == 0 and word == "PASS" and not any(line.startswith("RESULT FAIL") for line in results)
    if status != 0 and word == "PASS":
        verdict += f" (but the simulator exited with {status})"
    return passed, verdict, failures


def finish(name, passed, text, failures=(), limit=8):
    for line in list(failures)[:limit]:
        print(f"{name}: {line}")
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else FOUND)


def could_not_run(name, error):
    print(f"{name}: FAIL could not run: {error}")
    sys.exit(NOT_RUN)
