#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def instances(text):
    for match in CELL.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip().lstrip("\\"), pins


def replace_pin(text, match, pin, net):
    if net.startswith("\\"):
        net += " "
    body = match.group(0)
    new_body, count = re.subn(r"\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)" % pin, lambda _: ".%s(%s)" % (pin, net), body)
    if count != 1:
        sys.exit("pin %s not found once in %s" % (pin, match.group(2)))
    return text[:match.start()] + new_body + text[match.end():]


# GATE
# A gate is replaced by its opposite: a two-input NAND by a NOR, which differs whenever its inputs do, and a
# buffer by an inverter or back. The gate is named, or found as the driver of a register's D pin or of an
# output port, or else is the first NAND that drives a D pin.
OPPOSITE = [
    (re.compile(r"sg13g2_nand2_(\d+)$"), "sg13g2_nor2_%s", {}),
    (re.compile(r"sg13g2_buf_(\d+)$"), "sg13g2_inv_%s", {"X": "Y"}),
    (re.compile(r"sg13g2_inv_(\d+)$"), "sg13g2_buf_%s", {"Y": "X"}),
]


def opposite(cell):
    for pattern, replacement, pins in OPPOSITE:
        match = pattern.match(cell)
        if match:
            return replacement % match.group(1), pins
    return None, None


def driver_of(cells, net):
    for match, cell, name, pins in cells:
        if any(pin in OUTPUT_PINS and pin_net == net for pin, pin_net in pins.items()):
            return match, cell, name, pins
    sys.exit("nothing drives %s" % net)


def flip_gate(text, instance, register, port):
    cells = list(instances(text))
    if instance:
        found = [cell for cell in cells if cell[2] == instance]
        if not found:
            sys.exit("no instance %s" % instance)
        target = found[0]
    elif register:
        flops = [pins for _, _, name, pins in cells
                 if "D" in pins and (name == register or name.startswith(register + "$"))]
        if len(flops) != 1:
            sys.exit("%d registers named %s" % (len(flops), register))
        target = driver_of(cells, flops[0]["D"])
    elif port:
        target = driver_of(cells, port)
    else:
        d_nets = {pins.get("D") for _, _, _, pins in cells if "SCD" in pins}
        found = [cell for cell in cells if cell[1] == "sg13g2_nand2_1" and cell[3].get("Y") in d_nets]
        if not found:
            sys.exit("no NAND gate found to flip")
        target = found[0]

    match, cell, name, pins = target
    new_cell, renamed = opposite(cell)
    if new_cell is None:
        sys.exit("gate %s is a %s, which has no opposite here" % (name, cell))
    body = match.group(0).replace(cell, new_cell, 1)
    for old_pin, new_pin in renamed.items():
        body = body.replace(".%s(" % old_pin, ".%s(" % new_pin, 1)
    output = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    print("gate %s: %s to %s, output %s" % (name, cell, new_cell, ", ".join(output)))
    return text[:match.start()] + body + text[match.end():]


# CHAIN
# The last register of a chain takes its scan data from where the register before it takes its own, so
# the chain is one register short.
def break_chain(text, report, chain):
    last = None
    for line in open(report).read().splitlines()[1:]:
        fields = line.split()
        if int(fields[0]) == chain:
            last = fields[-1].replace("\\", "")
    if last is None:
        sys.exit("chain %d not in %s" % (chain, report))

    cells = list(instances(text))
    driver = {}
    for _, cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pins)
    by_name = {name: (match, pins) for match, _, name, pins in cells}
    if last not in by_name:
        sys.exit("register %s not in the netlist" % last)

    match, pins = by_name[last]
    net = pins["SCD"]
    while net in driver and driver[net][0].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        net = driver[net][2]["A"]
    if net not in driver or "SCD" not in driver[net][2]:
        sys.exit("no register drives the scan data of %s" % last)
    before = driver[net][1]
    print("chain %d: %s now shifts from the input of %s" % (chain, last, before))
    return replace_pin(text, match, "SCD", driver[net][2]["SCD"])


# RESET
# The register's line in the reset branch goes, so it keeps whatever it held while the reset is low.
def drop_reset(text, register):
    lines = text.splitlines(keepends=True)
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif \(!\w*rst\w*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\bend else\b", line):
            in_reset = False
        elif in_reset and re.match(r"\s*%s\s*<=" % re.escape(register), line):
            print("reset of %s removed at line %d" % (register, number + 1))
            return "".join(lines[:number] + lines[number + 1:])
    sys.exit("no reset of %s found" % register)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist or RTL file with one known fault.")
    parser.add_argument("kind", choices=["gate", "chain", "reset"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--instance", help="gate: the gate to flip")
    parser.add_argument("--drives-register", help="gate: flip the gate that drives this register's D pin")
    parser.add_argument("--drives-port", help="gate: flip the gate that drives this output port")
    parser.add_argument("--report", help="chain: the scan chain report")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--register", help="reset: the register whose reset goes")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.kind == "gate":
        text = flip_gate(text, args.instance, args.drives_register, args.drives_port)
    elif args.kind == "chain":
        text = break_chain(text, args.report, args.chain)
    else:
        text = drop_reset(text, args.register)
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
