#!/usr/bin/env python3
# ==============================================================================
# power_split.py : sign-off power of xei split by unit
# ==============================================================================
"""Usage: power_split.py FINAL.def LIMITS.toml WHOLE_RUN [LABEL=RUN ..] --lef LEF..
       power_split.py --config CONFIG.toml WINDOWS.log LABEL

Each RUN is the output folder of a sign-off run with its power check
(report.json and power/instances.tsv) on FINAL.def. WHOLE_RUN covers the
workload, the labelled ones windows of it. Cells are mapped to units by name
where synthesis kept the hierarchy, and otherwise by the registers and macros
that they feed. The script fails if a unit total misses the run's power_mw by
more than 1%, or the windows' energy misses the whole run's by more than 1%.

With --config it prints CONFIG with the power window LABEL (before, pass3 or
after) taken from the WINDOW lines of the workload run in WINDOWS.log.
"""

import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_reader import LayoutError, read_def, read_directions, read_nets, read_ports  # noqa: E402

TOLERANCE = 0.01
sys.setrecursionlimit(1000000)
CLUSTERS = 10
DEAD_FIRST = 2                                 # first cluster beyond tap 255 in pass 3

# Units in the order of the tables
UNITS = ([f"cluster {c}" for c in range(CLUSTERS)] +
         [f"delay line group {c}" for c in range(CLUSTERS)] +
         ["delay line head", "capture writer", "sequencer", "normalizer", "seed streamer",
          "AXI register file", "SRAM wrappers", "SRAM macros", "SRAM allowance", "clock tree",
          "clock divider and resets", "ports", "fill and taps"])

NAMED = {
    "u_capture_writer": "capture writer",
    "u_pass_sequencer": "sequencer",
    "u_normalizer": "normalizer",
    "u_seed_streamer": "seed streamer",
    "u_axi_regs": "AXI register file",
    "u_clock_divider": "clock divider and resets",
    "u_core_reset_sync": "clock divider and resets",
    "u_axi_reset_sync": "clock divider and resets",
    "u_core_reset_axi_sync": "clock divider and resets",
}
SRAMS = re.compile(r"u_(tx|rx|coef)\d?$")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ==============================================================================
# Units by name
# ==============================================================================

def named_unit(instance, master):
    if PHYSICAL.match(instance) or PHYSICAL_MASTER.match(master):
        return "fill and taps"
    top = instance.split(".", 1)[0]
    cluster = re.fullmatch(r"g_cluster\[(\d+)\]", top)
    if cluster and "." in instance:
        return f"cluster {cluster.group(1)}"
    if top == "u_delay_line" and "." in instance:
        group = re.match(r"u_delay_line\.g_group\[(\d+)\]\.", instance)
        return f"delay line group {group.group(1)}" if group else "delay line head"
    if SRAMS.match(top) and "." in instance:
        return "SRAM macros" if instance == f"{top}.u_macro" else "SRAM wrappers"
    if top in NAMED and "." in instance:
        return NAMED[top]
    return None


# ==============================================================================
# Units by connection
# ==============================================================================

