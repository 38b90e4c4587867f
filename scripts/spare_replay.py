#!/usr/bin/env python3
# ==============================================================================
# spare_replay.py : engineering changes made again from spare cells
# ==============================================================================
"""Usage: spare_replay.py --grade NAME --plan PLAN.tsv --out DIR --synthesize COMMAND
                       --lib LIBERTY.. --lef LEF.. --eco NAME FOLDER..

Takes the cells that each ECO added from FOLDER/eco_patch.tcl, writes their
cone as a Verilog module, and has COMMAND build it from the spare types of
the plan alone. COMMAND is run as COMMAND CONE.v TOP OUT_DIR CELLS.. and
must leave OUT_DIR/cell_usage.txt and OUT_DIR/netlist.v. The cells needed
are then set against the spare cells of the plan near the sites where the
ECO placed its own cells (FOLDER/eco_changes.txt), and each rebuilt cell,
placed on the routed layout of the ECO (FOLDER/6_final.def), is given a
spare of its own. The table is printed and written to DIR/replay.rst.
"""

import argparse
import gzip
import re
import shlex
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

from eco_cells import CELL, PIN, RECONNECT, REGISTER
from layout_reader import LayoutError, read_def, read_masters, read_nets

RADIUS_NM = 20000
RADIUS_STEP_NM = 5000
RADIUS_LIMIT_NM = 100000
PLACEMENT_ROUNDS = 8
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PLAN_COLUMNS = ["name", "master", "x_um", "y_um", "orient", "group", "column", "row"]
TIE = re.compile(r"TIE(HI|LO)")
PLACED = re.compile(r"^placed (\S+) at (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$", re.M)


class ReplayError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReplayError(f"missing {what} {path}")
    text = path.read_text()
    if not text.strip():
        raise ReplayError(f"empty {what} {path}")
    return text


# ==============================================================================
# Liberty
# ==============================================================================

GROUP = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|\b(direction|function)\s*:\s*("[^"]*"|\w+)\s*;')


