#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
import time
from collections import Counter

from fingerprint import (Unreadable, instance_text, layer_names, layout_items, properties_text, read_fingerprint,
                         read_gds)

# Metal and via layers from the bottom of the stack up. Every other layer is a base layer.
ROUTING = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
LAYER_ITEM = re.compile(r"^gds layer (\d+)/(\d+)$")
LAYER_VALUE = re.compile(r"^(\d+) ([0-9a-f]{64})$")
STRUCTURE = ("gds unit", "gds top", "gds cells", "gds placement")


def mask_of(name):
    if not name:
        return None
    base = name.split(".")[0]
    return base if base in ROUTING else None


def layer_order(layer):
    return tuple(int(number) for number in layer.split("/"))


def count_of(value):
    return int(value.split()[0]) if value else 0


# RELEASE
def release_items(path):
    items = {item: value for item, value in read_fingerprint([path]).items() if item.startswith("gds ")}
    for item, value in items.items():
        if LAYER_ITEM.match(item):
            if not LAYER_VALUE.match(value):
                raise Unreadable("%s: %s is not a shape count and a digest: %s" % (path, item, value))
        elif item not in STRUCTURE:
            raise Unreadable("%s: unknown GDS item: %s" % (path, item))
    if not any(LAYER_ITEM.match(item) for item in items):
        raise Unreadable("%s holds no GDS layer" % path)
    missing = [item for item in STRUCTURE if item not in items]
    if missing:
        raise Unreadable("%s does not give %s" % (path, ", ".join(missing)))
    return items


