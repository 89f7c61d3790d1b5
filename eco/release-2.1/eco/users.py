#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_)")


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance.lstrip("\\").replace("\\", ""))


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error.strerror))
    cells = []
    for master, name, body in CELL.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((master, name.strip(), pins))
    if not cells:
        sys.exit("FAIL no cell could be read from %s" % path)
    return cells


# Registers, clock gates and macros that a register's outputs reach through combinational cells.
def users_of(cells, register):
    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((master, name))
    found = [(master, name, pins) for master, name, pins in cells if register_name(name) == register]
    if len(found) != 1:
        sys.exit("FAIL %d registers named %s in the netlist" % (len(found), register))
    pending = [net for pin, net in found[0][2].items() if pin in ("Q", "Q_N")]
    by_name = {name: (master, pins) for master, name, pins in cells}
    seen_nets = set()
    users = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for master, name in loads.get(net, []):
            if SEQUENTIAL.match(master):
                users.add(register_name(name))
                continue
            pending.extend(net for pin, net in by_name[name][1].items() if pin in OUTPUTS)
    return users


def main():
    parser = argparse.ArgumentParser(description="Users of a new register in a netlist against a layout's list.")
    parser.add_argument("--netlist", required=True, help="the patched synthesized netlist")
    parser.add_argument("--register", required=True, help="the new register, by its RTL name")
    parser.add_argument("--layout", required=True, help="registers and clock gates that the moved loads reach")
    args = parser.parse_args()

    expected = users_of(read_netlist(args.netlist), args.register)
    try:
        with open(args.layout) as file:
            actual = {line.strip() for line in file if line.strip()}
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (args.layout, error.strerror))
    if not expected:
        sys.exit("FAIL %s feeds no register in the netlist" % args.register)

    missing = sorted(expected - actual)
    extra = sorted(actual - expected)
    for name in missing:
        print("FAIL %s reads %s in the netlist, but no moved load reaches it" % (name, args.register))
    for name in extra:
        print("FAIL a moved load reaches %s, which does not read %s in the netlist" % (name, args.register))
    if missing or extra:
        return 1
    print("PASS %d registers and clock gates read %s in the netlist, and the moved loads reach exactly them"
          % (len(expected), args.register))
    for name in sorted(expected):
        print("  " + name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
