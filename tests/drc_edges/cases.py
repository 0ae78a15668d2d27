#!/usr/bin/env python3
# ============================================================================
# cases.py
# Small GDS layouts for scripts/signoff/drc_edges.py: each rule broken once
# (bad.gds) and each met at its limit (good.gds)
# ============================================================================
"""Writes OUT/bad.gds and OUT/good.gds and prints the markers expected of
each item on bad.gds, one 'ITEM COUNT' line each.

Every case stands alone, 2 um from the next. Sizes are in nm on the
platform's database unit (0.25 nm)."""

import os
import sys

import klayout.db as kdb

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0),
          "M5": (50, 0), "M6": (60, 0), "M7": (70, 0), "M4.PIN": (40, 251)}


def cases(good):
    """(layer, [boxes in nm], item) for each case; the gap or length is the
    rule's limit in the good layout and under it in the bad one."""
    def gap(bad, limit):
        return limit if good else bad

    out = []
    # Line ends along the routing direction, 44 nm at least
    out.append(("M4", [(0, 0, gap(34, 44), 24)], "M4.W.5"))
    out.append(("M5", [(0, 0, 24, gap(34, 44))], "M5.W.5"))
    out.append(("M6", [(0, 0, gap(40, 44), 32)], "M6.W.5"))
    out.append(("M7", [(0, 0, 32, gap(40, 44))], "M7.W.5"))
    # A 24 nm pin with a via's 34 nm pad on it, both at the die edge
    out.append(("M4", [(0, 0, 24, 24), (0, 0, gap(34, 44), 24)], "M4.W.5"))
    # A pin alone, on the pin datatype, as a port that no cell reads has it
    out.append(("M4.PIN", [(0, 0, gap(24, 48), 24)], "M4.W.5"))
    # Side to side, both edges long: 18 nm
    out.append(("M2", [(0, 0, 200, 18), (0, 18 + gap(17, 18), 200, 36 + gap(17, 18))], "M2.S.1"))
    # A line end (18 nm) facing a long edge: 25 nm
    out.append(("M2", [(0, 0, 200, 18), (200 + gap(20, 25), -50, 218 + gap(20, 25), 68)], "M2.S.2"))
    out.append(("M3", [(0, 0, 18, 200), (-50, 200 + gap(22, 25), 68, 218 + gap(22, 25))], "M3.S.2"))
    # Two 30 nm edges: 27 nm
    out.append(("M2", [(0, 0, 100, 30), (100 + gap(26, 27), 0, 200 + gap(26, 27), 30)], "M2.S.3"))
    # Two line ends of 18 nm: 31 nm
    out.append(("M2", [(0, 0, 200, 18), (200 + gap(28, 31), 0, 400 + gap(28, 31), 18)], "M2.S.4"))
    out.append(("M1", [(0, 0, 18, 200), (0, 200 + gap(24, 31), 18, 400 + gap(24, 31))], "M1.S.4"))
    # A 30 nm edge facing an 18 nm line end: 31 nm
    out.append(("M2", [(0, 0, 100, 30), (100 + gap(29, 31), 6, 300 + gap(29, 31), 24)], "M2.S.5"))
    return out


def write(path, good):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    for index, (layer, boxes, _) in enumerate(cases(good)):
        shapes = top.shapes(layout.layer(*LAYERS[layer]))
        dx = 2000 * index
        region = kdb.Region()
        for x1, y1, x2, y2 in boxes:
            region.insert(kdb.Box(4 * (x1 + dx), 4 * y1, 4 * (x2 + dx), 4 * y2))
        shapes.insert(region.merged())
    # A shape on every checked layer far off, so that no layer is missing
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        top.shapes(layout.layer(*LAYERS[layer])).insert(kdb.Box(0, 40000, 4000, 44000))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bad.gds"), False)
    write(os.path.join(out, "good.gds"), True)
    expected = {}
    for _, _, item in cases(False):
        expected[item] = expected.get(item, 0) + 1
    for item in sorted(expected):
        print(item, expected[item])


if __name__ == "__main__":
    main()
