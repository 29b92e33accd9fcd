#!/usr/bin/env python3
# Spare group sites

import argparse
import heapq
import math
import sys
from collections import defaultdict


def index_points(points, cell):
    grid = defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[(math.floor(x / cell), math.floor(y / cell))].append(index)
    return grid


def within(points, grid, cell, radius, x, y):
    # The grid cell must be no smaller than the radius
    column, row = math.floor(x / cell), math.floor(y / cell)
    found = []
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for index in grid.get((column + dx, row + dy), ()):
                px, py = points[index]
                if (px - x) ** 2 + (py - y) ** 2 <= radius ** 2:
                    found.append(index)
    return found


def greedy_cover(candidates, serves, uncovered):
    # Pick the site that serves the most uncovered registers, again and again. Coverage only
    # falls as sites are taken, so a stale count on the heap is an upper bound, and a
    # candidate whose fresh count still leads is the true best.
    heap = [(-len(served), index) for index, served in enumerate(serves) if served]
    heapq.heapify(heap)
    sites = []
    while uncovered and heap:
        stale, index = heapq.heappop(heap)
        fresh = sum(1 for register in serves[index] if register in uncovered)
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        uncovered.difference_update(serves[index])
        sites.append((candidates[index], fresh))
    return sites


def main():
    parser = argparse.ArgumentParser(description="Choose spare group sites that cover every register.")
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a register to a group, um")
    parser.add_argument("--clock-radius", type=float, required=True,
                        help="largest distance from a site to an ungated register, um")
    parser.add_argument("--bin", type=float, default=10.0, help="candidate grid, um")
    parser.add_argument("--groups", type=int, default=0, help="least number of sites")
    parser.add_argument("--cells", help="file of other cell positions, one 'x y' in um a line")
    parser.add_argument("registers", help="file of registers, one 'x y ungated name' a line, in um and 0 or 1")
    args = parser.parse_args()

    # Read the registers and which of them clk reaches without a gate
    registers = []
    names = []
    ungated = []
    with open(args.registers) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[2] not in ("0", "1"):
                sys.exit(f"spare_groups: line {number} of {args.registers} is not 'x y ungated name': {line.strip()}")
            registers.append((float(words[0]), float(words[1])))
            names.append(words[3])
            if words[2] == "1":
                ungated.append(registers[-1])
    if not registers:
        sys.exit(f"spare_groups: no registers in {args.registers}")
    if not ungated:
        sys.exit(f"spare_groups: no ungated registers in {args.registers}")
    register_grid = index_points(registers, args.radius)
    ungated_grid = index_points(ungated, args.clock_radius)

    # Take the centre of every occupied bin near an ungated register as a candidate site
    occupied = list(registers)
    if args.cells:
        with open(args.cells) as handle:
            occupied += [tuple(float(word) for word in line.split()[:2]) for line in handle if line.strip()]
    bins = sorted({((math.floor(x / args.bin) + 0.5) * args.bin, (math.floor(y / args.bin) + 0.5) * args.bin)
                   for x, y in occupied})
    candidates = [(x, y) for x, y in bins
                  if within(ungated, ungated_grid, args.clock_radius, args.clock_radius, x, y)]
    print(f"spare_groups: {len(candidates)} of {len(bins)} occupied bins lie within {args.clock_radius:g} um "
          f"of one of {len(ungated)} ungated registers", file=sys.stderr)

    # Cover every register that a candidate reaches within the radius
    serves = [within(registers, register_grid, args.radius, args.radius, x, y) for x, y in candidates]
    uncovered = set(range(len(registers)))
    sites = greedy_cover(candidates, serves, uncovered)
    print(f"spare_groups: {len(sites)} sites cover {len(registers) - len(uncovered)} registers within "
          f"{args.radius:g} um", file=sys.stderr)
    if uncovered:
        sites += strand_sites(args, registers, names, candidates, sites, uncovered)

    # Fill the pool to its planned size
    # Each round covers again at a radius one bin smaller, so the added groups go to the
    # registers that lie farthest from every group.
    radius = args.radius
    while len(sites) < args.groups and radius > args.bin:
        radius -= args.bin
        chosen = [site for site, count in sites]
        uncovered = {register for register, point in enumerate(registers)
                     if min(math.dist(point, site) for site in chosen) > radius}
        serves = [within(registers, register_grid, args.radius, radius, x, y) for x, y in candidates]
        extra = greedy_cover(candidates, serves, uncovered)[:args.groups - len(sites)]
        sites += extra
        if extra:
            print(f"spare_groups: {len(extra)} more sites cover the registers beyond {radius:g} um",
                  file=sys.stderr)
    if len(sites) < args.groups:
        sys.exit(f"spare_groups: only {len(sites)} sites of the {args.groups} asked for")

    for (x, y), count in sites:
        print(f"{x:.1f} {y:.1f} {count}")


def strand_sites(args, registers, names, candidates, sites, uncovered):
    # Bring each register that no candidate reaches to within one bin of its nearest candidate
    stranded = sorted(uncovered)
    best = {register: min(math.dist(registers[register], candidate) for candidate in candidates)
            for register in stranded}
    uncovered = {register for register in stranded
                 if min(math.dist(registers[register], site) for site, count in sites) > best[register] + args.bin}
    serves = [[register for register in uncovered if math.dist(registers[register], candidate) <= best[register] + args.bin]
              for candidate in candidates]
    extra = greedy_cover(candidates, serves, uncovered)

    # Report them
    reach = {register: min(math.dist(registers[register], site) for site, count in sites + extra)
             for register in stranded}
    print(f"spare_groups: {len(stranded)} registers lie beyond {args.radius:g} um of every candidate, "
          f"{len(extra)} more sites bring each within {args.bin:g} um of its nearest candidate", file=sys.stderr)
    for register in sorted(stranded, key=lambda register: -reach[register]):
        x, y = registers[register]
        print(f"spare_groups: {names[register]} at {x:.1f} {y:.1f} is {reach[register]:.1f} um from a site",
              file=sys.stderr)
    return extra


main()
