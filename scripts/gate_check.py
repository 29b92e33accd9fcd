#!/usr/bin/env python3
# Macro port clock gate check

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
BENCH = ROOT / "tb" / "saft_tb.sv"
MONITOR = ROOT / "tb" / "gate_monitor.sv"
BENCH_TOP = "saft_tb"
TIME_LIMIT = 300
PERIODS = [10.0, 12.5]
EXACT_RUN = "workload"

WRAPPERS = ["u_capture.u_ram0", "u_capture.u_ram1"] + [f"u_window.u_bank{bank}" for bank in range(8)]
PORTS = [(wrapper, port) for wrapper in WRAPPERS for port in (0, 1)]
FIELDS = ["edges", "accesses", "writes", "clocked", "missed", "stray", "unknown"]

COUNT_LINE = re.compile(r"gate_check: (\S+) port (\d) " + " ".join(rf"{field} (\d+)" for field in FIELDS))
START_LINE = re.compile(r"saft_tb: (\S+) starts, clk period ([\d.]+) ns")
END_LINE = re.compile(r"saft_tb: \S+ ends at cycle (\d+)")
MISS_LINE = re.compile(r"^.*gate_check: \S+ port \d selected at .*$", re.M)
SHOWN_MISSES = 10
BENCH_PREFIXES = ("saft_tb:", "BENCH", "FIGURE")

# The RTL starts from unknown registers, so its first select is unknown before the reset acts
UNKNOWN_ALLOWED = 1


def selected_runs(names):
    # Take every plusargs entry of the bench whose test is named, or every entry
    design = json.loads((ROOT / "design.json").read_text())
    entries = design["bench"]["plusargs"]
    if not names:
        names = list(dict.fromkeys(word[6:] for entry in entries for word in entry.split() if word.startswith("+test=")))
    runs = []
    for name in names:
        matches = [entry for entry in entries if f"+test={name}" in entry.split()]
        if not matches:
            known = sorted({word[6:] for entry in entries for word in entry.split() if word.startswith("+test=")})
            raise ValueError(f"the bench has no run of test {name} (tests: {', '.join(known)})")
        for entry in matches:
            label = ",".join(word.lstrip("+") for word in entry.split())
            runs.append((label, entry.split()))
    return runs


def read_counts(log):
    # Collect the monitor's lines, one for each macro port
    counts = {}
    problems = []
    for match in COUNT_LINE.finditer(log):
        key = (match.group(1), int(match.group(2)))
        if key not in PORTS:
            problems.append(f"a count line names {key[0]} port {key[1]}, which is no macro port")
            continue
        if key in counts:
            problems.append(f"{key[0]} port {key[1]} is counted twice")
            continue
        counts[key] = dict(zip(FIELDS, (int(value) for value in match.groups()[2:])))
    stated = sum(1 for line in log.splitlines() if line.startswith("gate_check: ") and " edges " in line)
    if stated != len(counts) + len(problems):
        problems.append(f"{stated - len(counts) - len(problems)} count lines could not be read")
    if not stated:
        return counts, problems + ["the monitor printed no count lines"]
    for wrapper, port in PORTS:
        if (wrapper, port) not in counts:
            problems.append(f"no count line for {wrapper} port {port}")
    return counts, problems


def judge_counts(counts, test, cycles, exact):
    # Hold every port to the gate rule and the counts to each other
    problems = []
    edges = {values["edges"] for values in counts.values()}
    if len(edges) > 1:
        problems.append(f"the ports saw different numbers of core clock edges ({', '.join(map(str, sorted(edges)))})")
    if cycles is not None and edges and edges != {cycles}:
        problems.append(f"the ports saw {min(edges)} core clock edges where the bench counted {cycles} cycles")
    for (wrapper, port), values in counts.items():
        if values["missed"]:
            problems.append(f"{wrapper} port {port}: {values['missed']} accesses without a clock edge")
        if values["stray"]:
            problems.append(f"{wrapper} port {port}: {values['stray']} clock rises while the core clock was low")
        if values["unknown"] > UNKNOWN_ALLOWED:
            problems.append(f"{wrapper} port {port}: {values['unknown']} cycles with an unknown select and no clock edge")
        if values["accesses"] == 0:
            problems.append(f"{wrapper} port {port}: no access, so nothing was checked")
        extra = values["clocked"] - (values["accesses"] - values["missed"])
        if exact and test == EXACT_RUN and extra > 0:
            problems.append(f"{wrapper} port {port}: {extra} clock edges without an access")
    return problems


