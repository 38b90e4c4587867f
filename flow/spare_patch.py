#!/usr/bin/env python3
# ==============================================================================
# spare_patch.py : metal-only change built from the spare cells
# ==============================================================================
"""Usage: spare_patch.py BASE.v CHANGED.v --lib LIBERTY.. [--register REGEX..]
                      [--cones CONES.v] --plan PLAN.tsv --def BASE.def --lef LEF..
                      --synthesize COMMAND --prefix NAME --out DIR

Finds the input cones of the registers that --register names in the
synthesized netlist of the changed RTL (CHANGED.v), and takes every net of
them that the routed layout (BASE.v, BASE.def) already computes. CONES.v
gives other next states as a module over nets of the layout, whose kept
wires are taken from the layout likewise. The rest is built from the spare
types of the plan alone with COMMAND (run as COMMAND CONE.v TOP OUT_DIR
CELLS..), and each cell so built gets a spare of the plan, nearest first and
one to one. Writes DIR/patch.tcl for the layout stage, DIR/cells.tsv and
DIR/cone.v.
"""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "scripts"))

from eco_cones import Library, Logic, Netlist, Patch, is_physical, is_sequential, vectors_for  # noqa: E402
from eco_layers import layers, net_routes  # noqa: E402
import spare_replay  # noqa: E402

SPARE = re.compile(r"spare_c\d+_r\d+_g\d+_")
TIE = re.compile(r"TIE(HI|LO)")
SAMPLES = 4096
BIASES = np.array([0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98])
PROOF_SECONDS = 60


class PatchError(Exception):
    pass


# ==============================================================================
# Netlists without the spares
# ==============================================================================

def without_spares(netlist):
    """Spare cells aside, so that the start holds the same registers as the
    changed netlist. Their names and masters are returned."""
    spares = {name: netlist.cells[name] for name in netlist.cells if SPARE.match(name)}
    for name in spares:
        del netlist.cells[name]
        del netlist.pins[name]
    return spares


# ==============================================================================
# Random values of the boundaries
# ==============================================================================

# Bits of one bus or of one register share a density of ones in each sample,
# so that a decode of all zeros or all ones is reached as often as a single
# bit. Densities and values are seeded by the names alone.
class Samples(dict):
    def __missing__(self, name):
        group = re.sub(r"\[\d+\]", "", name)
        density = np.random.default_rng(seed(group)).choice(BIASES, SAMPLES)
        value = np.random.default_rng(seed(name)).random(SAMPLES) < density
        self[name] = value
        return value


