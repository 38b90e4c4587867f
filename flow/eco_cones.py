#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed registers for a functional ECO
# ============================================================================
# Writes a Tcl file of the cells and connections that eco_apply.tcl makes in
# the routed database. A net of the new netlist is taken from the database
# where a database net computes the same function of the same registers and
# ports, proved over every value of its inputs; else its gate is copied.

import argparse
import gzip
import itertools
import re
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Flat structural Verilog as synthesis and the router write it: one module,
# cell instances with named pins, and assigns of one net to another.

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
CONSTANT = re.compile(r"1'b([01])")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        ranges = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = clean(name)
                    if kind not in ("input", "output"):
                        continue
                    if high is None:
                        self.ports[name] = kind
                        continue
                    step = -1 if int(high) >= int(low) else 1
                    for bit in range(int(high), int(low) + step, step):
                        self.ports[f"{name}[{bit}]"] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                left, right = assign.groups()
                self.aliases[clean(left)] = clean(right)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name, pins = instance.groups()
            self.cells[clean(name)] = cell
            self.pins[clean(name)] = {pin: clean(net) for pin, net in PIN.findall(pins) if net}


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.outputs = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
                cell = match.group(1)
                end = text.find("\n  cell (", match.end())
                body = text[match.end():end if end > 0 else len(text)]
                functions = {}
                for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                    block = body[pin.end():pin.end() + 4000]
                    direction = re.search(r"direction\s*:\s*(\w+)", block)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("pin (")[0])
                    if direction and direction.group(1) == "output":
                        functions[pin.group(1)] = function.group(1) if function else None
                self.outputs.setdefault(cell, functions)

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, {})

    def evaluate(self, cell, pin, values):
        text = self.outputs[cell][pin]
        if text is None:
            raise ValueError(f"{cell}/{pin} has no function")
        text = text.strip()
        if text in ("0", "1"):
            size = len(next(iter(values.values()))) if values else 1
            return np.full(size, text == "1")
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        return eval(expression, {}, values)


def is_sequential(cell):
    return re.match(r"(DFF|SDF|ICG|DHL|DLL|fakeram)", cell) is not None


def is_physical(cell):
    return re.match(r"(TAPCELL|FILLER|DECAP)", cell) is not None


# ----------------------------------------------------------------------------
# Combinational view of a netlist
# ----------------------------------------------------------------------------
# Boundaries are ports, constants and the outputs of registers, clock gates
# and macros, each named the same way in both netlists.

class Logic:
    def __init__(self, netlist, library, support_limit):
        self.netlist = netlist
        self.library = library
        self.limit = support_limit
        self.driver = {}
        self.loads = {}
        for name, pins in netlist.pins.items():
            cell = netlist.cells[name]
            if is_physical(cell):
                continue
            for pin, net in pins.items():
                net = self.resolve(net)
                if library.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.supports = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def boundary(self, net):
        """The boundary name of a net, or None for a gate output."""
        net = self.resolve(net)
        constant = CONSTANT.fullmatch(net)
        if constant:
            return "constant:" + constant.group(1)
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        instance, pin = self.driver[net]
        if is_sequential(self.netlist.cells[instance]):
            return f"register:{instance}/{pin}"
        return None

    def fanin(self, net):
        instance, pin = self.driver[self.resolve(net)]
        cell = self.netlist.cells[instance]
        return [(p, self.resolve(n)) for p, n in sorted(self.netlist.pins[instance].items())
                if not self.library.is_output(cell, p)]

    def support(self, net):
        """Boundary names that a net depends on, or None past the limit."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            name = self.boundary(current)
            if name is not None:
                self.supports[current] = frozenset([name])
                stack.pop()
                continue
            inputs = [n for _, n in self.fanin(current)]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            total = set()
            for n in inputs:
                if self.supports[n] is None:
                    total = None
                    break
                total |= self.supports[n]
                if len(total) > self.limit:
                    total = None
                    break
            self.supports[current] = None if total is None else frozenset(total)
            stack.pop()
        return self.supports[net]

    def value(self, net, vectors, memo):
        """Values of a net over vectors given by boundary name."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            name = self.boundary(current)
            if name is not None:
                if name.startswith("constant:"):
                    size = len(next(iter(vectors.values())))
                    memo[current] = np.full(size, name.endswith("1"))
                else:
                    memo[current] = vectors[name]
                stack.pop()
                continue
            inputs = self.fanin(current)
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            instance, pin = self.driver[current]
            values = {p: memo[n] for p, n in inputs}
            memo[current] = self.library.evaluate(self.netlist.cells[instance], pin, values)
            stack.pop()
        return memo[net]


