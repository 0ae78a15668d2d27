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

Usage: drc_deck_die.py GDS OUT LISTED [LEF...] [--threads N]
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_nested_srams import DECK, METAL, lef_pins, read_top, run_deck  # noqa: E402

PIN_DATATYPE = 251
SHOWN = 5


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

    # The deck's own threads setting is replaced by the check's
    deck = open(args.deck).read()
    if not re.search(r"^threads\(\d+\)", deck, re.M):
        raise SystemExit(f"{args.deck}: no threads setting")
    deck = re.sub(r"^threads\(\d+\)", f"threads({args.threads})", deck, flags=re.M)
    deck_file = os.path.join(args.out, "deck.lydrc")
    with open(deck_file, "w") as stream:
        stream.write(deck)

    report = run_deck(deck_file, die_gds, args.out, "die")
    counts = collections.Counter()
    places = collections.defaultdict(list)
    for item in report.each_item():
        category = report.category_by_id(item.category_id())
        # The deck names one category with blanks: its description starts
        # with the rule's name
        rule = category.name().strip() or category.description.split(":")[0].strip()
        counts[rule] += 1
        if len(places[rule]) < SHOWN:
            for value in item.each_value():
                if value.is_box():
                    box = value.box()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif value.is_edge():
                    box = value.edge().bbox()
                else:
                    continue
                places[rule].append(f"({box.center().x:.3f}, {box.center().y:.3f})")
                break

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
