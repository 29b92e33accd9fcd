#!/usr/bin/env python3
# Timing view corners

import argparse
import re
import sys
from pathlib import Path

ARC_TYPES = ("rising_edge", "falling_edge", "combinational")
TABLES = ("cell_rise", "cell_fall")


def read_arcs(path):
    # Collect the first delay of every clock-to-output and combinational table, by pin
    arcs = {}
    pin = None
    related = None
    arc_type = None
    table = None
    depth = 0
    timing_depth = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match:
            pin = match.group(1)
        if re.match(r"timing\s*\(\s*\)\s*\{", text):
            timing_depth = depth
            related = None
            arc_type = None
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
        if match and timing_depth is not None:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match and timing_depth is not None:
            arc_type = match.group(1)
        match = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", text)
        if match and match.group(1) in TABLES:
            table = match.group(1)
        match = re.match(r'values\s*\(\s*"([^"]*)"', text)
        if match and table and timing_depth is not None and arc_type in ARC_TYPES:
            try:
                first = float(match.group(1).split(",")[0])
            except ValueError:
                raise SystemExit(f"check_views: FAIL {path} line {number}: values not read")
            key = (pin, related, arc_type, table)
            arcs.setdefault(key, []).append(first)
            table = None
        depth += text.count("{") - text.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    return arcs


def compare(views, label):
    fast, typical, slow = (read_arcs(path) for path in views)
    if not fast or not slow or not typical:
        print(f"check_views: FAIL {label}: a view has no clock-to-output or combinational arc")
        return False
    if set(fast) != set(slow) or set(fast) != set(typical):
        print(f"check_views: FAIL {label}: the views do not hold the same arcs")
        return False
    misses = []
    for key in sorted(fast):
        for low, middle, high in zip(fast[key], typical[key], slow[key]):
            if not low < middle < high:
                misses.append((key, low, middle, high))
    print(f"check_views: {label}: {len(fast)} arcs compared at fast, typical and slow")
    for (pin, related, arc_type, table), low, middle, high in misses[:5]:
        print(f"check_views: FAIL {label}: {pin} from {related} ({arc_type}, {table}) "
              f"{low} ns fast, {middle} ns typical, {high} ns slow")
    if misses:
        print(f"check_views: FAIL {label}: {len(misses)} arcs not slower at each slower corner")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Check that each timing view is slower at each slower corner.")
    parser.add_argument("--fast", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="also show that the check fails with the slow view given as the fast one")
    args = parser.parse_args()

    print(f"check_views: reading {args.fast}, {args.typical} and {args.slow}")
    passed = compare((args.fast, args.typical, args.slow), Path(args.fast).stem.rsplit("_", 1)[0])
    if args.self_test:
        print("check_views: self-test with the slow view given as the fast one")
        if compare((args.slow, args.typical, args.slow), "self-test"):
            print("check_views: FAIL self-test: the check passed a fast view with slow delays")
            passed = False
        else:
            print("check_views: self-test PASS")
    print("check_views: PASS" if passed else "check_views: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
