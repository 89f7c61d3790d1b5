#!/usr/bin/env python3
import argparse
import re
import sys
import time

import klayout.db as db

NUMBER = r"(-?\d+(?:\.\d+)?)"
RECT = re.compile(r"RECT\s+%s\s+%s\s+%s\s+%s\s*;$" % (NUMBER, NUMBER, NUMBER, NUMBER))
LAYER = re.compile(r"LAYER\s+(\S+)\s*;$")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE",
                    "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY"}
# A blockage streamed into a layout stands for metal of unknown net, so LEFOBS counts as metal too.
METAL_PURPOSES = {"NET", "SPNET", "PIN", "LEFPIN", "VIA", "FILL", "LEFOBS"}
MAX_TRACED_SHAPES = 200000
MAX_TRACED_PIECES = 5000


class Unreadable(Exception):
    pass


def lines_of(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            yield number, line.split("#", 1)[0].strip()


def to_dbu(text, dbu, where):
    value = float(text) / dbu
    if abs(value - round(value)) > 1e-6:
        raise Unreadable("%s: %s is off the layout grid of %g um" % (where, text, dbu))
    return int(round(value))


# ABSTRACT
def read_abstract(path, dbu):
    macro = None
    outline = None
    pins = []
    obstructions = {}
    state = "library"
    pin = layer = None
    for number, line in lines_of(path):
        if not line:
            continue
        where = "%s:%d" % (path, number)
        words = line.split()
        if state == "library":
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unreadable("%s: a second macro, %s" % (where, words[1]))
                macro = words[1]
                state = "macro"
        elif state == "macro":
            if words[0] == "PIN" and len(words) == 2:
                pin, state = words[1], "pin"
            elif line == "OBS":
                layer, state = None, "obs"
            elif words == ["END", macro]:
                state = "library"
            elif words[0] == "SIZE":
                match = re.match(r"SIZE\s+%s\s+BY\s+%s\s*;$" % (NUMBER, NUMBER), line)
                if not match:
                    raise Unreadable("%s: not understood: %s" % (where, line))
                outline = db.Box(0, 0, to_dbu(match.group(1), dbu, where), to_dbu(match.group(2), dbu, where))
            elif words[0] == "ORIGIN" and not re.match(r"ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;$", line):
                raise Unreadable("%s: only an origin at 0 0 is handled: %s" % (where, line))
            elif words[0] not in MACRO_STATEMENTS:
                raise Unreadable("%s: not understood in the macro: %s" % (where, line))
        elif state == "pin":
            if line == "PORT":
                layer, state = None, "port"
            elif words == ["END", pin]:
                state = "macro"
            elif words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
                raise Unreadable("%s: not understood in pin %s: %s" % (where, pin, line))
        elif state in ("port", "obs"):
            layer_match = LAYER.match(line)
            rect_match = RECT.match(line)
            if line == "END":
                state = "pin" if state == "port" else "macro"
            elif layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer is not None:
                x0, y0, x1, y1 = (to_dbu(value, dbu, where) for value in rect_match.groups())
                box = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pins.append((pin, layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            else:
                section = "pin " + pin if state == "port" else "OBS"
                raise Unreadable("%s: not understood in %s: %s" % (where, section, line))
    if macro is None or outline is None or state != "library":
        raise Unreadable("%s: no complete macro with a SIZE" % path)
    return macro, outline, pins, obstructions


# TECHNOLOGY
# The minimum spacing of a layer is the least value of its SPACING statements and spacing table.
def read_tech(path):
    routing = []
    spacing = {}
    name = kind = None
    values = []
    in_table = False
    for _, line in lines_of(path):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "LAYER" and len(words) == 2:
                name, kind, values, in_table = words[1], None, [], False
            continue
        if words == ["END", name]:
            if kind == "ROUTING":
                routing.append(name)
                if values:
                    spacing[name] = min(values)
            name = None
        elif words[0] == "TYPE":
            kind = words[1].rstrip(";")
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table:
            if words[0] == "WIDTH":
                values += [float(word) for word in words[2:] if word != ";"]
            in_table = not line.endswith(";")
        elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
            values.append(float(words[1]))
    return routing, spacing


def read_layer_map(path):
    metal = {}
    labels = {}
    for _, line in lines_of(path):
        words = line.split()
        if len(words) != 4:
            continue
        name, purposes, number, datatype = words[0], set(words[1].split(",")), int(words[2]), int(words[3])
        if name == "NAME":
            labels.setdefault(words[1].split("/")[0], set()).add((number, datatype))
        elif purposes & METAL_PURPOSES:
            metal.setdefault(name, set()).add((number, datatype))
    return metal, labels


# LAYOUT
class Layout:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Unreadable("%s has %d top cells" % (path, len(tops)))
        self.top = tops[0]
        self.dbu = self.layout.dbu

        self.placements = {self.top.cell_index(): 1}
        for index in self.layout.each_cell_top_down():
            count = self.placements.get(index, 0)
            for instance in self.layout.cell(index).each_inst():
                child = instance.cell_index
                self.placements[child] = self.placements.get(child, 0) + count * instance.cell_inst.size()

    def datatypes(self, number):
        found = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer == number:
                found[(info.layer, info.datatype)] = index
        return found

    def flat_count(self, index):
        return sum(count * self.layout.cell(cell).shapes(index).size() for cell, count in self.placements.items())

    # Every metal datatype of a layer is copied into one scratch layer, so that one query finds them all.
    def join(self, indexes):
        joined = self.layout.insert_layer(db.LayerInfo())
        for index in indexes:
            self.layout.copy_layer(index, joined)
        return joined

    def shapes_touching(self, index, box):
        return db.Region(self.top.begin_shapes_rec_touching(index, box))

    # The shapes that touch the seed and each other on one layer, found shape by shape.
    def connected(self, index, seed):
        members = {}
        frontier = [seed]
        while frontier:
            polygon = frontier.pop()
            for candidate in self.shapes_touching(index, polygon.bbox()).each():
                key = str(candidate)
                if key not in members and candidate.touches(polygon):
                    members[key] = candidate
                    frontier.append(candidate)
                    if len(members) > MAX_TRACED_SHAPES:
                        raise Unreadable("a connected shape at %s has more than %d shapes" %
                                         (um_box(seed.bbox(), self.dbu), MAX_TRACED_SHAPES))
        return db.Region(list(members.values()))


def um_box(box, dbu):
    return "%.3f %.3f %.3f %.3f" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# LAYER CHECK
def check_layer(layout, name, metal_indexes, spacing, outline, pins, obstruction):
    failures = []
    index = layout.join(metal_indexes)
    shapes = sum(layout.flat_count(metal_index) for metal_index in metal_indexes)
    if shapes == 0:
        return shapes, 0, ["%s has no layout shapes" % name]
    if obstruction.is_empty():
        return shapes, 0, ["%s has layout shapes and no obstruction in the abstract" % name]

    # Uncovered metal is looked for in the cut-outs and round the outline only.
    open_area = db.Region(outline) - obstruction
    extent = layout.top.bbox(index)
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        open_area += db.Region(extent) - db.Region(outline)
    pieces = db.Region()
    for window in open_area.each_merged():
        pieces += layout.shapes_touching(index, window.bbox()) & db.Region(window)
    pieces.merge()

    pin_boxes = {}
    for pin, box in pins:
        pin_boxes.setdefault(pin, []).append(box)
        if not (db.Region(box) - layout.shapes_touching(index, box)).is_empty():
            failures.append("%s pin %s at %s is not covered by layout metal" % (name, pin, um_box(box, layout.dbu)))

    # A gross fault can leave the whole layer open, so the pieces past the first few thousand go untraced.
    pieces = sorted(pieces.each(), key=lambda piece: (piece.bbox().bottom, piece.bbox().left))
    if len(pieces) > MAX_TRACED_PIECES:
        failures.append("%s has %d uncovered pieces, and only the first %d are traced" %
                        (name, len(pieces), MAX_TRACED_PIECES))
    traced = []
    for piece in pieces[:MAX_TRACED_PIECES]:
        found = [entry for entry in traced if piece.bbox().inside(entry[0].bbox())
                 and not entry[0].interacting(db.Region(piece)).is_empty()]
        if found:
            shape, names = found[0]
        else:
            shape = layout.connected(index, piece)
            names = sorted({pin for pin, box in pins if box.overlaps(shape.bbox())
                            and not (shape & db.Region(box)).is_empty()})
            traced.append((shape, names))

        where = "%s at %s" % (name, um_box(piece.bbox(), layout.dbu))
        if not names:
            failures.append("%s exposed, connected to no pin" % where)
            continue
        if len(names) > 1:
            failures.append("%s exposed, connected to pins %s" % (where, ", ".join(names)))
            continue
        window = db.Region(piece.bbox().enlarged(2 * spacing, 2 * spacing))
        reference = ((obstruction & window) + db.Region(pin_boxes[names[0]])).sized(spacing)
        if not (db.Region(piece).sized(spacing) - reference).is_empty():
            failures.append("%s exposed, outside the shadow of pin %s" % (where, names[0]))
    return shapes, len(pieces), failures


def main():
    parser = argparse.ArgumentParser(description="Checks that an abstract exposes no metal of the layout but pins.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", required=True, help="routed layout of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="LEF layers to GDS layers and datatypes")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest layer of the block")
    args = parser.parse_args()

    start = time.time()
    failures = []
    try:
        routing, spacing = read_tech(args.tech_lef)
        metal, labels = read_layer_map(args.layer_map)
        layout = Layout(args.gds)
        macro, outline, pins, obstructions = read_abstract(args.lef, layout.dbu)
        if args.top_layer not in routing:
            raise Unreadable("%s is no routing layer of %s" % (args.top_layer, args.tech_lef))
        layers = routing[:routing.index(args.top_layer) + 1]
        if layout.top.name != macro:
            raise Unreadable("the layout's top cell is %s, the abstract's macro %s" % (layout.top.name, macro))
        for pin, layer, box in pins:
            if layer not in layers:
                failures.append("pin %s has a shape on %s, which is not checked" % (pin, layer))
        print("%s: outline %s, %d pin shapes, read in %.0f s" % (macro, um_box(outline, layout.dbu), len(pins),
                                                                 time.time() - start))

        for name in routing:
            if name not in metal:
                raise Unreadable("%s has no metal datatypes in %s" % (name, args.layer_map))
            numbers = {number for number, _ in metal[name]}
            present = {}
            for number in numbers:
                present.update(layout.datatypes(number))
            indexes = [index for key, index in sorted(present.items()) if key in metal[name]]
            ignored = sorted(key for key in present if key not in metal[name] and key not in labels.get(name, set()))
            if name not in layers:
                if any(layout.flat_count(index) for index in indexes):
                    failures.append("%s has layout shapes, above the block's top layer %s" % (name, args.top_layer))
                continue
            if name not in spacing:
                raise Unreadable("%s has no spacing in %s" % (name, args.tech_lef))
            for number, datatype in ignored:
                print("%s: datatype %d/%d is not in the layer map and is not counted" % (name, number, datatype))

            layer_pins = [(pin, box) for pin, layer, box in pins if layer == name]
            obstruction = db.Region(obstructions.get(name, []))
            obstruction.merge()
            shapes, uncovered, found = check_layer(layout, name, indexes, to_dbu(spacing[name], layout.dbu, name),
                                                   outline, layer_pins, obstruction)
            print("%-10s shapes %9d  pins %4d  obstruction rectangles %4d  uncovered %4d  failures %d" %
                  (name, shapes, len(layer_pins), len(obstructions.get(name, [])), uncovered, len(found)))
            failures += found
    except (Unreadable, OSError, RuntimeError, ValueError) as error:
        failures.append("cannot check: %s" % error)

    for failure in failures:
        print("FAIL %s" % failure)
    verdict = "FAIL" if failures else "PASS"
    print("%s abstract check, %d failures, %.0f s" % (verdict, len(failures), time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
