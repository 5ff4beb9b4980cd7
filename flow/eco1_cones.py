import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
TIES = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0"}

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="release netlist from synthesis")
parser.add_argument("--new", required=True, help="patched netlist from synthesis")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def pin_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\S")


def read_netlist(path):
    # a flat structural netlist as Yosys writes it: one instance a statement, no assign
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(";") + 1:]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            name = words[-1]
            if len(words) == 3:
                high, low = map(int, words[1].strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
            continue
        if words[0] == "assign":
            raise SystemExit(f"{path}: assign statements are not expected: {statement.strip()[:80]}")
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: statement not read: {statement.strip()[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} ").split(" , ")]
                bits = [re.sub(r"\s+", "", bit) if not bit.startswith("\\") else bit.strip() for bit in bits]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = normal(bit)
            elif value:
                pins[pin] = normal(value)
        cells[normal(name)] = (master, pins)
    return ports, cells


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


directions = pin_directions(arguments.lef)
old_ports, old_cells = read_netlist(arguments.old)
new_ports, new_cells = read_netlist(arguments.new)
if old_ports != new_ports:
    raise SystemExit("the patched netlist has other ports than the release's")


def is_register(master):
    return bool(SEQUENTIAL.match(master)) and not master.startswith("ICG")


def output_pins(master, pins):
    outputs = []
    for pin in pins:
        direction = directions.get((master, pin))
        if direction is None:
            raise SystemExit(f"no direction for {master}/{pin} in the LEFs")
        if direction == "output":
            outputs.append(pin)
    return outputs


drivers = {}
for name, (master, pins) in new_cells.items():
    for pin in output_pins(master, pins):
        drivers[pins[pin]] = (name, pin)

old_registers = {name for name, (master, pins) in old_cells.items() if is_register(master)}
new_registers = {name for name, (master, pins) in new_cells.items() if is_register(master)}
old_gates = {name for name, (master, pins) in old_cells.items() if master.startswith("ICG")}
added = sorted(new_registers - old_registers)
missing = sorted(old_registers - new_registers)
if missing:
    raise SystemExit(f"{len(missing)} release registers are not in the patched netlist, such as {missing[:3]}")


def data_inputs(master, pins):
    return [pin for pin in pins if pin not in output_pins(master, pins) and pin not in ("CLK", "SE", "SI")]


# registers whose next state reads a new register
reaches = {}


def reaches_new(net, stack):
    if net in reaches:
        return reaches[net]
    if net in new_ports or net not in drivers:
        reaches[net] = False
        return False
    name, pin = drivers[net]
    master, pins = new_cells[name]
    if is_register(master) or master in TIES or master.startswith("fakeram") or master.startswith("ICG"):
        reaches[net] = name in added
        return reaches[net]
    stack.append(net)
    result = any(reaches_new(pins[input], stack) for input in data_inputs(master, pins))
    stack.pop()
    reaches[net] = result
    return result


sys.setrecursionlimit(100000)
changed = []
for name in sorted(old_registers):
    master, pins = new_cells[name]
    if any(reaches_new(pins[pin], []) for pin in data_inputs(master, pins)):
        changed.append(name)

for port, direction in new_ports.items():
    if direction == "output" and port in drivers and reaches_new(port, []):
        raise SystemExit(f"output {port} reads a new register")

# gates of the patched netlist that the release's netlist already has
# A gate whose inputs are release nets and whose kind and inputs equal a release gate's is that gate,
# so its output is taken from the database rather than copied. Buffers are left out, since the flow
# removes the synthesis buffers before placement.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


def input_key(master, inputs):
    # inputs of a symmetric gate, and the pins of one group of an and-or gate (A1, A2), may come in any order
    if SYMMETRIC.match(master):
        return (master, tuple(sorted(net for pin, net in inputs)))
    groups = {}
    for pin, net in inputs:
        groups.setdefault(pin.rstrip("0123456789") if len(pin) > 1 else pin, []).append(net)
    return (master, tuple(sorted((group, tuple(sorted(nets))) for group, nets in groups.items())))


old_drivers = {}
old_index = {}
for name, (master, pins) in old_cells.items():
    outputs = output_pins(master, pins)
    for pin in outputs:
        old_drivers[pins[pin]] = (name, pin)
    if is_register(master) or master in TIES or master.startswith("fakeram") or master.startswith("ICG"):
        continue
    key = input_key(master, [(pin, pins[pin]) for pin in data_inputs(master, pins)])
    old_index[key] = (name, {pin: pins[pin] for pin in outputs})

matched = {}


def match(net):
    if net in matched:
        return matched[net]
    result = None
    if net in new_ports:
        result = net
    elif net in drivers:
        name, pin = drivers[net]
        master, pins = new_cells[name]
        if is_register(master) or master.startswith("fakeram") or master.startswith("ICG"):
            if name in old_cells and old_cells[name][0] == master:
                result = old_cells[name][1].get(pin)
        elif master not in TIES and not master.startswith("BUF"):
            inputs = [(input, match(pins[input])) for input in data_inputs(master, pins)]
            if all(mapped is not None for input, mapped in inputs):
                found = old_index.get(input_key(master, inputs))
                if found:
                    result = found[1].get(pin)
    matched[net] = result
    return result


# the fan-in cone of every new and changed register, up to release nets, registers, ports, macros and ties
cone = {}
sources = {}
reused = 0


def collect(net):
    global reused
    if net in sources:
        return
    if net in new_ports:
        sources[net] = ("port", net)
        return
    if net not in drivers:
        raise SystemExit(f"net {net} has no driver in the patched netlist")
    name, pin = drivers[net]
    master, pins = new_cells[name]
    if is_register(master) or master.startswith("fakeram") or master.startswith("ICG"):
        sources[net] = ("cell", name, pin)
        return
    if master in TIES:
        sources[net] = ("const", TIES[master])
        return
    old_net = match(net)
    if old_net is not None:
        old_name, old_pin = old_drivers[old_net]
        sources[net] = ("gate", old_name, old_pin)
        reused += 1
        return
    if name in cone:
        return
    cone[name] = (master, pins)
    for input in data_inputs(master, pins):
        collect(pins[input])


sys.setrecursionlimit(200000)
for name in added + changed:
    master, pins = new_cells[name]
    for pin in data_inputs(master, pins):
        collect(pins[pin])


def clock_source(name):
    master, pins = new_cells[name]
    net = pins.get("CLK")
    if net in new_ports:
        return ("port", net)
    if net in drivers:
        gate, pin = drivers[net]
        if new_cells[gate][0].startswith("ICG") and gate in old_gates:
            return ("gate", gate)
    raise SystemExit(f"new register {name} is clocked by {net}, neither a clock port nor a release clock gate")


with open(arguments.out, "w") as stream:
    stream.write(f"# written by flow/eco1_cones.py from {arguments.new} against {arguments.old}\n")
    for name in added:
        master, pins = new_cells[name]
        kind, source = clock_source(name)
        stream.write("register {%s} %s new %s {%s} {%s} {%s}\n" % (
            name, master, kind, source, pins["D"], pins.get("QN", "")))
    for name in changed:
        master, pins = new_cells[name]
        stream.write("register {%s} %s changed - - {%s} {%s}\n" % (name, master, pins["D"], pins.get("QN", "")))
    for net, source in sorted(sources.items()):
        stream.write("source {%s} %s\n" % (net, " ".join("{%s}" % part for part in source)))
    for name, (master, pins) in sorted(cone.items()):
        connections = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
        stream.write("cell {%s} %s %s\n" % (name, master, connections))

print(f"eco1_cones: {len(added)} new registers, {len(changed)} changed registers, {len(cone)} cone cells, "
      f"{len(sources)} source nets, {reused} of them outputs of release gates")
for name in added:
    print(f"  new      {name}")
for name in changed:
    print(f"  changed  {name}")
