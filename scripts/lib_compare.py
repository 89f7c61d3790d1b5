#!/usr/bin/env python3
import argparse
import re
import sys

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(values|index_\d)\s*\(([^;]*)\)\s*;", re.S)
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


# Every delay or constraint table of a timing arc, keyed by pin, related pin, timing type and table name.
def read_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error.strerror))
    arcs = {}
    stack = []
    for match in GROUP.finditer(text):
        if match.group(1):
            stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}})
        elif match.group(0) == "}":
            if not stack:
                sys.exit("FAIL %s: a group closes that never opened" % path)
            group = stack.pop()
            if group["kind"] in TABLES and group.get("values"):
                pin = next((entry["name"] for entry in reversed(stack) if entry["kind"] == "pin"), None)
                timing = next((entry for entry in reversed(stack) if entry["kind"] == "timing"), None)
                if pin is None or timing is None:
                    continue
                key = (pin, timing["attributes"].get("related_pin", "").strip('"'),
                       timing["attributes"].get("timing_type", "combinational").strip('"'), group["kind"])
                arcs[key] = group["values"]
        elif match.group(3) and stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip()
        elif match.group(5) == "values" and stack:
            stack[-1]["values"] = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(6))]
    if stack:
        sys.exit("FAIL %s: %d groups left open" % (path, len(stack)))
    if not arcs:
        sys.exit("FAIL %s holds no timing table" % path)
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Timing arcs of a Liberty model that moved against another.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold-ns", type=float, default=0.001)
    parser.add_argument("--top", type=int, default=0, help="print only the largest moves")
    args = parser.parse_args()

    old = read_arcs(args.old)
    new = read_arcs(args.new)
    for key in sorted(set(old) ^ set(new)):
        print("FAIL %s %s %s %s is only in %s" % (*key, args.old if key in old else args.new))
    if set(old) != set(new):
        return 1

    moved = []
    for key in sorted(old):
        if len(old[key]) != len(new[key]):
            print("FAIL %s %s %s %s has tables of other sizes" % key)
            return 1
        change = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        if abs(change) >= args.threshold_ns:
            moved.append((key, change))
    print("%d tables, %d moved by %.3f ns or more" % (len(old), len(moved), args.threshold_ns))
    moved.sort(key=lambda entry: -abs(entry[1]))
    for (pin, related, kind, table), change in moved[:args.top or len(moved)]:
        print("  %-16s %-10s %-22s %-16s %+.3f ns" % (pin, related, kind, table, change))
    return 0


if __name__ == "__main__":
    sys.exit(main())
