#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

INPUT_GROUPS = [
    ("s_axis inputs", ["s_axis_tdata*", "s_axis_tuser*", "s_axis_tvalid"]),
    ("m_axis_tready", ["m_axis_tready"]),
    ("s_axil inputs", ["s_axil_*"]),
    ("scan_in", ["scan_in*"]),
]
OUTPUT_GROUPS = [
    ("s_axis_tready", ["s_axis_tready"]),
    ("m_axis outputs", ["m_axis_*"]),
    ("s_axil outputs", ["s_axil_*"]),
    ("scan_out", ["scan_out*"]),
]


def groups_of(text, keyword):
    """Yield (argument, body) for every group 'keyword(argument) { body }'."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


# the largest setup or hold over a group, and clock to output at one load, interpolated in the load index
def numbers(body, keyword):
    match = re.search(keyword + r'\s*\(\s*"([^"]*)"', body)
    if not match:
        raise ValueError(f"no {keyword} in {body[:80]!r}")
    return [float(value) for value in match.group(1).split(",")]


def at_load(index, values, load):
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if load <= high or position == len(index) - 2:
            return values[position] + (load - low) / (high - low) * (values[position + 1] - values[position])
    raise ValueError("empty table")


def read_pins(path):
    with open(path) as stream:
        text = stream.read()
    pins = {}
    for name, body in groups_of(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        arcs = []
        for _, timing in groups_of(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                raise ValueError(f"{path}: pin {name} has an arc without timing_type")
            tables = {}
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for _, table_body in groups_of(timing, table):
                    values = numbers(table_body, "values")
                    index = numbers(table_body, "index_1") if "index_1" in table_body else [0.0]
                    tables[table] = (index, values)
            arcs.append((kind.group(1), tables))
        pins[name] = (direction.group(1), arcs)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def matching(pins, direction, patterns):
    names = [name for name, (pin_direction, _) in pins.items()
             if pin_direction == direction and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not names:
        raise ValueError(f"no {direction} pin matches {patterns}")
    return names


def constraint(pins, names, kind):
    values = []
    for name in names:
        for arc_kind, tables in pins[name][1]:
            if arc_kind == kind:
                values += [max(tables[t][1]) for t in ("rise_constraint", "fall_constraint") if t in tables]
    if not values:
        raise ValueError(f"no {kind} arc on {names[0]} and its group")
    return max(values)


def clock_to_output(pins, names, load, pick):
    values = []
    for name in names:
        for arc_kind, tables in pins[name][1]:
            if arc_kind == "rising_edge":
                values += [at_load(*tables[t], load) for t in ("cell_rise", "cell_fall") if t in tables]
    if not values:
        raise ValueError(f"no clock-to-output arc on {names[0]} and its group")
    return pick(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", default="semeru_ssm")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    args = parser.parse_args()

    corners = ["ss", "ff"]
    late = {c: read_pins(f"{args.views}/{args.design}_{c}.lib") for c in corners}
    early = {c: read_pins(f"{args.views}/{args.design}_{c}_min.lib") for c in corners}

    print("inputs (ps): setup SS, hold SS, setup FF, hold FF")
    for label, patterns in INPUT_GROUPS:
        row = []
        for corner in corners:
            names = matching(late[corner], "input", patterns)
            row += [constraint(late[corner], names, "setup_rising"), constraint(late[corner], names, "hold_rising")]
        print(f"{label}: " + ", ".join(f"{value:.1f}" for value in row))

    print(f"clock to output at {args.load:g} fF (ps): latest SS, earliest SS, latest FF, earliest FF")
    for label, patterns in OUTPUT_GROUPS:
        row = []
        for corner in corners:
            names = matching(late[corner], "output", patterns)
            row.append(clock_to_output(late[corner], names, args.load, max))
            row.append(clock_to_output(early[corner], matching(early[corner], "output", patterns), args.load, min))
        print(f"{label}: " + ", ".join(f"{value:.1f}" for value in row))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"liberty_boundary: {error}", file=sys.stderr)
        sys.exit(1)
