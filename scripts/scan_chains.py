#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : chain lengths and polarity of a stitched netlist
# ==============================================================================
"""Usage: scan_chains.py NETLIST.v CHAINS PLUSARGS_OUT

Follows each chain from scan_in[c] through SI and QN of the scan flops, and
through the buffers, inverters and delay cells that repair put between them,
to scan_out[c]. Writes the length and polarity of each chain as plusargs of
the shift testbench, and exits with 1 where a chain cannot be followed.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


class NetlistError(Exception):
    pass


def net_name(text):
    """Canonical name of a connection: escapes and spaces dropped."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(.*?\)\s*;(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, one flat module expected")
    body = modules[0][1]

    loads = defaultdict(list)
    drivers = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            continue
        if head == "assign":
            match = re.fullmatch(rf"assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|\d+'[bh][01xXzZ])", statement)
            if not match:
                raise NetlistError(f"{path}: unparsed assignment: {statement[:120]}")
            target, source = net_name(match.group(1)), net_name(match.group(2))
            cells[f"assign {target}"] = "ASSIGN"
            loads[source].append((f"assign {target}", "A"))
            drivers[(f"assign {target}", "Y")] = target
            continue
        match = re.fullmatch(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)", statement, re.DOTALL)
        if not match:
            raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
        master, instance, pins = match.group(1), net_name(match.group(2)), match.group(3)
        cells[instance] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if not net:
                continue
            net = net_name(net)
            if pin in ("QN", "Y", "GCLK", "Q", "H", "L"):
                drivers[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))
    return cells, loads, drivers


def reach(net, cells, loads, drivers):
    """Nets that carry net through repeaters and inverters, with their polarity."""
    found = {net: 0}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for instance, pin in loads.get(current, []):
            master = cells[instance]
            inverting = bool(INVERTER.match(master))
            if pin != "A" or not (master == "ASSIGN" or inverting or REPEATER.match(master)):
                continue
            output = drivers.get((instance, "Y"))
            if output and output not in found:
                found[output] = found[current] ^ inverting
                frontier.append(output)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    netlist, chains, plusargs_out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    cells, loads, drivers = read_netlist(netlist)
    scan_flops = {name for name, master in cells.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        raise NetlistError(f"{netlist}: no scan flop")

    # A spare scan flop has its clock on a tie net and belongs to no chain.
    tie_nets = {net for (instance, pin), net in drivers.items() if cells[instance].startswith("TIE")}
    clock_net = {instance: net for net, pins in loads.items() for instance, pin in pins if pin == "CLK"}
    tied = {flop for flop in scan_flops if clock_net.get(flop) in tie_nets}
    scan_flops -= tied
    if tied:
        print(f"INFO  {len(tied)} scan flops with the clock on a tie net, in no chain")

    # ==========================================================================
    # Chains
    # ==========================================================================

    chained = set()
    plusargs = [f"+chains={chains}"]
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'polarity':>9}")
    for chain in range(chains):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net, flops, inverters, problem = scan_in, 0, 0, None
        while True:
            carried = reach(net, cells, loads, drivers)
            inputs = [(instance, carried[link]) for link in carried for instance, pin in loads.get(link, [])
                      if pin == "SI" and instance in scan_flops]
            if scan_out in carried and not inputs:
                inverters += carried[scan_out]
                break
            if len(inputs) != 1:
                problem = f"{len(inputs)} scan inputs after {flops} flops on net {net}"
                break
            flop, polarity = inputs[0]
            if flop in chained:
                problem = f"{flop} is in two chains or a loop"
                break
            chained.add(flop)
            flops += 1
            inverters += polarity
            net = drivers.get((flop, "QN"))
            if net is None:
                problem = f"{flop} drives nothing from QN"
                break
        if problem or flops == 0:
            print(f"FAIL  chain {chain} from {scan_in} to {scan_out}: {problem or 'no flop'}")
            failures += 1
            continue

        # Each SDFH inverts, and so may repair's inverters between them.
        invert = (flops + inverters) % 2
        print(f"{chain:5d} {flops:6d} {inverters:9d} {'inverted' if invert else 'true':>9}")
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={invert}"]

    left_out = len(scan_flops - chained)
    if left_out:
        print(f"FAIL  {left_out} of {len(scan_flops)} scan flops in no chain")
        failures += 1
    if failures:
        return 1
    Path(plusargs_out).write_text("\n".join(plusargs) + "\n")
    print(f"{len(chained)} scan flops in {chains} chains, plusargs in {plusargs_out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL  scan_chains.py: {error}")
        sys.exit(1)
