#!/usr/bin/env python3
# Workload activity of a netlist

import argparse
import json
import os
import re
import shlex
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
BENCH_TOP = "saft_tb"
SCOPE = f"{BENCH_TOP}.dut"
WORKLOAD = ["+test=workload"]

START_LINE = re.compile(r"saft_tb: workload starts, clk period ([\d.]+) ns")
END_LINE = re.compile(r"saft_tb: workload ends at cycle (\d+)")
DURATION = re.compile(r"\(DURATION\s+(\d+)\)")
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(message):
    print(f"workload_activity: {message}")
    print("workload_activity: FAIL")
    sys.exit(1)


def activity_options(saif, from_ns):
    # Take the simulator's activity options from the make include, so that no script
    # names a tool. {activity} is the output file, {scope} the instance to record and
    # {from_ps} the start of the window in picoseconds.
    template = os.environ.get("SIM_ACTIVITY", "").strip()
    if not template:
        fail("SIM_ACTIVITY is not set (it gives the simulator's options for an activity file)")
    for field in ("{activity}", "{scope}", "{from_ps}"):
        if field not in template:
            fail(f"SIM_ACTIVITY has no {field} in it: {template}")
    text = template.replace("{activity}", str(saif)).replace("{scope}", SCOPE)
    return shlex.split(text.replace("{from_ps}", str(round(from_ns * 1000))))


def check_saif(saif, from_ns, end_ns):
    # Read the header and confirm that the file covers the run and holds the block's nets
    if not saif.is_file() or saif.stat().st_size == 0:
        fail(f"the simulator wrote no activity file at {saif}")
    with saif.open() as handle:
        head = handle.read(4096)
    duration = DURATION.search(head)
    timescale = TIMESCALE.search(head)
    if not duration or not timescale:
        fail(f"{saif} has no DURATION or TIMESCALE in its header")
    duration_ns = int(duration.group(1)) * int(timescale.group(1)) * UNIT_NS[timescale.group(2)]
    expected = end_ns - from_ns
    if abs(duration_ns - expected) > 0.01 * expected:
        fail(f"{saif} covers {duration_ns:.0f} ns, where the window is about {expected:.0f} ns")
    nets = 0
    with saif.open() as handle:
        for line in handle:
            if "(TC " in line:
                nets += 1
    if nets == 0:
        fail(f"{saif} holds no net")
    return duration_ns, nets


def main():
    parser = argparse.ArgumentParser(description="Run the workload on a netlist and write its activity as SAIF.")
    parser.add_argument("--netlist", type=Path, required=True, help="gate-level netlist of the block")
    parser.add_argument("--saif", type=Path, required=True, help="activity file to write")
    parser.add_argument("--period-ns", type=float, default=10.0, help="clk period (default 10)")
    parser.add_argument("--from-ns", type=float, default=0.0, help="start of the window (default 0, the whole run)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "workload_activity")
    args = parser.parse_args()
    started = time.monotonic()
    if args.period_ns <= 0.0 or args.from_ns < 0.0:
        fail("--period-ns must be above 0 and --from-ns at least 0")
    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")

    # Collect the bench files
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if not any(entry.split() == WORKLOAD for entry in bench["plusargs"]):
        fail(f"design.json lists no bench run {' '.join(WORKLOAD)}")
    sources = [ROOT / name for name in bench["files"]]
    for path in CELL_MODELS + sources:
        if not path.is_file():
            fail(f"missing file {path}")

    # Write the file list
    args.build.mkdir(parents=True, exist_ok=True)
    args.saif.parent.mkdir(parents=True, exist_ok=True)
    saif = args.saif.resolve()
    if saif.exists():
        saif.unlink()
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{ROOT / 'tb'}"]
    lines += [f"+incdir+{ROOT / folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(args.netlist.resolve())] + [str(path) for path in sources]
    lines += WORKLOAD + [f"+period_ns={args.period_ns:g}"]
    file_list = args.build / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    # Run the workload
    try:
        command = simulator.command(file_list, BENCH_TOP, True)
    except simulator.SimulatorError as error:
        fail(str(error))
    command += activity_options(saif, args.from_ns)
    print(f"workload_activity: workload on {args.netlist} at a clk period of {args.period_ns:g} ns")
    print(f"workload_activity: {' '.join(command)}")
    log_path = args.build / "workload.log"
    code, _ = simulator.run(command, log_path, "saft_tb: workload")
    seconds = time.monotonic() - started
    print(f"workload_activity: simulator exit {code} after {seconds:.0f} s, log in {log_path}")

    # Judge the run, which must pass at the period asked for
    log = log_path.read_text()
    bench_lines = [line for line in log.splitlines() if line.startswith(("saft_tb:", "BENCH", "FIGURE"))]
    start = START_LINE.search(log)
    end = END_LINE.search(log)
    if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
        fail(f"the workload did not pass on {args.netlist} (see {log_path})")
    if start is None or abs(float(start.group(1)) - args.period_ns) > 1e-3:
        fail(f"the bench did not run clk at {args.period_ns:g} ns")
    if end is None:
        fail("the bench printed no end of the workload")
    cycles = int(end.group(1))
    end_ns = cycles * args.period_ns
    if args.from_ns >= end_ns:
        fail(f"the window starts at {args.from_ns:g} ns, after the workload ends at {end_ns:.0f} ns")

    # Check the activity file
    duration_ns, nets = check_saif(saif, args.from_ns, end_ns)
    for line in bench_lines[-3:]:
        print(f"workload_activity: {line}")
    print(f"workload_activity: {cycles} cycles, {duration_ns:.0f} ns of activity from {args.from_ns:g} ns, "
          f"{nets} nets in {saif}")
    print(f"workload_activity: PASS in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
