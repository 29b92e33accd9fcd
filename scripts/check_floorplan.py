#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import contextlib
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

# Outline frozen at RTL freeze (um)
DIE = (0.0, 0.0, 3399.40, 2124.32)
CORE = (4.600, 5.440, 3394.800, 2118.880)
KEEPOUT = (2832.680, 1555.840, 3399.400, 2124.320)
DIE_AREA_MAX_UM2 = 7222000

# Targets of the floorplan. Placement may raise the starting 46% by up to four
# points, for the scan flops and the port and repair buffers.
UTILIZATION_RANGE = (0.45, 0.50)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT_SHARE = 1.0 / 6.0
KEEPOUT_TOLERANCE = 0.01
KEEPOUT_LAYERS = ("met1", "met2", "met3", "met4", "met5")
MACRO_EDGE_MIN_UM = 20.0
CHANNEL_MIN_UM = 80.0
TOP_EDGE_GRID_UM = 6.9
TOP_EDGE_OFFSET_UM = 0.8
MANUFACTURING_GRID_UM = 0.005
CLOCK_PIN_TOLERANCE = 0.02

# Pins by edge and layer
PIN_EDGES = [
    ("west", "met3", ["rst_n", "s_axis_*"]),
    ("east", "met3", ["m_axis_*"]),
    ("south", "met4", ["clk", "axil_clk"]),
    ("south", "met2", ["axil_rst_n", "s_axil_*", "mbist_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
CLOCK_PINS = ("clk", "axil_clk")

# Macros: label, instance pattern, row, column (0 for the capture column)
MACROS = [("C0", r"u_capture[./]u_ram0[./]u_macro", "south", 0),
          ("C1", r"u_capture[./]u_ram1[./]u_macro", "north", 0)]
MACROS += [(f"B{bank}", rf"u_window[./]u_bank{bank}[./]u_macro", "south", bank + 1) for bank in range(4)]
MACROS += [(f"B{bank + 4}", rf"u_window[./]u_bank{bank + 4}[./]u_macro", "north", bank + 1) for bank in range(4)]
COLUMNS = [("C0", "C1")] + [(f"B{bank}", f"B{bank + 4}") for bank in range(4)]
# Port 0 faces east in the capture column and in the first and third bank columns
PORT0_SIDE = {0: "east", 1: "east", 2: "west", 3: "east", 4: "west"}
# Port 0 control pins face the middle channel
CONTROL_SIDE = {"south": "north", "north": "south"}
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Scan chains by index
CHAIN_CLOCKS = ["clk"] * 7 + ["axil_clk"]

# Spare groups: each holds one tie cell and this mix, and every register lies within
# reach of a group
SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)")
SPARE_TIE = "sky130_fd_sc_hd__conb_1"
SPARE_MIX = {"inv0": "inv_2", "inv1": "inv_2", "buf": "buf_2", "buf8": "buf_8", "nand2": "nand2_2",
             "nor2": "nor2_2", "a21o": "a21o_2", "mux2": "mux2_2", "xor2": "xor2_2", "flop": "sdfrtp_1"}
SPARE_SHARE_RANGE = (0.008, 0.015)
SPARE_REACH_UM = 150.0
# A group stands within 70 um of a register that clk reaches without a gate, and
# legalization may take it 10 um further. A register too far from every such register
# for both rules must lie within its distance from the nearest one less 40 um, which
# leaves 30 um of the 70 for the candidate grid and the legalizer.
SPARE_CLOCK_REACH_UM = 80.0
SPARE_STRANDED_GAIN_UM = 40.0
UNCOUNTED_CELLS = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)")

# Flow settings
LAYER_SETTINGS = {"MIN_ROUTING_LAYER": "met1", "MAX_ROUTING_LAYER": "met4", "MIN_CLK_ROUTING_LAYER": "met3"}
SUPPLY_LAYER = "met5"
SUPPLY = ("POWER", "GROUND")


def abort(message):
    print(f"check: FAIL, {message}")
    sys.exit(1)


# Start again inside OpenROAD's Python, which brings the database reader
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import enter_openroad  # noqa: E402

enter_openroad(__file__, "CHECK_FLOORPLAN_INSIDE", abort)
import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402


def read_layout(lefs, def_path):
    # Hand back the reader objects with the block, because the block is freed with them
    tech = Tech()
    for path in lefs:
        tech.readLef(str(path))
    design = Design(tech)
    design.readDef(str(def_path))
    return tech, design, design.getBlock()


@contextlib.contextmanager
def silenced():
    # Point stdout away from the terminal, because the reader prints its INFO
    # lines there and ignores message suppression
    sys.stdout.flush()
    saved = os.dup(1)
    with open(os.devnull, "w") as null:
        os.dup2(null.fileno(), 1)
    try:
        yield
    finally:
        sys.stdout.flush()
        os.dup2(saved, 1)
        os.close(saved)


def box_um(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def same_box(first, second):
    return all(abs(a - b) < 5e-4 for a, b in zip(first, second))


def text_box(box):
    return "{:.3f} {:.3f} to {:.3f} {:.3f}".format(*box)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def on_grid(value, grid, offset=0.0):
    steps = (value - offset) / grid
    return abs(steps - round(steps)) * grid < 1e-4


def breaches(rules):
    return [message for holds, message in rules if not holds]


def check_outline(block, dbu, die, core):
    width, height = die[2] - die[0], die[3] - die[1]
    area, aspect = width * height, width / height
    print(f"check: die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    print(f"check: core {text_box(core)} um")
    yield from breaches([
        (same_box(die, DIE), f"outline: die {text_box(die)} um is not the frozen {text_box(DIE)} um"),
        (area <= DIE_AREA_MAX_UM2, f"outline: die area {area:.0f} um2 is above {DIE_AREA_MAX_UM2} um2"),
        (abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT, f"outline: aspect {aspect:.3f} is not {ASPECT}"),
        (same_box(core, CORE), f"outline: core {text_box(core)} um is not the frozen {text_box(CORE)} um"),
    ])

    # Check the keep-out blockage and obstructions
    corner = [box for box in (box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()
                              if not blockage.isSoft() and blockage.getInstance() is None)
              if same_box(box[2:], die[2:])]
    if not corner:
        yield "keep-out: no hard placement blockage at the northeast corner"
    else:
        keepout = corner[0]
        sides = (keepout[2] - keepout[0], keepout[3] - keepout[1])
        target = KEEPOUT_SHARE * width
        print(f"check: keep-out {sides[0]:.2f} x {sides[1]:.2f} um at ({keepout[0]:.2f}, {keepout[1]:.2f}), "
              f"target {target:.2f} um")
        if not same_box(keepout, KEEPOUT):
            yield f"keep-out: blockage {text_box(keepout)} um is not the frozen {text_box(KEEPOUT)} um"
        for side in sides:
            if not target * (1 - KEEPOUT_TOLERANCE) <= side <= target * (1 + KEEPOUT_TOLERANCE):
                yield f"keep-out: side {side:.2f} um is not a sixth of the width ({target:.2f} um)"
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if same_box(box_um(obstruction.getBBox(), dbu), KEEPOUT)}
    for layer in KEEPOUT_LAYERS:
        if layer not in obstructed:
            yield f"keep-out: {layer} is not obstructed over it"
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and overlap(box_um(inst.getBBox(), dbu), KEEPOUT) > 0]
    if intruders:
        yield f"keep-out: {intruders[0]} stands in it"
    if any(overlap(box_um(row.getBBox(), dbu), KEEPOUT) > 0 for row in block.getRows()):
        yield "keep-out: a placement row runs into it"

    # Sum the utilization over the core less the keep-out
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, KEEPOUT)
    masters = [inst.getMaster() for inst in block.getInsts()]
    macro_area = sum(master.getWidth() * master.getHeight() / dbu / dbu for master in masters if master.isBlock())
    cell_area = sum(master.getWidth() * master.getHeight() / dbu / dbu for master in masters
                    if not master.isBlock() and master.getType() == "CORE")
    utilization = (cell_area + macro_area) / core_area
    print(f"check: utilization {100 * utilization:.2f}% over the core less the keep-out "
          f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, {core_area:.0f} um2)")
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        yield f"utilization: {100 * utilization:.2f}% is outside {100 * low:.0f} to {100 * high:.0f}%"


