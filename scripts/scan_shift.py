#!/usr/bin/env python3
# Scan shift simulation

import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import simulator

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_LEF = KIT / "sky130_fd_sc_hd" / "lef" / "sky130_fd_sc_hd.lef"
SRAM_LEF = KIT / "sky130_sram_macros" / "lef" / "sky130_sram_2kbyte_1rw1r_32x512_8.lef"
CELL_MODELS = [
    KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
SRAM_MODEL = ROOT / "tb" / "sky130_sram_2kbyte_1rw1r_32x512_8.sv"
HARNESS = ROOT / "tb" / "scan_shift_tb.sv"
DEFAULT_NETLIST = ROOT / "build" / "flow" / "saft_placed.v"
DEFAULT_REPORT = ROOT / "build" / "flow" / "reports" / "scan_chains.rpt"
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["axil_clk"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class ChainError(Exception):
    pass


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    print("0 passed, 1 failed")
    sys.exit(1)


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif len(words) >= 2 and words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_ports(statement)
            elif words[0] == "assign":
                target, _, source = statement.partition("assign")[2].partition("=")
                self.alias[net_name(target)] = net_name(source)
            elif words[0] not in KEYWORDS:
                self.read_instance(statement, directions)
        self.joined = defaultdict(list)
        for name in self.alias:
            self.joined[self.resolve(name)].append(name)

    def read_ports(self, statement):
        match = re.match(r"\s*(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = net_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement, directions):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        cell, name = match.group(1), net_name(match.group(2))
        if cell not in directions:
            raise ChainError(f"cell {cell} of {name} is in no LEF")
        self.cells[name] = cell
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|\{[^{}]*\}|[^(){}]*?)\s*\)", match.group(3)):
            if not net.strip():
                continue
            if net.startswith("{"):
                parts = [part for part in net.strip("{} ").split(",")]
                bits = [(f"{pin}[{len(parts) - 1 - offset}]", part) for offset, part in enumerate(parts)]
            else:
                bits = [(pin, net)]
            for bit_pin, bit_net in bits:
                bit_net = net_name(bit_net)
                connections[bit_pin] = bit_net
                direction = directions[cell].get(bit_pin)
                if direction == "OUTPUT":
                    self.driver[bit_net] = (name, bit_pin)
                elif direction == "INPUT":
                    self.loads[bit_net].append((name, bit_pin))
        self.pins[name] = connections

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_buffer(self, name, directions):
        pins = directions[self.cells[name]]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1 and not self.is_clock_gate(name)

    def is_clock_gate(self, name):
        return "dlclkp" in self.cells[name]

    def output_net(self, name, directions):
        for pin, net in self.pins[name].items():
            if directions[self.cells[name]].get(pin) == "OUTPUT":
                return net
        return None

    def input_net(self, name, directions):
        for pin, net in self.pins[name].items():
            if directions[self.cells[name]].get(pin) == "INPUT":
                return net
        return None


def load_nets(netlist, net):
    # Give every net that the alias table joins to this one
    root = netlist.resolve(net)
    return [root] + netlist.joined.get(root, [])


def forward(netlist, directions, net):
    # Follow a net through buffers and inverters to the pins that end it
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, parity = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for alias in load_nets(netlist, current):
            for name, pin in netlist.loads.get(alias, []):
                if netlist.is_buffer(name, directions):
                    inverting = "inv" in netlist.cells[name]
                    stack.append((netlist.output_net(name, directions), parity ^ inverting))
                else:
                    found.append((name, pin, parity))
    return found


def backward(netlist, directions, net, through_gates):
    # Follow a net back through buffers, inverters and clock gates to its source
    parity = 0
    for _ in range(256):
        net = netlist.resolve(net)
        if netlist.ports.get(net) == "input":
            return ("port", net, parity)
        if net not in netlist.driver:
            return ("none", net, parity)
        name, pin = netlist.driver[net]
        if netlist.is_buffer(name, directions):
            parity ^= "inv" in netlist.cells[name]
            net = netlist.input_net(name, directions)
        elif through_gates and netlist.is_clock_gate(name):
            net = netlist.pins[name]["CLK"]
        else:
            return ("cell", name, parity)
    return ("none", net, parity)


def trace_chain(netlist, directions, index):
    # Find the test_mode gate in front of scan_out and its other input
    kind, gate, _ = backward(netlist, directions, f"scan_out[{index}]", False)
    if kind != "cell":
        raise ChainError(f"scan_out[{index}] is not driven by a gate")
    chain_pin = None
    for pin, net in netlist.pins[gate].items():
        if directions[netlist.cells[gate]].get(pin) != "INPUT":
            continue
        source = backward(netlist, directions, net, False)
        if source[:2] != ("port", "test_mode"):
            chain_pin = pin
    if chain_pin is None:
        raise ChainError(f"the gate {gate} in front of scan_out[{index}] has no input besides test_mode")

    # Walk from scan_in through each scan flop to that gate
    flops = []
    parity = 0
    net = f"scan_in[{index}]"
    seen = set()
    while True:
        ends = [end for end in forward(netlist, directions, net) if end[1] == "SCD" or end[:2] == (gate, chain_pin)]
        if not ends:
            raise ChainError(f"chain {index} stops after {len(flops)} flops at net {net}")
        if len(ends) > 1:
            names = ", ".join(f"{name}/{pin}" for name, pin, _ in ends[:4])
            raise ChainError(f"chain {index} forks after {len(flops)} flops at net {net}: {names}")
        name, pin, link_parity = ends[0]
        parity ^= link_parity
        if (name, pin) == (gate, chain_pin):
            return flops, parity
        if name in seen:
            raise ChainError(f"chain {index} loops back to {name}")
        seen.add(name)
        clock_pin = "CLK" if "CLK" in netlist.pins[name] else "CLK_N"
        kind, root, clock_parity = backward(netlist, directions, netlist.pins[name][clock_pin], True)
        if kind != "port":
            raise ChainError(f"flop {name} in chain {index} has no clock port behind it")
        falling = bool(clock_parity) ^ (clock_pin == "CLK_N")
        flops.append((name, root, falling))
        if "Q" in netlist.pins[name]:
            net = netlist.pins[name]["Q"]
        elif "Q_N" in netlist.pins[name]:
            net = netlist.pins[name]["Q_N"]
            parity ^= 1
        else:
            raise ChainError(f"flop {name} in chain {index} drives no net")


def shift_delay(flops):
    # Count sample points from driving scan_in to seeing the bit on scan_out
    # The bench drives and samples a quarter period after each rising edge, so a falling-edge flop saves half a cycle.
    time_point = 0.25
    for _, _, falling in flops:
        if falling:
            time_point = math.floor(time_point - 0.5) + 1.5
        else:
            time_point = math.floor(time_point) + 1.0
    return math.ceil(time_point - 0.25)


def read_report(path):
    # Read "chain N key value ..." lines, whatever other keys the flow adds
    chains = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "chain" or not words[1].isdigit():
            continue
        fields = dict(zip(words[2::2], words[3::2]))
        if not {"clock", "length", "first", "last"} <= fields.keys() or not fields["length"].isdigit():
            continue
        chains[int(words[1])] = {
            "clock": fields["clock"],
            "length": int(fields["length"]),
            "first": fields["first"].replace("\\", ""),
            "last": fields["last"].replace("\\", ""),
        }
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--report", type=Path, help="chain report of the flow (default: the flow's, where it exists)")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits checked on each chain")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    args = parser.parse_args()
    started = time.monotonic()
    passed = 0
    failed = 0

    # Find the stitched netlist
    if not args.netlist.is_file():
        fail(f"no stitched netlist found at {args.netlist}; run the layout through scan stitching first")
    print(f"scan_shift: netlist {args.netlist}")
    directions = read_directions([CELL_LEF, SRAM_LEF])
    try:
        netlist = Netlist(args.netlist, directions)
    except ChainError as error:
        fail(str(error))
    print(f"scan_shift: {len(netlist.cells)} instances, {len(netlist.ports)} port bits")

    # Trace every chain
    traced = {}
    for index in range(CHAINS):
        try:
            flops, inverted = trace_chain(netlist, directions, index)
        except ChainError as error:
            print(f"scan_shift: FAIL trace, {error}")
            failed += 1
            continue
        if not flops:
            print(f"scan_shift: FAIL trace, chain {index} has no flops, so the netlist is not stitched")
            failed += 1
            continue
        clocks = sorted({root for _, root, _ in flops})
        falling = sum(1 for _, _, edge in flops if edge)
        traced[index] = {"flops": flops, "inverted": inverted, "delay": shift_delay(flops)}
        if clocks != [CHAIN_CLOCKS[index]]:
            print(f"scan_shift: FAIL trace, chain {index} is clocked by {', '.join(clocks)}, "
                  f"not {CHAIN_CLOCKS[index]} alone")
            failed += 1
            continue
        print(f"scan_shift: PASS trace, chain {index} on {clocks[0]}, {len(flops)} flops, {falling} on the "
              f"falling edge, {'inverting' if inverted else 'not inverting'}")
        passed += 1
    if not traced:
        fail("no chain could be traced, so there is nothing to shift")

    # Hold the trace to the flow's chain report
    report_path = args.report or (DEFAULT_REPORT if args.netlist == DEFAULT_NETLIST else None)
    report = {}
    if report_path:
        if not report_path.is_file():
            fail(f"no chain report at {report_path}")
        report = read_report(report_path)
        print(f"scan_shift: chain report {report_path}")
        for index in range(CHAINS):
            claim = report.get(index)
            if claim is None:
                print(f"scan_shift: FAIL report, chain {index} is not in the report")
                failed += 1
                continue
            if index not in traced:
                continue
            flops = traced[index]["flops"]
            found = {"clock": flops[0][1], "length": len(flops), "first": flops[0][0], "last": flops[-1][0]}
            differences = [f"{key} {claim[key]} in the report, {found[key]} in the netlist"
                           for key in ("clock", "length", "first", "last") if claim[key] != found[key]]
            if differences:
                print(f"scan_shift: FAIL report, chain {index}: {'; '.join(differences)}")
                failed += 1
            else:
                print(f"scan_shift: PASS report, chain {index} agrees with the netlist")
                passed += 1
    else:
        print("scan_shift: no chain report given, so the lengths come from the netlist alone")

    # Expect each chain's bits after its reported length, or its traced one without a report
    delays = {}
    invert = 0
    for index in range(CHAINS):
        if index not in traced:
            delays[index] = report.get(index, {}).get("length", 1)
            continue
        chain = traced[index]
        length = report.get(index, {}).get("length", len(chain["flops"]))
        delays[index] = chain["delay"] + length - len(chain["flops"])
        invert |= chain["inverted"] << index
        print(f"scan_shift: chain {index} expected out after {delays[index]} cycles")

    # Write the file list and run the bench
    args.build.mkdir(parents=True, exist_ok=True)
    for path in CELL_MODELS + [SRAM_MODEL, HARNESS]:
        if not path.is_file():
            fail(f"missing file {path}")
    file_list = args.build / "files.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{ROOT / 'tb'}"]
    lines += [f"-v {path}" for path in CELL_MODELS]
    lines += [str(SRAM_MODEL), str(args.netlist.resolve()), str(HARNESS)]
    lines += [f"+delay{index}={delays[index]}" for index in range(CHAINS)]
    lines += [f"+invert={invert:02x}", f"+bits={args.bits}"]
    file_list.write_text("\n".join(lines) + "\n")
    try:
        command = simulator.command(file_list, "scan_shift_tb", gate_level=True)
    except simulator.SimulatorError as error:
        fail(str(error))
    print(f"scan_shift: {' '.join(command)}")
    log_path = args.build / "scan_shift.log"
    code, summary = simulator.run(command, log_path, "scan_shift:")
    print(f"scan_shift: simulator exit {code} after {time.monotonic() - started:.0f} s, log in {log_path}")

    # Add the bench's chains to the trace and report checks
    if summary is None:
        print("scan_shift: FAIL simulation, the bench printed no summary")
        failed += 1
    else:
        passed += summary[0]
        failed += summary[1]
        if summary[0] + summary[1] != CHAINS or (code != 0 and summary[1] == 0):
            print(f"scan_shift: FAIL simulation, exit {code} with {summary[0]} of {CHAINS} chains passed")
            failed += 1
    print(f"scan_shift: {'PASS' if failed == 0 else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
