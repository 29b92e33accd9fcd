#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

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


def simulator_command(files, top, gate_level):
    # Take the simulator from the make include, so that this script names no tool
    template = os.environ.get("SIM_RUN", "").strip()
    if not template:
        fail("SIM_RUN is not set (it gives the simulator's command, with {files} and {top})")
    if "{files}" not in template or "{top}" not in template:
        fail(f"SIM_RUN has no {{files}} or {{top}} in it: {template}")
    command = shlex.split(template.replace("{files}", str(files)).replace("{top}", top))
    if gate_level:
        command += shlex.split(os.environ.get("SIM_GATE_OPTIONS", ""))
    return command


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
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [f"+incdir+{ROOT / folder}" for folder in design.get("inc", [])]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(SRAM_MODEL)] + [str(path) for path in sources] + [str(HARNESS)]
    if args.selftest:
        lines.append("+selftest")
    file_list.write_text("\n".join(lines) + "\n")

    # Run the harness and echo its lines as they come
    command = simulator_command(file_list, "xcheck_tb", args.netlist is not None)
    print(f"xcheck: {label}")
    print(f"xcheck: {' '.join(command)}")
    log_path = args.build / "xcheck.log"
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("xcheck:") or "rror" in line:
                print(line.rstrip(), flush=True)
            match = re.fullmatch(r"\s*(\d+) passed, (\d+) failed\s*", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        code = process.wait()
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
