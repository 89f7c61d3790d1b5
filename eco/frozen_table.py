#!/usr/bin/env python3
"""Write the [frozen] exceptions of an ECO's sign-off from the cells that its stage removed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the ECO stage's eco.txt")
    parser.add_argument("--reason", required=True)
    args = parser.parse_args()

    removed = []
    fill = re.compile(r"^(FILLER_|eco\d+_fill_)")
    with open(args.report) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "removed" and not fill.match(words[1]):
                removed.append(words[1].replace("\\[", "[").replace("\\]", "]"))
    if not removed:
        raise SystemExit(f"{args.report} lists no removed cell")

    print(f"# Written by eco/frozen_table.py from the ECO stage's report: {len(removed)} cells.")
    print("[frozen]")
    print("except = [")
    for name in sorted(removed):
        print(f'  "{name}",')
    print("]")
    print(f"reason = \"{args.reason}\"")


if __name__ == "__main__":
    sys.exit(main())