def read_liberty(paths):
    """Pins of every cell, each with its direction and function if any."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise ReplayError(f"cannot read Liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        stack = []
        for match in GROUP.finditer(text):
            kind, argument, close, attribute, value = match.groups()
            if kind:
                stack.append((kind, argument.strip().strip('"')))
                if kind == "cell" and len(stack) == 2:
                    cells.setdefault(stack[1][1], {})
                elif kind == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]].setdefault(stack[2][1], {})
            elif close:
                if not stack:
                    raise ReplayError(f"{path}: unbalanced braces")
                stack.pop()
            elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
                cells[stack[1][1]][stack[2][1]].setdefault(attribute, value.strip('"'))
        if stack:
            raise ReplayError(f"{path}: unbalanced braces")
    if not cells:
        raise ReplayError("no cell in the Liberty files")
    return cells


# The LVT files hold the functions. A cell of another threshold
# (INVx4_ASAP7_75t_SL) takes the function of its LVT twin.
def library_cell(cells, master, name):
    if master in cells:
        return cells[master]
    twin = re.sub(r"_75t_(SL|R)$", "_75t_L", master)
    if twin in cells:
        return cells[twin]
    raise ReplayError(f"{name}: {master} is in no Liberty file")


# ==============================================================================
# Liberty functions
# ==============================================================================

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


def tokens(text, cell):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ReplayError(f"cannot parse the function of {cell}: {text!r}")
        found.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    return found


def parse_function(text, cell, inputs):
    """Expression tree of a Liberty function, with the usual precedence:
    inversion, then ^, then AND (*, & or a space), then OR (+ or |)."""
    items = tokens(text, cell)
    position = 0

    def fail():
        raise ReplayError(f"cannot parse the function of {cell}: {text!r}")

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def atom():
        item = take() if peek() is not None else fail()
        if item == "!":
            node = ("not", atom())
        elif item == "(":
            node = either()
            if peek() != ")":
                fail()
            take()
        elif item in ("0", "1"):
            node = ("const", item)
        elif re.match(r"[A-Za-z_]", item):
            if item not in inputs:
                raise ReplayError(f"the function of {cell} reads {item}, which is no input pin")
            node = ("pin", item)
        else:
            fail()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [atom()]
        while peek() == "^":
            take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")", "'", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = either()
    if peek() is not None:
        fail()
    return tree


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return "\\" + net + " "


def verilog_expression(tree, nets):
    kind, value = tree
    if kind == "pin":
        return verilog_name(nets[value])
    if kind == "const":
        return "1'b" + value
    if kind == "not":
        return "~" + verilog_expression(value, nets)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(term, nets) for term in value) + ")"


# ==============================================================================
# ECO patch and sites
# ==============================================================================

def patch_block(text, name, path):
    match = re.search(rf"^set {name} \{{(\}}|\n(.*?)^\}})$", text, re.M | re.S)
    if not match:
        raise ReplayError(f"{path}: no set {name}")
    return match.group(2) or ""


def read_patch(path):
    text = read_text(path, "ECO patch")
    blocks = {name: patch_block(text, name, path) for name in ("eco_cells", "eco_reconnect", "eco_registers")}

    # Every line of a block must be read, or the cone would lose a cell unseen
    cells = CELL.findall(blocks["eco_cells"])
    reconnects = RECONNECT.findall(blocks["eco_reconnect"])
    registers = REGISTER.findall(blocks["eco_registers"])
    for name, found in (("eco_cells", cells), ("eco_reconnect", reconnects), ("eco_registers", registers)):
        lines = [line for line in blocks[name].splitlines() if line.strip()]
        if len(lines) != len(found):
            raise ReplayError(f"{path}: {len(lines) - len(found)} lines of {name} not read")
    if not cells:
        raise ReplayError(f"{path}: the ECO adds no cell")
    return cells, reconnects, registers


def read_sites(path):
    text = read_text(path, "ECO report")
    return {name: (round(float(x) * 1000), round(float(y) * 1000)) for name, x, y in PLACED.findall(text)}


# ==============================================================================
# Cone
# ==============================================================================

def build_cone(eco, cells, reconnects, registers, library):
    """Verilog module of the added cells, with its size."""
    drivers = {}
    reads = set()
    assigns = []
    for name, master, pins, _ in cells:
        pins_of_cell = library_cell(library, master, f"{eco} cell {name}")
        connected = {}
        for pin, net in PIN.findall(pins):
            if pin not in pins_of_cell or pins_of_cell[pin].get("direction") not in ("input", "output"):
                raise ReplayError(f"{eco}: pin {pin} of {name} ({master}) is neither input nor output")
            connected[pin] = net.strip()
        inputs = [pin for pin, data in pins_of_cell.items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in pins_of_cell.items() if data.get("direction") == "output"]
        for pin in inputs:
            if not connected.get(pin):
                raise ReplayError(f"{eco}: input {pin} of {name} ({master}) is open")
            reads.add(connected[pin])
        for pin in outputs:
            net = connected.get(pin)
            if not net:
                continue
            if net in drivers:
                raise ReplayError(f"{eco}: net {net} is driven by {drivers[net]} and {name}")
            if "function" not in pins_of_cell[pin]:
                raise ReplayError(f"{eco}: output {pin} of {name} ({master}) has no function")
            tree = parse_function(pins_of_cell[pin]["function"], master, inputs)
            drivers[net] = name
            assigns.append((net, verilog_expression(tree, connected)))

    # Outputs are the nets that changed registers read. A net that no added
    # cell drives is taken from the start layout and needs no spare.
    outputs = []
    for _, _, net in reconnects:
        outputs.append(net)
    for _, _, data, _ in registers:
        outputs.append(data)
    outputs = list(dict.fromkeys(outputs))
    taken = [net for net in outputs if net not in drivers]
    outputs = [net for net in outputs if net in drivers]
    if not outputs:
        raise ReplayError(f"{eco}: no changed register reads an added cell")
    inputs = sorted(reads - set(drivers))

    top = f"cone_{eco}"
    ports = inputs + outputs
    lines = [f"module {top} ("]
    lines += [f"    {verilog_name(net)}{',' if index < len(ports) - 1 else ''}" for index, net in enumerate(ports)]
    lines.append(");")
    lines += [f"  input {verilog_name(net)};" for net in inputs]
    lines += [f"  output {verilog_name(net)};" for net in outputs]
    lines += [f"  wire {verilog_name(net)};" for net, _ in assigns if net not in outputs]
    lines += [f"  assign {verilog_name(net)} = {expression};" for net, expression in assigns]
    lines.append("endmodule")
    size = {"cells": len(cells), "registers": len(registers), "inputs": len(inputs),
            "outputs": len(outputs), "taken": taken}
    return top, "\n".join(lines) + "\n", size


# ==============================================================================
# Synthesis
# ==============================================================================

USAGE_TITLE = re.compile(r"^=== (\S+) ===$")
USAGE_PORTS = re.compile(r"^\s+\d+\s+- port( bit)?s$")
USAGE_TOTAL = re.compile(r"^\s+(\d+)\s+[\d.]+ cells$")
USAGE_CELL = re.compile(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$")
USAGE_AREA = re.compile(r"^\s+(Chip area for module|of which used for sequential)")


def read_usage(path, top, allowed):
    if not path.is_file():
        raise ReplayError(f"synthesis left no cell usage report {path}")
    total = None
    counts = Counter()
    title = None
    ended = False
    for line in path.read_text().splitlines():
        if not line.strip() or USAGE_PORTS.match(line):
            continue
        if USAGE_TITLE.match(line) and title is None:
            title = USAGE_TITLE.match(line).group(1)
        elif USAGE_TOTAL.match(line) and total is None:
            total = int(USAGE_TOTAL.match(line).group(1))
        elif USAGE_CELL.match(line) and total is not None and not ended:
            count, cell = USAGE_CELL.match(line).groups()
            counts[cell] += int(count)
        elif USAGE_AREA.match(line):
            ended = True
        else:
            raise ReplayError(f"{path}: unread line: {line.strip()}")
    if title != top or total is None or not ended:
        raise ReplayError(f"{path}: incomplete cell usage report of {top}")
    if sum(counts.values()) != total:
        raise ReplayError(f"{path}: {sum(counts.values())} cells by type against {total} in all")
    barred = sorted(set(counts) - set(allowed))
    if barred:
        raise ReplayError(f"{path}: synthesis used cells that are no spare type: {' '.join(barred)}")
    return counts


def synthesize(command, cone_path, top, folder, allowed):
    for stale in ("netlist.v", "cell_usage.txt"):
        (folder / stale).unlink(missing_ok=True)
    log = folder / "synthesis.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command + [str(cone_path), top, str(folder)] + allowed,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise ReplayError(f"cannot run {shlex.join(command)}: {error}")
    seconds = time.monotonic() - start
    if status != 0:
        tail = "\n".join(log.read_text().splitlines()[-5:])
        raise ReplayError(f"synthesis of {top} failed (exit {status}), see {log}:\n{tail}")
    return read_usage(folder / "cell_usage.txt", top, allowed), seconds


# ==============================================================================
# Spare plan
# ==============================================================================

def read_plan(path, text, library):
    lines = text.splitlines()
    if lines[0].split("\t") != PLAN_COLUMNS:
        raise ReplayError(f"{path}: the header must be {' '.join(PLAN_COLUMNS)}")
    spares = []
    names = set()
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(PLAN_COLUMNS):
            raise ReplayError(f"{path}:{number}: {len(fields)} columns, not {len(PLAN_COLUMNS)}")
        name, master, x, y = fields[:4]
        if master not in library:
            raise ReplayError(f"{path}:{number}: unknown master {master}")
        if name in names:
            raise ReplayError(f"{path}:{number}: spare {name} is named twice")
        names.add(name)
        try:
            spares.append((name, master, round(float(x) * 1000), round(float(y) * 1000)))
        except (ValueError, OverflowError):
            raise ReplayError(f"{path}:{number}: position {x} {y} is no number")
    if not spares:
        raise ReplayError(f"{path}: no spare cell")
    return spares


def spares_near(spares, sites):
    found = Counter()
    for _, master, x, y in spares:
        if any((x - site_x) ** 2 + (y - site_y) ** 2 <= RADIUS_NM ** 2 for site_x, site_y in sites):
            found[master] += 1
    return found


# ==============================================================================
# Routed layout
# ==============================================================================

def read_layout(path, masters):
    """Centres of the placed cells of a DEF in nm, and its nets."""
    if not Path(path).is_file():
        raise ReplayError(f"missing DEF {path}")
    try:
        layout = read_def(path)
        nets = read_nets(path)
    except LayoutError as error:
        raise ReplayError(f"cannot read DEF: {error}")

    centres = {}
    for name, master, status, x, y, orientation in layout["components"]:
        if master not in masters:
            raise ReplayError(f"{path}: master {master} of {name} is in no LEF")
        if status not in ("PLACED", "FIXED"):
            continue
        _, width, height = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = ((x + width / 2) * 1000, (y + height / 2) * 1000)
    return centres, nets


# ==============================================================================
# Rebuilt netlist
# ==============================================================================

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bB][01]+)|([().,;=])|(\S)")


def read_netlist(path, top, library):
    """Ports, cells and aliases of the synthesized cone."""
    text = read_text(path, "rebuilt netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    statements = [[]]
    for match in NETLIST_TOKEN.finditer(text):
        escaped, name, constant, mark, other = match.groups()
        if other:
            raise ReplayError(f"{path}: unexpected {other!r}")
        if mark == ";":
            statements.append([])
        elif escaped or name:
            statements[-1].append(("name", escaped or name))
        else:
            statements[-1].append(("const" if constant else "mark", constant or mark))
    if statements[-1] != [("name", "endmodule")]:
        raise ReplayError(f"{path}: no endmodule at the end")
    statements.pop()

    def words(statement):
        return [text for _, text in statement]

    header = words(statements[0]) if statements else []
    if header[:3] != ["module", top, "("] or header[-1] != ")":
        raise ReplayError(f"{path}: no module {top}")
    ports = {}
    wires = set()
    aliases = {}
    cells = []
    for statement in statements[1:]:
        items = words(statement)
        kinds = [kind for kind, _ in statement]
        if not items:
            continue
        if items[0] in ("input", "output", "wire"):
            names = items[1::2]
            if any(kind != "name" for kind in kinds[1::2]) or any(mark != "," for mark in items[2::2]):
                raise ReplayError(f"{path}: unread declaration: {' '.join(items[:6])}")
            for net in names:
                if items[0] == "wire":
                    wires.add(net)
                else:
                    ports[net] = items[0]
        elif items[0] == "assign":
            if len(items) != 4 or items[2] != "=" or kinds[1] != "name" or kinds[3] != "name":
                raise ReplayError(f"{path}: unread assign: {' '.join(items)}")
            aliases[items[1]] = items[3]
        elif len(items) >= 4 and kinds[:2] == ["name", "name"] and items[2] == "(" and items[-1] == ")":
            master, name = items[:2]
            pins_of_cell = library_cell(library, master, f"{path}: cell {name}")
            connections = {}
            body = statement[3:-1]
            while body:
                if len(body) < 4 or [text for _, text in body[:3:2]] != [".", "("] or body[1][0] != "name":
                    raise ReplayError(f"{path}: unread connection of {name}: {' '.join(items[:8])}")
                pin = body[1][1]
                if body[3][1] == ")":
                    net, body = None, body[4:]
                elif len(body) >= 5 and body[4][1] == ")" and body[3][0] in ("name", "const"):
                    net = body[3][1] if body[3][0] == "name" else None
                    body = body[5:]
                else:
                    raise ReplayError(f"{path}: unread connection {pin} of {name}")
                if pin not in pins_of_cell or pins_of_cell[pin].get("direction") not in ("input", "output"):
                    raise ReplayError(f"{path}: {master} has no pin {pin} ({name})")
                if pin in connections:
                    raise ReplayError(f"{path}: pin {pin} of {name} is connected twice")
                connections[pin] = net
                if body and body[0][1] == ",":
                    body = body[1:]
            cells.append((name, master, connections))
        else:
            raise ReplayError(f"{path}: unread statement: {' '.join(items[:6])}")
    return ports, wires, aliases, cells


# ==============================================================================
# Sites of the rebuilt cells
# ==============================================================================

def mean_site(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def place_cone(eco, path, netlist, library, layout, reconnects, registers, added):
    """Site in nm of every rebuilt cell, with the round that placed it.

    A placed cell counts once for each of its pins on a net, and a net once
    for each pin of the cell on it, as in the ECO stage."""
    ports, wires, aliases, cells = netlist
    centres, nets = layout

    def resolve(net):
        seen = set()
        while net in aliases:
            if net in seen:
                raise ReplayError(f"{path}: assign loop on {net}")
            seen.add(net)
            net = aliases[net]
        return net

    def placed_on(net):
        if net not in nets:
            raise ReplayError(f"{eco}: net {net} of the rebuilt cone is not in the DEF")
        points = []
        for instance, _ in nets[net][1]:
            if instance == "PIN" or instance in added:
                continue
            if instance not in centres:
                raise ReplayError(f"{eco}: {instance} on net {net} is not placed in the DEF")
            points.append(centres[instance])
        return points

    # Nets of each cell, and the cells on each net
    cell_nets = {}
    on_net = {}
    drivers = {}
    for name, master, connections in cells:
        pins_of_cell = library_cell(library, master, f"{eco} rebuilt cell {name}")
        cell_nets[name] = []
        for pin, net in connections.items():
            if net is None:
                continue
            net = resolve(net)
            cell_nets[name].append(net)
            on_net.setdefault(net, []).append(name)
            if pins_of_cell[pin]["direction"] == "output":
                if net in drivers:
                    raise ReplayError(f"{path}: net {net} is driven by {drivers[net]} and {name}")
                drivers[net] = name

    # Placed cells of the layout on the cone inputs
    anchors = {}
    for net in on_net:
        if net in drivers:
            if ports.get(net) != "output" and net not in wires:
                raise ReplayError(f"{path}: net {net} of the rebuilt cone is not declared")
            anchors[net] = []
        elif ports.get(net) == "input":
            anchors[net] = placed_on(net)
        else:
            raise ReplayError(f"{path}: net {net} of the rebuilt cone has no driver")

    # Changed registers on the cone outputs
    for register, _, net in reconnects:
        net = resolve(net)
        if net in anchors:
            anchors[net].append(centres[register])

    # A new register stands at the centre of its data cone. Its own output
    # is left out, since the ECO stage had not placed the register yet when
    # it looked at the cone.
    sites = {}
    for register, _, data, output in registers:
        data, output = resolve(data), resolve(output)
        start = set()
        seen = set()
        queue = [data]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                queue += cell_nets[drivers[net]]
            elif net != output:
                start.add(net)
        site = mean_site([point for net in sorted(start) for point in placed_on(net)])
        if site is None:
            raise ReplayError(f"{eco}: no placed cell on the data cone of {register}")
        sites[register] = (site, 0)
        for net in (data, output):
            if net in anchors:
                anchors[net].append(site)

    # Cells that only meet other rebuilt cells are taken in later rounds
    waiting = [name for name, _, _ in cells]
    for number in range(1, PLACEMENT_ROUNDS + 1):
        placed = {}
        for name in waiting:
            points = []
            for net in cell_nets[name]:
                points += anchors[net]
                points += [sites[other][0] for other in on_net[net] if other != name and other in sites]
            site = mean_site(points)
            if site is not None:
                placed[name] = (site, number)
        sites.update(placed)
        waiting = [name for name in waiting if name not in placed]
        if not waiting:
            break
    if waiting:
        raise ReplayError(f"{eco}: {len(waiting)} rebuilt cells have no placed neighbour after "
                          f"{PLACEMENT_ROUNDS} rounds: {' '.join(waiting)}")
    return sites


# ==============================================================================
# Matching
# ==============================================================================

def rank_spares(cells, spares):
    """Spares of the type of each cell, nearest first, with squared distances."""
    ranked = {}
    for name, master, x, y in cells:
        ranked[name] = sorted(((spare_x - x) ** 2 + (spare_y - y) ** 2, index)
                              for index, (_, spare_master, spare_x, spare_y) in enumerate(spares)
                              if spare_master == master)
    return ranked


def match_spares(ranked, radius):
    """Spare of each cell, one to one, within the radius.

    A maximum matching by augmenting paths. Cells are taken by name and
    spares by distance, so that every run gives the same pairs."""
    owner = {}

    def augment(name, seen):
        for distance, index in ranked[name]:
            if distance > radius ** 2:
                break
            if index in seen:
                continue
            seen.add(index)
            if index not in owner or augment(owner[index], seen):
                owner[index] = name
                return True
        return False

    for name in sorted(ranked):
        augment(name, set())
    return {name: index for index, name in owner.items()}


def full_radius(ranked):
    for radius in range(RADIUS_STEP_NM, RADIUS_LIMIT_NM + 1, RADIUS_STEP_NM):
        if len(match_spares(ranked, radius)) == len(ranked):
            return radius
    return None


def write_matching(path, rebuilt, sites, matching, spares):
    lines = ["cell\tmaster\tx_um\ty_um\tround\tspare\tdistance_um"]
    for name, master, x, y in rebuilt:
        spare, distance = "-", "-"
        if name in matching:
            spare, _, spare_x, spare_y = spares[matching[name]]
            distance = f"{((spare_x - x) ** 2 + (spare_y - y) ** 2) ** 0.5 / 1000:.3f}"
        lines.append(f"{name}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{sites[name][1]}\t{spare}\t{distance}")
    path.write_text("\n".join(lines) + "\n")


# ==============================================================================
# Table
# ==============================================================================

def eco_title(eco):
    match = re.fullmatch(r"eco(\d+)", eco)
    return f"ECO {match.group(1)}" if match else eco


def table(grade, results, types):
    radius = f"{RADIUS_NM / 1000:g} um"
    headings = ["Spare type"]
    for eco, _ in results:
        headings += [f"{eco_title(eco)} needed", f"{eco_title(eco)} within {radius}", f"{eco_title(eco)} matched"]
    columns = ("needed", "near", "matched")
    rows = []
    for cell in types:
        row = [cell]
        for _, result in results:
            row += [str(result[column][cell]) for column in columns]
        rows.append(row)
    total = ["Total"]
    for _, result in results:
        total += [str(sum(result[column][cell] for cell in types)) for column in columns]
    rows.append(total)

    widths = [max(len(row[column]) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    title = f"Spare cells for the engineering changes of {grade}"
    text = [title, "=" * len(title), ""]
    text += ["The cells that each change needs when it is built again from the spare",
             "types alone are listed below, beside the spare cells whose lower-left",
             f"corner lies within {radius} of a site where the change placed a cell.",
             "Each rebuilt cell is put at the centre of the placed cells on its nets,",
             "as the change placed its own, and is matched to a spare of its type within",
             f"{radius} of that site. A spare serves one cell only, and the verdicts",
             "below follow this matching.", ""]
    text += [rule, line(headings), rule] + [line(row) for row in rows] + [rule, ""]
    for eco, result in results:
        added = f"{result['size']['cells']} cells"
        if result["size"]["registers"]:
            added += f" and {result['size']['registers']} register" + ("s" if result["size"]["registers"] > 1 else "")
        needed = sum(result["needed"].values())
        short = [f"{cell} {result['needed'][cell] - result['matched'][cell]}" for cell in types
                 if result["needed"][cell] > result["matched"][cell]]
        verdict = f"is short by {', '.join(short)}" if short else "could be made in metal"
        text.append(f"{eco_title(eco)} added {added} and needs {needed} spare cells, so it {verdict}.")
        if result["radius"] is None:
            text.append(f"No radius up to {RADIUS_LIMIT_NM / 1000:g} um matches all of its cells.")
        else:
            text.append(f"The smallest radius that matches all of its cells is {result['radius'] / 1000:g} um.")
        text.append("")
    return "\n".join(text)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Engineering changes made again from spare cells")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--synthesize", required=True, help="run as COMMAND CONE.v TOP OUT_DIR CELLS..")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"))
    arguments = parser.parse_args()
    command = shlex.split(arguments.synthesize)
    if not command:
        raise ReplayError("empty synthesis command")

    # Every input is read before anything is written, and the Liberty last
    # because it takes the longest
    for path in arguments.lef:
        if not Path(path).is_file():
            raise ReplayError(f"missing LEF {path}")
    try:
        masters = read_masters(arguments.lef)
    except LayoutError as error:
        raise ReplayError(f"cannot read LEF: {error}")
    patches = {}
    for eco, folder in arguments.eco:
        if eco in patches:
            raise ReplayError(f"ECO {eco} is named twice")
        cells, reconnects, registers = read_patch(Path(folder) / "eco_patch.tcl")
        sites = read_sites(Path(folder) / "eco_changes.txt")
        placed = [name for name, _, _, _ in cells] + [name for name, _, _, _ in registers]
        unplaced = [name for name in placed if name not in sites]
        if unplaced:
            raise ReplayError(f"{folder}/eco_changes.txt places no {' '.join(unplaced)}")
        layout = read_layout(Path(folder) / "6_final.def", masters)
        centres, nets = layout
        for register, pin, net in reconnects:
            if register not in centres:
                raise ReplayError(f"{folder}/6_final.def has no register {register}, which {eco} reconnected")
            if net not in nets or (register, pin) not in nets[net][1]:
                raise ReplayError(f"{folder}/6_final.def does not connect {register}/{pin} to {net}")
        patches[eco] = (cells, reconnects, registers, [sites[name] for name in placed], layout)
    plan_text = read_text(arguments.plan, "spare plan")
    library = read_liberty(arguments.lib)
    spares = read_plan(arguments.plan, plan_text, library)
    allowed = sorted({master for _, master, _, _ in spares if not TIE.match(master)})
    if not allowed:
        raise ReplayError(f"{arguments.plan}: no spare type but tie cells")

    cones = {}
    for eco, (cells, reconnects, registers, _, _) in patches.items():
        cones[eco] = build_cone(eco, cells, reconnects, registers, library)

    # Cones built from the spare types
    out = Path(arguments.out)
    results = []
    for eco, (cells, reconnects, registers, sites, layout) in patches.items():
        top, verilog, size = cones[eco]
        folder = out / eco
        folder.mkdir(parents=True, exist_ok=True)
        cone_path = folder / "cone.v"
        cone_path.write_text(verilog)
        needed, seconds = synthesize(command, cone_path, top, folder, allowed)
        netlist = read_netlist(folder / "netlist.v", top, library)
        built = Counter(master for _, master, _ in netlist[3])
        if built != needed:
            raise ReplayError(f"{folder}/netlist.v does not hold the cells of cell_usage.txt")

        # The new register is not in the cone, and takes a scan flop
        needed[SCAN_FLOP] += len(registers)
        near = spares_near(spares, sites)

        # Rebuilt cells placed on the routed layout and matched to spares
        added = {name for name, _, _, _ in cells} | {name for name, _, _, _ in registers}
        rebuilt_sites = place_cone(eco, folder / "netlist.v", netlist, library, layout, reconnects, registers, added)
        masters_of = {name: master for name, master, _ in netlist[3]}
        masters_of.update((name, SCAN_FLOP) for name, _, _, _ in registers)
        rebuilt = [(name, masters_of[name], x, y) for name, ((x, y), _) in sorted(rebuilt_sites.items())]
        ranked = rank_spares(rebuilt, spares)
        matching = match_spares(ranked, RADIUS_NM)
        matched = Counter(masters_of[name] for name in matching)
        radius = full_radius(ranked)
        write_matching(folder / "matching.tsv", rebuilt, rebuilt_sites, matching, spares)

        results.append((eco, {"needed": needed, "near": near, "matched": matched, "radius": radius, "size": size}))
        plural = "" if len(registers) == 1 else "s"
        print(f"{eco}: {size['cells']} cells and {len(registers)} new register{plural}, cone of {size['inputs']} "
              f"inputs and {size['outputs']} outputs, {sum(needed.values()) - len(registers)} cells after "
              f"synthesis in {seconds:.2f} s")
        rounds = max(number for _, number in rebuilt_sites.values())
        print(f"{eco}: {len(rebuilt)} rebuilt cells placed in {rounds} round{'' if rounds == 1 else 's'}, "
              f"{len(matching)} matched within {RADIUS_NM / 1000:g} um")
        for net in size["taken"]:
            print(f"{eco}: {net} is read from the start layout and needs no spare")

    types = sorted(set(allowed) | {cell for _, result in results for cell in result["needed"]})
    text = table(arguments.grade, results, types)
    (out / "replay.rst").write_text(text)
    print()
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReplayError as error:
        sys.exit(f"spare_replay.py: {error}")
