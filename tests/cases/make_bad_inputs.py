#!/usr/bin/env python3
# Bad inputs for the project's own checks

import argparse
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CELL = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Tracks of the sky130hd platform: layer, offset and pitch in nm
TRACKS = [("li1", 230, 460, 170, 340), ("met1", 170, 340, 170, 340), ("met2", 230, 460, 230, 460),
          ("met3", 340, 680, 340, 680), ("met4", 460, 920, 460, 920), ("met5", 1700, 3400, 1700, 3400)]
DIE = (800000, 520000)
ROW_X = 5520
ROW_Y = 10880
ROW_HEIGHT = 2720
ROWS = 10
SITES = 1700

# Reserved met4 tracks counted from the first one at or beyond the row start (5.52 um)
FIRST_RESERVED = 5980
RESERVED_PITCH = 4 * 920


# Keep-out of the abstract cases at the northeast corner, beside the SRAM
KEEPOUT = (746000, 480000, DIE[0], DIE[1])


def reserved(index):
    return FIRST_RESERVED + index * RESERVED_PITCH


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def header(design, components):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} unithd {ROW_X} {ROW_Y + row * ROW_HEIGHT} {orient} DO {SITES} BY 1 STEP 460 0 ;")
    for layer, x_offset, x_pitch, y_offset, y_pitch in TRACKS:
        lines.append(f"TRACKS X {x_offset} DO {(DIE[0] - x_offset) // x_pitch + 1} STEP {x_pitch} LAYER {layer} ;")
        lines.append(f"TRACKS Y {y_offset} DO {(DIE[1] - y_offset) // y_pitch + 1} STEP {y_pitch} LAYER {layer} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    return lines


def pins(entries):
    lines = [f"PINS {len(entries)} ;"]
    for name, layer, x, y, half_x, half_y in entries:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )",
                  f"        + PLACED ( {x} {y} ) N ;"]
    lines.append("END PINS")
    return lines


def nets(section, entries):
    lines = [f"{section} {len(entries)} ;"]
    for name, connections, use, routes in entries:
        text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {name} {text} + USE {use}")
        for index, route in enumerate(routes):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {route}")
        lines[-1] += " ;"
    lines.append(f"END {section}")
    return lines


