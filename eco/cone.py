#!/usr/bin/env python3
"""Write the fan-in cones of the changed registers of a synthesized netlist as a Tcl table for the layout ECO."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[().,;\[\]:{}]")


def pin_directions(lef_files):
    """Signal pin directions of every macro in the LEF files."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and the port names of a flat netlist."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    cells = {}
    ports = set()
    position = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            names = [t for t in tokens[position + 1:end] if t not in ",[]:" and not t.isdigit()]
            if token != "wire":
                ports.update(names)
            position = end + 1
        elif token == "assign":
            raise SystemExit(f"{path}: assign statements are not handled")
        elif token == "module":
            position = tokens.index(";", position) + 1
        elif token in keywords:
            position += 1
        elif position + 2 < len(tokens) and tokens[position + 2] == "(":
            master, name = token, tokens[position + 1].lstrip("\\")
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    close = tokens.index(")", position + 3)
                    parts = [part.lstrip("\\") for part in tokens[position + 3:close] if part not in "{},"]
                    if len(parts) > 1:
                        # concatenation on a bus pin, most significant bit first
                        for bit, net in enumerate(reversed(parts)):
                            connections[f"{pin}[{bit}]"] = net
                    else:
                        connections[pin] = parts[0] if parts else None
                    position = close + 1
                else:
                    position += 1
            cells[name] = (master, connections)
            position = tokens.index(";", position) + 1
        else:
            position += 1
    return cells, ports


def is_sequential(directions, master):
    pins = directions.get(master, {})
    return "CLK" in pins or "GATE" in pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="glob patterns of register names")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    cells, ports = read_netlist(args.netlist)

    # DRIVERS AND LOADS
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in cells.items():
        if master not in directions:
            raise SystemExit(f"no LEF macro for {master} ({name})")
        for pin, net in connections.items():
            if net is None:
                continue
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in driver:
                    raise SystemExit(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # CHANGED REGISTERS
    registers = sorted(name for name, (master, _) in cells.items()
                       if is_sequential(directions, master)
                       and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not registers:
        raise SystemExit("no register matches " + " ".join(args.registers))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            raise SystemExit(f"pattern {pattern} matches no register")

    # CONES
    # Each data input is traced back through logic to register outputs, ports and constants.
    cone = set()
    leaves = {}
    pending = []
    for register in registers:
        pending.append(cells[register][1]["D"])
    while pending:
        net = pending.pop()
        if net in leaves or (net in driver and driver[net][0] in cone):
            continue
        if net not in driver:
            if net in ports:
                leaves[net] = ("port", net)
                continue
            if re.fullmatch(r"1'b[01]", net):
                leaves[net] = ("constant", net[-1])
                continue
            raise SystemExit(f"net {net} has no driver")
        name, pin = driver[net]
        master, connections = cells[name]
        if is_sequential(directions, master) or not directions[master]:
            leaves[net] = ("pin", name, pin)
            continue
        cone.add(name)
        for cell_pin, cell_net in connections.items():
            if cell_net is not None and directions[master][cell_pin] != "OUTPUT":
                pending.append(cell_net)

    # Logic that also feeds other registers or ports is copied all the same, and reported.
    shared = sorted({name for name in cone for pin, net in cells[name][1].items()
                     if net is not None and directions[cells[name][0]][pin] == "OUTPUT"
                     for load, load_pin in loads[net]
                     if load not in cone and not (load in registers and load_pin == "D")}
                    | {name for name in cone for pin, net in cells[name][1].items()
                       if directions[cells[name][0]][pin] == "OUTPUT" and net in ports})

    # TABLE
    # The layout database keeps the brackets of instance and net names escaped.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def new_name(name):
        head, _, tail = name.rpartition(".")
        return escaped(f"{head}.{args.prefix}{tail.strip('_')}" if head else f"{args.prefix}{tail.strip('_')}")

    def reference(net):
        if net in leaves:
            kind, *rest = leaves[net]
            if kind == "pin":
                rest[0] = escaped(rest[0])
            return "{" + " ".join([kind] + ["{" + word + "}" for word in rest]) + "}"
        return "{net {" + new_name(net) + "}}"

    with open(args.output, "w") as table:
        table.write(f"# Written by eco/cone.py from {args.netlist}.\n")
        table.write(f"# {len(registers)} registers, {len(cone)} cells, {len(leaves)} leaves, {len(shared)} shared\n")
        table.write("set eco_registers {\n")
        for register in registers:
            table.write(f"  {{{escaped(register)}}} {reference(cells[register][1]['D'])}\n")
        table.write("}\n")
        table.write("set eco_cells {\n")
        for name in sorted(cone):
            master, connections = cells[name]
            pins = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(connections.items()) if net is not None)
            table.write(f"  {{{new_name(name)}}} {master} {{{pins}}}\n")
        table.write("}\n")
        table.write("set eco_shared {" + " ".join("{" + new_name(name) + "}" for name in shared) + "}\n")
    print(f"cone: {len(registers)} registers, {len(cone)} cells, {len(leaves)} leaves, {len(shared)} shared")


if __name__ == "__main__":
    sys.exit(main())
