#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["datapath stage", "recurrence", "SRAM read", "SRAM address", "port", "clock-gate enable", "crossing",
           "reset recovery"]
SUMMARY_ROW = re.compile(r"^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?\d+\.\d+)$")
SUMMARY_HEAD = re.compile(r"^Startpoint\s+Endpoint\s+Slack$")
BAND_UNIT = re.compile(r"^(gen_band\[\d+\]\.band_unit)\.([A-Za-z_]\w*)(?:\[\d+\])*\.")
BAND = re.compile(r"^(gen_band\[\d+\]\.band_unit)\.")
TOP_UNIT = re.compile(r"^([A-Za-z_]\w*)\.")
SPARE = re.compile(r"^spare_\d+_")


class SurveyError(Exception):
    pass


def fail(message):
    raise SurveyError(message)


# REPORTS
class Session:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.clocks = {}
        self.unannotated = None
        self.macros = set()
        self.clock_gates = set()
        self.totals = {}
        self.rows = {"setup": [], "hold": []}
        self.arrivals = {}
        self.leads = {}
        self.strobe = {}
        self.complete = False
        self.read()
        self.paths = self.read_paths()

    def read(self):
        if not self.path.is_file():
            fail(f"{self.path}: report missing")
        group = None
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            where = f"{self.path}:{number}"
            if self.complete:
                fail(f"{where}: text after the end line")
            fields = line.split()
            if group is not None:
                match = SUMMARY_ROW.match(line)
                if match:
                    start, end, slack = match.groups()
                    self.rows[group[0]].append((group[1], start, end, float(slack)))
                    continue
                if not line.strip() or SUMMARY_HEAD.match(line) or re.fullmatch(r"-+", line) \
                        or line == "No paths found.":
                    continue
                group = None
            if not fields:
                fail(f"{where}: blank line outside a path group")
            key = fields[0]
            if key == "survey" and len(fields) == 3:
                self.header[fields[1]] = fields[2]
            elif key == "clock" and len(fields) == 3:
                self.clocks[fields[1]] = number_of(fields[2], where)
            elif key == "unannotated" and len(fields) == 2:
                self.unannotated = int(number_of(fields[1], where))
            elif key == "macro" and len(fields) == 3:
                self.macros.add(fields[1])
            elif key == "clock_gate" and len(fields) == 3:
                self.clock_gates.add(fields[1])
            elif key == "endpoints" and len(fields) == 3 and fields[1] in self.rows:
                self.totals[fields[1]] = int(number_of(fields[2], where))
            elif key == "group" and len(fields) >= 3 and fields[1] in self.rows:
                group = (fields[1], " ".join(fields[2:]))
            elif key == "arrival" and len(fields) == 5:
                self.arrivals[fields[1]] = tuple(number_of(field, where) for field in fields[2:])
            elif key == "lead" and len(fields) == 4:
                self.leads[fields[1]] = (fields[2], number_of(fields[3], where))
            elif key == "strobe" and len(fields) == 6:
                slack = None if fields[5] == "none" else number_of(fields[5], where)
                self.strobe[(fields[1], fields[2], fields[3])] = (fields[4], slack)
            elif key == "end" and len(fields) == 1:
                self.complete = True
            else:
                fail(f"{where}: line not understood: {line[:120]}")
        self.check()

    def check(self):
        if not self.complete:
            fail(f"{self.path}: no end line, the session did not finish")
        for key in ("mode", "corner", "sdc"):
            if key not in self.header:
                fail(f"{self.path}: no {key}")
        if "clk_smp" not in self.clocks or "clk_smp" not in self.arrivals:
            fail(f"{self.path}: no clk_smp period or arrivals")
        if self.unannotated != 0:
            fail(f"{self.path}: {self.unannotated} loaded nets without parasitics")
        if not self.macros:
            fail(f"{self.path}: no macros")
        for check, rows in self.rows.items():
            if check not in self.totals:
                fail(f"{self.path}: no endpoint count for {check}")
            if not rows:
                fail(f"{self.path}: no {check} endpoints")
            if len(rows) != self.totals[check]:
                fail(f"{self.path}: {check}: {len(rows)} endpoints in the named groups, {self.totals[check]} in all")
        for derate in ("derated", "underated"):
            for check in ("setup", "hold"):
                for target in ("gate", "register"):
                    entry = self.strobe.get((derate, check, target))
                    if entry is None or entry[1] is None:
                        fail(f"{self.path}: no strobe path to the {target}, {check}, {derate}")

    def read_paths(self):
        path = self.path.with_suffix(".json")
        if not path.is_file():
            fail(f"{path}: paths missing")
        try:
            paths = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
        for key in ("setup", "hold", "macro_read", "macro_read_hold", "macro_address", "strobe",
                    "macro_read_underated"):
            if key not in paths:
                fail(f"{path}: no {key} paths")
        return paths

    @property
    def mode(self):
        return self.header["mode"]

    @property
    def corner(self):
        return self.header["corner"]

    @property
    def period(self):
        return self.clocks["clk_smp"]

    @property
    def label(self):
        return f"{self.mode} {self.corner} {self.period:.3f}"

    def checks(self, key):
        return [check for document in listed(self.paths[key]) for check in document["checks"]]


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text} is no number")