def vectors_for(support):
    names = sorted(support)
    count = 1 << len(names)
    index = np.arange(count, dtype=np.int64)
    return {name: ((index >> bit) & 1).astype(bool) for bit, name in enumerate(names)}


# ----------------------------------------------------------------------------
# The patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, new, base, prefix):
        self.new = new
        self.base = base
        self.prefix = prefix
        self.mapped = {}
        self.cells = []
        self.count = 0
        self.reused = 0
        self.by_support = {}
        for net in base.driver:
            if base.boundary(net) is not None:
                continue
            support = base.support(net)
            if support:
                self.by_support.setdefault(support, []).append(net)
        self.inverter = "INVx1_ASAP7_75t_L"

    def fresh(self):
        self.count += 1
        return f"{self.prefix}_{self.count}", f"{self.prefix}_net_{self.count}"

    def base_net(self, name):
        """The database net of a boundary name, or None."""
        kind, _, rest = name.partition(":")
        if kind == "constant":
            return None
        if kind == "port":
            net = rest
            loads = self.base.loads.get(net, [])
            # An input port drives its own buffer, which the cone reads
            # from, so that the port keeps one load.
            if len(loads) == 1 and self.base.netlist.cells[loads[0][0]].startswith("BUF"):
                instance = loads[0][0]
                return self.base.resolve(self.base.netlist.pins[instance]["Y"])
            return net
        if kind == "register":
            instance, pin = rest.rsplit("/", 1)
            if instance not in self.base.netlist.pins:
                return None
            return self.base.resolve(self.base.netlist.pins[instance][pin])
        return None

    def match(self, net):
        """A database net equal to a new net, or its complement."""
        support = self.new.support(net)
        # A net that the reader could not trace, such as a bit of a macro's
        # concatenated output, is never matched by name.
        if not support or any(name.startswith("undriven:") for name in support):
            return None, False
        candidates = self.by_support.get(support, [])
        if not candidates:
            return None, False
        vectors = vectors_for(support)
        target = self.new.value(net, vectors, {})
        memo = {}
        for candidate in candidates:
            values = self.base.value(candidate, vectors, memo)
            if np.array_equal(values, target):
                return candidate, False
        for candidate in candidates:
            values = self.base.value(candidate, vectors, memo)
            if np.array_equal(values, ~target):
                return candidate, True
        return None, False

    def map(self, net, new_registers):
        net = self.new.resolve(net)
        if net in self.mapped:
            return self.mapped[net]
        name = self.new.boundary(net)
        if name is not None:
            if name.startswith("register:"):
                instance = name.split(":", 1)[1].rsplit("/", 1)[0]
                if instance in new_registers:
                    result = new_registers[instance]
                    self.mapped[net] = result
                    return result
            result = self.base_net(name)
            if result is None:
                raise ValueError(f"no database net for {name}")
            self.mapped[net] = result
            return result
        candidate, inverted = self.match(net)
        if candidate is not None and not inverted:
            self.reused += 1
            self.mapped[net] = candidate
            return candidate
        if candidate is not None:
            instance, output = self.fresh()
            self.cells.append((instance, self.inverter, {"A": candidate, "Y": output}, "complement"))
            self.mapped[net] = output
            return output
        driver, pin = self.new.driver[net]
        cell = self.new.netlist.cells[driver]
        instance, output = self.fresh()
        self.mapped[net] = output
        connections = {pin: output}
        for input_pin, input_net in self.new.fanin(net):
            connections[input_pin] = self.map(input_net, new_registers)
        for other_pin, other_net in self.new.netlist.pins[driver].items():
            if other_pin != pin and self.new.library.is_output(cell, other_pin):
                raise ValueError(f"{driver} has a second output {other_pin}")
        self.cells.append((instance, cell, connections, driver))
        return output


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the frozen routed design")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cell functions")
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

    # Registers of the changed netlist that the database lacks
    registers = [name for name, cell in changed_netlist.cells.items() if is_sequential(cell)]
    added = [name for name in registers if name not in base_netlist.cells]
    removed = [name for name, cell in base_netlist.cells.items()
               if is_sequential(cell) and name not in changed_netlist.cells]
    if removed:
        raise ValueError(f"registers removed by the change: {removed[:10]}")

    # A register changes when its cone reads a new register. The proof of the
    # patched layout against the changed RTL fails if any other did.
    new_outputs = {}
    patch = Patch(new, base, arguments.prefix)
    for name in added:
        outputs = [pin for pin in changed_netlist.pins[name] if library.is_output(changed_netlist.cells[name], pin)]
        if outputs != ["QN"]:
            raise ValueError(f"{name}: new register with outputs {outputs}")
        new_outputs[name] = f"{arguments.prefix}_net_q{len(new_outputs)}"

    def reads_new(net):
        stack = [new.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name = new.boundary(current)
            if name is not None:
                if name.startswith("register:") and name.split(":", 1)[1].rsplit("/", 1)[0] in added:
                    return True
                continue
            stack.extend(n for _, n in new.fanin(current))
        return False

    changed = []
    for name in registers:
        if name in added:
            continue
        cell = changed_netlist.cells[name]
        for pin, net in changed_netlist.pins[name].items():
            if library.is_output(cell, pin) or pin in ("CLK", "clk"):
                continue
            if reads_new(net):
                changed.append((name, pin, net))
    for port, kind in changed_netlist.ports.items():
        if kind == "output" and reads_new(port):
            raise ValueError(f"output port {port} reads a new register; not handled")

    # Cones
    reconnect = []
    for name, pin, net in changed:
        reconnect.append((name, pin, patch.map(net, new_outputs)))
    registers_out = []
    for name in added:
        cell = changed_netlist.cells[name]
        data = patch.map(changed_netlist.pins[name]["D"], new_outputs)
        clock = new.resolve(changed_netlist.pins[name]["CLK"])
        module = name.rsplit(".", 1)[0]
        neighbours = sorted(other for other in registers
                            if other not in added and other.rsplit(".", 1)[0] == module
                            and changed_netlist.cells[other] == cell
                            and new.resolve(changed_netlist.pins[other]["CLK"]) == clock)
        if not neighbours:
            raise ValueError(f"{name}: no register of {module} on the same clock")
        registers_out.append((name, cell, data, new_outputs[name], neighbours))

    with open(arguments.output, "w") as handle:
        handle.write(f"# Written by flow/eco_cones.py from {arguments.changed}. Do not edit.\n")
        handle.write(f"set eco_cells {{\n")
        for instance, cell, connections, source in patch.cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"    {{{instance} {cell} {{{pins}}} {{{source}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for name, pin, net in reconnect:
            handle.write(f"    {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name, cell, data, output, neighbours in registers_out:
            handle.write(f"    {{{{{name}}} {cell} {{{data}}} {{{output}}} {tcl_list(neighbours)}}}\n")
        handle.write("}\n")

    print(f"eco cones: {len(added)} new registers, {len(changed)} changed register inputs")
    for name, pin, net in changed:
        print(f"  changed {name} {pin}")
    print(f"eco cones: {len(patch.cells)} cells copied, {patch.reused} nets taken from the database")
    for instance, cell, connections, source in patch.cells:
        print(f"  {instance:10s} {cell:24s} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