def map_units(def_path, lefs):
    layout = read_def(def_path)
    masters = {name: master for name, master, *_ in layout["components"]}
    directions = read_directions(lefs)
    nets = read_nets(def_path)
    ports = read_ports(def_path)

    units = {name: named_unit(name, master) for name, master in masters.items()}
    sinks = defaultdict(list)                  # instance -> instances or ports that it drives
    drivers = defaultdict(list)                # instance -> instances or ports that drive it
    clock_drivers = set()
    for net, (use, pins) in nets.items():
        source, loads = None, []
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    source = ("PIN", pin)
                elif ports.get(pin) == "OUTPUT":
                    loads.append(("PIN", pin))
                else:
                    fail(f"port {pin} of net {net} has no direction INPUT or OUTPUT")
                continue
            if instance not in masters:
                fail(f"net {net} names {instance}, which is not a component")
            direction = directions.get(masters[instance], {}).get(pin)
            if direction is None:
                fail(f"no direction of {masters[instance]}/{pin} in the LEF files")
            if direction == "OUTPUT":
                source = ("CELL", instance)
            else:
                loads.append(("CELL", instance))
        if source is None:
            continue
        if source[0] == "CELL" and use == "CLOCK":
            clock_drivers.add(source[1])
        for load in loads:
            sinks[source].append(load)
            drivers[load].append(source)

    # Clock buffers and inverters are the tree; a flat clock gate belongs to
    # the registers that it clocks.
    for instance in clock_drivers:
        if units[instance] is None and not masters[instance].startswith("ICG"):
            units[instance] = "clock tree"

    forward_memo, backward_memo = {}, {}

    def backward(node):
        if node[0] == "PIN":
            return {"ports": 1.0}
        if units[node[1]] is not None:
            return {units[node[1]]: 1.0}
        if node in backward_memo:
            return backward_memo[node]
        backward_memo[node] = {"ports": 1.0}   # guards a loop of flat cells
        share = defaultdict(float)
        feeding = drivers.get(node, [])
        for driver in feeding:
            for unit, weight in backward(driver).items():
                share[unit] += weight / len(feeding)
        backward_memo[node] = dict(share) or {"ports": 1.0}
        return backward_memo[node]

    def forward(node):
        if node[0] == "PIN":
            return None
        if units[node[1]] is not None:
            return {units[node[1]]: 1.0}
        if node in forward_memo:
            return forward_memo[node]
        forward_memo[node] = backward(node)    # guards a loop of flat cells
        share = defaultdict(float)
        loads = sinks.get(node, [])
        for load in loads:
            reached = forward(load) or backward(node)
            for unit, weight in reached.items():
                share[unit] += weight / len(loads)
        forward_memo[node] = dict(share) or backward(node)
        return forward_memo[node]

    shares = {}
    for instance in masters:
        shares[instance] = ({units[instance]: 1.0} if units[instance] is not None
                            else forward(("CELL", instance)))
    return shares


# ==============================================================================
# Runs
# ==============================================================================

def read_run(folder, shares, allowance_mw, layout_hash):
    folder = Path(folder)
    if not (folder / "report.json").is_file():
        fail(f"{folder}/report.json: no such file")
    report = json.loads((folder / "report.json").read_text())
    hashes = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if hashes != [layout_hash]:
        fail(f"{folder}: the run's DEF is not the one given")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        fail(f"{folder}/report.json has no power_mw or workload_ns")
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table}: no such file")

    split = defaultdict(float)
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                              "leakage_w", "total_w"]:
        fail(f"{table}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table}:{number}: unparsed line")
        instance, total = fields[0], float(fields[5])
        if instance not in shares:
            fail(f"{table}:{number}: {instance} is not in the DEF")
        for unit, weight in shares[instance].items():
            split[unit] += 1000.0 * total * weight
    split["SRAM allowance"] = allowance_mw

    measured = sum(split.values())
    reported = figures["power_mw"]
    if abs(measured - reported) > TOLERANCE * reported:
        fail(f"{folder}: units add up to {measured:.3f} mW, sign-off gives {reported:.3f} mW")
    return {"split": split, "power_mw": reported, "ns": figures["workload_ns"], "total": measured}


# ==============================================================================
# Tables
# ==============================================================================

# ==============================================================================
# Window configurations
# ==============================================================================

