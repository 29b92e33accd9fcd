#!/usr/bin/env python3
# Cover abstract

import argparse
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLY_LAYER = "met5"
OVERLAP_LAYER = "OVERLAP"
SUPPLY = ("POWER", "GROUND")


def fail(message):
    print(f"abstract_cover: {message}")
    print("abstract_cover: FAIL")
    sys.exit(1)


# Start again inside OpenROAD's Python, which brings the database reader
sys.path.insert(0, str(ROOT / "scripts"))
from layout_reader import Shapes, enter_openroad, grow, overlaps, rect  # noqa: E402

enter_openroad(__file__, "ABSTRACT_COVER_INSIDE", fail)
import odb  # noqa: E402
import check_rules  # noqa: E402


def microns(value, dbu):
    text = f"{value / dbu:.{len(str(dbu)) - 1}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def subtract(region, holes):
    # Sweep the region from west to east and close a rectangle wherever its
    # stretch of y changes, so that the pieces never overlap
    edges = sorted({x for box in region + holes for x in (box[0], box[2])})
    starts = defaultdict(list)
    for box in holes:
        starts[box[0]].append(box)
    active = []
    pieces = []
    running = {}
    for left, right in zip(edges, edges[1:]):
        active = [box for box in active if box[2] > left] + starts.get(left, [])
        spans = []
        for low, high in sorted((box[1], box[3]) for box in region if box[0] <= left and box[2] >= right):
            if spans and low <= spans[-1][1]:
                spans[-1] = (spans[-1][0], max(spans[-1][1], high))
            else:
                spans.append((low, high))
        for low, high in sorted((box[1], box[3]) for box in active):
            cut = []
            for start, end in spans:
                if low > start:
                    cut.append((start, min(end, low)))
                if high < end:
                    cut.append((max(start, high), end))
            spans = [(start, end) for start, end in cut if end > start]
        current = {}
        for span in spans:
            current[span] = running.pop(span, left)
        for (low, high), start in running.items():
            pieces.append((start, low, left, high))
        running = current
    for (low, high), start in running.items():
        pieces.append((start, low, edges[-1], high))
    return sorted(pieces)


def transformed(inst, box):
    # Move a master shape onto the die through the instance's placement
    transform = inst.getTransform()
    corners = []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.x(), point.y()))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def master_shapes(inst):
    master = inst.getMaster()
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            yield box.getTechLayer().getName(), transformed(inst, box), None
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    iterm = inst.findITerm(mterm.getName())
                    yield box.getTechLayer().getName(), transformed(inst, box), iterm.getNet() if iterm else None


