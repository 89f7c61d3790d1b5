#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

# Hold repair names each cell it adds holdN; fill cells and macros are no standard-cell area.
HOLD_NAME = re.compile(r"hold\d+")
NOT_CELLS = ("sg13g2_fill", "sg13g2_decap")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def read_components(path):
    text = Path(path).read_text()
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start.end():end], re.M)


def main():
    parser = argparse.ArgumentParser(description="Area of the cells that hold repair added, against its budget.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--budget-pct", type=float, default=2.0, help="share of standard-cell area")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    sram_dir = Path(os.environ.get("SRAM_DIR", "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram"))
    lefs = [platform / "lef/sg13g2_stdcell.lef"] + sorted((sram_dir / "lef").glob("*.lef"))
    sizes = read_lef_sizes(lefs)
    macros = {name for path in lefs[1:] for name in read_lef_sizes([path])}

    cell_area = 0.0
    hold_area = Counter()
    hold_count = Counter()
    for name, master in read_components(args.def_file):
        if master in macros or master.startswith(NOT_CELLS):
            continue
        if master not in sizes:
            print(f"no LEF size for {master} ({name})")
            return 2
        cell_area += sizes[master]
        if HOLD_NAME.fullmatch(name.replace("\\", "")):
            hold_area[master] += sizes[master]
            hold_count[master] += 1

    total = sum(hold_area.values())
    share = 100 * total / cell_area
    lines = [f"{'master':<24} {'cells':>7} {'area_um2':>10}"]
    lines += [f"{master:<24} {hold_count[master]:>7} {hold_area[master]:>10.1f}" for master in sorted(hold_area)]
    lines += [f"{'all':<24} {sum(hold_count.values()):>7} {total:>10.1f}",
              "",
              f"standard-cell area {cell_area:.0f} um2",
              f"hold cells {total:.0f} um2, {share:.2f}% of it, budget {args.budget_pct:.2f}%",
              "PASS" if share < args.budget_pct else "FAIL"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 0 if share < args.budget_pct else 1


if __name__ == "__main__":
    sys.exit(main())
