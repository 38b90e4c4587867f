#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py : spare cell groups in the free sites of a layout
# ==============================================================================

import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import union_area  # noqa: E402
from layout_reader import LayoutError, open_text, read_def, read_masters  # noqa: E402

# ==============================================================================
# Mix of one group
# ==============================================================================

# Function, cell and count. Every input is tied to the group's TIELO net,
# flip-flop clock included. The TIEHI cell has no load: it gives a later
# change the constant 1 for an unused input of a reused gate.
MIX = [
    ("tielo", "TIELOx1", 1),
    ("tiehi", "TIEHIx1", 1),
    ("inv", "INVx1", 2),
    ("buf", "BUFx2", 1),
    ("nand2", "NAND2x1", 1),
    ("nor2", "NOR2x1", 1),
    ("and2", "AND2x2", 2),
    ("or2", "OR2x2", 2),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("ao22", "AO22x1", 1),
    ("xor2", "XOR2x1", 1),
    ("xnor2", "XNOR2x1", 1),
    ("sdff", "SDFHx1", 1),
]
FLAVOUR = "_ASAP7_75t_L"

# Fill, decap and tap cells. Fill and decap sites are free; taps stay.
FILL = re.compile(r"^(FILLER|DECAP)")
HALO = 2.0
SITE = "asap7sc7p5t"

# A group may take free sites this far outside its tile, so that a group in
# a narrow strip beside an SRAM halo need not stretch along the strip.
REACH = 2.0

# Spare area over the placed cell area, percent, by the policy of section 14
SHARE_LEAST = 1.5
SHARE_MOST = 3.0


def mix_masters():
    return [(function, cell + FLAVOUR, count) for function, cell, count in MIX]


# ==============================================================================
# Layout
# ==============================================================================

def read_rows(path, scale):
    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", open_text(path), re.MULTILINE):
        match = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                         line)
        if not match:
            raise LayoutError(f"{path}: unparsed row: {line.strip()}")
        x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(count), int(step), orient))
    if not rows:
        raise LayoutError(f"{path}: no ROW")
    return sorted(rows)


