#!/usr/bin/env python3
# ============================================================================
# drc_edges.py
# Full-die check of the metal rules that the sign-off command's drc check
# does not see: line ends shorter than the minimum length on M4 to M7, and
# the edge-length spacing classes of M1 to M3
# ============================================================================
"""Stands in for the sign-off command's drc check on two classes of rule.

The command runs the platform's KLayout deck on a sample of 10 um windows
of a large die, so a fault outside the sample is not seen. And the deck's
M1 to M3 spacing rules drop every marker that touches an edge of the wrong
length class, so that tip-to-side gaps (a line end facing a long edge) and
tip-to-tip gaps of short edges go unmeasured. This check reads the whole
GDS, flat in KLayout's deep mode, and measures:

* ``M4.W.5`` to ``M7.W.5``: the length of every shape along the layer's
  routing direction, at least 44 nm, as the platform deck's W.5 rules ask
  (M4 and M6 horizontal, M5 and M7 vertical), measured as the deck does.
  The design rule manual's M4.W.5 asks 24 nm; the deck's 44 nm is kept.
* ``M1.S.1`` to ``M1.S.5`` (and the same for M2 and M3): the spacing of
  two facing edges by the lengths of both edges, after the ASAP7 PDK
  Design Rule Manual (section 3.12, M1-M3 Design Rules): 18 nm when both
  are over 36 nm, 25 nm when one is over 36 nm and the other is not, 27 nm
  when both lie from 24 to 36 nm, 31 nm when both are under 24 nm or one
  is under 24 nm and the other from 24 to 36 nm. Gaps are measured where
  the two edges overlap in projection; corner-to-corner gaps are the
  deck's own rule.

Each class of marker is an item; the check passes when every item has no
marker and fails on any marker, on a missing layer of M1 to M4 (a missing
upper layer is printed), or on a GDS that it cannot read. Markers go to
OUT/drc_edges.lyrdb and the first ones of each item, in um, to the log.

Usage: drc_edges.py GDS OUT [--threads N] [--cells]
  --cells: measure each cell of the GDS alone instead of the top cell
"""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.rdb as krdb

# Layer numbers of the platform's layer map (KLayout/asap7.lyt). A pin
# shape (datatype 251) counts as metal: a port that no cell reads has its
# pin and no wire.
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DATATYPES = (0, 251)

# Layers that every routed level has; a GDS without one of them is read wrong
REQUIRED = ("M1", "M2", "M3", "M4")

# Minimum length along the routing direction (platform deck, W.5 rules)
LENGTH_RULES = {"M4": "horizontal", "M5": "vertical", "M6": "horizontal", "M7": "vertical"}
MIN_LENGTH_NM = 44

# Edge-length classes and spacing (ASAP7 PDK Design Rule Manual, section 3.12)
LONG_FROM_NM = 36      # long: over 36 nm
SHORT_BELOW_NM = 24    # short: under 24 nm; the rest (24 to 36 nm) medium
SPACING_NM = {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}

SHOWN = 10


def nm(value, dbu):
    """Integer database units for a length in nm."""
    return int(round(value * 1e-3 / dbu))


def region(layout, cell, layer, dss):
    """The layer's drawing and pin shapes, or None where it has neither."""
    indexes = [layout.find_layer(layer, datatype) for datatype in DATATYPES]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return None
    metal = kdb.Region(cell.begin_shapes_rec(indexes[0]), dss)
    for index in indexes[1:]:
        metal += kdb.Region(cell.begin_shapes_rec(index), dss)
    return metal


def length_markers(metal, dbu, direction):
    """Edge pairs of shapes shorter than the minimum along the direction.

    As the deck: a width check in projection, kept where the two edges
    are across the routing direction (vertical edges for a horizontal
    layer)."""
    pairs = metal.width_check(nm(MIN_LENGTH_NM, dbu), False, kdb.Metrics.Projection)
    return pairs.with_angle_both(90 if direction == "horizontal" else 0, False)


