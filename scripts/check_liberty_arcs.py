# ==============================================================================
# check_liberty_arcs.py : no port-to-port arc in a timing view
# ==============================================================================

import re
import sys
from collections import Counter

# Arcs that start at a clock edge or only constrain one
CLOCKED = {
    "rising_edge", "falling_edge",
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
    "skew_rising", "skew_falling",
    "non_seq_setup_rising", "non_seq_setup_falling", "non_seq_hold_rising", "non_seq_hold_falling",
    "nochange_high_high", "nochange_high_low", "nochange_low_high", "nochange_low_low",
    "min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path",
}

# Arcs from one port to another with no clock edge between them
UNCLOCKED = {
    "combinational", "combinational_rise", "combinational_fall",
    "three_state_enable", "three_state_enable_rise", "three_state_enable_fall",
    "three_state_disable", "three_state_disable_rise", "three_state_disable_fall",
    "preset", "clear",
}

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return text.replace("\\\n", " \n")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def parenthesized(text, position):
    """Returns the text inside the parentheses at position and the index after them."""
    depth = 0
    quoted = False
    for index in range(position, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return text[position + 1:index], index + 1
    raise ParseError(f"line {line_of(text, position)}: unclosed parenthesis")


def timing_groups(text):
    """Yields (owner pin, attributes) for every timing group of every cell."""
    stack = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        if text[position] == "}":
            if not stack:
                raise ParseError(f"line {line_of(text, position)}: closing brace without a group")
            group = stack.pop()
            if group["kind"] == "timing":
                owner = next((g["name"] for g in reversed(stack) if g["kind"] in ("pin", "bus", "bundle")), None)
                if owner is None:
                    raise ParseError(f"line {group['line']}: timing group outside a pin")
                yield owner, group["attributes"], group["line"]
            position += 1
            continue
        match = NAME.match(text, position)
        if not match:
            raise ParseError(f"line {line_of(text, position)}: unexpected {text[position:position + 20]!r}")
        word = match.group(0)
        position = match.end()
        while position < length and text[position] in " \t":
            position += 1
        if position < length and text[position] == ":":
            end = text.find(";", position)
            if end < 0:
                raise ParseError(f"line {line_of(text, position)}: attribute {word} without ';'")
            value = text[position + 1:end].strip().strip('"')
            if stack:
                stack[-1]["attributes"][word] = value
            position = end + 1
            continue
        if position < length and text[position] == "(":
            argument, position = parenthesized(text, position)
            while position < length and text[position].isspace():
                position += 1
            if position < length and text[position] == "{":
                stack.append({"kind": word, "name": argument.strip().strip('"'), "attributes": {},
                              "line": line_of(text, position)})
                position += 1
                continue
            if position < length and text[position] == ";":
                position += 1
                continue
            raise ParseError(f"line {line_of(text, position)}: {word}(...) followed by neither '{{' nor ';'")
        raise ParseError(f"line {line_of(text, position)}: {word} followed by neither ':' nor '('")
    if stack:
        raise ParseError(f"group {stack[-1]['kind']} of line {stack[-1]['line']} not closed")


def check(path):
    text = strip_comments(open(path).read())
    kinds = Counter()
    faults = []
    for owner, attributes, line in timing_groups(text):
        kind = attributes.get("timing_type", "combinational")
        related = attributes.get("related_pin")
        if related is None and kind not in ("max_clock_tree_path", "min_clock_tree_path"):
            raise ParseError(f"line {line}: timing group of {owner} without related_pin")
        kinds[kind] += 1
        if kind in UNCLOCKED:
            faults.append(f"{related} -> {owner} ({kind}, line {line})")
        elif kind not in CLOCKED:
            raise ParseError(f"line {line}: timing_type {kind} of {owner} is not known to this check")
    if not kinds:
        raise ParseError("no timing group found")
    return kinds, faults


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_liberty_arcs.py LIBERTY...")
    failed = False
    for path in sys.argv[1:]:
        try:
            kinds, faults = check(path)
        except (OSError, ParseError) as error:
            print(f"FAIL  {path}: cannot be read: {error}")
            failed = True
            continue
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        if faults:
            failed = True
            print(f"FAIL  {path}: {len(faults)} arc{'' if len(faults) == 1 else 's'} between two ports without a clock edge")
            for fault in faults:
                print(f"        {fault}")
        else:
            print(f"PASS  {path}: no arc between two ports without a clock edge ({summary})")
    print("LIBERTY ARCS FAIL" if failed else "LIBERTY ARCS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
