#!/usr/bin/env python3
# ==============================================================================
# power_sources.py : supply feed points from the bump array
# ==============================================================================
"""Usage: power_sources.py FINAL.def [SHIFT_X_UM SHIFT_Y_UM]

Prints the [power] table of sign-off for the bump array of the specification
(section 9), moved by SHIFT_X_UM and SHIFT_Y_UM if given. Each bump feeds the
M9 straps of its rail whose centre lines lie under its pad, at points 2 um
apart along each strap. The script fails if a bump centre is not on a
crossing of an M9 and an M8 strap of its rail.
"""

import re
import sys
from pathlib import Path

LAYER = "M9"
LOWER = "M8"
PITCH = 40.0                                   # each rail, in x and in y
PAD = 14.0                                     # square pad
STEP = 2.0                                     # feed points along a strap
ORIGINS = {"VDD": (24.0, 24.0), "VSS": (44.0, 44.0)}
TOLERANCE = 0.001


def read_straps(text):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not special:
        sys.exit("power_sources.py: the DEF has no SPECIALNETS")

    straps, rungs = {}, {}
    for rail in ORIGINS:
        net = re.search(rf"^\s*- {rail}\b(.*?);\s*$", special.group(0), re.MULTILINE | re.DOTALL)
        if not net:
            sys.exit(f"power_sources.py: no special net {rail}")

        # Vertical M9 straps: x, y_low, y_high
        pattern = rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        found = []
        for _width, x, y_low, x_end, y_high in re.findall(pattern, net.group(1)):
            if x_end != "*" and x_end != x:
                sys.exit(f"power_sources.py: {rail} has a {LAYER} strap that is not vertical")
            found.append((int(x) / scale, int(y_low) / scale, int(y_high) / scale))
        if not found:
            sys.exit(f"power_sources.py: {rail} has no {LAYER} strap")
        straps[rail] = found

        # Horizontal M8 straps: y, x_low, x_high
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


def array(origin, low, high):
    first = origin - PITCH * ((origin - low + PAD / 2) // PITCH)
    values = []
    value = first
    while value - PAD / 2 < high:
        if value + PAD / 2 > low:
            values.append(value)
        value += PITCH
    return values


def on_crossing(x, y, straps, rungs):
    vertical = any(abs(strap[0] - x) < TOLERANCE and strap[1] <= y <= strap[2] for strap in straps)
    horizontal = any(abs(rung[0] - y) < TOLERANCE and rung[1] <= x <= rung[2] for rung in rungs)
    return vertical and horizontal


def main():
    arguments = sys.argv[1:]
    text = Path(arguments[0]).read_text()
    shift_x = float(arguments[1]) if len(arguments) > 1 else 0.0
    shift_y = float(arguments[2]) if len(arguments) > 2 else 0.0
    die, straps, rungs = read_straps(text)

    lines = ["[power]"]
    for rail, (origin_x, origin_y) in ORIGINS.items():
        bumps = [(x, y) for x in array(origin_x + shift_x, die[0], die[2])
                 for y in array(origin_y + shift_y, die[1], die[3])]
        # A bump whose centre lies beyond the outermost straps of its rail
        # stands at the block's edge and feeds only the straps under its pad.
        low_x = min(strap[0] for strap in straps[rail]) - TOLERANCE
        high_x = max(strap[0] for strap in straps[rail]) + TOLERANCE
        low_y = min(rung[0] for rung in rungs[rail]) - TOLERANCE
        high_y = max(rung[0] for rung in rungs[rail]) + TOLERANCE
        points = []
        for bump_x, bump_y in bumps:
            inside = low_x <= bump_x <= high_x and low_y <= bump_y <= high_y
            if inside and not on_crossing(bump_x, bump_y, straps[rail], rungs[rail]):
                sys.exit(f"power_sources.py: {rail} bump at ({bump_x:.3f}, {bump_y:.3f}) "
                         f"is not on a crossing of its rail's {LAYER} and {LOWER} straps")
            for strap_x, y_low, y_high in straps[rail]:
                if abs(strap_x - bump_x) > PAD / 2 + TOLERANCE:
                    continue
                count = int(round(PAD / STEP))
                for index in range(count + 1):
                    y = bump_y - PAD / 2 + index * STEP
                    if y_low <= y <= y_high:
                        points.append(f'["{LAYER}", {strap_x:.3f}, {y:.3f}]')
        if not points:
            sys.exit(f"power_sources.py: no {rail} bump lands on the block")
        lines.append(f"# {rail}: {len(bumps)} bumps, {len(points)} points")
        lines.append(f"sources.{rail} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
