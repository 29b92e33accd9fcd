#!/usr/bin/env python3
# Abstract access check

import argparse
import os
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACK_FILE = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "make_tracks.tcl"
BAD_DIR = ROOT / "build" / "checks" / "abstract"
SUPPLY_LAYER = "met5"
OVERLAP_LAYER = "OVERLAP"
SUPPLY = ("POWER", "GROUND")
# Statements read in each section of the abstract. The database reads the pin
# antenna figures into its antenna models, and the check judges none of them.
ANTENNA_STATEMENTS = ("ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                      "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR",
                      "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
STATEMENTS = {None: ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"), "UNITS": ("DATABASE",),
              "MACRO": ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"), "PIN": ("DIRECTION", "USE", *ANTENNA_STATEMENTS),
              "PORT": ("LAYER", "RECT", "POLYGON"), "OBS": ("LAYER", "RECT", "POLYGON")}
CHECKS = {
    "access": "every signal pin reachable from outside the block on its own layer",
    "tracks": "every free stretch of a reserved met4 track open over its full width",
    "supply": "met5 shapes are supply pins only",
}


def abort(message):
    print(f"check_abstract: {message}")
    print("check_abstract: FAIL")
    sys.exit(1)


# Start again inside OpenROAD's Python, which brings the database reader
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import Shapes, enter_openroad, grow, overlaps, rect  # noqa: E402

enter_openroad(__file__, "CHECK_ABSTRACT_INSIDE", abort)
import odb  # noqa: E402
import check_rules  # noqa: E402


def text(box, dbu):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / dbu for value in box))


def read_tracks(path, dbu):
    # Read the kit's track grid, layer by layer, in database units
    tracks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "make_tracks" or len(words) != 10:
            raise ValueError(f"{path.name}: unparsed line: {line}")
        options = dict(zip(words[2::2], words[3::2]))
        try:
            tracks[words[1]] = {axis: (round(float(options[f"-{axis}_offset"]) * dbu),
                                       round(float(options[f"-{axis}_pitch"]) * dbu)) for axis in "xy"}
        except (KeyError, ValueError):
            raise ValueError(f"{path.name}: unparsed line: {line}") from None
    if not tracks:
        raise ValueError(f"{path.name} has no tracks")
    return tracks


def tally(path):
    # Count the shapes of the file by pin or obstruction and by layer, and list
    # every statement that the check does not read
    areas = defaultdict(list)
    polygons = defaultdict(list)
    unread = []
    stack = []
    layer = None
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for word in line.split("#", 1)[0].split():
            words.append(word)
            top = stack[-1][0] if stack else None
            if words[0] == "END":
                if top in ("PORT", "OBS"):
                    stack.pop()
                    layer = None
                    words = []
                elif len(words) == 2:
                    if top is not None and words[1] == stack[-1][1]:
                        stack.pop()
                    elif top is None and words[1] == "LIBRARY":
                        stack.append(("LIBRARY", None))
                    else:
                        unread.append(f"line {number}: END {words[1]} out of place")
                    words = []
                continue
            if words[0] in ("UNITS", "PORT", "OBS") and len(words) == 1:
                if (words[0], top) in (("UNITS", None), ("PORT", "PIN"), ("OBS", "MACRO")):
                    stack.append((words[0], "UNITS" if words[0] == "UNITS" else None))
                else:
                    unread.append(f"line {number}: {words[0]} out of place")
                words = []
                continue
            if words[0] in ("MACRO", "PIN") and len(words) == 2:
                if (words[0], top) in (("MACRO", None), ("PIN", "MACRO")):
                    stack.append((words[0], words[1]))
                else:
                    unread.append(f"line {number}: {words[0]} out of place")
                words = []
                continue
            if word != ";":
                continue

            # Judge one statement up to its semicolon
            keyword = words[0]
            owner = "OBS" if top == "OBS" else stack[-2][1] if top == "PORT" else None
            if keyword not in STATEMENTS.get(top, ()):
                unread.append(f"line {number}: {keyword} is not read here")
            elif keyword == "LAYER":
                try:
                    if len(words) < 3:
                        raise ValueError("no layer")
                    check_rules.check_layer_options(words[2:-1], words[1], "")
                    layer = words[1]
                except (check_rules.AbstractError, ValueError):
                    unread.append(f"line {number}: {' '.join(words)}")
            elif keyword in ("RECT", "POLYGON"):
                try:
                    numbers = [float(value) for value in words[1:-1]]
                except ValueError:
                    numbers = []
                if layer is None or (keyword == "RECT" and len(numbers) != 4) or \
                        (keyword == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2)):
                    unread.append(f"line {number}: {' '.join(words)}")
                elif keyword == "RECT":
                    areas[(owner, layer)].append(abs(numbers[2] - numbers[0]) * abs(numbers[3] - numbers[1]))
                else:
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    polygons[(owner, layer)].append(check_rules.polygon_area(points))
            words = []
    if words or stack != [("LIBRARY", None)]:
        unread.append(f"the file ends inside {stack[-1][0]}" if stack and stack[-1][0] != "LIBRARY"
                      else "the file ends without END LIBRARY")
    return areas, polygons, unread


