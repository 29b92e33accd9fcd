#!/usr/bin/env python3
# Reset crossing check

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
BENCH = ROOT / "tb" / "crossing_tb.sv"
PERIODS = [10.0, 12.5]
PERIOD_LINE = re.compile(r"crossing: clk period ([\d.]+) ns, axil_clk period ([\d.]+) ns")
TRIALS_LINE = re.compile(r"crossing: (\d+) trials, (\d+) failed")
PLANNED_LINE = re.compile(r"crossing: (\d+) trials planned")
FAILED_TRIAL = "crossing: FAIL "
SHOWN_FAILURES = 10


def fail(message):
    print(f"crossing_check: {message}")
    print("0 passed, 1 failed")
    print("crossing_check: FAIL")
    sys.exit(1)


def run_period(args, sources, label, period):
    # Write the file list
    build = args.build / f"{period:g}ns"
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{ROOT / 'tb'}"]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(SRAM_MODEL)] + [str(path) for path in sources] + [str(BENCH)]
    lines.append(f"+period_ns={period:g}")
    file_list.write_text("\n".join(lines) + "\n")

    # Run the bench and echo its lines as they come
    result = {"period": period, "verdict": False, "trials": 0, "failed": 1, "failures": []}
    try:
        command = simulator.command(file_list, "crossing_tb", False)
    except simulator.SimulatorError as error:
        print(f"crossing_check: {error}")
        return result
    print(f"crossing_check: {label} at a clk period of {period:g} ns")
    print(f"crossing_check: {' '.join(command)}")
    log_path = build / "crossing.log"
    started = time.monotonic()
    code, summary = simulator.run(command, log_path, "crossing:")
    seconds = time.monotonic() - started
    print(f"crossing_check: simulator exit {code} after {seconds:.0f} s, log in {log_path}")

    # Judge the run, which must have run at the period asked for and reached its report
    log = log_path.read_text()
    result["failures"] = [line[len(FAILED_TRIAL):] for line in log.splitlines() if line.startswith(FAILED_TRIAL)]
    clocks = PERIOD_LINE.search(log)
    if clocks is None:
        print("crossing_check: the bench printed no clock period")
        return result
    core, axil = float(clocks.group(1)), float(clocks.group(2))
    if abs(core - period) > 1e-3 or abs(axil - 2.0 * period) > 1e-3:
        print(f"crossing_check: the bench ran at {core:g} and {axil:g} ns, not {period:g} and {2.0 * period:g} ns")
        return result
    counts = TRIALS_LINE.search(log)
    if counts is None or summary is None:
        print("crossing_check: the bench printed no trial count or no summary")
        return result
    trials, failed = int(counts.group(1)), int(counts.group(2))
    result["trials"] = trials
    result["failed"] = max(failed, summary[1])
    planned = PLANNED_LINE.search(log)
    if planned is None or int(planned.group(1)) != trials or trials < args.min_trials:
        print(f"crossing_check: {trials} trials ran, {planned.group(1) if planned else 'none'} planned, "
              f"at least {args.min_trials} expected")
        result["failed"] = max(result["failed"], 1)
        return result
    if code != 0 or summary[1] != 0 or result["failures"]:
        print(f"crossing_check: FAIL at {period:g} ns, {failed} of {trials} trials failed")
        return result
    result["verdict"] = True
    print(f"crossing_check: PASS at {period:g} ns, {trials} trials ({label})")
    return result


def main():
    parser = argparse.ArgumentParser(description="Sweep a core reset with skewed clears, and an AXI4-Lite reset, across register accesses.")
    parser.add_argument("--rtl-root", type=Path, help="simulate the RTL of another checkout of the block")
    parser.add_argument("--period-ns", type=float, action="append", metavar="NS",
                        help="clk period to run at, axil_clk at twice it; repeat for more "
                             f"(default {' and '.join(f'{period:g}' for period in PERIODS)})")
    parser.add_argument("--min-trials", type=int, default=1000, help="fewest trials that a run must report")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "crossing")
    args = parser.parse_args()
    started = time.monotonic()
    periods = list(dict.fromkeys(args.period_ns or PERIODS))
    if any(period <= 0.0 for period in periods):
        fail("every --period-ns must be above 0")

    # Collect the design files
    rtl_root = (args.rtl_root or ROOT).resolve()
    design_file = rtl_root / "design.json"
    if not design_file.is_file():
        fail(f"no design.json in {rtl_root}")
    design = json.loads(design_file.read_text())
    sources = [rtl_root / name for name in design["files"]]
    label = "RTL" if args.rtl_root is None else f"RTL of {rtl_root}"
    for path in sources + CELL_MODELS + [SRAM_MODEL, BENCH]:
        if not path.is_file():
            fail(f"missing file {path}")

    # Run every period, each in a folder of its own
    results = [run_period(args, sources, label, period) for period in periods]

    # Report each period, the failing trials and the total
    for result in results:
        verdict = "PASS" if result["verdict"] else "FAIL"
        print(f"crossing_check: {result['period']:g} ns {verdict}, {result['trials']} trials, "
              f"{result['failed']} failed")
    verdict = all(result["verdict"] for result in results)
    trials = sum(result["trials"] for result in results)
    failed = sum(result["failed"] for result in results)
    print(f"{trials - failed if verdict else max(trials - failed, 0)} passed, {failed} failed")
    seconds = time.monotonic() - started
    grades = f"{len(results)} period{'s' if len(results) != 1 else ''}"
    if verdict:
        print(f"crossing_check: PASS, {trials} trials at {grades} in {seconds:.0f} s ({label})")
        sys.exit(0)
    shown = [f"{result['period']:g} ns {failure}" for result in results for failure in result["failures"]]
    listing = " | ".join(shown[:SHOWN_FAILURES])
    if len(shown) > SHOWN_FAILURES:
        listing += f" | and {len(shown) - SHOWN_FAILURES} more"
    counted = f"{failed} of {trials} trials failed" if trials else "no trial ran"
    print(f"crossing_check: FAIL, {counted} at {grades} in {seconds:.0f} s"
          f"{': ' + listing if listing else ''}")
    sys.exit(1)


if __name__ == "__main__":
    main()
