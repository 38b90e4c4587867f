#!/usr/bin/env python3
# ==============================================================================
# endpoint_classes.py : failing setup endpoints by class
# ==============================================================================
"""Usage: endpoint_classes.py ENDPOINTS.tsv [--rst OUT.txt] [--image OUT.png POINTS.tsv TITLE]

Reads the table of scripts/endpoint_paths.tcl and prints, for every class of
the analysis, the endpoints, worst slack, total negative slack and the worst
path. The table holds only the endpoints at or below ENDPOINT_SLACK_PS (0 ps
unless set, as in that script), and the same variable must be set here, so
that the table and the picture can state the cut-off. A class with no
endpoint within it is listed as such. Fails on an empty table, an unreadable
row, an endpoint of no class or a slack above the cut-off. With --image it
draws the worst path of every class from the points that the same script
wrote; the Python must then have the klayout module.
"""

import os
import re
import sys
import textwrap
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


CLASS_NAMES = list(dict.fromkeys(name for name, _, _ in CLASSES))

# One colour a class, given in order of slack
COLOURS = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22",
           "#7f7f7f", "#000080", "#808000", "#00a087", "#f781bf", "#6a3d9a"]
assert len(COLOURS) >= len(CLASS_NAMES)

PATH_WIDTH = 0.5         # um, drawn width of a path
END_SIZE = 1.6           # um, drawn size of a start or end point
TITLE_SIZE = 2.0         # um
LEGEND_SIZE = 1.5        # um
LINE_PITCH = 2.4         # um, between wrapped lines of one legend entry
ENTRY_PITCH = 3.6        # um, between legend entries

# Measured on the viewer's font 2 at 0.82 of the text size, with a margin.
# Legend lines are wrapped to the die width by this estimate.
WIDTH_PER_CHAR = 0.88


def cut_off():
    value = os.environ.get("ENDPOINT_SLACK_PS", "0")
    try:
        return float(value)
    except ValueError:
        sys.exit(f"FAIL  ENDPOINT_SLACK_PS={value} is not a number")


def cut_off_text(limit):
    return f"setup slack at or below {limit:g} ps (ENDPOINT_SLACK_PS)"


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


def wrap(text, width, indent="    "):
    """Lines of at most width characters, broken at spaces, then after dots."""
    lines = []
    for line in textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False,
                              subsequent_indent=indent):
        while len(line) > width:
            cut = line.rfind(".", 0, width) + 1 or width
            lines.append(line[:cut])
            line = indent + line[cut:]
        lines.append(line)
    return lines


def draw(image_path, points_path, title, worst, limit, empty):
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
    # Title, cut-off and legend below the die
    columns = int((die[2] - die[0] - 3.6) / (WIDTH_PER_CHAR * LEGEND_SIZE))
    y = die[1] - 5.0
    for line in wrap(title, int((die[2] - die[0]) / (WIDTH_PER_CHAR * TITLE_SIZE))):
        picture.text(text, line, die[0], y, size=TITLE_SIZE)
        y -= 3.0
    note = f"Endpoints with {cut_off_text(limit)}, the worst path of every class."
    if empty:
        note += f" Classes with none: {', '.join(empty)}."
    for line in wrap(note, columns + 4, indent=""):
        picture.text(text, line, die[0], y, size=LEGEND_SIZE)
        y -= LINE_PITCH
    y -= ENTRY_PITCH - LINE_PITCH
    for label, colour in legend:
        picture.box(picture.layer(colour), (die[0], y, die[0] + 2.4, y + 2.4))
        for line in wrap(label, columns):
            picture.text(text, line, die[0] + 3.6, y + 0.2, size=LEGEND_SIZE)
            y -= LINE_PITCH
        y -= ENTRY_PITCH - LINE_PITCH
    bottom = y + ENTRY_PITCH - 2.0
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

    limit = cut_off()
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
            if slack > limit:
                sys.exit(f"FAIL  slack {slack} ps at line {number} lies above the cut-off of {limit:g} ps, "
                         f"set ENDPOINT_SLACK_PS as for the table")
            name = classify(endpoint, startpoint)
            if name is None:
                sys.exit(f"FAIL  endpoint of no class at line {number}: {endpoint}")
            rows.setdefault(name, []).append((slack, endpoint, startpoint))
    if not rows:
        sys.exit(f"FAIL  no endpoint in {arguments[0]} with {cut_off_text(limit)}")

    # Every class, in the order of the analysis
    lines = [f"cut-off: {cut_off_text(limit)}", ""]
    total = sum(len(members) for members in rows.values())
    lines.append(f"{'class':<30} {'endpoints':>9} {'WNS ps':>9} {'TNS ps':>11}  worst path")
    for name in CLASS_NAMES:
        if name not in rows:
            lines.append(f"{name:<30} {0:>9} {'-':>9} {'-':>11}  none within the cut-off")
            continue
        members = sorted(rows[name])
        worst = members[0]
        tns = sum(min(slack, 0.0) for slack, _, _ in members)
        lines.append(f"{name:<30} {len(members):>9} {worst[0]:>9.1f} {tns:>11.1f}  {worst[2]} -> {worst[1]}")
    lines.append(f"{'all':<30} {total:>9}")
    print("\n".join(lines))

    if image:
        worst = sorted((min(rows[name])[0], name, min(rows[name])[1], min(rows[name])[2]) for name in rows)
        worst = [(name, slack, endpoint, startpoint) for slack, name, endpoint, startpoint in worst]
        empty = [name for name in CLASS_NAMES if name not in rows]
        draw(image[0], image[1], image[2], worst, limit, empty)
        print(f"written    {image[0]}, the worst path of each of the {len(worst)} classes with endpoints, "
              f"{len(empty)} classes with none")

    if rst:
        with open(rst, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