def read_abstract(tech_lef, path, name):
    # Read the technology and then the abstract into a database of their own
    database = odb.dbDatabase.create()
    odb.read_lef(database, str(tech_lef))
    tech = database.getTech()
    if tech is None:
        raise ValueError(f"{tech_lef} gives no technology")

    # Define the overlap layer that the chip's technology is expected to carry, so
    # that the reader keeps the overlap shape instead of dropping it with a warning
    if tech.findLayer(OVERLAP_LAYER) is None:
        odb.dbTechLayer_create(tech, OVERLAP_LAYER, OVERLAP_LAYER)
    library = odb.read_lef(database, str(path))
    master = library.findMaster(name) if library else None
    if master is None:
        raise ValueError(f"{path} has no macro {name}")
    return database, tech, master


def compare(master, areas, polygons, dbu):
    # Hold the database to the file, layer by layer, so that nothing was dropped. The
    # reader cuts a polygon into rectangles, so a layer with polygons is held by area.
    problems = []
    boxes = defaultdict(list)
    for box in master.getObstructions():
        boxes[("OBS", box.getTechLayer().getName() if box.getTechLayer() else None)].append(rect(box))
    shapes = defaultdict(list)
    for polygon in master.getPolygonObstructions():
        shapes[("OBS", polygon.getTechLayer().getName())].append(polygon)
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes[(mterm.getName(), box.getTechLayer().getName() if box.getTechLayer() else None)].append(rect(box))
    for key in sorted(set(areas) | set(polygons) | set(boxes), key=str):
        read = boxes.get(key, [])
        written = areas.get(key, [])
        if key in polygons:
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in read) / dbu / dbu
            expected = sum(written) + sum(polygons[key])
            if len(shapes.get(key, [])) != len(polygons[key]) or abs(area - expected) > 1e-6 * max(1.0, expected):
                problems.append(f"{key[0]} on {key[1]}: {len(polygons[key])} polygons and {len(written)} "
                                f"rectangles over {expected:.3f} um2 in the file, {len(shapes.get(key, []))} "
                                f"polygons and {len(read)} rectangles over {area:.3f} um2 read")
        elif len(read) != len(written):
            problems.append(f"{key[0]} on {key[1]}: {len(written)} rectangles in the file, {len(read)} read")
    return problems


def reserved_stretches(block, tech):
    # Find the free stretches of the reserved tracks as the rule report does
    tracks = check_rules.reserved_tracks(block, tech)
    if tracks is None:
        return None, []
    _, reserved, half = tracks
    die = block.getDieArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    stretches = []
    for x in reserved:
        for low, high in check_rules.free_spans(x, half, die.yMin(), die.yMax(), macros):
            stretches.append((x - die.xMin(), low - die.yMin(), high - die.yMin()))
    return half, stretches


def effective_width(box, rule_width):
    # A router spaces to an obstruction by its design rule width where it has one
    return rule_width if rule_width >= 0 else min(box[2] - box[0], box[3] - box[1])


