#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CLOCKS = ("clk_smp", "clk_mem", "clk_ring")
NOT_CELLS = ("sg13g2_fill", "sg13g2_decap")
BUDGET_RANGE = (0.8, 1.25)
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")

# GROUP CONTENTS
# Kind, master and the tie net of each input, in their order along the row.
GROUP = [
    ("tiehi", "sg13g2_tiehi", {}),
    ("tielo_0", "sg13g2_tielo", {}),
    ("nand2", "sg13g2_nand2_1", {"A": "low_0", "B": "low_0"}),
    ("nor2", "sg13g2_nor2_1", {"A": "low_0", "B": "low_0"}),
    ("xnor2", "sg13g2_xnor2_1", {"A": "low_0", "B": "low_0"}),
    ("diode_0", "sg13g2_antennanp", {"A": "low_0"}),
    ("tielo_1", "sg13g2_tielo", {}),
    ("aoi21", "sg13g2_a21oi_1", {"A1": "low_1", "A2": "low_1", "B1": "low_1"}),
    ("oai21", "sg13g2_o21ai_1", {"A1": "low_1", "A2": "low_1", "B1": "low_1"}),
    ("diode_1", "sg13g2_antennanp", {"A": "low_1"}),
    ("tielo_2", "sg13g2_tielo", {}),
    ("mux2", "sg13g2_mux2_1", {"A0": "low_2", "A1": "low_2", "S": "low_2"}),
    ("inv_0", "sg13g2_inv_1", {"A": "low_2"}),
    ("inv_1", "sg13g2_inv_1", {"A": "low_2"}),
    ("buf", "sg13g2_buf_4", {"A": "low_2"}),
    ("flop", "sg13g2_sdfrbp_1", {"D": "low_2", "RESET_B": "high"}),
]
KINDS = [kind for kind, _, _ in GROUP]
MASTER_OF = {kind: master for kind, master, _ in GROUP}
TIE_OF = {kind: ties for kind, _, ties in GROUP}
TIES = {"tiehi": ("high", "L_HI"), "tielo_0": ("low_0", "L_LO"), "tielo_1": ("low_1", "L_LO"),
        "tielo_2": ("low_2", "L_LO")}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")

# OpenDB names orientations as rotations, DEF by compass.
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


class CheckError(Exception):
    pass


# LIBRARY

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^SITE\s+(\S+)\s(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL")
            masters[name] = {"width": float(size[1]), "height": float(size[2]), "pins": pins,
                             "block": bool(re.search(r"CLASS BLOCK", body))}
    return masters, sites


def signal_pins(master, direction):
    return [pin for pin, (way, use) in master["pins"].items() if way == direction and use in ("SIGNAL", "CLOCK")]


# LAYOUT

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    layout = {"units": None, "rows": [], "components": {}, "nets": {}, "net_of": {}, "unreadable": []}
    section = None
    statement = ""
    net = None
    collecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("ROW "):
                    found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
                    if not found:
                        layout["unreadable"].append(number)
                        continue
                    site, x, y, orient, count, lines, step, _ = found.groups()
                    if int(lines) != 1:
                        layout["unreadable"].append(number)
                    layout["rows"].append({"site": site, "x": int(x), "y": int(y), "orient": orient,
                                           "count": int(count), "step": int(step)})
                else:
                    found = re.match(r"(\w+)( \d+)? ;$", text) or re.match(r"(PROPERTYDEFINITIONS)$", text)
                    if found and found[1] not in ("DESIGN", "VERSION", "END"):
                        section = found[1]
                continue
            if text == "END " + section:
                if statement or net:
                    layout["unreadable"].append(number)
                section, statement, net = None, "", None
                continue

            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                place = PLACEMENT.search(statement)
                if not found or not (place or "UNPLACED" in statement):
                    layout["unreadable"].append(number)
                else:
                    layout["components"][found[1]] = {
                        "master": found[2], "status": place[1] if place else "UNPLACED",
                        "x": int(place[2]) if place else None, "y": int(place[3]) if place else None,
                        "orient": place[4] if place else None}
                statement = ""

            elif section == "NETS":
                if text.startswith("- "):
                    if net is not None:
                        layout["unreadable"].append(number)
                    net = text.split()[1]
                    statement = text[2:].strip()[len(net):]
                    collecting = True
                elif collecting:
                    statement += " " + text
                elif net is None:
                    layout["unreadable"].append(number)
                    continue
                if collecting and ("+" in statement or statement.endswith(";")):
                    head = re.split(r"\+|;", statement, maxsplit=1)[0]
                    pairs = CONNECTION.findall(head)
                    if CONNECTION.sub("", head).strip():
                        layout["unreadable"].append(number)
                    layout["nets"][net] = pairs
                    for pair in pairs:
                        layout["net_of"][pair] = net
                    collecting = False
                    statement = ""
                if text.endswith(";"):
                    net = None
    if section is not None or layout["units"] is None:
        layout["unreadable"].append("end of file")
    return layout


# FLOW REPORTS

def read_spare_list(path):
    lines = Path(path).read_text().splitlines()
    header = re.match(r"#\s*groups (\d+)\s+group_area_um2 (\S+)\s+budget_um2 (\S+)\s+cell_area_um2 (\S+)\s+"
                      r"free_area_um2 (\S+)\s+pitch_um (\S+)\s*$", lines[0] if lines else "")
    if not header:
        raise CheckError(f"{path}: no header line")
    summary = {"groups": int(header[1]), "group_area": float(header[2]), "budget": float(header[3]),
               "cell_area": float(header[4]), "free_area": float(header[5]), "pitch": float(header[6])}
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(spare_\d+_\w+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\w+)\s*", line)
        if not found or found[5] not in DEF_ORIENT or found[1] in cells:
            raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
        cells[found[1]] = {"master": found[2], "x": float(found[3]), "y": float(found[4]),
                           "orient": DEF_ORIENT[found[5]]}
    return summary, cells


def read_spare_clocks(path):
    clocks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(spare_\d+_flop)\s+(\w+)\s+(\d+)\s*", line)
        if not found or found[1] in clocks:
            raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
        clocks[found[1]] = found[2]
    if not clocks:
        raise CheckError(f"{path}: no spare flip-flops listed")
    return clocks


def read_scan_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise CheckError(f"{path}: no header line")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)\s*", line)
        if not found or int(found[1]) in chains:
            raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
        chains[int(found[1])] = {"clock": found[2], "length": int(found[3]), "first": found[4], "last": found[5]}
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def read_used(path, listed):
    """Spares named in a fix's list, and what is wrong with the list."""
    names, problems = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        found = SPARE_NAME.fullmatch(name)
        if name not in listed:
            problems.append(f"line {number}: {name} is not a spare cell")
        elif found[2] in TIES:
            problems.append(f"line {number}: {name} is a tie cell, which holds its group's unused inputs")
        elif name in names:
            problems.append(f"line {number}: {name} is listed twice")
        else:
            names.append(name)
    return names, problems


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


