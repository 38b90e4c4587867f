#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : core outline and SRAM placement of xei
# ==============================================================================
"""Size the core from the synthesized netlist and place the SRAMs.

Usage: floorplan.py DESIGN.json NETLIST OUT_DIR LEF..

The outline comes from the design file's floorplan entry. With aspect and
utilization the core is sized from the netlist. With core (and optionally
margin, die to core in x and y) the outline is given, and the utilization
follows from it. Bounds given there on the starting utilization, the die
area and a square die are checked. The SRAM cell and the slot of each
wrapper (group, column, row) come from its srams entry, by default the eight
256 x 64 SRAMs of the grade, and its align entry sets the groups flush with
the south core edge ("south") in place of centred on the core height.
Writes OUT_DIR/floorplan.mk (DIE_AREA,
CORE_AREA), OUT_DIR/macros.tcl (place_macro and channel blockages) and
OUT_DIR/spares.txt (the spare plan's entry, which the route stage of a grade
that places its own spares depends on), each only when its text changes, and
prints the derivation.
"""

import json
import math
import re
import sys
from pathlib import Path

# ==============================================================================
# Targets
# ==============================================================================

CHANNEL = 10.0           # um between the two columns of an SRAM group
ROW_GAP = 2.16           # um between the two SRAMs of a column
HALO = 2.0               # um round every SRAM, as MACRO_PLACE_HALO
MARGIN = 2.16            # um from die to core, unless the design file gives it
TAP_PITCH = 25.0         # um between taps, as tapcell.tcl

ROW = 0.27               # ASAP7 row height
SITE = 0.054             # ASAP7 site width
M4_PITCH = 0.048         # SRAM pins lie on M4 tracks
GROUP_GRID = 2.16        # common multiple of ROW and M4_PITCH, for SRAM rows
WIDTH_GRID = 0.432       # common multiple of SITE and M4_PITCH

SRAM_CELL = "fakeram_256x64"
TAP_CELL = "TAPCELL_ASAP7_75t_L"