def main():
    parser = argparse.ArgumentParser(description="Write the block's cover abstract from the routed layout.")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed layout")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--abstract", type=Path, required=True, help="abstract to write")
    parser.add_argument("--antenna", type=Path, required=True,
                        help="the router's own abstract of the layout, whose pin antenna figures are copied")
    args = parser.parse_args()
    started = time.monotonic()

    # Take each pin's antenna figures from the router's own abstract, which computes them
    # from the wires and gates behind the pin
    if not args.antenna.is_file():
        fail(f"missing {args.antenna}")
    antenna = {}
    pin = None
    for line in args.antenna.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            antenna[pin] = []
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and words and words[0].startswith("ANTENNA"):
            antenna[pin].append(line.strip())
    if not any(antenna.values()):
        fail(f"no pin antenna figures in {args.antenna}")

    # Read the layout
    for path in args.lef + [args.def_path]:
        if not path.is_file():
            fail(f"missing {path}")
    database = odb.dbDatabase.create()
    for path in args.lef:
        odb.read_lef(database, str(path))
    chip = odb.read_def(database.getTech(), str(args.def_path))
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"no design in {args.def_path}")
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    print(f"abstract_cover: {args.def_path}, read in {time.monotonic() - started:.0f} s")

    # Find the keep-out, the hard placement blockage in the northeast corner
    corner = [rect(blockage.getBBox()) for blockage in block.getBlockages()
              if not blockage.isSoft() and blockage.getBBox().xMax() == die[2] and blockage.getBBox().yMax() == die[3]]
    if len(corner) != 1:
        fail(f"{len(corner)} hard placement blockages at the northeast corner of the die, not one")
    keepout = corner[0]
    if not (die[0] < keepout[0] and die[1] < keepout[1]):
        fail("the keep-out spans the whole width or height of the die")
    region = [(die[0], die[1], die[2], keepout[1]), (die[0], keepout[1], keepout[0], die[3])]
    print(f"abstract_cover: keep-out ({microns(keepout[0], dbu)} {microns(keepout[1], dbu)}) "
          f"({microns(keepout[2], dbu)} {microns(keepout[3], dbu)}) um")

    # Take the routing and cut layers below the supply layer
    cover_layers = []
    for layer in tech.getLayers():
        if layer.getName() == SUPPLY_LAYER:
            break
        if layer.getType() in ("ROUTING", "CUT"):
            cover_layers.append(layer)
    track_layer = tech.findLayer(check_rules.RESERVED_LAYER)
    if tech.findLayer(SUPPLY_LAYER) is None or track_layer not in cover_layers:
        fail(f"the technology has no {SUPPLY_LAYER} above {check_rules.RESERVED_LAYER}")
    holes = {layer.getName(): [] for layer in cover_layers}

    # Notch every signal pin on its own layer, grown by the layer's spacing out to the die edge
    pins = []
    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        if bterm.getSigType() in SUPPLY:
            continue
        shapes = [(box.getTechLayer(), rect(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            fail(f"pin {bterm.getName()} has no shape")
        for layer, box in shapes:
            if layer.getName() not in holes or layer.getType() != "ROUTING":
                fail(f"pin {bterm.getName()} is on {layer.getName()}, which the cover does not hold")
            touched = [side for side, reached in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                                  ("south", box[1] == die[1]), ("north", box[3] == die[3])) if reached]
            if len(touched) != 1:
                fail(f"pin {bterm.getName()} touches {len(touched)} die edges, not one")
            notch = list(grow(box, layer.getSpacing()))
            index = {"west": 0, "south": 1, "east": 2, "north": 3}[touched[0]]
            notch[index] = die[index]
            holes[layer.getName()].append((clip(notch, die), bterm.getNet()))
        pins.append((bterm, shapes))
    print(f"abstract_cover: {len(pins)} signal pins, " + ", ".join(
        f"{len(items)} on {name}" for name, items in holes.items() if items))

    # Open every stretch of a reserved track that the rule report judges free, one
    # wire wide plus the spacing on each side
    tracks = check_rules.reserved_tracks(block, tech)
    if tracks is None or not tracks[1]:
        fail(f"the layout has no reserved {track_layer.getName()} tracks")
    _, reserved, half = tracks
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    spacing = track_layer.getSpacing()
    width = track_layer.getWidth()
    stretches = 0
    for x in reserved:
        for low, high in check_rules.free_spans(x, half, die[1], die[3], macros):
            band = clip((x - half - spacing, low, x - half + width + spacing, high), die)
            holes[track_layer.getName()].append((band, None))
            stretches += 1
    print(f"abstract_cover: {stretches} free stretches on {len(reserved)} reserved {track_layer.getName()} tracks, "
          f"open {microns(width + 2 * spacing, dbu)} um wide")

    # Find the spacing that a drawn shape needs beyond the layer's least one, which
    # is all that the cover asks of the router
    extras = {}

    def extra(name, box):
        size = (name, min(box[2] - box[0], box[3] - box[1]), max(box[2] - box[0], box[3] - box[1]))
        if size not in extras:
            layer = tech.findLayer(name)
            extras[size] = layer.getSpacing(size[1], size[2]) - layer.getSpacing()
        return extras[size]

    def covered(box):
        return (die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
                and not overlaps(box, keepout))

    # Gather the drawn shapes on the layers that have openings, and on the supply
    # layer, and hold every wire under the cover with its extra spacing
    watched = {name for name, items in holes.items() if items} | {SUPPLY_LAYER}
    routing = {layer.getName() for layer in cover_layers if layer.getType() == "ROUTING"}
    drawn = []
    signal_supply = 0
    uncovered = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            shapes = check_rules.supply_shapes(net)
        elif net.getWire() is not None:
            shapes = check_rules.wire_shapes(net)
        else:
            continue
        for name, box, is_via in shapes:
            if name == SUPPLY_LAYER and net.getSigType() not in SUPPLY:
                signal_supply += 1
            if name in routing and not covered(grow(box, extra(name, box))):
                uncovered.append(f"{net.getName()} on {name} at ({microns(box[0], dbu)} {microns(box[1], dbu)})")
            if name in watched:
                drawn.append((name, box, net, "via" if is_via else "wire"))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in watched:
                    drawn.append((box.getTechLayer().getName(), rect(box), bterm.getNet(), "pin"))
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            layers = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
            layers |= {box.getTechLayer().getName() for mterm in master.getMTerms() for mpin in mterm.getMPins()
                       for box in mpin.getGeometry() if box.getTechLayer()}
            masters[master.getName()] = bool(layers & watched)
        if masters[master.getName()]:
            for name, box, net in master_shapes(inst):
                if name in watched:
                    drawn.append((name, box, net, "cell"))
    if signal_supply:
        fail(f"signal nets have {signal_supply} shapes on {SUPPLY_LAYER}")
    if uncovered:
        fail(f"{len(uncovered)} wires reach out of the cover or too near its edge, the first {uncovered[0]}")
    print(f"abstract_cover: {len(drawn)} drawn shapes on {', '.join(sorted(watched))}")

    # Hold every drawn shape out of the openings, a wide one by its extra spacing
    # too, because the cover gives the router only the layer's least spacing
    openings = {name: Shapes(items) for name, items in holes.items() if items}
    intrusions = []
    for name, box, net, _ in drawn:
        if name not in openings:
            continue
        for opening, owner in openings[name].near(grow(box, extra(name, box))):
            if owner is None or net is None or owner.getId() != net.getId():
                intrusions.append(f"{net.getName() if net else 'a macro'} on {name} at "
                                  f"({microns(box[0], dbu)} {microns(box[1], dbu)}) "
                                  f"({microns(box[2], dbu)} {microns(box[3], dbu)})")
    if intrusions:
        for line in intrusions[:10]:
            print(f"abstract_cover: opening holds {line}")
        fail(f"{len(intrusions)} drawn shapes lie in the openings of the cover")

    # Take every supply strap as a shape of its supply pin, and hold every other
    # supply-layer shape inside a strap of its own net
    straps = defaultdict(list)
    for name, box, net, kind in drawn:
        if name == SUPPLY_LAYER and kind == "wire" and net.getSigType() in SUPPLY:
            straps[net.getName()].append(box)
    loose = [box for name, box, net, _ in drawn if name == SUPPLY_LAYER
             and not any(strap[0] <= box[0] and strap[1] <= box[1] and strap[2] >= box[2] and strap[3] >= box[3]
                         for strap in straps.get(net.getName() if net else "", []))]
    if loose:
        fail(f"{len(loose)} shapes on {SUPPLY_LAYER} lie outside the supply straps, the first at {loose[0]}")
    supplies = []
    for net_name in sorted(straps):
        net = block.findNet(net_name)
        bterms = list(net.getBTerms())
        if len(bterms) != 1:
            fail(f"supply net {net_name} has {len(bterms)} pins, not one")
        supplies.append((bterms[0], net.getSigType(), sorted(set(straps[net_name]))))
    if sorted(use for _, use, _ in supplies) != sorted(SUPPLY):
        fail(f"the straps on {SUPPLY_LAYER} belong to {[use for _, use, _ in supplies]}, not one power and one ground")
    print("abstract_cover: " + ", ".join(f"{len(boxes)} {SUPPLY_LAYER} straps of {bterm.getName()}"
                                         for bterm, _, boxes in supplies))

    # Cover each layer over the block less the keep-out, less its openings
    covers = []
    for layer in cover_layers:
        pieces = subtract(region, [box for box, _ in holes[layer.getName()]])
        covers.append((layer, pieces))
    print("abstract_cover: cover of " + ", ".join(f"{len(pieces)} on {layer.getName()}" for layer, pieces in covers))

    # Write the abstract, with the overlap shape last because a reader whose
    # technology has no overlap layer drops the rest of the section from there on
    def text(box):
        return " ".join(microns(value - die[index % 2], dbu) for index, value in enumerate(box))

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"  DATABASE MICRONS {dbu} ;",
             "END UNITS", "", f"MACRO {block.getName()}", "  CLASS BLOCK ;", f"  FOREIGN {block.getName()} 0 0 ;",
             "  ORIGIN 0 0 ;", f"  SIZE {microns(die[2] - die[0], dbu)} BY {microns(die[3] - die[1], dbu)} ;"]
    for bterm, shapes in pins:
        if bterm.getName() not in antenna:
            fail(f"pin {bterm.getName()} is not in {args.antenna}")
        lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {bterm.getSigType()} ;"]
        lines += [f"    {figure}" for figure in antenna[bterm.getName()]]
        lines.append("    PORT")
        for layer, box in shapes:
            lines += [f"      LAYER {layer.getName()} ;", f"        RECT {text(box)} ;"]
        lines += ["    END", f"  END {bterm.getName()}"]
    for bterm, use, boxes in supplies:
        lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {use} ;"]
        for box in boxes:
            lines += ["    PORT", f"      LAYER {SUPPLY_LAYER} ;", f"        RECT {text(box)} ;", "    END"]
        lines.append(f"  END {bterm.getName()}")

    # Give each metal cover the layer's least width for its spacing. The cover stands
    # for the drawn shapes, which are narrower, and a router that took its own width
    # would keep the wide-metal spacing and find no room in the openings.
    lines.append("  OBS")
    for layer, pieces in covers:
        if layer.getType() == "ROUTING":
            lines.append(f"    LAYER {layer.getName()} DESIGNRULEWIDTH {microns(layer.getWidth(), dbu)} ;")
        else:
            lines.append(f"    LAYER {layer.getName()} ;")
        lines += [f"      RECT {text(box)} ;" for box in pieces]
    outline = [(die[0], die[1]), (die[2], die[1]), (die[2], keepout[1]), (keepout[0], keepout[1]),
               (keepout[0], die[3]), (die[0], die[3])]
    lines += [f"    LAYER {OVERLAP_LAYER} ;", f"      POLYGON {' '.join(text(point) for point in outline)} ;"]
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY"]

    args.abstract.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.abstract.with_name(args.abstract.name + ".new")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(args.abstract)
    shapes = sum(len(pieces) for _, pieces in covers)
    print(f"abstract_cover: wrote {args.abstract}, {args.abstract.stat().st_size / 1e6:.2f} MB, {len(pins)} signal "
          f"pins ({sum(1 for bterm, _ in pins if antenna[bterm.getName()])} with antenna figures), "
          f"{sum(len(boxes) for _, _, boxes in supplies)} supply shapes, {shapes} cover shapes, "
          f"{time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