def seed(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")


def full_support(logic, net, cache):
    net = logic.resolve(net)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        name = logic.boundary(current)
        if name is not None:
            cache[current] = frozenset([name])
            stack.pop()
            continue
        inputs = [input_net for _, input_net in logic.fanin(current)]
        missing = [input_net for input_net in inputs if input_net not in cache]
        if missing:
            stack.extend(missing)
            continue
        total = set()
        for input_net in inputs:
            total |= cache[input_net]
        cache[current] = frozenset(total)
        stack.pop()
    return cache[net]


# ==============================================================================
# Proof of two nets
# ==============================================================================

def smt_name(prefix, net):
    return "|" + prefix + ":" + net.replace("|", "_").replace("\\", "_") + "|"


def smt_expression(tree, pins):
    kind, value = tree
    if kind == "pin":
        return pins[value]
    if kind == "const":
        return "true" if value == "1" else "false"
    if kind == "not":
        return f"(not {smt_expression(value, pins)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} " + " ".join(smt_expression(term, pins) for term in value) + ")"


class Prover:
    """Proves by z3 that a net of one netlist equals one of the other, over
    the same boundaries, or equals its complement."""

    def __init__(self, functions):
        self.functions = functions
        self.proofs = 0
        self.refuted = 0

    def cone(self, logic, prefix, net, lines, boundaries, seen):
        stack = [logic.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name = logic.boundary(current)
            lines.append(f"(declare-const {smt_name(prefix, current)} Bool)")
            if name is not None:
                if name.startswith("constant:"):
                    value = "true" if name.endswith("1") else "false"
                else:
                    boundaries.add(name)
                    value = smt_name("b", name)
                lines.append(f"(assert (= {smt_name(prefix, current)} {value}))")
                continue
            instance, pin = logic.driver[current]
            cell = logic.netlist.cells[instance]
            inputs = logic.fanin(current)
            tree = self.functions(cell, pin, [input_pin for input_pin, _ in inputs])
            pins = {input_pin: smt_name(prefix, input_net) for input_pin, input_net in inputs}
            lines.append(f"(assert (= {smt_name(prefix, current)} {smt_expression(tree, pins)}))")
            stack.extend(input_net for _, input_net in inputs)

    def equal(self, new, new_net, base, base_net, inverted):
        lines = []
        boundaries = set()
        self.cone(new, "n", new_net, lines, boundaries, set())
        self.cone(base, "s", base_net, lines, boundaries, set())
        header = [f"(declare-const {smt_name('b', name)} Bool)" for name in sorted(boundaries)]
        left = smt_name("n", new.resolve(new_net))
        right = smt_name("s", base.resolve(base_net))
        goal = f"(assert (= {left} {right}))" if inverted else f"(assert (not (= {left} {right})))"
        declarations = [line for line in lines if line.startswith("(declare-const")]
        assertions = [line for line in lines if not line.startswith("(declare-const")]
        text = "\n".join(header + declarations + assertions + [goal, "(check-sat)"]) + "\n"
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write(text)
            path = handle.name
        try:
            result = subprocess.run(["z3", f"-T:{PROOF_SECONDS}", path], capture_output=True, text=True)
        except OSError as error:
            raise PatchError(f"cannot run z3: {error}")
        finally:
            os.unlink(path)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            raise PatchError(f"z3 gave no answer for {new_net} against {base_net}: {answer or result.stderr.strip()}")
        self.proofs += 1
        if answer == "sat":
            self.refuted += 1
        return answer == "unsat"


# ==============================================================================
# Cones with nets of the start taken where proved equal
# ==============================================================================

class SparePatch(Patch):
    """A net of the changed netlist is taken from the start when an exhaustive
    comparison over at most 20 boundaries, or else equal samples of every
    boundary and a proof, show the same function or its complement."""

    def __init__(self, new, base, prefix, prover, forbidden, held):
        super().__init__(new, base, prefix)
        self.prover = prover
        self.forbidden = forbidden
        self.held = held
        self.samples = Samples()
        self.base_memo = {}
        self.new_memo = {}
        self.base_support = {}
        self.new_support = {}
        self.by_sample = {}
        for net in base.driver:
            if base.boundary(net) is not None or net in forbidden:
                continue
            support = full_support(base, net, self.base_support)
            if len(support) <= base.limit:
                continue
            values = base.value(net, self.samples, self.base_memo)
            self.by_sample.setdefault((support, values.tobytes()), []).append((net, False))
            self.by_sample.setdefault((support, (~values).tobytes()), []).append((net, True))

    def match(self, net):
        support = self.new.support(net)
        if support and not any(name.startswith("undriven:") for name in support):
            candidates = [candidate for candidate in self.by_support.get(support, []) if candidate not in self.held]
            if candidates:
                vectors = vectors_for(support)
                target = self.new.value(net, vectors, {})
                memo = {}
                for inverted in (False, True):
                    for candidate in candidates:
                        values = self.base.value(candidate, vectors, memo)
                        if np.array_equal(values, ~target if inverted else target):
                            return candidate, inverted
            return None, False
        support = full_support(self.new, net, self.new_support)
        if len(support) <= self.new.limit or any(name.startswith("undriven:") for name in support):
            return None, False
        values = self.new.value(net, self.samples, self.new_memo)
        for candidate, inverted in sorted(self.by_sample.get((support, values.tobytes()), [])):
            if candidate in self.held:
                continue
            if self.prover.equal(self.new, net, self.base, candidate, inverted):
                return candidate, inverted
        return None, False


    def base_net(self, name):
        net = super().base_net(name)
        if net in self.held:
            raise PatchError(f"{name} reaches the cone only on {net}, whose wiring uses a held layer")
        return net


# ==============================================================================
# Liberty functions
# ==============================================================================

def function_reader(liberty):
    cache = {}

    def functions(cell, pin, inputs):
        key = (cell, pin)
        if key not in cache:
            pins = spare_replay.library_cell(liberty, cell, cell)
            if "function" not in pins.get(pin, {}):
                raise PatchError(f"{cell}/{pin} has no function")
            cache[key] = spare_replay.parse_function(pins[pin]["function"], cell, inputs)
        return cache[key]

    return functions


# ==============================================================================
# Spares
# ==============================================================================

def read_pins(liberty, master):
    pins = spare_replay.library_cell(liberty, master, master)
    inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
    return inputs, outputs


# ==============================================================================
# Next states written over nets of the layout
# ==============================================================================

PORT = re.compile(r'\(\*\s*layout\s*=\s*"(\w+):([^"]+)"\s*\*\)\s*(input|output)\s+(?:logic\s+)?'
                  r'(?:\[(\d+):(\d+)\]\s+)?(\w+)')
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KEEP = re.compile(r"\(\*\s*keep\s*\*\)\s*(?:logic|wire)\s+(\w+)\s*;")


def read_cone_ports(path):
    """Module name and, for each bit of each port, its direction and the
    role of the layout net that it stands for."""
    text = spare_replay.read_text(path, "cone module")
    module = MODULE.search(text)
    if not module:
        raise PatchError(f"{path}: no module")
    ports = {}
    for role, name, direction, high, low, port in PORT.findall(text):
        if role not in ("D", "QN", "port"):
            raise PatchError(f"{path}: port {port} has the unknown role {role}")
        if high:
            bits = [(f"{port}[{bit}]", bit) for bit in range(int(low), int(high) + 1)]
        else:
            bits = [(port, None)]
        for bit_name, bit in bits:
            ports[bit_name] = (direction, role, name, bit)
    declared = len(re.findall(r"^\s*\(\*\s*layout", text, re.M))
    named = len({(direction, role, name, port) for role, name, direction, _, _, port in PORT.findall(text)})
    if declared != named:
        raise PatchError(f"{path}: {declared - named} layout ports not read")
    return module.group(1), ports


def register_named(netlist, name, bit):
    """The register of the layout with the given instance name, or the bit of
    a register written as NAME[bit]$..."""
    if bit is None and name in netlist.cells:
        return name
    stem = re.escape(name + (f"[{bit}]" if bit is not None else ""))
    found = [instance for instance in netlist.cells
             if re.fullmatch(stem + r"\$\w+", instance) and is_sequential(netlist.cells[instance])]
    if len(found) != 1:
        raise PatchError(f"{len(found)} registers of the layout are named {name}" + (f" bit {bit}" if bit is not None else ""))
    return found[0]


def layout_net(patch, netlist, role, name, bit):
    if role == "port":
        port = f"{name}[{bit}]" if bit is not None else name
        if port not in netlist.ports:
            raise PatchError(f"the layout has no port {port}")
        if netlist.ports[port] == "input":
            return Patch.base_net(patch, "port:" + port)
        return patch.base.resolve(port)
    register = register_named(netlist, name, bit)
    pins = netlist.pins[register]
    if role not in pins:
        raise PatchError(f"register {register} has no pin {role}")
    return register, patch.base.resolve(pins[role])


class Joined:
    """The layout's netlist with the cells of the cone module added, its
    inputs on the layout nets that they stand for."""

    def __init__(self, netlist, cone_cells, bound, prefix):
        self.ports = netlist.ports
        self.cells = dict(netlist.cells)
        self.pins = dict(netlist.pins)
        self.aliases = dict(netlist.aliases)
        for name, master, connections in cone_cells:
            instance = prefix + name
            self.cells[instance] = master
            self.pins[instance] = {pin: bound.get(net, prefix + net) for pin, net in connections.items()
                                   if net is not None}


def cone_cells_over_layout(arguments, liberty, library, base, patch_for, prover, base_netlist, forbidden, held,
                           allowed, command, out):
    """Cells of the cone module that the layout lacks, in the form of copied
    cells, with the register inputs that they drive."""
    top, ports = read_cone_ports(arguments.cones)
    folder = out / "cones"
    folder.mkdir(parents=True, exist_ok=True)
    spare_replay.synthesize(command, Path(arguments.cones).resolve(), top, folder, allowed)
    cone_netlist = Netlist(str(folder / "netlist.v"))
    cone_ports = cone_netlist.ports
    aliases = cone_netlist.aliases
    cone_cells = [(name, master, cone_netlist.pins[name]) for name, master in sorted(cone_netlist.cells.items())]
    wires = KEEP.findall(spare_replay.read_text(arguments.cones, "cone module"))

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    # Inputs on layout nets, outputs on the registers they replace
    bound = {}
    outputs = {}
    for port, (direction, role, name, bit) in ports.items():
        if cone_ports.get(port) != direction:
            if direction == "input" and port not in cone_ports:
                continue
            raise PatchError(f"{arguments.cones}: port {port} is not an {direction} of the synthesized module")
        found = layout_net(patch_for, base_netlist, role, name, bit)
        if direction == "input":
            bound[port] = found[1] if isinstance(found, tuple) else found
        else:
            if role != "D":
                raise PatchError(f"{arguments.cones}: output {port} must stand for a register's D")
            outputs[port] = found[0]

    # Kept wires that the layout computes already
    joined = Logic(Joined(base_netlist, cone_cells, bound, "cone/"), library, arguments.support_limit)
    matcher = SparePatch(joined, base, arguments.prefix, prover, forbidden, held)
    taken = {}
    for wire in sorted(wires):
        if resolve(wire) != wire:
            raise PatchError(f"{arguments.cones}: kept wire {wire} was joined to another net")
        candidate, inverted = matcher.match("cone/" + wire)
        state = "not in the layout"
        if candidate is not None:
            taken[wire] = (candidate, inverted)
            state = f"{'the complement of ' if inverted else ''}{candidate}"
        print(f"spare patch: kept wire {wire} is {state}")

    # Cells below the taken wires are dropped
    driver = {}
    for name, master, connections in cone_cells:
        for pin, net in connections.items():
            if net is not None and pin in read_pins(liberty, master)[1]:
                driver[resolve(net)] = (name, master, connections)
    copied = []
    done = {}

    def visit(net):
        net = resolve(net)
        if net in bound:
            if bound[net] in held:
                raise PatchError(f"{arguments.cones}: input {net} stands for {bound[net]}, whose wiring uses a held layer")
            return bound[net]
        if net in taken:
            candidate, inverted = taken[net]
            if not inverted:
                return candidate
            name = f"{arguments.prefix}_cone_not_{net}"
            if name not in done:
                done[name] = f"{arguments.prefix}_cone_{net}_n"
                copied.append((name, "INVx1_ASAP7_75t_L", {"A": candidate, "Y": done[name]}, "complement"))
            return done[name]
        if net not in driver:
            raise PatchError(f"{arguments.cones}: net {net} has no driver")
        name, master, connections = driver[net]
        if name in done:
            return done[name]
        output = f"{arguments.prefix}_{net}" if net in outputs else f"{arguments.prefix}_cone_{net}"
        done[name] = output
        pins = {}
        for pin, pin_net in connections.items():
            if pin_net is None:
                continue
            pins[pin] = output if resolve(pin_net) == net else visit(pin_net)
        copied.append((f"{arguments.prefix}_cone_{name}", master, pins, "cone"))
        return output

    outputs = {resolve(port): register for port, register in outputs.items()}
    reconnect = []
    for net, register in sorted(outputs.items()):
        reconnect.append((register, "D", visit(net)))
    return copied, reconnect


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Metal-only change built from the spare cells")
    parser.add_argument("base", help="netlist of the routed layout with its spares")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", default=[],
                        help="regular expression that matches whole names of registers whose cones are copied")
    parser.add_argument("--cones", help="module of next states written over nets of the layout")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synthesize", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="layers whose wiring must not change")
    parser.add_argument("--support-limit", type=int, default=20)
    arguments = parser.parse_args()
    command = shlex.split(arguments.synthesize)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlists and Liberty
    library = Library(arguments.lib)
    liberty = spare_replay.read_liberty(arguments.lib)
    base_netlist = Netlist(arguments.base)
    spares_in_netlist = without_spares(base_netlist)
    changed_netlist = Netlist(arguments.changed)
    for netlist in (base_netlist, changed_netlist):
        unknown = sorted({cell for cell in netlist.cells.values()
                          if cell not in library.outputs and not is_physical(cell)})
        if unknown:
            raise PatchError(f"cells without Liberty: {unknown[:10]}")
    base = Logic(base_netlist, library, arguments.support_limit)
    new = Logic(changed_netlist, library, arguments.support_limit)

    registers = sorted(name for name, cell in changed_netlist.cells.items() if is_sequential(cell))
    start_registers = sorted(name for name, cell in base_netlist.cells.items() if is_sequential(cell))
    if registers != start_registers:
        added = sorted(set(registers) - set(start_registers))
        removed = sorted(set(start_registers) - set(registers))
        raise PatchError(f"registers added {added[:10]} or removed {removed[:10]}: a spare change keeps them")

    # Spare plan and layout
    plan_text = spare_replay.read_text(arguments.plan, "spare plan")
    spares = spare_replay.read_plan(arguments.plan, plan_text, liberty)
    missing = [name for name, _, _, _ in spares if name not in spares_in_netlist]
    if missing:
        raise PatchError(f"{len(missing)} spares of the plan are not in {arguments.base}: {' '.join(missing[:5])}")
    allowed = sorted({master for _, master, _, _ in spares if not TIE.match(master) and not is_sequential(master)})
    masters = spare_replay.read_masters(arguments.lef)
    layout = spare_replay.read_layout(arguments.layout, masters)
    centres, nets = layout

    # Nets whose wiring uses a held layer are never joined to the cone
    held = set()
    if arguments.hold:
        for name, route in net_routes(arguments.layout).items():
            if layers(route) & set(arguments.hold):
                held.add(name.replace("\\", ""))
        print(f"spare patch: {len(held)} nets of the layout have wiring on {' '.join(arguments.hold)}")

    # Registers whose cones are copied, with their data inputs
    if not arguments.register and not arguments.cones:
        raise PatchError("no changed register: give --register or --cones")
    changed = []
    for pattern in arguments.register:
        names = [name for name in registers if re.fullmatch(pattern, name)]
        if not names:
            raise PatchError(f"no register matches {pattern}")
        for name in names:
            cell = changed_netlist.cells[name]
            for pin, net in sorted(changed_netlist.pins[name].items()):
                if not library.is_output(cell, pin) and pin not in ("CLK", "clk"):
                    changed.append((name, pin, net))

    # The start's own next state of a changed register is never taken for
    # the new one, which would make the change empty.
    forbidden = {base.resolve(base_netlist.pins[name][pin]) for name, pin, _ in changed}
    prover = Prover(function_reader(liberty))
    patch = SparePatch(new, base, arguments.prefix, prover, forbidden, held)
    reconnect = []
    for name, pin, net in changed:
        target = patch.map(net, {})
        current = base.resolve(base_netlist.pins[name][pin])
        if target == current:
            raise PatchError(f"{name}/{pin} computes what the start computes: not a changed register")
        reconnect.append((name, pin, target))
    copied = list(patch.cells)
    print(f"spare patch: {len(reconnect)} copied register inputs, {len(patch.cells)} cells copied, "
          f"{patch.reused} nets taken from the layout")

    # Next states written over the layout's nets
    if arguments.cones:
        cone_copied, cone_reconnect = cone_cells_over_layout(arguments, liberty, library, base, patch, prover,
                                                             base_netlist, forbidden, held, allowed, command, out)
        for register, _, _ in cone_reconnect:
            if any(register == name for name, _, _ in reconnect):
                raise PatchError(f"{register} is changed both by its copied cone and by {arguments.cones}")
        copied += cone_copied
        reconnect += cone_reconnect
        print(f"spare patch: {len(cone_reconnect)} register inputs from {arguments.cones}, "
              f"{len(cone_copied)} of its cells not in the layout")
    print(f"spare patch: {prover.proofs} proofs of equal nets, {prover.refuted} refuted")
    for instance, cell, _, source in copied:
        print(f"  copied {instance:24s} {cell:24s} from {source}")

    # Cone built from the spare types alone
    cells = [(instance, cell, " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items())), source)
             for instance, cell, connections, source in copied]
    top, verilog, size = spare_replay.build_cone(arguments.prefix, cells, reconnect, [], liberty)
    cone_path = out / "cone.v"
    cone_path.write_text(verilog)
    needed, seconds = spare_replay.synthesize(command, cone_path, top, out, allowed)
    netlist = spare_replay.read_netlist(out / "netlist.v", top, liberty)
    ports, wires, aliases, rebuilt_cells = netlist
    print(f"spare patch: cone of {size['inputs']} inputs and {size['outputs']} outputs, "
          f"{sum(needed.values())} spare cells after synthesis in {seconds:.2f} s")
    for net in size["taken"]:
        print(f"spare patch: {net} is taken from the layout")

    # Sites of the rebuilt cells and their spares
    added = {instance for instance, _, _, _ in cells}
    sites = spare_replay.place_cone(arguments.prefix, out / "netlist.v", netlist, liberty, layout, reconnect, [], added)
    masters_of = {name: master for name, master, _ in rebuilt_cells}
    rebuilt = [(name, masters_of[name], x, y) for name, ((x, y), _) in sorted(sites.items())]
    ranked = spare_replay.rank_spares(rebuilt, spares)
    radius = spare_replay.full_radius(ranked)
    if radius is None:
        short = Counter(master for _, master, _, _ in rebuilt)
        raise PatchError(f"no radius up to {spare_replay.RADIUS_LIMIT_NM / 1000:g} um gives every cell a spare: "
                         f"{dict(short)}")
    matching = spare_replay.match_spares(ranked, radius)

    # Nets of the patch: cone inputs are layout nets, cone outputs the nets
    # that the registers are moved to, and inner nets new ones.
    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    outputs = {net for _, _, net in reconnect}
    output_of = {resolve(net): net for net in outputs if resolve(net) != net}
    fresh = {}

    def patch_net(net):
        net = resolve(net)
        if ports.get(net) == "input" or net in size["taken"]:
            return net
        if net in outputs:
            return net
        if net in output_of:
            return output_of[net]
        if net not in fresh:
            fresh[net] = f"{arguments.prefix}_spare_net_{len(fresh) + 1}"
        return fresh[net]

    entries = []
    used = Counter()
    inputs_of = {}
    drives = {}
    spare_of = {}
    for name, master, connections in rebuilt_cells:
        inputs, cell_outputs = read_pins(liberty, master)
        pins = {}
        for pin in inputs + cell_outputs:
            net = connections.get(pin)
            if net is None:
                if pin in inputs:
                    raise PatchError(f"input {pin} of rebuilt cell {name} is open")
                continue
            pins[pin] = patch_net(net)
        inputs_of[name] = {pins[pin] for pin in inputs}
        drives[name] = {pins[pin] for pin in cell_outputs if pin in pins}
        spare_of[name] = spares[matching[name]]
        entries.append((spare_of[name][0], pins))
        used[master] += 1

    # Distance from each spare to the farthest pin that it drives: spares of
    # the cone and the moved registers
    moves = [(register, pin, patch_net(net)) for register, pin, net in reconnect]
    rows = []
    for name, master, x, y in rebuilt:
        spare, _, spare_x, spare_y = spare_of[name]
        points = [spare_of[other][2:] for other in inputs_of if drives[name] & inputs_of[other]]
        points += [centres[register] for register, _, net in moves if net in drives[name]]
        if not points:
            raise PatchError(f"rebuilt cell {name} drives nothing")
        distance = max(((point_x - spare_x) ** 2 + (point_y - spare_y) ** 2) ** 0.5 for point_x, point_y in points)
        offset = ((spare_x - x) ** 2 + (spare_y - y) ** 2) ** 0.5
        rows.append((name, master, spare, x / 1000, y / 1000, offset / 1000, distance / 1000))

    with open(out / "patch.tcl", "w") as handle:
        handle.write(f"# Written by flow/spare_patch.py from {arguments.changed}. Do not edit.\n")
        handle.write("set eco_spares {\n")
        for spare, pins in sorted(entries):
            text = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{spare} {{{text}}}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for register, pin, net in moves:
            handle.write(f"    {{{{{register}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset eco_ties {}\n")

    with open(out / "cells.tsv", "w") as handle:
        handle.write("cell\tmaster\tspare\tsite_x_um\tsite_y_um\tspare_offset_um\tload_distance_um\n")
        for name, master, spare, x, y, offset, distance in rows:
            handle.write(f"{name}\t{master}\t{spare}\t{x:.3f}\t{y:.3f}\t{offset:.3f}\t{distance:.3f}\n")

    print(f"spare patch: {len(rows)} spares used within {radius / 1000:g} um of their estimated sites")
    for master in sorted(used):
        print(f"  {master:24s} {used[master]:3d}")
    for name, master, spare, _, _, offset, distance in rows:
        print(f"  {name:10s} {master:22s} {spare:32s} {offset:6.2f} um from its site, loads within {distance:6.2f} um")
    for register, pin, net in moves:
        print(f"  moved {register}/{pin} to {net}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PatchError, spare_replay.ReplayError, ValueError) as error:
        sys.exit(f"spare_patch.py: {error}")
