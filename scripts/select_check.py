#!/usr/bin/env python3
# Self-test select switch check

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
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_MODEL = ROOT / "tb" / f"{SRAM_CELL}.sv"
BENCH = ROOT / "tb" / "select_tb.sv"
TIME_LIMIT = 90
PERIODS = [10.0, 12.5]
MIN_TRAFFIC_STARTS = 2
MIN_IDLE_STARTS = 1
PIPELINE_BITS = 8

MACROS = ["u_capture.u_ram0", "u_capture.u_ram1"] + [f"u_window.u_bank{bank}" for bank in range(8)]
PINS = ["csb0", "web0", "addr0", "csb1", "addr1"]

# The probe drives the controller's outputs at RTL, because a forced variable keeps its
# forced value after release until the register is next assigned.
RTL_NETS = {
    "select": "dut.u_mbist.bist_sel",
    "enable": "dut.u_mbist.bist_en",
    "flush": "dut.u_mbist.bist_flush",
    "check": "dut.u_mbist.bist_check",
    "write": "dut.u_mbist.bist_we",
    **{f"pixel{bit}": f"dut.u_engine.valid[{bit}]" for bit in range(PIPELINE_BITS)},
}
NETLIST_REGISTERS = {
    "select": "u_mbist.bist_sel_q",
    "enable": "u_mbist.bist_en_q",
    "flush": "u_mbist.bist_flush_q",
    "check": "u_mbist.bist_check_q",
    "write": "u_mbist.bist_we_q",
    **{f"pixel{bit}": f"u_engine.valid[{bit}]" for bit in range(PIPELINE_BITS)},
}

# Each plant must fail with every one of its messages, none of which the good case shows
PLANTS = {
    "falling-enable": [r"FAIL falling switch 2 at cycle \d+: selected with the select forced back to 1"],
    "rising-enable": [r"FAIL rising switch 3 at cycle \d+: the self-test side is not idle"],
    "rising-check": [r"FAIL rising switch 3 at cycle \d+: bist_check = 1 in cycle 2 after the switch"],
    "rising-flush": [r"FAIL rising switch 3 at cycle \d+: bist_flush = 0 in the switch cycle",
                     r"FAIL self-test 3 at cycle \d+: the engine's pixel pipeline holds"],
    "rising-order": [r"FAIL self-test 3 at cycle \d+: \S+ port \d reads word \d+ before the self-test wrote it"],
}

COUNTS = re.compile(r"select_tb: checked (\d+) rising and (\d+) falling switches of (\d+) self-tests, "
                    r"(\d+) started in mid-traffic and (\d+) from idle")
PERIOD_LINE = re.compile(r"select_tb: clk period ([\d.]+) ns, axil_clk period ([\d.]+) ns")
STRAYS = re.compile(r"select_tb: (\d+) functional reads and (\d+) functional writes seen under the old select")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
OUTPUT_PIN = re.compile(r"\.Q\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\)")


class CheckError(Exception):
    pass


