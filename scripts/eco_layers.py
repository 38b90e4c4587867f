#!/usr/bin/env python3
# ============================================================================
# eco_layers.py : layers of the nets that an ECO routed again
# ============================================================================

import re
import sys
from collections import Counter


def net_routes(path):
    """Routing text of every regular net of a DEF, by net name."""
    routes = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0]
        routes[name] = entry.rstrip().rstrip(";")
    return routes


# A via named VIAxy joins Mx and My, and its cut layer is Vx.
def layers(route):
    found = set(re.findall(r"\b(M\d)\b", route))
    found |= {"V" + via for via in re.findall(r"\bVIA(\d)\d", route)}
    return found


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def shapes(route):
    """Wire segments, vias and patches of a route, each keyed by its layer."""
    found = Counter()
    body = route.split("+ ROUTED", 1)[1] if "+ ROUTED" in route else ""
    for element in re.split(r"\bNEW\b", body):
        words = element.split()
        if not words or not re.fullmatch(r"M\d", words[0]):
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(element.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else x, last[1] if y == "*" else y))
        for start, end in zip(points, points[1:]):
            found[(layer, "wire", start, end)] += 1
        patch = re.search(r"RECT\s*\(([^)]*)\)", element)
        if patch and points:
            found[(layer, "patch", points[-1], patch.group(1).strip())] += 1
        via = re.search(r"\bVIA(\d)(\d)\b", element)
        if via and points:
            found[("V" + via.group(1), "via", points[-1], via.group(0))] += 1
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("Usage: eco_layers.py START.def ECO.def")
    before = net_routes(sys.argv[1])
    after = net_routes(sys.argv[2])
    changed = [name for name in after if before.get(name) != after[name]]
    removed = [name for name in before if name not in after]
    used = Counter()
    for name in changed + removed:
        for layer in layers(after.get(name, "")) | layers(before.get(name, "")):
            used[layer] += 1
    added = [name for name in changed if name not in before]
    print(f"nets with changed wiring {len(changed)}, of them new {len(added)}, nets removed {len(removed)}")
    print("layer  nets whose wiring changed on or through it")
    order = sorted(used, key=lambda layer: (layer[0], int(re.sub(r"\D", "", layer) or 0)))
    for layer in order:
        print(f"{layer:6s} {used[layer]:5d} nets")

    # Shapes that the changed nets lost and gained on each layer
    gone = Counter()
    new = Counter()
    for name in changed + removed:
        old_shapes = shapes(before.get(name, ""))
        new_shapes = shapes(after.get(name, ""))
        for shape, count in (old_shapes - new_shapes).items():
            gone[shape[0]] += count
        for shape, count in (new_shapes - old_shapes).items():
            new[shape[0]] += count
    print("layer  shapes removed  shapes added")
    for layer in sorted(set(gone) | set(new), key=lambda layer: (layer[0], int(layer[1:]))):
        print(f"{layer:6s} {gone[layer]:14d} {new[layer]:13d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