# TRACING

class Netlist:
    def __init__(self, layout, masters):
        self.masters = masters
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.net_of = layout["net_of"]
        self.ports = {}
        self.drivers = defaultdict(list)
        for net, pairs in self.nets.items():
            for instance, pin in pairs:
                if instance == "PIN":
                    self.ports.setdefault(net, pin)
                elif self.is_output(instance, pin):
                    self.drivers[net].append((instance, pin))

    def is_output(self, instance, pin):
        part = self.components.get(instance)
        master = self.masters.get(part["master"]) if part else None
        return bool(master) and master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT"

    def buffer_pins(self, instance):
        """Input and output pin of a buffer, inverter or delay cell, or None for any other cell."""
        name = self.components.get(instance, {}).get("master", "")
        if not BUFFER.match(name):
            return None
        inputs, outputs = signal_pins(self.masters[name], "INPUT"), signal_pins(self.masters[name], "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    def trace_back(self, net, through_gates=False):
        """Port that drives a net through buffers and inverters, with the inversions on the way."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, inversions, "open"
            if net in self.ports:
                return self.ports[net], inversions, None
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, f"{len(drivers)} drivers on {net}"
            instance, pin = drivers[0]
            master = self.components[instance]["master"]
            if through_gates and CLOCK_GATE.match(master):
                net = self.net_of.get((instance, "CLK"))
                continue
            buffer = self.buffer_pins(instance)
            if buffer is None:
                return None, inversions, f"through {instance} ({master})"
            inversions += "inv" in master
            net = self.net_of.get((instance, buffer[0]))
        return None, inversions, "too deep"

    def scan_sinks(self, net):
        """Scan inputs and other cells that a net reaches through buffers and inverters."""
        registers, others = [], []
        waiting, seen = [net], set()
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN":
                    others.append(pin)
                    continue
                if pin == "SCD":
                    registers.append(instance)
                    continue
                buffer = self.buffer_pins(instance)
                if buffer and pin == buffer[0]:
                    waiting.append(self.net_of.get((instance, buffer[1])))
                elif not self.is_output(instance, pin):
                    others.append(f"{instance} {pin}")
        return registers, others


def trace_chains(netlist):
    chains = {}
    for port in [pin for instance, pin in netlist.net_of if instance == "PIN"]:
        found = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not found:
            continue
        members, problem, seen = [], None, set()
        net = netlist.net_of[("PIN", port)]
        while True:
            registers, _ = netlist.scan_sinks(net)
            if not registers:
                break
            if len(registers) > 1:
                problem = f"forks after {members[-1] if members else port} to {len(registers)} scan inputs"
                break
            register = registers[0]
            if register in seen:
                problem = f"loops at {register}"
                break
            seen.add(register)
            members.append(register)
            outputs = [netlist.net_of.get((register, pin)) for pin in ("Q", "Q_N")]
            followed = [net for net in outputs if net is not None and netlist.scan_sinks(net)[0]]
            if len(followed) > 1:
                problem = f"both outputs of {register} reach a scan input"
                break
            net = followed[0] if followed else None
        chains[int(found[1])] = {"members": members, "problem": problem}
    return chains


# SITES TO GROUPS

def farthest_site(rows, site_size, units, boxes, step):
    """Largest Manhattan and Euclidean distance from a site to its nearest group box, and where it is."""
    names = sorted(boxes)
    box = np.array([boxes[name] for name in names], dtype=np.float64)
    lines = defaultdict(list)
    for row in rows:
        x0 = row["x"] / units
        x1 = x0 + row["count"] * row["step"] / units
        lines[row["y"] / units + site_size[1] / 2].append(np.arange(x0 + site_size[0] / 2, x1, step))
    metrics = {"manhattan": lambda dx, dy: dx + dy, "euclidean": np.hypot}
    best = {metric: (-1.0, None, None) for metric in metrics}
    samples = 0
    for y, pieces in lines.items():
        along = np.concatenate(pieces)
        samples += along.size
        dy = np.maximum(np.maximum(box[:, 1] - y, y - box[:, 3]), 0)

        # Groups are pruned per block of sites: a group whose lower bound over the block exceeds the
        # worst distance to the few nearest candidates cannot be the nearest group of any site in it.
        for first in range(0, along.size, 128):
            block = along[first:first + 128]
            block_dx = np.maximum(np.maximum(box[:, 0] - block[-1], block[0] - box[:, 2]), 0)
            dx = np.maximum(np.maximum(box[None, :, 0] - block[:, None], block[:, None] - box[None, :, 2]), 0)
            for metric, combine in metrics.items():
                lower = combine(block_dx, dy)
                few = np.argsort(lower)[:4]
                bound = combine(dx[:, few], dy[few]).min(axis=1).max()
                candidates = np.flatnonzero(lower <= bound)
                distance = combine(dx[:, candidates], dy[candidates])
                nearest = distance.argmin(axis=1)
                value = distance[np.arange(block.size), nearest]
                at = int(value.argmax())
                if value[at] > best[metric][0]:
                    best[metric] = (float(value[at]), (float(block[at]), y), names[candidates[nearest[at]]])
    return best, samples


# CHECKS

def run_checks(args, masters, sites, results, tables):
    def judge(name, ok, detail):
        results.append((name, ok, detail))

    def attempt(name, function):
        try:
            function()
        except Exception as error:
            judge(name, False, f"could not run: {type(error).__name__}: {error}")

    # Flow reports
    reports = Path(args.reports)
    loaded = {}

    def load_reports():
        loaded["summary"], loaded["list"] = read_spare_list(reports / "spare_cells.txt")
        loaded["clocks"] = read_spare_clocks(reports / "spare_clocks.txt")
        loaded["chains"] = read_scan_chains(reports / "scan_chains.txt")
        judge("reports", True, f"{len(loaded['list'])} spare cells, {len(loaded['clocks'])} spare flip-flop clocks, "
              f"{len(loaded['chains'])} scan chains")
    attempt("reports", load_reports)

    layout = read_def(args.def_file)
    units = layout["units"] or 1
    bad_lines = layout["unreadable"]
    judge("layout", not bad_lines and bool(layout["components"]) and bool(layout["nets"]),
          f"{len(layout['components'])} components, {len(layout['nets'])} nets, {len(layout['rows'])} rows"
          if not bad_lines else f"unreadable DEF lines {', '.join(str(line) for line in bad_lines[:8])}")
    unknown = sorted({part["master"] for part in layout["components"].values() if part["master"] not in masters})
    judge("library", not unknown, "every master has a LEF size" if not unknown
          else "no LEF for " + ", ".join(unknown[:8]))
    if "list" not in loaded or unknown or not layout["components"]:
        return
    netlist = Netlist(layout, masters)
    summary, listed, listed_clocks = loaded["summary"], loaded["list"], loaded.get("clocks", {})
    components = layout["components"]

    # Contents of the list itself
    groups = defaultdict(dict)
    for name in listed:
        found = SPARE_NAME.fullmatch(name)
        groups[int(found[1])][found[2]] = name
    spares = {name: part for name, part in components.items() if name.startswith("spare_")}

    def check_list():
        wrong = []
        if len(groups) != summary["groups"]:
            wrong.append(f"header has {summary['groups']} groups, the lines {len(groups)}")
        for group, members in sorted(groups.items()):
            if sorted(members) != sorted(KINDS):
                wrong.append(f"group {group} lists {', '.join(sorted(set(members) ^ set(KINDS)))} wrongly")
                continue
            cells = [listed[members[kind]] for kind in KINDS]
            if any(cell["master"] != MASTER_OF[kind] for kind, cell in zip(KINDS, cells)):
                wrong.append(f"group {group} lists other masters")
            if len({cell["y"] for cell in cells}) != 1 or [cell["x"] for cell in cells] != sorted(cell["x"] for cell in cells):
                wrong.append(f"group {group} is not in order along one row")
        judge("list", not wrong, f"{len(groups)} groups of {len(KINDS)} cells in order" if not wrong
              else "; ".join(wrong[:6]))
    attempt("list", check_list)

    # Presence
    def check_groups():
        missing_groups = [group for group, members in groups.items() if not any(name in components for name in members.values())]
        missing_cells = [name for name in listed if name not in components and
                         int(SPARE_NAME.fullmatch(name)[1]) not in missing_groups]
        extra = sorted(set(spares) - set(listed))
        problems = []
        if missing_groups:
            problems.append("groups missing from the DEF: " + ", ".join(str(group) for group in sorted(missing_groups)[:10]))
        if missing_cells:
            problems.append("cells missing: " + ", ".join(missing_cells[:10]))
        if extra:
            problems.append("spare instances not in the list: " + ", ".join(extra[:10]))
        judge("groups", not problems, f"{len(groups)} groups, {len(listed)} cells, as listed" if not problems
              else "; ".join(problems))
    attempt("groups", check_groups)

    def check_masters():
        resized = [f"{name} is {components[name]['master']}, listed {cell['master']}"
                   for name, cell in listed.items() if name in components and components[name]["master"] != cell["master"]]
        judge("masters", not resized, "every spare has its listed master" if not resized
              else "resized: " + "; ".join(resized[:8]))
    attempt("masters", check_masters)

    def check_placement():
        moved = []
        for name, cell in listed.items():
            part = components.get(name)
            if not part:
                continue
            x, y = round(cell["x"] * units), round(cell["y"] * units)
            if (part["x"], part["y"], part["orient"]) != (x, y, cell["orient"]):
                moved.append(f"{name} at ({part['x'] / units:.3f}, {part['y'] / units:.3f}) {part['orient']}, "
                             f"listed ({cell['x']:.3f}, {cell['y']:.3f}) {cell['orient']}")
        off_sites = []
        for name, part in spares.items():
            width = round(masters[part["master"]]["width"] * units)
            on_row = [row for row in layout["rows"] if row["y"] == part["y"] and row["orient"] == part["orient"]
                      and row["x"] <= part["x"] and part["x"] + width <= row["x"] + row["count"] * row["step"]
                      and (part["x"] - row["x"]) % row["step"] == 0]
            if not on_row:
                off_sites.append(name)
        problems = []
        if moved:
            problems.append("moved: " + "; ".join(moved[:6]))
        if off_sites:
            problems.append("off the row sites: " + ", ".join(sorted(off_sites)[:8]))
        judge("placement", not problems, "every spare at its listed place and orientation, on the row sites"
              if not problems else "; ".join(problems))
    attempt("placement", check_placement)

    def check_status():
        loose = [f"{name} {part['status']}" for name, part in sorted(spares.items()) if part["status"] != "FIXED"]
        judge("status", not loose, "all FIXED" if not loose else "not FIXED: " + ", ".join(loose[:8]))
    attempt("status", check_status)

    # Spares used by a fix
    # A used spare keeps its place, master and status, and a used flip-flop its clock, reset tie and chain, so
    # only the input and output checks leave it out.
    used = []

    def changed_pins(name):
        found = SPARE_NAME.fullmatch(name)
        master = masters[components[name]["master"]]
        changed = [pin for pin in signal_pins(master, "INPUT") if pin in TIE_OF[found[2]] and
                   netlist.net_of.get((name, pin)) != f"spare_{found[1]}_{TIE_OF[found[2]][pin]}"]
        if found[2] != "flop":
            changed += [pin for pin in signal_pins(master, "OUTPUT") if netlist.net_of.get((name, pin)) is not None]
        return changed

    def check_used():
        names, problems = read_used(args.used, listed)
        used.extend(names)
        for name in names:
            part = components.get(name)
            if part is None:
                continue
            for pin in signal_pins(masters[part["master"]], "INPUT"):
                if netlist.net_of.get((name, pin)) is None:
                    problems.append(f"{name} {pin} is open")
        untouched = [name for name in names if name in components and not changed_pins(name)]
        detail = f"{len(names)} spares listed in {args.used}, every input connected"
        if untouched:
            detail += ", still as inserted: " + ", ".join(untouched[:6])
        judge("used", not problems, detail if not problems else "; ".join(problems[:8]))

    if args.used:
        attempt("used", check_used)
    used_set = set(used)

    # Connections
    def check_outputs():
        wrong = []
        for name, part in sorted(spares.items()):
            found = SPARE_NAME.fullmatch(name)
            if not found or found[2] in TIES or found[2] == "flop" or found[2] not in KINDS or name in used_set:
                continue
            for pin in signal_pins(masters[part["master"]], "OUTPUT"):
                net = netlist.net_of.get((name, pin))
                if net is not None:
                    wrong.append(f"{name} {pin} drives {net}")
        judge("outputs", not wrong, f"every {'unused ' if used_set else ''}combinational spare output is open"
              if not wrong else "used: " + "; ".join(wrong[:8]))
    attempt("outputs", check_outputs)

    def check_inputs():
        wrong = []
        for name, part in sorted(spares.items()):
            found = SPARE_NAME.fullmatch(name)
            if not found or found[2] not in KINDS or found[2] == "flop" or name in used_set:
                continue
            for pin in signal_pins(masters[part["master"]], "INPUT"):
                want = f"spare_{found[1]}_{TIE_OF[found[2]][pin]}" if pin in TIE_OF[found[2]] else None
                net = netlist.net_of.get((name, pin))
                if net != want:
                    wrong.append(f"{name} {pin} on {net or 'nothing'}, not {want}")
        judge("inputs", not wrong, f"every {'unused ' if used_set else ''}spare input on its own group's tie net"
              if not wrong else "; ".join(wrong[:8]))
    attempt("inputs", check_inputs)

    def check_tie_nets():
        problems = []
        for group, members in sorted(groups.items()):
            for tie, (suffix, pin) in TIES.items():
                if members.get(tie) not in components:
                    continue
                want = f"spare_{group}_{suffix}"
                net = netlist.net_of.get((members[tie], pin))
                if net != want:
                    problems.append(f"{members[tie]} {pin} drives {net or 'nothing'}, not {want}")
                    continue
                allowed = {(members[tie], pin)}
                allowed |= {(members[kind], input_pin) for kind in KINDS for input_pin, tied in TIE_OF[kind].items()
                            if tied == suffix}
                allowed |= {(member, input_pin) for member in members.values() if member in used_set
                            for input_pin in signal_pins(masters[components[member]["master"]], "INPUT")}
                foreign = [f"{instance} {other}" for instance, other in netlist.nets[net] if (instance, other) not in allowed]
                if foreign:
                    problems.append(f"{net} shared with " + ", ".join(foreign[:4]))
        judge("tie_nets", not problems, f"{4 * len(groups)} tie nets reach their own group's pins only"
              if not problems else "; ".join(problems[:8]))
    attempt("tie_nets", check_tie_nets)

    # Spare flip-flops
    flops = sorted((name for name in spares if re.fullmatch(r"spare_\d+_flop", name)),
                   key=lambda name: int(SPARE_NAME.fullmatch(name)[1]))
    traced = {}

    def check_flop_pins():
        wrong = []
        scan_enable = netlist.net_of.get(("PIN", "scan_en"))
        for name in flops:
            group = SPARE_NAME.fullmatch(name)[1]
            for pin, suffix in TIE_OF["flop"].items():
                if name in used_set and pin == "D":
                    continue
                net = netlist.net_of.get((name, pin))
                if net != f"spare_{group}_{suffix}":
                    wrong.append(f"{name} {pin} on {net or 'nothing'}, not spare_{group}_{suffix}")
            for pin, ports in (("SCE", ("scan_en",)), ("CLK", CLOCKS)):
                port, inversions, problem = netlist.trace_back(netlist.net_of.get((name, pin)))
                if pin == "CLK":
                    traced[name] = port
                if port not in ports:
                    wrong.append(f"{name} {pin} from {port}" if port else f"{name} {pin} reaches no port ({problem})")
                elif inversions % 2:
                    wrong.append(f"{name} {pin} from {port}, inverted")
            if name in used_set:
                continue
            if netlist.net_of.get((name, "Q_N")) is not None:
                wrong.append(f"{name} Q_N drives {netlist.net_of[(name, 'Q_N')]}")
            _, others = netlist.scan_sinks(netlist.net_of.get((name, "Q")))
            functional = [other for other in others if not re.match(r"scan_out_gate_\d+ A$", other)]
            if functional:
                wrong.append(f"{name} Q reaches " + ", ".join(functional[:3]))
        used_flops = len(used_set.intersection(flops))
        detail = (f"{len(flops)} spare flip-flops: D low, RESET_B high, SCE from scan_en, CLK from a clock port, "
                  "Q to scan only")
        if used_flops:
            detail += f" ({used_flops} used, with D and outputs free)"
        judge("flop_pins", not wrong and scan_enable is not None, detail if not wrong else "; ".join(wrong[:8]))
    attempt("flop_pins", check_flop_pins)

    def check_clocks():
        wrong = [f"{name} on {traced.get(name) or 'no clock'}, listed {listed_clocks.get(name, 'nowhere')}" for name in flops
                 if traced.get(name) != listed_clocks.get(name)]
        unlisted = sorted(set(listed_clocks) - set(flops), key=lambda name: int(SPARE_NAME.fullmatch(name)[1]))
        if unlisted:
            wrong.append("listed but not in the DEF: " + ", ".join(unlisted[:6]))
        judge("clocks", not wrong, f"{len(flops)} spare flip-flops on their listed clocks" if not wrong
              else "; ".join(wrong[:8]))
    attempt("clocks", check_clocks)

    # Scan chains
    position = {}

    def check_chains():
        chains = trace_chains(netlist)
        listed_chains = loaded.get("chains", {})
        wrong = []
        if sorted(chains) != sorted(listed_chains):
            wrong.append(f"scan_in ports {sorted(chains)}, report chains {sorted(listed_chains)}")
        for index, chain in sorted(chains.items()):
            members = chain["members"]
            for place, member in enumerate(members):
                position[member] = (index, place, len(members))
            if chain["problem"]:
                wrong.append(f"chain {index} {chain['problem']}")
            want = listed_chains.get(index)
            if want and (len(members), members[0] if members else None, members[-1] if members else None) != \
                    (want["length"], want["first"], want["last"]):
                wrong.append(f"chain {index} traced {len(members)} long, report {want['length']}")
        for name in flops:
            if name not in position:
                wrong.append(f"{name} on no chain")
                continue
            index = position[name][0]
            clock = listed_chains.get(index, {}).get("clock")
            if clock != traced.get(name):
                wrong.append(f"{name} on {traced.get(name) or 'no clock'} sits in chain {index} of {clock}")
        judge("chains", not wrong, f"{len(chains)} chains as reported, every spare flip-flop on a chain of its clock"
              if not wrong else "; ".join(wrong[:8]))
    attempt("chains", check_chains)

    # AREA
    def check_budget():
        settings = read_config(args.config) if args.config else {}
        percent = args.area_pct if args.area_pct is not None else float(settings.get("SPARE_AREA_PCT", 1.0))
        areas = Counter()
        counts = Counter()
        cell_area = 0.0
        for name, part in components.items():
            master = masters[part["master"]]
            if master["block"] or part["master"].startswith(NOT_CELLS):
                continue
            area = master["width"] * master["height"]
            found = SPARE_NAME.fullmatch(name) if name.startswith("spare_") else None
            if found:
                areas[found[2]] += area
                counts[found[2]] += 1
            else:
                cell_area += area
        spare_area = sum(areas.values())
        budget = cell_area * percent / 100
        ratio = spare_area / budget if budget else math.inf
        lines = [f"{'kind':<10} {'master':<18} {'cells':>6} {'area_um2':>10}"]
        for kind in sorted(counts, key=lambda kind: KINDS.index(kind) if kind in KINDS else len(KINDS)):
            lines.append(f"{kind:<10} {MASTER_OF.get(kind, '?'):<18} {counts[kind]:>6} {areas[kind]:>10.1f}")
        lines.append(f"{'all':<10} {'':<18} {sum(counts.values()):>6} {spare_area:>10.1f}")
        tables.append(("cells by kind", lines))
        tables.append(("area", [
            f"{'standard cells without fill and spares':<40} {cell_area:>11.1f} um2",
            f"{f'budget at {percent:g} %':<40} {budget:>11.1f} um2  (flow: {summary['budget']:.1f} um2 of "
            f"{summary['cell_area']:.1f} um2 before placement)",
            f"{'spares':<40} {spare_area:>11.1f} um2  {ratio:.3f} of the budget, "
            f"{100 * spare_area / (cell_area + spare_area):.2f} % of the standard cells"]))
        low, high = BUDGET_RANGE
        judge("budget", low <= ratio <= high, f"{spare_area:.1f} um2 is {ratio:.3f} of the {budget:.1f} um2 budget "
              f"({low} to {high})")
    attempt("budget", check_budget)

    # SPREAD
    def measure_spread():
        site = sites.get(layout["rows"][0]["site"]) if layout["rows"] else None
        if site is None:
            raise CheckError("no rows or no site size")
        boxes = {}
        for group, members in groups.items():
            placed = [components[name] for name in members.values() if name in components]
            if not placed:
                continue
            x0 = min(part["x"] for part in placed) / units
            y0 = min(part["y"] for part in placed) / units
            x1 = max(part["x"] / units + masters[part["master"]]["width"] for part in placed)
            y1 = max(part["y"] / units + masters[part["master"]]["height"] for part in placed)
            boxes[group] = (x0, y0, x1, y1)
        step = args.step if args.step else site[0]
        best, samples = farthest_site(layout["rows"], site, units, boxes, step)
        lines = [f"{samples} site samples every {step:g} um, grid pitch {summary['pitch']:.2f} um"]
        for metric in ("manhattan", "euclidean"):
            distance, (x, y), group = best[metric]
            lines.append(f"{metric:<9} {distance:8.1f} um  at ({x:.1f}, {y:.1f}), nearest group {group}")
        tables.append(("farthest site from a group", lines))
    attempt("spread", measure_spread)

    # DOMAINS
    def domain_table():
        registers = Counter()
        for name, part in components.items():
            if "SCD" in masters[part["master"]]["pins"] and not name.startswith("spare_"):
                registers[netlist.trace_back(netlist.net_of.get((name, "CLK")), through_gates=True)[0]] += 1
        spare_count = Counter(traced.get(name) for name in flops)
        total = sum(registers[clock] for clock in CLOCKS)
        lines = [f"{'clock':<9} {'registers':>9} {'share':>6} {'spares':>6} {'share':>6}"]
        for clock in CLOCKS:
            lines.append(f"{clock:<9} {registers[clock]:>9} {registers[clock] / max(total, 1):>6.3f} "
                         f"{spare_count[clock]:>6} {spare_count[clock] / max(len(flops), 1):>6.3f}")
        strays = {clock: count for clock, count in registers.items() if clock not in CLOCKS}
        if strays:
            lines.append("registers on no scan clock: " + ", ".join(f"{clock} {count}" for clock, count in strays.items()))
        tables.append(("spare flip-flops per clock", lines))

        lines = [f"{'flop':<16} {'clock':<9} {'listed':<9} {'chain':>5} {'position':>9}",
                 "(position counts from the scan_in port, 1 is the first register)"]
        for name in flops:
            chain, place, length = position.get(name, ("-", "-", "-"))
            place = place + 1 if isinstance(place, int) else place
            lines.append(f"{name:<16} {traced.get(name) or '-':<9} {listed_clocks.get(name, '-'):<9} {chain:>5} "
                         f"{place:>4}/{length:<4}")
        tables.append(("spare flip-flops", lines))
    attempt("domains", domain_table)
    tables.insert(0, ("groups", [f"{len(groups)} groups, {len(spares)} spare cells in the DEF, {len(flops)} flip-flops"]))

    # USED SPARES
    if args.used:
        lines = [f"{'spare':<16} {'master':<16} {'group':>5}  place", "(pin net, open where no net is connected)"]
        for name in used:
            part = components.get(name)
            if part is None:
                lines.append(f"{name:<16} not in the DEF")
                continue
            place = f"({part['x'] / units:.3f}, {part['y'] / units:.3f}) {part['orient']}"
            lines.append(f"{name:<16} {part['master']:<16} {SPARE_NAME.fullmatch(name)[1]:>5}  {place}")
            pins = signal_pins(masters[part["master"]], "INPUT") + signal_pins(masters[part["master"]], "OUTPUT")
            lines.append("    " + ", ".join(f"{pin} {netlist.net_of.get((name, pin)) or 'open'}" for pin in pins))
        failed = [name for name, ok, _ in results if not ok]
        lines.append(f"used {len(used)} of {len(listed):,} spare cells; " +
                     ("every other spare is as inserted" if not failed else
                      f"{len(failed)} checks failed ({', '.join(failed)})"))
        tables.insert(1, ("used spares", lines))


# PLANTED FAULTS

def register_d_net(text):
    """First functional scan flip-flop and the net on its D pin, as a match that ends after that pin."""
    register = re.search(r"^\s*- ((?!spare_)\S+) sg13g2_sdfrbp_\d \+", text, re.M)
    nets = re.search(r"^NETS \d+ ;", text, re.M)
    target = re.compile(r"^(\s*- (\S+) [^+;]*\( %s D \))" % re.escape(register[1]), re.M)
    found = target.search(text, nets.end())
    if not found:
        sys.exit(f"no net on the D pin of {register[1]}")
    return register[1], found


def plant(def_file, kind, group, output, used_file=None):
    """Writes a copy of the DEF with one spare-cell fault in it."""
    text = Path(def_file).read_text()
    groups = sorted({int(number) for number in re.findall(r"^\s*- spare_(\d+)_tiehi ", text, re.M)})
    if not groups:
        sys.exit("no spare groups in " + def_file)
    group = groups[len(groups) // 2] if group is None else group
    if group not in groups:
        sys.exit(f"no spare group {group} in {def_file}")
    prefix = f"spare_{group}_"

    if kind == "missing_group":
        kept, removed_cells, removed_nets = [], 0, 0
        lines = iter(text.splitlines(keepends=True))
        section = None
        for line in lines:
            stripped = line.strip()
            found = re.match(r"(COMPONENTS|NETS|SPECIALNETS) \d+ ;", stripped)
            if found:
                section = found[1]
            elif stripped.startswith("END "):
                section = None
            if section in ("COMPONENTS", "NETS") and stripped.startswith("- " + prefix):
                if section == "COMPONENTS":
                    removed_cells += 1
                else:
                    removed_nets += 1
                while not line.rstrip().endswith(";"):
                    line = next(lines)
                continue
            kept.append(re.sub(r"\( %s\w+ \S+ \) ?" % prefix, "", line) if prefix in line else line)
        text = "".join(kept)
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found[1]) - removed_cells} ;", text, flags=re.M)
        text = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found[1]) - removed_nets} ;", text, flags=re.M)
        print(f"removed group {group}: {removed_cells} cells, {removed_nets} nets")

    elif kind == "moved":
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        name = prefix + "nand2"
        pattern = re.compile(r"^(\s*- %s \S+ \+ \w+ \( )(-?\d+) (-?\d+)" % name, re.M)
        if not pattern.search(text):
            sys.exit(f"no placed {name}")
        text = pattern.sub(lambda found: f"{found[1]}{int(found[2]) + 5 * units} {found[3]}", text, count=1)
        print(f"moved {name} 5 um east")

    elif kind == "used":
        name = prefix + "inv_0"
        register, found = register_d_net(text)
        text = text[:found.end()] + f" ( {name} Y )" + text[found.end():]
        print(f"connected {name} Y to {found[2]}, the D net of {register}")

    # The first tied input of the first combinational spare of the group that the fix has not used.
    elif kind == "unused_input":
        used = set()
        if used_file:
            used = {line.strip() for line in Path(used_file).read_text().splitlines()
                    if line.strip() and not line.strip().startswith("#")}
        free = [(prefix + spare, next(iter(ties))) for spare, _, ties in GROUP
                if ties and spare != "flop" and prefix + spare not in used]
        if not free:
            sys.exit(f"every combinational spare of group {group} is used")
        name, pin = free[0]
        pair = re.compile(r"\( %s %s \) ?" % (re.escape(name), pin))
        if len(pair.findall(text)) != 1:
            sys.exit(f"{name} {pin} is not on exactly one net")
        text = pair.sub("", text, count=1)
        register, found = register_d_net(text)
        text = text[:found.end()] + f" ( {name} {pin} )" + text[found.end():]
        print(f"moved {name} {pin} from its tie net to {found[2]}, the D net of {register}")
    else:
        sys.exit(f"unknown fault {kind}")
    Path(output).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a placed or routed DEF against the flow's lists.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reports", default="build/dre/reports",
                        help="folder with spare_cells.txt, spare_clocks.txt and scan_chains.txt")
    parser.add_argument("--config", default="flow/config.mk", help="source of SPARE_AREA_PCT")
    parser.add_argument("--area-pct", type=float, help="spare budget in percent of the standard-cell area")
    parser.add_argument("--step", type=float, help="sampling step along the rows in um (default one site)")
    parser.add_argument("--output", help="also write the report here")
    parser.add_argument("--used", help="spares that a fix has used, one name a line; they may leave their tie nets "
                                       "and drive functional nets")
    parser.add_argument("--plant", choices=["missing_group", "moved", "used", "unused_input"],
                        help="write a copy of the DEF with this fault to --planted instead of reporting")
    parser.add_argument("--planted", help="DEF to write with the planted fault")
    parser.add_argument("--group", type=int, help="group that takes the planted fault (default the middle one)")
    args = parser.parse_args()

    if args.plant:
        if not args.planted:
            parser.error("--plant needs --planted")
        plant(args.def_file, args.plant, args.group, args.planted, args.used)
        return 0

    start = time.monotonic()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"
    results, tables = [], []
    try:
        masters, sites = read_lef([platform / "lef/sg13g2_stdcell.lef", sram])
        run_checks(args, masters, sites, results, tables)
    except Exception as error:
        results.append(("run", False, f"{type(error).__name__}: {error}"))

    lines = [f"spare cells of {args.def_file}"]
    for title, body in tables:
        lines += ["", title.upper()] + body
    lines += ["", "CHECKS"]
    lines += [f"{'PASS' if ok else 'FAIL'} {name}: {detail}" for name, ok, detail in results]
    failed = [name for name, ok, _ in results if not ok]
    lines.append(f"{len(results) - len(failed)} passed, {len(failed)} failed in {time.monotonic() - start:.1f} s")
    print("\n".join(lines))
    if args.output:
        Path(args.output).write_text("\n".join(lines) + "\n")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