def finish(verdict, passed, failed):
    print(f"select_check: {'PASS' if verdict else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if verdict else 1)


def reference(name):
    # Keep one space after an escaped name, which ends it
    return "dut." + (name.strip() + " " if name.startswith("\\") else re.sub(r"\s+", "", name))


def find_netlist_names(netlist):
    # Take the Q net of the one flop named after each register, and the one macro
    # instance named after each wrapper
    text = netlist.read_text()
    flops = {key: [] for key in NETLIST_REGISTERS}
    macros = {macro: [] for macro in MACROS}
    for statement in text.split(";"):
        if SRAM_CELL not in statement and not any(register in statement for register in NETLIST_REGISTERS.values()):
            continue
        match = INSTANCE.fullmatch(statement)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell == SRAM_CELL:
            for macro in MACROS:
                if f"{macro}." in name:
                    macros[macro].append(name)
            continue
        for key, register in NETLIST_REGISTERS.items():
            if register in name:
                output = OUTPUT_PIN.search(pins)
                if output:
                    flops[key].append((name.strip(), cell, output.group(1)))

    nets = {}
    for key, register in NETLIST_REGISTERS.items():
        if len(flops[key]) != 1:
            names = ", ".join(name for name, _, _ in flops[key]) or "none"
            raise CheckError(f"expected one flop named after {register} with a Q pin, found {names}")
        name, cell, net = flops[key][0]
        print(f"select_check: {register} is {cell} {name}, Q on net {net.strip()}")
        nets[key] = reference(net)
    paths = {}
    for macro in MACROS:
        if len(macros[macro]) != 1:
            raise CheckError(f"expected one {SRAM_CELL} in {macro}, found {len(macros[macro])}")
        paths[macro] = reference(macros[macro][0])
    print(f"select_check: {len(paths)} macros found")
    return nets, paths


def write_probe(path, nets, macros):
    # Write the value functions, the force and release tasks and the pin assignments
    pipeline = ", ".join(nets[f"pixel{bit}"] for bit in reversed(range(PIPELINE_BITS)))
    lines = ["// Select probe", ""]
    for function, key in (("select_value", "select"), ("selftest_enable", "enable"), ("flush_value", "flush"),
                          ("check_value", "check")):
        lines += [f"function automatic logic {function}();", f"  return {nets[key]};", "endfunction", ""]
    lines += [f"function automatic logic [{PIPELINE_BITS - 1}:0] pixel_pipeline();", f"  return {{{pipeline}}};",
              "endfunction", ""]
    lines += [
        "task automatic force_select(input logic value);",
        "  if (value) begin",
        f"    force {nets['select']} = 1'b1;",
        "  end else begin",
        f"    force {nets['select']} = 1'b0;",
        "  end",
        "endtask",
        "",
        "task automatic release_select();",
        f"  release {nets['select']};",
        "endtask",
        "",
    ]
    for task, key, value in (("enable_high", "enable", "1'b1"), ("check_high", "check", "1'b1"),
                             ("flush_low", "flush", "1'b0"), ("write_low", "write", "1'b0")):
        name = task.rsplit("_", 1)[0]
        lines += [f"task automatic force_{task}();", f"  force {nets[key]} = {value};", "endtask", "",
                  f"task automatic release_{name}();", f"  release {nets[key]};", "endtask", ""]
    for index, macro in enumerate(MACROS):
        for pin in PINS:
            lines.append(f"assign pin_{pin}[{index}] = {macros[macro]}.{pin};")
    path.write_text("\n".join(lines) + "\n")


def run_case(args, sources, label, names, plant, period, build):
    # Write the probe and the file list of one run
    build.mkdir(parents=True, exist_ok=True)
    write_probe(build / "select_probe.svh", *names)
    design = json.loads((ROOT / "design.json").read_text())
    file_list = build / "files.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{build.resolve()}", f"+incdir+{ROOT / 'tb'}"]
    lines += [f"+incdir+{ROOT / folder}" for folder in design.get("inc", [])]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(SRAM_MODEL)] + [str(path) for path in sources] + [str(BENCH)]
    lines.append(f"+period_ns={period:g}")
    if plant:
        lines.append(f"+plant={plant}")
    file_list.write_text("\n".join(lines) + "\n")

    # Run the bench under a time limit and echo its lines as they come
    try:
        command = simulator.command(file_list, "select_tb", args.netlist is not None)
    except simulator.SimulatorError as error:
        raise CheckError(str(error))
    command = ["timeout", "-k", "10", str(args.time_limit)] + command
    case = f"planted case {plant}" if plant else "good case"
    print(f"select_check: {case} on {label} at a clk period of {period:g} ns")
    print(f"select_check: {' '.join(command)}")
    log_path = build / "select.log"
    started = time.monotonic()
    code, summary = simulator.run(command, log_path, "select_tb:")
    seconds = time.monotonic() - started
    print(f"select_check: simulator exit {code} after {seconds:.0f} s, log in {log_path}")
    log = log_path.read_text()
    result = {"code": code, "summary": summary, "log": log, "problems": []}
    if code == 124 or code == 137:
        result["problems"].append(f"the simulator was stopped after {args.time_limit} s")
    if summary is None:
        result["problems"].append("the bench printed no summary")
    clocks = PERIOD_LINE.search(log)
    if clocks is None:
        result["problems"].append("the bench printed no clock period")
    elif abs(float(clocks.group(1)) - period) > 1e-3 or abs(float(clocks.group(2)) - 2.0 * period) > 1e-3:
        result["problems"].append(f"the bench ran at {clocks.group(1)} and {clocks.group(2)} ns, "
                                  f"not {period:g} and {2.0 * period:g} ns")

    # Hold the run to the switches and starts it needs
    counts = COUNTS.search(log)
    strays = STRAYS.search(log)
    if counts is None or strays is None:
        result["problems"].append("the bench printed no switch counts")
        return result
    rising, falling, tests, traffic, idle = (int(value) for value in counts.groups())
    reads, writes = (int(value) for value in strays.groups())
    print(f"select_check: {rising} rising and {falling} falling switches checked in {tests} self-tests, "
          f"{traffic} started in mid-traffic and {idle} from idle")
    print(f"select_check: {reads} functional reads and {writes} functional writes under the old select")
    if rising < tests or falling < tests:
        result["problems"].append(f"{rising} rising and {falling} falling switches checked in {tests} self-tests")
    if traffic < MIN_TRAFFIC_STARTS or idle < MIN_IDLE_STARTS:
        result["problems"].append(f"{traffic} starts in mid-traffic and {idle} from idle, at least "
                                  f"{MIN_TRAFFIC_STARTS} and {MIN_IDLE_STARTS} needed")
    if reads == 0 or writes == 0:
        result["problems"].append(f"{reads} functional reads and {writes} writes under the old select, "
                                  "at least one of each needed")
    return result


def judge_good(result):
    # Pass only a clean run that checked every switch
    problems = list(result["problems"])
    if result["code"] != 0 and not problems:
        problems.append(f"the simulator exited with {result['code']}")
    if result["summary"] is not None and result["summary"][1] != 0:
        problems.append(f"{result['summary'][1]} checks of the bench failed")
    for problem in problems:
        print(f"select_check: {problem}")
    return not problems