def spacing_markers(metal, dbu):
    """Edge pairs closer than their length classes allow, by rule."""
    edges = metal.edges()
    long_ = edges.with_length(nm(LONG_FROM_NM, dbu) + 1, None, False)
    short = edges.with_length(0, nm(SHORT_BELOW_NM, dbu), False)
    medium = edges.with_length(nm(SHORT_BELOW_NM, dbu), nm(LONG_FROM_NM, dbu) + 1, False)
    proj = kdb.Metrics.Projection
    return {
        "S.1": long_.space_check(nm(SPACING_NM["S.1"], dbu), False, proj),
        "S.2": long_.separation_check(short + medium, nm(SPACING_NM["S.2"], dbu), False, proj),
        "S.3": medium.space_check(nm(SPACING_NM["S.3"], dbu), False, proj),
        "S.4": short.space_check(nm(SPACING_NM["S.4"], dbu), False, proj),
        "S.5": medium.separation_check(short, nm(SPACING_NM["S.5"], dbu), False, proj),
    }


def check_cell(layout, cell, dss, report, report_cell, counts, log):
    dbu = layout.dbu
    metals = {}
    for name, layer in LAYERS.items():
        metal = region(layout, cell, layer, dss)
        if metal is None:
            metal = kdb.Region()
        metals[name] = metal
    items = {}
    for name, direction in LENGTH_RULES.items():
        items[f"{name}.W.5"] = length_markers(metals[name], dbu, direction)
    for name in ("M1", "M2", "M3"):
        for rule, pairs in spacing_markers(metals[name], dbu).items():
            items[f"{name}.{rule}"] = pairs
    for item, pairs in items.items():
        pairs = pairs.flatten() if pairs.is_deep() else pairs
        count = pairs.count()
        counts[item] = counts.get(item, 0) + count
        if count == 0:
            continue
        category = report.category_by_path(item) or report.create_category(item)
        shown = 0
        for pair in pairs.each():
            marker = report.create_item(report_cell.rdb_id(), category.rdb_id())
            marker.add_value(pair.to_dtype(dbu))
            if shown < SHOWN:
                box = pair.bbox().to_dtype(dbu)
                log.append(f"  {cell.name} {item} ({box.left:.3f}, {box.bottom:.3f}) "
                           f"({box.right:.3f}, {box.top:.3f}) {pair.distance() * dbu * 1e3:.1f} nm")
                shown += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cells", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 and not args.cells:
        raise SystemExit(f"{args.gds}: {len(tops)} top cells")
    missing = [name for name, layer in LAYERS.items()
               if all(layout.find_layer(layer, datatype) is None for datatype in DATATYPES)]
    if not args.cells and set(missing) & set(REQUIRED):
        raise SystemExit(f"{args.gds}: no shapes on {', '.join(sorted(set(missing) & set(REQUIRED)))}")

    dss = kdb.DeepShapeStore()
    dss.threads = args.threads
    dss.max_vertex_count = 16
    report = krdb.ReportDatabase("drc_edges")
    report.description = "Full-die metal length and edge-class spacing"
    cells = sorted(layout.each_cell(), key=lambda c: c.name) if args.cells else tops
    counts = {}
    log = []
    for cell in cells:
        report_cell = report.create_cell(cell.name)
        check_cell(layout, cell, dss, report, report_cell, counts, log)
    report.save(os.path.join(args.out, "drc_edges.lyrdb"))

    box = tops[0].dbbox() if not args.cells else None
    print(f"GDS: {args.gds}" + (f", top {tops[0].name}, {box.width():.3f} x {box.height():.3f} um"
                                 if box else f", {len(cells)} cells alone"))
    if missing and not args.cells:
        print(f"no layer in the GDS, so no marker: {', '.join(missing)}")
    for item in sorted(counts):
        print(f"{item} {counts[item]}")
    for line in log:
        print(line)
    failed = sum(counts.values())
    print(f"DRC EDGES {'FAIL' if failed else 'PASS'}: {failed} markers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
