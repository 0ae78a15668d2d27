#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump feed points for the sign-off IR-drop check
# ============================================================================
"""Rewrite the power.sources block of a sign-off configuration.

The bumps stand on a square grid over the whole die, VDD and VSS
alternating in both directions, centred on the die.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# bump array begin"
END = "# bump array end"


def bumps(width, height, pitch):
    columns = int(width // pitch)
    rows = int(height // pitch)
    left = (width - (columns - 1) * pitch) / 2
    bottom = (height - (rows - 1) * pitch) / 2
    points = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            points[net].append((left + column * pitch, bottom + row * pitch))
    return points


def block(width, height, pitch, layer):
    lines = [BEGIN,
             f"# die {width:g} x {height:g} um, pitch {pitch:g} um, on {layer}; "
             f"regenerate with scripts/bump_sources.py"]
    for net, points in bumps(width, height, pitch).items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.1f}, {y:.1f}],' for x, y in points]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--layer", default="M9")
    options = parser.parse_args()

    text = options.config.read_text()
    pattern = re.compile(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", re.M | re.S)
    if not pattern.search(text):
        sys.exit(f"{options.config}: no '{BEGIN}' ... '{END}' block")
    new = block(options.width, options.height, options.pitch, options.layer)
    options.config.write_text(pattern.sub(lambda _: new, text))


if __name__ == "__main__":
    main()
