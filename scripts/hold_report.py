#!/usr/bin/env python3
# ==============================================================================
# hold_report.py : hold repair cells of xei by class
# ==============================================================================
"""Usage: hold_report.py [--image PNG] [--title TEXT] REPORT.rst STAGES.tsv LOG_DIR SESSION.tsv..

SESSION.tsv are the tables of hold_report.tcl, one for each mode and corner,
and STAGES.tsv the counts of hold_cells.tcl after each stage. Run it with the
Python that has the klayout module when --image is given.

A hold repair cell is an instance named hold<N>. The flow's repair gives that
name to every buffer that it inserts for hold, and no other step uses it. The
logs of the flow count the insertions of every stage (RSZ-0032), and the
databases the cells that each stage leaves, and both must agree.
"""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


# ==============================================================================
# Stages
# ==============================================================================

# Log of each stage that can insert or remove hold cells, and the database
# it leaves. Buffer removal ahead of global placement takes out every buffer.
STAGES = [
    ("floorplan", "2_1_floorplan.log", "2_1_floorplan"),
    ("global placement", "3_3_place_gp.log", "3_3_place_gp"),
    ("clock tree", "4_1_cts.log", "4_cts"),
    ("global route", "5_1_grt.log", "5_1_grt"),
    ("routed ECO, shift", "5_4_eco_shift.log", "5_4_eco_shift"),
    ("routed ECO, func", "5_4_eco_func.log", "5_route"),
    ("final", None, "6_final"),
]

