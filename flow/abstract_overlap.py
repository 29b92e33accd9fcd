#!/usr/bin/env python3
# Overlap shape of the abstract

import argparse
import os
import re
import sys


def fail(message):
    print(f"overlap: {message}")
    sys.exit(1)


def read_outline(def_path):
    # Read the die and the hard placement blockages, which the DEF gives before its wiring
    dbu = None
    die = None
    hard = []
    statement = []
    in_blockages = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    fail(f"the die of {def_path} is not a rectangle")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"] or words[0] in ("SPECIALNETS", "NETS"):
                break
            elif in_blockages:
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[1] == "PLACEMENT" and not {"SOFT", "PARTIAL", "COMPONENT"} & set(statement):
                    hard.append(tuple(int(value) for value in re.findall(r"-?\d+", " ".join(statement))[:4]))
                statement = []
    if dbu is None or die is None:
        fail(f"no units or die in {def_path}")
    return dbu, die, hard


def microns(value, dbu):
    text = f"{value / dbu:.{len(str(dbu)) - 1}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description="Add the block less its keep-out to an abstract as an overlap shape.")
    parser.add_argument("def_path", help="routed DEF, for the die and the keep-out")
    parser.add_argument("source", help="abstract as written by the layout tool")
    parser.add_argument("target", help="abstract with the overlap shape")
    args = parser.parse_args()

    # Find the keep-out, the hard placement blockage in the northeast corner
    dbu, die, hard = read_outline(args.def_path)
    corner = [box for box in hard if box[2] == die[2] and box[3] == die[3]]
    if len(corner) != 1:
        fail(f"{len(corner)} hard placement blockages at the northeast corner of the die, not one")
    keepout = corner[0]
    if not (die[0] < keepout[0] < die[2] and die[1] < keepout[1] < die[3]):
        fail("the keep-out spans the whole width or height of the die")
    print(f"overlap: keep-out ({microns(keepout[0], dbu)} {microns(keepout[1], dbu)}) "
          f"({microns(keepout[2], dbu)} {microns(keepout[3], dbu)}) um")

    # Trace the die less the keep-out, from the die's lower left corner, which is the macro's origin
    width = die[2] - die[0]
    height = die[3] - die[1]
    kx = keepout[0] - die[0]
    ky = keepout[1] - die[1]
    points = [(0, 0), (width, 0), (width, ky), (kx, ky), (kx, height), (0, height)]
    polygon = " ".join(f"{microns(x, dbu)} {microns(y, dbu)}" for x, y in points)
    area = (width * height - (width - kx) * (height - ky)) / dbu / dbu

    # Put the shape last in the block's obstructions, or give the block an OBS section.
    # A reader whose technology LEF has no OVERLAP layer drops the rest of the section
    # from that layer on, so the shape must not stand in front of the metal.
    shape = f"    LAYER OVERLAP ;\n      POLYGON {polygon} ;\n"
    macro = None
    in_obstructions = False
    placed = False
    duplicate = False
    temporary = args.target + ".new"
    with open(args.source) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro is not None and words[:2] == ["LAYER", "OVERLAP"]:
                duplicate = True
                break
            elif macro is not None and words == ["OBS"]:
                in_obstructions = True
            elif in_obstructions and words == ["END"]:
                if not placed:
                    target.write(shape)
                    placed = True
                in_obstructions = False
            elif macro is not None and words == ["END", macro]:
                if not placed:
                    target.write(f"  OBS\n{shape}  END\n")
                    placed = True
                macro = None
            target.write(line)
    if duplicate or not placed:
        os.remove(temporary)
        fail(f"{args.source} has an overlap shape already" if duplicate else f"no macro in {args.source}")
    os.replace(temporary, args.target)
    print(f"overlap: wrote {args.target} with a shape of {len(points)} corners over {area:.1f} um2")


if __name__ == "__main__":
    main()