# CELLS AND INSTANCES
# Vias are written as cells placed in the top cell, so routing adds and removes instances there. A cell whose
# shapes, its children's included, all lie on metal and via layers is a routing cell. Only the top cell's
# routing instances may differ from the release; every other instance must be as released.
def routing_cells(layout, names):
    masks = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        masks[index] = mask_of(names.get("%d/%d" % (info.layer, info.datatype)))
    below = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        held = {index for index in masks if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            held |= below[child]
        below[cell_index] = held
    kinds = {}
    for cell_index, held in below.items():
        routing = bool(held) and all(masks[index] for index in held)
        kinds[layout.cell(cell_index).name] = {masks[index] for index in held} if routing else None
    return kinds


def instance_lines(layout):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    cache = {}
    lines = {}
    for cell in layout.each_cell():
        lines[cell.name] = Counter((names[instance.cell_index],
                                    instance_text(instance, names) + properties_text(layout, instance.prop_id, cache))
                                   for instance in cell.each_inst())
    return lines


def compare_instances(release, fixed, names):
    cell_problems, instance_problems = [], []
    kinds = [routing_cells(release, names), routing_cells(fixed, names)]
    added = sorted(name for name in kinds[1] if name not in kinds[0])
    removed = sorted(name for name in kinds[0] if name not in kinds[1])
    for name in added + removed:
        if (kinds[1] if name in added else kinds[0])[name] is None:
            cell_problems.append("cell %s %s" % (name, "added" if name in added else "removed"))
    for name in sorted(set(kinds[0]) & set(kinds[1])):
        if (kinds[0][name] is None) != (kinds[1][name] is None):
            cell_problems.append("cell %s holds base layers in only one of the layouts" % name)

    top = fixed.top_cell().name
    lines = [instance_lines(release), instance_lines(fixed)]
    masks = set()
    vias = Counter()
    for name in sorted(set(lines[0]) & set(lines[1])):
        before, after = lines[0][name], lines[1][name]
        if before == after:
            continue
        for (child, text), count in ((before - after) + (after - before)).items():
            kind = kinds[0].get(child) or kinds[1].get(child)
            if name == top and kind:
                masks |= kind
                vias[child] += count
            else:
                instance_problems.append("%s %s in %s" % ("added" if after[(child, text)] > before[(child, text)]
                                                          else "removed", text.split(" p ")[0], name))
    return cell_problems, instance_problems, added, removed, masks, vias


# COMPARISON
def compare(args, started):
    report = []
    tally = Counter()

    def line(ok, text):
        report.append(text if ok else "FAIL " + text)
        tally[ok] += 1

    try:
        names = layer_names(args.layer_names)
        if not names:
            raise Unreadable("%s names no layer" % args.layer_names)
        expected = release_items(args.fingerprint)
        fixed = read_gds(args.gds)
        actual = layout_items(fixed)
    except Unreadable as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed in %.1f s" % (time.monotonic() - started))
        return 1

    # Layers
    lyp = os.path.basename(args.layer_names)
    layers = sorted({LAYER_ITEM.match(item).group(1) + "/" + LAYER_ITEM.match(item).group(2)
                     for item in list(expected) + list(actual) if LAYER_ITEM.match(item)}, key=layer_order)
    changed = {}
    routing_moved = False
    base_unchanged = base_total = 0
    for layer in layers:
        item = "gds layer " + layer
        name = names.get(layer)
        mask = mask_of(name)
        label = "%s %s %s" % ("metal" if mask else "base", layer, name or "(no name in %s)" % lyp)
        before, after = expected.get(item), actual.get(item)
        if before == after:
            state = "unchanged"
        elif before is None:
            state = "new (shapes 0 -> %d)" % count_of(after)
        elif after is None:
            state = "missing (shapes %d -> 0)" % count_of(before)
        else:
            state = "changed (shapes %d -> %d)" % (count_of(before), count_of(after))
        if mask is None:
            base_total += 1
            base_unchanged += before == after
        elif before != after:
            changed.setdefault(mask, []).append((layer, name, count_of(before), count_of(after)))
        line(mask is not None or before == after, "%s %s" % (label, state))

    # Cells and placement
    for item in ("gds unit", "gds top"):
        same = expected[item] == actual.get(item)
        line(same, "%s %s %s" % (item[4:], expected[item], "unchanged" if same else "changed to %s" % actual.get(item)))
    same_cells = expected["gds cells"] == actual["gds cells"]
    same_placement = expected["gds placement"] == actual["gds placement"]
    cells = "cells %d unchanged" % count_of(expected["gds cells"])
    placement = "placement %d instances unchanged" % count_of(expected["gds placement"])
    if not same_cells:
        cells = "cells %d -> %d changed" % (count_of(expected["gds cells"]), count_of(actual["gds cells"]))
    if not same_placement:
        placement = "placement %d -> %d instances changed" % (count_of(expected["gds placement"]),
                                                               count_of(actual["gds placement"]))

    if (same_cells and same_placement) or not args.release_gds:
        hint = "" if same_cells and same_placement else " (--release-gds tells vias from cells)"
        line(same_cells, cells + ("" if same_cells else hint))
        line(same_placement, placement + ("" if same_placement else hint))
    else:
        try:
            release = read_gds(args.release_gds)
            released = {item: value for item, value in layout_items(release).items() if item.startswith("gds ")}
        except Unreadable as error:
            line(False, "release GDS: %s" % error)
            release = None
        differs = sorted(item for item in set(expected) | set(released) if expected.get(item) != released.get(item)) \
            if release is not None else []
        if differs:
            line(False, "release GDS %s differs from the fingerprint in %s" % (args.release_gds, ", ".join(differs[:6])))
        elif release is not None:
            cell_problems, instance_problems, added, removed, masks, vias = compare_instances(release, fixed, names)
            for mask in masks:
                changed.setdefault(mask, [])
            routing_moved = bool(vias or added or removed)
            if added or removed:
                cells += ", routing cells added: %s, removed: %s" % (" ".join(added) or "none",
                                                                     " ".join(removed) or "none")
            if cell_problems:
                cells += ": " + "; ".join(cell_problems[:6])
            line(not cell_problems, cells)
            if vias:
                placement += ", %d routing instances in %s differ (%s)" % (
                    sum(vias.values()), fixed.top_cell().name, ", ".join(sorted(vias)[:6]))
            if instance_problems:
                placement += ": " + "; ".join(instance_problems[:6])
            line(not instance_problems, placement)

    # Summary
    masks = [mask for mask in ROUTING if mask in changed]
    report.append("masks changed: %s" % (", ".join(masks) or "none"))
    report.append("%d base layers unchanged%s" % (base_unchanged, "" if base_unchanged == base_total else
                                                  ", %d differ" % (base_total - base_unchanged)))
    report.append("%d passed, %d failed in %.1f s" % (tally[True], tally[False], time.monotonic() - started))
    print("\n".join(report))

    if args.output and not tally[False]:
        write_table(args, masks, changed, base_unchanged, routing_moved)
    elif args.output:
        print("%s not written" % args.output)
    return 1 if tally[False] else 0


# MASK TABLE
def write_table(args, masks, changed, base_unchanged, routing_moved):
    rows = [("Mask", "GDS layer", "Shapes before", "Shapes after")]
    for mask in masks:
        for layer, name, before, after in changed[mask]:
            rows.append((mask, "%s %s" % (layer, name), "{:,}".format(before), "{:,}".format(after)))
        if not changed[mask]:
            rows.append((mask, "vias placed in the top cell", "", ""))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    text = ["Masks changed in %s against %s:" % (os.path.basename(args.gds), os.path.basename(args.fingerprint)), ""]
    if len(rows) > 1:
        text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
        text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
        text += [rule, ""]
    else:
        text += ["No mask changed.", ""]
    if routing_moved:
        text.append("The %d base layers and every instance other than the vias of the top cell are as released."
                    % base_unchanged)
    else:
        text.append("The %d base layers, the cells and their placement are as released." % base_unchanged)
    directory = os.path.dirname(os.path.abspath(args.output))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False) as file:
        file.write("\n".join(text) + "\n")
    os.replace(file.name, args.output)
    print("mask list written to %s" % args.output)


def main():
    parser = argparse.ArgumentParser(description="Lists the metal and via masks that a fixed layout changes against "
                                                 "the release fingerprint, and fails on any other change.")
    parser.add_argument("--gds", required=True, help="the fixed layout")
    parser.add_argument("--fingerprint", required=True, help="the release fingerprint")
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--release-gds", help="the released layout, to tell added or removed vias from moved cells")
    parser.add_argument("-o", "--output", help="write the mask list here as a table")
    args = parser.parse_args()
    return compare(args, time.monotonic())


if __name__ == "__main__":
    sys.exit(main())
