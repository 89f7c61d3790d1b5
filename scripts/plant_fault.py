#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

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
# A gate is replaced by its opposite: a two-input NAND by a NOR, which differs whenever its inputs do, a buffer
# or a hold delay cell by an inverter, and an inverter by a buffer. The gate is named, or found as the driver of
# a register's D pin or of an output port, or else is the first NAND that drives a D pin.
OPPOSITE = [
    (re.compile(r"sg13g2_nand2_(\d+)$"), "sg13g2_nor2_%s", {}),
    (re.compile(r"sg13g2_buf_(\d+)$"), "sg13g2_inv_%s", {"X": "Y"}),
    (re.compile(r"sg13g2_inv_(\d+)$"), "sg13g2_buf_%s", {"Y": "X"}),
    (re.compile(r"sg13g2_dlygate4sd\d_(\d+)$"), "sg13g2_inv_%s", {"X": "Y"}),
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


# ABSTRACT
# The obstruction gets a hole over the middle of a routed wire, so that the wire lies open. The wire is the
# first Metal2 or Metal3 segment of a signal net without a port that runs at least 4 um, 100 um or more inside
# the outline, where no pin is near.
SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal2|Metal3) \( (\d+) (\d+) (?:\d+ )?\) \( (\d+|\*) (\d+|\*) (?:\d+ )?\)")
CORE_MARGIN = 100.0
MIN_SEGMENT = 4.0
HOLE_LENGTH = 2.0


def routed_nets(path):
    units = die = None
    in_nets = False
    lines = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            return
        elif in_nets:
            lines.append(line.strip())
            if line.rstrip().endswith(";"):
                yield units, die, " ".join(lines)
                lines = []


def layer_width(tech_lef, layer):
    block = re.search(r"^LAYER %s\s*$(.*?)^END %s" % (layer, layer), open(tech_lef).read(), re.M | re.S)
    width = block and re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    if not width:
        sys.exit("no width of %s in %s" % (layer, tech_lef))
    return float(width.group(1))


def find_wire(def_path):
    for units, die, text in routed_nets(def_path):
        name = text.split()[1]
        use = re.search(r"\+ USE (\w+)", text)
        if "( PIN " in text or "NONDEFAULTRULE" in text or (use and use.group(1) != "SIGNAL"):
            continue
        margin = CORE_MARGIN * units
        for match in SEGMENT.finditer(text):
            layer, x0, y0 = match.group(1), int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            inside = all(die[0] + margin <= x <= die[2] - margin for x in (x0, x1)) and \
                all(die[1] + margin <= y <= die[3] - margin for y in (y0, y1))
            if inside and (x0 == x1 or y0 == y1) and abs(x1 - x0) + abs(y1 - y0) >= MIN_SEGMENT * units:
                return units, name, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    sys.exit("no routed Metal2 or Metal3 segment of a signal net without a port in %s" % def_path)


def microns(values, units):
    return " ".join("%.3f" % (value / units) for value in values)


def open_wire(text, def_path, tech_lef):
    units, net, layer, (x0, y0, x1, y1) = find_wire(def_path)
    half_width = round(layer_width(tech_lef, layer) * units / 2)
    half_length = round(HOLE_LENGTH * units / 2)
    middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
    if y0 == y1:
        hole = (middle_x - half_length, y0 - half_width, middle_x + half_length, y0 + half_width)
    else:
        hole = (x0 - half_width, middle_y - half_length, x0 + half_width, middle_y + half_length)
    hx0, hy0, hx1, hy1 = hole

    lines = []
    section = current = None
    split = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["END"]:
            section = None
        elif section and words[:1] == ["LAYER"]:
            current = words[1]
        elif section and current == layer and words[:1] == ["RECT"]:
            rx0, ry0, rx1, ry1 = (round(float(value) * units) for value in words[1:5])
            if rx0 < hx1 and hx0 < rx1 and ry0 < hy1 and hy0 < ry1:
                indent = line[:len(line) - len(line.lstrip())]
                parts = [(rx0, ry0, rx1, hy0), (rx0, hy1, rx1, ry1),
                         (rx0, max(ry0, hy0), hx0, min(ry1, hy1)), (hx1, max(ry0, hy0), rx1, min(ry1, hy1))]
                for part in parts:
                    if part[0] < part[2] and part[1] < part[3]:
                        lines.append("%sRECT  %s ;\n" % (indent, microns(part, units)))
                split += 1
                continue
        lines.append(line)
    if not split:
        sys.exit("no obstruction on %s over the wire of %s" % (layer, net))
    print("hole on %s at %s over net %s" % (layer, microns(hole, units), net))
    return "".join(lines)


