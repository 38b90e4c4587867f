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


def main():
    if len(sys.argv) != 5:
        sys.exit("Usage: check_spares.py PLAN.tsv FINAL.v FINAL.def START.v")
    plan_path, netlist_path, def_path, start_path = sys.argv[1:]
    failures = []
    try:
        with open(plan_path) as table:
            plan = {row["name"]: row for row in csv.DictReader(table, delimiter="\t")}
        cells = read_netlist(netlist_path)
        start = read_netlist(start_path)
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

    # Tie nets: driven by the group's TIELO, read by the group's spares only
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
        for pin, net in sorted(connections.items()):
            if master.startswith("TIELO") and pin == "L":
                if net != low:
                    failures.append(f"{name}/L drives {net or 'nothing'}, not {low}")
            elif pin in OUTPUTS:
                if net:
                    failures.append(f"{name}/{pin} drives {net}")
            elif net != low:
                failures.append(f"{name}/{pin} is on {net or 'no net'}, not {low}")
    for group in sorted({row["group"] for row in plan.values()}):
        low = f"{group}_low"
        if drivers[low] != {f"{group}_tielo_0"}:
            failures.append(f"{low} is driven by {sorted(drivers[low])}")
        strangers = {name for name in loads[low] if not name.startswith(group + "_")}
        if strangers:
            failures.append(f"{low} reaches {sorted(strangers)[:3]} outside its group")

    # Every other cell as in the start: masters and connections, so the
    # clock tree and the scan chains are unchanged
    for name in sorted(set(start) | (set(cells) - spares)):
        if name not in cells:
            failures.append(f"{name} of the start is missing")
        elif name not in start:
            failures.append(f"{name} is new and not a spare")
        elif cells[name] != start[name]:
            failures.append(f"{name} differs from the start")

    counts = collections.Counter(cells[name][0] for name in spares)
    for master, count in sorted(counts.items()):
        print(f"spares {master} {count}")
    print(f"spares {len(spares)} in {len({row['group'] for row in plan.values()})} groups, "
          f"other cells {len(set(cells) - spares)} as in the start")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  spare cells: {len(failures)} faults")
        return 1
    print("PASS  spare cells: every spare planned, placed, tied and unloaded; every other cell as in the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
