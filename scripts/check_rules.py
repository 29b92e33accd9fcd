#!/usr/bin/env python3
# Manufacturability rule report

import argparse
import bisect
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
SRAM_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef"
            / "sky130_sram_2kbyte_1rw1r_32x512_8.lef")
DEFAULT_LEFS = [PLATFORM_LEF / "sky130_fd_sc_hd.tlef", PLATFORM_LEF / "sky130_fd_sc_hd_merged.lef", SRAM_LEF]
CLOCK_LAYERS = {"met3", "met4"}
RESERVED_LAYER = "met4"
RESERVED_EVERY = 4
FILL_CELL = re.compile(r"sky130_fd_sc_hd__fill_|decap|tap")
BULK_PINS = {"VPB", "VNB", "VPWR", "VGND"}
RULES = {
    1: "clock nets above the final buffer level on met3 and met4 only",
    2: "one free site beside each cell with six or more signal pins",
    3: "every fourth met4 track outside the macros empty",
}
ABSTRACT_CHECKS = {
    "abstract rule 3": "every fourth met4 track outside the macros free of obstructions and pins of the abstract",
    "abstract keep-out": "northeast keep-out free of obstructions and pins of the abstract on every layer",
    "abstract outline": "overlap shape of the abstract over the block less the keep-out",
}
OVERLAP_LAYER = "OVERLAP"
CHECKS = dict(RULES)


def abort(message):
    print(f"check_rules: {message}")
    print("check_rules: FAIL")
    print(f"0 passed, {len(CHECKS)} failed")
    sys.exit(1)


# Start again inside OpenROAD's Python, which brings the database reader
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import enter_openroad  # noqa: E402

enter_openroad(__file__, "CHECK_RULES_INSIDE", abort)
import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402


def um(value, dbu):
    return value / dbu


def label(rule):
    return f"rule {rule}" if rule in RULES else rule


class Report:
    def __init__(self, dbu):
        self.dbu = dbu
        self.breaches = defaultdict(list)
        self.notes = defaultdict(list)
        self.judged = {}

    def breach(self, rule, subject, place):
        self.breaches[rule].append((subject, place))

    def box(self, x0, y0, x1, y1):
        d = self.dbu
        return f"({x0 / d:.3f} {y0 / d:.3f}) ({x1 / d:.3f} {y1 / d:.3f})"


def signal_pins(master):
    return [term for term in master.getMTerms()
            if term.getSigType() not in ("POWER", "GROUND") and term.getName() not in BULK_PINS]


def is_fill(master):
    return bool(FILL_CELL.search(master.getName())) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")


def is_clock_buffer(master):
    # Count buffers and inverters by their pins, so that repair buffers on a clock count too
    if master.isBlock() or master.isSequential():
        return False
    inputs = [term for term in signal_pins(master) if term.getIoType() == "INPUT"]
    outputs = [term for term in signal_pins(master) if term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def is_clock_gate(master):
    return "dlclkp" in master.getName()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def wire_shapes(net):
    # Give each shape of a routed net as (layer, box, is_via), with via boxes per layer
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), True
            else:
                yield (shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                       False)


def supply_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()), True
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False


def check_clock_layers(block, report, clock_ports):
    # Walk each clock from its port through buffers, inverters and clock gates
    upper = {}
    pending = []
    for name in clock_ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            report.notes[1].append(f"clock port {name} is missing or unconnected")
            report.judged[1] = False
            return
        pending.append(bterm.getNet())
    visited = set()
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            # Take a buffer with nothing behind it for a load, as the tree builder adds them to balance loads
            master = iterm.getInst().getMaster()
            follows = is_clock_buffer(master) or (is_clock_gate(master) and iterm.getMTerm().getName() == "CLK")
            following = output_net(iterm.getInst()) if follows else None
            if following is not None and (following.getBTerms() or any(
                    other.isInputSignal() for other in following.getITerms())):
                upper[net.getId()] = net
                pending.append(following)
    print(f"check_rules: rule 1, {len(visited)} clock nets, {len(upper)} above the final buffer level")

    # Judge the wires of every net above the last level
    routed = [net for net in upper.values() if net.getWire() is not None]
    if not routed:
        report.notes[1].append(f"none of the {len(upper)} clock nets above the final buffer level has wires yet")
        report.judged[1] = False
        return
    report.judged[1] = True
    report.notes[1].append(f"{len(upper)} nets judged, every wire segment counts and vias down to pins are allowed")
    for net in sorted(upper.values(), key=lambda item: item.getName()):
        if net.getWire() is None:
            report.breach(1, f"net {net.getName()}", "no wires")
            continue
        for layer, box, is_via in wire_shapes(net):
            if is_via or layer in CLOCK_LAYERS:
                continue
            length = max(box[2] - box[0], box[3] - box[1])
            report.breach(1, f"net {net.getName()} wire on {layer}, {um(length, report.dbu):.3f} um",
                          report.box(*box))


