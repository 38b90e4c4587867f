#!/usr/bin/env python3
# ==============================================================================
# eco_image.py : an ECO's layout with its added and removed cells marked
# ==============================================================================
"""Usage: eco_image.py START.def ECO.def IMAGE.png WIDTH TITLE LEF..

Run it with the Python that has the klayout module. Cells that the ECO
added are drawn red, the new registers blue and the cells that it removed
as black frames where they stood. Each is ringed by a square of 4 um so
that it shows at the picture's scale. Taps, fill and decaps are not drawn.
"""

import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_reader import LayoutError, read_def, read_masters

RING = 2.0
TEXT_SIZE = 3.0


def outline(size, x, y, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def cells_of(path, masters):
    layout = read_def(path)
    logic = {}
    srams = []
    for name, master, status, x, y, orientation in layout["components"]:
        kind, width, height = masters[master]
        box = outline((width, height), x, y, orientation)
        if kind.startswith("BLOCK"):
            srams.append(box)
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP") \
                and not name.startswith("FILLER_"):
            logic[name] = (master, box)
    return layout["die"], logic, srams


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__.strip())
    start_path, eco_path, image_path, width, title = sys.argv[1:6]
    masters = read_masters(sys.argv[6:])
    _, before, _ = cells_of(start_path, masters)
    die, after, srams = cells_of(eco_path, masters)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    registers = [name for name in added if after[name][0].startswith("SDFH")]
    if not added:
        raise LayoutError(f"{eco_path}: no cell added to {start_path}")

    view = lay.LayoutView()
    cellview = view.cellview(view.create_layout(True))
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("xei_eco")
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

    # Start cells, SRAMs and die
    cells = layer("#c8c8c8")
    for name, (_, box) in after.items():
        if name not in added:
            top.shapes(cells).insert(db.DBox(*box))
    sram = layer("#e8e0c0", "#000000", width=2)
    for box in srams:
        top.shapes(sram).insert(db.DBox(*box))
    outline_layer = layer("#000000", width=2, hollow=True)
    top.shapes(outline_layer).insert(db.DBox(*die))

    # Changes, the removed cells last so that new cells on their sites
    # leave their frames in view
    new = layer("#e00000", "#e00000", width=1)
    for name in added:
        if name not in registers:
            ring(new, after[name][1])
    flop = layer("#0050e0", "#0050e0", width=1)
    for name in registers:
        ring(flop, after[name][1])
    gone = layer("#000000", width=3, hollow=True)
    for name in removed:
        ring(gone, before[name][1])

    text = layer("#000000")
    label = db.DText(f"{title}: {len(added)} added (red, register blue), {len(removed)} removed (frames)",
                     db.DTrans(db.DVector(die[0], die[1] - 5.0)))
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
    target = db.DBox(die[0] - 3.0, die[1] - 9.0, die[2] + 3.0, die[3] + 3.0)
    pixels = int(width)
    view.save_image_with_options(image_path, pixels, round(pixels * target.height() / target.width()),
                                 0, 2, 0, target, False)
    if not Path(image_path).is_file() or Path(image_path).stat().st_size == 0:
        raise LayoutError(f"{image_path}: no image written")
    print(f"{image_path}: {len(added)} added, {len(removed)} removed, registers {', '.join(registers)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, KeyError, ValueError, OSError) as error:
        print(f"FAIL  eco_image.py: {error}")
        sys.exit(1)
