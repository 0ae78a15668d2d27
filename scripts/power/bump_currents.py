#!/usr/bin/env python3
# ============================================================================
# bump_currents.py
# Current of each bump from the IR-drop solution
# ============================================================================
"""Sum the current that each bump feeds into the top's grid.

The feed points are those of the sign-off configuration's power.sources
(written by scripts/bump_sources.py), each a 2 um square on M9. A bump is
the group of feed points under one pad. Its current is the sum of the
currents in the solver's branches that leave its squares (the
NET.current.csv files of the ir check, in amperes). The total over all bumps
must match the rail current, power over voltage, within 2%; otherwise the
script fails, since the branches were then not read as written.

Usage: bump_currents.py CONFIG.toml IR_DIR (--power-mw P | --report report.json) [--volts 0.7]
"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

SQUARE = 1.0     # half side of a feed square, um
PITCH = 50.0     # bump pitch, um


def sources(config):
    text = Path(config).read_text()
    points = {}
    for rail in ("VDD", "VSS"):
        block = re.search(rf"sources\.{rail}\s*=\s*\[(.*?)\n\]", text, re.S)
        if block is None:
            sys.exit(f"{config}: no sources.{rail}")
        points[rail] = [(float(x), float(y)) for x, y in
                        re.findall(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', block.group(1))]
        if not points[rail]:
            sys.exit(f"{config}: sources.{rail} holds no M9 point")
    return points


def group(points):
    """Feed points by bump: those under one pad lie within a pitch."""
    x0 = min(x for x, _ in points)
    y0 = min(y for _, y in points)
    bumps = collections.defaultdict(list)
    for x, y in points:
        bumps[(round((x - x0) / PITCH), round((y - y0) / PITCH))].append((x, y))
    return list(bumps.values())


def inside(points_by_cell, layer, x, y):
    if layer != "M9":
        return None
    for px, py in points_by_cell.get((int(x // 10), int(y // 10)), ()):
        if abs(x - px) <= SQUARE + 1e-6 and abs(y - py) <= SQUARE + 1e-6:
            return (px, py)
    return None


def rail_currents(path, points):
    by_cell = collections.defaultdict(list)
    for px, py in points:
        for cx in range(int((px - SQUARE) // 10), int((px + SQUARE) // 10) + 1):
            for cy in range(int((py - SQUARE) // 10), int((py + SQUARE) // 10) + 1):
                by_cell[(cx, cy)].append((px, py))
    feed = collections.Counter()
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                sys.exit(f"{path}:{number}: unparsed line")
            first = inside(by_cell, row[0], float(row[1]), float(row[2]))
            second = inside(by_cell, row[3], float(row[4]), float(row[5]))
            if (first is None) != (second is None):
                feed[first or second] += abs(float(row[6]))
    return feed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("ir_dir")
    power = parser.add_mutually_exclusive_group(required=True)
    power.add_argument("--power-mw", type=float)
    power.add_argument("--report")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    if args.report:
        args.power_mw = json.loads(Path(args.report).read_text())["figures"]["power_mw"]
    expected = args.power_mw / args.volts
    failed = False
    for rail, points in sources(args.config).items():
        feed = rail_currents(Path(args.ir_dir) / f"{rail}.current.csv", points)
        bumps = []
        for members in group(points):
            current = 1e3 * sum(feed[point] for point in members)
            cx = sum(x for x, _ in members) / len(members)
            cy = sum(y for _, y in members) / len(members)
            bumps.append((current, cx, cy))
        bumps.sort(reverse=True)
        total = sum(current for current, _, _ in bumps)
        print(f"{rail}: {len(bumps)} bumps, {total:.1f} mA in total against {expected:.1f} mA "
              f"({args.power_mw:.1f} mW at {args.volts} V)")
        print(f"{rail}: largest {bumps[0][0]:.1f} mA at ({bumps[0][1]:.1f}, {bumps[0][2]:.1f}) um, "
              f"smallest {bumps[-1][0]:.1f} mA, mean {total / len(bumps):.1f} mA")
        for current, cx, cy in bumps:
            print(f"  {rail} bump at ({cx:7.1f}, {cy:7.1f}) um  {current:6.1f} mA")
        if abs(total - expected) > 0.02 * expected:
            print(f"{rail}: the bumps' total is not the rail current")
            failed = True
    print(f"BUMP CURRENTS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