def check(path, args, layout):
    block, half, stretches, tracks = layout
    failures = []
    counted = {}
    started = time.monotonic()

    def failed(kind, message):
        failures.append((kind, message))

    # Read the abstract, and hold what the database read to the file
    if not path.is_file():
        return [("read", f"missing {path}")], counted
    areas, polygons, unread = tally(path)
    for line in unread:
        failed("read", f"unparsed: {line}")

    # Keep a broken file from the database reader, which aborts on some of them
    if any(line.startswith("the file ends") for line in unread):
        return failures, counted
    try:
        database, tech, master = read_abstract(args.lef[0], path, block.getName())
    except (ValueError, OSError) as error:
        return failures + [("read", str(error))], counted
    dbu = tech.getDbUnitsPerMicron()
    for problem in compare(master, areas, polygons, dbu):
        failed("read", f"not read as written: {problem}")
    die = block.getDieArea()
    if master.getType() != "BLOCK" or (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()) or \
            tuple(master.getOrigin()) != (0, 0):
        failed("read", f"macro {master.getName()} is {master.getType()} of {master.getWidth() / dbu} by "
                       f"{master.getHeight() / dbu} um at origin {master.getOrigin()}, not a block the size of the die")
    width, height = master.getWidth(), master.getHeight()
    print(f"check_abstract: {path}, {sum(len(items) for items in areas.values())} rectangles and "
          f"{sum(len(items) for items in polygons.values())} polygons read in {time.monotonic() - started:.1f} s")

    # Sort the obstructions by layer, with the width that the router spaces to
    obstructions = defaultdict(list)
    for box in master.getObstructions():
        layer = box.getTechLayer()
        obstructions[layer.getName()].append((rect(box), effective_width(rect(box), box.getDesignRuleWidth())))
    indexed = {name: Shapes(items) for name, items in obstructions.items()}
    largest = max(width, height)
    widest = {layer.getName(): max(layer.getSpacing(largest, largest), layer.getSpacing())
              for layer in tech.getLayers() if layer.getType() == "ROUTING"}

    # Reach every signal pin from the die edge on its own layer
    signal = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in SUPPLY]
    reached = 0
    for mterm in sorted(signal, key=lambda item: item.getName()):
        reasons = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                shape = rect(box)
                name = layer.getName()
                edges = [edge for edge, touched in (("west", shape[0] == 0), ("east", shape[2] == width),
                                                    ("south", shape[1] == 0), ("north", shape[3] == height))
                         if touched]
                if layer.getType() != "ROUTING":
                    reasons.append(f"shape on {name}, not a routing layer")
                    continue
                if len(edges) != 1:
                    reasons.append(f"shape {text(shape, dbu)} on {name} touches {len(edges)} die edges, not one")
                    continue
                edge = edges[0]
                size = min(shape[2] - shape[0], shape[3] - shape[1])
                if size < layer.getWidth():
                    reasons.append(f"shape on {name} is {size / dbu:.3f} um wide, below {layer.getWidth() / dbu} um")
                    continue

                # Hold the centre to the kit's track across the direction of entry
                axis = "y" if edge in ("west", "east") else "x"
                twice = shape[1] + shape[3] if axis == "y" else shape[0] + shape[2]
                if name not in tracks:
                    reasons.append(f"{name} has no tracks in the kit")
                    continue
                offset, pitch = tracks[name][axis]
                if (twice - 2 * offset) % (2 * pitch):
                    reasons.append(f"centre {axis} = {twice / 2 / dbu:.3f} um is off the kit's {name} tracks "
                                   f"({offset / dbu} + {pitch / dbu} i um)")
                    continue

                # Keep every obstruction of the layer a spacing away from the pin, which
                # reaches the edge and so is its own way out
                length = max(shape[2] - shape[0], shape[3] - shape[1])
                blocked = []
                for obstruction, rule_width in indexed.get(name, Shapes([])).near(grow(shape, widest[name])):
                    spacing = layer.getSpacing(max(rule_width, size), length)
                    if overlaps(grow(shape, spacing), obstruction):
                        blocked.append(f"obstruction {text(obstruction, dbu)} within {spacing / dbu:.3f} um")
                if blocked:
                    reasons.append(f"shape {text(shape, dbu)} on {name}: {blocked[0]}"
                                   + (f" and {len(blocked) - 1} more" if len(blocked) > 1 else ""))
                    continue
                reasons = None
                break
            if reasons is None:
                break
        if reasons is None:
            reached += 1
        else:
            failed("access", f"pin {mterm.getName()} has no access from outside: "
                             + ("; ".join(reasons) if reasons else "no shape"))
    counted["access"] = reached
    print(f"check_abstract: access, {reached} of {len(signal)} signal pins reached from the die edge")
    if not signal:
        failed("access", "the abstract has no signal pins")

    # Open each free stretch of a reserved met4 track over a wire and its spacing on each side
    layer = tech.findLayer(check_rules.RESERVED_LAYER)
    name = layer.getName()
    wire = layer.getWidth()
    spacing = layer.getSpacing()
    pins = Shapes([(rect(box), mterm.getName()) for mterm in master.getMTerms() for mpin in mterm.getMPins()
                   for box in mpin.getGeometry() if box.getTechLayer() and box.getTechLayer().getName() == name])
    opened = 0
    for x, low, high in stretches:
        left = x - half
        band = (max(left - spacing, 0), low, min(left + wire + spacing, width), high)
        closed = [f"obstruction {text(box, dbu)}" for box, _ in indexed.get(name, Shapes([])).near(band)]
        closed += [f"pin {pin} {text(box, dbu)}" for box, pin in pins.near(band)]

        # Space a wire on the track from the obstructions beside it by the router's own rule
        for box, rule_width in indexed.get(name, Shapes([])).near(grow(band, widest[name])):
            run = min(box[3], high) - max(box[1], low)
            gap = max(box[0] - (left + wire), left - box[2], 0)
            needed = layer.getSpacing(max(rule_width, wire), run)
            if run > 0 and not overlaps(box, band) and gap < needed:
                closed.append(f"obstruction {text(box, dbu)} counted {rule_width / dbu:.3f} um wide, "
                              f"{gap / dbu:.3f} um from the wire where {needed / dbu:.3f} um is needed")
        if closed:
            failed("tracks", f"track x = {x / dbu:.3f} um, stretch y = {low / dbu:.3f} to {high / dbu:.3f} um is "
                             f"closed by {closed[0]}" + (f" and {len(closed) - 1} more" if len(closed) > 1 else ""))
        else:
            opened += 1
    counted["tracks"] = opened
    print(f"check_abstract: tracks, {opened} of {len(stretches)} free stretches open "
          f"{(wire + 2 * spacing) / dbu:.2f} um wide")
    if not stretches:
        failed("tracks", "the layout has no free stretches of reserved tracks")

    # Allow nothing on met5 but the shapes of the supply pins
    uses = defaultdict(int)
    for box, _ in obstructions.get(SUPPLY_LAYER, []):
        failed("supply", f"obstruction {text(box, dbu)} on {SUPPLY_LAYER}")
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() != SUPPLY_LAYER:
                    continue
                if mterm.getSigType() in SUPPLY:
                    uses[mterm.getSigType()] += 1
                else:
                    failed("supply", f"signal pin {mterm.getName()} has a shape on {SUPPLY_LAYER} "
                                     f"{text(rect(box), dbu)}")
    counted["supply"] = sum(uses.values())
    print("check_abstract: supply, " + ", ".join(f"{count} {use} shapes" for use, count in sorted(uses.items()))
          + f" on {SUPPLY_LAYER}")
    for use in SUPPLY:
        if not uses[use]:
            failed("supply", f"no {use} pin shape on {SUPPLY_LAYER}")
    odb.dbDatabase.destroy(database)
    return failures, counted


