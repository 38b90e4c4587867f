#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py : abstract against a released abstract's die and pins
# ==============================================================================
"""Usage: check_abstract.py ABSTRACT.lef REFERENCE.lef

The block's SIZE must equal the reference's, and every pin must have the
reference's name, direction and shapes, each a layer and a rectangle. Supply
pins are left out, since the supply mesh is the grid's and not a signal
pin's. Prints one line for each rule and exits with 1 if any fails.
"""

import re
import sys
from pathlib import Path

TOLERANCE = 0.0005       # um, half the LEF database step

failures = []


def report(rule, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'}  {rule}{'  ' + detail if detail else ''}")
    if not ok:
        failures.append(rule)


def read_abstract(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.MULTILINE)
    if len(macros) != 1:
        sys.exit(f"check_abstract.py: {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"check_abstract.py: no SIZE in {path}")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.MULTILINE)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.MULTILINE)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    sys.exit(f"check_abstract.py: unparsed shape of pin {name} in {path}: {line.strip()}")
                shapes.append((layer, *(float(value) for value in words[1:])))
            elif words and words[0] not in ("DIRECTION", "USE", "SHAPE", "PORT", "END"):
                sys.exit(f"check_abstract.py: unparsed line of pin {name} in {path}: {line.strip()}")
        if not shapes:
            sys.exit(f"check_abstract.py: pin {name} has no shape in {path}")
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        sys.exit(f"check_abstract.py: no signal pin in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def same_shapes(first, second):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(x - y) <= TOLERANCE for x, y in zip(a[1:], b[1:])) for a, b in zip(first, second))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    abstract, reference = sys.argv[1:]
    size, pins = read_abstract(abstract)
    reference_size, reference_pins = read_abstract(reference)

    report("die size", all(abs(a - b) <= TOLERANCE for a, b in zip(size, reference_size)),
           f"{size[0]:.3f} x {size[1]:.3f} um, {reference} {reference_size[0]:.3f} x {reference_size[1]:.3f} um")

    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    report("pin names", not missing and not extra,
           f"{len(pins)} pins, {len(reference_pins)} in {reference}"
           + (f", missing {' '.join(missing[:5])}" if missing else "")
           + (f", extra {' '.join(extra[:5])}" if extra else ""))

    common = sorted(set(pins) & set(reference_pins))
    turned = [name for name in common if pins[name][0] != reference_pins[name][0]]
    report("pin directions", not turned, " ".join(turned[:5]))
    moved = [name for name in common if not same_shapes(pins[name][1], reference_pins[name][1])]
    report("pin layers and rectangles", not moved,
           "; ".join(f"{name} {pins[name][1][0][0]} {pins[name][1][0][1:]} against "
                     f"{reference_pins[name][1][0][0]} {reference_pins[name][1][0][1:]}" for name in moved[:3]))

    print(f"{'PASS' if not failures else 'FAIL'}  abstract {abstract} against {reference}, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
