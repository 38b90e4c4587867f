#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed xei against its floorplan and scan targets
# ==============================================================================
"""Usage: check_floorplan.py [--reference ABSTRACT.lef [--outline-given]] [--design DESIGN.json] PLACED.def CONFIG.mk LEF..

With --reference the die and every pin must equal those of a released
abstract, so that another build or grade fits the same place. With
--outline-given as well, the utilization is that of a grade placed in that
outline, and is held only to an upper bound: a start of up to 57%, the
placed bound of the sized grade, with the 3 points of placement buffers that
the sized grade is allowed.

With --design the outline has bounds of its own in the design file's
floorplan entry: a die area, a square die to one site, and the placed
utilization between the least start and the final bound. Given with
--reference, the design file adds its utilization bounds to the released
die and pins. The SRAM groups come from the design file's srams entry, by
default the eight 256 x 64 SRAMs of the grade in two groups of 2 x 2.

Prints one line for each rule and exits with 1 if any fails.
"""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# ==============================================================================
# Targets
# ==============================================================================

ASPECT = 1.4
UTILIZATION_LEAST = 0.53     # the start of 54%, less rounding of the outline
UTILIZATION_MOST = 0.57      # the start of 54%, with the buffers of placement
GIVEN_MOST = 0.60            # a start of up to 57% in a given outline, with the same 3 points
CHANNEL = 10.0               # um between the columns of an SRAM group
ROW_GAP = 2.0                # least um between the SRAMs of a column
HALO = 2.0                   # um of rows cut round every SRAM
CHAINS = 8
CHAIN_SPREAD = 0.05          # longest chain over shortest, less one
CLOCK_CORNER = 10.0          # um from the southwest corner to clk
PIN_LAYERS = ("M4", "M5", "M6", "M7")
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
M4_TRACK = (0.012, 0.048)    # offset and pitch of the SRAM pin tracks
SRAM_PIN_Y = 0.060           # centre of the lowest SRAM pin over its edge
ROW = 0.27                   # ASAP7 row height
SITE = 0.054                 # ASAP7 site width
EDGE = 0.1                   # um from the die edge to a pin's centre

SRAM_GROUPS = {
    "west": ["u_tx0", "u_tx1", "u_rx0", "u_rx1"],
    "east": ["u_coef0", "u_coef1", "u_coef2", "u_coef3"],
}
PIN_EDGES = [
    (r"cap_", "west"),
    (r"seed_", "east"),
    (r"s_axi_|axi_phase$|axi_rst_n$", "north"),
    (r"clk$|rst_n$|scan_", "south"),
]
SYNCHRONIZERS = re.compile(r"^u_\w*reset\w*_sync\.")
PHASE_GATE = "u_clock_divider.u_phase_gate.u_cell"

failures = []
pin_shapes = {}


