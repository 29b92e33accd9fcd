#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import copy
import fnmatch
import re
import sys

# Targets of the floorplan. Placement may raise the starting 46% by up to four
# points, for the scan flops and the port and repair buffers.
UTILIZATION_RANGE = (0.45, 0.50)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT_SHARE = 1.0 / 6.0
KEEPOUT_TOLERANCE = 0.01
MACRO_EDGE_MIN_UM = 20.0
CHANNEL_MIN_UM = 80.0
TOP_EDGE_GRID_UM = 6.9
TOP_EDGE_OFFSET_UM = 0.8
MANUFACTURING_GRID_UM = 0.005
CLOCK_PIN_TOLERANCE = 0.02

# Pins by edge and layer
PIN_EDGES = [
    ("west", "met3", ["clk", "rst_n", "s_axis_*"]),
    ("east", "met3", ["m_axis_*"]),
    ("south", "met2", ["axil_clk", "axil_rst_n", "s_axil_*", "mbist_*", "test_mode", "scan_*"]),
]
CLOCK_PINS = ("clk", "axil_clk")

# Macros: label, instance pattern, row, column (0 for the capture column)
MACROS = [("C0", r"u_capture[./]u_ram0[./]u_macro", "south", 0),
          ("C1", r"u_capture[./]u_ram1[./]u_macro", "north", 0)]
MACROS += [(f"B{bank}", rf"u_window[./]u_bank{bank}[./]u_macro", "south", bank + 1) for bank in range(4)]
MACROS += [(f"B{bank + 4}", rf"u_window[./]u_bank{bank + 4}[./]u_macro", "north", bank + 1) for bank in range(4)]
# Port 0 faces east in the capture column and in the first and third bank columns
PORT0_SIDE = {0: "east", 1: "east", 2: "west", 3: "east", 4: "west"}
# Port 0 control pins face the middle channel
CONTROL_SIDE = {"south": "north", "north": "south"}

# Scan chains
CHAIN_CLOCKS = ["clk"] * 7 + ["axil_clk"]

# Flow settings
LAYER_SETTINGS = {"MIN_ROUTING_LAYER": "met1", "MAX_ROUTING_LAYER": "met4", "MIN_CLK_ROUTING_LAYER": "met3"}
SUPPLY_LAYER = "met5"

# Progress lines of the checks, silenced for the bad copies of the self-test
progress = {"quiet": False}


def report(line):
    if not progress["quiet"]:
        print(line)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_body = pin.group(2)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": tuple(float(value) for value in rect.groups()) if rect else None,
                }
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": (kind.group(1) + (kind.group(2) or "")).split() if kind else ["CORE"],
                "pins": pins,
            }
    return masters, sites


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.find(f"\nEND {name}", start)
    return text[start:end]


