#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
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
PERIODS = [10.0, 12.5]
PERIOD_LINE = re.compile(r"xcheck: clk period ([\d.]+) ns, axil_clk period ([\d.]+) ns")


def fail(message, passed=0, failed=1):
    print(f"xcheck: {message}")
    print("xcheck: FAIL")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1)


def run_period(args, design, sources, label, period):
    # Write the file list
    build = args.build / f"{period:g}ns"
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{ROOT / 'tb'}"]
    lines += [f"+incdir+{ROOT / folder}" for folder in design.get("inc", [])]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(SRAM_MODEL)] + [str(path) for path in sources] + [str(HARNESS)]
    lines.append(f"+period_ns={period:g}")
    if args.selftest:
        lines.append("+selftest")
    file_list.write_text("\n".join(lines) + "\n")

    # Run the harness and echo its lines as they come
    try:
        command = simulator.command(file_list, "xcheck_tb", args.netlist is not None)
    except simulator.SimulatorError as error:
        print(f"xcheck: {error}")
        return False, 0, 1
    print(f"xcheck: {label} at a clk period of {period:g} ns")
    print(f"xcheck: {' '.join(command)}")
    log_path = build / "xcheck.log"
    started = time.monotonic()
    code, summary = simulator.run(command, log_path, "xcheck:")
    seconds = time.monotonic() - started
    print(f"xcheck: simulator exit {code} after {seconds:.0f} s, log in {log_path}")

    # Judge the run, which must have run at the period asked for
    clocks = PERIOD_LINE.search(log_path.read_text())
    if clocks is None:
        print("xcheck: the harness printed no clock period")
        return False, 0, 1
    core, axil = float(clocks.group(1)), float(clocks.group(2))
    if abs(core - period) > 1e-3 or abs(axil - 2.0 * period) > 1e-3:
        print(f"xcheck: the harness ran at {core:g} and {axil:g} ns, not {period:g} and {2.0 * period:g} ns")
        return False, 0, 1
    if summary is None:
        print("xcheck: the harness printed no summary")
        return False, 0, 1
    passed, failed = summary
    if code != 0 or failed != 0 or passed != OUTPUTS:
        print(f"xcheck: FAIL at {period:g} ns, {OUTPUTS - passed} of {OUTPUTS} control outputs unknown after reset")
        return False, passed, max(failed, 1)
    print(f"xcheck: PASS at {period:g} ns, {OUTPUTS} control outputs known after reset ({label})")
    return True, passed, failed


def main():
    parser = argparse.ArgumentParser(description="Run the design from an unknown start through both resets.")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the RTL file FILE")
    parser.add_argument("--selftest", action="store_true", help="also run one self-test after the traffic")
    parser.add_argument("--period-ns", type=float, action="append", metavar="NS",
                        help="clk period to run at, axil_clk at twice it; repeat for more "
                             f"(default {' and '.join(f'{period:g}' for period in PERIODS)})")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "xcheck")
    args = parser.parse_args()
    started = time.monotonic()
    periods = list(dict.fromkeys(args.period_ns or PERIODS))
    if any(period <= 0.0 for period in periods):
        fail("every --period-ns must be above 0")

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

    # Run every period, each in a folder of its own
    results = []
    for period in periods:
        results.append((period, run_period(args, design, sources, label, period)))

    # Report each period and the total
    for period, (verdict, passed, failed) in results:
        print(f"xcheck: {period:g} ns {'PASS' if verdict else 'FAIL'}, {passed} passed, {failed} failed")
    verdict = all(result[0] for _, result in results)
    passed = sum(result[1] for _, result in results)
    failed = sum(result[2] for _, result in results)
    print(f"xcheck: {'PASS' if verdict else 'FAIL'} at {len(results)} periods in {time.monotonic() - started:.0f} s ({label})")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
