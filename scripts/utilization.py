#!/usr/bin/env python3
# ==============================================================================
# utilization.py : core utilization of the placed and final layouts
# ==============================================================================
"""Usage: utilization.py [--outline WIDTH HEIGHT | --design DESIGN.json] CONFIG.mk FLOORPLAN.def PLACED.def FINAL.def LEF..

Utilization is the standard-cell area (taps included, fill and decap cells
left out) over the core area less the SRAMs and their halos. The floorplan,
with the scan flops swapped in and the taps inserted, must start within a
point of 54%. The placed and final figures are printed. With --outline the
core is given, as for a speed grade placed in the frozen outline of another:
every stage must then have that core, and the start may lie anywhere up to
57%, the most that the sized grade may reach once placed. With --design the
core, the bounds of the start and the bound of the final layout, spares
counted, come from the design file's floorplan entry.
"""

import json
import re
import sys
from pathlib import Path

from layout_reader import LayoutError, read_def, read_masters, written

TARGET = 54.0            # percent, utilization at the start of placement
TOLERANCE = 1.0          # percentage points
GIVEN_MOST = 57.0        # percent, start in a given outline: the placed bound of the sized grade


def read_halo(config_path):
    text = Path(config_path).read_text()
    match = re.search(r"^\s*export\s+MACRO_PLACE_HALO\s*[:?]?=\s*([\d.]+)\s+([\d.]+)\s*$", text, re.MULTILINE)
    if not match:
        raise LayoutError(f"{config_path}: no MACRO_PLACE_HALO")
    return float(match.group(1)), float(match.group(2))


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            if any(b[0] <= x_low and x_high <= b[2] and b[1] <= y_low and y_high <= b[3] for b in boxes):
                area += (x_high - x_low) * (y_high - y_low)
    return area


def measure(def_path, masters, halo, unplaced_cells=False):
    layout = read_def(def_path)
    if not layout["rows"]:
        raise LayoutError(f"{def_path}: no rows")

    logic_area = tap_area = fill_area = 0.0
    macros = []
    for name, master, status, x, y, orientation in layout["components"]:
        if master not in masters:
            raise LayoutError(f"{def_path}: {name} is a {master}, which no LEF holds")
        kind, width, height = masters[master]
        placed = status in ("PLACED", "FIXED", "COVER")
        if not placed and not (unplaced_cells and status in (None, "UNPLACED") and kind.startswith("CORE")):
            raise LayoutError(f"{def_path}: {name} is not placed")
        if kind.startswith("BLOCK"):
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
        elif kind == "CORE WELLTAP":
            tap_area += width * height
        elif kind == "CORE SPACER":
            fill_area += width * height
        elif kind.startswith("CORE"):
            logic_area += width * height
        else:
            raise LayoutError(f"{def_path}: {name} is a {master} of class {kind}")

    # The core is the extent of the rows and the SRAMs, which stand flush
    # with its east and west edges.
    extents = list(macros)
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if masters.get(site, ("",))[0] != "SITE":
            raise LayoutError(f"{def_path}: row site {site}, which no LEF holds")
        site_width, site_height = masters[site][1:]
        extents.append((x, y, x + max(count_x - 1, 0) * step_x + site_width,
                        y + max(count_y - 1, 0) * step_y + site_height))
    core = (min(e[0] for e in extents), min(e[1] for e in extents),
            max(e[2] for e in extents), max(e[3] for e in extents))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    halo_x, halo_y = halo
    grown = [(max(b[0] - halo_x, core[0]), max(b[1] - halo_y, core[1]),
              min(b[2] + halo_x, core[2]), min(b[3] + halo_y, core[3])) for b in macros]
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
    blocked_area = union_area(grown) if grown else 0.0
    free_area = core_area - blocked_area
    if free_area <= 0:
        raise LayoutError(f"{def_path}: no core area left beside the macros")

    cell_area = logic_area + tap_area
    return {
        "core": core, "core_area": core_area, "macros": len(macros), "macro_area": macro_area,
        "halo_area": blocked_area - macro_area, "free_area": free_area, "logic_area": logic_area,
        "tap_area": tap_area, "fill_area": fill_area, "utilization": 100 * cell_area / free_area,
    }


