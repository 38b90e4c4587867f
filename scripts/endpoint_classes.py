#!/usr/bin/env python3
# ==============================================================================
# endpoint_classes.py : failing setup endpoints by class
# ==============================================================================
"""Usage: endpoint_classes.py ENDPOINTS.tsv [--rst OUT.txt] [--image OUT.png POINTS.tsv TITLE]

Reads the table of scripts/endpoint_paths.tcl and prints, for each class of
the analysis, the endpoints, worst slack, total negative slack and the worst
path. Fails on an unreadable row or on an endpoint of no class. With
--image it draws the worst path of each class from the points that the same
script wrote; the Python must then have the klayout module.
"""

import re
import sys
from pathlib import Path

# Class, then patterns on the endpoint and on the startpoint. The first class
# whose patterns match wins, so ports and SRAMs come before the units.
CLASSES = [
    ("capture port", r"^cap_", None),
    ("capture port", None, r"^cap_"),
    ("seed port", r"^seed_", None),
    ("seed port", None, r"^seed_"),
    ("AXI port", r"^s_axi_", None),
    ("AXI port", None, r"^s_axi_"),
    ("SRAM input", r"u_macro/", None),
    ("SRAM output", None, r"u_macro/"),
    ("accumulate loop", r"u_lane\.sum_", None),
    ("lane product", r"u_lane\.product_", None),
    ("sample or stall broadcast", r"u_cluster\.", None),
    ("sample or stall broadcast", r"^(sample_|stall|broadcast)", None),
    ("delay line", r"^u_delay_line\.", None),
    ("pass sequencer", r"^u_pass_sequencer\.", None),
    ("normalizer and seed streamer", r"^u_(normalizer|seed_streamer)\.", None),
    ("register file", r"^u_axi_regs\.", None),
    ("capture writer", r"^u_capture_writer\.", None),
    ("SRAM wrapper", r"^u_(tx|rx|coef)\d\.", None),
    ("other", r".", None),
]


def classify(endpoint, startpoint):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern and not re.search(end_pattern, endpoint):
            continue
        if start_pattern and not re.search(start_pattern, startpoint):
            continue
        return name
    return None


COLOURS = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22"]
PATH_WIDTH = 0.5         # um, drawn width of a path
END_SIZE = 1.6           # um, drawn size of a start or end point


def short(pin):
    """A pin's register name without the cell suffix and pin, as in the RTL."""
    return re.sub(r"(\$_\w+)?/\w+$", "", pin)


def read_points(path):
    die, macros, paths = None, [], {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1].split())
            elif fields[0] == "macro":
                macros.append((fields[1], tuple(float(value) for value in fields[2].split())))
            elif fields[0] == "path" and len(fields) == 3:
                paths[fields[1]] = [tuple(float(value) for value in point.split(",")) for point in fields[2].split()]
            else:
                sys.exit(f"FAIL  unparsed line {number} of {path}")
    if die is None:
        sys.exit(f"FAIL  no die in {path}")
    return die, macros, paths


def draw(image_path, points_path, title, worst):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import klayout.db as db
    from unit_image import Picture

    die, macros, paths = read_points(points_path)
    picture = Picture()
    sram_layer = picture.layer("#ececec", "#000000", width=2)
    for _, box in macros:
        picture.box(sram_layer, box)
    picture.box(picture.layer("#000000", width=2, hollow=True), die)

    legend = []
    for (name, slack, endpoint, startpoint), colour in zip(worst, COLOURS):
        route = paths.get(endpoint)
        if not route or len(route) < 2:
            sys.exit(f"FAIL  no points of the worst path to {endpoint}")
        layer = picture.layer(colour)
        picture.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in route], PATH_WIDTH))
        for x, y in (route[0], route[-1]):
            picture.box(layer, (x - END_SIZE / 2, y - END_SIZE / 2, x + END_SIZE / 2, y + END_SIZE / 2))
        legend.append((f"{name}, {slack:+.1f} ps: {short(startpoint)} -> {short(endpoint)}", colour))

    text = picture.layer("#000000")
    for name, box in macros:
        picture.text(text, name.replace(".u_macro", ""), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                     size=2.4, align="centre")
    top = die[1] - 5.0
    picture.text(text, title, die[0], top, size=2.0)
    for number, (label, colour) in enumerate(legend):
        y = top - 5.0 - number * 3.6
        picture.box(picture.layer(colour), (die[0], y, die[0] + 2.4, y + 2.4))
        picture.text(text, label, die[0] + 3.6, y + 0.2, size=1.5)
    bottom = top - 5.0 - (len(legend) - 1) * 3.6 - 2.0
    picture.save(image_path, 1000, db.DBox(die[0] - 3.0, bottom, die[2] + 3.0, die[3] + 3.0))


def main():
    arguments = sys.argv[1:]
    image = None
    if "--image" in arguments:
        index = arguments.index("--image")
        image = arguments[index + 1:index + 4]
        del arguments[index:index + 4]
    rst = None
    if "--rst" in arguments:
        index = arguments.index("--rst")
        rst = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 1:
        sys.exit(__doc__)

    rows = {}
    with open(arguments[0]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "endpoint", "startpoint"]:
            sys.exit(f"FAIL  {arguments[0]} is not an endpoint table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
                endpoint, startpoint = fields[1], fields[2]
            except (ValueError, IndexError):
                sys.exit(f"FAIL  unparsed line {number}: {line.strip()}")
            name = classify(endpoint, startpoint)
            rows.setdefault(name, []).append((slack, endpoint, startpoint))

    lines = []
    total = sum(len(members) for members in rows.values())
    lines.append(f"{'class':<30} {'endpoints':>9} {'WNS ps':>9} {'TNS ps':>11}  worst path")
    order = [name for name, _, _ in CLASSES]
    for name in sorted(rows, key=lambda item: order.index(item)):
        members = sorted(rows[name])
        worst = members[0]
        tns = sum(min(slack, 0.0) for slack, _, _ in members)
        lines.append(f"{name:<30} {len(members):>9} {worst[0]:>9.1f} {tns:>11.1f}  {worst[2]} -> {worst[1]}")
    lines.append(f"{'all':<30} {total:>9}")
    print("\n".join(lines))

    if image:
        worst = sorted((min(rows[name])[0], name, min(rows[name])[1], min(rows[name])[2]) for name in rows)
        worst = [(name, slack, endpoint, startpoint) for slack, name, endpoint, startpoint in worst]
        draw(image[0], image[1], image[2], worst[:len(COLOURS)])
        print(f"written    {image[0]}, the worst path of the {min(len(worst), len(COLOURS))} classes "
              f"with the least slack")

    if rst:
        with open(rst, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
