#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare cells of a layout against their plan
# ==============================================================================

import collections
import csv
import re
import sys

from layout_reader import LayoutError, open_text, read_def

INSTANCE = re.compile(r"([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUTS = {"Y", "QN", "H", "L"}


def read_netlist(path):
    """Instance name -> (master, {pin: net}) of a flat netlist."""
    text = open_text(path)
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise LayoutError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = " ".join(net.replace("\\", "").split())
        if pins.count(".") != len(connections):
            raise LayoutError(f"{path}: unparsed pins of {name}")
        cells[name.strip().replace("\\", "")] = (master, connections)
    if not cells:
        raise LayoutError(f"{path}: no instance")
    return cells


# Spares that a metal-only change uses, the pins it moves and the inputs
# that it ties, as flow/spare_patch.py writes them
USED = re.compile(r"^    \{(spare_\S+) \{(.*)\}\}$", re.M)
USED_PIN = re.compile(r"(\w+) \{([^}]*)\}")
MOVED = re.compile(r"^    \{\{(\S+)\} (\w+) \{(\S+)\}\}$", re.M)
TIED = re.compile(r"^    \{(spare_\S+) (\w+) (low|high)\}$", re.M)


def patch_block(text, name, path):
    match = re.search(rf"^set {name} \{{(\}}|\n(.*?)^\}})$", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{path}: no set {name}")
    return match.group(2) or ""


def read_patch(path):
    """Pins of each used spare, moved register pins and tied inputs."""
    text = open_text(path)
    blocks = {name: patch_block(text, name, path) for name in ("eco_spares", "eco_reconnect", "eco_ties")}
    used = {name: dict(USED_PIN.findall(pins)) for name, pins in USED.findall(blocks["eco_spares"])}
    moved = {(register, pin): net for register, pin, net in MOVED.findall(blocks["eco_reconnect"])}
    tied = {(name, pin): level for name, pin, level in TIED.findall(blocks["eco_ties"])}
    for name, found in (("eco_spares", used), ("eco_reconnect", moved), ("eco_ties", tied)):
        lines = [line for line in blocks[name].splitlines() if line.strip()]
        if len(lines) != len(found):
            raise LayoutError(f"{path}: {len(lines) - len(found)} lines of {name} not read")
    if not used:
        raise LayoutError(f"{path}: the change uses no spare")
    return used, moved, tied


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("Usage: check_spares.py PLAN.tsv FINAL.v FINAL.def START.v [PATCH.tcl]")
    plan_path, netlist_path, def_path, start_path = sys.argv[1:5]
    failures = []
    try:
        with open(plan_path) as table:
            plan = {row["name"]: row for row in csv.DictReader(table, delimiter="\t")}
        cells = read_netlist(netlist_path)
        start = read_netlist(start_path)
        used, moved, tied = read_patch(sys.argv[5]) if len(sys.argv) == 6 else ({}, {}, {})
        placed = {name: (master, x, y, orientation)
                  for name, master, _, x, y, orientation in read_def(def_path)["components"]}
    except (LayoutError, OSError, KeyError) as error:
        print(f"FAIL  spare cells: {error}")
        return 1
    if not plan:
        print(f"FAIL  spare cells: no spare in {plan_path}")
        return 1

    # Every planned spare, in its place, and no other
    spares = {name for name in cells if name.startswith("spare_")}
    for name in sorted(set(plan) - spares):
        failures.append(f"{name} of the plan is not in the netlist")
    for name in sorted(spares - set(plan)):
        failures.append(f"{name} is not in the plan")
    for name in sorted(set(plan) & spares):
        row = plan[name]
        if cells[name][0] != row["master"]:
            failures.append(f"{name} is {cells[name][0]}, planned {row['master']}")
        where = placed.get(name)
        if where is None or where[1:] != (float(row["x_um"]), float(row["y_um"]), row["orient"]):
            failures.append(f"{name} is placed at {where[1:] if where else None}, planned "
                            f"{row['x_um']} {row['y_um']} {row['orient']}")

    # Tie nets: driven by the group's TIELO, read by the group's spares only.
    # A used spare has the pins that the change gives it, and a group whose
    # spare ties an input high drives its high net from its TIEHI.
    for name in sorted(set(used) - set(plan)):
        failures.append(f"{name} is used by the change and not in the plan")
    for name, pin in sorted(tied):
        if name not in used:
            failures.append(f"{name}/{pin} is tied by the change, which does not use {name}")
    high_groups = {plan[name]["group"] for (name, _), level in tied.items() if level == "high" and name in plan}
    loads = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if net:
                (drivers if pin in OUTPUTS else loads)[net].add(name)
    for name in sorted(set(plan) & spares):
        group = plan[name]["group"]
        master, connections = cells[name]
        low = f"{group}_low"
        high = f"{group}_high"
        for pin, net in sorted(connections.items()):
            wanted = used.get(name, {}).get(pin)
            if wanted is None and (name, pin) in tied:
                wanted = high if tied[(name, pin)] == "high" else low
            if master.startswith("TIELO") and pin == "L":
                if net != low:
                    failures.append(f"{name}/L drives {net or 'nothing'}, not {low}")
            elif master.startswith("TIEHI") and pin == "H" and group in high_groups:
                if net != high:
                    failures.append(f"{name}/H drives {net or 'nothing'}, not {high}")
            elif wanted is not None:
                if net != wanted:
                    failures.append(f"{name}/{pin} is on {net or 'no net'}, not {wanted} as the change gives it")
            elif pin in OUTPUTS:
                if net:
                    failures.append(f"{name}/{pin} drives {net}")
            elif net != low:
                failures.append(f"{name}/{pin} is on {net or 'no net'}, not {low}")
        for pin in sorted(set(used.get(name, {})) - set(connections)):
            failures.append(f"{name}/{pin} is not connected, the change gives it {used[name][pin]}")
    for group in sorted({row["group"] for row in plan.values()}):
        low = f"{group}_low"
        if drivers[low] != {f"{group}_tielo_0"}:
            failures.append(f"{low} is driven by {sorted(drivers[low])}")
        strangers = {name for name in loads[low] if not name.startswith(group + "_")}
        if strangers:
            failures.append(f"{low} reaches {sorted(strangers)[:3]} outside its group")

    # Every other cell as in the start: masters and connections, so the
    # clock tree and the scan chains are unchanged
    for name in sorted((set(start) | set(cells)) - spares):
        if name not in cells:
            failures.append(f"{name} of the start is missing")
        elif name not in start:
            failures.append(f"{name} is new and not a spare")
        elif cells[name] != start[name]:
            master, connections = start[name]
            connections = dict(connections)
            for (register, pin), net in moved.items():
                if register == name:
                    connections[pin] = net
            if cells[name] != (master, connections):
                failures.append(f"{name} differs from the start")
    for register, pin in sorted(moved):
        if register not in cells or cells[register][1].get(pin) != moved[(register, pin)]:
            failures.append(f"{register}/{pin} is not moved to {moved[(register, pin)]}")

    counts = collections.Counter(cells[name][0] for name in spares)
    for master, count in sorted(counts.items()):
        print(f"spares {master} {count}")
    print(f"spares {len(spares)} in {len({row['group'] for row in plan.values()})} groups, "
          f"other cells {len(set(cells) - spares)} as in the start")
    if used:
        print(f"spares used {len(used)}, register pins moved {len(moved)}, inputs tied {len(tied)}")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  spare cells: {len(failures)} faults")
        return 1
    if used:
        print("PASS  spare cells: every spare planned and placed, the used ones connected as the change "
              "gives them and the others tied and unloaded; every other cell as in the start")
        return 0
    print("PASS  spare cells: every spare planned, placed, tied and unloaded; every other cell as in the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