def read_blockages(path):
    text = open_text(path)
    match = re.search(r"^\s*BLOCKAGES\s+(\d+)\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if not match:
        return []
    boxes = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        box = re.fullmatch(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not box:
            raise LayoutError(f"{path}: unparsed blockage: {statement[:80]}")
        boxes.append(tuple(int(value) for value in box.groups()))
    if len(boxes) != int(match.group(1)):
        raise LayoutError(f"{path}: BLOCKAGES {match.group(1)} declared, {len(boxes)} read")
    return boxes


def subtract(intervals, start, end):
    """Intervals less [start, end)."""
    result = []
    for low, high in intervals:
        if end <= low or start >= high:
            result.append((low, high))
            continue
        if low < start:
            result.append((low, start))
        if end < high:
            result.append((end, high))
    return result


class Layout:
    """Free sites of each row, in database units, after fill is taken out."""

    def __init__(self, def_path, lef_paths):
        layout = read_def(def_path)
        self.scale = int(layout["scale"])
        masters = read_masters(lef_paths)
        self.rows = read_rows(def_path, self.scale)
        self.height = round(masters[SITE][2] * self.scale)
        self.step = self.rows[0][3]
        self.widths = {name: round(size[1] * self.scale) for name, size in masters.items()}

        keepouts = read_blockages(def_path)
        self.cells = []
        self.halos = []
        for name, master, status, x, y, _ in layout["components"]:
            if master not in masters:
                raise LayoutError(f"{def_path}: component {name} of unknown master {master}")
            if status not in ("PLACED", "FIXED"):
                raise LayoutError(f"{def_path}: component {name} is {status}")
            kind, width, height = masters[master]
            box = (round(x * self.scale), round(y * self.scale),
                   round((x + width) * self.scale), round((y + height) * self.scale))
            if kind.startswith("BLOCK"):
                halo = round(HALO * self.scale)
                keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
                self.halos.append(keepouts[-1])
            elif not FILL.match(master):
                self.cells.append((name, master, box))
        self.keepouts = keepouts

        # Standard-cell region and free sites of each row
        self.region = {}
        self.free = {}
        occupied = collections.defaultdict(list)
        for _, _, box in self.cells:
            occupied[box[1]].append((box[0], box[2]))
        for y, x, count, step, orient in self.rows:
            intervals = [(x, x + count * step)]
            for left, bottom, right, top in keepouts:
                if bottom < y + self.height and top > y:
                    intervals = subtract(intervals, left, right)
            self.region[y] = intervals
            free = intervals
            for left, right in occupied.get(y, []):
                free = subtract(free, left, right)
            self.free[y] = [(low, high) for low, high in free if high > low]
        self.orient = {y: orient for y, _, _, _, orient in self.rows}
        self.core = (min(row[1] for row in self.rows), self.rows[0][0],
                     max(row[1] + row[2] * row[3] for row in self.rows), self.rows[-1][0] + self.height)

    def take(self, y, left, right):
        self.free[y] = subtract(self.free[y], left, right)


# ==============================================================================
# Tiles
# ==============================================================================

def overlap(low, high, start, end):
    return max(0, min(high, end) - max(low, start))


def tile_figures(layout, columns, rows):
    """Region area, free area and logic cell area of each tile, in um2."""
    left, bottom, right, top = layout.core
    pitch_x = (right - left) / columns
    pitch_y = (top - bottom) / rows
    region = collections.Counter()
    free = collections.Counter()
    logic = collections.Counter()

    def tiles_of(x0, x1, y):
        row = min(int((y + layout.height / 2 - bottom) / pitch_y), rows - 1)
        for column in range(columns):
            part = overlap(x0, x1, left + column * pitch_x, left + (column + 1) * pitch_x)
            if part > 0:
                yield (column, row), part

    square = layout.scale * layout.scale
    for y in layout.region:
        for x0, x1 in layout.region[y]:
            for tile, part in tiles_of(x0, x1, y):
                region[tile] += part * layout.height / square
        for x0, x1 in layout.free[y]:
            for tile, part in tiles_of(x0, x1, y):
                free[tile] += part * layout.height / square
    for name, master, box in layout.cells:
        if master.startswith("TAPCELL"):
            continue
        for tile, part in tiles_of(box[0], box[2], box[1]):
            logic[tile] += part * layout.height / square
    return pitch_x, pitch_y, region, free, logic


def share_groups(tiles, wide, logic, total):
    """One group in every tile, the rest by logic area, largest remainder first.

    Only wide tiles take more than one: in a narrow strip a second group
    would stretch along it.
    """
    groups = {tile: 1 for tile in tiles}
    extra = total - len(tiles)
    if extra < 0:
        raise LayoutError(f"{total} groups do not give one to each of {len(tiles)} tiles")
    weight = sum(logic[tile] for tile in wide)
    quotas = {tile: extra * logic[tile] / weight for tile in wide}
    for tile in wide:
        groups[tile] += int(quotas[tile])
    remaining = extra - sum(int(quota) for quota in quotas.values())
    for tile in sorted(wide, key=lambda tile: (int(quotas[tile]) - quotas[tile], tile))[:remaining]:
        groups[tile] += 1
    return groups


# ==============================================================================
# Placement of a group
# ==============================================================================

def nearest_site(layout, target_x, target_y, width, box):
    """Lower-left corner of the free span nearest the target, inside box."""
    best = None
    x_min, y_min, x_max, y_max = box
    for y in layout.free:
        if y < y_min or y + layout.height > y_max:
            continue
        distance_y = abs(y + layout.height / 2 - target_y)
        if best and distance_y >= best[0]:
            continue
        for low, high in layout.free[y]:
            low, high = max(low, x_min), min(high, x_max)
            origin = layout.rows[0][1]
            low = origin + math.ceil((low - origin) / layout.step) * layout.step
            if high - low < width:
                continue
            x = target_x - width / 2
            x = min(max(x, low), high - width)
            x = origin + round((x - origin) / layout.step) * layout.step
            if x < low:
                x += layout.step
            if x + width > high:
                x -= layout.step
            distance = math.hypot(x + width / 2 - target_x, distance_y)
            if best is None or distance < best[0]:
                best = (distance, x, y)
    return best


def group_targets(layout, tile, count, pitch_x, pitch_y):
    """Centres of count groups spread over the tile's standard-cell region."""
    left, bottom, _, _ = layout.core
    x0, y0 = left + tile[0] * pitch_x, bottom + tile[1] * pitch_y
    x1, y1 = x0 + pitch_x, y0 + pitch_y
    across = math.ceil(math.sqrt(count))
    down = math.ceil(count / across)
    targets = []
    for index in range(count):
        column, row = index % across, index // across
        targets.append((x0 + (column + 0.5) * (x1 - x0) / across, y0 + (row + 0.5) * (y1 - y0) / down))
    reach = REACH * layout.scale
    return targets, (round(x0 - reach), round(y0 - reach), round(x1 + reach), round(y1 + reach))


def place_group(layout, target, box, masters):
    """Largest cells first, each on the free span nearest the group's centre."""
    placed = []
    cells = sorted(masters, key=lambda item: (-layout.widths[item[1]], item[0]))
    for name, master in cells:
        width = layout.widths[master]
        found = nearest_site(layout, target[0], target[1], width, box)
        if found is None:
            raise LayoutError(f"no free site for {name} in tile box {box}")
        _, x, y = found
        layout.take(y, x, x + width)
        placed.append((name, master, x, y))
    return placed


# ==============================================================================
# Plan
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Plan spare cell groups in the free sites of a routed layout.")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--tiles", nargs=2, type=int, default=(10, 7), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--share", type=float, required=True, help="spare area over the placed cell area, percent")
    parser.add_argument("--utilization-most", type=float, required=True,
                        help="bound of the floorplan check on cells and taps over the core less SRAMs and halos, percent")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_file, arguments.lefs)
    except LayoutError as error:
        sys.exit(f"spare_plan: {error}")
    columns, rows = arguments.tiles
    mix = mix_masters()
    for _, master, _ in mix:
        if master not in layout.widths:
            sys.exit(f"spare_plan: no LEF view of {master}")
    square = layout.scale * layout.scale
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1])
                    for _, master, box in layout.cells if not master.startswith("TAPCELL")) / square
    group_area = sum(count * layout.widths[master] * layout.height for _, master, count in mix) / square
    group_cells = sum(count for _, _, count in mix)

    pitch_x, pitch_y, region, free, logic = tile_figures(layout, columns, rows)
    tiles = sorted(tile for tile in region if free[tile] >= 2 * group_area)
    skipped = sorted(tile for tile in region if tile not in tiles)
    total = round(arguments.share / 100 * cell_area / group_area)
    if not SHARE_LEAST <= arguments.share <= SHARE_MOST:
        sys.exit(f"spare_plan: share {arguments.share:g}% outside {SHARE_LEAST:g}% to {SHARE_MOST:g}%")
    wide = [tile for tile in tiles if region[tile] >= 0.5 * pitch_x * pitch_y / square]
    try:
        groups = share_groups(tiles, wide, logic, total)
    except LayoutError as error:
        sys.exit(f"spare_plan: {error}")

    # Groups of the densest tiles first, so that they take the sites nearest
    # their centres.
    plan = []
    spreads = []
    order = sorted(tiles, key=lambda tile: (-logic[tile] / region[tile], tile))
    for tile in order:
        targets, box = group_targets(layout, tile, groups[tile], pitch_x, pitch_y)
        for index, target in enumerate(targets):
            prefix = f"spare_c{tile[0]}_r{tile[1]}_g{index}"
            masters = [(f"{prefix}_{function}_{number}", master)
                       for function, master, count in mix for number in range(count)]
            try:
                placed = place_group(layout, target, box, masters)
            except LayoutError as error:
                sys.exit(f"spare_plan: {prefix}: {error}")
            centre_x = sum(x + layout.widths[master] / 2 for _, master, x, _ in placed) / len(placed)
            centre_y = sum(y + layout.height / 2 for _, _, _, y in placed) / len(placed)
            spread = max(math.hypot(x + layout.widths[master] / 2 - centre_x, y + layout.height / 2 - centre_y)
                         for _, master, x, y in placed) / layout.scale
            spreads.append(spread)
            for name, master, x, y in placed:
                plan.append((name, master, x, y, layout.orient[y], prefix, tile[0], tile[1]))

    # Utilization as the floorplan check counts it
    left, bottom, right, top = layout.core
    halos = [(max(box[0], left), max(box[1], bottom), min(box[2], right), min(box[3], top)) for box in layout.halos]
    free_area = ((right - left) * (top - bottom) - union_area(halos)) / square
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in layout.cells) / square
    before = 100 * used / free_area
    after = 100 * (used + sum(layout.widths[master] * layout.height for _, master, *_ in plan) / square) / free_area
    share = 100 * sum(layout.widths[master] * layout.height for _, master, *_ in plan) / square / cell_area
    if not SHARE_LEAST <= share <= SHARE_MOST:
        sys.exit(f"spare_plan: spares take {share:.3f}% of the placed cell area, outside "
                 f"{SHARE_LEAST:g}% to {SHARE_MOST:g}%")
    if after > arguments.utilization_most:
        sys.exit(f"spare_plan: utilization {after:.3f}% with the spares, above {arguments.utilization_most:g}%")

    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "spare_plan.tsv", "w") as table:
        table.write("name\tmaster\tx_um\ty_um\torient\tgroup\tcolumn\trow\n")
        for name, master, x, y, orient, group, column, row in sorted(plan):
            table.write(f"{name}\t{master}\t{x / layout.scale:.3f}\t{y / layout.scale:.3f}\t{orient}\t{group}"
                        f"\t{column}\t{row}\n")

    counts = collections.Counter(master for _, master, *_ in plan)
    area = sum(layout.widths[master] * layout.height for _, master, *_ in plan) / square
    lines = [
        f"tiles {columns} x {rows}, pitch {pitch_x / layout.scale:.3f} x {pitch_y / layout.scale:.3f} um",
        f"tiles with groups {len(tiles)}, without standard-cell region {columns * rows - len(region)}, "
        f"too little free area {len(skipped)} {skipped}, narrow {len(tiles) - len(wide)}",
        f"group {group_cells} cells, {group_area:.3f} um2",
        f"groups {len(spreads)}, cells {len(plan)}, area {area:.2f} um2, "
        f"{100 * area / cell_area:.2f}% of the placed cell area, {cell_area:.1f} um2",
        f"utilization {before:.3f}% before, {after:.3f}% with the spares, at most {arguments.utilization_most:g}% "
        f"(cells and taps over {free_area:.2f} um2)",
        f"largest distance of a cell from its group's centre {max(spreads):.2f} um, "
        f"{sorted(spreads)[len(spreads) // 2]:.2f} um in the median group",
    ]
    for _, master, count in mix:
        lines.append(f"type {master} {counts[master]} cells "
                     f"{counts[master] * layout.widths[master] * layout.height / square:.2f} um2")
    for row in reversed(range(rows)):
        lines.append("tile row %d: " % row + " ".join(
            f"{groups.get((column, row), 0)}/{100 * logic[(column, row)] / region[(column, row)]:.0f}%"
            if (column, row) in region else "-" for column in range(columns)))
    (out_dir / "spare_plan.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
