#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

COUNTS = {
    "unconstrained_endpoints": "unconstrained endpoints",
    "unclocked_registers": "register clock pins without a clock",
    "illegal_macros": "illegal macros",
    "unconnected_supply_pins": "unconnected supply pins",
    "unrouted_nets": "unrouted nets",
}
# Warnings of the timer while it reads the constraints: a name that matches nothing, or a command left empty by it.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
# Slack items as sign-off names them; crossings and resets by set_max_delay count as setup and hold.
ITEMS = {("setup", "asynchronous"): "recovery", ("hold", "asynchronous"): "removal"}


def read_pending(path, design):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key = line.split()[0]
            if key.split(":")[0] in (design, "*") or fnmatch.fnmatchcase(design, key.split(":")[0]):
                keys.append(key.split(":")[1:])
    return keys


def pending(keys, check, item):
    for key in keys:
        if key[0] == check and (len(key) == 1 or fnmatch.fnmatchcase(item, key[1])):
            return True
    return False


def read_report(path):
    counts, slacks = {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in COUNTS:
            counts[fields[0]] = int(fields[1])
        elif len(fields) == 8 and fields[0] in ("setup", "hold") and fields[4] != "worst_ns":
            slacks.append({"check": fields[0], "mode": fields[1], "corner": fields[2], "group": fields[3],
                           "worst": float(fields[4]), "tns": float(fields[5]), "failing": int(fields[6])})
    return counts, slacks


def router_violations(path):
    text = Path(path).read_text() if Path(path).exists() else None
    if text is None:
        return None
    return len(re.findall(r"^\s*violation type", text, re.M))


def main():
    parser = argparse.ArgumentParser(description="Holds the routed flow's reports to the landing rules.")
    parser.add_argument("--reports", nargs="+", required=True, help="route reports, one a mode")
    parser.add_argument("--logs", nargs="+", required=True, help="the logs of the sessions that wrote them")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="dre")
    args = parser.parse_args()

    failures = []
    keys = read_pending(args.pending, args.design)

    for path in args.reports:
        counts, slacks = read_report(path)
        for name, label in COUNTS.items():
            if name not in counts:
                failures.append(f"{path}: no count of {label}")
            elif counts[name]:
                failures.append(f"{path}: {counts[name]} {label}")
        if not slacks:
            failures.append(f"{path}: no slack lines")
        for row in slacks:
            if row["worst"] >= 0:
                continue
            kind = ITEMS.get((row["check"], row["group"]), row["check"])
            item = f"{kind}/{row['mode']}/{row['corner']}"
            listed = pending(keys, "slack", item)
            line = (f"{item} {row['group']}: worst {row['worst']:.3f} ns, TNS {row['tns']:.3f} ns, "
                    f"{row['failing']} endpoints")
            if listed:
                print(f"pending {line}")
            else:
                failures.append(f"negative slack not in {args.pending}: {line}")

    for path in args.logs:
        unmatched = [line for line in Path(path).read_text().splitlines() if UNMATCHED.search(line)]
        for line in unmatched:
            failures.append(f"{path}: {line.strip()}")

    violations = router_violations(args.drc)
    if violations is None:
        failures.append(f"{args.drc}: missing")
    elif violations:
        failures.append(f"{args.drc}: {violations} router violations")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failures in {len(args.reports)} reports, {violations} router violations")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