def print_table(counts):
    # Print one row for each port
    if not counts:
        return
    header = (f"{'port':<22}{'edges':>8}{'accesses':>10}{'writes':>8}{'clocked':>9}{'idle':>8}{'missed':>8}{'stray':>7}"
              f"{'unknown':>9}")
    print(f"gate_check: {header}")
    for wrapper, port in PORTS:
        values = counts.get((wrapper, port))
        if values is None:
            print(f"gate_check: {wrapper + ' ' + str(port):<22}{'no count line':>58}")
            continue
        idle = values["clocked"] - (values["accesses"] - values["missed"])
        print(f"gate_check: {wrapper + ' ' + str(port):<22}{values['edges']:>8}{values['accesses']:>10}"
              f"{values['writes']:>8}{values['clocked']:>9}{idle:>8}{values['missed']:>8}{values['stray']:>7}"
              f"{values['unknown']:>9}")


def run_one(args, sources, netlist, design_inc, label, plusargs, period, build):
    # Write the file list
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{ROOT / 'tb'}"]
    lines += [f"+incdir+{folder}" for folder in design_inc]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(SRAM_MODEL)] + [str(path) for path in sources] + [str(BENCH), str(MONITOR)]
    lines += plusargs + [f"+period_ns={period:g}"]
    file_list.write_text("\n".join(lines) + "\n")

    # Run the bench under a time limit
    try:
        command = simulator.command(file_list, BENCH_TOP, netlist)
    except simulator.SimulatorError as error:
        return None, [str(error)]
    command = ["timeout", "-k", "10", str(args.time_limit)] + command
    print(f"gate_check: run {label} at {period:g} ns")
    print(f"gate_check: {' '.join(command)}", flush=True)
    log_path = build / "bench.log"
    started = time.monotonic()
    code, _ = simulator.run(command, log_path, "BENCH")
    print(f"gate_check: simulator exit {code} after {time.monotonic() - started:.0f} s, log in {log_path}")
    log = log_path.read_text(errors="replace")
    problems = []
    if code in (124, 137):
        problems.append(f"the simulator was stopped after {args.time_limit} s")
    elif code != 0:
        problems.append(f"the simulator exited with {code}")

    # Check that the run started at the period asked for and ended with the bench's pass
    start = START_LINE.search(log)
    if start is None:
        problems.append("the bench printed no start line")
    elif abs(float(start.group(2)) - period) > 1e-3:
        problems.append(f"the bench ran at {start.group(2)} ns, not {period:g} ns")
    bench_lines = [line.strip() for line in log.splitlines() if line.startswith(BENCH_PREFIXES)]
    if "BENCH FAIL" in log:
        problems.append("the bench failed")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        problems.append("the bench did not end with BENCH PASS")
    end = END_LINE.search(log)
    if end is None:
        problems.append("the bench printed no end line")
    cycles = int(end.group(1)) if end else None

    # Show the first accesses that the monitor found without a clock edge
    misses = MISS_LINE.findall(log)
    for line in misses[:SHOWN_MISSES]:
        print(line.strip())
    if len(misses) > SHOWN_MISSES:
        print(f"gate_check: {len(misses) - SHOWN_MISSES} more such lines in the log")

    # Read and judge the counts
    counts, count_problems = read_counts(log)
    problems += count_problems
    test = next((word[6:] for word in plusargs if word.startswith("+test=")), label)
    problems += judge_counts(counts, test, cycles, args.exact)
    print_table(counts)
    return counts, problems


def write_report(path, design_label, results):
    # Write the workload counts at each period, with each port's share of clocked and accessed edges
    lines = [f"Macro port activity of the workload run on {design_label}", ""]
    for period, counts in results:
        lines.append(f"clk period {period:g} ns")
        lines.append(f"{'port':<22}{'edges':>8}{'accesses':>10}{'writes':>8}{'clocked':>9}{'accessed %':>12}"
                     f"{'clocked %':>11}")
        groups = {"capture": [0, 0, 0, 0], "window": [0, 0, 0, 0]}
        for wrapper, port in PORTS:
            values = counts[(wrapper, port)]
            edges = max(values["edges"], 1)
            lines.append(f"{wrapper + ' ' + str(port):<22}{edges:>8}{values['accesses']:>10}{values['writes']:>8}"
                         f"{values['clocked']:>9}{100.0 * values['accesses'] / edges:>12.1f}"
                         f"{100.0 * values['clocked'] / edges:>11.1f}")
            group = groups["capture" if "u_capture" in wrapper else "window"]
            for index, field in enumerate(("edges", "accesses", "writes", "clocked")):
                group[index] += values[field]
        for name, (edges, accesses, writes, clocked) in groups.items():
            lines.append(f"{name + ' ports':<22}{edges:>8}{accesses:>10}{writes:>8}{clocked:>9}"
                         f"{100.0 * accesses / max(edges, 1):>12.1f}{100.0 * clocked / max(edges, 1):>11.1f}")
        lines.append("")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    print(f"gate_check: workload counts written to {path}")


