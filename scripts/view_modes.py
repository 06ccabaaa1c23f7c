#!/usr/bin/env python3
"""Compare a hardened block's timing view written in one mode against the
view written in the functional mode, which the top reads in every mode.

usage: view_modes.py FUNC_LIB MODE_LIB MODE_SDC

Every arc (pin, related pin, timing type, table) of either view is matched
by name. An arc passes when its values agree within the tolerance. An arc
that differs, or that only one view has, passes only on a port that the
mode's constraints hold by set_case_analysis (MODE_SDC, the block's
constraints as written for that view), since the top holds the same pin in
that mode and times no path through it; such arcs are listed. A setup, hold,
recovery or removal arc whose functional values are nowhere below the mode's
passes too, and is listed, since the top then checks that pin against a
stricter bound than the mode needs. Anything else fails, as does a file that
cannot be read or a view without arcs.
"""
import re
import sys

TOLERANCE_NS = 0.001
CONSTRAINT_KINDS = ("setup", "hold", "recovery", "removal")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(text):
    """Liberty as nested groups: (name, args, attributes, children)."""
    stream = list(tokens(text))
    position = 0

    def group(name, args):
        nonlocal position
        attributes = []
        children = []
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            key = token
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                attributes.append((key, " ".join(value).strip('"')))
            elif stream[position] == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    attributes.append((key, values))
            else:
                raise ValueError(f"unexpected token {stream[position]!r} after {key!r}")
        raise ValueError(f"group {name} not closed")

    while position < len(stream) and stream[position] != "library":
        position += 1
    if position >= len(stream):
        raise ValueError("no library group")
    position += 1
    if stream[position] != "(":
        raise ValueError("library without a name")
    position += 1
    args = []
    while stream[position] != ")":
        args.append(stream[position].strip('"'))
        position += 1
    position += 1
    if stream[position] != "{":
        raise ValueError("library without a body")
    position += 1
    return group("library", args)


def numbers(values):
    result = []
    for value in values:
        for item in value.split(","):
            item = item.strip()
            if item:
                result.append(float(item))
    return result


def arcs(library):
    """{(pin, related pin, timing type, table): [values]} and the pin list."""
    found = {}
    pins = set()
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    for pin in cells[0][3]:
        if pin[0] not in ("pin", "bus"):
            continue
        members = [pin] if pin[0] == "pin" else [child for child in pin[3] if child[0] == "pin"] or [pin]
        for member in members:
            name = member[1][0]
            pins.add(name)
            for timing in member[3]:
                if timing[0] != "timing":
                    continue
                attributes = dict(timing[2])
                related = attributes.get("related_pin", "")
                kind = attributes.get("timing_type", "combinational")
                sense = attributes.get("timing_sense", "")
                for table in timing[3]:
                    values = [item for key, value in table[2] if key == "values" for item in value]
                    index = [item for key, value in table[2] if key.startswith("index") for item in value]
                    key = (name, related, kind, sense, table[0])
                    if key in found:
                        raise ValueError(f"arc listed twice: {key}")
                    found[key] = (numbers(index), numbers(values))
    return found, pins


def held_ports(sdc_text):
    held = set()
    for line in sdc_text.splitlines():
        match = re.match(r"\s*set_case_analysis\s+\S+\s+(.*)$", line)
        if not match:
            continue
        for name in re.findall(r"get_ports\s+\{?([^\]\}]+)", match.group(1)):
            held.update(name.split())
    return held


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    func_path, mode_path, sdc_path = sys.argv[1:]
    try:
        func_arcs, func_pins = arcs(parse(open(func_path).read()))
        mode_arcs, mode_pins = arcs(parse(open(mode_path).read()))
        held = held_ports(open(sdc_path).read())
    except (OSError, ValueError, IndexError) as error:
        print(f"VIEW-MODES FAIL: cannot read the views: {error}")
        return 1
    failures = []
    listed = []
    strict = []
    if not func_arcs or not mode_arcs:
        failures.append(f"no arcs: {len(func_arcs)} in {func_path}, {len(mode_arcs)} in {mode_path}")
    if func_pins != mode_pins:
        failures.append(f"pins differ: {sorted(func_pins ^ mode_pins)}")

    def pin_held(pin):
        base = pin.split("[")[0]
        return pin in held or base in held

    worst = 0.0
    for key in sorted(set(func_arcs) | set(mode_arcs)):
        pin, related, kind, sense, table = key
        label = f"{pin} {kind} {sense or '-'} from {related or '-'} {table}"
        on_held = pin_held(pin) or pin_held(related)
        if key not in mode_arcs or key not in func_arcs:
            side = "functional view only" if key in func_arcs else "mode view only"
            (listed if on_held else failures).append(f"{label}: {side}")
            continue
        func_index, func_values = func_arcs[key]
        mode_index, mode_values = mode_arcs[key]
        if func_index != mode_index or len(func_values) != len(mode_values):
            (listed if on_held else failures).append(f"{label}: table shapes differ")
            continue
        difference = max((abs(a - b) for a, b in zip(func_values, mode_values)), default=0.0)
        stricter = kind.startswith(CONSTRAINT_KINDS) and all(
            a >= b - TOLERANCE_NS for a, b in zip(func_values, mode_values))
        if difference > TOLERANCE_NS and stricter and not on_held:
            strict.append(f"{label}: functional view stricter by up to {difference:.5f} ns "
                          f"(functional {func_values[:3]}, mode {mode_values[:3]})")
        elif difference > TOLERANCE_NS:
            (listed if on_held else failures).append(
                f"{label}: differs by {difference:.5f} ns (functional {func_values[:3]}, mode {mode_values[:3]})")
        elif not on_held:
            worst = max(worst, difference)
    print(f"{len(func_arcs)} arcs in the functional view, {len(mode_arcs)} in the mode view; "
          f"held in the mode: {' '.join(sorted(held)) or 'none'}")
    print(f"largest difference on other arcs: {worst:.5f} ns (tolerance {TOLERANCE_NS} ns)")
    for line in listed:
        print(f"held pin, not timed at the top in this mode: {line}")
    for line in strict:
        print(f"stricter at the top than in this mode: {line}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"VIEW-MODES FAIL: {len(failures)} arcs")
        return 1
    print("VIEW-MODES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
