#!/usr/bin/env python3
"""Equivalence copy of a netlist"""

import argparse
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"equiv_netlist: module {top} not found")

    # Take the ports out of the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_netlist: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]

    # Turn their declarations into wires
    body_start = header.start(1) + len(kept)
    body = text[body_start:]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist: no output declaration of {port}")
    return text[:body_start] + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_outputs(text, args.top, args.drop_output)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"equiv_netlist: {args.output} without {', '.join(args.drop_output)}")


if __name__ == "__main__":
    main()