def check_padding(block, report):
    # Find the masters that need a free site on each side
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = (not master.isBlock() and not is_fill(master)
                                         and len(signal_pins(master)) >= 6)
    padded = sorted(name for name, needs in masters.items() if needs)
    print(f"check_rules: rule 2, {len(padded)} masters in use have six or more signal pins")

    # Index the cells that may not stand in a padding site, row by row
    rows = sorted({row.getBBox().yMin() for row in block.getRows()})
    if not rows:
        report.notes[2].append("the layout has no rows")
        report.judged[2] = False
        return
    site = block.getRows()[0].getSite().getWidth()
    by_row = defaultdict(list)
    macros = []
    checked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.getPlacementStatus().startswith(("PLACED", "FIRM", "FIXED", "LOCKED", "COVER")):
            if masters[master.getName()]:
                report.breach(2, f"cell {inst.getName()} ({master.getName()})", "not placed")
            continue
        box = inst.getBBox()
        if master.isBlock():
            macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))
            continue
        if is_fill(master):
            continue
        first = bisect.bisect_left(rows, box.yMin())
        for index in range(first, len(rows)):
            if rows[index] >= box.yMax():
                break
            by_row[rows[index]].append((box.xMin(), box.xMax(), inst))
        if masters[master.getName()]:
            checked.append(inst)
    for cells in by_row.values():
        cells.sort(key=lambda item: item[0])
    starts = {row: [item[0] for item in cells] for row, cells in by_row.items()}

    # Look one site to the left and right of every padded cell
    for inst in checked:
        box = inst.getBBox()
        row = rows[bisect.bisect_left(rows, box.yMin())]
        cells = by_row[row]
        position = bisect.bisect_left(starts[row], box.xMin())
        windows = (("left", box.xMin() - site, box.xMin()), ("right", box.xMax(), box.xMax() + site))
        for side, low, high in windows:
            neighbours = []
            if side == "left" and position > 0:
                neighbours.append(cells[position - 1])
            if side == "right":
                after = bisect.bisect_left(starts[row], box.xMax())
                if after < len(cells):
                    neighbours.append(cells[after])
            for start, end, other in neighbours:
                if other is not inst and start < high and end > low:
                    report.breach(2, f"cell {inst.getName()} ({inst.getMaster().getName()}) {side} of it "
                                     f"{other.getName()} ({other.getMaster().getName()})",
                                  report.box(low, box.yMin(), high, box.yMax()))
            for x0, y0, x1, y1, name in macros:
                if x0 < high and x1 > low and y0 < box.yMax() and y1 > box.yMin():
                    report.breach(2, f"cell {inst.getName()} ({inst.getMaster().getName()}) {side} of it macro {name}",
                                  report.box(low, box.yMin(), high, box.yMax()))
    report.judged[2] = True
    report.notes[2].append(f"{len(checked)} cells of {len(padded)} masters judged, fill, decap and tap cells may stand "
                           f"in the free site")
    print(f"check_rules: rule 2, {len(checked)} padded cells checked, site width {um(site, report.dbu):.3f} um")


def reserved_tracks(block, tech):
    # Find every fourth met4 track from the first one in the core
    layer = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    core = block.getCoreArea()
    inside = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
    return inside, inside[::RESERVED_EVERY], layer.getWidth() // 2


def free_spans(x, half, low, high, macros):
    # Cut the macros out of the stretch from low to high of the track at x
    spans = [(low, high)]
    for macro in macros:
        if macro.xMin() < x + half and macro.xMax() > x - half:
            cut = []
            for start, end in spans:
                if macro.yMin() > start:
                    cut.append((start, min(end, macro.yMin())))
                if macro.yMax() < end:
                    cut.append((max(start, macro.yMax()), end))
            spans = [(start, end) for start, end in cut if end > start]
    return spans


