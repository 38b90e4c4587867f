#!/usr/bin/env python3
# ============================================================================
# eco_cells.py : cells of an ECO patch by the register they serve
# ============================================================================

import collections
import re
import sys

CELL = re.compile(r"^    \{([^{\s]\S*) (\S+) \{(.*?)\} \{(.*?)\}\}$", re.M)
PIN = re.compile(r"(\w+) \{([^}]*)\}")
RECONNECT = re.compile(r"^    \{\{(\S+)\} (\S+) \{(\S+)\}\}$", re.M)
REGISTER = re.compile(r"^    \{\{(\S+)\} (\S+) \{(\S+)\} \{(\S+)\}", re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("Usage: eco_cells.py eco_patch.tcl")
    text = open(sys.argv[1]).read()
    driver = {}
    inputs = {}
    masters = {}
    for name, master, pins, _ in CELL.findall(text):
        masters[name] = master
        inputs[name] = []
        for pin, net in PIN.findall(pins):
            if pin == "Y":
                driver[net] = name
            else:
                inputs[name].append(net)

    # Each copied cell is counted once, with the first register whose cone
    # reaches it.
    counted = set()
    roots = [(name, pin, net) for name, pin, net in RECONNECT.findall(text)]
    roots += [(name, "D", data) for name, _, data, _ in REGISTER.findall(text)]
    for name, pin, net in roots:
        cone = []
        queue = [net]
        while queue:
            current = queue.pop()
            cell = driver.get(current)
            if cell is None or cell in counted:
                continue
            counted.add(cell)
            cone.append(cell)
            queue.extend(inputs[cell])
        kinds = collections.Counter(re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", masters[cell]) for cell in cone)
        print(f"{name}/{pin}: {len(cone)} cells, " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for name, _, _, _ in REGISTER.findall(text):
        print(f"{name}: 1 register, a scan flop on a chain")
    print(f"cells added {len(masters) + len(REGISTER.findall(text))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