def rules_def(design, flaw, routed=True, keepout=None):
    # Place a clock buffer, three flops, a mux4 and one SRAM above the rows
    components = [
        ("u_root", f"{CELL}clkbuf_4", 20240, ROW_Y, "N", "PLACED"),
        ("u_flop0", f"{CELL}dfxtp_1", 30360, ROW_Y, "N", "PLACED"),
        ("u_flop1", f"{CELL}dfxtp_1", 40480, ROW_Y, "N", "PLACED"),
        ("u_flop2", f"{CELL}dfxtp_1", 50600, ROW_Y, "N", "PLACED"),
        ("u_mux", f"{CELL}mux4_1", 70380, ROW_Y + ROW_HEIGHT, "FS", "PLACED"),
        ("u_fill_left", f"{CELL}fill_1", 69920, ROW_Y + ROW_HEIGHT, "FS", "PLACED"),
        ("u_sram", SRAM, 60000, 60000, "N", "FIXED"),
    ]

    # Abut a nand2 on the mux4, or leave it one free site
    nand_x = 80040 if flaw == "padding" else 80500
    components.append(("u_nand", f"{CELL}nand2_1", nand_x, ROW_Y + ROW_HEIGHT, "FS", "PLACED"))
    lines = header(design, components)
    lines += pins([("clk", "met3", 400, 13600, 400, 150), ("axil_clk", "met2", 51750, 400, 70, 400)])

    # Block the keep-out, with a soft blockage beside it that the checks must pass over
    if keepout:
        x0, y0, x1, y1 = keepout
        lines += ["BLOCKAGES 2 ;", f"    - PLACEMENT + SOFT RECT ( {x0 - 20000} {y0 - 10000} ) ( {x1} {y1} ) ;",
                  f"    - PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;", "END BLOCKAGES"]

    # Route the clock root on met3 with a via stack down to the buffer
    root = ["met3 ( 400 13600 ) ( 21160 * )", "met3 ( 21160 13600 ) M2M3_PR", "met2 ( 21160 13600 ) M1M2_PR",
            "met1 ( 21160 13600 ) L1M1_PR"]
    if flaw == "clock":
        root.append("met2 ( 21160 13600 ) ( * 15000 )")

    # Put signal wires and a via on ordinary met4 tracks, or on reserved ones
    on_track = flaw == "tracks"
    wire_x = reserved(1) if on_track else reserved(1) - 2760
    via_x = reserved(2) if on_track else reserved(2) + 920
    over_macro = reserved(26)
    signals = [
        ("clk", [("PIN", "clk"), ("u_root", "A")], "CLOCK", root),
        ("clk_leaf", [("u_root", "X"), ("u_flop0", "CLK"), ("u_flop1", "CLK")], "CLOCK",
         ["met1 ( 22540 12240 ) ( 41000 * )"]),
        ("axil_clk", [("PIN", "axil_clk"), ("u_flop2", "CLK")], "CLOCK", ["met2 ( 51750 400 ) ( * 12240 )"]),
        ("data0", [("u_flop0", "Q"), ("u_mux", "A0")], "SIGNAL",
         [f"met4 ( {wire_x} 12000 ) ( * 30000 )", f"met3 ( {wire_x} 30000 ) M3M4_PR"]),
        ("data1", [("u_flop1", "Q"), ("u_mux", "A1")], "SIGNAL",
         [f"met3 ( {via_x - 5000} 20000 ) ( {via_x} * )", f"met3 ( {via_x} 20000 ) M3M4_PR"]),
        ("data2", [("u_flop2", "Q"), ("u_mux", "A2")], "SIGNAL", [f"met4 ( {over_macro} 100000 ) ( * 200000 )"]),
    ]
    if on_track:
        signals.append(("data3", [("u_mux", "A3")], "SIGNAL", [f"met4 ( {over_macro} 450000 ) ( * 500000 )"]))
    if not routed:
        signals = [(name, connections, use, []) for name, connections, use, _ in signals]
    lines += nets("NETS", signals)

    # Lay one met4 strap per supply between the reserved tracks, or one over a track
    power_x = reserved(4) if on_track else reserved(4) - 1380
    ground_x = reserved(6) - 1380
    top = ROW_Y + ROWS * ROW_HEIGHT
    supplies = [
        ("VPWR", [("*", "VPWR")], "POWER", [f"met4 1600 + SHAPE STRIPE ( {power_x} {ROW_Y} ) ( * {top} )"]),
        ("VGND", [("*", "VGND")], "GROUND", [f"met4 1600 + SHAPE STRIPE ( {ground_x} {ROW_Y} ) ( * {top} )"]),
    ]
    lines += nets("SPECIALNETS", supplies)
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def abstract_lef(design, flaw):
    # Describe the rules layout as the layout tool writes an abstract, with one flaw or none
    width, height = DIE
    x0, y0 = KEEPOUT[:2]
    sram = (60000, 60000, 743100, 476540)
    rows = (ROW_X, ROW_Y, ROW_X + SITES * 460, ROW_Y + ROWS * ROW_HEIGHT)
    pins = [("clk", "INPUT", "met3", (0, 13450, 800, 13750)), ("axil_clk", "INPUT", "met2", (51680, 0, 51820, 800))]
    overlap = [(0, 0), (width, 0), (width, y0), (x0, y0), (x0, height), (0, height)]
    shapes = [("li1", rows), ("met1", rows), ("met1", sram), ("met2", sram), ("met3", sram), ("met4", sram),
              ("met4", (reserved(1) - 2760 - 150, 12000, reserved(1) - 2760 + 150, 30000)),
              ("met4", (reserved(26) - 150, 100000, reserved(26) + 150, 200000)),
              ("met4", (reserved(4) - 1380 - 800, ROW_Y, reserved(4) - 1380 + 800, rows[3])),
              ("met4", (reserved(6) - 1380 - 800, ROW_Y, reserved(6) - 1380 + 800, rows[3]))]

    # Cross three reserved tracks, put metal and a pin into the keep-out, or cover the whole die
    if flaw == "tracks":
        shapes.append(("met4", (reserved(1) - 150, 12000, reserved(1) + 150, 30000)))
        shapes.append(("met4", (reserved(2) - 1000, 40000, reserved(3) + 1000, 40300)))
    elif flaw == "keepout":
        shapes.append(("met2", (760000, 490000, 770000, 500000)))
        pins.append(("probe", "OUTPUT", "met3", (width - 800, 500000, width, 500300)))
    elif flaw == "outline":
        overlap = [(0, 0), (width, 0), (width, height), (0, height)]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {design}", f"  FOREIGN {design} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(width)} BY {um(height)} ;"]
    for name, direction, layer, box in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {' '.join(um(value) for value in box)} ;", "    END",
                  f"  END {name}"]
    lines.append("  OBS")
    for layer in dict.fromkeys(layer for layer, _ in shapes):
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(um(value) for value in box)} ;" for name, box in shapes if name == layer]
    lines += ["    LAYER OVERLAP ;", f"      POLYGON {' '.join(f'{um(x)} {um(y)}' for x, y in overlap)} ;"]
    lines += ["  END", f"END {design}", "END LIBRARY"]

    # Cut the file off inside the obstructions
    if flaw == "cut":
        lines = lines[:-6]
    return "\n".join(lines) + "\n"


