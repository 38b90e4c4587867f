#!/usr/bin/env python3
# ==============================================================================
# spare_eco_image.py : a spare change with its spares and nets marked
# ==============================================================================
"""Usage: spare_eco_image.py START.def ECO.def PATCH.tcl IMAGE.png WIDTH TITLE LEF..

Run it with the Python that has the klayout module. The spares that the
change uses are ringed red and the registers whose data input it moved
blue, each by a square of 4 um so that it shows at the picture's scale. The
wiring of every net whose routing differs from the start is drawn in the
colour of its layer. Taps, fill and decaps are not drawn.
"""

import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from eco_layers import net_routes
from layout_reader import LayoutError, read_masters
from eco_image import RING, TEXT_SIZE, cells_of

LAYER_COLOURS = {"M1": "#00a000", "M2": "#0050e0", "M3": "#e08000", "M4": "#a000c0", "M5": "#00a0a0",
                 "M6": "#606060", "M7": "#606060"}
WIRE_WIDTH = 0.4
USED = re.compile(r"^    \{(spare_\S+) \{", re.M)
MOVED = re.compile(r"^    \{\{(\S+)\} (\w+) \{(\S+)\}\}$", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(route, units):
    """Wire segments of a DEF route as (layer, x1, y1, x2, y2) in um."""
    found = []
    body = route.split("+ ROUTED", 1)[1] if "+ ROUTED" in route else ""
    for element in re.split(r"\bNEW\b", body):
        words = element.split()
        if not words or words[0] not in LAYER_COLOURS:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(element.split("RECT")[0]):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            found.append((layer, x1 / units, y1 / units, x2 / units, y2 / units))
    return found


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__.strip())
    start_path, eco_path, patch_path, image_path, width, title = sys.argv[1:7]
    masters = read_masters(sys.argv[7:])
    patch = Path(patch_path).read_text()
    used = USED.findall(patch)
    moved = sorted({register for register, _, _ in MOVED.findall(patch)})
    if not used:
        raise LayoutError(f"{patch_path}: no used spare")
    die, after, srams = cells_of(eco_path, masters)
    for name in used + moved:
        if name not in after:
            raise LayoutError(f"{eco_path}: no cell {name}")
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(eco_path).read_text(), re.M)
    if not units_match:
        raise LayoutError(f"{eco_path}: no UNITS")
    units = int(units_match.group(1))
    before_routes = net_routes(start_path)
    after_routes = net_routes(eco_path)
    changed = sorted(name for name in after_routes if before_routes.get(name) != after_routes[name])

    view = lay.LayoutView()
    cellview = view.cellview(view.create_layout(True))
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("xei_eco3")
    nodes = []

    def layer(fill, frame=None, width=0, hollow=False):
        index = layout.layer(len(nodes) + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{len(nodes) + 1}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int((frame or fill)[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        nodes.append(node)
        return index

    def ring(index, box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        top.shapes(index).insert(db.DBox(x - RING, y - RING, x + RING, y + RING))

    # Cells, SRAMs and die
    cells = layer("#d8d8d8")
    for name, (_, box) in after.items():
        top.shapes(cells).insert(db.DBox(*box))
    sram = layer("#e8e0c0", "#000000", width=2)
    for box in srams:
        top.shapes(sram).insert(db.DBox(*box))
    outline_layer = layer("#000000", width=2, hollow=True)
    top.shapes(outline_layer).insert(db.DBox(*die))

    # Wiring of the changed nets by layer
    wires = {name: layer(colour) for name, colour in LAYER_COLOURS.items()}
    count = 0
    for name in changed:
        for wire_layer, x1, y1, x2, y2 in segments(after_routes[name], units):
            path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], WIRE_WIDTH)
            top.shapes(wires[wire_layer]).insert(path)
            count += 1

    # Used spares and moved registers
    spare_ring = layer("#e00000", "#e00000", width=2, hollow=True)
    for name in used:
        ring(spare_ring, after[name][1])
    register_ring = layer("#0050e0", "#0050e0", width=2, hollow=True)
    for name in moved:
        ring(register_ring, after[name][1])

    text = layer("#000000")
    # Two lines, so that the caption of either grade fits the picture's width
    lines = (f"{title}: {len(used)} spares used (red), {len(moved)} registers (blue),",
             f"{len(changed)} nets routed again")
    for number, line in enumerate(lines):
        label = db.DText(line, db.DTrans(db.DVector(die[0], die[1] - 5.0 - 5.0 * number)))
        label.size = TEXT_SIZE
        top.shapes(text).insert(label)

    cellview.cell = top
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("cell-box-visible", "false"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-color", "#000000")):
        view.set_config(key, value)
    target = db.DBox(die[0] - 3.0, die[1] - 14.0, die[2] + 3.0, die[3] + 3.0)
    pixels = int(width)
    view.save_image_with_options(image_path, pixels, round(pixels * target.height() / target.width()),
                                 0, 2, 0, target, False)
    if not Path(image_path).is_file() or Path(image_path).stat().st_size == 0:
        raise LayoutError(f"{image_path}: no image written")
    print(f"{image_path}: {len(used)} spares, {len(moved)} registers, {len(changed)} nets, {count} wire segments")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, KeyError, ValueError, OSError) as error:
        print(f"FAIL  spare_eco_image.py: {error}")
        sys.exit(1)
