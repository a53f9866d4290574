#!/usr/bin/env python3
"""Pin order check and hand-off pin table"""

import argparse
import csv
import pathlib
import re
import sys


def bits(name, width, order):
    indices = range(width - 1, -1, -1) if order == "down" else range(width)
    return [f"{name}[{index}]" for index in indices]


# Expected signal pins along each edge: west and east from north to south, north from west to east.
# Each lane's pins mirror the other's about the clock or the detect group between them.
def expected_order():
    lane0 = ["seg0_valid"] + bits("seg0_i", 12, "down") + bits("seg0_q", 12, "down")
    lane1 = bits("seg1_q", 12, "up") + bits("seg1_i", 12, "up") + ["seg1_valid"]
    west = lane0 + ["clk_dfs"] + lane1

    def events(lane, order):
        group = [f"evt_pulse{lane}_valid"]
        for field in ("slope", "freq", "width"):
            group += bits(f"evt_pulse{lane}_{field}", 16, "down")
        group += [f"evt_pulse{lane}_cut", f"evt_pulse{lane}_cont", f"evt_pulse{lane}_short"]
        return group if order == "down" else group[::-1]

    east = events(0, "down") + ["evt_detect", "evt_detect_lane"] + bits("evt_detect_count", 8, "down") + events(1, "up")

    north = (bits("scan_in", 8, "up") + ["scan_en", "scan_mode"] + bits("reg_wdata", 32, "down")
             + bits("reg_addr", 8, "down") + ["reg_write", "reg_req", "rst_reg_n", "clk_reg", "rst_dfs_n", "reg_ack"]
             + bits("reg_rdata", 32, "down") + bits("scan_out", 8, "up"))
    return {"west": west, "east": east, "north": north, "south": []}


def read_pins(def_file):
    text = pathlib.Path(def_file).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and section):
        sys.exit(f"pin_order: FAIL, no die area, units or PINS section in {def_file}")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    pins = []
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not (layer and place):
            sys.exit(f"pin_order: FAIL, pin {name} has no layer or place")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            sys.exit(f"pin_order: FAIL, pin {name} at ({x:.2f}, {y:.2f}) is not on an edge")
        pins.append({"name": name, "edge": edge, "layer": layer.group(1), "x": x, "y": y})
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--table", help="write the hand-off pin table here (CSV)")
    args = parser.parse_args()

    pins = read_pins(args.def_file)
    print(f"pin_order: {len(pins)} signal pins read from {args.def_file}")
    expected = expected_order()
    failures = 0
    for edge, names in expected.items():
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if edge == "north" or edge == "south":
            on_edge.sort(key=lambda pin: pin["x"])
        else:
            on_edge.sort(key=lambda pin: -pin["y"])
        found = [pin["name"] for pin in on_edge]
        if found == names:
            print(f"pin_order: {edge} edge, {len(found)} pins in order")
            continue
        failures += 1
        position = next((index for index, pair in enumerate(zip(found, names)) if pair[0] != pair[1]), min(len(found), len(names)))
        print(f"pin_order: FAIL {edge} edge, {len(found)} pins found and {len(names)} expected, "
              f"first difference at position {position}: found {found[position:position + 3]}, expected {names[position:position + 3]}")

    if args.table:
        order = {"west": 0, "north": 1, "east": 2, "south": 3}
        rows = sorted(pins, key=lambda pin: (order[pin["edge"]], pin["x"] if pin["edge"] in ("north", "south") else -pin["y"]))
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["pin", "edge", "layer", "x_um", "y_um"])
            for pin in rows:
                writer.writerow([pin["name"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
        print(f"pin_order: wrote {args.table}")

    if failures:
        sys.exit(f"pin_order: FAIL, {failures} edges out of order")
    print("pin_order: PASS")


if __name__ == "__main__":
    main()