def statements(block):
    for statement in block.split(";")[1:]:
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)))
                      for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;",
                                               text, re.M)]
    design["rows"] = [(site, x, y, count, step) for site, x, y, count, step in design["rows"]]

    components = {}
    for tokens in statements(section(text, "COMPONENTS")):
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status = token
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        components[tokens[1]] = {"master": tokens[2], "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    pins = {}
    for tokens in statements(section(text, "PINS")):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        index = 2
        layer = None
        rect = None
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                rect = tuple(int(tokens[index + offset]) for offset in (3, 4, 7, 8))
            elif token in ("PLACED", "FIXED"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                pin["ports"].append({"layer": layer, "rect": rect, "x": x, "y": y, "orient": orient})
            index += 1
        pins[tokens[1]] = pin
    design["pins"] = pins

    blockages = []
    for statement in section(text, "BLOCKAGES").split(";")[1:]:
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
        box = tuple(numbers[-4:])
        if tokens[1] == "LAYER":
            blockages.append({"kind": "routing", "layer": tokens[2], "box": box})
        elif tokens[1] == "PLACEMENT":
            blockages.append({"kind": "placement", "soft": "SOFT" in tokens,
                              "component": "COMPONENT" in tokens, "box": box})
    design["blockages"] = blockages

    special = section(text, "SPECIALNETS")
    design["special_nets"] = {match.group(1): match.group(2)
                              for match in re.finditer(r"^\s*- (\S+) .*?\+ USE (\w+)", special, re.M)}

    nets = {}
    routed_layers = set()
    for tokens in statements(section(text, "NETS")):
        members = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                members.append((tokens[index + 1], tokens[index + 2]))
                index += 4
                continue
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                routed_layers.add(tokens[index + 1])
            index += 1
        nets[tokens[1]] = members
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def transform(orient, px, py, width, height):
    # OpenDB orientations: rotate or mirror about the origin, then move back into place
    forms = {
        "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x),
        "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x),
    }
    form = forms[orient]
    corners = [form(0, 0), form(width, height)]
    low_x = min(point[0] for point in corners)
    low_y = min(point[1] for point in corners)
    x, y = form(px, py)
    return x - low_x, y - low_y


def placed_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    dbu = design["dbu"]
    x0 = component["x"] / dbu
    y0 = component["y"] / dbu
    return (x0, y0, x0 + width, y0 + height)


def core_box(design, sites):
    dbu = design["dbu"]
    boxes = []
    for site, x, y, count, step in design["rows"]:
        height = sites[site][1]
        boxes.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def on_grid(value, grid, offset=0.0):
    steps = (value - offset) / grid
    return abs(steps - round(steps)) * grid < 1e-4


def find_keepout(design):
    dbu = design["dbu"]
    die = design["die"]
    for blockage in design["blockages"]:
        if blockage["kind"] == "placement" and not blockage["soft"] and not blockage["component"]:
            box = blockage["box"]
            if box[2] == die[2] and box[3] == die[3]:
                return tuple(value / dbu for value in box)
    return None


def check_outline(design, masters, sites, failures):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    report(f"check: die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"outline: aspect {aspect:.3f} is not {ASPECT}")

    keepout = find_keepout(design)
    if keepout is None:
        failures.append("keep-out: no hard placement blockage at the northeast corner")
        return
    side_x = keepout[2] - keepout[0]
    side_y = keepout[3] - keepout[1]
    target = KEEPOUT_SHARE * die_width
    report(f"check: keep-out {side_x:.2f} x {side_y:.2f} um at ({keepout[0]:.2f}, {keepout[1]:.2f}), "
          f"target {target:.2f} um")
    for side in (side_x, side_y):
        if side < target * (1 - KEEPOUT_TOLERANCE) or side > target * (1 + KEEPOUT_TOLERANCE):
            failures.append(f"keep-out: side {side:.2f} um is not a sixth of the width ({target:.2f} um)")
    for layer in ("met1", "met2", "met3", "met4", "met5"):
        covered = [blockage for blockage in design["blockages"]
                   if blockage["kind"] == "routing" and blockage["layer"] == layer
                   and overlap(tuple(value / dbu for value in blockage["box"]), keepout)
                   >= 0.999 * side_x * side_y]
        if not covered:
            failures.append(f"keep-out: {layer} is not obstructed over it")
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            continue
        if overlap(placed_box(design, masters, name), keepout) > 0:
            failures.append(f"keep-out: {name} stands in it")
            break
    for site, x, y, count, step in design["rows"]:
        row = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + sites[site][1])
        if overlap(row, keepout) > 0:
            failures.append("keep-out: a placement row runs into it")
            break

    core = core_box(design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, keepout)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"][0] == "BLOCK":
            macro_area += width * height
        elif master["class"] == ["CORE"]:
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    report(f"check: utilization {100 * utilization:.2f}% over the core less the keep-out "
          f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, {core_area:.0f} um2)")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        failures.append(f"utilization: {100 * utilization:.2f}% is outside {100 * UTILIZATION_RANGE[0]:.0f} "
                        f"to {100 * UTILIZATION_RANGE[1]:.0f}%")


def pin_edge(design, pin):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    port = pin["ports"][0]
    x = port["x"] / dbu
    y = port["y"] / dbu
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def check_pins(design, failures):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    keepout = find_keepout(design)
    counts = {}
    for name, pin in sorted(design["pins"].items()):
        if not pin["ports"]:
            failures.append(f"pins: {name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {port["layer"] for port in pin["ports"]}
            if layers != {SUPPLY_LAYER}:
                failures.append(f"pins: supply {name} uses {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        wanted = [(edge, layer) for edge, layer, patterns in PIN_EDGES
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            failures.append(f"pins: {name} has no edge")
            continue
        edge, layer = wanted[0]
        found, x, y = pin_edge(design, pin)
        counts[edge] = counts.get(edge, 0) + 1
        if found != edge:
            failures.append(f"pins: {name} is on the {found} edge, not the {edge}")
        if pin["ports"][0]["layer"] != layer:
            failures.append(f"pins: {name} is on {pin['ports'][0]['layer']}, not {layer}")
        if keepout and keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
            failures.append(f"pins: {name} lies at the keep-out")
        if name in CLOCK_PINS:
            if edge in ("west", "east"):
                middle, along, span = (die[1] + die[3]) / 2, y, die[3] - die[1]
            else:
                middle, along, span = (die[0] + die[2]) / 2, x, die[2] - die[0]
            if abs(along - middle) > CLOCK_PIN_TOLERANCE * span:
                failures.append(f"pins: {name} is {along - middle:+.1f} um from the middle of its edge")
    report("check: pins " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))


def check_macros(design, masters, sites, failures):
    dbu = design["dbu"]
    core = core_box(design, sites)
    keepout = find_keepout(design)
    found = {}
    for label, pattern, row, column in MACROS:
        names = [name for name in design["components"] if re.fullmatch(pattern, name)]
        if len(names) != 1:
            failures.append(f"macros: {label} ({pattern}) matches {len(names)} instances")
            continue
        found[label] = names[0]
    blocks = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"][0] == "BLOCK"]
    if len(blocks) != len(MACROS):
        failures.append(f"macros: {len(blocks)} macros, not {len(MACROS)}")
    if len(found) != len(MACROS):
        return

    boxes = {label: placed_box(design, masters, name) for label, name in found.items()}
    for label, pattern, row, column in MACROS:
        name = found[label]
        component = design["components"][name]
        box = boxes[label]
        master = masters[component["master"]]
        report(f"check: {label} {name} {component['orient']} at ({box[0]:.2f}, {box[1]:.2f})")
        if component["status"] != "FIXED":
            failures.append(f"macros: {label} is {component['status']}, not FIXED")
        if component["orient"] not in ("W", "E", "FW", "FE"):
            failures.append(f"macros: {label} is not turned 90 degrees ({component['orient']})")
        margin = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if margin < MACRO_EDGE_MIN_UM:
            failures.append(f"macros: {label} stands {margin:.2f} um inside the core edge")
        if not all(on_grid(value, MANUFACTURING_GRID_UM) for value in box):
            failures.append(f"macros: {label} is off the manufacturing grid")
        site_width = sites[design["rows"][0][0]][0]
        if not on_grid(box[0] - core[0], site_width):
            failures.append(f"macros: {label} is off the site grid")
        if not on_grid(box[3], TOP_EDGE_GRID_UM, TOP_EDGE_OFFSET_UM):
            failures.append(f"macros: {label} top edge {box[3]:.3f} um is not {TOP_EDGE_OFFSET_UM} um "
                            f"above a multiple of {TOP_EDGE_GRID_UM} um")
        if keepout and overlap(box, keepout) > 0:
            failures.append(f"macros: {label} overlaps the keep-out")

        width, height = master["size"]
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        data = [transform(component["orient"], (pin["rect"][0] + pin["rect"][2]) / 2,
                          (pin["rect"][1] + pin["rect"][3]) / 2, width, height)
                for pin_name, pin in master["pins"].items() if pin_name.startswith("dout0[")]
        data_x = box[0] + sum(point[0] for point in data) / len(data)
        control = master["pins"]["addr0[8]"]["rect"]
        control_y = box[1] + transform(component["orient"], (control[0] + control[2]) / 2,
                                       (control[1] + control[3]) / 2, width, height)[1]
        data_side = "east" if data_x > centre_x else "west"
        control_side = "north" if control_y > centre_y else "south"
        if data_side != PORT0_SIDE[column]:
            failures.append(f"macros: port 0 of {label} faces {data_side}, not {PORT0_SIDE[column]}")
        if control_side != CONTROL_SIDE[row]:
            failures.append(f"macros: port 0 control of {label} faces {control_side}, not {CONTROL_SIDE[row]}")

    # Rows and columns of the array
    for row in ("south", "north"):
        labels = [label for label, pattern, macro_row, column in sorted(MACROS, key=lambda item: item[3])
                  if macro_row == row]
        bottoms = {round(boxes[label][1], 3) for label in labels}
        if len(bottoms) != 1:
            failures.append(f"macros: the {row} row is not aligned")
        for west, east in zip(labels, labels[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if gap < CHANNEL_MIN_UM:
                failures.append(f"macros: channel between {west} and {east} is {gap:.2f} um")
        if keepout and keepout[1] < boxes[labels[-1]][3]:
            gap = keepout[0] - boxes[labels[-1]][2]
            if gap < CHANNEL_MIN_UM:
                failures.append(f"macros: channel between {labels[-1]} and the keep-out is {gap:.2f} um")
    for south, north in [("C0", "C1")] + [(f"B{bank}", f"B{bank + 4}") for bank in range(4)]:
        if abs(boxes[south][0] - boxes[north][0]) > 1e-3:
            failures.append(f"macros: {south} and {north} are not in one column")
        gap = boxes[north][1] - boxes[south][3]
        if gap < CHANNEL_MIN_UM:
            failures.append(f"macros: middle channel above {south} is {gap:.2f} um")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, members in design["nets"].items():
            for member in members:
                self.net_of[member] = net
        self.port_of_net = {}
        for name, pin in design["pins"].items():
            if pin["net"]:
                self.port_of_net.setdefault(pin["net"], []).append((name, pin["direction"]))

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"][pin]["direction"]

    def signal_inputs(self, inst):
        return [pin for pin, info in self.master(inst)["pins"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    def outputs(self, inst):
        return [pin for pin, info in self.master(inst)["pins"].items() if info["direction"] == "OUTPUT"]

    def is_flop(self, inst):
        pins = self.master(inst)["pins"]
        return ("CLK" in pins or "CLK_N" in pins) and ("Q" in pins or "Q_N" in pins)

    def driver(self, net):
        for name, direction in self.port_of_net.get(net, []):
            if direction == "INPUT":
                return ("port", name)
        for inst, pin in self.design["nets"].get(net, []):
            if inst != "PIN" and inst in self.design["components"] and self.direction(inst, pin) == "OUTPUT":
                return ("cell", inst)
        return ("none", None)

    def source(self, net):
        # Follow buffers, inverters and clock gates back to a port, a flop or logic
        for _ in range(64):
            kind, name = self.driver(net)
            if kind != "cell":
                return kind, name
            if self.is_flop(name):
                return "flop", name
            pins = self.master(name)["pins"]
            inputs = self.signal_inputs(name)
            if "CLK" in pins and "GCLK" in pins:
                net = self.net_of.get((name, "CLK"))
            elif len(inputs) == 1:
                net = self.net_of.get((name, inputs[0]))
            else:
                return "logic", name
            if net is None:
                return "none", None
        return "none", None

    def loads(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN" or inst not in self.design["components"]:
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                if len(self.signal_inputs(inst)) == 1 and not self.is_flop(inst):
                    for output in self.outputs(inst):
                        if (inst, output) in self.net_of:
                            pending.append(self.net_of[(inst, output)])
                else:
                    found.append((inst, pin))
        return found


def check_chains(design, masters, failures):
    netlist = Netlist(design, masters)
    flops = [inst for inst in design["components"] if netlist.is_flop(inst)]
    scan_flops = {inst for inst in flops if "SCD" in netlist.master(inst)["pins"]}
    plain = [inst for inst in flops if inst not in scan_flops]
    if plain:
        failures.append(f"scan: {len(plain)} flops have no scan input, among them {plain[0]}")

    domains = {}
    for inst in scan_flops:
        clock_pin = "CLK" if (inst, "CLK") in netlist.net_of else "CLK_N"
        kind, root = netlist.source(netlist.net_of.get((inst, clock_pin)))
        domains[inst] = root if kind == "port" else None

    chained = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = design["pins"].get(f"scan_in[{index}]")
        scan_out = design["pins"].get(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            failures.append(f"scan: chain {index} has no scan_in or scan_out port")
            continue
        kind, gate = netlist.source(scan_out["net"])
        if kind != "logic":
            failures.append(f"scan: scan_out[{index}] is not driven by the test_mode gate")
            continue
        gate_inputs = {netlist.net_of.get((gate, pin)) for pin in netlist.signal_inputs(gate)}

        length = 0
        wrong_clock = 0
        net = scan_in["net"]
        last = None
        while True:
            loads = netlist.loads(net)
            next_flops = [inst for inst, pin in loads if pin == "SCD" and inst in scan_flops]
            if len(next_flops) > 1:
                failures.append(f"scan: chain {index} forks after {last or 'scan_in'}")
                break
            if not next_flops:
                reached = any((inst == gate) for inst, pin in loads) or net in gate_inputs
                if not reached:
                    failures.append(f"scan: chain {index} stops after {last or 'scan_in'} short of scan_out")
                break
            inst = next_flops[0]
            if inst in chained:
                failures.append(f"scan: chain {index} loops at {inst}")
                break
            chained.add(inst)
            length += 1
            if domains.get(inst) != clock:
                wrong_clock += 1
            last = inst
            net = netlist.net_of.get((inst, "Q"))
            if net is None:
                failures.append(f"scan: {inst} has no Q net")
                break
        report(f"check: chain {index} on {clock}, {length} flops")
        if length == 0:
            failures.append(f"scan: chain {index} is empty")
        if wrong_clock:
            failures.append(f"scan: chain {index} holds {wrong_clock} flops not clocked by {clock}")
        if last is not None:
            for pin in ("D", "RESET_B", "SET_B"):
                if (last, pin) not in netlist.net_of:
                    continue
                kind, origin = netlist.source(netlist.net_of[(last, pin)])
                first_stage = (kind == "port" and not origin.startswith("scan_")) or \
                    (kind == "flop" and domains.get(origin) != domains.get(last))
                if first_stage:
                    failures.append(f"scan: chain {index} ends on a synchronizer's first stage, {last}")
    missing = len(scan_flops - chained)
    if missing:
        failures.append(f"scan: {missing} scan flops are in no chain")


def check_layers(design, settings, failures):
    for name, value in LAYER_SETTINGS.items():
        if settings.get(name) != value:
            failures.append(f"layers: {name} is {settings.get(name)}, not {value}")
    top = int(LAYER_SETTINGS["MAX_ROUTING_LAYER"][3:])
    above = sorted(layer for layer in design["routed_layers"]
                   if layer.startswith("met") and int(layer[3:]) > top)
    if above:
        failures.append(f"layers: signal wires on {above}")
    for name, use in design["special_nets"].items():
        if use not in ("POWER", "GROUND"):
            failures.append(f"layers: special net {name} is {use}, not a supply")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            for port in pin["ports"]:
                if port["layer"] and int(port["layer"][3:]) > top:
                    failures.append(f"layers: signal pin {name} on {port['layer']}")
    report(f"check: routing layers {LAYER_SETTINGS['MIN_ROUTING_LAYER']} to {LAYER_SETTINGS['MAX_ROUTING_LAYER']}, "
          f"{SUPPLY_LAYER} for supplies")


def run_checks(design, masters, sites, settings):
    failures = []
    check_outline(design, masters, sites, failures)
    check_pins(design, failures)
    check_macros(design, masters, sites, failures)
    check_chains(design, masters, failures)
    check_layers(design, settings, failures)
    return failures


def mutations(design, masters, settings):
    # Each bad input changes one thing that a check must catch
    def moved_macro():
        bad = copy.copy(design)
        bad["components"] = dict(design["components"])
        name = next(name for name in design["components"] if re.fullmatch(r"u_window[./]u_bank5[./]u_macro", name))
        bad["components"][name] = dict(design["components"][name], x=design["components"][name]["x"] - 46 * design["dbu"])
        return "bank B5 moved 46 um west", bad, settings

    def turned_macro():
        bad = copy.copy(design)
        bad["components"] = dict(design["components"])
        name = next(name for name in design["components"] if re.fullmatch(r"u_window[./]u_bank1[./]u_macro", name))
        flipped = {"W": "FW", "FW": "W", "E": "FE", "FE": "E"}
        bad["components"][name] = dict(design["components"][name],
                                       orient=flipped.get(design["components"][name]["orient"], "N"))
        return "bank B1 mirrored", bad, settings

    def pin_on_wrong_edge():
        bad = copy.copy(design)
        bad["pins"] = dict(design["pins"])
        pin = design["pins"]["clk"]
        port = dict(pin["ports"][0], x=design["die"][2] - 200)
        bad["pins"]["clk"] = dict(pin, ports=[port])
        return "clk moved to the east edge", bad, settings

    def small_keepout():
        bad = copy.copy(design)
        bad["blockages"] = []
        for blockage in design["blockages"]:
            box = blockage["box"]
            if blockage["kind"] == "placement" and not blockage["soft"] and box[2] == design["die"][2]:
                blockage = dict(blockage, box=(box[0] + (box[2] - box[0]) // 2, box[1], box[2], box[3]))
            bad["blockages"].append(blockage)
        return "keep-out halved", bad, settings

    def broken_chain():
        bad = copy.copy(design)
        bad["nets"] = dict(design["nets"])
        for net, members in design["nets"].items():
            scan_inputs = [member for member in members if member[1] == "SCD"]
            if scan_inputs:
                bad["nets"][net] = [member for member in members if member != scan_inputs[0]]
                break
        return "one scan input cut", bad, settings

    def signal_on_met5():
        return "MAX_ROUTING_LAYER set to met5", design, dict(settings, MAX_ROUTING_LAYER="met5")

    return [moved_macro, turned_macro, pin_on_wrong_edge, small_keepout, broken_chain, signal_on_met5]


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--self-test", action="store_true", help="also check that bad copies of the DEF fail")
    args = parser.parse_args()

    print(f"check: reading {args.def_file}")
    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"check: FAIL, no LEF for {unknown[:5]}")
        return 1

    failures = run_checks(design, masters, sites, settings)
    for failure in failures:
        print(f"check: FAIL {failure}")
    if failures:
        print(f"check: FAIL, {len(failures)} breaches")
        return 1
    print("check: PASS")

    if args.self_test:
        missed = 0
        for mutation in mutations(design, masters, settings):
            label, bad, bad_settings = mutation()
            print(f"self-test: {label}")
            progress["quiet"] = True
            caught = run_checks(bad, masters, sites, bad_settings)
            progress["quiet"] = False
            if caught:
                print(f"self-test: caught, {caught[0]}" + (f" and {len(caught) - 1} more" if len(caught) > 1 else ""))
            else:
                print("self-test: FAIL, not caught")
                missed += 1
        if missed:
            return 1
        print("self-test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
