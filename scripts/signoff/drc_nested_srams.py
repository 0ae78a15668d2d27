#!/usr/bin/env python3
# ============================================================================
# drc_nested_srams.py
# Platform DRC deck on the top's GDS over every SRAM, with the SRAMs' LEF
# pins drawn in
# ============================================================================
"""Stands in for the sign-off command's drc check on one class of marker.

The SRAM and register-file macros have no layout: their cells in the GDS are
empty. The sign-off command draws the LEF pins of the top's own macros before
it runs the platform deck, but not those of the macros inside the
partitions, so each M4 pad that the partition's power grid puts on an SRAM's
M4 supply bar stands alone at the top and breaks M4.W.3 (a tool: row in
signoff/pending). This check draws the LEF pin shapes of every macro named
on the command line into that macro's (empty) cell, so that every copy at
every depth carries them, cuts a window over the middle of each macro copy,
and runs the platform's KLayout deck on the windows.

It passes when the deck reports no marker of the rules listed in JUDGED
(the M4 widths, M4.S.1 and the V4 cut rules around the pads) and every macro copy got
a window. Markers of other rules are listed, not judged: clipping makes cut
edges, and the LEF pins of one macro stand closer than the metal rules
allow. With --no-pins the pins are not drawn; the check must then fail
(tests/drc_nested/run.sh).

Usage: drc_nested_srams.py GDS OUT_DIR LEF... [--no-pins] [--window UM]
"""

import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb

# Layer numbers of the platform's layer map (KLayout/asap7.lyt)
METAL = {f"M{n}": (num, 0) for n, num in
         zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}

# Rules judged: the M4 widths, the plain M4 spacing and the V4 cut rules of
# the pads on the SRAMs' supply bars
JUDGED = re.compile(r"^(M4\.W\.|M4\.S\.1$|V4\.W\.|V4\.S\.|V4\.M4\.EN\.)")


def lef_pins(path):
    """Macro name, outline and the pin rectangles by metal layer of a LEF."""
    text = open(path).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    rects = collections.defaultdict(list)
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                if layer in METAL:
                    rects[layer].append(tuple(float(v) for v in rect))
    if not rects:
        raise SystemExit(f"{path}: no pin rectangle on a metal layer")
    return name, kdb.DBox(0, 0, width, height), rects


# The platform's KLayout deck
DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")


def read_top(path):
    """A GDS and its one top cell."""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def run_deck(deck, gds, out, name):
    """The deck on a GDS, its report OUT/NAME.lyrdb and log OUT/NAME.log;
    a deck that does not finish or writes no report stops the check."""
    report_file = os.path.join(out, f"{name}.lyrdb")
    if os.path.exists(report_file):
        os.remove(report_file)
    log_file = os.path.join(out, f"{name}.log")
    with open(log_file, "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                              "-rd", f"report_file={report_file}"], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(report_file):
        raise SystemExit(f"the deck did not finish (exit {run.returncode}), see {log_file}")
    report = krdb.ReportDatabase("")
    report.load(report_file)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--no-pins", action="store_true")
    parser.add_argument("--window", type=float, default=8.0)
    parser.add_argument("--deck", default=DECK)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    layout, top = read_top(args.gds)

    # Draw the pins into each macro's cell
    macros = {}
    for lef in args.lefs:
        name, outline, rects = lef_pins(lef)
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"{name} is not in {args.gds}")
        macros[name] = (cell, outline)
        if args.no_pins:
            continue
        for layer, boxes in rects.items():
            index = layout.layer(*METAL[layer])
            for box in boxes:
                cell.shapes(index).insert(kdb.DBox(*box))

    # One window over the middle of each copy, at any depth
    windows = []
    for name, (cell, outline) in sorted(macros.items()):
        copies = 0
        for path in top.begin_instances_rec():
            if path.inst_cell().cell_index() != cell.cell_index():
                continue
            box = outline.transformed(path.dtrans() * path.inst_dtrans())
            centre = box.center()
            half = args.window / 2
            windows.append((name, kdb.DBox(centre.x - half, centre.y - half,
                                           centre.x + half, centre.y + half)))
            copies += 1
        print(f"{name}: {copies} copies")
        if copies == 0:
            raise SystemExit(f"{name} has no copy under {top.name}")

    # Every shape that touches a window, whole and flat, in one layout: a
    # shape cut at the window's edge would break the width rules there
    clip = kdb.Layout()
    clip.dbu = layout.dbu
    clip_top = clip.create_cell(top.name)
    for index in layout.layer_indexes():
        region = kdb.Region()
        for _, box in windows:
            region += kdb.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
        if not region.is_empty():
            clip_top.shapes(clip.layer(layout.get_info(index))).insert(region.merged())
    clip_gds = os.path.join(args.out, "windows.gds")
    clip.write(clip_gds)

    report = run_deck(args.deck, clip_gds, args.out, "windows")
    counts = collections.Counter()
    for item in report.each_item():
        counts[report.category_by_id(item.category_id()).name()] += 1

    judged = {rule: count for rule, count in counts.items() if JUDGED.match(rule)}
    print(f"windows: {len(windows)} of {args.window:g} um over {len(macros)} macros; "
          f"pins {'not drawn' if args.no_pins else 'drawn'}")
    for rule, count in sorted(counts.items()):
        print(f"{'judged' if JUDGED.match(rule) else 'listed'} {rule} {count}")
    failed = sum(judged.values())
    print(f"DRC NESTED SRAMS {'FAIL' if failed else 'PASS'}: {failed} judged markers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
