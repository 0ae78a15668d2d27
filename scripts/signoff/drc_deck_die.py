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

Each rule with a marker is printed with its count and first places, in one
of four classes; only the first fails the check:

* judged: every marker not in the classes below;
* listed: a rule of the LISTED file (one rule name and its reason a line),
  the rules that a stock block of the flow breaks
  (scripts/signoff/deck_stock_rules.sh);
* stock: with --signoff-stock, a rule that the sign-off command's ASAP7
  rule set counts as a stock block's and does not judge, read at run time
  from the installed command, so that the check judges the whole die as
  sign-off judges its windows;
* pins: a marker of an M4 spacing rule that lies inside the outline of a
  macro whose LEF pins the check draws: the pins of a LEF abstract stand
  closer than the metal rules allow, and the macros have no layout.

The check fails on a judged marker, on a deck that does not finish or
writes no report, or on a GDS that it cannot read.

The deck's rules run as it has them, hierarchically, but for its latch-up
rules (ACTIVE.LUP.1, a 30 um sizing that does not end in that mode over a
die): those run flat in tiles of --tile um (100 by default), each with the
shapes within 31 um of it, as the sign-off check runs the deck flat on its
windows.

Usage: drc_deck_die.py GDS OUT LISTED [LEF...] [--threads N] [--tile UM]
                       [--signoff-stock]
"""

import argparse
import collections
import html
import os
import re
import shutil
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


def place(item, cell, top):
    """Centre of a marker's first shape, in um, in the frame of the cell
    that holds it (named where it is not the top)."""
    where = "" if cell == top else f" in {cell}"
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge"):
            if getattr(value, f"is_{kind}")():
                box = getattr(value, kind)()
                box = box if kind == "box" else box.bbox()
                return f"({box.center().x:.3f}, {box.center().y:.3f}){where}"
    return f"(no shape){where}"


def signoff_stock():
    """The rules that the installed sign-off command's ASAP7 rule set counts
    as a stock block's (its STOCK set), with the command's own root found
    from the signoff on PATH. A command that is not found, or a set that is
    not there or is empty, stops the check."""
    command = shutil.which("signoff")
    if command is None:
        raise SystemExit("no signoff command on PATH")
    root = os.path.dirname(os.path.dirname(os.path.realpath(command)))
    sys.path.insert(0, root)
    try:
        from signoff import asap7
    except ImportError as error:
        raise SystemExit(f"the sign-off command's ASAP7 rules cannot be read from {root}: {error}")
    finally:
        sys.path.remove(root)
    stock = getattr(asap7, "STOCK", None)
    if not stock:
        raise SystemExit(f"{asap7.__file__}: no STOCK set of rules")
    return set(stock), asap7.__file__


def macro_outlines(layout, macros):
    """Outline of every copy, at any depth, of the macro cells in the frame
    of each cell, in um, from each macro's LEF size (MACROS: name to
    outline). In the hierarchical mode a marker is given in the frame of the
    cell that holds it, a macro cell's own among them."""
    outlines = {}
    for cell in layout.each_cell():
        if cell.name in macros:
            outlines[cell.name] = [macros[cell.name]]
            continue
        outlines[cell.name] = [
            macros[path.inst_cell().name].transformed(path.dtrans() * path.inst_dtrans())
            for path in cell.begin_instances_rec() if path.inst_cell().name in macros]
    return outlines


def marker_box(item):
    """Bounding box of a marker's shapes, in um, or None."""
    box = kdb.DBox()
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge"):
            if getattr(value, f"is_{kind}")():
                shape = getattr(value, kind)()
                box += shape if kind == "box" else shape.bbox()
    return None if box.empty() else box


def rule_name(category):
    """A marker category's rule. The deck names one category with blanks,
    whose description starts with the rule's name, and gives 17 rules (the
    LIG spacings and the via AUX.1 rules) their name and description with
    no comma between them, so that the name is the rule's name followed by
    the description, which starts with the name again."""
    name = category.name().strip() or category.description.split(":")[0].strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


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
    parser.add_argument("--signoff-stock", action="store_true",
                        help="print, not judge, the rules that sign-off counts as a stock block's")
    parser.add_argument("--deck", default=DECK)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    listed = read_listed(args.listed)
    stock = set()
    if args.signoff_stock:
        stock, source = signoff_stock()
        print(f"stock rules of the sign-off command: {len(stock)}, from {source}")

    layout, _ = read_top(args.gds)

    # Every macro's LEF pins in its cell
    macros = {}
    for lef in args.lefs:
        name, outline, rects = lef_pins(lef)
        macros[name] = outline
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

    top_name = layout.top_cells()[0].name
    outlines = macro_outlines(layout, macros)
    print(f"macro copies: {len(outlines[top_name])}")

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
            rule = rule_name(report.category_by_id(item.category_id()))
            box = marker_box(item)
            # A cell name may carry a variant after a colon
            cell = report.cell_by_id(item.cell_id()).name().split(":")[0]
            if cell not in outlines:
                raise SystemExit(f"a marker of {rule} in {cell}, which the layout does not have")
            if (rule.startswith("M4.S.") and box is not None
                    and any(outline.contains(box.p1) and outline.contains(box.p2)
                            for outline in outlines[cell])):
                kind = "pins"
            elif rule in listed:
                kind = "listed"
            elif rule in stock:
                kind = "stock"
            else:
                kind = "judged"
            counts[kind, rule] += 1
            if len(places[kind, rule]) < SHOWN:
                places[kind, rule].append(place(item, cell, top_name))

    reasons = {
        "stock": "counted as a stock block's by the sign-off command's ASAP7 rule set",
        "pins": "inside a macro's outline, among the LEF pins that the check draws",
    }
    judged = 0
    for (kind, rule), count in sorted(counts.items(), key=lambda entry: (entry[0][1], entry[0][0])):
        if kind == "judged":
            judged += count
        print(f"{kind} {rule} {count} at {'; '.join(places[kind, rule])}")
        if kind != "judged":
            print(f"    {listed[rule] if kind == 'listed' else reasons[kind]}")
    for kind in ("judged", "listed", "stock", "pins"):
        print(f"{kind}: {sum(1 for entry in counts if entry[0] == kind)} rules, "
              f"{sum(count for entry, count in counts.items() if entry[0] == kind)} markers")
    print(f"DRC DECK DIE {'FAIL' if judged else 'PASS'}: {judged} judged markers")
    return 1 if judged else 0


if __name__ == "__main__":
    sys.exit(main())
