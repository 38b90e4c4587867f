#!/usr/bin/env python3
# ==============================================================================
# spare_image.py : a spare layout with its spares marked by type
# ==============================================================================
"""Usage: spare_image.py SPARE.def PLAN.tsv IMAGE.png WIDTH TITLE LEF..

Run it with the Python that has the klayout module. Each spare of the plan
is drawn in the colour of its class, enlarged by 0.3 um on every side so
that it shows at the picture's scale, over the other cells in grey. The
tile grid of the plan is drawn in thin lines. Taps, fill and decaps are not
drawn.
"""

import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_reader import LayoutError, read_def, read_masters

GROW = 0.3
TEXT_SIZE = 3.0

# Class, colour and the functions of the plan's names
CLASSES = [
    ("tie cells", "#000000", ("tielo", "tiehi")),
    ("inverters, buffers", "#00a000", ("inv", "buf")),
    ("NAND2, NOR2", "#0050e0", ("nand2", "nor2")),
    ("AND2, OR2", "#00b0c0", ("and2", "or2")),
    ("AO22, AOI21, OAI21", "#f08000", ("ao22", "aoi21", "oai21")),
    ("XOR2, XNOR2", "#c000c0", ("xor2", "xnor2")),
    ("scan flip-flops", "#e00000", ("sdff",)),
]


def outline(size, x, y, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__.strip())
    def_path, plan_path, image_path, width, title = sys.argv[1:6]
    masters = read_masters(sys.argv[6:])
    with open(plan_path) as table:
        plan = {row["name"]: row for row in csv.DictReader(table, delimiter="\t")}
    if not plan:
        raise LayoutError(f"{plan_path}: no spare")
    function_class = {function: index for index, (_, _, functions) in enumerate(CLASSES) for function in functions}

    layout_def = read_def(def_path)
    die = layout_def["die"]
    cells, srams, spares = [], [], [[] for _ in CLASSES]
    for name, master, status, x, y, orientation in layout_def["components"]:
        kind, cell_width, cell_height = masters[master]
        box = outline((cell_width, cell_height), x, y, orientation)
        if kind.startswith("BLOCK"):
            srams.append(box)
        elif name in plan:
            function = name.split("_")[4]
            if function not in function_class:
                raise LayoutError(f"{name}: no class for the function {function}")
            spares[function_class[function]].append(box)
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            cells.append(box)
    found = sum(len(boxes) for boxes in spares)
    if found != len(plan):
        raise LayoutError(f"{def_path}: {found} of the {len(plan)} planned spares")

    view = lay.LayoutView()
    cellview = view.cellview(view.create_layout(True))
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("xei_spare")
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

    # Cells, SRAMs, tiles and die
    grey = layer("#d4d4d4")
    for box in cells:
        top.shapes(grey).insert(db.DBox(*box))
    sram = layer("#e8e0c0", "#000000", width=2)
    for box in srams:
        top.shapes(sram).insert(db.DBox(*box))
    tiles = layer("#909090", width=1, hollow=True)
    columns = {int(row["column"]) for row in plan.values()}
    rows = {int(row["row"]) for row in plan.values()}
    rows_y = [row[2] for row in layout_def["rows"]]
    core = (min(row[1] for row in layout_def["rows"]), min(rows_y),
            max(row[1] + row[3] * row[5] for row in layout_def["rows"]), max(rows_y) + 0.27)
    pitch_x = (core[2] - core[0]) / (max(columns) + 1)
    pitch_y = (core[3] - core[1]) / (max(rows) + 1)
    for column in range(max(columns) + 1):
        for row in range(max(rows) + 1):
            x, y = core[0] + column * pitch_x, core[1] + row * pitch_y
            top.shapes(tiles).insert(db.DBox(x, y, x + pitch_x, y + pitch_y))
    outline_layer = layer("#000000", width=2, hollow=True)
    top.shapes(outline_layer).insert(db.DBox(*die))

    # Spares by class, with a legend under the die
    text = layer("#000000")
    for number, ((label, colour, _), boxes) in enumerate(zip(CLASSES, spares)):
        index = layer(colour)
        for box in boxes:
            top.shapes(index).insert(db.DBox(box[0] - GROW, box[1] - GROW, box[2] + GROW, box[3] + GROW))
        legend_x = die[0] + (number % 3) * (die[2] - die[0]) / 3
        legend_y = die[1] - 7.0 - 5.0 * (number // 3)
        top.shapes(index).insert(db.DBox(legend_x, legend_y, legend_x + 2.4, legend_y + 2.4))
        entry = db.DText(f"{label} {len(boxes)}", db.DTrans(db.DVector(legend_x + 3.4, legend_y)))
        entry.size = TEXT_SIZE
        top.shapes(text).insert(entry)
    caption = db.DText(f"{title}: {len(plan)} spares in {len({row['group'] for row in plan.values()})} groups",
                       db.DTrans(db.DVector(die[0], die[1] - 24.0)))
    caption.size = TEXT_SIZE
    top.shapes(text).insert(caption)

    cellview.cell = top
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("cell-box-visible", "false"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-color", "#000000")):
        view.set_config(key, value)
    target = db.DBox(die[0] - 3.0, die[1] - 27.0, die[2] + 3.0, die[3] + 3.0)
    pixels = int(width)
    view.save_image_with_options(image_path, pixels, round(pixels * target.height() / target.width()),
                                 0, 2, 0, target, False)
    if not Path(image_path).is_file() or Path(image_path).stat().st_size == 0:
        raise LayoutError(f"{image_path}: no image written")
    print(f"{image_path}: {len(plan)} spares")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, KeyError, ValueError, OSError) as error:
        print(f"FAIL  spare_image.py: {error}")
        sys.exit(1)
