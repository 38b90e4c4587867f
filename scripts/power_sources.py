#!/usr/bin/env python3
# ==============================================================================
# power_sources.py : supply feed points on the M9 straps
# ==============================================================================
"""Usage: power_sources.py FINAL.def [PITCH_UM]

Prints the [power] sources of signoff/xei.toml: a grid of feed points for each
rail at PITCH_UM (40 by default), VSS offset by half a pitch in x from VDD.
Each point is moved onto the crossing of the nearest M9 and M8 straps of its
rail, where a bump's via stack would land on the M8-M9 via array.
"""

import re
import sys
from pathlib import Path

LAYER = "M9"
LOWER = "M8"
RAILS = {"VDD": 0.5, "VSS": 1.0}     # x offset of the first column, in pitches


def read_straps(text):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not special:
        sys.exit("power_sources.py: the DEF has no SPECIALNETS")

    straps, rungs = {}, {}
    for rail in RAILS:
        net = re.search(rf"^\s*- {rail}\b(.*?);\s*$", special.group(0), re.MULTILINE | re.DOTALL)
        if not net:
            sys.exit(f"power_sources.py: no special net {rail}")
        pattern = rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        found = []
        for width, x, y_low, x_end, y_high in re.findall(pattern, net.group(1)):
            if x_end != "*" and x_end != x:
                sys.exit(f"power_sources.py: {rail} has a {LAYER} strap that is not vertical")
            found.append((int(x) / scale, int(y_low) / scale, int(y_high) / scale))
        if not found:
            sys.exit(f"power_sources.py: {rail} has no {LAYER} strap")
        straps[rail] = found

        pattern = rf"(?:ROUTED|NEW) {LOWER} [1-9]\d* \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        found = []
        for x_low, y, x_high, y_end in re.findall(pattern, net.group(1)):
            if y_end != "*" and y_end != y:
                sys.exit(f"power_sources.py: {rail} has a {LOWER} strap that is not horizontal")
            found.append((int(y) / scale, int(x_low) / scale, int(x_high) / scale))
        if not found:
            sys.exit(f"power_sources.py: {rail} has no {LOWER} strap")
        rungs[rail] = found
    return die, straps, rungs


def main():
    text = Path(sys.argv[1]).read_text()
    pitch = float(sys.argv[2]) if len(sys.argv) > 2 else 40.0
    die, straps, rungs = read_straps(text)
    width, height = die[2] - die[0], die[3] - die[1]

    rows = [die[1] + pitch / 2 + index * pitch for index in range(int(height // pitch))]
    lines = ["[power]"]
    for rail, offset in RAILS.items():
        columns = []
        x = die[0] + offset * pitch
        while x < die[2]:
            columns.append(x)
            x += pitch
        points = []
        for column in columns:
            strap_x, y_low, y_high = min(straps[rail], key=lambda strap: abs(strap[0] - column))
            for row in rows:
                rung_y, x_low, x_high = min(rungs[rail], key=lambda rung: abs(rung[0] - row))
                if y_low <= rung_y <= y_high and x_low <= strap_x <= x_high:
                    points.append(f'["{LAYER}", {strap_x:.3f}, {rung_y:.3f}]')
        lines.append(f"sources.{rail} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