def check_pins(block, dbu, die, tracks):
    counts = {}
    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        name = bterm.getName()
        bpins = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        if not bpins:
            yield f"pins: {name} is not placed"
            continue
        layers = [box.getTechLayer().getName() for bpin in bpins for box in bpin.getBoxes()]
        if bterm.getSigType() in SUPPLY:
            if set(layers) != {SUPPLY_LAYER}:
                yield f"pins: supply {name} uses {sorted(set(layers))}, not {SUPPLY_LAYER} alone"
            continue
        wanted = [(edge, layer) for edge, layer, patterns in PIN_EDGES
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            yield f"pins: {name} has no edge"
            continue

        # Find the edge nearest to the pin's centre
        edge, layer = wanted[0]
        counts[edge] = counts.get(edge, 0) + 1
        box = box_um(bpins[0].getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        found = min(distances, key=distances.get)
        if found != edge:
            yield f"pins: {name} is on the {found} edge, not the {edge}"
        if layers[0] != layer:
            yield f"pins: {name} is on {layers[0]}, not {layer}"
        if KEEPOUT[0] <= x <= KEEPOUT[2] and KEEPOUT[1] <= y <= KEEPOUT[3]:
            yield f"pins: {name} lies at the keep-out"

        # Hold the pin to the kit's tracks along its edge
        axis, along = ("y", y) if found in ("west", "east") else ("x", x)
        if layers[0] not in tracks:
            yield f"pins: {name} is on {layers[0]}, which has no tracks in the kit"
        else:
            offset, pitch = tracks[layers[0]][axis]
            if not on_grid(along, pitch, offset):
                yield (f"pins: {name} at {axis} = {along:.3f} um is off the kit's {layers[0]} tracks "
                       f"({offset} + {pitch} i um)")

        # Keep each clock near the middle of its edge
        if name in CLOCK_PINS:
            start, end, position = (die[1], die[3], y) if edge in ("west", "east") else (die[0], die[2], x)
            middle = (start + end) / 2
            if abs(position - middle) > CLOCK_PIN_TOLERANCE * (end - start):
                yield f"pins: {name} is {position - middle:+.1f} um from the middle of its edge"
    print("check: pins " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))


def check_macros(block, dbu, core):
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    found = {}
    for label, pattern, row, column in MACROS:
        insts = [inst for inst in macros if re.fullmatch(pattern, inst.getName())]
        if len(insts) == 1:
            found[label] = insts[0]
        else:
            yield f"macros: {label} ({pattern}) matches {len(insts)} instances"
    if len(macros) != len(MACROS):
        yield f"macros: {len(macros)} macros, not {len(MACROS)}"
    if len(found) != len(MACROS):
        return

    site_width = block.getRows()[0].getSite().getWidth() / dbu
    boxes = {label: box_um(inst.getBBox(), dbu) for label, inst in found.items()}
    for label, pattern, row, column in MACROS:
        inst, box = found[label], boxes[label]
        orient = DEF_ORIENT[inst.getOrient()]
        print(f"check: {label} {inst.getName()} {orient} at ({box[0]:.2f}, {box[1]:.2f})")
        margin = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])

        # Find the sides of the port 0 data and control pins
        data = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("dout0[")]
        data_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in data) / len(data) / dbu
        control = inst.findITerm("addr0[8]").getBBox()
        control_y = (control.yMin() + control.yMax()) / 2 / dbu
        data_side = "east" if data_x > (box[0] + box[2]) / 2 else "west"
        control_side = "north" if control_y > (box[1] + box[3]) / 2 else "south"

        on_manufacturing_grid = all(on_grid(value, MANUFACTURING_GRID_UM) for value in box)
        yield from breaches([
            (inst.getPlacementStatus() == "FIRM", f"macros: {label} is {inst.getPlacementStatus()}, not FIXED"),
            (orient in ("W", "E", "FW", "FE"), f"macros: {label} is not turned 90 degrees ({orient})"),
            (margin >= MACRO_EDGE_MIN_UM, f"macros: {label} stands {margin:.2f} um inside the core edge"),
            (on_manufacturing_grid, f"macros: {label} is off the manufacturing grid"),
            (on_grid(box[0] - core[0], site_width), f"macros: {label} is off the site grid"),
            (on_grid(box[3], TOP_EDGE_GRID_UM, TOP_EDGE_OFFSET_UM), f"macros: {label} top edge {box[3]:.3f} um "
             f"is not {TOP_EDGE_OFFSET_UM} um above a multiple of {TOP_EDGE_GRID_UM} um"),
            (overlap(box, KEEPOUT) == 0, f"macros: {label} overlaps the keep-out"),
            (data_side == PORT0_SIDE[column], f"macros: port 0 of {label} faces {data_side}, not {PORT0_SIDE[column]}"),
            (control_side == CONTROL_SIDE[row],
             f"macros: port 0 control of {label} faces {control_side}, not {CONTROL_SIDE[row]}"),
        ])

    # Check the rows and columns of the array
    for row in ("south", "north"):
        labels = [label for label, pattern, macro_row, column in sorted(MACROS, key=lambda item: item[3])
                  if macro_row == row]
        if len({round(boxes[label][1], 3) for label in labels}) != 1:
            yield f"macros: the {row} row is not aligned"
        for west, east in zip(labels, labels[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if gap < CHANNEL_MIN_UM:
                yield f"macros: channel between {west} and {east} is {gap:.2f} um"
        gap = KEEPOUT[0] - boxes[labels[-1]][2]
        if KEEPOUT[1] < boxes[labels[-1]][3] and gap < CHANNEL_MIN_UM:
            yield f"macros: channel between {labels[-1]} and the keep-out is {gap:.2f} um"
    for south, north in COLUMNS:
        if abs(boxes[south][0] - boxes[north][0]) > 1e-3:
            yield f"macros: {south} and {north} are not in one column"
        gap = boxes[north][1] - boxes[south][3]
        if gap < CHANNEL_MIN_UM:
            yield f"macros: middle channel above {south} is {gap:.2f} um"


# Pin roles of each master, read once
roles_by_master = {}


def roles(inst):
    master = inst.getMaster()
    if master.getName() not in roles_by_master:
        terms = {term.getName(): term.getIoType() for term in master.getMTerms() if term.getSigType() not in SUPPLY}
        names = set(terms)
        roles_by_master[master.getName()] = {
            "inputs": [name for name, io in terms.items() if io == "INPUT"],
            "flop": bool(names & {"CLK", "CLK_N"}) and bool(names & {"Q", "Q_N"}),
            "gate": {"CLK", "GCLK"} <= names,
            "scan": "SCD" in names,
        }
    return roles_by_master[master.getName()]


def source(net):
    # Follow buffers, inverters and clock gates back to a port, a flop or logic
    for _ in range(64):
        if net is None:
            return "none", None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return "port", ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]
        if not drivers:
            return "none", None
        inst = drivers[0]
        pins = roles(inst)
        if pins["flop"]:
            return "flop", inst.getName()
        if not pins["gate"] and len(pins["inputs"]) != 1:
            return "logic", inst.getName()
        net = inst.findITerm("CLK" if pins["gate"] else pins["inputs"][0]).getNet()
    return "none", None


def loads(net):
    # Follow buffers and inverters forward to the pins that end the net
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            if len(roles(inst)["inputs"]) == 1 and not roles(inst)["flop"]:
                pending += [output.getNet() for output in inst.getITerms()
                            if output.getMTerm().getIoType() == "OUTPUT"]
            else:
                found.append((inst.getName(), iterm.getMTerm().getName()))
    return found


def pin_net(block, inst_name, pin):
    iterm = block.findInst(inst_name).findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def ungated_registers(block, dbu):
    # Follow clk through single-input, single-output cells to the register clock pins
    # that no clock gate stands before
    found = []
    pending = [block.findBTerm("clk").getNet()]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        for iterm in net.getITerms():
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            role = roles(inst)
            if inst.isBlock() or role["gate"]:
                continue
            if role["flop"]:
                if iterm.getMTerm().getName() == "CLK" and not SPARE_NAME.fullmatch(inst.getName()):
                    box = box_um(inst.getBBox(), dbu)
                    found.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                continue
            outputs = [term.getNet() for term in inst.getITerms() if term.getMTerm().getIoType() == "OUTPUT"
                       and term.getMTerm().getSigType() not in SUPPLY]
            if len(role["inputs"]) == 1 and len(outputs) == 1:
                pending.append(outputs[0])
    return found


def check_spares(block, dbu):
    groups = {}
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    if not groups:
        yield "spares: no spare cells (spare_g*)"
        return
    counted = sum(1 for inst in block.getInsts() if not inst.isBlock() and not SPARE_NAME.fullmatch(inst.getName())
                  and not UNCOUNTED_CELLS.match(inst.getMaster().getName()))
    spares = sum(len(group) - 1 for group in groups.values())

    # Check each group's mix, tie, inputs and outputs
    centres = []
    for number, group in sorted(groups.items()):
        label = f"spare_g{number:02d}"
        tie = group.get("tie")
        if tie is None or tie.getMaster().getName() != SPARE_TIE:
            yield f"spares: {label} has no {SPARE_TIE} tie cell"
            continue
        tie_nets = {iterm.getNet().getId() for iterm in tie.getITerms()
                    if iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getNet() is not None}
        roles_found = sorted(role for role in group if role != "tie")
        if roles_found != sorted(SPARE_MIX):
            yield f"spares: {label} holds {roles_found}, not {sorted(SPARE_MIX)}"
        for role, inst in group.items():
            if inst.getPlacementStatus() != "FIRM":
                yield f"spares: {inst.getName()} is {inst.getPlacementStatus()}, not FIXED"
            if role == "tie":
                continue
            wanted = SPARE_MIX.get(role)
            if wanted and inst.getMaster().getName() != f"sky130_fd_sc_hd__{wanted}":
                yield f"spares: {inst.getName()} is {inst.getMaster().getName()}, not {wanted}"
            for iterm in inst.getITerms():
                term = iterm.getMTerm()
                if term.getSigType() in SUPPLY or term.getName() in ("VPB", "VNB"):
                    continue
                net = iterm.getNet()
                if term.getIoType() == "OUTPUT" and net is not None:
                    yield f"spares: output {inst.getName()}/{term.getName()} drives {net.getName()}"
                elif term.getIoType() == "INPUT" and (net is None or net.getId() not in tie_nets):
                    yield (f"spares: input {inst.getName()}/{term.getName()} is on "
                           f"{net.getName() if net else 'no net'}, not on the tie of {label}")
        boxes = [box_um(inst.getBBox(), dbu) for inst in group.values()]
        centres.append((label, sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                        sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)))

    # Keep the tie nets to the spares alone
    for number, group in groups.items():
        tie = group.get("tie")
        for iterm in (tie.getITerms() if tie else []):
            net = iterm.getNet()
            if iterm.getMTerm().getIoType() == "OUTPUT" and net is not None:
                strangers = [load.getInst().getName() for load in net.getITerms()
                             if not SPARE_NAME.fullmatch(load.getInst().getName())]
                if strangers or net.getBTerms():
                    yield f"spares: tie net {net.getName()} also reaches {(strangers or ['a port'])[0]}"

    # Hold every group near an ungated register
    ungated = ungated_registers(block, dbu)
    if not ungated:
        yield "spares: clk reaches no register without a clock gate"
        return

    def nearest_ungated(x, y):
        return min(math.dist((x, y), point) for point in ungated)

    clock_worst = max(nearest_ungated(cx, cy) for label, cx, cy in centres) if centres else 0.0
    for label, cx, cy in centres:
        distance = nearest_ungated(cx, cy)
        if distance > SPARE_CLOCK_REACH_UM:
            yield f"spares: {label} is {distance:.1f} um from every register on clk without a clock gate"

    # Measure the reach from every register to its nearest group
    farthest, far_name = 0.0, None
    stranded, stranded_worst = 0, 0.0
    for inst in block.getInsts():
        if not roles(inst)["flop"] or SPARE_NAME.fullmatch(inst.getName()):
            continue
        box = box_um(inst.getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(math.dist((x, y), (cx, cy)) for label, cx, cy in centres) if centres else 1e9
        if nearest > farthest:
            farthest, far_name = nearest, inst.getName()
        if nearest <= SPARE_REACH_UM:
            continue
        reach = nearest_ungated(x, y) - SPARE_STRANDED_GAIN_UM
        if reach <= SPARE_REACH_UM:
            yield f"spares: register {inst.getName()} is {nearest:.1f} um from the nearest spare group"
        elif nearest > reach:
            yield (f"spares: register {inst.getName()} is {nearest:.1f} um from the nearest spare group, "
                   f"above the {reach:.1f} um that its ungated clock allows")
        else:
            stranded += 1
            stranded_worst = max(stranded_worst, nearest)
    share = spares / counted if counted else 0.0
    print(f"check: spares {spares} in {len(groups)} groups with a tie cell each, {100 * share:.2f}% of "
          f"{counted} functional cells, farthest register {farthest:.1f} um from a group ({far_name})")
    print(f"check: every group within {clock_worst:.1f} um of one of {len(ungated)} registers on clk without a "
          f"clock gate, {stranded} registers too far from those for {SPARE_REACH_UM:.0f} um, the farthest "
          f"{stranded_worst:.1f} um from a group")
    low, high = SPARE_SHARE_RANGE
    if not low <= share <= high:
        yield f"spares: {spares} spare cells are {100 * share:.2f}% of {counted}, outside {100 * low:.1f} to {100 * high:.1f}%"


def check_chains(block):
    flops = [inst for inst in block.getInsts() if roles(inst)["flop"]]
    plain = [inst.getName() for inst in flops if not roles(inst)["scan"]]
    if plain:
        yield f"scan: {len(plain)} flops have no scan input, among them {plain[0]}"

    # Find the clock port of each scan flop
    domains = {}
    for inst in flops:
        if roles(inst)["scan"]:
            kind, root = source((inst.findITerm("CLK") or inst.findITerm("CLK_N")).getNet())
            domains[inst.getName()] = root if kind == "port" else None

    chained = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            yield f"scan: chain {index} has no scan_in or scan_out port"
            continue
        kind, gate = source(scan_out.getNet())
        if kind != "logic":
            yield f"scan: scan_out[{index}] is not driven by the test_mode gate"
            continue
        gate_inst = block.findInst(gate)
        gate_nets = [gate_inst.findITerm(pin).getNet() for pin in roles(gate_inst)["inputs"]]
        gate_inputs = {net.getId() for net in gate_nets if net is not None}

        # Walk from scan_in through each scan flop to the gate
        length = wrong_clock = 0
        net, last = scan_in.getNet(), None
        while True:
            ends = loads(net)
            next_flops = [inst for inst, pin in ends if pin == "SCD" and inst in domains]
            if len(next_flops) > 1:
                yield f"scan: chain {index} forks after {last or 'scan_in'}"
                break
            if not next_flops:
                reached = any(inst == gate for inst, pin in ends) or (net is not None and net.getId() in gate_inputs)
                if not reached:
                    yield f"scan: chain {index} stops after {last or 'scan_in'} short of scan_out"
                break
            inst = next_flops[0]
            if inst in chained:
                yield f"scan: chain {index} loops at {inst}"
                break
            if SPARE_NAME.fullmatch(inst):
                yield f"scan: chain {index} runs through the spare flop {inst}"
            chained.add(inst)
            length += 1
            wrong_clock += domains.get(inst) != clock
            last = inst
            net = pin_net(block, inst, "Q")
            if net is None:
                yield f"scan: {inst} has no Q net"
                break
        print(f"check: chain {index} on {clock}, {length} flops")
        if length == 0:
            yield f"scan: chain {index} is empty"
        if wrong_clock:
            yield f"scan: chain {index} holds {wrong_clock} flops not clocked by {clock}"

        # End no chain on a synchronizer's first stage
        for pin in ("D", "RESET_B", "SET_B") if last else ():
            kind, origin = source(pin_net(block, last, pin))
            if (kind == "port" and not origin.startswith("scan_")) or \
                    (kind == "flop" and domains.get(origin) != domains.get(last)):
                yield f"scan: chain {index} ends on a synchronizer's first stage, {last}"
    # Leave the spare flops out of the chains, with every input tied
    spare_flops = {name for name in domains if SPARE_NAME.fullmatch(name)}
    missing = len(set(domains) - chained - spare_flops)
    if missing:
        yield f"scan: {missing} scan flops are in no chain"
    print(f"check: {len(spare_flops)} spare scan flops outside the chains")


def metal_level(layer):
    return int(layer[3:]) if layer.startswith("met") else 0


def check_layers(block, settings):
    for name, value in LAYER_SETTINGS.items():
        if settings.get(name) != value:
            yield f"layers: {name} is {settings.get(name)}, not {value}"

    # Collect the layers of every signal wire
    routed = set()
    paths, path, item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() not in SUPPLY:
            yield f"layers: special net {net.getName()} is {net.getSigType()}, not a supply"
        if net.isSpecial() or net.getWire() is None:
            continue
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                if item.shape.isVia():
                    via = item.shape.getTechVia() or item.shape.getVia()
                    routed |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    routed.add(item.shape.getTechLayer().getName())

    top = metal_level(LAYER_SETTINGS["MAX_ROUTING_LAYER"])
    above = sorted(layer for layer in routed if metal_level(layer) > top)
    if above:
        yield f"layers: signal wires on {above}"
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY:
            for box in [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]:
                if metal_level(box.getTechLayer().getName()) > top:
                    yield f"layers: signal pin {bterm.getName()} on {box.getTechLayer().getName()}"
    print(f"check: routing layers {LAYER_SETTINGS['MIN_ROUTING_LAYER']} to {LAYER_SETTINGS['MAX_ROUTING_LAYER']}, "
          f"{SUPPLY_LAYER} for supplies")


def run_checks(block, settings, tracks):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    return [*check_outline(block, dbu, die, core), *check_pins(block, dbu, die, tracks),
            *check_macros(block, dbu, core), *check_chains(block), *check_spares(block, dbu),
            *check_layers(block, settings)]


# Bad copies for the self-test, each made on a fresh read of the layout
def replace_macro(block, label, dx=0, mirror=False):
    # Turning a macro moves its origin, so put its corner back where it was
    pattern = {name: pattern for name, pattern, row, column in MACROS}[label]
    inst = next(inst for inst in block.getInsts() if inst.isBlock() and re.fullmatch(pattern, inst.getName()))
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    if mirror:
        flipped = {"R90": "MXR90", "MXR90": "R90", "R270": "MYR90", "MYR90": "R270"}
        inst.setOrient(flipped.get(inst.getOrient(), "R0"))
    inst.setLocation(x + dx, y)
    inst.setPlacementStatus("FIRM")


def move_pin(block, name, dx, dy):
    bterm = block.findBTerm(name)
    bpin = bterm.getBPins()[0]
    boxes = [(box.getTechLayer(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
             for box in bpin.getBoxes()]
    status = bpin.getPlacementStatus()
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    for box in boxes:
        odb.dbBox.create(bpin, *box)
    bpin.setPlacementStatus(status)


def clock_pin_east(block, settings):
    die = block.getDieArea()
    box = block.findBTerm("clk").getBPins()[0].getBBox()
    move_pin(block, "clk", die.xMax() - box.xMax(), (die.yMax() - box.yMax() - box.yMin()) // 2)


def halve_keepout(block, settings):
    dbu = block.getDbUnitsPerMicron()
    for blockage in block.getBlockages():
        if not blockage.isSoft() and same_box(box_um(blockage.getBBox(), dbu), KEEPOUT):
            odb.dbBlockage.destroy(blockage)
    for obstruction in block.getObstructions():
        if same_box(box_um(obstruction.getBBox(), dbu), KEEPOUT):
            odb.dbObstruction.destroy(obstruction)
    x0, y0, x1, y1 = (round(value * dbu) for value in KEEPOUT)
    odb.dbBlockage.create(block, (x0 + x1) // 2, y0, x1, y1)
    for layer in KEEPOUT_LAYERS:
        odb.dbObstruction.create(block, block.getTech().findLayer(layer), (x0 + x1) // 2, y0, x1, y1)


def widen_die(block, settings):
    die = block.getDieArea()
    site = block.getRows()[0].getSite().getWidth()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site, die.yMax()))


def remove_top_row(block, settings):
    top = max(row.getBBox().yMin() for row in block.getRows())
    for row in block.getRows():
        if row.getBBox().yMin() == top:
            odb.dbRow.destroy(row)


def cut_scan_input(block, settings):
    scan_input = next(iterm for net in block.getNets() for iterm in net.getITerms()
                      if iterm.getMTerm().getName() == "SCD")
    scan_input.disconnect()


def wire_on_met5(block, settings):
    dbu = block.getDbUnitsPerMicron()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(block.findBTerm("rst_n").getNet()))
    encoder.newPath(block.getTech().findLayer("met5"), "ROUTED")
    encoder.addPoint(100 * dbu, 100 * dbu)
    encoder.addPoint(110 * dbu, 100 * dbu)
    encoder.end()


def untie_spare(block, settings):
    inst = block.findInst("spare_g00_nand2")
    inst.findITerm("A").connect(block.findBTerm("rst_n").getNet())


def remove_spare_groups(block, settings):
    # Take out every group but the first, which leaves most registers out of reach
    for inst in list(block.getInsts()):
        match = SPARE_NAME.fullmatch(inst.getName())
        if match and int(match.group(1)) > 0:
            odb.dbInst.destroy(inst)


def strand_spare_group(block, settings):
    # Move the first group onto the register that lies farthest from every ungated one
    dbu = block.getDbUnitsPerMicron()
    ungated = ungated_registers(block, dbu)
    flops = [inst for inst in block.getInsts() if roles(inst)["flop"] and not SPARE_NAME.fullmatch(inst.getName())]
    target = max(flops, key=lambda inst: min(math.dist(inst.getLocation(), (x * dbu, y * dbu)) for x, y in ungated))
    x, y = target.getLocation()
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if match and int(match.group(1)) == 0:
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")


BAD_COPIES = [
    ("bank B5 moved 46 um west",
     lambda block, settings: replace_macro(block, "B5", dx=-46 * block.getDbUnitsPerMicron())),
    ("bank B1 mirrored", lambda block, settings: replace_macro(block, "B1", mirror=True)),
    ("clk moved to the east edge", clock_pin_east),
    ("rst_n moved half a met3 track north",
     lambda block, settings: move_pin(block, "rst_n", 0, round(0.34 * block.getDbUnitsPerMicron()))),
    ("keep-out halved", halve_keepout),
    ("die widened by one site", widen_die),
    ("top row removed", remove_top_row),
    ("one scan input cut", cut_scan_input),
    ("one spare input on rst_n", untie_spare),
    ("one spare cell left movable", lambda block, settings: block.findInst("spare_g01_flop").setPlacementStatus("PLACED")),
    ("every spare group but one removed", remove_spare_groups),
    ("one spare group moved away from the ungated registers", strand_spare_group),
    ("rst_n wired on met5", wire_on_met5),
    ("MAX_ROUTING_LAYER set to met5", lambda block, settings: settings.update(MAX_ROUTING_LAYER="met5")),
]


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--config", type=Path, required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--tracks", type=Path, required=True, help="the platform's track file (make_tracks.tcl)")
    parser.add_argument("--self-test", action="store_true", help="also check that bad copies of the layout fail")
    args = parser.parse_args()

    print(f"check: reading {args.def_file}")
    for path in args.lef + [args.def_file, args.config, args.tracks]:
        if not path.is_file():
            abort(f"missing {path}")

    # Read the flow's settings and each layer's track offset and pitch (um)
    settings = {}
    for line in args.config.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    tracks = {}
    for line in args.tracks.read_text().splitlines():
        words = line.split()
        if len(words) == 10 and words[0] == "make_tracks":
            options = dict(zip(words[2::2], (float(word) for word in words[3::2])))
            tracks[words[1]] = {axis: (options[f"-{axis}_offset"], options[f"-{axis}_pitch"]) for axis in "xy"}
    if not tracks:
        abort(f"no make_tracks lines in {args.tracks}")

    try:
        layout = read_layout(args.lef, args.def_file)
    except RuntimeError as error:
        abort(f"cannot read the layout ({error})")
    if layout[2] is None:
        abort(f"no design in {args.def_file}")
    failures = run_checks(layout[2], settings, tracks)
    for failure in failures:
        print(f"check: FAIL {failure}")
    if failures:
        print(f"check: FAIL, {len(failures)} breaches")
        return 1
    print("check: PASS")
    if not args.self_test:
        return 0

    # Spoil a fresh copy for each bad input, quietly, and expect a breach
    missed = 0
    for label, spoil in BAD_COPIES:
        print(f"self-test: {label}")
        bad_settings = dict(settings)
        with silenced():
            bad_layout = read_layout(args.lef, args.def_file)
            spoil(bad_layout[2], bad_settings)
            caught = run_checks(bad_layout[2], bad_settings, tracks)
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
