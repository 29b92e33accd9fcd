#!/usr/bin/env python3
# Workload power by unit and class

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_LIBERTY = KIT / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"
MACRO_LIBERTY = KIT / "sky130_sram_macros" / "lib" / "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
CONFIGS = [ROOT / "signoff" / "saft.limits.toml", ROOT / "signoff" / "saft.toml"]
TOLERANCE_PCT = 0.5

CLASSES = ["macro limits", "macro Liberty", "clock tree", "clock gates", "registers", "logic", "rest"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SYNTHESIZED = re.compile(r"_\d+_")
UNIT_PREFIX = re.compile(r"([A-Za-z_]\w*)\.")
GROUP_SUFFIX = re.compile(r"(\$.*|(\[\d+\])+)$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][\w?]+|\d+)|(\S)")


class InputError(Exception):
    pass


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


# Liberty
def read_liberty(path, macro):
    # Keep pin directions, clock pins, output functions and the sequential groups of each cell
    if not path.is_file():
        raise InputError(f"missing Liberty file {path}")
    cells = {}
    group = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    stack = []
    cell = pin = None
    for line in path.read_text().splitlines():
        opened = group.match(line)
        extra = line.count("{") - (1 if opened else 0)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if kind == "cell" and not stack[1:]:
                cell = cells[name] = {"pins": {}, "clock_pins": set(), "functions": {}, "state": False,
                                      "gate": False, "macro": macro}
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                pin = name
                cell["pins"][pin] = None
            elif kind in ("ff", "latch") and cell is not None and len(stack) == 2:
                cell["state"] = True
            stack.append(kind)
        stack += ["other"] * extra
        if not opened:
            setting = attribute.match(line)
            if setting and cell is not None:
                key, value = setting.groups()
                if len(stack) == 3 and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "clock" and value == "true":
                        cell["clock_pins"].add(pin)
                    elif key == "function":
                        cell["functions"][pin] = value
                elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"] = True
        for _ in range(line.count("}")):
            if stack:
                closed = stack.pop()
                if closed == "cell":
                    cell = None
    if not cells:
        raise InputError(f"no cells in {path}")
    for name, cell in cells.items():
        cell["outputs"] = {pin for pin, direction in cell["pins"].items() if direction == "output"}
        cell["inputs"] = {pin for pin, direction in cell["pins"].items() if direction == "input"}
        cell["kind"] = cell_kind(cell)
    return cells


def cell_kind(cell):
    if cell["macro"]:
        return "macro"
    if cell["gate"]:
        return "gate"
    if cell["state"]:
        return "register"
    if not cell["outputs"]:
        return "physical"
    if not cell["inputs"]:
        return "tie"
    if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
        function = cell["functions"].get(next(iter(cell["outputs"])), "").replace(" ", "").strip("()")
        if function in ("A", "!A"):
            return "buffer"
    return "logic"


# Netlist
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise InputError(f"missing netlist {path}")
        self.path = path
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.stream = tokens(path.read_text())
        self.ahead = None
        self.parse()

    def next(self):
        if self.ahead is not None:
            token, self.ahead = self.ahead, None
            return token
        return next(self.stream, ("end", ""))

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", ""))
        return self.ahead

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise InputError(f"{self.path}: expected '{value}', found '{token[1]}'")

    def parse(self):
        modules = 0
        while True:
            kind, value = self.next()
            if kind == "end":
                break
            if value == "module":
                modules += 1
                if modules > 1:
                    raise InputError(f"{self.path}: more than one module, the netlist must be flat")
                self.next()
                while self.next()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "endmodule":
                continue
            elif value == "assign":
                raise InputError(f"{self.path}: an assign statement, which this reader does not follow")
            elif kind == "name":
                self.instance(value)
            else:
                raise InputError(f"{self.path}: unexpected '{value}'")
        if modules != 1 or not self.instances:
            raise InputError(f"{self.path}: no module with instances")

    def range(self):
        self.expect("[")
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return high, low

    def declaration(self, direction):
        bits = self.range() if self.peek()[1] == "[" else None
        while True:
            kind, name = self.next()
            if kind != "name":
                raise InputError(f"{self.path}: bad declaration near '{name}'")
            if bits:
                self.widths[name] = bits
            if direction != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = direction
            if self.next()[1] == ";":
                return

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def reference(self):
        # Return the nets of one expression, most significant first, with None for a constant
        kind, value = self.next()
        if value == "{":
            nets = []
            while True:
                nets += self.reference()
                mark = self.next()[1]
                if mark == "}":
                    return nets
                if mark != ",":
                    raise InputError(f"{self.path}: bad concatenation near '{mark}'")
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        if kind != "name":
            raise InputError(f"{self.path}: bad connection near '{value}'")
        if self.peek()[1] != "[":
            return self.bits(value)
        self.next()
        high = int(self.next()[1])
        if self.peek()[1] == ":":
            self.next()
            low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.expect("]")
        return [f"{value}[{high}]"]

    def instance(self, cell):
        kind, name = self.next()
        if kind != "name":
            raise InputError(f"{self.path}: instance of {cell} without a name")
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            nets = [] if self.peek()[1] == ")" else self.reference()
            self.expect(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise InputError(f"{self.path}: instance {name} twice")
        self.instances[name] = (cell, pins)


def base_pin(pin):
    return pin.split("[")[0]


def connect(netlist, library):
    # Give each net its driver and its loads
    drivers = {}
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (cell, pins) in netlist.instances.items():
        if cell not in library:
            raise InputError(f"cell {cell} of {name} is in no Liberty file")
        directions = library[cell]["pins"]
        for pin, net in pins.items():
            if net is None:
                continue
            direction = directions.get(base_pin(pin))
            if direction == "output":
                if net in drivers:
                    raise InputError(f"net {net} has two drivers, {drivers[net]} and {name}.{pin}")
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                raise InputError(f"pin {pin} of {cell} has no direction in Liberty")
    return drivers, loads


# Clock network
def trace_clocks(netlist, library, loads, clock_ports):
    # Follow each clock port through buffers, inverters and clock gates to the clock pins
    reached = {}
    sinks = {}
    pending = [(port, port, False) for port in clock_ports]
    while pending:
        net, root, gated = pending.pop()
        if net in reached:
            continue
        reached[net] = (root, gated)
        for name, pin in loads.get(net, []):
            if name == "port":
                continue
            cell, pins = netlist.instances[name]
            info = library[cell]
            kind = info["kind"]
            if kind == "buffer":
                pending += [(pins[output], root, gated) for output in info["outputs"] if pins.get(output)]
            elif kind == "gate" and pin in info["clock_pins"]:
                pending += [(pins[output], root, True) for output in info["outputs"] if pins.get(output)]
            elif base_pin(pin) in info["clock_pins"]:
                sinks[name] = (root, "gated" if gated else "ungated")
    return reached, sinks


# Units
def vote(units):
    counts = Counter(unit for unit in units if unit is not None)
    if not counts:
        return None, False
    ranked = counts.most_common()
    best, count = ranked[0]
    if 2 * count > sum(counts.values()):
        return best, True
    if len(ranked) > 1 and ranked[1][1] == count:
        return None, False
    return best, False


def assign_units(netlist, library, drivers, loads):
    # Name the unit of every cell from its hierarchical name, else from its loads, else its drivers
    units = {}
    rules = Counter()
    unnamed = []
    for name, (cell, _) in netlist.instances.items():
        prefix = UNIT_PREFIX.match(name)
        if prefix:
            units[name] = prefix.group(1)
            rules["hierarchical name"] += 1
        else:
            unnamed.append(name)

    def load_votes(name):
        cell, pins = netlist.instances[name]
        found = []
        for output in library[cell]["outputs"]:
            for load, _ in loads.get(pins.get(output), []) if pins.get(output) else []:
                if load != "port" and library[netlist.instances[load][0]]["kind"] != "physical":
                    found.append(load)
        return found

    def decide(name, found):
        known = [units[load] for load in found if load in units]
        if not known:
            return None
        unit, majority = vote(known)
        if majority:
            rules["majority of load pins"] += 1
            return unit
        if unit is not None and SYNTHESIZED.fullmatch(name):
            rules["most load pins, synthesized cell"] += 1
            return unit
        rules["split loads, flow"] += 1
        return "flow"

    # Resolve from the loads, deepest first, so that a buffer chain takes the unit of its end
    resolved = set()
    for start in unnamed:
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in resolved:
                continue
            found = load_votes(name)
            if not expanded:
                active.add(name)
                stack.append((name, True))
                stack += [(load, False) for load in found
                          if load not in units and load not in resolved and load not in active]
                continue
            active.discard(name)
            resolved.add(name)
            unit = decide(name, found)
            if unit is not None:
                units[name] = unit

    # Take the drivers' unit where the loads give none, repeating down chains of such cells
    changed = True
    while changed:
        changed = False
        for name in unnamed:
            if name in units:
                continue
            cell, pins = netlist.instances[name]
            sources = [drivers.get(pins.get(pin)) for pin in library[cell]["inputs"] if pins.get(pin)]
            unit, majority = vote([units.get(source[0]) for source in sources if source and source[0] != "port"])
            if unit is not None and majority:
                units[name] = unit
                rules["majority of drivers"] += 1
                changed = True
    for name in unnamed:
        if name not in units:
            units[name] = "flow"
            rules["no loads or drivers with a unit, flow"] += 1
    return units, rules


# Sign-off run
def read_instances(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}: header {header}, expected {INSTANCE_HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(INSTANCE_HEADER):
                raise InputError(f"{path}: line {number} is cut or malformed: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}: line {number} has a field that is not a number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}: line {number} has a value that is not finite")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}: line {number}: internal, switching and leakage do not add up")
            if fields[0] in rows:
                raise InputError(f"{path}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    # Keep transitions per second and the share of time high, per pin and port
    activity = {}
    if not path.is_file():
        return activity
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"{path}: line {number} is not an activity line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def macro_limits(paths):
    # Take the power that sign-off adds to each macro instance
    added = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"missing sign-off file {path}")
        with path.open("rb") as handle:
            settings = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        for cell, value in settings.items():
            if cell in added and added[cell] != float(value):
                raise InputError(f"macro_mw of {cell} is {added[cell]} in one file and {value} in {path}")
            added[cell] = float(value)
    return added


# Tables
def text_table(header, rows, align=None):
    # Write a simple reStructuredText table
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{value:{align[column]}{widths[column]}}" for column, value in enumerate(row)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def milliwatts(value):
    return f"{value:.2f}"


def register_group(name):
    # Drop the bit indices and merge the copies of a generate loop
    while True:
        shorter = GROUP_SUFFIX.sub("", name)
        if shorter == name:
            return re.sub(r"\[\d+\]\.", "[*].", name)
        name = shorter


def cone(netlist, library, drivers, loads, clock_nets, sources, ends):
    # Collect the logic that lies after the sources and, if ends are given, before them,
    # leaving out the clock network
    def walk(starts, forward):
        seen = set()
        pending = list(starts)
        while pending:
            name = pending.pop()
            cell, pins = netlist.instances[name]
            info = library[cell]
            pins_out = info["outputs"] if forward else info["inputs"]
            for pin, net in pins.items():
                if net is None or net in clock_nets or base_pin(pin) not in pins_out:
                    continue
                nearby = [load for load, _ in loads.get(net, [])] if forward else [drivers.get(net, ("port",))[0]]
                for other in nearby:
                    if other == "port" or other in seen:
                        continue
                    if library[netlist.instances[other][0]]["kind"] in ("logic", "buffer"):
                        seen.add(other)
                        pending.append(other)
        return seen

    after = walk(sources, True)
    return after & walk(ends, False) if ends else after


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off run's workload power by unit and by class.")
    parser.add_argument("run", type=Path, help="the sign-off output folder (report.json, power/instances.tsv)")
    parser.add_argument("netlist", type=Path, help="the routed netlist that the run signed off")
    parser.add_argument("--out", type=Path, help="folder for breakdown.rst, .csv and .json")
    parser.add_argument("--liberty", type=Path, action="append", help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", type=Path, action="append", help="macro Liberty files")
    parser.add_argument("--config", type=Path, action="append", help="sign-off files with [power] macro_mw")
    parser.add_argument("--clock", action="append", help="clock ports (default: those of design.json)")
    parser.add_argument("--cone", nargs=3, action="append", default=[], metavar=("LABEL", "FROM", "TO"),
                        help="sum the logic after instances matching FROM and before those matching TO ('' for any)")
    parser.add_argument("--candidates", type=int, default=30, help="gating candidates to print")
    args = parser.parse_args()

    try:
        # Read the run
        say(f"reading {args.run / 'report.json'}")
        report_path = args.run / "report.json"
        if not report_path.is_file():
            raise InputError(f"missing {report_path}")
        figures = json.loads(report_path.read_text()).get("figures", {})
        if "power_mw" not in figures:
            raise InputError(f"{report_path} has no power_mw, so the power check did not run")
        power_mw = float(figures["power_mw"])
        rows = read_instances(args.run / "power" / "instances.tsv")
        say(f"{len(rows)} instances in power/instances.tsv")
        activity = read_activity(args.run / "activity" / "activity.tcl")
        say(f"activity of {len(activity)} pins and ports" if activity else "no activity file, so no toggle rates")

        # Read the libraries and the netlist
        library = {}
        for path in args.liberty or [CELL_LIBERTY]:
            library.update(read_liberty(path, False))
        for path in args.macro_liberty or [MACRO_LIBERTY]:
            library.update(read_liberty(path, True))
        say(f"{len(library)} cells in Liberty")
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        drivers, loads = connect(netlist, library)
        say(f"{len(netlist.instances)} instances and {len(netlist.ports)} port bits in the netlist")
        added = macro_limits(args.config or CONFIGS)

        clock_ports = args.clock
        if not clock_ports:
            design = json.loads((ROOT / "design.json").read_text())
            clock_ports = [clock["port"] for clock in design["clocks"]]
        for port in clock_ports:
            if port not in netlist.ports:
                raise InputError(f"clock port {port} is not a port of the netlist")
    except InputError as error:
        fail(str(error))

    # Match the power table with the netlist
    # Fill and tap cells have no Liberty view and are left out of the netlist, so a cell
    # in neither is taken as one of them.
    missing = sorted(set(netlist.instances) - set(rows))
    if missing:
        fail(f"{len(missing)} netlist instances have no power, the first {missing[0]}")
    physical_only = Counter()
    for name, (cell, _) in rows.items():
        if name in netlist.instances:
            if netlist.instances[name][0] != cell:
                fail(f"{name} is {cell} in the power table and {netlist.instances[name][0]} in the netlist")
        elif cell not in library:
            physical_only[cell] += 1
        elif library[cell]["kind"] not in ("physical", "tie"):
            fail(f"{name} ({cell}) is in the power table but not in the netlist")
    if physical_only:
        say(f"{sum(physical_only.values())} cells in neither Liberty nor the netlist, taken as fill and taps: "
            + ", ".join(f"{count} {cell}" for cell, count in physical_only.most_common()))

    # Trace the clocks and name the units
    reached, sinks = trace_clocks(netlist, library, loads, clock_ports)
    say(f"{len(reached)} clock nets, {len(sinks)} clock pins from {', '.join(clock_ports)}")
    units, rules = assign_units(netlist, library, drivers, loads)
    for rule, count in rules.most_common():
        say(f"unit by {rule}: {count} cells")
    frequency = {port: activity[port][0] / 2.0 for port in clock_ports if port in activity}

    # Sum by unit and class
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(Counter)
    registers = defaultdict(lambda: defaultdict(float))
    register_counts = defaultdict(Counter)
    groups = {}
    for name, (cell, values) in rows.items():
        milliwatt = values[3] * 1e3
        kind = library[cell]["kind"] if cell in library else "physical"
        unit = units.get(name, "flow")
        if kind == "macro":
            label = "macro Liberty"
            if cell in added:
                table[unit]["macro limits"] += added[cell]
                counts[unit]["macro limits"] += 1
        elif kind == "gate":
            label = "clock gates"
        elif kind == "register":
            label = "registers"
        elif kind == "buffer" and netlist.instances[name][1].get(next(iter(library[cell]["inputs"]))) in reached:
            label = "clock tree"
        elif kind in ("physical", "tie"):
            label = "rest"
        else:
            label = "logic"
        table[unit][label] += milliwatt
        counts[unit][label] += 1

        # Split the registers by their clock
        if kind == "register":
            root, clocking = sinks.get(name, (None, "other"))
            registers[unit][clocking] += milliwatt
            register_counts[unit][clocking] += 1
            if clocking == "ungated":
                group = groups.setdefault(register_group(name), {"unit": unit, "clock": root, "count": 0,
                                                                 "power_mw": 0.0, "toggles": [], "enables": []})
                group["count"] += 1
                group["power_mw"] += milliwatt
                output = next((f"{name}.{pin}" for pin in ("Q", "Q_N") if f"{name}.{pin}" in activity), None)
                if output and root in frequency:
                    group["toggles"].append(activity[output][0] / frequency[root])
                if f"{name}.DE" in activity:
                    group["enables"].append(activity[f"{name}.DE"][1])

    # Check the sum against the run's figure
    instances_mw = sum(values[3] for _, values in rows.values()) * 1e3
    limits_mw = sum(table[unit]["macro limits"] for unit in table)
    total_mw = instances_mw + limits_mw
    difference_pct = 100.0 * (total_mw - power_mw) / power_mw
    message = (f"instances {instances_mw:.2f} mW and macro limits {limits_mw:.2f} mW sum to {total_mw:.2f} mW "
               f"against power_mw {power_mw:.2f} mW ({difference_pct:+.3f}%)")
    if abs(difference_pct) > TOLERANCE_PCT:
        fail(f"{message}, beyond {TOLERANCE_PCT}%")

    # Write the tables
    unit_order = sorted((unit for unit in table if unit != "flow"), key=lambda unit: -sum(table[unit].values()))
    unit_order += ["flow"] if "flow" in table else []
    header = ["unit"] + CLASSES + ["total", "share"]
    body = []
    for unit in unit_order:
        unit_total = sum(table[unit].values())
        body.append([unit] + [milliwatts(table[unit][label]) for label in CLASSES]
                    + [milliwatts(unit_total), f"{100.0 * unit_total / total_mw:.1f}%"])
    column_totals = [sum(table[unit][label] for unit in table) for label in CLASSES]
    body.append(["total"] + [milliwatts(value) for value in column_totals] + [milliwatts(total_mw), "100.0%"])
    breakdown = text_table(header, body)

    clock_header = ["unit", "ungated", "mW", "gated", "mW", "other", "mW"]
    clock_body = [[unit] + sum(([register_counts[unit][kind], milliwatts(registers[unit][kind])]
                                for kind in ("ungated", "gated", "other")), [])
                  for unit in unit_order if register_counts[unit]]
    clock_body.append(["total"] + sum(([sum(register_counts[unit][kind] for unit in unit_order),
                                        milliwatts(sum(registers[unit][kind] for unit in unit_order))]
                                       for kind in ("ungated", "gated", "other")), []))
    clock_table = text_table(clock_header, clock_body)

    ranked = sorted(groups.items(), key=lambda item: -item[1]["power_mw"])
    candidate_rows = []
    for group, data in ranked:
        toggle = sum(data["toggles"]) / len(data["toggles"]) if data["toggles"] else None
        enable = sum(data["enables"]) / len(data["enables"]) if data["enables"] else None
        data["toggles_per_cycle"] = toggle
        data["enable_high"] = enable
        candidate_rows.append([group, data["clock"], data["count"], f"{data['power_mw']:.3f}",
                               "" if toggle is None else f"{toggle:.3f}", "" if enable is None else f"{enable:.3f}"])
    candidate_header = ["register", "clock", "bits", "mW", "toggles/cycle", "enable high"]
    candidates = text_table(candidate_header, candidate_rows[:args.candidates])

    cone_rows = []
    for label, source, end in args.cone:
        source_names = [name for name in netlist.instances if re.search(source, name)]
        end_names = [name for name in netlist.instances if re.search(end, name)] if end else []
        if not source_names or (end and not end_names):
            fail(f"cone {label}: no instance matches {source if not source_names else end}")
        cells = cone(netlist, library, drivers, loads, reached, source_names, end_names)
        power = sum(rows[name][1][3] for name in cells) * 1e3
        cone_rows.append([label, len(source_names), len(cells), f"{power:.3f}"])
    cone_table = text_table(["cone", "sources", "cells", "mW"], cone_rows) if cone_rows else ""

    print()
    print(breakdown)
    print()
    print(clock_table)
    print()
    print(candidates)
    if cone_table:
        print()
        print(cone_table)
    print()

    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        sections = [breakdown, clock_table, candidates] + ([cone_table] if cone_table else [])
        (args.out / "breakdown.rst").write_text("\n\n".join(sections) + "\n")
        with (args.out / "breakdown.csv").open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "class", "cells", "power_mw"])
            for unit in unit_order:
                for label in CLASSES:
                    if counts[unit][label]:
                        writer.writerow([unit, label, counts[unit][label], f"{table[unit][label]:.6f}"])
        with (args.out / "registers.csv").open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["register", "unit", "clock", "bits", "power_mw", "toggles_per_cycle", "enable_high"])
            for group, data in ranked:
                writer.writerow([group, data["unit"], data["clock"], data["count"], f"{data['power_mw']:.6f}",
                                 "" if data["toggles_per_cycle"] is None else f"{data['toggles_per_cycle']:.6f}",
                                 "" if data["enable_high"] is None else f"{data['enable_high']:.6f}"])
        summary = {
            "power_mw": power_mw,
            "instances_mw": instances_mw,
            "macro_limits_mw": limits_mw,
            "sum_mw": total_mw,
            "difference_pct": difference_pct,
            "units": {unit: dict(table[unit]) for unit in unit_order},
            "cells": {unit: dict(counts[unit]) for unit in unit_order},
            "registers": {unit: {kind: {"cells": register_counts[unit][kind], "power_mw": registers[unit][kind]}
                                 for kind in ("ungated", "gated", "other")} for unit in unit_order},
            "unit_rules": dict(rules),
            "cones": [dict(zip(["label", "sources", "cells", "power_mw"], row)) for row in cone_rows],
        }
        (args.out / "breakdown.json").write_text(json.dumps(summary, indent=2) + "\n")
        say(f"tables in {args.out}")

    say(message)
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