def report_track_hits(report, rule, hits):
    # Report each subject once for every stretch of a track that it occupies
    for (subject, x), parts in sorted(hits.items(), key=lambda item: (item[0][1], item[0][0])):
        parts.sort()
        merged = []
        for low, high, kind, left, right in parts:
            if merged and low <= merged[-1][1]:
                last = merged[-1]
                merged[-1] = (last[0], max(last[1], high), last[2] | {kind}, min(last[3], left), max(last[4], right))
            else:
                merged.append((low, high, {kind}, left, right))
        for low, high, kinds, left, right in merged:
            report.breach(rule, f"{subject} {' and '.join(sorted(kinds))} on track x = {um(x, report.dbu):.3f} um",
                          report.box(left, low, right, high))


def check_reserved_tracks(block, tech, report):
    tracks = reserved_tracks(block, tech)
    if tracks is None:
        report.notes[3].append(f"the layout has no {RESERVED_LAYER} tracks")
        report.judged[3] = False
        return
    inside, reserved, half = tracks
    print(f"check_rules: rule 3, {len(reserved)} reserved tracks of {len(inside)} {RESERVED_LAYER} tracks in the core, "
          f"from x = {um(reserved[0], report.dbu):.3f} um" if reserved else "check_rules: rule 3, no tracks in the core")
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Collect the parts of each shape that lie on a reserved track outside the macros
    hits = defaultdict(list)

    def judge(subject, kind, box):
        x0, y0, x1, y1 = box
        first = bisect.bisect_right(reserved, x0 - half)
        for index in range(first, len(reserved)):
            x = reserved[index]
            if x - half >= x1:
                break
            for low, high in free_spans(x, half, y0, y1, macros):
                hits[(subject, x)].append((low, high, kind, max(x0, x - half), min(x1, x + half)))

    signal_wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for name, box, is_via in supply_shapes(net):
                if name == RESERVED_LAYER:
                    judge(f"supply net {net.getName()}", "via" if is_via else "wire", box)
            continue
        if net.getWire() is None:
            continue
        signal_wired += 1
        for name, box, is_via in wire_shapes(net):
            if name == RESERVED_LAYER:
                judge(f"net {net.getName()}", "via" if is_via else "wire", box)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == RESERVED_LAYER:
                    judge(f"pin {bterm.getName()}", "pin", (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    report_track_hits(report, 3, hits)
    if signal_wired == 0:
        report.notes[3].append("no signal net has wires yet, so only supply wiring and pins were judged")
        report.judged[3] = False
        return
    report.judged[3] = True
    report.notes[3].append(f"{len(reserved)} tracks judged over a band of one wire width ({um(2 * half, report.dbu):.2f} "
                           f"um), with signal and supply wires, vias and pins")
    print(f"check_rules: rule 3, {signal_wired} routed signal nets and the supply wiring judged")


class AbstractError(Exception):
    pass


def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split("#", 1)[0].split()


def check_layer_options(options, layer, name):
    # Accept the options that change only how a router spaces to the shapes, never where they lie
    while options:
        if options[0] == "EXCEPTPGNET":
            options = options[1:]
        elif options[0] in ("SPACING", "DESIGNRULEWIDTH", "MASK") and len(options) > 1:
            float(options[1])
            options = options[2:]
        else:
            raise AbstractError(f"LAYER {layer} with {' '.join(options)} in macro {name} is not read")


def read_abstract(path, name):
    # Collect the pin and obstruction shapes of one macro, in microns from its origin
    tokens = lef_tokens(path)
    for token in tokens:
        if token == "MACRO" and next(tokens, None) == name:
            break
    else:
        raise AbstractError(f"no macro {name}")
    size = None
    origin = (0.0, 0.0)
    shapes = []
    pin = None
    layer = None
    in_port = in_obs = False
    for token in tokens:
        if token == "END":
            if in_port or in_obs:
                in_port = in_obs = False
                layer = None
                continue
            label = next(tokens, None)
            if pin is not None and label == pin:
                pin = None
                continue
            if pin is None and label == name:
                return size, origin, shapes
            raise AbstractError(f"END {label} out of place in macro {name}")
        if token == "PIN" and pin is None and not in_obs:
            pin = next(tokens, None)
            continue
        if token == "PORT" and pin is not None and not in_port:
            in_port = True
            continue
        if token == "OBS" and pin is None and not in_obs:
            in_obs = True
            continue

        # Read one statement up to its semicolon
        words = [token]
        for word in tokens:
            if word == ";":
                break
            words.append(word)
        else:
            break
        if token == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif token == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif in_port or in_obs:
            if token == "LAYER":
                layer = words[1]
                check_layer_options(words[2:], layer, name)
            elif token in ("RECT", "POLYGON"):
                values = [word for word in words[1:] if word not in ("(", ")")]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                numbers = [float(value) for value in values]
                if layer is None:
                    raise AbstractError(f"{token} before any LAYER in macro {name}")
                if token == "RECT" and len(numbers) == 4:
                    shapes.append((pin, layer, numbers, None))
                elif token == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
                    shapes.append((pin, layer, None, list(zip(numbers[0::2], numbers[1::2]))))
                else:
                    raise AbstractError(f"{token} with {len(numbers)} numbers in macro {name}")
            elif token not in ("WIDTH", "CLASS"):
                raise AbstractError(f"{token} shapes in macro {name} are not read")
    raise AbstractError(f"the file ends inside macro {name}")


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def clip_polygon(points, window):
    # Clip against each edge of the window in turn, which is exact for a rectangular window
    x0, y0, x1, y1 = window
    edges = ((0, x0, True), (0, x1, False), (1, y0, True), (1, y1, False))
    for axis, limit, above in edges:
        inside = (lambda point: point[axis] >= limit) if above else (lambda point: point[axis] <= limit)
        clipped = []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if inside(point) != inside(previous):
                share = (limit - previous[axis]) / (point[axis] - previous[axis])
                crossing = [previous[0] + share * (point[0] - previous[0]),
                            previous[1] + share * (point[1] - previous[1])]
                crossing[axis] = limit
                clipped.append(tuple(crossing))
            if inside(point):
                clipped.append(point)
        points = clipped
        if not points:
            break
    return points


def overlap_part(box, points, window):
    # Give the area and the bounding box of the part of a shape inside a window, or None
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    if x1 <= x0 or y1 <= y0:
        return None
    if points is None:
        return (x1 - x0) * (y1 - y0), (x0, y0, x1, y1)
    clipped = clip_polygon(points, window)
    area = polygon_area(clipped) if len(clipped) >= 3 else 0
    if area <= 0:
        return None
    return area, (min(x for x, _ in clipped), min(y for _, y in clipped),
                  max(x for x, _ in clipped), max(y for _, y in clipped))


def check_abstract(block, tech, report, path):
    started = time.monotonic()
    dbu = report.dbu
    die = block.getDieArea()

    def unjudged(checks, note):
        for check in checks:
            report.notes[check].append(note)
            report.judged[check] = False

    # Read the abstract and place its shapes on the die
    try:
        size, origin, shapes = read_abstract(path, block.getName())
    except (AbstractError, ValueError, IndexError, OSError) as error:
        unjudged(ABSTRACT_CHECKS, f"{path.name} cannot be read: {error}")
        return
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    if size is None or (round(size[0] * dbu), round(size[1] * dbu)) != (width, height):
        unjudged(ABSTRACT_CHECKS, f"the size of the abstract, {size}, is not that of the die, "
                                  f"{um(width, dbu):.3f} by {um(height, dbu):.3f} um")
        return

    def place(x, y):
        return die.xMin() + round((x + origin[0]) * dbu), die.yMin() + round((y + origin[1]) * dbu)

    placed = []
    for pin, layer, rect, points in shapes:
        subject = "obstruction" if pin is None else f"pin {pin}"
        if rect is not None:
            x0, y0 = place(rect[0], rect[1])
            x1, y1 = place(rect[2], rect[3])
            placed.append((subject, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), None))
        else:
            corners = [place(x, y) for x, y in points]
            box = (min(x for x, _ in corners), min(y for _, y in corners),
                   max(x for x, _ in corners), max(y for _, y in corners))
            placed.append((subject, layer, box, corners))
    pins = {pin for pin, _, _, _ in shapes if pin is not None}
    obstructions = [shape for shape in placed if shape[0] == "obstruction"]
    layers = {layer for _, layer, _, _ in obstructions}
    print(f"check_rules: abstract {path}, {len(pins)} pins, {len(obstructions)} obstruction shapes on "
          f"{len(layers)} layers, read in {time.monotonic() - started:.0f} s")
    if not pins or not obstructions:
        unjudged(ABSTRACT_CHECKS, f"the abstract has {len(pins)} pins and {len(obstructions)} obstruction shapes")
        return

    # Judge the reserved met4 tracks as on the layout, against obstructions and pins
    tracks = reserved_tracks(block, tech)
    if tracks is None:
        unjudged(["abstract rule 3"], f"the layout has no {RESERVED_LAYER} tracks")
    else:
        _, reserved, half = tracks
        macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
        hits = defaultdict(list)
        judged = 0
        for subject, layer, box, points in placed:
            if layer != RESERVED_LAYER:
                continue
            judged += 1
            first = bisect.bisect_right(reserved, box[0] - half)
            for index in range(first, len(reserved)):
                x = reserved[index]
                if x - half >= box[2]:
                    break
                for low, high in free_spans(x, half, box[1], box[3], macros):
                    part = overlap_part(box, points, (x - half, low, x + half, high))
                    if part is not None:
                        left, bottom, right, top = part[1]
                        kind = "rectangle" if points is None else "polygon"
                        hits[(subject, x)].append((bottom, top, kind, left, right))
        report_track_hits(report, "abstract rule 3", hits)
        report.judged["abstract rule 3"] = True
        report.notes["abstract rule 3"].append(f"{len(reserved)} tracks judged against {judged} {RESERVED_LAYER} "
                                               f"shapes of obstructions and pins")
        print(f"check_rules: abstract rule 3, {judged} {RESERVED_LAYER} shapes judged")

    # Find the keep-out, the hard placement blockage in the northeast corner
    corner = [blockage.getBBox() for blockage in block.getBlockages()
              if not blockage.isSoft() and blockage.getBBox().xMax() == die.xMax()
              and blockage.getBBox().yMax() == die.yMax()]
    if len(corner) != 1:
        unjudged(["abstract keep-out", "abstract outline"],
                 f"the layout has {len(corner)} hard placement blockages at the northeast corner, not one")
        return
    keepout = (corner[0].xMin(), corner[0].yMin(), corner[0].xMax(), corner[0].yMax())

    # Look for any shape in the keep-out, the overlap shape too
    for subject, layer, box, points in placed:
        part = overlap_part(box, points, keepout)
        if part is not None:
            report.breach("abstract keep-out", f"{subject} on {layer}", report.box(*part[1]))
    report.judged["abstract keep-out"] = True
    report.notes["abstract keep-out"].append(f"keep-out {report.box(*keepout)} judged against {len(placed)} shapes "
                                             f"of obstructions and pins")
    print(f"check_rules: abstract keep-out, {len(placed)} shapes judged")

    # Sum the overlap shapes over the die, which must come to the die less the keep-out
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    overlaps = [(box, points) for subject, layer, box, points in obstructions if layer == OVERLAP_LAYER]
    expected = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    total = sum((box[2] - box[0]) * (box[3] - box[1]) if points is None else polygon_area(points)
                for box, points in overlaps)
    inside = sum(part[0] for part in (overlap_part(box, points, outline) for box, points in overlaps) if part)
    if not overlaps:
        report.breach("abstract outline", f"no obstruction on layer {OVERLAP_LAYER}", report.box(*outline))
    else:
        if total - inside >= 1:
            report.breach("abstract outline", f"overlap shapes reach {(total - inside) / dbu / dbu:.3f} um2 "
                                              f"beyond the die", report.box(*outline))
        if abs(inside - expected) >= 1:
            report.breach("abstract outline", f"overlap shapes cover {inside / dbu / dbu:.3f} um2 of the die, "
                                              f"not the {expected / dbu / dbu:.3f} um2 of the block less the keep-out",
                          report.box(*outline))
    report.judged["abstract outline"] = True
    counted = f"{len(overlaps)} overlap shape{'' if len(overlaps) == 1 else 's'}"
    report.notes["abstract outline"].append(f"{counted} over {inside / dbu / dbu:.3f} um2 of the die, against "
                                            f"{expected / dbu / dbu:.3f} um2 of the block less the keep-out")
    print(f"check_rules: abstract outline, {counted} judged")


def main():
    parser = argparse.ArgumentParser(description="Report every breach of the three manufacturability rules.")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="placed or routed layout")
    parser.add_argument("--lef", type=Path, action="append", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--clock", action="append", help="clock port (default clk and axil_clk)")
    parser.add_argument("--report", type=Path, default=ROOT / "build" / "checks" / "rules.rpt")
    parser.add_argument("--placed", action="store_true",
                        help="the layout is not routed yet: rules 1 and 3 may be left unjudged")
    parser.add_argument("--abstract", type=Path,
                        help="LEF abstract of the layout, judged for rule 3, the keep-out and its overlap shape")
    args = parser.parse_args()
    started = time.monotonic()
    if args.abstract:
        CHECKS.update(ABSTRACT_CHECKS)

    # Read the layout
    lefs = args.lef or DEFAULT_LEFS
    for path in lefs + [args.def_path] + ([args.abstract] if args.abstract else []):
        if not path.is_file():
            abort(f"missing {path}")
    tech = Tech()
    for path in lefs:
        tech.readLef(str(path))
    design = Design(tech)
    design.readDef(str(args.def_path))
    block = design.getBlock()
    if block is None:
        abort(f"no design in {args.def_path}")
    dbu = block.getDbUnitsPerMicron()
    print(f"check_rules: {args.def_path}, {len(block.getInsts())} instances, {len(block.getNets())} nets, "
          f"read in {time.monotonic() - started:.0f} s")

    # Judge the three rules
    report = Report(dbu)
    check_clock_layers(block, report, args.clock or ["clk", "axil_clk"])
    check_padding(block, report)
    check_reserved_tracks(block, tech.getDB().getTech(), report)
    if args.abstract:
        check_abstract(block, tech.getDB().getTech(), report, args.abstract)

    # Write every breach with its rule and place
    args.report.parent.mkdir(parents=True, exist_ok=True)
    title = f"Manufacturability rules of {args.def_path.name}"
    lines = [title + (f" and its abstract {args.abstract.name}" if args.abstract else ""), ""]
    for rule, text in CHECKS.items():
        count = len(report.breaches[rule])
        state = "judged" if report.judged.get(rule) else "not judged"
        lines.append(f"{label(rule)}: {text}: {count} breach{'' if count == 1 else 'es'}, {state}")
        for note in report.notes[rule]:
            lines.append(f"{label(rule)}: note: {note}")
    lines.append("")
    lines.append("rule  place (um)  breach")
    for rule in CHECKS:
        for subject, place in report.breaches[rule]:
            lines.append(f"{rule}  {place}  {subject}")
    args.report.write_text("\n".join(lines) + "\n")

    # Count per rule, and fail on a breach or on a rule left unjudged
    passed = failed = skipped = 0
    for rule, text in CHECKS.items():
        count = len(report.breaches[rule])
        for note in report.notes[rule]:
            print(f"check_rules: {label(rule)}: {note}")
        for subject, place in report.breaches[rule][:5]:
            print(f"check_rules: {label(rule)} breach: {subject} at {place}")
        if count:
            print(f"check_rules: FAIL {label(rule)}, {count} breach{'es' if count > 1 else ''} ({text})")
            failed += 1
        elif not report.judged.get(rule):
            if args.placed and rule in RULES:
                print(f"check_rules: SKIP {label(rule)}, not judged before routing ({text})")
                skipped += 1
            else:
                print(f"check_rules: FAIL {label(rule)}, not judged ({text})")
                failed += 1
        else:
            print(f"check_rules: PASS {label(rule)}, 0 breaches ({text})")
            passed += 1
    print(f"check_rules: report in {args.report}, {time.monotonic() - started:.0f} s")
    print(f"check_rules: {'PASS' if failed == 0 else 'FAIL'}")
    print(f"{passed} passed, {failed} failed" + (f", {skipped} skipped" if skipped else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
