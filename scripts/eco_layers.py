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
    return 0


if __name__ == "__main__":
    sys.exit(main())
