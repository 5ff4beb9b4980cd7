#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = [
    ("s_axis inputs", "input", re.compile(r"s_axis_t(data|user|valid)")),
    ("s_axis_tready", "output", re.compile(r"s_axis_tready$")),
    ("m_axis outputs", "output", re.compile(r"m_axis_t(data|user|last|valid)")),
    ("m_axis_tready", "input", re.compile(r"m_axis_tready$")),
    ("s_axil inputs", "input", re.compile(r"s_axil_")),
    ("s_axil outputs", "output", re.compile(r"s_axil_")),
    ("scan_in", "input", re.compile(r"scan_in\[")),
    ("scan_out", "output", re.compile(r"scan_out\[")),
]

CHECKS = {"max": "setup", "min": "hold"}


def group_of(name, direction):
    for group, group_direction, pattern in GROUPS:
        if direction == group_direction and pattern.match(name):
            return group
    return None


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in CHECKS:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            name, direction, edge, check, slack = fields
            slacks[(name, direction, edge, check)] = None if slack == "none" else float(slack)
    if not slacks:
        raise SystemExit(f"{path}: no slack")
    return slacks


def compare_timing(arguments):
    failures = []
    rows = []
    for spec in arguments.corners:
        corner, block_path, model_path = spec.split(":")
        block = read_slacks(block_path)
        model = read_slacks(model_path)
        for key in sorted(set(block) ^ set(model)):
            failures.append(f"{corner} {' '.join(key)}: on one side only")
        worst = {}
        for key in sorted(set(block) & set(model)):
            name, direction, edge, check = key
            group = group_of(name, direction)
            if group is None:
                failures.append(f"{corner} {name}: belongs to no port group")
                continue
            if (block[key] is None) != (model[key] is None):
                failures.append(f"{corner} {name} {edge} {CHECKS[check]}: timed on one side only "
                                f"(block {block[key]}, view {model[key]})")
                continue
            if block[key] is None:
                continue
            difference = model[key] - block[key]
            row = worst.setdefault((group, check), [0, None, None])
            row[0] += 1
            if row[1] is None or abs(difference) > abs(row[1]):
                row[1] = difference
                row[2] = f"{name} {edge}"
            if abs(difference) > arguments.tolerance:
                failures.append(f"{corner} {name} {edge} {CHECKS[check]}: view {model[key]:.2f} ps, "
                                f"block {block[key]:.2f} ps, off by {difference:+.2f} ps")
        for group, _, _ in GROUPS:
            for check in CHECKS:
                if (group, check) not in worst:
                    failures.append(f"{corner} {group} {CHECKS[check]}: no timed path on either side")
                    continue
                count, difference, where = worst[(group, check)]
                verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
                rows.append((corner, group, CHECKS[check], str(count), f"{difference:+.2f}", where, verdict))

    header = ("corner", "ports", "check", "arcs", "worst ps", "at", "")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    print(f"slack of the view minus slack of the block, tolerance {arguments.tolerance} ps")
    return failures


# layout

def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    points = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    moved = [turn(x, y) for x, y in points]
    xs = [x + ox for x, _ in moved]
    ys = [y + oy for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    pins = {}
    outline = None
    units = None
    straps = {}
    with open(path) as file:
        section = None
        pending = ""
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("SPECIALNETS"):
                section = "special"
                net = None
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "pins":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                name = re.search(r"^\s*-\s+(\S+)", statement).group(1)
                origin = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if origin is None:
                    raise SystemExit(f"{path}: pin {name} is not placed")
                shapes = []
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    rect = transform(tuple(map(int, (x1, y1, x2, y2))),
                                     (int(origin.group(1)), int(origin.group(2))), origin.group(3))
                    shapes.append((layer, rect))
                pins[name] = shapes
            elif section == "special":
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                wire = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) "
                                 r"\( (\S+) (\S+) \)", line)
                if wire and net:
                    layer, width, x1, y1, x2, y2 = wire.groups()
                    x1, y1, half = int(x1), int(y1), int(width) // 2
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    if x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    straps.setdefault((net, layer), set()).add(rect)
    if units is None or outline is None or not pins:
        raise SystemExit(f"{path}: no units, outline or pins")
    return units, outline, pins, straps