def write_config(config_path, windows_path, label):
    begins, end = {}, None
    for line in Path(windows_path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["WINDOW", "pass"] and len(words) == 7:
            begins.setdefault(int(words[2]), float(words[6]))
        elif words[:2] == ["WINDOW", "end"] and len(words) == 3:
            end = float(words[2])
    if not {3, 4} <= set(begins) or end is None:
        fail(f"{windows_path}: no begin of passes 3 and 4, or no end")
    bounds = {"before": (0.0, begins[3]), "pass3": (begins[3], begins[4]), "after": (begins[4], end)}
    if label not in bounds:
        fail(f"unknown window {label}")
    start, stop = bounds[label]

    # The feed points stand in an included file, so the window may need a
    # [power] table of its own, which sign-off adds to the included one.
    text = Path(config_path).read_text()
    if re.search(r"^(from|to)_ns\b", text, re.MULTILINE):
        fail(f"{config_path}: a window is already set")
    window = f"[power]\n# window {label} of the workload run\nfrom_ns = {start:.3f}\nto_ns = {stop:.3f}"
    if re.search(r"^\[power\]$", text, re.MULTILINE):
        print(re.sub(r"^\[power\]$", window, text, count=1, flags=re.MULTILINE), end="")
    else:
        print(text.rstrip("\n") + "\n\n" + window)


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--config"] and len(arguments) == 4:
        write_config(*arguments[1:])
        return
    if "--lef" not in arguments:
        sys.exit(__doc__)
    lefs = arguments[arguments.index("--lef") + 1:]
    positional = arguments[:arguments.index("--lef")]
    if len(positional) < 3 or not lefs:
        sys.exit(__doc__)
    def_path, limits_path, whole = positional[:3]
    windows = [item.split("=", 1) for item in positional[3:]]

    limits = tomllib.loads(Path(limits_path).read_text())
    macro_mw = limits["power"]["macro_mw"]
    try:
        shares = map_units(def_path, lefs)
        masters = [master for _, master, *_ in read_def(def_path)["components"]]
    except LayoutError as error:
        fail(str(error))
    allowance_mw = sum(macro_mw[master] for master in masters if master in macro_mw)

    layout_hash = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    runs = [("whole run", read_run(whole, shares, allowance_mw, layout_hash))]
    runs += [(label, read_run(folder, shares, allowance_mw, layout_hash)) for label, folder in windows]

    print(f"power by unit, mW, TT, from {def_path}")
    header = f"{'unit':26s}" + "".join(f"{label:>14s}" for label, _ in runs)
    print(header)
    print(f"{'window, ns':26s}" + "".join(f"{run['ns']:14.1f}" for _, run in runs))
    for unit in UNITS:
        print(f"{unit:26s}" + "".join(f"{run['split'].get(unit, 0.0):14.3f}" for _, run in runs))
    print(f"{'units added':26s}" + "".join(f"{run['total']:14.3f}" for _, run in runs))
    print(f"{'sign-off power_mw':26s}" + "".join(f"{run['power_mw']:14.3f}" for _, run in runs))

    # Summary by group
    live = [f"cluster {c}" for c in range(DEAD_FIRST)]
    dead = [f"cluster {c}" for c in range(DEAD_FIRST, CLUSTERS)]
    groups = [
        (f"lane clusters 0 to {DEAD_FIRST - 1}", live),
        (f"lane clusters {DEAD_FIRST} to {CLUSTERS - 1}", dead),
        ("delay line", [f"delay line group {c}" for c in range(CLUSTERS)] + ["delay line head"]),
    ]
    groups += [(unit, [unit]) for unit in UNITS[2 * CLUSTERS + 1:]
               if unit not in ("SRAM macros", "SRAM allowance", "ports", "fill and taps")]
    groups += [
        ("logic", [unit for unit in UNITS if unit not in ("SRAM macros", "SRAM allowance")]),
        ("SRAMs, Liberty", ["SRAM macros"]),
        ("SRAMs, allowance", ["SRAM allowance"]),
        ("sign-off power_mw", None),
    ]
    print()
    print(f"{'group':26s}" + "".join(f"{label:>14s}" for label, _ in runs))
    for group, members in groups:
        if members is None:
            print(f"{group:26s}" + "".join(f"{run['power_mw']:14.3f}" for _, run in runs))
            continue
        print(f"{group:26s}" + "".join(f"{sum(run['split'].get(u, 0.0) for u in members):14.3f}"
                                       for _, run in runs))

    # Windows against the whole run
    if windows:
        energy = sum(run["power_mw"] * run["ns"] for _, run in runs[1:]) / 1000.0
        whole_energy = runs[0][1]["power_mw"] * runs[0][1]["ns"] / 1000.0
        print()
        print(f"energy of the windows {energy:.2f} nJ, whole run {whole_energy:.2f} nJ")
        if abs(energy - whole_energy) > TOLERANCE * whole_energy:
            fail("the windows' energy misses the whole run's by more than 1%")

        # Lanes whose taps are dropped in pass 3 of the response
        dead = ([f"cluster {c}" for c in range(DEAD_FIRST, CLUSTERS)] +
                [f"delay line group {c}" for c in range(DEAD_FIRST, CLUSTERS)])
        whole_ns = runs[0][1]["ns"]
        print()
        print(f"clusters and delay line groups {DEAD_FIRST} to {CLUSTERS - 1}:")
        for label, run in runs[1:]:
            power = sum(run["split"].get(unit, 0.0) for unit in dead)
            print(f"  {label:22s} {power:8.3f} mW in the window, "
                  f"{power * run['ns'] / whole_ns:8.3f} mW of the whole run's average")

    print("PASS  units add up to sign-off's power in every run")


if __name__ == "__main__":
    main()
