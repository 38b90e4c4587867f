#!/usr/bin/env python3
# ==============================================================================
# unit_image.py : placed cells of xei coloured by unit
# ==============================================================================
"""Usage: unit_image.py DEF IMAGE.png WIDTH LEF..

Run it with the Python that has the klayout module. Prints the cells and the
extent of each unit.

Synthesis keeps the hierarchy path only in the names of registers, clock gates
and SRAMs, and names every other cell it makes _N_, as timing repair names the
gates that it remaps. Such a cell joins the unit of its nearest named cells in
the netlist, by majority. The buffers that the flow adds (clock tree, hold,
repair, ports) carry that search through, but are drawn grey. Taps, fill and
decaps are not drawn.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_reader import LayoutError, open_text, read_def, read_masters, written

GREY = "#b4b4b4"

# Nets of more pins are enables, resets and buses that reach several units, so
# they are left out of the netlist search together with the clock nets.
FANOUT_LIMIT = 24

# Units in data-flow order: key, legend, label at the centroid, colour, prefix
UNITS = [
    ("capture", "capture writer", "capture writer", "#d62728", r"u_capture_writer"),
    ("head", "delay line head", "delay line head", "#ffd92f", r"u_delay_line(?![./]g_group)"),
    ("stages", "delay line stages", None, "#ff7f0e", r"u_delay_line"),
]
CLUSTER_COLOURS = ["#1f77b4", "#17becf", "#2ca02c", "#6b8ed6", "#00796b",
                   "#7fc97f", "#08306b", "#4eb3d3", "#3b7d23", "#9ecae1"]
for index, colour in enumerate(CLUSTER_COLOURS):
    UNITS.append((f"cluster{index}", f"lane cluster {index}", f"cluster {index}", colour,
                  rf"g_cluster\[{index}\][./]u_cluster"))
UNITS += [
    ("normalizer", "normalizer", "normalizer", "#e377c2", r"u_normalizer"),
    ("seed", "seed streamer", "seed streamer", "#8c564b", r"u_seed_streamer"),
    ("sequencer", "pass sequencer", "pass sequencer", "#9467bd", r"u_pass_sequencer"),
    ("axi", "AXI register file", "AXI register file", "#bcbd22", r"u_axi_regs"),
    ("wrappers", "SRAM wrapper logic", None, "#000000", r"u_(?:tx|rx|coef)\d"),
    ("other", "other: clock divider, reset synchronizers", None, "#ff00ff",
     r"u_clock_divider|u_\w*reset\w*_sync"),
]
UNASSIGNED = ("unassigned", "clock tree, hold, repair and port buffers", None, GREY, None)

SRAM_FILL = "#ececec"
TEXT_SIZE = 2.2          # um, labels and legend
WIDTH_PER_CHAR = 0.78    # of the text size, for the label backgrounds

PATTERNS = [(key, re.compile(rf"^(?:{prefix})[./]")) for key, _, _, _, prefix in UNITS]
LOGIC_NAME = re.compile(r"^_\d+_$|^clockgate\$_\d+$|^remap\d+$")


def unit_of(name):
    for key, pattern in PATTERNS:
        if pattern.match(name):
            return key
    return None


def outline(master_size, x, y, orientation):
    width, height = master_size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ==============================================================================
# Cells by unit
# ==============================================================================

def read_outputs(paths):
    """Output pins of each master, from every LEF given."""
    outputs = defaultdict(set)
    for path in paths:
        master = pin = None
        for line in open_text(path).splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                master, pin = words[1], None
            elif master and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)
    if not outputs:
        raise LayoutError(f"no output pins in {' '.join(map(str, paths))}")
    return outputs


def read_nets(text, path, masters, outputs):
    """Driver and sink pins of each net, without the clock nets and the widest nets."""
    match = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise LayoutError(f"{path}: no NETS section")
    statements = match.group(2).split(";")
    if statements and not statements[-1].strip():
        statements.pop()
    if len(statements) != int(match.group(1)):
        raise LayoutError(f"{path}: NETS {match.group(1)} declared, {len(statements)} read")
    nets = []
    for statement in statements:
        header = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        words = re.fullmatch(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*", header)
        if not words:
            raise LayoutError(f"{path}: unparsed net: {header.strip()[:80]}")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words.group(2))
        if use and use.group(1) == "CLOCK" or len(pins) > FANOUT_LIMIT:
            continue
        driver, sinks = None, []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            if pin.replace("\\", "") in outputs.get(masters.get(instance), ()):
                driver = instance
            else:
                sinks.append(instance)
        nets.append((driver, sinks))
    return nets


def spread(named, candidates, nets):
    """Unit of each candidate cell, from the named cells nearest to it.

    A cell first takes the unit of the nearest named cells that it drives, if
    more than half of them agree, since synthesis keeps the logic of a
    register in the register's module. Cells left over, which drive only ports,
    SRAMs or several units, then take the unit of their nearest drivers.
    """
    fanout, fanin = defaultdict(list), defaultdict(list)
    for driver, sinks in nets:
        if driver is None:
            continue
        for sink in sinks:
            fanout[driver].append(sink)
            fanin[sink].append(driver)
    units = dict(named)
    order = {key: number for number, (key, *_) in enumerate(UNITS)}

    def grow(towards, away, majority):
        seen = set()
        frontier = set(units)
        while frontier:
            reached = {other for name in frontier for other in towards[name]
                       if other in candidates and other not in units and other not in seen}
            seen |= reached
            found = {}
            for name in reached:
                votes = defaultdict(int)
                for other in away[name]:
                    if other in units:
                        votes[units[other]] += 1
                best = min(votes, key=lambda key: (-votes[key], order[key]))
                if not majority or 2 * votes[best] > sum(votes.values()):
                    found[name] = best
            units.update(found)
            frontier = set(found)

    grow(fanin, fanout, True)
    grow(fanout, fanin, False)
    return units


def collect(def_path, masters, outputs):
    layout = read_def(def_path)
    logic = {}
    srams = []
    left_out = 0
    for name, master, status, x, y, orientation in layout["components"]:
        if master not in masters:
            raise LayoutError(f"{def_path}: {name} is a {master}, which no LEF holds")
        if status not in ("PLACED", "FIXED", "COVER"):
            raise LayoutError(f"{def_path}: {name} is not placed")
        kind, width, height = masters[master]
        box = outline((width, height), x, y, orientation)
        if kind.startswith("BLOCK"):
            srams.append((name.split(".")[0].split("/")[0].removeprefix("u_"), box))
        elif kind in ("CORE SPACER", "CORE WELLTAP"):
            left_out += 1
        elif kind.startswith("CORE"):
            logic[name] = box
        else:
            raise LayoutError(f"{def_path}: {name} is a {master} of class {kind}")
    if not srams or not logic:
        raise LayoutError(f"{def_path}: no SRAMs or no standard cells")

    instance_masters = {name: master for name, master, *_ in layout["components"]}
    nets = read_nets(open_text(def_path), def_path, instance_masters, outputs)
    named = {name: unit_of(name) for name in logic if unit_of(name)}
    units = spread(named, set(logic) - set(named), nets)
    cells = defaultdict(list)
    by_name = defaultdict(int)
    counts = defaultdict(int)
    for name, box in logic.items():
        if name in named:
            unit, how = named[name], "by name"
        elif LOGIC_NAME.match(name):
            unit = units.get(name)
            how = "by netlist" if unit else "logic of no unit"
        else:
            unit, how = None, "buffers of the flow"
        cells[unit or "unassigned"].append(box)
        by_name[unit] += name in named
        counts[how] += 1
    counts["taps, fill and decaps, not drawn"] = left_out
    return layout["die"], cells, by_name, sorted(srams), counts


def extent(boxes):
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    centre_x = sum((b[0] + b[2]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area
    centre_y = sum((b[1] + b[3]) / 2 * (b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / area
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
           max(b[2] for b in boxes), max(b[3] for b in boxes))
    return area, box, (centre_x, centre_y)


# ==============================================================================
# Drawing
# ==============================================================================

class Picture:
    def __init__(self):
        self.view = lay.LayoutView()
        self.cellview = self.view.cellview(self.view.create_layout(True))
        self.layout = self.cellview.layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("xei_units")
        self.layers = []

    def layer(self, fill, frame=None, width=0, hollow=False):
        """A new layer, drawn over all the layers made before it."""
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int((frame or fill)[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        self.layers.append(node)
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def text(self, layer, string, x, y, size=TEXT_SIZE, align="left"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.valign = db.VAlign.VAlignCenter if align == "centre" else db.VAlign.VAlignBottom
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        self.top.shapes(layer).insert(text)

    def save(self, path, width, target):
        self.cellview.cell = self.top
        for node in self.layers:
            self.view.insert_layer(self.view.end_layers(), node)
        self.view.max_hier()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("cell-box-visible", "false"), ("text-font", "2"),
                           ("apply-text-trans", "true"), ("text-color", "#000000")):
            self.view.set_config(key, value)
        height = round(width * target.height() / target.width())
        self.view.save_image_with_options(path, width, height, 0, 2, 0, target, False)
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise LayoutError(f"{path}: no image written")


def label_width(string, size=TEXT_SIZE):
    return len(string) * WIDTH_PER_CHAR * size


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def draw(image_path, width, def_path, die, cells, srams, figures):
    picture = Picture()
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Cells and SRAMs
    for key, _, _, colour, _ in UNITS + [UNASSIGNED]:
        layer = picture.layer(colour)
        for box in cells.get(key, []):
            picture.box(layer, box)
    sram_layer = picture.layer(SRAM_FILL, "#000000", width=2)
    for _, box in srams:
        picture.box(sram_layer, box)
    die_layer = picture.layer("#000000", width=2, hollow=True)
    picture.box(die_layer, die)

    # Labels over a white ground so that they read on any colour. A label that
    # would cover another is moved up or down and tied to its centroid.
    marks = picture.layer("#000000")
    ground = picture.layer("#ffffff", "#808080", width=1)
    text = picture.layer("#000000")
    for name, box in srams:
        picture.text(text, name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size=3.0, align="centre")
    placed = []
    for key, _, label, _, _ in UNITS:
        if label is None:
            continue
        x, y = figures[key]["centroid"]
        half_width, half_height = label_width(label) / 2 + 0.6, TEXT_SIZE * 0.75
        for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            centre = y + step * (2 * half_height + 0.4)
            ground_box = (x - half_width, centre - half_height, x + half_width, centre + half_height)
            if not any(overlap(ground_box, other) for other in placed):
                break
        placed.append(ground_box)
        if centre != y:
            edge = ground_box[1] if centre > y else ground_box[3]
            picture.box(marks, (x - 0.15, min(y, edge), x + 0.15, max(y, edge)))
        picture.box(marks, (x - 0.6, y - 0.6, x + 0.6, y + 0.6))
        picture.box(ground, ground_box)
        picture.text(text, label, x, centre, align="centre")

    # Scale and source under the die
    scale_y = die[1] - 5.0
    picture.box(text, (die[0], scale_y, die[0] + 50.0, scale_y + 0.6))
    for tick in range(0, 51, 10):
        picture.box(text, (die[0] + tick - 0.2, scale_y, die[0] + tick + 0.2, scale_y + 1.6))
        picture.text(text, f"{tick}", die[0] + tick - 0.5, scale_y - 3.2, size=1.8)
    picture.text(text, "um", die[0] + 53.0, scale_y - 0.6, size=1.8)
    source = f"die {die_width:.3f} x {die_height:.3f} um, cells of {def_path.split('/')[-1]}"
    picture.text(text, source, die[2], scale_y - 0.6, size=1.8, align="right")

    # Legend, three columns, the last one wider for the longer entries
    entries = [("SRAM", SRAM_FILL, "#000000")]
    entries += [(legend, colour, colour) for key, legend, _, colour, _ in UNITS if key in cells]
    entries.append((UNASSIGNED[1], GREY, GREY))
    rows = -(-len(entries) // 3)
    columns = (die[0], die[0] + 52.0, die[0] + 104.0)
    legend_top = scale_y - 8.0
    swatches = {}
    for number, (legend, fill, frame) in enumerate(entries):
        x = columns[number // rows]
        y = legend_top - (number % rows) * 4.0
        if (fill, frame) not in swatches:
            swatches[(fill, frame)] = picture.layer(fill, frame, width=1)
        picture.box(swatches[(fill, frame)], (x, y, x + 3.0, y + 2.4))
        picture.text(text, legend, x + 4.2, y + 0.2, size=1.8)

    bottom = legend_top - (rows - 1) * 4.0 - 3.0
    target = db.DBox(die[0] - 3.0, bottom, die[2] + 3.0, die[3] + 3.0)
    picture.save(image_path, width, target)


# ==============================================================================
# Report
# ==============================================================================

def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    def_path, image_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    masters = read_masters(sys.argv[4:])
    outputs = read_outputs(sys.argv[4:])
    die, cells, by_name, srams, counts = collect(def_path, masters, outputs)

    figures = {}
    for key, *_ in UNITS + [UNASSIGNED]:
        if cells.get(key):
            area, box, centroid = extent(cells[key])
            figures[key] = {"cells": len(cells[key]), "named": by_name[key], "area": area,
                            "box": box, "centroid": centroid}
    missing = [legend for key, legend, *_ in UNITS if key not in figures]
    if missing:
        raise LayoutError(f"{def_path}: no cells of {', '.join(missing)}")

    draw(image_path, width, def_path, die, cells, srams, figures)

    print(f"layout  {def_path}, written {written(def_path)}")
    print(f"image   {image_path}, {width} px wide")
    print(f"die     {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
    for how in ("by name", "by netlist", "logic of no unit", "buffers of the flow",
                "taps, fill and decaps, not drawn"):
        print(f"cells   {counts[how]:6d}  {how}")
    print()

    # Extent of each unit, in um
    name_width = max(len(legend) for _, legend, *_ in UNITS + [UNASSIGNED])
    rule = "  ".join("=" * width for width in (name_width, 6, 6, 8, 13, 13, 13))
    print(rule)
    print(f"{'Unit':{name_width}}  {'Cells':>6}  {'Named':>6}  {'Area um2':>8}  {'x from, to':>13}  "
          f"{'y from, to':>13}  {'Centroid x, y':>13}")
    print(rule)
    for key, legend, *_ in UNITS + [UNASSIGNED]:
        if key not in figures:
            continue
        figure = figures[key]
        box, (x, y) = figure["box"], figure["centroid"]
        named = f"{figure['named']:6d}" if key != "unassigned" else f"{'':6}"
        print(f"{legend:{name_width}}  {figure['cells']:6d}  {named}  {figure['area']:8.1f}  "
              f"{box[0]:6.1f} {box[2]:6.1f}  {box[1]:6.1f} {box[3]:6.1f}  {x:6.1f} {y:6.1f}")
    for name, box in srams:
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        area = (box[2] - box[0]) * (box[3] - box[1])
        print(f"{'SRAM ' + name:{name_width}}  {1:6d}  {1:6d}  {area:8.1f}  "
              f"{box[0]:6.1f} {box[2]:6.1f}  {box[1]:6.1f} {box[3]:6.1f}  {centre_x:6.1f} {centre_y:6.1f}")
    print(rule)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, ValueError, OSError) as error:
        print(f"FAIL  unit_image.py: {error}")
        sys.exit(1)
