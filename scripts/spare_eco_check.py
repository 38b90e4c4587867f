#!/usr/bin/env python3
# ==============================================================================
# spare_eco_check.py : held layers and nets of a metal ECO
# ==============================================================================
"""Compare the final DEF of a metal-only ECO with the DEF it started from.

Every net outside the changed list must keep its entry, connections and
wires, and every shape on the held layers must stay, in any net. The
components, pins and special nets must be identical.
"""

import argparse
import re
import sys
from collections import Counter

from layout_reader import LayoutError, open_text, section

HELD_LAYERS = "M6 M7 M8 M9 V5 V6 V7 V8"
LABELS = {"COMPONENTS": "components", "PINS": "pins", "SPECIALNETS": "special nets"}


def entries(body):
    """Statements of a NETS or SPECIALNETS section by net name."""
    found = {}
    for entry in re.split(r"\n\s*- ", "\n" + body)[1:]:
        entry = entry.strip()
        found[entry.split(None, 1)[0]] = entry
    return found


def via_layers(text, path):
    """Layers of each via that the DEF defines."""
    vias = {}
    if not re.search(r"^\s*VIAS\s", text, re.MULTILINE):
        return vias
    _, body = section(text, "VIAS", path)
    for entry in re.split(r"\n\s*- ", "\n" + body)[1:]:
        name = entry.split(None, 1)[0]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+\s*RECT\s+(\S+)", entry))
    return vias


def layers_of_via(name, vias):
    if name in vias:
        return vias[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return {f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"}
    raise LayoutError(f"unknown via {name}")


WIRE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\s+|\bNEW\s+")
KEYWORDS = {"(", ")", "*", "RECT", "+", "SHAPE", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}


def wire_shapes(entry, vias):
    """(layers, text) of each routing element, with every '*' spelt out."""
    shapes = []
    for piece in WIRE_START.split(entry.rstrip(";"))[1:]:
        words = piece.split()
        layers = {words[0]}
        last = None
        spelt = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(" and words[index + 1] != "*" and "RECT" in spelt[-1:]:
                spelt.extend(words[index:index + 6])
                index += 6
                continue
            if word == "(":
                end = words.index(")", index)
                point = words[index + 1:end]
                if last is not None:
                    point = [last[n] if value == "*" else value for n, value in enumerate(point[:2])] + point[2:]
                last = point
                spelt.extend(["("] + point + [")"])
                index = end + 1
                continue
            if re.fullmatch(r"[MV]\d+|Pad", word):
                layers.add(word)
            elif word not in KEYWORDS and not re.fullmatch(r"-?\d+", word) and index > 0 \
                    and words[index - 1] not in ("SHAPE", "MASK", "TAPERRULE", "STYLE", "+"):
                layers |= layers_of_via(word, vias)
            spelt.append(word)
            index += 1
        shapes.append((layers, " ".join(spelt)))
    return shapes


def held_shapes(nets, vias, held):
    """Per held layer, the multiset of (net, shape) that reach it."""
    found = {layer: Counter() for layer in held}
    for name, entry in nets.items():
        for layers, text in wire_shapes(entry, vias):
            for layer in layers & set(held):
                found[layer][(name, text)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout the ECO started from")
    parser.add_argument("final", help="DEF of the ECO's layout")
    parser.add_argument("changed", help="changed nets, one a line, the name first")
    parser.add_argument("--held", default=HELD_LAYERS, help=f"layers that must not change (default: {HELD_LAYERS})")
    arguments = parser.parse_args()
    held = arguments.held.split()

    changed = set()
    for line in open_text(arguments.changed).splitlines():
        if line.strip():
            changed.add(line.split("\t")[0])

    texts = {which: open_text(getattr(arguments, which)) for which in ("start", "final")}

    def body(which, name):
        return section(texts[which], name, getattr(arguments, which))

    failures = []

    def compare_section(name):
        count, start = body("start", name)
        _, final = body("final", name)
        same = start == final
        print(f"{LABELS[name]:<18s}{count:>8d}  {'identical' if same else 'DIFFERENT'}")
        if not same:
            failures.append(f"{name} section differs")

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        compare_section(name)

    start_nets = entries(body("start", "NETS")[1])
    final_nets = entries(body("final", "NETS")[1])
    kept = [name for name in start_nets if name not in changed]
    differing = [name for name in kept if start_nets[name] != final_nets.get(name)]
    extra = sorted(set(final_nets) - set(start_nets) - changed)
    print(f"{'nets unchanged':<18s}{len(kept) - len(differing):>8d}  of {len(kept)} identical")
    print(f"{'nets changed':<18s}{len(changed):>8d}  of them new {len(changed - set(start_nets))}")
    if differing:
        failures.append(f"{len(differing)} nets outside the changed list differ: {' '.join(differing[:10])}")
    if extra:
        failures.append(f"{len(extra)} nets are new but not in the changed list: {' '.join(extra[:10])}")

    vias = via_layers(texts["start"], arguments.start)
    vias.update(via_layers(texts["final"], arguments.final))
    start_special = entries(body("start", "SPECIALNETS")[1])
    final_special = entries(body("final", "SPECIALNETS")[1])
    before = held_shapes({**start_nets, **{f"special {n}": e for n, e in start_special.items()}}, vias, held)
    after = held_shapes({**final_nets, **{f"special {n}": e for n, e in final_special.items()}}, vias, held)
    for layer in held:
        same = before[layer] == after[layer]
        count = sum(before[layer].values())
        print(f"{'held ' + layer:<18s}{count:>8d}  shapes {'identical' if same else 'DIFFERENT'}")
        if not same:
            gone = before[layer] - after[layer]
            added = after[layer] - before[layer]
            names = sorted({name for name, _ in gone} | {name for name, _ in added})
            failures.append(f"{layer}: {sum(gone.values())} shapes gone, {sum(added.values())} added, "
                            f"nets {' '.join(names[:10])}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("PASS" if not failures else f"FAIL  {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        sys.exit(f"spare_eco_check: {error}")
