# ==============================================================================
# layout_reader.py : strict LEF and DEF readers for the checks
# ==============================================================================
"""Read cell outlines from LEF and the placed components of a DEF.

Both readers stop with LayoutError on any statement that they cannot parse,
so that a check never passes on a file that it only partly read.
"""

import gzip
import re
import time
from pathlib import Path


class LayoutError(Exception):
    pass


def written(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(Path(path).stat().st_mtime))


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# ==============================================================================
# LEF
# ==============================================================================

def read_masters(paths):
    """Master or site name -> (class, width, height) in um, from every LEF given.

    Sites get the class SITE.
    """
    masters = {}
    for path in paths:
        name = None
        kind = None
        size = None
        for number, line in enumerate(open_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name, kind, size = words[1], "SITE" if words[0] == "SITE" else None, None
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and size is None:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise LayoutError(f"{path}:{number}: unparsed SIZE: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                if kind is None or size is None:
                    raise LayoutError(f"{path}:{number}: MACRO {name} has no CLASS or SIZE")
                masters[name] = (kind, size[0], size[1])
                name = None
    if not masters:
        raise LayoutError(f"no MACRO in {' '.join(map(str, paths))}")
    return masters


# ==============================================================================
# DEF
# ==============================================================================

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Component attributes that the checks pass over, with their word counts
SKIPPED_ATTRIBUTES = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1}


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise LayoutError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def parse_component(words, path):
    if len(words) < 3 or words[0] != "-":
        raise LayoutError(f"{path}: unparsed component: {' '.join(words[:8])}")
    name, master = words[1].replace("\\", ""), words[2]
    status, x, y, orientation = None, None, None, None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise LayoutError(f"{path}: unparsed component {name}: {' '.join(words[index:index + 6])}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                raise LayoutError(f"{path}: unparsed location of {name}: {' '.join(words[index:index + 5])}")
            status, x, y, orientation = keyword, int(words[index + 1]), int(words[index + 2]), words[index + 4]
            index += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif keyword == "PROPERTY":
            index += 2
        elif keyword in SKIPPED_ATTRIBUTES:
            index += SKIPPED_ATTRIBUTES[keyword]
        else:
            raise LayoutError(f"{path}: unknown attribute +{keyword} of component {name}")
    return name, master, status, x, y, orientation


def read_directions(paths):
    """Master name -> {pin: direction} from every LEF given."""
    directions = {}
    for path in paths:
        master, pin = None, None
        for number, line in enumerate(open_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                if len(words) != 3 or words[2] != ";":
                    raise LayoutError(f"{path}:{number}: unparsed DIRECTION: {line.strip()}")
                directions[master][pin] = words[1]
            elif master and pin and words == ["END", pin]:
                pin = None
            elif master and words == ["END", master]:
                master = None
    if not directions:
        raise LayoutError(f"no MACRO in {' '.join(map(str, paths))}")
    return directions


def read_nets(path):
    """Signal and clock nets of a DEF: name -> (use, [(instance or PIN, pin)])."""
    text = open_text(path)
    declared, body = section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise LayoutError(f"{path}: unparsed net: {statement[:80]}")
        head, _, rest = statement[2:].partition(" + ")
        words = head.split()
        name = words[0].replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(pins) * 4 != len(words) - 1:
            raise LayoutError(f"{path}: unparsed connections of net {name}")
        use = re.search(r"\bUSE\s+(\w+)", rest)
        nets[name] = (use.group(1) if use else "SIGNAL",
                      [(instance.replace("\\", ""), pin) for instance, pin in pins])
    if len(nets) != declared:
        raise LayoutError(f"{path}: NETS {declared} declared, {len(nets)} read")
    return nets


def read_ports(path):
    """Port name -> direction, from the PINS section of a DEF."""
    text = open_text(path)
    declared, body = section(text, "PINS", path)
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.DOTALL)
        if not match:
            raise LayoutError(f"{path}: unparsed pin: {statement[:80]}")
        ports[match.group(1).replace("\\", "")] = match.group(2)
    if len(ports) != declared:
        raise LayoutError(f"{path}: PINS {declared} declared, {len(ports)} read")
    return ports


def read_def(path):
    """Units, die box, rows and components of a DEF, in um."""
    text = open_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.MULTILINE):
        match = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
        if not match:
            raise LayoutError(f"{path}: unparsed row: {line.strip()}")
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x) / scale, int(step_y) / scale))

    declared, body = section(text, "COMPONENTS", path)
    statements = [statement.split() for statement in body.split(";")]
    if statements and not statements[-1]:
        statements.pop()
    components = []
    for words in statements:
        name, master, status, x, y, orientation = parse_component(words, path)
        if x is not None:
            x, y = x / scale, y / scale
        components.append((name, master, status, x, y, orientation))
    if len(components) != declared:
        raise LayoutError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    return {"scale": scale, "die": die_box, "rows": rows, "components": components}