def finish(verdict, message):
    print(f"gate_check: {'PASS' if verdict else 'FAIL'}, {message}")
    sys.exit(0 if verdict else 1)


def main():
    parser = argparse.ArgumentParser(description="Check that every macro port access has a clock edge at its pin.")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--rtl-root", type=Path, default=ROOT,
                        help="repository whose design.json and RTL are simulated (default this one)")
    parser.add_argument("--runs", action="append", metavar="TEST,...",
                        help="bench tests to run, by name; repeat or separate with commas (default every run)")
    parser.add_argument("--period-ns", type=float, action="append", metavar="NS",
                        help="clk period to run at; repeat for more "
                             f"(default {' and '.join(f'{period:g}' for period in PERIODS)})")
    parser.add_argument("--exact", action="store_true",
                        help=f"also fail a port that the {EXACT_RUN} run clocks in a cycle without an access")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT, metavar="SECONDS",
                        help=f"stop a run after this long (default {TIME_LIMIT})")
    parser.add_argument("--report", type=Path, help="file for the counts of the workload run")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "gate_check")
    args = parser.parse_args()
    started = time.monotonic()
    periods = list(dict.fromkeys(args.period_ns or PERIODS))
    if any(period <= 0.0 for period in periods):
        finish(False, "every --period-ns must be above 0")
    names = [name for group in args.runs or [] for name in group.split(",") if name]
    try:
        runs = selected_runs(list(dict.fromkeys(names)))
    except ValueError as error:
        finish(False, str(error))

    # Collect the design files
    rtl_root = args.rtl_root.resolve()
    try:
        design = json.loads((rtl_root / "design.json").read_text())
    except (OSError, ValueError) as error:
        finish(False, f"cannot read the design file of {rtl_root}: {error}")
    if args.netlist:
        sources = [args.netlist.resolve()]
        design_label = f"netlist {args.netlist}"
    else:
        sources = [rtl_root / name for name in design["files"]]
        design_label = "RTL" if rtl_root == ROOT else f"RTL of {rtl_root}"
    design_inc = [rtl_root / folder for folder in design.get("inc", [])]
    for path in sources + CELL_MODELS + [SRAM_MODEL, BENCH, MONITOR]:
        if not path.is_file():
            finish(False, f"missing file {path}")
    print(f"gate_check: {len(runs)} run{'s' if len(runs) > 1 else ''} at "
          f"{' and '.join(f'{period:g}' for period in periods)} ns on {design_label}")

    # Run every test at every period, each in a folder of its own
    failed = []
    workload = []
    for period in periods:
        for label, plusargs in runs:
            build = args.build / f"{period:g}ns" / label.replace("=", "_").replace(",", "_")
            counts, problems = run_one(args, sources, args.netlist is not None, design_inc, label, plusargs, period,
                                       build)
            for problem in problems:
                print(f"gate_check: {problem}")
            verdict = "passed" if not problems else "failed"
            print(f"gate_check: run {label} at {period:g} ns {verdict}", flush=True)
            if problems:
                failed.append(f"{label} at {period:g} ns")
            if label == f"test={EXACT_RUN}" and counts and len(counts) == len(PORTS):
                workload.append((period, counts))

    # Report the workload counts and the verdict
    total = len(runs) * len(periods)
    summary = f"{total - len(failed)} of {total} runs passed on {design_label} in {time.monotonic() - started:.0f} s"
    if args.report:
        if len(workload) == len(periods):
            write_report(args.report, design_label, workload)
        else:
            print(f"gate_check: the {EXACT_RUN} run left no full set of counts at some period, so no report was written")
            failed.append("no report")
    if failed:
        finish(False, f"{summary}, failed: {'; '.join(failed)}")
    finish(True, summary)


if __name__ == "__main__":
    main()
