#!/usr/bin/env python3
# ============================================================================
# mutant_hints.py : files of the sequential proof of one sign-off mutant
# ============================================================================
"""Two steps of the proofs of tools/mutant_proof.mk.

rename: the mutant's gate-level netlist with the mutated register under a
name of its own, NET_m (and each --cell instance as CELL_m), so that the
proof pairs it with the RTL's only through the relation of the hints, not
by name.

    python3 scripts/mutant_hints.py rename --net u_pass_sequencer.shift IN.v OUT.v

hints: the relation file of the proof from a template, in which
{A:NET} stands for the register of the reference that drives NET, written as
A:@q:CELL[MSB:0], and {A:NET[M:L]} for bits M to L of it. The template holds the relation in the words and inv lines
of the checker's hint files.

    python3 scripts/mutant_hints.py hints --reference ref.v TEMPLATE OUT
"""

import argparse
import pathlib
import re
import sys


def rename(args):
    text = args.input.read_text()
    net = args.net
    last = net.split(".")[-1]
    escaped = re.escape("\\" + net)
    count_net = len(re.findall(escaped + r" ", text))
    if count_net == 0:
        sys.exit(f"mutant_hints: no net \\{net} in {args.input}")
    # Cells whose output drives the net
    cells = set()
    for match in re.finditer(r"\n  \\\$_[A-Z0-9_]+_ +\\(\S+) +(?:/\*[^*]*\*/ +)?\(((?:\n    [^\n]*)+)\n  \);", text):
        if re.search(r"\.Q\(" + escaped + r" (\[\d+\])?\)", match.group(2)):
            cells.add(match.group(1))
    if not cells:
        sys.exit(f"mutant_hints: no flip-flop drives \\{net} in {args.input}")
    for cell in sorted(cells, key=len, reverse=True):
        if f"{last}_reg" in cell:
            new = cell.replace(f"{last}_reg", f"{last}_m_reg")
        elif cell.endswith(last):
            new = cell + "_m"
        else:
            sys.exit(f"mutant_hints: cell {cell} does not carry the name {last}")
        text = text.replace("\\" + cell + " ", "\\" + new + " ")
    text = re.sub(escaped + r" ", lambda _: "\\" + net + "_m ", text)
    for cell in args.cell:
        if text.count("\\" + cell + " ") != 1:
            sys.exit(f"mutant_hints: no single instance \\{cell} in {args.input}")
        text = text.replace("\\" + cell + " ", "\\" + cell + "_m ")
    args.output.write_text(text)
    print(f"renamed \\{net} ({count_net} uses) and {len(cells)} flip-flops to *_m in {args.output}")


def hints(args):
    reference = args.reference.read_text()
    drivers = {}
    for match in re.finditer(r"\\\$(?:a|s)?dffe?\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", reference, re.S):
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(1))
        q = re.search(r"\.Q\(\\(\S+) \)", match.group(3))
        if width and q:
            drivers[q.group(1)] = (match.group(2), int(width.group(1)))

    def place(match):
        net, bits = match.group(1), match.group(2)
        if net not in drivers:
            sys.exit(f"mutant_hints: no register of {args.reference} drives {net}")
        cell, width = drivers[net]
        return f"A:@q:{cell}{bits or f'[{width - 1}:0]'}"

    text = re.sub(r"\{A:([^}]+?)(\[\d+:\d+\])?\}", place, args.template.read_text())
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"hints {args.output} from {args.template}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("rename")
    one.add_argument("--net", required=True)
    one.add_argument("--cell", action="append", default=[], help="an instance that also gets the suffix _m")
    one.add_argument("input", type=pathlib.Path)
    one.add_argument("output", type=pathlib.Path)
    two = commands.add_parser("hints")
    two.add_argument("--reference", type=pathlib.Path, required=True)
    two.add_argument("template", type=pathlib.Path)
    two.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    rename(args) if args.command == "rename" else hints(args)


if __name__ == "__main__":
    main()