def main():
    arguments = sys.argv[1:]
    outline = None
    bounds = None
    if arguments[:1] == ["--outline"]:
        outline = (float(arguments[1]), float(arguments[2]))
        arguments = arguments[3:]
    elif arguments[:1] == ["--design"]:
        bounds = json.loads(Path(arguments[1]).read_text())["floorplan"]
        outline = tuple(bounds["core"])
        arguments = arguments[2:]
    if len(arguments) < 5:
        sys.exit(__doc__.strip())
    config_path, floorplan_path, placed_path, final_path = arguments[:4]
    masters = read_masters(arguments[4:])
    halo = read_halo(config_path)

    # Standard cells are not placed yet in the floorplan.
    stages = {"floorplan": floorplan_path, "placed": placed_path, "final": final_path}
    figures = {stage: measure(path, masters, halo, unplaced_cells=stage == "floorplan")
               for stage, path in stages.items()}
    if len({figures[stage]["core"] for stage in stages}) != 1:
        raise LayoutError("the cores of the floorplan, placed and final layouts differ")

    # ==========================================================================
    # Report
    # ==========================================================================

    for stage, path in stages.items():
        print(f"{stage:10} {path}, written {written(path)}")
    print(f"halo       {halo[0]:g} x {halo[1]:g} um round each SRAM")
    print(f"{'figure':24}" + "".join(f"{stage:>12}" for stage in stages))
    rows = [
        ("core area um2", "core_area"), ("SRAMs", "macros"), ("SRAM area um2", "macro_area"),
        ("halo area um2", "halo_area"), ("free area um2", "free_area"), ("logic cells um2", "logic_area"),
        ("taps um2", "tap_area"), ("fill, left out um2", "fill_area"), ("utilization %", "utilization"),
    ]
    for label, key in rows:
        digits = 0 if key == "macros" else 2
        print(f"{label:24}" + "".join(f"{figures[stage][key]:12.{digits}f}" for stage in stages))

    start = figures["floorplan"]["utilization"]
    if outline:
        core = figures["floorplan"]["core"]
        width, height = core[2] - core[0], core[3] - core[1]
        same_core = abs(width - outline[0]) < 0.0015 and abs(height - outline[1]) < 0.0015
        print(f"{'PASS' if same_core else 'FAIL'}  core of every stage {width:.3f} x {height:.3f} um "
              f"(given outline {outline[0]:.3f} x {outline[1]:.3f} um)")
        if bounds:
            least, most = (100 * value for value in bounds["start_utilization"])
            final, final_most = figures["final"]["utilization"], 100 * bounds["final_utilization_most"]
            start_ok, final_ok = least <= start <= most, final <= final_most
            print(f"{'PASS' if start_ok else 'FAIL'}  starting utilization of the floorplan {start:.2f}% "
                  f"({least:g}% to {most:g}%)")
            print(f"{'PASS' if final_ok else 'FAIL'}  final utilization, spares counted, {final:.2f}% "
                  f"(at most {final_most:g}%)")
            passed = same_core and start_ok and final_ok
        else:
            print(f"{'PASS' if start <= GIVEN_MOST else 'FAIL'}  starting utilization of the floorplan {start:.2f}% "
                  f"(outline given, at most {GIVEN_MOST:g}%)")
            passed = same_core and start <= GIVEN_MOST
    else:
        passed = abs(start - TARGET) <= TOLERANCE
        print(f"{'PASS' if passed else 'FAIL'}  starting utilization of the floorplan {start:.2f}% "
              f"({TARGET:g}% within {TOLERANCE:g} point)")
    print(f"INFO  placed utilization {figures['placed']['utilization']:.2f}%")
    print(f"INFO  final utilization {figures['final']['utilization']:.2f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, ValueError, OSError) as error:
        print(f"FAIL  utilization.py: {error}")
        sys.exit(1)
