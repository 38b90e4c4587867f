#!/usr/bin/env python3
# ============================================================================
# eco_registers.py : fan-in cones of named registers for a functional ECO
# ============================================================================
# A change that adds no register alters the next state of registers that
# read no new one, so eco_cones.py cannot find them. They are named here
# instead, and their input cones are copied and matched as eco_cones.py
# copies them, into a Tcl file of the same form for eco_apply.tcl.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Library, Logic, Netlist, Patch, is_physical, is_sequential  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the routed start")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cell functions")
    parser.add_argument("--register", action="append", required=True,
                        help="regular expression that matches whole names of changed registers")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--support-limit", type=int, default=20)
    parser.add_argument("-o", "--output", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args(argv)

    library = Library(arguments.lib)
    base_netlist = Netlist(arguments.base)
    changed_netlist = Netlist(arguments.changed)
    for netlist in (base_netlist, changed_netlist):
        unknown = sorted({cell for cell in netlist.cells.values()
                          if cell not in library.outputs and not is_physical(cell)})
        if unknown:
            raise ValueError(f"cells without Liberty: {unknown[:10]}")
    base = Logic(base_netlist, library, arguments.support_limit)
    new = Logic(changed_netlist, library, arguments.support_limit)

    # Same registers in both
    registers = sorted(name for name, cell in changed_netlist.cells.items() if is_sequential(cell))
    start_registers = sorted(name for name, cell in base_netlist.cells.items() if is_sequential(cell))
    added = sorted(set(registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(registers))
    if added or removed:
        raise ValueError(f"registers added {added[:10]} or removed {removed[:10]}: use eco_cones.py")

    # Named registers and their data inputs
    changed = []
    for pattern in arguments.register:
        names = [name for name in registers if re.fullmatch(pattern, name)]
        if not names:
            raise ValueError(f"no register matches {pattern}")
        for name in names:
            cell = changed_netlist.cells[name]
            for pin, net in sorted(changed_netlist.pins[name].items()):
                if not library.is_output(cell, pin) and pin not in ("CLK", "clk"):
                    changed.append((name, pin, net))

    # Cones, each input checked against what the start already connects
    patch = Patch(new, base, arguments.prefix)
    reconnect = []
    for name, pin, net in changed:
        target = patch.map(net, {})
        current = base.resolve(base_netlist.pins[name][pin])
        if target == current:
            raise ValueError(f"{name}/{pin} computes what the start computes: not a changed register")
        reconnect.append((name, pin, target))

    lines = [f"# Written by flow/eco_registers.py from {arguments.changed}. Do not edit.", "set eco_cells {"]
    for instance, cell, connections, source in patch.cells:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{instance} {cell} {{{pins}}} {{{source}}}}}")
    lines += ["}", "set eco_reconnect {"]
    lines += [f"    {{{{{name}}} {pin} {{{net}}}}}" for name, pin, net in reconnect]
    lines += ["}", "set eco_registers {}"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco registers: {len(reconnect)} changed register inputs")
    for name, pin, net in reconnect:
        print(f"  changed {name} {pin} to {net}")
    print(f"eco registers: {len(patch.cells)} cells copied, {patch.reused} nets taken from the database")
    for instance, cell, connections, source in patch.cells:
        print(f"  {instance:10s} {cell:24s} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
