#!/usr/bin/env python3
# ==============================================================================
# endpoint_classes.py : failing setup endpoints by class
# ==============================================================================
"""Usage: endpoint_classes.py ENDPOINTS.tsv [--rst OUT.rst]

Reads the table of scripts/endpoint_paths.tcl and prints, for each class of
the analysis, the failing endpoints, worst slack, total negative slack and
the worst path. Fails on an unreadable row or on an endpoint of no class.
"""

import re
import sys

# Class, then patterns on the endpoint and on the startpoint. The first class
# whose patterns match wins, so ports and SRAMs come before the units.
CLASSES = [
    ("capture port", r"^cap_", None),
    ("capture port", None, r"^cap_"),
    ("seed port", r"^seed_", None),
    ("seed port", None, r"^seed_"),
    ("AXI port", r"^s_axi_", None),
    ("AXI port", None, r"^s_axi_"),
    ("SRAM input", r"u_macro/", None),
    ("SRAM output", None, r"u_macro/"),
    ("accumulate loop", r"u_lane\.sum_", None),
    ("lane product", r"u_lane\.product_", None),
    ("sample or stall broadcast", r"u_cluster\.", None),
    ("sample or stall broadcast", r"^(sample_|stall|broadcast)", None),
    ("delay line", r"^u_delay_line\.", None),
    ("pass sequencer", r"^u_pass_sequencer\.", None),
    ("normalizer and seed streamer", r"^u_(normalizer|seed_streamer)\.", None),
    ("register file", r"^u_axi_regs\.", None),
    ("capture writer", r"^u_capture_writer\.", None),
    ("SRAM wrapper", r"^u_(tx|rx|coef)\d\.", None),
    ("other", r".", None),
]


def classify(endpoint, startpoint):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern and not re.search(end_pattern, endpoint):
            continue
        if start_pattern and not re.search(start_pattern, startpoint):
            continue
        return name
    return None


def main():
    arguments = sys.argv[1:]
    rst = None
    if "--rst" in arguments:
        index = arguments.index("--rst")
        rst = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 1:
        sys.exit(__doc__)

    rows = {}
    with open(arguments[0]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "endpoint", "startpoint"]:
            sys.exit(f"FAIL  {arguments[0]} is not an endpoint table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
                endpoint, startpoint = fields[1], fields[2]
            except (ValueError, IndexError):
                sys.exit(f"FAIL  unparsed line {number}: {line.strip()}")
            name = classify(endpoint, startpoint)
            rows.setdefault(name, []).append((slack, endpoint, startpoint))

    lines = []
    total = sum(len(members) for members in rows.values())
    lines.append(f"{'class':<30} {'endpoints':>9} {'WNS ps':>9} {'TNS ps':>11}  worst path")
    order = [name for name, _, _ in CLASSES]
    for name in sorted(rows, key=lambda item: order.index(item)):
        members = sorted(rows[name])
        worst = members[0]
        tns = sum(min(slack, 0.0) for slack, _, _ in members)
        lines.append(f"{name:<30} {len(members):>9} {worst[0]:>9.1f} {tns:>11.1f}  {worst[2]} -> {worst[1]}")
    lines.append(f"{'all':<30} {total:>9}")
    print("\n".join(lines))

    if rst:
        with open(rst, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