def judge_plant(result, plant, good_log=""):
    # Pass only a run that applied the plant and failed with each of its messages
    messages = [re.compile(rf"select_tb: {pattern}") for pattern in PLANTS[plant]]
    planted = f"select_tb: plant {plant} " in result["log"]
    missed = [message.pattern for message in messages if not message.search(result["log"])]
    shown = [message.pattern for message in messages if message.search(good_log)]
    failed = result["code"] != 0 and result["summary"] is not None and result["summary"][1] > 0
    for problem in result["problems"]:
        print(f"select_check: {problem}")
    for pattern in shown:
        print(f"select_check: the good case shows /{pattern}/ as well")
    if not planted:
        print(f"select_check: the plant {plant} was never applied")
    for pattern in missed:
        print(f"select_check: no line matches /{pattern}/, so the plant {plant} was missed")
    if planted and not missed and not failed:
        print(f"select_check: the run with the plant {plant} did not fail")
    return planted and not missed and not shown and failed and not result["problems"]


def check_period(args, sources, label, names, period, build):
    # Run the good case and every plant, or one of them, at one period
    try:
        if args.self_test:
            good_result = run_case(args, sources, label, names, None, period, build / "good")
            good = judge_good(good_result)
            print(f"select_check: good case at {period:g} ns {'passed' if good else 'failed'}")
            caught = 0
            for plant in PLANTS:
                result = run_case(args, sources, label, names, plant, period, build / f"plant_{plant}")
                if judge_plant(result, plant, good_result["log"]):
                    print(f"select_check: planted case {plant} at {period:g} ns caught")
                    caught += 1
                else:
                    print(f"select_check: planted case {plant} at {period:g} ns missed")
            missed = len(PLANTS) - caught
            print(f"select_check: at {period:g} ns the good case {'passed' if good else 'failed'} and "
                  f"{caught} of {len(PLANTS)} planted cases were caught")
            return good and missed == 0, int(good) + caught, int(not good) + missed
        if args.plant:
            caught = judge_plant(run_case(args, sources, label, names, args.plant, period, build), args.plant)
            print(f"select_check: planted case {args.plant} at {period:g} ns {'caught' if caught else 'missed'}")
            return caught, int(caught), int(not caught)
        result = run_case(args, sources, label, names, None, period, build)
    except CheckError as error:
        print(f"select_check: {error}")
        return False, 0, 1
    good = judge_good(result)
    print(f"select_check: good case at {period:g} ns {'passed' if good else 'failed'}")
    passed, failed = result["summary"] if result["summary"] else (0, 1)
    return good, passed, max(failed, 0 if good else 1)


def main():
    parser = argparse.ArgumentParser(description="Check the macro ports at every self-test select switch.")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run only this planted case")
    parser.add_argument("--self-test", action="store_true",
                        help="run the good case and then every planted one, each of which must fail")
    parser.add_argument("--period-ns", type=float, action="append", metavar="NS",
                        help="clk period to run at, axil_clk at twice it; repeat for more "
                             f"(default {' and '.join(f'{period:g}' for period in PERIODS)})")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT, metavar="SECONDS",
                        help=f"stop a run after this long (default {TIME_LIMIT})")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "select_check")
    args = parser.parse_args()
    started = time.monotonic()
    periods = list(dict.fromkeys(args.period_ns or PERIODS))
    if any(period <= 0.0 for period in periods):
        print("select_check: every --period-ns must be above 0")
        finish(False, 0, 1)

    # Collect the design files
    design = json.loads((ROOT / "design.json").read_text())
    if args.netlist:
        if not args.netlist.is_file():
            print(f"select_check: no netlist at {args.netlist}")
            finish(False, 0, 1)
        sources = [args.netlist.resolve()]
        label = f"netlist {args.netlist}"
    else:
        sources = [ROOT / name for name in design["files"]]
        label = "RTL"
    for path in sources + CELL_MODELS + [SRAM_MODEL, BENCH]:
        if not path.is_file():
            print(f"select_check: missing file {path}")
            finish(False, 0, 1)

    # Find the probe's nets once, then run every period in a folder of its own
    try:
        if args.netlist:
            names = find_netlist_names(args.netlist)
        else:
            names = RTL_NETS, {macro: f"dut.{macro}.u_macro" for macro in MACROS}
    except CheckError as error:
        print(f"select_check: {error}")
        finish(False, 0, 1)
    results = []
    for period in periods:
        results.append((period, check_period(args, sources, label, names, period, args.build / f"{period:g}ns")))

    # Report each period and the total
    for period, (verdict, passed, failed) in results:
        print(f"select_check: {period:g} ns {'PASS' if verdict else 'FAIL'}, {passed} passed, {failed} failed")
    print(f"select_check: {len(results)} periods on {label} in {time.monotonic() - started:.0f} s")
    finish(all(result[0] for _, result in results), sum(result[1] for _, result in results),
           sum(result[2] for _, result in results))


if __name__ == "__main__":
    main()