def report(label, failures, counted):
    for kind, message in failures[:12]:
        print(f"check_abstract: {label}FAIL {kind}: {message}")
    if len(failures) > 12:
        print(f"check_abstract: {label}{len(failures) - 12} more failures")
    kinds = defaultdict(int)
    for kind, _ in failures:
        kinds[kind] += 1
    summary = (f"{counted.get('access', 0)} signal pins with access, {counted.get('tracks', 0)} free stretches open, "
               f"{counted.get('supply', 0)} supply shapes on {SUPPLY_LAYER}")
    if failures:
        summary += ", failures: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    return summary


def insert_obstruction(source, target, layer, box, dbu):
    # Add one rectangle to the obstructions of a layer, right below its LAYER line
    lines = source.read_text().splitlines()
    in_obstructions = False
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:2] == ["LAYER", layer]:
            corners = " ".join(f"{value / dbu:.3f}" for value in box)
            lines.insert(index + 1, f"      RECT {corners} ;")
            target.write_text("\n".join(lines) + "\n")
            return True
    return False


def self_test(args, layout):
    # Close one free stretch in the middle of the block, and cover one signal pin
    block, half, stretches, _ = layout
    dbu = block.getDbUnitsPerMicron()
    middle = block.getDieArea().dx() / 2
    x, low, high = min(stretches, key=lambda item: (abs(item[0] - middle), -(item[2] - item[1])))
    centre = (low + high) // 2
    database, tech, master = read_abstract(args.lef[0], args.abstract, block.getName())
    closure = (x - half, centre - dbu, x - half + tech.findLayer(check_rules.RESERVED_LAYER).getWidth(), centre + dbu)
    signal = sorted((mterm for mterm in master.getMTerms() if mterm.getSigType() not in SUPPLY),
                    key=lambda item: item.getName())
    if not signal:
        odb.dbDatabase.destroy(database)
        return False
    pin = signal[0].getName()
    pin_box = next(iter(signal[0].getMPins())).getGeometry()[0]
    pin_layer = pin_box.getTechLayer().getName()
    cover = rect(pin_box)
    odb.dbDatabase.destroy(database)

    BAD_DIR.mkdir(parents=True, exist_ok=True)
    cases = [(BAD_DIR / "saft_closed_track.lef", check_rules.RESERVED_LAYER, closure, "tracks",
              f"track x = {x / dbu:.3f} um"),
             (BAD_DIR / "saft_covered_pin.lef", pin_layer, cover, "access", f"pin {pin} ")]
    caught = 0
    for path, layer_name, box, kind, expected in cases:
        if not insert_obstruction(args.abstract, path, layer_name, box, dbu):
            print(f"check_abstract: self-test cannot add an obstruction on {layer_name} to {path.name}")
            continue
        print(f"check_abstract: self-test {path.name}, {layer_name} obstruction {text(box, dbu)}")
        failures, counted = check(path, args, layout)
        summary = report(f"self-test {path.name}: ", failures, counted)
        if any(found == kind and expected in message for found, message in failures):
            print(f"check_abstract: self-test {path.name} failed as it must ({summary})")
            caught += 1
        else:
            print(f"check_abstract: self-test {path.name} was not caught with '{expected}' ({summary})")
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Check the access to the pins and the open tracks of the abstract.")
    parser.add_argument("--abstract", type=Path, required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed layout, for the stretches")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="the kit's technology LEF first, then cell and macro LEFs")
    parser.add_argument("--tracks", type=Path, default=TRACK_FILE, help="the kit's track file")
    parser.add_argument("--self-test", action="store_true", help="also check two bad copies, which must fail")
    args = parser.parse_args()
    started = time.monotonic()

    # Read the layout for its free stretches, as the rule report finds them
    for path in args.lef + [args.def_path, args.tracks, args.abstract]:
        if not path.is_file():
            abort(f"missing {path}")
    database = odb.dbDatabase.create()
    for path in args.lef:
        odb.read_lef(database, str(path))
    chip = odb.read_def(database.getTech(), str(args.def_path))
    block = chip.getBlock() if chip else None
    if block is None:
        abort(f"no design in {args.def_path}")
    half, stretches = reserved_stretches(block, database.getTech())
    if half is None:
        abort(f"the layout has no {check_rules.RESERVED_LAYER} tracks")
    try:
        tracks = read_tracks(args.tracks, block.getDbUnitsPerMicron())
    except (ValueError, OSError) as error:
        abort(str(error))
    print(f"check_abstract: {args.def_path}, {len(stretches)} free stretches of reserved tracks, "
          f"kit tracks on {len(tracks)} layers, read in {time.monotonic() - started:.0f} s")
    layout = (block, half, stretches, tracks)

    # Check the abstract, then the bad copies
    failures, counted = check(args.abstract, args, layout)
    summary = report("", failures, counted)
    for kind, text_line in CHECKS.items():
        if kind not in counted:
            print(f"check_abstract: FAIL {kind}, not judged ({text_line})")
        elif any(found == kind for found, _ in failures):
            print(f"check_abstract: FAIL {kind} ({text_line})")
        else:
            print(f"check_abstract: PASS {kind} ({text_line})")
    caught = True
    if args.self_test and not failures:
        caught = self_test(args, layout)
        print(f"check_abstract: self-test {'PASS' if caught else 'FAIL'}, two bad copies in {BAD_DIR}")
    elif args.self_test:
        caught = False
        print("check_abstract: self-test not run, because the abstract itself fails")
    passed = not failures and caught
    print(f"check_abstract: {'PASS' if passed else 'FAIL'}, {summary}, {time.monotonic() - started:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