# GDS
# One shape of the layer moves, so that the count of shapes stays and only their places differ. The shape is
# taken from the top cell, or else from the first cell by name that has the layer, because base layers such as
# Activ are drawn only inside the library cells.
def move_shape(source, output, layer_text, distance):
    match = re.match(r"^(\d+)/(\d+)$", layer_text or "")
    if not match:
        sys.exit("gds: --layer must be given as LAYER/DATATYPE")
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.find_layer(int(match.group(1)), int(match.group(2)))
    if layer is None:
        sys.exit("gds: no layer %s in %s" % (layer_text, source))
    cells = [top] + sorted((cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()),
                           key=lambda cell: cell.name)
    cell = next((cell for cell in cells if not cell.shapes(layer).is_empty()), None)
    if cell is None:
        sys.exit("gds: no shape on %s in %s" % (layer_text, source))
    shape = next(iter(cell.shapes(layer).each()))
    before = str(shape.bbox())
    shape.transform(db.Trans(int(round(distance / layout.dbu)), 0))
    print("moved the shape at %s on %s in %s by %g um to %s" % (before, layer_text, cell.name, distance, shape.bbox()))
    layout.write(output)


# The same layout written again, with the current date in every structure and another library name.
def restamp(source, output):
    layout = db.Layout()
    layout.read(source)
    dated = layout.meta_info_value("mod_time")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = True
    options.gds2_libname = "RESTAMPED"
    layout.write(output, options)
    print("wrote %s, dated %s, again as %s, dated %s" % (source, dated, output, layout.meta_info_value("mod_time")))


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a netlist, RTL file, abstract or GDS with one known fault, or a GDS that "
                    "differs only in its dates.")
    parser.add_argument("kind", choices=["gate", "chain", "reset", "abstract", "gds", "gds-dates"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--instance", help="gate: the gate to flip")
    parser.add_argument("--drives-register", help="gate: flip the gate that drives this register's D pin")
    parser.add_argument("--drives-port", help="gate: flip the gate that drives this output port")
    parser.add_argument("--report", help="chain: the scan chain report")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--register", help="reset: the register whose reset goes")
    parser.add_argument("--def", dest="def_path", help="abstract: the routed DEF")
    parser.add_argument("--tech-lef", help="abstract: the technology LEF, for the wire's width")
    parser.add_argument("--layer", help="gds: the layer of the moved shape, as LAYER/DATATYPE")
    parser.add_argument("--distance", type=float, default=0.01, help="gds: how far the shape moves, in um")
    args = parser.parse_args()

    if args.kind == "gds":
        move_shape(args.source, args.output, args.layer, args.distance)
        return
    if args.kind == "gds-dates":
        restamp(args.source, args.output)
        return

    text = open(args.source).read()
    if args.kind == "gate":
        text = flip_gate(text, args.instance, args.drives_register, args.drives_port)
    elif args.kind == "chain":
        text = break_chain(text, args.report, args.chain)
    elif args.kind == "abstract":
        if not args.def_path or not args.tech_lef:
            sys.exit("abstract: --def and --tech-lef are needed")
        text = open_wire(text, args.def_path, args.tech_lef)
    else:
        text = drop_reset(text, args.register)
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
