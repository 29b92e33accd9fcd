#!/usr/bin/env python3
# Spare group sites

import argparse
import heapq
import math
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="Choose spare group sites that cover every register.")
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a register to a group, um")
    parser.add_argument("--bin", type=float, default=10.0, help="candidate grid, um")
    parser.add_argument("registers", help="file of register positions, one 'x y' in um a line")
    args = parser.parse_args()

    # Read the register positions
    registers = []
    with open(args.registers) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"spare_groups: line {number} of {args.registers} is not 'x y': {line.strip()}")
            registers.append((float(words[0]), float(words[1])))
    if not registers:
        sys.exit(f"spare_groups: no registers in {args.registers}")

    # Index the registers on a coarse grid for the distance queries
    cell = args.radius
    grid = defaultdict(list)
    for index, (x, y) in enumerate(registers):
        grid[(math.floor(x / cell), math.floor(y / cell))].append(index)

    def within(x, y):
        column, row = math.floor(x / cell), math.floor(y / cell)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in grid.get((column + dx, row + dy), ()):
                    rx, ry = registers[index]
                    if (rx - x) ** 2 + (ry - y) ** 2 <= args.radius ** 2:
                        found.append(index)
        return found

    # Take the centre of every occupied bin as a candidate site
    candidates = sorted({((math.floor(x / args.bin) + 0.5) * args.bin, (math.floor(y / args.bin) + 0.5) * args.bin)
                         for x, y in registers})
    covers = [within(x, y) for x, y in candidates]

    # Pick the site that covers the most uncovered registers, again and again. Coverage only
    # falls as sites are taken, so a stale count on the heap is an upper bound, and a
    # candidate whose fresh count still leads is the true best.
    covered = [False] * len(registers)
    heap = [(-len(cover), index) for index, cover in enumerate(covers)]
    heapq.heapify(heap)
    left = len(registers)
    sites = []
    while left:
        stale, index = heapq.heappop(heap)
        fresh = sum(1 for register in covers[index] if not covered[register])
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        for register in covers[index]:
            if not covered[register]:
                covered[register] = True
                left -= 1
        sites.append((candidates[index], fresh))

    for (x, y), count in sites:
        print(f"{x:.1f} {y:.1f} {count}")


main()