def short_wire(index):
    return [f"met1 ( {ROW_X + index * 1840} 12240 ) ( {ROW_X + index * 1840 + 1380} * )"]


def clock_case(stages):
    # Drive four flops from clk through a string of small clock buffers
    components = [(f"u_stage{index}", f"{CELL}clkbuf_1", ROW_X + index * 1840, ROW_Y, "N", "PLACED")
                  for index in range(stages)]
    components += [(f"u_flop{index}", f"{CELL}dfxtp_1", ROW_X + index * 9200, ROW_Y + ROW_HEIGHT, "FS", "PLACED")
                   for index in range(4)]
    lines = header("clock_case", components)
    lines += pins([("clk", "met3", 400, 13600, 400, 150)])

    # Give every net a short met1 wire, since the parasitics come from the SPEF
    signals = [("clk", [("PIN", "clk"), ("u_stage0", "A")], "CLOCK", short_wire(0))]
    for index in range(stages - 1):
        signals.append((f"stage{index}", [(f"u_stage{index}", "X"), (f"u_stage{index + 1}", "A")], "CLOCK",
                        short_wire(index + 1)))
    signals.append(("leaf", [(f"u_stage{stages - 1}", "X")] + [(f"u_flop{index}", "CLK") for index in range(4)],
                    "CLOCK", short_wire(stages)))
    lines += nets("NETS", signals)
    lines.append("END DESIGN")

    # Give each net a lumped resistance and capacitance
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "clock_case"', '*DATE ""', '*VENDOR ""', '*PROGRAM "make_bad_inputs.py"',
            '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS",
            "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, connections, _, _ in signals:
        spef += [f"*D_NET {name} 0.004", "*CONN"]
        nodes = []
        for inst, pin in connections:
            if inst == "PIN":
                spef.append(f"*P {pin} I")
                nodes.append(pin)
            else:
                direction = "O" if pin == "X" else "I"
                spef.append(f"*I {inst}:{pin} {direction}")
                nodes.append(f"{inst}:{pin}")
        spef.append("*CAP")
        spef += [f"{index + 1} {node} {0.004 / len(nodes):.6f}" for index, node in enumerate(nodes)]
        spef.append("*RES")
        spef += [f"{index} {nodes[0]} {node} 20" for index, node in enumerate(nodes[1:], start=1)]
        spef += ["*END", ""]
    sdc = ["create_clock -name clk -period 12.5 [get_ports clk]"]
    return "\n".join(lines) + "\n", "\n".join(spef) + "\n", "\n".join(sdc) + "\n"


