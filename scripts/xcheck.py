#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import sys
import time
from pathlib import Path

import simulator

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [
    KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
SRAM_MODEL = ROOT / "tb" / "sky130_sram_2kbyte_1rw1r_32x512_8.sv"
HARNESS = ROOT / "tb" / "xcheck_tb.sv"
OUTPUTS = 11


def fail(message, passed=0, failed=1):
    print(f"xcheck: {message}")
    print("xcheck: FAIL")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the design from an unknown start through both resets.")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the RTL file FILE")
    parser.add_argument("--selftest", action="store_true", help="also run one self-test after the traffic")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "xcheck")
    args = parser.parse_args()
    started = time.monotonic()

    # Collect the design files
    design = json.loads((ROOT / "design.json").read_text())
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"no netlist at {args.netlist}")
        sources = [args.netlist.resolve()]
        label = f"netlist {args.netlist}"
    else:
        sources = [ROOT / name for name in design["files"]]
        label = "RTL"
    for swap in args.swap:
        original, _, other = swap.partition("=")
        target = (ROOT / original).resolve()
        if target not in [source.resolve() for source in sources]:
            fail(f"--swap names {original}, which is not a design file")
        sources = [Path(other).resolve() if source.resolve() == target else source for source in sources]
        label += f" with {original} replaced by {other}"
    for path in sources + CELL_MODELS + [SRAM_MODEL, HARNESS]:
        if not path.is_file():
            fail(f"missing file {path}")

    # Write the file list
    args.build.mkdir(parents=True, exist_ok=True)
    file_list = args.build / "files.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{ROOT / 'tb'}"]
    lines += [f"+incdir+{ROOT / folder}" for folder in design.get("inc", [])]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(SRAM_MODEL)] + [str(path) for path in sources] + [str(HARNESS)]
    if args.selftest:
        lines.append("+selftest")
    file_list.write_text("\n".join(lines) + "\n")

    # Run the harness and echo its lines as they come
    try:
        command = simulator.command(file_list, "xcheck_tb", args.netlist is not None)
    except simulator.SimulatorError as error:
        fail(str(error))
    print(f"xcheck: {label}")
    print(f"xcheck: {' '.join(command)}")
    log_path = args.build / "xcheck.log"
    code, summary = simulator.run(command, log_path, "xcheck:")
    seconds = time.monotonic() - started

    # Judge the run
    print(f"xcheck: simulator exit {code} after {seconds:.0f} s, log in {log_path}")
    if summary is None:
        fail("the harness printed no summary")
    passed, failed = summary
    if code != 0 or failed != 0 or passed != OUTPUTS:
        fail(f"{OUTPUTS - passed} of {OUTPUTS} control outputs unknown after reset", passed, max(failed, 1))
    print(f"xcheck: PASS, {OUTPUTS} control outputs known after reset ({label})")
    print(f"{passed} passed, {failed} failed")


if __name__ == "__main__":
    main()