def read_lef(path, units):
    def dbu(value):
        return int(round(float(value) * units))

    pins = {}
    obstructions = {}
    size = None
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if macro is None:
        raise SystemExit(f"{path}: no MACRO")
    body = macro.group(2)
    size_match = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    if size_match:
        size = (dbu(size_match.group(1)), dbu(size_match.group(2)))
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(dbu(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise SystemExit(f"{path}: pin {name} has a {words[0]}, which this check does not read")
        pins[name] = shapes
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(dbu(value) for value in words[1:5]))
            elif words:
                raise SystemExit(f"{path}: cannot read obstruction line '{line.strip()}'")
    return size, pins, obstructions


def edge_of(rect, outline):
    # the outline edge that a pin shape touches, by the two corners of the edge
    x1, y1, x2, y2 = rect
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and (x1 == ax or x2 == ax) and min(ay, by) <= y1 and y2 <= max(ay, by):
            return f"x={ax}"
        if ay == by and (y1 == ay or y2 == ay) and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            return f"y={ay}"
    return None


def inside(rect, outline):
    # every corner of the rectangle in the L, tested against its bounding box less the notch
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    inner = [(x, y) for x, y in outline if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    x1, y1, x2, y2 = rect
    if x1 < min(xs) or y1 < min(ys) or x2 > max(xs) or y2 > max(ys):
        return False
    for nx, ny in inner:
        if x2 > nx and y2 > ny:
            return False
    return True


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def compare_layout(arguments):
    failures = []
    units, outline, def_pins, straps = read_def(arguments.def_file)
    size, lef_pins, obstructions = read_lef(arguments.lef, units)

    # outline
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if size != (max(xs) - min(xs), max(ys) - min(ys)):
        failures.append(f"LEF size {size} against the DEF bounding box {max(xs) - min(xs), max(ys) - min(ys)}")
    shoelace = abs(sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]))) // 2
    for layer in arguments.blocked:
        rects = obstructions.get(layer, [])
        if not rects:
            failures.append(f"no obstruction on {layer}")
            continue
        for rect in rects:
            if not inside(rect, outline):
                failures.append(f"{layer} obstruction {rect} reaches outside the L")
        for index, rect in enumerate(rects):
            for other in rects[index + 1:]:
                if overlap(rect, other):
                    failures.append(f"{layer} obstructions {rect} and {other} overlap")
        if sum(area(rect) for rect in rects) != shoelace:
            failures.append(f"{layer} obstructions cover {sum(area(rect) for rect in rects)} of the L's {shoelace} dbu^2")
    for layer, rects in obstructions.items():
        if layer in arguments.free:
            failures.append(f"obstruction on {layer}, which must carry only the supply pins")
        for rect in rects:
            if not inside(rect, outline):
                failures.append(f"{layer} obstruction {rect} reaches outside the L")

    # pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"{name}: in the LEF, not in the DEF")
    edges = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        if name in arguments.supplies:
            continue
        def_shapes = sorted(def_pins[name])
        lef_shapes = sorted(lef_pins[name])
        if def_shapes != lef_shapes:
            failures.append(f"{name}: LEF {lef_shapes} against DEF {def_shapes}")
            continue
        for layer, rect in lef_shapes:
            edge = edge_of(rect, outline)
            if edge is None or not inside(rect, outline):
                failures.append(f"{name}: {layer} {rect} is not on an edge of the L")
                continue
            key = (re.sub(r"\[\d+\]$", "", name), layer, edge)
            edges[key] = edges.get(key, 0) + 1

    # supply pins, M9 as the DEF's pins and M8 as its straps
    for name in arguments.supplies:
        lef_by_layer = {}
        for layer, rect in lef_pins.get(name, []):
            lef_by_layer.setdefault(layer, set()).add(rect)
        def_m9 = {rect for layer, rect in def_pins.get(name, []) if layer == "M9"}
        for layer, expected in (("M9", def_m9), ("M8", straps.get((name, "M8"), set()))):
            found = lef_by_layer.get(layer, set())
            if not expected:
                failures.append(f"{name}: the DEF has nothing on {layer}")
            elif found != expected:
                failures.append(f"{name} {layer}: {len(found - expected)} LEF shapes not in the DEF, "
                                f"{len(expected - found)} DEF shapes not in the LEF")
            else:
                edges[(name, layer, "straps")] = len(found)
            for rect in found:
                if not inside(rect, outline):
                    failures.append(f"{name} {layer} {rect} reaches outside the L")
        for layer in lef_by_layer:
            if layer not in ("M8", "M9"):
                failures.append(f"{name}: pin shape on {layer}")

    print("port                      layer  edge (dbu)     pins")
    for (port, layer, edge), count in sorted(edges.items()):
        print(f"{port:<25} {layer:<6} {edge:<14} {count}")
    print(f"LEF {arguments.lef} against DEF {arguments.def_file}: {len(lef_pins)} pins, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("corners", nargs="+", metavar="CORNER:BLOCK:VIEW")
    layout = commands.add_parser("layout")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--blocked", nargs="+", default=[f"M{level}" for level in range(1, 8)])
    layout.add_argument("--free", nargs="+", default=["M8", "M9", "Pad"])
    layout.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    failures = compare_timing(arguments) if arguments.command == "timing" else compare_layout(arguments)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"compare_views {arguments.command}: {'FAIL' if failures else 'PASS'}, differences: {len(failures)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