def report(rule, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'}  {rule}{'  ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


# ==============================================================================
# Readers
# ==============================================================================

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


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def sections(text):
    found = {}
    pattern = r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\b[^\n]*\n(.*?)^END \1\b"
    for match in re.finditer(pattern, text, re.MULTILINE | re.DOTALL):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = Path(path).read_text().replace("\\", "")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + ROW))
    parts = sections(text)

    components = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.DOTALL)
        if match:
            name, cell, status, x, y, orient = match.groups()
            components[name] = (cell, status, int(x) / scale, int(y) / scale, orient)

    pins = {}
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match and layer and place:
            pins[match.group(1)] = (match.group(2), layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
            shape = re.search(r"LAYER \S+ \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if shape:
                x1, y1, x2, y2 = (int(value) / scale for value in shape.groups())
                pin_shapes[match.group(1)] = (layer.group(1), pins[match.group(1)][2] + x1, pins[match.group(1)][3] + y1,
                                              pins[match.group(1)][2] + x2, pins[match.group(1)][3] + y2)

    blockages = []
    for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", parts.get("BLOCKAGES", "")):
        blockages.append(tuple(int(value) / scale for value in match.groups()))

    nets = {}
    for entry in parts.get("NETS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.DOTALL)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))

    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", parts.get("SPECIALNETS", "")))
    return die, rows, components, pins, blockages, nets, supply_layers


def read_abstract(path):
    """Die size and pin shapes (layer, box) of an abstract."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"check_floorplan.py: no SIZE in {path}")
    shapes = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        layer = re.search(r"LAYER\s+(\S+)\s*;", match.group(2))
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
        if not (layer and rect):
            sys.exit(f"check_floorplan.py: unparsed pin {match.group(1)} in {path}")
        shapes[match.group(1)] = (layer.group(1), *(float(value) for value in rect.groups()))
    return (float(size.group(1)), float(size.group(2))), shapes


def reach(net, nets, pin_net, components):
    """Nets that carry net through buffers and inverter pairs, with their polarity."""
    found = {net: 0}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for instance, pin in nets.get(current, []):
            cell = components.get(instance, ("",))[0]
            output = pin_net.get((instance, "Y"))
            if pin == "A" and output and output not in found and re.match(r"(BUF|INV|CKINV|HB)", cell):
                found[output] = found[current] ^ cell.startswith(("INV", "CKINV"))
                frontier.append(output)
    return found


def box(x, y, width, height):
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def union_area(boxes):
    xs = sorted({value for b in boxes for value in (b[0], b[2])})
    ys = sorted({value for b in boxes for value in (b[1], b[3])})
    area = 0.0
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            if any(b[0] <= x_low and x_high <= b[2] and b[1] <= y_low and y_high <= b[3] for b in boxes):
                area += (x_high - x_low) * (y_high - y_low)
    return area


def near(a, b):
    return abs(a - b) < 0.0015


# ==============================================================================
# Checks
# ==============================================================================

def main():
    arguments = sys.argv[1:]
    reference = None
    outline_given = False
    bounds = None
    if arguments[:1] == ["--reference"]:
        reference, arguments = arguments[1], arguments[2:]
        if arguments[:1] == ["--outline-given"]:
            outline_given, arguments = True, arguments[1:]
    if arguments[:1] == ["--design"]:
        bounds = json.loads(Path(arguments[1]).read_text())["floorplan"]
        arguments = arguments[2:]
    sram_groups = SRAM_GROUPS
    column_rows = 2
    if bounds and "srams" in bounds:
        slots = bounds["srams"]["slots"]
        sram_groups = {group: sorted(name for name, slot in slots.items() if slot[0] == group) for group in ("west", "east")}
        column_rows = 1 + max(slot[2] for slot in slots.values())
    def_path, config_path, lef_paths = arguments[0], arguments[1], arguments[2:]
    sizes = read_lef_sizes(lef_paths)
    config = read_config(config_path)
    die, rows, components, pins, blockages, nets, supply_layers = read_def(def_path)

    def footprint(name):
        cell, _, x, y, orient = components[name]
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return box(x, y, width, height)

    macros = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    cells = [name for name, value in components.items() if not value[0].startswith("fakeram")]

    # ==========================================================================
    # Outline and utilization
    # ==========================================================================

    extents = [footprint(name) for name in macros] + rows
    core = (min(e[0] for e in extents), min(e[1] for e in extents),
            max(e[2] for e in extents), max(e[3] for e in extents))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if bounds and bounds.get("square"):
        report("die width over height 1.0", abs(die_width - die_height) <= SITE + 0.0015,
               f"{die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    else:
        report("core aspect 1.4", abs(core_width / core_height - ASPECT) < 0.01,
               f"{core_width:.3f} x {core_height:.3f} um")
    if bounds and "die_area_most" in bounds:
        report("die area", die_width * die_height <= bounds["die_area_most"],
               f"{die_width * die_height:.1f} um2, at most {bounds['die_area_most']:g}")
    if bounds:
        given = [round(value, 3) for value in bounds["core"]] if "core" in bounds else None
        report("core as the design file gives it", given is None or (near(core_width, given[0]) and
               near(core_height, given[1])), f"{core_width:.3f} x {core_height:.3f} um")

    used = sum((f[2] - f[0]) * (f[3] - f[1]) for f in map(footprint, cells))
    halos = [(max(b[0] - HALO, core[0]), max(b[1] - HALO, core[1]), min(b[2] + HALO, core[2]), min(b[3] + HALO, core[3]))
             for b in map(footprint, macros)]
    utilization = used / (core_width * core_height - union_area(halos))
    if bounds and "start_utilization" in bounds:
        least, most = bounds["start_utilization"][0], bounds["final_utilization_most"]
        report("utilization", least <= utilization <= most,
               f"{100 * utilization:.1f}% (cells and taps over the core less SRAMs and halos, "
               f"{100 * least:g}% to {100 * most:g}%)")
    elif outline_given:
        report("utilization", utilization <= GIVEN_MOST,
               f"{100 * utilization:.1f}% (outline given by {reference}, at most {100 * GIVEN_MOST:g}%)")
    else:
        report("utilization", UTILIZATION_LEAST <= utilization <= UTILIZATION_MOST,
               f"{100 * utilization:.1f}% (cells and taps over the core less SRAMs and halos)")

    # ==========================================================================
    # SRAM groups
    # ==========================================================================

    placed = {}
    for group, wrappers in sram_groups.items():
        for wrapper in wrappers:
            name = f"{wrapper}.u_macro"
            if name not in macros:
                report(f"{name} present", False)
                continue
            placed[name] = group
            cell, status, x, y, orient = macros[name]
            facing = {"FN": "east", "N": "west"}.get(orient, "other")
            wanted = "east" if group == "west" else "west"
            report(f"{name} pins face {wanted}", facing == wanted, f"orientation {orient}")
            report(f"{name} fixed", status == "FIXED")
            track_offset = (y + SRAM_PIN_Y - M4_TRACK[0]) / M4_TRACK[1]
            report(f"{name} pins on M4 tracks", near(track_offset, round(track_offset)))

    for group, wrappers in sram_groups.items():
        boxes = [footprint(f"{wrapper}.u_macro") for wrapper in wrappers if f"{wrapper}.u_macro" in macros]
        if len(boxes) != 2 * column_rows:
            continue
        columns = sorted({round(b[0], 3) for b in boxes})
        lows = sorted({round(b[1], 3) for b in boxes})
        report(f"{group} group is 2 x {column_rows}", len(columns) == 2 and len(lows) == column_rows)
        if len(columns) != 2:
            continue
        width = boxes[0][2] - boxes[0][0]
        gap = columns[1] - columns[0] - width
        report(f"{group} channel {CHANNEL:g} um", near(gap, CHANNEL), f"{gap:.3f} um")
        height = boxes[0][3] - boxes[0][1]
        if column_rows > 1:
            row_gap = lows[-1] - lows[0] - height
            report(f"{group} SRAMs {ROW_GAP:g} um apart in a column", row_gap >= ROW_GAP - 0.0015, f"{row_gap:.3f} um")
        edge = core[0] if group == "west" else core[2]
        flush = near(columns[0], edge) if group == "west" else near(columns[1] + width, edge)
        report(f"{group} group flush with the core edge", flush)
        channel = (columns[0] + width, min(b[1] for b in boxes), columns[1], max(b[3] for b in boxes))
        blocked = any(b[0] <= channel[0] + 0.0015 and b[2] >= channel[2] - 0.0015 and
                      b[1] <= channel[1] + 0.0015 and b[3] >= channel[3] - 0.0015 for b in blockages)
        report(f"{group} channel has a placement blockage", blocked)
        report(f"{group} channel has no rows", not any(overlaps(row, channel) for row in rows))
        inside = [name for name in cells if overlaps(footprint(name), channel)]
        report(f"{group} channel free of cells", not inside, ", ".join(inside[:3]))

    # A 10 um channel in front of each pin edge, free of other SRAMs
    for name in placed:
        footprint_box = footprint(name)
        if macros[name][4] == "FN":
            front = (footprint_box[2], footprint_box[1], footprint_box[2] + CHANNEL, footprint_box[3])
        else:
            front = (footprint_box[0] - CHANNEL, footprint_box[1], footprint_box[0], footprint_box[3])
        blocked = [other for other in macros if other != name and overlaps(front, footprint(other))]
        inside_core = front[0] >= core[0] - 0.0015 and front[2] <= core[2] + 0.0015
        report(f"{name} has a channel in front of its pins", not blocked and inside_core, ", ".join(blocked))

    # Halo: no row closer than the halo to an SRAM
    close_rows = 0
    for name in macros:
        b = footprint(name)
        halo = (b[0] - HALO + 0.0015, b[1] - HALO + 0.0015, b[2] + HALO - 0.0015, b[3] + HALO - 0.0015)
        close_rows += sum(1 for row in rows if overlaps(row, halo))
    report(f"rows keep {HALO:g} um from every SRAM", close_rows == 0, f"{close_rows} rows")

    # ==========================================================================
    # Pins
    # ==========================================================================

    for port, (net, layer, x, y) in sorted(pins.items()):
        if net in ("VDD", "VSS"):
            continue
        for pattern, edge in PIN_EDGES:
            if re.match(pattern, port):
                side = ("west" if x < die[0] + EDGE else "east" if x > die[2] - EDGE else
                        "south" if y < die[1] + EDGE else "north" if y > die[3] - EDGE else "inside")
                if side != edge:
                    report(f"pin {port} on the {edge} edge", False, f"found {side}")
                break
        else:
            report(f"pin {port} has an edge", False)
        if layer not in PIN_LAYERS:
            report(f"pin {port} on M4 to M7", False, layer)
        if re.match(r"cap_|seed_", port) and layer != "M6":
            report(f"pin {port} on M6", False, layer)
    report("every pin on its edge and layer", not any(f.startswith("pin ") for f in failures))

    if "clk" in pins:
        _, _, x, y = pins["clk"]
        distance = (x - die[0]) + (y - die[1])
        report("clk beside the southwest corner", distance <= CLOCK_CORNER, f"{distance:.2f} um")

    # Released outline and pins
    if reference:
        size, shapes = read_abstract(reference)
        report(f"die equals {reference}", near(die[2] - die[0], size[0]) and near(die[3] - die[1], size[1]),
               f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
        missing = sorted(set(shapes) ^ set(pin_shapes))
        moved = sorted(name for name in set(shapes) & set(pin_shapes)
                       if shapes[name][0] != pin_shapes[name][0]
                       or not all(near(a, b) for a, b in zip(shapes[name][1:], pin_shapes[name][1:])))
        report(f"pins equal {reference}", not missing and not moved and len(shapes) == len(pins),
               f"{len(shapes)} pins, {len(missing)} not in both, {len(moved)} moved {', '.join((missing + moved)[:3])}")

    # ==========================================================================
    # Scan
    # ==========================================================================

    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    flops = {name for name, value in components.items() if re.match(r"(SDF|DFF)", value[0])}
    exempt = {name for name in flops if SYNCHRONIZERS.match(name)}

    plain = sorted(name for name in flops - exempt if not components[name][0].startswith("SDFH"))
    report("every flop but the synchronizers has a scan twin", not plain, ", ".join(plain[:3]))
    scanned = sorted(name for name in exempt if components[name][0].startswith("SDF"))
    report("no synchronizer flop is a scan flop", not scanned, ", ".join(scanned[:3]))

    net_loads = defaultdict(list)
    for net, connections in nets.items():
        net_loads[net] = connections

    # Repair puts buffers and inverter pairs into the chains and the enable.
    # A spare scan flop has its clock on a tie net and belongs to no chain.
    tie_nets = {net for net, connections in nets.items()
                if any(components.get(instance, ("",))[0].startswith("TIE") for instance, _ in connections)}
    scan_flops = {name for name in flops if components[name][0].startswith("SDFH")}
    tied = {name for name in scan_flops if pin_net.get((name, "CLK")) in tie_nets}
    scan_flops -= tied
    if tied:
        print(f"INFO  {len(tied)} scan flops with the clock on a tie net, in no chain")
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = False
        while net:
            carried = reach(net, net_loads, pin_net, components)
            loads = [instance for link in carried for instance, pin in net_loads[link]
                     if pin == "SI" and instance in scan_flops]
            if any(("PIN", f"scan_out[{chain}]") in net_loads[link] for link in carried) and not loads:
                ended = True
                break
            if len(loads) != 1 or loads[0] in chained:
                break
            chained.add(loads[0])
            length += 1
            net = pin_net.get((loads[0], "QN"))
        report(f"chain {chain} runs from scan_in to scan_out", ended, f"{length} flops")
        lengths.append(length)
    report("every scan flop in one chain", chained == scan_flops, f"{len(scan_flops - chained)} left out")
    if lengths and min(lengths) > 0:
        report("chains balanced", max(lengths) / min(lengths) - 1 <= CHAIN_SPREAD, f"{min(lengths)} to {max(lengths)}")

    enable = reach(pin_net.get(("PIN", "scan_en")), net_loads, pin_net, components)
    gates = [name for name, value in components.items() if value[0].startswith("ICG") and name != PHASE_GATE]
    loose = [name for name in gates if enable.get(pin_net.get((name, "SE"))) != 0]
    report("every clock gate test enable on scan_en", not loose, ", ".join(loose[:3]))

    # The phase gate passes every clk edge to the AXI registers in scan mode.
    mode = reach(pin_net.get(("PIN", "scan_mode")), net_loads, pin_net, components)
    report("phase gate test enable on scan_mode", PHASE_GATE in components and
           mode.get(pin_net.get((PHASE_GATE, "SE"))) == 0)

    # ==========================================================================
    # Routing layers
    # ==========================================================================

    report("signal layers M2 to M7", config.get("MIN_ROUTING_LAYER") == "M2" and
           config.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
           f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    supply_pins = {layer for net, layer, _, _ in pins.values() if net in ("VDD", "VSS")}
    report("supply pins on M9", supply_pins == {"M9"}, " ".join(sorted(supply_pins)))
    report("supply mesh on M8 and M9", set(SUPPLY_LAYERS) <= supply_layers | supply_pins)

    print(f"floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
