#!/usr/bin/env python3
# ============================================================================
# drc_deck_die.py
# Platform DRC deck over the whole die, with every macro's LEF pins drawn
# ============================================================================
"""Stands in for the sign-off command's drc check where it samples windows.

The command runs the platform's KLayout deck on 36 windows of 10 um or a
fifth of a large die, whichever is more, so a marker outside the sample is
not seen; and it draws LEF pins only for the top's own macros, so the pads
on the supply bars of the SRAMs inside the partitions read M4.W.3
(signoff/pending). This check runs the same deck once over the whole die:

* the LEF pin shapes of every macro named on the command line are drawn
  into that macro's (empty) cell, so that every copy at every depth
  carries them, as scripts/signoff/drc_nested_srams.py draws them;
* the pin shapes of the flow's GDS (datatype 251) are drawn as metal, since
  a pin counts as metal in the checks.

Each rule with a marker is printed with its count and first places. A rule
listed in the LISTED file (one rule name and its reason a line) is printed
and not judged; those are the rules that a stock block of the flow breaks
(scripts/signoff/deck_stock_rules.sh). The check passes when no other rule
has a marker, and fails on any such marker, on a deck that does not finish
or writes no report, or on a GDS that it cannot read.

The deck's rules run as it has them, hierarchically, but for its latch-up
rules (ACTIVE.LUP.1, a 30 um sizing that does not end in that mode over a
die): those run flat in tiles of --tile um (100 by default), each with the
shapes within 31 um of it, as the sign-off check runs the deck flat on its
windows.

Usage: drc_deck_die.py GDS OUT LISTED [LEF...] [--threads N] [--tile UM]
"""

import argparse
import collections
import html
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_nested_srams import DECK, METAL, lef_pins, read_top, run_deck  # noqa: E402

PIN_DATATYPE = 251
# The deck's latch-up rules, which run flat in tiles
LUP_OUTPUT = 'output("ACTIVE.LUP.1"'
# Context of each tile, um: the deck's widest reach is its latch-up rules'
# 30 um
TILE_BORDER_UM = 31
SHOWN = 5


def split_deck(path, threads, tile):
    """The deck's script as two: every rule but the latch-up rules, in the
    deck's hierarchical mode, and the latch-up rules alone, flat in tiles;
    each with the check's threads. A deck whose settings or latch-up rules
    are not found as expected stops the check."""
    text = open(path).read()
    match = re.search(r"<text>(.*)</text>", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no script")
    script = html.unescape(match.group(1))
    lines = script.split("\n")
    lup = [n for n, line in enumerate(lines) if LUP_OUTPUT in line]
    body = [n for n, line in enumerate(lines) if line.startswith('info("DRC section")')]
    if len(lup) != 2 or len(body) != 1:
        raise SystemExit(f"{path}: {len(lup)} latch-up rules and {len(body)} rule sections")

    def setting(text, pattern, value):
        text, count = re.subn(pattern, value, text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{path}: {count} lines match {pattern}")
        return text

    hier = "\n".join(line for n, line in enumerate(lines) if n not in lup)
    hier = setting(hier, r"^threads\(\d+\)", f"threads({threads})")
    flat = "\n".join(lines[:body[0]] + [lines[n] for n in lup])
    flat = setting(flat, r"^tiles\([^)]*\)", f"tiles({tile}.um)")
    flat = setting(flat, r"^tile_borders\([^)]*\)", f"tile_borders({TILE_BORDER_UM}.um)")
    flat = setting(flat, r"^deep\s*$", "")
    flat = setting(flat, r"^threads\(\d+\)", f"threads({threads})")
    return [("die", hier + "\n"), ("die_latchup", flat + "\n")]


def place(item):
    """Centre of a marker's first shape, in um."""
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge"):
            if getattr(value, f"is_{kind}")():
                box = getattr(value, kind)()
                box = box if kind == "box" else box.bbox()
                return f"({box.center().x:.3f}, {box.center().y:.3f})"
    return "(no shape)"


def read_listed(path):
    """Rule names that the check prints and does not judge, with reasons."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise SystemExit(f"{path}:{number}: a rule without a reason: {line}")
        listed[parts[0]] = parts[1]
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("listed")
    parser.add_argument("lefs", nargs="*")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=int, default=100, help="tile size, um")
    parser.add_argument("--deck", default=DECK)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    listed = read_listed(args.listed)

    layout, _ = read_top(args.gds)

    # Every macro's LEF pins in its cell
    for lef in args.lefs:
        name, _, rects = lef_pins(lef)
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"{name} is not in {args.gds}")
        drawn = 0
        for layer, boxes in rects.items():
            index = layout.layer(*METAL[layer])
            for box in boxes:
                cell.shapes(index).insert(kdb.DBox(*box))
                drawn += 1
        print(f"{name}: {drawn} pin shapes drawn")

    # Pin shapes as metal, in every cell that has them
    moved = 0
    for layer, (number, datatype) in sorted(METAL.items()):
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        metal = layout.layer(number, datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(pin)
            moved += shapes.size()
            cell.shapes(metal).insert(shapes)
    print(f"pin shapes drawn as metal: {moved}")

    die_gds = os.path.join(args.out, "die.gds")
    layout.write(die_gds)

    # The deck runs in two parts. Its latch-up rules (ACTIVE.LUP.1) size
    # the devices' active by 30 um, which in the deck's own hierarchical
    # mode had not ended after 15 minutes on the partition alone: they run
    # flat in tiles, each tile with the shapes within TILE_BORDER_UM of it,
    # as the sign-off check runs the deck flat on its windows. Every other
    # rule runs as the deck has it, hierarchically. Each part has its own
    # report, and the check counts both.
    reports = []
    for name, script in split_deck(args.deck, args.threads, args.tile):
        deck_file = os.path.join(args.out, f"{name}.drc")
        with open(deck_file, "w") as stream:
            stream.write(script)
        reports.append(run_deck(deck_file, die_gds, args.out, name))
    counts = collections.Counter()
    places = collections.defaultdict(list)
    for report in reports:
        for item in report.each_item():
            category = report.category_by_id(item.category_id())
            # The deck names one category with blanks: its description
            # starts with the rule's name
            rule = category.name().strip() or category.description.split(":")[0].strip()
            counts[rule] += 1
            if len(places[rule]) < SHOWN:
                places[rule].append(place(item))

    judged = 0
    for rule, count in sorted(counts.items()):
        kind = "listed" if rule in listed else "judged"
        if kind == "judged":
            judged += count
        print(f"{kind} {rule} {count} at {'; '.join(places[rule])}")
        if kind == "listed":
            print(f"    {listed[rule]}")
    print(f"rules with markers: {len(counts)}, of them judged: "
          f"{sum(1 for rule in counts if rule not in listed)}")
    print(f"DRC DECK DIE {'FAIL' if judged else 'PASS'}: {judged} judged markers")
    return 1 if judged else 0


if __name__ == "__main__":
    sys.exit(main())
