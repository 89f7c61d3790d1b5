#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SOURCES = ("odb", "def", "gds", "tool")
REQUIRED_TOOLS = ("synthesis", "layout", "threads")
ITEM = re.compile(r"^(\S.*?) = (\S.*)$")
TOOL = re.compile(r"^(\w+)\s+(\S.*)$")


class Unreadable(Exception):
    pass


def source_of(item):
    return item.split()[0]


def short(value):
    return " ".join(word[:12] if re.fullmatch(r"[0-9a-f]{64}", word) else word for word in value.split())


# FILES
def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    return digest.hexdigest()


def tool_items(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    items = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        match = TOOL.match(line)
        if not match:
            raise Unreadable("%s:%d: not a name and a version: %s" % (path, number, line))
        name = "tool " + match.group(1)
        if name in items:
            raise Unreadable("%s:%d: %s is given twice" % (path, number, match.group(1)))
        items[name] = " ".join(match.group(2).split())
    missing = [tool for tool in REQUIRED_TOOLS if "tool " + tool not in items]
    if missing:
        raise Unreadable("%s does not give %s" % (path, ", ".join(missing)))
    if not items["tool threads"].isdigit():
        raise Unreadable("%s: threads is not a number: %s" % (path, items["tool threads"]))
    return items


# LAYER NAMES
def layer_names(path):
    if not path:
        return {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable("cannot read the layer names in %s: %s" % (path, error))
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"^(\d+)/(\d+)(@\d+)?$", (entry.findtext("source") or "").strip())
        if name and match:
            names.setdefault("%s/%s" % match.group(1, 2), name.strip())
    return names


# GDS GEOMETRY
# Everything is written from integer database units, so the text to be hashed does not depend on how a KLayout
# version prints its objects.
def properties_text(layout, prop_id, cache):
    if not prop_id:
        return ""
    if prop_id not in cache:
        pairs = sorted((repr(key), repr(value)) for key, value in layout.properties_array(prop_id))
        cache[prop_id] = " p " + " ".join("%s=%s" % pair for pair in pairs)
    return cache[prop_id]


def points_text(points):
    return " ".join("%d,%d" % (point.x, point.y) for point in points)


def polygon_text(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return "box %d %d %d %d" % (box.left, box.bottom, box.right, box.top)
    text = "polygon " + points_text(polygon.each_point_hull())
    for hole in range(polygon.holes()):
        text += " hole " + points_text(polygon.each_point_hole(hole))
    return text


def shape_text(shape):
    if shape.is_box():
        box = shape.box
        return "box %d %d %d %d" % (box.left, box.bottom, box.right, box.top)
    if shape.is_polygon() or shape.is_simple_polygon():
        return polygon_text(shape.polygon)
    if shape.is_path():
        path = shape.path
        return "path %d %d %d %d %s" % (path.width, path.bgn_ext, path.end_ext, path.round,
                                        points_text(path.each_point()))
    if shape.is_text():
        text = shape.text
        trans = text.trans
        return "text %r %d %d %d %d %d %d %d %d" % (text.string, trans.rot, trans.is_mirror(), trans.disp.x,
                                                    trans.disp.y, text.size, text.font, text.halign.to_i(),
                                                    text.valign.to_i())
    raise Unreadable("a shape of a kind that GDS does not hold: %s" % shape)


def instance_text(instance, names):
    if instance.is_complex():
        trans = instance.cplx_trans
        text = "%s c %.12g %.12g %d %d %d" % (names[instance.cell_index], trans.angle, trans.mag, trans.is_mirror(),
                                              trans.disp.x, trans.disp.y)
    else:
        trans = instance.trans
        text = "%s %d %d %d %d" % (names[instance.cell_index], trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if instance.is_regular_array():
        text += " array %d %d %d %d %d %d" % (instance.a.x, instance.a.y, instance.b.x, instance.b.y,
                                              instance.na, instance.nb)
    return text


def sorted_digest(lines):
    digest = hashlib.sha256()
    for line in sorted(lines):
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable("cannot read %s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable("cannot read %s: %s" % (path, (str(error).splitlines() or ["unknown error"])[0]))
    if not layout.top_cells():
        raise Unreadable("%s holds no cell" % path)
    return layout


def gds_items(path):
    return layout_items(read_gds(path))


# The library name, the structure dates and the order of records are left out. Each cell's shapes are hashed
# layer by layer and its instances apart, and the cells' digests are then combined by name, so nothing is flattened.
def layout_items(layout):
    tops = [cell.name for cell in layout.top_cells()]

    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    property_cache = {}
    items = {
        "gds unit": "%.12g um" % layout.dbu,
        "gds top": " ".join(sorted(tops)),
        "gds cells": "%d %s" % (len(cells), sorted_digest(cell.name for cell in cells)),
    }

    # SHAPES
    layers = sorted(layout.layer_indexes(), key=lambda layer: (layout.get_info(layer).layer,
                                                                layout.get_info(layer).datatype))
    for layer in layers:
        info = layout.get_info(layer)
        count = 0
        digest = hashlib.sha256()
        for cell in cells:
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            lines = [shape_text(shape) + properties_text(layout, shape.prop_id, property_cache)
                     for shape in shapes.each()]
            count += len(lines)
            digest.update(("%s %d %s\n" % (cell.name, len(lines), sorted_digest(lines))).encode())
        if count:
            items["gds layer %d/%d" % (info.layer, info.datatype)] = "%d %s" % (count, digest.hexdigest())

    # PLACEMENT
    count = 0
    digest = hashlib.sha256()
    for cell in cells:
        lines = [instance_text(instance, names) + properties_text(layout, instance.prop_id, property_cache)
                 for instance in cell.each_inst()]
        if lines:
            count += len(lines)
            digest.update(("%s %d %s\n" % (cell.name, len(lines), sorted_digest(lines))).encode())
    items["gds placement"] = "%d %s" % (count, digest.hexdigest())
    return items


# FINGERPRINT
def compute(args, failures):
    readers = [
        ("odb", lambda: {"odb sha256": file_digest(args.odb)}),
        ("def", lambda: {"def sha256": file_digest(args.def_path)}),
        ("gds", lambda: gds_items(args.gds)),
        ("tool", lambda: tool_items(args.tools)),
    ]
    items = {}
    for source, reader in readers:
        try:
            items.update(reader())
        except Unreadable as error:
            failures[source] = str(error)
    return items


# The layout's items and the tools' items are kept in two files, and read together.
def read_fingerprint(paths):
    items = {}
    for path in paths:
        try:
            with open(path) as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise Unreadable("cannot read %s: %s" % (path, error.strerror))
        count = 0
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = ITEM.match(line.strip())
            if not match or source_of(match.group(1)) not in SOURCES:
                raise Unreadable("%s:%d: not an item: %s" % (path, number, line))
            if match.group(1) in items:
                raise Unreadable("%s:%d: %s is given twice" % (path, number, match.group(1)))
            items[match.group(1)] = match.group(2)
            count += 1
        if not count:
            raise Unreadable("%s holds no item" % path)
    return items


def write_items(path, header, items):
    directory = os.path.dirname(os.path.abspath(path))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False) as file:
        for line in header:
            file.write("# %s\n" % line)
        for name, value in items.items():
            file.write("%s = %s\n" % (name, value))
    os.replace(file.name, path)
    print("%d items written to %s" % (len(items), path))


def write(args):
    failures = {}
    items = compute(args, failures)
    if failures:
        for source in SOURCES:
            if source in failures:
                print("%s: %s" % (source, failures[source]), file=sys.stderr)
        return 1
    layout = {name: value for name, value in items.items() if source_of(name) != "tool"}
    tools = {name: value for name, value in items.items() if source_of(name) == "tool"}
    write_items(args.output, ["Written by scripts/fingerprint.py (make fingerprint) from the routed layout, with the tool",
                              "versions beside it; make check-fingerprint compares a rebuild with both."], layout)
    write_items(args.tools_output, ["Versions and thread count of the layout fingerprint, written by scripts/fingerprint.py."],
                tools)
    return 0


def label(item, names):
    match = re.match(r"^gds layer (\d+/\d+)$", item)
    if match and match.group(1) in names:
        return "%s (%s)" % (item, names[match.group(1)])
    return item


def compare(args):
    try:
        names = layer_names(args.layer_names)
    except Unreadable as error:
        print("FAIL layer names: %s" % error)
        return 1
    try:
        expected = read_fingerprint(args.fingerprint)
        if not any(source_of(item) == "tool" for item in expected):
            raise Unreadable("no tool item in %s" % ", ".join(args.fingerprint))
    except Unreadable as error:
        print("FAIL fingerprint: %s" % error)
        return 1
    failures = {}
    actual = compute(args, failures)

    passed = failed = 0
    for source in SOURCES:
        if source in failures:
            print("FAIL %s: %s" % (source, failures[source]))
            failed += 1
    for item in list(expected) + [item for item in actual if item not in expected]:
        source = source_of(item)
        if source in failures:
            print("FAIL %s: not recomputed" % label(item, names))
            failed += 1
        elif item not in actual:
            print("FAIL %s: only in the fingerprint (%s)" % (label(item, names), short(expected[item])))
            failed += 1
        elif item not in expected:
            print("FAIL %s: not in the fingerprint (%s)" % (label(item, names), short(actual[item])))
            failed += 1
        elif actual[item] != expected[item]:
            print("FAIL %s: now %s, fingerprint %s" % (label(item, names), short(actual[item]), short(expected[item])))
            failed += 1
        else:
            print("PASS %s" % label(item, names))
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the fingerprint of a released layout.")
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tools", required=True, help="lines of a step or 'threads' and its value")
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) that name the GDS layers")
    parser.add_argument("-o", "--output", help="write: the layout's items")
    parser.add_argument("--tools-output", help="write: the tools' items")
    parser.add_argument("--fingerprint", action="append", help="compare: a file of items, given once for each")
    args = parser.parse_args()

    if args.action == "write":
        if not args.output or not args.tools_output:
            parser.error("write needs -o and --tools-output")
        return write(args)
    if not args.fingerprint:
        parser.error("compare needs --fingerprint")
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
