#!/usr/bin/env python3
# ==============================================================================
# spare_replay.py : engineering changes made again from spare cells
# ==============================================================================
"""Usage: spare_replay.py --grade NAME --plan PLAN.tsv --out DIR --synthesize COMMAND
                       --lib LIBERTY.. --eco NAME FOLDER..

Takes the cells that each ECO added from FOLDER/eco_patch.tcl, writes their
cone as a Verilog module, and has COMMAND build it from the spare types of
the plan alone. COMMAND is run as COMMAND CONE.v TOP OUT_DIR CELLS.. and
must leave OUT_DIR/cell_usage.txt. The cells needed are then set against the
spare cells of the plan near the sites where the ECO placed its own cells
(FOLDER/eco_changes.txt). The table is printed and written to DIR/replay.rst.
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

RADIUS_NM = 20000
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
            spares.append((master, round(float(x) * 1000), round(float(y) * 1000)))
        except (ValueError, OverflowError):
            raise ReplayError(f"{path}:{number}: position {x} {y} is no number")
    if not spares:
        raise ReplayError(f"{path}: no spare cell")
    return spares


def spares_near(spares, sites):
    found = Counter()
    for master, x, y in spares:
        if any((x - site_x) ** 2 + (y - site_y) ** 2 <= RADIUS_NM ** 2 for site_x, site_y in sites):
            found[master] += 1
    return found


# ==============================================================================
# Table
# ==============================================================================

def eco_title(eco):
    match = re.fullmatch(r"eco(\d+)", eco)
    return f"ECO {match.group(1)}" if match else eco


def table(grade, results, types):
    headings = ["Spare type"]
    for eco, _ in results:
        headings += [f"{eco_title(eco)} needed", f"{eco_title(eco)} within {RADIUS_NM / 1000:g} um"]
    rows = []
    for cell in types:
        row = [cell]
        for _, result in results:
            row += [str(result["needed"][cell]), str(result["near"][cell])]
        rows.append(row)
    total = ["Total"]
    for _, result in results:
        total += [str(sum(result["needed"][cell] for cell in types)), str(sum(result["near"][cell] for cell in types))]
    rows.append(total)

    widths = [max(len(row[column]) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    title = f"Spare cells for the engineering changes of {grade}"
    text = [title, "=" * len(title), ""]
    text += ["The cells that each change needs when it is built again from the spare",
             "types alone are listed below, beside the spare cells whose lower-left",
             f"corner lies within {RADIUS_NM / 1000:g} um of a site where the change placed a cell.", ""]
    text += [rule, line(headings), rule] + [line(row) for row in rows] + [rule, ""]
    for eco, result in results:
        added = f"{result['size']['cells']} cells"
        if result["size"]["registers"]:
            added += f" and {result['size']['registers']} register" + ("s" if result["size"]["registers"] > 1 else "")
        needed = sum(result["needed"].values())
        short = [f"{cell} {result['needed'][cell] - result['near'][cell]}" for cell in types
                 if result["needed"][cell] > result["near"][cell]]
        verdict = f"is short by {', '.join(short)}" if short else "could be made in metal"
        text.append(f"{eco_title(eco)} added {added} and needs {needed} spare cells, so it {verdict}.")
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
    parser.add_argument("--eco", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"))
    arguments = parser.parse_args()
    command = shlex.split(arguments.synthesize)
    if not command:
        raise ReplayError("empty synthesis command")

    # Every input is read before anything is written, and the Liberty last
    # because it takes the longest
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
        patches[eco] = (cells, reconnects, registers, [sites[name] for name in placed])
    plan_text = read_text(arguments.plan, "spare plan")
    library = read_liberty(arguments.lib)
    spares = read_plan(arguments.plan, plan_text, library)
    allowed = sorted({master for master, _, _ in spares if not TIE.match(master)})
    if not allowed:
        raise ReplayError(f"{arguments.plan}: no spare type but tie cells")

    cones = {}
    for eco, (cells, reconnects, registers, _) in patches.items():
        cones[eco] = build_cone(eco, cells, reconnects, registers, library)

    # Cones built from the spare types
    out = Path(arguments.out)
    results = []
    for eco, (_, _, registers, sites) in patches.items():
        top, verilog, size = cones[eco]
        folder = out / eco
        folder.mkdir(parents=True, exist_ok=True)
        cone_path = folder / "cone.v"
        cone_path.write_text(verilog)
        needed, seconds = synthesize(command, cone_path, top, folder, allowed)

        # The new register is not in the cone, and takes a scan flop
        needed[SCAN_FLOP] += len(registers)
        near = spares_near(spares, sites)
        results.append((eco, {"needed": needed, "near": near, "size": size}))
        plural = "" if len(registers) == 1 else "s"
        print(f"{eco}: {size['cells']} cells and {len(registers)} new register{plural}, cone of {size['inputs']} "
              f"inputs and {size['outputs']} outputs, {sum(needed.values()) - len(registers)} cells after "
              f"synthesis in {seconds:.2f} s")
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
