#!/usr/bin/env python3
# Block boundary check

import argparse
import hashlib
import re
import sys
from pathlib import Path

HEADER = "# Boundary of the saft block, written by scripts/check_boundary.py --write"


def say(message):
    print(f"check_boundary: {message}", flush=True)


def read_abstract(path):
    """Return the macro size and, for each pin, its direction, use and port shapes."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE statement")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and words[-1] == ";" and len(words) == 3:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append(f"{layer} " + " ".join(f"{float(value):.3f}" for value in words[1:5]))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shapes")
        pins[name] = (direction.group(1) if direction else "?", use.group(1) if use else "?", sorted(shapes))
    if not pins:
        raise ValueError(f"{path} has no pins")
    return f"{float(size.group(1)):.3f} {float(size.group(2)):.3f}", pins


def describe(pin_order, size, pins):
    """Write the boundary as text: the pin order verbatim and the abstract's pins."""
    lines = [HEADER, f"pin_order_sha256 {hashlib.sha256(pin_order.encode()).hexdigest()}", f"size {size}"]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        lines.append(f"pin {name} {direction} {use}")
        lines.extend(f"  {shape}" for shape in shapes)
    lines.append("pin_order")
    lines.extend(f"  {line}" for line in pin_order.splitlines())
    return "\n".join(lines) + "\n"


def compare(reference, current, limit=20):
    """List the lines that differ between two descriptions."""
    old = reference.splitlines()[1:]
    new = current.splitlines()[1:]
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    problems = [f"only in the reference: {line.strip()}" for line in missing[:limit]]
    problems += [f"only in this layout: {line.strip()}" for line in added[:limit]]
    if len(missing) > limit or len(added) > limit:
        problems.append(f"{len(missing)} reference lines and {len(added)} new lines differ in all")
    if not problems and old != new:
        problems.append("the same lines stand in another order")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the pin order and the abstract's pins with a reference.")
    parser.add_argument("--pins", required=True, help="pin order view")
    parser.add_argument("--abstract", required=True, help="cover abstract (LEF)")
    parser.add_argument("--reference", required=True, help="boundary reference file")
    parser.add_argument("--write", action="store_true", help="write the reference from these views instead")
    parser.add_argument("--self-test", action="store_true", help="also show that planted differences fail")
    args = parser.parse_args()

    # Read the views
    try:
        pin_order = Path(args.pins).read_text()
        size, pins = read_abstract(args.abstract)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the views: {error}")
        return 1
    current = describe(pin_order, size, pins)
    supply = sum(len(pins[name][2]) for name in pins if pins[name][1] in ("POWER", "GROUND"))
    say(f"{len(pins)} pins, {supply} supply pin shapes, {len(pin_order.splitlines())} pin order lines")

    if args.write:
        Path(args.reference).write_text(current)
        say(f"wrote {args.reference}")
        return 0

    # Compare with the reference
    try:
        reference = Path(args.reference).read_text()
    except OSError as error:
        say(f"FAIL cannot read the reference: {error}")
        return 1
    if not reference.startswith(HEADER):
        say(f"FAIL {args.reference} is not a boundary reference")
        return 1
    problems = compare(reference, current)
    for problem in problems:
        say(f"FAIL {problem}")
    failed = bool(problems)
    if not failed:
        say(f"PASS pin order, outline and every pin shape of the abstract equal {args.reference}")

    # Plant a moved supply strap and a swapped pin order line
    if args.self_test:
        supply_pin = next(name for name in sorted(pins) if pins[name][1] == "POWER")
        direction, use, shapes = pins[supply_pin]
        layer, x0, y0, x1, y1 = shapes[0].split()
        moved = dict(pins)
        moved[supply_pin] = (direction, use, [f"{layer} {x0} {float(y0) + 0.46:.3f} {x1} {float(y1) + 0.46:.3f}"] + shapes[1:])
        order = pin_order.splitlines()
        order[1], order[2] = order[2], order[1]
        for label, planted in (("moved strap", describe(pin_order, size, moved)),
                               ("swapped pins", describe("\n".join(order) + "\n", size, pins))):
            if compare(current, planted):
                say(f"self-test: planted {label} caught")
            else:
                say(f"self-test: FAIL planted {label} passed")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
