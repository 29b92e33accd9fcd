#!/usr/bin/env python3
"""Slack of the patched paths and the spare flop's clock, from the sign-off timing."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "bist", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

# Registers that the rewired gates feed
DOWNSTREAM = {
    "_42038_": ["u_axil.state_q[0]$_DFFE_PP0P_/D", "u_axil.state_q[1]$_DFFE_PP0P_/D"],
    "_25027_": ["u_csr.error_q[3]$_DFF_PP0_/D"],
}


def table_cells(table):
    """Return the spare flops and the rewired pins that the patch table names."""
    flops = []
    rewired = []
    for line in table.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        cell, role, pin = words[:3]
        if role == "flop" and cell not in flops:
            flops.append(cell)
        if not cell.startswith("spare_"):
            if "$_DFF" in cell:
                rewired.append(f"{cell}/{pin}")
            rewired += DOWNSTREAM.get(cell, [])
    return flops, rewired


def read_timing(path):
    """Read the slack, sink and clock pin lines of one mode and corner."""
    slacks = {}
    sinks = {}
    slews = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7:
            key = (fields[5], fields[1])
            value = float(fields[4])
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, fields[2], fields[6])
        elif fields[0] == "sink" and len(fields) == 4:
            sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "register" and len(fields) == 8:
            slews[fields[1]] = max(float(fields[6]), float(fields[7]))
    return slacks, sinks, slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", type=Path, default=ROOT / "build/signoff/saft/timing",
                        help="timing folder of a whole sign-off run")
    parser.add_argument("--table", type=Path, default=ROOT / "eco/spares-1.5.txt")
    parser.add_argument("--report", type=Path, default=ROOT / "build/signoff/checks/eco_paths.rpt")
    args = parser.parse_args()

    flops, rewired = table_cells(args.table)
    if len(flops) != 1:
        print(f"eco_paths: FAIL the table names {len(flops)} spare flops, expected one")
        return 1
    flop = flops[0]
    ends = [f"{flop}/D", f"{flop}/SCD", f"{flop}/RESET_B"]
    ends += [pin for pin in dict.fromkeys(rewired) if pin not in ends]
    print(f"eco_paths: {len(ends)} endpoints of the patched paths, spare flop {flop}")

    lines = ["mode   corner        check  slack_ns  endpoint  (worst startpoint)"]
    clock_lines = ["mode   corner        flop_arrival_ns  clk_min_ns  clk_mean_ns  clk_max_ns  "
                   "flop_slew_ns  clk_max_slew_ns"]
    failed = 0
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = args.timing / mode / corner / "sta.tsv"
            if not path.is_file():
                print(f"eco_paths: FAIL no timing of {mode} at {corner} in {path}")
                failed += 1
                continue
            slacks, sinks, slews = read_timing(path)
            for end in ends:
                for delay, check in (("max", "setup"), ("min", "hold")):
                    if (end, delay) not in slacks:
                        # In shift the pins drive every reset through the bypass, and the
                        # constraints drop the hold check of both reset ports
                        if mode == "shift" and check == "hold" and end.endswith("/RESET_B"):
                            lines.append(f"{mode:6} {corner:13} {'removal':6} {'untimed':>8}  {end}  (reset port)")
                            continue
                        print(f"eco_paths: FAIL {mode} {corner} has no {check} slack at {end}")
                        failed += 1
                        continue
                    value, kind, start = slacks[(end, delay)]
                    lines.append(f"{mode:6} {corner:13} {kind:6} {value:8.3f}  {end}  ({start})")
                    if value < worst.get((corner, check), (1e9,))[0]:
                        worst[(corner, check)] = (value, end, mode)
            clock_sinks = sinks.get("clk", {})
            pin = f"{flop}/CLK"
            if pin not in clock_sinks or pin not in slews:
                print(f"eco_paths: FAIL {mode} {corner} has no clock arrival or slew at {pin}")
                failed += 1
                continue
            arrivals = list(clock_sinks.values())
            clock_slews = [slews[name] for name in clock_sinks if name in slews]
            clock_lines.append(
                f"{mode:6} {corner:13} {clock_sinks[pin]:15.3f}  {min(arrivals):10.3f}  "
                f"{sum(arrivals) / len(arrivals):11.3f}  {max(arrivals):10.3f}  {slews[pin]:12.3f}  "
                f"{max(clock_slews):15.3f}")

    for (corner, check), (value, end, mode) in sorted(worst.items()):
        print(f"eco_paths: {corner} {check} worst {value:.3f} ns at {end} in {mode}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines + [""] + clock_lines) + "\n")
    print(f"eco_paths: table in {args.report}")
    if worst and min(value for value, _, _ in worst.values()) < 0:
        print("eco_paths: FAIL a patched path has negative slack")
        failed += 1
    print(f"eco_paths: {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