INSERTED = re.compile(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$", re.MULTILINE)


def read_stages(stages_path, log_dir):
    counts = {}
    for line in Path(stages_path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] != "stage_cells" or not fields[2].isdigit():
            raise ReportError(f"{stages_path}: unparsed line: {line}")
        counts[fields[1]] = int(fields[2])

    # The stages up to the database that the report reads, which is the last one counted
    present = [database for _, _, database in STAGES if database in counts]
    if not present:
        raise ReportError(f"{stages_path}: no stage of the flow")
    last = [database for _, _, database in STAGES].index(present[-1])
    rows = []
    previous = 0
    for label, log_name, database in STAGES[:last + 1]:
        if database not in counts:
            raise ReportError(f"{stages_path}: no count of {database}")
        inserted = 0
        if log_name is not None:
            log_path = Path(log_dir) / log_name
            if not log_path.is_file():
                raise ReportError(f"{log_path}: no such log")
            inserted = sum(int(number) for number in INSERTED.findall(log_path.read_text()))
        removed = previous + inserted - counts[database]
        if removed < 0:
            raise ReportError(f"{database}: {counts[database]} hold cells, more than the "
                              f"{previous} before and {inserted} inserted")
        rows.append((label, inserted, removed, counts[database]))
        previous = counts[database]
    return rows


# ==============================================================================
# Sessions
# ==============================================================================

NUMBERS = ["area_um2", "x_um", "y_um", "width_um", "height_um", "slack_ps", "launch_early_ps",
           "launch_late_ps", "capture_early_ps", "capture_late_ps", "crpr_ps", "hold_ps",
           "uncertainty_ps", "arrival_ps", "chain_ps"]


def number(text, what):
    try:
        value = float(text)
    except ValueError as error:
        raise ReportError(f"{what}: '{text}' is no number") from error
    if not math.isfinite(value) or abs(value) > 1e6:
        raise ReportError(f"{what}: '{text}' is out of range")
    return value


def read_session(path):
    path = Path(path)
    text = path.read_text()
    reader = csv.DictReader(text.splitlines(), delimiter="\t")
    if reader.fieldnames is None or "chain_cells" not in reader.fieldnames:
        raise ReportError(f"{path}: no header of hold_report.tcl")
    cells = {}
    label = None
    for line, row in enumerate(reader, start=2):
        if None in row or any(value is None for value in row.values()):
            raise ReportError(f"{path}:{line}: wrong number of fields")
        session = f"{row['mode']} {row['corner']}"
        if label not in (None, session):
            raise ReportError(f"{path}:{line}: second mode or corner {session}")
        label = session
        path_found = row["slack_ps"] != ""
        for key in NUMBERS:
            if row[key] == "" and (not path_found or key in ("launch_early_ps", "launch_late_ps",
                                                             "capture_early_ps")):
                row[key] = None
            elif row[key] == "":
                raise ReportError(f"{path}:{line}: no {key}")
            else:
                row[key] = number(row[key], f"{path}:{line}: {key}")
        row["chain_cells"] = int(row["chain_cells"]) if path_found else 0
        cells[row["cell"]] = row
    if label is None:
        raise ReportError(f"{path}: no hold repair cell")

    design = {}
    design_path = Path(f"{path}.design")
    macros = []
    for line in design_path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro" and len(fields) == 6:
            macros.append((fields[1], tuple(number(value, design_path) for value in fields[2:])))
        elif fields[0] == "die" and len(fields) == 5:
            design["die"] = tuple(number(value, design_path) for value in fields[1:])
        elif fields[0] in ("worst_hold_ps", "pessimism_removed", "parasitics") and len(fields) == 2:
            design[fields[0]] = fields[1]
        else:
            raise ReportError(f"{design_path}: unparsed line: {line}")
    for key in ("die", "worst_hold_ps", "pessimism_removed", "parasitics"):
        if key not in design:
            raise ReportError(f"{design_path}: no {key}")
    design["macros"] = macros
    return label, cells, design


# Sign-off writes each mode and corner's worst hold slack, in ns, to the
# facts of its timing session. The router's timer read the slow corner of
# release 1.2's layout 0.06 ps apart from it, on the same parasitics.
SIGNOFF_TOLERANCE_PS = 0.1


def compare_signoff(signoff_dir, label, design):
    mode, corner = label.split()
    facts = Path(signoff_dir) / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        raise ReportError(f"{facts}: no sign-off timing of {label}")
    worst = None
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["worst", "min"] and len(fields) == 3:
            worst = number(fields[2], facts) * 1000.0
    if worst is None:
        raise ReportError(f"{facts}: no worst hold slack")
    here = number(design["worst_hold_ps"], f"session {label}")
    if abs(here - worst) > SIGNOFF_TOLERANCE_PS:
        raise ReportError(f"session {label} reads worst hold {here:.2f} ps, sign-off {worst:.2f} ps")
    design["signoff_hold_ps"] = f"{worst:.2f}"


def read_endpoints(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise ReportError(f"{path}: unparsed line: {line}")
        slacks[fields[0]] = number(fields[1], path)
    if not slacks:
        raise ReportError(f"{path}: no endpoint")
    return slacks


def compare_extraction(router_path, session_paths, margin):
    """Largest amount by which sign-off reads an endpoint's hold worse than the router."""
    signoff_path = next((path for path in session_paths if Path(path).name == "func_FF.tsv"), None)
    if signoff_path is None:
        raise ReportError("no func FF session to compare the router's extraction with")
    router = read_endpoints(router_path)
    signoff = read_endpoints(Path(signoff_path).with_suffix(".ends"))
    common = sorted(set(router) & set(signoff))
    if not common:
        raise ReportError(f"{router_path}: no endpoint in common with sign-off's")
    worst = max(common, key=lambda name: router[name] - signoff[name])
    difference = router[worst] - signoff[worst]
    if difference >= margin:
        raise ReportError(f"sign-off reads hold at {worst} {difference:.2f} ps worse than the router, "
                          f"at or over the ECO's margin of {margin:g} ps")
    return len(common), worst, difference, margin


# ==============================================================================
# Classes
# ==============================================================================

KINDS = [
    "delay-line stage",
    "scan-in of a chain hop",
    "SRAM input pin",
    "lane product or accumulator",
    "stall or broadcast copy",
    "register file",
    "capture input port",
    "AXI input port",
    "clock gate enable",
    "other",
]

CAUSES = [
    "capture clock after launch clock",
    "data path short on a balanced clock",
    "SRAM hold requirement",
    "port minimum delay",
]


def kind_of(row):
    start, end = row["start"], row["end"]
    if row["start_master"] == "port":
        if start.startswith("cap_"):
            return "capture input port"
        if start.startswith("s_axi_"):
            return "AXI input port"
        return "other"
    if row["end_master"].startswith("fakeram"):
        return "SRAM input pin"
    if end.endswith("/SI"):
        return "scan-in of a chain hop"
    if row["end_master"].startswith("ICG"):
        return "clock gate enable"
    if end.startswith("u_delay_line."):
        return "delay-line stage"
    if re.match(r"g_cluster\[\d+\]\.u_cluster\.g_lane\[\d+\]\.u_lane\.(product|sum)_", end):
        return "lane product or accumulator"
    if re.match(r"g_cluster\[\d+\]\.u_cluster\.(stall_copy|active_copy|sample_copy|copy_|product_valid|"
                r"product_first)", end) or re.match(r"u_pass_sequencer\.(stall|root|sample)", end):
        return "stall or broadcast copy"
    if end.startswith("u_axi_regs."):
        return "register file"
    return "other"


def split_need(row):
    """Need of a path without its hold cells, split into clock and data parts, in ps."""
    without = row["slack_ps"] - row["chain_ps"]
    if row["start_master"] == "port" or row["end_master"] == "port":
        return without, None, None
    skew = row["capture_late_ps"] - row["crpr_ps"] - row["launch_early_ps"]
    short = -without - skew
    return without, skew, short


def cause_of(row):
    if row["end_master"].startswith("fakeram"):
        return "SRAM hold requirement"
    if row["start_master"] == "port" or row["end_master"] == "port":
        return "port minimum delay"
    _, skew, short = split_need(row)
    return "capture clock after launch clock" if skew >= short else "data path short on a balanced clock"


def need_label(missing):
    """Modes and corners in which sign-off would fail without the cell."""
    if not missing:
        return "none, flow margin only"
    modes = sorted({session.split()[0] for session in missing})
    corners = sorted({session.split()[1] for session in missing}, key=lambda corner: corner != "FF")
    return f"{' and '.join(modes)}, {' and '.join(corners)}"


def classify(sessions):
    names = set()
    for _, cells, _ in sessions:
        names |= set(cells)
    for label, cells, _ in sessions:
        if set(cells) != names:
            raise ReportError(f"session {label} has {len(cells)} hold cells, another {len(names)}")

    classes = {}
    for name in sorted(names):
        paths = [(label, cells[name]) for label, cells, _ in sessions if cells[name]["slack_ps"] is not None]
        base = sessions[0][1][name]
        if not paths:
            classes[name] = {"cell": base, "need": "unclassified", "kind": "unclassified",
                             "cause": "no hold path in any mode or corner", "path": None, "session": None}
            continue
        missing = [label for label, row in paths if row["slack_ps"] - row["chain_ps"] < 0]
        label, row = min(paths, key=lambda item: item[1]["slack_ps"] - item[1]["chain_ps"])
        classes[name] = {"cell": base, "need": need_label(missing), "kind": kind_of(row),
                         "cause": cause_of(row), "path": row, "session": label}
    return classes


# ==============================================================================
# Report
# ==============================================================================

def table(headers, rows, aligns):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(values, widths, aligns)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def short_pin(name):
    return name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "").replace("$_DFF_PN0_", "")


def fmt(value):
    return "" if value is None else f"{value:.1f}"


def report(args, stage_rows, sessions, classes, extraction):
    lines = [f".. Generated by make hold-report (scripts/hold_report.py). Do not edit.", ""]
    title = args.title or "Hold Repair Cells by Class"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    total = len(classes)
    area = sum(entry["cell"]["area_um2"] for entry in classes.values())
    lines += [f"The layout holds {total:,} hold repair cells of {area:.1f} um2. Each is put in one class by "
              "the worst hold path through it in the mode and corner where that path, without the hold "
              "cells on it, has the least slack. The database, the parasitics and the worst hold slack "
              "of each session are listed below.", ""]
    rows = []
    for label, _, design in sessions:
        source = design["parasitics"]
        if "/parasitics/" in source:
            source = f"sign-off extraction, {Path(source).name}"
        elif source.endswith(".spef"):
            source = Path(source).name
        rows.append((label, source, design["worst_hold_ps"], design.get("signoff_hold_ps", "not read"),
                     "yes" if design["pessimism_removed"] == "1" else "no"))
    lines += [table(("Session", "Parasitics", "Worst hold ps", "Sign-off ps", "CRPR"), rows, "llrrl"), ""]

    if extraction:
        count, worst, difference, margin = extraction
        lines += [f"Of {count:,} endpoints within 50 ps of hold at FF in the functional mode, sign-off's extraction "
                  f"reads {short_pin(worst)} {difference:.2f} ps worse than the router's, the largest difference. "
                  f"The routed ECO repairs to {margin:g} ps on the router's.", ""]

    lines += ["The cells that each stage inserted, by its log, and left, by its database, are listed below.", ""]
    rows = [(label, f"{inserted:,}", f"{removed:,}", f"{count:,}") for label, inserted, removed, count in stage_rows]
    rows.append(("sum", f"{sum(row[1] for row in stage_rows):,}", f"{sum(row[2] for row in stage_rows):,}", ""))
    lines += [table(("Stage", "Inserted", "Removed", "In database"), rows, "lrrr"), ""]

    def summary(key, order, heading):
        counts, areas = Counter(), defaultdict(float)
        for entry in classes.values():
            counts[entry[key]] += 1
            areas[entry[key]] += entry["cell"]["area_um2"]
        keys = [value for value in order if value in counts] + sorted(set(counts) - set(order))
        rows = [(value, f"{counts[value]:,}", f"{areas[value]:.1f}") for value in keys]
        return table((heading, "Cells", "Area um2"), rows, "lrr")

    lines += ["The cells by the modes and corners whose sign-off they serve are listed below. A cell "
              "serves a mode and corner where its worst path would fail hold without the hold cells on it.", ""]
    lines += [summary("need", [], "Needed in"), ""]
    lines += ["The cells by the endpoint of the path they repair are listed below. A path from an input "
              "port counts for the port.", ""]
    lines += [summary("kind", KINDS + ["unclassified"], "Endpoint"), ""]
    lines += ["The cells by cause are listed below. On a path between registers the clock part is the "
              "late capture arrival less the early launch arrival and the pessimism credit, and the data "
              "part is the hold time and uncertainty less the data delay without hold cells. The larger "
              "part names the cause.", ""]
    lines += [summary("cause", CAUSES, "Cause"), ""]

    # One table per class
    groups = defaultdict(list)
    for name, entry in classes.items():
        groups[(entry["need"], entry["kind"], entry["cause"])].append(name)
    order = sorted(groups, key=lambda key: -len(groups[key]))
    lines += ["Every class is listed below with its count and area, largest first.", ""]
    rows = [(number, need, kind, cause, f"{len(groups[(need, kind, cause)]):,}",
             f"{sum(classes[name]['cell']['area_um2'] for name in groups[(need, kind, cause)]):.1f}")
            for number, (need, kind, cause) in enumerate(order, start=1)]
    lines += [table(("Class", "Needed in", "Endpoint", "Cause", "Cells", "Area um2"), rows, "llllrr"), ""]

    lines += ["Each class's three worst repaired paths follow. Slack is the hold slack in ps with the hold "
              "cells and without them (their delay taken off), launch and capture are the early launch and "
              "late capture clock arrivals, and CRPR is the part of their difference that early and late "
              "OCV make on the stretch of clock path the two share, which the timer credits back.", ""]
    for number, key in enumerate(order, start=1):
        names = groups[key]
        lines += [f"Class {number}: {key[1]}, {key[2]}, needed in {key[0]} ({len(names):,} cells).", ""]
        seen, rows = set(), []
        ranked = sorted((name for name in names if classes[name]["path"] is not None),
                        key=lambda name: classes[name]["path"]["slack_ps"] - classes[name]["path"]["chain_ps"])
        for name in ranked:
            path = classes[name]["path"]
            if (path["start"], path["end"]) in seen:
                continue
            seen.add((path["start"], path["end"]))
            rows.append((classes[name]["session"], short_pin(path["start"]), short_pin(path["end"]),
                         fmt(path["slack_ps"]), fmt(path["slack_ps"] - path["chain_ps"]), path["chain_cells"],
                         fmt(path["launch_early_ps"]), fmt(path["capture_late_ps"]), fmt(path["crpr_ps"])))
            if len(rows) == 3:
                break
        if rows:
            lines += [table(("Session", "Start", "End", "Slack", "Without", "Cells", "Launch", "Capture",
                             "CRPR"), rows, "lllrrrrrr"), ""]
        else:
            lines += ["No cell of this class lies on a hold path.", ""]

    # Slack that the repair leaves on its paths
    lines += ["The hold slack that the repaired paths keep, and the cells that these paths would need at "
              "several margins over sign-off's, are listed below for each session. The cells needed are "
              "estimated from each path's need and its cells' mean delay.", ""]
    rows = []
    for label, cells, _ in sessions:
        ends = {}
        for row in cells.values():
            if row["slack_ps"] is not None:
                ends[row["end"]] = row
        slacks = sorted(row["slack_ps"] for row in ends.values())
        needed = []
        for margin in (0.0, 3.0, 5.0, 10.0):
            count = 0.0
            for row in cells.values():
                if row["slack_ps"] is None or row["chain_ps"] <= 0:
                    continue
                count += min(1.0, max(0.0, margin - (row["slack_ps"] - row["chain_ps"])) / row["chain_ps"])
            needed.append(f"{count:,.0f}")
        rows.append((label, f"{len(ends):,}", fmt(slacks[0]), fmt(slacks[len(slacks) // 2]), *needed))
    lines += [table(("Session", "Endpoints", "Least slack", "Median slack", "At 0 ps", "At 3 ps", "At 5 ps",
                     "At 10 ps"), rows, "lrrrrrrr"), ""]
    return "\n".join(lines) + "\n", order, groups


# ==============================================================================
# Picture
# ==============================================================================

COLOURS = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22"]
GREY = "#9e9e9e"
CELL_SIZE = 0.9          # um, drawn size of a cell so that it shows


def draw(image_path, title, sessions, classes, order, groups):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import klayout.db as db
    from unit_image import Picture

    design = sessions[0][2]
    die = design["die"]
    picture = Picture()
    sram_layer = picture.layer("#ececec", "#000000", width=2)
    for _, box in design["macros"]:
        picture.box(sram_layer, box)
    die_layer = picture.layer("#000000", width=2, hollow=True)
    picture.box(die_layer, die)

    shown = order[:len(COLOURS)]
    legend = []
    rest = [name for key in order[len(COLOURS):] for name in groups[key]]
    layers = [(f"other classes ({len(rest):,})", GREY, rest)]
    for number, key in enumerate(shown):
        label = f"{key[1]}, {key[2]}, {key[0]} ({len(groups[key]):,})"
        layers.append((label, COLOURS[number], groups[key]))
    for label, colour, names in layers:
        layer = picture.layer(colour)
        for name in names:
            cell = classes[name]["cell"]
            x = cell["x_um"] + cell["width_um"] / 2
            y = cell["y_um"] + cell["height_um"] / 2
            picture.box(layer, (x - CELL_SIZE / 2, y - CELL_SIZE / 2, x + CELL_SIZE / 2, y + CELL_SIZE / 2))
        legend.append((label, colour))

    text = picture.layer("#000000")
    for name, box in design["macros"]:
        label = name.replace(".u_macro", "")
        picture.text(text, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size=2.4, align="centre")
    top = die[1] - 5.0
    picture.text(text, title, die[0], top, size=2.0)
    swatches = {}
    for number, (label, colour) in enumerate(reversed(legend)):
        y = top - 5.0 - number * 3.6
        if colour not in swatches:
            swatches[colour] = picture.layer(colour)
        picture.box(swatches[colour], (die[0], y, die[0] + 2.4, y + 2.4))
        picture.text(text, label, die[0] + 3.6, y + 0.2, size=1.8)
    bottom = top - 5.0 - (len(legend) - 1) * 3.6 - 2.0
    picture.save(image_path, 1000, db.DBox(die[0] - 3.0, bottom, die[2] + 3.0, die[3] + 3.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--image")
    parser.add_argument("--title")
    parser.add_argument("--signoff", help="sign-off output whose worst hold slack each session must equal")
    parser.add_argument("--router", help="endpoint slacks of the func FF session on the router's extraction")
    parser.add_argument("--eco-margin", type=float, help="hold margin of the routed ECO, in ps")
    parser.add_argument("report")
    parser.add_argument("stages")
    parser.add_argument("log_dir")
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    stage_rows = read_stages(args.stages, args.log_dir)
    sessions = [read_session(path) for path in args.sessions]
    classes = classify(sessions)
    if args.signoff:
        for label, _, design in sessions:
            compare_signoff(args.signoff, label, design)
    final = stage_rows[-1][3]
    if final != len(classes):
        raise ReportError(f"the final database holds {final} hold cells, the sessions {len(classes)}")

    extraction = None
    if args.router:
        if args.eco_margin is None:
            raise ReportError("--router needs --eco-margin")
        extraction = compare_extraction(args.router, args.sessions, args.eco_margin)

    text, order, groups = report(args, stage_rows, sessions, classes, extraction)
    Path(args.report).write_text(text)
    if args.image:
        draw(args.image, args.title or "hold repair cells", sessions, classes, order, groups)

    inserted = sum(row[1] for row in stage_rows)
    removed = sum(row[2] for row in stage_rows)
    unclassified = sum(1 for entry in classes.values() if entry["kind"] == "unclassified")
    print(f"hold cells {len(classes)} in the final database: {inserted} inserted, {removed} removed")
    for label, _, design in sessions:
        print(f"session    {label}: worst hold {design['worst_hold_ps']} ps")
    print(f"classes    {len(order)}, unclassified cells {unclassified}")
    if extraction:
        print(f"extraction sign-off reads {extraction[1]} {extraction[2]:.2f} ps worse than the router "
              f"(ECO margin {extraction[3]:g} ps)")
    print(f"written    {args.report}" + (f", {args.image}" if args.image else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"FAIL  hold_report.py: {error}")
        sys.exit(1)