def bad_rtl(derived):
    # Drop the reset of the write response valid, so that it stays unknown until the first write
    source = (ROOT / "rtl" / "axil_slave.sv").read_text()
    pattern = re.compile(r"(if \(!axil_rst_n\) begin\s*\n\s*state_q\s*<=\s*IDLE;\s*\n)\s*bvalid_q\s*<=\s*1'b0;\s*\n")
    changed, count = pattern.subn(r"\1", source)
    if count != 1:
        raise SystemExit("make_bad_inputs: the reset of bvalid_q in rtl/axil_slave.sv was not found")
    path = derived / "axil_slave.sv"
    path.write_text(changed)
    return path


def bad_chain_report(derived, report):
    # Claim one flop more in chain 3 than the flow stitched
    if not report.is_file():
        raise SystemExit(f"make_bad_inputs: no chain report at {report}")
    lines = []
    changed = 0
    for line in report.read_text().splitlines():
        words = line.split()
        if words[:2] == ["chain", "3"] and "length" in words:
            position = words.index("length") + 1
            words[position] = str(int(words[position]) + 1)
            line = " ".join(words)
            changed += 1
        lines.append(line)
    if changed != 1:
        raise SystemExit(f"make_bad_inputs: no length of chain 3 in {report}")
    path = derived / "scan_chains.rpt"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(
        description="Write the bad inputs of the rule, abstract, clock, reset and scan checks.")
    parser.add_argument("--cases", type=Path, default=ROOT / "build" / "checks" / "cases")
    parser.add_argument("--derived", type=Path, default=ROOT / "build" / "checks" / "bad")
    parser.add_argument("--chain-report", type=Path, default=ROOT / "build" / "flow" / "reports" / "scan_chains.rpt")
    parser.add_argument("--stages", type=int, default=20, help="clock buffers in the latency case")
    args = parser.parse_args()

    # Write the layouts for the rule report, one flaw each
    args.cases.mkdir(parents=True, exist_ok=True)
    for flaw in ("clock", "padding", "tracks"):
        path = args.cases / f"rules_bad_{flaw}.def"
        path.write_text(rules_def(f"rules_bad_{flaw}", flaw))
        print(f"make_bad_inputs: wrote {path}")
    for name, text in (("rules_good.def", rules_def("rules_good", None)),
                       ("rules_unrouted.def", rules_def("rules_unrouted", None, routed=False))):
        (args.cases / name).write_text(text)
        print(f"make_bad_inputs: wrote {args.cases / name}")

    # Write a layout with a keep-out and its abstracts, one flaw each
    path = args.cases / "abstract_case.def"
    path.write_text(rules_def("abstract_case", None, keepout=KEEPOUT))
    print(f"make_bad_inputs: wrote {path}")
    for stem, flaw in (("abstract_good", None), ("abstract_bad_tracks", "tracks"), ("abstract_bad_keepout", "keepout"),
                       ("abstract_bad_outline", "outline"), ("abstract_bad_cut", "cut")):
        path = args.cases / f"{stem}.lef"
        path.write_text(abstract_lef("abstract_case", flaw))
        print(f"make_bad_inputs: wrote {path}")

    # Write a latency case above the limit and a short one within it
    for stem, stages in (("clock_bad_latency", args.stages), ("clock_good_latency", 4)):
        layout, parasitics, constraints = clock_case(stages)
        for name, text in ((f"{stem}.def", layout), (f"{stem}.spef", parasitics), ("clock_case.sdc", constraints)):
            (args.cases / name).write_text(text)
            print(f"make_bad_inputs: wrote {args.cases / name}")

    # Derive the bad reset and scan inputs from the design and the flow
    args.derived.mkdir(parents=True, exist_ok=True)
    print(f"make_bad_inputs: wrote {bad_rtl(args.derived)}")
    print(f"make_bad_inputs: wrote {bad_chain_report(args.derived, args.chain_report)}")


if __name__ == "__main__":
    main()
