#!/usr/bin/env python3
import argparse
import copy
import json
import os
import re
import sys
from pathlib import Path

MACROS_PER_BAND = 3
BAND_RANGE = range(3, 6)
MAX_DIE_MM2 = 7.0
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.03
# Repair, ties, the spare cells and the scan swap add area after the outline is fixed; more than this means the
# outline is stale.
PLACED_GROWTH = 0.10
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ROUTING_LAYERS = ("Metal2", "TopMetal1")
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_PIN_LAYER = "TopMetal1"

SIDES = [
    (r"pb_(data|valid|ready)\[\d+\]", "top"),
    (r"pt_out\[\d+\]", "top"),
    (r"clk_mem", "top"),
    (r"pt_in\[\d+\]", "bottom"),
    (r"dac_(data|valid)\[\d+\]", "right"),
    (r"traj_\w+(\[\d+\])?", "left"),
    (r"ring_\w+(\[\d+\])?", "left"),
    (r"clk_smp|clk_ring|rst_\w+", "left"),
    (r"scan_\w+(\[\d+\])?", "left"),
]


# READING

def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": float(x) / units, "y": float(y) / units, "orient": orient})

    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"USE (\w+)", entry)
        pins.append({"name": name[1], "layers": sorted({layer[0] for layer in layers}),
                     "x": float(place[1]) / units if place else None, "y": float(place[2]) / units if place else None,
                     "use": use[1] if use else "SIGNAL"})

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        found = re.search(r"PLACEMENT( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            blockages.append({"soft": bool(found[1]), "box": [float(value) / units for value in found.groups()[1:]]})

    layers_used = set(re.findall(r"(?:ROUTED|NEW|\+ LAYER) (\w+)", section(text, "SPECIALNETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special_layers": layers_used}


# PLANTED FAULTS

def plant(layout, faults):
    layout = copy.deepcopy(layout)
    for fault in faults:
        kind = fault["kind"]
        if kind == "orientation":
            macro = next(part for part in layout["components"] if part["master"] == SRAM and fault["match"] in part["name"])
            macro["orient"] = fault["to"]
        elif kind == "pin_side":
            pin = next(pin for pin in layout["pins"] if pin["name"] == fault["pin"])
            pin["x"], pin["y"] = 0.0, layout["die"][3] / 2
        elif kind == "drop_keep_out":
            macro = next(part for part in layout["components"] if part["master"] == SRAM and fault["match"] in part["name"])
            top = macro["y"] + fault["height"]
            layout["blockages"] = [one for one in layout["blockages"] if one["soft"] or abs(one["box"][1] - top) > 0.01]
        elif kind == "supply_layer":
            layout["special_layers"].add(fault["layer"])
        elif kind == "utilization":
            layout["cell_area_scale"] = fault["scale"]
        else:
            raise SystemExit(f"unknown fault kind {kind}")
    return layout


# CHECKS

def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(gaps, key=gaps.get)


def covered(box, blockages, soft):
    """Whether hard (or soft) blockages cover the box, probed on a grid of points inside it."""
    x0, y0, x1, y1 = box
    if x1 - x0 <= 0 or y1 - y0 <= 0:
        return True
    steps = 8
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = x0 + (x1 - x0) * (0.001 + 0.998 * i / steps)
            y = y0 + (y1 - y0) * (0.001 + 0.998 * j / steps)
            if not any(one["soft"] == soft and one["box"][0] <= x <= one["box"][2] and one["box"][1] <= y <= one["box"][3]
                       for one in blockages):
                return False
    return True


def check(layout, settings, sizes, outline):
    results = []

    def judge(name, ok, detail):
        results.append((name, ok, detail))

    die = layout["die"]
    core = [min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + 3.78]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_mm2 = (die[2] - die[0]) * (die[3] - die[1]) / 1e6

    # OUTLINE
    margin_x, margin_y = float(settings["OUTLINE_MARGIN_X"]), float(settings["OUTLINE_MARGIN_Y"])
    margins = [core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3]]
    judge("margins", all(abs(got - want) < 0.01 for got, want in zip(margins, [margin_x, margin_x, margin_y, margin_y])),
          "west, east, south, north " + ", ".join(f"{value:.2f}" for value in margins) + " um")
    aspect = core_width / core_height
    judge("aspect", abs(aspect - float(settings["OUTLINE_ASPECT"])) <= ASPECT_TOLERANCE,
          f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1")
    judge("die_area", die_mm2 < MAX_DIE_MM2, f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {die_mm2:.3f} mm2")

    macros = [part for part in layout["components"] if part["master"] == SRAM]
    cells = [part for part in layout["components"] if part["master"] != SRAM]
    macro_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in macros)
    cell_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in cells
                    if not part["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    cell_area *= layout.get("cell_area_scale", 1.0)
    spares = [part for part in cells if part["name"].startswith("spare_")]
    spare_area = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in spares)
    target = float(settings["OUTLINE_UTILIZATION"])
    if outline:
        start = float(outline["utilization"])
        judge("start_utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
              f"{start:.3f} of the core from the scan netlist ({float(outline['scan_cell_area_um2']) / 1e6:.3f} mm2 of cells)")
    placed = (cell_area + macro_area) / (core_width * core_height)
    spare_share = spare_area / (core_width * core_height)
    judge("placed_utilization", target <= placed <= target + PLACED_GROWTH + 1e-9,
          f"{placed:.3f} of the core with spares, {cell_area / 1e6:.3f} mm2 of cells and {macro_area / 1e6:.3f} mm2 "
          f"of SRAM; spares {spare_share:.4f} of the core ({len(spares)} cells, {spare_area / 1e6:.4f} mm2), "
          f"{placed - spare_share:.3f} without them")

    # MACROS
    width, height = sizes[SRAM]
    per_band = {}
    for part in macros:
        band = int(re.match(r"gen_band\[(\d+)\]", part["name"])[1])
        per_band[band] = per_band.get(band, 0) + 1
    bands = len(per_band)
    judge("macro_count", bands in BAND_RANGE and per_band == {band: MACROS_PER_BAND for band in range(bands)},
          f"{len(macros)} SRAMs in {bands} bands")
    judge("macro_orientation", all(part["orient"] == "FS" for part in macros),
          "all mirrored (MX), pins up" if all(part["orient"] == "FS" for part in macros) else
          "not mirrored: " + ", ".join(part["name"] for part in macros if part["orient"] != "FS"))
    judge("macro_fixed", all(part["status"] in ("FIXED", "FIRM") for part in macros), "all fixed")
    pitch = core_height / max(bands, 1)
    misplaced = []
    for part in macros:
        band = int(re.match(r"gen_band\[(\d+)\]", part["name"])[1])
        row_bottom = core[3] - (band + 1) * pitch
        if abs(part["y"] - row_bottom) > 0.01 or part["x"] < core[0] or part["x"] + width > core[2]:
            misplaced.append(part["name"])
    judge("macro_rows", not misplaced, f"band b at the bottom of row b, {pitch:.2f} um rows" if not misplaced
          else "off their band row: " + ", ".join(misplaced))
    west = min(part["x"] for part in macros) - core[0] if macros else 0
    judge("west_zone", abs(west - float(settings["WEST_ZONE"])) < 0.5, f"{west:.2f} um before the first column")

    # KEEP-OUTS
    pins_halo, back, side = (float(settings[key]) for key in ("MACRO_HALO_PINS", "MACRO_HALO_BACK", "MACRO_HALO_SIDE"))
    channel = float(settings["MACRO_CHANNEL"])
    missing = []
    for part in macros:
        x0, y0, x1, y1 = part["x"], part["y"], part["x"] + width, part["y"] + height
        for box in ([x0 - side, y1, x1 + side, y1 + pins_halo], [x0 - side, max(core[1], y0 - back), x1 + side, y0],
                    [x0 - side, y0, x0, y1], [x1, y0, x1 + side, y1]):
            if not covered(box, layout["blockages"], soft=False):
                missing.append(part["name"])
                break
        neighbour = [other for other in macros if abs(other["y"] - y0) < 0.01 and 0 < other["x"] - x1 <= channel + 2 * side]
        if neighbour and not covered([x1 + side, y0, neighbour[0]["x"] - side, y1], layout["blockages"], soft=True):
            missing.append(part["name"] + " (channel)")
    judge("keep_outs", not missing, f"{pins_halo:g} um over the pins, {back:g} below, {side:g} beside, soft channels"
          if not missing else "missing at " + ", ".join(missing))
    intruders = 0
    hard = [one["box"] for one in layout["blockages"] if not one["soft"]]
    hard += [[part["x"], part["y"], part["x"] + width, part["y"] + height] for part in macros]
    for part in cells:
        cell_width, cell_height = sizes.get(part["master"], (0, 0))
        cx, cy = part["x"] + cell_width / 2, part["y"] + cell_height / 2
        if any(box[0] < cx < box[2] and box[1] < cy < box[3] for box in hard):
            intruders += 1
    judge("keep_outs_clear", intruders == 0, f"{intruders} cells inside keep-outs or macros")

    # PINS
    wrong = []
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        want = next((edge for pattern, edge in SIDES if re.fullmatch(pattern, pin["name"])), None)
        if pin["x"] is None or want is None or side_of(pin, die) != want:
            wrong.append(f"{pin['name']} ({'unplaced' if pin['x'] is None else side_of(pin, die)}, not {want})")
    judge("pin_sides", not wrong, f"{len(signal_pins)} signal pins on their edges" if not wrong else "; ".join(wrong[:8]))
    stray = []
    for pin in signal_pins:
        band = re.fullmatch(r"dac_data\[(\d+)\]|dac_valid\[(\d+)\]", pin["name"])
        if band and pin["y"] is not None:
            index = int(band[1]) // 24 if band[1] else int(band[2])
            if not core[3] - (index + 1) * pitch <= pin["y"] <= core[3] - index * pitch:
                stray.append(pin["name"])
        corridor = re.fullmatch(r"pt_(in|out)\[\d+\]", pin["name"])
        if corridor and pin["x"] is not None and pin["x"] > core[0] + west:
            stray.append(pin["name"])
    judge("pin_places", not stray, "dac pins at their band rows, pass-through at the west end" if not stray
          else "out of place: " + ", ".join(stray[:8]))

    # LAYERS
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    judge("routing_layers", (low, high) == ROUTING_LAYERS, f"signals on {low} to {high}")
    bad_layers = sorted({layer for pin in signal_pins for layer in pin["layers"]} - SIGNAL_PIN_LAYERS)
    judge("signal_pin_layers", not bad_layers, "Metal2 and Metal3" if not bad_layers else "also " + ", ".join(bad_layers))
    supply_layers = sorted({layer for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]})
    judge("supply_pins", supply_layers == [SUPPLY_PIN_LAYER], "on " + ", ".join(supply_layers or ["nothing"]))
    judge("no_topmetal2", "TopMetal2" not in layout["special_layers"],
          "grid on " + ", ".join(sorted(layout["special_layers"])))
    return results


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan of the block.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", help="the outline report of the floorplan step")
    parser.add_argument("--fault", help="JSON list of faults to plant; passes only if every one is caught")
    args = parser.parse_args()

    settings = read_config(args.config)
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    sram_dir = Path(os.environ.get("SRAM_DIR", "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram"))
    sizes = read_lef_sizes([platform / "lef/sg13g2_stdcell.lef", sram_dir / f"lef/{SRAM}.lef"])
    outline = dict(line.split() for line in Path(args.outline).read_text().splitlines()) if args.outline else None
    layout = read_def(args.def_file)

    faults = json.loads(Path(args.fault).read_text()) if args.fault else []
    results = check(plant(layout, faults), settings, sizes, outline)
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failed = {name for name, ok, _ in results if not ok}

    if faults:
        caught = [fault for fault in faults if fault["fails"] in failed]
        print(f"planted faults caught: {len(caught)} of {len(faults)}")
        return 0 if len(caught) == len(faults) else 1
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