def listed(documents):
    return documents if isinstance(documents, list) else [documents]


def ns(seconds):
    return seconds * 1e9


# CLASSES AND UNITS
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def register_group(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


def unit_of(instance):
    for pattern in (BAND_UNIT, BAND):
        match = pattern.match(instance)
        if match:
            return ".".join(match.groups())
    if SPARE.match(instance):
        return "spare cells"
    match = TOP_UNIT.match(instance)
    return match.group(1) if match else "top"


def classify(session, group, start, end):
    start_instance = instance_of(start)
    end_instance = instance_of(end)
    if group == "asynchronous":
        return "reset recovery"
    if group == "path delay":
        return "port" if start_instance is None else "crossing"
    if end_instance in session.clock_gates:
        return "clock-gate enable"
    if start_instance is None or end_instance is None:
        return "port"
    if start_instance in session.macros:
        return "SRAM read"
    if end_instance in session.macros:
        return "SRAM address"
    if register_group(start_instance) == register_group(end_instance):
        return "recurrence"
    return "datapath stage"


def row_unit(session, start, end):
    # A port or SRAM pin counts to the unit at the other end of its path.
    for pin in (end, start):
        instance = instance_of(pin)
        if instance is not None and instance not in session.macros:
            return unit_of(instance)
    instance = instance_of(end) or instance_of(start)
    return unit_of(instance) if instance else end


def figures(slacks):
    failing = [slack for slack in slacks if slack < 0]
    return len(failing), min(slacks) if slacks else None, sum(failing), len(slacks)


def sort_rows(session, check):
    classes = defaultdict(list)
    units = defaultdict(list)
    for group, start, end, slack in session.rows[check]:
        classes[classify(session, group, start, end)].append((slack, start, end, group))
        units[row_unit(session, start, end)].append(slack)
    return classes, units


# PATHS
def stage_text(session, check):
    source = check["source_path"]
    launch = ns(check["source_clock_path"][-1]["arrival"]) if check.get("source_clock_path") else 0.0
    cells = []
    wires = 0.0
    for previous, pin in zip(source, source[1:]):
        step = ns(pin["arrival"] - previous["arrival"])
        if pin["instance"] and pin["instance"] == previous["instance"]:
            cells.append((step, pin["instance"], pin["cell"]))
        else:
            wires += step
    lines = [f"    launch clock {launch:.3f}, {source[0]['pin']} at {ns(source[0]['arrival']):.3f}"
             f" ({ns(source[0]['arrival']) - launch:.3f} after the launch clock)",
             f"    {len(cells)} cells {sum(step for step, _, _ in cells):.3f}, wires {wires:.3f},"
             f" data arrival {ns(check['data_arrival_time']):.3f}"]
    if check.get("target_clock_path"):
        capture = ns(check["target_clock_path"][-1]["arrival"])
        period = session.clocks.get(check["target_clock"], 0.0)
        uncertainty = period + capture + ns(check["crpr"]) - ns(check["margin"]) - ns(check["required_time"])
        lines.append(f"    capture clock {capture:.3f} after the edge at {period:.3f},"
                     f" setup {ns(check['margin']):.3f}, uncertainty {uncertainty:.3f},"
                     f" pessimism removed {ns(check['crpr']):.3f}")
    else:
        lines.append(f"    required {ns(check['required_time']):.3f} (bound without clock latency)")
    largest = sorted(cells, reverse=True)[:4]
    lines.append("    largest cells: " + ", ".join(f"{name} ({cell}) {step:.3f}" for step, name, cell in largest))
    return lines


def worst_paths(session, check_name, classes):
    detail = {(check["endpoint"], check["path_group"]): check for check in session.checks(check_name)}
    lines = []
    for name in CLASSES:
        entries = classes.get(name)
        if not entries:
            continue
        slack, start, end, group = min(entries)
        if check_name == "hold" and slack >= 0:
            continue
        lines.append(f"  {name}: slack {slack:.3f}, {start} to {end} ({group})")
        check = detail.get((end, group))
        if check is None:
            if slack < 0:
                fail(f"{session.path}: failing endpoint {end} has no path in the paths file")
            lines.append("    (not detailed: outside the detail window)")
        else:
            lines.extend(stage_text(session, check))
    return lines


# TABLES
def class_table(sessions, check):
    columns = [(session, sort_rows(session, check)[0]) for session in sessions]
    lines = [f"{'class':<18}" + "".join(f" | {session.label:>35}" for session, _ in columns),
             f"{'':<18}" + "".join(f" | {'failing':>8} {'WNS':>8} {'TNS':>8} {'ends':>8}" for _ in columns)]
    for name in CLASSES:
        cells = []
        for _, classes in columns:
            failing, worst, total, count = figures([entry[0] for entry in classes.get(name, [])])
            if count:
                cells.append(f" | {failing:>8d} {worst:>8.3f} {total:>8.3f} {count:>8d}")
            else:
                cells.append(f" | {'-':>8} {'-':>8} {'-':>8} {0:>8d}")
        lines.append(f"{name:<18}" + "".join(cells))
    return lines


def near_table(session, steps):
    classes, _ = sort_rows(session, "setup")
    lines = [f"{'class':<18}" + "".join(f" {'under ' + format(step, '.1f'):>10}" for step in steps)]
    for name in CLASSES:
        slacks = [entry[0] for entry in classes.get(name, [])]
        lines.append(f"{name:<18}" + "".join(f" {sum(slack < step for slack in slacks):>10d}" for step in steps))
    return lines


def unit_table(session, check):
    _, units = sort_rows(session, check)
    lines = [f"{'unit':<40} {'failing':>8} {'WNS':>8} {'TNS':>8} {'ends':>8}"]
    for name in sorted(units, key=lambda unit: min(units[unit])):
        failing, worst, total, count = figures(units[name])
        lines.append(f"{name:<40} {failing:>8d} {worst:>8.3f} {total:>8.3f} {count:>8d}")
    return lines


def strobe_table(sessions):
    lines = [f"{'session':<36} {'derate':<10} {'gate setup':>10} {'gate hold':>10} {'reg setup':>10} {'reg hold':>10}"
             "  register"]
    for session in sessions:
        for derate in ("derated", "underated"):
            values = [session.strobe[(derate, check, target)][1]
                      for target in ("gate", "register") for check in ("setup", "hold")]
            register = session.strobe[(derate, "setup", "register")][0]
            lines.append(f"{session.label:<36} {derate:<10}" + "".join(f" {value:>10.3f}" for value in values)
                         + f"  {register}")
    return lines


# SRAM
def liberty_access(path, clock_pin, data_pin):
    text = path.read_text()
    start = re.search(r"bus\s*\(\s*" + re.escape(data_pin) + r"\s*\)", text)
    if not start:
        fail(f"{path}: no bus {data_pin}")
    body = re.split(r"\n\s*bus\s*\(", text[start.end():])[0]
    related = re.search(r'related_pin\s*:\s*"' + re.escape(clock_pin) + '"', body)
    if not related:
        fail(f"{path}: no {clock_pin} to {data_pin} arc")
    tables = {}
    for name in ("cell_rise", "cell_fall"):
        match = re.search(name + r"\s*\([^)]*\)\s*{.*?values\s*\((.*?)\)\s*;", body[related.end():], re.S)
        if not match:
            fail(f"{path}: no {name} of {data_pin}")
        tables[name] = [float(value) for value in re.findall(r"-?\d+\.\d+", match.group(1))]
    return tables


def schedule_limit(path, name):
    for line in path.read_text().splitlines():
        fields = [field.strip() for field in line.strip().split(",")]
        if len(fields) == 3 and fields[0] == name:
            try:
                return float(fields[1])
            except ValueError:
                continue
    fail(f"{path}: no limit named {name}")


def read_access(session, key):
    found = {}
    for check in session.checks(key):
        start = check["source_path"][0]
        clock_pin = check["source_clock_path"][-1]
        found[instance_of(start["pin"])] = (ns(start["arrival"] - clock_pin["arrival"]), check)
    if set(found) != session.macros:
        fail(f"{session.path}: {key} paths for {len(found)} of {len(session.macros)} macros")
    return found


def sram_section(sessions, liberty, schedule, margin):
    lines = []
    tables = liberty_access(liberty, "B_CLK", "B_DOUT")
    low = min(min(values) for values in tables.values())
    high = max(max(values) for values in tables.values())
    lines.append(f"Liberty {liberty.name}: B_CLK to B_DOUT {low:.3f} to {high:.3f} ns"
                 f" (rise {min(tables['cell_rise']):.3f} to {max(tables['cell_rise']):.3f},"
                 f" fall {min(tables['cell_fall']):.3f} to {max(tables['cell_fall']):.3f})")

    slow = [session for session in sessions if session.mode == "func" and session.corner.startswith("slow")]
    fast = {session.period: session for session in sessions
            if session.mode == "func" and session.corner.startswith("fast")}
    if len({session.period for session in slow}) < 2:
        fail("the SRAM figures need the slow functional session of both grades")
    reference = slow[0]
    derated = read_access(reference, "macro_read")
    underated = read_access(reference, "macro_read_underated")
    late = max(derated[macro][0] / underated[macro][0] for macro in derated)
    longest = max(derated, key=lambda macro: derated[macro][0])
    access, check = derated[longest]
    nominal = underated[longest][0]
    lines.append(f"timed read paths: longest access {nominal:.3f} ns, {access:.3f} ns with the late derate ({late:.3f}),"
                 f" at {longest}")
    lines.append(f"  B_CLK slew {ns(check['source_clock_path'][-1]['slew']):.3f} ns,"
                 f" B_DOUT load {check['source_path'][0].get('capacitance', 0.0) * 1e15:.1f} fF;"
                 f" Liberty's longest {high:.3f} ns is {high * late:.3f} ns derated")
    early = None
    for macro, (_, check) in derated.items():
        capture = ns(check["target_clock_path"][-1]["arrival"])
        plain = ns(underated[macro][1]["target_clock_path"][-1]["arrival"])
        early = capture / plain if early is None else min(early, capture / plain)
    limit = schedule_limit(schedule, "insertion")

    lines.append("")
    lines.append("derated access against each period (left), the worst read path, its B_CLK lead, the worst port B")
    lines.append("address or enable path, and the latest clk_smp register arrival:")
    lines.append(f"{'period':>8} {'access':>8} {'left':>8} {'Liberty':>8} {'read WNS':>9} {'at B_CLK':<56} {'lead':>6}"
                 f" {'address WNS':>12} {'insertion':>10}")
    for session in sorted(slow, key=lambda item: -item.period):
        reads = read_access(session, "macro_read")
        worst_macro = min(reads, key=lambda macro: ns(reads[macro][1]["slack"]))
        read_slack = ns(reads[worst_macro][1]["slack"])
        clock_pin = reads[worst_macro][1]["source_clock_path"][-1]["pin"]
        lead = session.leads[clock_pin][1]
        address = min(ns(check["slack"]) for check in session.checks("macro_address")
                      if check["path_group"] == "clk_smp")
        insertion = session.arrivals["clk_smp"][2]
        lines.append(f"{session.period:>8.3f} {access:>8.3f} {session.period - access:>8.3f}"
                     f" {session.period - high * late:>8.3f} {read_slack:>9.3f}"
                     f" {clock_pin:<56} {lead:>6.3f} {address:>12.3f} {insertion:>10.3f}")
        if session.period != min(item.period for item in slow):
            continue
        extra = max(0.0, (margin - read_slack) / early)
        lines.append("")
        lines.append(f"at {session.period:.3f} ns a read margin of {margin:.3f} ns needs {extra:.3f} ns more lead"
                     f" (capture clock early derate {early:.3f}):")
        lines.append(f"  B_CLK lead {lead:.3f} -> {lead + extra:.3f} ns at the slow corner")
        lines.append(f"  clk_smp insertion {insertion:.3f} -> {insertion + extra:.3f} ns, limit {limit:.3f} ns")
        lines.append(f"  port B address and enable paths {address:.3f} -> {address - extra * late:.3f} ns")
        if session.period in fast:
            hold = min(ns(check["slack"]) for check in fast[session.period].checks("macro_read_hold"))
            scale = fast[session.period].arrivals["clk_smp"][2] / insertion
            lines.append(f"  read data hold at the fast corner {hold:.3f} -> about {hold - extra * scale:.3f} ns"
                         f" (the added delay scaled by the fast to slow insertion, {scale:.3f})")
    return lines


# SURVEY
def survey(arguments):
    sessions = [Session(Path(path)) for path in arguments.reports]
    functional = sorted({session.period for session in sessions if session.mode == "func"}, reverse=True)
    if len(functional) != 2:
        fail(f"functional sessions at {len(functional)} clk_smp periods, two needed")
    out = []
    out.append("SESSIONS")
    for session in sessions:
        failing = {check: figures([row[3] for row in session.rows[check]]) for check in session.rows}
        out.append(f"{session.label:<36} sdc {session.header['sdc']:<28}"
                   f" setup {failing['setup'][0]:>4} failing WNS {failing['setup'][1]:>7.3f} TNS {failing['setup'][2]:>8.3f}"
                   f"  hold {failing['hold'][0]:>4} failing WNS {failing['hold'][1]:>7.3f}")
    for check in ("setup", "hold"):
        for corner in sorted({session.corner for session in sessions}, reverse=True):
            group = [session for session in sessions if session.corner == corner]
            group.sort(key=lambda session: (session.mode != "func", -session.period))
            out.append("")
            out.append(f"{check.upper()} BY CLASS, {corner}")
            out.extend(class_table(group, check))
    for session in sessions:
        if session.mode != "func" and session.corner.startswith("fast"):
            continue
        out.append("")
        out.append(f"SETUP BY UNIT, {session.label}")
        out.extend(unit_table(session, "setup"))
    for session in sessions:
        if session.mode == "func" and session.corner.startswith("slow"):
            out.append("")
            out.append(f"SETUP ENDPOINTS NEAR FAILING, {session.label} (slack in ns)")
            out.extend(near_table(session, (0.0, 0.1, 0.2, 0.3, 0.5)))
    for session in sessions:
        for check in ("setup", "hold"):
            classes, _ = sort_rows(session, check)
            lines = worst_paths(session, check, classes)
            if lines:
                out.append("")
                out.append(f"WORST {check.upper()} PATH OF EACH CLASS, {session.label}")
                out.extend(lines)
    out.append("")
    out.append("STROBE, traj_epoch to the copy clock gate's enable and the strobe register's D")
    out.extend(strobe_table(sessions))
    out.append("")
    out.append("SRAM READ")
    out.extend(sram_section(sessions, Path(arguments.sram_liberty), Path(arguments.schedule), arguments.read_margin))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--read-margin", type=float, default=0.5)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        lines = survey(arguments)
    except SurveyError as error:
        print(f"survey: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
