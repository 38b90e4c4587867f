#!/usr/bin/env python3
# ==============================================================================
# ir_table.py : IR drop of each bump array position
# ==============================================================================
"""Usage: ir_table.py SIGNOFF_DIR..

Prints the IR drop of each rail from the report.json of each sign-off run,
the first taken as the array as stated and the others named by the shift in
their folder's name (..._X_Y). Fails on a missing report or IR item.
"""

import json
import re
import sys
from pathlib import Path


def drops(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        sys.exit(f"ir_table.py: no {report}")
    items = json.loads(report.read_text()).get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = (float(value.group(1)), item["status"])
    if set(found) != {"VDD", "VSS"}:
        sys.exit(f"ir_table.py: {report} has no IR drop of both rails")
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    rows = []
    for index, folder in enumerate(sys.argv[1:]):
        shift = re.search(r"_(\d+)_(\d+)$", folder)
        name = "0, 0" if index == 0 else f"{shift.group(1)}, {shift.group(2)}" if shift else folder
        rows.append((name, drops(folder)))

    rule = "  ".join("=" * width for width in (12, 10, 10, 6))
    print(rule)
    print(f"{'Shift um':12}  {'VDD %':>10}  {'VSS %':>10}  {'Status':6}")
    print(rule)
    for name, found in rows:
        status = "pass" if all(found[rail][1] == "pass" for rail in found) else "FAIL"
        print(f"{name:12}  {found['VDD'][0]:10.2f}  {found['VSS'][0]:10.2f}  {status:6}")
    print(rule)
    worst = max(rows, key=lambda row: max(value for value, _ in row[1].values()))
    print(f"worst  {worst[0]} um: VDD {worst[1]['VDD'][0]:.2f}%, VSS {worst[1]['VSS'][0]:.2f}%")
    return 0 if all(all(s == "pass" for _, s in found.values()) for _, found in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