# Wrapper instance, group, column (0 flush with the core edge) and row (0 south).
SRAM_SLOTS = {
    "u_rx1": ("west", 0, 0),
    "u_tx1": ("west", 0, 1),
    "u_rx0": ("west", 1, 0),
    "u_tx0": ("west", 1, 1),
    "u_coef3": ("east", 0, 0),
    "u_coef2": ("east", 0, 1),
    "u_coef1": ("east", 1, 0),
    "u_coef0": ("east", 1, 1),
}


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def write_changed(path, text):
    """Writes only a new text, so that the stages after the floorplan are not
    run again for an edit of the design file that keeps the outline."""
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
    return [(cell, name.lstrip("\\")) for cell, name in pattern.findall(Path(netlist).read_text())]


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4:
        sys.exit(__doc__.strip())
    outline = json.loads(Path(arguments[0]).read_text())["floorplan"]
    fixed_core = tuple(outline["core"]) if "core" in outline else None
    margin_x, margin_y = outline.get("margin", (MARGIN, MARGIN))
    netlist, out_dir = arguments[1], Path(arguments[2])
    sizes = read_lef_sizes(arguments[3:])
    instances = [(cell, name) for cell, name in read_instances(netlist) if cell in sizes]
    sram_cell = outline.get("srams", {}).get("cell", SRAM_CELL)
    sram_slots = {name: tuple(slot) for name, slot in outline.get("srams", {}).get("slots", SRAM_SLOTS).items()}

    # ==========================================================================
    # Measured area
    # ==========================================================================

    cell_area = 0.0
    scan_area = 0.0
    srams = {}
    for cell, name in instances:
        width, height = sizes[cell]
        if cell == sram_cell:
            srams[name.split(".")[0]] = name
            continue
        cell_area += width * height
        match = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$", cell)
        # The reset synchronizers stay plain, as the scan swap leaves them
        if match and not re.match(r"u_\w*reset\w*_sync\.", name):
            scan_width, scan_height = sizes[f"SDFHx{match.group(1)}_{match.group(2)}"]
            scan_area += scan_width * scan_height - width * height

    if sorted(srams) != sorted(sram_slots):
        sys.exit(f"floorplan.py: SRAM wrappers {sorted(srams)} differ from {sorted(sram_slots)}")

    sram_width, sram_height = sizes[sram_cell]
    sram_area = len(srams) * sram_width * sram_height

    # ==========================================================================
    # Core and die
    # ==========================================================================

    # Each group blocks its SRAMs and their halos. The SRAMs of a column
    # stand closer than two halos, so their halos merge, and the outer
    # column's halo ends at the core edge.
    column_rows = 1 + max(row for _, _, row in sram_slots.values())
    group_height = column_rows * sram_height + (column_rows - 1) * ROW_GAP
    group_width = 2 * sram_width + CHANNEL
    flush_south = outline.get("srams", {}).get("align", "centre") == "south"
    blocked_height = group_height + (1 if flush_south else 2) * HALO
    blocked_area = 2 * blocked_height * ((sram_width + HALO) + (sram_width + 2 * HALO))

    # Taps depend on the rows, so the outline is found in a few rounds. The
    # tap rule gives an end cap at each end of a row and, by the rows of the
    # earlier layouts, a tap every TAP_PITCH on every other row.
    tap_width, tap_height = sizes[TAP_CELL]
    tap_area = 0.0
    utilization, aspect = outline.get("utilization"), outline.get("aspect")
    for _ in range(4 if not fixed_core else 0):
        free_target = (cell_area + scan_area + tap_area) / utilization
        core_target = free_target + blocked_area
        core_height = snap(math.sqrt(core_target / aspect), ROW)
        core_width = snap(aspect * core_height, WIDTH_GRID)
        rows = int(round(core_height / ROW))
        row_length = rows * core_width - blocked_area / ROW
        taps = 2 * rows + row_length / (2 * TAP_PITCH)
        tap_area = taps * tap_width * tap_height

    # Frozen outline
    if fixed_core:
        core_width, core_height = fixed_core
        rows = int(round(core_height / ROW))
        row_length = rows * core_width - blocked_area / ROW
        tap_area = (2 * rows + row_length / (2 * TAP_PITCH)) * tap_width * tap_height
        if abs(core_height - snap(core_height, ROW)) > 1e-6 or abs(core_width - snap(core_width, WIDTH_GRID)) > 1e-6:
            sys.exit(f"floorplan.py: core {core_width} x {core_height} um is off the row or SRAM pin grid")
    free_area = core_width * core_height - blocked_area

    if core_height < group_height + 2 * 14.0 or core_width < 2 * group_width + 40.0:
        sys.exit("floorplan.py: the core is too small for the SRAM groups")

    # The core origin stays on the site grid and the M4 tracks in x and on the
    # rows in y, so that the SRAM pins and the power straps keep the die grid.
    for value, grid in ((margin_x, WIDTH_GRID), (margin_y, ROW)):
        if abs(value - snap(value, grid)) > 1e-6:
            sys.exit(f"floorplan.py: margin {value} um is off the {grid} um grid")
    core_x, core_y = margin_x, margin_y
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y

    # ==========================================================================
    # SRAM groups
    # ==========================================================================

    group_y = core_y if flush_south else snap(core_y + (core_height - group_height) / 2, GROUP_GRID)
    column_x = {
        ("west", 0): core_x,
        ("west", 1): core_x + sram_width + CHANNEL,
        ("east", 0): core_x + core_width - sram_width,
        ("east", 1): core_x + core_width - 2 * sram_width - CHANNEL,
    }
    # West pins face east (mirrored), east pins face west (as drawn).
    orientation = {"west": "MY", "east": "R0"}
    channel_x = {
        "west": core_x + sram_width,
        "east": core_x + core_width - sram_width - CHANNEL,
    }

    out_dir.mkdir(parents=True, exist_ok=True)
    write_changed(out_dir / "floorplan.mk", 
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}\n"
    )

    lines = []
    for wrapper, (group, column, row) in sorted(sram_slots.items()):
        x = column_x[(group, column)]
        y = group_y + row * (sram_height + ROW_GAP)
        lines.append(f"place_macro -macro_name {{{srams[wrapper]}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation[group]}")
    lines.append("")
    for group in ("west", "east"):
        x = channel_x[group]
        lines.append(f"create_blockage -region {{{x:.3f} {group_y:.3f} {x + CHANNEL:.3f} "
                     f"{group_y + group_height:.3f}}}")
    write_changed(out_dir / "macros.tcl", "\n".join(lines) + "\n")
    spares = outline.get("spares", {})
    write_changed(out_dir / "spares.txt", "".join(f"{key} {spares[key]}\n" for key in sorted(spares)))

    used_area = cell_area + scan_area + tap_area
    failures = []
    least, most = outline.get("start_utilization", (0.0, 1.0))
    if not least <= used_area / free_area <= most:
        failures.append(f"starting utilization {used_area / free_area:.4f} outside {least} to {most}")
    if die_width * die_height > outline.get("die_area_most", math.inf):
        failures.append(f"die area {die_width * die_height:.1f} um2 above {outline['die_area_most']}")
    if outline.get("square") and abs(die_width - die_height) > SITE + 1e-6:
        failures.append(f"die {die_width:.3f} x {die_height:.3f} um is not square to one site")

    print(f"cells      {cell_area:10.1f} um2")
    print(f"scan swap  {scan_area:10.1f} um2")
    print(f"taps       {tap_area:10.1f} um2 (estimate)")
    print(f"SRAMs      {sram_area:10.1f} um2")
    print(f"halos      {blocked_area - sram_area:10.1f} um2")
    print(f"core       {core_width:.3f} x {core_height:.3f} um = {core_width * core_height:.1f} um2 "
          + ("(given)" if fixed_core else f"(target {core_target:.1f})"))
    print(f"free       {free_area:10.1f} um2, utilization {used_area / free_area:.3f}")
    print(f"die        {die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2")
    if failures:
        sys.exit("floorplan.py: " + ", ".join(failures))


if __name__ == "__main__":
    main()
