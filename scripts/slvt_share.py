#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : share of SLVT cells in a placed DEF
# ==============================================================================
"""Usage: slvt_share.py LAYOUT.def LIMIT_PCT LEF..

Counts the standard cells of the DEF by threshold flavour and exits with 1
when the SLVT share of the count exceeds LIMIT_PCT.
"""

import re
import sys
from collections import Counter

from layout_reader import LayoutError, read_def, read_masters, written

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    def_path, limit = sys.argv[1], float(sys.argv[2])
    masters = read_masters(sys.argv[3:])
    layout = read_def(def_path)

    # ==========================================================================
    # Count by flavour
    # ==========================================================================

    # Taps, fill and decap cells are left out of both counts. They do no logic,
    # and the filler step adds them of every flavour to fill the rows.
    counts = Counter()
    areas = Counter()
    physical = Counter()
    macros = 0
    for name, master, status, *_ in layout["components"]:
        if master not in masters:
            raise LayoutError(f"{def_path}: {name} is a {master}, which no LEF holds")
        if status not in ("PLACED", "FIXED", "COVER"):
            raise LayoutError(f"{def_path}: {name} is not placed")
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if not kind.startswith("CORE"):
            raise LayoutError(f"{def_path}: {name} is a {master} of class {kind}")
        if kind in ("CORE WELLTAP", "CORE SPACER"):
            physical[kind.split()[1].lower()] += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", master)
        if not match:
            raise LayoutError(f"{def_path}: no flavour in the name of {master}")
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += width * height

    total = sum(counts.values())
    if total == 0:
        raise LayoutError(f"{def_path}: no standard cell")

    # ==========================================================================
    # Report
    # ==========================================================================

    print(f"layout   {def_path}, written {written(def_path)}")
    print(f"left out {physical['welltap']} taps, {physical['spacer']} fill and decap cells, {macros} macros")
    print(f"{'flavour':8} {'cells':>8} {'share':>8} {'area um2':>10} {'share':>8}")
    for flavour in FLAVOURS.values():
        if counts[flavour]:
            print(f"{flavour:8} {counts[flavour]:8d} {100 * counts[flavour] / total:7.2f}% "
                  f"{areas[flavour]:10.1f} {100 * areas[flavour] / sum(areas.values()):7.2f}%")
    print(f"{'all':8} {total:8d} {100.0:7.2f}% {sum(areas.values()):10.1f} {100.0:7.2f}%")

    share = 100 * counts["SLVT"] / total
    passed = share <= limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share of the cell count {share:.2f}% (limit {limit:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, ValueError) as error:
        print(f"FAIL  slvt_share.py: {error}")
        sys.exit(1)
