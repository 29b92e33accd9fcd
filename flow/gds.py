#!/usr/bin/env python3
# GDS pin shapes

import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
# li1 to met5 of sky130
METAL_LAYERS = range(67, 73)
# The stream-out writes the DEF's placement blockages (the macro halos and the
# keep-out) on this layer, which is no layer of the PDK
PLACEMENT_BLOCKAGE_LAYER = (14, 0)


def main():
    if len(sys.argv) != 3:
        print("usage: gds.py SOURCE.gds TARGET.gds")
        sys.exit(2)
    source, target = sys.argv[1:]

    # Read the streamed layout
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds: {source} has {len(tops)} top cells, not one")
        sys.exit(1)
    top = tops[0]

    # Copy the top cell's pin shapes onto the drawn metal, so that wires of the
    # chip reach them and the DRC deck counts them as metal
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        shapes = top.shapes(pin_layer)
        top.shapes(layout.layer(number, DRAWING_DATATYPE)).insert(shapes)
        copied += shapes.size()
        print(f"gds: layer {number}, {shapes.size()} pin shapes copied to datatype {DRAWING_DATATYPE}")
    if copied == 0:
        print(f"gds: {source} has no pin shapes on datatype {PIN_DATATYPE}")
        sys.exit(1)

    # Drop the placement blockages, so that the chip sees nothing over the keep-out
    blockage_layer = layout.find_layer(*PLACEMENT_BLOCKAGE_LAYER)
    if blockage_layer is not None:
        count = top.shapes(blockage_layer).size()
        top.shapes(blockage_layer).clear()
        print(f"gds: {count} placement blockage shapes dropped from layer {PLACEMENT_BLOCKAGE_LAYER[0]}/"
              f"{PLACEMENT_BLOCKAGE_LAYER[1]}")
    for cell in layout.each_cell():
        if blockage_layer is not None and not cell.shapes(blockage_layer).is_empty():
            print(f"gds: cell {cell.name} still holds shapes on layer 14/0")
            sys.exit(1)

    layout.write(target)
    print(f"gds: wrote {target} with {copied} pin shapes on drawn metal")


if __name__ == "__main__":
    main()
